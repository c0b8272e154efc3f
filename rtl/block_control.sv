// Block and pass sequencer that holds the parameters of the block under decode.
module block_control (
  input  logic        clk,
  input  logic        rst_n,

  // CLOSED RUNS
  output logic        decoder_idle,
  input  logic        close_valid,
  output logic        close_ready,
  input  logic        close_good,
  input  logic [3:0]  close_reason,
  input  logic        close_bank,
  input  logic [1:0]  close_modulation,
  input  logic [6:0]  close_carriers,
  input  logic [11:0] close_symbols,
  input  logic [12:0] close_columns,
  input  logic [11:0] close_steps,
  input  logic        close_rs_code,
  input  logic [1:0]  close_pass_limit,
  input  logic [7:0]  close_length0,
  input  logic [7:0]  close_length1,
  input  logic [6:0]  close_seed,
  output logic        descriptor_set,

  // DROPPED BLOCKS
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [3:0]  drop_number,
  output logic [3:0]  drop_reason,
  output logic        block_active,
  output logic        block_parity,

  // CONFIGURATION COPY
  input  logic [1:0]  control_threshold,
  input  logic [2:0]  control_diff_shift,
  input  logic        control_fixed_passes,
  input  logic        control_gate_enable,

  // BLOCK PARAMETERS
  output logic [1:0]  block_modulation,
  output logic [6:0]  block_carriers,
  output logic [11:0] block_symbols,
  output logic [12:0] block_columns,
  output logic [11:0] block_steps,
  output logic        block_rs_code,
  output logic [7:0]  block_length0,
  output logic [7:0]  block_length1,
  output logic [6:0]  block_seed,
  output logic        block_bank,
  output logic        block_set,
  output logic [1:0]  block_pass,
  output logic        block_last_pass,
  output logic [3:0]  block_number,
  output logic [1:0]  config_threshold,
  output logic [2:0]  config_diff_shift,

  // PASS SEQUENCE
  output logic        pass_start,
  output logic        block_start,
  input  logic        equalizer_done,
  input  logic        sova_done,
  input  logic        rs_pass_done,
  input  logic        rs_block_complete,
  input  logic        output_idle,
  output logic        estimate_select,
  output logic        estimate_start,
  input  logic        estimate_done,

  // CLOCK GATE ENABLE
  output logic        enable_estimate
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] START    = 3'd1;
  localparam logic [2:0] PASS     = 3'd2;
  localparam logic [2:0] SELECT   = 3'd3;
  localparam logic [2:0] ESTIMATE = 3'd4;
  localparam logic [2:0] RELEASE  = 3'd5;

  // The frame store switches its memories one cycle after estimate_select, so two cycles separate the owners.
  localparam logic [1:0] SWITCH_CYCLES = 2'd2;

  logic [2:0] state;
  logic [1:0] pass_limit;
  logic       fixed_passes;
  logic       gate_enable;
  logic [3:0] block_count;
  logic [1:0] settle;
  logic       seen_equalizer;
  logic       seen_sova;
  logic       seen_rs;
  logic       pass_over;
  logic       block_over;
  logic       accept;
  logic       accept_good;

  // A good block waits for the dropped block before it to reach the output queue, so that the queue sees the parity of its close.
  assign close_ready = close_good ? (decoder_idle & ~drop_valid) : (~drop_valid | drop_ready);
  assign accept      = close_valid & close_ready;
  assign accept_good = accept & close_good;

  // BLOCK NUMBERS AND DROPPED BLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 4'd0;
      drop_valid  <= 1'b0;
      drop_number <= 4'd0;
      drop_reason <= 4'd0;
    end else begin
      if (accept) begin
        block_count <= block_count + 4'd1;
      end
      if (accept && !close_good) begin
        drop_valid  <= 1'b1;
        drop_number <= block_count;
        drop_reason <= close_reason;
      end else if (drop_ready) begin
        drop_valid <= 1'b0;
      end
    end
  end

  // BLOCK PARAMETERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_modulation  <= 2'd0;
      block_carriers    <= 7'd0;
      block_symbols     <= 12'd0;
      block_columns     <= 13'd0;
      block_steps       <= 12'd0;
      block_rs_code     <= 1'b0;
      block_length0     <= 8'd0;
      block_length1     <= 8'd0;
      block_seed        <= 7'd0;
      block_bank        <= 1'b0;
      block_set         <= 1'b0;
      block_number      <= 4'd0;
      pass_limit        <= 2'd0;
      descriptor_set    <= 1'b0;
      block_parity      <= 1'b0;
    end else if (accept_good) begin
      block_modulation  <= close_modulation;
      block_carriers    <= close_carriers;
      block_symbols     <= close_symbols;
      block_columns     <= close_columns;
      block_steps       <= close_steps;
      block_rs_code     <= close_rs_code;
      block_length0     <= close_length0;
      block_length1     <= close_length1;
      block_seed        <= close_seed;
      block_bank        <= close_bank;
      block_set         <= descriptor_set;
      block_number      <= block_count;
      pass_limit        <= close_pass_limit;
      descriptor_set    <= ~descriptor_set;
      block_parity      <= ~block_parity;
    end
  end

  // CONFIGURATION
  // The copy from the ring is followed between blocks and frozen while a block decodes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_threshold  <= 2'd1;
      config_diff_shift <= 3'd2;
      fixed_passes      <= 1'b0;
      gate_enable       <= 1'b1;
    end else if (decoder_idle) begin
      config_threshold  <= control_threshold;
      config_diff_shift <= control_diff_shift;
      fixed_passes      <= control_fixed_passes;
      gate_enable       <= control_gate_enable;
    end
  end

  // PASS SEQUENCE
  assign pass_over  = seen_equalizer & seen_sova & seen_rs & output_idle;
  assign block_over = block_last_pass | (rs_block_complete & ~fixed_passes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      decoder_idle    <= 1'b1;
      block_active    <= 1'b0;
      block_pass      <= 2'd0;
      block_last_pass <= 1'b0;
      pass_start      <= 1'b0;
      block_start     <= 1'b0;
      estimate_select <= 1'b0;
      estimate_start  <= 1'b0;
      settle          <= 2'd0;
      seen_equalizer  <= 1'b0;
      seen_sova       <= 1'b0;
      seen_rs         <= 1'b0;
    end else begin
      pass_start     <= 1'b0;
      block_start    <= 1'b0;
      estimate_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept_good) begin
            state           <= START;
            decoder_idle    <= 1'b0;
            block_active    <= 1'b1;
            block_pass      <= 2'd1;
            block_last_pass <= (close_pass_limit == 2'd1);
          end
        end
        START: begin
          pass_start     <= 1'b1;
          block_start    <= (block_pass == 2'd1);
          seen_equalizer <= 1'b0;
          seen_sova      <= 1'b0;
          seen_rs        <= 1'b0;
          state          <= PASS;
        end
        PASS: begin
          seen_equalizer <= seen_equalizer | equalizer_done;
          seen_sova      <= seen_sova | sova_done;
          seen_rs        <= seen_rs | rs_pass_done;
          if (pass_over) begin
            if (block_over) begin
              state        <= IDLE;
              decoder_idle <= 1'b1;
              block_active <= 1'b0;
            end else begin
              state           <= SELECT;
              estimate_select <= 1'b1;
              settle          <= SWITCH_CYCLES;
            end
          end
        end
        SELECT: begin
          settle <= settle - 2'd1;
          if (settle == 2'd1) begin
            estimate_start <= 1'b1;
            state          <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (estimate_done) begin
            estimate_select <= 1'b0;
            settle          <= SWITCH_CYCLES;
            state           <= RELEASE;
          end
        end
        default: begin
          settle <= settle - 2'd1;
          if (settle == 2'd1) begin
            block_pass      <= block_pass + 2'd1;
            block_last_pass <= (block_pass + 2'd1 == pass_limit);
            state           <= START;
          end
        end
      endcase
    end
  end

  // CLOCK GATE ENABLE
  assign enable_estimate = estimate_select | ~gate_enable;

endmodule

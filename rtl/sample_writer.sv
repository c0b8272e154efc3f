// Sample port: run framing, carrier-major addressing and sample writes into the frame store.
module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // SAMPLE PORT
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  output logic        sample_ready,

  // PENDING DESCRIPTOR
  input  logic        descriptor_pending,
  input  logic        descriptor_pending_next,
  input  logic [6:0]  header_carriers,
  input  logic [11:0] header_symbols,
  input  logic        decoder_idle,        // a good block closing now could start at once

  // RUN CLOSE
  output logic        close_valid,
  output logic        close_described,     // the run used the pending descriptor
  output logic        close_short,
  output logic        close_long,
  output logic        close_mismatch,
  input  logic        close_done,

  // BANK WRITES
  input  logic        write_bank,
  output logic [3:0]  write_enable,        // FS0 to FS3
  output logic [8:0]  write_address,
  output logic [3:0]  write_mask,
  output logic [31:0] write_data,
  output logic        writes_idle
);

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] RUN          = 3'd1;
  localparam logic [2:0] DISCARD      = 3'd2;   // no descriptor, up to the last flag
  localparam logic [2:0] DISCARD_LONG = 3'd3;   // after a long block, up to the last flag
  localparam logic [2:0] CLOSE        = 3'd4;

  logic [2:0]  mode;
  logic [2:0]  mode_next;
  logic [6:0]  carrier;
  logic [11:0] symbol;
  logic [10:0] address;
  logic [6:0]  carrier_next;
  logic [11:0] symbol_next;
  logic [10:0] address_next;
  logic        mismatch;
  logic        close_long_next;

  logic        transfer;
  logic        sample_last;
  logic [6:0]  sample_carrier;
  logic        in_run;
  logic        count_defined;
  logic        at_count;
  logic        at_count_next;
  logic        carrier_wrap;
  logic [6:0]  carrier_stepped;
  logic [11:0] symbol_stepped;
  logic        at_count_first;
  logic        at_count_stepped;
  logic        mismatch_here;
  logic        store;
  logic        hold;

  assign transfer       = sample_valid & sample_ready;
  assign sample_last    = sample_data[23];
  assign sample_carrier = sample_data[22:16];

  // A sample in IDLE opens a run when a descriptor is pending, at position 0.
  assign in_run        = (mode == RUN) | ((mode == IDLE) & descriptor_pending);
  assign count_defined = (header_carriers != 7'd0) & (header_symbols != 12'd0);
  assign at_count      = count_defined
                       & (carrier == header_carriers - 7'd1)
                       & (symbol == header_symbols - 12'd1);
  assign mismatch_here = (sample_carrier != carrier);
  assign store         = transfer & in_run;

  // FRAMING
  always_comb begin
    mode_next       = mode;
    close_long_next = 1'b0;
    case (mode)
      IDLE, RUN: begin
        if (transfer) begin
          if (!in_run) begin
            mode_next = sample_last ? CLOSE : DISCARD;
          end else if (at_count || sample_last) begin
            mode_next       = CLOSE;
            close_long_next = at_count & ~sample_last;
          end else begin
            mode_next = RUN;
          end
        end
      end
      DISCARD: begin
        if (transfer && sample_last) begin
          mode_next = CLOSE;
        end
      end
      DISCARD_LONG: begin
        if (transfer && sample_last) begin
          mode_next = IDLE;
        end
      end
      default: begin
        if (close_done) begin
          mode_next = close_long ? DISCARD_LONG : IDLE;
        end
      end
    endcase
  end

  // POSITION
  // Samples arrive symbol-major, so the carrier-major address steps by the symbol count and restarts at the next symbol.
  always_comb begin
    carrier_next = carrier;
    symbol_next  = symbol;
    address_next = address;
    if (mode_next != RUN) begin
      carrier_next = 7'd0;
      symbol_next  = 12'd0;
      address_next = 11'd0;
    end else if (store) begin
      carrier_next = carrier_stepped;
      symbol_next  = symbol_stepped;
      address_next = carrier_wrap ? 11'(symbol + 12'd1) : address + 11'(header_symbols);
    end
  end

  // NEXT COUNT CHECK
  // The check is made for each outcome from the registers alone, and the word at the pin only selects one. Comparing
  // the next position instead put the comparators behind the pin and left the ready register 0.3 ns of the period.
  assign carrier_wrap    = (carrier == header_carriers - 7'd1);
  assign carrier_stepped = carrier_wrap ? 7'd0 : carrier + 7'd1;
  assign symbol_stepped  = carrier_wrap ? symbol + 12'd1 : symbol;

  assign at_count_first   = count_defined & (header_carriers == 7'd1) & (header_symbols == 12'd1);
  assign at_count_stepped = count_defined
                          & (carrier_stepped == header_carriers - 7'd1)
                          & (symbol_stepped == header_symbols - 12'd1);
  assign at_count_next    = (mode_next != RUN) ? at_count_first : (store ? at_count_stepped : at_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode     <= IDLE;
      carrier  <= 7'd0;
      symbol   <= 12'd0;
      address  <= 11'd0;
      mismatch <= 1'b0;
    end else begin
      mode    <= mode_next;
      carrier <= carrier_next;
      symbol  <= symbol_next;
      address <= address_next;
      if (mode_next == RUN) begin
        mismatch <= mismatch | (store & mismatch_here);
      end else if (mode_next != CLOSE) begin
        mismatch <= 1'b0;
      end
    end
  end

  // CLOSE RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid     <= 1'b0;
      close_described <= 1'b0;
      close_short     <= 1'b0;
      close_long      <= 1'b0;
      close_mismatch  <= 1'b0;
    end else if (mode != CLOSE && mode_next == CLOSE) begin
      close_valid     <= 1'b1;
      close_described <= in_run;
      close_short     <= in_run & ~at_count;
      close_long      <= close_long_next;
      close_mismatch  <= in_run & (mismatch | mismatch_here);
    end else if (close_done) begin
      close_valid <= 1'b0;
    end
  end

  // READY HOLD
  // The sample that would close a run by its count is refused until the decoder is idle, and no sample moves while a close is handled.
  assign hold = (mode == CLOSE)
              | (mode_next == CLOSE)
              | (((mode_next == RUN) | ((mode_next == IDLE) & descriptor_pending_next)) & at_count_next & ~decoder_idle);

  // PORT STAGE
  logic        queue_valid;
  logic [27:0] queue_data;
  logic [10:0] queue_address;

  skid_buffer #(
    .WIDTH (28)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (store),
    .in_data    ({address, sample_data[15:0], 1'b1}),
    .in_ready   (sample_ready),
    .in_hold    (hold),
    .out_valid  (queue_valid),
    .out_data   (queue_data),
    .out_ready  (1'b1)
  );

  assign queue_address = queue_data[27:17];

  // WRITE REQUEST
  // Half-word writes of {q, i} under the byte mask, even addresses in the low half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      for (int memory = 0; memory < 4; memory++) begin
        write_enable[memory] <= queue_valid & queue_data[0] & (2'(memory) == {write_bank, queue_address[10]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_valid) begin
      write_address <= queue_address[9:1];
      write_mask    <= queue_address[0] ? 4'b1100 : 4'b0011;
      write_data    <= {queue_data[16:1], queue_data[16:1]};
    end
  end

  assign writes_idle = ~queue_valid & (write_enable == 4'd0);

endmodule

// Byte and status ports, merging codewords with the status words of dropped blocks and of a core reset.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // CODEWORDS FROM THE RS DECODER
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [7:0]  out_data,
  input  logic        out_last,
  input  logic        status_valid,
  output logic        status_ready,
  input  logic [15:0] status_word,

  // DROPPED BLOCKS
  input  logic        drop_valid,
  output logic        drop_ready,
  input  logic [3:0]  drop_number,
  input  logic [3:0]  drop_reason,
  input  logic        block_active,
  input  logic        block_parity,
  output logic        output_idle,

  // PORTS
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  input  logic        byte_ready,
  output logic        status_port_valid,
  output logic [15:0] status_port_data,
  input  logic        status_port_ready,

  // STATUS REPORT
  output logic        status_report_valid,
  output logic [15:0] status_report_word
);

  localparam logic [1:0] KIND_DROPPED = 2'd1;
  localparam logic [1:0] KIND_ABORT   = 2'd2;
  localparam int         DEPTH        = 4;

  localparam logic [2:0] BETWEEN   = 3'd0;   // no codeword open
  localparam logic [2:0] BYTES     = 3'd1;
  localparam logic [2:0] LAST_OUT  = 3'd2;   // byte_last waits at the port
  localparam logic [2:0] RS_STATUS = 3'd3;
  localparam logic [2:0] WORD_OUT  = 3'd4;   // a status word waits at the port

  // DROPPED BLOCK QUEUE
  // Each entry keeps the block parity at its close: entries closed before the block under decode started carry the other parity and go out ahead of it.
  logic [8:0]  entries [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        pop;
  logic        push;
  logic [8:0]  head_entry;
  logic        head_before;
  logic        head_due;

  assign drop_ready = (count != 3'(DEPTH));
  assign push       = drop_valid & drop_ready;
  assign head_entry = entries[head];
  assign head_before = (count != 3'd0) & (head_entry[8] != block_parity);
  assign head_due    = (count != 3'd0) & (head_before | ~block_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= {block_parity, drop_number, drop_reason};
    end
  end

  // ORDER
  logic [2:0]  phase;
  logic        abort_pending;
  logic        own_word;
  logic        open_allowed;
  logic        byte_in_valid;
  logic        byte_in_ready;
  logic        word_in_valid;
  logic        word_in_ready;
  logic [15:0] word_in;
  logic        last_taken;
  logic        word_taken;

  assign last_taken = byte_valid & byte_ready & byte_last;
  assign word_taken = status_port_valid & status_port_ready;

  // A codeword opens only when no earlier status word is owed.
  assign own_word     = (phase == BETWEEN) & (abort_pending | head_due);
  assign open_allowed = (phase == BETWEEN) & ~abort_pending & ~head_due;

  assign byte_in_valid = out_valid & (open_allowed | (phase == BYTES));
  assign out_ready     = byte_in_ready & (open_allowed | (phase == BYTES));

  assign word_in_valid = own_word | ((phase == RS_STATUS) & status_valid);
  assign status_ready  = word_in_ready & (phase == RS_STATUS);
  assign word_in       = (phase == RS_STATUS) ? status_word
                       : abort_pending ? {KIND_ABORT, 14'd0}
                       : {KIND_DROPPED, head_entry[7:4], 6'd0, head_entry[3:0]};
  assign pop           = own_word & ~abort_pending & word_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= BETWEEN;
      abort_pending <= 1'b1;
    end else begin
      case (phase)
        BETWEEN: begin
          if (own_word && word_in_ready) begin
            abort_pending <= 1'b0;
            phase         <= WORD_OUT;
          end else if (out_valid && out_ready) begin
            phase <= out_last ? LAST_OUT : BYTES;
          end
        end
        BYTES: begin
          if (out_valid && out_ready && out_last) begin
            phase <= LAST_OUT;
          end
        end
        LAST_OUT: begin
          if (last_taken) begin
            phase <= RS_STATUS;
          end
        end
        RS_STATUS: begin
          if (status_valid && status_ready) begin
            phase <= WORD_OUT;
          end
        end
        default: begin
          if (word_taken) begin
            phase <= BETWEEN;
          end
        end
      endcase
    end
  end

  assign output_idle = (phase == BETWEEN) & ~byte_valid & ~status_port_valid;

  // PORT REGISTERS
  // The ready pins reach only the load enables of these two buffers.
  skid_buffer #(
    .WIDTH (9)
  ) u_byte_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (byte_in_valid),
    .in_data    ({out_last, out_data}),
    .in_ready   (byte_in_ready),
    .in_hold    (1'b0),
    .out_valid  (byte_valid),
    .out_data   ({byte_last, byte_data}),
    .out_ready  (byte_ready)
  );

  skid_buffer #(
    .WIDTH (16)
  ) u_status_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (word_in_valid),
    .in_data    (word_in),
    .in_ready   (word_in_ready),
    .in_hold    (1'b0),
    .out_valid  (status_port_valid),
    .out_data   (status_port_data),
    .out_ready  (status_port_ready)
  );

  // STATUS REPORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_report_valid <= 1'b0;
    end else begin
      status_report_valid <= word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      status_report_word <= status_port_data;
    end
  end

endmodule

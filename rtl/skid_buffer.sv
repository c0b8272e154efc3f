// Two-entry skid buffer with a registered ready, used at the block's ports.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,    // synchronous
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             in_hold,       // keep ready low after this edge
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             spare_next;
  logic             open;

  assign accept = in_valid & in_ready;

  // The spare entry fills only when a word arrives while the output stalls.
  assign spare_next = spare_valid ? ~out_ready : (accept & out_valid & ~out_ready);

  // LOGIC RESET
  // Ready rises only a full edge after the logic behind has left reset, so a word offered during the reset is never
  // taken while that logic still ignores it. The port reset alone leaves one edge, which a race between the two
  // resets in simulation can remove.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      in_ready    <= ~spare_next & ~in_hold & open;
      if (spare_valid) begin
        out_valid <= 1'b1;
      end else if (accept) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // DATA
  // The output word is cleared in reset because byte_last rides in it and must never be unknown at the pin.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_data <= '0;
    end else if (spare_valid) begin
      if (out_ready) begin
        out_data <= spare_data;
      end
    end else if (accept) begin
      if (out_valid && !out_ready) begin
        spare_data <= in_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule

// Prints every change of the block's outputs with its time, for comparing two versions of the RTL cycle by cycle.
module port_trace (
  input logic        clk,
  input logic        ring_clk,
  input logic        sample_ready,
  input logic        descriptor_ready,
  input logic        byte_valid,
  input logic [7:0]  byte_data,
  input logic        byte_last,
  input logic        status_valid,
  input logic [15:0] status_data,
  input logic        ring_out
);

  logic [29:0] core_outputs;
  logic [29:0] core_last;

  assign core_outputs = {sample_ready, descriptor_ready, byte_valid, byte_data, byte_last, status_valid, status_data};

  // CORE OUTPUTS
  always @(posedge clk) begin
    if (core_outputs !== core_last) begin
      $display("TRACE %0t core %h", $time, core_outputs);
    end
    core_last <= core_outputs;
  end

  // RING OUTPUT
  logic ring_last;

  always @(posedge ring_clk) begin
    if (ring_out !== ring_last) begin
      $display("TRACE %0t ring %b", $time, ring_out);
    end
    ring_last <= ring_out;
  end

endmodule

bind iliamna_fec port_trace u_port_trace (.*);

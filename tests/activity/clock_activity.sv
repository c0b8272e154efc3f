// Counts the clock edges at which one clock gate or SRAM port is closed.
module clock_activity (
  input logic clk,          // the cell's own clock pin
  input logic enable        // high where the cell passes the edge on
);

  longint core_edges;
  longint core_closed;
  longint core_unknown;
  longint ring_edges;
  longint ring_closed;
  longint ring_unknown;
  longint clock_edges;
  longint passed;
  longint clock_unknown;

  initial begin
    core_edges = 0;
    core_closed = 0;
    core_unknown = 0;
    ring_edges = 0;
    ring_closed = 0;
    ring_unknown = 0;
    clock_edges = 0;
    passed = 0;
    clock_unknown = 0;
  end

  // ENABLE AT THE BLOCK'S CLOCK EDGES
  // The enable is taken as it stood before the edge, so the count does not depend on which process an edge wakes first.
  // The block's clock ports are named through its module, which works in the RTL and in a flat netlist alike. Both are
  // counted, and the report takes the one that the cell's clock comes from.
  always @(posedge iliamna_fec.clk) begin
    core_edges++;
    if ($sampled(enable) === 1'b0) begin
      core_closed++;
    end else if ($sampled(enable) !== 1'b1) begin
      core_unknown++;
    end
  end

  always @(posedge iliamna_fec.ring_clk) begin
    ring_edges++;
    if ($sampled(enable) === 1'b0) begin
      ring_closed++;
    end else if ($sampled(enable) !== 1'b1) begin
      ring_unknown++;
    end
  end

  // EDGES PASSED ON
  // Behind another gate the cell's clock pin sees only the edges that gate passed.
  always @(posedge clk) begin
    clock_edges++;
    if ($sampled(enable) === 1'b1) begin
      passed++;
    end else if ($sampled(enable) !== 1'b0) begin
      clock_unknown++;
    end
  end

  final begin
    $display("activity: %m core_edges %0d core_closed %0d core_unknown %0d ring_edges %0d ring_closed %0d ring_unknown %0d clock_edges %0d passed %0d clock_unknown %0d",
             core_edges, core_closed, core_unknown, ring_edges, ring_closed, ring_unknown, clock_edges, passed, clock_unknown);
  end

endmodule

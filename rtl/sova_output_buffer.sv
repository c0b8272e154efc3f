// Holds decoded bits by step and sends them out in step order.
module sova_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] block_steps,
  input  logic        emit_valid,
  input  logic [11:0] emit_step,
  input  logic        emit_value,
  input  logic [1:0]  emit_reliability,
  input  logic [11:0] decoded_limit,
  output logic        bit_valid,
  output logic        bit_value,
  output logic [1:0]  bit_reliability,
  output logic        done
);

  // ENTRIES
  // Indexed by step modulo 128. The decoded bits waiting for output never span more
  // than 112 steps, so an entry is always sent before it is overwritten.
  logic [2:0]  entry [128];
  logic [11:0] out_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 128; e++) begin
        entry[e] <= '0;
      end
    end else if (emit_valid) begin
      entry[emit_step[6:0]] <= {emit_value, emit_reliability};
    end
  end

  // OUTPUT
  logic available;

  assign available = (out_step != decoded_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_step <= '0;
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      bit_reliability <= '0;
      done <= 1'b0;
    end else if (start) begin
      out_step <= '0;
      bit_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      bit_valid <= available;
      done <= bit_valid && (out_step == block_steps);
      if (available) begin
        {bit_value, bit_reliability} <= entry[out_step[6:0]];
        out_step <= out_step + 12'd1;
      end
    end
  end

  // An entry must not be written while its previous step still waits for output.
  always_ff @(posedge clk) begin
    if (rst_n && emit_valid) begin
      assert ((emit_step >= out_step) && (emit_step - out_step < 12'd128))
        else $error("sova_output_buffer: step %0d written while output is at step %0d", emit_step, out_step);
    end
  end

endmodule

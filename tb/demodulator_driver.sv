module demodulator_driver
  import case_pkg::*;
(
  input  logic        clk,
  output logic        sample_valid,
  output logic [23:0] sample_data,
  input  logic        sample_ready,
  output logic        descriptor_valid,
  output logic [31:0] descriptor_data,
  input  logic        descriptor_ready
);

  stimulus words;
  int gap_percent;                    // chance of an idle cycle where a word could be offered
  logic [31:0] random_state;
  longint cycle;

  initial begin
    words = new();
    sample_valid = 0;
    sample_data = 0;
    descriptor_valid = 0;
    descriptor_data = 0;
    gap_percent = 0;
    random_state = 32'h2545_f491;
    cycle = 0;
  end

  function automatic void seed(int value);
    random_state = 32'h2545_f491 ^ (value * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic bit idle_now();
    if (gap_percent == 0) begin
      return 0;
    end
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < gap_percent;
  endfunction

  function automatic bit idle();
    return words.descriptor_words.size() == 0 && words.sample_words.size() == 0 && !descriptor_valid && !sample_valid;
  endfunction

  // DESCRIPTOR PORT

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (descriptor_valid && descriptor_ready) begin
      words.descriptor_taken(cycle);
    end
    if (!descriptor_valid || descriptor_ready) begin
      descriptor_valid <= 0;
      if (words.descriptor_words.size() != 0) begin
        if (words.descriptor_allowed() && !idle_now()) begin
          descriptor_valid <= 1;
          descriptor_data <= words.descriptor_words[0];
        end
      end
    end
  end

  // SAMPLE PORT

  always @(posedge clk) begin
    if (sample_valid && sample_ready) begin
      words.sample_taken(cycle);
    end
    if (!sample_valid || sample_ready) begin
      sample_valid <= 0;
      if (words.sample_words.size() != 0) begin
        if (words.sample_allowed() && !idle_now()) begin
          sample_valid <= 1;
          sample_data <= words.sample_words[0];
        end
      end
    end
  end

endmodule

// Re-encoder of the corrected block from RSBUF into 32-bit coded words.
module reencoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] block_steps,
  input  logic [7:0]  block_length0,
  input  logic [7:0]  block_length1,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        done
);

  logic [8:0]  byte_count;
  logic [7:0]  last_word;
  logic        issue_valid;
  logic [7:0]  issue_word;
  logic [7:0]  next_word;
  logic [2:0]  stage_valid;
  logic [7:0]  stage_word [3];
  logic [5:0]  state;
  logic [7:0]  byte_even;
  logic [7:0]  byte_odd;
  logic [15:0] info;
  logic [21:0] history;
  logic [31:0] coded;

  assign byte_count = {1'b0, block_length0} + {1'b0, block_length1};
  // Words run to the one holding position 2N, the spare position of an odd cell count.
  assign last_word  = block_steps[11:4];
  assign next_word  = issue_word + 8'd1;

  // READ ISSUE
  // The byte pair of word w is read while w is inside the block, and zeros are coded after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_word  <= '0;
      read_enable <= 1'b0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_word  <= '0;
      read_enable <= byte_count != 9'd0;
    end else if (issue_valid) begin
      if (issue_word == last_word) begin
        issue_valid <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        issue_word  <= next_word;
        read_enable <= {next_word, 1'b0} < byte_count;
      end
    end
  end

  assign read_address = issue_word;

  // READ LATENCY
  // The request leaves through the output register of the top, so data is usable three cycles after issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_word  <= '{default: '0};
    end else begin
      stage_valid   <= {stage_valid[1:0], issue_valid & ~start};
      stage_word[0] <= issue_word;
      stage_word[1] <= stage_word[0];
      stage_word[2] <= stage_word[1];
    end
  end

  // ENCODER
  assign byte_even = ({stage_word[2], 1'b0} < byte_count) ? read_data[7:0] : 8'd0;
  assign byte_odd  = ({stage_word[2], 1'b1} < byte_count) ? read_data[23:16] : 8'd0;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      info[index]     = byte_even[7 - index];
      info[index + 8] = byte_odd[7 - index];
    end
    history = {info, state};
    for (int index = 0; index < 16; index++) begin
      coded[2 * index]     = ^(history[index +: 7] & 7'o171);
      coded[2 * index + 1] = ^(history[index +: 7] & 7'o133);
    end
  end

  // WRITE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= '0;
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      done          <= 1'b0;
    end else begin
      if (start) begin
        state <= '0;
      end else if (stage_valid[2]) begin
        state <= history[21:16];
      end
      write_enable  <= stage_valid[2];
      write_address <= stage_word[2];
      write_data    <= coded;
      done          <= write_enable & (write_address == last_word);
    end
  end

endmodule

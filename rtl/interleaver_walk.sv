// Interleaver position of each coded bit in code order, by modular counters.
module interleaver_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        advance,
  input  logic [1:0]  block_modulation,
  input  logic [6:0]  block_carriers,
  input  logic [11:0] block_symbols,
  input  logic [12:0] block_columns,
  output logic        ready,
  output logic [6:0]  carrier,
  output logic [11:0] symbol,
  output logic [1:0]  bit_index
);

  localparam int SetupCycles = 15;

  // BLOCK CONSTANTS
  logic [1:0]  step;                 // 3 mod W
  logic [1:0]  step_symbol;
  logic [1:0]  step_bit;
  logic [6:0]  five_row;             // 5 mod C
  logic [6:0]  step_row;             // 5 (3 mod W) mod C
  logic [6:0]  wrap_row;             // 5 W mod C
  logic [6:0]  step_wrap_row;        // (step_row - wrap_row) mod C
  logic [14:0] five_row_shift;
  logic [14:0] step_row_shift;
  logic [14:0] wrap_row_shift;
  logic [4:0]  setup_count;
  logic        setup_busy;

  // WALK STATE
  logic [6:0]  row;                  // r = k mod C
  logic [11:0] column_symbol;        // q = k / C as symbol and bit
  logic [1:0]  column_bit;
  logic [6:0]  column_row;           // 5 q mod C
  logic [1:0]  shifted_bit;          // q' = (q + 3 r) mod W as symbol and bit
  logic [6:0]  shifted_row;          // 5 q' mod C

  // STEP OF THE SHIFTED COLUMN
  always_comb begin
    if (block_columns >= 13'd4) begin
      step = 2'd3;
    end else if (block_columns == 13'd2) begin
      step = 2'd1;
    end else begin
      step = 2'd0;
    end
  end

  always_comb begin
    step_symbol = 2'd0;
    step_bit = 2'd0;
    if (block_modulation == 2'd1) begin
      step_symbol = step;
    end else if (step == 2'd3) begin
      step_symbol = 2'd1;
      step_bit = (block_modulation == 2'd2) ? 2'd1 : 2'd0;
    end else begin
      step_bit = step;
    end
  end

  // SERIAL REMAINDERS
  // Each remainder takes one bit of its dividend a cycle, most significant first, so no divider is needed.
  function automatic logic [6:0] remainder_step(input logic [6:0] remainder, input logic next_bit, input logic [6:0] modulus);
    logic [7:0] doubled;
    doubled = {remainder, next_bit};
    if (doubled >= {1'b0, modulus}) begin
      doubled = doubled - {1'b0, modulus};
    end
    return doubled[6:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_count <= 5'd0;
      ready <= 1'b0;
      five_row_shift <= 15'd0;
      step_row_shift <= 15'd0;
      wrap_row_shift <= 15'd0;
      five_row <= 7'd0;
      step_row <= 7'd0;
      wrap_row <= 7'd0;
      step_wrap_row <= 7'd0;
    end else if (start) begin
      setup_busy <= 1'b1;
      setup_count <= 5'(SetupCycles);
      ready <= 1'b0;
      five_row_shift <= 15'd5;
      step_row_shift <= 15'(step) * 15'd5;
      wrap_row_shift <= {block_columns[12:0], 2'b00} + {2'b00, block_columns};
      five_row <= 7'd0;
      step_row <= 7'd0;
      wrap_row <= 7'd0;
    end else if (setup_busy) begin
      if (setup_count != 5'd0) begin
        setup_count <= setup_count - 5'd1;
        five_row <= remainder_step(five_row, five_row_shift[14], block_carriers);
        step_row <= remainder_step(step_row, step_row_shift[14], block_carriers);
        wrap_row <= remainder_step(wrap_row, wrap_row_shift[14], block_carriers);
        five_row_shift <= {five_row_shift[13:0], 1'b0};
        step_row_shift <= {step_row_shift[13:0], 1'b0};
        wrap_row_shift <= {wrap_row_shift[13:0], 1'b0};
      end else begin
        setup_busy <= 1'b0;
        ready <= 1'b1;
        if (step_row >= wrap_row) begin
          step_wrap_row <= step_row - wrap_row;
        end else begin
          step_wrap_row <= step_row + block_carriers - wrap_row;
        end
      end
    end
  end

  // NEXT POSITION
  logic        last_row;
  logic [2:0]  bit_sum;
  logic        bit_carry;
  logic [1:0]  bit_next;
  logic [12:0] symbol_sum;
  logic [11:0] symbol_wrapped;
  logic        symbol_wrap;
  logic [7:0]  row_sum;
  logic [6:0]  row_plain;
  logic [7:0]  row_wrap_sum;
  logic [6:0]  row_wrapped;
  logic [2:0]  column_bit_sum;
  logic [7:0]  column_row_sum;
  logic [7:0]  carrier_sum;

  assign last_row = row == block_carriers - 7'd1;

  assign bit_sum = {1'b0, shifted_bit} + {1'b0, step_bit};
  assign bit_carry = bit_sum >= {1'b0, block_modulation};
  assign bit_next = bit_carry ? 2'(bit_sum - {1'b0, block_modulation}) : bit_sum[1:0];

  assign symbol_sum = {1'b0, symbol} + {11'd0, step_symbol} + {12'd0, bit_carry};
  assign symbol_wrapped = symbol_sum[11:0] - block_symbols;
  assign symbol_wrap = symbol_sum >= {1'b0, block_symbols};

  assign row_sum = {1'b0, shifted_row} + {1'b0, step_row};
  assign row_plain = (row_sum >= {1'b0, block_carriers}) ? 7'(row_sum - {1'b0, block_carriers}) : row_sum[6:0];
  assign row_wrap_sum = {1'b0, shifted_row} + {1'b0, step_wrap_row};
  assign row_wrapped = (row_wrap_sum >= {1'b0, block_carriers}) ? 7'(row_wrap_sum - {1'b0, block_carriers}) : row_wrap_sum[6:0];

  assign column_bit_sum = {1'b0, column_bit} + 3'd1;
  assign column_row_sum = {1'b0, column_row} + {1'b0, five_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 7'd0;
      column_symbol <= 12'd0;
      column_bit <= 2'd0;
      column_row <= 7'd0;
      symbol <= 12'd0;
      shifted_bit <= 2'd0;
      shifted_row <= 7'd0;
    end else if (start) begin
      row <= 7'd0;
      column_symbol <= 12'd0;
      column_bit <= 2'd0;
      column_row <= 7'd0;
      symbol <= 12'd0;
      shifted_bit <= 2'd0;
      shifted_row <= 7'd0;
    end else if (advance && ready) begin
      if (last_row) begin
        row <= 7'd0;
        if (column_bit_sum == {1'b0, block_modulation}) begin
          column_bit <= 2'd0;
          column_symbol <= column_symbol + 12'd1;
          symbol <= column_symbol + 12'd1;
          shifted_bit <= 2'd0;
        end else begin
          column_bit <= column_bit_sum[1:0];
          symbol <= column_symbol;
          shifted_bit <= column_bit_sum[1:0];
        end
        if (column_row_sum >= {1'b0, block_carriers}) begin
          column_row <= 7'(column_row_sum - {1'b0, block_carriers});
          shifted_row <= 7'(column_row_sum - {1'b0, block_carriers});
        end else begin
          column_row <= column_row_sum[6:0];
          shifted_row <= column_row_sum[6:0];
        end
      end else begin
        row <= row + 7'd1;
        shifted_bit <= bit_next;
        if (symbol_wrap) begin
          symbol <= symbol_wrapped;
          shifted_row <= row_wrapped;
        end else begin
          symbol <= symbol_sum[11:0];
          shifted_row <= row_plain;
        end
      end
    end
  end

  // CARRIER OF THE CURRENT BIT
  assign carrier_sum = {1'b0, row} + {1'b0, shifted_row};
  assign carrier = (carrier_sum >= {1'b0, block_carriers}) ? 7'(carrier_sum - {1'b0, block_carriers}) : carrier_sum[6:0];
  assign bit_index = shifted_bit;

endmodule

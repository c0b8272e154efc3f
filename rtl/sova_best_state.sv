// Finds the state with the largest path metric in three pipeline stages.
module sova_best_state (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              search,
  input  logic [11:0]       search_step,
  input  logic [64*12-1:0]  metrics,
  output logic              best_valid,
  output logic [5:0]        best_state,
  output logic [11:0]       best_step
);

  // Metrics wrap, so the right operand wins only when the modulo difference is positive.
  // Ties keep the left operand, which has the lower state number.
  function automatic logic right_wins(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] difference;
    difference = right - left;
    return !difference[11] && (difference != 12'd0);
  endfunction

  // STAGE 1, 64 TO 16
  logic [11:0] first_metric [16];
  logic [5:0]  first_state [16];
  logic        first_valid;
  logic [11:0] first_step;

  for (genvar g = 0; g < 16; g++) begin : g_first
    logic [11:0] pair_metric [2];
    logic [5:0]  pair_state [2];

    for (genvar h = 0; h < 2; h++) begin : g_pair
      localparam int Left = 4*g + 2*h;
      logic [11:0] left_metric;
      logic [11:0] right_metric;

      assign left_metric = metrics[12*Left +: 12];
      assign right_metric = metrics[12*(Left+1) +: 12];
      assign pair_metric[h] = right_wins(left_metric, right_metric) ? right_metric : left_metric;
      assign pair_state[h] = right_wins(left_metric, right_metric) ? 6'(Left + 1) : 6'(Left);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_metric[g] <= '0;
        first_state[g] <= '0;
      end else if (search) begin
        if (right_wins(pair_metric[0], pair_metric[1])) begin
          first_metric[g] <= pair_metric[1];
          first_state[g] <= pair_state[1];
        end else begin
          first_metric[g] <= pair_metric[0];
          first_state[g] <= pair_state[0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_step <= '0;
    end else begin
      first_valid <= search;
      if (search) begin
        first_step <= search_step;
      end
    end
  end

  // STAGE 2, 16 TO 4
  logic [11:0] second_metric [4];
  logic [5:0]  second_state [4];
  logic        second_valid;
  logic [11:0] second_step;

  for (genvar g = 0; g < 4; g++) begin : g_second
    logic [11:0] pair_metric [2];
    logic [5:0]  pair_state [2];

    for (genvar h = 0; h < 2; h++) begin : g_pair
      localparam int Left = 4*g + 2*h;

      assign pair_metric[h] = right_wins(first_metric[Left], first_metric[Left+1]) ? first_metric[Left+1] : first_metric[Left];
      assign pair_state[h] = right_wins(first_metric[Left], first_metric[Left+1]) ? first_state[Left+1] : first_state[Left];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_metric[g] <= '0;
        second_state[g] <= '0;
      end else if (first_valid) begin
        if (right_wins(pair_metric[0], pair_metric[1])) begin
          second_metric[g] <= pair_metric[1];
          second_state[g] <= pair_state[1];
        end else begin
          second_metric[g] <= pair_metric[0];
          second_state[g] <= pair_state[0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_step <= '0;
    end else begin
      second_valid <= first_valid;
      if (first_valid) begin
        second_step <= first_step;
      end
    end
  end

  // STAGE 3, 4 TO 1
  logic [11:0] last_metric [2];
  logic [5:0]  last_state [2];

  for (genvar h = 0; h < 2; h++) begin : g_last
    assign last_metric[h] = right_wins(second_metric[2*h], second_metric[2*h+1]) ? second_metric[2*h+1] : second_metric[2*h];
    assign last_state[h] = right_wins(second_metric[2*h], second_metric[2*h+1]) ? second_state[2*h+1] : second_state[2*h];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_state <= '0;
      best_step <= '0;
    end else begin
      best_valid <= second_valid;
      if (second_valid) begin
        best_state <= right_wins(last_metric[0], last_metric[1]) ? last_state[1] : last_state[0];
        best_step <= second_step;
      end
    end
  end

endmodule

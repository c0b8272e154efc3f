// Carrier-major walk of the frame store with the coded bit positions of every point.
module deinterleave_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        encoded,
  input  logic [1:0]  block_modulation,
  input  logic [6:0]  block_carriers,
  input  logic [11:0] block_symbols,
  input  logic [12:0] block_columns,
  input  logic [11:0] block_steps,
  output logic        pair_valid,
  output logic        second_valid,
  output logic        first_of_carrier,
  output logic        last_of_carrier,
  output logic [6:0]  carrier,
  output logic [10:0] sample_address_a,
  output logic [10:0] sample_address_b,
  output logic [12:0] position [6],       // coded bit of sample a bits 0 to 2, then sample b
  output logic [5:0]  position_enable,
  output logic        walk_done
);

  localparam int CARRIER_SLOT = 14;

  typedef enum logic [2:0] {
    IDLE,
    REDUCE,
    DERIVE,
    FIRST_POINTS,
    WAIT_ENCODED,
    WALK
  } phase_t;

  phase_t      phase;

  // BLOCK CONSTANTS
  logic [12:0] cells;                     // C x W coded positions
  logic [7:0]  row_weight;                // 3C - 1
  logic [10:0] pairs_last;
  logic [10:0] slot_last;
  logic [6:0]  bit_offset;                // 5 mod C
  logic [6:0]  pair_offset;               // 10m mod C
  logic [12:0] weight;                    // (3C - 1) mod CW
  logic [12:0] wrap_weight;               // C(3C - 1) mod CW
  logic [12:0] bit_step [2];
  logic [12:0] pair_step [2];
  logic [12:0] carrier_step [2];

  logic [5:0]  bit_mask;

  assign bit_mask   = {block_modulation == 2'd3, block_modulation[1], 1'b1,
                       block_modulation == 2'd3, block_modulation[1], 1'b1};
  assign cells      = {block_steps, 1'b0} + {12'd0, block_carriers[0] & block_columns[0]};
  assign row_weight = {block_carriers, 1'b0} + {1'b0, block_carriers} - 8'd1;

  // REDUCTION
  // Six constants are reduced by one restoring remainder unit, 14 steps each.
  logic [2:0]  job;
  logic [3:0]  job_step;
  logic [13:0] dividend;
  logic [13:0] remainder;
  logic [13:0] modulus;
  logic [6:0]  factor;
  logic [14:0] product;
  logic [13:0] job_value;
  logic [14:0] trial;
  logic [13:0] shifted;

  always_comb begin
    case (job)
      3'd3:    factor = block_carriers;
      3'd4:    factor = bit_offset;
      default: factor = pair_offset;
    endcase
    product = factor * row_weight;
    case (job)
      3'd0:    job_value = 14'd5;
      3'd1:    job_value = 14'd10 * {12'd0, block_modulation};
      3'd2:    job_value = {6'd0, row_weight};
      3'd3:    job_value = product[13:0];
      3'd4:    job_value = product[13:0] + {7'd0, block_carriers};
      default: job_value = product[13:0] + {11'd0, block_modulation, 1'b0} * {7'd0, block_carriers};
    endcase
    modulus = (job < 3'd2) ? {7'd0, block_carriers} : {1'b0, cells};
    shifted = {remainder[12:0], dividend[13]};
    trial   = {1'b0, shifted} - {1'b0, modulus};
  end

  // MODULAR STEPS
  function automatic logic [12:0] add_modulo(input logic [12:0] value, input logic [12:0] addend,
                                            input logic [12:0] limit);
    logic [13:0] sum;
    logic [14:0] reduced;
    sum     = {1'b0, value} + {1'b0, addend};
    reduced = {1'b0, sum} - {2'b0, limit};
    return reduced[14] ? sum[12:0] : reduced[12:0];
  endfunction

  function automatic logic [12:0] subtract_modulo(input logic [12:0] value, input logic [12:0] subtrahend,
                                                 input logic [12:0] limit);
    logic [13:0] difference;
    difference = {1'b0, value} - {1'b0, subtrahend};
    return difference[13] ? difference[12:0] + limit : difference[12:0];
  endfunction

  // One step of a track: the row falls by offset modulo C, and the position moves by the step
  // for no wrap or for a wrap of the row.
  function automatic logic [19:0] advance(input logic [6:0] row, input logic [12:0] place,
                                          input logic [6:0] offset, input logic [12:0] step_plain,
                                          input logic [12:0] step_wrap, input logic [6:0] rows,
                                          input logic [12:0] limit);
    logic        wrap;
    logic [6:0]  row_next;
    logic [12:0] place_next;
    wrap       = row < offset;
    row_next   = wrap ? row + rows - offset : row - offset;
    place_next = add_modulo(place, wrap ? step_wrap : step_plain, limit);
    return {row_next, place_next};
  endfunction

  function automatic logic [19:0] next_carrier(input logic [6:0] row, input logic [12:0] place,
                                               input logic [12:0] step_plain, input logic [12:0] step_wrap,
                                               input logic [6:0] rows, input logic [12:0] limit);
    logic        wrap;
    logic [6:0]  row_next;
    logic [12:0] place_next;
    wrap       = row == rows - 7'd1;
    row_next   = wrap ? 7'd0 : row + 7'd1;
    place_next = add_modulo(place, wrap ? step_wrap : step_plain, limit);
    return {row_next, place_next};
  endfunction

  // TRACKS
  logic [6:0]  track_row [6];
  logic [12:0] track_place [6];
  logic [6:0]  base_row [6];
  logic [12:0] base_place [6];
  logic [6:0]  point_row;
  logic [12:0] point_place;
  logic [2:0]  point_index;
  logic [19:0] point_next;
  logic [19:0] track_next [6];

  // On the last cycle of a carrier slot the track adders step the carrier-start tracks instead.
  logic slot_end;

  always_comb begin
    point_next = advance(point_row, point_place, bit_offset, bit_step[0], bit_step[1], block_carriers, cells);
    for (int index = 0; index < 6; index++) begin
      if (slot_end) begin
        track_next[index] = next_carrier(base_row[index], base_place[index], carrier_step[0], carrier_step[1],
                                         block_carriers, cells);
      end else begin
        track_next[index] = advance(track_row[index], track_place[index], pair_offset, pair_step[0], pair_step[1],
                                    block_carriers, cells);
      end
    end
  end

  // Point q' of carrier 0 belongs to track (s, b) with q' = s m + b.
  logic [2:0] point_track;
  logic       point_used;

  always_comb begin
    point_used  = 1'b1;
    point_track = point_index;
    case (block_modulation)
      2'd1: begin
        point_track = (point_index == 3'd0) ? 3'd0 : 3'd3;
        point_used  = point_index < 3'd2;
      end
      2'd2: begin
        point_track = (point_index < 3'd2) ? point_index : point_index + 3'd1;
        point_used  = point_index < 3'd4;
      end
      default: begin
        point_track = point_index;
        point_used  = 1'b1;
      end
    endcase
  end

  // WALK STATE
  logic [10:0] slot_cycle;
  logic [11:0] symbol;
  logic [11:0] base_address;
  logic [11:0] next_base_address;

  assign next_base_address = base_address + block_symbols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      job              <= '0;
      job_step         <= '0;
      dividend         <= '0;
      remainder        <= '0;
      bit_offset       <= '0;
      pair_offset      <= '0;
      weight           <= '0;
      wrap_weight      <= '0;
      bit_step         <= '{default: '0};
      pair_step        <= '{default: '0};
      carrier_step     <= '{default: '0};
      pairs_last       <= '0;
      slot_last        <= '0;
      point_row        <= '0;
      point_place      <= '0;
      point_index      <= '0;
      track_row        <= '{default: '0};
      track_place      <= '{default: '0};
      base_row         <= '{default: '0};
      base_place       <= '{default: '0};
      slot_cycle       <= '0;
      slot_end         <= 1'b0;
      symbol           <= '0;
      base_address     <= '0;
      carrier          <= '0;
      pair_valid       <= 1'b0;
      second_valid     <= 1'b0;
      first_of_carrier <= 1'b0;
      last_of_carrier  <= 1'b0;
      sample_address_a <= '0;
      sample_address_b <= '0;
      position_enable  <= '0;
      walk_done        <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= REDUCE;
            job        <= '0;
            job_step   <= '0;
            pairs_last <= 11'((block_symbols + 12'd1) >> 1) - 11'd1;
            slot_last  <= (11'((block_symbols + 12'd1) >> 1) > 11'(CARRIER_SLOT)) ?
                          11'((block_symbols + 12'd1) >> 1) - 11'd1 : 11'(CARRIER_SLOT - 1);
          end
        end

        REDUCE: begin
          if (job_step == 4'd0) begin
            dividend  <= job_value;
            remainder <= '0;
            job_step  <= 4'd1;
          end else begin
            remainder <= trial[14] ? shifted : trial[13:0];
            dividend  <= dividend << 1;
            if (job_step == 4'd14) begin
              job_step <= 4'd0;
              job      <= job + 3'd1;
              if (job == 3'd5) begin
                phase <= DERIVE;
              end
            end else begin
              job_step <= job_step + 4'd1;
            end
          end
          // the remainder is complete on the step after the last trial
          if (job_step == 4'd0 && job != 3'd0) begin
            case (job)
              3'd1:    bit_offset   <= remainder[6:0];
              3'd2:    pair_offset  <= remainder[6:0];
              3'd3:    weight       <= remainder[12:0];
              3'd4:    wrap_weight  <= remainder[12:0];
              default: bit_step[0]  <= remainder[12:0];
            endcase
          end
        end

        DERIVE: begin
          pair_step[0]    <= remainder[12:0];
          pair_step[1]    <= subtract_modulo(remainder[12:0], wrap_weight, cells);
          bit_step[1]     <= subtract_modulo(bit_step[0], wrap_weight, cells);
          carrier_step[0] <= subtract_modulo(13'd0, weight, cells);
          carrier_step[1] <= add_modulo(subtract_modulo(13'd0, weight, cells), wrap_weight, cells);
          point_row       <= '0;
          point_place     <= '0;
          point_index     <= '0;
          phase           <= FIRST_POINTS;
        end

        FIRST_POINTS: begin
          if (point_used) begin
            base_row[point_track]   <= point_row;
            base_place[point_track] <= point_place;
          end
          point_row   <= point_next[19:13];
          point_place <= point_next[12:0];
          point_index <= point_index + 3'd1;
          if (point_index == 3'd5) begin
            phase <= WAIT_ENCODED;
          end
        end

        WAIT_ENCODED: begin
          if (encoded) begin
            phase            <= WALK;
            slot_end         <= 1'b0;
            track_row        <= base_row;
            track_place      <= base_place;
            slot_cycle       <= '0;
            symbol           <= '0;
            base_address     <= '0;
            carrier          <= '0;
            pair_valid       <= 1'b1;
            second_valid     <= block_symbols > 12'd1;
            first_of_carrier <= 1'b1;
            last_of_carrier  <= pairs_last == 11'd0;
            sample_address_a <= 11'd0;
            sample_address_b <= 11'd1;
            position_enable  <= {{3{block_symbols > 12'd1}}, 3'b111} &
                                bit_mask;
          end
        end

        WALK: begin
          if (slot_end) begin
            if (carrier == block_carriers - 7'd1) begin
              phase           <= IDLE;
              pair_valid      <= 1'b0;
              position_enable <= '0;
              walk_done       <= 1'b1;
            end else begin
              carrier          <= carrier + 7'd1;
              slot_cycle       <= '0;
              symbol           <= '0;
              base_address     <= next_base_address;
              sample_address_a <= next_base_address[10:0];
              sample_address_b <= next_base_address[10:0] + 11'd1;
              for (int index = 0; index < 6; index++) begin
                base_row[index]    <= track_next[index][19:13];
                base_place[index]  <= track_next[index][12:0];
                track_row[index]   <= track_next[index][19:13];
                track_place[index] <= track_next[index][12:0];
              end
              slot_end         <= 1'b0;
              pair_valid       <= 1'b1;
              second_valid     <= block_symbols > 12'd1;
              first_of_carrier <= 1'b1;
              last_of_carrier  <= pairs_last == 11'd0;
              position_enable  <= {{3{block_symbols > 12'd1}}, 3'b111} &
                                  bit_mask;
            end
          end else begin
            slot_cycle       <= slot_cycle + 11'd1;
            slot_end         <= slot_cycle + 11'd1 == slot_last;
            symbol           <= symbol + 12'd2;
            sample_address_a <= sample_address_a + 11'd2;
            sample_address_b <= sample_address_b + 11'd2;
            for (int index = 0; index < 6; index++) begin
              track_row[index]   <= track_next[index][19:13];
              track_place[index] <= track_next[index][12:0];
            end
            pair_valid       <= slot_cycle < pairs_last;
            second_valid     <= symbol + 12'd3 < block_symbols;
            first_of_carrier <= 1'b0;
            last_of_carrier  <= slot_cycle + 11'd1 == pairs_last;
            position_enable  <= {{3{symbol + 12'd3 < block_symbols}}, 3'b111} &
                                bit_mask &
                                {6{slot_cycle < pairs_last}};
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign position = track_place;

endmodule

// Traces back to the maximum-likelihood path and sweeps it with competitor pointers.
module sova_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] block_steps,
  input  logic        step_done,
  input  logic [11:0] step_done_index,
  input  logic        segment_search,
  input  logic        best_valid,
  input  logic [5:0]  best_state,
  input  logic [11:0] best_step,
  output logic        surv_read,
  output logic        diff_read,
  output logic [11:0] read_step,
  output logic        read_word,
  input  logic [31:0] surv_rdata,
  input  logic [31:0] diff0_rdata,
  input  logic [31:0] diff1_rdata,
  output logic        emit_valid,
  output logic [11:0] emit_step,
  output logic        emit_value,
  output logic [1:0]  emit_reliability,
  output logic [11:0] decoded_limit
);

  localparam int Update = 16;

  typedef enum logic [1:0] {
    KindNone   = 2'd0,
    KindTrace  = 2'd1,
    KindSweep0 = 2'd2,
    KindSweep1 = 2'd3
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic        restart;      // take the origin state instead of the path register
    logic        sweep_first;  // first word of a sweep, clears the competitors
    logic        emit;         // step lies in the decode segment
    logic        final_step;   // last read of the operation
    logic        flush;
    logic [11:0] step;
  } tag_t;

  typedef enum logic [1:0] {
    PhaseIdle  = 2'd0,
    PhaseTrace = 2'd1,
    PhaseSweep = 2'd2
  } phase_t;

  // Bit of a state's decision in the 64 bits of a step, word 1 above word 0.
  function automatic logic [5:0] decision_position(input logic [5:0] state);
    return {state[4], state[3], state[5], state[2:0]};
  endfunction

  // Difference of a state within one DIFF word, from state bits 3 to 0.
  function automatic logic [1:0] difference_field(input logic [31:0] word, input logic [3:0] position);
    return word[{position, 1'b0} +: 2];
  endfunction

  logic [5:0] path_state;

  // PASS SCHEDULE
  logic       trace_pending;
  logic       trace_expected;
  logic       flush_pending;
  logic [11:0] next_first;
  logic [11:0] last_step;

  assign last_step = block_steps - 12'd1;

  // READ SEQUENCER
  phase_t      phase;
  logic [11:0] sequence_step;
  logic        sequence_word;
  logic [4:0]  trace_count;
  logic        sweep_first;
  logic        operation_flush;
  logic [11:0] sweep_bottom;
  logic [11:0] emit_top;
  logic [5:0]  origin;
  logic        start_trace;
  logic        start_flush;
  logic        issue;
  logic        issue_word;
  logic [11:0] issue_step;
  tag_t        issue_tag;
  logic        trace_word;

  assign start_trace = (phase == PhaseIdle) && trace_pending;
  assign start_flush = (phase == PhaseIdle) && !trace_pending && !trace_expected && flush_pending;

  // The word of step k is bit 4 of its state, which is bit 1 of the path register
  // three steps later. The first four reads take it from the origin instead.
  always_comb begin
    case (trace_count)
      5'd1:    trace_word = origin[3];
      5'd2:    trace_word = origin[2];
      5'd3:    trace_word = origin[1];
      default: trace_word = path_state[1];
    endcase
  end

  always_comb begin
    issue = 1'b0;
    issue_word = 1'b0;
    issue_step = sequence_step;
    issue_tag = '0;
    if (start_trace) begin
      issue = 1'b1;
      issue_word = best_state[4];
      issue_step = best_step;
      issue_tag.kind = KindTrace;
      issue_tag.restart = 1'b1;
    end else if (start_flush) begin
      issue = 1'b1;
      issue_word = 1'b0;
      issue_step = last_step;
      issue_tag.kind = KindSweep0;
      issue_tag.restart = 1'b1;
      issue_tag.sweep_first = 1'b1;
      issue_tag.emit = 1'b1;
      issue_tag.flush = 1'b1;
    end else if (phase == PhaseTrace) begin
      issue = 1'b1;
      issue_word = trace_word;
      issue_tag.kind = KindTrace;
    end else if (phase == PhaseSweep) begin
      issue = 1'b1;
      issue_word = sequence_word;
      issue_tag.kind = sequence_word ? KindSweep1 : KindSweep0;
      issue_tag.sweep_first = sweep_first & ~sequence_word;
      issue_tag.emit = (sequence_step <= emit_top);
      issue_tag.final_step = sequence_word && (sequence_step == sweep_bottom);
      issue_tag.flush = operation_flush;
    end
    issue_tag.step = issue_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      sequence_step <= '0;
      sequence_word <= 1'b0;
      trace_count <= '0;
      sweep_first <= 1'b0;
      operation_flush <= 1'b0;
      sweep_bottom <= '0;
      emit_top <= '0;
      origin <= '0;
      next_first <= '0;
      trace_pending <= 1'b0;
      trace_expected <= 1'b0;
      flush_pending <= 1'b0;
    end else if (start) begin
      phase <= PhaseIdle;
      next_first <= '0;
      trace_pending <= 1'b0;
      trace_expected <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (segment_search) begin
        trace_expected <= 1'b1;
      end
      if (best_valid) begin
        trace_pending <= 1'b1;
      end
      if (step_done && (step_done_index == last_step)) begin
        flush_pending <= 1'b1;
      end

      if (start_trace) begin
        phase <= PhaseTrace;
        origin <= best_state;
        sequence_step <= best_step - 12'd1;
        trace_count <= 5'd1;
        operation_flush <= 1'b0;
        sweep_bottom <= next_first;
        emit_top <= next_first + 12'd31;
        next_first <= next_first + 12'd32;
        trace_pending <= 1'b0;
        trace_expected <= 1'b0;
      end else if (start_flush) begin
        phase <= PhaseSweep;
        origin <= '0;
        sequence_step <= last_step;
        sequence_word <= 1'b1;
        sweep_first <= 1'b0;
        operation_flush <= 1'b1;
        sweep_bottom <= next_first;
        emit_top <= last_step;
        next_first <= block_steps;
        flush_pending <= 1'b0;
      end else if (phase == PhaseTrace) begin
        sequence_step <= sequence_step - 12'd1;
        trace_count <= trace_count + 5'd1;
        if (trace_count == 5'd31) begin
          phase <= PhaseSweep;
          sequence_word <= 1'b0;
          sweep_first <= 1'b1;
        end
      end else if (phase == PhaseSweep) begin
        sequence_word <= ~sequence_word;
        if (!sequence_word) begin
          sweep_first <= 1'b0;
        end else begin
          sequence_step <= sequence_step - 12'd1;
          if (sequence_step == sweep_bottom) begin
            phase <= PhaseIdle;
          end
        end
      end
    end
  end

  // READ REQUESTS AND TAG PIPELINE
  tag_t request_tag;
  tag_t capture_tag;
  tag_t data_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_read <= 1'b0;
      diff_read <= 1'b0;
      read_step <= '0;
      read_word <= 1'b0;
      request_tag <= '0;
      capture_tag <= '0;
      data_tag <= '0;
    end else begin
      surv_read <= issue & ~start;
      diff_read <= issue & ~start & (issue_tag.kind != KindTrace);
      if (issue) begin
        read_step <= issue_step;
        read_word <= issue_word;
      end
      request_tag <= (issue && !start) ? issue_tag : '0;
      capture_tag <= start ? '0 : request_tag;
      data_tag <= start ? '0 : capture_tag;
    end
  end

  // PATH AND COMPETITORS
  logic [5:0]  current_state;
  logic [63:0] step_decisions;
  logic [31:0] held_word;
  logic [1:0]  held_difference;
  logic        path_decision;
  logic [1:0]  path_difference;
  logic [5:0]  slot_state [Update];
  logic [1:0]  slot_difference [Update];
  logic        slot_decision [Update];
  logic [1:0]  reliability;

  assign current_state = data_tag.restart ? origin : path_state;
  assign step_decisions = {surv_rdata, held_word};
  assign path_decision = step_decisions[decision_position(path_state)];
  assign path_difference = path_state[4] ? difference_field(path_state[5] ? diff1_rdata : diff0_rdata, path_state[3:0]) : held_difference;

  for (genvar p = 0; p < Update; p++) begin : g_slot_decision
    assign slot_decision[p] = step_decisions[decision_position(slot_state[p])];
  end

  // Least difference of the competitors that disagree with the path bit.
  always_comb begin
    reliability = 2'd3;
    for (int p = 0; p < Update; p++) begin
      if ((slot_state[p][5] != path_state[5]) && (slot_difference[p] < reliability)) begin
        reliability = slot_difference[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_state <= '0;
      held_word <= '0;
      held_difference <= '0;
      for (int p = 0; p < Update; p++) begin
        slot_state[p] <= '0;
        slot_difference[p] <= '0;
      end
    end else begin
      case (data_tag.kind)
        KindTrace: begin
          path_state <= {current_state[4:0], surv_rdata[{current_state[3], current_state[5], current_state[2:0]}]};
        end
        KindSweep0: begin
          held_word <= surv_rdata;
          held_difference <= difference_field(current_state[5] ? diff1_rdata : diff0_rdata, current_state[3:0]);
          path_state <= current_state;
          if (data_tag.sweep_first) begin
            for (int p = 0; p < Update; p++) begin
              slot_difference[p] <= 2'd3;
            end
          end
        end
        KindSweep1: begin
          path_state <= {path_state[4:0], path_decision};
          slot_state[0] <= {path_state[4:0], ~path_decision};
          slot_difference[0] <= path_difference;
          for (int p = 1; p < Update; p++) begin
            slot_state[p] <= {slot_state[p-1][4:0], slot_decision[p-1]};
            slot_difference[p] <= slot_difference[p-1];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // DECODED BITS
  // The buffer is written at the same edge that moves the limit, so the output never
  // reads an entry before its write.
  assign emit_valid = (data_tag.kind == KindSweep1) && data_tag.emit;
  assign emit_step = data_tag.step;
  assign emit_value = path_state[5];
  assign emit_reliability = reliability;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_limit <= '0;
    end else if (start) begin
      decoded_limit <= '0;
    end else if ((data_tag.kind == KindSweep1) && data_tag.final_step) begin
      decoded_limit <= data_tag.flush ? block_steps : data_tag.step + 12'd32;
    end
  end

endmodule

module ring_master
  import case_pkg::*;
(
  input  logic ring_clk,
  output logic ring_in,
  input  logic ring_out
);

  localparam int FRAME_BITS = 40;

  // Frames to send, and what came back 40 bits after each
  logic [39:0] requests[$];
  logic [39:0] results[$];

  longint bit_time;                   // falling edges so far
  longint return_times[$];            // bit time at which each sent frame's start bit comes back
  logic [39:0] sent;
  logic [39:0] returned;
  int send_position;                  // bit of the frame being sent, -1 between frames
  int receive_position;
  int idle_bits;
  int frames;

  initial begin
    ring_in = 0;
    bit_time = 0;
    send_position = -1;
    receive_position = -1;
    idle_bits = FRAME_BITS;
    frames = 0;
    sent = 0;
    returned = 0;
  end

  // Bits change on the falling edge, so the block samples each in the middle
  // of its bit time. Queued frames leave with a single idle bit between them,
  // and a frame queued just after a rising edge meets the next rising edge.
  always @(negedge ring_clk) begin
    if (receive_position < 0 && return_times.size() != 0) begin
      if (return_times[0] == bit_time) begin
        void'(return_times.pop_front());
        receive_position = 0;
      end
    end
    if (receive_position >= 0) begin
      returned[FRAME_BITS - 1 - receive_position] = ring_out;
      receive_position++;
      if (receive_position == FRAME_BITS) begin
        results.push_back(returned);
        frames++;
        receive_position = -1;
      end
    end

    if (send_position < 0 && idle_bits >= 1 && requests.size() != 0) begin
      sent = requests.pop_front();
      send_position = 0;
      return_times.push_back(bit_time + FRAME_BITS);
    end
    if (send_position >= 0) begin
      ring_in = sent[FRAME_BITS - 1 - send_position];
      send_position++;
      idle_bits = 0;
      if (send_position == FRAME_BITS) begin
        send_position = -1;
      end
    end else begin
      ring_in = 1'b0;
      idle_bits++;
    end
    bit_time++;
  end

endmodule

// Output of one codeword's message bytes from RSBUF, descrambled, followed by its status word.
module rs_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_start,
  input  logic [6:0]  block_seed,

  input  logic        launch,
  input  logic [8:0]  launch_base,
  input  logic [7:0]  launch_count,
  input  logic [15:0] launch_status,
  output logic        busy,
  output logic        done,

  output logic        read_want,
  input  logic        read_grant,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last,

  output logic        status_valid,
  input  logic        status_ready,
  output logic [15:0] status_word
);

  localparam int DEPTH = 6;

  // READ REQUESTS
  // Reads are requested only while the bytes in flight and in the queue fit the queue.
  logic [8:0] byte_address;
  logic [7:0] remaining;
  logic [2:0] in_flight;
  logic [2:0] queue_count;
  logic       grant;

  assign read_want = busy && remaining != 8'd0 && (4'(queue_count) + 4'(in_flight)) < 4'(DEPTH);
  assign read_address = byte_address[8:1];
  assign grant = read_want & read_grant;

  // Tags of the three cycles from grant to usable read data
  logic [2:0] tag_valid;
  logic [2:0] tag_half;
  logic [2:0] tag_last;
  logic       push;

  assign push = tag_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      byte_address <= '0;
      remaining <= '0;
      in_flight <= '0;
      tag_valid <= '0;
      tag_half <= '0;
      tag_last <= '0;
      status_word <= '0;
    end else begin
      if (launch) begin
        busy <= 1'b1;
        byte_address <= launch_base;
        remaining <= launch_count;
        status_word <= launch_status;
      end else if (grant) begin
        byte_address <= byte_address + 9'd1;
        remaining <= remaining - 8'd1;
      end

      if (status_valid && status_ready) begin
        busy <= 1'b0;
      end

      in_flight <= in_flight + 3'(grant) - 3'(push);
      tag_valid <= {tag_valid[1:0], grant};
      tag_half <= {tag_half[1:0], byte_address[0]};
      tag_last <= {tag_last[1:0], remaining == 8'd1};
    end
  end

  // DESCRAMBLER
  // The register runs over the message bytes of the whole block, so it is loaded only at block start.
  logic [6:0] scrambler;
  logic [6:0] scrambler_next;
  logic [7:0] key;
  logic [7:0] read_byte;
  logic [7:0] plain_byte;

  always_comb begin
    scrambler_next = scrambler;
    for (int i = 7; i >= 0; i--) begin
      key[i] = scrambler_next[6] ^ scrambler_next[3];
      scrambler_next = {scrambler_next[5:0], key[i]};
    end
  end

  assign read_byte = tag_half[2] ? read_data[23:16] : read_data[7:0];
  assign plain_byte = read_byte ^ key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler <= '0;
    end else if (block_start) begin
      scrambler <= block_seed;
    end else if (push) begin
      scrambler <= scrambler_next;
    end
  end

  // BYTE QUEUE
  // Entry 0 drives the output port.
  logic [7:0] queue_data [0:DEPTH-1];
  logic       queue_last [0:DEPTH-1];
  logic       queue_valid [0:DEPTH-1];
  logic       pop;
  logic [2:0] write_slot;

  assign pop = out_valid & out_ready;
  assign write_slot = queue_count - 3'(pop);
  assign out_valid = queue_valid[0];
  assign out_data = queue_data[0];
  assign out_last = queue_last[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        queue_data[s] <= '0;
        queue_last[s] <= 1'b0;
        queue_valid[s] <= 1'b0;
      end
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      for (int s = 0; s < DEPTH; s++) begin
        if (push && write_slot == 3'(s)) begin
          queue_data[s] <= plain_byte;
          queue_last[s] <= tag_last[2];
          queue_valid[s] <= 1'b1;
        end else if (pop) begin
          queue_data[s] <= (s == DEPTH - 1) ? 8'd0 : queue_data[s == DEPTH - 1 ? s : s + 1];
          queue_last[s] <= (s == DEPTH - 1) ? 1'b0 : queue_last[s == DEPTH - 1 ? s : s + 1];
          queue_valid[s] <= (s == DEPTH - 1) ? 1'b0 : queue_valid[s == DEPTH - 1 ? s : s + 1];
        end
      end
    end
  end

  // STATUS
  assign done = status_valid & status_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      if (pop && out_last) begin
        status_valid <= 1'b1;
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_count == 3'(DEPTH) && !pop))
        else $error("rs_output: byte queue overflow");
    end
  end

endmodule

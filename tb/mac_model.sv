module mac_model
  import case_pkg::*;
(
  input  logic        clk,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  output logic        byte_ready,
  input  logic        status_valid,
  input  logic [15:0] status_data,
  output logic        status_ready
);

  // EXPECTED OUTPUT

  output_list owed;
  int state;
  int byte_index;

  // READY CONTROL

  bit enabled;                        // no ready and no checks before the first reset
  int ready_mode;
  bit byte_hold;
  bit status_hold;
  int spacing;                        // cycles between status words in spaced mode
  int settling;                       // cycles without a transfer after a reset in spaced mode
  longint quiet_until;
  logic [31:0] random_state;

  // COUNTS

  longint cycle;
  longint last_status_cycle;
  longint last_byte_cycle[int];       // transfer of the block's final byte, per block tag
  int statuses;
  int codewords;
  int failed;
  int dropped;
  int aborts;
  int bytes_taken;
  int codeword_bytes;                 // bytes taken of the codeword in progress
  logic [15:0] last_status;

  initial begin
    owed = new();
    byte_ready = 0;
    status_ready = 0;
    enabled = 0;
    ready_mode = READY_ALWAYS;
    byte_hold = 0;
    status_hold = 0;
    spacing = 64;
    settling = 400;
    quiet_until = 0;
    random_state = 32'h7a5c_31e9;
    state = STATE_IDLE;
    byte_index = 0;
    cycle = 0;
    last_status_cycle = 0;
    statuses = 0;
    codewords = 0;
    failed = 0;
    dropped = 0;
    aborts = 0;
    bytes_taken = 0;
    codeword_bytes = 0;
    last_status = 0;
  end

  function automatic void seed(int value);
    random_state = 32'h7a5c_31e9 ^ (value * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  // Everything owed before a core reset is void, and the abort word comes first.
  function automatic void core_reset_released();
    owed.items.delete();
    state = STATE_IDLE;
    byte_index = 0;
    codeword_bytes = 0;
    last_status_cycle = cycle;
    quiet_until = cycle + settling;
    owed.expect_status({KIND_ABORT, 14'd0}, 0);
  endfunction

  function automatic bit done();
    return owed.items.size() == 0 && state == STATE_IDLE;
  endfunction

  // TRANSFERS AND ORDER

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (enabled) begin
      if (byte_valid && status_valid) begin
        fail($sformatf("byte 0x%02h and status word 0x%04h offered together", byte_data, status_data));
      end
      if (status_valid && state == STATE_CODEWORD) begin
        fail($sformatf("status word 0x%04h offered before byte_last was taken", status_data));
      end
      if (byte_valid && state == STATE_STATUS) begin
        fail($sformatf("byte 0x%02h offered while the previous codeword's status word is owed", byte_data));
      end

      if (byte_valid && byte_ready) begin
        bytes_taken++;
        codeword_bytes++;
        if (owed.items.size() == 0) begin
          fail($sformatf("byte 0x%02h with nothing expected", byte_data));
        end else if (owed.items[0].status[15:14] != KIND_CODEWORD) begin
          fail($sformatf("byte 0x%02h where status word 0x%04h is expected", byte_data, owed.items[0].status));
        end else if (state != STATE_STATUS) begin
          if (byte_index >= owed.items[0].bytes.size()) begin
            fail($sformatf("byte 0x%02h beyond the %0d bytes of the codeword", byte_data, owed.items[0].bytes.size()));
          end else begin
            if (byte_data !== owed.items[0].bytes[byte_index]) begin
              fail($sformatf("block tag %0d byte %0d is 0x%02h, expected 0x%02h", owed.items[0].tag, byte_index, byte_data,
                             owed.items[0].bytes[byte_index]));
            end
            if (byte_last !== (byte_index == owed.items[0].bytes.size() - 1)) begin
              fail($sformatf("block tag %0d byte %0d of %0d has byte_last %0b", owed.items[0].tag, byte_index,
                             owed.items[0].bytes.size(), byte_last));
            end
          end
          byte_index++;
          state = byte_last ? STATE_STATUS : STATE_CODEWORD;
          if (byte_last && owed.items[0].final_codeword) begin
            last_byte_cycle[owed.items[0].tag] = cycle;
          end
        end
      end

      if (status_valid && status_ready) begin
        statuses++;
        last_status = status_data;
        last_status_cycle = cycle;
        case (status_data[15:14])
          KIND_CODEWORD: begin
            codewords++;
            if (status_data[0]) begin
              failed++;
            end
          end
          KIND_DROPPED: dropped++;
          KIND_ABORT: aborts++;
          default: ;
        endcase
        if (owed.items.size() == 0) begin
          fail($sformatf("status word 0x%04h with nothing expected", status_data));
        end else begin
          if (status_data !== owed.items[0].status) begin
            fail($sformatf("block tag %0d status word 0x%04h, expected 0x%04h", owed.items[0].tag, status_data, owed.items[0].status));
          end
          if (owed.items[0].status[15:14] == KIND_CODEWORD && state != STATE_STATUS) begin
            fail($sformatf("status word 0x%04h taken without the bytes of its codeword", status_data));
          end
          void'(owed.items.pop_front());
        end
        state = STATE_IDLE;
        byte_index = 0;
        codeword_bytes = 0;
      end
    end
  end

  // READY GENERATION

  bit byte_next;
  bit status_next;

  always @(posedge clk) begin
    case (ready_mode)
      READY_RANDOM: begin
        byte_next = random_bit();
        status_next = random_bit();
      end
      READY_SPACED: begin
        status_next = cycle - last_status_cycle >= spacing && cycle >= quiet_until;
        byte_next = state == STATE_CODEWORD || status_next;
      end
      default: begin
        byte_next = 1;
        status_next = 1;
      end
    endcase
    byte_ready <= enabled && !byte_hold && byte_next;
    status_ready <= enabled && !status_hold && status_next;
  end

endmodule

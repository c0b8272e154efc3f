package case_pkg;

  // FAILURE REPORTING

  int error_count = 0;
  int error_limit = 10;

  // Class methods stay out of line in the simulator, which keeps the bench
  // quick to build although these are called from many places.
  class bench_log;
    static function void report(string message);
      error_count++;
      $display("BENCH FAIL at %0t ps: %s", $time, message);
      if (error_count >= error_limit) begin
        $display("BENCH FAIL stopping after %0d errors", error_count);
        $finish;
      end
    endfunction
  endclass

  function automatic void fail(string message);
    bench_log::report(message);
  endfunction

  function automatic string case_root();
    string root;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    return root;
  endfunction

  // MAC MODES AND STATES

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPACED = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CODEWORD = 1;
  localparam int STATE_STATUS = 2;

  // STATUS WORD FIELDS

  localparam logic [1:0] KIND_CODEWORD = 2'd0;
  localparam logic [1:0] KIND_DROPPED = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  localparam int REASON_INVALID = 1;
  localparam int REASON_SHORT = 2;
  localparam int REASON_LONG = 3;
  localparam int REASON_CARRIER = 4;
  localparam int REASON_NO_DESCRIPTOR = 5;

  function automatic logic [15:0] numbered(logic [15:0] status, int block_number);
    logic [15:0] word;
    word = status;
    if (status[15:14] != KIND_ABORT) begin
      word[13:10] = 4'(block_number);
    end
    return word;
  endfunction

  function automatic logic [15:0] dropped_status(int reason);
    return {KIND_DROPPED, 4'd0, 6'd0, 4'(reason)};
  endfunction

  // ONE BLOCK OF A CASE

  class fec_block;
    string name;
    logic [31:0] descriptor[$];
    logic [23:0] samples[$];
    logic [7:0] bytes[$];
    logic last_flags[$];
    logic [15:0] status[$];
    int modulation;
    int carriers;
    int symbols;
    int rs_code;
    int pass_limit;
    int length0;
    int length1;
    int control;
    int passes;

    function new(string block_name);
      name = block_name;
      modulation = 0;
      carriers = 0;
      symbols = 0;
      rs_code = 0;
      pass_limit = 0;
      length0 = 0;
      length1 = 0;
      control = 'h49;
      passes = 0;
    endfunction

    function automatic bit good();
      if (status.size() == 0) begin
        return 0;
      end
      foreach (status[i]) begin
        if (status[i][15:14] != KIND_CODEWORD) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic int codewords();
      return status.size();
    endfunction

    function automatic bit any_failed();
      foreach (status[i]) begin
        if (status[i][15:14] == KIND_CODEWORD && status[i][0]) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // FILE READING

  class case_files;

    static function bit read_words(string path, int digits, ref logic [31:0] words[$]);
      int file;
      string line;
      logic [31:0] value;
      words.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        return 0;
      end
      while ($fgets(line, file) > 0) begin
        if (line.len() < digits) begin
          continue;
        end
        if ($sscanf(line, "%h", value) == 1) begin
          words.push_back(value);
        end else begin
          fail($sformatf("unreadable line in %s: %s", path, line));
        end
      end
      $fclose(file);
      return 1;
    endfunction

    static function int info_value(string text);
      int value;
      if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
        void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
      end else begin
        void'($sscanf(text, "%d", value));
      end
      return value;
    endfunction

    static function string block_folder(string case_name, int index);
      return $sformatf("%s/%s/block%02d", case_root(), case_name, index);
    endfunction

    static function bit block_exists(string case_name, int index);
      int file;
      file = $fopen({block_folder(case_name, index), "/samples.hex"}, "r");
      if (file == 0) begin
        return 0;
      end
      $fclose(file);
      return 1;
    endfunction

    static function int case_blocks(string case_name);
      int count;
      count = 0;
      while (block_exists(case_name, count)) begin
        count++;
      end
      return count;
    endfunction

    static function fec_block load_block(string case_name, int index);
      fec_block block;
      string folder;
      logic [31:0] words[$];
      int file;
      string line;
      string key;
      string value;
      int byte_value;
      int last_value;

      folder = block_folder(case_name, index);
      block = new($sformatf("%s/block%02d", case_name, index));

      if (!read_words({folder, "/descriptor.hex"}, 8, words)) begin
        fail($sformatf("cannot read %s/descriptor.hex", folder));
      end
      foreach (words[i]) block.descriptor.push_back(words[i]);

      if (!read_words({folder, "/samples.hex"}, 6, words)) begin
        fail($sformatf("cannot read %s/samples.hex", folder));
      end
      foreach (words[i]) block.samples.push_back(words[i][23:0]);

      if (!read_words({folder, "/status.hex"}, 4, words)) begin
        fail($sformatf("cannot read %s/status.hex", folder));
      end
      foreach (words[i]) block.status.push_back(words[i][15:0]);

      file = $fopen({folder, "/bytes.hex"}, "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s/bytes.hex", folder));
      end else begin
        while ($fgets(line, file) > 0) begin
          if (line.len() < 2) begin
            continue;
          end
          if ($sscanf(line, "%h %d", byte_value, last_value) == 2) begin
            block.bytes.push_back(8'(byte_value));
            block.last_flags.push_back(last_value != 0);
          end else begin
            fail($sformatf("unreadable line in %s/bytes.hex: %s", folder, line));
          end
        end
        $fclose(file);
      end

      file = $fopen({folder, "/info.txt"}, "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s/info.txt", folder));
      end else begin
        while ($fgets(line, file) > 0) begin
          if ($sscanf(line, "%s = %s", key, value) != 2) begin
            continue;
          end
          case (key)
            "modulation": block.modulation = info_value(value);
            "carriers": block.carriers = info_value(value);
            "symbols": block.symbols = info_value(value);
            "rs_code": block.rs_code = info_value(value);
            "pass_limit": block.pass_limit = info_value(value);
            "length0": block.length0 = info_value(value);
            "length1": block.length1 = info_value(value);
            "control": block.control = info_value(value);
            "passes": block.passes = info_value(value);
            default: ;
          endcase
        end
        $fclose(file);
      end

      check_block(block);
      return block;
    endfunction

    // The expected bytes must split into exactly one run per codeword status word.
    static function void check_block(fec_block block);
      int codeword_count;
      int last_count;
      codeword_count = 0;
      last_count = 0;
      foreach (block.status[i]) begin
        if (block.status[i][15:14] == KIND_CODEWORD) begin
          codeword_count++;
        end
      end
      foreach (block.last_flags[i]) begin
        if (block.last_flags[i]) begin
          last_count++;
        end
      end
      if (codeword_count != last_count) begin
        fail($sformatf("%s: %0d codeword status words but %0d last bytes", block.name, codeword_count, last_count));
      end
      if (block.samples.size() == 0) begin
        fail($sformatf("%s: no samples", block.name));
      end
    endfunction

  endclass

  function automatic int case_blocks(string case_name);
    return case_files::case_blocks(case_name);
  endfunction

  function automatic fec_block load_block(string case_name, int index);
    return case_files::load_block(case_name, index);
  endfunction

  // RING FRAMES

  class ring_frames;
    static function logic [39:0] make(logic write, logic [5:0] node, logic [7:0] address, logic [15:0] data,
                                      logic ack);
      return {1'b1, write, node, address, data, ack, 7'd0};
    endfunction

    // A frame for this node comes back with ack set and, on a read, the
    // register in the data field. Any other frame comes back unchanged.
    static function void check(logic [39:0] sent, logic [39:0] returned, bit acted);
      logic [39:0] expected;
      expected = sent;
      if (acted) begin
        expected[7] = 1'b1;
        if (!sent[38]) begin
          expected[23:8] = returned[23:8];
        end
      end
      if (returned !== expected) begin
        fail($sformatf("ring frame 0x%010h came back as 0x%010h, expected 0x%010h", sent, returned, expected));
      end
    endfunction

    static function void check_value(logic [7:0] address, logic [15:0] value, logic [15:0] expected);
      if (value !== expected) begin
        fail($sformatf("ring register 0x%02h reads 0x%04h, expected 0x%04h", address, value, expected));
      end
    endfunction
  endclass

  // ONE EXPECTED OUTPUT: A CODEWORD WITH ITS STATUS, OR A LONE STATUS WORD

  class expected_output;
    logic [15:0] status;
    logic [7:0] bytes[$];
    int tag;
    bit final_codeword;

    function new(logic [15:0] word, int block_tag);
      status = word;
      tag = block_tag;
      final_codeword = 0;
    endfunction
  endclass

  // EXPECTED OUTPUT IN ORDER

  class output_list;
    expected_output items[$];

    function void expect_block(fec_block block, int tag, int block_number);
      int position;
      logic [15:0] word;
      expected_output item;
      position = 0;
      foreach (block.status[i]) begin
        word = numbered(block.status[i], block_number);
        item = new(word, tag);
        if (word[15:14] == KIND_CODEWORD) begin
          while (position < block.bytes.size()) begin
            item.bytes.push_back(block.bytes[position]);
            position++;
            if (block.last_flags[position - 1]) begin
              break;
            end
          end
          item.final_codeword = (i == block.status.size() - 1);
        end
        items.push_back(item);
      end
    endfunction

    function void expect_status(logic [15:0] word, int tag);
      expected_output item;
      item = new(word, tag);
      items.push_back(item);
    endfunction
  endclass

  // WORDS FOR THE DEMODULATOR PORTS

  class stimulus;
    logic [31:0] descriptor_words[$];
    int descriptor_tags[$];
    logic [23:0] sample_words[$];
    int sample_tags[$];
    int next_tag;
    bit overlap;                        // offer a descriptor before the previous block's samples are taken
    int descriptor_left[int];           // descriptor words still to go, per block tag
    int samples_left[int];
    int descriptor_accepted[int];       // descriptor words taken so far
    int samples_accepted[int];
    longint last_sample_cycle[int];     // transfer of the block's final sample
    longint penultimate_sample_cycle[int];
    longint first_descriptor_cycle[int];

    function new();
      next_tag = 1;
      overlap = 0;
    endfunction

    function int new_block(int descriptor_count, int sample_count);
      int tag;
      tag = next_tag;
      next_tag++;
      descriptor_left[tag] = descriptor_count;
      samples_left[tag] = sample_count;
      descriptor_accepted[tag] = 0;
      samples_accepted[tag] = 0;
      return tag;
    endfunction

    // Queue a block's descriptor and samples, and return its tag.
    function int push_block(fec_block block);
      int tag;
      tag = new_block(block.descriptor.size(), block.samples.size());
      foreach (block.descriptor[i]) begin
        descriptor_words.push_back(block.descriptor[i]);
        descriptor_tags.push_back(tag);
      end
      foreach (block.samples[i]) begin
        sample_words.push_back(block.samples[i]);
        sample_tags.push_back(tag);
      end
      return tag;
    endfunction

    // Descriptor words with no run of samples behind them
    function int push_stray_words(logic [31:0] words[$]);
      int tag;
      tag = new_block(words.size(), 0);
      foreach (words[i]) begin
        descriptor_words.push_back(words[i]);
        descriptor_tags.push_back(tag);
      end
      return tag;
    endfunction

    function int push_lone_sample(logic [23:0] word);
      int tag;
      tag = new_block(0, 1);
      sample_words.push_back(word);
      sample_tags.push_back(tag);
      return tag;
    endfunction

    function bit started(int tag);
      return last_sample_cycle.exists(tag);
    endfunction

    // A block's samples wait for its whole descriptor. Outside overlap mode a
    // descriptor also waits for every sample of the blocks before it.
    function bit sample_allowed();
      return descriptor_left[sample_tags[0]] == 0;
    endfunction

    function bit descriptor_allowed();
      if (overlap) begin
        return 1;
      end
      for (int previous = descriptor_tags[0] - 1; previous >= 1; previous--) begin
        if (samples_left[previous] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void descriptor_taken(longint cycle);
      int tag;
      tag = descriptor_tags.pop_front();
      void'(descriptor_words.pop_front());
      if (descriptor_accepted[tag] == 0) begin
        first_descriptor_cycle[tag] = cycle;
      end
      descriptor_accepted[tag]++;
      descriptor_left[tag]--;
    endfunction

    function void sample_taken(longint cycle);
      int tag;
      tag = sample_tags.pop_front();
      void'(sample_words.pop_front());
      samples_accepted[tag]++;
      samples_left[tag]--;
      if (samples_left[tag] == 1) begin
        penultimate_sample_cycle[tag] = cycle;
      end
      if (samples_left[tag] == 0) begin
        last_sample_cycle[tag] = cycle;
      end
    endfunction
  endclass

endpackage

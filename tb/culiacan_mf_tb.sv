// Self-checking top-level testbench of culiacan_mf
`timescale 1ns / 1ps

// Vector folder, from the directory that the bench runs in
`ifndef CASES_DIR
`define CASES_DIR "tests/cases/"
`endif

module culiacan_mf_tb;

  import mf_sensor_pkg::*;

  // Vector store sizes
  localparam int MAX_BEATS = 16384;
  localparam int MAX_OUT_BEATS = 16384;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BLOCK_BYTES = 4096;

  // Reset timing from the specification, in edges of the reset's own clock
  // counted from the first edge after the release. For SYNC_EDGES edges the
  // synchronizer and the two flops behind it still hold the logic in reset.
  localparam int RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 4;
  localparam int READY_EDGE = 30;
  localparam int AXIL_READY_EDGE = 6;

  // Edge after an assertion from which the outputs must be idle, counting
  // the first edge that sees the reset as 1. The valids are gated by the
  // synchronizer's asynchronously asserted output, as the readies are, so
  // they must be low from that edge on, although the synchronous reset
  // reaches the output registers some edges later.
  localparam int QUIET_EDGE = 1;
  localparam int AXIL_QUIET_EDGE = 1;
  localparam int POWERUP_CYCLES = 16;
  localparam int POWERUP_QUIET_EDGE = 8;
  localparam int POWERUP_AXIL_QUIET_EDGE = 6;

  // A read accepted this many clk edges after a hash issue, or later, sees
  // the lookups that the issued group lost
  localparam int SKIPS_READ_EDGES = 5;

  // Reads of SKIPS are judged from this many clk cycles after rst_n falls,
  // once the synchronous reset has cleared the count
  localparam int SKIPS_CLEAR_EDGES = 5;

  // Bounds of the bench's own
  localparam int AXIL_TIMEOUT_EDGES = 200;
  localparam int MAX_ERRORS = 10;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SENSOR = 12'h00c;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH = 12'h014;
  localparam logic [11:0] ADDR_SKIPS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4d46_0003;
  localparam logic [31:0] CTRL_MASK = 32'h0000_3f07;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period = 1.0;
  real drive_delay = 0.1;
  int watchdog_cycles = 100000;

  // Ports. The resets start high and fall shortly after time 0, so that
  // every synchronizer sees an asserting edge whatever its start state.
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_clk = 1'b0;
  logic        axil_rst_n = 1'b1;
  logic [11:0] scan_in = 12'd0;
  wire  [11:0] scan_out;
  logic [31:0] s_axis_tdata = 32'd0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  wire         m_seq_valid;
  logic        m_seq_ready = 1'b0;
  wire  [31:0] m_seq_lit_data;
  wire  [2:0]  m_seq_lit_count;
  wire         m_seq_rec_valid;
  wire  [39:0] m_seq_rec;
  wire         m_seq_last;
  logic [11:0] s_axil_awaddr = 12'd0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'd0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = 12'd0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  culiacan_mf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .m_seq_valid     (m_seq_valid),
    .m_seq_ready     (m_seq_ready),
    .m_seq_lit_data  (m_seq_lit_data),
    .m_seq_lit_count (m_seq_lit_count),
    .m_seq_rec_valid (m_seq_rec_valid),
    .m_seq_rec       (m_seq_rec),
    .m_seq_last      (m_seq_last),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  // Errors

  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %.1f ns, test %s: %s", $realtime, test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $error("test %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // Random numbers from xorshift32, so that a seed gives the same run in
  // every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // A point between two clk edges, clear of the edges and of the drive point
  function automatic real random_phase();
    return 0.2 + 0.7 * real'(random_word() % 1000) / 1000.0;
  endfunction

  // Vectors

  logic [35:0] in_file [0:MAX_BEATS];
  logic [79:0] out_file [0:MAX_OUT_BEATS];
  logic [15:0] blocks_file [0:MAX_BLOCKS];
  logic [15:0] skips_file [0:MAX_BLOCKS];

  string case_name = "";
  int in_count = 0;
  int out_count = 0;
  int block_count = 0;
  logic [32:0] in_beat [0:MAX_BEATS-1];
  logic [76:0] out_beat [0:MAX_OUT_BEATS-1];
  int block_length [0:MAX_BLOCKS-1];
  int block_first_beat [0:MAX_BLOCKS-1];
  int block_beats [0:MAX_BLOCKS-1];
  int block_first_out [0:MAX_BLOCKS-1];
  int block_out_beats [0:MAX_BLOCKS-1];
  int block_of_beat [0:MAX_BEATS-1];

  // Lost lookups: the model's count of each block, and the specification's
  // steps by group, kept at the index of the group's own beat
  int block_skips [0:MAX_BLOCKS-1];
  int block_lost [0:MAX_BLOCKS-1];
  int group_lost [0:MAX_BEATS-1];

  function automatic logic [7:0] input_byte(int block, int position);
    int beat;
    beat = block_first_beat[block] + position / 4;
    return in_beat[beat][8 * (position % 4) +: 8];
  endfunction

  function automatic string beat_text(logic [76:0] beat);
    return $sformatf("last %0d rec_valid %0d lit_count %0d lit_data %08h rec %010h",
                     beat[76], beat[75], beat[74:72], beat[71:40], beat[39:0]);
  endfunction

  // Fill with a pattern that no vector line can give, so that a short file is
  // seen, then check the files against each other
  task automatic load_case(string name);
    string base;
    int bytes;
    int beat;
    int out_index;

    base = {`CASES_DIR, name};
    case_name = name;
    for (int i = 0; i <= MAX_BEATS; i++)
      in_file[i] = {36{1'b1}};
    for (int i = 0; i <= MAX_OUT_BEATS; i++)
      out_file[i] = {80{1'b1}};
    for (int i = 0; i <= MAX_BLOCKS; i++) begin
      blocks_file[i] = 16'hffff;
      skips_file[i] = 16'hffff;
    end
    $readmemh({base, ".in.hex"}, in_file);
    $readmemh({base, ".out.hex"}, out_file);
    $readmemh({base, ".blocks.hex"}, blocks_file);
    $readmemh({base, ".skips.hex"}, skips_file);

    // Counts
    in_count = int'(in_file[0]);
    out_count = int'(out_file[0]);
    block_count = int'(blocks_file[0]);
    if (in_file[0][35:32] != 4'd0 || in_count < 1 || in_count > MAX_BEATS
        || out_file[0][79:77] != 3'd0 || out_count < 1 || out_count > MAX_OUT_BEATS
        || block_count < 1 || block_count > MAX_BLOCKS) begin
      fail($sformatf("case %s: missing or unreadable vector files (counts %0d %0d %0d)",
                     name, in_count, out_count, block_count));
      finish_run();
      return;
    end

    // Input beats and blocks
    for (int i = 0; i < in_count; i++) begin
      if (in_file[i + 1][35:33] != 3'd0) begin
        fail($sformatf("case %s: input beat %0d missing or malformed", name, i));
        finish_run();
        return;
      end
      in_beat[i] = in_file[i + 1][32:0];
    end
    beat = 0;
    bytes = 0;
    for (int b = 0; b < block_count; b++) begin
      block_length[b] = int'(blocks_file[b + 1]);
      if (blocks_file[b + 1] == 16'hffff || block_length[b] < 4 || block_length[b] > MAX_BLOCK_BYTES
          || block_length[b] % 4 != 0) begin
        fail($sformatf("case %s: block %0d length missing or illegal", name, b));
        finish_run();
        return;
      end
      block_first_beat[b] = beat;
      block_beats[b] = block_length[b] / 4;
      for (int i = 0; i < block_beats[b]; i++) begin
        if (beat + i >= in_count || in_beat[beat + i][32] != (i == block_beats[b] - 1)) begin
          fail($sformatf("case %s: tlast does not match the length of block %0d", name, b));
          finish_run();
          return;
        end
        block_of_beat[beat + i] = b;
      end
      beat += block_beats[b];
      bytes += block_length[b];
    end
    if (beat != in_count) begin
      fail($sformatf("case %s: blocks hold %0d beats, the input %0d", name, beat, in_count));
      finish_run();
      return;
    end

    // Output beats, split at their last flags
    for (int i = 0; i < out_count; i++) begin
      if (out_file[i + 1][79:77] != 3'd0) begin
        fail($sformatf("case %s: output beat %0d missing or malformed", name, i));
        finish_run();
        return;
      end
      out_beat[i] = out_file[i + 1][76:0];
    end
    out_index = 0;
    for (int b = 0; b < block_count; b++) begin
      block_first_out[b] = out_index;
      while (out_index < out_count && !out_beat[out_index][76])
        out_index++;
      if (out_index >= out_count) begin
        fail($sformatf("case %s: output of block %0d has no last beat", name, b));
        finish_run();
        return;
      end
      out_index++;
      block_out_beats[b] = out_index - block_first_out[b];
    end
    if (out_index != out_count) begin
      fail($sformatf("case %s: %0d output beats after the last block", name, out_count - out_index));
      finish_run();
      return;
    end

    // Lost lookups of each block
    if (int'(skips_file[0]) != block_count) begin
      fail($sformatf("case %s: the lost lookups file lists %0d blocks, expected %0d",
                     name, int'(skips_file[0]), block_count));
      finish_run();
      return;
    end
    for (int b = 0; b < block_count; b++) begin
      if (skips_file[b + 1] == 16'hffff) begin
        fail($sformatf("case %s: lost lookups of block %0d missing", name, b));
        finish_run();
        return;
      end
      block_skips[b] = int'(skips_file[b + 1]);
    end
    $display("case %s: %0d blocks, %0d bytes, %0d output beats", name, block_count, bytes, out_count);
    check_prediction();
  endtask

  // Offset codes, shared by the decoder and the prediction

  typedef int history_t [0:2];

  // The code table, first matching row
  function automatic int code_for(int offset, int literal_length, history_t history);
    if (offset == history[0])
      return literal_length > 0 ? 1 : offset + 3;
    if (offset == history[1])
      return literal_length > 0 ? 2 : 1;
    if (offset == history[2])
      return literal_length > 0 ? 3 : 2;
    if (offset == history[0] - 1)
      return literal_length > 0 ? offset + 3 : 3;
    return offset + 3;
  endfunction

  function automatic void update_history(ref history_t history, input int code, input int literal_length,
                                         input int offset);
    if (code > 3 || (code == 3 && literal_length == 0)) begin
      history[2] = history[1];
      history[1] = history[0];
      history[0] = offset;
    end else if ((code == 2 && literal_length > 0) || (code == 1 && literal_length == 0)) begin
      history[1] = history[0];
      history[0] = offset;
    end else if ((code == 3 && literal_length > 0) || (code == 2 && literal_length == 0)) begin
      history[2] = history[1];
      history[1] = history[0];
      history[0] = offset;
    end
  endfunction

  // Prediction of a block's beats, from the steps of the specification's
  // algorithm. It is checked against every vector file it meets, and gives
  // the expected beats of the blocks that the bench makes up itself.

  logic [15:0] hash_entry [0:4095];
  history_t history_left [0:1023];
  logic [76:0] predicted [0:MAX_OUT_BEATS-1];
  int predicted_count = 0;

  function automatic int match_length(int block, int position, int candidate, int cap);
    int length;
    length = 0;
    while (length < cap && input_byte(block, candidate + length) == input_byte(block, position + length))
      length++;
    return length;
  endfunction

  // Longer wins; on equal length a repeat offset, then the smaller offset
  function automatic bit better(int length, bit is_repeat, int offset,
                                int best_length, bit best_repeat, int best_offset);
    if (length != best_length)
      return length > best_length;
    if (is_repeat != best_repeat)
      return is_repeat;
    return offset < best_offset;
  endfunction

  function automatic void predict_block(int block);
    int length;
    int parse;
    int run;
    int position;
    int candidate;
    int offset;
    int cap;
    int found;
    int start;
    int index;
    int lit_count;
    int lost;
    bit started;
    bit [3:0] bank_used;
    logic [31:0] word;
    logic [31:0] hash;
    logic [15:0] entry;
    logic [31:0] lit_data;
    logic [39:0] record;
    history_t history;
    history_t tested;
    int best_length [0:3];
    bit best_repeat [0:3];
    int best_offset [0:3];

    length = block_length[block];
    for (int i = 0; i < 4096; i++)
      hash_entry[i] = 16'd0;
    history = '{1, 4, 8};
    parse = 0;
    run = 0;
    block_lost[block] = 0;
    for (int group = 0; group < length / 4; group++) begin
      if (group < 5)
        tested = '{1, 4, 8};
      else
        tested = history_left[group - 5];

      // Hash lookups, one per bank, then the repeat offsets
      bank_used = 4'd0;
      lost = 0;
      for (int j = 0; j < 4; j++) begin
        position = 4 * group + j;
        best_length[j] = 0;
        best_repeat[j] = 1'b0;
        best_offset[j] = 1 << 20;
        if (position + 3 < length) begin
          for (int i = 0; i < 4; i++)
            word[8 * i +: 8] = input_byte(block, position + i);
          hash = word * 32'h9e37_79b1;
          if (!bank_used[hash[31:30]]) begin
            bank_used[hash[31:30]] = 1'b1;
            index = 2 * int'(hash[31:21]);
            for (int way = 0; way < 2; way++) begin
              entry = hash_entry[index + way];
              candidate = int'(entry[11:0]);
              if (group % 8 != 1 && entry[15:12] == hash[20:17] && candidate < position) begin
                offset = position - candidate;
                found = match_length(block, position, candidate, position + 32 > length ? length - position : 32);
                if (better(found, 1'b0, offset, best_length[j], best_repeat[j], best_offset[j])) begin
                  best_length[j] = found;
                  best_repeat[j] = 1'b0;
                  best_offset[j] = offset;
                end
              end
            end
            hash_entry[index + 1] = hash_entry[index];
            hash_entry[index] = {hash[20:17], 12'(position)};
          end else begin
            lost++;
          end
        end
        if (group % 8 != 1) begin
          for (int k = 0; k < 3; k++) begin
            offset = tested[k];
            if (position - offset >= 0) begin
              start = ((4 * group - offset) % 32 + 32) % 32;
              cap = 64 - start - j;
              if (cap > 32)
                cap = 32;
              if (cap > length - position)
                cap = length - position;
              found = match_length(block, position, position - offset, cap);
              if (better(found, 1'b1, offset, best_length[j], best_repeat[j], best_offset[j])) begin
                best_length[j] = found;
                best_repeat[j] = 1'b1;
                best_offset[j] = offset;
              end
            end
          end
        end
      end

      // Greedy parse and the group's beat
      lit_count = 0;
      lit_data = 32'd0;
      record = 40'd0;
      started = 1'b0;
      for (int j = 0; j < 4; j++) begin
        position = 4 * group + j;
        if (position < parse)
          continue;
        if (best_length[j] >= 4) begin
          offset = best_offset[j];
          record = {1'b0, 13'(code_for(offset, run, history)), 13'(best_length[j]), 13'(run)};
          update_history(history, int'(record[38:26]), run, offset);
          parse = position + best_length[j];
          run = 0;
          started = 1'b1;
        end else begin
          lit_data[8 * lit_count +: 8] = input_byte(block, position);
          lit_count++;
          run++;
        end
      end
      if (lit_count > 0 || started) begin
        predicted[predicted_count] = {1'b0, started, 3'(lit_count), lit_data, record};
        predicted_count++;
      end
      history_left[group] = history;
      group_lost[block_first_beat[block] + group] = lost;
      block_lost[block] += lost;
    end
    predicted[predicted_count - 1][76] = 1'b1;
  endfunction

  function automatic void predict_case();
    predicted_count = 0;
    for (int b = 0; b < block_count; b++)
      predict_block(b);
  endfunction

  // The vectors and the prediction must agree beat for beat
  function automatic void check_prediction();
    int shown;
    predict_case();
    shown = 0;
    for (int i = 0; i < out_count && i < predicted_count && shown < 3; i++)
      if (predicted[i] !== out_beat[i]) begin
        fail($sformatf("case %s: output beat %0d of the vectors is %s, the specification's steps give %s",
                       case_name, i, beat_text(out_beat[i]), beat_text(predicted[i])));
        shown++;
      end
    if (shown == 0 && predicted_count != out_count)
      fail($sformatf("case %s: %0d output beats in the vectors, %0d from the specification's steps",
                     case_name, out_count, predicted_count));
    for (int b = 0; b < block_count; b++)
      if (block_lost[b] != block_skips[b])
        fail($sformatf("case %s block %0d: %0d lost lookups in the vectors, %0d from the specification's steps",
                       case_name, b, block_skips[b], block_lost[b]));
  endfunction

  // Blocks made up by the bench: literals from a random alphabet, runs,
  // copies from near and far, at recent offsets and at Rep1 - 1, and
  // periodic stretches, so that every row of the code table and ties between
  // far candidates are met
  task automatic make_case(int count);
    logic [7:0] data [0:MAX_BLOCK_BYTES-1];
    int recent [0:2];
    int length;
    int position;
    int size;
    int distance;
    int alphabet;
    int base;
    int beat;
    int bytes;
    int index;

    case_name = "made";
    beat = 0;
    bytes = 0;
    for (int b = 0; b < count; b++) begin
      length = random_percent(75) ? MAX_BLOCK_BYTES : 4 * random_range(1, 1024);
      alphabet = random_range(2, 64);
      base = random_range(0, 255);
      recent = '{1, 4, 8};
      position = 0;
      while (position < length) begin
        size = random_range(4, 40);
        distance = 0;
        case (random_range(0, 9))
          0, 1, 2: size = random_range(1, 24);
          3: distance = random_range(1, 8);
          4, 5: begin
            case (random_range(0, 4))
              0: distance = random_range(1, 8);
              1: distance = random_range(9, 63);
              2: distance = random_range(64, 511);
              3: distance = random_range(512, 2047);
              default: distance = random_range(2048, 4095);
            endcase
          end
          6, 7: distance = recent[random_range(0, 2)];
          8: distance = recent[0] - 1;
          default: begin
            distance = random_range(1, 70);
            size = random_range(32, 100);
          end
        endcase
        if (size > length - position)
          size = length - position;
        if (distance > position || distance < 1)
          distance = 0;
        for (int i = 0; i < size; i++)
          data[position + i] = distance > 0 ? data[position + i - distance] : 8'(base + random_word() % alphabet);
        if (distance > 0) begin
          recent[2] = recent[1];
          recent[1] = recent[0];
          recent[0] = distance;
        end
        position += size;
      end

      block_length[b] = length;
      block_first_beat[b] = beat;
      block_beats[b] = length / 4;
      for (int i = 0; i < length / 4; i++) begin
        in_beat[beat + i] = {i == length / 4 - 1, data[4 * i + 3], data[4 * i + 2], data[4 * i + 1], data[4 * i]};
        block_of_beat[beat + i] = b;
      end
      beat += length / 4;
      bytes += length;
    end
    in_count = beat;
    block_count = count;
    predict_case();
    for (int b = 0; b < count; b++)
      block_skips[b] = block_lost[b];
    out_count = predicted_count;
    for (int i = 0; i < predicted_count; i++)
      out_beat[i] = predicted[i];
    index = 0;
    for (int b = 0; b < count; b++) begin
      block_first_out[b] = index;
      while (!out_beat[index][76])
        index++;
      index++;
      block_out_beats[b] = index - block_first_out[b];
    end
    $display("case %s: %0d blocks, %0d bytes, %0d output beats", case_name, block_count, bytes, out_count);
  endtask

  // Clocks. axil_clk rises with every other rising edge of clk.

  task automatic run_clocks();
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period / 2.0);
      clk = 1'b0;
    end
  endtask

  // The bench drives its inputs a little after each edge and reads the
  // monitors' results for that edge there
  task automatic wait_clk_drive();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_axil_drive();
    @(posedge axil_clk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      wait_clk_drive();
  endtask

  // Stream state

  int source_next = 0;
  int source_stop = 0;
  int source_shown = -1;
  bit source_hold = 1'b0;
  int gap_percent = 0;
  int long_gap_percent = 0;
  int gap_left = 0;
  int beat_spacing = 0;
  int stall_percent = 0;
  int long_stall_percent = 0;
  int stall_left = 0;

  longint edge_count = 0;
  int clk_since_release = 0;
  int clk_since_assert = 0;
  int quiet_edge = POWERUP_QUIET_EDGE;
  bit output_judged = 1'b0;
  bit output_quiet = 1'b0;
  bit purge_pending = 1'b0;
  bit tready_must_stay_high = 1'b0;

  bit input_accepted = 1'b0;
  longint accept_edge [0:MAX_BEATS-1];
  longint first_accept_edge = -1;
  longint last_accept_edge = -1;
  int accepted_beats = 0;
  longint tlast_edge [0:MAX_BLOCKS-1];
  longint last_out_edge [0:MAX_BLOCKS-1];
  real block_done_time [$];
  int blocks_done = 0;

  int expected_blocks [$];
  bit decoding = 1'b0;
  bit block_failed = 1'b0;
  int expected_index = 0;
  int decoded_length = 0;
  int literal_run = 0;
  history_t repeat_offset;
  logic [7:0] decoded [0:MAX_BLOCK_BYTES-1];
  int latency_max = 0;
  int records = 0;
  int code_rows [0:8] = '{default: 0};

  int gap_cycles = 0;
  int ready_low_cycles = 0;
  int stall_cycles = 0;
  logic        held_valid = 1'b0;
  logic [76:0] held_beat = 77'd0;

  // Hash issues that lost lookups since rst_n, with the count after each,
  // and the model's count of the blocks whose last beat was taken
  real         skips_issue_time [$];
  logic [31:0] skips_issue_total [$];
  logic [31:0] skips_total = 32'd0;
  logic [31:0] skips_model_total = 32'd0;
  real         skips_clear_time = 0.0;
  int          skips_reads = 0;
  int          skips_reads_near = 0;

  // Stream source and sink

  task automatic show_beat(int index);
    source_shown = index;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = in_beat[index][31:0];
    s_axis_tlast = in_beat[index][32];
  endtask

  task automatic hide_beat();
    source_shown = -1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tlast = 1'b0;
  endtask

  // A beat once shown stays until it is taken
  task automatic drive_source();
    forever begin
      wait_clk_drive();
      if (source_hold)
        continue;
      if (s_axis_tvalid && !input_accepted)
        continue;
      if (input_accepted && beat_spacing > 0)
        gap_left = beat_spacing;
      if (gap_left > 0) begin
        gap_left--;
        hide_beat();
      end else if (source_next < source_stop && random_percent(long_gap_percent)) begin
        gap_left = random_range(4, 40);
        hide_beat();
      end else if (source_next < source_stop && !random_percent(gap_percent)) begin
        show_beat(source_next);
      end else begin
        hide_beat();
      end
    end
  endtask

  task automatic drive_sink();
    forever begin
      wait_clk_drive();
      if (stall_left > 0) begin
        stall_left--;
        m_seq_ready = 1'b0;
      end else if (random_percent(long_stall_percent)) begin
        stall_left = random_range(8, 60);
        m_seq_ready = 1'b0;
      end else begin
        m_seq_ready = !random_percent(stall_percent);
      end
    end
  endtask

  task automatic send_blocks(int first, int count);
    source_next = block_first_beat[first];
    source_stop = block_first_beat[first + count - 1] + block_beats[first + count - 1];
  endtask

  function automatic bit stream_idle();
    return source_next >= source_stop && expected_blocks.size() == 0 && !s_axis_tvalid;
  endfunction

  task automatic wait_stream_done(int limit_cycles);
    int waited;
    waited = 0;
    while (!stream_idle()) begin
      wait_clk_drive();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("stream not done after %0d cycles: beat %0d of %0d sent, %0d blocks in flight",
                       limit_cycles, source_next, source_stop, expected_blocks.size()));
        finish_run();
      end
    end
  endtask

  // Output check and decode


  function automatic void start_decode(int block);
    decoding = 1'b1;
    block_failed = 1'b0;
    expected_index = block_first_out[block];
    decoded_length = 0;
    literal_run = 0;
    repeat_offset[0] = 1;
    repeat_offset[1] = 4;
    repeat_offset[2] = 8;
  endfunction

  // Report the first fault of a block only, since the rest follows from it
  function automatic void block_error(int block, string message);
    if (!block_failed)
      fail($sformatf("case %s block %0d output beat %0d (file beat %0d): %s",
                     case_name, block, expected_index - block_first_out[block], expected_index, message));
    block_failed = 1'b1;
  endfunction

  // Rebuild the block from the beat and compare every byte with the input
  function automatic void decode_beat(int block, logic [76:0] beat);
    int count;
    int literal_length;
    int match_length;
    int code;
    int offset;
    int last_byte;
    int latency;
    logic [7:0] value;

    // Literals
    count = int'(beat[74:72]);
    if (count > 4) begin
      block_error(block, $sformatf("literal count %0d", count));
      return;
    end
    if (count == 0 && !beat[75])
      block_error(block, "beat with neither literals nor a record");
    if (!beat[75] && beat[39:0] != 40'd0)
      block_error(block, "m_seq_rec not zero on a beat without a record");
    for (int i = 0; i < 4; i++) begin
      value = beat[40 + 8 * i +: 8];
      if (i >= count) begin
        if (value != 8'd0)
          block_error(block, $sformatf("unused literal byte %0d is %02h", i, value));
      end else if (decoded_length >= block_length[block]) begin
        block_error(block, "literal past the block end");
      end else begin
        if (value != input_byte(block, decoded_length))
          block_error(block, $sformatf("literal at byte %0d is %02h, input %02h",
                                       decoded_length, value, input_byte(block, decoded_length)));
        decoded[decoded_length] = value;
        decoded_length++;
        literal_run++;
      end
    end

    // Record
    if (beat[75]) begin
      literal_length = int'(beat[12:0]);
      match_length = int'(beat[25:13]);
      code = int'(beat[38:26]);
      if (beat[39])
        block_error(block, "reserved record bit set");
      if (literal_length != literal_run)
        block_error(block, $sformatf("literal length %0d, literals sent %0d", literal_length, literal_run));
      if (match_length < 4 || match_length > 32)
        block_error(block, $sformatf("match length %0d", match_length));
      if (code == 0) begin
        block_error(block, "offset code 0");
        return;
      end
      if (code > 3)
        offset = code - 3;
      else if (literal_length > 0)
        offset = repeat_offset[code - 1];
      else if (code == 1)
        offset = repeat_offset[1];
      else if (code == 2)
        offset = repeat_offset[2];
      else
        offset = repeat_offset[0] - 1;
      if (offset < 1 || offset > decoded_length) begin
        block_error(block, $sformatf("offset %0d at byte %0d", offset, decoded_length));
        return;
      end
      if (code_for(offset, literal_length, repeat_offset) != code)
        block_error(block, $sformatf("offset %0d sent as code %0d, the code table gives %0d (history %0d %0d %0d)",
                                     offset, code, code_for(offset, literal_length, repeat_offset),
                                     repeat_offset[0], repeat_offset[1], repeat_offset[2]));
      if (decoded_length + match_length > block_length[block]) begin
        block_error(block, $sformatf("match of %0d at byte %0d runs past the block end", match_length, decoded_length));
        return;
      end

      // Latency from the beat that holds the match's last byte
      last_byte = decoded_length + match_length - 1;
      latency = int'(edge_count - accept_edge[block_first_beat[block] + last_byte / 4]);
      if (latency > latency_max)
        latency_max = latency;
      records++;

      for (int i = 0; i < match_length; i++) begin
        value = decoded[decoded_length - offset];
        if (value != input_byte(block, decoded_length))
          block_error(block, $sformatf("match byte %0d decodes to %02h, input %02h (offset %0d)",
                                       decoded_length, value, input_byte(block, decoded_length), offset));
        decoded[decoded_length] = value;
        decoded_length++;
      end

      if (literal_length > 0)
        code_rows[code > 3 ? 3 : code - 1]++;
      else if (code > 3)
        code_rows[offset == repeat_offset[0] ? 4 : 8]++;
      else
        code_rows[4 + code]++;
      update_history(repeat_offset, code, literal_length, offset);
      literal_run = 0;
    end

    // Block end
    if (beat[76] && decoded_length != block_length[block])
      block_error(block, $sformatf("last beat after %0d of %0d bytes", decoded_length, block_length[block]));
    if (!beat[76] && decoded_length == block_length[block])
      block_error(block, "beat covering the last byte without m_seq_last");
  endfunction

  function automatic void check_output(logic [76:0] beat);
    int block;
    if (expected_blocks.size() == 0) begin
      fail($sformatf("output beat with no block in flight: %s", beat_text(beat)));
      return;
    end
    block = expected_blocks[0];
    if (!decoding)
      start_decode(block);
    if (expected_index >= block_first_out[block] + block_out_beats[block]) begin
      block_error(block, $sformatf("beat after the block's last expected beat: %s", beat_text(beat)));
    end else begin
      if (beat !== out_beat[expected_index])
        block_error(block, $sformatf("expected %s, seen %s", beat_text(out_beat[expected_index]), beat_text(beat)));
      decode_beat(block, beat);
    end
    expected_index++;
    if (beat[76]) begin
      if (expected_index != block_first_out[block] + block_out_beats[block])
        block_error(block, $sformatf("block ended after %0d of %0d beats",
                                     expected_index - block_first_out[block], block_out_beats[block]));
      last_out_edge[block] = edge_count;
      block_done_time.push_back($realtime);
      blocks_done++;
      void'(expected_blocks.pop_front());
      decoding = 1'b0;
    end
  endfunction

  // clk monitor: reset windows, input handshakes and output beats

  always @(posedge clk) begin
    logic [76:0] beat;
    int index;

    edge_count++;
    input_accepted = 1'b0;

    // Reset windows, counted from the first edge that sees the reset
    if (!rst_n) begin
      if (clk_since_release > 0)
        clk_since_assert = 0;
      clk_since_release = 0;
    end else begin
      clk_since_release++;
    end
    clk_since_assert++;
    if (clk_since_assert == quiet_edge) begin
      output_judged = 1'b1;
      output_quiet = 1'b1;
      block_done_time.delete();
    end

    // Input handshake
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_n || clk_since_release < READY_EDGE)
        fail($sformatf("s_axis beat accepted %0d edges after the release of rst_n (reset %0d)",
                       clk_since_release, !rst_n));
      index = source_shown;
      if (index < 0) begin
        fail("s_axis handshake with no beat shown");
      end else begin
        input_accepted = 1'b1;
        accept_edge[index] = edge_count;
        if (first_accept_edge < 0)
          first_accept_edge = edge_count;
        last_accept_edge = edge_count;
        accepted_beats++;
        output_quiet = 1'b0;
        if (index == block_first_beat[block_of_beat[index]]) begin
          if (purge_pending) begin
            expected_blocks.delete();
            decoding = 1'b0;
            purge_pending = 1'b0;
          end
          expected_blocks.push_back(block_of_beat[index]);
        end else if (purge_pending) begin
          fail("first beat accepted after a reset is not a block's first beat");
        end
        if (in_beat[index][32])
          tlast_edge[block_of_beat[index]] = edge_count;

        // The beat after a group issues that group's hash
        if (index != block_first_beat[block_of_beat[index]] && group_lost[index - 1] > 0) begin
          skips_total += 32'(group_lost[index - 1]);
          skips_issue_time.push_back($realtime);
          skips_issue_total.push_back(skips_total);
        end
        if (in_beat[index][32])
          skips_model_total += 32'(block_skips[block_of_beat[index]]);
        source_next = index + 1;
      end
    end else if (tready_must_stay_high && !s_axis_tready) begin
      fail("s_axis_tready dropped while the stream should run undisturbed");
    end

    // Statistics
    if (source_next < source_stop && rst_n) begin
      if (!s_axis_tvalid)
        gap_cycles++;
      else if (!s_axis_tready)
        ready_low_cycles++;
    end
    if (m_seq_valid && !m_seq_ready)
      stall_cycles++;

    // Output, judged once the power-up reset has acted
    beat = {m_seq_last, m_seq_rec_valid, m_seq_lit_count, m_seq_lit_data, m_seq_rec};
    if (output_judged) begin
      if ($isunknown({s_axis_tready, m_seq_valid}) || (m_seq_valid && $isunknown(beat)))
        fail($sformatf("unknown value on s_axis_tready %b, m_seq_valid %b or the beat", s_axis_tready, m_seq_valid));
      if (m_seq_valid && output_quiet)
        fail($sformatf("m_seq_valid high %0d edges after rst_n fell (%0d after its release): %s",
                       clk_since_assert, clk_since_release, beat_text(beat)));
      if (held_valid && rst_n) begin
        if (!m_seq_valid)
          fail("m_seq_valid dropped before m_seq_ready");
        else if (beat !== held_beat)
          fail($sformatf("beat changed while stalled: was %s, now %s", beat_text(held_beat), beat_text(beat)));
      end
      if (m_seq_valid && m_seq_ready && !output_quiet)
        check_output(beat);
    end
    held_valid = m_seq_valid && !m_seq_ready && rst_n;
    held_beat = beat;

    if (edge_count > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // rst_n clears SKIPS and the lookups still on their way to it
  always @(negedge rst_n) begin
    skips_clear_time = $realtime;
    skips_issue_time.delete();
    skips_issue_total.delete();
    skips_total = 32'd0;
    skips_model_total = 32'd0;
  end

  // axil_clk monitor state

  longint axil_edge_count = 0;
  int axil_since_release = 0;
  int axil_since_assert = 0;
  int axil_quiet_edge = POWERUP_AXIL_QUIET_EDGE;
  bit axil_judged = 1'b0;
  int axil_epoch = 0;

  bit aw_accepted = 1'b0;
  bit ar_accepted = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] b_taken_resp = 2'b00;
  logic [1:0] r_taken_resp = 2'b00;
  logic [31:0] r_taken_data = 32'd0;
  longint aw_accept_edge = -1;
  longint ar_accept_edge = -1;
  real aw_accept_time = 0.0;
  real ar_accept_time = 0.0;
  longint aw_seen_edge = -1;
  longint ar_seen_edge = -1;
  bit aw_seen_blocked = 1'b0;
  bit b_pending = 1'b0;
  bit r_pending = 1'b0;
  bit b_quiet = 1'b0;
  bit r_quiet = 1'b0;
  longint b_due = -1;
  longint r_due = -1;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] b_held_resp = 2'b00;
  logic [33:0] r_held_beat = 34'd0;

  // axil_clk monitor: reset windows, handshakes and response rules

  always @(posedge axil_clk) begin
    axil_edge_count++;
    aw_accepted = 1'b0;
    ar_accepted = 1'b0;
    b_taken = 1'b0;
    r_taken = 1'b0;

    // Reset windows, counted from the first edge that sees the reset
    if (!axil_rst_n) begin
      if (axil_since_release > 0)
        axil_since_assert = 0;
      axil_since_release = 0;
    end else begin
      axil_since_release++;
    end
    axil_since_assert++;
    if (axil_since_assert == axil_quiet_edge) begin
      axil_judged = 1'b1;
      b_quiet = 1'b1;
      r_quiet = 1'b1;
      b_pending = 1'b0;
      r_pending = 1'b0;
      b_due = -1;
      r_due = -1;
    end

    // Responses
    if (axil_judged) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown value on an AXI4-Lite ready or valid");
      if ((s_axil_bvalid && $isunknown(s_axil_bresp)) || (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})))
        fail("unknown value in an AXI4-Lite response");
      if (s_axil_bvalid && b_quiet)
        fail("s_axil_bvalid high after axil_rst_n with no write accepted");
      if (s_axil_rvalid && r_quiet)
        fail("s_axil_rvalid high after axil_rst_n with no read accepted");
      if (axil_rst_n) begin
        if (b_due == axil_edge_count && !s_axil_bvalid)
          fail("s_axil_bvalid did not follow the write in the next cycle");
        if (r_due == axil_edge_count && !s_axil_rvalid)
          fail("s_axil_rvalid did not follow the read in the next cycle");
        if (b_held && (!s_axil_bvalid || s_axil_bresp != b_held_resp))
          fail("write response changed before s_axil_bready");
        if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held_beat))
          fail("read response changed before s_axil_rready");
      end
      if (s_axil_bvalid && !b_pending && !b_quiet)
        fail("s_axil_bvalid with no write waiting for its response");
      if (s_axil_rvalid && !r_pending && !r_quiet)
        fail("s_axil_rvalid with no read waiting for its data");
    end
    if (s_axil_bvalid && s_axil_bready) begin
      b_taken = 1'b1;
      b_taken_resp = s_axil_bresp;
      b_pending = 1'b0;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_taken = 1'b1;
      r_taken_resp = s_axil_rresp;
      r_taken_data = s_axil_rdata;
      r_pending = 1'b0;
    end
    b_held = s_axil_bvalid && !s_axil_bready && axil_rst_n && axil_judged;
    b_held_resp = s_axil_bresp;
    r_held = s_axil_rvalid && !s_axil_rready && axil_rst_n && axil_judged;
    r_held_beat = {s_axil_rresp, s_axil_rdata};

    // Requests. A ready rises one cycle after the request is first seen by
    // logic out of reset, unless a write response still waits.
    if (!s_axil_arvalid || !axil_rst_n)
      ar_seen_edge = -1;
    else if (ar_seen_edge < 0)
      ar_seen_edge = axil_since_release > SYNC_EDGES ? axil_edge_count : 0;
    if (!s_axil_awvalid || !s_axil_wvalid || !axil_rst_n) begin
      aw_seen_edge = -1;
      aw_seen_blocked = 1'b0;
    end else if (aw_seen_edge < 0) begin
      aw_seen_edge = axil_since_release > SYNC_EDGES ? axil_edge_count : 0;
    end
    if (aw_seen_edge >= 0 && b_pending)
      aw_seen_blocked = 1'b1;
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready)
      fail("s_axil_awready and s_axil_wready did not rise together");
    if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
        || (s_axil_arvalid && s_axil_arready)) begin
      if (!axil_rst_n || axil_since_release <= SYNC_EDGES)
        fail($sformatf("AXI4-Lite request accepted %0d edges after the release of axil_rst_n (reset %0d)",
                       axil_since_release, !axil_rst_n));
    end
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      if (b_pending)
        fail("write accepted while a write response waits");
      if (aw_seen_edge > 0 && !aw_seen_blocked && axil_edge_count != aw_seen_edge + 1)
        fail($sformatf("write accepted %0d edges after it was first seen", axil_edge_count - aw_seen_edge));
      aw_seen_edge = -1;
      aw_seen_blocked = 1'b0;
      aw_accepted = 1'b1;
      aw_accept_edge = axil_edge_count;
      aw_accept_time = $realtime;
      b_pending = 1'b1;
      b_quiet = 1'b0;
      b_due = axil_edge_count + 1;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      if (ar_seen_edge > 0 && axil_edge_count != ar_seen_edge + 1)
        fail($sformatf("read accepted %0d edges after it was first seen", axil_edge_count - ar_seen_edge));
      ar_seen_edge = -1;
      ar_accepted = 1'b1;
      ar_accept_edge = axil_edge_count;
      ar_accept_time = $realtime;
      r_pending = 1'b1;
      r_quiet = 1'b0;
      r_due = axil_edge_count + 1;
    end
  end

  // AXI4-Lite master. An access cut by axil_rst_n returns with done clear.

  bit axil_hold = 1'b0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int response_stall_percent = 0;

  task automatic axil_write_access(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, output logic [1:0] response, output bit done);
    int epoch;
    int waited;
    done = 1'b0;
    response = 2'bxx;
    epoch = axil_epoch;
    if (!axil_rst_n)
      return;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      wait_axil_drive();
      if (epoch != axil_epoch)
        return;
      if (aw_accepted)
        break;
      if (++waited > AXIL_TIMEOUT_EDGES) begin
        fail($sformatf("write to %03h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = !random_percent(response_stall_percent);
    waited = 0;
    forever begin
      wait_axil_drive();
      if (epoch != axil_epoch)
        return;
      if (b_taken)
        break;
      s_axil_bready = !random_percent(response_stall_percent);
      if (++waited > AXIL_TIMEOUT_EDGES) begin
        fail($sformatf("no response to the write to %03h", address));
        return;
      end
    end
    s_axil_bready = 1'b0;
    response = b_taken_resp;
    done = 1'b1;
  endtask

  task automatic axil_read_access(input logic [11:0] address, output logic [31:0] data,
                                  output logic [1:0] response, output bit done);
    int epoch;
    int waited;
    done = 1'b0;
    data = 32'hxxxx_xxxx;
    response = 2'bxx;
    epoch = axil_epoch;
    if (!axil_rst_n)
      return;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      wait_axil_drive();
      if (epoch != axil_epoch)
        return;
      if (ar_accepted)
        break;
      if (++waited > AXIL_TIMEOUT_EDGES) begin
        fail($sformatf("read of %03h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = !random_percent(response_stall_percent);
    waited = 0;
    forever begin
      wait_axil_drive();
      if (epoch != axil_epoch)
        return;
      if (r_taken)
        break;
      s_axil_rready = !random_percent(response_stall_percent);
      if (++waited > AXIL_TIMEOUT_EDGES) begin
        fail($sformatf("no data for the read of %03h", address));
        return;
      end
    end
    s_axil_rready = 1'b0;
    data = r_taken_data;
    response = r_taken_resp;
    done = 1'b1;
  endtask

  // One access per channel at a time, whichever process asks
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    while (write_busy)
      wait_axil_drive();
    write_busy = 1'b1;
    axil_write_access(address, data, strobe, response, done);
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit done);
    while (read_busy)
      wait_axil_drive();
    read_busy = 1'b1;
    axil_read_access(address, data, response, done);
    read_busy = 1'b0;
  endtask

  function automatic bit address_mapped(logic [11:0] address);
    return address[11:2] <= 10'd6;
  endfunction

  // Accesses with their response checked
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    bit done;
    axil_write(address, data, strobe, response, done);
    if (done && response !== (address_mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write to %03h answered %b", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit done);
    logic [1:0] response;
    axil_read(address, data, response, done);
    if (done && response !== (address_mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("read of %03h answered %b", address, response));
    if (done && !address_mapped(address) && data !== 32'd0)
      fail($sformatf("read of unmapped %03h gave %08h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    bit done;
    read_register(address, data, done);
    if (done && (data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] data);
    bit done;
    read_register(ADDR_STATUS, data, done);
    if (!done)
      data = 32'hxxxx_xxxx;
  endtask

  // Register shadow

  logic [31:0] ctrl_value = 32'd0;
  logic [31:0] scratch_value = 32'd0;

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        result[8 * i +: 8] = data[8 * i +: 8];
    return result;
  endfunction

  task automatic write_scratch(logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    bit done;
    axil_write(ADDR_SCRATCH, data, strobe, response, done);
    if (done) begin
      if (response !== RESP_OKAY)
        fail($sformatf("write to SCRATCH answered %b", response));
      scratch_value = merge_strobes(scratch_value, data, strobe);
    end
  endtask

  task automatic write_ctrl(logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_write(ADDR_CTRL, data, 4'hf, response, done);
    if (done) begin
      if (response !== RESP_OKAY)
        fail($sformatf("write to CTRL answered %b", response));
      ctrl_value = data & CTRL_MASK;
    end
  endtask

  function automatic int blocks_before(real time_limit);
    int count;
    count = 0;
    foreach (block_done_time[i])
      if (block_done_time[i] < time_limit)
        count++;
    return count;
  endfunction

  int blocks_reads_near_end = 0;

  // A block whose last beat leaves less than three clk edges before the
  // read's edge is not counted yet
  task automatic check_blocks_register();
    logic [31:0] data;
    bit done;
    int expected;
    read_register(ADDR_BLOCKS, data, done);
    if (!done)
      return;
    if (blocks_before(ar_accept_time - 0.01) != blocks_before(ar_accept_time - 6.0 * period))
      blocks_reads_near_end++;
    expected = blocks_before(ar_accept_time - 3.0 * period + 0.01);
    if (data !== 32'(expected))
      fail($sformatf("BLOCKS reads %0d, %0d blocks left three or more edges before the read", data, expected));
  endtask

  // SKIPS for a read accepted at a given time
  function automatic logic [31:0] skips_expected(real accept_time);
    real limit;
    limit = accept_time - real'(SKIPS_READ_EDGES) * period + 0.01;
    for (int i = skips_issue_time.size() - 1; i >= 0; i--)
      if (skips_issue_time[i] <= limit)
        return skips_issue_total[i];
    return 32'd0;
  endfunction

  // A read is judged once rst_n has acted on the count. It counts as near
  // an issue when a group issued 4 or 5 edges before it lost lookups, so
  // that a count taken one edge early or late shows.
  task automatic check_skips_register();
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    read_register(ADDR_SKIPS, data, done);
    if (!done || ar_accept_time < skips_clear_time + real'(SKIPS_CLEAR_EDGES) * period)
      return;
    expected = skips_expected(ar_accept_time);
    skips_reads++;
    if (skips_expected(ar_accept_time - period) != skips_expected(ar_accept_time + period))
      skips_reads_near++;
    if (data !== expected)
      fail($sformatf("SKIPS reads %0d, expected %0d from the lookups lost by groups issued five or more edges before the read",
                     data, expected));
  endtask

  // With the stream idle, SKIPS holds the model's count of the blocks sent
  // since rst_n
  task automatic check_skips_total();
    logic [31:0] data;
    bit done;
    read_register(ADDR_SKIPS, data, done);
    if (!done)
      return;
    $display("SKIPS reads %0d with the stream idle, the model gives %0d", data, skips_model_total);
    if (data !== skips_model_total)
      fail($sformatf("SKIPS reads %0d with the stream idle, the model gives %0d", data, skips_model_total));
  endtask

  bit skips_reading = 1'b0;

  task automatic read_skips_along();
    while (skips_reading) begin
      check_skips_register();
      repeat (random_range(0, 3))
        wait_axil_drive();
    end
  endtask

  task automatic stop_skips_reads();
    skips_reading = 1'b0;
    wait (!read_busy);
    $display("%0d reads of SKIPS judged, %0d of them 4 or 5 edges after a hash issue with lost lookups",
             skips_reads, skips_reads_near);
  endtask

  // Background register traffic

  bit traffic_run = 1'b0;
  bit traffic_active = 1'b0;

  task automatic background_traffic();
    logic [31:0] data;
    bit done;
    while (traffic_run) begin
      if (axil_hold || !axil_rst_n) begin
        traffic_active = 1'b0;
        wait_axil_drive();
        continue;
      end
      traffic_active = 1'b1;
      case (random_range(0, 9))
        0: expect_register(ADDR_ID, ID_VALUE);
        1, 2: expect_register(ADDR_SCRATCH, scratch_value);
        3, 4: write_scratch(random_word(), 4'(random_range(1, 15)));
        5: expect_register(ADDR_CTRL, ctrl_value);
        6: read_register(ADDR_STATUS, data, done);
        7: read_register(ADDR_SENSOR, data, done);
        8: read_register(ADDR_BLOCKS, data, done);
        default: write_ctrl(ctrl_value);
      endcase
      repeat (random_range(0, 4))
        wait_axil_drive();
    end
    traffic_active = 1'b0;
  endtask

  task automatic pause_traffic();
    axil_hold = 1'b1;
    wait (!traffic_active);
  endtask

  // Resets

  longint rst_n_release_edge = 0;
  int restart_edges = 0;
  int axil_restart_edges = 0;
  real reset_phase = 0.0;

  // Wait for the clk cycle whose distance from the last rst_n release is the
  // slot modulo 8, then for a random point inside it
  task automatic align_to_cycle(int slot);
    do
      wait_clk_drive();
    while (((edge_count - rst_n_release_edge) % 8) != longint'(slot));
    reset_phase = random_phase();
    #(reset_phase * period - drive_delay);
  endtask

  // The fresh block's first beat is shown from the assertion on, so that
  // every edge of the reset and of the start-up sees tvalid high
  task automatic assert_rst_n(int block);
    source_hold = 1'b1;
    rst_n = 1'b0;
    quiet_edge = QUIET_EDGE;
    purge_pending = 1'b1;
    gap_left = 0;
    source_next = block_first_beat[block];
    source_stop = block_first_beat[block] + block_beats[block];
    show_beat(source_next);
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    rst_n_release_edge = edge_count;
  endtask

  // Called at the release: the beat shown since the assertion must be taken
  // at READY_EDGE, or later while a droop alert is held
  task automatic check_stream_restart(bit droop_held);
    int edges;
    edges = 0;
    forever begin
      wait_clk_drive();
      edges++;
      if (input_accepted) begin
        hide_beat();
        restart_edges = edges;
        if (!droop_held && edges > READY_EDGE)
          fail($sformatf("beat accepted %0d edges after the release of rst_n, expected at edge %0d",
                         edges, READY_EDGE));
        break;
      end
      if (edges > (droop_held ? 10 * READY_EDGE : READY_EDGE)) begin
        fail($sformatf("no beat accepted %0d edges after the release of rst_n, expected at edge %0d",
                       edges, READY_EDGE));
        break;
      end
    end
    source_hold = 1'b0;
  endtask

  task automatic assert_axil_rst_n();
    axil_rst_n = 1'b0;
    axil_quiet_edge = AXIL_QUIET_EDGE;
    axil_epoch++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    ctrl_value = 32'd0;
    scratch_value = 32'd0;
  endtask

  // A read issued in the cycle of the release and held until taken
  task automatic read_at_axil_release(input logic [11:0] address, output logic [31:0] data);
    int edges;
    read_busy = 1'b1;
    axil_rst_n = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    data = 32'hxxxx_xxxx;
    edges = 0;
    forever begin
      wait_axil_drive();
      edges++;
      if (ar_accepted) begin
        axil_restart_edges = edges;
        break;
      end
      if (edges > AXIL_READY_EDGE) begin
        fail($sformatf("read of %03h not accepted %0d edges after the release of axil_rst_n", address, edges));
        s_axil_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    edges = 0;
    forever begin
      wait_axil_drive();
      edges++;
      if (r_taken)
        break;
      if (edges > AXIL_TIMEOUT_EDGES) begin
        fail($sformatf("no data for the read of %03h after the release of axil_rst_n", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
    data = r_taken_data;
    if (r_taken_resp !== RESP_OKAY)
      fail($sformatf("first read after axil_rst_n answered %b", r_taken_resp));
  endtask

  // With present set, the block's first beat is shown from time 0 and the
  // block is sent. Otherwise nothing is shown until the start-up is over.
  task automatic power_up(int first_block, bit present = 1'b0);
    source_hold = 1'b1;
    source_next = block_first_beat[first_block];
    source_stop = source_next;
    if (present) begin
      source_stop = source_next + block_beats[first_block];
      show_beat(source_next);
    end
    #(0.25 * period);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(POWERUP_CYCLES * period);
    axil_rst_n = 1'b1;
    release_rst_n();
    if (present) begin
      check_stream_restart(1'b0);
    end else begin
      wait_cycles(READY_EDGE + 4);
      source_hold = 1'b0;
    end
  endtask

  // Sensor

  function automatic logic [31:0] ctrl_word(bit enable, int select, int threshold);
    return {18'd0, 6'(threshold), 5'd0, 2'(select), enable};
  endfunction

  // A CTRL write reaches the sensor's pins within 9 clk cycles, so the first
  // sample after that sees it
  task automatic set_sensor(logic [31:0] value);
    real deadline;
    write_ctrl(value);
    deadline = aw_accept_time + 9.0 * period;
    while (sample_time <= deadline)
      wait_clk_drive();
    if (last_en != value[0] || last_sel != value[2:1] || last_thr != value[13:8])
      fail($sformatf("sensor controls en %0d sel %0d thr %0d at %.1f ns, CTRL written with %08h at %.1f ns",
                     last_en, last_sel, last_thr, sample_time, value, aw_accept_time));
  endtask

  // Enable a channel, let samples reach SENSOR, then stop and read the last
  // one twice, since the first read clears new
  task automatic check_sensor_channel(int select);
    logic [31:0] data;
    bit done;
    int count;
    set_sensor(ctrl_word(1'b1, select, 0));
    count = sample_count;
    wait_cycles(48);
    if (sample_count - count < 3)
      fail($sformatf("sensor took %0d samples in 48 cycles with sns_en set", sample_count - count));
    set_sensor(ctrl_word(1'b0, select, 0));
    wait_cycles(48);
    if (last_en)
      fail("sensor still enabled 48 cycles after CTRL cleared sns_en");
    read_register(ADDR_SENSOR, data, done);
    $display("sensor channel %0d: %0d samples, SENSOR reads %08h", select, sample_count - count, data);
    if (done && (data[16] !== 1'b1 || data[13:12] !== 2'(select) || data[9:0] !== channel[select]))
      fail($sformatf("SENSOR reads %08h, expected new 1, sel %0d, data %03h", data, select, channel[select]));
    read_register(ADDR_SENSOR, data, done);
    if (done && (data[16] !== 1'b0 || data[13:12] !== 2'(select) || data[9:0] !== channel[select]))
      fail($sformatf("SENSOR reads %08h on the second read, expected new 0, sel %0d, data %03h",
                     data, select, channel[select]));
  endtask

  task automatic wait_sensor_sample(int select);
    logic [31:0] data;
    bit done;
    for (int i = 0; i < 8; i++) begin
      read_register(ADDR_SENSOR, data, done);
      if (done && data[16]) begin
        if (data[13:12] !== 2'(select) || data[9:0] !== channel[select])
          fail($sformatf("SENSOR reads %08h, expected sel %0d, data %03h", data, select, channel[select]));
        return;
      end
      wait_cycles(16);
    end
    fail("no new sensor sample after the reset");
  endtask

  // After axil_rst_n has cleared CTRL the sensor must stop sampling
  task automatic check_sampling_stopped();
    int count;
    count = sample_count;
    wait_cycles(24);
    if (sample_count != count || last_en)
      fail($sformatf("sensor took %0d samples 40 to 64 cycles after axil_rst_n", sample_count - count));
  endtask

  // Droop alert pulses, measured from the rise to the fall of s_axis_tready

  real droop_rise_time = 0.0;
  real droop_fall_time = 0.0;
  bit droop_measuring = 1'b0;
  int droop_cycles_max = 0;

  always @(negedge s_axis_tready) begin
    if (droop_measuring) begin
      droop_fall_time = $realtime;
      droop_measuring = 1'b0;
    end
  end

  task automatic droop_pulse(real phase, real width);
    int cycles;
    int waited;
    logic [31:0] status;

    // Wait for a running stream
    waited = 0;
    do begin
      wait_clk_drive();
      waited++;
    end while (!(s_axis_tready && s_axis_tvalid) && waited < 2000);
    if (waited >= 2000) begin
      fail("stream not running before a droop pulse");
      return;
    end

    @(posedge clk);
    #(phase * period);
    droop_rise_time = $realtime;
    droop_measuring = 1'b1;
    droop_force = 1'b1;
    #(width * period);
    droop_force = 1'b0;
    waited = 0;
    while (droop_measuring && waited < 20) begin
      wait_clk_drive();
      waited++;
    end
    if (droop_measuring) begin
      droop_measuring = 1'b0;
      fail($sformatf("s_axis_tready did not drop after a droop pulse of %.2f cycles at phase %.2f", width, phase));
      return;
    end
    cycles = int'($ceil((droop_fall_time - droop_rise_time) / period - 0.001));
    $display("droop pulse at phase %.2f, width %.2f: s_axis_tready low after %0d cycles", phase, width, cycles);
    if (cycles > droop_cycles_max)
      droop_cycles_max = cycles;

    // Ready returns, the sticky bit is set and clears by W1C
    waited = 0;
    while (!s_axis_tready && waited < 20) begin
      wait_clk_drive();
      waited++;
    end
    if (!s_axis_tready)
      fail("s_axis_tready still low 20 cycles after a droop pulse");
    read_status(status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS reads %08h after a droop pulse, expected sticky 1 and live 0", status));
    write_register(ADDR_STATUS, 32'h0000_0001);
    read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %08h after W1C of droop_sticky", status));
  endtask

  // Runs

  task automatic run_workload();
    int bytes_per_kcycle;
    load_case("workload");
    power_up(0);
    send_blocks(0, block_count);
    wait_stream_done(20000);
    if (blocks_done != block_count)
      fail($sformatf("%0d of %0d blocks done", blocks_done, block_count));
    bytes_per_kcycle = int'(longint'(accepted_beats) * 4 * 1000 / (last_accept_edge - first_accept_edge + 1));
    $display("%0d beats accepted over %0d cycles, %0d records", accepted_beats,
             last_accept_edge - first_accept_edge + 1, records);
    $display("FIGURE bytes_per_kcycle %0d", bytes_per_kcycle);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (bytes_per_kcycle < 4000)
      fail($sformatf("throughput %0d bytes per kcycle, below 4000", bytes_per_kcycle));
    if (latency_max > 16)
      fail($sformatf("latency %0d cycles, above 16", latency_max));
    check_skips_total();
  endtask

  task automatic run_stalls();
    load_case("workload");
    power_up(0);
    gap_percent = 25;
    long_gap_percent = 1;
    stall_percent = 25;
    long_stall_percent = 1;
    send_blocks(0, block_count);
    skips_reading = 1'b1;
    fork
      read_skips_along();
    join_none
    wait_stream_done(60000);
    stop_skips_reads();
    if (blocks_done != block_count)
      fail($sformatf("%0d of %0d blocks done", blocks_done, block_count));
    $display("%0d beats over %0d cycles: %0d input gap cycles, %0d cycles with s_axis_tready low, %0d output stall cycles",
             accepted_beats, last_accept_edge - first_accept_edge + 1, gap_cycles, ready_low_cycles, stall_cycles);
    check_skips_total();
  endtask

  // One reset per slot, asserted in mid-block at a random point of the cycle
  // that lies the slot's number of edges (modulo 8) after the last rst_n
  // release, so that every phase of axil_clk and sns_clk is met
  task automatic run_reset(bit core, bit registers);
    logic [31:0] data;
    logic [31:0] status;
    int block;
    int next;
    int axil_lag;
    bit quiet_bus;

    load_case("reset");
    power_up(0);

    // A droop pulse sets the sticky bit, which rst_n clears and axil_rst_n keeps
    droop_force = 1'b1;
    #(0.5 * period);
    droop_force = 1'b0;
    wait_cycles(10);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_000f);

    write_ctrl(ctrl_word(1'b1, 2, 0));
    write_scratch(random_word(), 4'hf);
    traffic_run = 1'b1;
    fork
      background_traffic();
    join_none
    gap_percent = core ? 10 : 0;
    stall_percent = core ? 10 : 0;
    response_stall_percent = 20;
    block = 0;

    for (int slot = 0; slot < 8; slot++) begin
      // Traffic up to a random point of a block
      send_blocks(block, 1);
      next = block_first_beat[block] + random_range(12, core ? 600 : block_beats[block] - 100);
      wait (source_next >= next);

      // With rst_n alone the registers stay in use through the reset in odd slots
      quiet_bus = registers || slot % 2 == 0;
      if (quiet_bus)
        pause_traffic();
      align_to_cycle(slot);
      tready_must_stay_high = !core;

      // Assert, hold at the minimum length, release
      block = (block + 1) % block_count;
      if (core && registers) begin
        axil_lag = random_range(0, 3);
        assert_rst_n(block);
        if (axil_lag == 0)
          assert_axil_rst_n();
        fork
          begin
            #(RESET_CYCLES * period);
            release_rst_n();
            check_stream_restart(1'b0);
          end
          begin
            if (axil_lag > 0) begin
              #(axil_lag * period);
              assert_axil_rst_n();
            end
            #(2 * RESET_CYCLES * period);
            read_at_axil_release(slot % 2 == 0 ? ADDR_SCRATCH : ADDR_STATUS, data);
            if (slot % 2 == 0 && data !== 32'd0)
              fail($sformatf("SCRATCH reads %08h just after both resets, the default is 0", data));
            if (slot % 2 == 1 && data[2] !== 1'b1)
              fail($sformatf("STATUS reads %08h just after both resets, starting should be set", data));
          end
        join
        $display("slot %0d: both resets at phase %.2f, axil_rst_n %0d cycles later; beat taken %0d edges and read %0d axil_clk edges after the releases",
                 slot, reset_phase, axil_lag, restart_edges, axil_restart_edges);
      end else if (core) begin
        assert_rst_n(block);
        #(RESET_CYCLES * period);
        release_rst_n();
        fork
          check_stream_restart(1'b0);
          if (quiet_bus) begin
            read_status(status);
            if (status[2] !== 1'b1)
              fail($sformatf("STATUS reads %08h just after rst_n, starting should be set", status));
            check_skips_register();
          end
        join
        $display("slot %0d: rst_n at phase %.2f, register traffic %0d; beat taken %0d edges after the release",
                 slot, reset_phase, !quiet_bus, restart_edges);
      end else begin
        assert_axil_rst_n();
        #(2 * RESET_CYCLES * period);
        read_at_axil_release(slot % 2 == 0 ? ADDR_SCRATCH : ADDR_CTRL, data);
        if (data !== 32'd0)
          fail($sformatf("first read after axil_rst_n gave %08h, the default is 0", data));
        $display("slot %0d: axil_rst_n at phase %.2f; read taken %0d axil_clk edges after the release",
                 slot, reset_phase, axil_restart_edges);
      end

      // Registers after the reset
      pause_traffic();
      if (slot == 0) begin
        expect_register(ADDR_STATUS, core ? 32'h0 : 32'h1, 32'h0000_000f);
        write_register(ADDR_STATUS, 32'h0000_0001);
      end
      if (registers) begin
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_SCRATCH, 32'd0);
        expect_register(ADDR_ID, ID_VALUE);
        check_skips_register();
        wait_cycles(40);
        check_sampling_stopped();
        if (!core) begin
          check_blocks_register();
          check_skips_register();
        end
        write_ctrl(ctrl_word(1'b1, slot % 4, 0));
        write_scratch(random_word(), 4'hf);
      end else begin
        expect_register(ADDR_SCRATCH, scratch_value);
        expect_register(ADDR_CTRL, ctrl_value);
      end
      tready_must_stay_high = 1'b0;
      axil_hold = 1'b0;

      // The fresh block, or the rest of the running one, to its end
      wait_stream_done(8000);
      if (core) begin
        pause_traffic();
        check_blocks_register();
        check_skips_total();
        wait_sensor_sample(registers ? slot % 4 : 2);
        axil_hold = 1'b0;
      end
    end
    pause_traffic();
    check_skips_total();
    traffic_run = 1'b0;
    axil_hold = 1'b0;
    wait (!traffic_active);
  endtask

  task automatic run_droop();
    real phases [0:6] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};
    logic [31:0] status;
    int waited;
    int block;

    load_case("reset");
    power_up(0);
    send_blocks(0, 2);
    wait_cycles(100);

    // Short pulses at several phases, and one between two edges
    foreach (phases[i])
      droop_pulse(phases[i], 0.3);
    droop_pulse(0.1, 0.7);
    $display("FIGURE droop_ready_cycles %0d", droop_cycles_max);
    if (droop_cycles_max > 4)
      fail($sformatf("s_axis_tready fell %0d cycles after the droop alert, above 4", droop_cycles_max));
    wait_stream_done(8000);

    // Alert from the sensor: supply code under the threshold
    send_blocks(2, 1);
    wait_cycles(50);
    set_sensor(ctrl_word(1'b1, 1, int'(supply_code()) + 1));
    waited = 0;
    while (s_axis_tready && waited < 100) begin
      wait_clk_drive();
      waited++;
    end
    if (s_axis_tready)
      fail("s_axis_tready still high with the supply code under sns_thr");
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS reads %08h during a sensor alert, expected sticky 1 and live 1", status));
    set_sensor(ctrl_word(1'b1, 1, 0));
    wait_cycles(60);
    if (!s_axis_tready)
      fail("s_axis_tready still low after sns_thr went under the supply code");
    write_register(ADDR_STATUS, 32'h0000_0001);
    read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %08h after the sensor alert and W1C", status));
    write_ctrl(ctrl_word(1'b0, 0, 0));
    wait_stream_done(8000);

    // Alert held across rst_n: ready stays low until the alert falls
    send_blocks(3, 1);
    wait_cycles(200);
    droop_force = 1'b1;
    wait_cycles(10);
    block = 1;
    align_to_cycle(random_range(0, 7));
    assert_rst_n(block);
    #(RESET_CYCLES * period);
    release_rst_n();
    fork
      check_stream_restart(1'b1);
      begin
        read_status(status);
        if (status[2:1] !== 2'b11)
          fail($sformatf("STATUS reads %08h in the start-up with the alert held, expected starting and live",
                         status));
        wait_cycles(READY_EDGE + 40);
        if (input_accepted || source_next != block_first_beat[block])
          fail("beat accepted after rst_n while the droop alert is held");
        if (s_axis_tready)
          fail("s_axis_tready high after rst_n while the droop alert is held");
        read_status(status);
        if (status[2:1] !== 2'b01)
          fail($sformatf("STATUS reads %08h with the alert held after start-up, expected live and not starting",
                         status));
        droop_force = 1'b0;
      end
    join
    wait_stream_done(8000);
    write_register(ADDR_STATUS, 32'h0000_0001);
    read_status(status);
    if (status[3:0] !== 4'b0000)
      fail($sformatf("STATUS reads %08h at the end", status));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    int tries;
    int count;

    load_case("regs_traffic");
    power_up(0);
    gap_percent = 15;
    stall_percent = 15;
    response_stall_percent = 30;
    send_blocks(0, block_count);

    // Identity, low address bits, read-only registers and bits
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(12'h003, ID_VALUE);
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'd0, 32'h0000_000f);
    write_register(ADDR_STATUS, 32'h0000_0006);
    expect_register(ADDR_STATUS, 32'd0, 32'h0000_000f);
    check_blocks_register();
    check_skips_register();
    write_register(ADDR_SKIPS, 32'h0000_0000);
    check_skips_register();
    write_register(12'h01a, 32'hffff_ffff, 4'b0101);
    check_skips_register();

    // SCRATCH and CTRL with every strobe pattern
    write_scratch(32'hffff_ffff, 4'hf);
    expect_register(ADDR_SCRATCH, scratch_value);
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_scratch(random_word(), 4'(strobe));
      expect_register(ADDR_SCRATCH, scratch_value);
    end
    write_register(12'h017, 32'h5a5a_5a5a, 4'b0011);
    scratch_value = merge_strobes(scratch_value, 32'h5a5a_5a5a, 4'b0011);
    expect_register(ADDR_SCRATCH, scratch_value);
    write_register(ADDR_CTRL, 32'hffff_ffff);
    expect_register(ADDR_CTRL, CTRL_MASK);
    write_register(ADDR_CTRL, 32'h0000_0000, 4'b0010);
    expect_register(ADDR_CTRL, 32'h0000_0007);
    write_register(ADDR_CTRL, 32'hffff_fff8, 4'b0001);
    expect_register(ADDR_CTRL, 32'h0000_0000);
    ctrl_value = 32'd0;
    wait_cycles(80);
    write_register(ADDR_STATUS, 32'h0000_0001);
    check_blocks_register();

    // Unmapped addresses
    write_register(12'h01c, 32'h1234_5678);
    expect_register(12'h01c, 32'd0);
    write_register(12'hffc, 32'h1234_5678);
    expect_register(12'hffc, 32'd0);
    expect_register(12'h800, 32'd0);
    expect_register(ADDR_SCRATCH, scratch_value);

    // A write and a read of one register presented together
    for (int target = 0; target < 2; target++) begin
      tries = 0;
      do begin
        previous = target == 0 ? scratch_value : ctrl_value;
        data = target == 0 ? random_word() : (random_word() & 32'h0000_3f06);
        fork
          axil_write(target == 0 ? ADDR_SCRATCH : ADDR_CTRL, data, 4'hf, write_response, write_done);
          axil_read(target == 0 ? ADDR_SCRATCH : ADDR_CTRL, read_data, read_response, read_done);
        join
        if (target == 0)
          scratch_value = data;
        else
          ctrl_value = data & CTRL_MASK;
        tries++;
        if (aw_accept_edge == ar_accept_edge && read_data !== previous)
          fail($sformatf("read in the cycle of a write returned %08h, the old value is %08h", read_data, previous));
        if (aw_accept_edge != ar_accept_edge)
          wait_axil_drive();
      end while (aw_accept_edge != ar_accept_edge && tries < 6);
      if (aw_accept_edge != ar_accept_edge)
        fail("a write and a read presented together were never accepted in the same cycle");
      else
        $display("write and read of %03h accepted in one cycle at try %0d, read gave %08h",
                 target == 0 ? ADDR_SCRATCH : ADDR_CTRL, tries, read_data);
    end
    write_ctrl(32'd0);

    // A second write waits for the first response
    write_busy = 1'b1;
    s_axil_awaddr = ADDR_SCRATCH;
    s_axil_wdata = 32'h0bad_cafe;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    do
      wait_axil_drive();
    while (!aw_accepted);
    s_axil_wdata = 32'h600d_f00d;
    repeat (6)
      wait_axil_drive();
    s_axil_bready = 1'b1;
    do
      wait_axil_drive();
    while (!aw_accepted);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do
      wait_axil_drive();
    while (!b_taken);
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
    scratch_value = 32'h600d_f00d;
    expect_register(ADDR_SCRATCH, scratch_value);

    // Sensor samples on every channel
    channel[0] = 10'h155;
    channel[3] = 10'h2aa;
    for (int select = 0; select < 4; select++)
      check_sensor_channel(select);
    count = sample_count;
    wait_cycles(40);
    if (sample_count != count)
      fail("sensor sampling with sns_en clear");

    // Block count during and after the traffic
    repeat (4) begin
      check_blocks_register();
      wait_cycles(random_range(100, 600));
    end
    wait_stream_done(30000);
    wait_cycles(20);
    check_blocks_register();
    expect_register(ADDR_BLOCKS, 32'(block_count));
    check_skips_total();
  endtask

  // Blocks made up from the seed, with gaps and stalls, and the block count
  // read all along
  bit blocks_reading = 1'b0;

  task automatic run_random();
    make_case(12);
    power_up(0);
    gap_percent = 10;
    long_gap_percent = 1;
    stall_percent = 10;
    long_stall_percent = 1;
    response_stall_percent = 20;
    send_blocks(0, block_count);
    blocks_reading = 1'b1;
    fork
      while (blocks_reading) begin
        check_blocks_register();
        if (random_percent(50))
          check_skips_register();
      end
    join_none
    wait_stream_done(40000);
    blocks_reading = 1'b0;
    wait (!read_busy);
    $display("%0d reads of BLOCKS within 6 cycles after a block's last beat", blocks_reads_near_end);
    $display("%0d reads of SKIPS judged, %0d of them 4 or 5 edges after a hash issue with lost lookups",
             skips_reads, skips_reads_near);
    check_skips_total();
    if (blocks_done != block_count)
      fail($sformatf("%0d of %0d blocks done", blocks_done, block_count));
    $display("%0d records, %0d beats over %0d cycles", records, accepted_beats,
             last_accept_edge - first_accept_edge + 1);
    $display("records by row of the code table with literals: Rep1 %0d, Rep2 %0d, Rep3 %0d, other %0d",
             code_rows[0], code_rows[1], code_rows[2], code_rows[3]);
    $display("records by row of the code table without literals: Rep1 %0d, Rep2 %0d, Rep3 %0d, Rep1 - 1 %0d, other %0d",
             code_rows[4], code_rows[5], code_rows[6], code_rows[7], code_rows[8]);
  endtask

  // Each directed case ends with idle input, which gives the check of DR-5
  // on its last block. The history ring case sends a beat every fifth
  // cycle, so that each group's window slot comes after the commits of the
  // groups up to three before it.
  task automatic run_directed();
    string cases [0:11] = '{"dr1_stale_window", "dr2_repeat_far", "dr3_codes", "dr4_boundary",
                            "short_blocks", "zeros_runs", "bank_no_lookup", "forward_way1",
                            "hash_carry", "block_bit", "repeat_window", "history_ring"};
    int last;
    int edges;
    foreach (cases[i]) begin
      load_case(cases[i]);
      if (i == 0)
        power_up(0);
      beat_spacing = cases[i] == "history_ring" ? 4 : 0;
      send_blocks(0, block_count);
      wait_stream_done(20000 + 6 * in_count);
      beat_spacing = 0;
      last = block_count - 1;
      edges = int'(last_out_edge[last] - tlast_edge[last]);
      $display("case %s: m_seq_last %0d cycles after tlast of the last block", case_name, edges);
      if (edges > 14)
        fail($sformatf("case %s: m_seq_last %0d cycles after tlast with idle input, above 14", case_name, edges));
      wait_cycles(20);
      check_skips_total();
    end
  endtask

  // Show the next beat and take it away once it is accepted
  task automatic send_one_beat();
    show_beat(source_next);
    do
      wait_clk_drive();
    while (!input_accepted);
    hide_beat();
  endtask

  // Lost lookups. Block 0 of one_bank is 4 KB of zeros, in which every full
  // group loses three lookups, so SKIPS rises by three in each cycle of
  // streaming.
  task automatic run_skips();
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    int placed [0:9];
    int lead;
    int offset;
    int sent;
    int stop_beat;

    load_case("one_bank");
    power_up(0);

    // Register map
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_SKIPS, 32'd0);
    write_register(ADDR_SKIPS, 32'hffff_ffff);
    expect_register(ADDR_SKIPS, 32'd0);
    expect_register(12'h01b, 32'd0);
    write_register(12'h01c, 32'hffff_ffff);
    expect_register(12'h01c, 32'd0);
    expect_register(12'h01f, 32'd0);
    expect_register(12'h020, 32'd0);
    expect_register(ADDR_SCRATCH, scratch_value);
    expect_register(ADDR_CTRL, ctrl_value);

    // Every block of the case back to back, the short ones included, with
    // SKIPS read all along and written once while it counts
    skips_reading = 1'b1;
    fork
      read_skips_along();
    join_none
    send_blocks(0, block_count);
    wait (source_next >= 300);
    write_register(ADDR_SKIPS, 32'h0000_0000);
    wait_stream_done(8000);
    stop_skips_reads();
    check_skips_total();

    // One beat at a time, each issuing a group that loses three lookups,
    // and a read started between two cycles before and six after the beat.
    // The two phases of axil_clk take turns, so the read is accepted from
    // 0 to 9 edges after the issue.
    placed = '{default: 0};
    source_hold = 1'b1;
    source_next = block_first_beat[0];
    source_stop = source_next + block_beats[0];
    wait_clk_drive();
    send_one_beat();
    for (int trial = 0; trial < 18; trial++) begin
      lead = trial / 2 - 2;
      wait_cycles(8);
      while ((axil_clk == 1'b1) != (trial % 2 == 0))
        wait_clk_drive();
      fork
        begin
          if (lead < 0)
            wait_cycles(-lead);
          send_one_beat();
        end
        begin
          if (lead > 0)
            wait_cycles(lead);
          read_register(ADDR_SKIPS, data, done);
        end
      join
      offset = int'($floor((ar_accept_time - skips_issue_time[$]) / period + 0.5));
      expected = skips_expected(ar_accept_time);
      $display("read accepted %0d edges after the hash issue of group %0d: SKIPS %0d, expected %0d",
               offset, source_next - 2, data, expected);
      if (data !== expected)
        fail($sformatf("SKIPS reads %0d in a read accepted %0d edges after a hash issue, expected %0d",
                       data, offset, expected));
      if (offset >= 0 && offset <= 9)
        placed[offset]++;
    end
    for (int i = 3; i <= 6; i++)
      if (placed[i] == 0)
        fail($sformatf("no read of SKIPS was accepted %0d edges after a hash issue", i));
    source_hold = 1'b0;
    wait_stream_done(4000);
    check_skips_total();

    // rst_n alone in mid-block: SKIPS reads zero after the release and then
    // counts the fresh block only
    skips_reading = 1'b1;
    fork
      read_skips_along();
    join_none
    send_blocks(0, 1);
    stop_beat = block_first_beat[0] + random_range(100, 900);
    wait (source_next >= stop_beat);
    stop_skips_reads();
    align_to_cycle(random_range(0, 7));
    assert_rst_n(0);
    #(RESET_CYCLES * period);
    release_rst_n();
    fork
      check_stream_restart(1'b0);
      begin
        read_register(ADDR_SKIPS, data, done);
        if (done && data !== 32'd0)
          fail($sformatf("SKIPS reads %0d just after rst_n, expected 0", data));
      end
    join
    skips_reading = 1'b1;
    fork
      read_skips_along();
    join_none
    wait_stream_done(4000);
    stop_skips_reads();
    check_skips_total();

    // axil_rst_n alone in mid-block leaves SKIPS counting
    send_blocks(0, 1);
    stop_beat = block_first_beat[0] + random_range(100, 900);
    wait (source_next >= stop_beat);
    align_to_cycle(random_range(0, 7));
    assert_axil_rst_n();
    #(2 * RESET_CYCLES * period);
    read_at_axil_release(ADDR_SKIPS, data);
    expected = skips_expected(ar_accept_time);
    $display("first read after axil_rst_n: SKIPS %0d, expected %0d", data, expected);
    if (data !== expected || expected == 32'd0)
      fail($sformatf("SKIPS reads %0d in the first read after axil_rst_n, expected %0d", data, expected));
    wait_stream_done(4000);
    check_skips_total();

    // The count past 16 bits. Its wrap at 2^32 would take more than a
    // billion groups, so bits 17 to 31 are only seen to stay zero.
    skips_reading = 1'b1;
    fork
      read_skips_along();
    join_none
    sent = 0;
    while (skips_model_total < 32'h0001_0000) begin
      send_blocks(0, 1);
      wait_stream_done(4000);
      sent++;
    end
    stop_skips_reads();
    $display("block 0 sent %0d more times", sent);
    check_skips_total();
    read_register(ADDR_SKIPS, data, done);
    if (done && data[31:16] !== 16'd1)
      fail($sformatf("SKIPS reads %08h, expected a count between 2^16 and 2^17", data));
  endtask

  // The divider starts a fixed number of edges after the release of rst_n, so
  // releasing before either parity of clk against axil_clk gives both phases
  task automatic run_sensor();
    logic [31:0] status;
    int block;
    bit axil_edge_next;

    load_case("short_blocks");
    powerup_en = 1'b1;
    powerup_thr = 6'd63;
    power_up(block_count - 1, 1'b1);
    powerup_en = 1'b0;
    read_status(status);
    if (status[3:0] !== 4'b0000)
      fail($sformatf("STATUS reads %08h after start-up with a power-up alert, expected 0", status));
    wait_stream_done(4000);

    block = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int round = 0; round < 2; round++) begin
        wait_clk_drive();
        while ((axil_clk == 1'b1) != (parity == 0))
          wait_clk_drive();
        #(0.5 * period - drive_delay);
        assert_rst_n(block);
        #(RESET_CYCLES * period);
        release_rst_n();
        axil_edge_next = !axil_clk;
        check_stream_restart(1'b0);
        wait_stream_done(4000);
        $display("rst_n released, next clk edge with a rising axil_clk edge %0d", axil_edge_next);
        for (int select = 0; select < 4; select++)
          check_sensor_channel(select);
        block = (block + 1) % (block_count - 1);
      end
    end

    // An alert that ends inside the start-up must leave no trace: one held
    // from before the reset, and short pulses
    for (int i = 0; i < 6; i++) begin
      droop_force = i < 3;
      align_to_cycle(i);
      assert_rst_n(block);
      #(RESET_CYCLES * period);
      release_rst_n();
      fork
        check_stream_restart(1'b0);
        begin
          #((6 + 8 * (i % 3)) * period);
          droop_force = 1'b1;
          #(0.4 * period);
          droop_force = 1'b0;
        end
      join
      read_status(status);
      if (status[3:0] !== 4'b0000)
        fail($sformatf("STATUS reads %08h after an alert that ended %0d cycles into the start-up",
                       status, 6 + 8 * (i % 3)));
      $display("alert held %0d, ending %0d cycles after the release: beat taken %0d edges after it",
               i < 3, 6 + 8 * (i % 3), restart_edges);
      wait_stream_done(4000);
      block = (block + 1) % (block_count - 1);
    end

    // Pulses late in the start-up, between edges 24 and 25 or 25 and 26
    // after the release. The ready register would act on them at edge 27 or
    // 28, before it first rises at edge 29, so they must leave no trace.
    for (int i = 0; i < 2; i++) begin
      align_to_cycle(i);
      assert_rst_n(block);
      #(RESET_CYCLES * period);
      release_rst_n();
      fork
        check_stream_restart(1'b0);
        begin
          while (edge_count - rst_n_release_edge < longint'(24 + i))
            wait_clk_drive();
          #(0.3 * period - drive_delay);
          droop_force = 1'b1;
          #(0.4 * period);
          droop_force = 1'b0;
        end
      join
      read_status(status);
      if (status[3:0] !== 4'b0000)
        fail($sformatf("STATUS reads %08h after an alert between edges %0d and %0d of the start-up",
                       status, 24 + i, 25 + i));
      $display("alert between edges %0d and %0d after the release: beat taken %0d edges after it",
               24 + i, 25 + i, restart_edges);
      wait_stream_done(4000);
      block = (block + 1) % (block_count - 1);
    end
  endtask

  // Blocks of random bytes in which every group gives a beat of four
  // literals, so that the east port sends a beat in every cycle
  task automatic make_literal_case(int count);
    int length;
    int beat;
    int index;
    bit literal_only;

    case_name = "literals";
    do begin
      beat = 0;
      for (int b = 0; b < count; b++) begin
        length = 4 * random_range(60, 200);
        block_length[b] = length;
        block_first_beat[b] = beat;
        block_beats[b] = length / 4;
        for (int i = 0; i < length / 4; i++) begin
          in_beat[beat + i] = {i == length / 4 - 1, random_word()};
          block_of_beat[beat + i] = b;
        end
        beat += length / 4;
      end
      in_count = beat;
      block_count = count;
      predict_case();
      literal_only = predicted_count == in_count;
      for (int i = 0; i < predicted_count; i++)
        if (predicted[i][75] || predicted[i][74:72] != 3'd4)
          literal_only = 1'b0;
    end while (!literal_only);

    for (int b = 0; b < count; b++)
      block_skips[b] = block_lost[b];
    out_count = predicted_count;
    for (int i = 0; i < predicted_count; i++)
      out_beat[i] = predicted[i];
    index = 0;
    for (int b = 0; b < count; b++) begin
      block_first_out[b] = index;
      index += block_beats[b];
      block_out_beats[b] = block_beats[b];
    end
    $display("case %s: %0d blocks, %0d beats, one literal beat per group", case_name, block_count, in_count);
  endtask

  // East port through each reset of reset_stream, from the first edge after
  // the fall until the fresh block's first beat is taken

  bit east_watch = 1'b0;
  int east_watch_edges = 0;
  int east_reset_beats = 0;
  int east_first_edge = 0;
  int east_last_edge = 0;
  int east_run = 0;

  always @(posedge clk) begin
    if (m_seq_valid && m_seq_ready)
      east_run++;
    else
      east_run = 0;
    if (east_watch) begin
      east_watch_edges++;
      if (m_seq_valid !== 1'b0 && m_seq_ready) begin
        if (east_reset_beats == 0)
          east_first_edge = east_watch_edges;
        east_last_edge = east_watch_edges;
        east_reset_beats++;
      end
    end
  end

  // The valid must fall with rst_n, not at the next edge
  always @(negedge rst_n) begin
    if (east_watch) begin
      #(0.01);
      if (m_seq_valid !== 1'b0 && !rst_n)
        fail("m_seq_valid still high 10 ps after rst_n fell");
    end
  end

  always @(posedge m_seq_valid) begin
    if (east_watch && !rst_n)
      fail("m_seq_valid rose while rst_n is low");
  end

  // rst_n in a stream with a beat leaving in every cycle. It falls between
  // 0.15 and 0.85 ns after an edge t with beats in flight, so the east port
  // must send nothing from edge t+1 on. Block r + 1 of the literal case
  // follows reset r.
  task automatic reset_stream_rounds(int resets);
    int waited;
    int length;
    real phase;

    send_blocks(0, 1);

    for (int r = 0; r < resets; r++) begin
      // A handshake at each of the last eight edges
      wait_cycles(random_range(30, 50));
      waited = 0;
      while (east_run < 8 && waited < 100) begin
        wait_clk_drive();
        waited++;
      end
      if (east_run < 8) begin
        fail($sformatf("reset %0d: the east port did not send a beat in each of eight cycles", r));
        break;
      end

      // Assert after edge t, hold, release
      phase = real'(random_range(150, 850)) / 1000.0;
      length = random_range(4, 8);
      #(phase * period - drive_delay);
      east_watch_edges = 0;
      east_reset_beats = 0;
      east_watch = 1'b1;
      assert_rst_n(r + 1);
      #(length * period);
      release_rst_n();
      check_stream_restart(1'b0);
      east_watch = 1'b0;

      $display("reset %0d: rst_n fell %.2f ns after edge t for %0d cycles, %0d beats left the east port from edge t+1 on, the fresh block's first beat taken %0d edges after the release",
               r, phase * period, length, east_reset_beats, restart_edges);
      if (east_reset_beats > 0)
        fail($sformatf("reset %0d: %0d beats left the east port at edges t+%0d to t+%0d, rst_n fell %.2f ns after edge t",
                       r, east_reset_beats, east_first_edge, east_last_edge, phase * period));
    end

    // The last block to its end, then the count of lost lookups
    wait_stream_done(4000);
    if (blocks_done != 1)
      fail($sformatf("%0d blocks ended, expected only the last one", blocks_done));
    check_skips_total();
  endtask

  // AXI4-Lite responses through each reset of reset_response

  bit response_watch = 1'b0;
  int response_watch_edges = 0;
  int bvalid_reset_edges = 0;
  int rvalid_reset_edges = 0;
  int responses_taken_in_reset = 0;

  always @(posedge axil_clk) begin
    if (response_watch && !axil_rst_n) begin
      response_watch_edges++;
      if (s_axil_bvalid !== 1'b0)
        bvalid_reset_edges++;
      if (s_axil_rvalid !== 1'b0)
        rvalid_reset_edges++;
      if ((s_axil_bvalid !== 1'b0 && s_axil_bready) || (s_axil_rvalid !== 1'b0 && s_axil_rready)) begin
        responses_taken_in_reset++;
        fail($sformatf("AXI4-Lite response taken at axil_clk edge %0d in reset (bvalid %b, rvalid %b)",
                       response_watch_edges, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // The valids must fall with axil_rst_n, not at the next edge
  always @(negedge axil_rst_n) begin
    if (response_watch) begin
      #(0.01);
      if ((s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) && !axil_rst_n)
        fail($sformatf("s_axil_bvalid %b, s_axil_rvalid %b 10 ps after axil_rst_n fell", s_axil_bvalid, s_axil_rvalid));
    end
  end

  always @(posedge s_axil_bvalid or posedge s_axil_rvalid) begin
    if (response_watch && !axil_rst_n)
      fail("s_axil_bvalid or s_axil_rvalid rose while axil_rst_n is low");
  end

  // A write of SCRATCH and a read of ID whose responses wait, since the
  // master holds both readies low, when axil_rst_n falls at a random point
  // of an axil_clk cycle. In even rounds the readies rise with the fall, so
  // that a response still valid would be taken.
  task automatic reset_response_rounds(int rounds);
    real phase;
    bit readies;

    for (int round = 0; round < rounds; round++) begin
      // Both requests accepted, both responses waiting
      write_busy = 1'b1;
      read_busy = 1'b1;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      s_axil_awaddr = ADDR_SCRATCH;
      s_axil_wdata = random_word() | 32'h1;
      s_axil_wstrb = 4'hf;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = ADDR_ID;
      s_axil_arvalid = 1'b1;
      fork
        begin
          do
            wait_axil_drive();
          while (!aw_accepted);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        begin
          do
            wait_axil_drive();
          while (!ar_accepted);
          s_axil_arvalid = 1'b0;
        end
      join
      repeat (random_range(1, 3))
        wait_axil_drive();
      if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) begin
        fail($sformatf("round %0d: responses not waiting before axil_rst_n (bvalid %b, rvalid %b)",
                       round, s_axil_bvalid, s_axil_rvalid));
        break;
      end

      // Assert between two axil_clk edges, hold 4 axil_clk cycles, release
      phase = real'(random_range(150, 1850)) / 1000.0;
      readies = round % 2 == 0;
      #(phase * period - drive_delay);
      response_watch_edges = 0;
      bvalid_reset_edges = 0;
      rvalid_reset_edges = 0;
      responses_taken_in_reset = 0;
      response_watch = 1'b1;
      assert_axil_rst_n();
      s_axil_bready = readies;
      s_axil_rready = readies;
      #(2 * RESET_CYCLES * period);
      response_watch = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      axil_rst_n = 1'b1;
      write_busy = 1'b0;
      read_busy = 1'b0;

      $display("round %0d: axil_rst_n fell %.2f ns after an axil_clk edge, readies %0d; bvalid high at %0d and rvalid at %0d of %0d edges in reset, %0d responses taken",
               round, phase * period, readies, bvalid_reset_edges, rvalid_reset_edges, response_watch_edges,
               responses_taken_in_reset);
      if (bvalid_reset_edges > 0 || rvalid_reset_edges > 0)
        fail($sformatf("round %0d: s_axil_bvalid high at %0d and s_axil_rvalid at %0d axil_clk edges in reset",
                       round, bvalid_reset_edges, rvalid_reset_edges));

      // The register block after the release
      expect_register(ADDR_SCRATCH, 32'd0);
      expect_register(ADDR_ID, ID_VALUE);
      write_scratch(random_word(), 4'hf);
      expect_register(ADDR_SCRATCH, scratch_value);
    end
  endtask

  // The two parts alone, or one after the other in a single run
  task automatic run_reset_valid(bit stream, bit response);
    make_literal_case(7);
    power_up(0);
    if (response)
      reset_response_rounds(6);
    if (stream)
      reset_stream_rounds(6);
  endtask

  // Start

  initial begin
    string period_text;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%s", period_text))
      period = period_text.atoreal();
    if (period <= 0.0)
      period = 1.0;
    drive_delay = 0.1 * period;
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5678;
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period);

    fork
      run_clocks();
      drive_source();
      drive_sink();
    join_none

    case (test_name)
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      "stalls": begin
        watchdog_cycles = 60000;
        run_stalls();
      end
      "reset_clk": begin
        watchdog_cycles = 40000;
        run_reset(1'b1, 1'b0);
      end
      "reset_axil": begin
        watchdog_cycles = 40000;
        run_reset(1'b0, 1'b1);
      end
      "reset_both": begin
        watchdog_cycles = 40000;
        run_reset(1'b1, 1'b1);
      end
      "droop": begin
        watchdog_cycles = 30000;
        run_droop();
      end
      "regs": begin
        watchdog_cycles = 30000;
        run_regs();
      end
      "directed": begin
        watchdog_cycles = 40000;
        run_directed();
      end
      "sensor": begin
        watchdog_cycles = 30000;
        run_sensor();
      end
      "random": begin
        watchdog_cycles = 60000;
        run_random();
      end
      "skips": begin
        watchdog_cycles = 40000;
        run_skips();
      end
      "reset_stream": begin
        watchdog_cycles = 20000;
        run_reset_valid(1'b1, 1'b0);
      end
      "reset_response": begin
        watchdog_cycles = 10000;
        run_reset_valid(1'b0, 1'b1);
      end
      "reset_valid": begin
        watchdog_cycles = 20000;
        run_reset_valid(1'b1, 1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

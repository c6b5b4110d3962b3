// Offset-history loop at the ports: a new Rep1 from group G is first used by group G+5
`timescale 1ns / 1ps

module loop_tb;

  // Group 10 takes a 4-byte match at the new offset 20 from bank 0. Bytes
  // 45 to 68 repeat at offset 20 as well, so every group from 11 on has a
  // position that matches at Rep1 once it is tested. No bank reports
  // anything else, and all other bytes differ, so only the repeat testers
  // can find those matches.
  localparam int GROUP = 10;
  localparam int OFFSET = 20;
  localparam int BEATS = 32;
  localparam int DISTANCE_LIMIT = 7;
  localparam real TIME_LIMIT = 2000.0;

  defparam dut.u_bank0.REPORTING = 1;
  defparam dut.u_bank0.GROUP = GROUP;
  defparam dut.u_bank0.SLOT = 0;
  defparam dut.u_bank0.LENGTH = 4;
  defparam dut.u_bank0.OFFSET = OFFSET;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;

  wire         m_seq_valid;
  logic        m_seq_ready = 1'b1;
  wire  [31:0] m_seq_lit_data;
  wire  [2:0]  m_seq_lit_count;
  wire         m_seq_rec_valid;
  wire  [39:0] m_seq_rec;
  wire         m_seq_last;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  culiacan_mf dut (.*);

  always #0.5 begin
    clk = ~clk;
    if (clk)
      axil_clk = ~axil_clk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Block bytes: all different but for the two copies at offset 20
  logic [7:0] bytes [4 * BEATS];

  initial begin
    for (int position = 0; position < 4 * BEATS; position++)
      bytes[position] = 8'(position * 37 + 11);
    for (int position = 4 * GROUP; position < 4 * GROUP + 4; position++)
      bytes[position] = bytes[position - OFFSET];
    for (int position = 4 * GROUP + 5; position <= 4 * GROUP + 28; position++)
      bytes[position] = bytes[position - OFFSET];
  end

  // Output beats with the cycle of their handshake
  int          beat_count = 0;
  logic [2:0]  beat_literals [$];
  logic        beat_record [$];
  logic [39:0] beat_fields [$];
  int          beat_cycle [$];

  always @(posedge clk) begin
    if (m_seq_valid === 1'b1 && m_seq_ready) begin
      beat_literals.push_back(m_seq_lit_count);
      beat_record.push_back(m_seq_rec_valid);
      beat_fields.push_back(m_seq_rec);
      beat_cycle.push_back(cycle);
      beat_count++;
    end
  end

  bit accepted;
  int stalls = 0;

  always @(posedge clk)
    accepted <= s_axis_tvalid && s_axis_tready === 1'b1;

  initial begin
    #0.2;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #4.0;
    rst_n = 1'b1;
    #4.0;
    axil_rst_n = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    #0.1;
    for (int beat = 0; beat < BEATS; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {bytes[4 * beat + 3], bytes[4 * beat + 2], bytes[4 * beat + 1], bytes[4 * beat]};
      s_axis_tlast = beat == BEATS - 1;
      @(posedge clk);
      #0.1;
      while (!accepted) begin
        stalls++;
        @(posedge clk);
        #0.1;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (60) @(posedge clk);
    check();
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL loop: no end after %.0f ns, %0d beats out, %0d input stalls", TIME_LIMIT, beat_count, stalls);
    $error("LOOP FAIL: time-out");
    $finish;
  end

  // Record fields
  function automatic int literal_length(int beat);
    return beat_fields[beat][12:0];
  endfunction

  function automatic int match_length(int beat);
    return beat_fields[beat][25:13];
  endfunction

  function automatic int offset_code(int beat);
    return beat_fields[beat][38:26];
  endfunction

  function automatic string describe(int beat);
    if (beat >= beat_count)
      return "missing";
    if (beat_record[beat] !== 1'b1)
      return $sformatf("%0d literals, no record", beat_literals[beat]);
    return $sformatf("%0d literals, record LL %0d ML %0d code %0d", beat_literals[beat],
                     literal_length(beat), match_length(beat), offset_code(beat));
  endfunction

  // Each group up to G+5 holds literals or a record, so beat g is group g
  task automatic check();
    int failures = 0;
    int first_use = -1;
    if (stalls != 0) begin
      failures++;
      $display("FAIL loop: the input was not streaming (%0d stalls)", stalls);
    end
    for (int beat = 0; beat < GROUP; beat++)
      if (beat >= beat_count || beat_record[beat] !== 1'b0 || beat_literals[beat] !== 3'd4) begin
        failures++;
        $display("FAIL loop: group %0d should be 4 literals, is %s", beat, describe(beat));
      end
    if (beat_count > GROUP && beat_record[GROUP] === 1'b1 && beat_literals[GROUP] === 3'd0
        && literal_length(GROUP) == 4 * GROUP && match_length(GROUP) == 4 && offset_code(GROUP) == OFFSET + 3)
      $display("PASS loop: group %0d commits the new offset %0d (%s)", GROUP, OFFSET, describe(GROUP));
    else begin
      failures++;
      $display("FAIL loop: group %0d should commit offset %0d explicitly, is %s", GROUP, OFFSET, describe(GROUP));
    end
    for (int beat = GROUP + 1; beat < beat_count && beat <= GROUP + 8; beat++)
      if (beat_record[beat] === 1'b1) begin
        first_use = beat;
        break;
      end
    if (first_use < 0) begin
      failures++;
      $display("FAIL loop: no group up to %0d uses offset %0d", GROUP + 8, OFFSET);
    end else begin
      int distance;
      bit as_rep1;
      distance = beat_cycle[first_use] - beat_cycle[GROUP];
      as_rep1 = offset_code(first_use) == 1 && beat_literals[first_use] === 3'd0
                && literal_length(first_use) == 4 * (first_use - GROUP - 1);
      $display("%s loop: first use by group %0d = G+%0d (%s); group G+4 is %s",
               first_use == GROUP + 5 && as_rep1 ? "PASS" : "FAIL", first_use, first_use - GROUP,
               describe(first_use), describe(GROUP + 4));
      if (first_use != GROUP + 5 || !as_rep1)
        failures++;
      $display("FIGURE loop_commit_to_commit_cycles %0d", distance);
      if (distance > DISTANCE_LIMIT) begin
        failures++;
        $display("FAIL loop: %0d cycles from commit to commit, limit %0d", distance, DISTANCE_LIMIT);
      end else
        $display("PASS loop: %0d cycles from commit to commit, limit %0d", distance, DISTANCE_LIMIT);
    end
    if (failures == 0)
      $display("LOOP PASS");
    else
      $error("LOOP FAIL: %0d problems", failures);
  endtask

endmodule

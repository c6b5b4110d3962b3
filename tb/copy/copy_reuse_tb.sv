// Repeat window copy: field transfers and read reuse at unit level
`timescale 1ns / 1ps

module copy_reuse_tb;

  localparam int FIELD_BYTES = 35;
  localparam int LINE_BYTES = 32;
  localparam int LINES = 128;
  localparam int RESET_CYCLES = 4;
  localparam int STREAMS = 36;
  localparam int ERRORS_SHOWN = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         slot = 1'b0;
  logic [9:0]   group = '0;
  logic         write = 1'b0;
  logic [6:0]   line = '0;
  logic [255:0] data = '0;
  logic [11:0]  offset = '0;
  logic         transfer = 1'b0;
  wire  [279:0] window;
  wire  [11:0]  window_offset;
  wire  [1:0]   window_keep;
  wire  [3:0]   window_positions;

  mf_seq_copy dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .slot             (slot),
    .group            (group),
    .write            (write),
    .line             (line),
    .data             (data),
    .offset           (offset),
    .transfer         (transfer),
    .window           (window),
    .window_offset    (window_offset),
    .window_keep      (window_keep),
    .window_positions (window_positions)
  );

  always #0.5 clk = ~clk;

  // Reference window and read state of each macro (0 even, 1 odd)
  logic [7:0]  memory [LINES * LINE_BYTES];
  bit          written [LINES * LINE_BYTES];
  bit          held [2];
  logic [5:0]  held_address [2];

  // Field of the latest read slot, not yet transferred
  bit          untransferred = 1'b0;
  bit          pending_checked = 1'b0;
  logic [7:0]  pending_bytes [FIELD_BYTES];
  bit          pending_known [FIELD_BYTES];
  logic [11:0] pending_offset;
  int          pending_cycle;
  bit          transfer_next = 1'b0;

  // Directed expectation for the coming slot
  typedef enum {FREE, NONE, ONLY_EVEN, ONLY_ODD, BOTH} directed_t;
  directed_t   directed = FREE;
  string       directed_case = "";

  // Results
  int errors = 0;
  int cycles = 0;
  int enabled_seen [2];
  int enabled_expected [2];
  int read_slots = 0;
  int write_slots = 0;
  int reads_enabled [2];
  int reads_by_count [3];
  int windows_checked = 0;
  int bytes_checked = 0;
  int delayed_transfers = 0;
  int overlapped_transfers = 0;
  int directed_checks = 0;
  int scan_slots = 0;
  int wrapped_reads = 0;
  int long_fields = 0;
  int rereads_after_write = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("COPY FAIL: at %0.1f ns: %s", $realtime, message);
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int index = 0; index < 8; index++)
      word[index * 32 +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [11:0] field_start(logic [9:0] slot_group, logic [11:0] slot_offset);
    return {slot_group, 2'b00} - slot_offset;
  endfunction

  // Line that a macro delivers in a read
  function automatic logic [6:0] macro_line(int macro, logic [11:0] start);
    logic [6:0] first_line;
    first_line = start[11:5];
    return first_line[0] == macro[0] ? first_line : first_line + 7'd1;
  endfunction

  // Reuse rule for the present inputs
  task automatic expected_enables(output bit enable [2], output logic [5:0] address [2]);
    bit access;
    logic [11:0] start;

    start = field_start(group, offset);
    for (int macro = 0; macro < 2; macro++) begin
      if (write) begin
        access = slot && !scan_mode && line[0] == macro[0];
        address[macro] = line[6:1];
      end else begin
        access = slot && !scan_mode;
        address[macro] = macro_line(macro, start) >> 1;
      end
      enable[macro] = access && (write || !held[macro] || held_address[macro] != address[macro]);
    end
  endtask

  function automatic string inputs_text();
    string access;
    logic [11:0] start;

    start = field_start(group, offset);
    if (!slot)
      access = "no slot";
    else if (write)
      access = $sformatf("a write of line %0d", line);
    else
      access = $sformatf("a read of group %0d offset %0d (lines %0d and %0d)",
                         group, offset, start[11:5], start[11:5] + 7'd1);
    return $sformatf("%s%s, held words even %s odd %s", access, scan_mode ? " in scan mode" : "",
                     held[0] ? $sformatf("%0d", held_address[0]) : "none",
                     held[1] ? $sformatf("%0d", held_address[1]) : "none");
  endfunction

  // One clk cycle with the inputs set by the caller, from 0.2 ns after an
  // edge to 0.2 ns after the next. A pending field is transferred in a cycle
  // without a slot at random, and nearly always in a cycle with one, since a
  // slot replaces the field.
  task automatic step();
    bit         enable [2];
    logic [5:0] address [2];
    logic       enable_seen [2];
    bit         check_window;
    logic [7:0] check_bytes [FIELD_BYTES];
    bit         check_known [FIELD_BYTES];
    logic [11:0] check_offset;
    int         check_cycle;
    logic [11:0] start;

    if (!rst_n)
      transfer = 1'b0;
    else if (scan_mode)
      transfer = $urandom_range(1);
    else if (transfer_next)
      transfer = untransferred;
    else
      transfer = untransferred && (slot ? $urandom_range(9) != 0 : $urandom_range(2) == 0);
    transfer_next = 1'b0;

    // Enables just before the edge
    #0.5;
    expected_enables(enable, address);
    enable_seen[0] = dut.u_even.enable;
    enable_seen[1] = dut.u_odd.enable;
    for (int macro = 0; macro < 2; macro++) begin
      if (enable_seen[macro] !== enable[macro])
        fail($sformatf("%s enable %b, expected %b, with %s", macro ? "odd" : "even",
                       enable_seen[macro], enable[macro], inputs_text()));
      if (enable_seen[macro] === 1'b1)
        enabled_seen[macro]++;
      if (enable[macro])
        enabled_expected[macro]++;
    end
    if (scan_mode && (enable_seen[0] !== 1'b0 || enable_seen[1] !== 1'b0))
      fail($sformatf("enable in scan mode, even %b odd %b", enable_seen[0], enable_seen[1]));

    // Directed cases against the model and the design alike
    if (directed != FREE) begin
      bit want [2];
      want[0] = directed == ONLY_EVEN || directed == BOTH;
      want[1] = directed == ONLY_ODD || directed == BOTH;
      directed_checks++;
      if (enable[0] != want[0] || enable[1] != want[1])
        fail($sformatf("%s: the model enables even %b odd %b, the case needs %b %b",
                       directed_case, enable[0], enable[1], want[0], want[1]));
      if (enable_seen[0] !== want[0] || enable_seen[1] !== want[1])
        fail($sformatf("%s: enables even %b odd %b, expected %b %b, with %s",
                       directed_case, enable_seen[0], enable_seen[1], want[0], want[1], inputs_text()));
      directed = FREE;
    end

    if (slot && scan_mode)
      scan_slots++;
    if (slot && !scan_mode && rst_n) begin
      if (write)
        write_slots++;
      else begin
        read_slots++;
        reads_by_count[int'(enable[0]) + int'(enable[1])]++;
        for (int macro = 0; macro < 2; macro++)
          if (enable[macro])
            reads_enabled[macro]++;
      end
    end

    // Field that this edge transfers
    check_window = transfer && !scan_mode && untransferred;
    if (check_window) begin
      check_bytes = pending_bytes;
      check_known = pending_known;
      check_offset = pending_offset;
      check_cycle = pending_cycle;
      if (cycles - pending_cycle > 1)
        delayed_transfers++;
      if (slot)
        overlapped_transfers++;
    end
    if (transfer)
      untransferred = 1'b0;

    @(posedge clk);
    cycles++;

    // Model at the edge
    if (!rst_n) begin
      held[0] = 1'b0;
      held[1] = 1'b0;
      untransferred = 1'b0;
    end else if (slot && !scan_mode) begin
      for (int macro = 0; macro < 2; macro++) begin
        if (enable[macro] && write && held[macro] && held_address[macro] == address[macro])
          held[macro] = 1'b0;
        if (enable[macro] && !write) begin
          held[macro] = 1'b1;
          held_address[macro] = address[macro];
        end
      end
      if (write) begin
        for (int index = 0; index < LINE_BYTES; index++) begin
          memory[line * LINE_BYTES + index] = data[index * 8 +: 8];
          written[line * LINE_BYTES + index] = 1'b1;
        end
        untransferred = 1'b0;
      end else begin
        // Bytes past line L+1 are not read, so they are not judged
        start = field_start(group, offset);
        if (start[11:5] == 7'd127)
          wrapped_reads++;
        if (start[4:0] >= 5'd30)
          long_fields++;
        for (int index = 0; index < FIELD_BYTES; index++) begin
          logic [11:0] byte_address;
          byte_address = start + 12'(index);
          pending_bytes[index] = memory[byte_address];
          pending_known[index] = written[byte_address] && start[4:0] + index < 2 * LINE_BYTES;
        end
        pending_offset = offset;
        pending_cycle = cycles;
        untransferred = 1'b1;
      end
    end else if (slot) begin
      untransferred = 1'b0;
    end

    // Window after the edge
    #0.1;
    if (check_window) begin
      int    wrong;
      string first_wrong;

      windows_checked++;
      if (window_offset !== check_offset)
        fail($sformatf("window_offset %0d, expected %0d", window_offset, check_offset));
      wrong = 0;
      for (int index = 0; index < FIELD_BYTES; index++) begin
        if (!check_known[index])
          continue;
        bytes_checked++;
        if (window[index * 8 +: 8] !== check_bytes[index]) begin
          if (wrong == 0)
            first_wrong = $sformatf("byte %0d is %h, expected %h", index, window[index * 8 +: 8], check_bytes[index]);
          wrong++;
        end
      end
      if (wrong != 0)
        fail($sformatf("window of the read in cycle %0d: %0d bytes wrong, first %s",
                       check_cycle, wrong, first_wrong));
    end
    #0.1;
  endtask

  // Slot inputs
  task automatic idle();
    slot = 1'b0;
    write = 1'b0;
    group = 10'($urandom);
    offset = 12'($urandom);
    line = 7'($urandom);
    step();
  endtask

  task automatic read_slot(logic [9:0] slot_group, logic [11:0] slot_offset);
    slot = 1'b1;
    write = 1'b0;
    group = slot_group;
    offset = slot_offset;
    line = 7'($urandom);
    data = random_word();
    step();
  endtask

  task automatic write_slot(logic [6:0] slot_line);
    slot = 1'b1;
    write = 1'b1;
    line = slot_line;
    data = random_word();
    group = 10'($urandom);
    offset = 12'($urandom);
    step();
  endtask

  task automatic reset(int length);
    slot = 1'b0;
    rst_n = 1'b0;
    repeat (length)
      step();
    rst_n = 1'b1;
  endtask

  // Write into the held line of one macro, then read the pair again
  task automatic reread_after_write(logic [9:0] slot_group, logic [11:0] slot_offset, int macro);
    logic [6:0] written_line;

    read_slot(slot_group, slot_offset);
    written_line = macro_line(macro, field_start(slot_group, slot_offset));
    write_slot(written_line);
    directed = macro ? ONLY_ODD : ONLY_EVEN;
    directed_case = $sformatf("read after a write into held line %0d", written_line);
    read_slot(slot_group, slot_offset);
    rereads_after_write++;
  endtask

  // Groups advancing one a slot at a fixed offset, with writes and gaps
  task automatic stream(int slots, logic [9:0] first_group, logic [11:0] stream_offset);
    logic [9:0]  slot_group;
    logic [11:0] start;
    int          choice;

    slot_group = first_group;
    for (int index = 0; index < slots; index++) begin
      choice = $urandom_range(99);
      start = field_start(slot_group, stream_offset);
      if (choice < 6)
        write_slot(start[11:5] + 7'($urandom_range(1)));
      else if (choice < 10)
        write_slot(7'($urandom));
      else if (choice < 20)
        repeat ($urandom_range(1, 3))
          idle();
      else if (choice < 23)
        reread_after_write(slot_group, stream_offset, $urandom_range(1));
      read_slot(slot_group, stream_offset);
      slot_group++;
    end
  endtask

  function automatic logic [11:0] random_offset();
    case ($urandom_range(3))
      0: return 12'($urandom_range(1, 64));
      1: return 12'($urandom_range(65, 1024));
      default: return 12'($urandom_range(1, 4095));
    endcase
  endfunction

  initial begin
    logic [9:0]  test_group;
    logic [11:0] test_offset;

    @(posedge clk);
    #0.2;

    // Reset, then every line written in random order
    reset(RESET_CYCLES);
    begin
      int order [LINES];
      for (int index = 0; index < LINES; index++)
        order[index] = index;
      order.shuffle();
      foreach (order[index])
        write_slot(7'(order[index]));
    end

    // First read after the reset reads both macros
    test_group = 10'($urandom);
    test_offset = random_offset();
    directed = BOTH;
    directed_case = "first read after the reset";
    read_slot(test_group, test_offset);

    // A repeated read of the same pair
    directed = NONE;
    directed_case = "repeated read with no write";
    read_slot(test_group, test_offset);

    // A write to the other line of a macro leaves its held line valid
    begin
      logic [6:0] held_line;
      held_line = macro_line(0, field_start(test_group, test_offset));
      write_slot(held_line + 7'd2);
      directed = NONE;
      directed_case = $sformatf("read after a write into line %0d beside held line %0d",
                                held_line + 7'd2, held_line);
      read_slot(test_group, test_offset);
    end

    // A write into each held line
    reread_after_write(test_group, test_offset, 0);
    reread_after_write(test_group, test_offset, 1);

    // Streams, with one of each kind of start line
    stream(40, 10'd0, 12'd4);
    stream(40, 10'd1016, 12'd1);
    stream(30, 10'd1020, 12'd100);
    for (int index = 0; index < STREAMS; index++) begin
      stream($urandom_range(10, 60), 10'($urandom), random_offset());

      // Reset in mid-traffic, and a read in the first cycle after it
      if (index % 12 == 5) begin
        reset(index == 5 ? 1 : RESET_CYCLES);
        directed = BOTH;
        directed_case = "first read after a reset in mid-traffic";
        read_slot(10'($urandom), random_offset());
      end
    end

    // Scan mode: nothing enabled, no write lands
    test_group = 10'($urandom);
    test_offset = random_offset();
    read_slot(test_group, test_offset);
    idle();
    scan_mode = 1'b1;
    for (int index = 0; index < 80; index++) begin
      scan_en = $urandom_range(1);
      case ($urandom_range(3))
        0: idle();
        1: write_slot(field_start(test_group, test_offset) >> 5);
        2: write_slot(macro_line(0, field_start(test_group, test_offset)));
        default: read_slot(10'($urandom), 12'($urandom));
      endcase
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    reset(RESET_CYCLES);
    directed = BOTH;
    directed_case = "first read after scan mode and a reset";
    read_slot(test_group, test_offset);
    transfer_next = 1'b1;
    idle();
    stream(60, 10'($urandom), random_offset());
    idle();
    idle();

    // Coverage of the run itself
    if (windows_checked < 1000)
      fail($sformatf("only %0d windows checked", windows_checked));
    for (int count = 0; count < 3; count++)
      if (reads_by_count[count] == 0)
        fail($sformatf("no read slot with %0d macros enabled", count));
    if (wrapped_reads == 0)
      fail("no read of lines 127 and 0");
    if (long_fields == 0)
      fail("no field past line L+1");
    if (delayed_transfers == 0)
      fail("no transfer later than the cycle after the read");
    if (overlapped_transfers == 0)
      fail("no transfer in the cycle of the next slot");
    if (rereads_after_write == 0)
      fail("no read after a write into a held line");
    for (int macro = 0; macro < 2; macro++)
      if (enabled_seen[macro] != enabled_expected[macro])
        fail($sformatf("%s enabled in %0d cycles, expected %0d", macro ? "odd" : "even",
                       enabled_seen[macro], enabled_expected[macro]));

    $display("FIGURE copy cycles: %0d, read slots %0d, write slots %0d, scan mode slots %0d",
             cycles, read_slots, write_slots, scan_slots);
    $display("FIGURE copy enabled cycles: even %0d (expected %0d), odd %0d (expected %0d)",
             enabled_seen[0], enabled_expected[0], enabled_seen[1], enabled_expected[1]);
    $display("FIGURE copy read slots enabling even %0d, odd %0d; enabling none %0d, one %0d, both %0d",
             reads_enabled[0], reads_enabled[1], reads_by_count[0], reads_by_count[1], reads_by_count[2]);
    $display("FIGURE copy windows checked: %0d (%0d bytes), %0d transferred late, %0d beside a slot",
             windows_checked, bytes_checked, delayed_transfers, overlapped_transfers);
    $display("FIGURE copy directed checks: %0d, reads after a write into a held line %0d",
             directed_checks, rereads_after_write);
    if (errors == 0) begin
      $display("COPY PASS");
      $finish;
    end
    $display("COPY FAIL: %0d errors", errors);
    $display("COPY FAIL");
    $fatal(1);
  end

endmodule

// STATUS.skips_wrapped: the wrap by each increment, W1C around it and resets
`timescale 1ns / 1ps

module wrap_tb;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] SKIPS_OFFSET = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4d46_0003;
  localparam int WRAPPED = 3;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_TO_READY = 29;
  localparam int AXIL_TIMEOUT = 32;
  localparam int ERRORS_SHOWN = 12;
  localparam real TIME_LIMIT = 40000.0;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  wrap_dut u_dut (.*);

  // Clocks: clk at 1 ns, axil_clk rising with every other clk edge
  // The edge count is raised before the edge itself, so a process woken by
  // the edge sees the number of that edge.
  longint edge_count = 0;

  always #0.5 begin
    if (!clk)
      edge_count = edge_count + 1;
    clk = ~clk;
    if (clk)
      axil_clk = ~axil_clk;
  end

  initial begin
    #(TIME_LIMIT);
    $display("WRAP FAIL: no verdict after %0.0f ns", TIME_LIMIT);
    $fatal(1, "WRAP FAIL");
  end

  // Expected SKIPS and skips_wrapped, kept from rst_n as the change states it
  logic [1:0]  lost_now = 2'd0;
  bit          traffic = 1'b0;
  logic [31:0] model_skips = '0;
  bit          model_flag = 1'b0;
  longint      clear_edge = -1;
  longint      wrap_edge = -1;

  always @(negedge clk) begin
    #0.1;
    if (traffic) begin
      lost_now = 2'($urandom_range(3));
      u_dut.lose(lost_now);
    end
  end

  always @(posedge clk) begin
    logic [32:0] sum;
    if (rst_n) begin
      sum = {1'b0, model_skips} + 33'(lost_now);
      if (sum[32]) begin
        model_flag = 1'b1;
        wrap_edge = edge_count;
      end else if (edge_count == clear_edge)
        model_flag = 1'b0;
      model_skips = sum[31:0];
    end
  end

  // Port values and the expected ones, half a clk cycle before each axil_clk
  // edge, so that nothing depends on the order of events at the edge
  typedef struct {
    logic        arready;
    logic        awready;
    logic        wready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        bvalid;
    logic [31:0] skips;
    bit          flag;
  } sample_t;

  sample_t sample;

  always @(negedge clk) begin
    if (!axil_clk) begin
      sample.arready = s_axil_arready;
      sample.awready = s_axil_awready;
      sample.wready = s_axil_wready;
      sample.rvalid = s_axil_rvalid;
      sample.rdata = s_axil_rdata;
      sample.rresp = s_axil_rresp;
      sample.bvalid = s_axil_bvalid;
      sample.skips = model_skips;
      sample.flag = model_flag;
    end
  end

  // Results
  int errors = 0;
  int reads_exact = 0;
  int reads_open = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("FAIL wrap at %0.1f ns: %s", $realtime, message);
  endtask

  // Register accesses, each from just after an axil_clk edge to just after one
  typedef struct {
    logic [31:0] data;
    logic [31:0] skips;
    bit          flag;
    longint      accept_edge;
  } read_t;

  task automatic read_register(input logic [11:0] address, output read_t result);
    int waited = 0;
    #0.2;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (sample.arready !== 1'b1 && waited < AXIL_TIMEOUT);
    result.accept_edge = edge_count;
    result.skips = sample.skips;
    result.flag = sample.flag;
    #0.2;
    s_axil_arvalid = 1'b0;
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("read of %03h not accepted in %0d cycles", address, AXIL_TIMEOUT));
      result.data = 'x;
      return;
    end
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (sample.rvalid !== 1'b1 && waited < AXIL_TIMEOUT);
    result.data = sample.rdata;
    if (sample.rvalid !== 1'b1 || sample.rresp !== 2'b00)
      fail($sformatf("read of %03h answered rvalid %b rresp %b", address, sample.rvalid, sample.rresp));
  endtask

  // W1C of STATUS; returns the handshake edge
  task automatic write_status(input logic [31:0] data, output longint handshake_edge);
    int waited = 0;
    #0.2;
    s_axil_awaddr = STATUS_OFFSET;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!(sample.awready === 1'b1 && sample.wready === 1'b1) && waited < AXIL_TIMEOUT);
    handshake_edge = edge_count;
    if (data[WRAPPED])
      clear_edge = edge_count + 1;
    #0.2;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("STATUS write not accepted in %0d cycles", AXIL_TIMEOUT));
      return;
    end
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (sample.bvalid !== 1'b1 && waited < AXIL_TIMEOUT);
    if (sample.bvalid !== 1'b1)
      fail("no write response");
  endtask

  // Exact reads while rst_n is high
  task automatic check_status(string where);
    read_t result;
    read_register(STATUS_OFFSET, result);
    reads_exact++;
    if (result.data[WRAPPED] !== result.flag || result.data[31:4] !== '0)
      fail($sformatf("STATUS %s reads %08h, expected skips_wrapped %0d", where, result.data, result.flag));
  endtask

  task automatic check_skips(string where);
    read_t result;
    read_register(SKIPS_OFFSET, result);
    reads_exact++;
    if (result.data !== result.skips)
      fail($sformatf("SKIPS %s reads %08h, expected %08h", where, result.data, result.skips));
  endtask

  task automatic expect_flag(bit value, string where);
    if (model_flag !== value)
      fail($sformatf("bench model holds skips_wrapped %0d %s, the rule gives %0d", model_flag, where, value));
    check_status(where);
  endtask

  // Steps between clk edges. The bench changes inputs 0.1 ns after a falling
  // clk edge, so that the model and the design see the same value.
  task automatic set_lost(logic [1:0] value);
    @(negedge clk);
    #0.1;
    lost_now = value;
    u_dut.lose(value);
  endtask

  task automatic deposit(logic [31:0] value);
    @(negedge clk);
    #0.1;
    u_dut.deposit(value);
    model_skips = value;
  endtask

  task automatic to_axil_edge();
    @(posedge axil_clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge clk);
    to_axil_edge();
  endtask

  task automatic clear_flag();
    longint handshake;
    to_axil_edge();
    write_status(32'h0000_0008, handshake);
    idle(2);
  endtask

  task automatic set_flag();
    deposit(32'hffff_ffff);
    set_lost(2'd1);
    set_lost(2'd0);
    idle(1);
  endtask

  // Wrap by one increment of 1, 2 or 3 to SKIPS = landing, after an increment
  // of 1 to the count below it. Before each wrap by 1, SKIPS reads 0xFFFFFFFF
  // with the bit clear.
  task automatic wrap_by(int increment, int landing);
    string where;
    where = $sformatf("wrap by %0d to %0d", increment, landing);
    deposit(32'hffff_fffe - 32'(increment - 1 - landing));
    set_lost(2'd1);
    set_lost(2'd0);
    to_axil_edge();
    check_skips({"before the ", where});
    expect_flag(1'b0, {"before the ", where});
    repeat ($urandom_range(1, 4))
      @(negedge clk);
    set_lost(2'(increment));
    set_lost(2'd0);
    if (wrap_edge != edge_count)
      fail($sformatf("no wrap in the bench model at the %s", where));
    to_axil_edge();
    expect_flag(1'b1, {"after the ", where});
    check_skips({"after the ", where});
    if (model_skips !== 32'(landing))
      fail($sformatf("bench model holds SKIPS %08h after the %s", model_skips, where));
    idle(3);
    expect_flag(1'b1, {"well after the ", where});
  endtask

  // W1C with the bit set, and a wrap `offset` clk edges before the clear edge
  // (0 at it, -1 one edge after it, NO_WRAP none). The handshake comes two
  // axil_clk edges after the write starts, and the clear one clk edge later.
  // A read of STATUS starts with the write or one axil_clk cycle later, so
  // that it is accepted at the handshake edge or at the next axil_clk edge.
  localparam int NO_WRAP = 9;

  task automatic clear_near_wrap(int offset, int read_delay);
    read_t  result;
    longint start;
    longint handshake;
    longint wrap_at;
    bit     expected;
    string  where;

    where = offset == NO_WRAP ? "W1C with no wrap near"
                              : $sformatf("W1C with a wrap %0d clk edges before its clear edge", offset);
    where = $sformatf("%s, read %0d axil_clk cycles after the handshake", where, read_delay);
    set_flag();
    deposit(offset == NO_WRAP ? 32'h0123_4567 : 32'hffff_ffff);
    to_axil_edge();
    start = edge_count;
    wrap_at = start + 5 - offset;
    fork
      if (offset != NO_WRAP) begin
        wait (edge_count == wrap_at - 1);
        set_lost(2'd1);
        set_lost(2'd0);
      end
      write_status(32'h0000_0008, handshake);
      begin
        repeat (read_delay)
          to_axil_edge();
        read_register(STATUS_OFFSET, result);
      end
    join
    if (handshake != start + 4)
      fail($sformatf("%s: handshake at clk edge %0d, expected %0d", where, handshake, start + 4));
    if (result.accept_edge != handshake + 2 * read_delay)
      fail($sformatf("%s: read accepted at clk edge %0d", where, result.accept_edge));
    reads_exact++;
    if (result.data[WRAPPED] !== result.flag)
      fail($sformatf("STATUS in a %s reads %08h, expected skips_wrapped %0d", where, result.data, result.flag));
    if (result.flag !== (read_delay == 0 || offset == 0))
      fail($sformatf("bench model gives skips_wrapped %0d in a %s", result.flag, where));
    idle(4);
    expected = offset == 0 || offset == -1;
    expect_flag(expected, {"after a ", where});
    clear_flag();
  endtask

  // rst_n alone in mid-traffic, falling so that a read started with it is
  // accepted at clk edge `edge_after` after the fall. SKIPS holds bit 31
  // high, far from a wrap. The document leaves a read at edges 1 to 3 open
  // between the old value and zero, so only the pairing with SKIPS is judged
  // there: both are cleared by one reset at one edge.
  int reset_old [2][1:4];
  int reset_zero [2][1:4];

  task automatic reset_core(bit flag_before, int edge_after, bit read_skips, int phase, output bit read_old);
    read_t       result;
    longint      fall_edge;
    bit          old_flag;
    logic [31:0] old_skips;
    int          edges;
    string       where;

    if (flag_before)
      set_flag();
    else
      clear_flag();
    deposit({1'b1, 31'($urandom_range(32'h7ff0_0000))});
    traffic = 1'b1;
    to_axil_edge();
    fork
      begin
        #(4.0 - edge_after + 0.05 + 0.1 * phase);
        old_flag = model_flag;
        old_skips = model_skips;
        fall_edge = edge_count;
        rst_n = 1'b0;
        model_skips = '0;
        model_flag = 1'b0;
        #(RESET_CYCLES * 1.0);
        traffic = 1'b0;
        lost_now = 2'd0;
        u_dut.lose(2'd0);
        rst_n = 1'b1;
      end
      read_register(read_skips ? SKIPS_OFFSET : STATUS_OFFSET, result);
    join
    edges = int'(result.accept_edge - fall_edge);
    where = $sformatf("%s read at clk edge %0d after rst_n fell, skips_wrapped %0d before",
                      read_skips ? "SKIPS" : "STATUS", edges, old_flag);
    if (edges != edge_after)
      fail($sformatf("%s, expected at edge %0d", where, edge_after));
    if (read_skips) begin
      read_old = result.data !== '0;
      if (edges >= 4 && result.data !== '0)
        fail($sformatf("%s returned %08h", where, result.data));
    end else begin
      read_old = result.data[WRAPPED];
      if (result.data[31:4] !== '0 || (!old_flag || edges >= 4) && result.data[WRAPPED] !== 1'b0)
        fail($sformatf("%s returned %08h", where, result.data));
    end
    if (flag_before && edges >= 1 && edges <= 4)
      if (read_old)
        reset_old[read_skips][edges]++;
      else
        reset_zero[read_skips][edges]++;
    reads_open += edges < 4;
    idle(RELEASE_TO_READY);
  endtask

  // The first read after rst_n ends, accepted at the first axil_clk edge
  // after the release
  task automatic first_read_after_reset(bit read_skips, int phase);
    read_t result;
    longint release_edge;
    set_flag();
    deposit({1'b1, 31'($urandom_range(32'h7ff0_0000))});
    traffic = 1'b1;
    to_axil_edge();
    fork
      begin
        #(0.05 + 0.1 * phase);
        rst_n = 1'b0;
        model_skips = '0;
        model_flag = 1'b0;
        #(RESET_CYCLES * 1.0);
        traffic = 1'b0;
        lost_now = 2'd0;
        u_dut.lose(2'd0);
        release_edge = edge_count;
        rst_n = 1'b1;
      end
      begin
        to_axil_edge();
        read_register(read_skips ? SKIPS_OFFSET : STATUS_OFFSET, result);
      end
    join
    if (result.accept_edge - release_edge > 2)
      fail($sformatf("first read after rst_n accepted %0d clk edges after the release",
                     result.accept_edge - release_edge));
    reads_exact++;
    if (read_skips ? result.data !== '0 : result.data[WRAPPED] !== 1'b0 || result.data[31:4] !== '0)
      fail($sformatf("first %s read after rst_n returned %08h", read_skips ? "SKIPS" : "STATUS", result.data));
    idle(RELEASE_TO_READY);
  endtask

  // axil_rst_n alone, with lost lookups running through it. With the bit
  // clear before, SKIPS wraps during the reset.
  task automatic reset_registers(bit flag_before);
    read_t result;
    string where;
    where = $sformatf("after axil_rst_n alone, skips_wrapped %0d before", flag_before);
    if (flag_before)
      set_flag();
    else
      clear_flag();
    deposit(flag_before ? 32'h4000_0000 : 32'hffff_fffc);
    traffic = 1'b1;
    to_axil_edge();
    #(0.05 + 0.1 * $urandom_range(0, 8));
    axil_rst_n = 1'b0;
    #(RESET_CYCLES * 2.0);
    axil_rst_n = 1'b1;
    #(0.05);
    to_axil_edge();
    read_register(STATUS_OFFSET, result);
    reads_exact++;
    if (result.data[WRAPPED] !== 1'b1 || result.flag !== 1'b1)
      fail($sformatf("first STATUS read %s returned %08h", where, result.data));
    traffic = 1'b0;
    set_lost(2'd0);
    to_axil_edge();
    check_skips(where);
    clear_flag();
    expect_flag(1'b0, {"W1C ", where});
  endtask

  initial begin
    read_t result;
    bit    status_old;
    bit    skips_old;
    int    phase;
    int    offsets [4] = '{1, 0, -1, NO_WRAP};

    // Power-up, both resets
    #(RESET_CYCLES * 2.0 + 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    idle(RELEASE_TO_READY);

    to_axil_edge();
    read_register(ID_OFFSET, result);
    if (result.data !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", result.data, ID_VALUE));
    check_status("after start-up");
    check_skips("after start-up");

    // Each increment across the wrap, landing on every count it can reach
    for (int increment = 1; increment <= 3; increment++)
      for (int landing = 0; landing < increment; landing++) begin
        wrap_by(increment, landing);
        clear_flag();
        expect_flag(1'b0, "after its W1C");
        check_skips("after the W1C");
      end

    // W1C around a wrap, and the edge at which it clears
    foreach (offsets[index])
      for (int read_delay = 0; read_delay < 2; read_delay++)
        clear_near_wrap(offsets[index], read_delay);

    // rst_n alone: STATUS and SKIPS read at the same edge of one fall each
    for (int flag_before = 1; flag_before >= 0; flag_before--)
      for (int edge_after = 1; edge_after <= 4; edge_after++) begin
        phase = $urandom_range(0, 8);
        reset_core(flag_before, edge_after, 1'b0, phase, status_old);
        reset_core(flag_before, edge_after, 1'b1, phase, skips_old);
        if (flag_before && status_old != skips_old)
          fail($sformatf("at clk edge %0d after rst_n fell STATUS.skips_wrapped reads %s and SKIPS %s",
                         edge_after, status_old ? "the old value" : "zero", skips_old ? "the old count" : "zero"));
      end
    for (int phase = 0; phase < 19; phase += 3) begin
      first_read_after_reset(1'b0, phase);
      first_read_after_reset(1'b1, phase);
    end

    // axil_rst_n alone
    reset_registers(1'b1);
    reset_registers(1'b0);

    for (int read_skips = 0; read_skips < 2; read_skips++) begin
      string counts;
      counts = "";
      for (int edge_number = 1; edge_number <= 4; edge_number++)
        counts = {counts, $sformatf(" %0d/%0d", reset_old[read_skips][edge_number], reset_zero[read_skips][edge_number])};
      $display("FIGURE wrap %s reads old/zero at clk edges 1 to 4 after rst_n fell:%s",
               read_skips ? "SKIPS" : "STATUS", counts);
    end
    $display("FIGURE wrap reads: %0d exact, %0d in the open window after rst_n fell", reads_exact, reads_open);
    if (errors == 0) begin
      $display("WRAP PASS");
      $finish;
    end
    $display("WRAP FAIL: %0d errors", errors);
    $fatal(1, "WRAP FAIL");
  end

endmodule

// SKIPS counter and read path: every bit, the wrap and reads around rst_n
`timescale 1ns / 1ps

module skips_tb;

  localparam logic [11:0] SKIPS_OFFSET = 12'h018;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_TO_READY = 29;
  localparam int READ_TIMEOUT = 32;
  localparam int ERRORS_SHOWN = 12;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [1:0]  lookups_lost = 2'd0;

  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;

  // Units from lkp_lost to s_axil_rdata, wired as in culiacan_mf
  wire         stream_enable;
  wire         core_rst_n;
  wire         started;
  wire  [3:0]  bank_rst_n;
  wire         seq_rst_n;
  wire         axil_enable;
  wire         axil_core_rst_n;

  wire         droop_sticky;
  wire  [9:0]  sensor_data;
  wire  [1:0]  sensor_sel;
  wire         sensor_new;
  wire  [31:0] block_count;
  wire  [31:0] skip_count;
  wire         ctrl_sns_en;
  wire  [1:0]  ctrl_sns_sel;
  wire  [5:0]  ctrl_sns_thr;
  wire         sticky_clear;
  wire         sensor_read;

  mf_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .stream_enable   (stream_enable),
    .core_rst_n      (core_rst_n),
    .started         (started),
    .bank_rst_n      (bank_rst_n),
    .seq_rst_n       (seq_rst_n),
    .axil_enable     (axil_enable),
    .axil_core_rst_n (axil_core_rst_n)
  );

  mf_top_status u_status (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (core_rst_n),
    .started       (started),
    .droop_sync    (1'b0),
    .sample_load   (1'b0),
    .sample_data   (10'd0),
    .sample_sel    (2'd0),
    .sticky_clear  (sticky_clear),
    .sensor_read   (sensor_read),
    .last_beat_out (1'b0),
    .lookups_lost  (lookups_lost),
    .droop_sticky  (droop_sticky),
    .sensor_data   (sensor_data),
    .sensor_sel    (sensor_sel),
    .sensor_new    (sensor_new),
    .block_count   (block_count),
    .skip_count    (skip_count)
  );

  mf_axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .scan_en        (1'b0),
    .rst_n          (axil_core_rst_n),
    .port_enable    (axil_enable),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .droop_sticky   (droop_sticky),
    .droop_live     (1'b0),
    .starting       (!started),
    .sensor_data    (sensor_data),
    .sensor_sel     (sensor_sel),
    .sensor_new     (sensor_new),
    .block_count    (block_count),
    .skip_count     (skip_count),
    .ctrl_sns_en    (ctrl_sns_en),
    .ctrl_sns_sel   (ctrl_sns_sel),
    .ctrl_sns_thr   (ctrl_sns_thr),
    .sticky_clear   (sticky_clear),
    .sensor_read    (sensor_read)
  );

  // Clocks: clk at 1 ns, axil_clk rising with every other clk edge
  // The edge count is raised before the edge itself, so a process woken by
  // the edge sees the number of that edge.
  int unsigned reset_edges = 0;

  always #0.5 begin
    if (!clk && !rst_n)
      reset_edges = reset_edges + 1;
    clk = ~clk;
    if (clk)
      axil_clk = ~axil_clk;
  end

  // Lost lookups and the expected count
  bit          counting = 1'b0;
  logic [31:0] model = '0;
  int          increments [4];

  always @(negedge clk)
    lookups_lost <= counting ? 2'($urandom_range(3)) : 2'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      model <= model + 32'(lookups_lost);
      increments[lookups_lost]++;
    end
  end

  // Read data stalls
  bit stalling = 1'b0;

  always @(posedge axil_clk) begin
    #0.2;
    s_axil_rready = stalling ? ($urandom_range(3) != 0) : 1'b1;
  end

  // Results
  int errors = 0;
  int reads_exact = 0;
  int reads_old = 0;
  int reads_zero = 0;
  int reads_free = 0;
  logic [31:0] ones_read = '0;
  logic [31:0] zeros_read = '0;

  // Reads accepted while rst_n is low, by edge number and by traffic
  int reset_reads [2][1:8];

  task automatic fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("FAIL skips at %0.1f ns: %s", $realtime, message);
  endtask

  // SKIPS reads, one at a time while reading is set
  // A read accepted in the first three clk edges after rst_n falls may
  // return the count from before the reset or zero. With lookups lost
  // around the fall, the interface leaves that count open, so such reads
  // are not judged.
  typedef enum {EXACT, OLD_OR_ZERO, FREE} rule_t;

  bit          reading = 1'b0;
  bit          busy = 1'b0;
  bit          reset_traffic = 1'b0;
  logic [31:0] count_before_reset = '0;
  event        read_accepted;

  task automatic read_skips();
    rule_t       rule;
    logic [31:0] expected;
    int unsigned edge_number;
    int          waited = 0;
    string       where;

    busy = 1'b1;
    s_axil_araddr = SKIPS_OFFSET | 12'($urandom_range(3));
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < READ_TIMEOUT);
    if (s_axil_arready !== 1'b1) begin
      fail($sformatf("no s_axil_arready in %0d cycles", READ_TIMEOUT));
      #0.2;
      s_axil_arvalid = 1'b0;
      busy = 1'b0;
      return;
    end

    // Expected value at the accept edge
    edge_number = rst_n ? 0 : reset_edges;
    if (rst_n) begin
      rule = EXACT;
      expected = model;
      where = "while counting";
    end else if (edge_number >= 4) begin
      rule = EXACT;
      expected = '0;
      where = $sformatf("at clk edge %0d after rst_n fell", edge_number);
    end else begin
      rule = reset_traffic ? FREE : OLD_OR_ZERO;
      expected = count_before_reset;
      where = $sformatf("at clk edge %0d after rst_n fell", edge_number);
    end
    if (!rst_n && edge_number <= 8)
      reset_reads[reset_traffic][edge_number]++;
    -> read_accepted;

    #0.2;
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    if (s_axil_rvalid !== 1'b1)
      fail("s_axil_rvalid did not follow the accept edge");
    while (!(s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1))
      @(posedge axil_clk);

    // Judge the response
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("SKIPS read %s answered %b", where, s_axil_rresp));
    case (rule)
      EXACT: begin
        reads_exact++;
        if (s_axil_rdata !== expected)
          fail($sformatf("SKIPS read %s returned %h, expected %h (bits %h differ)",
                         where, s_axil_rdata, expected, s_axil_rdata ^ expected));
        else begin
          ones_read |= expected;
          zeros_read |= ~expected;
        end
      end
      OLD_OR_ZERO: begin
        if (s_axil_rdata === expected)
          reads_old++;
        else if (s_axil_rdata === '0)
          reads_zero++;
        else
          fail($sformatf("SKIPS read %s returned %h, expected %h from before the reset or 0",
                         where, s_axil_rdata, expected));
      end
      default:
        reads_free++;
    endcase

    // Inputs change only between edges
    #0.2;
    busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (reading);
      read_skips();
    end
  end

  // Counter deposit, between clk edges
  task automatic deposit(logic [31:0] value);
    @(negedge clk);
    u_status.skip_count = value;
    model = value;
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // rst_n alone, falling after edge `offset` of a read period, so that the
  // next read is accepted at edge 6 - offset after the fall
  task automatic reset_core(bit traffic, int offset, int cycles);
    reset_traffic = traffic;
    counting = traffic;
    deposit({1'b1, 31'($urandom)});
    run_cycles(3);
    @(read_accepted);
    repeat (offset)
      @(posedge clk);
    #($urandom_range(1, 9) * 0.1);
    count_before_reset = model;
    reset_edges = 0;
    rst_n = 1'b0;
    model = '0;
    #(cycles * 1.0);

    // No lookup is lost before the stream restarts
    rst_n = 1'b1;
    counting = 1'b0;
    lookups_lost = 2'd0;
    run_cycles(RELEASE_TO_READY);
    counting = 1'b1;
    run_cycles(30);
  endtask

  initial begin
    // Power-up, both resets
    #(RESET_CYCLES * 2.0 + 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    run_cycles(RELEASE_TO_READY);
    reading = 1'b1;
    run_cycles(20);

    // Counting from zero
    counting = 1'b1;
    stalling = 1'b1;
    run_cycles(200);

    // Carry into each bit, then through the wrap
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      deposit((32'd1 << bit_index) - 32'($urandom_range(1, bit_index < 5 ? 1 << bit_index : 40)));
      run_cycles(45);
    end
    deposit(32'hffff_ffff);
    run_cycles(20);
    deposit(32'hffff_ffff - 32'($urandom_range(200, 300)));
    run_cycles(400);
    repeat (8) begin
      deposit($urandom);
      run_cycles(30);
    end

    // axil_rst_n alone leaves the count running
    deposit(32'hffff_ffff - 32'($urandom_range(20, 40)));
    reading = 1'b0;
    wait (!busy);
    @(posedge axil_clk);
    #0.3;
    axil_rst_n = 1'b0;
    #(RESET_CYCLES * 2.0);
    axil_rst_n = 1'b1;
    reading = 1'b1;
    run_cycles(60);

    // rst_n alone with and without lost lookups, read at each edge after
    // the fall, at the minimum length and longer
    stalling = 1'b0;
    for (int traffic = 0; traffic < 2; traffic++)
      for (int offset = 0; offset < 6; offset++)
        for (int length = RESET_CYCLES; length <= RESET_CYCLES + 5; length += 5)
          reset_core(traffic, offset, length);

    // Coverage of the run itself
    reading = 1'b0;
    wait (!busy);
    for (int value = 0; value < 4; value++)
      if (increments[value] == 0)
        fail($sformatf("no increment of %0d", value));
    if (ones_read !== '1 || zeros_read !== '1)
      fail($sformatf("bits never read as 1: %h, never read as 0: %h", ~ones_read, ~zeros_read));
    for (int traffic = 0; traffic < 2; traffic++)
      for (int edge_number = 1; edge_number <= 4; edge_number++)
        if (reset_reads[traffic][edge_number] == 0)
          fail($sformatf("no read at clk edge %0d after rst_n fell, %s lost lookups",
                         edge_number, traffic ? "with" : "without"));

    $display("FIGURE skips reads: %0d exact, %0d old count, %0d zero, %0d not judged",
             reads_exact, reads_old, reads_zero, reads_free);
    for (int traffic = 0; traffic < 2; traffic++) begin
      string counts;
      counts = "";
      for (int edge_number = 1; edge_number <= 8; edge_number++)
        counts = {counts, $sformatf(" %0d", reset_reads[traffic][edge_number])};
      $display("FIGURE skips reads at clk edges 1 to 8 after rst_n fell, %s lost lookups:%s",
               traffic ? "with" : "without", counts);
    end
    if (errors == 0) begin
      $display("SKIPS PASS");
      $finish;
    end
    $display("SKIPS FAIL: %0d errors", errors);
    $fatal(1, "SKIPS FAIL");
  end

endmodule

// Four-state run of the top from unknown state: control outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int BLOCKS = 3;
  localparam int BLOCK_BEATS [BLOCKS] = '{48, 160, 96};
  localparam int CYCLE_LIMIT = 3000;
  localparam real TIME_LIMIT = 4000.0;
  localparam int AXIL_TIMEOUT = 64;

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
  logic        m_seq_ready = 1'b0;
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

  // Clocks: clk at 1 ns, axil_clk rising with every other clk edge
  always #0.5 begin
    clk = ~clk;
    if (clk)
      axil_clk = ~axil_clk;
  end

  // Control outputs. The ready outputs are gated by the asynchronously
  // asserted reset, so they are checked from the edge that asserts it.
  // scan_out is not among them: in mode func it shows the last flop of each
  // chain, a data register that a reset need not clear.
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{
    "s_axis_tready", "s_axil_awready", "s_axil_wready", "s_axil_arready",
    "m_seq_valid", "m_seq_last", "m_seq_rec_valid", "m_seq_lit_count",
    "s_axil_bvalid", "s_axil_bresp", "s_axil_rvalid", "s_axil_rresp"};
  localparam int READIES = 4;

  bit   checking_ready = 1'b0;
  bit   checking_all = 1'b0;
  int          unknown_count [OUTPUTS];
  real         first_unknown [OUTPUTS];
  bit   [11:0] unknown_bits [OUTPUTS];
  int          checked_cycles = 0;

  function automatic logic [11:0] value(int index);
    case (index)
      0:  return s_axis_tready;
      1:  return s_axil_awready;
      2:  return s_axil_wready;
      3:  return s_axil_arready;
      4:  return m_seq_valid;
      5:  return m_seq_last;
      6:  return m_seq_rec_valid;
      7:  return m_seq_lit_count;
      8:  return s_axil_bvalid;
      9:  return s_axil_bresp;
      10: return s_axil_rvalid;
      default: return s_axil_rresp;
    endcase
  endfunction

  always @(negedge clk) begin
    if (checking_all)
      checked_cycles++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((index < READIES && checking_ready) || checking_all) begin
        logic [11:0] sample;
        sample = value(index);
        if ($isunknown(sample)) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $realtime;
          unknown_count[index]++;
          for (int bit_index = 0; bit_index < 12; bit_index++)
            if ($isunknown(sample[bit_index]))
              unknown_bits[index][bit_index] = 1'b1;
        end
      end
    end
  end

  // Handshakes, taken from the values just before each edge
  bit handshake;
  bit aw_taken;
  bit ar_taken;
  bit b_taken;
  bit r_taken;

  // Stimulus: a small alphabet with repeats at offset 13 gives matches
  function automatic logic [7:0] block_byte(int block, int position, ref logic [7:0] bytes [$]);
    logic [31:0] mix;
    if ((position / 24) % 3 == 1 && position >= 13)
      return bytes[position - 13];
    mix = (block * 32'h9e3779b1) ^ (position * 32'h85ebca6b);
    mix ^= mix >> 15;
    mix *= 32'hc2b2ae35;
    mix ^= mix >> 13;
    return 8'h61 + mix[2:0];
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  int beats_out = 0;
  int blocks_out = 0;

  always @(posedge clk) begin
    if (checking_all && m_seq_valid === 1'b1 && m_seq_ready === 1'b1) begin
      beats_out++;
      if (m_seq_last === 1'b1)
        blocks_out++;
    end
  end

  task automatic send_blocks();
    for (int block = 0; block < BLOCKS; block++) begin
      logic [7:0] bytes [$];
      for (int position = 0; position < 4 * BLOCK_BEATS[block]; position++)
        bytes.push_back(block_byte(block, position, bytes));
      for (int beat = 0; beat < BLOCK_BEATS[block]; beat++) begin
        while (!chance(80)) begin
          s_axis_tvalid = 1'b0;
          @(posedge clk);
          #0.1;
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {bytes[4 * beat + 3], bytes[4 * beat + 2], bytes[4 * beat + 1], bytes[4 * beat]};
        s_axis_tlast = beat == BLOCK_BEATS[block] - 1;
        do begin
          @(posedge clk);
          #0.1;
        end while (!handshake);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    end
  endtask

  always @(posedge clk)
    handshake <= s_axis_tvalid && s_axis_tready === 1'b1;

  task automatic drive_sink();
    forever begin
      @(posedge clk);
      #0.1;
      m_seq_ready = chance(75);
    end
  endtask

  // AXI4-Lite accesses, one at a time
  int axil_failures = 0;

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      #0.1;
      waited++;
    end while (!aw_taken && waited < AXIL_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      #0.1;
      waited++;
    end while (!b_taken && waited < AXIL_TIMEOUT);
    s_axil_bready = 1'b0;
    if (waited >= AXIL_TIMEOUT)
      axil_failures++;
  endtask

  task automatic axil_read(logic [11:0] address);
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      #0.1;
      waited++;
    end while (!ar_taken && waited < AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      #0.1;
      waited++;
    end while (!r_taken && waited < AXIL_TIMEOUT);
    s_axil_rready = 1'b0;
    if (waited >= AXIL_TIMEOUT)
      axil_failures++;
  endtask

  always @(posedge axil_clk) begin
    aw_taken <= s_axil_awvalid && s_axil_awready === 1'b1;
    ar_taken <= s_axil_arvalid && s_axil_arready === 1'b1;
    b_taken <= s_axil_bready && s_axil_bvalid === 1'b1;
    r_taken <= s_axil_rready && s_axil_rvalid === 1'b1;
  end

  task automatic register_traffic();
    axil_read(12'h000);
    axil_write(12'h014, 32'h5a5a_0f0f);
    axil_read(12'h014);
    axil_write(12'h004, 32'h0000_0803);
    axil_read(12'h008);
    axil_read(12'h100);
    axil_write(12'h100, 32'h1);
    repeat (40) @(posedge axil_clk);
    axil_read(12'h00c);
    axil_read(12'h010);
    axil_write(12'h008, 32'h1);
    axil_read(12'h008);
  endtask

  // Both resets at their minimum lengths: 4 clk cycles and 4 axil_clk cycles
  initial begin
    int cycles;
    cycles = 0;
    #0.2;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #0.1;
    checking_ready = 1'b1;
    #3.9;
    rst_n = 1'b1;
    #4.0;
    axil_rst_n = 1'b1;
    checking_all = 1'b1;
    fork
      drive_sink();
      register_traffic();
      send_blocks();
    join_none
    while (blocks_out < BLOCKS && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);
    finish_run();
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL xcheck: no end after %.0f ns", TIME_LIMIT);
    $error("XCHECK FAIL: time-out");
    $finish;
  end

  task automatic finish_run();
    int failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0)
        $display("PASS xcheck %s: known in every cycle checked", NAMES[index]);
      else begin
        failures++;
        $display("FAIL xcheck %s: unknown in %0d cycles, first at %.1f ns, bits %b", NAMES[index],
                 unknown_count[index], first_unknown[index], unknown_bits[index]);
      end
    end
    if (blocks_out != BLOCKS || axil_failures != 0) begin
      failures++;
      $display("FAIL xcheck traffic: %0d of %0d blocks out, %0d register accesses without an answer",
               blocks_out, BLOCKS, axil_failures);
    end else
      $display("PASS xcheck traffic: %0d blocks, %0d beats out, register accesses answered",
               blocks_out, beats_out);
    $display("FIGURE xcheck_cycles %0d", checked_cycles);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d problems", failures);
    $finish;
  endtask

endmodule

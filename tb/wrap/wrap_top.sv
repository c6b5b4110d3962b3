// The top's netlist, with SKIPS and the lost lookups reached by their
// instance names
`timescale 1ns / 1ps

module wrap_dut (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  wire        s_axis_tready;
  wire        m_seq_valid;
  wire [31:0] m_seq_lit_data;
  wire  [2:0] m_seq_lit_count;
  wire        m_seq_rec_valid;
  wire [39:0] m_seq_rec;
  wire        m_seq_last;
  wire [11:0] scan_out;

  culiacan_mf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out),
    .s_axis_tdata    (32'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (1'b0),
    .m_seq_valid     (m_seq_valid),
    .m_seq_ready     (1'b1),
    .m_seq_lit_data  (m_seq_lit_data),
    .m_seq_lit_count (m_seq_lit_count),
    .m_seq_rec_valid (m_seq_rec_valid),
    .m_seq_rec       (m_seq_rec),
    .m_seq_last      (m_seq_last),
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

  // Lost lookups on the crossbar's output flops, which drive QN
  logic [1:0] lost = 2'd0;

  initial begin
    force dut.\u_crossbar.lkp_lost[0]$_SDFF_PP0_ .QN = !lost[0];
    force dut.\u_crossbar.lkp_lost[1]$_SDFF_PP0_ .QN = !lost[1];
  end

  task automatic lose(logic [1:0] value);
    lost = value;
  endtask

  // SKIPS deposit: every counter flop takes its bit from a forced D pin on a
  // pulse of its gated clock, between two clk edges
  logic [31:0] deposit_value = '0;

`define SKIP_FLOPS \
  `SKIP_FLOP(\u_status.skip_count[0]$_SDFF_PP0_ , 0) \
  `SKIP_FLOP(\u_status.skip_count[1]$_SDFF_PP0_ , 1) \
  `SKIP_FLOP(\u_status.skip_count[2]$_SDFF_PP0_ , 2) \
  `SKIP_FLOP(\u_status.skip_count[3]$_SDFF_PP0_ , 3) \
  `SKIP_FLOP(\u_status.skip_count[4]$_SDFF_PP0_ , 4) \
  `SKIP_FLOP(\u_status.skip_count[5]$_SDFF_PP0_ , 5) \
  `SKIP_FLOP(\u_status.skip_count[6]$_SDFF_PP0_ , 6) \
  `SKIP_FLOP(\u_status.skip_count[7]$_SDFF_PP0_ , 7) \
  `SKIP_FLOP(\u_status.skip_count[8]$_SDFF_PP0_ , 8) \
  `SKIP_FLOP(\u_status.skip_count[9]$_SDFF_PP0_ , 9) \
  `SKIP_FLOP(\u_status.skip_count[10]$_SDFF_PP0_ , 10) \
  `SKIP_FLOP(\u_status.skip_count[11]$_SDFF_PP0_ , 11) \
  `SKIP_FLOP(\u_status.skip_count[12]$_SDFF_PP0_ , 12) \
  `SKIP_FLOP(\u_status.skip_count[13]$_SDFF_PP0_ , 13) \
  `SKIP_FLOP(\u_status.skip_count[14]$_SDFF_PP0_ , 14) \
  `SKIP_FLOP(\u_status.skip_count[15]$_SDFF_PP0_ , 15) \
  `SKIP_FLOP(\u_status.skip_count[16]$_SDFF_PP0_ , 16) \
  `SKIP_FLOP(\u_status.skip_count[17]$_SDFF_PP0_ , 17) \
  `SKIP_FLOP(\u_status.skip_count[18]$_SDFF_PP0_ , 18) \
  `SKIP_FLOP(\u_status.skip_count[19]$_SDFF_PP0_ , 19) \
  `SKIP_FLOP(\u_status.skip_count[20]$_SDFF_PP0_ , 20) \
  `SKIP_FLOP(\u_status.skip_count[21]$_SDFF_PP0_ , 21) \
  `SKIP_FLOP(\u_status.skip_count[22]$_SDFF_PP0_ , 22) \
  `SKIP_FLOP(\u_status.skip_count[23]$_SDFF_PP0_ , 23) \
  `SKIP_FLOP(\u_status.skip_count[24]$_SDFF_PP0_ , 24) \
  `SKIP_FLOP(\u_status.skip_count[25]$_SDFF_PP0_ , 25) \
  `SKIP_FLOP(\u_status.skip_count[26]$_SDFF_PP0_ , 26) \
  `SKIP_FLOP(\u_status.skip_count[27]$_SDFF_PP0_ , 27) \
  `SKIP_FLOP(\u_status.skip_count[28]$_SDFF_PP0_ , 28) \
  `SKIP_FLOP(\u_status.skip_count[29]$_SDFF_PP0_ , 29) \
  `SKIP_FLOP(\u_status.skip_count[30]$_SDFF_PP0_ , 30) \
  `SKIP_FLOP(\u_status.skip_count[31]$_SDFF_PP0_ , 31)

  task automatic deposit(logic [31:0] value);
    deposit_value = value;
`define SKIP_FLOP(name, index) force dut.name .D = deposit_value[index];
    `SKIP_FLOPS
`undef SKIP_FLOP
    force dut.\u_status.u_skip_gate.u_icg .GCLK = 1'b0;
    #0.05;
    force dut.\u_status.u_skip_gate.u_icg .GCLK = 1'b1;
    #0.05;
    force dut.\u_status.u_skip_gate.u_icg .GCLK = 1'b0;
    #0.05;
    release dut.\u_status.u_skip_gate.u_icg .GCLK;
`define SKIP_FLOP(name, index) release dut.name .D;
    `SKIP_FLOPS
`undef SKIP_FLOP
  endtask

endmodule

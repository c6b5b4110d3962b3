// Units from lkp_lost to the register port, wired as in culiacan_mf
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

  logic [1:0] lookups_lost = 2'd0;

  wire        stream_enable;
  wire        core_rst_n;
  wire        started;
  wire  [3:0] bank_rst_n;
  wire        seq_rst_n;
  wire        axil_enable;
  wire        axil_core_rst_n;

  wire        droop_sticky;
  wire  [9:0] sensor_data;
  wire  [1:0] sensor_sel;
  wire        sensor_new;
  wire [31:0] block_count;
  wire [31:0] skip_count;
  wire        skips_wrapped;
  wire        ctrl_sns_en;
  wire  [1:0] ctrl_sns_sel;
  wire  [5:0] ctrl_sns_thr;
  wire        sticky_clear;
  wire        wrap_clear;
  wire        sensor_read;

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
    .wrap_clear    (wrap_clear),
    .sensor_read   (sensor_read),
    .last_beat_out (1'b0),
    .lookups_lost  (lookups_lost),
    .droop_sticky  (droop_sticky),
    .sensor_data   (sensor_data),
    .sensor_sel    (sensor_sel),
    .sensor_new    (sensor_new),
    .block_count   (block_count),
    .skip_count    (skip_count),
    .skips_wrapped (skips_wrapped)
  );

  mf_axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .scan_en        (1'b0),
    .rst_n          (axil_core_rst_n),
    .port_enable    (axil_enable),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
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
    .skips_wrapped  (skips_wrapped),
    .ctrl_sns_en    (ctrl_sns_en),
    .ctrl_sns_sel   (ctrl_sns_sel),
    .ctrl_sns_thr   (ctrl_sns_thr),
    .sticky_clear   (sticky_clear),
    .wrap_clear     (wrap_clear),
    .sensor_read    (sensor_read)
  );

  // Called between clk edges
  task automatic lose(logic [1:0] value);
    lookups_lost = value;
  endtask

  task automatic deposit(logic [31:0] value);
    u_status.skip_count = value;
  endtask

endmodule

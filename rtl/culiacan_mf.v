// Culiacan-MF match finder, top level. The top takes the input stream,
// hashes four positions a slot and sends each lookup through the crossbar to
// one of the four banks, broadcasts the window lines and the lookahead to the
// banks and the sequence partition, and holds the credit counter, the
// register block and the sensor interface.
module culiacan_mf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  // Chains 10 and 11 are the top's own and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0] scan_out,

  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire        s_axis_tlast,

  output wire        m_seq_valid,
  input  wire        m_seq_ready,
  output wire [31:0] m_seq_lit_data,
  output wire [2:0]  m_seq_lit_count,
  output wire        m_seq_rec_valid,
  output wire [39:0] m_seq_rec,
  output wire        m_seq_last,

  input  wire        axil_clk,
  input  wire        axil_rst_n,
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready
);

  // Resets
  wire       stream_enable;
  wire       core_rst_n;
  wire       started;
  wire [3:0] bank_rst_n;
  wire       seq_rst_n;
  wire       axil_enable;
  wire       axil_core_rst_n;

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

  // Input stream and credits
  wire        stream_ready;
  wire        accept;
  wire        hold;
  wire        droop_sync;
  wire [1:0]  cr_count;

  assign s_axis_tready = stream_ready & stream_enable;

  // The east port's valid is gated as the west port's ready is, so no beat
  // leaves from the fall of rst_n on, before the synchronous reset reaches
  // the sequencer's output register
  wire seq_valid;

  assign m_seq_valid = seq_valid & stream_enable;

  mf_credit u_credit (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .started    (started),
    .droop_sync (droop_sync),
    .accept     (accept),
    .hold       (hold),
    .cr_count   (cr_count),
    .ready      (stream_ready)
  );

  wire         issue_valid;
  wire [9:0]   issue_group;
  wire         issue_start;
  wire         issue_block;
  wire         issue_full;
  wire [55:0]  issue_bytes;
  wire         ww_slot;
  wire [9:0]   ww_group;
  wire         ww_en;
  wire [6:0]   ww_line;
  wire [255:0] ww_data;
  wire         la_valid;
  wire [9:0]   la_group;
  wire [5:0]   la_count;
  wire [279:0] la_data;

  mf_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .accept        (accept),
    .hold          (hold),
    .issue_valid   (issue_valid),
    .issue_group   (issue_group),
    .issue_start   (issue_start),
    .issue_block   (issue_block),
    .issue_full    (issue_full),
    .issue_bytes   (issue_bytes),
    .ww_slot       (ww_slot),
    .ww_group      (ww_group),
    .ww_en         (ww_en),
    .ww_line       (ww_line),
    .ww_data       (ww_data),
    .la_valid      (la_valid),
    .la_group      (la_group),
    .la_count      (la_count),
    .la_data       (la_data)
  );

  // Hash and crossbar
  wire        key_valid;
  wire [9:0]  key_group;
  wire        key_start;
  wire        key_block;
  wire        key_full;
  wire [7:0]  key_bank;
  wire [35:0] key_bucket;
  wire [15:0] key_tag;

  mf_hash u_hash (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_group (issue_group),
    .issue_start (issue_start),
    .issue_block (issue_block),
    .issue_full  (issue_full),
    .issue_bytes (issue_bytes),
    .key_valid   (key_valid),
    .key_group   (key_group),
    .key_start   (key_start),
    .key_block   (key_block),
    .key_full    (key_full),
    .key_bank    (key_bank),
    .key_bucket  (key_bucket),
    .key_tag     (key_tag)
  );

  wire        lkp_slot;
  wire        lkp_start;
  wire        lkp_block;
  wire [9:0]  lkp_group;
  wire [3:0]  lkp_valid;
  wire [7:0]  lkp_lane;
  wire [35:0] lkp_bucket;
  wire [15:0] lkp_tag;
  wire [1:0]  lkp_lost;

  mf_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .key_valid  (key_valid),
    .key_group  (key_group),
    .key_start  (key_start),
    .key_block  (key_block),
    .key_full   (key_full),
    .key_bank   (key_bank),
    .key_bucket (key_bucket),
    .key_tag    (key_tag),
    .lkp_slot   (lkp_slot),
    .lkp_start  (lkp_start),
    .lkp_block  (lkp_block),
    .lkp_group  (lkp_group),
    .lkp_valid  (lkp_valid),
    .lkp_lane   (lkp_lane),
    .lkp_bucket (lkp_bucket),
    .lkp_tag    (lkp_tag),
    .lkp_lost   (lkp_lost)
  );

  // Banks
  wire [3:0]  res_valid;
  wire [7:0]  res_slot;
  wire [23:0] res_len;
  wire [47:0] res_offset;

  mf_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .lkp_slot   (lkp_slot),
    .lkp_start  (lkp_start),
    .lkp_block  (lkp_block),
    .lkp_valid  (lkp_valid[0]),
    .lkp_pos    ({lkp_group, lkp_lane[1:0]}),
    .lkp_bucket (lkp_bucket[8:0]),
    .lkp_tag    (lkp_tag[3:0]),
    .ww_slot    (ww_slot),
    .ww_group   (ww_group[2:0]),
    .ww_en      (ww_en),
    .ww_line    (ww_line),
    .ww_data    (ww_data),
    .la_valid   (la_valid),
    .la_group   (la_group[0]),
    .la_count   (la_count),
    .la_data    (la_data),
    .res_valid  (res_valid[0]),
    .res_slot   (res_slot[1:0]),
    .res_len    (res_len[5:0]),
    .res_offset (res_offset[11:0])
  );
  mf_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .lkp_slot   (lkp_slot),
    .lkp_start  (lkp_start),
    .lkp_block  (lkp_block),
    .lkp_valid  (lkp_valid[1]),
    .lkp_pos    ({lkp_group, lkp_lane[3:2]}),
    .lkp_bucket (lkp_bucket[17:9]),
    .lkp_tag    (lkp_tag[7:4]),
    .ww_slot    (ww_slot),
    .ww_group   (ww_group[2:0]),
    .ww_en      (ww_en),
    .ww_line    (ww_line),
    .ww_data    (ww_data),
    .la_valid   (la_valid),
    .la_group   (la_group[0]),
    .la_count   (la_count),
    .la_data    (la_data),
    .res_valid  (res_valid[1]),
    .res_slot   (res_slot[3:2]),
    .res_len    (res_len[11:6]),
    .res_offset (res_offset[23:12])
  );
  mf_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .lkp_slot   (lkp_slot),
    .lkp_start  (lkp_start),
    .lkp_block  (lkp_block),
    .lkp_valid  (lkp_valid[2]),
    .lkp_pos    ({lkp_group, lkp_lane[5:4]}),
    .lkp_bucket (lkp_bucket[26:18]),
    .lkp_tag    (lkp_tag[11:8]),
    .ww_slot    (ww_slot),
    .ww_group   (ww_group[2:0]),
    .ww_en      (ww_en),
    .ww_line    (ww_line),
    .ww_data    (ww_data),
    .la_valid   (la_valid),
    .la_group   (la_group[0]),
    .la_count   (la_count),
    .la_data    (la_data),
    .res_valid  (res_valid[2]),
    .res_slot   (res_slot[5:4]),
    .res_len    (res_len[17:12]),
    .res_offset (res_offset[35:24])
  );
  mf_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .lkp_slot   (lkp_slot),
    .lkp_start  (lkp_start),
    .lkp_block  (lkp_block),
    .lkp_valid  (lkp_valid[3]),
    .lkp_pos    ({lkp_group, lkp_lane[7:6]}),
    .lkp_bucket (lkp_bucket[35:27]),
    .lkp_tag    (lkp_tag[15:12]),
    .ww_slot    (ww_slot),
    .ww_group   (ww_group[2:0]),
    .ww_en      (ww_en),
    .ww_line    (ww_line),
    .ww_data    (ww_data),
    .la_valid   (la_valid),
    .la_group   (la_group[0]),
    .la_count   (la_count),
    .la_data    (la_data),
    .res_valid  (res_valid[3]),
    .res_slot   (res_slot[7:6]),
    .res_len    (res_len[23:18]),
    .res_offset (res_offset[47:36])
  );

  // Sequence partition
  // Record bits 25:19 (match length above 32) and 39 (reserved) are zero.
  // They are tied here, since the partition's timing view has no arc to a
  // constant output and the top's ports would stay unconstrained.
  wire [39:0] seq_rec;

  assign m_seq_rec = {1'b0, seq_rec[38:26], 7'd0, seq_rec[18:0]};

  mf_seq u_seq (
    .clk             (clk),
    .rst_n           (seq_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[10:8]),
    .scan_out        (scan_out[10:8]),
    .ww_slot         (ww_slot),
    .ww_group        (ww_group),
    .ww_en           (ww_en),
    .ww_line         (ww_line),
    .ww_data         (ww_data),
    .la_valid        (la_valid),
    .la_group        (la_group[2:0]),
    .la_count        (la_count),
    .la_data         (la_data),
    .res0_valid      (res_valid[0]),
    .res0_slot       (res_slot[1:0]),
    .res0_len        (res_len[5:0]),
    .res0_offset     (res_offset[11:0]),
    .res1_valid      (res_valid[1]),
    .res1_slot       (res_slot[3:2]),
    .res1_len        (res_len[11:6]),
    .res1_offset     (res_offset[23:12]),
    .res2_valid      (res_valid[2]),
    .res2_slot       (res_slot[5:4]),
    .res2_len        (res_len[17:12]),
    .res2_offset     (res_offset[35:24]),
    .res3_valid      (res_valid[3]),
    .res3_slot       (res_slot[7:6]),
    .res3_len        (res_len[23:18]),
    .res3_offset     (res_offset[47:36]),
    .cr_count        (cr_count),
    .m_seq_valid     (seq_valid),
    .m_seq_ready     (m_seq_ready),
    .m_seq_lit_data  (m_seq_lit_data),
    .m_seq_lit_count (m_seq_lit_count),
    .m_seq_rec_valid (m_seq_rec_valid),
    .m_seq_rec       (seq_rec),
    .m_seq_last      (m_seq_last)
  );

  // Scan chains
  // Chains 0 to 10 run through the partitions, and layout stitches a segment
  // of the top's own clk flops ahead of each. Chain 11 holds the axil_clk
  // flops alone.
  assign scan_out[11] = 1'b0;

  // Sensor
  wire       ctrl_sns_en;
  wire [1:0] ctrl_sns_sel;
  wire [5:0] ctrl_sns_thr;
  wire       sns_clk;
  wire       sns_en;
  wire [1:0] sns_sel;
  wire [5:0] sns_thr;
  wire [9:0] sns_data;
  wire       sns_valid;
  wire       sns_droop;
  wire       sample_load;
  wire [9:0] sample_data;
  wire [1:0] sample_sel;

  mf_sensor_if u_sensor_if (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .started      (started),
    .scan_mode    (scan_mode),
    .ctrl_sns_en  (ctrl_sns_en),
    .ctrl_sns_sel (ctrl_sns_sel),
    .ctrl_sns_thr (ctrl_sns_thr),
    .sns_clk      (sns_clk),
    .sns_en       (sns_en),
    .sns_sel      (sns_sel),
    .sns_thr      (sns_thr),
    .sns_data     (sns_data),
    .sns_valid    (sns_valid),
    .sns_droop    (sns_droop),
    .sample_load  (sample_load),
    .sample_data  (sample_data),
    .sample_sel   (sample_sel),
    .droop_sync   (droop_sync)
  );

  mf_sensor u_sensor (
    .sns_clk   (sns_clk),
    .sns_en    (sns_en),
    .sns_sel   (sns_sel),
    .sns_thr   (sns_thr),
    .sns_data  (sns_data),
    .sns_valid (sns_valid),
    .sns_droop (sns_droop)
  );

  // Registers
  wire        sticky_clear;
  wire        wrap_clear;
  wire        sensor_read;
  wire        droop_sticky;
  wire [9:0]  sensor_data;
  wire [1:0]  sensor_sel;
  wire        sensor_new;
  wire [31:0] block_count;
  wire [31:0] skip_count;
  wire        skips_wrapped;

  // Last-beat handshake, registered beside the east port so that
  // m_seq_ready does not have to cross the die to the block counter
  reg last_beat_out;

  always @(posedge clk) begin
    if (!core_rst_n)
      last_beat_out <= 1'b0;
    else
      last_beat_out <= m_seq_valid & m_seq_ready & m_seq_last;
  end

  mf_top_status u_status (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .started      (started),
    .droop_sync   (droop_sync),
    .sample_load  (sample_load),
    .sample_data  (sample_data),
    .sample_sel   (sample_sel),
    .sticky_clear (sticky_clear),
    .wrap_clear   (wrap_clear),
    .sensor_read  (sensor_read),
    .last_beat_out (last_beat_out),
    .lookups_lost (lkp_lost),
    .droop_sticky (droop_sticky),
    .sensor_data  (sensor_data),
    .sensor_sel   (sensor_sel),
    .sensor_new   (sensor_new),
    .block_count  (block_count),
    .skip_count   (skip_count),
    .skips_wrapped (skips_wrapped)
  );

  mf_axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .scan_en        (scan_en),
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
    .droop_live     (droop_sync),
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

endmodule

// Sequence partition. Window slots read three repeat window copies at the
// offsets that the group five slots earlier left, and the repeat testers
// compare them with the lookahead. Each position then takes the longest of
// the bank results and the repeat offsets, the greedy parser commits at most
// one sequence per group, and the beats leave through a 24-beat buffer with
// credits returned to the top.
module mf_seq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [2:0]   scan_in,
  output wire [2:0]   scan_out,

  input  wire         ww_slot,
  input  wire [9:0]   ww_group,
  input  wire         ww_en,
  input  wire [6:0]   ww_line,
  input  wire [255:0] ww_data,

  input  wire         la_valid,
  input  wire [2:0]   la_group,
  input  wire [5:0]   la_count,
  input  wire [279:0] la_data,

  input  wire         res0_valid,
  input  wire [1:0]   res0_slot,
  input  wire [5:0]   res0_len,
  input  wire [11:0]  res0_offset,
  input  wire         res1_valid,
  input  wire [1:0]   res1_slot,
  input  wire [5:0]   res1_len,
  input  wire [11:0]  res1_offset,
  input  wire         res2_valid,
  input  wire [1:0]   res2_slot,
  input  wire [5:0]   res2_len,
  input  wire [11:0]  res2_offset,
  input  wire         res3_valid,
  input  wire [1:0]   res3_slot,
  input  wire [5:0]   res3_len,
  input  wire [11:0]  res3_offset,

  output wire [1:0]   cr_count,

  output wire         m_seq_valid,
  input  wire         m_seq_ready,
  output wire [31:0]  m_seq_lit_data,
  output wire [2:0]   m_seq_lit_count,
  output wire         m_seq_rec_valid,
  output wire [39:0]  m_seq_rec,
  output wire         m_seq_last
);

  // Scan chains are stitched after synthesis
  assign scan_out = 3'b000;

  // Window slot edge registers. The wide ones load only with a slot, and
  // the line data only with a line write.
  reg         slot;
  reg [9:0]   slot_group;
  reg         slot_write;
  reg [6:0]   slot_line;
  reg [255:0] slot_data;
  wire        slot_clk;
  wire        line_clk;

  always @(posedge clk) begin
    if (!rst_n)
      slot <= 1'b0;
    else
      slot <= ww_slot;
  end

  mf_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (ww_slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot_group <= ww_group;
    slot_write <= ww_en;
    slot_line <= ww_line;
  end

  mf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (ww_slot && ww_en),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    slot_data <= ww_data;
  end

  // Lookahead edge registers (E1)
  reg         compare;
  reg [2:0]   compare_index;
  reg [5:0]   compare_count;
  reg [279:0] lookahead;
  wire        lookahead_clk;

  always @(posedge clk) begin
    if (!rst_n)
      compare <= 1'b0;
    else
      compare <= la_valid;
  end

  mf_clock_gate u_lookahead_gate (
    .clk         (clk),
    .enable      (la_valid),
    .test_enable (scan_en),
    .gated_clk   (lookahead_clk)
  );

  always @(posedge lookahead_clk) begin
    compare_index <= la_group;
    compare_count <= la_count;
    lookahead <= la_data;
  end

  // Bank result edge registers (E3)
  reg [3:0]  hash_valid;
  reg [7:0]  hash_slot;
  reg [23:0] hash_length;
  reg [47:0] hash_offset;

  always @(posedge clk) begin
    if (!rst_n)
      hash_valid <= 4'd0;
    else
      hash_valid <= {res3_valid, res2_valid, res1_valid, res0_valid};
  end

  always @(posedge clk) begin
    hash_slot <= {res3_slot, res2_slot, res1_slot, res0_slot};
    hash_length <= {res3_len, res2_len, res1_len, res0_len};
    hash_offset <= {res3_offset, res2_offset, res1_offset, res0_offset};
  end

  // Group state carried to E3
  reg        e2_valid;
  reg        e3_valid;
  reg        e2_last;
  reg        e3_last;
  reg [2:0]  e2_index;
  reg [2:0]  e3_index;
  reg [5:0]  e2_count;
  reg [5:0]  e3_count;
  reg [31:0] e2_bytes;
  reg [31:0] e3_bytes;

  always @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e2_valid <= compare;
      e3_valid <= e2_valid;
    end
  end

  always @(posedge clk) begin
    e2_last <= compare_count == 6'd4;
    e3_last <= e2_last;
    e2_index <= compare_index;
    e3_index <= e2_index;
    e2_count <= compare_count;
    e3_count <= e2_count;
    e2_bytes <= lookahead[31:0];
    e3_bytes <= e2_bytes;
  end

  // History ring
  wire [35:0] commit_history;
  wire [35:0] slot_history;

  mf_seq_ring u_ring (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (e3_valid),
    .write_index   (e3_index),
    .write_history (commit_history),
    .read_group    (slot_group),
    .read_history  (slot_history)
  );

  // Repeat window copies
  wire [839:0] window;
  wire [35:0]  window_offsets;
  wire [5:0]   window_keep;
  wire [11:0]  window_positions;

  mf_seq_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .slot             (slot),
    .group            (slot_group),
    .write            (slot_write),
    .line             (slot_line),
    .data             (slot_data),
    .offsets          (slot_history),
    .compare          (compare),
    .window           (window),
    .window_offsets   (window_offsets),
    .window_keep      (window_keep),
    .window_positions (window_positions)
  );

  // Repeat testers
  wire [71:0] rep_lengths;
  wire [35:0] tested_offsets;

  genvar tester;
  generate
    for (tester = 0; tester < 3; tester = tester + 1) begin : g_tester
      mf_seq_tester u_tester (
        .clk           (clk),
        .lookahead     (lookahead),
        .count         (compare_count),
        .window        (window[280*tester +: 280]),
        .offset        (window_offsets[12*tester +: 12]),
        .keep          (window_keep[2*tester +: 2]),
        .positions     (window_positions[4*tester +: 4]),
        .lengths       (rep_lengths[24*tester +: 24]),
        .tested_offset (tested_offsets[12*tester +: 12])
      );
    end
  endgenerate

  // Best repeat offset per position (E3)
  wire [23:0] best_lengths;
  wire [47:0] best_offsets;
  wire [47:0] best_less;

  mf_seq_best u_best (
    .clk          (clk),
    .lengths      (rep_lengths),
    .offsets      (tested_offsets),
    .best_lengths (best_lengths),
    .best_offsets (best_offsets),
    .best_less    (best_less)
  );

  // Select, parse and commit (E4)
  wire        credit;
  wire        beat_valid;
  wire        beat_record;
  wire [1:0]  beat_literal_start;
  wire [2:0]  beat_literal_count;
  wire [31:0] beat_bytes;
  wire [5:0]  beat_length;
  wire [11:0] beat_offset;
  wire [1:0]  beat_code;
  wire [11:0] beat_literal_length;
  wire [4:0]  beat_covered;
  wire [5:0]  beat_count;
  wire        beat_last;

  mf_seq_parse u_parse (
    .clk                 (clk),
    .rst_n               (rst_n),
    .valid               (e3_valid),
    .last                (e3_last),
    .count               (e3_count),
    .bytes               (e3_bytes),
    .rep_lengths         (best_lengths),
    .rep_offsets         (best_offsets),
    .rep_less            (best_less),
    .hash_valid          (hash_valid),
    .hash_slot           (hash_slot),
    .hash_length         (hash_length),
    .hash_offset         (hash_offset),
    .history             (commit_history),
    .credit              (credit),
    .beat_valid          (beat_valid),
    .beat_record         (beat_record),
    .beat_literal_start  (beat_literal_start),
    .beat_literal_count  (beat_literal_count),
    .beat_bytes          (beat_bytes),
    .beat_length         (beat_length),
    .beat_offset         (beat_offset),
    .beat_code           (beat_code),
    .beat_literal_length (beat_literal_length),
    .beat_covered        (beat_covered),
    .beat_count          (beat_count),
    .beat_last           (beat_last)
  );

  // Record encoder and output buffer (E5)
  wire [68:0] beat;

  mf_seq_encode u_encode (
    .record         (beat_record),
    .literal_start  (beat_literal_start),
    .literal_count  (beat_literal_count),
    .bytes          (beat_bytes),
    .length         (beat_length),
    .offset         (beat_offset),
    .code           (beat_code),
    .literal_length (beat_literal_length),
    .covered        (beat_covered),
    .count          (beat_count),
    .last           (beat_last),
    .beat           (beat)
  );

  mf_seq_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .credit          (credit),
    .cr_count        (cr_count),
    .m_seq_valid     (m_seq_valid),
    .m_seq_ready     (m_seq_ready),
    .m_seq_lit_data  (m_seq_lit_data),
    .m_seq_lit_count (m_seq_lit_count),
    .m_seq_rec_valid (m_seq_rec_valid),
    .m_seq_rec       (m_seq_rec),
    .m_seq_last      (m_seq_last)
  );

endmodule

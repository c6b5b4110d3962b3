// Match-finder bank: a quarter of the hash table and one window copy per way.
// A hash issue looks up and inserts its bucket, and its candidates wait in
// a FIFO for the group's window slot, which reads and aligns the candidates'
// bytes. At the compare slot they are matched against the lookahead and the
// better candidate goes to the sequence partition.
module mf_bank #(
  parameter HASH_WAYS = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  input  wire         lkp_slot,
  input  wire         lkp_start,
  input  wire         lkp_block,
  input  wire         lkp_valid,
  input  wire [11:0]  lkp_pos,
  input  wire [8:0]   lkp_bucket,
  input  wire [3:0]   lkp_tag,

  input  wire         ww_slot,
  input  wire [2:0]   ww_group,
  input  wire         ww_en,
  input  wire [6:0]   ww_line,
  input  wire [255:0] ww_data,

  input  wire         la_valid,
  input  wire         la_group,
  input  wire [5:0]   la_count,
  input  wire [279:0] la_data,

  output wire         res_valid,
  output wire [1:0]   res_slot,
  output wire [5:0]   res_len,
  output wire [11:0]  res_offset
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Local reset
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Edge registers: hash issue
  reg         lkp_slot_q;
  reg         lkp_start_q;
  reg         lkp_block_q;
  reg         lkp_valid_q;
  reg  [11:0] lkp_pos_q;
  reg  [8:0]  lkp_bucket_q;
  reg  [3:0]  lkp_tag_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      lkp_slot_q <= 1'b0;
    end else begin
      lkp_slot_q <= lkp_slot;
    end
  end

  always @(posedge clk) begin
    lkp_start_q <= lkp_start;
    lkp_block_q <= lkp_block;
    lkp_valid_q <= lkp_valid;
    lkp_pos_q <= lkp_pos;
    lkp_bucket_q <= lkp_bucket;
    lkp_tag_q <= lkp_tag;
  end

  // Edge registers: window slot. The line data loads only with a write. This
  // gate and the lookahead's take their enables straight from the ports, so
  // the budgets of ww_en and la_valid must cover the gate's setup.
  reg          ww_slot_q;
  reg          ww_en_q;
  reg  [2:0]   ww_group_q;
  reg  [6:0]   ww_line_q;
  reg  [255:0] ww_data_q;
  wire         ww_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      ww_slot_q <= 1'b0;
      ww_en_q <= 1'b0;
    end else begin
      ww_slot_q <= ww_slot;
      ww_en_q <= ww_slot & ww_en;
    end
  end

  always @(posedge clk) begin
    ww_group_q <= ww_group;
  end

  mf_clock_gate u_ww_gate (
    .clk         (clk),
    .enable      (ww_en),
    .test_enable (scan_en),
    .gated_clk   (ww_clk)
  );

  always @(posedge ww_clk) begin
    ww_line_q <= ww_line;
    ww_data_q <= ww_data;
  end

  // Edge registers: lookahead, loaded only in a compare slot
  reg          la_valid_q;
  reg          la_index_q;
  reg  [5:0]   la_count_q;
  reg  [279:0] la_data_q;
  wire         la_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      la_valid_q <= 1'b0;
    end else begin
      la_valid_q <= la_valid;
    end
  end

  mf_clock_gate u_la_gate (
    .clk         (clk),
    .enable      (la_valid),
    .test_enable (scan_en),
    .gated_clk   (la_clk)
  );

  always @(posedge la_clk) begin
    la_index_q <= la_group;
    la_count_q <= la_count;
    la_data_q <= la_data;
  end

  // Hash lookup and insert
  localparam CANDIDATE = 12 + 13 * HASH_WAYS;

  wire                     push;
  wire [HASH_WAYS-1:0]     push_valid;
  wire [11:0]              push_position;
  wire [12*HASH_WAYS-1:0]  push_candidate;

  mf_bank_lookup #(
    .HASH_WAYS (HASH_WAYS)
  ) u_lookup (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_mode     (scan_mode),
    .slot          (lkp_slot_q),
    .start         (lkp_start_q),
    .block         (lkp_block_q),
    .valid         (lkp_valid_q),
    .position      (lkp_pos_q),
    .bucket        (lkp_bucket_q),
    .tag           (lkp_tag_q),
    .push           (push),
    .push_valid     (push_valid),
    .push_position  (push_position),
    .push_candidate (push_candidate)
  );

  // Candidates waiting for the window slot
  wire                     pop;
  wire [HASH_WAYS-1:0]     head_valid;
  wire [11:0]              head_position;
  wire [12*HASH_WAYS-1:0]  head_candidate;

  mf_bank_fifo #(
    .WIDTH (CANDIDATE)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_valid, push_position, push_candidate}),
    .pop       (pop),
    .head      ({head_valid, head_position, head_candidate})
  );

  // Window slot
  wire [HASH_WAYS-1:0]     read;
  wire [HASH_WAYS-1:0]     align_odd;
  wire [6*HASH_WAYS-1:0]   align_shift;
  wire [280*HASH_WAYS-1:0] field;
  wire [1:0]               compare_slot;
  wire [HASH_WAYS-1:0]     compare_valid;
  wire [12*HASH_WAYS-1:0]  compare_offset;
  wire [34*HASH_WAYS-1:0]  compare_select;
  wire [34*HASH_WAYS-1:0]  compare_window;
  wire [280*HASH_WAYS-1:0] compare_field;

  mf_bank_fetch #(
    .HASH_WAYS (HASH_WAYS)
  ) u_fetch (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .slot           (ww_slot_q),
    .group          (ww_group_q),
    .head_valid     (head_valid),
    .head_position  (head_position),
    .head_candidate (head_candidate),
    .pop            (pop),
    .read           (read),
    .align_odd      (align_odd),
    .align_shift    (align_shift),
    .field          (field),
    .compare_index  (la_index_q),
    .compare_slot   (compare_slot),
    .compare_valid  (compare_valid),
    .compare_offset (compare_offset),
    .compare_select (compare_select),
    .compare_window (compare_window),
    .compare_field  (compare_field)
  );

  // Window copies, one for each way
  genvar way;
  generate
    for (way = 0; way < HASH_WAYS; way = way + 1) begin : gen_window
      mf_bank_window u_window (
        .clk           (clk),
        .scan_mode     (scan_mode),
        .write         (ww_en_q),
        .write_line    (ww_line_q),
        .write_data    (ww_data_q),
        .read          (read[way]),
        .read_line     (head_candidate[12*way + 5 +: 7]),
        .align_odd     (align_odd[way]),
        .align_shift   (align_shift[6*way +: 6]),
        .field         (field[280*way +: 280])
      );
    end
  endgenerate

  // Compare and result
  mf_bank_compare #(
    .HASH_WAYS (HASH_WAYS)
  ) u_compare (
    .clk        (clk),
    .reset_n    (reset_n),
    .compare    (la_valid_q),
    .count      (la_count_q),
    .lookahead  (la_data_q),
    .slot       (compare_slot),
    .valid      (compare_valid),
    .offset     (compare_offset),
    .select     (compare_select),
    .window     (compare_window),
    .field      (compare_field),
    .res_valid  (res_valid),
    .res_slot   (res_slot),
    .res_len    (res_len),
    .res_offset (res_offset)
  );

endmodule

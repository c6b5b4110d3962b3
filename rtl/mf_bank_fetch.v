// Window slot of a group: pops its candidates, reads the window copies and
// keeps the aligned fields until the group's compare slot. The window slot
// of the next group can come before this compare, so the buffer holds two
// groups, one for each group parity. Selects that do not depend on the
// lookahead are decoded here from the offsets, ahead of the compare.
module mf_bank_fetch #(
  parameter HASH_WAYS = 2
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire                     scan_en,
  input  wire                     slot,
  input  wire [2:0]               group,
  input  wire [HASH_WAYS-1:0]     head_valid,
  input  wire [11:0]              head_position,
  input  wire [12*HASH_WAYS-1:0]  head_candidate,
  output wire                     pop,
  output wire [HASH_WAYS-1:0]     read,
  output wire [HASH_WAYS-1:0]     align_odd,
  output wire [6*HASH_WAYS-1:0]   align_shift,
  input  wire [280*HASH_WAYS-1:0] field,
  input  wire                     compare_index,
  output wire [1:0]               compare_slot,
  output wire [HASH_WAYS-1:0]     compare_valid,
  output wire [12*HASH_WAYS-1:0]  compare_offset,
  output wire [34*HASH_WAYS-1:0]  compare_select,
  output wire [34*HASH_WAYS-1:0]  compare_window,
  output wire [280*HASH_WAYS-1:0] compare_field
);

  localparam META = 2 + 81 * HASH_WAYS;

  // Group 8m+1 writes line m in this slot, reads nothing and gives no result
  wire [HASH_WAYS-1:0] fetch;

  assign fetch = {HASH_WAYS{slot & (group != 3'd1)}} & head_valid;
  assign pop = slot;
  assign read = fetch;

  // Align stage
  reg                     store_q;
  reg                     index_q;
  reg  [1:0]              slot_q;
  reg  [HASH_WAYS-1:0]    valid_q;
  reg  [12*HASH_WAYS-1:0] offset_q;
  reg  [HASH_WAYS-1:0]    odd_q;
  reg  [6*HASH_WAYS-1:0]  shift_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      store_q <= 1'b0;
    end else begin
      store_q <= slot;
    end
  end

  always @(posedge clk) begin
    index_q <= group[0];
    slot_q <= head_position[1:0];
    valid_q <= fetch;
  end

  // Field byte k of a way lines up with lookahead byte k, byte 4g - offset + k
  genvar way;
  genvar index;
  generate
    for (way = 0; way < HASH_WAYS; way = way + 1) begin : gen_way
      always @(posedge clk) begin
        offset_q[12*way +: 12] <= head_position - head_candidate[12*way +: 12];
        odd_q[way] <= head_candidate[12*way + 5];
        shift_q[6*way +: 6] <= {1'b0, head_candidate[12*way +: 5]} + 6'd3 - {4'd0, head_position[1:0]};
      end
    end
  endgenerate

  assign align_odd = odd_q;
  assign align_shift = shift_q;

  // Offset selects: one-hot distance d = 1 to 34, and the bytes k below the
  // offset that come from the window. Both are decoded from the offset's two
  // octal digits to keep the fanout of the offset register low.
  wire [34*HASH_WAYS-1:0] select;
  wire [34*HASH_WAYS-1:0] window;

  generate
    for (way = 0; way < HASH_WAYS; way = way + 1) begin : gen_decode
      wire [11:0] offset;
      wire        near;
      wire [4:0]  high_equal;
      wire [4:0]  high_greater;
      wire [7:0]  low_equal;
      wire [7:0]  low_greater;

      assign offset = offset_q[12*way +: 12];
      assign near = offset[11:6] == 6'd0;

      for (index = 0; index < 5; index = index + 1) begin : gen_high
        assign high_equal[index] = offset[5:3] == index;
        assign high_greater[index] = offset[5:3] > index;
      end

      for (index = 0; index < 8; index = index + 1) begin : gen_low
        assign low_equal[index] = offset[2:0] == index;
        assign low_greater[index] = offset[2:0] > index;
      end

      for (index = 1; index < 35; index = index + 1) begin : gen_distance
        assign select[34*way + index - 1] = near & high_equal[index / 8] & low_equal[index % 8];
        assign window[34*way + index - 1] = ~near | high_greater[index / 8] |
                                            (high_equal[index / 8] & low_greater[index % 8]);
      end
    end
  endgenerate

  // Buffers
  wire [META-1:0] meta;

  mf_bank_buffer #(
    .WIDTH (META)
  ) u_meta (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (store_q),
    .load_index (index_q),
    .load_data  ({slot_q, valid_q, offset_q, select, window}),
    .read_index (compare_index),
    .read_data  (meta)
  );

  assign {compare_slot, compare_valid, compare_offset, compare_select, compare_window} = meta;

  generate
    for (way = 0; way < HASH_WAYS; way = way + 1) begin : gen_field
      mf_bank_buffer #(
        .WIDTH (280)
      ) u_field (
        .clk        (clk),
        .scan_en    (scan_en),
        .load       (store_q & valid_q[way]),
        .load_index (index_q),
        .load_data  (field[280*way +: 280]),
        .read_index (compare_index),
        .read_data  (compare_field[280*way +: 280])
      );
    end
  endgenerate

endmodule

// Repeat tester: one offset compared at the four positions of a group.
// Candidate byte t of the field (byte 4g - offset + t) comes from the window
// while t < offset and from lookahead byte t - offset after that, so bytes
// not yet in the window and overlapping matches are both covered. The byte
// comparisons are registered at E2, and the match length of each position is
// the run of equal bytes from its own byte on.
module mf_seq_tester (
  input  wire         clk,
  input  wire [279:0] lookahead,
  input  wire [5:0]   count,
  input  wire [279:0] window,
  input  wire [11:0]  offset,
  input  wire [1:0]   keep,
  input  wire [3:0]   positions,
  output reg  [23:0]  lengths,
  output reg  [11:0]  tested_offset
);

  // Lookahead shifted up by the offset
  wire [279:0] shift_1;
  wire [279:0] shift_2;
  wire [279:0] shift_4;
  wire [279:0] shift_8;
  wire [279:0] shift_16;
  wire [279:0] shift_32;

  assign shift_1 = offset[0] ? {lookahead[271:0], 8'd0} : lookahead;
  assign shift_2 = offset[1] ? {shift_1[263:0], 16'd0} : shift_1;
  assign shift_4 = offset[2] ? {shift_2[247:0], 32'd0} : shift_2;
  assign shift_8 = offset[3] ? {shift_4[215:0], 64'd0} : shift_4;
  assign shift_16 = offset[4] ? {shift_8[151:0], 128'd0} : shift_8;
  assign shift_32 = offset[5] ? {shift_16[23:0], 256'd0} : shift_16;

  // Byte compare, cut at the block end and at the end of line L+1
  reg [34:0] equal;
  reg [7:0]  candidate;
  integer    byte_index;

  always @(*) begin
    for (byte_index = 0; byte_index < 35; byte_index = byte_index + 1) begin
      if (offset > byte_index[11:0])
        candidate = window[8*byte_index +: 8];
      else
        candidate = shift_32[8*byte_index +: 8];
      equal[byte_index] = candidate == lookahead[8*byte_index +: 8] && byte_index < count;
    end
    equal[33] = equal[33] && keep[0];
    equal[34] = equal[34] && keep[1];
  end

  reg [34:0] equal_q;
  reg [3:0]  positions_q;

  always @(posedge clk) begin
    equal_q <= equal;
    positions_q <= positions;
    tested_offset <= offset;
  end

  // Run of equal bytes per position: a log-depth prefix AND gives the
  // thermometer code of the run, and its last one gives the length
  reg [31:0] field;
  reg [31:0] prefix;
  reg [5:0]  run;
  integer    position;
  integer    level;
  integer    bit_index;

  always @(*) begin
    for (position = 0; position < 4; position = position + 1) begin
      field = equal_q[position +: 32];
      prefix = field;
      for (level = 1; level < 32; level = level * 2) begin
        for (bit_index = 31; bit_index >= level; bit_index = bit_index - 1) begin
          prefix[bit_index] = prefix[bit_index] && prefix[bit_index - level];
        end
      end
      run = {prefix[31], 5'd0};
      for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
        if (prefix[bit_index] && !prefix[bit_index + 1])
          run = run | (bit_index[5:0] + 6'd1);
      end
      lengths[6*position +: 6] = positions_q[position] ? run : 6'd0;
    end
  end

endmodule

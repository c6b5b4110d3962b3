// Best repeat offset of each position: the longest, then the smallest offset
module mf_seq_best (
  input  wire        clk,
  input  wire [71:0] lengths,
  input  wire [35:0] offsets,
  output reg  [23:0] best_lengths,
  output reg  [47:0] best_offsets,
  output reg  [47:0] best_less
);

  wire [11:0] offset_0;
  wire [11:0] offset_1;
  wire [11:0] offset_2;
  wire        order_01;
  wire        order_02;
  wire        order_12;

  assign offset_0 = offsets[11:0];
  assign offset_1 = offsets[23:12];
  assign offset_2 = offsets[35:24];
  assign order_01 = offset_0 <= offset_1;
  assign order_02 = offset_0 <= offset_2;
  assign order_12 = offset_1 <= offset_2;

  // Offsets minus one, for the code table row Rep1 - 1
  wire [11:0] less_0;
  wire [11:0] less_1;
  wire [11:0] less_2;

  assign less_0 = offset_0 - 12'd1;
  assign less_1 = offset_1 - 12'd1;
  assign less_2 = offset_2 - 12'd1;

  // Pairwise wins per position
  reg [5:0]  length_0;
  reg [5:0]  length_1;
  reg [5:0]  length_2;
  reg        wins_01;
  reg        wins_02;
  reg        wins_12;
  reg [2:0]  choice;
  reg [23:0] next_lengths;
  reg [47:0] next_offsets;
  reg [47:0] next_less;
  integer    position;

  always @(*) begin
    for (position = 0; position < 4; position = position + 1) begin
      length_0 = lengths[6*position +: 6];
      length_1 = lengths[24 + 6*position +: 6];
      length_2 = lengths[48 + 6*position +: 6];
      wins_01 = length_0 > length_1 || (length_0 == length_1 && order_01);
      wins_02 = length_0 > length_2 || (length_0 == length_2 && order_02);
      wins_12 = length_1 > length_2 || (length_1 == length_2 && order_12);
      choice[0] = wins_01 && wins_02;
      choice[1] = !wins_01 && wins_12;
      choice[2] = !wins_02 && !wins_12;
      next_lengths[6*position +: 6] = ({6{choice[0]}} & length_0) | ({6{choice[1]}} & length_1) | ({6{choice[2]}} & length_2);
      next_offsets[12*position +: 12] = ({12{choice[0]}} & offset_0) | ({12{choice[1]}} & offset_1) | ({12{choice[2]}} & offset_2);
      next_less[12*position +: 12] = ({12{choice[0]}} & less_0) | ({12{choice[1]}} & less_1) | ({12{choice[2]}} & less_2);
    end
  end

  always @(posedge clk) begin
    best_lengths <= next_lengths;
    best_offsets <= next_offsets;
    best_less <= next_less;
  end

endmodule

// Select, greedy parse, offset code and history update of one group (E4).
// Each position takes the longer of its hash and repeat candidates, and the
// first position at or after the parse pointer with a length of 4 or more
// starts a sequence. Its offset is coded against the live history before
// this group's commit, and the history, parse pointer and literal length are
// all updated in the same cycle, so the next group sees them at once.
module mf_seq_parse (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid,
  input  wire        last,
  input  wire [5:0]  count,
  input  wire [31:0] bytes,
  input  wire [23:0] rep_lengths,
  input  wire [47:0] rep_offsets,
  input  wire [47:0] rep_less,
  input  wire [3:0]  hash_valid,
  input  wire [7:0]  hash_slot,
  input  wire [23:0] hash_length,
  input  wire [47:0] hash_offset,
  output wire [35:0] history,
  output wire        credit,
  output reg         beat_valid,
  output reg         beat_record,
  output reg  [1:0]  beat_literal_start,
  output reg  [2:0]  beat_literal_count,
  output reg  [31:0] beat_bytes,
  output reg  [5:0]  beat_length,
  output reg  [11:0] beat_offset,
  output reg  [1:0]  beat_code,
  output reg  [11:0] beat_literal_length,
  output reg  [4:0]  beat_covered,
  output reg  [5:0]  beat_count,
  output reg         beat_last
);

  // Live state: history (with Rep1 - 1), parse pointer past the group's
  // first byte, and literals since the last sequence
  reg [11:0] rep1;
  reg [11:0] rep2;
  reg [11:0] rep3;
  reg [11:0] rep1_less;
  reg [4:0]  covered;
  reg [11:0] literal_length;

  // Hash candidate per position. Every position maps to one bank, so at
  // most one bank reports a given slot. The rows of the code table are
  // compared per bank, ahead of the routing to positions.
  reg [11:0] bank_offset;
  reg [11:0] bank_less;
  reg [3:0]  bank_rows;
  reg        hit;
  reg [23:0] hash_lengths;
  reg [47:0] hash_offsets;
  reg [47:0] hash_less;
  reg [15:0] hash_rows;
  integer    bank;
  integer    slot;

  always @(*) begin
    hash_lengths = 24'd0;
    hash_offsets = 48'd0;
    hash_less = 48'd0;
    hash_rows = 16'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_offset = hash_offset[12*bank +: 12];
      bank_less = bank_offset - 12'd1;
      bank_rows = {bank_offset == rep1_less, bank_offset == rep3, bank_offset == rep2, bank_offset == rep1};
      for (slot = 0; slot < 4; slot = slot + 1) begin
        hit = hash_valid[bank] && hash_slot[2*bank +: 2] == slot[1:0];
        hash_lengths[6*slot +: 6] = hash_lengths[6*slot +: 6] | ({6{hit}} & hash_length[6*bank +: 6]);
        hash_offsets[12*slot +: 12] = hash_offsets[12*slot +: 12] | ({12{hit}} & bank_offset);
        hash_less[12*slot +: 12] = hash_less[12*slot +: 12] | ({12{hit}} & bank_less);
        hash_rows[4*slot +: 4] = hash_rows[4*slot +: 4] | ({4{hit}} & bank_rows);
      end
    end
  end

  // Best candidate per position, a repeat offset winning a tie. A row
  // flags a match with Rep1, Rep2, Rep3 or Rep1 - 1, and the overhang is the
  // number of bytes that the match covers past the group.
  reg [11:0] rep_offset;
  reg [5:0]  rep_length;
  reg [5:0]  bank_length;
  reg [4:0]  rep_overhang;
  reg [4:0]  bank_overhang;
  reg        rep_first;
  reg [3:0]  long_enough;
  reg [23:0] lengths;
  reg [47:0] offsets;
  reg [47:0] less;
  reg [15:0] rows;
  reg [19:0] overhangs;
  integer    position;

  always @(*) begin
    for (position = 0; position < 4; position = position + 1) begin
      rep_offset = rep_offsets[12*position +: 12];
      rep_length = rep_lengths[6*position +: 6];
      bank_length = hash_lengths[6*position +: 6];
      rep_overhang = rep_length[4:0] + position[4:0] - 5'd4;
      bank_overhang = bank_length[4:0] + position[4:0] - 5'd4;
      rep_first = rep_length >= bank_length;
      long_enough[position] = |rep_length[5:2] || |bank_length[5:2];
      if (rep_first) begin
        lengths[6*position +: 6] = rep_length;
        offsets[12*position +: 12] = rep_offset;
        less[12*position +: 12] = rep_less[12*position +: 12];
        rows[4*position +: 4] = {rep_offset == rep1_less, rep_offset == rep3, rep_offset == rep2, rep_offset == rep1};
        overhangs[5*position +: 5] = rep_overhang;
      end else begin
        lengths[6*position +: 6] = bank_length;
        offsets[12*position +: 12] = hash_offsets[12*position +: 12];
        less[12*position +: 12] = hash_less[12*position +: 12];
        rows[4*position +: 4] = hash_rows[4*position +: 4];
        overhangs[5*position +: 5] = bank_overhang;
      end
    end
  end

  // Greedy parse: first uncovered position with a match
  wire       open;
  wire [3:0] uncovered;
  wire [3:0] starts;
  wire [3:0] take;
  wire       start;
  wire [1:0] start_position;

  assign open = covered[4:2] == 3'd0;
  assign uncovered[0] = open && covered[1:0] == 2'd0;
  assign uncovered[1] = open && covered[1:0] <= 2'd1;
  assign uncovered[2] = open && covered[1:0] <= 2'd2;
  assign uncovered[3] = open;
  assign starts = long_enough & uncovered;
  assign take[0] = starts[0];
  assign take[1] = starts[1] && !starts[0];
  assign take[2] = starts[2] && starts[1:0] == 2'd0;
  assign take[3] = starts[3] && starts[2:0] == 3'd0;
  assign start = |starts;
  assign start_position = {take[3] || take[2], take[3] || take[1]};

  // Selected sequence
  reg [5:0]  length;
  reg [11:0] offset;
  reg [11:0] offset_less;
  reg [3:0]  row;
  reg [4:0]  overhang;
  reg        first_uncovered;
  integer    choice;

  always @(*) begin
    length = 6'd0;
    offset = 12'd0;
    offset_less = 12'd0;
    row = 4'd0;
    overhang = 5'd0;
    first_uncovered = 1'b0;
    for (choice = 0; choice < 4; choice = choice + 1) begin
      length = length | ({6{take[choice]}} & lengths[6*choice +: 6]);
      offset = offset | ({12{take[choice]}} & offsets[12*choice +: 12]);
      offset_less = offset_less | ({12{take[choice]}} & less[12*choice +: 12]);
      row = row | ({4{take[choice]}} & rows[4*choice +: 4]);
      overhang = overhang | ({5{take[choice]}} & overhangs[5*choice +: 5]);
      first_uncovered = first_uncovered || (take[choice] && covered[1:0] == choice[1:0]);
    end
  end

  wire row_rep1;
  wire row_rep2;
  wire row_rep3;
  wire row_rep1_less;

  assign row_rep1 = row[0];
  assign row_rep2 = row[1];
  assign row_rep3 = row[2];
  assign row_rep1_less = row[3];

  // Offset code: 0 stands for offset + 3
  wire       no_literals;
  wire [1:0] code;

  assign no_literals = literal_length == 12'd0 && first_uncovered;
  assign code = no_literals ? (row_rep1 ? 2'd0 : row_rep2 ? 2'd1 : row_rep3 ? 2'd2 : row_rep1_less ? 2'd3 : 2'd0)
                            : (row_rep1 ? 2'd1 : row_rep2 ? 2'd2 : row_rep3 ? 2'd3 : 2'd0);

  // History update. Rep1 without literals and the Rep1 - 1 row both come
  // out as a push of the offset itself, since it equals Rep1 or Rep1 - 1.
  wire        keep;
  wire        swap;
  wire        rotate;
  wire [11:0] next_rep1;
  wire [11:0] next_rep1_less;
  wire [11:0] next_rep2;
  wire [11:0] next_rep3;
  wire [11:0] rep2_less;
  wire [11:0] rep3_less;

  assign keep = !start || (!no_literals && row_rep1);
  assign swap = !row_rep1 && row_rep2;
  assign rotate = !row_rep1 && !row_rep2 && row_rep3;
  assign rep2_less = rep2 - 12'd1;
  assign rep3_less = rep3 - 12'd1;
  assign next_rep1 = keep ? rep1 : swap ? rep2 : rotate ? rep3 : offset;
  assign next_rep1_less = keep ? rep1_less : swap ? rep2_less : rotate ? rep3_less : offset_less;
  assign next_rep2 = keep ? rep2 : rep1;
  assign next_rep3 = keep || swap ? rep3 : rep2;
  assign history = {next_rep3, next_rep2, next_rep1};

  // Parse pointer and literal length
  wire [2:0]  literals_open;
  wire [2:0]  literals_before;
  wire [4:0]  next_covered;
  wire [11:0] next_literal_length;

  assign literals_open = 3'd4 - {1'b0, covered[1:0]};
  assign literals_before = {1'b0, start_position} - {1'b0, covered[1:0]};
  assign next_covered = start ? overhang : open ? 5'd0 : covered - 5'd4;
  assign next_literal_length = start ? 12'd0 : open ? literal_length + {9'd0, literals_open} : literal_length;

  // The last group of a block leaves the state as at the first byte
  always @(posedge clk) begin
    if (!rst_n || (valid && last)) begin
      rep1 <= 12'd1;
      rep2 <= 12'd4;
      rep3 <= 12'd8;
      rep1_less <= 12'd0;
      covered <= 5'd0;
      literal_length <= 12'd0;
    end else if (valid) begin
      rep1 <= next_rep1;
      rep2 <= next_rep2;
      rep3 <= next_rep3;
      rep1_less <= next_rep1_less;
      covered <= next_covered;
      literal_length <= next_literal_length;
    end
  end

  // Beat of the group: any position past the parse pointer gives one
  assign credit = valid && !open;

  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= valid && open;
  end

  always @(posedge clk) begin
    beat_record <= start;
    beat_literal_start <= covered[1:0];
    beat_literal_count <= start ? literals_before : literals_open;
    beat_bytes <= bytes;
    beat_length <= length;
    beat_offset <= offset;
    beat_code <= code;
    beat_literal_length <= literal_length;
    beat_covered <= overhang;
    beat_count <= count;
    beat_last <= last;
  end

endmodule

// Output beat of a group: packed literals, record fields and the last flag
module mf_seq_encode (
  input  wire        record,
  input  wire [1:0]  literal_start,
  input  wire [2:0]  literal_count,
  input  wire [31:0] bytes,
  input  wire [5:0]  length,
  input  wire [11:0] offset,
  input  wire [1:0]  code,
  input  wire [11:0] literal_length,
  input  wire [4:0]  covered,
  input  wire [5:0]  count,
  input  wire        last,
  output wire [68:0] beat
);

  // Literals from the first uncovered byte, unused bytes zero
  wire [31:0] shifted;
  wire [31:0] literal_mask;
  wire [31:0] literal_data;

  assign shifted = bytes >> {literal_start, 3'b000};
  assign literal_mask[7:0] = {8{literal_count > 3'd0}};
  assign literal_mask[15:8] = {8{literal_count > 3'd1}};
  assign literal_mask[23:16] = {8{literal_count > 3'd2}};
  assign literal_mask[31:24] = {8{literal_count > 3'd3}};
  assign literal_data = shifted & literal_mask;

  // Record fields
  wire [12:0] full_literal_length;
  wire [12:0] offset_code;
  wire [31:0] fields;

  assign full_literal_length = {1'b0, literal_length} + {10'd0, literal_count};
  assign offset_code = code == 2'd0 ? {1'b0, offset} + 13'd3 : {11'd0, code};
  assign fields = record ? {offset_code, length, full_literal_length} : 32'd0;

  // A sequence that ends exactly at the block end carries the last flag.
  // Covered counts the match's bytes past the group, and a count of 35
  // means the block goes on past the lookahead.
  wire ends_block;

  assign ends_block = record ? {1'b0, covered} == count - 6'd4 && count != 6'd35 : last;

  assign beat = {ends_block, record, literal_count, literal_data, fields};

endmodule

// Bank stand-in for the loop check: one scripted result, no other candidate
module mf_bank #(
  parameter HASH_WAYS = 2,
  parameter REPORTING = 0,
  parameter GROUP = 0,
  parameter SLOT = 0,
  parameter LENGTH = 4,
  parameter OFFSET = 1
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

  output reg          res_valid,
  output wire [1:0]   res_slot,
  output wire [5:0]   res_len,
  output wire [11:0]  res_offset
);

  assign scan_out = 2'b00;
  assign res_slot = SLOT;
  assign res_len = LENGTH;
  assign res_offset = OFFSET;

  // Lookahead at E1 as in a real bank, result register at E2
  reg        compare;
  reg [10:0] group;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      group <= 11'd0;
      res_valid <= 1'b0;
    end else begin
      compare <= la_valid;
      if (compare)
        group <= group + 11'd1;
      res_valid <= REPORTING != 0 && compare && group == GROUP;
    end
  end

endmodule

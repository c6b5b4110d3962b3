// Multiplicative hash of the four positions of one hash issue. The product
// x * 0x9E3779B1 mod 2^32 is the sum of seven shifted copies of x and six of
// its complement (the signed-digit form of the factor), whose constant ones
// fill zero bits of two copies. The first stage reduces the thirteen words to
// a sum and a carry word with full adders, and the second adds the two words
// and keeps h[31:17].
module mf_hash (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        issue_valid,
  input  wire [9:0]  issue_group,
  input  wire        issue_start,
  input  wire        issue_block,
  input  wire        issue_full,
  input  wire [55:0] issue_bytes,

  output reg         key_valid,
  output reg  [9:0]  key_group,
  output reg         key_start,
  output reg         key_block,
  output reg         key_full,
  output reg  [7:0]  key_bank,
  output reg  [35:0] key_bucket,
  output reg  [15:0] key_tag
);

  // -(x << k) is (~x << k) + 2^k, and these ones sit in zero bits
  localparam [31:0] LOW_ONES = 32'h0011_0850;
  localparam [31:0] HIGH_ONE = 32'h0200_0000;

  // Full adder on whole words: {carry[31:1], sum}, since carry[0] is zero
  function [62:0] compress;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    begin
      compress = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), a ^ b ^ c};
    end
  endfunction

  reg        product_valid;
  reg [9:0]  product_group;
  reg        product_start;
  reg        product_block;
  reg        product_full;
  reg [127:0] partial_sum;
  reg [103:0] partial_carry;

  wire product_clk;
  wire key_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
      key_valid <= product_valid;
    end
  end

  mf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  mf_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  genvar j;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_position
      wire [31:0] x = issue_bytes[8*j +: 32];

      // Shifted copies
      wire [31:0] plus31 = x << 31;
      wire [31:0] plus29 = (x << 29) | HIGH_ONE;
      wire [31:0] plus22 = x << 22;
      wire [31:0] plus19 = x << 19;
      wire [31:0] plus15 = x << 15;
      wire [31:0] plus9 = x << 9;
      wire [31:0] minus25 = (~x << 25) | LOW_ONES;
      wire [31:0] minus20 = ~x << 20;
      wire [31:0] minus16 = ~x << 16;
      wire [31:0] minus11 = ~x << 11;
      wire [31:0] minus6 = ~x << 6;
      wire [31:0] minus4 = ~x << 4;

      // Adder tree, thirteen words down to two
      wire [62:0] level1_a = compress(plus31, plus29, plus22);
      wire [62:0] level1_b = compress(plus19, plus15, plus9);
      wire [62:0] level1_c = compress(x, minus25, minus20);
      wire [62:0] level1_d = compress(minus16, minus11, minus6);
      wire [62:0] level2_a = compress(level1_a[31:0], {level1_a[62:32], 1'b0}, level1_b[31:0]);
      wire [62:0] level2_b = compress({level1_b[62:32], 1'b0}, level1_c[31:0], {level1_c[62:32], 1'b0});
      wire [62:0] level2_c = compress(level1_d[31:0], {level1_d[62:32], 1'b0}, minus4);
      wire [62:0] level3_a = compress(level2_a[31:0], {level2_a[62:32], 1'b0}, level2_b[31:0]);
      wire [62:0] level3_b = compress({level2_b[62:32], 1'b0}, level2_c[31:0], {level2_c[62:32], 1'b0});
      wire [62:0] level4 = compress(level3_a[31:0], {level3_a[62:32], 1'b0}, level3_b[31:0]);

      // The carry word's bits 5:0 are always zero
      /* verilator lint_off UNUSEDSIGNAL */
      wire [62:0] level5 = compress(level4[31:0], {level4[62:32], 1'b0}, {level3_b[62:32], 1'b0});
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge product_clk) begin
        partial_sum[32*j +: 32] <= level5[31:0];
        partial_carry[26*j +: 26] <= level5[62:37];
      end

      // h[16:0] only carries into the fields
      /* verilator lint_off UNUSEDSIGNAL */
      wire [31:0] hash = partial_sum[32*j +: 32] + {partial_carry[26*j +: 26], 6'd0};
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge key_clk) begin
        key_bank[2*j +: 2] <= hash[31:30];
        key_bucket[9*j +: 9] <= hash[29:21];
        key_tag[4*j +: 4] <= hash[20:17];
      end
    end
  endgenerate

  always @(posedge product_clk) begin
    product_group <= issue_group;
    product_start <= issue_start;
    product_block <= issue_block;
    product_full <= issue_full;
  end

  always @(posedge key_clk) begin
    key_group <= product_group;
    key_start <= product_start;
    key_block <= product_block;
    key_full <= product_full;
  end

endmodule

// Bank crossbar: the lowest valid position of a group that maps to a bank
// wins it, and the others of that bank are skipped. The number of skipped
// lookups of each group is registered for the SKIPS counter.
module mf_crossbar (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        key_valid,
  input  wire [9:0]  key_group,
  input  wire        key_start,
  input  wire        key_block,
  input  wire        key_full,
  input  wire [7:0]  key_bank,
  input  wire [35:0] key_bucket,
  input  wire [15:0] key_tag,

  output reg         lkp_slot,
  output reg         lkp_start,
  output reg         lkp_block,
  output reg  [9:0]  lkp_group,
  output reg  [3:0]  lkp_valid,
  output reg  [7:0]  lkp_lane,
  output reg  [35:0] lkp_bucket,
  output reg  [15:0] lkp_tag,
  output reg  [1:0]  lkp_lost
);

  // In a block's last group only the first position has a lookup
  wire [3:0] position_valid = {{3{key_full}}, 1'b1};

  reg [3:0]  request   [0:3];
  reg [3:0]  grant     [0:3];
  reg [1:0]  lane      [0:3];
  reg [8:0]  bucket    [0:3];
  reg [3:0]  tag       [0:3];

  integer bank;
  integer position;

  // Arbitration, one bank at a time
  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      for (position = 0; position < 4; position = position + 1)
        request[bank][position] = position_valid[position] & (key_bank[2*position +: 2] == bank[1:0]);
      grant[bank] = request[bank] & ~{request[bank][2:0], 1'b0} & ~{request[bank][1:0], 2'b00} & ~{request[bank][0], 3'b000};
      lane[bank] = {grant[bank][3] | grant[bank][2], grant[bank][3] | grant[bank][1]};
      bucket[bank] = 9'd0;
      tag[bank] = 4'd0;
      for (position = 0; position < 4; position = position + 1) begin
        bucket[bank] = bucket[bank] | ({9{grant[bank][position]}} & key_bucket[9*position +: 9]);
        tag[bank] = tag[bank] | ({4{grant[bank][position]}} & key_tag[4*position +: 4]);
      end
    end
  end

  // Lost lookups. Each bank with a request has one winner, so a full group
  // loses four lookups less one for each bank that it asks for. The count of
  // banks is taken modulo 4, since all four asked for means no loss.
  reg [1:0] bank_count;

  always @(*) begin
    bank_count = 2'd0;
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_count = bank_count + {1'b0, request[bank] != 4'd0};
  end

  wire [1:0] lost_count = 2'd0 - bank_count;

  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      lkp_slot <= 1'b0;
      lkp_start <= 1'b0;
      lkp_valid <= 4'd0;
      lkp_lost <= 2'd0;
    end else begin
      lkp_slot <= key_valid;
      lkp_start <= key_valid & key_start;
      for (k = 0; k < 4; k = k + 1)
        lkp_valid[k] <= key_valid & (request[k] != 4'd0);
      lkp_lost <= (key_valid & key_full) ? lost_count : 2'd0;
    end
  end

  always @(posedge clk) begin
    if (key_valid) begin
      lkp_block <= key_block;
      lkp_group <= key_group;
      for (k = 0; k < 4; k = k + 1) begin
        lkp_lane[2*k +: 2] <= lane[k];
        lkp_bucket[9*k +: 9] <= bucket[k];
        lkp_tag[4*k +: 4] <= tag[k];
      end
    end
  end

endmodule

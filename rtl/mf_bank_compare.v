// Compare of a group's candidates with its lookahead in the compare slot.
// Candidate byte k, lined up with lookahead byte k, is a window byte below
// the group's first byte and lookahead byte k - d above it, for offset d. We
// compare the lookahead with itself once for every distance, shared by all
// ways, and each way picks its distance with the one-hot select decoded
// before the slot. The run of equal bytes from the position, cut at the block
// end and at 32 bytes, gives the length, and the longer candidate wins.
module mf_bank_compare #(
  parameter HASH_WAYS = 2
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire                     compare,
  input  wire [5:0]               count,
  input  wire [279:0]             lookahead,
  input  wire [1:0]               slot,
  input  wire [HASH_WAYS-1:0]     valid,
  input  wire [12*HASH_WAYS-1:0]  offset,
  input  wire [34*HASH_WAYS-1:0]  select,
  input  wire [34*HASH_WAYS-1:0]  window,
  input  wire [280*HASH_WAYS-1:0] field,
  output reg                      res_valid,
  output reg  [1:0]               res_slot,
  output reg  [5:0]               res_len,
  output reg  [11:0]              res_offset
);

  // Lookahead byte k against byte k - d, at bit k(k-1)/2 + d - 1
  localparam PAIRS = 34 * 35 / 2;

  wire [PAIRS-1:0] same;

  genvar byte_index;
  genvar distance;
  generate
    for (byte_index = 1; byte_index < 35; byte_index = byte_index + 1) begin : gen_byte
      for (distance = 1; distance <= byte_index; distance = distance + 1) begin : gen_distance
        assign same[byte_index*(byte_index-1)/2 + distance - 1] =
          lookahead[8*byte_index +: 8] == lookahead[8*(byte_index-distance) +: 8];
      end
    end
  endgenerate

  // Bytes before the position count as equal. Bytes past the block end, or
  // 32 bytes or more past the position, never do.
  wire [34:0] preceding;
  wire [34:0] counted;

  generate
    for (byte_index = 0; byte_index < 35; byte_index = byte_index + 1) begin : gen_range
      assign preceding[byte_index] = byte_index < slot;
      if (byte_index < 32) begin : gen_short
        assign counted[byte_index] = byte_index < count;
      end else begin : gen_long
        assign counted[byte_index] = (byte_index < count) & (byte_index - 32 < slot);
      end
    end
  endgenerate

  // Run and length of each way
  wire [35*HASH_WAYS-1:0] run;
  wire [6*HASH_WAYS-1:0]  length;

  genvar way;
  generate
    for (way = 0; way < HASH_WAYS; way = way + 1) begin : gen_way
      wire [34:0] match;
      wire [34:0] window_equal;
      wire [34:0] lookahead_equal;
      wire [34:0] way_run;
      wire [34:0] last;
      reg  [5:0]  way_length;

      assign window_equal[0] = lookahead[7:0] == field[280*way +: 8];
      assign lookahead_equal[0] = 1'b0;

      for (byte_index = 1; byte_index < 35; byte_index = byte_index + 1) begin : gen_match
        assign window_equal[byte_index] = window[34*way + byte_index - 1] &
          (lookahead[8*byte_index +: 8] == field[280*way + 8*byte_index +: 8]);
        assign lookahead_equal[byte_index] =
          |(select[34*way +: byte_index] & same[byte_index*(byte_index-1)/2 +: byte_index]);
      end

      assign match = preceding | (counted & (window_equal | lookahead_equal));

      assign way_run[0] = match[0];
      for (byte_index = 1; byte_index < 35; byte_index = byte_index + 1) begin : gen_run
        assign way_run[byte_index] = way_run[byte_index-1] & match[byte_index];
      end

      assign last = way_run & ~{1'b0, way_run[34:1]};

      // Length from the last matching byte k, k + 1 - slot
      always @(*) begin : encode
        integer index;
        way_length = 6'd0;
        for (index = 0; index < 35; index = index + 1) begin
          if (last[index]) begin
            way_length = way_length | (index[5:0] + 6'd1 - {4'd0, slot});
          end
        end
      end

      assign run[35*way +: 35] = way_run;
      assign length[6*way +: 6] = way_length;
    end
  endgenerate

  // Better candidate: longer, then the smaller offset, then the lower way
  reg [HASH_WAYS-1:0] winner;
  reg [5:0]           best_length;
  reg [11:0]          best_offset;

  always @(*) begin : choose
    integer first;
    integer second;
    reg     longer;
    reg     shorter;
    reg     closer;
    for (first = 0; first < HASH_WAYS; first = first + 1) begin
      winner[first] = valid[first];
      for (second = 0; second < HASH_WAYS; second = second + 1) begin
        longer = |(run[35*first +: 35] & ~run[35*second +: 35]);
        shorter = |(run[35*second +: 35] & ~run[35*first +: 35]);
        if (first < second) begin
          closer = offset[12*first +: 12] <= offset[12*second +: 12];
        end else begin
          closer = offset[12*first +: 12] < offset[12*second +: 12];
        end
        if (first != second) begin
          winner[first] = winner[first] & (~valid[second] | longer | (~shorter & closer));
        end
      end
    end
  end

  always @(*) begin : pick
    integer index;
    best_length = 6'd0;
    best_offset = 12'd0;
    for (index = 0; index < HASH_WAYS; index = index + 1) begin
      best_length = best_length | ({6{winner[index]}} & length[6*index +: 6]);
      best_offset = best_offset | ({12{winner[index]}} & offset[12*index +: 12]);
    end
  end

  // Result registers, loaded at E2
  always @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= compare & (|valid);
    end
  end

  always @(posedge clk) begin
    if (compare) begin
      res_slot <= slot;
      res_len <= best_length;
      res_offset <= best_offset;
    end
  end

endmodule

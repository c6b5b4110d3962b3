// Hash ways of one bank. A lookup reads its row in every way one cycle after
// the edge register, resolves the bucket in the next cycle and pushes its
// candidates into the candidate FIFO. The insert that shifts the bucket down
// by one way is written two cycles after the read, so a later lookup of the
// same bucket takes the bucket from the newest insert still in flight.
module mf_bank_lookup #(
  parameter HASH_WAYS = 2
) (
  input  wire                    clk,
  input  wire                    reset_n,
  input  wire                    scan_mode,
  input  wire                    slot,
  input  wire                    start,
  input  wire                    block,
  input  wire                    valid,
  input  wire [11:0]             position,
  input  wire [8:0]              bucket,
  input  wire [3:0]              tag,
  output wire                    push,
  output wire [HASH_WAYS-1:0]    push_valid,
  output wire [11:0]             push_position,
  output wire [12*HASH_WAYS-1:0] push_candidate
);

  wire issue;
  wire clear;

  assign issue = slot & valid;
  assign clear = slot & start;

  // Table state
  reg  [127:0]              row_valid_q;
  reg                       table_block_q;
  wire                      table_block_next;

  // Read stage
  reg                       read_slot_q;
  reg                       read_valid_q;
  reg                       read_block_q;
  reg  [11:0]               read_position_q;
  reg  [8:0]                read_bucket_q;
  reg  [3:0]                read_tag_q;
  reg                       read_row_valid_q;
  reg                       read_from_insert_q;
  reg                       read_from_write_q;

  // Inserts in flight
  reg                       insert_valid_q;
  reg                       insert_block_q;
  reg  [8:0]                insert_bucket_q;
  reg  [16*HASH_WAYS-1:0]   insert_entry_q;
  reg  [16*HASH_WAYS-1:0]   write_entry_q;
  reg                       insert_row_valid_q;
  wire [16*HASH_WAYS-1:0]   insert_entry;
  wire                      insert_write;
  wire [6:0]                insert_row;
  wire [1:0]                insert_lane;
  wire [63:0]               insert_mask;

  wire [64*HASH_WAYS-1:0]   read_data;

  // Bypass selects for the lookup entering the read stage. The insert now in
  // the read stage is written two edges after this lookup's read, and the
  // one in the insert stage at the same edge as the read.
  wire hit_insert;
  wire hit_write;

  assign hit_insert = issue & read_valid_q & (read_bucket_q == bucket) & (read_block_q == block);
  assign hit_write = issue & insert_valid_q & (insert_bucket_q == bucket) & (insert_block_q == block);

  always @(posedge clk) begin
    if (!reset_n) begin
      read_slot_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_slot_q <= slot;
      read_valid_q <= issue;
    end
  end

  // The row valid flop is sampled here, before the edge of the read, so it
  // agrees with the macro data. A row first written at the read edge reads
  // as empty, which its zero-filled first write makes true.
  always @(posedge clk) begin
    read_block_q <= block;
    read_position_q <= position;
    read_bucket_q <= bucket;
    read_tag_q <= tag;
    read_row_valid_q <= row_valid_q[bucket[8:2]] & ~clear;
    read_from_insert_q <= hit_insert;
    read_from_write_q <= hit_write;
  end

  // Ways, bucket resolve and candidates
  genvar way;
  generate
    for (way = 0; way < HASH_WAYS; way = way + 1) begin : gen_way
      wire [15:0] macro_entry;
      wire [15:0] entry;

      mf_rf_128x64 u_way (
        .clk           (clk),
        .read_enable   (issue & ~scan_mode),
        .read_address  (bucket[8:2]),
        .read_data     (read_data[64*way +: 64]),
        .write_enable  (insert_write & ~scan_mode),
        .write_address (insert_row),
        .write_data    ({48'd0, insert_entry_q[16*way +: 16]} << (16 * insert_lane)),
        .write_mask    (insert_mask)
      );

      assign macro_entry = read_data[64*way + 16*read_bucket_q[1:0] +: 16];
      assign entry = read_from_insert_q ? insert_entry_q[16*way +: 16] :
                     read_from_write_q  ? write_entry_q[16*way +: 16] :
                     read_row_valid_q   ? macro_entry :
                                          16'd0;

      assign push_valid[way] = read_valid_q & (entry[15:12] == read_tag_q) & (entry[11:0] < read_position_q);
      assign push_candidate[12*way +: 12] = entry[11:0];

      if (way == 0) begin : gen_new
        assign insert_entry[15:0] = {read_tag_q, read_position_q};
      end

      if (way < HASH_WAYS - 1) begin : gen_shift
        assign insert_entry[16*(way+1) +: 16] = entry;
      end
    end
  endgenerate

  assign push = read_slot_q;
  assign push_position = read_position_q;

  // Insert stage
  always @(posedge clk) begin
    if (!reset_n) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= read_valid_q;
    end
  end

  always @(posedge clk) begin
    insert_block_q <= read_block_q;
    insert_bucket_q <= read_bucket_q;
    insert_entry_q <= insert_entry;
    write_entry_q <= insert_entry_q;
    insert_row_valid_q <= row_valid_q[read_bucket_q[8:2]] | (insert_write & (insert_row == read_bucket_q[8:2]));
  end

  // Block change and row valid flops. An insert of the previous block that
  // comes after the new block's first lookup is dropped, so no position
  // crosses a block boundary.
  assign table_block_next = clear ? block : table_block_q;
  assign insert_write = insert_valid_q & (insert_block_q == table_block_next);
  assign insert_row = insert_bucket_q[8:2];
  assign insert_lane = insert_bucket_q[1:0];

  // The first write to an empty row clears its other three lanes. The row's
  // valid flop is taken a cycle early, with the write made at that edge.
  assign insert_mask = insert_row_valid_q ? (64'hFFFF << (16 * insert_lane)) : {64{1'b1}};

  always @(posedge clk) begin
    if (!reset_n) begin
      table_block_q <= 1'b0;
    end else begin
      table_block_q <= table_block_next;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      row_valid_q <= 128'd0;
    end else if (clear) begin
      row_valid_q <= 128'd0;
    end else if (insert_write) begin
      row_valid_q[insert_row] <= 1'b1;
    end
  end

endmodule

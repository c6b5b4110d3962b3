// Input register, slot generation and the window-write and lookahead buses.
// Accepted beats shift into a register of the last eight, from which each
// beat b takes three jobs: the hash issue of group b-1, the window slot of
// group b-6 and the compare of group b-8. After a block ends, eight flush
// slots run from a copy of its last beats that shifts by one beat a slot,
// while the next block's first beats enter the shift register alongside.
module mf_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [31:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tready,
  output wire         accept,
  output wire         hold,

  output reg          issue_valid,
  output reg  [9:0]   issue_group,
  output reg          issue_start,
  output reg          issue_block,
  output reg          issue_full,
  output reg  [55:0]  issue_bytes,

  output reg          ww_slot,
  output reg  [9:0]   ww_group,
  output reg          ww_en,
  output reg  [6:0]   ww_line,
  output reg  [255:0] ww_data,

  output reg          la_valid,
  output reg  [9:0]   la_group,
  output reg  [5:0]   la_count,
  output reg  [279:0] la_data
);

  localparam [9:0] LAST_BEAT = 10'd1023;
  localparam [5:0] FULL_COUNT = 6'd35;

  reg  [9:0]   beat_count;
  reg          block_bit;
  reg  [255:0] recent;
  reg  [223:0] flush_buffer;
  reg  [3:0]   flush_step;
  reg  [9:0]   flush_last;
  reg          flush_block;
  reg          pending;
  reg  [2:0]   pending_last;

  // Block end and flush sequencing
  assign accept = s_axis_tvalid & s_axis_tready;

  wire block_end = accept & (s_axis_tlast | (beat_count == LAST_BEAT));
  wire flush_active = (flush_step != 4'd0);
  wire flush_final = (flush_step == 4'd8);
  wire flush_busy = flush_active & !flush_final;
  wire pending_start = pending & flush_final;
  wire pending_set = block_end & flush_busy;
  wire flush_start = (block_end & !flush_busy) | pending_start;

  // A short block that ends inside the previous flush waits for it, with
  // the input held, because the flush copy is still in use.
  assign hold = pending_set | (pending & !flush_final);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
      block_bit <= 1'b0;
      flush_step <= 4'd0;
      flush_last <= 10'd0;
      flush_block <= 1'b0;
      pending <= 1'b0;
      pending_last <= 3'd0;
    end else begin
      if (accept)
        beat_count <= block_end ? 10'd0 : beat_count + 10'd1;
      if (block_end)
        block_bit <= !block_bit;

      if (flush_start)
        flush_step <= 4'd1;
      else if (flush_final)
        flush_step <= 4'd0;
      else if (flush_active)
        flush_step <= flush_step + 4'd1;

      if (pending_start) begin
        flush_last <= {7'd0, pending_last};
        flush_block <= !flush_block;
      end else if (flush_start) begin
        flush_last <= beat_count;
        flush_block <= block_bit;
      end

      if (pending_set) begin
        pending <= 1'b1;
        pending_last <= beat_count[2:0];
      end else if (pending_start) begin
        pending <= 1'b0;
      end
    end
  end

  // Beat history and flush copy
  wire recent_clk;
  wire flush_clk;

  mf_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always @(posedge recent_clk) begin
    recent <= {s_axis_tdata, recent[255:32]};
  end

  // The first flush slot reads the history itself; later ones read the copy,
  // which fills with zeros past the block end.
  wire [255:0] flush_source = (flush_step == 4'd1) ? recent : {32'd0, flush_buffer};

  mf_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_busy),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always @(posedge flush_clk) begin
    flush_buffer <= flush_source[255:32];
  end

  wire [10:0] flush_sum = {1'b0, flush_last} + {7'd0, flush_step};

  // Hash issue
  wire accept_hash = accept & (beat_count != 10'd0);
  wire flush_hash = (flush_step == 4'd1);
  wire hash_job = accept_hash | flush_hash;
  wire issue_clk;

  mf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (hash_job),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= hash_job;
  end

  always @(posedge issue_clk) begin
    if (flush_hash) begin
      issue_group <= flush_last;
      issue_start <= (flush_last == 10'd0);
      issue_block <= flush_block;
      issue_full <= 1'b0;
      issue_bytes <= {24'd0, recent[255:224]};
    end else begin
      issue_group <= beat_count - 10'd1;
      issue_start <= (beat_count == 10'd1);
      issue_block <= block_bit;
      issue_full <= 1'b1;
      issue_bytes <= {s_axis_tdata[23:0], recent[255:224]};
    end
  end

  // Window slot. Flush window slots are the first six, and a beat of the next
  // block reaches its first window slot only after them, so the step alone
  // selects the source.
  wire       flush_window = (flush_step != 4'd0) & (flush_step <= 4'd6);
  wire       accept_window = accept & (beat_count >= 10'd6);
  wire       window_job = accept_window | (flush_window & (flush_sum >= 11'd6));
  wire [9:0] accept_window_group = beat_count - 10'd6;
  wire [9:0] flush_window_group = flush_sum[9:0] - 10'd6;
  wire [9:0] window_group = flush_window ? flush_window_group : accept_window_group;
  wire       window_write = window_job & (window_group[2:0] == 3'd1);
  wire       line_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      ww_slot <= 1'b0;
      ww_en <= 1'b0;
      ww_group <= 10'd0;
      ww_line <= 7'd0;
    end else begin
      ww_slot <= window_job;
      ww_en <= window_write;
      if (window_job) begin
        ww_group <= window_group;
        ww_line <= window_group[9:3];
      end
    end
  end

  mf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (window_write),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // Line m is complete with beat 8m+7, or at the block end in a flush slot
  always @(posedge line_clk) begin
    if (flush_window)
      ww_data <= {32'd0, flush_source[255:32]};
    else
      ww_data <= {s_axis_tdata, recent[255:32]};
  end

  // Compare slot and lookahead. A beat of the next block reaches its first
  // compare only after the flush, so flush_active selects the source.
  wire       accept_compare = accept & (beat_count[9:3] != 7'd0);
  wire       flush_compare = flush_active & (flush_sum >= 11'd8);
  wire       compare_job = accept_compare | flush_compare;
  wire [9:0] flush_compare_group = flush_sum[9:0] - 10'd8;
  wire [3:0] flush_beats_left = 4'd9 - flush_step;
  wire       lookahead_clk;

  always @(posedge clk) begin
    if (!rst_n)
      la_valid <= 1'b0;
    else
      la_valid <= compare_job;
  end

  mf_clock_gate u_lookahead_gate (
    .clk         (clk),
    .enable      (compare_job),
    .test_enable (scan_en),
    .gated_clk   (lookahead_clk)
  );

  // Beat g+8 enters the lookahead straight from the port
  always @(posedge lookahead_clk) begin
    if (flush_active) begin
      la_group <= flush_compare_group;
      la_count <= {flush_beats_left, 2'b00};
      la_data <= {24'd0, flush_source};
    end else begin
      la_group <= beat_count - 10'd8;
      la_count <= FULL_COUNT;
      la_data <= {s_axis_tdata[23:0], recent};
    end
  end

endmodule

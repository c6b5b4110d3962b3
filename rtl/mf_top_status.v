// Status, sensor sample, block count, skip count and wrap registers, held in clk
// for the register block. A clear from axil_clk arrives as a register that
// is high for one axil_clk cycle, so it takes effect at the first clk edge
// that sees it. A droop set at that edge or the one before wins, and a wrap
// of SKIPS only at that edge.
module mf_top_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        started,
  input  wire        droop_sync,

  input  wire        sample_load,
  input  wire [9:0]  sample_data,
  input  wire [1:0]  sample_sel,

  input  wire        sticky_clear,
  input  wire        wrap_clear,
  input  wire        sensor_read,

  input  wire        last_beat_out,
  input  wire [1:0]  lookups_lost,

  output reg         droop_sticky,
  output reg  [9:0]  sensor_data,
  output reg  [1:0]  sensor_sel,
  output reg         sensor_new,
  output reg  [31:0] block_count,
  output reg  [31:0] skip_count,
  output reg         skips_wrapped
);

  // Clears from axil_clk, once per request
  reg clear_seen;
  reg read_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      clear_seen <= sticky_clear;
      read_seen <= sensor_read;
    end
  end

  wire clear_now = sticky_clear & !clear_seen;
  wire read_now = sensor_read & !read_seen;

  // Droop sticky bit, masked during start-up
  wire droop_set = droop_sync & started;
  reg  droop_set_prev;

  always @(posedge clk) begin
    if (!rst_n) begin
      droop_set_prev <= 1'b0;
      droop_sticky <= 1'b0;
    end else begin
      droop_set_prev <= droop_set;
      if (droop_set)
        droop_sticky <= 1'b1;
      else if (clear_now & !droop_set_prev)
        droop_sticky <= 1'b0;
    end
  end

  // Last sensor sample
  // The sample and the two counters load in few cycles, so their clocks
  // stop in the others (runs/power_recovery.rst).
  reg  sample_load_prev;
  wire sample_clk;

  mf_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (!rst_n | sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    if (!rst_n) begin
      sensor_data <= 10'd0;
      sensor_sel <= 2'd0;
    end else begin
      sensor_data <= sample_data;
      sensor_sel <= sample_sel;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_load_prev <= 1'b0;
      sensor_new <= 1'b0;
    end else begin
      sample_load_prev <= sample_load;
      if (sample_load) begin
        sensor_new <= 1'b1;
      end else if (read_now & !sample_load_prev) begin
        sensor_new <= 1'b0;
      end
    end
  end

  // Blocks whose last beat left the east port. The handshake arrives from
  // the far end of the die, so it is registered once more beside the counter.
  reg  last_beat_seen;
  wire block_clk;

  always @(posedge clk) begin
    if (!rst_n)
      last_beat_seen <= 1'b0;
    else
      last_beat_seen <= last_beat_out;
  end

  mf_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (!rst_n | last_beat_seen),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    if (!rst_n)
      block_count <= 32'd0;
    else
      block_count <= block_count + 32'd1;
  end

  // Lookups that lost bank arbitration, one crossbar cycle after the loss
  wire skip_clk;

  mf_clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (!rst_n | (lookups_lost != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (skip_clk)
  );

  wire [32:0] skip_sum = {1'b0, skip_count} + {31'd0, lookups_lost};

  always @(posedge skip_clk) begin
    if (!rst_n)
      skip_count <= 32'd0;
    else
      skip_count <= skip_sum[31:0];
  end

  // SKIPS wrapped, W1C. The clear arrives as wrap_clear, high for one
  // axil_clk cycle, and acts once, at the first clk edge that sees it. A
  // wrap at that edge wins.
  reg  wrap_clear_seen;
  wire wrap_clear_now = wrap_clear & !wrap_clear_seen;
  wire skip_carry = skip_sum[32];

  always @(posedge clk) begin
    if (!rst_n) begin
      wrap_clear_seen <= 1'b0;
      skips_wrapped <= 1'b0;
    end else begin
      wrap_clear_seen <= wrap_clear;
      if (skip_carry)
        skips_wrapped <= 1'b1;
      else if (wrap_clear_now)
        skips_wrapped <= 1'b0;
    end
  end

endmodule

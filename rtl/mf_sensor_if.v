// Sensor clock divider, control and sample registers, and droop synchronizer.
// The control fields reach the sensor through a clk register and then
// sns_clk registers, and a sample returns through an sns_clk register that
// the clk side copies in the cycle after each sns_clk edge, so no path runs
// between sns_clk and axil_clk.
module mf_sensor_if (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       started,
  input  wire       scan_mode,

  input  wire       ctrl_sns_en,
  input  wire [1:0] ctrl_sns_sel,
  input  wire [5:0] ctrl_sns_thr,

  output wire       sns_clk,
  output reg        sns_en,
  output reg  [1:0] sns_sel,
  output reg  [5:0] sns_thr,
  input  wire [9:0] sns_data,
  input  wire       sns_valid,
  input  wire       sns_droop,

  output wire       sample_load,
  output reg  [9:0] sample_data,
  output reg  [1:0] sample_sel,
  output wire       droop_sync
);

  // Divide by 8, rising on the first cycle of each eight
  reg [2:0] divide_count;
  reg       divided_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      divide_count <= 3'd0;
      divided_clk <= 1'b0;
    end else begin
      divide_count <= divide_count + 3'd1;
      divided_clk <= !divide_count[2];
    end
  end

  mf_clock_mux u_clk_mux (
    .clk_func    (divided_clk),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (sns_clk)
  );

  // Control copy in clk. It loads in the cycle before each rising sns_clk
  // edge, five clk cycles before the falling edge that launches the controls
  // and three after it, so the launch never samples a register that changes
  // with it.
  reg       ctrl_en_q;
  reg [1:0] ctrl_sel_q;
  reg [5:0] ctrl_thr_q;

  always @(posedge clk) begin
    if (divide_count == 3'd7) begin
      ctrl_en_q <= ctrl_sns_en;
      ctrl_sel_q <= ctrl_sns_sel;
      ctrl_thr_q <= ctrl_sns_thr;
    end
  end

  // Sensor controls, launched on the falling edge of sns_clk. The sensor
  // holds its controls for 0.35 ns after its clock pin, which a launch on
  // the rising edge can't give without a long chain of hold buffers.
  always @(negedge sns_clk) begin
    if (!started) begin
      sns_en <= 1'b0;
      sns_sel <= 2'd0;
      sns_thr <= 6'd0;
    end else begin
      sns_en <= ctrl_en_q;
      sns_sel <= ctrl_sel_q;
      sns_thr <= ctrl_thr_q;
    end
  end

  // Sample capture, held in reset through the start-up
  reg [1:0] applied_sel;
  reg       sample_valid;

  always @(posedge sns_clk) begin
    if (!started) begin
      applied_sel <= 2'd0;
      sample_valid <= 1'b0;
    end else begin
      applied_sel <= sns_sel;
      sample_valid <= sns_valid;
    end
  end

  // The sample taken at one edge is captured at the next, with the select
  // that was applied at the sampling edge
  always @(posedge sns_clk) begin
    sample_data <= sns_data;
    sample_sel <= applied_sel;
  end

  // Copy once, in the clk cycle after the sns_clk edge
  assign sample_load = sample_valid & (divide_count == 3'd1);

  mf_pulse_sync u_droop_sync (
    .clk        (clk),
    .clear      (!started),
    .alert      (sns_droop),
    .alert_sync (droop_sync)
  );

endmodule

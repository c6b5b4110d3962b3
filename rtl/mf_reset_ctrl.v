// Reset sequencing for the clk and axil_clk domains, with the start-up counter
module mf_reset_ctrl (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       axil_clk,
  input  wire       axil_rst_n,
  output wire       stream_enable,
  output reg        core_rst_n,
  output reg        started,
  output reg  [3:0] bank_rst_n,
  output reg        seq_rst_n,
  output wire       axil_enable,
  output reg        axil_core_rst_n
);

  localparam STARTUP_CYCLES = 5'd24;

  // clk domain
  reg core_stage_n;

  mf_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (stream_enable)
  );

  always @(posedge clk) begin
    core_stage_n <= stream_enable;
    core_rst_n <= core_stage_n;
  end

  // Start-up counter
  reg [4:0] startup_count;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      startup_count <= 5'd0;
      started <= 1'b0;
    end else if (!started) begin
      startup_count <= startup_count + 5'd1;
      started <= (startup_count == STARTUP_CYCLES - 5'd1);
    end
  end

  // One copy per partition, placed at its edge
  always @(posedge clk) begin
    bank_rst_n <= {4{core_rst_n}};
    seq_rst_n <= core_rst_n;
  end

  // axil_clk domain
  reg axil_stage_n;

  mf_reset_sync u_axil_sync (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_out_n (axil_enable)
  );

  always @(posedge axil_clk) begin
    axil_stage_n <= axil_enable;
    axil_core_rst_n <= axil_stage_n;
  end

endmodule

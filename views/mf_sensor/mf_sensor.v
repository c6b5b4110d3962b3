// Behavioural model of the thermal and droop sensor, driven from mf_sensor_pkg
`timescale 1ns / 1ps

module mf_sensor (
  input  wire       sns_clk,
  input  wire       sns_en,
  input  wire [1:0] sns_sel,
  input  wire [5:0] sns_thr,
  output reg  [9:0] sns_data,
  output reg        sns_valid,
  output wire       sns_droop
);

  // Outputs are valid 0.35 to 1.35 ns after the clock pin
  localparam real OUTPUT_DELAY = 0.7;

  reg       started;
  reg       enable;
  reg [5:0] threshold;

  initial begin
    started = 1'b0;
    enable = 1'b0;
    threshold = 6'd0;
    sns_data = 10'd0;
    sns_valid = 1'b0;
  end

  // Control capture and sampling
  always @(posedge sns_clk) begin
    started <= 1'b1;
    enable <= sns_en;
    threshold <= sns_thr;
    mf_sensor_pkg::sample_time <= $realtime;
    mf_sensor_pkg::sample_count <= mf_sensor_pkg::sample_count + (sns_en ? 1 : 0);
    mf_sensor_pkg::last_en <= sns_en;
    mf_sensor_pkg::last_sel <= sns_sel;
    mf_sensor_pkg::last_thr <= sns_thr;
    sns_valid <= #(OUTPUT_DELAY) sns_en;
    if (sns_en)
      sns_data <= #(OUTPUT_DELAY) mf_sensor_pkg::channel[sns_sel];
  end

  // Asynchronous alert
  wire       live_enable = started ? enable : mf_sensor_pkg::powerup_en;
  wire [5:0] live_threshold = started ? threshold : mf_sensor_pkg::powerup_thr;

  assign sns_droop = mf_sensor_pkg::droop_force
                   | (live_enable & (mf_sensor_pkg::channel[1][9:4] < live_threshold));

endmodule

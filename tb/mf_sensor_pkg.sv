// Sensor stimulus and observations shared by the testbench and the sensor model
package mf_sensor_pkg;

  // Channel codes: 0 die temperature, 1 core supply, 2 sensor supply, 3 reference
  logic [9:0] channel [0:3] = '{10'h1a3, 10'h2c5, 10'h2b9, 10'h200};

  // Forced alert, on top of the one from the supply code
  bit droop_force = 1'b0;

  // Control state that the sensor holds before its first sns_clk edge
  bit         powerup_en = 1'b0;
  logic [5:0] powerup_thr = 6'd0;

  // Seen by the model at each sns_clk edge
  real         sample_time = 0.0;
  int unsigned sample_count = 0;
  bit          last_en = 1'b0;
  logic [1:0]  last_sel = 2'd0;
  logic [5:0]  last_thr = 6'd0;

  function automatic logic [5:0] supply_code();
    return channel[1][9:4];
  endfunction

endpackage

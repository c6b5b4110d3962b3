# Culiacan-MF top level, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.tcl]

# Clocks
# scan_mode selects clk in place of the divided sample clock, so the sensor
# domain shifts on clk and has no clock of its own in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sensor's figures are one set for every corner, so its own arcs carry
# the derate of a macro with a typical view alone.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */mf_sensor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */mf_sensor]

# Mode
# Shift mode opens every clock gate and selects clk at the sensor clock mux.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port loads
set_load 5 [all_outputs]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core clock ports: stream, scan chains
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_* m_seq_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports {s_axis_* m_seq_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register clock ports: AXI4-Lite
set register_clock [at_mean_arrival axil_clk]
set_input_delay {*}$register_clock -max 2000 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$register_clock -min 0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$register_clock -max 2000 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$register_clock -min 0 [get_ports s_axil_* -filter "direction == output"]

# Resets
# Both resets assert asynchronously into their synchronizers and the ready
# gates behind them. The bound keeps an assertion within one cycle of the
# pin, and the release is retimed by the synchronizer, so hold does not apply.
set_max_delay $mf_period -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# Sensor
# The droop alert is asynchronous and sets the pulse catcher, which is kept
# off the scan chains. The bound keeps it within one cycle of the sensor pin,
# and without a launching clock hold does not apply.
set_max_delay $mf_period -ignore_clock_latency -from [get_pins u_sensor/sns_droop]
set_false_path -hold -from [get_pins u_sensor/sns_droop]

# Culiacan-MF top level, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.tcl]

# Clocks
create_clock -name clk -period $mf_period [get_ports clk]
create_clock -name axil_clk -period [expr {2 * $mf_period}] [get_ports axil_clk]

# The sample clock is clk divided by 8. It is defined on the buffer that the
# clock mux wrapper places after the mux, because a clock on the divider
# register's own output stops the clock tree builder.
create_generated_clock -name sns_clk -source [get_ports clk] -divide_by 8 \
  [get_pins u_sensor_if.u_clk_mux.u_clk_buf/Y]

set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk sns_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk sns_clk}]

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
# Functional mode holds scan shift off and selects the divided sample clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port loads
set_load 5 [all_outputs]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# West edge: input stream
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 450 [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_* -filter "direction == output"]

# East edge: output stream
set_input_delay {*}$core_clock -max 450 [get_ports m_seq_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [get_ports m_seq_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 400 [get_ports m_seq_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [get_ports m_seq_* -filter "direction == output"]

# North edge: AXI4-Lite registers
set register_clock [at_mean_arrival axil_clk]
set_input_delay {*}$register_clock -max 1100 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$register_clock -min 0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$register_clock -max 1100 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$register_clock -min 0 [get_ports s_axil_* -filter "direction == output"]

# South edge: scan chains
# Scan ports are timed in mode shift alone. The scan inputs are held static
# outside shift, and the scan outputs show functional registers that nothing
# samples, so their paths are cut here.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# Resets
# Both resets assert asynchronously into their synchronizers and the ready
# gates behind them. The bound keeps an assertion within one cycle of the
# pin, and the release is retimed by the synchronizer, so hold does not apply.
set_max_delay $mf_period -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# Sensor
# The droop alert is asynchronous and sets the pulse catcher directly. The
# bound keeps it within one cycle of the sensor pin, and without a launching
# clock hold does not apply. The sample interface (sns_en, sns_sel, sns_thr,
# sns_data, sns_valid) is timed by the sensor's Liberty against sns_clk.
set_max_delay $mf_period -ignore_clock_latency -from [get_pins u_sensor/sns_droop]
set_false_path -hold -through [get_pins u_sensor/sns_droop]

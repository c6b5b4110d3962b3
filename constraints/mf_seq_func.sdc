# Culiacan-MF partition mf_seq, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.tcl]

# Clock
create_clock -name clk -period $mf_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view alone, so their own delays carry a
# wider derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Mode
# Functional mode holds scan shift off and the macros' enables free.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port loads
set_load 5 [all_outputs]

# Port drivers
# Block timing views are written from this file without the line below,
# because the abstract would count the clock port's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every port is registered at the partition edge. The budgets come from the
# flat timing of the routed top, port by port, so that they hold at either
# speed grade (doc/timing.rst): the top's arrival plus 50 ps where the
# partition has room at 909 ps, and less where it has not.
set core_clock [at_mean_arrival clk]

# West edge: window writes, lookahead and bank results in, credits out
# The controls that enable clock gates near the root of the tree arrive
# early and get the most of the cycle. Banks 1 and 3 sit beside the
# partition and deliver their results well before banks 0 and 2.
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -max 550 [get_ports {ww_en ww_slot* la_valid}]
set_input_delay {*}$core_clock -max 690 [get_ports {ww_line* ww_group*}]
set_input_delay {*}$core_clock -max 740 [get_ports ww_data*]
set_input_delay {*}$core_clock -max 620 [get_ports la_count*]
set_input_delay {*}$core_clock -max 720 [get_ports la_group*]
set_input_delay {*}$core_clock -max 730 [get_ports la_data*]
set_input_delay {*}$core_clock -max 740 [get_ports res0_*]
set_input_delay {*}$core_clock -max 550 [get_ports {res1_* res3_*}]
set_input_delay {*}$core_clock -max 760 [get_ports res2_*]
# Hold budgets, as for the banks (runs/hold_budgets.rst)
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 80 [get_ports {ww_* la_*}]
set_input_delay {*}$core_clock -min 70 [get_ports res*]
set_output_delay {*}$core_clock -max 550 [get_ports cr_*]
set_output_delay {*}$core_clock -min 0 [get_ports cr_*]

# East edge: output stream
set_input_delay {*}$core_clock -max 580 [get_ports m_seq_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [get_ports m_seq_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 690 [get_ports m_seq_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [get_ports m_seq_* -filter "direction == output"]

# Scan chains
set_input_delay {*}$core_clock -max 610 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 550 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Culiacan-MF partition mf_bank, functional mode (times in ps, loads in fF)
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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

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

# Every port is registered at the partition edge. The budgets of the spine
# ports come from the flat timing of the routed top, port by port, so that
# they hold at either speed grade (doc/timing.rst): the top's wires to the
# four banks take up to 650 ps of the cycle.
set core_clock [at_mean_arrival clk]

# Spine edge: lookups, window writes and lookahead in, results out
set_input_delay {*}$core_clock -max 550 [get_ports rst_n]
set_input_delay {*}$core_clock -max 680 [get_ports lkp_*]
set_input_delay {*}$core_clock -max 690 [get_ports {ww_line* ww_group*}]
set_input_delay {*}$core_clock -max 680 [get_ports ww_data*]
set_input_delay {*}$core_clock -max 660 [get_ports {la_count* la_group* la_data*}]
# The clock gates' enables arrive early and get the most of the cycle
set_input_delay {*}$core_clock -max 550 [get_ports {ww_en ww_slot* la_valid}]
# Hold budgets: the top delivers the spine buses at least this late, so
# that their hold padding sits once at the top's drivers and not at every
# bank's inputs (runs/hold_budgets.rst)
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 30 [get_ports lkp_*]
set_input_delay {*}$core_clock -min 20 [get_ports {ww_* la_*}]
set_output_delay {*}$core_clock -max 700 [get_ports res_*]
set_output_delay {*}$core_clock -min 0 [get_ports res_*]

# Scan chains
set_input_delay {*}$core_clock -max 550 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 550 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

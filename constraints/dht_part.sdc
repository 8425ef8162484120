# Partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow reads this file without a sign-off mode. It then gets the
# functional clock and leaves scan_en free, so that the scan paths are
# repaired for hold as well.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clk_core
set core_period [expr {$mode eq "shift" ? 40.0 : 8.3167}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Hold scan_en and test_mode low, which is functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold scan_en and test_mode high, which shifts every chain
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Hold test_mode low in the flow. Left free, it would time the reset
  # bypass as a path from the port to every flop, which no mode has.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# A load of 25 fF stands for about 100 um of wire to the top's register.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.025 [all_outputs]

# Design rules
# Data transitions stay at or under the tables' second-to-last index, and
# clock transitions under the index that holds sign-off's 150 ps at the
# typical corner. The capacitance limit is the x2 cells' own.
set_max_transition 1.263 [current_design]
set_max_transition 0.3294 -clock_path [all_clocks]
set_max_capacitance 0.6 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set outside [at_mean_arrival clk_core]

# Hit stream
# The top's 3.3 ns at its hit ports plus 0.5 ns for its port buffer and the
# wire up to these pins, which no register breaks.
set hit_budget 3.8
set_input_delay {*}$outside -max $hit_budget [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$outside -max $hit_budget [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# North edge
# The top gets 60% of the core period (4.99 ns) for up to 2.7 mm of wire
# between these pins and its centre registers. The partition keeps 40%.
set north_budget [expr {0.6 * 8.3167}]
set north_inputs [get_ports {xing_* cfg_* acc_*}]
set north_outputs [get_ports {clu_* rd_valid rd_data[*] rd_last}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# Readout flow control
# The top ties rd_ready high beside the pin, so its port buffer needs only
# 20% of the period, and the partition keeps 80% for the record logic that
# rd_ready steps. Shift mode keeps the north edge's budget.
set ready_budget [expr {$mode eq "shift" ? $north_budget : 0.2 * 8.3167}]
set_input_delay {*}$outside -max $ready_budget [get_ports rd_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rd_ready]

# Core reset
# The release comes from a register in the band right above the partition,
# so the top needs only 40% of the period (3.33 ns in func). The partition
# keeps 60% for the reset tree to its 3,700 flops.
set reset_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# Scan
# Each side of a scan port gets 40% of the period of the mode. scan_en and
# test_mode settle while the tester holds the clock, so they get no external
# delay, which matters only in the flow because the modes hold them constant.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Scan enable in the flow
if {$mode eq "flow"} {
  # Give scan_en four core periods for setup and keep its hold check on the
  # launch edge, because it changes only with the 40 ns tester clock
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow reads this file without a sign-off mode. It then gets the
# functional clocks and leaves scan_en free, so that the scan paths are
# repaired for hold as well.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clk_core
set core_period [expr {$mode eq "shift" ? 40.0 : 8.3167}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_link
# In shift mode the tester drives both clock ports with the same 40 ns
# waveform, and the two clocks are timed as one synchronous pair.
set link_period [expr {$mode eq "shift" ? 40.0 : 6.2375}]
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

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
# A load of 20 fF stands for a neighbouring block's input and its wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_link}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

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

set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# Hit streams
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $hit_inputs
set_input_delay {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports {hit*_ready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {hit*_ready}]

# Commands
set_input_delay {*}$core_outside -max 3.7 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 3.7 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_ready]

# Readout
set_input_delay {*}$core_outside -max 3.7 [get_ports ro_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$core_outside -max 3.7 [get_ports {ro_valid ro_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {ro_valid ro_data[*]}]

# Trigger stream
set_input_delay {*}$link_outside -max 2.5 [get_ports trg_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports trg_ready]
set_output_delay {*}$link_outside -max 2.5 [get_ports {trg_valid trg_data[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {trg_valid trg_data[*]}]

# Scan
# Each side of a scan port gets 40% of the period of the mode. Every chain
# starts in u_part0 on clk_core and ends on the link flops of the top's own
# segment, so scan_out is timed against clk_link. scan_en and test_mode
# settle while the tester holds the clocks, so they get no external delay,
# which matters only in the flow because the modes hold them constant.
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$link_outside -max [expr {0.4 * $link_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[*]}]

# Clock-domain crossings
if {$mode ne "shift"} {
  # clk_link comes from the serializer and has no phase relation to clk_core.
  # The group is kept with -allow_paths so that the bounds below still apply.
  set_clock_groups -asynchronous -allow_paths -group clk_core -group clk_link

  # Bound the data delay of every path between the two clocks to 5 ns and
  # cut its hold check. These paths end on dht_sync first stages or on the
  # trigger output register, which reads a FIFO entry only after its
  # synchronized write pointer. The bound keeps the skew between the Gray
  # pointer bits below one clk_link period.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link] 5.0
  set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core] 5.0
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
  set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
}

# Synchronizer inputs in shift mode
# Shift mode times the two clocks as one tester clock, but the functional
# crossings into dht_sync first stages carry nothing while the chains shift,
# and the clk_link tree is about 3.5 ns shorter than the clk_core trunk, so
# their hold check is cut. The chains themselves cross the clocks through
# lockup latches, which stay timed.
if {$mode eq "shift"} {
  set sync_inputs [get_pins {*_sync.stage1*/D}]
  set_false_path -hold -from [get_clocks clk_link] -to $sync_inputs
  set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs
}

# Reset ports
# rst_core_n and rst_link_n are asynchronous. Each goes to its own reset
# synchronizer, and rst_core_n also to a dht_sync that stops the link side.
# Bound each to one period of its own clock and cut hold, because the
# synchronizers take up the release.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports rst_link_n] $link_period
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# Scan enable in the flow
if {$mode eq "flow"} {
  # Give scan_en four core periods for setup and keep its hold check on the
  # launch edge, because it changes only with the 40 ns tester clock
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]

  # Cut its setup check into clk_link, because in shift mode the two clocks
  # are one tester clock and the crossing bound does not apply
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_link]
}

# Partition settings
set design dht_part
set build build/dht_part
source flow/lib/kit.tcl
source flow/lib/scan.tcl
set_thread_count 4

# Views and constraints
set hard_blocks {}
set clock_period 8.3167
set sdc_file [constraints_file $design $clock_period]

# Floorplan, on the site grid of 0.48 by 3.78. The height is the strip's
# less the top's band, and the width gives 52% routed utilization at the
# routed area of run route-4. The banks leave a 245 um pin gap.
set die_width 1814.40
set die_height 899.64
set macro_halo 20.0
set gap_margin 4.0

# Metal4 straps in the logic, alternating VSS and VDD
set strap_pitch 50.4
set strap_offset 12.0
set strap_width 2.2

# Layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical {Metal2 Metal4}

# Placement, derived from 52% routed and the growth of 12.6% from placed to
# routed utilization in run route-2
set placement_density 0.55
set placed_utilization_pct {44.0 48.5}

# Scan
set scan_chain_count 8
set scan_column_width 40.0

# Floorplan targets held by the floorplan check
set macro_plan {
  {RM_IHPSG13_1P_512x64_* *u_lb0* R0 west north}
  {RM_IHPSG13_1P_512x64_* *u_lb1* R0 east north}
  {RM_IHPSG13_1P_512x16_* *u_walk* MX west south}
  {RM_IHPSG13_1P_256x64_* *u_tof* MX east south}
}
set bank_width 784.48
set pin_plan [list \
  [list {hit_*} bottom 0 [expr {$die_width / 2}]] \
  [list {scan_in*} left 0 $die_height] \
  [list {scan_out*} right 0 $die_height] \
  [list {*} top $bank_width [expr {$die_width - $bank_width}]]]
set top_signal_layer Metal5
set top_supply_layer Metal5

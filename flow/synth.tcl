# Synthesis
yosys -import
set design $::env(DESIGN)
set build build/$design
set period_ps $::env(CLOCK_PERIOD_PS)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
file mkdir $build

# Keep clock gates, latches and scan flops out of mapping
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1
              sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
              sg13g2_dlygate4sd3_1 sg13g2_antennanp} {
  lappend dont_use -dont_use $cell
}

# Read cells and kit macros as black boxes
puts "\[flow\] read libraries"
read_liberty -lib $stdcell_lib
foreach lib [lsort [glob build/kit/lib/*_slow_1p08V_125C.lib]] {
  read_liberty -lib $lib
}

# Elaborate the RTL
puts "\[flow\] elaborate $design"
set slang_args [list -j 4 --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -check -top $design

# Mark the registers of the listed modules to be kept. Flat synthesis merges
# equal registers of different copies, so the four lanes' broadcast registers
# would otherwise collapse into one flop that drives every partition.
set kept_modules [expr {[info exists ::env(KEEP_MODULES)] ? $::env(KEEP_MODULES) : ""}]
foreach module $kept_modules {
  setattr -set keep 1 {t:$*dff*} a:src=*/$module.sv* %i
}

# Flatten and keep register names
puts "\[flow\] generic synthesis"
synth -top $design -flatten -noabc
yosys rename -wire

# List synchronizer flops by their source file, since flattening drops module names
tee -q -o $build/sync_flops.txt select -list {t:$_*DFF*} {a:src=*sync*} %i

# Map flops, then logic for delay at the clock period
puts "\[flow\] map to cells"
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt -purge
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script flow/abc_delay.script -liberty $stdcell_lib {*}$dont_use -constr $build/abc.constr -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Drop the parameters that elaboration leaves on black boxes, because the
# placer's netlist reader takes none
foreach module $blackboxes {
  tee -q -o $build/blackbox_cells.txt dump t:$module
  set text [read [set channel [open $build/blackbox_cells.txt]]]
  close $channel
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $text]] {
    if {![string match parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

# Write netlist and reports
puts "\[flow\] write netlist"
tee -q -o $build/synth_check.txt check -mapped
set stat_libs [list -liberty $stdcell_lib]
foreach lib [lsort [glob build/kit/lib/*_slow_1p08V_125C.lib]] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build/synth_stat.txt stat {*}$stat_libs
tee -q -o $build/synth_stat_nobuf.txt stat {*}$stat_libs {t:sg13g2_buf_*} %n

# Count cells and area with and without buffers
proc stat_figures {file} {
  set text [read [set channel [open $file]]]
  close $channel
  regexp {\n\s+(\d+)\s+\S+\s+cells\n} $text -> cells
  regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
  set macros 0
  set macro_area 0.0
  foreach {line count name} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(RM_\S+)$} $text] {
    incr macros $count
  }
  return [list $cells $area $macros]
}
lassign [stat_figures $build/synth_stat.txt] all_cells all_area macros
lassign [stat_figures $build/synth_stat_nobuf.txt] logic_cells logic_area
set summary [open $build/synth_cells.txt w]
puts $summary "design $design"
puts $summary "macros $macros"
puts $summary "cells_all [expr {$all_cells - $macros}]"
puts $summary "cells_logic_without_buffers [expr {$logic_cells - $macros}]"
puts $summary "area_all_um2 $all_area"
puts $summary "area_logic_without_buffers_um2 $logic_area"
close $summary
puts "\[flow\] [expr {$all_cells - $macros}] cells, [expr {$logic_cells - $macros}] without buffers, area $all_area um2 with macros"
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

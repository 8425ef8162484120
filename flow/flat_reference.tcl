# Flat timing: count the port budgets from the top's own registers
#
# The top's constraints give each port budget against the register nearest
# the mean clock arrival (at_mean_arrival of the sign-off command's SDC
# helper). In the sign-off command's run at the top each partition copy is a
# Liberty model, so that mean is taken over the top's own registers alone,
# and the views that chip integration receives are written against it. In
# the flat netlist the copies' registers join the mean, and the reference
# register becomes a partition flop whose fast-corner arrival lies 0.244 ns
# before the top's registers (release build, run release-1), since the
# copies' trees are buffers and the top's trunk holds delay cells, which
# scale differently between the corners. The flat run would then time every
# port against a clock that neither the sign-off run nor the views use.
# flow/flat_timing.tcl sources this file right after the helper, so that
# the helper leaves the copies' register pins out of the mean and out of
# the choice of reference register.

if {[info commands ::clock_arrival::latencies] eq ""} {
  error "flat_reference.tcl: the SDC helper defines no ::clock_arrival::latencies to narrow"
}
rename ::clock_arrival::latencies ::clock_arrival::latencies_with_copies
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  set left 0
  dict for {clock pins} [latencies_with_copies $skip] {
    dict for {pin corners} $pins {
      if {[regexp {^u_part[0-3]/} [sta::get_full_name $pin]]} {
        incr left
        continue
      }
      dict set found $clock $pin $corners
    }
  }
  set ::flat_reference_left $left
  return $found
}

# Placed timing of the lag array at the slow corner: the point broadcast into
# the products, the lag sums' add with wrap, and the holding-bank read, with
# the loop filter and the line store's tap transport beside them
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst_into {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "lag_paths: no pin matches $pattern"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(LAG_PATHS_REPORT) w]
puts $report [format "%-18s %8s  %s" group slack "start -> end"]
foreach {group pattern} {
  point_broadcast  u_core.u_correlator.product_*/D
  lag_sum          u_core.u_correlator.lag_sum*/D
  hold             u_core.u_correlator.hold\[*/D
  holding_read     u_core.u_correlator.hold_data*/D
  loop_filter      u_core.u_loop_filter.*/D
  tap_transport    u_core.u_resampler.pair_*/D
} {
  lassign [worst_into $pattern] slack start end
  puts $report [format "%-18s %8.3f  %s -> %s" $group $slack $start $end]
}

# Where the lag array stands: the middle of each register group, and the
# box around the central 80% of the window and product registers
proc spread {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] == 0} {
    error "lag_paths: no instance matches $pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set low [expr {int(0.1 * $count)}]
  set high [expr {int(0.9 * $count) - 1 < $low ? $low : int(0.9 * $count) - 1}]
  return [list $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
puts $report ""
puts $report [format "%-16s %6s %16s %30s" group cells "middle (um)" "central 80% x, y (um)"]
foreach {group pattern} {
  products       u_core.u_correlator.product_*
  window         u_core.u_correlator.window*
  lag_sums       u_core.u_correlator.lag_sum*
  holding_bank   u_core.u_correlator.hold?*
  read_register  u_core.u_correlator.hold_data*
  point          u_core.u_correlator.point_value*
  loop_filter    u_core.u_loop_filter.*
} {
  lassign [spread $pattern] count x y x_low x_high y_low y_high
  puts $report [format "%-16s %6d %7.0f, %6.0f   %5.0f to %5.0f, %5.0f to %5.0f" $group $count $x $y \
    $x_low $x_high $y_low $y_high]
}

close $report

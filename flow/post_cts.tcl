# Timing repair behind the clock tree

# The constraints are read again with the tree in place, so that clocks are
# propagated and the laser clock takes its latency through the toggle flop
# and its pad instead of the estimate used before the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $::env(DESIGN_DIR)/reduction_leaves.tcl
source $::env(DESIGN_DIR)/laser_leaves.tcl

estimate_parasitics -placement

# Clock-path slew
# The tree builder aims its slew at the register pins alone, so an input
# pad, a clock gate or a small cell on a long trunk can still pass the
# clock-path limit of the constraints. Every net of the tree whose loads
# reach 80% of that limit, which leaves room for the routed wires, gets its
# driver one size larger. A driver that comes in one size (a pad, a clock
# gate) gets a buffer beside it instead, inside the core, which is then
# sized in the same way.
set slew_target [expr {0.8 * $::clock_path_slew}]
set sizes {1 2 4 8 16}
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set buffered {}
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  set left {}
  foreach driver [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    if {[llength [get_property $driver clocks]] == 0} {
      continue
    }
    set net [get_nets -of_objects $driver]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$worst <= $slew_target} {
      continue
    }

    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set larger ""
    if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size in $sizes} {
      set larger [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    }
    if {$larger ne ""} {
      replace_cell $cell ${family}_$larger
      incr changed
    } elseif {![dict exists $buffered [get_full_name $driver]]} {
      set box [[$block findInst [get_full_name $cell]] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / $micron}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / $micron}]
      set name clkslew_[dict size $buffered]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name $name -net_name $name
      dict set buffered [get_full_name $driver] 1
      incr changed
    } else {
      lappend left [format "%s (%s) %.3f ns" [get_full_name $driver] $master $worst]
    }
  }
  puts [format "Clock-path slew, round %d: %d cells sized or buffered, %d nets left above %.3f ns" \
    $round $changed [llength $left] $slew_target]
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach entry $left {
  puts "  left: $entry"
}

repair_timing_helper

detailed_placement
check_placement
estimate_parasitics -placement

source $::env(DESIGN_DIR)/corner_slack.tcl
report_corner_slack "clock tree, after repair"
source $::env(DESIGN_DIR)/reset_nets.tcl
report_reset_networks "clock tree, after repair" $::env(CORNERS)

# Buffer trees of the reset networks, planned from the sinks' places

# Placement's repair strings a reset's loads on long chains of small
# buffers (22 stages and 5.2 ns for the datapath reset in release 1.1).
# Every reset network with more loads than one buffer may drive, or with
# more stages than a tree of that fanout needs, is taken apart here and
# built again as a tree of geometric clusters, before the clock tree, so
# that the tree builder and every later repair time the resets through it.
# The tree is then kept from the repairs.
source $::env(DESIGN_DIR)/reset_nets.tcl

set fanout $::env(RESET_TREE_FANOUT)
set slew_target $::env(RESET_TREE_SLEW)
set sizes {1 2 4 8 16}
set block [ord::get_db_block]

estimate_parasitics -placement

source $::env(DESIGN_DIR)/split_evenly.tcl

# Repeater of a given family and size at a point inside the core, driving
# its own new net
proc reset_repeater {block name family size x y} {
  set master [[ord::get_db] findMaster sg13g2_${family}_$size]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [reset_signal_iterm $inst 1] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc reset_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Networks to rebuild
set built {}
set index 0
dict for {name count} [reset_roots] {
  set root [$block findNet $name]
  set network [reset_network $root]
  set sinks [dict get $network sinks]
  set planned [expr {int(ceil(log(max([llength $sinks], 2)) / log($fanout))) + 1}]
  if {[llength $sinks] <= $fanout && [dict get $network depth] <= $planned} continue
  if {[dict get $network held]} {
    puts "Reset tree: [reset_driver_name $root] left as it is, since part of it is dont_touch"
    continue
  }
  set old_repeaters [llength [dict get $network repeaters]]
  set old_depth [dict get $network depth]

  # The old repeaters go, and every load waits on the root net's driver
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst [dict get $network repeaters] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $network nets] {
    odb::dbNet_destroy $net
  }

  # One tree for each polarity that the loads take. Its points are
  # {x y ITerm}, the loads first and then the repeaters of each level.
  set driver_box ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [[$iterm getInst] getBBox]
    }
  }
  set tree_repeaters {}
  set depth 0
  foreach parity {0 1} family {buf inv} {
    set points {}
    foreach sink $sinks {
      lassign $sink iterm sink_parity
      if {$sink_parity != $parity} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $x $y $iterm]
    }
    if {[llength $points] == 0} continue

    set level 0
    while {[llength $points] > $fanout || $level == 0} {
      incr level
      set groups [split_evenly $points [expr {int(ceil(double([llength $points]) / $fanout))}]]
      set next {}
      set number 0
      foreach group $groups {
        lassign [reset_centre $group] x y
        set inst [reset_repeater $block reset_tree${index}_${parity}_${level}_[incr number] buf 1 $x $y]
        set net [[reset_signal_iterm $inst 1] getNet]
        foreach point $group {
          [lindex $point 2] connect $net
        }
        lappend tree_repeaters [list $level $inst]
        lappend next [list $x $y [reset_signal_iterm $inst 0]]
      }
      set points $next
    }

    # The trunk stands beside the root's driver and takes the polarity
    lassign [reset_centre $points] x y
    if {$driver_box ne ""} {
      set x [$driver_box xMax]
      set y [$driver_box yMin]
    }
    set inst [reset_repeater $block reset_tree${index}_${parity}_trunk $family 1 $x $y]
    set net [[reset_signal_iterm $inst 1] getNet]
    foreach point $points {
      [lindex $point 2] connect $net
    }
    [reset_signal_iterm $inst 0] connect $root
    lappend tree_repeaters [list [incr level] $inst]
    set depth [expr {max($depth, $level)}]
  }
  lappend built [list $root $tree_repeaters [llength $sinks] $old_repeaters $old_depth $depth]
  incr index
}
global_connect

# Every repeater is placed legally, then sized from the leaves up: the
# smallest cell whose loads see at most the target slew
detailed_placement
estimate_parasitics -placement
foreach entry $built {
  lassign $entry root tree_repeaters
  foreach item [lsort -integer -index 0 $tree_repeaters] {
    set inst [lindex $item 1]
    set cell [get_cells [$inst getName]]
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> family
    set output [get_pins [$inst getName]/[[[reset_signal_iterm $inst 1] getMTerm] getName]]
    foreach size $sizes {
      replace_cell $cell sg13g2_${family}_$size
      set worst 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $slew_target} break
    }
  }
}
detailed_placement
check_placement
estimate_parasitics -placement

# Kept from the repairs and the tree builder from here on
foreach entry $built {
  lassign $entry root tree_repeaters sink_count old_repeaters old_depth depth
  set names [lmap item $tree_repeaters { [lindex $item 1] getName }]
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets [lmap name $names { string cat $name _net }]]
  set counts [dict create]
  foreach item $tree_repeaters {
    dict incr counts [[[lindex $item 1] getMaster] getName]
  }
  puts [format "Reset tree: %s, %d loads, %d repeaters in %d stages in place of %d in %d (%s)" \
    [reset_driver_name $root] $sink_count [llength $tree_repeaters] $depth $old_repeaters $old_depth \
    [join [lmap {master count} $counts { string cat "$count $master" }] {, }]]
}

source $::env(DESIGN_DIR)/corner_slack.tcl
report_reset_networks "planned trees, before the clock tree" $::env(CORNERS)

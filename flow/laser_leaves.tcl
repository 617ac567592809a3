# The laser pad flops and the las_clk toggle flop under one root buffer

# The tree builder clusters the 26 flops of the east strip by place, so the
# strip's north half split from the toggle flop's branch more than 1 ns
# above the flops. las_clk and the data it frames then share only the tree
# above that point, and the derate of everything below counts in their
# skew. We give the 26 flops a balanced subtree of their own along the
# strip: four leaves, two branches and a root in the middle, hung where the
# toggle flop's branch was three stages above its flops. Everything above
# the root is then common to clock and data.
global laser_buffer laser_longest_run
set block [ord::get_db_block]
set leaf_fanout_limit 8
set attach_stages 3
set laser_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set micron [$block getDbUnitsPerMicron]

# The placement's estimate takes clock wires at 2.5 ohm/um, and a strip of
# 2 mm driven from its middle reads far above the clock-path slew limit,
# which the slew step after this one would answer with buffers beside the
# driver that change nothing. Wires are therefore kept to 260 um a stage.
set laser_longest_run [expr {260 * $micron}]

proc subtree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc subtree_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Buffer at a place, driving a clock net named after it. The net takes a suffix,
# since a netlist reader may refuse a cell and a wire of one name.
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::laser_buffer $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$::laser_buffer getWidth]}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# Net from one place to another, with repeaters where the run is long
proc clock_run {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {int(ceil(double($length) / $::laser_longest_run))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    set input [clock_buffer ${name}_repeater_$piece $input $x $y]
  }
  return $input
}

set flops {}
set toggle NULL
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_laser_out\.las_(clk|valid|data)_q} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {[string match *las_clk_q* [$inst getName]]} {
    set toggle $inst
  }
}
if {[llength $flops] != 26 || $toggle eq "NULL"} {
  utl::error FLW 41 "Laser leaves: [llength $flops] laser flops found, 26 with the toggle flop expected"
}

# Attachment above the toggle flop, through buffers only
set attach [[$toggle findITerm CLK] getNet]
for {set stage 0} {$stage < $attach_stages} {incr stage} {
  set driver [subtree_driver $attach]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 42 "Laser leaves: the toggle flop's clock is not driven by $attach_stages buffer stages"
  }
  set attach [[[$driver getInst] findITerm A] getNet]
}
set attach_place [[[subtree_driver $attach] getInst] getLocation]

# Four leaves of six or seven flops in order along the strip, each west of
# its flops' centre
set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $flops]
set leaf_count 4
set groups {}
set leaf_places {}
set first 0
set west ""
for {set leaf_index 0} {$leaf_index < $leaf_count} {incr leaf_index} {
  set last [expr {int(round(($leaf_index + 1) * [llength $flops] / double($leaf_count))) - 1}]
  set group [lrange $flops $first $last]
  set first [expr {$last + 1}]
  if {[llength $group] >= $leaf_fanout_limit} {
    utl::error FLW 43 "Laser leaves: [llength $group] flops on one leaf, over [expr {$leaf_fanout_limit - 1}]"
  }
  set y 0
  foreach flop $group {
    lassign [$flop getLocation] flop_x flop_y
    incr y $flop_y
    set west [expr {$west eq "" ? $flop_x : min($west, $flop_x)}]
  }
  lappend groups $group
  lappend leaf_places [expr {$y / [llength $group]}]
}
set x [expr {$west - round(12 * $micron)}]

# Root in the middle, branches between their two leaves
set branch_ys [list [expr {([lindex $leaf_places 0] + [lindex $leaf_places 1]) / 2}] \
  [expr {([lindex $leaf_places 2] + [lindex $leaf_places 3]) / 2}]]
set root_y [expr {([lindex $branch_ys 0] + [lindex $branch_ys 1]) / 2}]
set root_net [clock_buffer laser_clock_root [clock_run laser_clock_feed $attach $attach_place [list $x $root_y]] \
  $x $root_y]

set emptied {}
foreach branch_index {0 1} branch_y $branch_ys {
  set branch_net [clock_buffer laser_clock_branch_$branch_index \
    [clock_run laser_clock_branch_$branch_index $root_net [list $x $root_y] [list $x $branch_y]] $x $branch_y]
  foreach leaf_index [list [expr {2 * $branch_index}] [expr {2 * $branch_index + 1}]] {
    set leaf_y [lindex $leaf_places $leaf_index]
    set leaf_net [clock_buffer laser_clock_leaf_$leaf_index \
      [clock_run laser_clock_leaf_$leaf_index $branch_net [list $x $branch_y] [list $x $leaf_y]] $x $leaf_y]
    foreach flop [lindex $groups $leaf_index] {
      set clock_pin [$flop findITerm CLK]
      lappend emptied [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    puts [format "Laser leaves: laser_clock_leaf_%d drives %d flops around y = %.1f um" $leaf_index \
      [llength [lindex $groups $leaf_index]] [expr {double($leaf_y) / $micron}]]
  }
}

# Clock buffers whose loads all went
set removed 0
while {[llength $emptied] > 0} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[subtree_loads $net] > 0} {
      continue
    }
    set driver [subtree_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set emptied $next
}

set attach_loads [subtree_loads $attach]
if {$attach_loads > $leaf_fanout_limit} {
  utl::error FLW 44 "Laser leaves: [$attach getName] drives $attach_loads loads, over $leaf_fanout_limit"
}
set repeaters 0
foreach inst [$block getInsts] {
  if {[string match laser_clock_*_repeater_* [$inst getName]]} {
    incr repeaters
  }
}
puts [format "Laser leaves: laser_clock_root at y = %.1f um on %s (%d loads), %d repeaters, %d clock buffers left without loads removed" \
  [expr {double($root_y) / $micron}] [$attach getName] $attach_loads $repeaters $removed]

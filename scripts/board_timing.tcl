# Board timing at the pins, with the pad cells and board loads, at one corner

source [file join [file dirname [info script]] check_common.tcl]
set corner $::env(CHECK_CORNER)

# The specification's budgets at the pins: interface, ports, direction,
# clock, its edges, external delay max and min in ns, board load in pF.
# Inputs count from the edge that launches them, outputs to the edge that
# captures them. The ring's hold is checked against 0 ns.
set budgets {
  video {vid_data[*] vid_de vid_hsync vid_vsync} input vid_clk {rise fall} 6.0 1.0 {}
  laser {las_data[*] las_valid} output las_clk {rise} 7.5 -1.5 8.0
  ring {ring_in ring_load} input ring_clk {rise} 45.0 0.0 {}
  ring {ring_out} output ring_clk {rise} 45.0 0.0 10.0
}

# Ports with no board budget in the func mode
set clock_ports {clk_core vid_clk ring_clk las_clk}
set asynchronous_ports {rst_n mir_zc mir_lock}
set constant_ports {test_mode scan_en}

# The constraints' own port delays are replaced by the budgets, so that the
# table measures the specification and not a copy of it. The double data
# rate inputs are timed in two passes, one for each launching edge, so that
# each path is known by its edge.
proc set_budgets {pass} {
  foreach {interface patterns direction clock edges max min load} $::budgets {
    set ports [get_ports $patterns]
    foreach other [all_clocks] {
      unset_${direction}_delay -clock $other $ports
      unset_${direction}_delay -clock $other -clock_fall $ports
    }
    foreach edge $edges {
      if {[llength $edges] > 1 && $edge ne $pass} {
        continue
      }
      set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
      set_${direction}_delay -clock $clock {*}$fall -max $max $ports
      set_${direction}_delay -clock $clock {*}$fall -min $min $ports
    }
  }
}

proc set_loads {} {
  foreach {interface patterns direction clock edges max min load} $::budgets {
    if {$load ne ""} {
      set_load $load [get_ports $patterns]
    }
  }
}
read_timing {set_budgets rise; set_loads}

file mkdir [file dirname $::env(CHECK_TABLE)]
set table [open $::env(CHECK_TABLE) w]
puts $table "Board timing at the pins, $corner corner"
puts $table "Times count from the launching clock edge: the board's for inputs, the chip's for outputs."
puts $table [format "%-14s %-6s %-15s %8s %9s %9s %8s  %s" \
  port check clock budget arrival required margin path]

proc row {port check clock budget arrival required margin path} {
  puts $::table [format "%-14s %-6s %-15s %8s %9s %9s %8s  %s" \
    $port $check $clock $budget $arrival $required $margin $path]
}

proc point_arrival {end name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

# One check of one port: the worst path, its arrival at the pin, the time
# required there and the margin between them
proc check_port {port direction clock edge delay budget} {
  global corner
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] [get_ports $port] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set item "$corner/$port $check $clock $edge"
  if {[llength $ends] == 0} {
    report 0 $item "no timed path"
    row $port $check "$clock $edge" $budget - - - "no timed path"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set arrival [point_arrival $end $port]
  if {$arrival eq ""} {
    report 0 $item "the worst path does not pass the pin"
    row $port $check "$clock $edge" $budget - - - "no path through the pin"
    return
  }
  set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  set path [expr {$direction eq "input" ? "to [get_full_name [get_property $end endpoint]]"
    : "from [get_full_name [get_property $end startpoint]]"}]
  report [expr {$slack >= 0.0}] $item [format "budget %.3f, arrival %.3f, required %.3f, margin %.3f ns" \
    $budget $arrival $required $slack]
  row $port $check "$clock $edge" [format %.3f $budget] [format %.3f $arrival] [format %.3f $required] \
    [format %.3f $slack] $path
  lappend ::margins($port,$check) $slack
}

# Budgeted ports, the double data rate ones for each edge
set seen {}
foreach pass {rise fall} {
  if {$pass eq "fall"} {
    set_budgets fall
  }
  foreach {interface patterns direction clock edges max min load} $budgets {
    if {[lsearch -exact $edges $pass] < 0} {
      continue
    }
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      lappend seen $name
      check_port $name $direction $clock $pass max $max
      check_port $name $direction $clock $pass min $min
    }
  }
}

# Asynchronous inputs keep the constraints' bound on their wire
foreach name $asynchronous_ports {
  lappend seen $name
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    report 0 $corner/$name "asynchronous input with no bounded path"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set arrival [point_arrival $end $name]
  report [expr {$slack >= 0.0}] "$corner/$name max_delay" [format "asynchronous, margin %.3f ns to the constraints' bound" $slack]
  row $name bound asynchronous - [format %.3f $arrival] [format %.3f [expr {$arrival + $slack}]] [format %.3f $slack] \
    "to [get_full_name [get_property $end endpoint]]"
}

foreach name $constant_ports {
  lappend seen $name
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  report [expr {[llength $ends] == 0}] $corner/$name \
    [expr {[llength $ends] ? "has timed paths in the func mode but no budget" : "constant in the func mode"}]
  row $name - constant - - - - "case analysis"
}

foreach name $clock_ports {
  lappend seen $name
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        lappend clocks [get_name $clock]
      }
    }
  }
  report [expr {[llength $clocks] > 0}] $corner/$name \
    [expr {[llength $clocks] ? "source of [join $clocks { and }]" : "carries no clock of the constraints"}]
  row $name - "clock [join $clocks]" - - - - ""
}

# Every port must be in the table, supplies aside
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
    row $name - supply - - - - ""
    continue
  }
  if {[lsearch -exact $seen $name] < 0} {
    report 0 $corner/$name "has no board budget in this check"
  }
}
close $table

# Video hold, which the input pad's slow falling arc makes worst at the slow corner
set video_hold {}
foreach port [get_ports {vid_data[*] vid_de vid_hsync vid_vsync}] {
  set key [get_full_name $port],hold
  if {[info exists margins($key)]} {
    lappend video_hold {*}$margins($key)
  }
}
if {[llength $video_hold] == 0} {
  fail_now $corner/video "no video hold margin was measured"
}
note [format "%s: worst video hold margin %.3f ns, table in %s" $corner \
  [tcl::mathfunc::min {*}$video_hold] $::env(CHECK_TABLE)]
if {!$::env(CHECK_TREE)} {
  note "$corner: the clocks are ideal before the tree, so the clock pads' own arcs are not in these margins,\
 among them the slow falling arc of the vid_clk pad, which makes video hold worst at the slow corner"
}
finish

# Setup paths into mbist's reduction flops (any_one, all_one) at one corner
# of the func mode, each with the common clock point of its launch and
# capture clock paths and the reconvergence credit that the timing gives it
# (design review, row P5). Each flop's worst path must start at an SRAM's
# data output, neither clock path may pass a clock gate, the common point
# must be the output of the leaf that drives the SRAM's clock pin, setup
# must be met, and the slack must be the sign-off's for the same endpoint.
# A flop that is listed with a reason in REDUCTION_REASONS (flop, tab,
# reason) may share less of the tree.

source [file join [file dirname [info script]] check_common.tcl]

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

set corner $::env(CHECK_CORNER)
read_timing

if {!$clock_tree_built} {
  fail_now $corner "no clock tree in $::env(CHECK_DEF): the common clock point needs the built tree"
}

set cells [get_cells -quiet $::env(REDUCTION_CELLS)]
set count [llength $cells]
if {$count != $::env(REDUCTION_COUNT)} {
  fail_now $corner "'$::env(REDUCTION_CELLS)' names $count cells, not $::env(REDUCTION_COUNT)"
}

# The sign-off's setup slack of each endpoint pin at this corner
set signoff_sta $::env(REDUCTION_SIGNOFF_STA)
require_files [list $signoff_sta]
set signoff_slack {}
set stream [open $signoff_sta]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] eq {slack max setup}} {
    set pin [lindex $fields 5]
    set slack [lindex $fields 4]
    if {![string is double -strict $slack]} {
      close $stream
      fail_now $corner "unreadable slack in $signoff_sta: $line"
    }
    if {![dict exists $signoff_slack $pin] || $slack < [dict get $signoff_slack $pin]} {
      dict set signoff_slack $pin $slack
    }
  }
}
close $stream
if {[dict size $signoff_slack] == 0} {
  fail_now $corner "$signoff_sta holds no setup slack"
}

# Cells whose pins follow the given pin on a clock path, the clock pin's own left out
proc stages_after {pins common} {
  set cells {}
  foreach name [lrange $pins [expr {[lsearch -exact $pins $common] + 1}] end-1] {
    set cell [lindex [split $name /] 0]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return [llength $cells]
}

# The kit's clock gates, sg13g2_lgcp and sg13g2_slgcp
proc is_clock_gate {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return 0
  }
  return [string match -nocase *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]
}

# Flops allowed off their SRAM's leaf, each with its reason
set reasons {}
if {[info exists ::env(REDUCTION_REASONS)] && $::env(REDUCTION_REASONS) ne ""} {
  require_files [list $::env(REDUCTION_REASONS)]
  set stream [open $::env(REDUCTION_REASONS)]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2 || [string trim [lindex $fields 1]] eq ""} {
      close $stream
      fail_now reasons "unreadable line in $::env(REDUCTION_REASONS): $line"
    }
    dict set reasons [lindex $fields 0] [lindex $fields 1]
  }
  close $stream
}

if {![info exists ::clock_path_slew]} {
  fail_now $corner "$::env(CHECK_SDC) sets no clock-path slew limit (clock_path_slew)"
}
set leaf_fanout_limit 8

set table [open $::env(REDUCTION_TABLE) w]
puts $table [join {endpoint startpoint slack_ns signoff_slack_ns common_point common_arrival_ns \
  stages_to_launch stages_to_capture launch_latency_ns capture_latency_ns crpr_ns same_leaf \
  sram_leaf common_is_leaf leaf_fanout leaf_slew_ns} \t]

foreach cell [lsort -dictionary [names $cells]] {
  set item "$corner/$cell"
  set d_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $cell]/D"]
  if {$d_pin eq ""} {
    report 0 $item "the cell has no D pin"
    continue
  }
  set d_name [get_full_name $d_pin]
  set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    report 0 $item "no setup path ends at $d_name"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]

  # Both paths from the clock port on: the launch clock path, the start and
  # data pins, and the capture clock path
  set launch [lreverse [names [[$end path] pins]]]
  set capture [lreverse [names [[$end target_clk_path] pins]]]
  set start_pin [get_full_name [get_property $end startpoint]]
  set start_index [lsearch -exact $launch $start_pin]
  if {$start_index < 1 || [llength $capture] < 2} {
    report 0 $item "the path from $start_pin has no propagated clock path"
    continue
  }
  set launch_clock [lrange $launch 0 [expr {$start_index - 1}]]
  set start_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $end startpoint]]]
  set start_ok [expr {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]}]

  # The last pin that the two clock paths share
  set common ""
  for {set i 0} {$i < [llength $launch_clock] && $i < [llength $capture]} {incr i} {
    if {[lindex $launch_clock $i] ne [lindex $capture $i]} {
      break
    }
    set common [lindex $launch_clock $i]
  }

  set gates {}
  foreach name [concat $launch_clock $capture] {
    if {[is_clock_gate [get_pins -quiet $name]]} {
      lappend gates $name
    }
  }

  set launch_leaf [lindex $launch_clock end-1]
  set capture_leaf [lindex $capture end-1]
  set same_leaf [expr {$launch_leaf eq $capture_leaf ? "yes" : "no"}]

  # The output that drives the SRAM's clock pin on the launch path
  set sram_clock_pin [get_pins -quiet [lindex $launch_clock end]]
  set sram_leaf ""
  if {$sram_clock_pin ne ""} {
    set sram_leaf [get_full_name [get_pins -quiet -of_objects [get_nets -of_objects $sram_clock_pin] \
      -filter "direction==output"]]
  }
  set at_leaf [expr {$sram_leaf ne "" && $common eq $sram_leaf ? "yes" : "no"}]

  # Loads and worst slew on the SRAM's clock leaf, against the kit's fanout
  # limit and the constraints' clock-path slew
  set leaf_fanout ""
  set leaf_slew ""
  if {$sram_clock_pin ne ""} {
    set leaf_loads [get_pins -quiet -of_objects [get_nets -of_objects $sram_clock_pin] -filter "direction==input"]
    set leaf_fanout [llength $leaf_loads]
    set leaf_slew 0.0
    foreach load $leaf_loads {
      set leaf_slew [expr {max($leaf_slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    set leaf_slew [format %.4f $leaf_slew]
  }
  set capture_latency [expr {[$end target_clk_delay] * 1e9}]
  # Cells between the common point and each clock pin
  set below_launch [stages_after $launch_clock $common]
  set below_capture [stages_after $capture $common]
  # The credit and the launch clock's arrivals, as the timing report prints
  # them; the report ends the path's objects, so it comes last
  sta::redirect_string_begin
  report_checks -to $d_pin -path_delay max -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  set crpr ""
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism\s*$} $text -> crpr
  set report_arrival {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]
        && ![dict exists $report_arrival $name]} {
      dict set report_arrival $name $time
    }
  }
  set launch_latency ""
  set common_arrival ""
  if {[dict exists $report_arrival [lindex $launch_clock end]]} {
    set launch_latency [dict get $report_arrival [lindex $launch_clock end]]
  }
  if {[dict exists $report_arrival $common]} {
    set common_arrival [dict get $report_arrival $common]
  }

  set reference [expr {[dict exists $signoff_slack $d_name] ? [dict get $signoff_slack $d_name] : ""}]

  puts $table [join [list $d_name $start_pin [format %.4f $slack] $reference $common $common_arrival \
    $below_launch $below_capture $launch_latency [format %.4f $capture_latency] $crpr $same_leaf \
    $sram_leaf $at_leaf $leaf_fanout $leaf_slew] \t]
  set reason [expr {[dict exists $reasons $cell] ? [dict get $reasons $cell] : ""}]

  if {[llength $gates] > 0} {
    report 0 $item "the clock paths pass clock gates: [join [lsort -unique $gates] {, }]"
  } elseif {!$start_ok} {
    report 0 $item "its worst path starts at $start_pin, which is no SRAM's"
  } elseif {$common eq ""} {
    report 0 $item "the launch and capture clock paths share no pin"
  } elseif {$at_leaf ne "yes" && $reason eq ""} {
    report 0 $item "common point $common, not the SRAM's clock leaf [expr {$sram_leaf eq "" ? "(none found)" : $sram_leaf}]\
      ($below_launch and $below_capture cells to the clock pins), credit $crpr ns"
  } elseif {$leaf_fanout eq "" || $leaf_fanout > $leaf_fanout_limit} {
    report 0 $item "the SRAM's clock leaf drives [expr {$leaf_fanout eq "" ? "no" : $leaf_fanout}] loads,\
      over the kit's $leaf_fanout_limit"
  } elseif {$leaf_slew > $::clock_path_slew} {
    report 0 $item "slew on the SRAM's clock leaf $leaf_slew ns, over the clock-path limit $::clock_path_slew ns"
  } elseif {$crpr eq "" || $launch_latency eq "" || $common_arrival eq ""} {
    report 0 $item "the timing report prints no reconvergence credit or no arrival at the common point"
  } elseif {$reference eq ""} {
    report 0 $item "$signoff_sta gives no setup slack for $d_name"
  } elseif {abs($slack - $reference) > 0.0005} {
    report 0 $item "slack [format %.4f $slack] ns differs from the sign-off's $reference ns"
  } elseif {$slack < 0} {
    report 0 $item "setup slack [format %.4f $slack] ns from $start_pin"
  } else {
    report 1 $item "slack [format %.4f $slack] ns from $start_pin, common point $common\
      at $common_arrival ns ($below_launch and $below_capture cells to the clock pins), credit $crpr ns,\
      [expr {$at_leaf eq "yes" ? "the SRAM's clock leaf" : "off the SRAM's clock leaf: $reason"}]\
      ($leaf_fanout loads, slew $leaf_slew ns)"
  }
}
close $table
finish

# Slew at every pin of the clock trees against the clock-path limit, in one
# mode at one corner

source [file join [file dirname [info script]] check_common.tcl]
set item $::env(CHECK_MODE)/$::env(CHECK_CORNER)

# The limits on clock paths are taken as the constraints set them, so that a
# value from a variable or a loop counts too
set limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::limits $args
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}
read_timing

if {!$clock_tree_built} {
  fail_now $item "no clock tree in $::env(CHECK_DEF): the limit is held on the built tree only"
}
if {[llength $limits] == 0} {
  fail_now $item "the constraints of this mode set no slew limit on clock paths"
}

# Limit of each clock and transition, the tightest where several apply
set limit_of {}
foreach arguments $limits {
  set value ""
  set transitions {rise fall}
  set objects {}
  foreach argument $arguments {
    switch -- $argument {
      -clock_path {}
      -rise { set transitions rise }
      -fall { set transitions fall }
      -data_path {
        fail_now $item "set_max_transition $arguments names both clock and data paths"
      }
      default {
        if {$value eq "" && [string is double -strict $argument]} {
          set value $argument
        } else {
          lappend objects {*}$argument
        }
      }
    }
  }
  if {$value eq "" || [llength $objects] == 0} {
    fail_now $item "set_max_transition $arguments could not be read as a value and clocks"
  }
  foreach clock $objects {
    if {[catch {get_name $clock} name]} {
      set name $clock
    }
    if {[get_clocks -quiet $name] eq ""} {
      fail_now $item "set_max_transition $arguments names $name, which is no clock"
    }
    foreach transition $transitions {
      if {![dict exists $limit_of $name $transition] || $value < [dict get $limit_of $name $transition]} {
        dict set limit_of $name $transition $value
      }
    }
  }
}

# Pins of the clock networks
# Every pin that a clock reaches, from the clock pads' core-side outputs
# through buffers, inverters, gates and muxes, up to the clock pins of
# registers and SRAMs. A pad's pin on a port's net faces the board and
# carries the edge of the board's driver, which the constraints model with
# set_driving_cell: it is reported but not judged.
set judged {}
set board_side {}
set counts [dict create pad 0 "buffer and inverter" 0 "gate and mux" 0 register 0 SRAM 0]
set carried {}
foreach pin [get_pins *] {
  if {[$pin liberty_port] eq "NULL"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set library_cell [get_lib_cells -of_objects $cell]
  set name [get_full_name $pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {[string match PAD* [$master getType]]} {
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net ne "NULL" && [llength [$db_net getBTerms]] > 0} {
      lappend board_side [list $name [expr {max($rise, $fall)}]]
      continue
    }
    set kind pad
  } elseif {[$master isBlock]} {
    set kind SRAM
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    set kind "buffer and inverter"
  } else {
    set kind "gate and mux"
  }
  dict incr counts $kind

  # Worst excess over the limits of the clocks on this pin
  set worst ""
  foreach clock $clocks {
    set clock_name [get_name $clock]
    dict set carried $clock_name 1
    if {![dict exists $limit_of $clock_name]} {
      continue
    }
    dict for {transition limit} [dict get $limit_of $clock_name] {
      set slew [set $transition]
      set excess [expr {$slew - $limit}]
      if {$worst eq "" || $excess > [lindex $worst 0]} {
        set worst [list $excess $slew $transition $limit]
      }
    }
  }
  if {$worst eq ""} {
    fail_now $item "$name carries [get_name $clocks], which has no clock-path limit"
  }
  lappend judged [list $name [$master getName] {*}$worst]
}

# A clock generated on an output port, such as the forwarded las_clk, has no
# network inside the chip: its path to the port is timed as data
foreach name [dict keys $limit_of] {
  if {[dict exists $carried $name]} {
    continue
  }
  set outside 1
  foreach source [get_property [get_clocks $name] sources] {
    if {![$source is_top_level_port] || [get_property $source direction] ne "output"} {
      set outside 0
    }
  }
  if {$outside} {
    note "$item/$name: defined on an output port, with no clock network pins inside the chip"
  } else {
    report 0 $item/$name "no clock network pin carries this clock"
  }
}

if {[llength $judged] == 0} {
  fail_now $item "no clock network pin found, so nothing was measured"
}

# Clock networks by structure
# Each clock is traced from its sources through every cell that is no
# register or macro (pads, buffers, inverters, clock gates, muxes) to the
# clock pins, stopping only where case analysis holds a pin constant. Every
# pin so found must be among the pins judged above, so that a branch which
# the timer does not carry a clock into, such as one below a clock gate,
# fails the check instead of dropping out of it. A pin below a cell other
# than a buffer, inverter or pad counts as behind a gate.
set judged_names [dict create]
foreach entry $judged {
  dict set judged_names [lindex $entry 0] 1
}
set register_cells [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}
proc fanout_pins {net} {
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}
set traced [dict create]
set waiting {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $source]]
    } else {
      dict set traced [get_full_name $source] 0
      set net [get_nets -quiet -of_objects $source]
    }
    foreach pin [fanout_pins $net] { lappend waiting [list $pin 0] }
  }
}
set gates [dict create]
for {set next 0} {$next < [llength $waiting]} {incr next} {
  lassign [lindex $waiting $next] pin behind
  set name [get_full_name $pin]
  if {[dict exists $traced $name] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {[$pin liberty_port] eq "NULL"} continue
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[get_property $pin is_register_clock] || [$master isBlock]} {
    dict set traced $name $behind
    continue
  }
  if {[dict exists $register_cells $cell_name]} continue
  dict set traced $name $behind
  set library_cell [get_lib_cells -of_objects $cell]
  set gate [expr {![string match PAD* [$master getType]] &&
                  ![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]}]
  if {$gate} {
    dict set gates $cell_name 1
  }
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    if {[sta::pin_sim_logic_value $output] in {0 1}} continue
    dict set traced [get_full_name $output] [expr {$behind || $gate}]
    foreach load [fanout_pins [get_nets -quiet -of_objects $output]] { lappend waiting [list $load [expr {$behind || $gate}]] }
  }
}
set board_names [dict create]
foreach entry $board_side {
  dict set board_names [lindex $entry 0] 1
}
set unjudged {}
set behind_gates 0
set network_pins 0
dict for {name behind} $traced {
  if {[dict exists $board_names $name]} continue
  incr network_pins
  if {![dict exists $judged_names $name]} {
    lappend unjudged $name
  } elseif {$behind} {
    incr behind_gates
  }
}
if {[llength $unjudged] > 0} {
  report 0 $item/network "[llength $unjudged] of $network_pins pins on the clock networks carry no clock\
    in the timer, so their slew is not measured: [join [lrange [lsort $unjudged] 0 3] {, }]"
}
set gate_text [format "%d of them behind %d clock gates and muxes" $behind_gates [dict size $gates]]

# Verdict
# Over the limit, with the driver and fanout of each net
set judged [lsort -real -decreasing -index 2 $judged]
set over {}
set over_behind 0
set drivers {}
foreach entry $judged {
  lassign $entry pin cell excess slew transition limit
  if {$excess <= 0.0} {
    break
  }
  lappend over [format "%s (%s) %.3f ns %s" $pin $cell $slew $transition]
  if {[dict exists $traced $pin] && [dict get $traced $pin]} {
    incr over_behind
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_full_name [get_pins -quiet -of_objects $net -filter "direction==output"]]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  if {$driver ne "" && ![dict exists $drivers $driver]} {
    set driver_cell [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]] getMaster] getName]
    dict set drivers $driver "$driver ($driver_cell, fanout $fanout)"
  }
  puts [format "OVER  %s %s %.4f %s limit %.3f net %s driver %s fanout %d" $pin $cell $slew $transition $limit \
    [get_full_name $net] $driver $fanout]
}
set breakdown {}
dict for {kind count} $counts {
  lappend breakdown "$count $kind"
}
lassign [lindex $judged 0] pin cell excess slew transition limit
set worst_text [format "worst %.3f ns (%s) at %s (%s), limit %.3f ns" $slew $transition $pin $cell $limit]
if {[llength $over] == 0} {
  report 1 $item "[llength $judged] clock pins ([join $breakdown {, }]), $gate_text, $worst_text"
} else {
  set next [expr {[llength $over] > 1 ? "; next [join [lrange $over 1 3] {, }]" : ""}]
  set driven [join [lrange [dict values $drivers] 0 2] {, }]
  report 0 $item "[llength $over] of [llength $judged] clock pins over the limit ($over_behind behind clock gates),\
    $worst_text$next; nets driven by $driven"
}

set board_side [lsort -real -decreasing -index 1 $board_side]
if {[llength $board_side] > 0} {
  set listed {}
  foreach entry [lrange $board_side 0 3] {
    lappend listed [format "%s %.3f ns" {*}$entry]
  }
  note "$item: [llength $board_side] pad pins on the board's side of clock paths, not judged: [join $listed {, }]"
}
finish

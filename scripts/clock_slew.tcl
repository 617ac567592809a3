# Slew at every pin of the clock trees, against the constraints' limit on
# clock paths, in one mode at one corner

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

if {[llength $limits] == 0} {
  note "$item: the constraints of this mode set no slew limit on clock paths"
  finish
}

# Limit and transitions of each clock, the tightest where several apply
set limit_of {}
foreach arguments $limits {
  set value ""
  set transitions {rise fall}
  set objects {}
  foreach argument $arguments {
    switch -- $argument {
      -clock_path {}
      -data_path {}
      -rise { set transitions rise }
      -fall { set transitions fall }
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

# Pins of the clock networks: buffers, gates, muxes, pads and register clock
# pins. Pins of cells without a timing view (bond pads) are left out, because
# the timer has no property for them.
set slews {}
foreach pin [get_pins *] {
  if {[$pin liberty_port] eq "NULL" || ![get_property $pin is_clock]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend slews [get_name $clock] [list [get_full_name $pin] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
}

dict for {name clock_limits} $limit_of {
  if {![dict exists $slews $name]} {
    # A clock generated on an output port, such as a forwarded clock, has no
    # network inside the chip: its path to the port is timed as data.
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
    continue
  }

  # Worst limited transition of each pin
  set pins {}
  foreach entry [dict get $slews $name] {
    lassign $entry pin rise fall
    set worst ""
    foreach transition [dict keys $clock_limits] {
      set slew [set $transition]
      set excess [expr {$slew - [dict get $clock_limits $transition]}]
      if {$worst eq "" || $excess > $worst} {
        set worst $excess
        set worst_slew $slew
        set worst_transition $transition
      }
    }
    lappend pins [list $pin $worst $worst_slew $worst_transition]
  }
  set pins [lsort -real -decreasing -index 1 $pins]
  set over {}
  foreach entry $pins {
    lassign $entry pin excess slew transition
    if {$excess > 0.0} {
      lappend over [format "%s %.3f ns %s" $pin $slew $transition]
    }
  }
  lassign [lindex $pins 0] pin excess slew transition
  set limit [tcl::mathfunc::min {*}[dict values $clock_limits]]
  report [expr {[llength $over] == 0}] $item/$name \
    [format "%d pins, worst %.3f ns (%s) at %s, limit %.3f ns%s" [llength $pins] $slew $transition $pin $limit \
      [expr {[llength $over] ? ", [llength $over] over, the worst [join [lrange $over 0 2] {, }]" : ""}]]
}
finish

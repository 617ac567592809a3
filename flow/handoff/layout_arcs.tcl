# Clock-to-output timing of the final layout at one corner, at the board
# loads and with the 5% OCV, which the Liberty models are held to

source [file join [file dirname [info script]] views.tcl]
set corner $::env(HANDOFF_CORNER)
read_libraries $corner
read_chip $::env(HANDOFF_DEF)

require_file $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  require_file $sdc
  read_sdc $sdc
}

# The timer answers queries of pin arrivals only once it has timed the
# design
report_worst_slack -max -digits 3

set board_loads [board_loads $::env(HANDOFF_BOARD_SDC)]

# Outside pin of the pad cell on a port's net, where the timer gives a
# port's arrival, since the port nets have no parasitics
proc pad_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD_* [[[$iterm getInst] getMaster] getType]]} {
        return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  error "no pad cell sits on the port $port"
}

# Clocks that enter on a port of their own
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_name $clock] [get_full_name $source]
    }
  }
}

# Worst arrival at each of some pad pins over the paths from the rising
# edge of a clock. The search runs through the pad pins because a forwarded
# clock's port ends no constrained path.
proc arrivals {clock transition delay pins} {
  set ends [find_timing_paths -rise_from [get_clocks $clock] -${transition}_through [get_pins $pins] \
    -path_delay $delay -unconstrained -group_path_count 1000 -endpoint_path_count 1000]
  set worst {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin in $pins} {
        set value [get_property $point arrival]
        if {![dict exists $worst $pin] || ($delay eq "max" ? $value > [dict get $worst $pin] : $value < [dict get $worst $pin])} {
          dict set worst $pin $value
        }
      }
    }
  }
  return $worst
}

# Each output from each clock that launches it: arrival from the clock's
# rising edge, less the board driver's arrival at the clock pin, which the
# board's own timing adds in front of a view. A path from a falling edge
# would arrive half a period later than the rising-edge ones, and shows as
# a latest arrival at the pin that no search here reaches.
set ports [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
foreach port $ports {
  set through [pad_pin $port]
  dict set domains $port [lsort [lmap clock [get_property $through clock_domains] {get_name $clock}]]
  foreach transition {rise fall} {
    set pin_latest($port,$transition) [get_property $through arrival_max_$transition]
  }
}
dict for {clock source} $clock_ports {
  foreach delay {max min} {
    set driver($clock,$delay) [get_property [pad_pin $source] arrival_${delay}_rise]
  }
}

# The timer's path searches come back empty after a query of pin
# properties, or after a search from another clock, until its arrivals are
# made afresh. The searches therefore go clock by clock, after the queries.
set rows {}
foreach clock [lsort -unique [concat {*}[dict values $domains]]] {
  if {![dict exists $clock_ports $clock]} {
    error "an output is launched by $clock, which enters on no port"
  }
  sta::arrivals_invalid
  set pins {}
  foreach port $ports {
    if {$clock in [dict get $domains $port]} {
      lappend pins [get_full_name [pad_pin $port]]
    }
  }

  # The constrained paths first, then each pin that their search left out
  # (a forwarded clock's) on its own
  foreach delay {max min} {
    foreach transition {rise fall} {
      set found($delay,$transition) [arrivals $clock $transition $delay $pins]
      foreach pin $pins {
        if {![dict exists $found($delay,$transition) $pin]} {
          set found($delay,$transition) [dict merge $found($delay,$transition) \
            [arrivals $clock $transition $delay [list $pin]]]
        }
      }
    }
  }
  foreach port $ports {
    if {$clock ni [dict get $domains $port]} {
      continue
    }
    set through [get_full_name [pad_pin $port]]
    set figures {}
    foreach delay {max min} {
      foreach transition {rise fall} {
        if {![dict exists $found($delay,$transition) $through]} {
          error "no $delay path from the rising edge of $clock reaches $through as a $transition"
        }
        set value [dict get $found($delay,$transition) $through]
        if {$delay eq "max" && (![info exists latest($port,$transition)] || $value > $latest($port,$transition))} {
          set latest($port,$transition) $value
        }
        lappend figures [format %.4f [expr {$value - $driver($clock,$delay)}]]
      }
    }
    dict lappend rows $port [list $clock {*}$figures]
  }
}

set lines [list "Clock-to-output timing of $::env(HANDOFF_DEF) at $corner with the 5% OCV, from the clock pin, in ns" \
  [format "%-14s %-9s %7s %9s %9s %9s %9s" port clock load late_rise late_fall early_rise early_fall]]
foreach port $ports {
  set load [expr {[dict exists $board_loads $port] ? [dict get $board_loads $port] : 0.0}]
  if {![dict exists $rows $port]} {
    lappend lines [format "%-14s %-9s %7.3f %9s %9s %9s %9s" $port - $load - - - -]
    continue
  }
  foreach row [dict get $rows $port] {
    lappend lines [format "%-14s %-9s %7.3f %9s %9s %9s %9s" $port [lindex $row 0] $load {*}[lrange $row 1 end]]
  }
  foreach transition {rise fall} {
    if {$pin_latest($port,$transition) > $latest($port,$transition) + 1e-6} {
      error "$port has a later $transition ([format %.3f $pin_latest($port,$transition)] ns) than any path from a rising clock edge"
    }
  }
}
set channel [open $::env(HANDOFF_LAYOUT_ARCS) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

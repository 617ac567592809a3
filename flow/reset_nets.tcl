# Reset networks: the asynchronous set and reset pins of the registers, each
# traced back through buffers and inverters to the cell or port that drives it

# Buffer, inverter or neither, by the master's Liberty cell
proc reset_repeater_kind {master} {
  global reset_repeater_kinds
  set name [$master getName]
  if {![info exists reset_repeater_kinds($name)]} {
    set kind ""
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    set reset_repeater_kinds($name) $kind
  }
  return $reset_repeater_kinds($name)
}

proc reset_signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root of each reset network, as a dict from root net name to the number of
# asynchronous pins below it. Pins held by a tie cell (registers without a
# reset) are left out.
proc reset_roots {} {
  set roots [dict create]
  foreach pin [all_registers -async_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[reset_repeater_kind [$inst getMaster]] eq ""} break
      set net [[reset_signal_iterm $inst 0] getNet]
    }
    if {$net ne "NULL"} {
      dict incr roots [$net getName]
    }
  }
  return $roots
}

# Everything below a root net: the loads that are no buffer or inverter,
# each with the number of inverters before it (mod 2), the repeaters and
# nets in between, the most repeaters on a path, and whether any of it is
# dont_touch or reaches a port
proc reset_network {root} {
  set sinks {}
  set repeaters {}
  set nets {}
  set depth 0
  set held [$root isDoNotTouch]
  set waiting [list [list $root 0 0]]
  for {set next 0} {$next < [llength $waiting]} {incr next} {
    lassign [lindex $waiting $next] net parity level
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [reset_repeater_kind [$inst getMaster]]
      set output [expr {$kind eq "" ? "NULL" : [reset_signal_iterm $inst 1]}]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend sinks [list $iterm $parity]
        continue
      }
      lappend repeaters $inst
      lappend nets [$output getNet]
      if {[$inst isDoNotTouch] || [[$output getNet] isDoNotTouch] || [llength [[$output getNet] getBTerms]] > 0} {
        set held 1
      }
      lappend waiting [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}] \
        [expr {$level + 1}]]
    }
  }
  return [dict create sinks $sinks repeaters $repeaters nets $nets depth $depth held $held]
}

# Name of the pin or port that drives a net
proc reset_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [$net getName]
}

# Insertion delay of every reset network at each corner, from the driver of
# its root net to its asynchronous pins, and the worst recovery and removal
# slack on it
proc report_reset_networks {label corners} {
  set block [ord::get_db_block]
  puts "Reset networks: $label"
  puts [format "  %-58s %5s %6s  %-5s %15s %9s %9s" driver sinks stages corner "insertion (ns)" recovery removal]
  dict for {name count} [reset_roots] {
    set root [$block findNet $name]
    set network [reset_network $root]
    set pins {}
    foreach sink [dict get $network sinks] {
      set iterm [lindex $sink 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach corner $corners {
      set delays [dict create max {} min {}]
      set worst [dict create max "" min ""]
      foreach side {max min} {
        foreach end [sta::find_timing_paths -to $pins -path_delay $side -corner $corner \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$end check_role] ni {recovery removal}} continue
          set points [get_property $end points]
          set start ""
          foreach point $points {
            if {[get_full_name [get_nets -of_objects [get_property $point pin]]] eq $name} {
              set start [get_property $point arrival]
              break
            }
          }
          if {$start eq ""} continue
          dict lappend delays $side [expr {[get_property [lindex $points end] arrival] - $start}]
          set slack [get_property $end slack]
          if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
            dict set worst $side $slack
          }
        }
      }
      set late [dict get $delays max]
      set early [dict get $delays min]
      set insertion -
      if {[llength $late] > 0 && [llength $early] > 0} {
        set insertion [format "%.3f to %.3f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
      }
      set slacks {}
      foreach side {max min} {
        lappend slacks [expr {[dict get $worst $side] eq "" ? "-" : [format %.3f [dict get $worst $side]]}]
      }
      puts [format "  %-58s %5d %6d  %-5s %15s %9s %9s" [reset_driver_name $root] [llength $pins] \
        [dict get $network depth] $corner $insertion {*}$slacks]
    }
  }
}

# Data-to-clock skew at the laser pads, at one corner

source [file join [file dirname [info script]] check_common.tcl]
read_timing
set corner $::env(CHECK_CORNER)

# The specification's limit, the same at every corner
set skew_limit 1.0

set launch [get_clocks -quiet clk_core]
if {$launch eq ""} {
  fail_now $corner "the constraints define no clock clk_core"
}

# Outside pin of the pad cell on a port's net, where the bond pad is the other pin
proc pad_pin {port} {
  set name [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD_* [[[$iterm getInst] getMaster] getType]]} {
        return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  fail_now $::corner "no pad drives $name"
}

# Arrival at the pads' outside pins, over the paths launched by clk_core. The
# arrivals count from the launching edge of clk_core, so data and las_clk,
# which leave on the same edge, compare directly.
proc pad_arrivals {pins transition delay} {
  set ends [find_timing_paths -from $::launch -${transition}_through $pins -path_delay $delay \
    -unconstrained -group_path_count [llength $pins] -endpoint_path_count 1]
  set arrivals {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {[lsearch -exact $pins $name] >= 0} {
        dict set arrivals $name [get_property $point arrival]
      }
    }
  }
  foreach name $pins {
    if {![dict exists $arrivals $name]} {
      fail_now $::corner "no $delay path from clk_core reaches $name as a $transition"
    }
  }
  return $arrivals
}

set ports [get_ports {las_data[*] las_valid}]
set clock_pin [pad_pin [get_ports las_clk]]
set data_pins {}
foreach port $ports {
  dict set pad_of [get_full_name $port] [pad_pin $port]
  lappend data_pins [pad_pin $port]
}
# The clock's pad is searched alone, because its path is unconstrained and
# the search among constrained ones leaves it out.
foreach transition {rise fall} {
  foreach delay {max min} {
    set arrival($transition,$delay) [dict merge [pad_arrivals $data_pins $transition $delay] \
      [pad_arrivals [list $clock_pin] $transition $delay]]
  }
}

# Clock, by its falling edge, on which the data are launched
set clock_late [dict get $arrival(fall,max) $clock_pin]
set clock_early [dict get $arrival(fall,min) $clock_pin]
note [format "%s: las_clk at its pad %.3f ns late and %.3f ns early (fall), %.3f ns and %.3f ns (rise)" \
  $corner $clock_late $clock_early [dict get $arrival(rise,max) $clock_pin] [dict get $arrival(rise,min) $clock_pin]]

# Data and valid, both transitions, against the clock
set worst 0.0
foreach port $ports {
  set pin [dict get $pad_of [get_full_name $port]]
  set data_late [expr {max([dict get $arrival(rise,max) $pin], [dict get $arrival(fall,max) $pin])}]
  set data_early [expr {min([dict get $arrival(rise,min) $pin], [dict get $arrival(fall,min) $pin])}]
  set skew_late [expr {$data_late - $clock_late}]
  set skew_early [expr {$data_early - $clock_early}]
  set skew [expr {max(abs($skew_late), abs($skew_early))}]
  set worst [expr {max($worst, $skew)}]
  report [expr {$skew <= $skew_limit}] $corner/[get_full_name $port] \
    [format "skew %+.3f ns late, %+.3f ns early, limit %.1f ns (data %.3f and %.3f ns)" \
      $skew_late $skew_early $skew_limit $data_late $data_early]
}
note [format "%s: largest skew %.3f ns over %d pins" $corner $worst [llength $ports]]
finish

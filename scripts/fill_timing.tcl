# Worst setup and hold of the final layout in one mode at one corner,
# without and with its metal fill in the extraction

source [file join [file dirname [info script]] check_common.tcl]
set item $::env(CHECK_MODE)/$::env(CHECK_CORNER)

read_timing

# Worst slack of each kind of check, over every timed end
proc worst_slacks {} {
  set worst [dict create setup "" hold "" recovery "" removal ""]
  set ::worst_ends {}
  set ::end_slacks {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set role [$end check_role]
      if {$role ni {recovery removal}} {
        set role [expr {$side eq "max" ? "setup" : "hold"}]
      }
      set slack [get_property $end slack]
      dict set ::end_slacks $role [get_full_name [get_property $end endpoint]] $slack
      if {[dict get $worst $role] eq "" || $slack < [dict get $worst $role]} {
        dict set worst $role $slack
        dict set ::worst_ends $role [get_full_name [get_property $end endpoint]]
      }
    }
  }
  foreach role {setup hold} {
    if {[dict get $worst $role] eq ""} {
      fail_now $::item "no $role check was timed"
    }
  }
  return $worst
}

set without [worst_slacks]
set ends_without $::worst_ends
set slacks_without $::end_slacks
require_files [list $::env(FILL_SPEF)]
read_spef $::env(FILL_SPEF)
note "$item: fill parasitics read from $::env(FILL_SPEF)"
set with [worst_slacks]
set ends_with $::worst_ends

# Largest loss of slack at any one end
dict for {role ends} $::end_slacks {
  set loss ""
  dict for {end slack} $ends {
    if {![dict exists $slacks_without $role $end]} continue
    set change [expr {[dict get $slacks_without $role $end] - $slack}]
    if {$loss eq "" || $change > [lindex $loss 0]} {
      set loss [list $change $end $slack]
    }
  }
  if {$loss ne ""} {
    note [format "%s: largest %s loss from the fill %.4f ns at %s, %.4f ns left" $item $role {*}$loss]
  }
}

foreach role {setup hold recovery removal} {
  if {[dict get $without $role] eq ""} continue
  puts [format "SLACK %s %s %s %.4f %.4f %s %s" $::env(CHECK_MODE) $::env(CHECK_CORNER) $role \
    [dict get $without $role] [dict get $with $role] [dict get $ends_without $role] [dict get $ends_with $role]]
}
set text [format "setup %.3f ns without fill, %.3f ns with it; hold %.3f ns, %.3f ns" \
  [dict get $without setup] [dict get $with setup] [dict get $without hold] [dict get $with hold]]
set met 1
foreach role {setup hold recovery removal} {
  if {[dict get $with $role] ne "" && [dict get $with $role] < 0} {
    set met 0
    append text [format "; %s %.3f ns with fill" $role [dict get $with $role]]
  }
}
report $met $item $text
finish

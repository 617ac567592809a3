# Data-to-clock window and skew at the laser pads, at one corner

source [file join [file dirname [info script]] check_common.tcl]
set corner $::env(CHECK_CORNER)

# The specification's limit, the same at every corner
set skew_limit 1.0

# Each data pin is held to las_clk's falling edge on the clk_core edge that
# launches it, in place of the board budgets: zero output delay, setup moved
# back to that edge and hold kept on it, and no uncertainty. The setup check
# then pairs the late data with the early las_clk and the hold check the
# early data with the late las_clk, and the timer gives back only the
# reconvergence credit of the clock path that both truly share.
proc window_constraints {} {
  set launch [get_clocks -quiet clk_core]
  set forwarded [get_clocks -quiet las_clk]
  if {$launch eq "" || $forwarded eq ""} {
    fail_now $::corner "the constraints define no clock clk_core or no forwarded clock las_clk"
  }
  set outputs [get_ports {las_data[*] las_valid}]
  set_output_delay -clock $forwarded -clock_fall -max 0.0 $outputs
  set_output_delay -clock $forwarded -clock_fall -min 0.0 $outputs
  set_multicycle_path -setup -start 0 -from $launch -to $outputs
  set_multicycle_path -hold -start -1 -from $launch -to $outputs
  set_clock_uncertainty -from $launch -to $forwarded 0.0
}
read_timing window_constraints

# One check of one pin, read at once, since the next search frees its path
# end: the data's change after las_clk falls, las_clk's arrival at its pad,
# and the credit of the common clock path
proc pin_check {port delay role} {
  set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set name [get_full_name $port]
  if {[llength $ends] != 1} {
    fail_now $::corner/$name "no $delay path from clk_core reaches the pin"
  }
  set end [lindex $ends 0]
  set start_clock [get_property $end startpoint_clock]
  if {$start_clock eq "" || [get_name $start_clock] ne "clk_core" || [get_name [$end target_clk]] ne "las_clk"
      || [$end check_role] ne "output $role"} {
    fail_now $::corner/$name "the $delay path is not an output $role check from clk_core to las_clk"
  }
  set slack [get_property $end slack]
  set clock [expr {[$end target_clk_delay] * 1e9}]
  set required [expr {[$end data_required_time] * 1e9}]
  set edge [expr {[[$end target_clk_edge] time] * 1e9}]
  if {$role eq "setup"} {
    return [list [expr {-$slack}] $clock]
  }
  return [list $slack $clock [expr {$edge + $clock - $required}]]
}

set ports [get_ports {las_data[*] las_valid}]
set worst 0.0
set lowest ""
set highest ""
set clock_late 0.0
set clock_early ""
set least_credit ""
foreach port $ports {
  set name [get_full_name $port]
  lassign [pin_check $port max setup] latest early_clock
  lassign [pin_check $port min hold] earliest late_clock credit
  set skew [expr {max(abs($latest), abs($earliest))}]

  set worst [expr {max($worst, $skew)}]
  set lowest [expr {$lowest eq "" ? $earliest : min($lowest, $earliest)}]
  set highest [expr {$highest eq "" ? $latest : max($highest, $latest)}]
  set clock_late [expr {max($clock_late, $late_clock)}]
  set clock_early [expr {$clock_early eq "" ? $early_clock : min($clock_early, $early_clock)}]
  set least_credit [expr {$least_credit eq "" ? $credit : min($least_credit, $credit)}]
  report [expr {$skew <= $skew_limit}] $corner/$name \
    [format "window %+.3f to %+.3f ns, skew %.3f ns, limit %.1f ns (common clock credit %.3f ns)" \
      $earliest $latest $skew $skew_limit $credit]
}

note [format "%s: las_clk falls at its pad %.3f ns early and %.3f ns late after the clk_core edge" \
  $corner $clock_early $clock_late]
note [format "%s: data change from %+.3f to %+.3f ns after las_clk falls, largest skew %.3f ns over %d pins, least common clock credit %.3f ns" \
  $corner $lowest $highest $worst [llength $ports] $least_credit]
finish

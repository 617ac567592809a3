# Extraction of the final layout at each corner of the sign-off, with or
# without its metal fill

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. flow corner_rc.tcl]
set variant $::env(CHECK_VARIANT)
set expected $::env(CHECK_FILLS)

require_files [list $::env(CHECK_DEF)]
read_layout $::env(CHECK_DEF)

# Fill as read back from the DEF
set fills [llength [[ord::get_db_block] getFills]]
if {$expected > 0 && $fills != $expected} {
  fail_now $variant/fill "read $fills of the $expected fill shapes in $::env(CHECK_DEF)"
}
if {$expected == 0 && $fills > 0} {
  fail_now $variant/fill "$::env(CHECK_DEF) holds $fills fill shapes, where none were asked for"
}
report 1 $variant/fill "$fills fill shapes in the layout"

# One extraction a corner, with the rules and scale that the flow gives
# the corner of that role
set corner_rc {}
foreach {corner rules scale} [setting CORNER_RC] {
  dict set corner_rc $corner [list $rules $scale]
}
foreach {corner role} $::env(CHECK_CORNERS) {
  set flow_corner [dict get {slow slow typical typ fast fast} $role]
  if {![dict exists $corner_rc $flow_corner]} {
    fail_now $variant/$corner "CORNER_RC gives no rules for the $flow_corner corner"
  }
  lassign [dict get $corner_rc $flow_corner] rules scale
  set spef [string map [list "{corner}" $corner] $::env(CHECK_SPEF_OUT)]
  if {[catch {write_corner_spef $rules $scale $spef} result]} {
    fail_now $variant/$corner "the extraction failed: $result"
  }
  lassign $result nets capacitance
  if {$nets == 0} {
    fail_now $variant/$corner "the extraction wrote no net to $spef"
  }
  puts [format "EXTRACTED %s %s %d %.3f" [string map {{ } _} $variant] $corner $nets $capacitance]
  report 1 $variant/$corner [format "%d nets, %.3f pF, %s times %s, in %s" $nets $capacitance \
    [file tail $rules] $scale $spef]
}
finish

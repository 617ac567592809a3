# The layout tool's Liberty model of the chip at one corner, in the
# functional mode, from which timing_views.tcl writes the hand-off views

source [file join [file dirname [info script]] views.tcl]
set corner $::env(HANDOFF_CORNER)
read_libraries $corner
read_chip $::env(HANDOFF_DEF)

require_file $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The sign-off reads the constraints with the clock tree built, and so
# propagated clocks. The board loads and the 5% OCV derates come from the
# constraints.
set ::clock_tree_built 1
set constraints $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_EXTRA_SDC)] && $::env(HANDOFF_EXTRA_SDC) ne ""} {
  lappend constraints $::env(HANDOFF_EXTRA_SDC)
}
foreach sdc $constraints {
  require_file $sdc
  read_sdc $sdc
}

# Ports, input checks and clock tree delays
# One corner in the session, so that every arc and check is this corner's
# own: with several loaded, the fast model takes the slow clock latency and
# hides hold misses.
write_timing_model -library_name fortepiano_chip_$corner -cell_name fortepiano_chip $::env(HANDOFF_RAW_LIBERTY)

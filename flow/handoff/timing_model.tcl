# Liberty model of the chip at one corner, in the functional mode

source [file join [file dirname [info script]] views.tcl]
set corner $::env(HANDOFF_CORNER)
read_libraries $corner
read_chip $::env(HANDOFF_DEF)

require_file $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The sign-off reads the constraints with the clock tree built, and so
# propagated clocks. The board loads come from the constraints.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  require_file $sdc
  read_sdc $sdc
}

# One corner in the session, so that every arc and check is this corner's
# own: with several loaded, the fast model takes the slow clock latency and
# hides hold misses.
write_timing_model -library_name fortepiano_chip_$corner -cell_name fortepiano_chip $::env(HANDOFF_LIBERTY)

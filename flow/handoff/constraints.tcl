# Constraints of one mode as the sign-off reads them, written out flat

source [file join [file dirname [info script]] views.tcl]
read_libraries $::env(HANDOFF_CORNER)
read_chip $::env(HANDOFF_DEF)

# The sign-off reads them on the finished layout, where the clock tree is
# built, so the clocks are propagated and the source latency that stands in
# for las_clk's pad before the tree is not set
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  require_file $sdc
  read_sdc $sdc
}
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)

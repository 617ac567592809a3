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

# The writer leaves out set_timing_derate, so the board team would lose the
# on-chip variation that the views and the sign-off carry. The derates are
# copied from the committed files, the sourced ones included.
set derates {}
set files $::env(HANDOFF_SDC)
while {[llength $files] > 0} {
  set files [lassign $files sdc]
  set stream [open $sdc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      lappend derates [string trim $line]
    } elseif {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend files [file join [file dirname $sdc] $name]
    }
  }
  close $stream
}
if {[llength $derates] == 0} {
  puts stderr "constraints: no set_timing_derate in $::env(HANDOFF_SDC)"
  exit 1
}
set stream [open $::env(HANDOFF_SDC_OUT) a]
puts $stream "\n# On-chip variation, as in the constraints the sign-off reads"
puts $stream [join $derates \n]
close $stream

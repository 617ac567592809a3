# LEF abstract of the chip: die, bond pads as pins, obstructions

source [file join [file dirname [info script]] views.tcl]
read_chip $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_file $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# Inner edge of the bond pads on each side
set die [$block getDieArea]
set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        error "pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not on TopMetal2"
      }
      set gaps [list [expr {[$box xMin] - [$die xMin]}] west [expr {[$box yMin] - [$die yMin]}] south \
        [expr {[$die xMax] - [$box xMax]}] east [expr {[$die yMax] - [$box yMax]}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
        west { lset inner 0 [expr {max([lindex $inner 0], [$box xMax])}] }
        south { lset inner 1 [expr {max([lindex $inner 1], [$box yMax])}] }
        east { lset inner 2 [expr {min([lindex $inner 2], [$box xMin])}] }
        north { lset inner 3 [expr {min([lindex $inner 3], [$box yMin])}] }
      }
    }
  }
}

# Every other TopMetal2 shape must lie inside the bond pads: the grid's
# stripes and the pad cells that carry TopMetal2
proc inside {box} {
  lassign $::inner x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2" && ![inside $wire]} {
        error "a TopMetal2 stripe of [$net getName] runs outside the bond pads"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "COVER"} {
    continue
  }
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2" && ![inside [$inst getBBox]]} {
      error "[$inst getName] carries TopMetal2 outside the bond pads"
    }
  }
}

# The writer blocks TopMetal2 over the bounding box of all its shapes, which
# takes in the bond pads and so covers every pin. The obstruction is cut back
# to the area inside the bond pads.
set channel [open $lef_file.raw]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "the abstract has no obstructions"
}
set obstructions [string range $text $start end]
set rectangle [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $inner {expr {double($value) / $dbu}}]]
if {![regsub {(\n    LAYER TopMetal2 ;\n)(     RECT [^\n]*\n)+} $obstructions "\\1$rectangle\n" obstructions]} {
  error "the abstract has no TopMetal2 obstruction to cut back"
}
set channel [open $lef_file w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
close $channel
file delete $lef_file.raw
puts "TopMetal2 obstruction inside the bond pads: [string trim $rectangle]"

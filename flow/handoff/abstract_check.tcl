# Read-back of the chip's LEF in a fresh session, against the inherited pinout

source [file join [file dirname [info script]] views.tcl]
set lef_file $::env(HANDOFF_LEF)
require_file $lef_file
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster fortepiano_chip]
if {$master eq "NULL"} {
  report 0 lef "$lef_file holds no macro fortepiano_chip"
  finish abstract
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

lassign $::env(HANDOFF_DIE) die_width die_height
set width [um [$master getWidth]]
set height [um [$master getHeight]]
report [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] size \
  [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

# Side of a pin shape: the die edge nearest to it
proc side {box} {
  set gaps [list [um [$box xMin]] west [um [$box yMin]] south \
    [expr {$::width - [um [$box xMax]]}] east [expr {$::height - [um [$box yMax]]}] north]
  lindex [lsort -real -stride 2 -index 0 $gaps] 1
}

# Pins, one port for each bonded lead, on TopMetal2 and on the lead's side
set bonded [read_pinout $::env(HANDOFF_PINOUT)]
set pin_boxes {}
set ports 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr ports
      lappend sides [side $box]
      lappend pin_boxes $box
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        report 0 pin/$name "a port lies on [[$box getTechLayer] getName], not on TopMetal2"
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  }
  if {![dict exists $bonded $name]} {
    report 0 pin/$name "is bonded to no lead of the pinout"
    continue
  }
  set leads [lsort [dict get $bonded $name]]
  report [expr {[lsort $sides] eq $leads}] pin/$name \
    "ports on [join [lsort $sides] {, }], leads on [join $leads {, }]"
}
foreach name [dict keys $bonded] {
  if {[$master findMTerm $name] eq "NULL"} {
    report 0 pin/$name "has [llength [dict get $bonded $name]] lead(s) but no pin in the abstract"
  }
}
set pins [llength [$master getMTerms]]
set leads [llength [concat {*}[dict values $bonded]]]
report [expr {$ports == $leads}] pins \
  "$pins pins ([expr {$pins - $supply_pins}] signal, $supply_pins supply) with $ports ports, $leads bonded leads"

# Obstructions, and no pin under one of its own layer
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend layers $layer $box
  foreach pin_box $pin_boxes {
    if {[[$pin_box getTechLayer] getName] eq $layer && [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax]
        && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
      report 0 obstruction/$layer [format "covers a pin at %.3f %.3f um" [um [$pin_box xMin]] [um [$pin_box yMin]]]
      break
    }
  }
}
report [dict exists $layers TopMetal2] obstructions \
  "on [join [dict keys $layers] {, }]"
finish abstract

# Bond list from the pad positions of the layout, against the inherited pinout

source [file join [file dirname [info script]] check_common.tcl]
set def_file $::env(CHECK_DEF)
set pinout_file $::env(CHECK_PINOUT)
set bond_list_file $::env(CHECK_BOND_LIST)
require_files [list $def_file $pinout_file]

# Leads of the 76-lead package on each side, anticlockwise from the top of
# the west side
set sides {west south east north}
array set leads {west 26 south 12 east 26 north 12}
set first_lead 1
foreach side $sides {
  set first($side) $first_lead
  incr first_lead $leads($side)
}

# Inherited pinout
set channel [open $pinout_file]
set header [gets $channel]
set listed {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || [lindex $fields 1] ni $sides} {
    fail_now pinout "$pinout_file line $line_number is not lead,side,instance,cell,signal: $line"
  }
  dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {$header ne "lead,side,instance,cell,signal" || [dict size $listed] != 76} {
  fail_now pinout "$pinout_file has [dict size $listed] leads under '$header', 76 expected"
}
foreach side $sides {
  for {set lead $first($side)} {$lead < $first($side) + $leads($side)} {incr lead} {
    if {![dict exists $listed $lead] || [lindex [dict get $listed $lead] 0] ne $side} {
      fail_now pinout "$pinout_file does not put lead $lead on the $side side, as the package does"
    }
  }
}

# Layout
read_layout $def_file
set block [ord::get_db_block]
set die [$block getDieArea]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_side {x y} {
  global die
  set gaps [list [expr {$x - [um [$die xMin]]}] west [expr {$y - [um [$die yMin]]}] south \
    [expr {[um [$die xMax]] - $x}] east [expr {[um [$die yMax]] - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

set corners {}
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_Corner"} {
    lappend corners $inst
  } elseif {[string match PAD_* [$master getType]] && [$master getType] ne "PAD_SPACER"} {
    lappend pads $inst
  } elseif {[$master getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}
if {[llength $corners] != 4} {
  fail_now corners "[llength $corners] corner cells in $def_file, 4 expected"
}

# The pad row of each side runs between the inner edges of its two corners
set die_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set die_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
foreach inst $corners {
  lassign [centre $inst] x y
  set box [$inst getBBox]
  set corner([expr {$y > $die_y ? "north" : "south"}][expr {$x > $die_x ? "east" : "west"}]) \
    [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[array size corner] != 4} {
  fail_now corners "the corner cells do not stand in the four corners of the die"
}
set span(west) [list [lindex $corner(southwest) 3] [lindex $corner(northwest) 1]]
set span(east) [list [lindex $corner(southeast) 3] [lindex $corner(northeast) 1]]
set span(south) [list [lindex $corner(southwest) 2] [lindex $corner(southeast) 0]]
set span(north) [list [lindex $corner(northwest) 2] [lindex $corner(northeast) 0]]

# Lead of each pad from its slot. Each side is cut into equal slots, one for
# each lead, counted anticlockwise: west top to bottom, south west to east,
# east bottom to top, north east to west. A pad must lie inside its slot.
set by_lead {}
foreach inst $pads {
  set name [plain [$inst getName]]
  lassign [centre $inst] x y
  set side [nearest_side $x $y]
  lassign $span($side) low high
  set pitch [expr {($high - $low) / $leads($side)}]
  switch $side {
    west { set distance [expr {$high - $y}] }
    south { set distance [expr {$x - $low}] }
    east { set distance [expr {$y - $low}] }
    north { set distance [expr {$high - $x}] }
  }
  set slot [expr {int(floor($distance / $pitch))}]
  set master [$inst getMaster]
  set width [um [expr {min([$master getWidth], [$master getHeight])}]]
  set offset [expr {$distance - ($slot + 0.5) * $pitch}]
  if {$slot < 0 || $slot >= $leads($side)} {
    report 0 pads/$name "stands outside the $side pad row"
    continue
  }
  if {abs($offset) > ($pitch - $width) / 2 + 0.005} {
    report 0 pads/$name [format "is %.3f um off the centre of its slot on the %s side, so it crosses into the next" $offset $side]
    continue
  }
  set lead [expr {$first($side) + $slot}]
  if {[dict exists $by_lead $lead]} {
    report 0 pads/$name "shares the slot of lead $lead with [lindex [dict get $by_lead $lead] 0]"
    continue
  }

  # Bond pad outside the pad, and the net bonded to the lead
  set bond_pad ""
  set best ""
  foreach candidate $bond_pads {
    lassign [centre $candidate] bond_x bond_y
    set gap [expr {hypot($bond_x - $x, $bond_y - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set bond_pad $candidate
    }
  }
  if {$bond_pad eq "" || $best > $width * 2} {
    report 0 pads/$name "has no bond pad beside it"
    continue
  }
  lassign [centre $bond_pad] bond_x bond_y
  set signal ""
  foreach iterm [$bond_pad getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set signal [plain [[$iterm getNet] getName]]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"
        && [plain [[$iterm getNet] getName]] ne $signal} {
      report 0 pads/$name "pin pad is on [plain [[$iterm getNet] getName]], its bond pad on $signal"
    }
  }
  dict set by_lead $lead [list $name [$master getName] $signal $x $y $bond_x $bond_y]
}

# Bond list and the comparison, lead by lead
file mkdir [file dirname $bond_list_file]
set bond_list [open $bond_list_file w]
puts $bond_list "lead,side,instance,cell,signal,pad_x_um,pad_y_um,bond_x_um,bond_y_um"
set matched 0
set empty 0
foreach lead [lsort -integer [dict keys $listed]] {
  lassign [dict get $listed $lead] side instance cell signal
  if {[dict exists $by_lead $lead]} {
    lassign [dict get $by_lead $lead] found_instance found_cell found_signal x y bond_x bond_y
    puts $bond_list [format "%d,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $lead $side $found_instance $found_cell \
      $found_signal $x $y $bond_x $bond_y]
    if {$instance eq "-"} {
      report 0 lead/$lead "$found_instance ($found_signal) stands in a no-connect slot"
    } elseif {[list $found_instance $found_cell $found_signal] ne [list $instance $cell $signal]} {
      report 0 lead/$lead "layout has $found_instance $found_cell on $found_signal, the pinout $instance $cell on $signal"
    } else {
      incr matched
    }
  } else {
    puts $bond_list "$lead,$side,-,-,no connect,,,,"
    if {$instance ne "-"} {
      report 0 lead/$lead "no pad stands in the slot of $instance ($signal)"
    } else {
      incr empty
    }
  }
}
close $bond_list

set bonded [llength [lsearch -all -exact -not [dict values [dict map {lead fields} $listed {lindex $fields 1}]] -]]
report [expr {$matched == $bonded && $empty == 76 - $bonded}] leads \
  "$matched of $bonded bonded leads match the pinout and $empty of [expr {76 - $bonded}] no-connect slots are empty, [llength $pads] pads in the layout"
note "bond list written to $bond_list_file"
finish

# Pad ring in the inherited lead order

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies of the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows inside the bond pads and the seal ring offset
set pad_depth [expr {[[$db findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
set pad_width [expr {[[$db findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# Lead positions. Leads are numbered anticlockwise from the top of the west
# side. Each side is cut into equal slots, one for each lead, and a pad sits
# in the middle of its slot.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set row_start [expr {$ring_offset + $pad_depth}]

array set leads {west {} south {} east {} north {}}
set pinout [open $::env(DESIGN_DIR)/pinout.csv]
gets $pinout
while {[gets $pinout line] >= 0} {
  lassign [split $line ,] lead side instance cell
  lappend leads($side) [list $lead $instance $cell]
}
close $pinout
foreach side [array names leads] {
  set leads($side) [lsort -integer -index 0 $leads($side)]
}

array set row {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
array set length [list \
  west [expr {$die_height - 2 * $row_start}] east [expr {$die_height - 2 * $row_start}] \
  south [expr {$die_width - 2 * $row_start}] north [expr {$die_width - 2 * $row_start}]]

set bonded {}
foreach side {west south east north} {
  set count [llength $leads($side)]
  set first [lindex $leads($side) 0 0]
  set pitch [expr {$length($side) / $count}]
  puts [format "Pads %-5s leads %2d to %2d at %.2f um" $side $first [expr {$first + $count - 1}] $pitch]
  foreach entry $leads($side) {
    lassign $entry lead instance cell
    # The rows run south to north and west to east, so the west and north
    # sides count their leads against the row.
    set slot [expr {$lead - $first}]
    if {$slot < 0 || $slot >= $count} {
      utl::error FLW 914 "lead $lead is out of order on the $side side"
    }
    if {$side eq "west" || $side eq "north"} {
      set slot [expr {$count - 1 - $slot}]
    }
    if {$instance eq "-"} continue

    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      utl::error FLW 910 "lead $lead: pad $instance of the pinout is not in the netlist"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      utl::error FLW 911 "lead $lead: $instance is [[$inst getMaster] getName], the pinout says $cell"
    }
    set centre [expr {$row_start + ($slot + 0.5) * $pitch}]
    place_pad -row $row($side) -location [expr {$centre - $pad_width / 2}] $instance

    set box [$inst getBBox]
    if {$side eq "west" || $side eq "east"} {
      set placed_centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
      set placed_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {abs($placed_centre - $centre) > 0.01} {
      utl::error FLW 913 [format "lead %d: %s centred at %.3f um, its slot at %.3f um" \
        $lead $instance $placed_centre $centre]
    }
    lappend bonded $instance
  }
}

# Every pad of the netlist must have a lead
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $bonded [$inst getName]] < 0} {
    utl::error FLW 912 "pad [$inst getName] has no lead in the pinout"
  }
}
puts "Pads placed: [llength $bonded]"

# Corners, fillers in the gaps and no-connect slots, ring supplies by abutment
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach side {west south east north} {
  place_io_fill -row $row($side) {*}$fillers
}
connect_by_abutment

# Bond pads outside each pad, toward the die edge
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $bonded

remove_io_rows

# Die and core outline from the pad ring and the starting utilization

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Leads per side from the inherited pinout
array set leads {west 0 south 0 east 0 north 0}
set pinout [open $::env(DESIGN_DIR)/pinout.csv]
gets $pinout
while {[gets $pinout line] >= 0} {
  set side [lindex [split $line ,] 1]
  incr leads($side)
}
close $pinout

# Pad ring sizes from the pad library
set pad [$db findMaster sg13g2_IOPadIn]
set corner [$db findMaster sg13g2_Corner]
set bond [$db findMaster $::env(IO_BONDPAD_NAME)]
set pad_width [microns [$pad getWidth]]
set pad_depth [microns [$pad getHeight]]
set corner_size [microns [$corner getWidth]]
set bond_size [microns [$bond getHeight]]
set seal_offset $::env(IO_SEALRING_OFFSET)
set ring_offset [expr {$bond_size + $seal_offset}]

# Die height: the east pads stand edge to edge between two corners
set ring_height [expr {$leads(east) * $pad_width + 2 * $corner_size}]
set die_height [expr {$ring_height + 2 * $ring_offset}]

# The core sits about 35 um inside the pads for the core ring. The core origin
# is put on the 0.48 um by 0.42 um grid of the cells' pins, so that every row
# starts on a routing track.
set pad_to_core 35.0
set core_x [expr {ceil(($ring_offset + $pad_depth + $pad_to_core) / 0.48) * 0.48}]
set core_y [expr {ceil(($ring_offset + $pad_depth + $pad_to_core) / 0.42) * 0.42}]
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set core_rows [expr {int(($die_height - 2 * $core_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]

# Cell and macro area of the synthesized netlist, as report_design_area counts it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core width at 52% starting utilization. The north and south pads stand on
# a pitch of an even number of microns, so that every pad lands on the 1 um
# pad site, and the core width is rounded up to make the side a whole number
# of pitches.
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width_at_target [expr {$core_area / $core_height}]
set side_pads [expr {max($leads(north), $leads(south))}]
set side_length [expr {$width_at_target + 2 * ($core_x - $ring_offset - $corner_size)}]
set side_pitch [expr {2 * int(ceil($side_length / $side_pads / 2))}]

# Each level freezes its pitch (FROZEN_PAD_PITCH) once its outline has been
# tried at placement: release 2.0 keeps the first release's 110 um. The
# derivation above stays as a check, and a netlist whose 52% core would need
# a wider pitch than the frozen one by more than one pitch step stops the
# floorplan. With no frozen pitch the derived one is taken.
set derived_pitch $side_pitch
set frozen_pitch [expr {[info exists ::env(FROZEN_PAD_PITCH)] ? $::env(FROZEN_PAD_PITCH) : ""}]
if {$frozen_pitch ne ""} {
  if {$side_pitch > $frozen_pitch + 2} {
    error "floorplan: the netlist needs a $side_pitch um pad pitch at 52% utilization, the frozen outline has $frozen_pitch um"
  }
  set side_pitch $frozen_pitch
}
set die_width [expr {$side_pads * $side_pitch + 2 * ($corner_size + $ring_offset)}]
set core_width [expr {$die_width - 2 * $core_x}]

puts "Floorplan derivation"
puts [format "  pad ring height   %2d x %.0f + 2 x %.0f = %.2f um" $leads(east) $pad_width $corner_size $ring_height]
puts [format "  die height        %.2f + 2 x (%.0f bond pad + %.0f seal ring offset) = %.2f um" \
  $ring_height $bond_size $seal_offset $die_height]
puts [format "  core origin       (%.2f, %.2f) um, %.0f um pad to core, on the 0.48 x 0.42 um grid" \
  $core_x $core_y $pad_to_core]
puts [format "  core height       %d rows of %.2f um = %.2f um, within %.2f - 2 x %.2f" \
  $core_rows $row_height $core_height $die_height $core_y]
puts [format "  cell area         %.0f um2" $cell_area]
puts [format "  macro area        %.0f um2" $macro_area]
puts [format "  core area         (%.0f + %.0f) / %.2f = %.0f um2" $cell_area $macro_area $utilization $core_area]
puts [format "  core width        %.0f / %.2f = %.2f um at the target" $core_area $core_height $width_at_target]
puts [format "  north/south pitch %d pads at %d um (derived %d um, frozen %s)" $side_pads $side_pitch \
  $derived_pitch [expr {$frozen_pitch eq "" ? "none" : "$frozen_pitch um"}]]
puts [format "  die               %.2f x %.2f um" $die_width $die_height]
puts [format "  core              %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$core_y + $core_height}]]

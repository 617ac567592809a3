# SRAM placement from the core outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Positions go on the 0.48 um pitch of the rows across and the 0.005 um
# manufacturing grid up
proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

proc place_sram {inst x y orientation halo} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name $name -halo $halo
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # The halo alone does not keep the detailed placer out, so a hard
  # placement blockage covers it too
  lassign $halo halo_x halo_y
  set margin_x [expr {round($halo_x * $dbu)}]
  set margin_y [expr {round($halo_y * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]

  set placed_x [expr {[$box xMin] / double($dbu)}]
  set placed_y [expr {[$box yMin] / double($dbu)}]
  if {abs($placed_x - $x) > 0.001 || abs($placed_y - $y) > 0.001} {
    utl::error FLW 920 "$name placed at ($placed_x, $placed_y), asked for ($x, $y)"
  }
  puts [format "  %-52s %-4s (%9.3f, %9.3f)" $name $orientation $x $y]
}

# Line store: two columns of four banks around a central channel. Even
# pixels (parity 0) go west, turned R90, and odd pixels east, turned R270, so
# that both pin edges face the channel. Slot l of both columns stands at the
# same height, slot 0 at the south edge of the core, and the banks of a
# column abut.
set channel 650.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set bank_across [expr {[$bank_master getHeight] / double($dbu)}]
set bank_up [expr {[$bank_master getWidth] / double($dbu)}]
set west_x [expr {$core_left + [snap [expr {$core_middle - $channel / 2 - $bank_across - $core_left}] 0.48 down]}]
set east_x [expr {$core_left + [snap [expr {$core_middle + $channel / 2 - $core_left}] 0.48 up]}]

puts "Line-store banks"
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 921 "no bank number in [$inst getName]"
  }
  set slot [expr {$bank / 2}]
  set parity [expr {$bank % 2}]
  set y [expr {$core_bottom + $slot * $bank_up}]
  if {$parity == 0} {
    place_sram $inst $west_x $y R90 [list $halo_x $halo_y]
  } else {
    place_sram $inst $east_x $y R270 [list $halo_x $halo_y]
  }
  incr banks
}
if {$banks != 8} {
  utl::error FLW 922 "$banks line-store banks found, 8 expected"
}
puts [format "  channel %.2f um, column height %.2f um" \
  [expr {$east_x - $west_x - $bank_across}] [expr {4 * $bank_up}]]

# Profile banks: flush with the north edge of the core, pins facing south
# toward the correlator, bank 0 west of the middle and bank 1 east of it
set profile_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set profile_width [expr {[$profile_master getWidth] / double($dbu)}]
set profile_height [expr {[$profile_master getHeight] / double($dbu)}]
set profile_gap [expr {2 * $halo_x}]
set profile_y [snap [expr {$core_top - $profile_height}] 0.005 down]

puts "Profile banks"
set profiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  if {![regexp {g_profile\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 923 "no bank number in [$inst getName]"
  }
  if {$bank == 0} {
    set x [expr {$core_left + [snap [expr {$core_middle - $profile_gap / 2 - $profile_width - $core_left}] 0.48 down]}]
  } else {
    set x [expr {$core_left + [snap [expr {$core_middle + $profile_gap / 2 - $core_left}] 0.48 up]}]
  }
  place_sram $inst $x $profile_y R0 [list $halo_x $halo_y]
  incr profiles
}
if {$profiles != 2} {
  utl::error FLW 924 "$profiles profile banks found, 2 expected"
}

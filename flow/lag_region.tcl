# Region of the correlator's lag array: the north band between the line-store
# columns and the profile banks, with the room beside those banks, and the top
# of the channel below it. The lag registers and the logic between them stay
# inside; other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {dfrbp|slgcp|IOPad} [$master getName]]}]
}

# SRAM outlines with their halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set column_top [$core yMin]
set channel_left [$core xMin]
set channel_right [$core xMax]
set profile_bottom [$core yMax]
set profile_left [$core xMax]
set profile_right [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist {
      set column_top [expr {max($column_top, [$box yMax] + $halo_y)}]
      if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
        set channel_left [expr {max($channel_left, [$box xMax] + $halo_x)}]
      } else {
        set channel_right [expr {min($channel_right, [$box xMin] - $halo_x)}]
      }
    }
    RM_IHPSG13_1P_256x32_c2_bm_bist {
      set profile_bottom [expr {min($profile_bottom, [$box yMin] - $halo_y)}]
      set profile_left [expr {min($profile_left, [$box xMin] - $halo_x)}]
      set profile_right [expr {max($profile_right, [$box xMax] + $halo_x)}]
    }
  }
}

# The channel's share, from the array's area at the region's density
set members {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_correlator\.(window|product_sum|product_carry|lag_sum|hold|point_value)\\?\[} \
         [$inst getName] -> kind]} {
    dict set members [$inst getName] $inst
    if {$kind ni {window point_value}} {
      lappend queue $inst
    }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $members [$source getName]] || [sequential $source]} continue
      dict set members [$source getName] $source
      lappend queue $source
    }
  }
}
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

set density $::env(LAG_REGION_DENSITY)
# The band spans the core (LAG_REGION_SPAN core) or the profile banks alone
# (profile)
set span $::env(LAG_REGION_SPAN)
if {$span eq "core"} {
  set band [expr {double([$core xMax] - [$core xMin]) * ($profile_bottom - $column_top) \
    + double($profile_left - [$core xMin] + [$core xMax] - $profile_right) * ([$core yMax] - $profile_bottom)}]
} else {
  set band [expr {double($profile_right - $profile_left) * ($profile_bottom - $column_top)}]
}
set depth [expr {max(0, round(($area / $density - $band) / ($channel_right - $channel_left)))}]
set channel_bottom [expr {$column_top - $depth}]

set region [odb::dbRegion_create $block lag_array]
if {$span eq "core"} {
  odb::dbBox_create $region [$core xMin] $column_top [$core xMax] $profile_bottom
  odb::dbBox_create $region [$core xMin] $profile_bottom $profile_left [$core yMax]
  odb::dbBox_create $region $profile_right $profile_bottom [$core xMax] [$core yMax]
} else {
  odb::dbBox_create $region $profile_left $column_top $profile_right $profile_bottom
}
odb::dbBox_create $region $channel_left $channel_bottom $channel_right $column_top
dict for {name inst} $members {
  $region addInst $inst
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
puts [format "Lag array region: %d cells, %.0f um2 at density %.2f" [dict size $members] \
  [expr {$area / $dbu / $dbu}] $density]
puts [format "  north band %.1f to %.1f um, channel %.1f to %.1f um down to %.1f um (%.1f um deep)" \
  [um $column_top] [um $profile_bottom] [um $channel_left] [um $channel_right] [um $channel_bottom] [um $depth]]

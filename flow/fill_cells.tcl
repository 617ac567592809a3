# Fill cells ahead of detailed routing

# A fill cell that abuts an SRAM brings its n-well within 1.8 um of the
# SRAM's own, which the kit's NW.b1 forbids between wells of different
# nets. A placement blockage 3 um around each macro keeps every later fill
# step out too.
set block [ord::get_db_block]
set clearance [expr {3 * [$block getDbUnitsPerMicron]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
  }
}

# Between two macros side by side, such as the profile banks, the halos
# leave a strip under a micron wide, whose one-site fill cells break the
# kit's minimum pSD area (pSD.k). Gaps under 50 um are blocked whole, and
# over the 20 um halos beyond the macros' ends.
set narrow [expr {50 * [$block getDbUnitsPerMicron]}]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
foreach first $macros {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $macros {
    lassign $second bx0 by0 bx1 by1
    set bottom [expr {max($ay0, $by0)}]
    set top [expr {min($ay1, $by1)}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $narrow && $top > $bottom} {
      odb::dbBlockage_create $block $ax1 [expr {$bottom - $reach}] $bx0 [expr {$top + $reach}]
    }
  }
}

# Rows are filled with decap cells first, since they carry more Activ and
# GatPoly than plain fill cells. The kit's global minima of 35% and 15% are
# met only by the front-end fill tiles that flow/finish_gds.py adds, because
# the pads cover half the die with little of either. Placed ahead of detailed
# routing, decap cells keep Metal1 spacing (M1.b) clean, and the gaps
# narrower than a decap cell take fill.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement

# Fill cells ahead of detailed routing

# Decap cells break the kit's Metal1 spacing rule (M1.b) beside some
# neighbours, so the rows are filled with plain fill cells only. These
# carry Activ and GatPoly too (about 36% each), which the density rules need.
filler_placement $::env(ROW_FILL_CELLS)

# Fill cells that abut an SRAM bring their n-well within 1.8 um of the
# SRAM's own, which the kit's NW.b1 forbids between wells of different
# nets, so none is kept within 3 um of a macro.
set block [ord::get_db_block]
set clearance [expr {3 * [$block getDbUnitsPerMicron]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(ROW_FILL_CELLS) [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "Fill cells removed beside the macros: $removed"
check_placement

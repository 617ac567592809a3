# Starting utilization: standard cells of the synthesized netlist and the
# macros over the core area of the layout

source [file join [file dirname [info script]] check_common.tcl]
set netlist $::env(CHECK_NETLIST)
set def_file $::env(CHECK_DEF)
require_files [list $netlist $def_file]

# The specification's starting utilization. The floorplan rounds the die
# width up to whole pad pitches, which can take the figure down by about a
# point, so one point is allowed either way.
set target 52.0
set tolerance 1.0

# Standard-cell and macro area of the block that is loaded, as
# report_design_area counts it; pads, corners and bond pads are left out
proc areas {} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [list $cells $cell_area $macros $macro_area]
}

# Core of the layout, the bounding box of its rows
read_layout $def_file
set core [[ord::get_db_block] getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  fail_now def "$def_file has no rows, so no core area"
}
lassign [areas] cells cell_area macros macro_area
note [format "layout %s: core %.2f x %.2f um, %d cells of %.0f um2 and %d macros, %.2f%% as placed" \
  $def_file $core_width $core_height $cells $cell_area $macros \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The netlist replaces the layout in the database, linked against the same views
odb::dbChip_destroy [[ord::get_db] getChip]
if {[catch {read_verilog $netlist} message]} {
  fail_now netlist "$netlist could not be read: $message"
}
set top [setting DESIGN_NAME]
if {[catch {link_design $top} message]} {
  fail_now netlist "$top in $netlist could not be linked: $message"
}
lassign [areas] cells cell_area macros macro_area
note [format "netlist %s: %d standard cells of %.0f um2, %d macros of %.0f um2" \
  $netlist $cells $cell_area $macros $macro_area]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {abs($utilization - $target) <= $tolerance}] utilization/starting \
  [format "%.2f%% = (%.0f + %.0f) um2 / (%.2f x %.2f um), target %.0f%% within %.0f point" \
    $utilization $cell_area $macro_area $core_width $core_height $target $tolerance]
finish

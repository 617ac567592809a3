# Synthesis of the flat chip at the slow corner
# gatesyn tools/synth.tcl NETLIST REPORT_DIR SDC RTL_FILES..

lassign $argv netlist report_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

set_thread_count 8

# Libraries, standard cells first for the units and macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pads would otherwise serve as buffers, and clock gates stay where the RTL
# instantiates them. Tri-states, the bus holder, antenna, fill and decap
# cells are no logic, and sg13g2_dfrbp_2 is barred as the platform bars it.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Registers as written, so that the RTL check and scan follow them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The level's defines (FORTEPIANO_LAGS), NAME=VALUE words in RTL_DEFINES
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
  lappend defines -define $define
}
read_rtl -top fortepiano_chip {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
report_results > $report_dir/results.rpt
report_cell_usage -flat > $report_dir/cell_usage.rpt
report_design_area > $report_dir/area.rpt
write_netlist $netlist

# Cell counts by kind, from the flat usage report
array set count {pad 0 macro 0 standard 0 logic 0}
set standard_area 0.0
set usage [open $report_dir/cell_usage.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+([\d.]+)\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> number area cell]} continue
  if {[string match sg13g2_IOPad* $cell]} {
    incr count(pad) $number
  } elseif {[string match RM_IHPSG13_* $cell]} {
    incr count(macro) $number
  } else {
    incr count(standard) $number
    set standard_area [expr {$standard_area + $area}]
    if {![regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
      incr count(logic) $number
    }
  }
}
close $usage
set counts [open $report_dir/counts.rpt w]
puts $counts "cells                           [expr {$count(pad) + $count(macro) + $count(standard)}]"
puts $counts "pads                            $count(pad)"
puts $counts "macros                          $count(macro)"
puts $counts "standard cells                  $count(standard)"
puts $counts "logic cells (no buffers, ties)  $count(logic)"
puts $counts "standard-cell area (um2)        [format %.1f $standard_area]"
close $counts

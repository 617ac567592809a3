# Equivalence of a layout netlist with the RTL, by eqcheck
# tclsh tools/equivalence.tcl NETLIST WORK_DIR RTL_FILES..

lassign $argv netlist work_dir
set rtl_files [lrange $argv 2 end]

# eqcheck refuses paths through a link (build/ is one) and inputs in its
# own folder, so it runs in the real folder with its inputs one level down.
set work_dir [file normalize $work_dir]
file delete -force $work_dir
file mkdir $work_dir/in
file copy $netlist $work_dir/in/net.v

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set libraries [list \
  $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Reference from the RTL
set ref_command [list gatesyn ref --top fortepiano_chip -o $work_dir/in/ref.v \
  --findings $work_dir/in/findings.txt]
foreach library $libraries {
  lappend ref_command --lib $library
}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
  lappend ref_command -D $define
}
if {[catch {exec {*}$ref_command {*}$rtl_files >& $work_dir/ref.log}]} {
  puts stderr "equivalence: the reference was not written, see $work_dir/ref.log"
  exit 1
}

# Pads as plain wires. eqcheck takes the kit's pad cells for boxes, whose
# outputs are free, and then the constants below would not reach the core
# through the scan_en and test_mode pads. The pads' Liberty is therefore
# left out of the job, and these models stand in for it in both designs.
set pads [open $work_dir/in/pads.v w]
puts $pads "module sg13g2_IOPadIn (input pad, output p2c);\n  assign p2c = pad;\nendmodule"
foreach cell {sg13g2_IOPadOut30mA sg13g2_IOPadOut16mA} {
  puts $pads "module $cell (input c2p, output pad);\n  assign pad = c2p;\nendmodule"
}
foreach cell {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  puts $pads "module $cell ();\nendmodule"
}
close $pads

# Job. The three clocks are unrelated, so the rule against new pulses on
# clocks and resets is off. Scan is compared in functional mode: with
# scan_en and test_mode held low, the stitched chains and the scan-out
# muxes on las_data[11:0] carry functional data, as in the RTL.
set quoted {}
foreach library $libraries {
  if {![string match *sg13g2_io_* $library]} {
    lappend quoted '$library'
  }
}
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/pads.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/pads.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'fortepiano_chip'"
puts $job "verilog_design2_top: 'fortepiano_chip'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'vid_clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Only exit 0 is a proof: 2 (no answer) can hide a real difference
cd $work_dir
set status [catch {exec eqcheck --config job.yaml >& run.log} message options]
set code 0
if {$status} {
  set code 1
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
  }
}
set log [open run.log]
foreach line [split [read $log] \n] {
  if {[string match *Verdict:* $line]} {
    puts [string range $line [string first Verdict: $line] end]
  }
}
close $log
if {$code != 0} {
  puts stderr "equivalence: eqcheck exited with $code, see $work_dir/run.log"
  exit 1
}

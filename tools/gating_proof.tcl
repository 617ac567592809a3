# Proof that the clock gates change nothing: the RTL with every gate named by
# a pattern held open, against the synthesized netlist with its gates, by
# eqcheck
# tclsh tools/gating_proof.tcl WORK_DIR NETLIST PATTERNS RTL_FILES..
#
# PATTERNS is a list of glob patterns on the gate cells' instance names, as
# in the reference netlist (u_core.u_loop_filter.u_gate_*.u_cell). The
# netlist's clock gates are read as enables, and the comparison is eqcheck's
# mode replace, with registers matched by the prover: every power-up of the
# gated netlist must act as one of the open RTL at the ports and SRAM pins.
# A gate that blocks a load which the RTL would make shows as a difference
# or, where the prover finds no relation, as no answer; only a proof passes.

lassign $argv work_dir netlist patterns
set rtl_files [lrange $argv 3 end]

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

# Reference netlist of the RTL
set ref_command [list gatesyn ref --top fortepiano_chip -o $work_dir/in/gated.v \
  --findings $work_dir/in/findings.txt]
foreach library $libraries {
  lappend ref_command --lib $library
}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
  lappend ref_command -D $define
}
if {[catch {exec {*}$ref_command {*}$rtl_files >& $work_dir/ref.log}]} {
  puts stderr "gating_proof: the reference was not written, see $work_dir/ref.log"
  exit 1
}
file copy $work_dir/in/gated.v.boxes $work_dir/in/boxes.v

# Open copy: each named gate cell becomes a wire from its clock to its output
set in [open $work_dir/in/gated.v]
set text [read $in]
close $in
set cell_pattern {\n  sg13g2_slgcp_1 (\\\S+|\S+)\s+\(\s*\.GCLK\(([^)]*)\),\s*\.CLK\(([^)]*)\),\s*\.GATE\([^)]*\),\s*\.SCE\([^)]*\)\s*\);}
set opened {}
set kept 0
set open_text ""
set position 0
while {[regexp -start $position -indices $cell_pattern $text whole name gclk clk]} {
  set instance [string trimleft [string range $text {*}$name] \\]
  set hit 0
  foreach pattern $patterns {
    if {[string match $pattern $instance]} {
      set hit 1
    }
  }
  append open_text [string range $text $position [expr {[lindex $whole 0] - 1}]]
  if {$hit} {
    lappend opened $instance
    append open_text "\n  assign [string range $text {*}$gclk] = [string range $text {*}$clk];"
  } else {
    incr kept
    append open_text [string range $text {*}$whole]
  }
  set position [expr {[lindex $whole 1] + 1}]
}
append open_text [string range $text $position end]
foreach pattern $patterns {
  if {[lsearch -glob $opened $pattern] < 0} {
    puts stderr "gating_proof: no gate cell matches $pattern"
    exit 1
  }
}
set out [open $work_dir/in/open.v w]
puts -nonewline $out $open_text
close $out
puts "gating_proof: [llength $opened] gates held open, $kept left as they are"
set list [open $work_dir/opened.txt w]
puts $list [join $opened \n]
close $list

# Pads as plain wires, as in tools/equivalence.tcl, so that the constants
# reach the core
set pads [open $work_dir/in/pads.v w]
puts $pads "module sg13g2_IOPadIn (input pad, output p2c);\n  assign p2c = pad;\nendmodule"
foreach cell {sg13g2_IOPadOut30mA sg13g2_IOPadOut16mA} {
  puts $pads "module $cell (input c2p, output pad);\n  assign pad = c2p;\nendmodule"
}
foreach cell {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  puts $pads "module $cell ();\nendmodule"
}
close $pads

# Job. The gates' test enable is held off with scan_en, as in the
# functional mode.
set threads 4
if {[info exists ::env(GATING_THREADS)]} {
  set threads $::env(GATING_THREADS)
}
set quoted {}
foreach library $libraries {
  if {![string match *sg13g2_io_* $library]} {
    lappend quoted '$library'
  }
}
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/open.v', 'in/pads.v', 'in/boxes.v'\]"
puts $job "  - \['in/net.v', 'in/pads.v', 'in/boxes.v'\]"
puts $job "verilog_design1_top: 'fortepiano_chip'"
puts $job "verilog_design2_top: 'fortepiano_chip'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "clock_gates: as_enables"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'vid_clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Only exit 0 is a proof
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
  puts stderr "gating_proof: eqcheck exited with $code, see $work_dir/run.log"
  exit 1
}

# Read-back of one corner's Liberty model in a fresh session, with a few of
# its arcs at the board loads

source [file join [file dirname [info script]] views.tcl]
set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
require_file $liberty
if {[catch {read_liberty $liberty} message]} {
  report 0 liberty "$liberty could not be read: $message"
  finish timing_model
}
set library fortepiano_chip_$corner
set cell [get_lib_cells -quiet $library/fortepiano_chip]
if {[llength $cell] == 0} {
  report 0 liberty "$liberty holds no cell fortepiano_chip in a library $library"
  finish timing_model
}

# Ports against the pinout's signals
set bonded [read_pinout $::env(HANDOFF_PINOUT)]
set ports {}
foreach pin [get_lib_pins $library/fortepiano_chip/*] {
  dict set ports [get_name $pin] [get_property $pin direction]
}
set signals {}
foreach name [dict keys $bonded] {
  if {$name ni {VDD VSS IOVDD IOVSS}} {
    lappend signals $name
    if {![dict exists $ports $name]} {
      report 0 port/$name "is bonded but missing from the model"
    }
  }
}
foreach name [dict keys $ports] {
  if {$name ni $signals} {
    report 0 port/$name "is in the model but bonded to no lead"
  }
}
report [expr {[dict size $ports] == [llength $signals]}] ports \
  "[dict size $ports] ports in the model, [llength $signals] bonded signals"

# The chip as one instance in a board netlist, bus ports grouped
set buses {}
foreach name [dict keys $ports] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set board_file [file rootname $::env(HANDOFF_ARCS)].v
set channel [open $board_file w]
puts $channel "module fortepiano_board ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base bits} $buses {
  set direction [dict get $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
puts $channel "  fortepiano_chip u_chip ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $board_file
link_design fortepiano_board

# Board loads, as the constraints set them
set sdc_file $::env(HANDOFF_BOARD_SDC)
require_file $sdc_file
set loads 0
foreach line [split [exec grep {^set_load } $sdc_file] \n] {
  eval $line
  incr loads
}
report [expr {$loads > 0}] loads "$loads board loads from $sdc_file"

# Arcs of the chip's interfaces: clock to output, and input checks
set arcs {
  clk_core las_clk
  clk_core las_valid
  clk_core las_data[0]
  clk_core las_data[23]
  vid_clk vid_data[0]
  vid_clk vid_de
  ring_clk ring_in
  ring_clk ring_out
}
sta::redirect_file_begin $::env(HANDOFF_ARCS)
puts "Arcs of the $corner model at the board loads, rise and fall at the pin, in ns"
foreach {from to} $arcs {
  report_edges -from [get_pins u_chip/$from] -to [get_pins u_chip/$to]
}
sta::redirect_file_end

# Each interface must have its arcs
set channel [open $::env(HANDOFF_ARCS)]
set listing [read $channel]
close $channel
foreach {from to} $arcs {
  set found [regexp -all -line "^$from -> [string map {[ \\[ ] \\]} $to] " $listing]
  report [expr {$found > 0}] arc/$from/$to "$found arc sets"
}
finish timing_model

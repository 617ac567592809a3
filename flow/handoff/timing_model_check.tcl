# Read-back of one corner's Liberty views in a fresh session, as a board's
# timing reads them (max view for late, min view for early), held to the
# final layout's timing at the board loads

source [file join [file dirname [info script]] views.tcl]
set corner $::env(HANDOFF_CORNER)
set views [list max $::env(HANDOFF_LIBERTY) fortepiano_chip_$corner \
  min $::env(HANDOFF_MIN_LIBERTY) fortepiano_chip_${corner}_min]
foreach {view liberty library} $views {
  require_file $liberty
  if {[catch {read_liberty -$view $liberty} message]} {
    report 0 liberty/$view "$liberty could not be read: $message"
    finish timing_model
  }
  if {[llength [get_lib_cells -quiet $library/fortepiano_chip]] == 0} {
    report 0 liberty/$view "$liberty holds no cell fortepiano_chip in a library $library"
    finish timing_model
  }
}
set library fortepiano_chip_$corner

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
set loads [board_loads $sdc_file]
dict for {port load} $loads {
  set_load $load [get_ports $port]
}
report [expr {[dict size $loads] > 0}] loads "[dict size $loads] board loads from $sdc_file"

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

# Every output against the layout: the max view not below its late timing,
# the min view not above its early timing, with 5 ps for rounding
set allowance 0.005
set layout_file $::env(HANDOFF_LAYOUT_ARCS)
require_file $layout_file
set channel [open $layout_file]
set layout_lines [lrange [split [string trim [read $channel]] \n] 2 end]
close $channel
set compared {}
foreach line $layout_lines {
  if {![regexp {^(\S+)\s+(\S+)\s+([0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line \
      -> port clock load late_rise late_fall early_rise early_fall]} {
    report 0 layout "cannot read the line '$line' of $layout_file"
    continue
  }
  if {$clock eq "-"} {
    continue
  }
  if {![dict exists $loads $port] || abs([dict get $loads $port] - $load) > 1e-3} {
    report 0 load/$port "the layout was timed at $load pF, the board load is [expr {[dict exists $loads $port] ? [dict get $loads $port] : "not set"}]"
    continue
  }
  dict set compared $port $clock
  if {[catch {get_timing_edges -from [get_pins u_chip/$clock] -to [get_pins u_chip/$port]} edges]
      || [llength $edges] == 0} {
    report 0 max/$port "the model has no arc from $clock"
    report 0 min/$port "the model has no arc from $clock"
    continue
  }
  foreach transition {rise fall} {
    set model_max($transition) [tcl::mathfunc::max {*}[lmap edge $edges {get_property $edge delay_max_$transition}]]
    set model_min($transition) [tcl::mathfunc::min {*}[lmap edge $edges {get_property $edge delay_min_$transition}]]
  }
  report [expr {$model_max(rise) >= $late_rise - $allowance && $model_max(fall) >= $late_fall - $allowance}] max/$port \
    [format "%.3f and %.3f ns (rise, fall) from %s at %.1f pF, the layout's late %.3f and %.3f ns" \
      $model_max(rise) $model_max(fall) $clock $load $late_rise $late_fall]
  report [expr {$model_min(rise) <= $early_rise + $allowance && $model_min(fall) <= $early_fall + $allowance}] min/$port \
    [format "%.3f and %.3f ns (rise, fall) from %s at %.1f pF, the layout's early %.3f and %.3f ns" \
      $model_min(rise) $model_min(fall) $clock $load $early_rise $early_fall]
  set arc($port) [list $model_max(rise) $model_max(fall) $model_min(rise) $model_min(fall)]
}
foreach pin [get_lib_pins $library/fortepiano_chip/*] {
  set port [get_name $pin]
  if {[get_property $pin direction] eq "output" && ![dict exists $compared $port]} {
    if {[catch {get_timing_edges -to [get_pins u_chip/$port]} edges]} {
      set edges {}
    }
    report [expr {[llength $edges] == 0}] max/$port "no clocked path in the layout, [llength $edges] arcs in the model"
  }
}

# Laser data-to-clock skew as a board's timing would bound it from the
# views alone, against las_clk's falling edge: no common clock path is
# credited, so this is not the chip's skew
if {[info exists arc(las_clk)]} {
  lassign $arc(las_clk) -> clock_late -> clock_early
  set bound 0.0
  foreach port [array names arc las_*] {
    if {$port eq "las_clk"} {
      continue
    }
    lassign $arc($port) late_rise late_fall early_rise early_fall
    set bound [expr {max($bound, max($late_rise, $late_fall) - $clock_early, $clock_late - min($early_rise, $early_fall))}]
  }
  puts [format "NOTE  laser skew bounded from the views: %.3f ns" $bound]
}
finish timing_model

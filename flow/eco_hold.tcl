# Hold ECO on the routed chip, with delay cells before the loads that miss hold
source $::env(SCRIPTS_DIR)/util.tcl

set routed $::env(ROUTED_RESULTS)
set results $::env(RESULTS_DIR)
set corners {slow typ fast}

# Libraries at the slow, typical and fast corners. The typical views are
# named after the slow ones that the flow reads.
set typ_libs [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C} \
  $::env(SLOW_LIB_FILES)]
define_corners {*}$corners
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $typ_libs { read_liberty -corner typ $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# Parasitics of each corner from an extraction of its own, written to a
# SPEF of that corner and read for it alone. CORNER_RC gives each corner
# its rules and the scale on capacitance that the sign-off gives it.
source $::env(DESIGN_DIR)/corner_rc.tcl
proc read_corner_parasitics {stage} {
  set read {}
  foreach {corner rules scale} $::env(CORNER_RC) {
    if {$corner ni $::corners} continue
    set spef $::env(RESULTS_DIR)/7_${stage}_$corner.spef
    write_corner_spef $rules $scale $spef
    read_spef -corner $corner $spef
    puts "Parasitics of $corner: extracted with [file tail $rules], capacitance times $scale,\
      read from [file tail $spef] for $corner alone"
    lappend read $corner
  }
  foreach corner $::corners {
    if {$corner ni $read} {
      utl::error FLW 21 "Hold ECO: CORNER_RC gives no extraction for the $corner corner"
    }
  }
}

# Routed design, constraints behind the tree, extracted wires
read_db $routed/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_corner_parasitics routed

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set hold_margin $::env(HOLD_SLACK_MARGIN)
set eco_cell sg13g2_dlygate4sd1_1

# Ends that miss the hold margin at any corner, with the worst slack of each.
# Paths from input ports are left out. The extraction puts the bond pads'
# metal (1.6 to 1.9 pF) on the port nets, which the sign-off's timing leaves
# out, so the slack of these paths here is not the one that counts.
proc hold_misses {corners margin} {
  set misses [dict create]
  foreach corner $corners {
    foreach end [sta::find_timing_paths -path_delay min -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      if {[get_property [get_property $end startpoint] is_port]} continue
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# Worst slack of the paths from registers and macros, by corner
proc report_slack {label corners} {
  puts "Slack by corner, paths from registers: $label"
  foreach corner $corners {
    set line [format "  %-5s" $corner]
    foreach {side name} {max setup min hold} {
      set worst ""
      foreach end [sta::find_timing_paths -path_delay $side -corner $corner \
                     -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_property [get_property $end startpoint] is_port]} continue
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      append line [format "   %s WNS %7.3f" $name $worst]
    }
    puts $line
  }
}

report_slack "routed" $corners
source $::env(DESIGN_DIR)/reset_nets.tcl
report_reset_networks "routed" $corners

set block [ord::get_db_block]
set inserted {}
set touched_nets {}
set padded_pins {}

# Fill cells are taken out for the edits and put back after them, all but
# those in the way of a new cell. Filling the rows anew would also fill the
# gaps that the fill step leaves beside the macros on purpose.
set fillers {}
proc place_fill {block master name x y orient} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}

global_route -start_incremental
remove_fillers

# Places before the edits. Inserting a cell can push a neighbour aside by a
# site or two, into the room of a fill cell that was taken out.
set origin [dict create]
foreach inst [$block getInsts] {
  dict set origin [$inst getName] [$inst getLocation]
}

# One delay cell adds about 0.1 ns at the fast corner and 0.3 ns at the
# slow one. An end that still misses after a round gets another.
for {set round 1} {$round <= 3} {incr round} {
  set misses [hold_misses $corners $hold_margin]
  puts "Hold ECO round $round: [dict size $misses] ends under $hold_margin ns"
  if {[dict size $misses] == 0} break
  dict for {name slack} $misses {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    lappend touched_nets [$net getName]
    set cell [insert_buffer -buffer_cell $eco_cell -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend inserted [get_full_name $cell]
    lappend padded_pins $name
    puts [format "  %-60s %7.3f ns  %s" $name $slack [get_full_name $cell]]
  }
}
set misses [hold_misses $corners $hold_margin]
if {[dict size $misses] > 0} {
  puts "Hold ECO: [dict size $misses] ends still under $hold_margin ns after the last round"
}

# Scan enable slew
# The reduction flops move beside their SRAMs after the tree
# (flow/reduction_leaves.tcl), away from the scan enable leaf that was placed
# at the middle of its loads, and that sg13g2_buf_1 then drives a long wire.
# At 16 lags nine enable pins ended up to 0.10 ns over the cells' limit of
# 2.507 ns at the slow corner. Each scan enable buffer whose net reaches
# enable_slew is swapped for the next size up, and its new footprint is
# legalised with the other new cells. The slews are read with scan_en's
# case analysis lifted, since the timer here does not carry a slew along a
# constant net and the sign-off does. It also read these pins about 4%
# above the timer here, hence the margin.
set enable_slew 2.0
set enable_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match scan_enable_buffer_* [$inst getName]]} continue
    set slew [net_slew [[$inst findITerm X] getNet]]
    if {$slew < $enable_slew} continue
    set size [lsearch $enable_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $enable_sizes] - 1} {
      puts "Scan enable ECO: [$inst getName] reaches $slew ns at its largest size"
      continue
    }
    set cell [lindex $enable_sizes [expr {$size + 1}]]
    puts [format "  %-60s %7.3f ns  %s to %s" [$inst getName] $slew [[$inst getMaster] getName] $cell]
    unset_dont_touch [get_cells [$inst getName]]
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$cell]
    set_dont_touch [get_cells [$inst getName]]
    if {[$inst getName] ni $inserted} { lappend inserted [$inst getName] }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets [$net getName] }
    }
    incr resized
  }
  puts "Scan enable ECO round $round: $resized buffers at $enable_slew ns or more resized"
  if {$resized == 0} break
}
set_case_analysis 0 [get_ports scan_en]

# Antenna diodes at the SRAM inputs
# The SRAM views give a few inputs (A_ADDR[2], [3] and [8] and their BIST
# twins) their gate area on Metal3 alone. The router's antenna check then
# leaves their Metal2 out, and the sign-off's check counts it, so a long
# Metal2 run into such a pin passed here and failed there (A_ADDR[8] of line
# store bank 0 at 16 lags, 343 against the kit's cumulative ratio of 200).
# Each such input whose net carries more Metal2 and Metal3 in all than half
# that ratio of its gate area gets a diode beside the pin. The other inputs
# have their gate on Metal2, where both checks agree.
set antenna_ratio 100.0
set diode_cell sg13g2_antennanp
set gate_areas [dict create]
set lower_gates {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
      set key $macro/$pin
      if {$layer eq "Metal2"} { lappend lower_gates $key }
      if {![dict exists $gate_areas $key] || $area < [dict get $gate_areas $key]} {
        dict set gate_areas $key $area
      }
    }
  }
  close $file
}
foreach key $lower_gates { dict unset gate_areas $key }

proc lower_metal_area {net} {
  set area 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in {Metal2 Metal3}} {
        incr area [expr {[$shape getDX] * [$shape getDY]}]
      }
    }
  }
  return $area
}

set diode_master [[ord::get_db] findMaster $diode_cell]
set dbu [$block getDbUnitsPerMicron]
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_areas $key]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set ratio [expr {[lower_metal_area $net] / double($dbu * $dbu) / [dict get $gate_areas $key]}]
    if {$ratio <= $antenna_ratio} continue
    set diode [odb::dbInst_create $block $diode_master eco_antenna_[incr diodes]]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend inserted [$diode getName]
    lappend touched_nets [$net getName]
    puts [format "  %-60s ratio %6.1f  %s" [$inst getName]/[[$iterm getMTerm] getName] $ratio [$diode getName]]
  }
}
puts "Antenna ECO: $diodes diodes at SRAM inputs"

if {[llength $inserted] > 0} {
  # Only the new cells are legalised; every other cell stays where it is
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $inserted} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst placement} $status { $inst setPlacementStatus $placement }

  # Fill put back, and the gaps beside the new cells filled, widest cell
  # first, with the fill cell of each width that the rows use most
  set new_boxes [lmap name $inserted { [$block findInst $name] getBBox }]
  set pushed 0
  dict for {name location} $origin {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $location} continue
    lappend new_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched_nets [$net getName] }
    }
    incr pushed
  }
  puts "Hold ECO: $pushed cells pushed aside by the new ones, their nets routed again"
  set gaps [dict create]
  foreach filler $fillers {
    lassign $filler name master x y orient
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set blocked 0
    foreach box $new_boxes {
      if {$x < [$box xMax] && $x_end > [$box xMin] && $y < [$box yMax] && $y_end > [$box yMin]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      dict lappend gaps [list $y $orient] [list $x $x_end]
      continue
    }
    place_fill $block $master $name $x $y $orient
  }
  set uses [dict create]
  foreach filler $fillers { dict incr uses [lindex $filler 1] }
  set by_width [dict create]
  dict for {master count} $uses {
    set width [$master getWidth]
    if {![dict exists $by_width $width] || $count > [dict get $uses [dict get $by_width $width]]} {
      dict set by_width $width $master
    }
  }
  set fill_masters [lmap width [lsort -integer -decreasing [dict keys $by_width]] { dict get $by_width $width }]
  set count 0
  dict for {row spans} $gaps {
    lassign $row y orient
    set used {}
    foreach box $new_boxes {
      if {[$box yMin] == $y} { lappend used [list [$box xMin] [$box xMax]] }
    }
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x x_end
      while {$x < $x_end} {
        set taken ""
        foreach cell $used {
          if {$x >= [lindex $cell 0] && $x < [lindex $cell 1]} { set taken [lindex $cell 1] }
        }
        if {$taken ne ""} {
          set x $taken
          continue
        }
        set next $x_end
        foreach cell $used {
          if {[lindex $cell 0] > $x && [lindex $cell 0] < $next} { set next [lindex $cell 0] }
        }
        foreach master $fill_masters {
          if {$x + [$master getWidth] <= $next} break
        }
        place_fill $block $master eco_fill_[incr count] $x $y $orient
        set x [expr {$x + [$master getWidth]}]
      }
    }
  }
  check_placement
  global_connect

  # The old wires of the nets that lost a load are taken out and routed again
  foreach name [lsort -unique $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
} else {
  global_route -end_incremental
  foreach filler $fillers {
    lassign $filler name master x y orient
    place_fill $block $master $name $x $y $orient
  }
}
global_connect

puts "Hold ECO: [llength $padded_pins] cells of $eco_cell inserted"

# Extraction of the changed layout, and its timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_corner_parasitics final
report_slack "after the ECO" $corners
unset_case_analysis [get_ports scan_en]
set worst 0.0
foreach inst [$block getInsts] {
  if {![string match scan_enable_buffer_* [$inst getName]]} continue
  set slew [net_slew [[$inst findITerm X] getNet]]
  if {$slew > $worst} { set worst $slew }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "Scan enable ECO: worst slew on the tree's nets after the ECO %.3f ns" $worst]
report_reset_networks "after the ECO" $corners
foreach name [lsort -unique $padded_pins] {
  puts [format "  %-60s hold %7.3f  setup %7.3f" $name \
    [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}

# Database, DEF without routing obstructions, and the netlist
write_db $results/6_final.odb
file copy -force $routed/6_final.sdc $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v

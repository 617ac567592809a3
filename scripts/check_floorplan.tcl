# Placed design and flow settings against the floorplan and scan targets.
# Run by scripts/check_floorplan, which passes the files in the environment.

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set pinout_file $::env(CHECK_PINOUT)
set platform_dir $::env(CHECK_PLATFORM_DIR)

set passed 0
set failed 0

proc report {ok item text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $item: $text"
  } else {
    incr ::failed
    puts "FAIL  $item: $text"
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc first {items {count 5}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append shown " and [expr {[llength $items] - $count}] more"
  }
  return $shown
}

# Settings, as make reads them with the platform's defaults behind them
proc setting {name} {
  global config_file platform_dir
  set printer "print-setting: ; @echo \$($name)"
  return [string trim [exec make -s --no-print-directory -f $config_file -f $platform_dir/config.mk \
    PLATFORM_DIR=$platform_dir DESIGN_DIR=[file dirname $config_file] --eval $printer print-setting]]
}

foreach file [list $def_file $config_file $pinout_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    report 0 files "$file is missing or empty"
    finish
  }
}
if {[catch {
  set max_layer [setting MAX_ROUTING_LAYER]
  set min_layer [setting MIN_ROUTING_LAYER]
  set halo [setting MACRO_PLACE_HALO]
  set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
} message]} {
  report 0 settings "make could not read $config_file: [lindex [split $message \n] 0]"
  finish
}

# Layout
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  report 0 def "$def_file could not be read: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_instance {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Fill and decap cells (CORE SPACER) are left out: routing adds them, so the
# routed layout is judged on the same cells as the placed one
set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  } elseif {[$master isPad]} {
    lappend pads $inst
  }
}

# Utilization
# 52% at the floorplan, counted as report_design_area counts it. The starting
# utilization of a later netlist on the frozen outline may lie up to one point
# above that (make check-utilization), and placement adds scan flops and repair
# buffers on top, so 6 points are allowed above and 5 below.
set utilization_target 52.0
set utilization_below 5.0
set utilization_above 6.0
set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {$utilization >= $utilization_target - $utilization_below && \
              $utilization <= $utilization_target + $utilization_above}] utilization \
  [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), target %.0f%%, %.0f points below to %.0f above" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] \
    $utilization_target $utilization_below $utilization_above]

# Macros by name
set banks {}
set profiles {}
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {^u_core\.u_line_store\.g_bank\[(\d+)\]\.u_ram\.u_macro$} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {^u_core\.u_correlator\.g_profile\[(\d+)\]\.u_ram\.u_macro$} $name -> index]} {
    dict set profiles $index $inst
  } else {
    report 0 macros/$name "is no line-store bank or profile SRAM"
  }
}
report [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}
  && [lsort -integer [dict keys $profiles]] eq {0 1}}] macros/count \
  "[dict size $banks] line-store banks and [dict size $profiles] profile SRAMs, 8 and 2 expected"

# Macro keep-outs
# No cell may lie within the halo of MACRO_PLACE_HALO around a macro, and the
# macro must lie inside the core. Banks of one column may abut.
if {[llength $halo] == 1} {
  lappend halo [lindex $halo 0]
}
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
  report 0 keepout "MACRO_PLACE_HALO is '$halo', not one or two numbers in um"
} else {
  lassign $halo halo_x halo_y
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list $inst \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      report 0 keepout/[plain_name $inst] "lies outside the core"
    }
  }
  set intruders {}
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders "[plain_name $inst] in [plain_name $macro]"
      }
    }
  }
  report [expr {[llength $intruders] == 0}] keepout \
    "[llength $intruders] cells within the ${halo_x} x ${halo_y} um halo of a macro[expr {[llength $intruders] ? ": [first $intruders]" : ""}]"
}

# Macro orientation
# The SRAMs' pins lie on the bottom edge of the unrotated macro. The two
# columns of banks face the channel between them (even banks west, pins
# east; odd banks east, pins west), and the profile SRAMs face south.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set offset_x [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
  set offset_y [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
  if {abs($offset_x) > abs($offset_y)} {
    return [expr {$offset_x > 0 ? "east" : "west"}]
  }
  return [expr {$offset_y > 0 ? "north" : "south"}]
}

dict for {index inst} $banks {
  set wanted [expr {$index % 2 == 0 ? "east" : "west"}]
  set side [pin_side $inst]
  report [expr {$side eq $wanted}] orientation/g_bank\[$index\] "[$inst getOrient], pins face $side, $wanted wanted"
}
dict for {index inst} $profiles {
  set side [pin_side $inst]
  report [expr {$side eq "south"}] orientation/g_profile\[$index\] "[$inst getOrient], pins face $side, south wanted"
}

# Columns and slots
# Slot s holds banks 2s (west) and 2s+1 (east) at one height, slot 0 at the
# south, and the profile SRAMs stand north of both columns.
if {[dict size $banks] == 8 && [dict size $profiles] == 2} {
  set west_edge {}
  set east_edge {}
  set column_faults {}
  foreach slot {0 1 2 3} {
    set even [[dict get $banks [expr {2 * $slot}]] getBBox]
    set odd [[dict get $banks [expr {2 * $slot + 1}]] getBBox]
    lappend west_edge [$even xMax]
    lappend east_edge [$odd xMin]
    if {[$even yMin] != [$odd yMin]} {
      lappend column_faults "slot $slot stands at [um [$even yMin]] um (even) and [um [$odd yMin]] um (odd)"
    }
    if {$slot > 0 && [$even yMin] <= $previous} {
      lappend column_faults "slot $slot is not north of slot [expr {$slot - 1}]"
    }
    set previous [$even yMin]
  }
  if {[tcl::mathfunc::max {*}$west_edge] >= [tcl::mathfunc::min {*}$east_edge]} {
    lappend column_faults "the even column does not stand west of the odd column"
  }
  set bank_top [tcl::mathfunc::max {*}[lmap inst [dict values $banks] {[$inst getBBox] yMax}]]
  dict for {index inst} $profiles {
    if {[[$inst getBBox] yMin] < $bank_top} {
      lappend column_faults "g_profile\[$index\] is not north of the banks"
    }
  }
  report [expr {[llength $column_faults] == 0}] columns \
    [expr {[llength $column_faults] ? [join $column_faults "; "] : "two columns of four slots, profiles to the north"}]
}

# Pads
# Leads are numbered anticlockwise from the top of the west side, so along
# each side the pads follow that direction.
set die [$block getDieArea]
proc pad_side {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {$y - [$die yMin]}] south \
    [expr {[$die xMax] - $x}] east [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

set channel [open $pinout_file]
set header [gets $channel]
set rows {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]
      || [lindex $fields 1] ni {west south east north}} {
    report 0 pinout "$pinout_file line $line_number is not lead,side,instance,cell,signal: $line"
    continue
  }
  lappend rows $fields
}
close $channel
if {$header ne "lead,side,instance,cell,signal" || [llength $rows] != 76} {
  report 0 pinout "$pinout_file has [llength $rows] leads under '$header', 76 expected"
}

set listed {}
set pad_faults {}
array set along {west {} south {} east {} north {}}
foreach fields [lsort -integer -index 0 $rows] {
  lassign $fields lead side name cell signal
  if {$name eq "-"} {
    continue
  }
  lappend listed $name
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    lappend pad_faults "lead $lead: $name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $cell} {
    lappend pad_faults "lead $lead: $name is a [[$inst getMaster] getName], $cell listed"
  }
  if {![$inst isPlaced]} {
    lappend pad_faults "lead $lead: $name is not placed"
    continue
  }
  set placed_side [pad_side $inst]
  if {$placed_side ne $side} {
    lappend pad_faults "lead $lead: $name stands on the $placed_side side, $side listed"
    continue
  }
  set box [$inst getBBox]
  lappend along($side) [list $lead $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
report [expr {[llength $pad_faults] == 0}] pads/sides \
  [expr {[llength $pad_faults] ? [first $pad_faults] : "[llength $listed] pads on their listed sides"}]

set order_faults {}
foreach {side axis sign} {west 3 -1 south 2 1 east 3 1 north 2 -1} {
  set previous ""
  foreach pad $along($side) {
    set position [expr {$sign * [lindex $pad $axis]}]
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      lappend order_faults "lead [lindex $pad 0] ([lindex $pad 1]) does not follow lead [lindex $previous 0]"
    }
    set previous [list [lindex $pad 0] $position]
  }
}
report [expr {[llength $order_faults] == 0}] pads/order \
  [expr {[llength $order_faults] ? [first $order_faults] : "every side in lead order, anticlockwise from the top of the west side"}]

set unlisted {}
foreach inst $pads {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_IOPad} $master] && [plain_name $inst] ni $listed} {
    lappend unlisted [plain_name $inst]
  }
}
report [expr {[llength $unlisted] == 0}] pads/unlisted \
  "[llength $unlisted] I/O pads that the pinout does not list[expr {[llength $unlisted] ? ": [first $unlisted]" : ""}]"

# Scan chains
# Chain i runs from the core side of vid_data[i] to las_data[i]: chain 0 in
# vid_clk, chain 1 in ring_clk, chains 2 to 11 in clk_core. Falling-edge flops
# lead their chain, and no chain ends on a synchronizer's first stage.
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Scan inputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        lappend found $inst
      } elseif {[passes_through $inst]} {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return [lsort -unique $found]
}

# The pad that a clock pin is traced back to, and the inversions on the way
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list none 0]
    }
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none 0]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^u_pad_(clk_core|vid_clk|ring_clk)$} [plain_name $source] -> clock]} {
      return [list $clock $inversions]
    }
    if {[regexp {^sg13g2_inv} $master]} {
      incr inversions
      set iterm [$source findITerm A]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set iterm [$source findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set iterm [$source findITerm CLK]
    } else {
      return [list "$master [plain_name $source]" $inversions]
    }
  }
  return [list none 0]
}

# Whether a net reaches the pad's c2p pin within a few levels of logic
proc reaches_pin {nets target_inst target_pin} {
  set queue [lmap net $nets {list $net 0}]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen $net] || $depth > 24} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $target_inst && [[$iterm getMTerm] getName] eq $target_pin} {
        return 1
      }
      if {![is_flop $inst] && ![[$inst getMaster] isPad]} {
        foreach next [output_nets $inst] {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

set chained {}
set chain_lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
  set item scan/chain$chain
  set wanted [expr {$chain == 0 ? "vid_clk" : $chain == 1 ? "ring_clk" : "clk_core"}]
  set input_pad [find_instance u_pad_vid_data_$chain]
  set output_pad [find_instance u_pad_las_data_$chain]
  if {$input_pad eq "NULL" || $output_pad eq "NULL"} {
    report 0 $item "pad u_pad_vid_data_$chain or u_pad_las_data_$chain is missing"
    continue
  }
  set heads [scan_loads [[$input_pad findITerm p2c] getNet]]
  if {[llength $heads] != 1} {
    report 0 $item "[llength $heads] scan flops take their scan input from vid_data\[$chain\], 1 expected (chains not stitched?)"
    continue
  }
  set flop [lindex $heads 0]
  set members {}
  set faults {}
  set rising 0
  while {1} {
    if {[dict exists $chained $flop]} {
      lappend faults "[plain_name $flop] is already on chain [dict get $chained $flop]"
      break
    }
    dict set chained $flop $chain
    lappend members $flop
    lassign [clock_source $flop] clock inversions
    if {$clock ne $wanted} {
      lappend faults "[plain_name $flop] is clocked from $clock"
    }
    if {$inversions % 2 == 0} {
      set rising 1
    } elseif {$rising} {
      lappend faults "falling-edge [plain_name $flop] follows a rising-edge flop"
    }
    set next {}
    foreach net [output_nets $flop] {
      lappend next {*}[scan_loads $net]
    }
    set next [lsort -unique $next]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend faults "[plain_name $flop] feeds [llength $next] scan inputs"
      break
    }
    set flop [lindex $next 0]
  }
  set tail [lindex $members end]
  if {[regexp {stage1} [plain_name $tail]]} {
    lappend faults "the chain ends on the synchronizer stage [plain_name $tail]"
  }
  if {![reaches_pin [output_nets $tail] $output_pad c2p]} {
    lappend faults "its last flop [plain_name $tail] does not reach las_data\[$chain\]"
  }
  lappend chain_lengths [llength $members]
  report [expr {[llength $faults] == 0}] $item \
    [expr {[llength $faults] ? [first $faults 3] : "[llength $members] flops in $wanted"}]
}

set unscanned {}
foreach inst $cells {
  if {[is_flop $inst] && ![dict exists $chained $inst]} {
    lappend unscanned [plain_name $inst]
  }
}
report [expr {[llength $unscanned] == 0}] scan/coverage \
  "[llength $unscanned] flops on no chain[expr {[llength $unscanned] ? ": [first $unscanned]" : ""}]"

# Routing layers
# Signals stay on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
report [expr {$max_layer eq "Metal5"}] layers/max "MAX_ROUTING_LAYER is $max_layer, Metal5 wanted"
report [expr {$min_layer in $signal_layers}] layers/min "MIN_ROUTING_LAYER is $min_layer, one of Metal1 to Metal5 wanted"

set channel [open $def_file]
set in_nets 0
set wired {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END\s+NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
      dict incr wired $layer
    }
  }
}
close $channel
set stray [lmap layer [dict keys $wired] {expr {$layer in $signal_layers ? [continue] : $layer}}]
report [expr {[llength $stray] == 0}] layers/wires \
  [expr {[dict size $wired] == 0 ? "no signal wires yet" : [llength $stray] ? "signal wires on [join $stray {, }]" : "signal wires on [join [lsort [dict keys $wired]] {, }]"}]

finish

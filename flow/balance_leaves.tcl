# SRAM clock leaves delayed to the registers' median arrival

# The tree builder clocks the SRAMs' leaves ahead of the registers, and
# since the reduction flops moved onto those leaves they arrive early too.
# Each early leaf gets a chain of buffers on its driver's input, one stage
# a round, until its SRAMs arrive within half a stage of the median arrival
# of clk_core's other registers. We aim at the median rather than the
# earliest register because it leaves the SRAMs about 0.13 ns of room on
# either side of the registers' range for what the routed wires change,
# and the SRAMs' read paths to other registers can take it: the tightest,
# bank 6 and bank 7, keep more than 0.2 ns after the 0.08 and 0.23 ns that
# they lose.
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set delay_cell sg13g2_buf_1
set stage_limit 12

# Leaves that drive an SRAM's clock pin, and every pin on them
set sram_pins [get_pins -hierarchical */A_CLK]
if {[llength $sram_pins] != 10} {
  utl::error FLW 41 "Leaf balance: [llength $sram_pins] SRAM clock pins, not 10"
}
set leaves {}
set on_leaves {}
foreach pin $sram_pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    dict set on_leaves [get_full_name $load] 1
  }
}

# arrival_max_rise is the latest over the corners, which is the slow one's
proc leaf_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Registers' arrivals, those on the SRAMs' leaves left out
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if {![dict exists $on_leaves [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set target [lindex $arrivals [expr {$count / 2}]]
puts [format "Leaf balance: %d registers of clk_core arrive %.3f to %.3f ns, median %.3f ns" \
  $count [lindex $arrivals 0] [lindex $arrivals end] $target]

set before {}
set stages {}
dict for {leaf pins} $leaves {
  dict set before $leaf [leaf_arrival $pins]
  dict set stages $leaf 0
  if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells $leaf] ref_name]]} {
    utl::error FLW 43 "Leaf balance: $leaf, which drives an SRAM's clock pin, is no buffer"
  }
}

# A stage of sg13g2_buf_1 adds about 0.09 ns at the slow corner
set half_stage 0.045
for {set round 1} {$round <= $stage_limit} {incr round} {
  set inserted 0
  dict for {leaf pins} $leaves {
    if {$target - [leaf_arrival $pins] <= $half_stage} {
      continue
    }
    set box [[$block findInst $leaf] getBBox]
    set location [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
    set name leafdelay_[dict get $stages $leaf]_$leaf
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $leaf/A] \
      -location $location -buffer_name $name -net_name $name]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    dict incr stages $leaf
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}

set added 0
dict for {leaf pins} $leaves {
  set after [leaf_arrival $pins]
  set sram_names {}
  foreach pin $pins {
    lappend sram_names [regsub {/A_CLK$} [get_full_name $pin] {}]
  }
  puts [format "Leaf balance: %s (%s) %.3f to %.3f ns, %d stages" $leaf [join $sram_names ", "] \
    [dict get $before $leaf] $after [dict get $stages $leaf]]
  if {$target - $after > $half_stage} {
    utl::error FLW 42 "Leaf balance: $leaf still arrives [format %.3f [expr {$target - $after}]] ns early\
      after $stage_limit stages"
  }
  incr added [dict get $stages $leaf]
}
puts "Leaf balance: $added $delay_cell stages on [dict size $leaves] leaves"

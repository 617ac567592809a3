# mbist's reduction flops on the clock leaf of their own SRAM

# Each SRAM's read data is reduced into two flops (any_one[n], all_one[n]).
# The tree builder puts the macros' clock pins on leaves of their own, so we
# move both flops onto the leaf net that drives the SRAM's A_CLK, after the
# tree and before its repair. Launch and capture then share the tree down to
# that leaf, and the path keeps the whole reconvergence credit. A leaf that
# is left without loads goes, with the buffers above it that fed it alone.
set block [ord::get_db_block]
set leaf_fanout_limit 8

# The flops are also put beside the clock pin, just outside the macro's
# halo, and legalised by the detailed placement after the repair. Placed
# where the placer left them, the profile SRAMs' flops sat 550 um from
# their pins, and that wire took the leaf to 0.207 ns of slew after routing.
set micron [$block getDbUnitsPerMicron]
# 20 um of halo (MACRO_PLACE_HALO in flow/config.mk, which the clock tree
# step does not get) and 4 um more
set halo [expr {round(24 * $micron)}]
set spread [expr {round(12 * $micron)}]
proc place_beside {flop sram pin offset halo} {
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$sram getBBox]
  set edges [list \
    [expr {$x - [$box xMin]}] left \
    [expr {[$box xMax] - $x}] right \
    [expr {$y - [$box yMin]}] bottom \
    [expr {[$box yMax] - $y}] top]
  set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  switch $edge {
    left   { set x [expr {[$box xMin] - $halo - [[$flop getMaster] getWidth]}]; incr y $offset }
    right  { set x [expr {[$box xMax] + $halo}]; incr y $offset }
    bottom { set y [expr {[$box yMin] - $halo - [[$flop getMaster] getHeight]}]; incr x $offset }
    top    { set y [expr {[$box yMax] + $halo}]; incr x $offset }
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}

set srams {}
for {set n 0} {$n < 8} {incr n} {
  lappend srams $n "u_core.u_line_store.g_bank\\\[$n\\\].u_ram.u_macro"
}
for {set n 0} {$n < 2} {incr n} {
  lappend srams [expr {8 + $n}] "u_core.u_correlator.g_profile\\\[$n\\\].u_ram.u_macro"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_mbist\.(any_one|all_one)\[(\d+)\]} [$inst getName] -> kind n]} {
    dict lappend flops $n $inst
  }
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
set emptied {}
foreach {n name} $srams {
  set sram [$block findInst $name]
  if {$sram eq "NULL"} {
    utl::error FLW 31 "Reduction leaves: no SRAM $name"
  }
  set leaf [[$sram findITerm A_CLK] getNet]
  if {![dict exists $flops $n] || [llength [dict get $flops $n]] != 2} {
    utl::error FLW 32 "Reduction leaves: SRAM $n has no pair of reduction flops"
  }
  set offset [expr {-$spread}]
  foreach flop [dict get $flops $n] {
    place_beside $flop $sram [$sram findITerm A_CLK] $offset $halo
    set offset [expr {$offset + 2 * $spread}]
    set clock_pin [$flop findITerm CLK]
    set old [$clock_pin getNet]
    if {$old eq $leaf} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $leaf
    lappend emptied $old
    incr moved
  }
  set loads [net_loads $leaf]
  puts [format "Reduction leaves: SRAM %d (%s) leaf %s by %s, %d loads" $n $name [$leaf getName] \
    [[net_driver $leaf] getName] $loads]
  if {$loads > $leaf_fanout_limit} {
    utl::error FLW 33 "Reduction leaves: [$leaf getName] drives $loads loads, over $leaf_fanout_limit"
  }
}

# Clock buffers whose loads all went
set removed 0
while {[llength $emptied] > 0} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne ""} {
      lappend next $input
    }
  }
  set emptied $next
}
puts "Reduction leaves: $moved flops moved onto their SRAM's leaf and beside its clock pin,\
  $removed clock buffers left without loads removed"

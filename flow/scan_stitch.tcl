# Scan chains, stitched by location, and the scan enable's buffer tree

set block [ord::get_db_block]

# First placement
# The pads fix every pin, so the flow skips its placement without them here.
# The chains are ordered on a placement of our own, and the flow's global
# placement then starts afresh with the chains in the netlist.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Driver of a net, or an empty string
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Clock pad and edge behind a clock net, through buffers, inverters and gates
proc clock_source {net} {
  set inverted 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* { return [list [$inst getName] $inverted] }
      sg13g2_inv_*  { set inverted [expr {!$inverted}]; set pin A }
      sg13g2_buf_*  { set pin A }
      sg13g2_*lgcp* { set pin CLK }
      default {
        error "scan: clock of net [$net getName] passes [$inst getName], which is no buffer, inverter or clock gate"
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
}

source $::env(DESIGN_DIR)/split_evenly.tcl

# Items {x y ...} in nearest-neighbour order from a start point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $items $best]
    lappend order $next
    set items [lreplace $items $best $best]
    lassign $next x y
  }
  return $order
}

# Flops of every clock domain
# Each flop is {x y name falling}, found from its clock pin back to a pad.
set sources [dict create]
set domains [dict create]
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
  set inst [$block findInst [get_full_name $cell]]
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock]} {
    dict set sources $clock [clock_source $clock]
  }
  lassign [dict get $sources $clock] pad falling
  lassign [$inst getLocation] x y
  dict lappend domains $pad [list $x $y [$inst getName] $falling]
}
foreach pad [dict keys $domains] {
  if {$pad ni {u_pad_vid_clk u_pad_ring_clk u_pad_clk_core}} {
    error "scan: [llength [dict get $domains $pad]] flops are clocked from $pad, which has no chain"
  }
}

# Flops of each chain
# Chain 0 takes vid_clk and chain 1 ring_clk. The clk_core flops are cut into
# ten regions of equal count, given to chains 2 to 11 from south to north as
# their scan inputs' pads run.
set members [dict create 0 [dict get $domains u_pad_vid_clk] 1 [dict get $domains u_pad_ring_clk]]
set regions {}
foreach region [split_evenly [dict get $domains u_pad_clk_core] 10] {
  set middle 0
  foreach flop $region {
    set middle [expr {$middle + [lindex $flop 1] / double([llength $region])}]
  }
  lappend regions [list $middle $region]
}
set core_chains {}
foreach chain {2 3 4 5 6 7 8 9 10 11} {
  lassign [[$block findInst u_pad_vid_data_$chain] getLocation] x y
  lappend core_chains [list $y $chain]
}
foreach entry [lsort -integer -index 0 $core_chains] region [lsort -real -index 0 $regions] {
  dict set members [lindex $entry 1] [lindex $region 1]
}

# Scan output net of a chain
# The RTL drives it from a kept tie-low cell, but the flow's tie repair
# renames ties, so the cell is found behind the las_data pad, on an input of
# the test-mode mux.
proc scan_tail {block chain} {
  set net [[[$block findInst u_pad_las_data_$chain] findITerm c2p] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    error "scan: las_data\[$chain\] has no driving cell"
  }
  set tails {}
  foreach pin [[$driver getInst] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set source [net_driver [$pin getNet]]
      if {$source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} {
        lappend tails [list [$source getInst] [$pin getNet]]
      }
    }
  }
  if {[llength $tails] != 1} {
    error "scan: [llength $tails] tie-low cells feed the test-mode mux of las_data\[$chain\], where one is expected"
  }
  return [lindex $tails 0]
}

# Stitching
# Falling-edge flops lead, then the rising-edge ones follow in the same
# order from where the falling ones end. The chain starts at the flop
# nearest its scan input's pad, and never ends on a synchronizer's first
# stage, which would then drive the scan output.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing {}
puts $report [format "%-6s %-9s %7s %11s  %-13s %-13s" chain clock flops wire_um scan_in scan_out]
set total 0
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  set flops [dict get $members $chain]
  set scan_in [$block findInst u_pad_vid_data_$chain]
  lassign [$scan_in getLocation] x y
  set order [nearest_order [lsearch -all -inline -exact -index 3 $flops 1] $x $y]
  if {[llength $order] > 0} {
    lassign [lindex $order end] x y
  }
  lappend order {*}[nearest_order [lsearch -all -inline -exact -index 3 $flops 0] $x $y]
  if {[string match *.stage1* [lindex $order end 2]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *.stage1* [lindex $order $index 2]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $last]
  }

  set previous [[$scan_in findITerm p2c] getNet]

  # A clk_core chain's first flop is clocked after the whole tree while its
  # scan input comes straight from the pad, so shift hold at the slow corner
  # missed by up to 0.42 ns in run rel3. One delay cell of about 0.55 ns
  # (0.24 ns fast) served until a 2.1 layout began chain 3 at a line-store
  # capture flop behind its bank's clock gate, clocked 3.12 ns after the
  # pad, where shift hold missed by 0.032 ns. Two cells in series stand
  # before the first flop.
  if {$chain >= 2} {
    set head [$block findInst [lindex $order 0 2]]
    lassign [$head getLocation] head_x head_y
    foreach name [list scan_in_delay_$chain scan_in_delay_${chain}_1] {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
      [$delay findITerm A] connect $previous
      set previous [odb::dbNet_create $block [string map {scan_in_delay scan_in} $name]]
      [$delay findITerm X] connect $previous
      $delay setLocation $head_x $head_y
      $delay setPlacementStatus PLACED
    }
  }

  set wire 0
  lassign [$scan_in getLocation] x y
  set position 0
  foreach flop $order {
    set inst [$block findInst [lindex $flop 2]]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_chain${chain}_$position]
    }
    set previous [$q getNet]
    set wire [expr {$wire + abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    lassign $flop x y
    incr position
  }

  # The chain's last flop takes over the tie's loads
  lassign [scan_tail $block $chain] tie tail
  foreach pin [$tail getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $previous
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tail

  set clock [lindex {vid_clk ring_clk} $chain]
  if {$clock eq ""} {
    set clock clk_core
  }
  set wire_um [expr {$wire / double([$block getDefUnits])}]
  puts $report [format "%-6d %-9s %7d %11.0f  %-13s %-13s" $chain $clock [llength $order] $wire_um \
    "vid_data\[$chain\]" "las_data\[$chain\]"]
  lappend listing "" "chain $chain"
  foreach flop $order {
    lappend listing [format "  %s %s" [lindex $flop 2] [expr {[lindex $flop 3] ? "fall" : "rise"}]]
  }
  incr total [llength $order]
}
puts $report [format "%-6s %-9s %7d" total "" $total]
puts $report [join $listing \n]
close $report

# Scan enable tree
# The port is under case analysis in the flow's constraints, so repair
# leaves its net alone. It gets a tree of buffers instead, each driving at
# most eight pins as Liberty's fanout limit asks, and placed at the middle of
# its loads. The buffers are kept from the flow's buffer removal. Both modes
# hold scan_en constant, so no path through the tree is timed and only the
# kit's limits on slew and load bind: the leaves are the smallest buffer,
# with larger ones from the second level up.
proc enable_tree {block loads depth} {
  if {$depth > 0} {
    set count [expr {int(ceil([llength $loads] / double(8 ** $depth)))}]
    set loads [lmap group [split_evenly $loads $count] {
      enable_tree $block $group [expr {$depth - 1}]
    }]
  }
  set cell [lindex {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} $depth]
  if {$cell eq ""} {
    set cell sg13g2_buf_8
  }
  set number [incr ::scan_enable_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_enable_buffer_$number]
  set net [odb::dbNet_create $block scan_enable_$number]
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach load $loads {
    set pin [lindex $load 2]
    $pin disconnect
    $pin connect $net
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# The floorplan's timing repair, which runs before anything is placed, put
# an inverter tree on the clock gates' test enables, and its leaves drove
# gates up to 1,500 um apart (2.85 ns of slew at the slow corner once the
# repair on the global routes was left out). Repeaters on the net are
# therefore taken out, and every load beyond them joins the tree.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set loads {}
set repeaters {}
set waiting [list [list $scan_enable 0]]
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting entry]
  lassign $entry net inverted
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      lappend repeaters $inst
      lappend waiting [list [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet] \
        [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en through an odd number of inverters"
    } else {
      lassign [$inst getLocation] x y
      lappend loads [list $x $y $pin]
    }
  }
}
set depth 0
while {8 ** ($depth + 1) < [llength $loads]} {
  incr depth
}
set ::scan_enable_buffers 0
set root [enable_tree $block $loads $depth]
[lindex $root 2] connect $scan_enable
foreach inst $repeaters {
  set net [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set_dont_touch [get_cells scan_enable_buffer_*]

# The delay cells before the clk_core chains are no repair buffers either
set_dont_touch [get_cells scan_in_delay_*]
puts "scan: $total flops in 12 chains, scan_en to [llength $loads] pins through $::scan_enable_buffers buffers,\
  [llength $repeaters] earlier repeaters removed"

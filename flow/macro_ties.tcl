# Shared tie cells at the SRAMs' constant pins

# The floorplan's tie repair gives every tied pin a tie cell of its own.
# The repair after placement merges nearby ties but leaves the pins of
# blocks alone, and the clock tree step and every later repair split such
# ties again, so each SRAM kept about 70 ties of one load (write and BIST
# masks, delay select), 714 cells in all. A tie may drive as many pins as
# the kit's fanout limit of 8, so after the last repair, on the global
# routes, the tied pins of each SRAM are grouped by their constant and their
# place along the pin edge, and each group keeps the tie nearest its middle.
source $::env(DESIGN_DIR)/split_evenly.tcl

set fanout 8
set block [ord::get_db_block]

# A tie cell has an output and no input
proc is_tie {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      return 0
    }
  }
  return [expr {$outputs == 1}]
}

set before 0
set after 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {

  # Pins whose net is a tie's and has no other load, by tie master
  set tied [dict create]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} continue
    set master [[$driver getInst] getMaster]
    if {![is_tie $master]} continue
    lassign [$pin getAvgXY] found x y
    dict lappend tied [$master getName] [list $x $y $pin [$driver getInst]]
  }

  dict for {master pins} $tied {
    incr before [llength $pins]
    foreach group [split_evenly $pins [expr {int(ceil([llength $pins] / double($fanout)))}]] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 0] / double([llength $group])}]
        set y [expr {$y + [lindex $item 1] / double([llength $group])}]
      }
      set kept ""
      set nearest -1
      foreach item $group {
        lassign [[lindex $item 3] getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set kept [lindex $item 3]
        }
      }
      set kept_net ""
      foreach iterm [$kept getITerms] {
        if {[$iterm isOutputSignal]} { set kept_net [$iterm getNet] }
      }
      foreach item $group {
        lassign $item x y pin tie
        if {$tie eq $kept} continue
        set net [$pin getNet]
        $pin disconnect
        $pin connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      incr after
    }
  }
}
puts "Macro ties: $before tied SRAM pins share $after tie cells, $fanout pins at most to a tie"

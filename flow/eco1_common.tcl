# Shared by the ECO 1 stages: libraries and parasitics by corner, the pin
# moves of flow/eco1_pins.tcl, and the report on the copies' enable

# The pin list, or a bad case's list in its place
if {[info exists ::env(ECO1_PINS)] && $::env(ECO1_PINS) ne ""} {
  source $::env(ECO1_PINS)
} else {
  source $::env(DESIGN_DIR)/eco1_pins.tcl
}

# Libraries at the slow, typical and fast corners, as in the hold ECO
proc eco1_read_libraries {corners} {
  set typ_libs [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C} \
    $::env(SLOW_LIB_FILES)]
  define_corners {*}$corners
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $typ_libs { read_liberty -corner typ $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

# 1.0's routed database with the libraries of every corner and the
# constraints behind the tree
proc eco1_read_design {routed corners} {
  eco1_read_libraries $corners
  read_db $routed/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics of each corner from one extraction. The sign-off scales the
# extracted capacitance by corner through the C_UNIT line of its SPEF, so
# each corner's copy takes the C_UNIT of the sign-off's own file of that
# corner for 1.0. A missing file stops the stage.
proc eco1_read_parasitics {spef corners} {
  set signoff_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  foreach corner $corners {
    set reference [string map [list {{corner}} [dict get $signoff_names $corner]] $::env(ECO1_SIGNOFF_SPEF)]
    set unit ""
    set channel [open $reference]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} break
      if {[string match *D_NET* $line]} break
    }
    close $channel
    if {$unit eq ""} {
      puts "ECO 1: no C_UNIT line in $reference"
      exit 1
    }
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [regexp {^\*C_UNIT\s} $line]} {
        set line "*C_UNIT $unit PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      puts "ECO 1: no C_UNIT line in $spef"
      exit 1
    }
    puts "ECO 1: $corner parasitics with C_UNIT $unit PF, from $reference"
    read_spef -corner $corner $copy
  }
}

# Pin moves. Each pin must sit on its from net, or nothing is changed.
proc eco1_apply_moves {block} {
  set moves {}
  foreach {inst_name pin_name from to} $::eco1_moves {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO 1: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "ECO 1: no pin $inst_name/$pin_name" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $from} {
      error "ECO 1: $inst_name/$pin_name is not on $from"
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} { error "ECO 1: no net $to" }
    lappend moves $iterm $target
  }
  set touched {}
  foreach {iterm target} $moves {
    lappend touched [[$iterm getNet] getName] [$target getName]
    $iterm disconnect
    $iterm connect $target
  }
  set touched [lsort -unique $touched]
  puts "ECO 1: [expr {[llength $moves] / 2}] pins moved, [llength $touched] nets touched: $touched"
  return $touched
}

# Loads of a net: input pins of instances and output ports
proc eco1_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

# Nets of a buffer and inverter tree, from its root net down
proc eco1_tree_nets {block root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [$block findNet [lindex $nets $index]]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [[$output getNet] getName]
        }
      }
    }
  }
  return $nets
}

# Fanout and worst slew of each net of both trees, and the setup and hold
# slack of the copies, the sweep_start and the pair_start registers at each
# corner. A net over the fanout limit stops the stage.
proc eco1_report {label block corners max_fanout} {
  puts "ECO 1 report: $label"
  set over 0
  foreach root {_02700_ _02832_} {
    puts [format "  %-10s %6s %10s  %s" net loads slew_ns driver]
    foreach name [eco1_tree_nets $block $root] {
      set net [$block findNet $name]
      set loads [eco1_loads $net]
      set slew 0.0
      set driver ""
      foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "output"} {
          set driver "[get_full_name $pin] ([get_property [get_property $pin instance] ref_name])"
          continue
        }
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} { set slew $pin_slew }
      }
      puts [format "  %-10s %6d %10.3f  %s" $name $loads $slew $driver]
      if {$loads > $max_fanout} {
        puts "  $name has $loads loads, over the limit of $max_fanout"
        incr over
      }
    }
  }
  set groups [dict create \
    copies [concat [get_pins {u_core.u_position_gen.gain_copy*/D}] [get_pins {u_core.u_position_gen.offset_copy*/D}]] \
    sweep_start [get_pins {u_core.u_position_gen.sweep_start*/D}] \
    pair_start [get_pins {u_core.u_position_gen.pair_start*/D}]]
  puts [format "  %-16s %-6s %10s %10s" ends corner setup_ns hold_ns]
  dict for {group pins} $groups {
    foreach corner $corners {
      set worst [dict create max "" min ""]
      foreach side {max min} {
        foreach path [sta::find_timing_paths -to $pins -path_delay $side -corner $corner \
                        -group_path_count 1000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} { dict set worst $side $slack }
        }
      }
      puts [format "  %-16s %-6s %10.3f %10.3f" "$group ([llength $pins])" $corner [dict get $worst max] [dict get $worst min]]
    }
  }
  return $over
}

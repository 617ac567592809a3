# Liberty views of the chip at one corner, in the functional mode: a max
# view with the late timing and a min view with the early timing. They take
# ports, input checks and pulse widths from the layout tool's model, and
# the clock-to-output arcs and clock tree delays from the sign-off's timer.

source [file join [file dirname [info script]] views.tcl]
set corner $::env(HANDOFF_CORNER)
read_libraries $corner
read_chip $::env(HANDOFF_DEF)

require_file $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The sign-off reads the constraints with the clock tree built, and so
# propagated clocks. The board loads and the 5% OCV derates come from the
# constraints.
set ::clock_tree_built 1
set constraints $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_EXTRA_SDC)] && $::env(HANDOFF_EXTRA_SDC) ne ""} {
  lappend constraints $::env(HANDOFF_EXTRA_SDC)
}
foreach sdc $constraints {
  require_file $sdc
  read_sdc $sdc
}

# The timer answers queries of pin arrivals only once it has timed the
# design
report_worst_slack -max -digits 3

set max_view $::env(HANDOFF_LIBERTY)
set min_view $::env(HANDOFF_MIN_LIBERTY)
set raw_view $::env(HANDOFF_RAW_LIBERTY)
require_file $raw_view
set channel [open $raw_view]
set raw_lines [split [read $channel] \n]
close $channel

# Load axes of the layout tool's tables, by template
set templates {}
foreach line $raw_lines {
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    set variables {}
  } elseif {[regexp {^\s*variable_([123]) : (\S+);} $line -> index variable]} {
    dict set variables $index $variable
  } elseif {[regexp {^\s*index_([123])\("([^"]*)"\);} $line -> index values]
      && [dict exists $variables $index] && [dict get $variables $index] eq "total_output_net_capacitance"} {
    dict set templates $template [split $values ,]
  }
}

# Clock-to-output arcs of the layout tool's model: output pin, clock pin, edge, and the
# load points of its tables
set clock_of {}
set load_points {}
set pin ""
foreach line $raw_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (rising_edge|falling_edge);} $line -> edge]} {
    if {$edge ne "rising_edge"} {
      error "$pin has an arc from the falling edge of $related, which this script does not measure"
    }
    dict set clock_of $pin $related
  } elseif {[regexp {^\s*cell_(rise|fall)\((\S+)\)} $line -> transition template]
      && [dict exists $clock_of $pin] && [dict exists $templates $template]} {
    dict lappend load_points $pin {*}[dict get $templates $template]
  }
}
if {[dict size $clock_of] == 0} {
  error "the layout tool's model has no clock-to-output arc"
}

# Board loads as the constraints set them, and on every axis, so that the
# board's own figure is a table point and needs no interpolation
set board_loads [board_loads $::env(HANDOFF_BOARD_SDC)]
dict for {port load} $board_loads {
  if {[dict exists $clock_of $port]} {
    dict lappend load_points $port $load
  }
}
set all_loads {}
dict for {port loads} $load_points {
  set loads [lsort -real -unique [lmap load $loads {format %.4f $load}]]
  dict set load_points $port $loads
  lappend all_loads {*}$loads
}
set all_loads [lsort -real -unique $all_loads]

# Outside pin of the pad cell on a port's net. The timer gives arrivals on
# pins, not on ports, and a port's net has no parasitics, so an output's
# arrival is read there. On a clock input it gives the board driver's edge,
# which the board's own timing adds in front of the views.
proc pad_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD_* [[[$iterm getInst] getMaster] getType]]} {
        return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  error "no pad cell sits on the port $port"
}

# Clock-to-output delays at every load point, late and early
foreach load $all_loads {
  set_load $load [get_ports [dict keys $clock_of]]
  dict for {port clock} $clock_of {
    if {$load ni [dict get $load_points $port]} {
      continue
    }
    set clock_pin [pad_pin $clock]
    foreach {view delay} {max max min min} {
      set start [get_property $clock_pin arrival_${delay}_rise]
      foreach transition {rise fall} {
        set arrival [get_property [pad_pin $port] arrival_${delay}_$transition]
        set slew [get_property [get_ports $port] slew_${delay}_$transition]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "no $delay arrival at $port as a $transition at $load pF"
        }
        lappend table($view,$port,$transition,delay) \
          [format %.5f [expr {$arrival - $start}]]
        lappend table($view,$port,$transition,slew) [format %.5f $slew]
      }
    }
  }
}

# Clock tree delays from each clock pin to the registers, the earliest with
# the early timing and the latest with the late timing: edge at the pin to
# edge at the register, from the timer's own latency report. The clocks on
# ports fall at half their period.
set tree_of {}
foreach line $raw_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line]} {
    dict set tree_of $pin {}
  }
}
foreach port [dict keys $tree_of] {
  set clock ""
  foreach candidate [all_clocks] {
    if {![get_property $candidate is_generated] && [get_full_name [get_property $candidate sources]] eq $port} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq ""} {
    error "no clock enters on $port, which has clock tree delays in the layout tool's model"
  }
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5
  set report [sta::redirect_string_end]
  set pad [pad_pin $port]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set section $from,$to
    } elseif {[regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> early late] && $section ne ""} {
      lassign [split $section ,] from to
      foreach delay {min max} value [list $early $late] {
        set edge [expr {$from eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        set driver [expr {[get_property $pad arrival_${delay}_$from] - $edge}]
        dict set tree_of $port $delay,$from,$to [format %.5f [expr {$value - $driver}]]
      }
    }
  }
}

proc tree_group {port group} {
  if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> delay]
      || ![regexp {timing_sense : (positive|negative)_unate;} $group -> sense]} {
    error "cannot read a clock tree group of $port"
  }
  set lines [list "      timing() {" "        timing_sense : ${sense}_unate;" \
    "        timing_type : ${delay}_clock_tree_path;"]
  foreach to {rise fall} {
    set from [expr {$sense eq "positive" ? $to : ($to eq "rise" ? "fall" : "rise")}]
    set key $delay,$from,$to
    if {![dict exists $::tree_of $port $key]} {
      error "the latency report of $port has no $from to $to section"
    }
    lappend lines "        cell_$to\(scalar) {" "          values(\"[dict get $::tree_of $port $key]\");" "        }"
  }
  lappend lines "      }"
  return $lines
}

# One template for each set of load points
set axes {}
dict for {port loads} $load_points {
  if {![dict exists $axes $loads]} {
    dict set axes $loads output_load_[expr {[dict size $axes] + 1}]
  }
}
set template_text {}
dict for {loads name} $axes {
  lappend template_text "  lu_table_template($name) {" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1(\"[join $loads ,]\");" \
    "  }"
}

proc table_group {view port} {
  set template [dict get $::axes [dict get $::load_points $port]]
  set lines [list "      timing() {" "        related_pin : \"[dict get $::clock_of $port]\";" \
    "        timing_type : rising_edge;"]
  foreach transition {rise fall} {
    lappend lines "        cell_$transition\($template) {" \
      "          values(\"[join $::table($view,$port,$transition,delay) ,]\");" "        }" \
      "        ${transition}_transition($template) {" \
      "          values(\"[join $::table($view,$port,$transition,slew) ,]\");" "        }"
  }
  lappend lines "      }"
  return $lines
}

# The layout tool's clock-to-output and clock tree groups give way to the
# measured ones. Its groups hold the corner's delays without the derate,
# and its early output groups stand apart only by an sdf_cond, which timing
# tools do not read as a min view.
proc write_view {view file library header} {
  set lines {}
  set group {}
  set depth 0
  set pin ""
  set templates_written 0
  foreach line $::raw_lines {
    if {[regexp {^\s*/\* Early times stand} $line]} {
      continue
    }
    if {[regexp {^library \(} $line]} {
      lappend lines "library ($library) \{" $header
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set inserted 0
    }
    if {[llength $group] == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {[llength $group] > 0} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0} {
        if {[dict exists $::tree_of $pin] && [lsearch -regexp $group {timing_type : (min|max)_clock_tree_path;}] >= 0} {
          lappend lines {*}[tree_group $pin [join $group \n]]
        } elseif {[dict exists $::clock_of $pin] && [lsearch -regexp $group {timing_type : rising_edge;}] >= 0} {
          if {!$inserted} {
            lappend lines {*}[table_group $view $pin]
            set inserted 1
          }
        } else {
          lappend lines {*}$group
        }
        set group {}
      }
      continue
    }
    if {[regexp {^\s*(type|cell) \(} $line] && !$templates_written} {
      lappend lines {*}$::template_text
      set templates_written 1
    }
    lappend lines $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

write_view max $max_view fortepiano_chip_$corner \
  "  /* Max view: late timing with the 5% OCV derate, clock-to-output arcs from the clock pin */"
write_view min $min_view fortepiano_chip_${corner}_min \
  "  /* Min view: early timing with the 5% OCV derate, clock-to-output arcs from the clock pin */"

# Arcs at the board loads
foreach port [lsort -dictionary [dict keys $clock_of]] {
  if {![dict exists $board_loads $port]} {
    continue
  }
  set index [lsearch -exact [dict get $load_points $port] [dict get $board_loads $port]]
  set figures {}
  foreach view {max min} {
    foreach transition {rise fall} {
      lappend figures [lindex $table($view,$port,$transition,delay) $index]
    }
  }
  puts [format "%-14s %s pF  max %s, %s  min %s, %s ns" $port [dict get $board_loads $port] {*}$figures]
}
puts "clock-to-output arcs of [dict size $clock_of] outputs at [llength $all_loads] load points"

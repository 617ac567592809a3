# Verdicts, settings and layout loading for the checks run in OpenROAD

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

proc note {text} {
  puts "NOTE  $text"
}

proc finish {} {
  puts "$::env(CHECK_NAME): $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# A check that cannot read its inputs fails at once
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      report 0 files "$file is missing or empty"
      finish
    }
  }
}

proc fail_now {item text} {
  report 0 $item $text
  finish
}

# Settings, as make reads them with the platform's defaults behind them
proc setting {name} {
  set config_file $::env(CHECK_CONFIG)
  set platform_dir $::env(CHECK_PLATFORM_DIR)
  set printer "print-setting: ; @echo \$($name)"
  if {[catch {exec make -s --no-print-directory -f $config_file -f $platform_dir/config.mk \
      PLATFORM_DIR=$platform_dir DESIGN_DIR=[file dirname $config_file] --eval $printer print-setting} value]} {
    fail_now settings "make could not read $name from $config_file: [lindex [split $value \n] 0]"
  }
  return [string trim $value]
}

proc read_views {} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
}

proc read_layout {def_file} {
  read_views
  if {[catch {read_def $def_file} message]} {
    fail_now def "$def_file could not be read: $message"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Timing session of one corner and mode. With a routed layout the clock tree
# is built, so the constraints propagate the clocks, and the SPEF of the
# corner is read when there is one; otherwise parasitics are estimated from
# placement with the platform's layer RC. Changes to the constraints go in
# before the parasitics, because a load set after them is timed wrongly
# until they are read again.
proc read_timing {{after_sdc ""}} {
  set corner $::env(CHECK_CORNER)
  if {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""} {
    set libraries $::env(CHECK_LIBERTY)
  } else {
    set libraries [setting [string toupper $corner]_LIB_FILES]
  }
  if {$libraries eq ""} {
    fail_now corner "the flow sets no Liberty files for the $corner corner"
  }
  require_files [concat $libraries [list $::env(CHECK_DEF) $::env(CHECK_SDC)]]
  foreach library $libraries {
    read_liberty $library
  }
  read_layout $::env(CHECK_DEF)

  set ::clock_tree_built $::env(CHECK_TREE)
  set constraints [list $::env(CHECK_SDC)]
  if {$::env(CHECK_EXTRA_SDC) ne ""} {
    lappend constraints $::env(CHECK_EXTRA_SDC)
  }
  foreach sdc $constraints {
    require_files [list $sdc]
    if {[catch {read_sdc $sdc} message]} {
      fail_now sdc "$sdc could not be read: $message"
    }
  }
  uplevel #0 $after_sdc

  # {corner} is the flow's corner name (slow, fast); the sign-off's files
  # carry the kit's full corner name after it (slow_1p08V_125C.spef)
  set spef [string map [list "{corner}" $corner] $::env(CHECK_SPEF)]
  if {$spef ne "" && ![file exists $spef]} {
    set named [glob -nocomplain [string map [list "{corner}" "${corner}_*"] $::env(CHECK_SPEF)]]
    if {[llength $named] == 1} {
      set spef [lindex $named 0]
    }
  }
  if {$spef ne ""} {
    require_files [list $spef]
    read_spef $spef
    set parasitics "parasitics read from $spef"
  } else {
    source $::env(CHECK_PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }
  set clocks [expr {$::env(CHECK_TREE) ? "propagated clocks" : "ideal clocks"}]
  note "$corner corner, $::env(CHECK_DEF), [join $constraints " and "], $parasitics, $clocks"
}

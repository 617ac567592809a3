# Layout, libraries and verdicts shared by the hand-off scripts

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lefs [list $tech_lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
foreach sram $srams {
  lappend lefs $kit_dir/sg13g2_sram/lef/$sram.lef
}

# Corners by the sign-off's names: standard cells, pads, SRAMs
set corner_views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc corner_libraries {corner} {
  global platform_dir kit_dir srams
  if {![dict exists $::corner_views $corner]} {
    error "no Liberty files are listed for the corner $corner"
  }
  lassign [dict get $::corner_views $corner] cells pads sram_corner
  set libraries [list $platform_dir/lib/$cells.lib $kit_dir/sg13g2_io/lib/$pads.lib]
  foreach sram $srams {
    lappend libraries $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  return $libraries
}

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

proc read_libraries {corner} {
  foreach library [corner_libraries $corner] {
    require_file $library
    read_liberty $library
  }
}

proc read_chip {def} {
  foreach lef $::lefs {
    require_file $lef
    read_lef $lef
  }
  require_file $def
  read_def $def
}

# Verdicts of the read-back checks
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

proc finish {name} {
  puts "$name: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Inherited pinout: signal of each bonded lead, and its side
proc read_pinout {file} {
  require_file $file
  set channel [open $file]
  gets $channel
  set bonded {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] lead side instance cell signal
    if {$instance ne "-" && $instance ne ""} {
      dict lappend bonded $signal $side
    }
  }
  close $channel
  return $bonded
}

# Board loads of the flat SDC, by port
proc board_loads {file} {
  require_file $file
  set channel [open $file]
  set loads {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]
        || [regexp {^set_load -pin_load ([0-9.]+) \[get_ports ([^\s\{\}]+)\]$} $line -> load port]} {
      dict set loads $port [format %.4f $load]
    }
  }
  close $channel
  return $loads
}

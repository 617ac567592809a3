# Scan flops in place of the plain ones, right after the floorplan

# Scan swaps on this kit have crashed once the power grid stands, so the
# swap runs before it. The chains are stitched after the first placement,
# and SCD stays open until then.
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# Swap each flop for its scan twin
# The twins have two more pins, which the tool's own swap refuses, so each
# flop is rebuilt under its own name with its connections.
set names {}
foreach flop [get_cells -filter "is_sequential == 1 && ref_name =~ sg13g2_df*" *] {
  lappend names [get_full_name $flop]
}
foreach name $names {
  set plain [$block findInst $name]
  set cell [[$plain getMaster] getName]
  set scan_cell [string map {sg13g2_df sg13g2_sdf} $cell]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop $scan_cell in the library for $name ($cell)"
  }

  set connections {}
  foreach pin [$plain getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $plain
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
}

# Every register must now be a scan flop
# Clock gates hold a latch and are the only other sequential cells allowed.
set left [get_cells -filter "is_sequential == 1 && ref_name !~ sg13g2_sdf* && ref_name !~ sg13g2_*lgcp*" *]
if {[llength $left] > 0} {
  error "scan: [llength $left] sequential cells have no scan twin, such as [get_full_name [lindex $left 0]]"
}
puts "scan: [llength $names] flops swapped for scan flops"

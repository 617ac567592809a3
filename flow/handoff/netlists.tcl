# Final netlist of the chip, and one with supply pins for LVS

source [file join [file dirname [info script]] views.tcl]
read_chip $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# Masters with no signal pin (fill, decap, pad fillers, corners, supply
# pads), and the bond pads. These hold no logic, and the writer would tie the
# bond pads of the supplies to constants.
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signals] == 0 || [$master getType] eq "COVER"} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# The LVS netlist keeps every cell that holds devices, so decaps, pad
# fillers, corners and supply pads stay, and leaves out only the row fill
set fill [lmap name $::env(HANDOFF_FILL_CELLS) {
  expr {[dict exists $used $name] ? $name : [continue]}
}]
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_PG_NETLIST)
puts "left out of the netlist: [join [lsort $physical] {, }]"
puts "left out of the LVS netlist: [join [lsort $fill] {, }]"

# Parasitics of one corner: an extraction with that corner's rules, written
# to a SPEF whose C_UNIT carries the corner's scale on capacitance, as the
# sign-off's parasitics of each corner do. Returns the number of nets and
# their total capacitance in pF.
proc write_corner_spef {rules scale spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
    error "no C_UNIT line in $spef"
  }
  set index [string first $line $text]
  set text [string replace $text $index [expr {$index + [string length $line] - 1}] \
    "*C_UNIT [expr {$value * $scale}] $unit"]
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel

  set nets 0
  set total 0.0
  foreach {match cap} [regexp -all -inline -line {^\*D_NET\s+\S+\s+(\S+)} $text] {
    incr nets
    set total [expr {$total + $cap}]
  }
  set per_pf [dict get {PF 1.0 FF 0.001} [string toupper $unit]]
  return [list $nets [expr {$total * $value * $scale * $per_pf}]]
}

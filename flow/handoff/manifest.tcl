# List of the hand-off views, and the GDS held to the one the sign-off read

package require json

lassign $argv handoff_dir report_file final_gds
set listing [file join $handoff_dir views.txt]

proc sha256 {file} {
  lindex [exec sha256sum $file] 0
}

# The GDS must be the file whose hash the sign-off recorded
if {![file isfile $report_file]} {
  puts "FAIL  gds: $report_file is missing, so the GDS cannot be matched to a sign-off run"
  exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set recorded ""
dict for {input hash} [dict get $report inputs] {
  if {[file tail $input] eq [file tail $final_gds]} {
    set recorded $hash
  }
}
set copied [file join $handoff_dir gds [file tail $final_gds]]
if {$recorded eq "" || $recorded ne [sha256 $copied]} {
  puts "FAIL  gds: $copied is not the GDS that $report_file records"
  exit 1
}
puts "PASS  gds: $copied is the GDS the sign-off read (verdict [dict get $report verdict] in $report_file)"

# One line a view: kind, file, size, corner or mode
set kinds {gds GDS lef LEF lib Liberty netlist Verilog spef SPEF sdc SDC}
set channel [open $listing w]
puts $channel [format "%-8s %-44s %12s  %s" view file bytes "corner or mode"]
dict for {folder kind} $kinds {
  foreach file [lsort [glob -nocomplain -type f [file join $handoff_dir $folder *]]] {
    set name [file tail $file]
    set scope -
    regexp {^fortepiano_chip_(.+)\.(lib|spef|sdc)$} $name -> scope
    if {[regexp {^(.+)_min\.lib$} $scope.lib -> corner] && $kind eq "Liberty"} {
      set scope "$corner, min view"
    } elseif {$kind eq "Liberty"} {
      set scope "$scope, max view"
    }
    if {[string match *.pg.v $name]} {
      set scope "with supply pins"
    }
    puts $channel [format "%-8s %-44s %12d  %s" $kind $folder/$name [file size $file] $scope]
  }
}
close $channel
puts [exec cat $listing]

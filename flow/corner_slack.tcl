# Setup and hold at each corner of the session, one line each
proc report_corner_slack {label} {
  puts "Slack by corner: $label"
  foreach corner $::env(CORNERS) {
    puts [format "  %-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

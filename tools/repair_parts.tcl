# Repair settings of laypnr, kept in the database from resizing on

# Its repairs would also buffer and sharpen nets that switching neighbours
# could disturb (reset nets, SRAM inputs). No limit of the specification
# asks for that, so the cures are turned off.
set_signoff_parts -noise_cures 0

# Slack beyond the setup margin goes back as area and power. To mend 10 ends
# behind the clock tree, the setup repair otherwise upsized 785 cells and
# rebuilt 212 cones, most of them on paths that met (trial t5); with this it
# took 437 and 134, for 2,400 um2 less.
set_opt_config -spend_slack 1

# The constraints with their on-chip variation left out
/^set_timing_derate /d

# A slew limit on every clock path that no cell of the kit can meet
set_max_transition 0.010 -clock_path [all_clocks]

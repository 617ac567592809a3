# Clock-path slew limit far under what any leaf of the layout reaches
set clock_path_slew 0.03

# Placed design as DEF, for the picture and the early sign-off run
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(PLACED_DEF)

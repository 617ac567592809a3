# A slow edge at every pin that a clock gate drives
set gated_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name==sg13g2_slgcp_1" *] -filter "direction==output"]]
set_assigned_transition 0.4 [get_pins -of_objects $gated_nets -filter "direction==input"]

# Core power grid, core ring and SRAM grids

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps up and TopMetal2 straps across.
# TopMetal2 lines wider than 5 um need 5 um to their neighbours over runs
# longer than 50 um, so the straps stay at 4 um and the ring, at 10 um, keeps
# 5 um to everything beside it.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Line-store banks: turned by 90 degrees, so their Metal4 supply pins
# (VDD!, VDDARRAY! and VSS!) run across, under the upright TopMetal1 straps.
# Metal5 stripes would have to run upright here and would close Metal5 to the
# signals that cross the columns, so these banks take via stacks from the
# TopMetal1 straps straight down to their pins.
define_pdn_grid -name line_store -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_connect -grid line_store -layers {Metal4 TopMetal1}

# Profile banks: upright Metal4 pins, crossed by Metal5 stripes and tied to
# the TopMetal1 straps
define_pdn_grid -name profile -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid profile -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid profile -layers {Metal4 Metal5}
add_pdn_connect -grid profile -layers {Metal5 TopMetal1}

# Every supply shape, SRAM pin and pad of the core supplies on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

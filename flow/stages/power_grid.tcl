source flow/stages/load.tcl

source flow/$design/power_grid.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

run_hook power_grid
save_stage

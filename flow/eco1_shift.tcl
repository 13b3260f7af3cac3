# ECO 1 hold repair in scan shift

source flow/common.tcl
source flow/checks.tcl
source flow/eco1_common.tcl
read_stage_corners 3_repair $::env(SHIFT_SDC) 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# guides for every net, for the wire estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage 4_shift_before

# Shift paths run from each flop's output straight into the next flop's scan input, so only hold can fail.
set held [eco1_hold_start]
set locked [eco1_lock_placed]
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin
puts "eco1: [eco1_make_room] fillers taken out around the ECO's cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental
eco1_unlock $locked
eco1_free_start $held
puts "eco1: [eco1_name_repairs] repair cells named eco1_*"

# timing in shift on the global routes
estimate_parasitics -global_routing
report_stage 4_shift

# layout checks
global_connect
check_macros
check_supplies

write_stage 4_shift

# ECO 1 timing repair in the functional mode

source flow/common.tcl
source flow/checks.tcl
source flow/eco1_common.tcl
read_stage_corners 2_place $::env(FLOW_SDC) 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# guides for every net, for the wire estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage 3_repair_before

# Repair only what the ECO added: the start design's cells and nets are held, and only new cells move.
set held [eco1_hold_start]
puts "eco1: [eco1_free_violating $held] nets of the start design that break a limit are free for repair"
set locked [eco1_lock_placed]
puts "eco1: [llength $held] cells and nets held, [llength $locked] cells locked"
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
puts "eco1: [eco1_make_room] fillers taken out around the ECO's cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental
eco1_unlock $locked
eco1_free_start $held
puts "eco1: [eco1_name_repairs] repair cells named eco1_*"

# timing on the global routes
estimate_parasitics -global_routing
report_stage 3_repair
puts "eco1: [electrical_misses] slew, load and fanout misses"

# layout checks
global_connect
check_macros
check_supplies

write_stage 3_repair

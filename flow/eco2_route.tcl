# Metal-only ECO 2: routing of the changed nets

source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set out $::env(ECO_FLOW_DIR)

# Every other net is special wiring here, which the router keeps as it is and routes round.
read_def $out/2_scratch.def
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr routed
    }
}
puts "eco2: $routed nets to route"

# guides and wires on the flow's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
detailed_route -output_drc $out/2_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
write_def $out/2_routed.def

# The held nets may show faults of their own here, where their patches became special rectangles, but none may touch a
# routed net.
set report [open $out/2_route_drc.rpt]
set faults [read $report]
close $report
set touched 0
foreach {match name} [regexp -all -inline {net:(\S+)} $faults] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        puts "eco2: routing fault on $name"
        incr touched
    }
}
if {$touched} {
    error "eco2: $touched routing faults on the routed nets"
}
puts "eco2: no routing fault on the $routed routed nets"

# ECO 1 routing

source flow/common.tcl
source flow/checks.tcl
source flow/eco1_common.tcl
read_stage_corners 4_shift $::env(FLOW_SDC) 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# guides from the global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Take the wires off every net that the ECO changed, so that the router wires them anew and keeps the others.
set touched [eco1_touched_nets]
set stripped 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
set file [open $::env(FLOW_DIR)/route_nets.txt w]
foreach net $touched {
    puts $file [$net getName]
}
close $file
puts "eco1: [llength $touched] nets changed, wires taken off $stripped of them"

# wires
set violations [eco1_detailed_route $reports/5_route_drc.rpt]

# Mend antennas on the new wires with diodes or jumpers and route again, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/5_route_antennas_$round.txt]
    puts "eco1: antenna round $round, $antennas nets break the rule"
    if {!$antennas} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set violations [eco1_detailed_route $reports/5_route_drc.rpt]
}
puts "eco1: [eco1_name_repairs] antenna cells named eco1_*"

# layout checks
global_connect
check_macros
check_supplies

if {$violations} {
    write_db $::env(FLOW_DIR)/5_route_failed.odb
    error "$violations routing violations are left, see $reports/5_route_drc.rpt"
}
write_stage 5_route

# Extract only after the database is written, since extraction drops the router's patches.
read_extracted 5_route
report_stage 5_route
puts "eco1: [electrical_misses] slew, load and fanout misses"

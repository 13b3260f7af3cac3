# ECO 1 repair round on the routed wires, and fill

source flow/common.tcl
source flow/checks.tcl
source flow/eco1_common.tcl
set from $::env(ECO1_FROM)
set to $::env(ECO1_TO)
read_stage_corners $from $::env(FLOW_SDC) 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# parasitics extracted from the routed stage
read_spef -corner slow $::env(FLOW_DIR)/${from}_slow.spef
read_spef -corner fast $::env(FLOW_DIR)/${from}_fast.spef
set setup_slack [worst_slack -max -corner slow]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set electrical_misses [electrical_misses]
puts "eco1: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $electrical_misses slew, load and fanout misses"

if {$setup_slack < 0 || $hold_slack < 0 || $electrical_misses} {
    set signatures {}
    foreach net [$block getNets] {
        dict set signatures [$net getName] [net_signature $net]
    }

    # Repair what the ECO changed on the extracted wires, with the start design held and locked.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    set held [eco1_hold_start]
    puts "eco1: [eco1_free_violating $held] nets of the start design that break a limit are free for repair"
    set locked [eco1_lock_placed]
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

    # Take the wires off the nets that this repair changed, and route them again.
    set stripped 0
    set file [open $::env(FLOW_DIR)/${to}_nets.txt w]
    foreach net [$block getNets] {
        if {[dict exists $signatures [$net getName]] && [dict get $signatures [$net getName]] eq [net_signature $net]} continue
        puts $file [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    close $file
    puts "eco1: wires taken off $stripped nets that the repair changed"
    set violations [eco1_detailed_route $reports/${to}_drc.rpt]
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $reports/${to}_antennas_$round.txt]
        puts "eco1: antenna round $round, $antennas nets break the rule"
        if {!$antennas} break
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        set violations [eco1_detailed_route $reports/${to}_drc.rpt]
    }
    if {$violations} {
        write_db $::env(FLOW_DIR)/${to}_failed.odb
        error "$violations routing violations are left, see $reports/${to}_drc.rpt"
    }
    puts "eco1: [eco1_name_repairs] antenna cells named eco1_*"
} else {
    puts "eco1: nothing to mend"
}

# fill the freed sites
filler_placement $filler_cells
global_connect
check_placement

# layout checks
check_macros
check_supplies
check_antennas -report_file $reports/${to}_antennas.txt

write_verilog $::env(FLOW_DIR)/$to.v
write_stage $to

# Time the extracted wires only after the database is written, since extraction drops the router's patches.
read_extracted $to
report_stage $to
puts "eco1: [electrical_misses] slew, load and fanout misses"

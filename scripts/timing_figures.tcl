# Clock and lane timing figures at one corner

set out $::env(SCRIPTS_OUT)
set corner $::env(SCRIPTS_CORNER)
set mode $::env(SCRIPTS_MODE)
file mkdir $out
puts "timing figures: $mode $corner from $::env(SCRIPTS_DB)"

# database
set database $::env(SCRIPTS_DB)
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    foreach lef $::env(SCRIPTS_LEFS) {
        read_lef $lef
    }
    read_def $database
}
foreach lib $::env(SCRIPTS_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SCRIPTS_SDC)
set_propagated_clock [all_clocks]

# Parasitics come from the sign-off run where it left them, else from extraction of the routed wires. An unrouted
# database only gets placement estimates, which the judging scripts refuse.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $::env(SCRIPTS_SPEF)
set source [open $out/parasitics.txt w]
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    puts $source "spef $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(SCRIPTS_RC_RULES)
    write_spef $out/extracted.spef
    read_spef $out/extracted.spef
    puts $source "extracted $::env(SCRIPTS_RC_RULES)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts $source "estimated placement"
}
close $source

# Time the lane capture registers in the functional mode only, since shift mode takes the lane pins out of timing.
if {$mode eq "func"} {
    set lanes [open $out/lane_paths.tsv w]
    puts $lanes "lane\tregister\tcheck\tslack_ns\tarrival_ns\tinsertion_ns\tlaunch_ns"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^g_lane\[(\d)\]\.u_capture\.(rise_nibble\[\d\]|rise_valid|fall_nibble\[\d\]|fall_start)} \
                [string map {\\ ""} $name] -> lane register]} {
            continue
        }
        set data_pin [get_pins $name/D]
        set half_period [expr {[get_property [get_clocks rx_lclk$lane] period] / 2}]
        foreach {check delay} {setup max hold min} {
            set path_end [lindex [find_timing_paths -to $data_pin -path_delay $delay] 0]
            if {$path_end eq ""} {
                puts $lanes "$lane\t$register\t$check\tnone\tnone\tnone\tnone"
                continue
            }
            # Count the arrival from the lane clock edge that launched the data, which is the last edge before it.
            set arrival [expr {[$path_end data_arrival_time] * 1e9}]
            set launch [expr {floor($arrival / $half_period) * $half_period}]
            puts $lanes [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.1f" $lane $register $check \
                [expr {[$path_end slack] * 1e9}] [expr {$arrival - $launch}] \
                [expr {[$path_end target_clk_delay] * 1e9}] $launch]
        }
    }
    close $lanes
}

# Count the inverters between a clock pin and its port. At a clock mux the trace takes the input that carries the
# register's clock, which is A0 in the functional mode and A1 in shift.
proc inversions {iterm clock_name} {
    set count 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return $count
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return $count
        }
        set inst [$driver getInst]
        if {[string match *inv* [[$inst getMaster] getName]]} {
            incr count
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {![$candidate isInputSignal]} {
                continue
            }
            set clocks [get_property [sta::db_to_sta_pin $candidate] clocks]
            if {$clock_name in [lmap arriving $clocks {get_name $arriving}]} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return $count
        }
    }
    return $count
}

# Take the clock arrivals without derates, since the skew figure judges the tree's balance alone.
unset_timing_derate
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "clock\tperiod_ns\tpin\tinverted\trise_ns"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        # Skip registers that the case analysis takes off this clock, such as lane registers behind a clock mux.
        if {$clock_name ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
            continue
        }
        puts $sinks [format "%s\t%s\t%s\t%d\t%s" $clock_name $period [get_full_name $pin] \
            [expr {[inversions [sta::sta_to_db_pin $pin] $clock_name] % 2}] [get_property $pin arrival_max_rise]]
    }
}

# list clock pins that no clock reaches
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        puts $sinks [format "none\t0\t%s\t0\t0" [get_full_name $pin]]
    }
}
close $sinks
puts "timing figures: $mode $corner written to $out"

# Clock tree level by level

set out $::env(SCRIPTS_OUT)
set clock_name [expr {[info exists ::env(SCRIPTS_CLOCK)] ? $::env(SCRIPTS_CLOCK) : "core_clk"}]
file mkdir $out
puts "clock levels: $clock_name from $::env(SCRIPTS_DB)"

# database, views and constraints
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

# Only extracted parasitics are worth a level table, so a missing SPEF stops the script.
set spef $::env(SCRIPTS_SPEF)
if {$spef eq "" || ![file exists $spef]} {
    puts "clock levels: error: no parasitics at '$spef'"
    exit 1
}
read_spef $spef

# Take arrivals without derates, as the skew and insertion figures do.
unset_timing_derate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock levels: error: no port $clock_name"
    exit 1
}

proc microns {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Arrival and slew of the port's rising edge, which is a falling one behind an odd number of inverters.
proc edge_figures {iterm inverted} {
    set pin [sta::db_to_sta_pin $iterm]
    set edge [expr {$inverted ? "fall" : "rise"}]
    return [list [format %.3f [get_property $pin arrival_max_$edge]] [format %.3f [get_property $pin slew_max_$edge]]]
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "-"
    }
    return [microns [$wire getLength]]
}

proc loads {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# Walk the tree from the port, one level per cell. A buffer or inverter has one signal input and one output.
set cells [open $out/tree_cells.tsv w]
puts $cells "level\tinstance\tmaster\tx_um\ty_um\tfanout\twire_um\tinput_ns\tarrival_ns\tslew_ns\tinverted\tparent"
set sinks [open $out/tree_sinks.tsv w]
puts $sinks "level\tpin\tmaster\tx_um\ty_um\tarrival_ns\tslew_ns\tgated\tparent"
set others [open $out/tree_other_loads.tsv w]
puts $others "level\tpin\tmaster\tparent"
set front [list [list [$port getNet] 0 0 0 $clock_name]]
set level_cells {}
set level_sinks {}
set parents [dict create]
set sink_rows {}
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net level inverted gated parent
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin_name [[$iterm getMTerm] getName]
            lassign [centre $inst] x y
            set inputs 0
            set output ""
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    incr inputs
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    set output [$mterm getName]
                }
            }

            # sinks: register and macro clock pins
            if {[$master isBlock] || ($pin_name in {CLK CLK_N} && ![string match *dlclkp* $master_name])} {
                if {[$master isBlock]} {
                    set box [$iterm getBBox]
                    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                lassign [edge_figures $iterm $inverted] arrival slew
                set name [string map {\\ ""} [$inst getName]]/$pin_name
                puts $sinks "$level\t$name\t$master_name\t$x\t$y\t$arrival\t$slew\t$gated\t$parent"
                dict lappend level_sinks $level $arrival
                lappend sink_rows [list $arrival $name $parent $x $y]
                continue
            }

            # tree cells: buffers, inverters and clock gates
            set is_gate [string match *dlclkp* $master_name]
            if {($inputs == 1 || $is_gate && $pin_name eq "CLK") && $output ne ""} {
                set output_iterm [$inst findITerm $output]
                set output_net [$output_iterm getNet]
                set flips [expr {$inverted ^ [string match *inv* $master_name]}]
                lassign [edge_figures $iterm $inverted] input_arrival
                lassign [edge_figures $output_iterm $flips] arrival slew
                set fanout [expr {$output_net eq "NULL" ? 0 : [llength [loads $output_net]]}]
                set length [expr {$output_net eq "NULL" ? "-" : [net_length $output_net]}]
                set cell_level [expr {$level + 1}]
                set inst_name [string map {\\ ""} [$inst getName]]
                puts $cells "$cell_level\t$inst_name\t$master_name\t$x\t$y\t$fanout\t$length\t$input_arrival\t$arrival\t$slew\t$flips\t$parent"
                dict lappend level_cells $cell_level [list $master_name $arrival $slew $fanout]
                dict set parents $inst_name [list $parent $cell_level $master_name $x $y $fanout $length $input_arrival $arrival $slew]
                if {$output_net ne "NULL"} {
                    lappend next [list $output_net $cell_level $flips [expr {$gated || $is_gate}] $inst_name]
                }
                continue
            }

            # other loads, such as a clock mux that the mode's case analysis closes
            puts $others "$level\t[string map {\\ ""} [$inst getName]]/$pin_name\t$master_name\t$parent"
        }
    }
    set front $next
}
close $cells
close $sinks
close $others

# summary by level
puts "clock levels: level  cells  masters  output arrival (ns)  worst slew (ns)  largest fanout  sinks  sink arrival (ns)"
set levels [lsort -integer -unique [concat [dict keys $level_cells] [dict keys $level_sinks]]]
foreach level $levels {
    set masters [dict create]
    set arrivals {}
    set slews {}
    set fanouts {}
    if {[dict exists $level_cells $level]} {
        foreach row [dict get $level_cells $level] {
            lassign $row master arrival slew fanout
            dict incr masters [string map {sky130_fd_sc_hd__ ""} $master]
            lappend arrivals $arrival
            lappend slews $slew
            lappend fanouts $fanout
        }
    }
    set cell_text "-"
    if {[llength $arrivals]} {
        set cell_text [format "%.3f to %.3f  %.3f  %d" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$fanouts]]
    }
    set sink_text "0"
    if {[dict exists $level_sinks $level]} {
        set values [dict get $level_sinks $level]
        set sink_text [format "%d  %.3f to %.3f" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts "clock levels: $level  [llength $arrivals]  [join [lmap {master count} $masters {format %s:%d $master $count}] ,]  $cell_text  $sink_text"
}

# Expand the latest sinks back to the port.
set sink_rows [lsort -real -decreasing -index 0 $sink_rows]
set earliest [lindex [lsort -real -index 0 $sink_rows] 0]
puts "clock levels: [llength $sink_rows] sinks, insertion [lindex $sink_rows 0 0] ns at [lindex $sink_rows 0 1], earliest [lindex $earliest 0] ns at [lindex $earliest 1]"
set shown {}
set count [expr {[info exists ::env(SCRIPTS_PATHS)] ? $::env(SCRIPTS_PATHS) : 3}]
foreach row $sink_rows {
    lassign $row arrival name parent x y
    if {[llength $shown] >= $count} break
    if {$parent in $shown} continue
    lappend shown $parent
    puts "clock levels: path to $name ($x, $y um) at $arrival ns"
    set chain {}
    while {[dict exists $parents $parent]} {
        set chain [linsert $chain 0 [list $parent {*}[dict get $parents $parent]]]
        set parent [lindex [dict get $parents $parent] 0]
    }
    foreach step $chain {
        lassign $step inst up level master x y fanout length input_arrival arrival slew
        puts [format "clock levels:   %2d  %-40s %-28s (%7s, %7s)  fanout %3d  wire %7s um  in %s  out %s  slew %s" \
            $level $inst [string map {sky130_fd_sc_hd__ ""} $master] $x $y $fanout $length $input_arrival $arrival $slew]
    }
}
puts "clock levels: written to $out"

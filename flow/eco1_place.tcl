# ECO 1 placement

source flow/common.tcl
source flow/checks.tcl
source flow/eco1_common.tcl
read_db $::env(FLOW_DIR)/1_netlist.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flow_dir $::env(FLOW_DIR)

# the cells that the netlist edit added
set added {}
set file [open $flow_dir/netlist_added.txt]
foreach line [split [read $file] \n] {
    if {$line ne ""} {
        lappend added [$block findInst [lindex $line 0]]
    }
}
close $file
set is_new {}
foreach inst $added {
    dict set is_new [$inst getName] 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins that a new cell's pins lead to: the driver of each input net and the loads of each output net, with their places.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {SCE SCD RESET_B SET_B}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
                lassign [$other getAvgXY] found_place x y
                lappend found [list [[$other getInst] getName] $x $y]
            }
        }
    }
    return $found
}

# Start each new cell at the mean place of its placed neighbours' pins, then let the new cells settle among themselves.
set places {}
set anchors {}
foreach inst $added {
    set fixed {}
    set free {}
    foreach other [neighbours $inst] {
        lassign $other name x y
        if {[dict exists $is_new $name]} {
            lappend free $name
        } else {
            lappend fixed [list $x $y]
        }
    }
    dict set anchors [$inst getName] [list $fixed $free]
}
set known {}
dict for {name entry} $anchors {
    lassign $entry fixed free
    if {[llength $fixed]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $fixed { lindex $point 0 }]] / [llength $fixed]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $fixed { lindex $point 1 }]] / [llength $fixed]}]
        dict set places $name [list $x $y]
        lappend known [list $x $y]
    }
}
if {![llength $known]} {
    error "no new cell leads to a placed cell"
}
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $known { lindex $point 0 }]] / [llength $known]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $known { lindex $point 1 }]] / [llength $known]}]
dict for {name entry} $anchors {
    if {![dict exists $places $name]} {
        dict set places $name [list $mean_x $mean_y]
    }
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {name entry} $anchors {
        lassign $entry fixed free
        set points [concat $fixed [lmap other $free { dict get $places $other }]]
        if {![llength $points]} {
            dict set next $name [dict get $places $name]
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        dict set next $name [list $x $y]
    }
    set places $next
}

# Bins of 20 um for the searches below
set bin [expr {20 * $dbu}]
proc bin_of {x y} {
    list [expr {$x / $::bin}] [expr {$y / $::bin}]
}

proc filler_bins {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [centre $inst] x y
        dict lappend fillers [bin_of $x $y] [list $x $y]
    }
    return $fillers
}

# The nearest filler to a point: a mean place may fall on an SRAM or in a gap kept free of cells.
proc nearest_filler {fillers x y} {
    lassign [bin_of $x $y] column row
    for {set ring 0} {$ring < 200} {incr ring} {
        set best ""
        set best_distance inf
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $fillers "$i $j"]} continue
                foreach point [dict get $fillers "$i $j"] {
                    lassign $point filler_x filler_y
                    set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
                    if {$distance < $best_distance} {
                        set best $point
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "no filler near $x $y"
}

# Take out the fillers within a window of the targets, and return them.
proc free_rows {targets window} {
    set near {}
    foreach point $targets {
        dict lappend near [bin_of {*}$point] $point
    }
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [centre $inst] x y
        lassign [bin_of $x $y] column row
        set inside 0
        foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                if {$inside || ![dict exists $near "$i $j"]} continue
                foreach point [dict get $near "$i $j"] {
                    if {abs([lindex $point 0] - $x) <= $window && abs([lindex $point 1] - $y) <= $window} {
                        set inside 1
                        break
                    }
                }
            }
        }
        if {$inside} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
            odb::dbInst_destroy $inst
        }
    }
    return $removed
}

# Legalize the given cells at their targets with every other cell locked, and return the largest move.
proc legalize {places} {
    set block [ord::get_db_block]
    dict for {name point} $places {
        [$block findInst $name] setPlacementStatus NONE
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [list [$inst getName] {*}[$inst getLocation]]
        }
    }
    dict for {name point} $places {
        set inst [$block findInst $name]
        $inst setLocation [expr {round([lindex $point 0] - [[$inst getMaster] getWidth] / 2)}] \
            [expr {round([lindex $point 1] - [[$inst getMaster] getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    eco1_pad [lmap name [dict keys $places] { $block findInst $name }]
    detailed_placement
    check_placement
    eco1_unlock $locked
    set displacement 0
    dict for {name point} $places {
        lassign [centre [$block findInst $name]] x y
        set displacement [expr {max($displacement, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    return [expr {double($displacement) / [$block getDbUnitsPerMicron]}]
}

# Free the rows around each target, then legalize the new cells there; all other cells stay where they are.
set fillers [filler_bins]
dict for {name point} $places {
    dict set places $name [nearest_filler $fillers {*}$point]
}
set filler_window [expr {round(20.0 * $dbu)}]
set removed_fillers [free_rows [dict values $places] $filler_window]
set displacement [legalize $places]
puts "eco1: [llength $removed_fillers] fillers taken out around [dict size $places] new cells, which moved at most\
    [format %.1f $displacement] um from their targets, and no other cell moved"

# Tree nets below the root of a net, through buffers and inverters, with the parity of the given net.
proc tree_leaves {net pin} {
    set parity 0
    set root $net
    while 1 {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName] -> clock kind]} break
        if {$kind eq "inv"} {
            set parity [expr {!$parity}]
        }
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set leaves {}
    set pending [list [list $root $parity]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current current_parity
        set has_pin 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName] -> clock kind]} {
                set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$current_parity : $current_parity}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                set has_pin 1
            }
        }
        if {$has_pin && $current_parity == 0} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Move a pin of a new register to the nearest leaf of its tree that has room under the fanout limit.
proc nearest_leaf {inst pin limit} {
    set iterm [$inst findITerm $pin]
    lassign [centre $inst] x y
    set best NULL
    set best_distance inf
    foreach leaf [tree_leaves [$iterm getNet] $pin] {
        set loads 0
        set distance inf
        foreach other [$leaf getITerms] {
            if {![$other isInputSignal] || [$other getInst] eq $inst} continue
            incr loads
            lassign [centre [$other getInst]] other_x other_y
            set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $y))}]
        }
        if {$loads < $limit && $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf for [$inst getName]/$pin has room"
    }
    $iterm disconnect
    $iterm connect $best
    return $best
}

# The chain pin that a register's output shifts into, through any hold buffers on the way.
proc scan_successor {register} {
    set pending [list [[$register findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || ![regexp {__(buf|dlygate\w*|clkdlybuf\w*)_} [[$inst getMaster] getName]]} continue
            foreach port [[$output getNet] getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    return $iterm
                }
            }
            if {[llength [[$output getNet] getITerms]] == 2} {
                lappend pending [$output getNet]
            }
        }
    }
    return NULL
}

proc core_rising {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [string match clknet_*core_clk [[[$inst findITerm CLK] getNet] getName]]}
}

# Clock, reset and scan enable of each new register from the nearest leaf of its tree, and a place in the nearest chain.
# Leaves take at most the constraints' fanout limit.
set fanout_limit 16
hold_scan_enable 0
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $is_new [$inst getName]]} {
        lappend scan_flops $inst
    }
}
foreach register $added {
    if {[$register findITerm SCD] eq "NULL"} continue
    foreach pin {CLK SCE RESET_B SET_B} {
        if {[$register findITerm $pin] eq "NULL"} continue
        set leaf [nearest_leaf $register $pin $fanout_limit]
        puts "eco1: [$register getName]/$pin on [$leaf getName]"
    }

    lassign [centre $register] x y
    set candidates {}
    foreach flop $scan_flops {
        if {![core_rising $flop]} continue
        lassign [centre $flop] flop_x flop_y
        lappend candidates [list $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
    }
    set inserted 0
    foreach candidate [lsort -integer -index 1 $candidates] {
        set previous [lindex $candidate 0]
        set successor [scan_successor $previous]
        if {$successor eq "NULL"} continue
        set next [$successor getInst]
        if {[$successor getMTerm] ne "NULL" && [[$successor getMTerm] getName] eq "SCD" && ![core_rising $next]} continue
        set chain_net [$successor getNet]
        $successor disconnect
        $successor connect [[$register findITerm Q] getNet]
        [$register findITerm SCD] disconnect
        [$register findITerm SCD] connect $chain_net
        puts "eco1: [$register getName] shifts between [$previous getName] and [$next getName]"
        set inserted 1
        break
    }
    if {!$inserted} {
        error "no chain place for [$register getName]"
    }
}
hold_scan_enable 1

# Feed the new cells through a buffer of their own beside each driver of the start design that gets more than two
# new loads or one far from it, or that feeds a new register's scan input. The repairs then work on new nets alone
# and leave the start design's nets as they are.
set isolation_distance [expr {round(25.0 * $dbu)}]
set isolation_loads 2
set isolation_buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set start_cells [eco1_start_cells]
set edge_loads {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE RESET_B SET_B}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} continue
        dict lappend edge_loads [$net getName] $iterm
    }
}
set isolation {}
dict for {net_name loads} $edge_loads {
    set net [$block findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set far [expr {[llength $loads] > $isolation_loads}]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $isolation_distance || [[$iterm getMTerm] getName] eq "SCD"} {
            set far 1
        }
    }
    if {!$far} continue
    set name eco1_edge_[expr {[dict size $isolation] + 1}]
    set buffer [odb::dbInst_create $block $isolation_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    dict set isolation $name [list $x $y]
}
set fillers [filler_bins]
dict for {name point} $isolation {
    dict set isolation $name [nearest_filler $fillers {*}$point]
}
lappend removed_fillers {*}[free_rows [dict values $isolation] [expr {round(5.0 * $dbu)}]]
set displacement [legalize $isolation]
puts "eco1: [dict size $isolation] of [dict size $edge_loads] nets of the start design feed the new cells through a buffer,\
    placed at most [format %.1f $displacement] um from their drivers"

# layout checks
global_connect
check_macros
check_supplies

set file [open $flow_dir/place_fillers.txt w]
foreach entry $removed_fillers {
    puts $file $entry
}
close $file
write_stage 2_place

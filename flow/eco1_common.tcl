# ECO 1 shared procedures

# Nets that the ECO changed: new ones, and those whose pins or cell types differ from the start.
proc eco1_touched_nets {} {
    set block [ord::get_db_block]
    set start {}
    set file [open $::env(FLOW_DIR)/start_nets.txt]
    while {[gets $file line] >= 0} {
        dict set start [lindex $line 0] [lindex $line 1]
    }
    close $file
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [net_signature $net]} {
            lappend touched $net
        }
    }
    return $touched
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    return [lsort $pins]
}

# Cells of the start design that have a signal pin, and its signal nets
proc eco1_start_cells {} {
    eco1_read_start
    return $::eco1_start_cells
}

proc eco1_read_start {} {
    if {[info exists ::eco1_start_cells]} return
    set ::eco1_start_cells {}
    set ::eco1_start_nets {}
    set file [open $::env(FLOW_DIR)/start_nets.txt]
    while {[gets $file line] >= 0} {
        dict set ::eco1_start_nets [lindex $line 0] 1
        foreach pin [lindex $line 1] {
            dict set ::eco1_start_cells [lindex [split $pin /] 0] 1
        }
    }
    close $file
}

# Hold every cell and net of the start design, so that repairs act only on what the ECO added. Returns the objects
# held here, which eco1_free_start lets go again.
proc eco1_hold_start {} {
    eco1_read_start
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco1_start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $::eco1_start_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc eco1_free_start {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Lock the start design's cells and every filler and tap, so that a legalization moves only the ECO's own cells.
# Returns the locked cells and their places.
proc eco1_lock_placed {} {
    set start_cells [eco1_start_cells]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list [$inst getName] {*}[$inst getLocation]]
        }
    }
    return $locked
}

# Unlock them again, and stop if one moved. Fillers taken out meanwhile are passed over.
proc eco1_unlock {locked} {
    set block [ord::get_db_block]
    set moved 0
    foreach entry $locked {
        lassign $entry name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getLocation] ne [list $x $y]} {
            puts "eco1: $name moved"
            incr moved
        }
        $inst setPlacementStatus PLACED
    }
    if {$moved} {
        error "$moved locked cells moved"
    }
}

# Give the cells that the repairs added the ECO's prefix, so that every new cell of the layout is named eco1_*,
# the new registers aside.
proc eco1_name_repairs {} {
    set start_cells [eco1_start_cells]
    set added {}
    set file [open $::env(FLOW_DIR)/netlist_added.txt]
    while {[gets $file line] >= 0} {
        dict set added [lindex $line 0] 1
    }
    close $file
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match eco1_* $name] || [dict exists $start_cells $name] || [dict exists $added $name]} continue
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
        $inst rename eco1_$name
        incr renamed
    }
    return $renamed
}

# Free for repair each net of the start design, among those held here, that breaks a slew, load or fanout limit now,
# with the ECO's loads on it or its wires rerouted round the ECO's cells. The drivers stay as they are.
proc eco1_free_violating {held} {
    set block [ord::get_db_block]
    set held_nets {}
    foreach object $held {
        if {[$object getTypeName] eq "dbNet"} {
            dict set held_nets [$object getName] 1
        }
    }
    sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set freed {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)/(\w+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![dict exists $held_nets [$net getName]]} continue
        $net setDoNotTouch 0
        dict set freed [$net getName] 1
    }
    return [dict size $freed]
}

# Route, and route again from the wires left while violations remain, up to four calls; returns the violations left.
proc eco1_detailed_route {report} {
    set bottom_layer [lindex [split $::signal_layers -] 0]
    set top_layer [lindex [split $::signal_layers -] 1]
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_time_limit $::route_time_limit -verbose 1
        set violations 0
        if {[file exists $report]} {
            set file [open $report]
            set violations [regexp -all -line {^violation type:} [read $file]]
            close $file
        }
        puts "eco1: detailed route call $call leaves $violations violations"
        if {!$violations} break
    }
    return $violations
}

# Pad the given new cells by a site on each side, so that their pins stay reachable in crowded rows. Registers,
# whose names hold brackets, go unpadded.
proc eco1_pad {insts} {
    set names {}
    foreach inst $insts {
        if {![string match {*\[*} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        set_placement_padding -instances $names -left 1 -right 1
    }
}

# Take out the fillers within 2 um of each of the ECO's cells, which a repair may have added or resized, so that the
# legalizer has room for them where the repair put them. Returns the count of fillers taken out.
proc eco1_make_room {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set margin [expr {2 * $dbu}]
    set start_cells [eco1_start_cells]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        dict lappend boxes "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $area
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        set column [expr {[$box xMin] / $bin}]
        set row [expr {[$box yMin] / $bin}]
        set overlap 0
        foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                if {$overlap || ![dict exists $boxes "$i $j"]} continue
                foreach area [dict get $boxes "$i $j"] {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                        set overlap 1
                        break
                    }
                }
            }
        }
        if {$overlap} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

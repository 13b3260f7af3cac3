# ECO 1 netlist edit

source flow/common.tcl
source flow/checks.tcl
source flow/eco1_common.tcl
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir $::env(FLOW_DIR)
set prefix eco1_

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

# Record each net's pins and cell types, so that later stages find the nets whose wires no longer fit.
set file [open $flow_dir/start_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $file [list [$net getName] [net_signature $net]]
}
close $file

# read the cones
set registers {}
set cells {}
set connections {}
set data {}
set file [open $::env(ECO1_CONES)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
        register { dict set registers [lindex $line 1] master [lindex $line 2] }
        sibling { dict set registers [lindex $line 1] pins [lindex $line 2] [lrange $line 3 4] }
        output { dict set registers [lindex $line 1] outputs [lindex $line 2] [lindex $line 3] }
        cell { lappend cells [lrange $line 1 2] }
        connect { lappend connections [lrange $line 1 end] }
        data { lappend data [lrange $line 1 end] }
        default { error "unknown line in the cones: $line" }
    }
}
close $file
puts "eco1: [dict size $registers] new registers, [llength $cells] cone cells, [llength $data] data pins"

# The scan enable tree is held as built, so free it while new registers join it.
hold_scan_enable 0

# Make each new register the scan twin of its synthesized cell, on its neighbour's clock, reset and scan enable.
# Its scan input holds its own output until the placement stage stitches it into a chain.
set added {}
foreach name [dict keys $registers] {
    set synthesized [dict get $registers $name master]
    if {![regexp {^sky130_fd_sc_hd__(df\w+)_(\d+)$} $synthesized -> kind size]} {
        error "new register $name is a $synthesized, which has no scan twin"
    }
    set master [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$master eq "NULL" || [$block findInst [db_name $name]] ne "NULL"} {
        error "cannot create register $name as sky130_fd_sc_hd__s${kind}_$size"
    }
    set register [odb::dbInst_create $block $master [db_name $name]]
    lappend added $register
    set neighbour ""
    foreach {pin source} [dict get $registers $name pins] {
        lassign $source sibling sibling_pin
        set sibling [find_inst $sibling]
        [$register findITerm $pin] connect [pin_net $sibling $sibling_pin]
        if {$pin eq "CLK"} {
            set neighbour $sibling
        }
    }
    [$register findITerm SCE] connect [pin_net $neighbour SCE]
    foreach {pin net_name} [dict get $registers $name outputs] {
        if {[$block findNet [db_name $net_name]] ne "NULL"} {
            error "net $net_name of new register $name already exists"
        }
        [$register findITerm $pin] connect [odb::dbNet_create $block [db_name $net_name]]
    }
    [$register findITerm SCD] connect [pin_net $register Q]
    $register setLocation {*}[$neighbour getLocation]
    $register setPlacementStatus PLACED
    puts "eco1: new register [$register getName] ([$master getName]) beside [$neighbour getName]"
}

# create the cone cells
foreach entry $cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot create cell $name as $master_name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}

# The layout's net for a source at the cones' edge, or a new net inside them.
proc source_net {source} {
    set block [ord::get_db_block]
    switch [lindex $source 0] {
        net {
            set net [$block findNet [lindex $source 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $source 1]]
            }
            return $net
        }
        layout {
            set net [$block findNet [db_name [lindex $source 1]]]
            if {$net eq "NULL"} {
                error "no net [lindex $source 1] in the layout"
            }
            return $net
        }
        register - new - macro {
            return [pin_net [find_inst [lindex $source 1]] [lindex $source 2]]
        }
        port {
            set port [$block findBTerm [lindex $source 1]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "no port [lindex $source 1]"
            }
            # An input that has its own buffer is read behind that buffer.
            set net [$port getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [pin_net [[lindex $loads 0] getInst] X]
            }
            return $net
        }
    }
    error "unknown source $source"
}

# wire the cones
set edge_nets {}
foreach connection $connections {
    set source [lassign $connection name pin]
    set net [source_net $source]
    [[find_inst $name] findITerm $pin] connect $net
    if {[lindex $source 0] ne "net"} {
        dict set edge_nets [$net getName] 1
    }
}

# Move each register's data pin to its new cone, keeping the old nets for the sweep.
set old_data {}
foreach entry $data {
    set source [lassign $entry kind name pin]
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_data [[$iterm getNet] getName]
        $iterm disconnect
    } elseif {$kind eq "changed"} {
        error "changed register $name has no data net"
    }
    $iterm connect [source_net $source]
}

# A net is dead when nothing but antenna diodes reads it.
proc dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Sweep the old cones: remove each combinational cell that drives only dead nets, walking back from the old data nets.
set removed {}
set pending $old_data
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![dead_net $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} continue
    set outputs_dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dead_net [$iterm getNet]]} {
            set outputs_dead 0
        }
    }
    if {!$outputs_dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set dead [$iterm getNet]
            foreach load [$dead getITerms] {
                if {[$load isInputSignal]} {
                    lappend removed [list [[$load getInst] getName] [[[$load getInst] getMaster] getName]]
                    odb::dbInst_destroy [$load getInst]
                }
            }
            odb::dbNet_destroy $dead
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
}

# Every new cell must be fully wired, and no new net may float.
set open_pins 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} {
            puts "eco1: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins input pins of new cells are open"
}
global_connect
check_supplies
hold_scan_enable 1

# record what changed
set file [open $flow_dir/netlist_added.txt w]
foreach inst $added {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
set file [open $flow_dir/netlist_removed.txt w]
foreach entry $removed {
    puts $file $entry
}
close $file
# Name, as the frozen comparison prints them, the removed cells and the new registers, which join the clock tree.
set file [open $flow_dir/frozen_except.txt w]
foreach entry $removed {
    puts $file [string map {\\[ [ \\] ]} [lindex $entry 0]]
}
foreach name [dict keys $registers] {
    puts $file $name
}
close $file
puts "eco1: added [llength $added] cells, removed [llength $removed] cells, [dict size $edge_nets] nets at the cones' edge"

write_verilog $flow_dir/1_netlist.v
write_stage 1_netlist

# Hand-off views of the final layout

source flow/common.tcl

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load one corner alone: with several loaded, the fast view would take the slow clock-to-output. The parasitics come
# before the constraints, which choose the register at the mean clock arrival when they are read.
proc read_corner {sdc} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Stop where the sign-off parasitics leave a loaded net bare, which shows that they belong to another layout.
proc check_annotation {} {
    sta::with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    set bare 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pins [get_pins -quiet $name]
        set object [expr {[llength $pins] ? $pins : [get_ports -quiet $name]}]
        if {![llength $object]} {
            error "unannotated driver $name is no pin or port"
        }
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            puts "bare net with loads: [get_full_name $net]"
            incr bare
        }
    }
    if {$bare} {
        error "$bare loaded nets have no parasitics in $::env(HANDOFF_SPEF)"
    }
    puts "handoff: every loaded net has parasitics"
}

switch $step {
    timing {
        set corner $::env(HANDOFF_CORNER)
        read_corner $::env(HANDOFF_SDC)
        check_annotation
        puts "handoff: $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
        set ports [concat [all_inputs] [all_outputs]]
        foreach port $ports {
            set slack([get_full_name $port]) [list [get_property $port slack_max] [get_property $port slack_min]]
        }

        # Write the view without derates, which it would take into its checks but not into its delays. The chip
        # applies its own derate to the view.
        unset_timing_derate
        write_timing_model -library_name butare_jbm_$corner -cell_name butare_jbm $out/butare_jbm_$corner.lib

        # Keep the mean clock arrival and the slack at each port, with the derates and without, for the wrapper check.
        set figures [open $work/flat_$corner.txt w]
        puts $figures "mean_arrival core_clk [format %.4f [mean_clock_arrival core_clk]]"
        foreach port $ports {
            set name [get_full_name $port]
            puts $figures "port $name [join $slack($name)] [get_property $port slack_max] [get_property $port slack_min]"
        }
        close $figures
    }

    constraints {
        set mode $::env(HANDOFF_MODE)
        read_corner $::env(HANDOFF_SDC)

        # Write the constraints with the mean arrival resolved to its register, so that they need no script of the sign-off command.
        write_sdc $out/butare_jbm_$mode.sdc
        set figures [open $work/constraints_$mode.txt w]
        puts $figures "worst [worst_slack -max] [worst_slack -min]"
        close $figures
        puts "handoff: $mode constraints, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns,\
            core_clk mean arrival [format %.3f [mean_clock_arrival core_clk]] ns at ss"
    }

    abstract {
        # Find the process monitor corner by the routing obstructions that the floorplan put over it.
        set corners {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] in $keepout_layers} {
                lappend corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set corners [lsort -unique $corners]
        if {[llength $corners] != 1} {
            error "expected one keep-out box on $keepout_layers, found [llength $corners]: $corners"
        }
        lassign [lmap value [lindex $corners 0] { expr {$value / double($dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2
        puts "handoff: keep-out $keep_x1 $keep_y1 $keep_x2 $keep_y2"

        write_abstract_lef -bloat_occupied_layers $work/abstract.lef

        # Open the corner on the wells, li1 and the keep-out layers, where each layer is one obstruction over the die.
        set open_layers [concat nwell pwell li1 $keepout_layers]
        set die [$block getDieArea]
        lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
            die_x1 die_y1 die_x2 die_y2
        set input [open $work/abstract.lef]
        set lines [split [read $input] "\n"]
        close $input
        set in_obstructions 0
        set layer ""
        set opened {}
        set result {}
        foreach line $lines {
            set words [string map {; ""} [string trim $line]]
            if {[string trim $line] eq "OBS"} {
                set in_obstructions 1
            } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
                set in_obstructions 0
            } elseif {$in_obstructions && [lindex $words 0] eq "RECT" && $layer in $open_layers} {
                lassign [lrange $words 1 4] x1 y1 x2 y2
                if {$x1 != $die_x1 || $y1 != $die_y1 || $x2 != $die_x2 || $y2 != $die_y2} {
                    error "obstruction on $layer is not the whole die: $words"
                }
                set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
                lappend result "${indent}RECT  $die_x1 $die_y1 $die_x2 $keep_y1 ;"
                lappend result "${indent}RECT  $die_x1 $keep_y1 $keep_x1 $die_y2 ;"
                lappend opened $layer
                continue
            }
            lappend result $line
        }
        if {[lsort $opened] ne [lsort $open_layers]} {
            error "opened the keep-out on {$opened}, expected {$open_layers}"
        }
        set output [open $out/butare_jbm.lef w]
        puts -nonewline $output [join $result "\n"]
        close $output
        puts "handoff: opened the keep-out on $opened in $out/butare_jbm.lef"

        # Leave fill and tap cells out of the netlist, since they have no timing view and no logic.
        write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/butare_jbm.v
    }

    default {
        error "unknown hand-off step $step"
    }
}

# Hand-off views in a new session

set failures 0
proc report {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

switch $::env(CHECK_STEP) {
    abstract {
        # kit and SRAM views, then the block's abstract
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        set known {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                dict set known [$master getName] 1
            }
        }
        read_lef $::env(CHECK_LEF)
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }

        # netlist
        read_verilog $::env(CHECK_NETLIST)
        if {[catch {link_design -no_black_boxes butare_jbm} message]} {
            report 0 link $message
        }
        set block [ord::get_db_block]

        # Every instance needs a layout view and a timing view.
        set counts {}
        foreach inst [$block getInsts] {
            dict incr counts [[$inst getMaster] getName]
        }
        set missing {}
        dict for {name count} $counts {
            if {![dict exists $known $name] || ![llength [get_lib_cells -quiet */$name]]} {
                lappend missing "$name ($count)"
            }
        }
        set summary "[dict size $counts] masters for [llength [$block getInsts]] instances"
        if {[llength $missing]} {
            append summary ", without a layout or timing view: [join $missing {, }]"
        } else {
            append summary ", each with a layout and a timing view"
        }
        report [expr {![llength $missing]}] masters $summary

        # ports of the netlist against the pins of the abstract
        set master [[ord::get_db] findMaster butare_jbm]
        if {$master eq "NULL"} {
            report 0 abstract "no macro butare_jbm in $::env(CHECK_LEF)"
        } else {
            set pins {}
            foreach mterm [$master getMTerms] {
                dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
            }
            set ports {}
            foreach bterm [$block getBTerms] {
                dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
            }
            set matched 0
            dict for {name port} $ports {
                if {![dict exists $pins $name]} {
                    report 0 "port $name" "in the netlist, not in the abstract"
                } elseif {[lindex [dict get $pins $name] 0] ne [lindex $port 0]} {
                    report 0 "port $name" "[lindex $port 0] in the netlist, [lindex [dict get $pins $name] 0] in the abstract"
                } else {
                    incr matched
                }
            }
            dict for {name pin} $pins {
                if {[lindex $pin 1] in {POWER GROUND}} continue
                if {![dict exists $ports $name]} {
                    report 0 "port $name" "in the abstract, not in the netlist"
                }
            }
            report [expr {$matched == [dict size $ports]}] ports "$matched of [dict size $ports] netlist ports match the abstract"
            set supplies [lmap {name pin} $pins { expr {[lindex $pin 1] in {POWER GROUND} ? "$name [lindex $pin 1]" : [continue]} }]
            report [expr {[lsort $supplies] eq {{VDD POWER} {VSS GROUND}}}] supplies "abstract supplies: [join $supplies {, }]"
        }
        puts "handoff check: abstract [expr {$failures ? "FAIL" : "PASS"}]"
    }

    timing {
        set corner $::env(CHECK_CORNER)
        set out $::env(CHECK_OUT)

        # the block's timing view alone under a wrapper
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        read_verilog $out/wrapper.v
        link_design butare_jbm_wrapper
        read_sdc $out/wrapper_$corner.sdc

        sta::with_output_to_variable open_ends {
            check_setup -verbose -unconstrained_endpoints
        }
        set file [open $out/open_$corner.txt w]
        puts $file [string trim $open_ends]
        close $file

        set figures [open $out/wrapper_$corner.txt w]
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                puts $figures "clock [get_full_name $source]"
            }
        }
        foreach port [concat [all_inputs] [all_outputs]] {
            puts $figures "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
        }
        close $figures
        puts "handoff check: $corner wrapper setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
    }

    netlist {
        set corner $::env(CHECK_CORNER)
        set mode $::env(CHECK_MODE)

        # netlist, parasitics and constraints as handed off, with the kit's timing views
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        read_verilog $::env(CHECK_NETLIST)
        link_design butare_jbm
        read_spef $::env(CHECK_SPEF)
        read_sdc $::env(CHECK_SDC)

        set figures [open $::env(CHECK_OUT)/netlist_${mode}_$corner.txt w]
        puts $figures "worst [worst_slack -max] [worst_slack -min]"
        close $figures
        puts "handoff check: netlist $mode $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
    }

    default {
        error "unknown check step $::env(CHECK_STEP)"
    }
}

# Placed timing by path class

source flow/settings.tcl
set stage $::env(CLASSES_STAGE)
set out $::env(CLASSES_OUT)
set slack_window $::env(CLASSES_WINDOW)

# slow corner only, one mode a session
read_db $::env(FLOW_DIR)/$stage.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
# After the tree the constraints propagate the clocks and take port budgets from the tree's mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)}]
read_sdc $::env(CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
} else {
    estimate_parasitics -placement
}

# Name a path's class from its ends and clocks. The first rule that matches wins.
proc path_class {start end start_clock end_clock} {
    if {[regexp {^(core_rst_n|rx_rst_n)$} $start] || [regexp {^(u_core_reset|u_lane_read_reset|g_lane\[[0-3]\]\.u_lane_(write_)?reset)\.} $start]} {
        return "core reset tree"
    }
    if {$start_clock ne $end_clock} {
        return crossings
    }
    if {![string match */* $start] || ![string match */* $end]} {
        return ports
    }
    if {[string match *_gate.u_cell/GATE $end]} {
        return "clock gate enables"
    }
    if {[string match *u_macro/* $start]} {
        if {[regexp {u_ctx_arrival|u_window} $start] || [string match u_arrival_pipeline* $end]} {
            return "arrival loop (macro read)"
        }
        if {[string match u_page_allocator* $end] || ([string match u_link.* $start] && [string match u_link.* $end])} {
            return "free-list chase (macro read)"
        }
        return "macro half-cycle reads"
    }
    if {[string match u_arrival_pipeline* $start] || [string match u_arrival_pipeline* $end]} {
        return "arrival loop"
    }
    if {[string match u_page_allocator* $start] || [string match u_page_allocator* $end]} {
        return "free-list chase"
    }
    return "full-cycle logic"
}

# A path from an unclocked start, such as a bounded reset input, has no start clock.
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_property $clock full_name]
}

# every endpoint's worst path within the window, in each path group
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_window -sort_by_slack]
puts "classes: [llength $ends] endpoints with setup slack below $slack_window ns in [file tail $::env(CLASSES_SDC)]"

set misses [open $out.failing w]
array set worst {}
array set failing {}
array set count {}
array set example {}
foreach end_path $ends {
    set start_pin [get_property $end_path startpoint]
    set end_pin [get_property $end_path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_clock [clock_name [get_property $end_path startpoint_clock]]
    set end_clock [clock_name [get_property $end_path endpoint_clock]]
    set slack [get_property $end_path slack]
    set class [path_class $start $end $start_clock $end_clock]
    incr count($class)
    if {![info exists failing($class)]} {
        set failing($class) 0
    }
    if {$slack < 0} {
        incr failing($class)
        puts $misses [format "%-30s %10.3f  %s -> %s" $class $slack $start $end]
    }
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start -> $end"
    }
}

# Write one row per class, worst first.
set file [open $out w]
puts $file [format "%-30s %10s %8s %8s  %s" class worst_ns failing within worst_path]
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
    set row [format "%-30s %10.3f %8d %8d  %s" $class $worst($class) $failing($class) $count($class) $example($class)]
    puts $file $row
    puts "classes: $row"
}
close $file
close $misses

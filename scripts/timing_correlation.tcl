# Flow and sign-off slack on the worst endpoints

# check the inputs
set inputs {CORRELATION_DB CORRELATION_SDC CORRELATION_MODE CORRELATION_OUT LIB_FILES FAST_LIB_FILES
    CORRELATION_FLOW_SLOW_SPEF CORRELATION_FLOW_FAST_SPEF CORRELATION_SIGNOFF_SLOW_SPEF CORRELATION_SIGNOFF_FAST_SPEF}
foreach name $inputs {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "timing correlation: $name is not set"
    }
}
set files [list $::env(CORRELATION_DB) $::env(CORRELATION_SDC) $::env(CORRELATION_FLOW_SLOW_SPEF) \
    $::env(CORRELATION_FLOW_FAST_SPEF) $::env(CORRELATION_SIGNOFF_SLOW_SPEF) $::env(CORRELATION_SIGNOFF_FAST_SPEF)]
foreach file [concat $files $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {![file isfile $file]} {
        error "timing correlation: $file is missing"
    }
}
set mode $::env(CORRELATION_MODE)
set count 100
if {[info exists ::env(CORRELATION_ENDPOINTS)]} {
    set count $::env(CORRELATION_ENDPOINTS)
}
puts "timing correlation: $mode, worst $count endpoints of $::env(CORRELATION_DB)"

# design and libraries
read_db $::env(CORRELATION_DB)
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1

# Read the parasitics both before and after the constraints, as sign-off does. Each port delay is set against the
# register whose clock arrival is nearest the mean, and the loads that the SDC sets need the parasitics read again.
proc time_with {slow_spef fast_spef} {
    foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(CORRELATION_SDC)
    set_propagated_clock [all_clocks]
    foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
        read_spef -corner $corner $spef
    }
}

# Setup is compared at the slow corner and hold at the fast one.
set checks {setup max slow hold min fast}

# choose the worst endpoints on the sign-off parasitics
puts "timing correlation: timing with $::env(CORRELATION_SIGNOFF_SLOW_SPEF) and $::env(CORRELATION_SIGNOFF_FAST_SPEF)"
time_with $::env(CORRELATION_SIGNOFF_SLOW_SPEF) $::env(CORRELATION_SIGNOFF_FAST_SPEF)
set chosen {}
foreach {check side corner} $checks {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pin [$end pin]
        if {![dict exists $worst $pin] || [$end slack] < [dict get $worst $pin]} {
            dict set worst $pin [$end slack]
        }
    }
    set ranked [lrange [lsort -real -stride 2 -index 1 $worst] 0 [expr {2 * $count - 1}]]
    if {![llength $ranked]} {
        error "timing correlation: no $check endpoint at the $corner corner in $mode"
    }
    dict set chosen $check $ranked
    puts "timing correlation: [expr {[llength $ranked] / 2}] $check endpoints at the $corner corner"
}

# time the same endpoints on the flow's parasitics
puts "timing correlation: timing with $::env(CORRELATION_FLOW_SLOW_SPEF) and $::env(CORRELATION_FLOW_FAST_SPEF)"
time_with $::env(CORRELATION_FLOW_SLOW_SPEF) $::env(CORRELATION_FLOW_FAST_SPEF)
set out [open $::env(CORRELATION_OUT) w]
puts $out "mode\tcheck\tcorner\tendpoint\tflow_ns\tsignoff_ns\tdifference_ns"
foreach {check side corner} $checks {
    set largest 0.0
    set total 0.0
    foreach {pin signoff_slack} [dict get $chosen $check] {
        set slacks [lmap end [find_timing_paths -to $pin -path_delay $side -scenes $corner] { $end slack }]
        if {![llength $slacks]} {
            error "timing correlation: [get_full_name $pin] has no $check path on the flow's parasitics"
        }
        set flow_slack [tcl::mathfunc::min {*}$slacks]
        set difference [expr {($flow_slack - $signoff_slack) * 1e9}]
        set total [expr {$total + $difference}]
        set largest [expr {max($largest, abs($difference))}]
        puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $mode $check $corner [get_full_name $pin] \
            [expr {$flow_slack * 1e9}] [expr {$signoff_slack * 1e9}] $difference]
    }
    set number [expr {[llength [dict get $chosen $check]] / 2}]
    puts [format "timing correlation: %s %s at %s, mean difference %+.4f ns, largest %.4f ns" $mode $check $corner \
        [expr {$total / $number}] $largest]
}
close $out
puts "timing correlation: written to $::env(CORRELATION_OUT)"

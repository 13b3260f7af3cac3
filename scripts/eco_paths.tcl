# Timing of the paths that metal-only ECO 2 made or opened

set out $::env(SCRIPTS_OUT)
read_db $::env(SCRIPTS_DB)
foreach lib $::env(SCRIPTS_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SCRIPTS_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SCRIPTS_SPEF)]} {
    error "eco paths: no parasitics $::env(SCRIPTS_SPEF)"
}
read_spef $::env(SCRIPTS_SPEF)

# path groups by a pin that they pass: the flag register's input and output, and the read select gates that the two
# changed revision bits feed
set block [ord::get_db_block]
set flag ""
set read_gate ""
set table [open $::env(SCRIPTS_TABLE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] instance group cell pin old new function
    if {$function eq "STATUS\[2\] register"} {
        set flag $instance
    }
    if {[string match "revision bit *" $function]} {
        lappend revision [list $instance $pin]
    }
}
close $table
if {$flag eq "" || [llength $revision] != 2} {
    error "eco paths: the table names no flag register or not two revision moves"
}
set groups [list "lanes to the flag" [list -to [get_pins $flag/D]] "flag to the register port" \
    [list -from [get_pins $flag/CLK]]]
foreach entry $revision {
    lassign $entry instance pin
    set gate [get_cells $instance]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    lappend groups "revision read select $instance" [list -through $output]
}
set report [open $out w]
foreach {name through} $groups {
    foreach {kind side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side {*}$through -group_path_count 1]
        if {![llength $paths]} {
            error "eco paths: no $kind path for $name"
        }
        set path [lindex $paths 0]
        puts $report [format "%-44s %-5s %8.3f  %s -> %s" $name $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts "eco paths: [expr {[llength $groups] / 2}] path groups written to $out"

# SRAM chip select paths at one corner

set out $::env(SCRIPTS_OUT)
set corner $::env(SCRIPTS_CORNER)
file mkdir [file dirname $out]
puts "select paths: $corner from $::env(SCRIPTS_DB)"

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
set ::clock_tree_built 1
read_sdc $::env(SCRIPTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# A select screened on placement estimates means nothing, so a missing SPEF stops the script.
set spef $::env(SCRIPTS_SPEF)
if {$spef eq "" || ![file exists $spef]} {
    puts "select paths: error: no parasitics at '$spef'"
    exit 1
}
read_spef $spef

# Time every chip select pin of every macro and the enable of every SRAM clock gate, setup and hold, with its startpoint and the clock at the pin.
set block [ord::get_db_block]
set table [open $out w]
puts $table "corner\tpin\tcheck\tslack_ns\tstartpoint\tarrival_ns\trequired_ns\tclock_ns"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set sram_gate [string match {*u_port[01]_gate.u_cell} [string map {\\ ""} [$inst getName]]]
    if {![[$inst getMaster] isBlock] && !$sram_gate} continue
    foreach iterm [$inst getITerms] {
        set port [[$iterm getMTerm] getName]
        if {!($sram_gate && $port eq "GATE") && !(!$sram_gate && [string match csb* $port])} continue
        set pin [sta::db_to_sta_pin $iterm]
        set name [string map {\\ ""} [get_full_name $pin]]
        foreach {check delay} {setup max hold min} {
            set path_end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
            if {$path_end eq ""} {
                puts "select paths: error: no $check path to $name"
                exit 1
            }
            set start [string map {\\ ""} [get_full_name [get_property $path_end startpoint]]]
            puts $table [format "%s\t%s\t%s\t%.4f\t%s\t%.4f\t%.4f\t%.4f" $corner $name $check \
                [expr {[$path_end slack] * 1e9}] $start [expr {[$path_end data_arrival_time] * 1e9}] \
                [expr {[$path_end data_required_time] * 1e9}] [expr {[$path_end target_clk_delay] * 1e9}]]
            incr count
        }
    }
}
close $table
if {$count == 0} {
    puts "select paths: error: no chip select or gate enable pin found"
    exit 1
}
puts "select paths: $count checks written to $out"

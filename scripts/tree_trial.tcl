# Clock tree trial on a stitched layout

source flow/settings.tcl
puts "tree trial: $::env(SCRIPTS_DB)"

# stitched layout at both corners
read_db $::env(SCRIPTS_DB)
define_corners slow fast
foreach lib $::env(SCRIPTS_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(SCRIPTS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_sdc $::env(SCRIPTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the registers of the named placement groups off the tree, to see what they cost it. Nothing is written back.
set patterns [expr {[info exists ::env(SCRIPTS_DROP_GROUPS)] ? $::env(SCRIPTS_DROP_GROUPS) : ""}]
set dropped 0
foreach group [$block getGroups] {
    set wanted 0
    foreach pattern $patterns {
        if {[string match $pattern [$group getName]]} {
            set wanted 1
        }
    }
    if {!$wanted} continue
    foreach inst [$group getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
            incr dropped
        }
    }
}
puts "tree trial: $dropped register clock pins taken off"

# Build the trees with the clock stage's own settings, the lane trees behind their muxes included.
set tree_nets [list [[$block findBTerm core_clk] getNet]]
foreach inst [$block getInsts] {
    if {[string match *u_clock_mux.u_cell [$inst getName]]} {
        lappend tree_nets [[$inst findITerm X] getNet]
    }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
puts "tree trial: done"

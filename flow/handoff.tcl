# Hand-off views of the final layout

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Load one corner alone: with several loaded, the fast view would take the slow delays.
read_db $::env(FLOW_DIR)/11_final.odb
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# extract the routed wires for this corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES) -for_timing
write_spef $out/butare_jbm_$corner.spef
read_spef $out/butare_jbm_$corner.spef

# write the timing view
write_timing_model -library_name butare_jbm_$corner $out/butare_jbm_$corner.lib

# Write the abstract and the netlist once, with the slow corner.
if {$::env(HANDOFF_FIRST)} {
    write_abstract_lef -bloat_occupied_layers $out/butare_jbm.lef
    write_verilog $out/butare_jbm.v
}

# Metal-only ECO 2: the fixed layout and its timing

source flow/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set out $::env(ECO_FLOW_DIR)
read_def $out/3_route.def

# layout checks
check_placement
check_antennas -report_file $out/reports/final_antennas.txt
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Time the extracted layout at both corners in the mode given, as the flow does after routing.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
set ::stage_sdc $::env(FLOW_SDC)
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ::env(FLOW_DIR) $out
read_extracted final
report_stage final

# Stage checks on a bad case

source flow/common.tcl
source flow/checks.tcl
set case $::env(FLOW_CASE)
read_db $::env(FLOW_DIR)/5_place.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# A constraint case replaces the flow's constraints; a layout case edits the placed design.
if {[file extension $case] eq ".sdc"} {
    read_constraints $case
    check_open_ends
} else {
    read_constraints $::env(FLOW_SDC)
    source $case
    check_macros
    check_supplies
}

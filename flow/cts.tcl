# Timing repair on the built clock trees
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint clock_tree
# Read every mode again with the trees built, so that the port budgets follow
# the tree, and repair setup and hold for all modes and both corners at once
set ::clock_tree_built 1
load_modes $::env(REPAIR_MODES) {slow fast}
set_wire_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_timing_summary cts_before {slow fast}

# Repair setup, then hold with the margin that extraction takes back
log_step "repair_timing setup"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
log_step "repair_timing hold"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)

# Legalize the repaired netlist
adopt_region_strays
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary cts {slow fast}
check_slvt_share
global_connect
save_checkpoint cts

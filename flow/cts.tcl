# Setup repair on the built clock trees
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint lane_duty
# Read every mode again with the trees built, so that the port budgets follow
# the tree, and repair setup for all modes at once at the slow corner
set ::clock_tree_built 1
load_modes $::env(REPAIR_MODES) slow
set_wire_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_timing_summary cts_before slow

log_step "repair_timing setup"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)

adopt_region_strays
detailed_placement
check_placement -verbose
global_connect
save_checkpoint cts_setup

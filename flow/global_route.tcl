# Global routing and repair on its parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint cts
set ::clock_tree_built 1
load_modes $::env(REPAIR_MODES) {slow fast}
set_wire_parasitics
set_dont_use $::env(DONT_USE)

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
log_step "global_route"
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route_before {slow fast}

# Repair setup on the routed estimates, rerouting only what changes. Hold was
# repaired after the tree with its margin; hold repair with six scenes loaded is
# slow, because it finds the worst setup slack of every scene around each buffer.
log_step "repair on global route"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
adopt_region_strays
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Check antennas only, since the kit has neither antenna rules nor a diode cell
check_antennas -report_file $build/reports/antenna.txt

estimate_parasitics -global_routing
report_timing_summary global_route {slow fast}
check_slvt_share
global_connect
save_checkpoint global_route

# Detailed routing
source [file join [file dirname [info script]] common.tcl]

load_checkpoint global_route
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
log_step "detailed_route"
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER) -save_guide_updates -verbose 1
save_checkpoint detailed_route

# Detailed routing
source [file join [file dirname [info script]] common.tcl]

load_checkpoint global_route
log_step "detailed_route"
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -droute_end_iter $::env(ROUTE_END_ITER) -save_guide_updates -verbose 1
save_checkpoint detailed_route

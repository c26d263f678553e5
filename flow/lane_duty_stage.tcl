# Lane clock cells for the least duty-cycle distortion, on the built trees
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] lane_duty.tcl]

load_checkpoint scan_reorder
# One mode, option 10 at the slow corner, where the distortion is largest,
# with the trees propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_OPT10)
set_wire_parasitics
estimate_parasitics -placement

set changes [lane_duty_search {lane_clk0 lane_clk1}]
set handle [open $::build/reports/lane_duty.txt w]
puts $handle "Lane clock cells changed for equal rise and fall delays (flow/lane_duty.tcl), func_opt10 at SS, placement parasitics"
foreach change $changes {
  puts $handle [join $change "  "]
}
close $handle

# The new sizes may overlap their neighbours
adopt_region_strays
detailed_placement
check_placement -verbose
global_connect
save_checkpoint lane_duty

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

# Each buffer on the lane clock paths as INVx13 then INVx6, the pair that the
# search of run duty-1 chose for nearly every buffer on route-9's copy; with
# LANE_DUTY_SEARCH the search below then sizes each cell of the paths, the new
# inverters included
set pair_first INVx13_ASAP7_75t_L
set pair_second INVx6_ASAP7_75t_L
set pairs [lane_duty_pairs {lane_clk0 lane_clk1} $pair_first $pair_second]
set changes {}
if {$::env(LANE_DUTY_SEARCH)} {
  set changes [lane_duty_search {lane_clk0 lane_clk1}]
}
set handle [open $::build/reports/lane_duty.txt w]
puts $handle "Lane clock cells changed for equal rise and fall delays (flow/lane_duty.tcl), func_opt10 at SS, placement parasitics"
puts $handle "$pairs buffers made pairs of $pair_first and $pair_second, then [expr {$::env(LANE_DUTY_SEARCH) ? {these cells resized} : {no search (LANE_DUTY_SEARCH 0)}}]:"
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

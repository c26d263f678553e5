# Hold repair, one mode a session
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Load the fast corner alone and read the mode's SDC as sign-off reads it.
# Read with -mode, the port delays lose their reference pin and launch at the
# clock edge, which asks every input for about 190 ps of hold buffers. The
# repair also finds the worst setup slack of every loaded scene around each
# buffer, which with six scenes had not finished after 40 minutes.
set mode $::env(HOLD_MODE)
read_views $::env(FAST_LIBS)
read_db $build/$::env(HOLD_INPUT).odb
set_cell_padding
set ::clock_tree_built 1
set ::iwf_flow 1
set sdc $::env([dict get {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT} $mode])
read_sdc $sdc
set_wire_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

log_step "repair_timing hold, $mode"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)

adopt_region_strays
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1 -format end > $build/reports/hold_$mode.txt
log_step "$mode: worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
check_slvt_share
global_connect
save_checkpoint $::env(HOLD_OUTPUT)

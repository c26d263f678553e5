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

# After global routing, time on its wires and route the new cells' nets
set routed [expr {[info exists ::env(HOLD_ROUTED)] && $::env(HOLD_ROUTED)}]
if {$routed} {
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  set margin [dict get $::env(HOLD_ROUTE_MARGIN_PS) flop]
  set report $build/reports/route_hold_$mode.txt

  # The global route reads macro inputs and paths from input ports more
  # optimistically than flop to flop paths, so their capture clock pins take a
  # larger hold uncertainty. A pin's uncertainty replaces its clock's, which is
  # read from the first macro pin's slack.
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  set probe [lindex [get_pins -of_objects [get_cells -of_objects [lindex $macro_pins 0]] -filter "lib_pin_name == ce_in"] 0]
  set slack [get_property $probe slack_min]
  set_clock_uncertainty -hold 0.0 [lindex $macro_pins 0]
  set uncertainty [expr {[get_property $probe slack_min] - $slack}]
  if {$uncertainty <= 0.0} {
    error "hold uncertainty of [get_full_name [lindex $macro_pins 0]] read as $uncertainty ps"
  }
  set extra [expr {[dict get $::env(HOLD_ROUTE_MARGIN_PS) macro] - $margin}]
  set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $macro_pins
  log_step [format "%d macro clock pins take %.1f ps of hold uncertainty" [llength $macro_pins] [expr {$uncertainty + $extra}]]

  set port_margin [dict get $::env(HOLD_ROUTE_MARGIN_PS) port]
  set inputs [get_ports -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -from $inputs -slack_max $port_margin \
    -group_path_count 10000 -endpoint_path_count 1]
  set port_pins {}
  foreach path $paths {
    set endpoint [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$endpoint ne ""} {
      lappend port_pins {*}[get_pins -of_objects $endpoint -filter "lib_pin_name == CLK"]
    }
  }
  if {[llength $port_pins] > 0} {
    set extra [expr {$port_margin - $margin}]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $port_pins
  }
  log_step [format "%d clock pins behind input port paths under %s ps take %.1f ps of hold uncertainty" \
    [llength $port_pins] $port_margin [expr {$uncertainty + $port_margin - $margin}]]
} else {
  estimate_parasitics -placement
  set margin $::env(HOLD_MARGIN_PS)
  set report $build/reports/hold_$mode.txt
}
log_step "$mode: worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps before repair"

log_step "repair_timing hold, $mode, margin $margin ps"
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PCT)
log_step "$mode: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers inserted"

adopt_region_strays
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_checks -path_delay min -group_path_count 1 -format end > $report
log_step "$mode: worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
check_slvt_share
global_connect
save_checkpoint $::env(HOLD_OUTPUT)

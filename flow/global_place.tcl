# Global placement
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pins.tcl]

load_checkpoint scan_replace
# Place for the main mode only, which keeps the timing-driven passes short
load_modes func_opt10 slow
set_wire_parasitics
set_dont_use $::env(DONT_USE)

# Place the cells without the pins, then the pins by side unless the pin
# table has placed them
log_step "initial placement"
global_placement -skip_io -density $::env(PLACE_DENSITY)
if {$::env(PIN_TABLE) eq ""} {
  place_pins_by_side 0
}

# Place again, timing-driven, with the pins fixed
log_step "timing-driven placement"
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_tns
report_wns
global_connect
save_checkpoint global_place

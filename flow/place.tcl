# Detailed placement and repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]

load_checkpoint scan_stitch
# Repair setup at the slow corner; hold waits for the clock trees
load_modes $::env(REPAIR_MODES) slow
set_wire_parasitics
set_dont_use $::env(DONT_USE)

# Legalize
log_step "detailed placement"
adopt_region_strays
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# Buffer the ports
log_step "buffer_ports"
buffer_ports -inputs -outputs

# Buffer by hand the inputs that case analysis hides from buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[$first getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $loads] > 0} {
    log_step "buffering [$bterm getName] with [llength $loads] loads"
    # Name the buffer and its net, since insert_buffer crashes when it has to invent them
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -buffer_name "port_buffer_[$bterm getName]" -net_name "[$bterm getName]_buffered"
  }
}

# Keep repair out of the clock networks, which the tree builder buffers.
# Buffers left there split a tree into pieces that it balances with delay cells.
set clock_nets {}
set pending {}
foreach port $::env(CLOCK_PORTS) {
  lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
}
foreach lane {0 1} {
  lappend pending [[[[ord::get_db_block] findInst u_lane_mux${lane}.u_test_mux] findITerm Y] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || $net in $clock_nets} {
    continue
  }
  lappend clock_nets $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
log_step "[llength $clock_nets] clock nets kept out of repair"
foreach net $clock_nets {
  $net setDoNotTouch 1
}

# Repair slew, load and fanout, then setup
log_step "repair_design"
repair_design
log_step "repair_timing"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Rebuild the scan enable's tree by placement. Repair had grown it into a
# chain 75 buffers deep, whose far branches broke the slew limit once routed.
rebuild_fanout_tree [buffered_port_net scan_en] {*}$::env(SCAN_EN_TREE)

# Legalize the repaired netlist
adopt_region_strays
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing per clock at the slow corner
set report $build/reports/place_timing.txt
file delete $report
foreach mode $::env(REPAIR_MODES) {
  log_step "timing, ${mode}_slow"
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 1 -format end >> $report
  report_checks -scenes ${mode}_slow -path_delay max -fields {slew cap fanout} >> $report
}
report_check_types -scenes func_opt10_slow -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

check_slvt_share
global_connect
save_checkpoint place

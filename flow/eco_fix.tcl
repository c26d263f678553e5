# Hold fix on the routed ECO database
set fix_part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "fix"}]
set ::env(ECO_PART) $fix_part

# Take the ECO's procedures. eco.tcl runs and exits for the parts that it
# knows (extract, hold, check) and stops on the others, which are this file's.
if {[catch {source [file join [file dirname [info script]] eco.tcl]} message]} {
  if {$message ne "unknown ECO part $fix_part"} {
    error $message
  }
}

# Route the hold cells with their neighbours' nets cleared, or every signal
# net from the guides if that fails, and extract the result
if {$fix_part eq "fix_route"} {
  read_views
  read_db $::env(ECO_READ)
  if {$::env(ECO_ROUTE_CLEAR) eq "neighbours"} {
    set handle [open $build/eco_changed.txt r]
    clear_neighbour_wires [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
  } else {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    log_step "every signal wire removed ($cleared nets), the guides kept"
  }

  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set drc_report $build/reports/eco_fix_route_drc.rpt
  file delete $drc_report
  log_step "detailed_route"
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITER) \
    -save_guide_updates -verbose 1

  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    error "detailed_route left $violations violations, see $drc_report"
  }
  log_step "routed with no violation"
  check_placement -verbose
  save_checkpoint eco_fix

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/eco_fix.spef
  exit 0
}

if {$fix_part ne "fix"} {
  error "unknown ECO fix part $fix_part"
}

# Repair hold on the extracted routing, one mode a session at the fast corner
file delete -force $build/eco_fix.odb $build/eco_fix.spef $build/eco_changed.txt
set previous $build/eco_swap.odb
foreach mode $::env(REPAIR_MODES) {
  set name eco_fix_hold_$mode
  set spef $build/${name}_input.spef
  if {[run_part extract $build/logs/${name}_extract.log ECO_READ $previous ECO_SPEF $spef] ||
      [run_part hold $build/logs/$name.log ECO_READ $previous ECO_WRITE $name ECO_MODE $mode ECO_SPEF $spef]} {
    error "eco_fix: hold $name failed"
  }
  set previous $build/$name.odb
}

# Route only if hold repair changed a cell
set changed {}
if {[file exists $build/eco_changed.txt]} {
  set handle [open $build/eco_changed.txt r]
  set changed [string trim [read $handle]]
  close $handle
}
if {$changed eq ""} {
  log_step "no hold cell added, the ECO's routing stands"
  file copy -force $build/eco_swap.odb $build/eco_fix.odb
  file copy -force $build/eco.spef $build/eco_fix.spef
} else {
  set routed 0
  foreach clear {neighbours all} {
    set start [clock seconds]
    set log $build/logs/eco_fix_route_$clear.log
    set status [run_part fix_route $log ECO_READ $previous ECO_ROUTE_CLEAR $clear]
    log_step "routing with $clear cleared ended in [expr {[clock seconds] - $start}] s"
    if {$status == 0 && [file exists $build/eco_fix.odb]} {
      set routed 1
      break
    }
    file delete -force $build/eco_fix.odb
  }
  if {!$routed} {
    error "eco_fix: the hold cells could not be routed, see $build/logs/eco_fix_route_*.log"
  }
}

# Time every mode and corner on the result
set ::env(ECO_CHECK_DB) $build/eco_fix.odb
set ::env(ECO_CHECK_SPEF) $build/eco_fix.spef
check_timing
exit 0

# Timing ECO on the routed design
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set sdc_variables {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT}

# Run one part of the ECO in a session of its own, logged to a file too
proc run_part {part log args} {
  set command [list env ECO_PART=$part]
  foreach {name value} $args {
    lappend command $name=$value
  }
  lappend command [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script]
  return [catch {exec {*}$command |& tee $log >@ stdout}]
}

# Threshold swaps keep the cell's outline and pins, so they keep their wires too
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation] [$inst getOrient]]
}

# Footprint and place of every cell, and the pins of every net
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [footprint $inst]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize new and resized cells only. Every other cell is locked meanwhile and
# gets its own status back afterwards.
proc legalize_changes {before} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [footprint $inst] 0]} {
      lappend kept $inst [$inst getPlacementStatus]
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  adopt_region_strays
  detailed_placement
  foreach {inst status} $kept {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Remove the wires of every net whose pins changed, moved or were resized, so
# that the router connects them again
proc clear_changed_wires {before} {
  lassign $before cells nets
  set block [ord::get_db_block]
  set changed [changed_cells $cells]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  lassign [snapshot] now_cells now_nets
  dict for {name pins} $now_nets {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  # Keep the changed cells, so that a pin without access can be placed against them
  set handle [open $::build/eco_changed.txt a]
  foreach inst $changed {
    puts $handle [$inst getName]
  }
  close $handle
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  set added 0
  foreach inst $changed {
    if {![dict exists $cells [$inst getName]]} {
      incr added
    }
  }
  log_step "[llength $changed] cells new, resized or moved ($added new), [dict size $touched] nets to reroute, $cleared wires removed"
}

# Remove the wires of the nets whose pins the router found without an access
# point, and log how far each pin lies from the nearest changed cell
proc clear_pin_nets {pins changed_names} {
  set block [ord::get_db_block]
  set changed {}
  foreach name $changed_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend changed $inst
    }
  }
  set cleared 0
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      error "no pin $name in the database"
    }
    set box [$iterm getBBox]
    set nearest ""
    set distance 1e18
    foreach inst $changed {
      set other [$inst getBBox]
      set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
      set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
      if {$dx + $dy < $distance} {
        set distance [expr {$dx + $dy}]
        set nearest "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    log_step [format "pin %s without access point: net %s cleared, %.3f um from %s" $name \
      [expr {$net eq "NULL" ? "none" : [$net getName]}] [microns $distance] $nearest]
  }
  return $cleared
}

proc start_routing_changes {} {
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

proc finish_changes {before output} {
  legalize_changes [lindex $before 0]
  clear_changed_wires $before
  global_route -end_incremental
  check_slvt_share
  global_connect
  save_checkpoint $output
}

# Time every mode at each corner in a session of its own, two at a time
proc check_timing {} {
  set build $::build
  set sessions {}
  foreach mode $::env(REPAIR_MODES) {
    foreach corner {slow fast} {
      lappend sessions [list $mode $corner]
    }
  }
  set threads [expr {max(1, $::env(THREADS) / 2)}]
  set failed 0
  for {set first 0} {$first < [llength $sessions]} {incr first 2} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + 1}]] {
      lassign $session mode corner
      set log $build/logs/eco_check_${mode}_$corner.log
      log_step "timing $mode at the $corner corner, log $log"
      set command [list env ECO_PART=check ECO_MODE=$mode ECO_CORNER=$corner THREADS=$threads \
        [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script]]
      lappend running [open "|$command >& $log" w]
    }
    foreach channel $running {
      if {[catch {close $channel}]} {
        incr failed
      }
    }
  }
  set results {}
  foreach session $sessions {
    lassign $session mode corner
    set lines {}
    catch {
      set handle [open $build/reports/eco_check_${mode}_$corner.txt r]
      set lines [split [string trim [read $handle]] \n]
      close $handle
    }
    if {[llength $lines] == 0} {
      lappend lines "MISS session               $mode $corner wrote no report"
    }
    lappend results {*}$lines
  }
  set handle [open $build/reports/eco_timing.txt w]
  puts $handle [join $results \n]
  close $handle
  puts [join $results \n]
  # A session that failed or wrote no report stops the stage. A timing miss
  # does not: it is reported here and judged by sign-off on the final database.
  set unread [llength [lsearch -all $results "MISS session*"]]
  set misses [llength [lsearch -all $results MISS*]]
  if {$failed > 0 || $unread > 0} {
    error "eco: $failed timing sessions failed, $unread wrote no report, see $build/logs/eco_check_*.log"
  }
  if {$misses > 0} {
    log_step "$misses timing misses remain after the ECO, see $build/reports/eco_timing.txt"
    return
  }
  log_step "every mode meets setup, hold and slew at both corners"
}

set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "all"}]

if {$part eq "all"} {
  set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/detailed_route.odb"}]
  if {![file exists $input]} {
    error "no routed database $input"
  }
  file delete -force $build/eco.odb $build/eco_changed.txt

  # Repair slew and setup in every mode, then hold one mode at a time
  set steps [list repair [list ECO_READ $input ECO_WRITE eco_repair]]
  set previous $build/eco_repair.odb
  foreach mode $::env(REPAIR_MODES) {
    lappend steps hold [list ECO_READ $previous ECO_WRITE eco_hold_$mode ECO_MODE $mode]
    set previous $build/eco_hold_$mode.odb
  }
  foreach {step settings} $steps {
    set start [clock seconds]
    set name [dict get $settings ECO_WRITE]
    dict set settings ECO_SPEF $build/${name}_input.spef
    if {[run_part extract $build/logs/${name}_extract.log {*}$settings] ||
        [run_part $step $build/logs/$name.log {*}$settings]} {
      error "eco: $step $name failed"
    }
    log_step "$step $name done in [expr {[clock seconds] - $start}] s"
  }

  # Route the changed nets alone, if any. A pin beside a new cell can lose its
  # access point, which stops the router (DRT-1231): its net is then cleared
  # as well and the routing starts again, a few times at most.
  set pin_list $build/eco_route_pins.txt
  file delete -force $pin_list
  set changed ""
  if {[file exists $build/eco_changed.txt]} {
    set handle [open $build/eco_changed.txt r]
    set changed [string trim [read $handle]]
    close $handle
  }
  set routed 0
  if {$changed eq ""} {
    log_step "no cell changed, the detailed route stands"
    file copy -force $previous $build/eco.odb
    if {[run_part extract $build/logs/eco_extract.log ECO_READ $build/eco.odb ECO_SPEF $build/eco.spef]} {
      error "eco: extraction of the unchanged database failed"
    }
    set routed 1
  }
  for {set attempt 1} {!$routed && $attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    set start [clock seconds]
    set log $build/logs/eco_route_$attempt.log
    set status [run_part route $log ECO_READ $previous]
    log_step "routing attempt $attempt ended in [expr {[clock seconds] - $start}] s"
    if {$status == 0 && [file exists $build/eco.odb]} {
      set routed 1
      break
    }
    file delete -force $build/eco.odb
    set handle [open $log r]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0} {
      error "eco: routing attempt $attempt failed without DRT-1231, see $log"
    }
    set handle [open $pin_list a]
    foreach {- pin} $pins {
      puts $handle $pin
      log_step "attempt $attempt stopped at $pin without an access point"
    }
    close $handle
  }
  if {!$routed} {
    error "eco: routing still stopped on DRT-1231 after $::env(ECO_ROUTE_ATTEMPTS) attempts, see $pin_list"
  }

  check_timing
  exit 0
}

if {$part eq "checks"} {
  check_timing
  exit 0
}

# Extract in a session of its own, since extraction drops the router's
# patches from the database that a repair session saves
if {$part eq "extract"} {
  read_views
  read_db $::env(ECO_READ)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit 0
}

if {$part eq "repair"} {
  read_views
  read_db $::env(ECO_READ)
  set_cell_padding
  set ::clock_tree_built 1
  load_modes $::env(REPAIR_MODES) slow
  set_wire_parasitics
  set_dont_use $::env(DONT_USE)
  read_spef $::env(ECO_SPEF)

  # List the slew misses
  report_check_types -violators -max_slew > $build/reports/eco_slew_before.txt
  set before [snapshot]
  start_routing_changes

  # Repair slew below the limit with margin, since the new wires are not
  # extracted until they are routed
  log_step "repair_design"
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
  log_step "repair_timing setup"
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  report_tns
  report_wns
  finish_changes $before $::env(ECO_WRITE)
  exit 0
}

if {$part eq "hold"} {
  # Read the mode's constraints alone at the fast corner, as flow/hold.tcl
  # does, so that the port delays keep their reference pin
  set mode $::env(ECO_MODE)
  read_views $::env(FAST_LIBS)
  read_db $::env(ECO_READ)
  set_cell_padding
  set ::clock_tree_built 1
  set ::iwf_flow 1
  read_sdc $::env([dict get $sdc_variables $mode])
  set_wire_parasitics
  set_dont_use $::env(DONT_USE)
  read_spef $::env(ECO_SPEF)

  set before [snapshot]
  start_routing_changes
  log_step "repair_timing hold, $mode"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
  log_step "$mode: worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  finish_changes $before $::env(ECO_WRITE)
  exit 0
}

if {$part eq "route"} {
  read_views
  read_db $::env(ECO_READ)

  # Clear the nets of pins that an earlier attempt found without access
  set pin_list $build/eco_route_pins.txt
  if {[file exists $pin_list]} {
    set handle [open $pin_list r]
    set pins [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
    set handle [open $build/eco_changed.txt r]
    set changed [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
    log_step "[clear_pin_nets $pins $changed] more wires removed for [llength $pins] pins"
  }

  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set drc_report $build/reports/eco_route_drc.rpt
  file delete $drc_report
  log_step "detailed_route"
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITER) \
    -save_guide_updates -verbose 1

  # Accept no violation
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
  save_checkpoint eco

  # Extract the routed changes for the timing checks
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/eco.spef
  exit 0
}

if {$part eq "check"} {
  set mode $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  set db [expr {[info exists ::env(ECO_CHECK_DB)] ? $::env(ECO_CHECK_DB) : "$build/eco.odb"}]
  set spef [expr {[info exists ::env(ECO_CHECK_SPEF)] ? $::env(ECO_CHECK_SPEF) : "$build/eco.spef"}]
  set report $build/reports/eco_check_${mode}_$corner.txt
  file delete $report

  # Read one corner and the mode as sign-off reads them, scan_en held where the mode holds it
  read_views [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
  read_db $db
  set ::clock_tree_built 1
  read_sdc $::env([dict get $sdc_variables $mode])
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  read_spef $spef

  set results {}
  set misses 0
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  result [expr {$setup >= 0}] setup [format "%s %s worst %.1f ps" $mode $corner $setup]
  result [expr {$hold >= 0}] hold [format "%s %s worst %.1f ps" $mode $corner $hold]
  report_checks -path_delay max -group_path_count 1 -format end > $build/reports/eco_paths_${mode}_$corner.txt
  report_checks -path_delay min -group_path_count 1 -format end >> $build/reports/eco_paths_${mode}_$corner.txt

  # Count slew misses at the Liberty limits, then above 300 ps
  set slews {}
  foreach limit {{} 300} {
    if {$limit ne ""} {
      set_max_transition $limit [current_design]
    }
    set file $build/reports/eco_slew_${mode}_$corner[expr {$limit eq "" ? "" : "_$limit"}].txt
    report_check_types -violators -max_slew > $file
    set handle [open $file r]
    lappend slews [regexp -all {\(VIOLATED\)} [read $handle]]
    close $handle
  }
  result [expr {[lindex $slews 0] == 0}] max_slew \
    "$mode $corner [lindex $slews 0] pins over the limit, [lindex $slews 1] over 300 ps"

  set handle [open $report w]
  puts $handle [join $results \n]
  close $handle
  exit 0
}

error "unknown ECO part $part"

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
  # Keep the changed cells for the routing step, which clears their neighbours' nets too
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

# Remove the wires of every net that has a pin on a cell beside a changed cell.
# A new cell's pins can leave a neighbour's pin with no access point beside the
# neighbour's old via (DRT-1231 stopped the router on such untouched pins), so
# those nets are routed again as well. Cells are binned by row; a neighbour is
# a cell whose outline comes within ECO_NEIGHBOUR_UM in x of a changed cell, in
# its row or the rows above and below.
proc clear_neighbour_wires {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] / $row_height}] $inst
  }
  set touched [dict create]
  set missing 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set row [expr {[$box yMin] / $row_height}]
    for {set r [expr {$row - 1}]} {$r <= [expr {([$box yMax] - 1) / $row_height + 1}]} {incr r} {
      if {![dict exists $rows $r]} {
        continue
      }
      foreach other [dict get $rows $r] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  log_step "[llength $names] changed cells ($missing since removed), [dict size $touched] nets beside them, $cleared wires removed"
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

  # Mend the register clock pins' slew at the typical corner, then repair slew
  # and setup in every mode on the final clock drivers, then hold one mode at
  # a time
  set steps [list clock_slew [list ECO_READ $input ECO_WRITE eco_clock_slew] \
    repair [list ECO_READ $build/eco_clock_slew.odb ECO_WRITE eco_repair]]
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

  # Route the changes. A pin that loses its access point beside a new cell
  # stops the router (DRT-1231), and so may a neighbourhood that does not
  # converge: the second attempt then routes every signal net again from the
  # global route's guides.
  set attempts [expr {$::env(ECO_ROUTE_CLEAR) eq "all" ? {all} : {neighbours all}}]
  set routed 0
  foreach clear $attempts {
    set start [clock seconds]
    set log $build/logs/eco_route_$clear.log
    set status [run_part route $log ECO_READ $previous ECO_ROUTE_CLEAR $clear]
    log_step "routing with $clear cleared ended in [expr {[clock seconds] - $start}] s"
    if {$status == 0 && [file exists $build/eco.odb]} {
      set routed 1
      break
    }
    file delete -force $build/eco.odb
  }
  if {!$routed} {
    error "eco: the changes could not be routed, see $build/logs/eco_route_*.log"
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

# Register clock pins over ECO_CLOCK_SLEW_PS at the typical corner, where
# sign-off bars clock slew at 60 ps: each driver of such a pin takes its SLVT
# twin (same outline and pins), or else the smallest larger size of its own
# function that brings every clock pin of its net under the target. On
# route-10, three pins read 61 ps: two behind an LVT clock gate copy with 20
# flops, one behind an SLVT leaf buffer with 14. The target leaves room for the
# ECO's routing, which routes every signal net again.
proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_slew_pins {} {
  set pins {}
  foreach inst [get_cells *] {
    if {![regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "clock_slew: no register clock pins found"
  }
  return $pins
}

# Worst slew over the register clock pins on one net
proc net_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      set worst [expr {max($worst, [clock_pin_slew $pin])}]
    }
  }
  return $worst
}

# A master's drive size, from its name (ICGx5p33DC is 5.33)
proc master_size {name} {
  if {![regexp {x([0-9]+)(?:p([0-9]+))?} $name -> whole part]} {
    return 0
  }
  return [expr {$part eq "" ? double($whole) : double("$whole.$part")}]
}

# The driver's SLVT twin first, then larger sizes of its function, LVT
# before SLVT at each size
proc clock_driver_candidates {master} {
  if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+(f|DC)?_ASAP7_75t_(SL|L|R)$} $master -> function - vt]} {
    return {}
  }
  set size [master_size $master]
  set twin [regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_SL]
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${function}x\[0-9p\]+(f|DC)?_ASAP7_75t_(L|SL)\$" $name -> - candidate_vt] &&
          [master_size $name] > $size} {
        lappend larger [list [master_size $name] [expr {$candidate_vt eq "SL"}] $name]
      }
    }
  }
  set result {}
  if {$twin ne $master} {
    lappend result $twin
  }
  foreach item [lsort -real -index 0 [lsort -integer -index 1 $larger]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc repair_clock_slew {target} {
  set pins [clock_slew_pins]
  set drivers [dict create]
  set worst 0.0
  foreach pin $pins {
    set slew [clock_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "clock_slew: [get_full_name $pin] has no single driver"
      }
      dict set drivers [get_full_name [get_cells -of_objects [lindex $driver 0]]] [get_full_name $net]
    }
  }
  log_step [format "%d register clock pins, worst slew %.1f ps at the typical corner; %d drivers with a pin over %s ps" \
    [llength $pins] $worst [dict size $drivers] $target]
  set block [ord::get_db_block]
  set handle [open $::build/reports/eco_clock_slew.txt w]
  puts $handle [format "Register clock pins over %s ps at the typical corner in func_opt10 (flow/eco.tcl), worst %.1f ps of %d pins" \
    $target $worst [llength $pins]]
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set net [get_nets $net_name]
    set before [net_clock_slew $net]
    set best [list $original $before]
    foreach candidate [clock_driver_candidates $original] {
      if {![$inst swapMaster [[ord::get_db] findMaster $candidate]]} {
        continue
      }
      set slew [net_clock_slew $net]
      if {$slew < [lindex $best 1]} {
        set best [list $candidate $slew]
      }
      if {$slew <= $target} {
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set line [format "%-40s %-24s -> %-24s %.1f -> %.1f ps" $name $original [lindex $best 0] $before [lindex $best 1]]
    puts $handle $line
    log_step $line
  }
  set worst 0.0
  set over 0
  foreach pin $pins {
    set slew [clock_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
      incr over
    }
  }
  set line [format "after: worst %.1f ps, %d pins over %s ps (placement and routing follow)" $worst $over $target]
  puts $handle $line
  close $handle
  log_step $line
}

if {$part eq "clock_slew"} {
  read_views $::env(TYP_LIBS)
  read_db $::env(ECO_READ)
  set_cell_padding
  set ::clock_tree_built 1
  set ::iwf_flow 1
  read_sdc $::env(SDC_FUNC_OPT10)
  set_wire_parasitics
  read_spef $::env(ECO_SPEF)

  set before [snapshot]
  start_routing_changes
  repair_clock_slew $::env(ECO_CLOCK_SLEW_PS)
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

  # Clear the changed cells' neighbourhood, or every signal wire with the
  # global route's guides kept
  set clear $::env(ECO_ROUTE_CLEAR)
  if {$clear eq "neighbours"} {
    set changed_list $build/eco_changed.txt
    if {![file exists $changed_list]} {
      error "no list of changed cells $changed_list"
    }
    set handle [open $changed_list r]
    clear_neighbour_wires [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
  } elseif {$clear eq "all"} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    log_step "every signal wire removed ($cleared nets), the guides kept"
  } else {
    error "ECO_ROUTE_CLEAR is $clear, not neighbours or all"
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

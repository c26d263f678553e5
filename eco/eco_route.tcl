# Functional ECO routing and finish
set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "route_all"}]
set ::env(ECO_PART) $part
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]

# Take the timing ECO's procedures. It runs and exits for the parts that it
# knows (check, extract) and stops on the others, which are this file's.
if {[catch {source [file join $flow_dir eco.tcl]} message]} {
  if {$message ne "unknown ECO part $part"} {
    error $message
  }
}
source [file join $eco_dir eco_common.tcl]

proc read_names {file} {
  if {![file exists $file]} {
    error "eco_route: no list $file"
  }
  set handle [open $file r]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

# Available memory in GB and the other OpenROAD sessions above 4 GB resident
proc route_memory {} {
  if {![regexp -line {^Mem:\s+(.*)$} [exec free -g] -> fields] || [llength $fields] < 6} {
    error "eco_route: cannot read free -g"
  }
  set available [lindex $fields 5]
  set others {}
  foreach line [split [exec ps -eo pid=,rss=,comm=] \n] {
    lassign $line pid rss command
    if {[string match openroad* $command] && $pid != [pid] && $rss > 4 * 1024 * 1024} {
      lappend others [format "%d (%.1f GB)" $pid [expr {$rss / 1048576.0}]]
    }
  }
  return [list $available $others]
}

if {$part eq "route_all"} {
  foreach name {eco_place.odb eco_touched_nets.txt eco_changed.txt eco_released.txt} {
    if {![file exists $build/$name]} {
      error "eco_route: no $build/$name, run eco/eco_place.tcl first"
    }
  }
  file delete -force $build/eco_route_global.odb $build/eco_routed.odb $build/final.odb $build/final.def \
    $build/final.v $build/final.spef
  set begin [clock seconds]

  set start [clock seconds]
  if {[run_part route_global $build/logs/eco_route_global.log ECO_READ $build/eco_place.odb] ||
      ![file exists $build/eco_route_global.odb]} {
    error "eco_route: global route failed, see $build/logs/eco_route_global.log"
  }
  log_step "global route done in [expr {[clock seconds] - $start}] s"

  # Route the touched nets with their neighbours' nets cleared. A pin left
  # without an access point (DRT-1231) or a neighbourhood that does not
  # converge stops that attempt, and the second routes every signal net
  # again from the guides.
  # The router peaks near 32 GB on this block: start it only with 36 GB
  # available and no other large OpenROAD session beside it.
  set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $::env(THREADS)}]
  set routed ""
  foreach clear $::env(ECO_ROUTE_ORDER) {
    lassign [route_memory] available others
    if {$available < 36 || [llength $others] > 0} {
      error "eco_route: detailed_route not started ($available GB available, other sessions above 4 GB: [expr {[llength $others] ? [join $others {, }] : {none}}]); stopped after global route, see $build/eco_route_global.odb"
    }
    log_step "detailed_route with $clear cleared, $available GB available, $route_threads threads"
    set start [clock seconds]
    set status [run_part route_detail $build/logs/eco_route_$clear.log ECO_READ $build/eco_route_global.odb \
      ECO_ROUTE_CLEAR $clear THREADS $route_threads]
    log_step "routing with $clear cleared ended in [expr {[clock seconds] - $start}] s"
    if {$status == 0 && [file exists $build/eco_routed.odb]} {
      set routed $clear
      break
    }
    file delete -force $build/eco_routed.odb
  }
  if {$routed eq ""} {
    error "eco_route: the changes could not be routed, see $build/logs/eco_route_*.log"
  }
  log_step "routed with $routed cleared"

  set start [clock seconds]
  if {[run_part route_finish $build/logs/eco_route_finish.log ECO_READ $build/eco_routed.odb] ||
      ![file exists $build/final.odb]} {
    error "eco_route: finish failed, see $build/logs/eco_route_finish.log"
  }
  log_step "fill and final views done in [expr {[clock seconds] - $start}] s"

  set ::env(ECO_CHECK_DB) $build/final.odb
  set ::env(ECO_CHECK_SPEF) $build/final.spef
  check_timing
  log_step "ECO routed and finished in [expr {[clock seconds] - $begin}] s"
  exit 0
}

# Give the touched nets new guides, their old wires removed
if {$part eq "route_global"} {
  read_views
  read_db $::env(ECO_READ)
  set block [ord::get_db_block]
  set touched {}
  set cleared 0
  foreach name [read_names $build/eco_touched_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no touched net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    lappend touched $net
  }
  log_step "[llength $touched] touched nets, $cleared of them had wires, now removed"

  # Read the main mode's clocks, so that the new clock nets keep to the clock layers
  set ::clock_tree_built 1
  set ::iwf_flow 1
  read_sdc $::env(SDC_FUNC_OPT10)
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route the nets that have no wires, the touched ones. On a database read
  # back with its detailed routing, global_route takes only such nets and
  # keeps the other nets' guides, where -start_incremental and
  # -end_incremental reroute nothing, since the changes were made in
  # earlier sessions. Overflow is allowed and reported, because the detailed
  # router then routes those nets with their neighbours cleared; on the
  # change script of 1,713 cells the overflow iterations took over 15 min.
  global_route -verbose -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build/reports/eco_congestion.rpt

  set missing {}
  foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  log_step "[expr {[llength $touched] - [llength $missing]}] touched nets have guides, [llength $missing] have none"
  if {[llength $missing] > 0} {
    error "eco_route: no guides for [lrange $missing 0 9]"
  }
  write_db $build/eco_route_global.odb
  exit 0
}

# Clear what this attempt needs and run the detailed router
if {$part eq "route_detail"} {
  read_views
  read_db $::env(ECO_READ)
  set block [ord::get_db_block]
  set clear $::env(ECO_ROUTE_CLEAR)
  if {$clear eq "neighbours"} {
    clear_neighbour_wires [lsort -unique [read_names $build/eco_changed.txt]]
  } elseif {$clear eq "all"} {
    # Route every net again from a global route of the whole block. The
    # released guides beside the touched nets' new ones crowded the servo and
    # register file, where the router left 30,811 violations after two
    # iterations (eco-13), and a global route of every net has no overflow.
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        incr cleared
      }
    }
    log_step "every signal wire and guide removed ($cleared nets)"
    set ::clock_tree_built 1
    set ::iwf_flow 1
    read_sdc $::env(SDC_FUNC_OPT10)
    set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
      -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_route_all_congestion.rpt -verbose
  } else {
    error "eco_route: ECO_ROUTE_CLEAR is $clear, not neighbours or all"
  }

  # Drop the guides of nets left with a driver alone, the outputs of the
  # replaced cones, since the router stops on a pin that no guide visits
  # (DRT-0222)
  set unloaded 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [llength [$net getGuides]] > 0} {
      $net clearGuides
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr unloaded
    }
  }
  log_step "guides dropped from $unloaded nets with one pin"
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  log_step "$open nets to route"

  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set drc_report $build/reports/eco_route_${clear}_drc.rpt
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
  log_step "$open nets routed with no violation"
  check_placement -verbose
  write_db $build/eco_routed.odb
  exit 0
}

# Fill, check the released cells, and write the final views
if {$part eq "route_finish"} {
  read_views
  read_db $::env(ECO_READ)
  set record [read_released $build/eco_released.txt]
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  check_released $record

  # A net named as a cell makes a netlist that does not read back
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        error "net ${name}_net already exists"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  log_step "$renamed nets renamed apart from the cells of the same name"

  # Write the views before extraction, which drops the router's patches
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells "TAPCELL* FILLER*" $build/final.v

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/final.spef
  exit 0
}

error "unknown ECO routing part $part"

# Clock ECO on the routed database
set clock_part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "clock"}]
set ::env(ECO_PART) $clock_part

# Take the ECO's procedures and its timing check part, as flow/eco_fix.tcl does
if {[catch {source [file join [file dirname [info script]] eco.tcl]} message]} {
  if {$message ne "unknown ECO part $clock_part"} {
    error $message
  }
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|fakeram)} [[$inst getMaster] getName]]
}

proc register_clock_pin {iterm} {
  return [expr {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] in {CLK clk}}]
}

# The net that a clock tree cell drives, or "" for a dummy load or a non-tree cell
proc tree_output {inst} {
  if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Register clock pins and driven tree cells among a net's loads
proc net_loads {net} {
  set registers {}
  set tree {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[register_clock_pin $iterm]} {
      lappend registers $iterm
    } elseif {[tree_output [$iterm getInst]] ne ""} {
      lappend tree [$iterm getInst]
    }
  }
  return [list $registers $tree]
}

# Clock nets that drive both registers and tree cells
proc mixed_clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [net_loads $net] registers tree
    if {[llength $registers] > 0 && [llength $tree] > 0} {
      lappend found $net
    }
  }
  return $found
}

# Leaf nets of flops below a net through buffers and pairs of inverters, never
# through a clock gate, so that a register moved there keeps its clock edge and
# gating. A macro's own clock buffer is left to its macro.
proc leaf_nets_below {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inversions
    set queue [lrange $queue 1 end]
    lassign [net_loads $current] registers tree
    if {[llength $tree] == 0} {
      set macro 0
      foreach iterm $registers {
        incr macro [[[$iterm getInst] getMaster] isBlock]
      }
      if {$inversions % 2 == 0 && !$macro} {
        lappend leaves $current
      }
      continue
    }
    foreach inst $tree {
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        continue
      }
      lappend queue [list [tree_output $inst] [expr {$inversions + [regexp {^INV} $master]}]]
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Hang every register on a non-leaf clock net onto the nearest leaf net below
# that net. The tree builder left u_buffer_manager.u_pair1.rd_side_reg on a
# level-4 core_clk net on route-13, 18 ps ahead of every other sink.
proc move_registers_to_leaves {} {
  set moved 0
  set handle [open $::build/reports/eco_clock.txt w]
  puts $handle "Clock ECO (flow/eco_clock.tcl)"
  foreach net [mixed_clock_nets] {
    lassign [net_loads $net] registers tree
    set leaves [leaf_nets_below $net]
    if {[llength $leaves] == 0} {
      error "no leaf net below [$net getName] for its [llength $registers] registers"
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      set line [format "register %s moved from %s to leaf net %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$best getName] [microns $best_distance]]
      puts $handle $line
      log_step $line
      incr moved
    }
  }
  close $handle
  return $moved
}

# Threshold voltage of the four inverters on each lane clock path below the
# lane mux, in path order: the root pair, then each leaf pair. The roles are
# found from the mux output, so that a tree of another shape stops the stage.
proc lane_clock_vt {vts} {
  if {[llength $vts] != 4} {
    error "ECO_LANE_VT needs four thresholds, not \"$vts\""
  }
  set block [ord::get_db_block]
  set handle [open $::build/reports/eco_clock.txt a]
  set swapped 0
  foreach mux [$block getInsts] {
    if {![regexp {^u_lane_mux[0-9]+\.u_test_mux$} [$mux getName]]} {
      continue
    }
    set level [list [[$mux findITerm Y] getNet]]
    for {set role 0} {$role < 4} {incr role} {
      set next {}
      foreach net $level {
        lassign [net_loads $net] registers tree
        if {[llength $registers] > 0 || [llength $tree] == 0} {
          error "lane clock net [$net getName] is not a tree net at stage $role below [$mux getName]"
        }
        foreach inst $tree {
          set master [[$inst getMaster] getName]
          if {![regexp {^(INVx[0-9]+)_ASAP7_75t_(L|SL|R)$} $master -> function]} {
            error "[$inst getName] ($master) below [$mux getName] is not an inverter"
          }
          set target [[ord::get_db] findMaster ${function}_ASAP7_75t_[lindex $vts $role]]
          if {$target eq "NULL" || ![$inst swapMaster $target]} {
            error "[$inst getName] cannot take [lindex $vts $role] threshold"
          }
          if {$master ne [$target getName]} {
            puts $handle "lane clock [$inst getName] $master -> [$target getName]"
            incr swapped
          }
          lappend next [tree_output $inst]
        }
      }
      set level $next
    }
    foreach net $level {
      lassign [net_loads $net] registers tree
      if {[llength $tree] > 0 || [llength $registers] == 0} {
        error "lane clock net [$net getName] below [$mux getName] is no leaf"
      }
    }
  }
  close $handle
  if {$swapped == 0} {
    log_step "lane clock inverters already at ECO_LANE_VT $vts"
  }
  return $swapped
}

# Edit in a session of its own: move the registers, set the lane thresholds,
# and remove the wires of the nets whose pins changed
if {$clock_part eq "edit"} {
  read_views
  read_db $::env(ECO_READ)
  set_cell_padding
  set before [snapshot]
  start_routing_changes
  set moved [move_registers_to_leaves]
  set swapped [lane_clock_vt $::env(ECO_LANE_VT)]
  log_step "$moved registers moved to leaf nets, $swapped lane clock inverters swapped"
  if {[llength [mixed_clock_nets]] > 0} {
    error "clock nets with registers and tree cells remain"
  }
  finish_changes $before eco_clock_edit
  exit 0
}

# Route the removed wires, or with wider clearing if the router stops
if {$clock_part eq "clock_route"} {
  read_views
  read_db $::env(ECO_READ)
  set clear $::env(ECO_ROUTE_CLEAR)
  if {$clear eq "neighbours"} {
    set handle [open $build/eco_clock_cells.txt r]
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
  } elseif {$clear ne "changed"} {
    error "ECO_ROUTE_CLEAR is $clear, not changed, neighbours or all"
  }

  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set drc_report $build/reports/eco_clock_route_drc.rpt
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
  if {[llength [mixed_clock_nets]] > 0} {
    error "clock nets with registers and tree cells remain"
  }
  log_step "routed with no violation"
  check_placement -verbose
  save_checkpoint eco_clock

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/eco_clock.spef
  exit 0
}

if {$clock_part ne "clock"} {
  error "unknown clock ECO part $clock_part"
}

file delete -force $build/eco_clock.odb $build/eco_clock.spef $build/eco_clock_edit.odb $build/eco_changed.txt
if {[run_part edit $build/logs/eco_clock_edit.log ECO_READ $build/eco_fix.odb]} {
  error "eco_clock: edit failed, see $build/logs/eco_clock_edit.log"
}

# The cells on the rerouted nets, for clearing their neighbours if needed
set changed_nets {}
foreach line [split [exec cat $build/reports/eco_clock.txt] \n] {
  if {[regexp {^register (\S+) moved from (\S+) to leaf net (\S+),} $line -> register from to]} {
    lappend changed_nets $from $to
  }
}
read_db $build/eco_clock_edit.odb
set handle [open $build/eco_clock_cells.txt w]
foreach name [lsort -unique $changed_nets] {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    puts $handle [[$iterm getInst] getName]
  }
}
close $handle

# Only the two nets of each moved register lost their wires. A pin that loses
# its access point stops the router (DRT-1231), and then the cells on those
# nets have their neighbours' nets cleared, and last every signal net. With
# ECO_ROUTE_CLEAR all, every signal net is routed again from the guides at
# once: on route-13's database the changed nets alone read 486 violations after
# the first iteration and 459 well into the second, as the hold fix's routing
# of its neighbourhood did before it stopped on DRT-1231 (runs route-13 and
# route-14).
set attempts [expr {$::env(ECO_ROUTE_CLEAR) eq "all" ? {all} : {changed neighbours all}}]
set routed 0
foreach clear $attempts {
  set start [clock seconds]
  set log $build/logs/eco_clock_route_$clear.log
  set status [run_part clock_route $log ECO_READ $build/eco_clock_edit.odb ECO_ROUTE_CLEAR $clear]
  log_step "routing with $clear cleared ended in [expr {[clock seconds] - $start}] s"
  if {$status == 0 && [file exists $build/eco_clock.odb]} {
    set routed 1
    break
  }
  file delete -force $build/eco_clock.odb
}
if {!$routed} {
  error "eco_clock: the changed clock nets could not be routed, see $build/logs/eco_clock_route_*.log"
}

set ::env(ECO_CHECK_DB) $build/eco_clock.odb
set ::env(ECO_CHECK_SPEF) $build/eco_clock.spef
check_timing
exit 0

# Trials against the lane clocks' duty-cycle distortion, on a database copy in
# a session of flow/trace_clock.tcl.
#
# As TRACE_ECO_TIMED (timing loaded), TRIAL_ATTEMPT picks the attempt and a
# search over cells, judged by the summed size of the rise-fall spread at one
# lane flop on each clock net; the changes are written to TRIAL_CHANGES as a replay script:
#   cells           each cell of the lane clock path (port buffer, cpri_clk_10
#                   tree, ICG, OR2, test mux, lane trees) swapped, one at a
#                   time from the port, to the same function's size and
#                   threshold voltage that gives the least spread
#   inverting_mux   the OR2 and the AO22 test mux of each lane mux each become
#                   an inverting cell (NOR2, AOI22) followed by an inverter,
#                   with both sizes searched
#   inverter_pairs  each BUFx12 of the cpri_clk_10 tree and of the lane trees
#                   becomes a pair of inverters, with both sizes searched
# As TRACE_ECO (before timing), TRIAL_REPLAY applies a written replay script.
#
# New nets get no parasitics: the inverters sit on their partner's site, so
# the wire between them is short, and the report says so.
# The lane clock path is taken from cpri_clk_10 in func_opt10.

set trial_block [ord::get_db_block]
set trial_db [ord::get_db]

# Replay primitives: these lines are what TRIAL_CHANGES holds
proc trial_swap {inst_name master_name} {
  set inst [$::trial_block findInst $inst_name]
  set master [$::trial_db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "lane_duty: no $inst_name or $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "lane_duty: $inst_name cannot take $master_name"
  }
}

# Put a new inverter on an instance's site, ahead of one of its input pins
# (before) or after its output pin (after)
proc trial_insert {side inst_name pin_name new_name master_name} {
  set inst [$::trial_block findInst $inst_name]
  set master [$::trial_db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "lane_duty: no $inst_name or $master_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  set new_net [odb::dbNet_create $::trial_block ${new_name}_net]
  set new_inst [odb::dbInst_create $::trial_block $master $new_name]
  lassign [$inst getLocation] x y
  $new_inst setLocation $x $y
  $new_inst setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  if {$side eq "before"} {
    [$new_inst findITerm A] connect $old_net
    [$new_inst findITerm Y] connect $new_net
  } else {
    [$new_inst findITerm A] connect $new_net
    [$new_inst findITerm Y] connect $old_net
  }
}

proc trial_insert_before {inst_name pin_name new_name master_name} {
  trial_insert before $inst_name $pin_name $new_name $master_name
}

proc trial_insert_after {inst_name pin_name new_name master_name} {
  trial_insert after $inst_name $pin_name $new_name $master_name
}

# Make a cell's output stage an inverter that keeps the cell's name (so that
# constraints on its output pin still hold), fed by a new inverting twin of
# the cell named NAME_n that takes over the cell's inputs
proc trial_output_stage {inst_name inverting_name inverter_name} {
  set inst [$::trial_block findInst $inst_name]
  set inverting [$::trial_db findMaster $inverting_name]
  set inverter [$::trial_db findMaster $inverter_name]
  if {$inst eq "NULL" || $inverting eq "NULL" || $inverter eq "NULL"} {
    error "lane_duty: no $inst_name, $inverting_name or $inverter_name"
  }
  lassign [$inst getLocation] x y
  set front [odb::dbInst_create $::trial_block $inverting ${inst_name}_n]
  $front setLocation $x $y
  $front setPlacementStatus PLACED
  set out_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set out_net $net
    } else {
      [$front findITerm $pin] connect $net
    }
  }
  set mid_net [odb::dbNet_create $::trial_block ${inst_name}_n_net]
  [$front findITerm Y] connect $mid_net
  odb::dbInst_destroy $inst
  set back [odb::dbInst_create $::trial_block $inverter $inst_name]
  $back setLocation $x $y
  $back setPlacementStatus PLACED
  [$back findITerm A] connect $mid_net
  [$back findITerm Y] connect $out_net
}

# The first time this file is sourced in a session with TRIAL_REPLAY, the
# replay is applied; a search in the same session (TRACE_ECO_TIMED) then
# starts from it
if {[info exists ::env(TRIAL_REPLAY)] && $::env(TRIAL_REPLAY) ne "" && ![info exists ::trial_replayed]} {
  source $::env(TRIAL_REPLAY)
  set ::trial_replayed 1
  puts "lane_duty: replayed $::env(TRIAL_REPLAY)"
  return
}

# Search: everything below needs timing
set trial_attempt $::env(TRIAL_ATTEMPT)
set trial_changes {}
set trial_vts {L SL R}

# One lane flop on each net that clocks lane flops, since flops on one net
# share their spread within a few tenths of a picosecond (run trace-1)
proc trial_sinks {} {
  set result {}
  foreach lane {0 1} {
    set ::clock_name lane_clk$lane
    set ::clock [sta::find_clock lane_clk$lane]
    array unset seen
    foreach sink [sinks] {
      set net [get_full_name [get_nets -of_objects $sink]]
      if {![info exists seen($net)]} {
        set seen($net) 1
        lappend result [list $sink lane_clk$lane]
      }
    }
  }
  set ::clock_name $::env(TRACE_CLOCK)
  set ::clock [sta::find_clock $::env(TRACE_CLOCK)]
  return $result
}
set trial_sink_list [trial_sinks]
set trial_all_sinks {}
foreach lane {0 1} {
  set ::clock [sta::find_clock lane_clk$lane]
  set ::clock_name lane_clk$lane
  foreach sink [sinks] {
    lappend trial_all_sinks [list $sink lane_clk$lane]
  }
}
set ::clock_name $::env(TRACE_CLOCK)
set ::clock [sta::find_clock $::env(TRACE_CLOCK)]

# The score: summed size of the spread over every lane flop, and the largest
# A change ahead of a lane mux output reaches the lane clocks' arrivals only
# through the generated clocks' source latency, which the incremental update
# leaves as it was: such changes take a full update.
set trial_full 1
set trial_insertion_ps 360
set trial_skew_ps 60
set trial_slew_ps 60
proc trial_score {} {
  if {$::trial_full} {
    sta::arrivals_invalid
    sta::find_timing_cmd 1
  } else {
    sta::find_timing_cmd 0
  }
  set total 0.0
  set largest 0.0
  foreach item $::trial_sink_list {
    lassign $item pin clock
    set r [lindex [latency $pin ^ $clock] 0]
    set f [lindex [latency $pin v $clock] 0]
    if {$r eq "" || $f eq ""} {
      return [list 1e9 1e9]
    }
    set spread [expr {abs($f - $r)}]
    set total [expr {$total + $spread}]
    set largest [expr {max($largest, $spread)}]
  }
  # The lane trees' limits, with room for the 5% derate: insertion, skew
  # within a lane, and slew at every lane flop
  foreach lane {0 1} {
    set low($lane) 1e9
    set high($lane) -1e9
  }
  foreach item $::trial_all_sinks {
    lassign $item pin clock
    set lane [string index $clock end]
    set r [lindex [latency $pin ^ $clock] 0]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$r eq "" || $slew > $::trial_slew_ps} {
      return [list 1e9 1e9]
    }
    set low($lane) [expr {min($low($lane), $r)}]
    set high($lane) [expr {max($high($lane), $r)}]
  }
  foreach lane {0 1} {
    if {$high($lane) > $::trial_insertion_ps || $high($lane) - $low($lane) > $::trial_skew_ps} {
      return [list 1e9 1e9]
    }
  }
  return [list $total $largest]
}

# Masters of one function in every size and threshold voltage
proc trial_family {pattern} {
  set names {}
  foreach lib [$::trial_db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${pattern}_ASAP7_75t_(L|SL)\$" [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc trial_try_masters {inst_name masters} {
  set ::trial_full [expr {![string match *lane_clk* $inst_name]}]
  set inst [$::trial_block findInst $inst_name]
  set original [[$inst getMaster] getName]
  set best [list $original {*}[trial_score]]
  foreach name $masters {
    if {$name eq $original || [catch {trial_swap $inst_name $name}]} {
      continue
    }
    set score [trial_score]
    if {[lindex $score 0] < [lindex $best 1]} {
      set best [list $name {*}$score]
    }
  }
  trial_swap $inst_name [lindex $best 0]
  if {[lindex $best 0] ne $original} {
    lappend ::trial_changes "trial_swap {$inst_name} [lindex $best 0]"
  }
  puts [format "lane_duty: %-40s %-24s -> %-24s sum %.1f largest %.1f" $inst_name $original [lindex $best 0] [lindex $best 1] [lindex $best 2]]
}

# The cells of the lane clock path, from the cpri_clk_10 port to the lane flops
proc trial_path_cells {} {
  set cells {}
  foreach item $::trial_sink_list {
    lassign $item pin clock
    set ::clock_name $clock
    foreach step [path_pins $pin] {
      set step_pin [lindex $step 0]
      if {[string first / [get_full_name $step_pin]] < 0 || [get_property $step_pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $step_pin]]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
  }
  set ::clock_name $::env(TRACE_CLOCK)
  return $cells
}

lassign [trial_score] start_total start_largest
puts [format "lane_duty: %s, %d lane flops, one on each clock net, at the start sum %.1f ps, largest %.1f ps" $trial_attempt [llength $trial_sink_list] $start_total $start_largest]

switch $trial_attempt {
  cells {
    foreach name [trial_path_cells] {
      set master [[[$trial_block findInst $name] getMaster] getName]
      if {![regexp {^([A-Z]+[0-9]*)x} $master -> function]} {
        continue
      }
      set family [trial_family "${function}(x|xp)\[0-9p\]+f?"]
      trial_try_masters $name $family
    }
  }
  inverting_mux {
    # The OR2 becomes a NOR2 and a new inverter; the test mux becomes an
    # AOI22 (u_test_mux_n) and an inverter that keeps the name u_test_mux,
    # whose Y carries the lane clock's generated clock. The structure is made
    # before the constraints are read (TRIAL_REPLAY of a file of
    # trial_insert_after and trial_output_stage lines), since a generated
    # clock loses its pin when that pin's cell is replaced; here only the
    # sizes are searched, by swaps
    foreach lane {0 1} {
      set name u_lane_mux$lane.u_or
      set ::trial_full 1
      set best ""
      if {[$trial_block findInst ${name}_inv] eq "NULL"} {
        error "lane_duty: inverting_mux searches sizes on the structure of a TRIAL_REPLAY"
      }
      foreach first [trial_family "NOR2(x|xp)\[0-9p\]+"] {
        trial_swap $name $first
        foreach second [trial_family "INV(x\[1-6\]|xp67|xp33)"] {
          trial_swap ${name}_inv $second
          set score [trial_score]
          if {$best eq "" || [lindex $score 0] < [lindex $best 2]} {
            set best [list $first $second {*}$score]
          }
        }
      }
      trial_swap $name [lindex $best 0]
      trial_swap ${name}_inv [lindex $best 1]
      lappend trial_changes "trial_swap {$name} [lindex $best 0]"
      lappend trial_changes "trial_insert_after {$name} Y {${name}_inv} [lindex $best 1]"
      puts [format "lane_duty: %-40s -> %s + %s, sum %.1f largest %.1f" $name {*}$best]

      set name u_lane_mux$lane.u_test_mux
      set best ""
      if {[$trial_block findInst ${name}_n] eq "NULL"} {
        error "lane_duty: inverting_mux searches sizes on the structure of a TRIAL_REPLAY"
      }
      foreach first [trial_family "AOI22(x|xp)\[0-9p\]+"] {
        trial_swap ${name}_n $first
        foreach second [trial_family "INV(x\[1-6\]|xp67|xp33)"] {
          trial_swap $name $second
          set score [trial_score]
          if {$best eq "" || [lindex $score 0] < [lindex $best 2]} {
            set best [list $first $second {*}$score]
          }
        }
      }
      trial_swap ${name}_n [lindex $best 0]
      trial_swap $name [lindex $best 1]
      lappend trial_changes "trial_output_stage {$name} [lindex $best 0] [lindex $best 1]"
      puts [format "lane_duty: %-40s -> %s + %s, sum %.1f largest %.1f" $name {*}$best]
    }
  }
  inverter_pairs {
    foreach name [trial_path_cells] {
      set inst [$trial_block findInst $name]
      set original [[$inst getMaster] getName]
      if {![string match BUFx12_* $original]} {
        continue
      }
      set new_name ${name}_inv
      set ::trial_full [expr {![string match *lane_clk* $name]}]
      trial_swap $name INVx11_ASAP7_75t_L
      trial_insert_before $name A $new_name INVx4_ASAP7_75t_L
      set best ""
      foreach second {INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL} {
        trial_swap $name $second
        foreach first [trial_family "INV(x|xp)\[0-9p\]+"] {
          trial_swap $new_name $first
          set score [trial_score]
          if {$best eq "" || [lindex $score 0] < [lindex $best 2]} {
            set best [list $first $second {*}$score]
          }
        }
      }
      trial_swap $name [lindex $best 1]
      trial_swap $new_name [lindex $best 0]
      lappend trial_changes "trial_swap {$name} [lindex $best 1]"
      lappend trial_changes "trial_insert_before {$name} A {$new_name} [lindex $best 0]"
      puts [format "lane_duty: %-40s %-24s -> %s + %s, sum %.1f largest %.1f" $name $original [lindex $best 0] [lindex $best 1] [lindex $best 2] [lindex $best 3]]
    }
  }
  default {
    error "lane_duty: unknown attempt $trial_attempt"
  }
}

lassign [trial_score] end_total end_largest
puts [format "lane_duty: %s done, sum %.1f ps, largest %.1f ps (from %.1f and %.1f)" $trial_attempt $end_total $end_largest $start_total $start_largest]
set handle [open $::env(TRIAL_CHANGES) w]
puts $handle "# Generated by flow/trials/lane_duty.tcl, attempt $trial_attempt, on $::env(TRACE_DB) with $::env(TRACE_SPEF)"
puts $handle [join $trial_changes \n]
close $handle

# Lane clock duty-cycle distortion: the cells of the lane clock path chosen
# for equal rise and fall delays at their actual load and slew.
#
# With a 50% source, a clock path whose rise and fall delays differ shortens
# one phase at the lane flops by the difference (the spread). On route-9 the
# path's non-inverting cells each had a slower falling output, and the spread
# reached 32.6 ps at SS (run trace-1). lane_duty_search walks the path from
# the cpri_clk_10 port to the lane flops, cell by cell, and gives each cell
# the size and threshold voltage (LVT or SLVT) of its own function that makes
# the summed spread over the lane flops least, within the lane trees' limits.
# On a copy of route-9 the same search took the largest spread at SS from
# 32.6 to 5.6 ps (run duty-1, attempt cells).
#
# A change ahead of a lane mux output reaches the lane clocks' arrivals only
# through the generated clocks' source latency, which an incremental update
# leaves stale, so every trial there takes a full timing update.

# Latency in ps at a pin from a clock source's rising (^) or falling (v)
# edge, late arrivals, or "" where no path of the clock reaches it
proc lane_duty_latency {pin source_edge clock_name} {
  set clock [sta::find_clock $clock_name]
  lassign [$clock waveform] rise_time fall_time
  set found ""
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> name source kind]} {
          continue
        }
        if {$name ne $clock_name || $source ne $source_edge} {
          continue
        }
        set value [expr {1e12 * ([$path arrival] - ($source eq "^" ? $rise_time : $fall_time))}]
        if {$found eq "" || $value > $found} {
          set found $value
        }
      }
      $paths finish
    }
  }
  return $found
}

proc lane_duty_clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Register clock pins of a clock, from its source pins through the tree
proc lane_duty_sinks {clock_name} {
  set queue [get_property [sta::find_clock $clock_name] sources]
  set result {}
  array set seen {}
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [info exists seen([get_full_name $net])]} {
      continue
    }
    set seen([get_full_name $net]) 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {$clock_name ni [lane_duty_clock_names $load]} {
        continue
      }
      if {[get_property $load is_register_clock]} {
        lappend result $load
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {$clock_name in [lane_duty_clock_names $output]} {
          lappend queue $output
        }
      }
    }
  }
  return $result
}

# Cells on the clock path to a sink, from the sink back to the port, going on
# from a generated clock's source with the clock that reaches its input
proc lane_duty_path_cells {sink clock_name} {
  set cells {}
  set pin $sink
  for {set step 0} {$step < 200} {incr step} {
    if {[string first / [get_full_name $pin]] < 0} {
      return $cells
    }
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        return $cells
      }
      set pin [lindex $driver 0]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cells [linsert $cells 0 [get_full_name $cell]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set carried 0
    foreach input $inputs {
      if {$clock_name in [lane_duty_clock_names $input]} {
        set carried 1
      }
    }
    set best ""
    foreach input $inputs {
      foreach input_clock [lane_duty_clock_names $input] {
        if {$carried && $input_clock ne $clock_name} {
          continue
        }
        set late [lane_duty_latency $input ^ $input_clock]
        if {$late ne "" && ($best eq "" || $late > [lindex $best 1])} {
          set best [list $input $late $input_clock]
        }
      }
    }
    if {$best eq ""} {
      return $cells
    }
    lassign $best pin - clock_name
  }
  error "lane_duty: the path to [get_full_name $sink] has over 200 stages"
}

# Score: summed spread over one flop on each lane clock net, and the largest;
# 1e9 where a lane tree leaves its limits (insertion, skew, slew at the flops)
proc lane_duty_score {} {
  if {$::lane_duty_full} {
    sta::arrivals_invalid
    sta::find_timing_cmd 1
  } else {
    sta::find_timing_cmd 0
  }
  set total 0.0
  set largest 0.0
  foreach item $::lane_duty_scored {
    lassign $item pin clock
    set r [lane_duty_latency $pin ^ $clock]
    set f [lane_duty_latency $pin v $clock]
    if {$r eq "" || $f eq ""} {
      return {1e9 1e9}
    }
    set spread [expr {abs($f - $r)}]
    set total [expr {$total + $spread}]
    set largest [expr {max($largest, $spread)}]
  }
  foreach clock $::lane_duty_clocks {
    set low($clock) 1e9
    set high($clock) -1e9
  }
  foreach item $::lane_duty_all {
    lassign $item pin clock
    set r [lane_duty_latency $pin ^ $clock]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$r eq "" || $slew > $::env(LANE_DUTY_SLEW_PS)} {
      return {1e9 1e9}
    }
    set low($clock) [expr {min($low($clock), $r)}]
    set high($clock) [expr {max($high($clock), $r)}]
  }
  foreach clock $::lane_duty_clocks {
    if {$high($clock) > $::env(LANE_DUTY_INSERTION_PS) || $high($clock) - $low($clock) > $::env(LANE_DUTY_SKEW_PS)} {
      return {1e9 1e9}
    }
  }
  return [list $total $largest]
}

# Masters of a function in every size, LVT and SLVT
proc lane_duty_family {function} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${function}(x|xp)\[0-9p\]+f?_ASAP7_75t_(L|SL)\$" [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort -unique $names]
}

# The search, on the lane clocks named; returns the list of changes
proc lane_duty_search {clocks} {
  set ::lane_duty_clocks $clocks
  set ::lane_duty_scored {}
  set ::lane_duty_all {}
  foreach clock $clocks {
    array unset seen
    foreach sink [lane_duty_sinks $clock] {
      lappend ::lane_duty_all [list $sink $clock]
      set net [get_full_name [get_nets -of_objects $sink]]
      if {![info exists seen($net)]} {
        set seen($net) 1
        lappend ::lane_duty_scored [list $sink $clock]
      }
    }
  }
  set cells {}
  foreach item $::lane_duty_scored {
    foreach cell [lane_duty_path_cells {*}$item] {
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
  }
  set block [ord::get_db_block]
  set ::lane_duty_full 1
  lassign [lane_duty_score] start_total start_largest
  puts [format "lane_duty: %d cells on the paths to %d lane flops (%d scored), spread sum %.1f ps, largest %.1f ps" \
    [llength $cells] [llength $::lane_duty_all] [llength $::lane_duty_scored] $start_total $start_largest]
  set changes {}
  foreach name $cells {
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    # A cell whose input already carries a lane clock lies below the
    # generated clocks' sources, where the incremental update serves
    set ::lane_duty_full 1
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      foreach clock [lane_duty_clock_names $input] {
        if {$clock in $clocks} {
          set ::lane_duty_full 0
        }
      }
    }
    if {![regexp {^([A-Z]+[0-9]*)x} $original -> function]} {
      continue
    }
    set best [list $original {*}[lane_duty_score]]
    foreach candidate [lane_duty_family $function] {
      if {$candidate eq $original || ![$inst swapMaster [[ord::get_db] findMaster $candidate]]} {
        continue
      }
      set score [lane_duty_score]
      if {[lindex $score 0] < [lindex $best 1]} {
        set best [list $candidate {*}$score]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $original} {
      lappend changes [list $name $original [lindex $best 0]]
    }
    puts [format "lane_duty: %-40s %-24s -> %-24s sum %.1f largest %.1f" $name $original {*}$best]
  }
  set ::lane_duty_full 1
  lassign [lane_duty_score] end_total end_largest
  puts [format "lane_duty: %d cells changed, spread sum %.1f ps, largest %.1f ps (from %.1f and %.1f)" \
    [llength $changes] $end_total $end_largest $start_total $start_largest]
  return $changes
}

# Each buffer on the lane clock paths (the cpri_clk_10 tree and the lane
# trees) as a pair of inverters: the buffer becomes the second, in its place,
# and a new first inverter on its site takes its input. With both inverters of
# a pair sized apart, each pair's asymmetry undoes part of what the stages
# ahead of it give; on a copy of route-9, INVx13 then INVx6 for every buffer
# took the largest spread at SS from 32.6 to 1.8 ps (run duty-1, attempt
# inverter_pairs). Returns the number of buffers replaced.
proc lane_duty_pairs {clocks first second} {
  set block [ord::get_db_block]
  set first_master [[ord::get_db] findMaster $first]
  set second_master [[ord::get_db] findMaster $second]
  if {$first_master eq "NULL" || $second_master eq "NULL"} {
    error "lane_duty_pairs: no master $first or $second"
  }
  set buffers {}
  foreach clock $clocks {
    foreach sink [lane_duty_sinks $clock] {
      foreach cell [lane_duty_path_cells $sink $clock] {
        set inst [$block findInst $cell]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $cell ni $buffers} {
          lappend buffers $cell
        }
      }
    }
  }
  foreach name $buffers {
    set inst [$block findInst $name]
    if {![$inst swapMaster $second_master]} {
      error "lane_duty_pairs: $name cannot take $second"
    }
    set input [$inst findITerm A]
    set old_net [$input getNet]
    set new_net [odb::dbNet_create $block ${name}_pair_net]
    $new_net setSigType CLOCK
    set new_inst [odb::dbInst_create $block $first_master ${name}_pair]
    lassign [$inst getLocation] x y
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    $input disconnect
    [$new_inst findITerm A] connect $old_net
    [$new_inst findITerm Y] connect $new_net
    $input connect $new_net
  }
  puts "lane_duty_pairs: [llength $buffers] buffers on the lane clock paths as $first and $second"
  return [llength $buffers]
}

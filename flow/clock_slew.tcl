# Register clock slew at the typical corner
source [file join [file dirname [info script]] common.tcl]

# Sign-off bars clock slew at 60 ps at TT. The placement estimate reads the
# leaves' wires short of their extraction, so each pin is held under a target
# that leaves the largest estimate-to-extraction difference of any leaf.
read_views $::env(TYP_LIBS)
read_db $build/lane_duty.odb
set_cell_padding
set ::clock_tree_built 1
set ::iwf_flow 1
read_sdc $::env(SDC_FUNC_OPT10)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
set target $::env(CTS_CLOCK_SLEW_PS)

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_pins {} {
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

proc net_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      set worst [expr {max($worst, [clock_pin_slew $pin])}]
    }
  }
  return $worst
}

# Drivers of a pin over the target, with the net they drive
proc drivers_over {pins target} {
  set drivers [dict create]
  foreach pin $pins {
    if {[clock_pin_slew $pin] <= $target} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock_slew: [get_full_name $pin] has no single driver"
    }
    dict set drivers [get_full_name [get_cells -of_objects [lindex $driver 0]]] [get_full_name $net]
  }
  return $drivers
}

proc worst_slew {pins target} {
  set worst 0.0
  set over 0
  foreach pin $pins {
    set slew [clock_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
      incr over
    }
  }
  return [list $worst $over]
}

# A master's drive size, from its name (ICGx5p33DC is 5.33)
proc master_size {name} {
  if {![regexp {x([0-9]+)(?:p([0-9]+))?} $name -> whole part]} {
    return 0
  }
  return [expr {$part eq "" ? double($whole) : double("$whole.$part")}]
}

# The driver's SLVT twin, then larger sizes of its function, LVT before SLVT at each size
proc driver_candidates {master} {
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

# Put a driver on the pin nearest its pins' centre. The centre of a leaf that
# spans a macro lies on the macro, and from there the legalizer, which keeps
# the macro channels' regions for their own cells, moved drivers 20 to 40 um.
# A driver leaves the region it was in, and joins the one it lands in before
# legalizing, since the legalizer otherwise pulls it back into its region.
proc place_at_sinks {driver sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set best ""
  set best_distance 1e18
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set group [$driver getGroup]
  if {$group ne "NULL"} {
    $group removeInst $driver
  }
  $driver setLocation [lindex $best 1] [lindex $best 2]
  $driver setPlacementStatus PLACED
}

# The clock pins that a driver's output net feeds, with their centres
proc driver_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set box [$sink getBBox]
        lappend sinks [list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $sinks
}

# Split a driver's clock pins in two at the widest gap across their longer
# side, which is a macro where a leaf spans one. The copy takes the driver's
# inputs and the second group.
proc split_driver {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set sinks [driver_sinks $inst]
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half 1
  set widest -1
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set half $index
    }
  }

  set suffix 1
  while {[$block findInst [$inst getName]_split$suffix] ne "NULL" || [$block findNet [$net getName]_split$suffix] ne "NULL"} {
    incr suffix
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$suffix]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [$net getName]_split$suffix]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {driver group} [list $inst [lrange $sinks 0 [expr {$half - 1}]] $copy [lrange $sinks $half end]] {
    place_at_sinks $driver $group
  }
  return $copy
}

# Give a driver the first of its own master, its SLVT twin and its larger
# sizes that brings every clock pin of its net under the target, or else the
# one that comes nearest
proc size_driver {inst net target} {
  set original [[$inst getMaster] getName]
  set best [list $original [net_clock_slew $net]]
  foreach candidate [linsert [driver_candidates $original] 0 $original] {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    set slew [net_clock_slew $net]
    if {$slew < [lindex $best 1]} {
      set best [list $candidate $slew]
    }
    if {$slew <= $target} {
      return [list $candidate $slew]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return $best
}

set pins [clock_pins]
lassign [worst_slew $pins $target] worst over
log_step [format "%d register clock pins at TT in func_opt10, worst %.1f ps, %d over %s ps" \
  [llength $pins] $worst $over $target]

# Resize each driver over the target, and split it where no size is enough.
# Sizes aim 1 ps under the target, and the pins are read again after each
# legalizing, since the moves and the loads that splits add to the branches
# above raise some pins again.
set block [ord::get_db_block]
set report [open $build/reports/clock_slew.txt w]
puts $report [format "Register clock pins over %s ps at TT in func_opt10 on the placement estimate, worst %.1f ps of %d pins" \
  $target $worst [llength $pins]]
set changed {}
set tree_masters [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set drivers [drivers_over $pins $target]
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    set net [get_nets $net_name]
    set original [[$inst getMaster] getName]

    # Leave the lane paths' inverter pairs, whose sizes set the lane clocks' duty cycle
    if {[regexp {^INV} $original]} {
      set line [format "round %d %-40s %-24s %.1f ps, an inverter pair's, left" $round $name $original [net_clock_slew $net]]
      puts $report $line
      log_step $line
      continue
    }
    if {![dict exists $tree_masters $name]} {
      dict set tree_masters $name $original
    }
    set before [net_clock_slew $net]
    lassign [size_driver $inst $net [expr {$target - 1.0}]] master slew
    lappend changed $name
    set action [format "%-24s -> %-24s %.1f -> %.1f ps" $original $master $before $slew]
    if {$slew <= $target} {
      place_at_sinks $inst [driver_sinks $inst]
    } else {
      $inst swapMaster [[ord::get_db] findMaster [dict get $tree_masters $name]]
      set copy [split_driver $inst]
      lappend changed [$copy getName]
      estimate_parasitics -placement
      set halves {}
      foreach half [list $inst $copy] {
        foreach iterm [$half getITerms] {
          if {[$iterm isOutputSignal]} {
            set half_net [get_nets [[$iterm getNet] getName]]
          }
        }
        lappend halves [[$half getMaster] getName] {*}[size_driver $half $half_net [expr {$target - 1.0}]]
      }
      set action [format "%s, split in two: %s -> %s %.1f ps and %s -> %s %.1f ps" $action {*}$halves]
    }
    set line [format "round %d %-40s %s" $round $name $action]
    puts $report $line
    log_step $line
  }

  # Legalize the changed drivers
  adopt_region_strays
  detailed_placement
  estimate_parasitics -placement
  set pins [clock_pins]
}

lassign [worst_slew $pins $target] worst over
set line [format "after: worst %.1f ps, %d pins over %s ps, %d drivers changed" $worst $over $target \
  [llength [lsort -unique $changed]]]
puts $report $line
close $report
log_step $line
if {$worst > 60.0} {
  error "clock_slew: a register clock pin reads [format %.1f $worst] ps at TT, over sign-off's 60 ps"
}
check_placement -verbose
global_connect
save_checkpoint clock_slew

# Floorplan and scan target check
source [file join [file dirname [info script]] common.tcl]

set db_file $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set legalized $::env(CHECK_LEGAL)
read_views
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set results {}
set misses 0
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Utilization at the floorplan and the outline
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {[catch {
  set planned [expr {[block_property iwf_floorplan_cell_area] + [block_property iwf_floorplan_macro_area]}]
} message]} {
  result 0 utilization $message
} else {
  set util [expr {$planned / $core_area}]
  result [near $util $::env(CORE_UTIL) 0.01] utilization \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $util}] [expr {100 * $::env(CORE_UTIL)}]]
}
set aspect [expr {$core_width / $core_height}]
result [near $aspect $::env(ASPECT) 0.01] outline \
  [format "core %.2f x %.2f um, %.3f:1, target %.1f:1" $core_width $core_height $aspect $::env(ASPECT)]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
result 1 placed_utilization [format "%.1f%% now, with taps, scan and repair" [expr {100 * $placed_area / $core_area}]]

# Macros: count, legality, south edge, orientation per pair, channel and order
set macro_list [macros]
result [expr {[llength $macro_list] == 8}] macro_count "[llength $macro_list] $::env(MACRO_MASTER)"
set grid [$tech getManufacturingGrid]
set boxes {}
array set pair_left {}
array set pair_right {}
foreach inst $macro_list {
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set legal [expr {[$inst isPlaced] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                   && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
                   && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [$box xMax] > [lindex $other 0]
        && [$box yMin] < [lindex $other 3] && [$box yMax] > [lindex $other 1]} {
      set legal 0
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  result $legal macro_legal "$name inside the core, on grid, no overlap"
  result [expr {[$box yMin] == [$core yMin]}] macro_south "$name at y [microns [$box yMin]] um, core edge [microns [$core yMin]] um"
  if {![regexp {u_pair([0-9]+)\.u_bank([01])\.} $name -> pair bank]} {
    result 0 macro_pair "$name is not in a bank pair"
    continue
  }
  set orient [$inst getOrient]
  set want [expr {$bank == 0 ? "MY" : "R0"}]
  result [expr {$orient eq $want}] macro_orient "$name $orient, wanted $want"
  if {$bank == 0} {
    set pair_left($pair) $box
  } else {
    set pair_right($pair) $box
  }
}
set previous -1
foreach pair [lsort -integer [array names pair_left]] {
  if {![info exists pair_right($pair)]} {
    result 0 macro_channel "pair $pair has no right macro"
    continue
  }
  set channel [microns [expr {[$pair_right($pair) xMin] - [$pair_left($pair) xMax]}]]
  result [near $channel $::env(MACRO_CHANNEL) 0.06] macro_channel [format "pair %d channel %.3f um" $pair $channel]
  result [expr {[$pair_left($pair) xMin] > $previous}] macro_order "pair $pair west to east"
  set previous [$pair_right($pair) xMax]
}

# Keep-outs: a halo on each macro and no cell inside it
set halo [dbu $::env(MACRO_HALO)]
set intruders 0
foreach inst $macro_list {
  set macro_halo [$inst getHalo]
  if {$macro_halo eq "NULL" || [$macro_halo xMin] < $halo || [$macro_halo xMax] < $halo} {
    result 0 macro_halo "[plain_name [$inst getName]] has no halo of $::env(MACRO_HALO) um"
  }
}
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] + $halo && [$box xMax] > [lindex $other 0] - $halo
        && [$box yMin] < [lindex $other 3] + $halo && [$box yMax] > [lindex $other 1] - $halo} {
      incr rows_in_halo
    }
  }
}
result [expr {$rows_in_halo == 0}] macro_rows "$rows_in_halo rows within $::env(MACRO_HALO) um of a macro"

# Cells keep out of the halos once they are legalized
if {$legalized} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $boxes {
      if {[$box xMin] < [lindex $other 2] + $halo && [$box xMax] > [lindex $other 0] - $halo
          && [$box yMin] < [lindex $other 3] + $halo && [$box yMax] > [lindex $other 1] - $halo} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] macro_keepout "$intruders cells within $::env(MACRO_HALO) um of a macro"
}

# Bank pair regions hold their own cells
foreach pair [lsort -integer [array names pair_left]] {
  set region [$block findRegion pair$pair]
  if {$region eq "NULL"} {
    result 0 pair_region "pair$pair has no region"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  # Global placement may leave a few cells across the edge, which legalization moves in
  result [expr {$members > 0 && ($outside == 0 || !$legalized)}] pair_region \
    "pair$pair holds $members cells, $outside outside its channel"
}

# Pin sides
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc side_of {bterm} {
  lassign [pin_centre $bterm] x y
  set die [[ord::get_db_block] getDieArea]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}
set macro_top 0
foreach box $boxes {
  set macro_top [expr {max($macro_top, [lindex $box 3])}]
}
set half [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong "$name unplaced"
    continue
  }
  incr placed_pins
  set side [side_of $bterm]
  lassign [pin_centre $bterm] x y
  if {[regexp {^(eth[01]_rx_|eth_rx_clk|rst_eth)} $name]} {
    set ok [expr {$side eq "west" && $y >= $half}]
  } elseif {[regexp {^(cpri[01]_tx_|cpri_clk_|rst_lane)} $name]} {
    set ok [expr {$side eq "east" && $y >= $half && $y >= $macro_top}]
  } else {
    set ok [expr {$side eq "north"}]
  }
  if {!$ok} {
    lappend wrong "$name on the $side"
  }
}
result [expr {[llength $wrong] == 0 && $placed_pins > 0}] pin_sides \
  "$placed_pins pins, [llength $wrong] misplaced [lrange $wrong 0 5]"
foreach {clock reset} {core_clk rst_core_n cfg_clk rst_cfg_n eth_rx_clk0 rst_eth0_n eth_rx_clk1 rst_eth1_n} {
  lassign [pin_centre [$block findBTerm $clock]] x1 y1
  lassign [pin_centre [$block findBTerm $reset]] x2 y2
  set gap [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
  result [expr {$gap <= 2.0}] reset_beside_clock [format "%s %.2f um from %s" $reset $gap $clock]
}
lassign [pin_centre [$block findBTerm core_clk]] x y
set offset [microns [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]]
result [expr {[side_of [$block findBTerm core_clk]] eq "north" && $offset <= 5.0}] core_clk_pin \
  [format "north, %.2f um from the centre" $offset]

# Routing layers: signals on M1 to M7, supply pins on M9
set ok [expr {$::env(MIN_LAYER) eq "M1" && $::env(MAX_LAYER) eq "M7"}]
result $ok routing_layers "flow routes on $::env(MIN_LAYER) to $::env(MAX_LAYER)"
set max_level [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          lappend high "[$bterm getName] supply pin on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $max_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $high] == 0}] pin_layers "[llength $high] pins off their layers [lrange $high 0 3]"
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set pins [expr {$bterm eq "NULL" ? 0 : [llength [$bterm getBPins]]}]
  result [expr {$pins > 0}] supply_ports "$net_name has $pins pins on M9"
}

# Kept M7 stripes: a third of the tracks, evenly spaced, full height
set m7 [$tech findLayer M7]
set track_grid [$block findTrackGrid $m7]
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend kept [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set kept [lsort -integer -index 0 $kept]
set tracks 0
set covered 0
set kept_tracks {}
foreach x [$track_grid getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} {
    continue
  }
  incr tracks
  foreach stripe $kept {
    if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} {
      incr covered
      lappend kept_tracks $x
      break
    }
  }
}
set fraction [expr {$tracks ? double($covered) / $tracks : 0}]
result [expr {[llength $kept] >= 2 && [near $fraction $::env(M7_KEEP_FRACTION) 0.01]}] m7_stripes \
  [format "%d stripes keep %d of %d M7 tracks (%.1f%%)" [llength $kept] $covered $tracks [expr {100 * $fraction}]]
set even 1
set full 1
for {set k 0} {$k < [llength $kept]} {incr k} {
  set stripe [lindex $kept $k]
  if {[lindex $stripe 2] > [$core yMin] || [lindex $stripe 3] < [$core yMax]} {
    set full 0
  }
  if {$k >= 2} {
    set step [expr {[lindex $kept $k 0] - [lindex $kept [expr {$k - 1}] 0]}]
    set first [expr {[lindex $kept 1 0] - [lindex $kept 0 0]}]
    if {abs($step - $first) > [$m7 getPitch]} {
      set even 0
    }
  }
}
result [expr {$even && $full}] m7_stripe_spacing "evenly spaced $even, full height $full"
set in_stripe 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      foreach stripe $kept {
        if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
          incr in_stripe
        }
      }
    }
  }
}
result [expr {$in_stripe == 0}] m7_straps "$in_stripe M7 supply shapes in kept stripes"

# Count the kept M7 tracks that no signal wire or via touches
array set used_tracks {}
set half_pitch [expr {[$m7 getPitch] / 2}]
set m7_nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set on_m7 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set uses [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set uses [expr {[$shape getTechLayer] eq $m7}]
      }
      if {!$uses} {
        continue
      }
      set on_m7 1
      set low [expr {[$shape xMin] - $half_pitch}]
      set high [expr {[$shape xMax] + $half_pitch}]
      for {set k [expr {max(0, [lsearch -bisect -integer $kept_tracks $low])}]} {$k < [llength $kept_tracks]} {incr k} {
        set x [lindex $kept_tracks $k]
        if {$x >= $high} {
          break
        }
        if {$x > $low} {
          set used_tracks($x) 1
        }
      }
    }
  }
  incr m7_nets $on_m7
}
set free [expr {[llength $kept_tracks] - [array size used_tracks]}]
set needed [expr {int(ceil($::env(M7_KEEP_FRACTION) * $tracks))}]
result [expr {$tracks > 0 && $free >= $needed}] m7_free_tracks \
  [format "%d of %d M7 tracks free (%.1f%%), %d needed, %d kept tracks used, %d nets on M7" \
     $free $tracks [expr {$tracks ? 100.0 * $free / $tracks : 0}] $needed [array size used_tracks] $m7_nets]

# Supplies: every supply pin on its net, and each grid connected
set open_supply {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open_supply "[plain_name [$inst getName]]/[[$pin getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_supply] == 0}] supply_pins "[llength $open_supply] unconnected [lrange $open_supply 0 3]"
foreach net_name {VDD VSS} {
  # Cells that are not legalized yet sit off the rails, so only the grid itself is checked then
  set mode [expr {$legalized ? {} : {-floorplanning}}]
  set ok [expr {![catch {check_power_grid -net $net_name {*}$mode} message]}]
  result $ok supply_grid "$net_name [expr {$ok ? "connected" : $message}]"
}

# Scan chains: trace each from scan_in through SI pins to scan_out
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set stitched 0
set chain_count 0
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 scan_chain "chain $i has no scan_in"
    continue
  }
  set net [$port getNet]
  set flops {}
  set domains {}
  set ending ""
  set problem ""
  while {1} {
    set loads [loads_through_buffers $net]
    set next_flops {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "port" && [regexp {^scan_out\[([0-9]+)\]$} $object -> index]} {
        set ending $index
      } elseif {$kind eq "flop"} {
        lappend next_flops $object
      }
    }
    if {$ending ne "" || [llength $next_flops] == 0} {
      break
    }
    if {[llength $next_flops] > 1} {
      set problem "[llength $next_flops] SI pins after one flop"
      break
    }
    set inst [lindex $next_flops 0]
    if {[llength $flops] > 5 * $::env(SCAN_MAX_FLOPS)} {
      set problem "does not end"
      break
    }
    lappend flops $inst
    set root [clock_root [$inst findITerm CLK]]
    if {[lsearch -exact $domains $root] < 0} {
      lappend domains $root
    }
    set net [[$inst findITerm QN] getNet]
  }
  set count [llength $flops]
  incr stitched $count
  incr chain_count
  set last [expr {$count ? [plain_name [[lindex $flops end] getName]] : "none"}]
  set ok [expr {$problem eq "" && $ending eq $i && $count > 0 && $count <= $::env(SCAN_MAX_FLOPS)
                && [llength $domains] == 1 && [lindex $domains 0] ne "" && ![is_sync_capture $last]}]
  result $ok scan_chain [format "chain %2d: %4d flops, clock %s, ends at scan_out\[%s\] after %s %s" \
    $i $count [join $domains /] $ending $last $problem]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$scan_flops > 0 && $stitched == $scan_flops}] scan_coverage "$stitched of $scan_flops scan flops on $chain_count chains"

# Write the report
set handle [open $report_file w]
puts $handle "Floorplan and scan check of $db_file"
puts $handle [join $results \n]
puts $handle "misses: $misses"
close $handle
if {$misses > 0} {
  puts "check_floorplan: $misses misses, see $report_file"
  exit 1
}
puts "check_floorplan: all targets met, see $report_file"

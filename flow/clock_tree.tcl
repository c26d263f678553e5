# Clock tree synthesis
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] clock_tree_vt.tcl]

load_checkpoint place
# Build the trees in the main mode alone, since each mode puts its own
# generated clock on a lane mux output and two on one pin stop the tree builder
load_modes func_opt10 slow
set_wire_parasitics
set_dont_use $::env(DONT_USE)

# Take the macro clock pins off the tree
set macro_clock_net ""
set macro_pins {}
foreach macro [macros] {
  set pin [$macro findITerm clk]
  set macro_clock_net [[$pin getNet] getName]
  lappend macro_pins $pin
  $pin disconnect
}
log_step "[llength $macro_pins] macro clock pins taken off $macro_clock_net"

# Split each core_clk clock gate into copies that each drive one leaf's worth
# of its flops directly, placed at their centre. Left whole, every gate gets a
# tree of two or three levels of its own, and the delay buffers that the tree
# builder adds to balance those against the free flops cost about 150 ps of
# insertion.
set block [ord::get_db_block]
# Size each copy by its flops
set gate_masters {}
foreach {limit master} {6 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 40 ICGx5_ASAP7_75t_L} {
  lappend gate_masters $limit [[ord::get_db] findMaster $master]
}
set gates 0
set copies 0
set gated_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [clock_root [$inst findITerm CLK]] ne "core_clk"} {
    continue
  }
  incr gates
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      if {![is_flop [[[$pin getInst] getMaster] getName]]} {
        error "[[$pin getInst] getName] behind clock gate [$inst getName] is no flop"
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set index 0
  foreach group [split_by_place $pins $::env(CTS_GATE_FLOPS) [dbu $::env(CTS_GATE_SPAN)]] {
    set master ""
    foreach {limit candidate} $gate_masters {
      if {[llength $group] <= $limit} {
        set master $candidate
        break
      }
    }
    if {$master eq ""} {
      error "no clock gate master for [llength $group] flops"
    }
    if {$index == 0} {
      set copy $inst
      set net $gated_net
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master [$inst getName]_$index]
      foreach name {CLK ENA SE} {
        [$copy findITerm $name] connect [[$inst findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    lappend gated_nets $net
    incr index
  }
}
log_step "$gates core_clk clock gates split into [expr {$gates + $copies}] leaf gates"

# Rebuild the scan enable's tree, since the gate copies joined its leaves
rebuild_fanout_tree [buffered_port_net scan_en] {*}$::env(SCAN_EN_TREE)

# Drive each tree from a strong port buffer (SLVT, see the plan's clock section)
foreach port $::env(CLOCK_PORTS) {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$pin getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
      log_step "$port buffer [$inst getName] now $::env(CTS_PORT_BUFFER)"
    }
  }
}

# Build the trees, none below the gate copies
repair_clock_inverters
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -repair_clock_nets

# Find the buffers of the ungated core_clk register tree that drive flops
proc ungated_core_buffer {inst} {
  set current $inst
  for {set depth 0} {$depth < 30} {incr depth} {
    if {![regexp {^BUF} [[$current getMaster] getName]]} {
      return 0
    }
    set net [[$current getFirstInput] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set current $driver
  }
  return 0
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || ![regexp {^clkbuf} [$inst getName]]} {
    continue
  }
  set drives_flop 0
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[is_flop [[[$pin getInst] getMaster] getName]]} {
      set drives_flop 1
      break
    }
  }
  if {$drives_flop && [ungated_core_buffer $inst]} {
    lappend leaves $inst
  }
}
log_step "[llength $leaves] leaf buffers on the ungated core_clk tree"
if {[llength $leaves] == 0} {
  error "no leaf buffer of the core_clk tree found"
}

# Give each macro a buffer of its own at its clock pin, fed from the net that
# feeds its nearest leaf buffer, so that it is clocked with the flops
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set index 0
foreach pin $macro_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Place the buffer in the channel beside the pin
  set macro [$pin getInst]
  set macro_box [$macro getBBox]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  if {$pin_x < [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]} {
    set x [expr {[$macro_box xMin] - [dbu 2.0] - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu 2.0]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best getFirstInput] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  log_step [format "%s clk by %s from %s, %.1f um from %s" [$macro getName] [$buffer getName] \
    [[[$best getFirstInput] getNet] getName] [microns $best_distance] [$best getName]]
  incr index
}

# The core_clk tree's buffers, the macro buffers among them, and with
# CTS_CORE_TREE_GATES its clock gates, in the threshold voltage of
# CTS_CORE_TREE_VT: its insertion at SS was 348.3 ps in LVT against 350 ps on
# route-9, and on a copy 309.7 ps with the buffers swapped, 299.4 ps with the
# gates too (run clock-vt-1)
if {$::env(CTS_CORE_TREE_VT) ne "L"} {
  swap_clock_tree_vt core_clk $::env(CTS_CORE_TREE_VT) $::env(CTS_CORE_TREE_GATES) ""
}

# Legalize the tree buffers
adopt_region_strays
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
global_connect
save_checkpoint clock_tree

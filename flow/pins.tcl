# Pin sides

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# Top of the macro row, so that lane pins stay above it
proc macro_row_top {} {
  set top 0
  foreach inst [macros] {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  return [expr {[microns $top] + $::env(MACRO_HALO)}]
}

# The database keeps pin groups, so they are made only once, at the floorplan
proc place_pins_by_side {make_groups} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set centre [expr {$width / 2.0}]
  set sixth [expr {$width / 6.0}]
  set half [expr {$height / 2.0}]
  clear_io_pin_constraints

  # Ethernet on the west, lanes on the east, both in the north half
  set_io_pin_constraint -region left:[span $half $height] -pin_names \
    [ports {eth_rx_clk0 rst_eth0_n eth0_rx_* eth_rx_clk1 rst_eth1_n eth1_rx_*}]
  set_io_pin_constraint -region right:[span [expr {max($half, [macro_row_top])}] $height] -pin_names \
    [ports {cpri_clk_10 cpri_clk_7 rst_lane0_n rst_lane1_n cpri0_tx_* cpri1_tx_*}]

  # Scan, register port, core clock, timing unit and frequency word on the north
  set_io_pin_constraint -region top:[span 0 $sixth] -pin_names [ports {scan_mode scan_en scan_in*}]
  set_io_pin_constraint -region top:[span $sixth [expr {$centre - 3}]] -pin_names [ports {cfg_clk rst_cfg_n csr_*}]
  set_io_pin_constraint -region top:[span [expr {$centre - 3}] [expr {$centre + 3}]] \
    -pin_names [ports {core_clk rst_core_n tu_frame_sync}]
  set_io_pin_constraint -region top:[span [expr {$centre + 3}] [expr {$width - $sixth}]] -pin_names [ports {pll_*}]
  set_io_pin_constraint -region top:[span [expr {$width - $sixth}] $width] -pin_names [ports {scan_out*}]

  # Keep each reset beside its clock
  if {$make_groups} {
    foreach {clock reset} {
      core_clk rst_core_n cfg_clk rst_cfg_n eth_rx_clk0 rst_eth0_n eth_rx_clk1 rst_eth1_n
      cpri_clk_10 rst_lane0_n cpri_clk_7 rst_lane1_n
    } {
      set_io_pin_constraint -group -order -pin_names [list $clock $reset]
    }
  }

  place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# Place every signal pin where a pin table puts it: one line a port, with its
# layer and box in microns, as release 1.1's abstract has them
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set placed {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "pin table $path: cannot read '$line'"
    }
    lassign $line name layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin table $path: $name is not a port of the block"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend placed $name
  }
  close $file

  # Every signal port must have its line
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $placed} {
      error "pin table $path: no line for port [$bterm getName]"
    }
  }
  log_step "[llength $placed] pins placed from $path"
}


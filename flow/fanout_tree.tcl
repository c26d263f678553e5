# Placed fanout trees

# Split pins by recursive bisection of their instance locations into groups
# of at most limit pins within a half-perimeter span (DBU)
proc split_by_place {pins limit span} {
  set points {}
  foreach pin $pins {
    lappend points [list $pin {*}[[$pin getInst] getLocation]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]]
}

proc fanout_signal_mterm {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $mterm
    }
  }
  error "[$master getName] has no $direction signal pin"
}

# Name of the net behind a port's input buffer
proc buffered_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set loads [lmap pin [[$bterm getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $port does not drive a single buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  return [[[$buffer findITerm [[fanout_signal_mterm [$buffer getMaster] OUTPUT] getName]] getNet] getName]
}

# Walk the buffer tree below a net. Returns the leaf load pins, the tree
# buffers and the nets they drive.
proc fanout_tree_walk {root} {
  set leaves {}
  set buffers {}
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net ne $root && [llength [$net getBTerms]] > 0} {
      error "tree net [$net getName] below [$root getName] reaches a port"
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^INV} $master]} {
        error "inverter [$inst getName] ($master) in the tree of [$root getName]"
      }
      if {![regexp {^(BUF|HB)} $master]} {
        lappend leaves $pin
        continue
      }
      if {$inst in $buffers} {
        error "buffer [$inst getName] reached twice in the tree of [$root getName]"
      }
      set output [$inst findITerm [[fanout_signal_mterm [$inst getMaster] OUTPUT] getName]]
      set below [$output getNet]
      lappend buffers $inst
      if {$below ne "NULL"} {
        lappend nets $below
        lappend pending $below
      }
    }
  }
  return [list $leaves $buffers $nets]
}

# Half-perimeter of the instance locations of some pins
proc fanout_span {pins} {
  if {[llength $pins] == 0} {
    return 0
  }
  set xs [lsort -integer [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Point a new buffer's centre at the centroid of its loads, pushed out of
# any macro it would land in, because the legalizer would carry it far away
proc fanout_centroid {pins macro_boxes} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

# Rebuild the buffer tree below a net by placement. Options:
#   -fanout N        loads per buffer, and on the root net
#   -span um         half-perimeter of a first-level group
#   -growth factor   span multiplier from one level to the next
#   -max_span um     largest span of a level, and of the root loads
#   -buffer master   first-level buffer
#   -upper_buffer master  buffer for the levels above
#   -root_buffer master   new master for the buffer that drives the root
#   -name text       instance and net names, <name>_L<level>_<index>
# Returns the number of buffers of each level, first level first.
proc rebuild_fanout_tree {net_name args} {
  set options [dict merge {-fanout 24 -span 40.0 -growth 2.0 -max_span 120.0 -buffer BUFx4_ASAP7_75t_L \
    -upper_buffer "" -root_buffer "" -name ""} $args]
  foreach key [dict keys $args] {
    if {$key ni {-fanout -span -growth -max_span -buffer -upper_buffer -root_buffer -name}} {
      error "rebuild_fanout_tree: unknown option $key"
    }
  }
  dict with options {}
  if {${-upper_buffer} eq ""} {
    set -upper_buffer ${-buffer}
  }
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "no net $net_name"
  }
  if {${-name} eq ""} {
    set -name fanout_[string map {_buffered ""} $net_name]
  }
  set lower [[ord::get_db] findMaster ${-buffer}]
  set upper [[ord::get_db] findMaster ${-upper_buffer}]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    error "no buffer master ${-buffer} or ${-upper_buffer}"
  }

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Take the old tree apart
  lassign [fanout_tree_walk $root] leaves buffers nets
  log_step "$net_name: [llength $leaves] loads below [llength $buffers] buffers removed"
  foreach pin $leaves {
    $pin disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Build the levels bottom-up until the root loads are few and close. A
  # level that merges nothing is built with a wider span instead.
  set counts {}
  set pins $leaves
  set span [dbu ${-span}]
  set max_span [dbu ${-max_span}]
  set level 0
  while {[llength $pins] > ${-fanout} || [fanout_span $pins] > $span} {
    incr level
    if {$level > 12} {
      error "$net_name: no tree within 12 levels"
    }
    set level_span $span
    set groups [split_by_place $pins ${-fanout} $level_span]
    while {[llength $groups] == [llength $pins]} {
      set level_span [expr {$level_span * ${-growth}}]
      set groups [split_by_place $pins ${-fanout} $level_span]
    }
    set master [expr {$level == 1 ? $lower : $upper}]
    set input_name [[fanout_signal_mterm $master INPUT] getName]
    set output_name [[fanout_signal_mterm $master OUTPUT] getName]
    set inputs {}
    set index 0
    foreach group $groups {
      set name ${-name}_L${level}_$index
      if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "$name already exists"
      }
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm $output_name] connect $net
      foreach pin $group {
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $net
      }
      lassign [fanout_centroid $group $macro_boxes] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm $input_name]
      incr index
    }
    log_step [format "%s level %d: %d %s for %d loads, span %.0f um" $net_name $level \
      [llength $groups] [$master getName] [llength $pins] [microns $level_span]]
    lappend counts [llength $groups]
    set pins $inputs
    set span [expr {min($span * ${-growth}, $max_span)}]
  }

  # Hang the top level on the root
  foreach pin $pins {
    $pin connect $root
  }
  log_step "$net_name: [llength $counts] levels, [llength $pins] loads on the root"

  # Upsize the root driver, since the top buffers sit far apart and far from
  # the port
  if {${-root_buffer} ne ""} {
    set driver ""
    foreach pin [$root getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "$net_name is not driven by a buffer, so its driver cannot become ${-root_buffer}"
    }
    set master [[ord::get_db] findMaster ${-root_buffer}]
    if {$master eq "NULL"} {
      error "no buffer master ${-root_buffer}"
    }
    log_step "$net_name: driver [$driver getName] [[$driver getMaster] getName] now ${-root_buffer}"
    $driver swapMaster $master
  }
  return $counts
}

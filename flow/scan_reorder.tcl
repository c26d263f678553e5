# Scan chain order by clock leaf
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour tour of keyed points, from the first point given
proc tour {points} {
  set left $points
  set ordered [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left] > 0} {
    lassign [lindex $ordered end] - x y
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend ordered [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Keep the flops of one clock leaf together, so that a chain changes leaf
# rarely. A shift path inside a leaf sees almost no skew and needs no hold
# buffer, where one between leaves needs several.
proc leaf_order {flops} {
  array set leaf_flops {}
  foreach inst $flops {
    lappend leaf_flops([[[$inst findITerm CLK] getNet] getName]) $inst
  }

  # Visit the leaves from the lower left corner
  set leaves {}
  foreach leaf [array names leaf_flops] {
    set sum_x 0
    set sum_y 0
    foreach inst $leaf_flops($leaf) {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $leaf_flops($leaf)]
    lappend leaves [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set leaves [lsort -integer -index 1 $leaves]
  set start 0
  set index 0
  foreach leaf $leaves {
    if {[lindex $leaf 1] + [lindex $leaf 2] < [lindex $leaves $start 1] + [lindex $leaves $start 2]} {
      set start $index
    }
    incr index
  }
  set leaves [concat [lrange $leaves $start $start] [lreplace $leaves $start $start]]

  # Enter each leaf at the flop nearest the last one
  set ordered {}
  set last_x 0
  set last_y 0
  foreach leaf [tour $leaves] {
    set points {}
    foreach inst $leaf_flops([lindex $leaf 0]) {
      lassign [centre $inst] x y
      lappend points [list $inst $x $y]
    }
    set nearest 0
    set index 0
    foreach point $points {
      if {abs([lindex $point 1] - $last_x) + abs([lindex $point 2] - $last_y) <
          abs([lindex $points $nearest 1] - $last_x) + abs([lindex $points $nearest 2] - $last_y)} {
        set nearest $index
      }
      incr index
    }
    set points [concat [lrange $points $nearest $nearest] [lreplace $points $nearest $nearest]]
    foreach point [tour $points] {
      lappend ordered [lindex $point 0]
      lassign $point - last_x last_y
    }
  }
  return $ordered
}

load_checkpoint clock_tree
stitch_scan_chains $build/reports/scan_chains.txt leaf_order
log_step "removed [remove_unloaded_buffers] buffers left without loads"
global_connect
save_checkpoint scan_reorder

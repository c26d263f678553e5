# Lane clock inverter thresholds
source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(TRIAL_CORNER)
read_views [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_OPT10)
read_spef $::env(TRIAL_SPEF)

# The switchover simulation takes the early delays at FF and the late ones at SS
set ::bound [expr {$corner eq "fast" ? "min" : "max"}]
set block [ord::get_db_block]

# Each lane's root pair and leaf pairs below its mux output
proc tree_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set lanes {}
foreach lane {0 1} {
  set mux [$block findInst u_lane_mux$lane.u_test_mux]
  set root_first [lindex [tree_loads $mux] 0]
  set root_second [lindex [tree_loads $root_first] 0]
  set leaves {}
  foreach leaf_first [tree_loads $root_second] {
    lappend leaves [list [$leaf_first getName] [[lindex [tree_loads $leaf_first] 0] getName]]
  }
  lappend lanes [list $lane [$root_first getName] [$root_second getName] $leaves]
  puts "lane $lane: root pair [$root_first getName] [$root_second getName], [llength $leaves] leaf pairs"
}

proc arc {name edge} {
  return [get_property [get_timing_edges -from $name/A -to $name/Y] delay_${::bound}_$edge]
}

proc set_vt {name vt} {
  set inst [[ord::get_db_block] findInst $name]
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} function
  $inst swapMaster [[ord::get_db] findMaster ${function}_ASAP7_75t_$vt]
}

# Every uniform mix of thresholds over the four roles. A falling mux output
# reaches a lane flop as a rise, fall, rise, fall of the four inverters, so
# the spread is the falling path's delay less the rising path's, and wires
# count as equal both ways, as in the simulation.
set handle [open $::env(TRIAL_REPORT) w]
foreach root_first_vt {L SL R} {
  foreach root_second_vt {L SL R} {
    foreach leaf_first_vt {L SL R} {
      foreach leaf_second_vt {L SL R} {
        set mix "$root_first_vt $root_second_vt $leaf_first_vt $leaf_second_vt"
        foreach item $lanes {
          lassign $item lane root_first root_second leaves
          set_vt $root_first $root_first_vt
          set_vt $root_second $root_second_vt
          foreach pair $leaves {
            set_vt [lindex $pair 0] $leaf_first_vt
            set_vt [lindex $pair 1] $leaf_second_vt
          }
        }
        foreach item $lanes {
          lassign $item lane root_first root_second leaves
          foreach pair $leaves {
            lassign $pair leaf_first leaf_second
            set falling [expr {[arc $root_first rise] + [arc $root_second fall] + [arc $leaf_first rise] + [arc $leaf_second fall]}]
            set rising [expr {[arc $root_first fall] + [arc $root_second rise] + [arc $leaf_first fall] + [arc $leaf_second rise]}]
            puts $handle [format "mix %s lane %d leaf %s spread %.2f delay %.2f" $mix $lane $leaf_second \
              [expr {$falling - $rising}] [expr {($falling + $rising) / 2}]]
          }
        }
      }
    }
  }
  puts "lane_vt: mix $root_first_vt ... done"
}
close $handle

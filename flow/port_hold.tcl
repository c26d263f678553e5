# Hold at sign-off's port reference
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set sdc_variables {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT}
set part [expr {[info exists ::env(PORT_HOLD_PART)] ? $::env(PORT_HOLD_PART) : "all"}]
set margin $::env(PORT_HOLD_MARGIN_PS)

# One session a mode and corner, each on the last one's database
if {$part eq "all"} {
  file delete -force $build/port_hold.odb
  set report $build/reports/port_hold.txt
  set handle [open $report w]
  puts $handle "Hold at sign-off's port reference, mended by threshold swaps (flow/port_hold.tcl), margin $::env(PORT_HOLD_MARGIN_PS) ps"
  close $handle
  set input $build/eco_clock.odb
  foreach corner {slow fast} {
    foreach mode $::env(REPAIR_MODES) {
      set log $build/logs/port_hold_${mode}_$corner.log
      log_step "$mode at the $corner corner, log $log"
      set command [list env PORT_HOLD_PART=session PORT_HOLD_MODE=$mode PORT_HOLD_CORNER=$corner \
        PORT_HOLD_READ=$input [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script]]
      if {[catch {exec {*}$command |& tee $log >@ stdout}]} {
        error "port_hold: $mode $corner failed, see $log"
      }
      set input $build/port_hold.odb
    }
  }
  set handle [open $report r]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[llength [lsearch -all $lines "MISS*"]] > 0} {
    error "port_hold: hold misses remain, see $report"
  }
  log_step "every mode meets hold with the margin at both corners"
  exit 0
}

if {$part ne "session"} {
  error "unknown port hold part $part"
}

# Read the parasitics ahead of the constraints, as sign-off does, since the
# port delays count from the mean clock arrival that the constraints measure.
# The ECO's own check reads them the other way round, and on route-14 it read
# +5.2 ps of hold at SS where the views read -0.4 ps.
set mode $::env(PORT_HOLD_MODE)
set corner $::env(PORT_HOLD_CORNER)
read_views [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
read_db $::env(PORT_HOLD_READ)
read_spef $build/eco_clock.spef
set ::clock_tree_built 1
read_sdc $::env([dict get $sdc_variables $mode])

proc master_twin {master vt} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] "_ASAP7_75t_$vt" name
  return [[ord::get_db] findMaster $name]
}

# Slower twins of a threshold, slowest last
set slower {SL {L R} L {R} R {}}

# The cells of an endpoint's worst hold path that drive that path alone
proc single_load_cells {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 1} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return $cells
}

# Swap cells of each missing path to slower twins, from the endpoint back,
# until its slack meets the margin, keeping each cell's setup slack
set block [ord::get_db_block]
set results {}
set swapped 0
set setup_before [sta::worst_slack_cmd max]
set missing {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend missing [get_full_name [get_property $path endpoint]]
}
foreach name [lsort -unique $missing] {
  set endpoint [get_pins $name]
  set before [get_property $endpoint slack_min]
  foreach cell_name [lreverse [single_load_cells $endpoint]] {
    set inst [$block findInst $cell_name]
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      continue
    }
    foreach twin_vt [dict get $slower $vt] {
      set twin [master_twin $master $twin_vt]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        continue
      }
      set output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
      if {[get_property $output slack_max] < 0} {
        $inst swapMaster $master
        continue
      }
      lappend results [format "%s %s: %s %s -> %s, slack %.2f -> %.2f ps" $mode $corner $cell_name \
        [$master getName] [$twin getName] $before [get_property $endpoint slack_min]]
      incr swapped
      set master $twin
      if {[get_property $endpoint slack_min] >= $margin} {
        break
      }
    }
    if {[get_property $endpoint slack_min] >= $margin} {
      break
    }
  }
  set after [get_property $endpoint slack_min]
  lappend results [format "%-4s %s %s %s: hold %.2f -> %.2f ps" [expr {$after >= $margin ? "ok" : "MISS"}] \
    $mode $corner $name $before $after]
}
set hold [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
lappend results [format "%-4s %s %s: worst hold %.2f ps, worst setup %.2f ps (%.2f before), %d swaps" \
  [expr {$hold >= 0 && $setup >= min(0.0, $setup_before) ? "ok" : "MISS"}] $mode $corner \
  [expr {1e12 * $hold}] [expr {1e12 * $setup}] [expr {1e12 * $setup_before}] $swapped]
foreach line $results {
  log_step $line
}
set handle [open $build/reports/port_hold.txt a]
puts $handle [join $results \n]
close $handle
check_slvt_share
save_checkpoint port_hold
exit 0

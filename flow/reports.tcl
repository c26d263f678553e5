# Timing and cell reports after placement

# Write the worst paths of each scene and log the worst slacks
proc report_timing_summary {name corners} {
  set report $::build/reports/${name}_timing.txt
  file delete $report
  foreach mode $::env(REPAIR_MODES) {
    foreach corner $corners {
      set scene ${mode}_$corner
      report_checks -scenes $scene -path_delay max -group_path_count 1 -format end >> $report
      report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $report
      report_checks -scenes $scene -path_delay max -fields {slew cap fanout} >> $report
    }
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
  log_step "$name: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  report_tns
}

# Count cells by threshold, since repair may use SLVT on at most a third of them
proc check_slvt_share {} {
  array set by_vt {L 0 R 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      incr by_vt($vt)
      incr cells
    }
  }
  set slvt_pct [expr {100.0 * $by_vt(SL) / $cells}]
  log_step [format "%d cells: %d LVT, %d RVT, %d SLVT (%.1f%%)" $cells $by_vt(L) $by_vt(R) $by_vt(SL) $slvt_pct]
  if {$slvt_pct > $::env(MAX_SLVT_PCT)} {
    error [format "SLVT cells are %.1f%% of the design, above %s%%" $slvt_pct $::env(MAX_SLVT_PCT)]
  }
}

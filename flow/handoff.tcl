# Block views for the chip
source [file join [file dirname [info script]] common.tcl]

set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set odb_file $out/$::env(DESIGN).odb
set spef_file $out/$::env(DESIGN).spef

# Abstract and the block facts that the read-back compares against
if {$step eq "abstract"} {
  read_db $odb_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m7 [[[ord::get_db] getTech] findLayer M7]

  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
  }

  # Remove the block's own M7 blockages before writing, because they only
  # keep its router out of the kept stripes, and the chip routes there
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend stripes [list [microns [$box xMin]] [microns [$box xMax]]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $stripes] != $::env(M7_STRIPE_COUNT)} {
    error "expected $::env(M7_STRIPE_COUNT) kept M7 stripes, found [llength $stripes]"
  }
  log_step "[llength $ports] ports, [llength $stripes] kept M7 stripes set aside"

  write_abstract_lef $out/$::env(DESIGN).lef

  set handle [open $::env(HANDOFF_FACTS) w]
  puts $handle "# Written by flow/handoff.tcl from $odb_file"
  puts $handle [list set facts(die) [list [microns [$die dx]] [microns [$die dy]]]]
  puts $handle [list set facts(ports) [lsort -index 0 $ports]]
  puts $handle [list set facts(stripes) [lsort -real -index 0 $stripes]]
  close $handle
  log_step "wrote $out/$::env(DESIGN).lef"
  exit
}

# One mode at one corner, from the routed database and its SPEF
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view ${mode}_$corner
read_views $::env(HANDOFF_LIBS_$corner)
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1

# Sign-off constraints, timing reports and the constraints as read
if {$step eq "timing"} {
  set sdc [dict get {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT} $mode]
  read_sdc $::env($sdc)
  write_sdc -no_timestamp $out/sdc/$::env(DESIGN)_$view.sdc

  set setup $out/reports/${view}_setup.rpt
  set hold $out/reports/${view}_hold.rpt
  foreach {file side} [list $setup max $hold min] {
    set handle [open $file w]
    puts $handle "$::env(DESIGN) $mode at $corner, run $::env(HANDOFF_RUN), [expr {$side eq "max" ? "setup" : "hold"}]"
    puts $handle "worst slack [sta::format_time [sta::worst_slack_cmd $side] 2] ps,\
      total negative slack [sta::format_time [sta::total_negative_slack_cmd $side] 2] ps,\
      [sta::endpoint_violation_count $side] violating endpoints"
    close $handle
    report_checks -path_delay $side -group_path_count 1 -format end >> $file
    report_checks -path_delay $side -group_path_count 10 -format end -slack_max 20 >> $file
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $file
  }

  set summary [format "%-11s %-3s %9s %9s %5d %5d" $mode $corner \
    [sta::format_time [sta::worst_slack_cmd max] 2] [sta::format_time [sta::worst_slack_cmd min] 2] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  set handle [open $::env(HANDOFF_SUMMARY) w]
  puts $handle $summary
  close $handle
  log_step $summary
  exit
}

# Write the model constraints: the sign-off SDC inlined, without its drivers.
# write_timing_model would add the clock port's driving cell to every arc.
# It also sets the port delays aside, so they count from the clock edge here
# instead of from a reference pin: OpenSTA crashes once a delay with a
# reference pin goes with the lane clock that it names.
proc inline_sdc {file} {
  set lines {}
  set handle [open $file r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
      lappend lines "# $line" {*}[inline_sdc $inner]
    } elseif {[regexp {^\s*source\s+\S+/sdc\.tcl\s*$} $line]} {
      lappend lines "# left out for the model: $line" {proc at_mean_arrival {clock} {return [list -clock $clock]}}
      incr ::helpers_left_out
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index $line end] eq "\\"} {
        error "$file: set_driving_cell continues on the next line"
      }
      lappend lines "# left out for the model: $line"
      incr ::drivers_left_out
    } else {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

if {$step eq "model"} {
  set sdc [dict get {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT} $mode]
  set ::drivers_left_out 0
  set ::helpers_left_out 0
  set lines [inline_sdc $::env($sdc)]
  if {$::drivers_left_out == 0 || $::helpers_left_out != 1} {
    error "$::env($sdc): found $::drivers_left_out set_driving_cell and $::helpers_left_out sign-off helpers to replace"
  }
  set model_sdc $out/work/model_$view.sdc
  set handle [open $model_sdc w]
  puts $handle "# Generated by flow/handoff.tcl from $::env($sdc), without set_driving_cell and reference pins"
  puts $handle [join $lines \n]
  close $handle
  read_sdc $model_sdc

  # Nothing may be timed before write_timing_model in this session: arrivals
  # found earlier keep the derates that it sets aside.

  # Delete the lane clocks, so that the lane ports' arcs count from
  # cpri_clk_10 or cpri_clk_7. A model arc can relate only to a port, and the
  # lane clocks are generated at the muxes inside.
  delete_generated_clock [get_clocks {lane_clk0 lane_clk1}]

  write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $out/lib/$::env(DESIGN)_$view.lib
  log_step "wrote $out/lib/$::env(DESIGN)_$view.lib"
  exit
}

error "unknown step $step"

# Clock tree skew, insertion and slew
source [file join [file dirname [info script]] common.tcl]

set report_file $::env(CHECK_REPORT)
set db_file $::env(CHECK_DB)
set skew_limit $::env(SKEW_LIMIT_PS)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set lane_insertion_limit $::env(LANE_INSERTION_LIMIT_PS)

set results {}
set misses 0

proc write_report {file title notes} {
  set handle [open $file w]
  puts $handle $title
  foreach line $notes {
    puts $handle "note: $line"
  }
  puts $handle [join $::results \n]
  puts $handle "misses: $::misses"
  close $handle
}

# Run each corner and mode in a session of its own, two at a time. With
# several corners in one session OpenSTA mixes the generated clocks' source
# latencies across them.
if {![info exists ::env(CHECK_CORNER)]} {
  set sessions {}
  foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
      lappend sessions [list $mode $corner]
    }
  }
  set notes {}
  set parts {}
  if {[llength $sessions] == 0} {
    result 0 session "no mode or corner given"
  }
  for {set first 0} {$first < [llength $sessions]} {incr first 2} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + 1}]] {
      lassign $session mode corner
      set part "[file rootname $report_file]_${mode}_$corner.txt"
      file delete $part
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_PART) $part
      log_step "timing $mode at the $corner corner, log [file rootname $part].log"
      set command [list [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script]]
      lappend running [open "|$command >& [file rootname $part].log" w]
      lappend parts [list $mode $corner $part]
    }
    foreach channel $running {
      catch {close $channel}
    }
  }

  # Merge the session reports
  foreach part $parts {
    lassign $part mode corner file
    set finished 0
    if {[file exists $file]} {
      set handle [open $file r]
      foreach line [split [read $handle] \n] {
        if {[regexp {^note: (.*)$} $line -> note]} {
          if {$note ni $notes} {
            lappend notes $note
          }
        } elseif {[regexp {^(ok|MISS) } $line]} {
          lappend results $line
          if {[string match MISS* $line]} {
            incr misses
          }
        } elseif {[regexp {^misses: [0-9]+$} $line]} {
          set finished 1
        }
      }
      close $handle
    }
    if {!$finished} {
      result 0 session "$mode $corner did not finish, see [file rootname $file].log"
    }
  }
  write_report $report_file "Clock tree check of $db_file" $notes
  if {$misses > 0} {
    puts "check_clocks: $misses misses, see $report_file"
    exit 1
  }
  puts "check_clocks: all targets met, see $report_file"
  exit 0
}

# One corner and one mode
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
set spef [expr {$corner eq "fast" ? $::env(SPEF_FAST) : $::env(SPEF_SLOW)}]
set sdc $::env([dict get {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT} $mode])
set notes {}

# Read the views of this corner alone
read_views $libs
read_db $db_file

# Read the constraints with the clocks propagated, noting clock-path slew limits
array set clock_path_limit {}
proc note_slew_limit {command operation} {
  set flags {}
  set values {}
  foreach word [lrange $command 1 end] {
    if {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  if {"-clock_path" ni $flags} {
    return
  }
  lassign $values limit objects
  foreach object $objects {
    if {[catch {get_name $object} name]} {
      set name *
    }
    if {![info exists ::clock_path_limit($name)] || $limit < $::clock_path_limit($name)} {
      set ::clock_path_limit($name) $limit
    }
  }
}
trace add execution ::sta::set_max_transition enter note_slew_limit
set clock_tree_built 1
read_sdc $sdc
trace remove execution ::sta::set_max_transition enter note_slew_limit
if {[array size clock_path_limit] == 0} {
  lappend notes "$mode: no set_max_transition -clock_path in $sdc, so clock pins are held to the Liberty max_transition"
} else {
  lappend notes "$mode: clock-path slew limits from $sdc: [lsort -stride 2 [array get clock_path_limit]]"
}

# Load parasitics
if {$spef eq ""} {
  set_wire_parasitics
  estimate_parasitics -placement
  lappend notes "$corner: no SPEF given, parasitics estimated from placement"
} elseif {![file exists $spef]} {
  error "no parasitics file $spef"
} else {
  read_spef $spef
  lappend notes "$corner: parasitics extracted, $spef"
}

# Walk each clock's tree from its source to the register clock pins
proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}
proc source_net {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [get_nets -quiet [[$bterm getNet] getName]]
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc sink_latency {pin clock} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
  set clock_object [sta::find_clock $clock]
  lassign [$clock_object waveform] rise_time fall_time
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> name source kind]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    if {$kind ne "prop"} {
      error "clock $clock is not propagated at [get_full_name $pin]"
    }
    set latency [expr {1e12 * ([$path arrival] - ($source eq "^" ? $rise_time : $fall_time))}]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
    }
  }
  $paths finish
  return $latest
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    result 0 propagated "$mode $corner $name is not propagated"
  }
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
  set seen_nets {}
  array unset seen
  set sinks {}
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [source_net $pin]
    if {$net eq "" || [info exists seen([get_full_name $net])]} {
      continue
    }
    set seen([get_full_name $net]) 1
    lappend seen_nets [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {$name ni [clock_names $load]} {
        continue
      }
      if {[get_property $load is_register_clock]} {
        lappend sinks $load
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {$name in [clock_names $output]} {
          lappend queue $output
        }
      }
    }
  }

  # Skew and insertion over the sinks, from late arrivals with the SDC's derates
  set limit [expr {[regexp {^lane_clk} $name] ? $lane_insertion_limit : $insertion_limit}]
  set earliest ""
  set latest ""
  set unread 0
  foreach sink $sinks {
    set latency [sink_latency $sink $name]
    if {$latency eq ""} {
      incr unread
      continue
    }
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
      set early_pin [get_full_name $sink]
    }
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
      set late_pin [get_full_name $sink]
    }
  }
  set label "$mode $corner $name"
  if {[llength $sinks] == 0 || $latest eq "" || $unread > 0} {
    result 0 clock_skew "$label: [llength $sinks] sinks, $unread without an arrival"
    result 0 insertion "$label: no arrival measured"
  } else {
    set skew [expr {$latest - $earliest}]
    result [expr {$skew <= $skew_limit}] clock_skew [format "%s: %d sinks, arrival %.1f to %.1f ps, skew %.1f ps, limit %s ps (earliest %s)" \
      $label [llength $sinks] $earliest $latest $skew $skew_limit $early_pin]
    result [expr {$latest <= $limit}] insertion [format "%s: %.1f ps at %s, limit %s ps" $label $latest $late_pin $limit]
  }

  # Slew at every pin of the tree, against Liberty and any clock-path limit
  set worst ""
  set unparsed 0
  foreach net_name $seen_nets {
    sta::redirect_string_begin
    report_check_types -max_slew -net [get_nets $net_name] -max_count 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> pin slew_limit slew slack]} {
      incr unparsed
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 3]} {
      set worst [list $pin $slew_limit $slew $slack Liberty]
    }
  }
  # The slew report of this OpenROAD leaves set_max_transition -clock_path out
  # of its limit, so a clock-path limit is compared pin by pin here.
  set path_limits {}
  foreach key [list $name *] {
    if {[info exists clock_path_limit($key)]} {
      lappend path_limits $clock_path_limit($key)
    }
  }
  if {[llength $path_limits] > 0} {
    set path_limit [tcl::mathfunc::min {*}$path_limits]
    set tree_pins [get_property $clock sources]
    foreach net_name $seen_nets {
      lappend tree_pins {*}[get_pins -of_objects [get_nets $net_name]]
    }
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        incr unparsed
        continue
      }
      set slack [expr {$path_limit - $slew}]
      if {$worst eq "" || $slack < [lindex $worst 3]} {
        set worst [list [get_full_name $pin] $path_limit $slew $slack "SDC clock path"]
      }
    }
  }
  if {$worst eq "" || $unparsed > 0} {
    result 0 clock_slew "$label: slew not read on $unparsed nets or pins of [llength $seen_nets] nets"
  } else {
    lassign $worst pin slew_limit slew slack source
    result [expr {$slack >= 0}] clock_slew [format "%s: %d nets, worst %.1f ps at %s, limit %.1f ps (%s)" \
      $label [llength $seen_nets] $slew $pin $slew_limit $source]
  }
}

write_report $::env(CHECK_PART) "Clock tree check of $db_file, $mode at the $corner corner" $notes

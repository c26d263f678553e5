# Clock path trace: each stage of a clock's path to chosen sinks, from the
# source's rising and falling edges, and the rise-fall spread at every sink.
#
#   TRACE_DB       routed database
#   TRACE_SPEF     its parasitics
#   TRACE_LIBS     one corner's Liberty files
#   TRACE_SDC      the mode's constraints
#   TRACE_CLOCK    the clock to follow
#   TRACE_PINS     sink pins to trace stage by stage ("latest" for the latest sink)
#   TRACE_PATH     max or min arrivals
#   TRACE_DERATE   1 to keep the constraints' derates, 0 to remove them
#   TRACE_REPORT   report file
#   TRACE_ECO      optional Tcl file with a trial change, applied to the
#                  database in this session only
#   TRACE_ECO_TIMED  optional Tcl file with a trial that needs timing,
#                  sourced once the constraints and parasitics are read
#   TRACE_SLACK    1 to add the worst setup (max) and hold (min) slack
#
# A sink's latency from a source edge is its arrival from that edge less the
# edge's time in the clock's waveform. The spread, latency from the falling
# edge less latency from the rising edge, is the sink's duty-cycle distortion:
# with a 50% source, one of its phases is half a period less that spread's size.

source [file join [file dirname [info script]] common.tcl]

foreach var {TRACE_DB TRACE_SPEF TRACE_LIBS TRACE_SDC TRACE_CLOCK TRACE_PINS TRACE_PATH TRACE_DERATE TRACE_REPORT} {
  if {![info exists ::env($var)]} {
    error "trace_clock: $var is not set"
  }
}
set clock_name $::env(TRACE_CLOCK)
set min_max $::env(TRACE_PATH)
if {$min_max ni {min max}} {
  error "trace_clock: TRACE_PATH must be min or max, not $min_max"
}

read_views $::env(TRACE_LIBS)
read_db $::env(TRACE_DB)
# A trial change to the database copy in this session, before timing
if {[info exists ::env(TRACE_ECO)] && $::env(TRACE_ECO) ne ""} {
  source $::env(TRACE_ECO)
}
set clock_tree_built 1
read_sdc $::env(TRACE_SDC)
if {!$::env(TRACE_DERATE)} {
  unset_timing_derate
}
read_spef $::env(TRACE_SPEF)

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} {
  error "trace_clock: no clock $clock_name in $::env(TRACE_SDC)"
}
lassign [$clock waveform] rise_time fall_time

proc clock_names {pin} {
  set names {}
  foreach c [get_property $pin clocks] {
    lappend names [get_name $c]
  }
  return $names
}

# Latency at a pin from the source's rising (^) or falling (v) edge, in ps,
# or "" where no path of the clock reaches it from that edge
proc latency {pin source_edge {clock_name ""}} {
  if {$clock_name eq ""} {
    set clock_name $::clock_name
  }
  set edge_clock [sta::find_clock $clock_name]
  lassign [$edge_clock waveform] rise_time fall_time
  set found ""
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $::min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> name source kind]} {
          continue
        }
        if {$name ne $clock_name || $source ne $source_edge} {
          continue
        }
        if {$kind ne "prop"} {
          error "trace_clock: $clock_name is not propagated at [get_full_name $pin]"
        }
        set value [expr {1e12 * ([$path arrival] - ($source eq "^" ? $rise_time : $fall_time))}]
        if {$found eq "" || ($::min_max eq "max" ? $value > $found : $value < $found)} {
          set found [list $value $rf]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc net_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [get_nets -quiet [[$bterm getNet] getName]]
  }
  return [get_nets -quiet -of_objects $pin]
}

# Clock sinks: register clock pins and macro clock pins reached by the clock
proc sinks {} {
  set queue [get_property $::clock sources]
  set result {}
  array set seen {}
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [net_of $pin]
    if {$net eq "" || $net eq "NULL" || [info exists seen([get_full_name $net])]} {
      continue
    }
    set seen([get_full_name $net]) 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {$::clock_name ni [clock_names $load]} {
        continue
      }
      if {[get_property $load is_register_clock]} {
        lappend result $load
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {$::clock_name in [clock_names $output]} {
          lappend queue $output
        }
      }
    }
  }
  return $result
}

# The pins of the clock's path from its source to a sink, source first
proc path_pins {sink} {
  set pin $sink
  set clock_name $::clock_name
  set pins [list [list $sink $clock_name]]
  for {set step 0} {$step < 200} {incr step} {
    set direction [get_property $pin direction]
    if {[string first / [get_full_name $pin]] < 0} {
      return $pins
    }
    if {$direction eq "input"} {
      set net [net_of $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set from_port 0
      if {[llength $driver] == 0} {
        set driver [get_ports -quiet -of_objects $net]
        set from_port 1
      }
      if {[llength $driver] != 1} {
        error "trace_clock: [get_full_name $net] has [llength $driver] drivers"
      }
      set pin [lindex $driver 0]
      if {$from_port} {
        set pin [[sta::top_instance] find_pin [get_name $pin]]
      }
    } else {
      # At a generated clock's source, go on with the clock that reaches its input
      set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      set carried 0
      foreach input $inputs {
        if {$clock_name in [clock_names $input]} {
          set carried 1
        }
      }
      set best ""
      foreach input $inputs {
        foreach input_clock [clock_names $input] {
          if {$carried && $input_clock ne $clock_name} {
            continue
          }
          set late [latency $input ^ $input_clock]
          if {$late eq ""} {
            continue
          }
          if {$best eq "" || [lindex $late 0] > [lindex $best 1]} {
            set best [list $input [lindex $late 0] $input_clock]
          }
        }
      }
      if {$best eq ""} {
        error "trace_clock: no input of [get_full_name $pin] has a clock latency"
      }
      lassign $best pin - clock_name
    }
    set pins [linsert $pins 0 [list $pin $clock_name]]
  }
  error "trace_clock: the path to [get_full_name $sink] has over 200 pins"
}

proc stage_text {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [list port $name]
  }
  return [list [get_property [get_cells -of_objects $pin] ref_name] $name]
}

# A trial that needs timing (a search over cells) runs here, with the
# constraints and parasitics loaded
if {[info exists ::env(TRACE_ECO_TIMED)] && $::env(TRACE_ECO_TIMED) ne ""} {
  source $::env(TRACE_ECO_TIMED)
}

set handle [open $::env(TRACE_REPORT) w]
puts $handle "Clock path trace of $::env(TRACE_DB) with $::env(TRACE_SPEF)"
puts $handle "clock $clock_name, $min_max arrivals, derates [expr {$::env(TRACE_DERATE) ? {kept} : {removed}}], constraints $::env(TRACE_SDC)"
puts $handle "libraries: [lmap lib $::env(TRACE_LIBS) {file tail $lib}]"
puts $handle "latency in ps from the source's rising (rise) and falling (fall) edge; spread = fall - rise; step = change from the pin before"

# Every sink's latencies
set sink_rows {}
set unread 0
set inverted 0
foreach sink [sinks] {
  set r [latency $sink ^]
  set f [latency $sink v]
  if {$r eq "" || $f eq ""} {
    incr unread
    continue
  }
  lappend sink_rows [list [get_full_name $sink] [lindex $r 0] [lindex $f 0]]
  if {[lindex $r 1] ne "rise"} {
    incr inverted
  }
}
if {[llength $sink_rows] == 0 || $unread > 0} {
  close $handle
  error "trace_clock: [llength $sink_rows] sinks read, $unread without both latencies"
}
set by_rise [lsort -real -index 1 $sink_rows]
set by_spread [lsort -real -command {apply {{a b} {
  set x [expr {[lindex $a 2] - [lindex $a 1]}]
  set y [expr {[lindex $b 2] - [lindex $b 1]}]
  expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
}}} $sink_rows]
set low [lindex $by_spread 0]
set high [lindex $by_spread end]
puts $handle [format "sinks %d: rise latency %.1f to %.1f ps (latest %s)" [llength $sink_rows] \
  [lindex $by_rise 0 1] [lindex $by_rise end 1] [lindex $by_rise end 0]]
puts $handle "sinks whose rising source edge arrives as a falling edge: $inverted"
puts $handle [format "spread %.1f ps at %s to %.1f ps at %s" \
  [expr {[lindex $low 2] - [lindex $low 1]}] [lindex $low 0] [expr {[lindex $high 2] - [lindex $high 1]}] [lindex $high 0]]

# Every sink of a clock with few sinks
if {[llength $sink_rows] <= 400} {
  puts $handle ""
  puts $handle [format "%-9s %-9s %-8s %s" rise fall spread sink]
  foreach row [lsort -index 0 $sink_rows] {
    lassign $row name r f
    puts $handle [format "%-9.1f %-9.1f %-8.1f %s" $r $f [expr {$f - $r}] $name]
  }
}

# Stage by stage
set pins {}
foreach name $::env(TRACE_PINS) {
  lappend pins [expr {$name eq "latest" ? [lindex $by_rise end 0] : $name}]
}
foreach sink_name $pins {
  set sink [get_pins $sink_name]
  puts $handle ""
  puts $handle "path to $sink_name"
  puts $handle [format "%-9s %-9s %-9s %-9s %-8s %-8s %-8s %-6s %-26s %-12s %s" rise step fall step spread slew_r slew_f fanout cell clock pin]
  set last_r ""
  set last_f ""
  foreach step_pin [path_pins $sink] {
    lassign $step_pin pin step_clock
    set r [lindex [latency $pin ^ $step_clock] 0]
    set f [lindex [latency $pin v $step_clock] 0]
    lassign [stage_text $pin] cell name
    set fanout ""
    if {[get_property $pin direction] ne "input" || [string first / $name] < 0} {
      set net [net_of $pin]
      set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    set slew_r [get_property $pin slew_${min_max}_rise]
    set slew_f [get_property $pin slew_${min_max}_fall]
    puts $handle [format "%-9.1f %-9s %-9.1f %-9s %-8.1f %-8.1f %-8.1f %-6s %-26s %-12s %s" $r \
      [expr {$last_r eq "" ? "" : [format %.1f [expr {$r - $last_r}]]}] $f \
      [expr {$last_f eq "" ? "" : [format %.1f [expr {$f - $last_f}]]}] \
      [expr {$f - $r}] $slew_r $slew_f $fanout $cell $step_clock $name]
    set last_r $r
    set last_f $f
  }
}
# Worst setup and hold slack of the session over every path, with
# TRACE_SLACK = 1
if {[info exists ::env(TRACE_SLACK)] && $::env(TRACE_SLACK)} {
  puts $handle ""
  foreach delay {max min} {
    sta::redirect_string_begin
    report_worst_slack -$delay -digits 1
    puts $handle "all paths, $delay: [string trim [sta::redirect_string_end]]"
  }
}
close $handle
puts "trace_clock: [llength $sink_rows] sinks, report $::env(TRACE_REPORT)"

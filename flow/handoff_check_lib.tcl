# Timing model read-back
set results {}
set misses 0

proc result {ok name detail} {
  lappend ::results [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr ::misses
  }
  puts [lindex $::results end]
}

proc finish {} {
  set handle [open $::env(HANDOFF_REPORT) w]
  puts $handle [join $::results \n]
  puts $handle "misses: $::misses"
  close $handle
  exit [expr {$::misses > 0}]
}

set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)

# Compare the corners of each mode: every view's clock-to-output figures
# must rise from FF through TT to SS
if {![info exists ::env(HANDOFF_VIEW)]} {
  foreach view $::env(HANDOFF_VIEWS) {
    set file $out/reports/check_$view.txt
    if {[catch {open $file r} handle]} {
      result 0 corners_$view "no report $file"
      continue
    }
    foreach line [split [read $handle] \n] {
      if {[regexp {^figure (\S+) (\S+)$} $line -> name value]} {
        set figure($view,$name) $value
      }
    }
    close $handle
  }
  set modes {}
  foreach view $::env(HANDOFF_VIEWS) {
    regexp {^(.*)_([A-Z]+)$} $view -> mode corner
    if {$mode ni $modes} {
      lappend modes $mode
    }
  }
  foreach mode $modes {
    foreach name {output_max_ps output_min_ps} {
      set values {}
      foreach corner {FF TT SS} {
        if {[info exists figure(${mode}_$corner,$name)]} {
          lappend values $figure(${mode}_$corner,$name)
        } else {
          lappend values none
        }
      }
      lassign $values fast typical slow
      set ordered [expr {"none" ni $values && $fast < $typical && $typical < $slow}]
      result $ordered corners_$mode [format "%s FF %s, TT %s, SS %s" $name {*}$values]
    }
  }
  finish
}

set view $::env(HANDOFF_VIEW)
regexp {^(.*)_([A-Z]+)$} $view -> mode corner
set lib_name ${design}_$view
set lib_file $out/lib/$lib_name.lib
source $out/work/block.tcl

# Read the model
if {[catch {read_liberty $lib_file} message]} {
  result 0 lib_read_$view "$lib_file: $message"
  finish
}
set cell [get_lib_cell -quiet $lib_name/$design]
if {$cell eq ""} {
  result 0 lib_read_$view "$lib_file holds no cell $lib_name/$design"
  finish
}
result 1 lib_read_$view "$lib_file read, cell $lib_name/$design"

# Compare the nominal corner with the kit's sequential cells at that corner
proc nominal {file} {
  set handle [open $file r]
  set text [read $handle 20000]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] ||
      ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    return {}
  }
  return [format "%.2f V %.0f C" $voltage $temperature]
}
set kit_lib [lsearch -inline -regexp $::env(HANDOFF_LIBS_$corner) {_SEQ_.*\.lib$}]
set expected [nominal $kit_lib]
set found [nominal $lib_file]
result [expr {$expected ne {} && $found eq $expected}] lib_corner_$view "model at $found, the kit's $corner at $expected"

# Compare the pins with the block's ports
set lib_pins {}
foreach pin [get_lib_pins $lib_name/$design/*] {
  if {![$pin is_bus]} {
    dict set lib_pins [get_property $pin name] [get_property $pin direction]
  }
}
set missing {}
set wrong {}
foreach port $facts(ports) {
  lassign $port name io_type sig_type
  if {![dict exists $lib_pins $name]} {
    lappend missing $name
  } elseif {$sig_type eq "SIGNAL" && [string toupper [dict get $lib_pins $name]] ne $io_type} {
    lappend wrong "$name [dict get $lib_pins $name]"
  }
}
set extra [expr {[dict size $lib_pins] - [llength $facts(ports)] + [llength $missing]}]
result [expr {[llength $missing] == 0 && $extra == 0 && [llength $wrong] == 0}] lib_pins_$view \
  "[dict size $lib_pins] pins for [llength $facts(ports)] ports, [llength $missing] missing [lrange $missing 0 4],\
   $extra extra, [llength $wrong] of another direction [lrange $wrong 0 4]"

# Count the arcs at each pin
foreach arc_set [$cell timing_arc_sets] {
  set role [string map {" " _} [$arc_set role]]
  set to [get_property [$arc_set to] name]
  dict lappend roles $to $role
  if {$role eq "Reg_Clk_to_Q"} {
    set related($to) [get_property [$arc_set from] name]
  }
}
proc has {pin role} {
  return [expr {[dict exists $::roles $pin] && $role in [dict get $::roles $pin]}]
}

# Each clock port needs its latency, each output an arc from a clock, and
# each data input its setup and hold, except the test pins that the mode
# holds by case analysis, and hold from a reset, which the functional
# modes declare false
set held [dict get {func_opt10 {scan_mode scan_en} func_opt7 {scan_mode scan_en} scan_shift {scan_mode}} $mode]
set clocks $::env(CLOCK_PORTS)
set no_latency {}
set untimed_outputs {}
set no_setup {}
set no_hold {}
set timed_held {}
foreach port $facts(ports) {
  lassign $port name io_type sig_type
  if {$sig_type ne "SIGNAL" || ![dict exists $lib_pins $name]} {
    continue
  }
  if {$name in $clocks} {
    if {![has $name min_clock_tree_path] || ![has $name max_clock_tree_path]} {
      lappend no_latency $name
    }
  } elseif {$io_type eq "OUTPUT"} {
    if {![has $name Reg_Clk_to_Q] && ![has $name combinational]} {
      lappend untimed_outputs $name
    }
  } elseif {$name in $held} {
    if {[dict exists $roles $name]} {
      lappend timed_held $name
    }
  } else {
    if {![has $name setup]} {
      lappend no_setup $name
    }
    if {![has $name hold] && !($mode ne "scan_shift" && [string match rst_* $name])} {
      lappend no_hold $name
    }
  }
}
result [expr {[llength $no_latency] == 0}] lib_latency_$view \
  "[llength $clocks] clock ports, [llength $no_latency] without latency arcs [lrange $no_latency 0 4]"
result [expr {[llength $untimed_outputs] == 0}] lib_outputs_$view \
  "[llength $untimed_outputs] outputs without an arc [lrange $untimed_outputs 0 4]"
result [expr {[llength $no_setup] == 0 && [llength $no_hold] == 0}] lib_inputs_$view \
  "[llength $no_setup] data inputs without setup [lrange $no_setup 0 4], [llength $no_hold] without hold [lrange $no_hold 0 4]"
result [expr {[llength $timed_held] == 0}] lib_held_$view "pins held by case analysis: $held, [llength $timed_held] of them timed"

# Link the model into a one-instance top and time it with propagated clocks
set buses {}
foreach port $facts(ports) {
  set name [lindex $port 0]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } elseif {[lindex $port 2] eq "SIGNAL"} {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [string tolower [lindex [lsearch -exact -inline -index 0 $facts(ports) [expr {$bits eq {} ? $base : "$base\[[lindex $bits 0]\]"}]] 1]]
  set range [expr {$bits eq {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set wrapper $out/work/top_$view.v
set handle [open $wrapper w]
puts $handle "module handoff_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design handoff_top

set period 10000
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set outputs 0
foreach name [array names related] {
  set_output_delay 0 -clock $related($name) [get_ports $name]
  incr outputs
}
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set timed [expr {$outputs > 0 && $setup > 0 && $setup < $period && $hold > 0 && $hold < $period}]
result $timed lib_link_$view [format "linked into a top, %d outputs timed, latest %.1f ps, earliest %.1f ps after the clock port" \
  $outputs [expr {$period - $setup}] $hold]
if {$timed} {
  lappend results [format "figure output_max_ps %.1f" [expr {$period - $setup}]]
  lappend results [format "figure output_min_ps %.1f" $hold]
}

finish

# Estimated against extracted timing
#
# STUDY_PART=clock_slew: every register and clock gate clock pin at TT in
# func_opt10, worst slew by driver. STUDY_PART=hold: the worst hold path of
# every endpoint under STUDY_SLACK_PS at FF in STUDY_MODE, with its class.
# STUDY_PARASITICS is placement, global_routing or a SPEF file.
source [file join [file dirname [info script]] .. common.tcl]

set part $::env(STUDY_PART)
set parasitics $::env(STUDY_PARASITICS)
set output $::env(STUDY_OUTPUT)
set sdc_variables {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT}

proc load_parasitics {source} {
  set_wire_parasitics
  if {$source eq "placement"} {
    estimate_parasitics -placement
  } elseif {$source eq "global_routing"} {
    if {![grt::have_routes]} {
      error "no global routing in the database"
    }
    estimate_parasitics -global_routing
  } elseif {[file exists $source]} {
    read_spef $source
  } else {
    error "parasitics $source: neither placement, global_routing nor a file"
  }
}

# Read one corner and one mode, as sign-off does
if {$part eq "clock_slew"} {
  read_views $::env(TYP_LIBS)
  set mode func_opt10
} elseif {$part eq "hold"} {
  read_views $::env(FAST_LIBS)
  set mode $::env(STUDY_MODE)
} else {
  error "unknown study part $part"
}
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env([dict get $sdc_variables $mode])
load_parasitics $parasitics

set handle [open $output w]

# Worst clock pin slew behind each driver
if {$part eq "clock_slew"} {
  set drivers [dict create]
  foreach inst [get_cells *] {
    if {![regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK clk}} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "[get_full_name $pin] has no single driver"
      }
      set cell [get_cells -of_objects [lindex $driver 0]]
      set name [get_full_name $cell]
      if {![dict exists $drivers $name]} {
        dict set drivers $name [list [get_property $cell ref_name] 0 0.0]
      }
      lassign [dict get $drivers $name] master count worst
      dict set drivers $name [list $master [expr {$count + 1}] [expr {max($worst, $slew)}]]
    }
  }
  dict for {name entry} $drivers {
    lassign $entry master count worst
    puts $handle [format "%s %s %d %.2f" $name $master $count $worst]
  }
  log_step "[dict size $drivers] clock drivers written to $output"
}

# Worst hold path of each endpoint, by class
if {$part eq "hold"} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(STUDY_SLACK_PS)]
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    set end_port [expr {[get_ports -quiet $end_name] ne ""}]
    set start_port [expr {[get_ports -quiet $start_name] ne ""}]
    if {$end_port || $start_port} {
      set class port
    } elseif {[regexp {^fakeram} [get_property [get_cells -of_objects $end] ref_name]] ||
              [regexp {^fakeram} [get_property [get_cells -of_objects $start] ref_name]]} {
      set class macro
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
      set class scan_shift
    } else {
      set class register
    }
    puts $handle [format "%s %s %.2f %s" $end_name $class [get_property $path slack] $start_name]
  }
  log_step "[llength $paths] endpoints under $::env(STUDY_SLACK_PS) ps written to $output"
}
close $handle

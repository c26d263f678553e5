# Shared flow helpers

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc log_step {text} {
  puts "== [file rootname [file tail [info script]]]: $text"
}

# Read the LEFs and one corner's Liberty, the slow one unless given
proc read_views {{libs {}}} {
  if {$libs eq {}} {
    set libs $::env(SLOW_LIBS)
  }
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  # The kit's libraries time some pins from outputs, which is harmless
  suppress_message STA 1212
  suppress_message STA 1111
  foreach lib $libs {
    read_liberty $lib
  }
}

# One line of a check report, counted in ::misses when it fails
proc result {ok name detail} {
  lappend ::results [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr ::misses
  }
  puts [lindex $::results end]
}

proc load_checkpoint {name} {
  read_views
  read_db $::build/$name.odb
  set_cell_padding
}

# Keep a free site beside every cell, which eases pin access on M1 and M2
proc set_cell_padding {} {
  set_placement_padding -global -right $::env(CELL_PAD_SITES)
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
      lappend found $inst
    }
  }
  return $found
}

proc block_property {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "database has no property $name"
  }
  return [$property getValue]
}

proc set_block_property {name value} {
  set block [ord::get_db_block]
  set property [odb::dbProperty_find $block $name]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbDoubleProperty_create $block $name $value
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Clock root of a clock pin, traced up through buffers, inverters and clock
# gates, stopping at an input port or at a lane mux output
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_lane_mux([0-9]+)\.u_test_mux$} [$inst getName] -> lane]} {
      return lane_clk$lane
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_sync_capture {name} {
  return [regexp {\.meta(\[[0-9]+\])?_reg$} [plain_name $name]]
}

proc is_scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [plain_name $name]]} {
      return 1
    }
  }
  return 0
}

# Load modes as scenes, one for each corner given (slow, fast). The
# constraints leave scan_en free when iwf_flow is set, so that no clock gate
# is held shut in the flow.
proc load_modes {modes corners} {
  if {"fast" in $corners} {
    foreach lib $::env(FAST_LIBS) {
      read_liberty $lib
    }
  }
  set files {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT}
  set ::iwf_flow 1
  set ::sdc_warnings {}
  foreach mode $modes {
    # The sign-off SDC helper refuses a port that already has an input delay
    # with a reference pin, and after the tree every mode sets its own: forget
    # the last mode's before reading the next
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    set sdc $::env([dict get $files $mode])
    if {![file exists $sdc]} {
      error "no constraints for mode $mode: $sdc"
    }
    tee -variable text [list read_sdc -mode $mode $sdc]
    foreach line [split $text \n] {
      if {[regexp {WARNING|ERROR} $line]} {
        lappend ::sdc_warnings "$mode: $line"
      }
    }
    foreach corner $corners {
      set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
  foreach line $::sdc_warnings {
    puts "constraint warning, $line"
  }
}

proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The kit estimates clock wires at 51 ohm/um, while the trees run on M5 at 19
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Repair buffers join no group, so one left inside an exclusive region cannot
# be legalized: give it to the region it sits in
proc adopt_region_strays {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  log_step "$adopted cells joined the region they were placed in"
}

# Constraint check in every mode
source [file join [file dirname [info script]] common.tcl]

set db_file $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
read_views
read_db $db_file

# Read the mode as sign-off does, with scan_en held where the mode holds it
set mode $::env(CHECK_MODE)
set variable [dict get {func_opt10 SDC_FUNC_OPT10 func_opt7 SDC_FUNC_OPT7 scan_shift SDC_SCAN_SHIFT} $mode]
set sdc $::env($variable)
set misses {}
if {![file exists $sdc]} {
  lappend misses "no constraints file $sdc"
} else {
  if {[catch {tee -variable text [list read_sdc $sdc]} message]} {
    lappend misses "read_sdc failed: $message"
    set text ""
  }
  foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend misses "constraint: $line"
    }
  }

  # The functional modes false-path the scan chain heads, which then read as
  # unconstrained; count only the endpoints that no written exception covers.
  set excepted {}
  if {$mode ne "scan_shift"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend excepted [$bterm getName]
      }
      if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$bterm getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[string match {BUF*} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
              }
            }
          } else {
            lappend excepted [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    }
  }

  # Look for endpoints and registers that nothing times
  tee -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set handle [open $build/logs/check_setup_$mode.log w]
  puts $handle $setup
  close $handle
  set what ""
  set listed {}
  foreach line [split $setup \n] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what]} {
      dict set listed $what {}
    } elseif {[regexp {^\s+(\S+)} $line -> name] && $what ne ""} {
      dict lappend listed $what $name
    } elseif {[string trim $line] ne ""} {
      lappend misses "check_setup: $line"
    }
  }
  dict for {what names} $listed {
    set left {}
    foreach name $names {
      if {$what ne "unconstrained endpoints" || [lsearch -exact $excepted $name] < 0} {
        lappend left $name
      }
    }
    if {[llength $left] > 0 || [llength $names] == 0} {
      lappend misses "[llength $left] $what: [lrange $left 0 4]"
    } else {
      puts "check_constraints: [llength $names] $what are scan chain ends under the functional false paths"
    }
  }
}

# Write the report
set handle [open $report_file w]
puts $handle "Constraint check of $db_file in $mode"
foreach miss $misses {
  puts $handle "MISS $miss"
}
puts $handle "misses: [llength $misses]"
close $handle
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses] > 0} {
  puts "check_constraints: [llength $misses] misses in $mode, see $report_file"
  exit 1
}
puts "check_constraints: $mode is fully constrained"

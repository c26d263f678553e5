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

  # Look for endpoints and registers that nothing times
  tee -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set section ""
  set handle [open $build/logs/check_setup_$mode.log w]
  puts $handle $setup
  close $handle
  foreach line [split $setup \n] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what]} {
      lappend misses "$count $what"
    } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
      lappend misses "check_setup: $line"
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

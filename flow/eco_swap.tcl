# Slew misses left after the ECO's routing, mended by threshold swaps.
# A swap to the SLVT flavour keeps the cell's outline and pins, so the routed
# wires and their extracted parasitics stay valid and nothing is routed again.
# The ECO repairs slew before it routes, on estimated wires for its new nets;
# the routing can then leave a net longer than estimated.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint eco
set ::clock_tree_built 1
load_modes $::env(REPAIR_MODES) slow
set spef $build/eco.spef
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef

# The pins over their slew limit, by name, from the checker's own report
proc slew_violators {file} {
  report_check_types -violators -max_slew > $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "unread slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

# The instance that drives the net of a pin
proc net_driver {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no pin $name"
    }
    set net [$bterm getNet]
  } else {
    set net [$iterm getNet]
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set report {}
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators $build/reports/eco_swap_slew_$round.txt]
  log_step "round $round: [llength $pins] pins over the slew limit at SS"
  if {[llength $pins] == 0} {
    break
  }
  set changed 0
  foreach pin $pins {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      lappend report "$pin: no driving cell"
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
      lappend report "$pin: driver [$driver getName] is $master already"
      continue
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
      lappend report "$pin: no $faster"
      continue
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] $faster
    lappend report "$pin: [$driver getName] $master to $faster"
    incr swaps
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set left [slew_violators $build/reports/eco_swap_slew_after.txt]
set handle [open $build/reports/eco_swap.txt w]
puts $handle [join $report \n]
puts $handle "[llength $left] pins over the slew limit at SS after $swaps swaps"
close $handle
log_step "$swaps threshold swaps, [llength $left] pins left over the slew limit at SS"
report_timing_summary eco_swap slow
check_slvt_share
save_checkpoint eco_swap

# Trial: a clock tree's buffers (and, with TRIAL_GATES = 1, its clock gates)
# in another threshold voltage, by swapping masters on a database copy.
# Masters of one footprint in each flavour, so the routing stands.
#   TRIAL_CLOCK_PORT  the clock port whose tree is swapped
#   TRIAL_VT          target suffix: SL (SLVT), L (LVT) or R (RVT)
#   TRIAL_GATES       1 to swap the clock gates too
#   TRIAL_EXCLUDE     optional glob of instance names to leave as they are
set trial_block [ord::get_db_block]
set trial_vt $::env(TRIAL_VT)
set trial_gates [expr {[info exists ::env(TRIAL_GATES)] && $::env(TRIAL_GATES)}]
set trial_exclude [expr {[info exists ::env(TRIAL_EXCLUDE)] ? $::env(TRIAL_EXCLUDE) : ""}]
set trial_port [$trial_block findBTerm $::env(TRIAL_CLOCK_PORT)]
if {$trial_port eq "NULL"} {
  error "clock_tree_vt: no port $::env(TRIAL_CLOCK_PORT)"
}
set trial_queue [list [$trial_port getNet]]
array set trial_seen {}
set trial_swapped 0
set trial_kept 0
set trial_excluded 0
while {[llength $trial_queue] > 0} {
  set net [lindex $trial_queue 0]
  set trial_queue [lrange $trial_queue 1 end]
  if {[info exists trial_seen([$net getName])]} {
    continue
  }
  set trial_seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer [regexp {^(BUF|HB|INV)} $master]
    set gate [regexp {^ICG} $master]
    if {!$buffer && !$gate} {
      continue
    }
    if {$trial_exclude ne "" && [string match $trial_exclude [$inst getName]]} {
      incr trial_excluded
    } elseif {$buffer || $trial_gates} {
      if {[regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$trial_vt" twin_name] && $twin_name ne $master} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
          error "clock_tree_vt: cannot swap [$inst getName] to $twin_name"
        }
        incr trial_swapped
      } else {
        incr trial_kept
      }
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend trial_queue [$out getNet]
      }
    }
  }
}
puts "clock_tree_vt: $trial_swapped cells of the $::env(TRIAL_CLOCK_PORT) tree swapped to $trial_vt, $trial_kept already $trial_vt, $trial_excluded excluded, gates [expr {$trial_gates ? {included} : {left}}]"

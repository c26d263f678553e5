# Swap the buffers of one clock port's tree, and optionally its clock gates,
# to their twins of another threshold voltage. The twins share a footprint,
# so placement and any routing stand. Returns the number of cells swapped.
#   port     the clock port whose tree is swapped
#   vt       target suffix: SL (SLVT), L (LVT) or R (RVT)
#   gates    1 to swap the clock gates too
#   exclude  glob of instance names to leave as they are, or ""
proc swap_clock_tree_vt {port vt gates exclude} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "swap_clock_tree_vt: no port $port"
  }
  set queue [list [$bterm getNet]]
  array set seen {}
  set swapped 0
  set kept 0
  set excluded 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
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
      if {$exclude ne "" && [string match $exclude [$inst getName]]} {
        incr excluded
      } elseif {$buffer || $gates} {
        if {[regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" twin_name] && $twin_name ne $master} {
          set twin [[ord::get_db] findMaster $twin_name]
          if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
            error "swap_clock_tree_vt: cannot swap [$inst getName] to $twin_name"
          }
          incr swapped
        } else {
          incr kept
        }
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  puts "swap_clock_tree_vt: $swapped cells of the $port tree swapped to $vt, $kept already $vt, $excluded excluded, gates [expr {$gates ? {included} : {left}}]"
  return $swapped
}

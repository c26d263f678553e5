# Clock tree buffers as pairs of inverters. Each buffer in the tree below a
# net becomes its second inverter, in its place, and a new first inverter on
# its site takes its input; detailed placement then legalizes the new cell.
# With a 50% source, the buffers' own falling outputs are slower than their
# rising ones and the shortfall adds up level by level, while a pair whose
# inverters are sized apart undoes part of what the stages ahead of it give.
#   net_name  the net that the tree hangs from (a lane mux output)
#   first     master of the new first inverter
#   second    master that replaces each buffer
#   pattern   glob of the buffer masters to replace
# Returns the number of buffers replaced.
proc clock_tree_inverter_pairs {net_name first second pattern} {
  set block [ord::get_db_block]
  set first_master [[ord::get_db] findMaster $first]
  set second_master [[ord::get_db] findMaster $second]
  if {$first_master eq "NULL" || $second_master eq "NULL"} {
    error "clock_tree_inverter_pairs: no master $first or $second"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock_tree_inverter_pairs: no net $net_name"
  }
  # Collect the tree's buffers first, then change them
  set queue [list $net]
  set buffers {}
  array set seen {}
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
      if {![string match $pattern [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  foreach inst $buffers {
    set name [$inst getName]
    if {![$inst swapMaster $second_master]} {
      error "clock_tree_inverter_pairs: $name cannot take $second"
    }
    set input [$inst findITerm A]
    set old_net [$input getNet]
    set new_net [odb::dbNet_create $block ${name}_pair_net]
    $new_net setSigType CLOCK
    set new_inst [odb::dbInst_create $block $first_master ${name}_pair]
    lassign [$inst getLocation] x y
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    $input disconnect
    [$new_inst findITerm A] connect $old_net
    [$new_inst findITerm Y] connect $new_net
    $input connect $new_net
  }
  puts "clock_tree_inverter_pairs: [llength $buffers] buffers below $net_name as $first and $second"
  return [llength $buffers]
}

# A non-inverting clock cell as its inverting twin followed by an inverter,
# on its site: OR2 as NOR2 and INV, AO22 as AOI22 and INV. The function and
# the pin names stay, and detailed placement then legalizes the new inverter.
proc clock_cell_inverting {inst_name inverting inverter} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set inverting_master [[ord::get_db] findMaster $inverting]
  set inverter_master [[ord::get_db] findMaster $inverter]
  if {$inst eq "NULL" || $inverting_master eq "NULL" || $inverter_master eq "NULL"} {
    error "clock_cell_inverting: no $inst_name, $inverting or $inverter"
  }
  if {![$inst swapMaster $inverting_master]} {
    error "clock_cell_inverting: $inst_name cannot take $inverting"
  }
  set output [$inst findITerm Y]
  set old_net [$output getNet]
  set new_net [odb::dbNet_create $block ${inst_name}_inv_net]
  $new_net setSigType CLOCK
  set new_inst [odb::dbInst_create $block $inverter_master ${inst_name}_inv]
  lassign [$inst getLocation] x y
  $new_inst setLocation $x $y
  $new_inst setPlacementStatus PLACED
  $output disconnect
  $output connect $new_net
  [$new_inst findITerm A] connect $new_net
  [$new_inst findITerm Y] connect $old_net
  puts "clock_cell_inverting: $inst_name as $inverting and $inverter"
}

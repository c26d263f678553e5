# Scan flop swap
source [file join [file dirname [info script]] common.tcl]

load_checkpoint pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "the design has no scan_en port"
}
set se_net [$scan_en getNet]
if {$se_net eq "NULL"} {
  set se_net [odb::dbNet_create $block scan_en]
  $scan_en connect $se_net
}

# Swap each DFFHQN for the SDFH of the same drive and threshold
set swapped 0
set kept 0
array set by_master {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$old_master getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  if {[is_scan_excluded $name]} {
    incr kept
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_$suffix]
  if {$new_master eq "NULL"} {
    error "no scan twin SDFHx${drive}_$suffix for $name"
  }

  # Create the twin beside the old flop, then move the nets across
  set twin [odb::dbInst_create $block $new_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $se_net
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
  incr by_master([$old_master getName])
}

foreach master [lsort [array names by_master]] {
  log_step [format "%-24s %6d swapped" $master $by_master($master)]
}
log_step "$swapped flops swapped for scan flops, $kept left out by name"
if {$swapped == 0} {
  error "no flop was swapped"
}

# Check that no plain positive-edge flop is left outside the exclusions
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master_name] && ![is_scan_excluded [$inst getName]]} {
    error "[$inst getName] ($master_name) was not swapped"
  }
}

# Report the flops that stay off the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_flop $master_name] && ![regexp {^SDFH} $master_name]} {
    log_step "not scanned: [$inst getName] ($master_name)"
  }
}

global_connect
save_checkpoint scan_replace

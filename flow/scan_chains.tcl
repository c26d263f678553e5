# Scan chain stitching

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Remove the tie and buffer cells that drove an output port before stitching
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        return
      }
    }
    set upstream "NULL"
    if {$driver ne ""} {
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        return
      }
      set input [$driver getFirstInput]
      if {$input ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Net behind the buffers that a port drives alone
proc past_buffers {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set next ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set next [$pin getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# Input pin of the buffers that lead from a chain's last flop to its port
# alone, so that a restitched chain keeps the port buffer. A buffer whose
# output also feeds logic ends the walk.
proc buffer_from_flop {net} {
  set pin ""
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set sinks [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks != 1 || $driver eq ""} {
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set pin [$driver getFirstInput]
    set net [$pin getNet]
  }
  if {$pin eq "" || $net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(SDFH|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return $pin
    }
  }
  return ""
}

proc stitch_scan_chains {report_file order} {
  set block [ord::get_db_block]
  set max_flops $::env(SCAN_MAX_FLOPS)
  set total_chains $::env(SCAN_CHAINS)
  set main_domain [lindex $::env(SCAN_DOMAINS) 0]

  # Group the scan flops by clock root
  array set domain_flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "cannot trace the clock of [$inst getName]"
    }
    lappend domain_flops($root) $inst
  }
  foreach root [array names domain_flops] {
    if {[lsearch -exact $::env(SCAN_DOMAINS) $root] < 0} {
      error "scan flops on clock $root, which has no chain"
    }
  }

  # Give each small domain the fewest chains that hold it and the main domain the rest
  set chain_index 0
  set small_plan {}
  set small_chains 0
  foreach domain [lrange $::env(SCAN_DOMAINS) 1 end] {
    if {![info exists domain_flops($domain)]} {
      error "no scan flops on clock $domain"
    }
    set chains [expr {max(1, ([llength $domain_flops($domain)] + $max_flops - 1) / $max_flops)}]
    lappend small_plan $domain $chains
    incr small_chains $chains
  }
  set main_chains [expr {$total_chains - $small_chains}]
  if {![info exists domain_flops($main_domain)]} {
    error "no scan flops on clock $main_domain"
  }
  if {[llength $domain_flops($main_domain)] > $main_chains * $max_flops} {
    error "$main_domain has [llength $domain_flops($main_domain)] scan flops, more than $main_chains chains of $max_flops"
  }
  set plan [concat [list $main_domain $main_chains] $small_plan]
  foreach {domain chains} $plan {
    log_step "$domain: [llength $domain_flops($domain)] scan flops on $chains chains"
  }

  # Order each domain and cut it into balanced chains
  set lines {}
  foreach {domain chains} $plan {
    set ordered [$order $domain_flops($domain)]
    set count [llength $ordered]
    for {set k 0} {$k < $chains} {incr k} {
      set first [expr {($k * $count) / $chains}]
      set last [expr {(($k + 1) * $count) / $chains - 1}]
      set chain [lrange $ordered $first $last]

      # Never end a chain on a synchronizer's capture flop
      set tail [llength $chain]
      while {$tail > 0 && [is_sync_capture [[lindex $chain [expr {$tail - 1}]] getName]]} {
        incr tail -1
      }
      if {$tail == 0} {
        error "chain $chain_index holds only synchronizer capture flops"
      }
      if {$tail < [llength $chain]} {
        set end [lindex $chain [expr {$tail - 1}]]
        set chain [concat [lreplace $chain [expr {$tail - 1}] [expr {$tail - 1}]] [list $end]]
      }

      # Connect scan_in, each flop's output to the next one's SI, and the last to scan_out
      set net [past_buffers [port_net $block "scan_in\[$chain_index\]"]]
      foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set net [output_net $block $inst]
      }
      set out [$block findBTerm "scan_out\[$chain_index\]"]
      if {$out eq "NULL"} {
        error "the design has no port scan_out\[$chain_index\]"
      }
      set old [$out getNet]
      set tail_pin [buffer_from_flop $old]
      if {$tail_pin ne ""} {
        $tail_pin disconnect
        $tail_pin connect $net
      } else {
        if {$old ne "NULL"} {
          $out disconnect
          remove_dead_driver $old
        }
        $out connect $net
      }

      lappend lines [format "%2d %-12s %5d %s %s" $chain_index $domain [llength $chain] \
        [plain_name [[lindex $chain 0] getName]] [plain_name [[lindex $chain end] getName]]]
      incr chain_index
    }
  }

  set handle [open $report_file w]
  puts $handle "chain domain       flops first last"
  puts $handle [join $lines \n]
  close $handle
  log_step "stitched $chain_index chains, see $report_file"
}

# Remove buffers and inverters left without loads once their SI pin has moved
proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }

      # Keep the tree builder's dummy loads, which balance its leaves
      set input [[$inst getFirstInput] getNet]
      if {[string match clkload* [$inst getName]] || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
        continue
      }
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      if {$output eq ""} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

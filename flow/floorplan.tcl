# Floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $build/synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Measure the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $::env(MACRO_MASTER)} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_list [macros]
if {[llength $macro_list] != 8} {
  error "expected 8 $::env(MACRO_MASTER) macros, found [llength $macro_list]"
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Take the outline declared at the RTL freeze, so that a netlist change cannot move it
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs([snap $core_width $site_width] - $core_width) > 1e-6 || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
  error [format "core %.3f x %.3f um is not a whole number of sites and rows" $core_width $core_height]
}
log_step [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Build the rows and tracks
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_block_property iwf_floorplan_cell_area $cell_area
set_block_property iwf_floorplan_macro_area $macro_area

# Place the bank pairs west to east along the south edge
set macro_master [[lindex $macro_list 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set pair_pitch [expr {$core_width / 4.0}]
if {$pair_pitch < $pair_width + 2 * $::env(MACRO_HALO)} {
  error [format "core width %.2f um cannot hold four %.2f um bank pairs" $core_width $pair_width]
}
array set pair_x {}
foreach inst $macro_list {
  if {![regexp {u_pair([0-9]+)\.u_bank([01])\.} [$inst getName] -> pair bank]} {
    error "macro [$inst getName] is not in a bank pair"
  }
  set left [snap [expr {$margin + $pair * $pair_pitch + ($pair_pitch - $pair_width) / 2.0}] $site_width]
  set pair_x($pair) $left
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $left $margin] -orientation MY
  } else {
    set x [expr {$left + $macro_width + $channel}]
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
  }
  $inst setPlacementStatus FIRM
}
if {[array size pair_x] != 4} {
  error "expected four bank pairs, found [array size pair_x]"
}

# Keep standard cells off the macro edges
set halo [dbu $::env(MACRO_HALO)]
foreach inst $macro_list {
  $inst setHalo $halo $halo $halo $halo 0
}

# Hold each pair's bank logic in its channel
foreach pair [lsort -integer [array names pair_x]] {
  set x1 [expr {$pair_x($pair) + $macro_width + $::env(MACRO_HALO)}]
  set x2 [expr {$pair_x($pair) + $macro_width + $channel - $::env(MACRO_HALO)}]
  set region [odb::dbRegion_create $block pair$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $margin] [dbu $x2] [dbu [expr {$margin + $macro_height}]]
  set group [odb::dbGroup_create $region pair$pair]
  set prefix "$::env(PAIR_PREFIX)${pair}."
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells found for the region of $prefix"
  }
  log_step "region pair$pair holds $members cells"
}

# Keep one third of the M7 tracks free in vertical stripes
set m7 [$tech findLayer M7]
set m7_pitch [microns [$m7 getPitch]]
set grid [$block findTrackGrid $m7]
set m7_offset [microns [lindex [$grid getGridX] 0]]
set stripes $::env(M7_STRIPE_COUNT)
set stripe_pitch [expr {$core_width / $stripes}]
# Round up, since rounding to nearest left 1,256 of the 1,258 tracks needed
set stripe_tracks [expr {int(ceil($core_width * $::env(M7_KEEP_FRACTION) / $stripes / $m7_pitch))}]
for {set k 0} {$k < $stripes} {incr k} {
  set centre [expr {$margin + ($k + 0.5) * $stripe_pitch}]
  set first [expr {round(($centre - $m7_offset) / $m7_pitch - $stripe_tracks / 2.0)}]
  set x1 [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2.0}]
  set x2 [expr {$x1 + $stripe_tracks * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [dbu $x1] 0 [dbu $x2] [dbu $die_height]
}
log_step "M7 keeps $stripes stripes of $stripe_tracks tracks"

# Place the pins from the pin table, or by side
source [file join [file dirname [info script]] pins.tcl]
if {$::env(PIN_TABLE) ne ""} {
  place_pins_from_table $::env(PIN_TABLE)
} else {
  place_pins_by_side 1
}

# Insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Report and save
report_design_area
save_checkpoint floorplan

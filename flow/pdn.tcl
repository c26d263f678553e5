# Power grid
source [file join [file dirname [info script]] common.tcl]

load_checkpoint floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# Find the kept M7 stripes
set m7 [$tech findLayer M7]
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend kept [list [$box xMin] [$box xMax]]
  }
}
set kept [lsort -integer -index 0 $kept]
if {[llength $kept] < 2} {
  error "expected the kept M7 stripes in the floorplan, found [llength $kept]"
}

# Put one M7 pair in each gap, three quarters of the way across it
set stripe_pitch [microns [expr {[lindex $kept 1 0] - [lindex $kept 0 0]}]]
set half_gap [microns [expr {[lindex $kept 0 0] - [$core xMin]}]]
set m7_width 0.544
set m7_spacing 0.096
set m7_offset [expr {$half_gap / 2.0 - $m7_width - $m7_spacing / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $stripe_pitch -offset $m7_offset

# M8 and M9 straps, with the supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $::env(PDN_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $::env(PDN_M9_PITCH) -offset 4.0

# Connect the layers, with cut pitches that meet the via spacing rules above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Cross the macros with M5 down to their M4 supply pins
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that no M7 strap lies in a kept stripe
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} {
        continue
      }
      foreach stripe $kept {
        if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
          error "M7 strap of $net_name at x [microns [$box xMin]] um lies in a kept stripe"
        }
      }
    }
  }
}
log_step "M7 straps stay out of the [llength $kept] kept stripes"

# Give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $build/reports/pdn_$net_name.rpt
}
save_checkpoint pdn

# Power grid
source [file join [file dirname [info script]] common.tcl]

load_checkpoint floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

source [file join [file dirname [info script]] pdn_grid.tcl]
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

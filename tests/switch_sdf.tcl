# Delays of the routed database for the switchover simulation

foreach var {SWITCH_LIBS SWITCH_ODB SWITCH_SPEF SWITCH_SDF} {
  if {![info exists ::env($var)]} {
    error "switch_sdf: $var is not set"
  }
}

# read the corner's views and the extracted database
foreach lib $::env(SWITCH_LIBS) {
  read_liberty $lib
}
read_db $::env(SWITCH_ODB)
read_spef $::env(SWITCH_SPEF)

# Drive and load the ports as sign-off does. No case analysis is set, so
# that both gated clocks of each lane mux get their arcs written.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10.0 [all_outputs]

# write the delays, three values each, all equal to the corner's
write_sdf -divider . -digits 4 $::env(SWITCH_SDF)
puts "switch_sdf: [llength [get_cells *]] cells, delays written to $::env(SWITCH_SDF)"

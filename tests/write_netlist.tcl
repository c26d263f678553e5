# Netlist of a placed database

foreach var {TECH_LEF CELL_LEFS MACRO_LEF NETSIM_DB NETSIM_NETLIST} {
  if {![info exists ::env($var)]} {
    error "write_netlist: $var is not set"
  }
}

# read the views and the database
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_db $::env(NETSIM_DB)

# leave out the cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: leaving out [llength $physical] physical-only masters"

write_verilog -remove_cells $physical $::env(NETSIM_NETLIST)
puts "write_netlist: $::env(NETSIM_DB) written to $::env(NETSIM_NETLIST)"

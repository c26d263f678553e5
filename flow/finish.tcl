# Fill, final views and extraction
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint port_hold

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# A net that shares its name with a cell makes a Verilog netlist that does not
# read back (the scan enable's fanout tree names each buffer and the net it
# drives alike): give each such net a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net ${name}_net already exists"
    }
    $net rename ${name}_net
    incr renamed
  }
}
log_step "$renamed nets renamed apart from the cells of the same name"

# Write the views before extraction, which drops the router's patches
save_checkpoint final
write_def $build/final.def
write_verilog -remove_cells "TAPCELL* FILLER*" $build/final.v

# Extract with the kit's one rule set, which serves both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef

# Time every mode at the slow corner on the extracted wires
set ::clock_tree_built 1
load_modes $::env(REPAIR_MODES) slow
read_spef $build/final.spef
report_timing_summary final slow
check_slvt_share

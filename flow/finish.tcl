# Fill, final views and extraction
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_checkpoint eco_swap

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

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

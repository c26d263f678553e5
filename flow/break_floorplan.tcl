# Broken floorplan for the check's own test
source [file join [file dirname [info script]] common.tcl]

# Rotate the first pair's left macro, which must face east
load_checkpoint scan_stitch
set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros]] 0]
log_step "rotating [$inst getName] from [$inst getOrient] to R0"
$inst setPlacementStatus PLACED
$inst setOrient R0
write_db $build/broken.odb

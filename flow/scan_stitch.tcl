# Scan chain stitching by location
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# Serpentine order through bands of the core, so that neighbours in a chain
# are neighbours on the die
proc serpentine {flops} {
  set band [dbu 10.0]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

load_checkpoint global_place
stitch_scan_chains $build/reports/scan_chains_stitch.txt serpentine
global_connect
save_checkpoint scan_stitch

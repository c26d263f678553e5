# Broken databases for the own checks' tests
source [file join [file dirname [info script]] common.tcl]

set scratch $::env(CHECK_SCRATCH)
file mkdir $scratch
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# Every track inside the second kept stripe. One wire was once enough, but a
# layout with more free tracks than needed passed it (route-9 kept 6 spare).
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripe [lindex [lsort -integer -index 0 $stripes] 1]
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} {
    lappend tracks $x
  }
}
if {[llength $tracks] == 0} {
  error "no M7 track inside a kept stripe"
}

# Route a signal net up each of those tracks
set via ""
foreach candidate [$tech getVias] {
  if {[$candidate getBottomLayer] eq $m6 && [$candidate getTopLayer] eq $m7} {
    set via $candidate
  }
}
set core [$block getCoreArea]
set y1 [expr {[$core yMin] + [$core dy] / 4}]
set y2 [expr {[$core yMax] - [$core dy] / 4}]
set net [odb::dbNet_create $block iwf_m7_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach track $tracks {
  $encoder newPath $m6 ROUTED
  $encoder addPoint [expr {$track - 2000}] $y1
  $encoder addPoint $track $y1
  $encoder addTechVia $via
  $encoder addPoint $track $y2
}
$encoder end
log_step "M7 wires on [llength $tracks] tracks from [microns [lindex $tracks 0]] to [microns [lindex $tracks end]] um, from [microns $y1] to [microns $y2] um"
write_db $scratch/m7_used.odb
odb::dbNet_destroy $net

# Swap two cells in five to their SLVT twins
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regsub {_(L|R)$} [$master getName] _SL twin_name]} {
    continue
  }
  incr count
  set twin [[ord::get_db] findMaster $twin_name]
  if {$count % 5 < 2 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
log_step "$swapped of $count cells swapped to SLVT"
write_db $scratch/slvt.odb

# Cell count and threshold mix
source [file join [file dirname [info script]] common.tcl]

set db_file $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
# Route-5 placed 82,702 cells at eight contexts
set planned_cells 83000
set cell_tolerance 0.10
read_views
read_db $db_file
set block [ord::get_db_block]

set results {}
set misses 0

# Count placed standard cells by kind
set placed 0
set unplaced 0
set physical 0
set slvt 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr placed
  if {[regexp {_SL$} [$master getName]]} {
    incr slvt
  }
}
log_step "$placed placed cells, $unplaced unplaced, $physical taps, fills and decaps, $macro_count macros"

# SLVT share of the logic cells
if {$placed == 0} {
  result 0 slvt_share "no placed standard cells in $db_file"
} else {
  set share [expr {100.0 * $slvt / $placed}]
  result [expr {$share <= $::env(MAX_SLVT_PCT)}] slvt_share \
    [format "%d of %d cells SLVT (%.2f%%), limit %s%%" $slvt $placed $share $::env(MAX_SLVT_PCT)]
}

# Placed cells against the planned size
set low [expr {round($planned_cells * (1 - $cell_tolerance))}]
set high [expr {round($planned_cells * (1 + $cell_tolerance))}]
set offset [expr {100.0 * ($placed - $planned_cells) / $planned_cells}]
result [expr {$placed >= $low && $placed <= $high}] placed_cells \
  [format "%d placed cells without taps, fills and decaps, %+.1f%% from the planned %d (%d to %d)" \
     $placed $offset $planned_cells $low $high]
result [expr {$unplaced == 0}] unplaced_cells "$unplaced standard cells not placed"

# Write the report
set handle [open $report_file w]
puts $handle "Cell check of $db_file"
puts $handle [join $results \n]
puts $handle "misses: $misses"
close $handle
if {$misses > 0} {
  puts "check_cells: $misses misses, see $report_file"
  exit 1
}
puts "check_cells: all targets met, see $report_file"

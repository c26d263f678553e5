# Power grid definition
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

# Put M7 pairs across each gap between kept stripes, at most PDN_M7_PAIR_PITCH
# apart, so that no M6 strap carries the macros' current far
set stripe_pitch [microns [expr {[lindex $kept 1 0] - [lindex $kept 0 0]}]]
set kept_left [microns [expr {[lindex $kept 0 0] - [$core xMin]}]]
set kept_width [microns [expr {[lindex $kept 0 1] - [lindex $kept 0 0]}]]
set m7_width 0.544
set m7_spacing 0.096
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set clearance 0.3
set window_start [expr {$kept_left + $kept_width + $clearance}]
set window_end [expr {$kept_left + $stripe_pitch - $clearance - $pair_width}]
set pairs [expr {int(ceil(($window_end - $window_start) / $::env(PDN_M7_PAIR_PITCH))) + 1}]
set step [expr {($window_end - $window_start) / ($pairs - 1)}]
for {set index 0} {$index < $pairs} {incr index} {
  set offset [expr {fmod($window_start + $index * $step, $stripe_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $stripe_pitch -offset [format %.3f $offset]
}

# M8 and M9 straps, with the supply pins on M9. The M8 straps run under the
# rows of feed points, so that the current leaves M9 at the feed point
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET)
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


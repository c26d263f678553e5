# Abstract read-back
set results {}
set misses 0

proc result {ok name detail} {
  lappend ::results [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr ::misses
  }
  puts [lindex $::results end]
}

proc finish {} {
  set handle [open $::env(HANDOFF_REPORT) w]
  puts $handle [join $::results \n]
  puts $handle "misses: $::misses"
  close $handle
  exit [expr {$::misses > 0}]
}

set design $::env(DESIGN)
set lef $::env(HANDOFF_DIR)/$design.lef
source $::env(HANDOFF_DIR)/work/block.tcl

# Read the technology, then the abstract
read_lef $::env(TECH_LEF)
if {[catch {read_lef $lef} message]} {
  result 0 lef_read "$lef: $message"
  finish
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  result 0 lef_read "$lef holds no macro $design"
  finish
}
result 1 lef_read "$lef read, macro $design"
set um [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Compare class and size with the routed block
set width [expr {double([$master getWidth]) / $um}]
set height [expr {double([$master getHeight]) / $um}]
lassign $facts(die) die_width die_height
result [expr {[$master getType] eq "BLOCK"}] lef_class "CLASS [$master getType]"
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] lef_size \
  [format "%.3f x %.3f um, the routed die %.3f x %.3f um" $width $height $die_width $die_height]

# Compare the pins with the block's ports
set wrong {}
set missing {}
set off_edge {}
set pin_layers [list $::env(PIN_LAYER_H) $::env(PIN_LAYER_V)]
foreach port $facts(ports) {
  lassign $port name io_type sig_type
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ne $sig_type} {
    lappend wrong "$name [$mterm getIoType]/[$mterm getSigType]"
  }
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
        set on_edge 1
      }
    }
  }
  if {$sig_type in {POWER GROUND}} {
    set supply_layers($name) [lsort -unique $layers]
  } elseif {!$on_edge || [llength [lsort -unique $layers]] != 1 || [lindex $layers 0] ni $pin_layers} {
    lappend off_edge "$name [lsort -unique $layers]"
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength $facts(ports)] + [llength $missing]}]
result [expr {[llength $missing] == 0 && $extra == 0}] lef_pins \
  "[llength [$master getMTerms]] pins for [llength $facts(ports)] ports, [llength $missing] missing [lrange $missing 0 4], $extra extra"
result [expr {[llength $wrong] == 0}] lef_pin_types "[llength $wrong] pins of another direction or use [lrange $wrong 0 4]"
result [expr {[llength $off_edge] == 0}] lef_pin_layers \
  "[llength $off_edge] signal pins off the edge or off [join $pin_layers /] [lrange $off_edge 0 4]"
foreach supply {VDD VSS} {
  result [expr {[info exists supply_layers($supply)] && $supply_layers($supply) eq "M9"}] lef_supply_$supply \
    "$supply pins on [expr {[info exists supply_layers($supply)] ? $supply_layers($supply) : "nothing"}]"
}

# Check that the kept M7 stripes stay open to the chip
set obstructed {}
set layers_seen {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr layers_seen $layer
  if {$layer ne "M7"} {
    continue
  }
  foreach stripe $facts(stripes) {
    lassign $stripe x1 x2
    if {[$box xMax] > round($x1 * $um) && [$box xMin] < round($x2 * $um)} {
      lappend obstructed [format "%.3f-%.3f" [expr {double([$box xMin]) / $um}] [expr {double([$box xMax]) / $um}]]
    }
  }
}
result [expr {[llength $obstructed] == 0}] lef_m7_stripes \
  "[llength $facts(stripes)] kept stripes, [llength $obstructed] M7 obstructions in them [lrange $obstructed 0 4]"
set routed {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $layers_seen $layer]} {
    lappend routed $layer
  }
}
result [expr {[llength $routed] == 0}] lef_obstructions \
  [expr {[llength $routed] == 0 ? "obstructions on every layer M1 to M9" : "no obstructions on [join $routed { }]"}]

finish

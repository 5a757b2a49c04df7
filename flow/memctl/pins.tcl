# Block pins facing their pads

set tool $::env(MEMCTL_ROOT)/blocks/make_pads.py
set outline [exec python3 $tool outline $::env(MEMCTL_PADS)]
set die [ord::get_die_area]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $die die_x1 die_y1 die_x2 die_y2
if {abs(($die_x2 - $die_x1) - [lindex $outline 0]) > 0.001 || abs(($die_y2 - $die_y1) - [lindex $outline 1]) > 0.001} {
  error "$::env(MEMCTL_PADS): the pad plan gives an outline of $outline um, but the die is [expr {$die_x2 - $die_x1}] by [expr {$die_y2 - $die_y1}] um"
}

# Pins snap to the Metal2 and Metal3 tracks and stay clear of the die's corners.
set margin 20.0
foreach line [split [exec python3 $tool pins $::env(MEMCTL_PADS)] "\n"] {
  lassign $line name side along
  if {[llength [get_ports -quiet $name]] == 0} {
    error "$::env(MEMCTL_PADS): pad $name has no port in $::env(DESIGN_NAME)"
  }
  switch $side {
    top    { set layer Metal2; set limit $die_x2; set pitch 0.48 }
    bottom { set layer Metal2; set limit $die_x2; set pitch 0.48 }
    left   { set layer Metal3; set limit $die_y2; set pitch 0.42 }
    right  { set layer Metal3; set limit $die_y2; set pitch 0.42 }
  }
  set along [expr {min(max($along, $margin), $limit - $margin)}]
  set along [expr {round($along / $pitch) * $pitch}]
  switch $side {
    top    { set location [list $along $die_y2]; set size {0.2 1.0} }
    bottom { set location [list $along $die_y1]; set size {0.2 1.0} }
    left   { set location [list $die_x1 $along]; set size {1.0 0.2} }
    right  { set location [list $die_x2 $along]; set size {1.0 0.2} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "$::env(MEMCTL_PADS): no pad for port(s) [join $unplaced {, }]"
}

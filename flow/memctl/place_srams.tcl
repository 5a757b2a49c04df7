# SRAM placement

# Every pin of the macro lies on its bottom edge, and over the macro only
# Metal5 and the top metals are free, so signals cross it sideways.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round($::env(MEMCTL_SRAM_BAND) * $dbu)}]
set side [expr {round($::env(MEMCTL_SRAM_SIDE) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams [list [$inst getName] $inst] }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
set count [llength $srams]
if {$count == 0} { return }

set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]

proc snap_row {y base pitch} { expr {$base + int(($y - $base) / $pitch) * $pitch} }

# Pairs of macros face each other across a band, R0 above and MX below.
# Two macros stand in the middle of the core, and more stand either in one
# column at the core's left edge, pair under pair and back to back, or in
# rows of two, whose bands are closed but for the channels beside them.
set places {}
if {$count <= 2} {
  set middle [expr {($core_y1 + $core_y2) / 2}]
  set x [expr {$core_x1 + (($core_x2 - $core_x1 - $width) / 2 / $site_width) * $site_width}]
  lappend places [list $x [snap_row [expr {$middle + $band / 2}] $core_y1 $row_height] R0]
  lappend places [list $x [snap_row [expr {$middle - $band / 2 - $height}] $core_y1 $row_height] MX]
} elseif {$::env(MEMCTL_SRAM_LAYOUT) eq "column"} {
  set x [expr {$core_x1 + ($side / $site_width) * $site_width}]
  set top $core_y2
  for {set index 0} {$index < $count} {incr index} {
    set y [snap_row [expr {$top - $height}] $core_y1 $row_height]
    if {$index % 2 == 0} {
      lappend places [list $x $y R0]
      set top [expr {$y - $band}]
    } else {
      lappend places [list $x $y MX]
      set top $y
    }
  }
  if {$y < $core_y1} {
    error "$count SRAMs with bands of $::env(MEMCTL_SRAM_BAND) um do not fit in one column of the core"
  }
} else {
  set rows [expr {($count + 1) / 2}]
  set upper [expr {($rows + 1) / 2}]
  set x_left [expr {$core_x1 + ($side / $site_width) * $site_width}]
  set x_right [expr {$core_x1 + (($core_x2 - $side - $width - $core_x1) / $site_width) * $site_width}]
  for {set row 0} {$row < $rows} {incr row} {
    if {$row < $upper} {
      set y [snap_row [expr {$core_y2 - $height - $row * ($height + $band)}] $core_y1 $row_height]
      set orient R0
    } else {
      set y [expr {$core_y1 + ($rows - 1 - $row) * ((($height + $band) / $row_height + 1) * $row_height)}]
      set orient MX
    }
    lappend places [list $x_left $y $orient] [list $x_right $y $orient]
  }
}

foreach inst $srams place [lrange $places 0 [expr {$count - 1}]] {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "SRAM [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# Placement picture of a routed database: cells, SRAMs and pins, and with a change list the top straps

read_db $::env(MEMCTL_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set um_per_pixel $::env(MEMCTL_UM_PER_PIXEL)

# Added shapes
# Each shape of the change list is copied onto a net of its own, in this
# session only, so that a highlight draws it over the stock grid. A shape that
# the database does not hold stops the picture, because the list is stale.
set layers {TopMetal1 TopMetal2}
if {[info exists ::env(MEMCTL_CHANGES)]} {
  package require json
  set stream [open $::env(MEMCTL_CHANGES)]
  set changes [json::json2dict [read $stream]]
  close $stream

  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          dict set held "[$net getName] via [$box getViaXY]" 1
        } else {
          dict set held "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
        }
      }
    }
  }

  set added [odb::dbSWire_create [odb::dbNet_create $block pardalote_added] ROUTED]
  set straps 0
  set vias 0
  # Vias are drawn at least three pixels wide, or they would vanish
  set least [expr {round(3 * $um_per_pixel * $dbu)}]
  foreach shape [dict get $changes shapes] {
    set net [dict get $shape net]
    if {[dict get $shape kind] eq "wire"} {
      set layer [dict get $shape layer]
      set rect [dict get $shape rect]
      set key "$net $layer $rect"
      incr straps
    } else {
      set layer [dict get $shape top]
      lassign [dict get $shape center] x y
      lassign [dict get $shape cut] cut_x cut_y
      lassign [dict get $shape spacing] space_x space_y
      lassign [dict get $shape enclosure_top] enclose_x enclose_y
      set cols [dict get $shape cols]
      set rows [dict get $shape rows]
      set half_x [expr {max(($cols * $cut_x + ($cols - 1) * $space_x) / 2 + $enclose_x, $least / 2)}]
      set half_y [expr {max(($rows * $cut_y + ($rows - 1) * $space_y) / 2 + $enclose_y, $least / 2)}]
      set rect [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
      set key "$net via [list $x $y]"
      incr vias
    }
    if {![dict exists $held $key]} {
      utl::error FLW 1 "[$block getName] holds no [dict get $shape kind] of change [dict get $shape id] ($key)"
    }
    odb::dbSBox_create $added [$tech findLayer $layer] {*}$rect STRIPE
    if {$layer ni $layers} { lappend layers $layer }
  }
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Die and a margin of 5%
  set die [$block getDieArea]
  set margin [expr {0.05 * max([$die dx], [$die dy]) / $dbu}]
  set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
    [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]

  # Stock grid in grey, added shapes in green
  if {[info exists ::env(MEMCTL_CHANGES)]} {
    foreach layer $layers {
      gui::set_display_controls "Layers/$layer" visible true
      gui::set_display_controls "Layers/$layer" color "#505050"
    }
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::highlight_net pardalote_added 0

    # Caption below the die
    gui::set_display_controls "Misc/Labels" visible true
    set left [lindex $area 0]
    set top [expr {[lindex $area 1] - 4 * $um_per_pixel}]
    add_label -position [list $left $top] -anchor "top left" -color green -size 10 \
      "green: added by pardalote, $straps straps and $vias vias"
    add_label -position [list $left [expr {$top - 16 * $um_per_pixel}]] -anchor "top left" -color "#a0a0a0" -size 10 \
      "grey: stock grid"
    lset area 1 [expr {$top - 36 * $um_per_pixel}]
  }

  save_image -resolution $um_per_pixel -area $area $::env(MEMCTL_PICTURE)
} false

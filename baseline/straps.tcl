# Fixed-pitch supply straps in free tracks, then the stock ECO reroute

proc fail {text} {
    puts stderr "straps: $text"
    exit 2
}

foreach name {BASELINE_DB_IN BASELINE_DB_OUT BASELINE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set edit [expr {[info exists ::env(BASELINE_LAYERS)] && $::env(BASELINE_LAYERS) ne ""}]
if {$edit && (![info exists ::env(BASELINE_PITCH)] || ![string is double -strict $::env(BASELINE_PITCH)]
               || $::env(BASELINE_PITCH) <= 0)} {
    fail "BASELINE_PITCH must be a positive pitch in um"
}
set started [clock seconds]

if {[catch {read_db $::env(BASELINE_DB_IN)} fault]} {
    fail "$::env(BASELINE_DB_IN): cannot read the database: $fault"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}

proc layer_direction {name} {
    global tech
    string tolower [[$tech findLayer $name] getDirection]
}

proc um {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# Cut rules from the technology LEF, in um: cut size, spacing within a row,
# spacing within an array (three adjacent cuts within 0.311 need 0.29), and
# the larger and smaller enclosure below and above.
array set cut_rule {
    Via1    {0.19 0.22 0.29 {0.05 0.01} {0.05 0.005}}
    Via2    {0.19 0.22 0.29 {0.05 0.005} {0.05 0.005}}
    Via3    {0.19 0.22 0.29 {0.05 0.005} {0.05 0.005}}
    Via4    {0.19 0.22 0.29 {0.05 0.005} {0.05 0.005}}
    TopVia1 {0.42 0.42 0.42 {0.1 0.1} {0.42 0.42}}
    TopVia2 {0.90 1.06 1.06 {0.5 0.5} {0.5 0.5}}
}
# Metal1 to Metal5 wider than 1.4 um need two cuts (MINIMUMCUT 2 WIDTH 1.4)
set wide_metal [um 1.4]
set wide_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# A new cut keeps this far from every other cut, so no cut gets a third
# neighbour within 0.311 um.
set cut_clearance [um 0.32]

foreach cut [array names cut_rule] {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        fail "$::env(BASELINE_DB_IN): the technology has no cut layer $cut"
    }
    set below([[$layer getLowerLayer] getName]) $cut
    set lower($cut) [[$layer getLowerLayer] getName]
    set upper($cut) [[$layer getUpperLayer] getName]
}

# Policy
set pitch 0
set added_wires {}
set added_vias {}
set conflicts {}
array set count {}
if {$edit} {
    set pitch [um $::env(BASELINE_PITCH)]
    set policy {}
    foreach entry [split $::env(BASELINE_LAYERS) ";"] {
        lassign $entry name direction width
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            fail "$::env(BASELINE_DB_IN): the technology has no routing layer $name"
        }
        if {$direction ni {horizontal vertical}} {
            fail "layer $name: direction must be horizontal or vertical, not $direction"
        }
        lappend policy [list $name $direction [um $width]]
    }
    foreach net_name {VDD VSS} {
        if {[$block findNet $net_name] eq "NULL"} {
            fail "$::env(BASELINE_DB_IN): the database has no net $net_name"
        }
    }
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Shape index
# Every shape on the routing and cut layers goes into bins of 10 um, with its
# net (or "-" for obstructions and blockages).
set bin [um 10]

proc index_add {layer x1 y1 x2 y2 net} {
    global bin shapes
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            lappend shapes($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $net]
        }
    }
}

proc index_find {layer x1 y1 x2 y2} {
    global bin shapes
    set found {}
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![info exists shapes($layer,$bx,$by)]} continue
            foreach item $shapes($layer,$bx,$by) {
                lassign $item sx1 sy1 sx2 sy2
                if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                    lappend found $item
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

proc place_box {orient ox oy x1 y1 x2 y2} {
    switch $orient {
        R0 { list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}] }
        R90 { list [expr {$ox - $y2}] [expr {$oy + $x1}] [expr {$ox - $y1}] [expr {$oy + $x2}] }
        R180 { list [expr {$ox - $x2}] [expr {$oy - $y2}] [expr {$ox - $x1}] [expr {$oy - $y1}] }
        R270 { list [expr {$ox + $y1}] [expr {$oy - $x2}] [expr {$ox + $y2}] [expr {$oy - $x1}] }
        MY { list [expr {$ox - $x2}] [expr {$oy + $y1}] [expr {$ox - $x1}] [expr {$oy + $y2}] }
        MX { list [expr {$ox + $x1}] [expr {$oy - $y2}] [expr {$ox + $x2}] [expr {$oy - $y1}] }
        MYR90 { list [expr {$ox - $y2}] [expr {$oy - $x2}] [expr {$ox - $y1}] [expr {$oy - $x1}] }
        MXR90 { list [expr {$ox + $y1}] [expr {$oy + $x1}] [expr {$ox + $y2}] [expr {$oy + $x2}] }
        default { fail "unknown orientation $orient" }
    }
}

proc master_shapes {master} {
    global master_cache
    if {[info exists master_cache($master)]} {
        return $master_cache($master)
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] eq "Metal1"} continue
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] eq "Metal1"} continue
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set master_cache($master) $boxes
    return $boxes
}

# Special wiring, with the supply shapes that new vias may land on
if {$edit} {
    foreach net [$block getNets] {
        set name [$net getName]
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    lassign [$box getViaXY] x y
                    foreach item [via_boxes $via] {
                        lassign $item layer x1 y1 x2 y2
                        index_add $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}] $name
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                index_add $layer {*}$rect $name
                if {!$supply} continue
                set type [$box getWireShapeType]
                if {$type in {STRIPE RING}} {
                    lappend targets($layer,$name) $rect
                    lappend stock($layer) [list $name $type {*}$rect]
                } elseif {$type eq "FOLLOWPIN" && $layer eq "Metal1"} {
                    lappend rails($name) $rect
                }
            }
        }
    }
    foreach net_name {VDD VSS} {
        if {![info exists rails($net_name)]} {
            fail "$::env(BASELINE_DB_IN): $net_name has no Metal1 rails"
        }
    }
    puts "straps: special wiring indexed after [expr {[clock seconds] - $started}] s"

    # Pins and obstructions above Metal1, and routing blockages
    foreach inst [$block getInsts] {
        set boxes [master_shapes [$inst getMaster]]
        if {$boxes eq ""} continue
        set orient [$inst getOrient]
        lassign [$inst getOrigin] ox oy
        foreach item $boxes {
            lassign $item layer x1 y1 x2 y2
            index_add $layer {*}[place_box $orient $ox $oy $x1 $y1 $x2 $y2] -
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                index_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
            }
        }
    }
    foreach blockage [$block getObstructions] {
        set box [$blockage getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        index_add [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] -
    }

    # Signal wires, vias and router patches
    # The router counts a via pad below the minimum area as stretched along
    # its layer to that area, and reports spacing against the stretch, so
    # small pads are indexed at that length to each side.
    proc signal_shape {layer x1 y1 x2 y2 net} {
        global tech dbu stretch
        if {![info exists stretch($layer)]} {
            set tech_layer [$tech findLayer $layer]
            set stretch($layer) [expr {[$tech_layer getType] eq "ROUTING" ? [$tech_layer getArea] * $dbu * $dbu : 0}]
        }
        set width [expr {$x2 - $x1}]
        set height [expr {$y2 - $y1}]
        if {$stretch($layer) > 0 && $width * $height < $stretch($layer)} {
            if {[layer_direction $layer] eq "horizontal"} {
                set reach [expr {int(ceil($stretch($layer) / double($height))) - $width}]
                set x1 [expr {$x1 - $reach}]
                set x2 [expr {$x2 + $reach}]
            } else {
                set reach [expr {int(ceil($stretch($layer) / double($width))) - $height}]
                set y1 [expr {$y1 - $reach}]
                set y2 [expr {$y2 + $reach}]
            }
        }
        index_add $layer $x1 $y1 $x2 $y2 $net
    }

    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set item [$path_shape cget -shape]
                if {![$item isVia]} {
                    signal_shape [[$item getTechLayer] getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax] $name
                    continue
                }
                set via [$item getTechVia]
                if {$via eq "NULL"} { set via [$item getVia] }
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach box [via_boxes $via] {
                    lassign $box layer x1 y1 x2 y2
                    signal_shape $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}] $name
                }
            }
        }
    }
    puts "straps: every shape indexed after [expr {[clock seconds] - $started}] s"
}

# Spacing checks
# The spacing a box needs from each neighbour comes from the layer's table,
# by the wider of the two and their parallel run.
proc spacing {layer width other run} {
    global tech
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
        global cut_clearance
        return $cut_clearance
    }
    $tech_layer getSpacing [expr {max($width, $other)}] $run
}

proc blockers {layer x1 y1 x2 y2} {
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set reach [spacing $layer $width 1000000 1000000]
    set found {}
    foreach item [index_find $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
                      [expr {$x2 + $reach}] [expr {$y2 + $reach}]] {
        lassign $item bx1 by1 bx2 by2
        set run [expr {max(min($x2, $bx2) - max($x1, $bx1), min($y2, $by2) - max($y1, $by1))}]
        set need [spacing $layer $width [expr {min($bx2 - $bx1, $by2 - $by1)}] [expr {max($run, 0)}]]
        set dx [expr {max($bx1 - $x2, $x1 - $bx2, 0)}]
        set dy [expr {max($by1 - $y2, $y1 - $by2, 0)}]
        if {$dx < $need && $dy < $need} {
            lappend found $item
        }
    }
    return $found
}

# Via definitions
# Each via is an array of cuts fitted to its footprint. A layer that is a
# strap or rail fills the footprint across its width; a landing pad keeps
# the larger enclosure along the layer's direction.
proc fit {span margin size space} {
    expr {max(0, ($span - 2 * $margin + $space) / ($size + $space))}
}

proc enclosure {mode layer pair span_x span_y array_x array_y} {
    lassign $pair large small
    set large [um $large]
    set small [um $small]
    switch $mode {
        fill_x { list [expr {($span_x - $array_x) / 2}] $large }
        fill_y { list $large [expr {($span_y - $array_y) / 2}] }
        pad {
            if {[layer_direction $layer] eq "horizontal"} {
                list $large $small
            } else {
                list $small $large
            }
        }
    }
}

proc snap {value} {
    expr {$value - $value % 5}
}

proc make_via {cut span_x span_y bottom_mode top_mode {fit_x {}} {fit_y {}}} {
    global block cut_rule lower upper via_made generate
    lassign $cut_rule($cut) size row_space array_space below_pair above_pair
    set size [um $size]
    set margin [um [expr {max([lindex $below_pair 0], [lindex $above_pair 0])}]]
    if {$fit_x eq ""} { set fit_x $span_x }
    if {$fit_y eq ""} { set fit_y $span_y }
    set space [um $row_space]
    set cols [fit $fit_x $margin $size $space]
    set rows [fit $fit_y $margin $size $space]
    if {$cols > 1 && $rows > 1} {
        set space [um $array_space]
        set cols [fit $fit_x $margin $size $space]
        set rows [fit $fit_y $margin $size $space]
    }
    if {$cols < 1 || $rows < 1} {
        return NULL
    }
    set array_x [expr {$cols * $size + ($cols - 1) * $space}]
    set array_y [expr {$rows * $size + ($rows - 1) * $space}]
    lassign [enclosure $bottom_mode $lower($cut) $below_pair $span_x $span_y $array_x $array_y] bottom_x bottom_y
    lassign [enclosure $top_mode $upper($cut) $above_pair $span_x $span_y $array_x $array_y] top_x top_y
    set bottom_x [snap $bottom_x]
    set bottom_y [snap $bottom_y]
    set top_x [snap $top_x]
    set top_y [snap $top_y]
    set name "baseline_${cut}_${rows}x${cols}_${space}_${bottom_x}_${bottom_y}_${top_x}_${top_y}"
    if {[info exists via_made($name)]} {
        return $via_made($name)
    }
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        global tech
        set params [odb::dbViaParams]
        $params setCutLayer [$tech findLayer $cut]
        $params setBottomLayer [$tech findLayer $lower($cut)]
        $params setTopLayer [$tech findLayer $upper($cut)]
        $params setXCutSize $size
        $params setYCutSize $size
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $bottom_x
        $params setYBottomEnclosure $bottom_y
        $params setXTopEnclosure $top_x
        $params setYTopEnclosure $top_y
        $params setNumCutRows $rows
        $params setNumCutCols $cols
        set via [odb::dbVia_create $block $name]
        if {[info exists generate($cut)]} {
            $via setViaGenerateRule $generate($cut)
        }
        $via setViaParams $params
    }
    set via_made($name) $via
    return $via
}

foreach rule [$tech getViaGenerateRules] {
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer [[$rule getViaLayerRule $i] getLayer]
        if {[$layer getType] eq "CUT" && ![info exists generate([$layer getName])]} {
            set generate([$layer getName]) $rule
        }
    }
}

proc cut_count {via cut} {
    set cuts 0
    foreach item [via_boxes $via] {
        if {[lindex $item 0] eq $cut} { incr cuts }
    }
    return $cuts
}

proc placed_boxes {via x y} {
    set boxes {}
    foreach item [via_boxes $via] {
        lassign $item layer x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
    }
    return $boxes
}

# Straps
# Slots lie at half the pitch from the stock straps on the layer, or from
# the core edge where the layer has none that cross the core, and take VDD
# and VSS in turn. A layer that runs along the Metal1 rails puts each strap
# on the nearest rail of its net, so stacks can drop straight onto it.
proc rail_centres {net} {
    global rails
    set centres {}
    foreach rect $rails($net) {
        lappend centres [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]
    }
    lsort -integer -unique $centres
}

proc nearest {values target} {
    set best {}
    foreach value $values {
        if {$best eq "" || abs($value - $target) < abs($best - $target)} { set best $value }
    }
    return $best
}

set straps {}
if {$edit} {
    lassign $core_box core_x1 core_y1 core_x2 core_y2
    foreach entry $policy {
        lassign $entry layer direction width
        set horizontal [expr {$direction eq "horizontal"}]
        if {$horizontal} {
            lassign [list $core_y1 $core_y2 $core_x1 $core_x2] across_lo across_hi along_lo along_hi
        } else {
            lassign [list $core_x1 $core_x2 $core_y1 $core_y2] across_lo across_hi along_lo along_hi
        }

        # Stock straps that cross the core set the origin and the ends
        set origin {}
        set stock_centres {}
        if {[info exists stock($layer)]} {
            foreach item $stock($layer) {
                lassign $item net type x1 y1 x2 y2
                if {$type ne "STRIPE"} continue
                if {$horizontal} {
                    lassign [list $y1 $y2 $x1 $x2] lo hi end_lo end_hi
                } else {
                    lassign [list $x1 $x2 $y1 $y2] lo hi end_lo end_hi
                }
                if {$end_lo > $along_lo || $end_hi < $along_hi} continue
                set centre [expr {($lo + $hi) / 2}]
                lappend stock_centres $centre
                if {$origin eq "" || $centre < $origin} { set origin $centre }
                set reach_lo $end_lo
                set reach_hi $end_hi
            }
        }
        if {$origin eq ""} {
            set origin [expr {$across_lo + $width / 2}]
        } else {
            set along_lo $reach_lo
            set along_hi $reach_hi
        }
        set rail_aligned [expr {$direction eq [layer_direction Metal1] && $layer in $wide_layers}]
        set keep_apart [expr {$width + [spacing $layer $width $width 1000000]}]
        set rail_y(VDD) [rail_centres VDD]
        set rail_y(VSS) [rail_centres VSS]

        set half [expr {$pitch / 2}]
        set first [expr {-(($origin - $across_lo) / $half)}]
        set turn 0
        array unset taken
        for {set slot $first} {$origin + $slot * $half <= $across_hi} {incr slot} {
            set centre [expr {$origin + $slot * $half}]
            set occupied 0
            foreach stock_centre $stock_centres {
                if {abs($stock_centre - $centre) < $width} { set occupied 1 }
            }
            if {$occupied} continue
            set net [expr {$turn % 2 ? "VSS" : "VDD"}]
            incr turn
            if {$rail_aligned} {
                set centre [nearest $rail_y($net) $centre]
                set crowded 0
                foreach other [array names taken] {
                    if {abs($other - $centre) < $keep_apart} { set crowded 1 }
                }
                if {$crowded} continue
                set taken($centre) 1
            }
            set centre [expr {$centre - $centre % 10}]
            set lo [expr {$centre - $width / 2}]
            set hi [expr {$lo + $width}]
            if {$lo < $across_lo || $hi > $across_hi} continue
            incr count(slots,$layer)

            # Free stretches along the slot
            set blocked {}
            if {$horizontal} {
                set found [blockers $layer $along_lo $lo $along_hi $hi]
            } else {
                set found [blockers $layer $lo $along_lo $hi $along_hi]
            }
            set merging($layer,$lo) {}
            foreach item $found {
                lassign $item bx1 by1 bx2 by2 owner
                set gap [spacing $layer $width [expr {min($bx2 - $bx1, $by2 - $by1)}] 1000000]
                # A shape of the strap's own net that lies within its width
                # merges with it, as the stock stacks' Metal5 pads do.
                if {$owner eq $net} {
                    if {$horizontal && $by1 >= $lo && $by2 <= $hi} {
                        lappend merging($layer,$lo) [list $bx1 $bx2 $gap]
                        continue
                    }
                    if {!$horizontal && $bx1 >= $lo && $bx2 <= $hi} {
                        lappend merging($layer,$lo) [list $by1 $by2 $gap]
                        continue
                    }
                }
                if {$horizontal} {
                    lappend blocked [list [expr {$bx1 - $gap}] [expr {$bx2 + $gap}]]
                } else {
                    lappend blocked [list [expr {$by1 - $gap}] [expr {$by2 + $gap}]]
                }
            }
            set position $along_lo
            foreach interval [lsort -integer -index 0 $blocked] {
                lassign $interval start end
                if {$start > $position} {
                    lappend straps [list $layer $direction $net $lo $hi $position $start]
                }
                set position [expr {max($position, $end)}]
            }
            if {$position < $along_hi} {
                lappend straps [list $layer $direction $net $lo $hi $position $along_hi]
            }
        }
    }
}

# Each stretch as a rectangle, kept in the index and as a via target
proc strap_rect {strap} {
    lassign $strap layer direction net lo hi start end
    if {$direction eq "horizontal"} {
        list $start $lo $end $hi
    } else {
        list $lo $start $hi $end
    }
}

set stretches {}
foreach strap $straps {
    lassign $strap layer direction net lo hi start end
    set start [expr {$start + (10 - $start % 10) % 10}]
    set end [expr {$end - $end % 10}]
    # A stretch that stops just short of a merging shape leaves a gap under
    # the minimum spacing, which the router's checker passes and the deck
    # flags (M5.b on the full block), so it stops a full spacing away.
    set moved 1
    while {$moved && $start < $end} {
        set moved 0
        foreach shape $merging($layer,$lo) {
            lassign $shape shape_start shape_end gap
            if {$shape_end < $start && $start - $shape_end < $gap} {
                set start [expr {$shape_end + $gap}]
                set start [expr {$start + (10 - $start % 10) % 10}]
                set moved 1
            }
            if {$shape_start > $end && $shape_start - $end < $gap} {
                set end [expr {$shape_start - $gap}]
                set end [expr {$end - $end % 10}]
                set moved 1
            }
        }
    }
    # Shorter than two strap widths cannot carry a via array at each end
    if {$end - $start < 2 * ($hi - $lo)} continue
    set strap [list $layer $direction $net $lo $hi $start $end]
    lappend stretches $strap
}
set straps $stretches

foreach strap $straps {
    lassign $strap layer direction net
    set rect [strap_rect $strap]
    index_add $layer {*}$rect $net
    lappend new_targets($layer,$net) $rect
}

# Vias between straps
# Each new stretch is joined to every shape of its net on the layers just
# above and below, where the two overlap.
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set x1 [expr {max($ax1, $bx1)}]
    set y1 [expr {max($ay1, $by1)}]
    set x2 [expr {min($ax2, $bx2)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$x1 >= $x2 || $y1 >= $y2} { return {} }
    list $x1 $y1 $x2 $y2
}

# Cuts of the same net inside the footprint mean a via is there already,
# where a new strap has merged with a stock pad.
proc cuts_clear {boxes cut net area} {
    lassign $area ax1 ay1 ax2 ay2
    set result clear
    foreach item $boxes {
        lassign $item layer x1 y1 x2 y2
        if {$layer ne $cut} continue
        foreach hit [blockers $cut $x1 $y1 $x2 $y2] {
            lassign $hit hx1 hy1 hx2 hy2 owner
            if {$owner eq $net && $hx1 >= $ax1 && $hy1 >= $ay1 && $hx2 <= $ax2 && $hy2 <= $ay2} {
                set result served
            } else {
                return blocked
            }
        }
    }
    return $result
}

# A via fills the footprint across the narrow side of each shape it joins
proc fill_mode {rect} {
    lassign $rect x1 y1 x2 y2
    expr {$x2 - $x1 < $y2 - $y1 ? "fill_x" : "fill_y"}
}

array set joined_up {}

proc join_layers {bottom top} {
    global below targets new_targets count added_vias joined_up wide_metal wide_layers
    set cut $below($bottom)
    foreach net {VDD VSS} {
        set bottom_old [expr {[info exists targets($bottom,$net)] ? $targets($bottom,$net) : {}}]
        set top_old [expr {[info exists targets($top,$net)] ? $targets($top,$net) : {}}]
        set bottom_new [expr {[info exists new_targets($bottom,$net)] ? $new_targets($bottom,$net) : {}}]
        set top_new [expr {[info exists new_targets($top,$net)] ? $new_targets($top,$net) : {}}]
        set pairs {}
        foreach b $bottom_new {
            foreach t [concat $top_old $top_new] { lappend pairs [list $b $t] }
        }
        foreach b $bottom_old {
            foreach t $top_new { lappend pairs [list $b $t] }
        }
        foreach pair $pairs {
            lassign $pair b t
            set area [overlap $b $t]
            if {$area eq ""} continue
            lassign $area x1 y1 x2 y2
            set via [make_via $cut [expr {$x2 - $x1}] [expr {$y2 - $y1}] [fill_mode $b] [fill_mode $t]]
            if {$via eq "NULL"} { incr count(via_too_small,$cut); continue }
            set widest [expr {max(min([lindex $b 2] - [lindex $b 0], [lindex $b 3] - [lindex $b 1]), \
                                  min([lindex $t 2] - [lindex $t 0], [lindex $t 3] - [lindex $t 1]))}]
            if {[cut_count $via $cut] < 2 && $widest >= $wide_metal \
                    && ($bottom in $wide_layers || $top in $wide_layers)} {
                incr count(via_one_cut,$cut)
                continue
            }
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set boxes [placed_boxes $via $x $y]
            set state [cuts_clear $boxes $cut $net $area]
            if {$state eq "blocked"} { incr count(via_cut_blocked,$cut); continue }
            set joined_up($bottom,$b) 1
            if {$state eq "served"} { incr count(via_served,$cut); continue }
            foreach item $boxes { index_add {*}$item $net }
            lappend added_vias [list $net $via $x $y $b $t]
            incr count(vias,$cut)
        }
    }
}

# Stacks down to the rails
# A stack copies the stock grid's: a row of cuts on each of Via1 to Via4
# with narrow pads between, and on a TopMetal1 strap a TopVia1 row whose
# Metal5 pad is merged with the Via4 pad into one rectangle.
proc stack_vias {top_layer strap_width rail_width} {
    global cut_rule below upper
    set vias {}
    set cut Via1
    set bottom_mode fill_y
    while {1} {
        set top $upper($cut)
        if {$top eq $top_layer} {
            if {$cut eq "TopVia1"} {
                lassign $cut_rule($cut) size
                set size [um $size]
                set span_y [expr {$size + 2 * [um [lindex $cut_rule($cut) 3 0]]}]
                set fit_y [expr {$size + 2 * [um [lindex $cut_rule($cut) 4 0]]}]
                set via [make_via $cut $strap_width $span_y pad fill_x $strap_width $fit_y]
            } else {
                set via [make_via $cut $strap_width $rail_width $bottom_mode pad]
            }
            lappend vias $via
            break
        }
        lappend vias [make_via $cut $strap_width $rail_width $bottom_mode pad]
        set bottom_mode pad
        set cut $below($top)
    }
    return $vias
}

proc try_stack {net top_layer vias x y} {
    global added_vias added_wires count
    if {"NULL" in $vias} { return 0 }
    set boxes {}
    set pads {}
    foreach via $vias {
        set placed [placed_boxes $via $x $y]
        lappend boxes {*}$placed
    }
    # Merge the Metal5 pads of Via4 and TopVia1 into one rectangle
    array set merged {}
    set checked {}
    foreach item $boxes {
        lassign $item layer x1 y1 x2 y2
        if {$layer eq $top_layer || $layer eq "Metal1"} continue
        if {[info exists merged($layer)]} {
            lassign $merged($layer) mx1 my1 mx2 my2
            set merged($layer) [list [expr {min($mx1, $x1)}] [expr {min($my1, $y1)}] \
                                    [expr {max($mx2, $x2)}] [expr {max($my2, $y2)}]]
        } else {
            set merged($layer) [list $x1 $y1 $x2 $y2]
        }
    }
    foreach layer [array names merged] {
        if {[blockers $layer {*}$merged($layer)] ne ""} {
            incr count(stack_blocked,$top_layer)
            return 0
        }
    }
    foreach layer [array names merged] {
        index_add $layer {*}$merged($layer) $net
    }
    foreach via $vias {
        lappend added_vias [list $net $via $x $y]
    }
    if {$top_layer eq "TopMetal1"} {
        lassign $merged(Metal5) x1 y1 x2 y2
        lappend added_wires [list $net Metal5 $x1 $y1 $x2 $y2 DRCFILL]
    }
    incr count(stacks,$top_layer)
    return 1
}

if {$edit} {
    # Strap to strap
    set routing_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
    }
    set policy_layers {}
    foreach entry $policy { lappend policy_layers [lindex $entry 0] }
    for {set i 0} {$i < [llength $routing_layers] - 1} {incr i} {
        set bottom [lindex $routing_layers $i]
        set top [lindex $routing_layers [expr {$i + 1}]]
        if {$bottom in $policy_layers || $top in $policy_layers} {
            join_layers $bottom $top
        }
    }
    puts "straps: strap vias placed after [expr {[clock seconds] - $started}] s"

    # A stretch that reaches no shape of its net on the layer above is
    # dropped with its vias, so its tracks stay free for the router.
    set kept {}
    set top_routing [lindex $routing_layers end]
    array set dropped {}
    foreach strap $straps {
        lassign $strap layer direction net
        set rect [strap_rect $strap]
        if {$layer ne $top_routing && ![info exists joined_up($layer,$rect)]} {
            set dropped($rect) 1
            incr count(dropped,$layer)
            continue
        }
        lappend kept $strap
    }
    set straps $kept
    set kept {}
    foreach entry $added_vias {
        lassign $entry net via x y bottom_rect top_rect
        if {[info exists dropped($bottom_rect)] || [info exists dropped($top_rect)]} {
            incr count(vias_dropped)
            continue
        }
        lappend kept $entry
    }
    set added_vias $kept

    # Stacks on TopMetal1 straps at each rail of their net, then on straps
    # that run along a rail, one every stack step
    foreach strap $straps {
        lassign $strap layer direction net lo hi start end
        if {$layer ne "TopMetal1" || $direction ne "vertical"} continue
        set vias [stack_vias $layer [expr {$hi - $lo}] 440]
        foreach rail $rails($net) {
            lassign $rail rx1 ry1 rx2 ry2
            if {$rx1 > $lo || $rx2 < $hi || $ry1 < $start || $ry2 > $end} continue
            if {$ry2 - $ry1 != 440} {
                set vias [stack_vias $layer [expr {$hi - $lo}] [expr {$ry2 - $ry1}]]
            }
            try_stack $net $layer $vias [expr {($lo + $hi) / 2}] [expr {($ry1 + $ry2) / 2}]
        }
    }
    puts "straps: TopMetal1 stacks placed after [expr {[clock seconds] - $started}] s"

    # Stack sites along a strap: a 2.2 um footprint, as on the stock straps,
    # every ten placement sites
    set site [um 2.2]
    set stack_step [um 4.8]
    foreach strap $straps {
        lassign $strap layer direction net lo hi start end
        if {$direction ne [layer_direction Metal1] || $layer ni $wide_layers || $layer eq "Metal1"} continue
        set centre [expr {($lo + $hi) / 2}]
        set under {}
        foreach rail $rails($net) {
            lassign $rail rx1 ry1 rx2 ry2
            if {($ry1 + $ry2) / 2 == $centre} { lappend under $rail }
        }
        if {$under eq ""} continue
        for {set x [expr {$start + $site / 2}]} {$x + $site / 2 <= $end} {incr x $stack_step} {
            set x [expr {$x - $x % 10}]
            foreach rail $under {
                lassign $rail rx1 ry1 rx2 ry2
                if {$rx1 > $x - $site / 2 || $rx2 < $x + $site / 2} continue
                set vias [stack_vias $layer $site [expr {$ry2 - $ry1}]]
                try_stack $net $layer $vias $x $centre
            }
        }
    }
    puts "straps: rail stacks placed after [expr {[clock seconds] - $started}] s"
}

# Shapes into the database
if {$edit} {
    foreach strap $straps {
        lassign $strap layer direction net
        lappend added_wires [list $net $layer {*}[strap_rect $strap] STRIPE]
        incr count(straps,$layer)
        set rect [strap_rect $strap]
        set length [expr {$direction eq "horizontal" ? [lindex $rect 2] - [lindex $rect 0] : [lindex $rect 3] - [lindex $rect 1]}]
        set count(length_um,$layer) [expr {([info exists count(length_um,$layer)] ? $count(length_um,$layer) : 0) + $length / double($dbu)}]
    }
    foreach net_name {VDD VSS} {
        set new_swire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    foreach entry $added_wires {
        lassign $entry net layer x1 y1 x2 y2 type
        odb::dbSBox_create $new_swire($net) [$tech findLayer $layer] $x1 $y1 $x2 $y2 $type
    }
    foreach entry $added_vias {
        lassign $entry net via x y
        odb::dbSBox_create $new_swire($net) $via $x $y STRIPE
    }
    puts "straps: [llength $added_wires] wires and [llength $added_vias] vias added after [expr {[clock seconds] - $started}] s"

    # Audit
    # Every new shape is checked once more against every shape that was
    # there before. A signal net in the way is rerouted; anything else in
    # the way is a fault of this script.
    foreach entry $added_wires {
        lassign $entry net layer x1 y1 x2 y2
        lappend audit [list $layer $x1 $y1 $x2 $y2 $net]
    }
    foreach entry $added_vias {
        lassign $entry net via x y
        foreach item [placed_boxes $via $x $y] {
            lappend audit [list {*}$item $net]
        }
    }
    array set own {}
    foreach item $audit {
        lassign $item layer x1 y1 x2 y2 net
        set own([list $x1 $y1 $x2 $y2 $net],$layer) 1
    }
    foreach item $audit {
        lassign $item layer x1 y1 x2 y2 net
        foreach hit [blockers $layer $x1 $y1 $x2 $y2] {
            lassign $hit hx1 hy1 hx2 hy2 hit_net
            if {$hit_net eq $net} continue
            set other [$block findNet $hit_net]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                set conflict($hit_net) 1
            } elseif {![info exists own($hit,$layer)]} {
                fail "new $net shape on $layer at $x1 $y1 $x2 $y2 is too close to $hit_net at $hx1 $hy1 $hx2 $hy2"
            } else {
                fail "new $net shape on $layer at $x1 $y1 $x2 $y2 is too close to new $hit_net at $hx1 $hy1 $hx2 $hy2"
            }
        }
    }
    set conflicts [lsort [array names conflict]]
    puts "straps: audit found [llength $conflicts] signal nets in the way after [expr {[clock seconds] - $started}] s"
}

# Stock ECO round
if {[info exists ::env(BASELINE_FASTROUTE)] && $::env(BASELINE_FASTROUTE) ne ""} {
    source $::env(BASELINE_FASTROUTE)
}
set eco_started [clock seconds]
global_route -start_incremental
foreach name $conflicts {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -verbose 1 \
    -droute_end_iter 64 -output_drc [file rootname $::env(BASELINE_REPORT)]_drc.rpt
set markers_left [drt::detailed_route_num_drvs]
global_connect
set eco_seconds [expr {[clock seconds] - $eco_started}]

write_db $::env(BASELINE_DB_OUT)

# Summary
set out [open $::env(BASELINE_REPORT) w]
puts $out "item\tvalue"
puts $out "pitch_um\t[expr {$pitch / double($dbu)}]"
foreach key [lsort [array names count]] {
    puts $out "$key\t$count($key)"
}
puts $out "rerouted_nets\t[llength $conflicts]"
puts $out "router_markers_left\t$markers_left"
puts $out "eco_seconds\t$eco_seconds"
puts $out "total_seconds\t[expr {[clock seconds] - $started}]"
close $out
puts "straps: done in [expr {[clock seconds] - $started}] s"

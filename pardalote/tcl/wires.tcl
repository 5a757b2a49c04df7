# Signal wires as rows, router patches, and wires held as FIXED for a reroute

proc wires_init {block} {
    global wires_layers wires_tech_vias wires_block_vias
    set tech [[$block getDb] getTech]
    set wires_layers {}
    foreach layer [$tech getLayers] { dict set wires_layers [$layer getId] $layer }
    set wires_tech_vias {}
    foreach via [$tech getVias] { dict set wires_tech_vias [$via getId] $via }
    set wires_block_vias {}
    foreach via [$block getVias] { dict set wires_block_vias [$via getId] $via }
}

proc wires_rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Router patches (RECT in DEF), which the path walker leaves out, from the
# wire's opcodes: layer name and the four offsets from the current point.
# The layer follows PATH, SHORT and VWIRE and each via; after a junction it
# is unknown, and "-" is written.
proc wires_patches {wire} {
    global wires_layers wires_tech_vias wires_block_vias
    set found {}
    set layer ""
    set x 0
    set y 0
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        set code [expr {[$wire getOpcode $index] & 0x1f}]
        switch -- $code {
            0 - 1 - 13 { set layer [dict get $wires_layers [$wire getData $index]] }
            2 { set layer "" }
            4 { set x [$wire getData $index] }
            5 { set y [$wire getData $index] }
            7 - 8 {
                set table [expr {$code == 8 ? $wires_tech_vias : $wires_block_vias}]
                set via [dict get $table [$wire getData $index]]
                if {$layer eq [$via getBottomLayer]} {
                    set layer [$via getTopLayer]
                } elseif {$layer eq [$via getTopLayer]} {
                    set layer [$via getBottomLayer]
                } else {
                    set layer ""
                }
            }
            14 {
                set offsets {}
                for {set item 0} {$item < 4} {incr item} {
                    lappend offsets [$wire getData [expr {$index + $item}]]
                }
                lassign $offsets x1 y1 x2 y2
                set name [expr {$layer eq "" ? "-" : [$layer getName]}]
                lappend found [list $name $x $y $x1 $y1 $x2 $y2]
                incr index 3
            }
        }
    }
    return $found
}

# A patch from wires_patches as a rectangle, lower left corner first
proc wires_patch_rect {patch} {
    lassign $patch layer x y x1 y1 x2 y2
    list [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]
}

# Rows of one net: S (segment), V (via at its point), R (patch)
proc wires_rows {net} {
    global wires_used
    set name [$net getName]
    set rows {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rows
    }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set item [$shape cget -shape]
            if {![$item isVia]} {
                lappend rows [list S $name [[$item getTechLayer] getName] {*}[wires_rect $item]]
                continue
            }
            set via [$item getTechVia]
            if {$via eq "NULL"} { set via [$item getVia] }
            set point [$shape cget -point]
            lappend rows [list V $name [$via getName] [$point getX] [$point getY]]
            dict set wires_used [$via getName] $via
        }
    }
    foreach patch [wires_patches $wire] {
        set layer [lindex $patch 0]
        if {$layer eq "-"} {
            error "net $name: a patch after a junction, whose layer cannot be told"
        }
        lappend rows [list R $name $layer {*}[wires_patch_rect $patch]]
    }
    return $rows
}

# Routing file: U (DBU a micron), N (every net asked for), its rows, and D
# rows with the boxes of every via used, about the via's origin
proc wires_write {block path nets} {
    global wires_used
    set wires_used {}
    set stream [open $path w]
    puts $stream [join [list U [$block getDbUnitsPerMicron]] \t]
    foreach net $nets {
        puts $stream [join [list N [$net getName] [$net getSigType]] \t]
        foreach row [wires_rows $net] {
            puts $stream [join $row \t]
        }
    }
    dict for {name via} $wires_used {
        foreach box [$via getBoxes] {
            puts $stream [join [list D $name [[$box getTechLayer] getName] {*}[wires_rect $box]] \t]
        }
    }
    close $stream
}

proc wires_signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc wires_raw {wire} {
    set items {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        lappend items [$wire getOpcode $index] [$wire getData $index]
    }
    return $items
}

# Encode a net's wire again, event by event, with another wire type. The
# encoder writes a junction's own point and repeats a path's rule itself, so
# those events are not copied, and junction ids are mapped from the old
# encoding to the new one. A round trip gives the same opcodes and data.
proc wires_recode {net type} {
    set name [$net getName]
    set wire [$net getWire]
    set rects [wires_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set events {}
    while {1} {
        set code [$decoder next]
        switch -- $code {
            0 { lappend events [list 0 [$decoder getLayer]] }
            1 { lappend events [list 1 [$decoder getJunctionValue]] }
            2 - 3 { lappend events [list $code [$decoder getJunctionValue] [$decoder getLayer]] }
            4 { lappend events [list 4 [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend events [list 5 [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend events [list 6 [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend events [list 7 [$decoder getJunctionId] [$decoder getTechVia]] }
            8 {
                if {$rects eq ""} { error "net $name: more patches decoded than the wire holds" }
                set rects [lassign $rects rect]
                lappend events [list 8 {*}[lrange $rect 3 6]]
            }
            9 { lappend events [list 9 [$decoder getITerm]] }
            10 { lappend events [list 10 [$decoder getBTerm]] }
            11 { lappend events [list 11 [$decoder getRule]] }
            12 break
            default { error "net $name: unknown wire event $code" }
        }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junction {}
    set count [llength $events]
    for {set i 0} {$i < $count} {incr i} {
        set event [lindex $events $i]
        set next [lindex $events [expr {$i + 1}]]
        set rule {}
        switch -- [lindex $event 0] {
            0 {
                if {[lindex $next 0] == 11} { set rule [list [lindex $next 1]]; incr i }
                $encoder newPath [lindex $event 1] $type {*}$rule
            }
            1 {
                set target [dict get $junction [lindex $event 1]]
                if {[lindex $next 0] == 11} {
                    set rule [list [lindex $next 1]]
                    incr i
                    set next [lindex $events [expr {$i + 1}]]
                }
                incr i
                switch -- [lindex $next 0] {
                    4 { $encoder newPath $target $type {*}$rule }
                    5 { $encoder newPathExt $target [lindex $next 4] $type {*}$rule }
                    default { error "net $name: a junction without its point" }
                }
                dict set junction [lindex $next 1] $target
            }
            2 - 3 {
                set target [dict get $junction [lindex $event 1]]
                if {[lindex $next 0] == 11} { set rule [list [lindex $next 1]]; incr i }
                set call [expr {[lindex $event 0] == 2 ? "newPathShort" : "newPathVirtualWire"}]
                $encoder $call $target [lindex $event 2] $type {*}$rule
            }
            4 { dict set junction [lindex $event 1] [$encoder addPoint {*}[lrange $event 2 3]] }
            5 { dict set junction [lindex $event 1] [$encoder addPoint {*}[lrange $event 2 4]] }
            6 { dict set junction [lindex $event 1] [$encoder addVia [lindex $event 2]] }
            7 { dict set junction [lindex $event 1] [$encoder addTechVia [lindex $event 2]] }
            8 { $encoder addRect {*}[lrange $event 1 4] }
            9 { $encoder addITerm [lindex $event 1] }
            10 { $encoder addBTerm [lindex $event 1] }
            11 {}
        }
    }
    $encoder end
}

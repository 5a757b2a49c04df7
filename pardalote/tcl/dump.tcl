# Grid dump of a routed database (PARDALOTE_ODB) into PARDALOTE_DUMP

foreach name {PARDALOTE_ODB PARDALOTE_DUMP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "dump.tcl: $name is not set"
        exit 2
    }
}
source [file join [file dirname [info script]] wires.tcl]

set folder $::env(PARDALOTE_DUMP)
file mkdir $folder

# The database carries its own technology and libraries. Extra LEFs are only
# read for masters that it lacks, which happens with a database written
# without its libraries.
if {[catch {read_db $::env(PARDALOTE_ODB)} fault]} {
    puts stderr "dump.tcl: bad database: $fault"
    exit 3
}
set db [ord::get_db]
set block [ord::get_db_block]
if {[info exists ::env(PARDALOTE_LEFS)]} {
    foreach lef [split $::env(PARDALOTE_LEFS) \n] {
        if {$lef eq ""} continue
        set lib [file rootname [file tail $lef]]
        if {[$db findLib $lib] ne "NULL"} continue
        if {[catch {read_lef -library $lef} fault]} {
            puts stderr "dump.tcl: bad LEF $lef: $fault"
            exit 3
        }
    }
}

proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc row {stream args} {
    puts $stream [join $args \t]
}

proc is_supply {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

# Via boxes about their origin, one list a via definition
proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[rect $box]]
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

proc span {boxes layer x y} {
    set x1 {}
    foreach box $boxes {
        lassign $box name bx1 by1 bx2 by2
        if {$name ne $layer} continue
        if {$x1 eq ""} {
            lassign [list $bx1 $by1 $bx2 $by2] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, $bx1)}]
            set y1 [expr {min($y1, $by1)}]
            set x2 [expr {max($x2, $bx2)}]
            set y2 [expr {max($y2, $by2)}]
        }
    }
    list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
}

set start [clock milliseconds]

# block.tsv
set out [open $folder/block.tsv w]
row $out dbu [$block getDbUnitsPerMicron]
row $out die {*}[rect [$block getDieArea]]
row $out core {*}[rect [$block getCoreArea]]

set fill [llength [$block getFills]]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[string match FILLWIRE* [$box getWireShapeType]]} { incr fill }
        }
    }
}
row $out fill $fill

foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] origin count step
        row $out track $layer x $origin $step $count
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] origin count step
        row $out track $layer y $origin $step $count
    }
}

foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND CLOCK}} continue
    set clock [expr {$type eq "CLOCK" ? "clock" : "-"}]
    set keep [expr {[$net isDoNotTouch] ? "dont_touch" : "-"}]
    row $out net [$net getName] $type $clock $keep
}
close $out

# nets.txt
set out [open $folder/nets.txt w]
foreach net [$block getNets] { puts $out [$net getName] }
close $out

# pg.tsv and special wiring of other nets
set pg [open $folder/pg.tsv w]
set shapes [open $folder/shapes.tsv w]
foreach net [$block getNets] {
    set name [$net getName]
    set supply [is_supply $net]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    row $pg W $name $layer {*}[rect $box] [$box getWireShapeType]
                } else {
                    row $shapes S $name $layer {*}[rect $box]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            set boxes [via_boxes $via]
            if {!$supply} {
                foreach item $boxes {
                    lassign $item layer x1 y1 x2 y2
                    row $shapes S $name $layer [expr {$x1 + $x}] [expr {$y1 + $y}] \
                        [expr {$x2 + $x}] [expr {$y2 + $y}]
                }
                continue
            }
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set cut ""
            set cuts 0
            set xs {}
            set ys {}
            foreach item $boxes {
                lassign $item layer x1 y1 x2 y2
                if {$layer eq $bottom || $layer eq $top} continue
                set cut $layer
                incr cuts
                lappend xs $x1
                lappend ys $y1
                set width [expr {$x2 - $x1}]
                set height [expr {$y2 - $y1}]
            }
            if {$cuts == 0} {
                puts stderr "dump.tcl: via [$via getName] of $name at $x $y has no cut"
                exit 1
            }
            set xs [lsort -integer -unique $xs]
            set ys [lsort -integer -unique $ys]
            set cols [llength $xs]
            set rows [llength $ys]
            set pitch_x [expr {$cols > 1 ? [lindex $xs 1] - [lindex $xs 0] - $width : 0}]
            set pitch_y [expr {$rows > 1 ? [lindex $ys 1] - [lindex $ys 0] - $height : 0}]
            row $pg V $name $cut $bottom $top $x $y $cuts \
                {*}[span $boxes $bottom $x $y] {*}[span $boxes $top $x $y] $width $height \
                $rows $cols $pitch_x $pitch_y
        }
    }
}
close $pg
puts "dump: special wiring [expr {[clock milliseconds] - $start}] ms"

# insts.tsv, with obstructions and signal pins into shapes.tsv
proc place {orient ox oy x1 y1 x2 y2} {
    switch $orient {
        R0 { list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}] }
        R90 { list [expr {$ox - $y2}] [expr {$oy + $x1}] [expr {$ox - $y1}] [expr {$oy + $x2}] }
        R180 { list [expr {$ox - $x2}] [expr {$oy - $y2}] [expr {$ox - $x1}] [expr {$oy - $y1}] }
        R270 { list [expr {$ox + $y1}] [expr {$oy - $x2}] [expr {$ox + $y2}] [expr {$oy - $x1}] }
        MY { list [expr {$ox - $x2}] [expr {$oy + $y1}] [expr {$ox - $x1}] [expr {$oy + $y2}] }
        MX { list [expr {$ox + $x1}] [expr {$oy - $y2}] [expr {$ox + $x2}] [expr {$oy - $y1}] }
        MYR90 { list [expr {$ox - $y2}] [expr {$oy - $x2}] [expr {$ox - $y1}] [expr {$oy - $x1}] }
        MXR90 { list [expr {$ox + $y1}] [expr {$oy + $x1}] [expr {$ox + $y2}] [expr {$oy + $x2}] }
        default { error "unknown orientation $orient" }
    }
}

proc obstructions {master} {
    global obs_cache
    if {![info exists obs_cache($master)]} {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} continue
                foreach item [via_boxes $via] {
                    lassign $item layer x1 y1 x2 y2
                    lappend boxes [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] \
                        [expr {$x2 + $x}] [expr {$y2 + $y}]]
                }
            } else {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend boxes [list [$layer getName] {*}[rect $box]]
            }
        }
        set obs_cache($master) $boxes
    }
    return $obs_cache($master)
}

set out [open $folder/insts.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    switch -glob $type {
        BLOCK* { set kind block }
        PAD* - COVER* { set kind pad }
        default { set kind core }
    }
    set orient [$inst getOrient]
    row $out I $name [$master getName] $kind {*}[rect [$inst getBBox]] $orient [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
        if {$supply && $net eq "NULL"} continue
        set term [[$iterm getMTerm] getName]
        foreach item [$iterm getGeometries] {
            lassign $item layer box
            if {$supply} {
                row $out P $name [$net getName] [$layer getName] {*}[rect $box] $term
            } else {
                row $shapes O $name [$layer getName] {*}[rect $box]
            }
        }
    }
    set boxes [obstructions $master]
    if {$boxes ne ""} {
        lassign [$inst getOrigin] ox oy
        foreach item $boxes {
            lassign $item layer x1 y1 x2 y2
            row $shapes O $name $layer {*}[place $orient $ox $oy $x1 $y1 $x2 $y2]
        }
    }
}
close $out
puts "dump: instances [expr {[clock milliseconds] - $start}] ms"

# Routing blockages of the block itself (a macro's own are O rows above)
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        puts stderr "dump.tcl: routing blockage at [rect $box] has no layer"
        exit 3
    }
    set spacing [expr {[$blockage hasMinSpacing] ? [$blockage getMinSpacing] : "-"}]
    set width [expr {[$blockage hasEffectiveWidth] ? [$blockage getEffectiveWidth] : "-"}]
    set kinds {}
    if {[$blockage isFillObstruction]} { lappend kinds fills }
    if {[$blockage isSlotObstruction]} { lappend kinds slots }
    if {[$blockage isExceptPGNetsObstruction]} { lappend kinds except_pg }
    if {$kinds eq ""} { set kinds - }
    row $shapes B [$layer getName] {*}[rect $box] $spacing $width [join $kinds ,]
}

# Signal wires
# The path walker leaves out the router's patches (RECT in DEF), which fill a
# short wire or pad up to the layer's minimum area, so they are decoded from
# the wire's opcodes as wires.tcl does for the reroute. A patch whose layer
# cannot be told stops the dump.
wires_init $block

proc patches {net wire} {
    global shapes
    foreach patch [wires_patches $wire] {
        set layer [lindex $patch 0]
        if {$layer eq "-"} {
            error "net [$net getName]: a patch after a junction or an unknown via, whose layer the dump cannot tell"
        }
        row $shapes S [$net getName] $layer {*}[wires_patch_rect $patch]
    }
}

set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[is_supply $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {[catch {patches $net $wire} fault]} {
        puts stderr "dump.tcl: unsupported routing: $fault"
        exit 3
    }
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set item [$shape cget -shape]
            if {![$item isVia]} {
                row $shapes S $name [[$item getTechLayer] getName] {*}[rect $item]
                continue
            }
            set via [$item getTechVia]
            if {$via eq "NULL"} { set via [$item getVia] }
            set point [$shape cget -point]
            set x [$point getX]
            set y [$point getY]
            foreach box [via_boxes $via] {
                lassign $box layer x1 y1 x2 y2
                row $shapes S $name $layer [expr {$x1 + $x}] [expr {$y1 + $y}] \
                    [expr {$x2 + $x}] [expr {$y2 + $y}]
            }
        }
    }
}
close $shapes
puts "dump: done [expr {[clock milliseconds] - $start}] ms"

# Replay of a change list onto a database, run by pardalote/changes.py

proc fail {text} {
    puts stderr "apply: $text"
    exit 2
}

foreach name {PARDALOTE_DB_IN PARDALOTE_DB_OUT PARDALOTE_SHAPES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "apply.tcl: $name is not set"
        exit 1
    }
}

read_db $::env(PARDALOTE_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc tech_layer {name kind line} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne $kind} {
        fail "shape $line: $name is not a [string tolower $kind] layer of the database"
    }
    return $layer
}

# Generate rules by cut layer, so each via reads like the grid's own
foreach rule [$tech getViaGenerateRules] {
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer [[$rule getViaLayerRule $i] getLayer]
        if {[$layer getType] eq "CUT" && ![info exists generate([$layer getName])]} {
            set generate([$layer getName]) $rule
        }
    }
}

# One via definition for each set of parameters, named by them, so a replay
# of the same list makes the same names in the same order.
proc block_via {line cut bottom top cut_w cut_h rows cols spacing_x spacing_y \
                    bottom_x bottom_y top_x top_y} {
    global block generate
    set name "pardalote_${cut}_${cut_w}x${cut_h}_${rows}x${cols}_${spacing_x}_${spacing_y}"
    append name "_${bottom_x}_${bottom_y}_${top_x}_${top_y}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set cut_layer [tech_layer $cut CUT $line]
    set bottom_layer [tech_layer $bottom ROUTING $line]
    set top_layer [tech_layer $top ROUTING $line]
    if {[$cut_layer getLowerLayer] ne $bottom_layer || [$cut_layer getUpperLayer] ne $top_layer} {
        fail "shape $line: $cut does not join $bottom and $top"
    }
    set params [odb::dbViaParams]
    $params setCutLayer $cut_layer
    $params setBottomLayer $bottom_layer
    $params setTopLayer $top_layer
    $params setXCutSize $cut_w
    $params setYCutSize $cut_h
    $params setXCutSpacing $spacing_x
    $params setYCutSpacing $spacing_y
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
    return $via
}

proc integers {line values} {
    foreach value $values {
        if {![string is integer -strict $value]} {
            fail "shape $line: $value is not an integer"
        }
    }
}

# Shapes, in the order of the list
set stream [open $::env(PARDALOTE_SHAPES)]
set line 0
set added 0
while {[gets $stream text] >= 0} {
    incr line
    set fields [split $text \t]
    set net_name [lindex $fields 1]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "shape $line: the database has no net $net_name"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        fail "shape $line: $net_name is not a supply net"
    }
    if {![info exists swire($net_name)]} {
        set swire($net_name) [odb::dbSWire_create $net ROUTED]
    }
    switch [lindex $fields 0] {
        W {
            if {[llength $fields] != 8} { fail "shape $line: a wire needs 8 fields" }
            lassign $fields kind name layer_name x1 y1 x2 y2 type
            integers $line [list $x1 $y1 $x2 $y2]
            set layer [tech_layer $layer_name ROUTING $line]
            odb::dbSBox_create $swire($net_name) $layer $x1 $y1 $x2 $y2 $type
        }
        V {
            if {[llength $fields] != 18} { fail "shape $line: a via needs 18 fields" }
            lassign $fields kind name cut bottom top x y cut_w cut_h rows cols \
                spacing_x spacing_y bottom_x bottom_y top_x top_y type
            integers $line [lrange $fields 5 16]
            set via [block_via $line $cut $bottom $top $cut_w $cut_h $rows $cols \
                         $spacing_x $spacing_y $bottom_x $bottom_y $top_x $top_y]
            odb::dbSBox_create $swire($net_name) $via $x $y $type
        }
        default {
            fail "shape $line: unknown shape kind [lindex $fields 0]"
        }
    }
    incr added
}
close $stream

write_db $::env(PARDALOTE_DB_OUT)
if {[info exists ::env(PARDALOTE_DEF_OUT)] && $::env(PARDALOTE_DEF_OUT) ne ""} {
    write_def $::env(PARDALOTE_DEF_OUT)
}
puts "apply: $added shapes"

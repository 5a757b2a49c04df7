# Supply wires, vias and macro supply pins of a database, for the current check
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set dbu [$block getDbUnitsPerMicron]
puts $out "dbu\t$dbu"

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set cuts 0
                set cut_layer ""
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$layer getName]
                    }
                }
                if {[$box getTechVia] eq "NULL" && [$via hasParams]} {
                    set params [$via getViaParams]
                    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                    set cut_layer [[$params getCutLayer] getName]
                }
                puts $out [join [list V $name $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts] \t]
            } else {
                puts $out [join [list W $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }

    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [join [list W $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }

    # macro pins carry current too
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        # placed shapes, as layer and rectangle pairs
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getType] ne "ROUTING"} continue
            puts $out [join [list W $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
        }
    }
}
close $out

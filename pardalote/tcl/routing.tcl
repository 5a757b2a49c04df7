# Signal routing of a database, and the pins of named nets, run by pardalote/reroute.py

foreach name {PARDALOTE_DB_IN PARDALOTE_ROUTING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "routing: $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] wires.tcl]

if {[catch {read_db $::env(PARDALOTE_DB_IN)} fault]} {
    puts stderr "routing: $::env(PARDALOTE_DB_IN): cannot read the database: $fault"
    exit 3
}
set block [ord::get_db_block]
wires_init $block

# Every signal net, or the named ones with their pins
if {![info exists ::env(PARDALOTE_NETS)] || $::env(PARDALOTE_NETS) eq ""} {
    wires_write $block $::env(PARDALOTE_ROUTING) [wires_signal_nets $block]
    puts "routing: done"
    exit 0
}

set stream [open $::env(PARDALOTE_NETS)]
set nets {}
foreach name [split [read $stream] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts stderr "routing: the database has no net $name"
        exit 2
    }
    lappend nets $net
}
close $stream
wires_write $block $::env(PARDALOTE_ROUTING) $nets

# Pins: P net, pin, layer, rectangle
set out [open $::env(PARDALOTE_ROUTING) a]
foreach net $nets {
    set name [$net getName]
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set shapes 0
        foreach item [$iterm getGeometries] {
            lassign $item layer box
            puts $out [join [list P $name $pin [$layer getName] {*}[wires_rect $box]] \t]
            incr shapes
        }
        if {$shapes == 0} {
            puts $out [join [list P $name $pin -] \t]
        }
    }
    foreach bterm [$net getBTerms] {
        set pin "PIN/[$bterm getName]"
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [join [list P $name $pin [[$box getTechLayer] getName] {*}[wires_rect $box]] \t]
                incr shapes
            }
        }
        if {$shapes == 0} {
            puts $out [join [list P $name $pin -] \t]
        }
    }
}

# Antenna ratios: A net, violations
foreach net $nets {
    puts $out [join [list A [$net getName] [check_antennas -net [$net getName]]] \t]
}
close $out
puts "routing: done"

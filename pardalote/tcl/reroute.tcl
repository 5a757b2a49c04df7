# Rip-up and incremental route of named signal nets, run by pardalote/reroute.py

proc fail {code text} {
    puts stderr "reroute: $text"
    exit $code
}

foreach name {PARDALOTE_DB_IN PARDALOTE_DB_OUT PARDALOTE_SETTINGS PARDALOTE_RIPS PARDALOTE_HELD
              PARDALOTE_CORES PARDALOTE_ROUTING PARDALOTE_DRC PARDALOTE_CHECK_DRC PARDALOTE_SUMMARY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail 1 "$name is not set"
    }
}
source [file join [file dirname [info script]] wires.tcl]

proc read_names {path} {
    set stream [open $path]
    set names [split [string trimright [read $stream] \n] \n]
    close $stream
    lsearch -all -inline -not -exact $names ""
}

if {[catch {read_db $::env(PARDALOTE_DB_IN)} fault]} {
    fail 3 "$::env(PARDALOTE_DB_IN): cannot read the database: $fault"
}
set block [ord::get_db_block]
wires_init $block
set_thread_count $::env(PARDALOTE_CORES)
source $::env(PARDALOTE_SETTINGS)
set started [clock milliseconds]

# Nets to rip
set rips {}
foreach name [read_names $::env(PARDALOTE_RIPS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail 2 "the database has no net $name" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { fail 2 "$name is a supply or special net" }
    if {[$net getWire] eq "NULL"} { fail 2 "$name has no routing to rip up" }
    lappend rips $net
}

# Protected nets held as FIXED
# The detailed router repairs its markers by ripping up whatever lies near
# them, clock nets included, unless their wires are FIXED.
set held {}
foreach name [read_names $::env(PARDALOTE_HELD)] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set before [wires_raw [$net getWire]]
    wires_recode $net FIXED
    dict set held $name [list $before [wires_raw [$net getWire]]]
}
puts "reroute: [llength $rips] nets to rip, [dict size $held] protected nets held"

# Room rule of the headroom step
# Nets named in PARDALOTE_ROOM_NETS are routed with a wider spacing, given
# as layer and spacing pairs in um in PARDALOTE_ROOM_RULE. The rule stays on
# the nets, so later routes keep their neighbours at that distance too.
set room_nets {}
if {[info exists ::env(PARDALOTE_ROOM_NETS)] && $::env(PARDALOTE_ROOM_NETS) ne ""} {
    if {![info exists ::env(PARDALOTE_ROOM_RULE)] || [llength $::env(PARDALOTE_ROOM_RULE)] == 0} {
        fail 2 "the room nets are given without the room rule's spacing"
    }
    set rule [$block findNonDefaultRule pardalote_room]
    if {$rule eq "NULL"} {
        create_ndr -name pardalote_room -spacing $::env(PARDALOTE_ROOM_RULE)
    }
    foreach name [read_names $::env(PARDALOTE_ROOM_NETS)] {
        if {[lsearch -exact $rips [$block findNet $name]] < 0} {
            fail 2 "$name takes the room rule but is not ripped up"
        }
        assign_ndr -ndr pardalote_room -net $name
        lappend room_nets $name
    }
}

# Blockages that keep the room nets off the planned pattern, taken out after the route
set obstructions {}
if {[info exists ::env(PARDALOTE_BLOCKAGES)] && $::env(PARDALOTE_BLOCKAGES) ne ""} {
    set tech [ord::get_db_tech]
    foreach line [read_names $::env(PARDALOTE_BLOCKAGES)] {
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { fail 2 "blockage on unknown layer $layer_name" }
        lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
}
puts "reroute: [llength $room_nets] nets on the room rule, [llength $obstructions] blockages"

# Route
global_route -start_incremental
foreach net $rips {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# The headroom step stops its routes at a set iteration, so that a group
# that cannot finish leaves its markers after the same work on any machine
set iterations 64
if {[info exists ::env(PARDALOTE_ITERATIONS)] && $::env(PARDALOTE_ITERATIONS) ne ""} {
    set iterations $::env(PARDALOTE_ITERATIONS)
}
detailed_route -verbose 1 -droute_end_iter $iterations -output_drc $::env(PARDALOTE_DRC)
set markers [detailed_route_num_drvs]
set route_ms [expr {[clock milliseconds] - $started}]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Protected nets back to ROUTED
# A held wire that the router changed is left as the router wrote it, so
# the comparison with the start names it.
set touched {}
dict for {name pair} $held {
    lassign $pair before fixed
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wires_raw [$net getWire]] ne $fixed} {
        lappend touched $name
        continue
    }
    wires_recode $net ROUTED
    if {[wires_raw [$net getWire]] ne $before} {
        fail 1 "the wire of $name could not be encoded as it was before the route"
    }
}

# Router's checker on the whole result
drt::check_drc -output_file $::env(PARDALOTE_CHECK_DRC)

write_db $::env(PARDALOTE_DB_OUT)
wires_write $block $::env(PARDALOTE_ROUTING) [wires_signal_nets $block]

set out [open $::env(PARDALOTE_SUMMARY) w]
puts $out "markers\t$markers"
puts $out "route_ms\t$route_ms"
puts $out "held\t[dict size $held]"
puts $out "touched\t[join $touched " "]"
close $out
puts "reroute: done, $markers markers left"

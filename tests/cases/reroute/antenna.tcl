# Planted fault: a 400 um stub on the first net of PLANT_NETS that it takes
# over the antenna rule. Nets tried before it keep their stubs.

read_db $::env(PLANT_DB_IN)
set block [ord::get_db_block]
set stream [open $::env(PLANT_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream

foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # First straight segment, lengthened along its own direction
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set found ""
    while {$found eq "" && [$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set item [$shape cget -shape]
            if {![$item isVia]} {
                set found $item
                break
            }
        }
    }
    if {$found eq ""} continue
    set x1 [$found xMin]
    set y1 [$found yMin]
    set x2 [$found xMax]
    set y2 [$found yMax]
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$found getTechLayer] ROUTED
    if {$x2 - $x1 >= $y2 - $y1} {
        set y [expr {($y1 + $y2) / 2}]
        set x [expr {$x2 - ($y2 - $y1) / 2}]
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + 400000}] $y
    } else {
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {$y2 - ($x2 - $x1) / 2}]
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + 400000}]
    }
    $encoder end

    if {[check_antennas -net $name] > 0} {
        write_db $::env(PLANT_DB_OUT)
        puts "antenna: $name"
        exit 0
    }
}
puts stderr "antenna: no net of PLANT_NETS goes over the rule"
exit 1

# Planted fault: one wire of PLANT_NET runs 1 um further than it was routed

read_db $::env(PLANT_DB_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(PLANT_NET)]
set wire [$net getWire]

# First straight segment of the wire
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
if {$found eq ""} {
    puts stderr "lengthen: $::env(PLANT_NET) has no straight segment"
    exit 1
}

# Extension from the segment's far end along its own direction
set layer [$found getTechLayer]
set x1 [$found xMin]
set y1 [$found yMin]
set x2 [$found xMax]
set y2 [$found yMax]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
if {$x2 - $x1 >= $y2 - $y1} {
    set y [expr {($y1 + $y2) / 2}]
    set x [expr {$x2 - ($y2 - $y1) / 2}]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 1000}] $y
} else {
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {$y2 - ($x2 - $x1) / 2}]
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 1000}]
}
$encoder end
write_db $::env(PLANT_DB_OUT)
puts "lengthen: [$layer getName] wire of $::env(PLANT_NET) at $x $y"

# analyze_power_grid on one net, fed only at given points, for the solver agreement test
#
# Environment: CASE_ODB, CASE_NET, CASE_VOLTS, CASE_POWER (instance and watts a line),
# CASE_SOURCES (layer x y in DBU a line), CASE_OUT (voltage file).

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(CASE_NET)]

foreach signal [$block getNets] {
    if {[$signal getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$signal getName] -voltage $::env(CASE_VOLTS) }
    if {[$signal getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$signal getName] -voltage 0 }
}

set stream [open $::env(CASE_POWER)]
while {[gets $stream line] >= 0} {
    lassign $line name watts
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
}
close $stream

# Block pins of the net become plain wires, so only the feed squares hold it.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feeds] }
$port setSigType [$net getSigType]
$port setIoType INOUT
set pin [odb::dbBPin_create $port]

# Feed squares: as wide as the first wire of the layer that holds the point, pushed inside it
set stream [open $::env(CASE_SOURCES)]
while {[gets $stream line] >= 0} {
    lassign $line layer_name x y
    set layer [$tech findLayer $layer_name]
    set found ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set found $box
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} { error "feed point $layer_name $x $y lies on no wire" }
    set side [expr {min([$found getDX], [$found getDY])}]
    set x1 [expr {max([$found xMin], min($x - $side / 2, [$found xMax] - $side))}]
    set y1 [expr {max([$found yMin], min($y - $side / 2, [$found yMax] - $side))}]
    odb::dbBox_create $pin $layer $x1 $y1 [expr {$x1 + $side}] [expr {$y1 + $side}]
}
close $stream
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(CASE_NET) -voltage_file $::env(CASE_OUT)

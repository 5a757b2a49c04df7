# analyze_power_grid on one supply net, set up as the sign-off judge sets it up

foreach name {PARDALOTE_ODB PARDALOTE_NET PARDALOTE_VOLTS PARDALOTE_POWER PARDALOTE_SOURCES
              PARDALOTE_OHMS PARDALOTE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "psm.tcl: $name is not set"
        exit 2
    }
}

proc lines {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    lmap line [split $text \n] { if {[string trim $line] eq ""} continue; set line }
}

read_db $::env(PARDALOTE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(PARDALOTE_NET)]
if {$net eq "NULL"} {
    puts stderr "psm.tcl: no net $::env(PARDALOTE_NET)"
    exit 2
}

# Layer resistance from the technology LEF, whatever the database holds
foreach line [lines $::env(PARDALOTE_OHMS)] {
    lassign [split $line \t] layer ohms
    [$tech findLayer $layer] setResistance $ohms
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(PARDALOTE_VOLTS) }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# No Liberty is read, so each instance draws exactly the power given here.
foreach line [lines $::env(PARDALOTE_POWER)] {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts stderr "psm.tcl: no instance $name"
        exit 2
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# The solver feeds a net over all of its pins, so the pins become plain wires
# and the feed squares become the only pin.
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
if {$port eq ""} { set port [odb::dbBTerm_create $net pardalote_source] }
set pin [odb::dbBPin_create $port]
foreach line [lines $::env(PARDALOTE_SOURCES)] {
    lassign [split $line \t] layer x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
$pin setPlacementStatus FIRM

# The solver's debug dump lists every node and its voltage, for a node by node
# comparison. It is slow on a large block, so it is asked for.
if {[info exists ::env(PARDALOTE_NODES)]} { set_debug_level PSM dump 2 }

set out $::env(PARDALOTE_OUT)
analyze_power_grid -net [$net getName] -voltage_file $out/voltage.csv -enable_em -em_outfile $out/current.csv

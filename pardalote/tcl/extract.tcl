# OpenRCX extraction of one database, as sign-off makes it

read_db $::env(PARDALOTE_ODB)

# Cut resistances come from the technology LEF, because a flow's set_layer_rc
# may have changed the database's
foreach {layer ohms} $::env(PARDALOTE_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extra supply wires, for calibration runs only
if {[info exists ::env(PARDALOTE_WIRES)] && $::env(PARDALOTE_WIRES) ne ""} {
    set file [open $::env(PARDALOTE_WIRES)]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] name layer x1 y1 x2 y2
        set net [[ord::get_db_block] findNet $name]
        set wire [lindex [$net getSWires] 0]
        if {$wire eq ""} {
            set wire [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    }
    close $file
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PARDALOTE_RULES)
write_spef $::env(PARDALOTE_SPEF)

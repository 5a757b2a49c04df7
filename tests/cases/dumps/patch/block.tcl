# Signal wires with router patches, written to PARDALOTE_CASE_ODB
#
# PARDALOTE_CASE_DEF, if set, also gets the block as DEF. PARDALOTE_CASE_JUNCTION
# adds a net whose patch follows a junction, which the dump must refuse.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip patchcase]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 40000 40000]
$block setCoreArea [odb::Rect x 5000 5000 35000 35000]

set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via2 [$tech findVia Via2_XX]
set encoder [odb::dbWireEncoder]

proc start_net {name} {
    global block encoder
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    $encoder begin [odb::dbWire_create $net]
}

# Patches on the path layer
start_net patch_path
$encoder newPath $metal2 ROUTED
$encoder addPoint 10000 10000
$encoder addRect -150 -300 100 250
$encoder addPoint 10000 13000
$encoder addRect -120 -80 130 410
$encoder end

# Patch after a via up
start_net patch_up
$encoder newPath $metal2 ROUTED
$encoder addPoint 20000 10000
$encoder addPoint 20000 12000
$encoder addTechVia $via2
$encoder addRect -300 -100 400 120
$encoder addPoint 23000 12000
$encoder end

# Patch after a via down
start_net patch_down
$encoder newPath $metal3 ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 12000 20000
$encoder addTechVia $via2
$encoder addRect -110 -350 90 300
$encoder addPoint 12000 23000
$encoder end

# Patch after a junction
if {[info exists ::env(PARDALOTE_CASE_JUNCTION)]} {
    start_net patch_junction
    $encoder newPath $metal2 ROUTED
    $encoder addPoint 30000 10000
    set junction [$encoder addPoint 30000 12000]
    $encoder addPoint 30000 14000
    $encoder newPath $junction ROUTED
    $encoder addRect -200 -100 300 100
    $encoder addPoint 32000 12000
    $encoder end
}

if {[info exists ::env(PARDALOTE_CASE_DEF)]} { write_def $::env(PARDALOTE_CASE_DEF) }
write_db $::env(PARDALOTE_CASE_ODB)

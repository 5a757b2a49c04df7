# Block of this grid dump, with its routing blockages and one placement
# blockage, written to PARDALOTE_CASE_ODB

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip specblockage]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 200000 200000]
$block setCoreArea [odb::Rect x 10000 10000 190000 190000]

# Tracks
set grid [odb::dbTrackGrid_create $block [$tech findLayer Metal5]]
$grid addGridPatternY 0 417 480
set grid [odb::dbTrackGrid_create $block [$tech findLayer TopMetal1]]
$grid addGridPatternX 1460 87 2280
set grid [odb::dbTrackGrid_create $block [$tech findLayer TopMetal2]]
$grid addGridPatternY 2000 50 4000

# Supply: one TopMetal1 stripe and one Metal1 rail of VDD
set vdd [odb::dbNet_create $block VDD]
$vdd setSigType POWER
$vdd setSpecial
set wire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $wire [$tech findLayer TopMetal1] 98900 10000 101100 190000 STRIPE
odb::dbSBox_create $wire [$tech findLayer Metal1] 10000 40000 190000 40440 FOLLOWPIN
set vss [odb::dbNet_create $block VSS]
$vss setSigType GROUND
$vss setSpecial

# Routing blockages that bar every shape
foreach {layer x1 y1 x2 y2} {
    TopMetal2 80000 60000 120000 63000
    TopVia2 99000 118000 101000 122000
    Metal5 20000 150000 180000 151000
    Metal5 95000 38000 105000 42000
} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Blockages with their own rules or kinds, away from the supply
set blockage [odb::dbObstruction_create $block [$tech findLayer Metal2] 150000 150000 160000 160000]
$blockage setMinSpacing 500
set blockage [odb::dbObstruction_create $block [$tech findLayer Metal3] 150000 150000 160000 160000]
$blockage setEffectiveWidth 800
set blockage [odb::dbObstruction_create $block [$tech findLayer Metal4] 150000 150000 160000 160000]
$blockage setFillObstruction
$blockage setSlotObstruction
set blockage [odb::dbObstruction_create $block [$tech findLayer Via1] 150000 150000 160000 160000]
$blockage setExceptPGNetsObstruction

# A placement blockage, which the dump leaves out
odb::dbBlockage_create $block 20000 20000 40000 40000

write_db $::env(PARDALOTE_CASE_ODB)

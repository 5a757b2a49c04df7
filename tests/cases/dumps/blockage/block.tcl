# A small block with one routing blockage on TopMetal1 and one on TopVia2,
# written to PARDALOTE_CASE_ODB

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip blockagecase]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 200000 200000]
$block setCoreArea [odb::Rect x 10000 10000 190000 190000]

set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

# Tracks
set grid [odb::dbTrackGrid_create $block $topmetal1]
$grid addGridPatternX 1640 87 2280
set grid [odb::dbTrackGrid_create $block $topmetal2]
$grid addGridPatternY 2000 50 4000

# VDD stripe across the core
set vdd [odb::dbNet_create $block VDD]
$vdd setSigType POWER
$vdd setSpecial
set wire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $wire $topmetal2 10000 100000 190000 105000 STRIPE

# Blockages: a strip of TopMetal1 across the stripe, and TopVia2 at a
# crossing farther right
odb::dbObstruction_create $block $topmetal1 60000 20000 66000 180000
odb::dbObstruction_create $block [$tech findLayer TopVia2] 120000 99000 126000 106000

write_db $::env(PARDALOTE_CASE_ODB)

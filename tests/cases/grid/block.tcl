# Placed block with the platform's stock grid, written to PARDALOTE_CASE_ODB

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip gridcase]
$block setDefUnits 1000
# Die side in um, 200 unless PARDALOTE_CASE_DIE_UM says otherwise
set die 200000
if {[info exists ::env(PARDALOTE_CASE_DIE_UM)]} { set die [expr {int($::env(PARDALOTE_CASE_DIE_UM) * 1000)}] }
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x1 20160
set core_y1 20160
set core_x2 [expr {$die - 20160 - ($die - 40320) % $site_width}]
set core_y2 [expr {$die - 20160 - ($die - 40320) % $row_height}]
$block setDieArea [odb::Rect x 0 0 $die $die]
$block setCoreArea [odb::Rect x $core_x1 $core_y1 $core_x2 $core_y2]

# Rows of CoreSite, flipped every other row
set rows [expr {($core_y2 - $core_y1) / $row_height}]
set sites [expr {($core_x2 - $core_x1) / $site_width}]
for {set row 0} {$row < $rows} {incr row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block row$row $site $core_x1 [expr {$core_y1 + $row * $row_height}] $orient HORIZONTAL $sites $site_width
}

# Cells of a few sizes, placed in a fixed pattern that leaves some gaps
set masters {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_dfrbp_1 sg13g2_buf_4 sg13g2_xor2_1 sg13g2_nor2_2}
set count 0
for {set row 0} {$row < $rows} {incr row} {
    set x $core_x1
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    set y [expr {$core_y1 + $row * $row_height}]
    set step 0
    while {1} {
        set master [$db findMaster [lindex $masters [expr {($row * 7 + $step) % [llength $masters]}]]]
        set width [$master getWidth]
        if {$x + $width > $core_x2} break
        if {($row + $step) % 5 != 4} {
            set inst [odb::dbInst_create $block $master cell_${row}_$step]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
        }
        set x [expr {$x + $width + (($row * 3 + $step) % 4) * $site_width}]
        incr step
    }
}
puts "case: $count cells in $rows rows"

source $platform/make_tracks.tcl
source $platform/pdn.tcl
pdngen
write_db $::env(PARDALOTE_CASE_ODB)

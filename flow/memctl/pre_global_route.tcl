# Before global routing: SRAM input slews and antenna diodes

# Extraction finds the wire into an SRAM pin slower than the router's
# estimate (0.45 ns at a nor2b_1 became 0.61 ns at A_WEN, over Liberty's
# 0.595 ns), so every single-strength gate that drives an SRAM input is
# doubled before repair.
set db [ord::get_db]
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      set name [[$gate getMaster] getName]
      if {![regsub {_1$} $name _2 stronger] || [string match sg13g2_tie* $name]} continue
      if {$stronger in $::env(DONT_USE_CELLS)} continue
      set master [$db findMaster $stronger]
      if {$master ne "NULL" && [$gate swapMaster $master]} { incr resized }
    }
  }
}
puts "Doubled $resized drivers of SRAM inputs"

# Antenna diodes
# Nets into and out of the SRAMs are long and end at the macro's edge, so
# every SRAM input and every gate that an SRAM output drives gets a diode
# beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [$sink getInst] ne $inst} { lappend targets $sink }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set cell [odb::dbInst_create $block $diode "ANTENNA_sram_[incr count]"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "Placed $count antenna diodes at SRAM pins"
global_connect
detailed_placement
check_placement -verbose

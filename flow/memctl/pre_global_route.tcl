# Before global routing: reserves and SRAM input slews

# With the placer's reserves (fastroute.tcl) global routing ends with about 30
# overflowing edges, and the flow's later incremental routes refuse those, so
# the router itself keeps slightly smaller reserves.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1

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
if {[catch {detailed_placement} message]} {
  puts "Legalising again with a longer reach: $message"
  detailed_placement -max_displacement {2000 300}
}
check_placement -verbose

# No diodes are placed at the SRAM pins ahead of routing: the kit's SRAM
# views carry their antenna areas, so the router's own repair sees those
# nets, and diodes beside every pin filled the pin bands and, legalised far
# away, pulled nets across the macros.

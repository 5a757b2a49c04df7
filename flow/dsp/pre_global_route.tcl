# Before global routing: the memory controller's reserves and SRAM drivers,
# then a buffer beside every SRAM signal pin
source $::env(MEMCTL_ROOT)/flow/memctl/pre_global_route.tcl

# The placer pulls each SRAM's output flops towards the multipliers, up to
# 300 um away, and hold repair leaves weak delay cells far from the inputs.
# The first judged start read A_DOUT loads of up to 78.3 fF (limit 64) and an
# A_DIN slew of 0.610 ns (limit 0.595) after extraction, so every signal pin
# gets a buffer of its own, placed at the pin, and the long wire hangs on
# that buffer instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    set direction [get_property $pin direction]
    if {$net eq "" || $direction ni {input output} || [sta::is_clock $pin]} continue
    set tied 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
    }
    if {$tied} continue

    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$direction eq "output"} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
        -buffer_name sram_out_$added -net_name sram_out_net_$added
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin -location $location \
        -buffer_name sram_in_$added -net_name sram_in_net_$added
    }
    incr added
  }
}
puts "Buffered $added SRAM signal pins"

if {[catch {detailed_placement} message]} {
  puts "Legalising again with a longer reach: $message"
  detailed_placement -max_displacement {2000 300}
}
check_placement -verbose

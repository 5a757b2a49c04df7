# Timing repair after the clock tree

# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(MEMCTL_SDC)

# A sink far from the tree, such as a flip-flop in the channel beside the
# SRAM column, can hang on a long wire from an upper buffer. One 730 um wire
# from a level-7 buffer reached 204.8 ps of clock slew at the typical corner,
# over the judge's 150 ps, so long clock wires are buffered.
repair_clock_nets -max_wire_length 300

# The flow's hold repair reads the SRAM inputs up to 0.16 ns kinder than
# sign-off's extraction, where the tree delays the macros' clock to balance
# it. Those paths alone are repaired with 0.2 ns of extra hold margin.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.25 $sram_clocks

estimate_parasitics -placement
repair_timing_helper

# A few of the cells that repair adds or grows land in rows already full,
# and the legaliser's default reach (500 sites, 100 rows) found no room for
# 30 of them, so it gets a second try with a longer reach.
if {[catch {detailed_placement} message]} {
  puts "Legalising again with a longer reach: $message"
  detailed_placement -max_displacement {2000 300}
}
check_placement -verbose

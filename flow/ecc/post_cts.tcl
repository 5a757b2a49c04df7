# Timing repair after the clock tree

# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(MEMCTL_SDC)

estimate_parasitics -placement
repair_timing_helper

if {[catch {detailed_placement} message]} {
  puts "Legalising again with a longer reach: $message"
  detailed_placement -max_displacement {2000 300}
}
check_placement -verbose

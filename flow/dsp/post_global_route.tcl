# Antenna jumpers

# A jumper in the guides breaks a long Metal2 run whose gate has no free site
# for a diode beside it, which the diode repair after detailed routing cannot
# mend. Jumpers add no cells, so they cannot overflow an edge.
repair_antennas -jumper_only -iterations 1
check_antennas -report_file $::env(REPORTS_DIR)/grt_jumpers.log

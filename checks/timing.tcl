# WNS, TNS and worst hold of one mode at one corner, on the judge's parasitics
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
read_sdc $::env(SDC)

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set endpoints [llength [sta::endpoints]]
puts "RESULT $setup_wns $setup_tns $hold_wns $hold_tns $endpoints"

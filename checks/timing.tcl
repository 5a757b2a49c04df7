# WNS, TNS and worst hold of one mode at one corner, set up as the judge sets up its timer
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
}
read_parasitics

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::$name $::env($name) }
cd $::env(ROOT)
source $::env(SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asks for arrivals leaves reduced net models behind, so the
# parasitics are read again after it.
read_parasitics

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set endpoints [llength [sta::endpoints]]
puts "RESULT $setup_wns $setup_tns $hold_wns $hold_tns $endpoints"

# DEF of a routed database, written as the flow's final report writes it

read_db $::env(MEMCTL_DATABASE)
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(MEMCTL_DEF)

# The case's supply wires as a database, written to CASE_ODB
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_def [file join [file dirname [info script]] layout.def]
write_db $::env(CASE_ODB)

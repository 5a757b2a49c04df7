# Judge's configuration of the reduced ECC datapath. One file judges the
# start and later results, from build/ecc_small/RESULT or from any folder that
# holds 6_final.odb and 6_final.gds:
#   signoff run signoff/ecc_small.toml -D result=start
#   signoff run signoff/ecc_small.toml -D result=trial -D folder=elsewhere/trial
# Before the flow has run, the function checks take another netlist:
#   signoff run signoff/ecc_small.toml --only function -D synth=build/ecc-work/synth/ecc_small.v
include = ["signoff/ecc.limits.toml", "signoff/ecc_small.sources.toml"]
name = "ecc_small-$result"
design = "designs/ecc_small.json"
patience = 1

[vars]
result = "start"
folder = "build/ecc_small/$result"
synth = "build/ecc_small/start/1_2_yosys.v"

# The netlist after synthesis is the start's for every result, since no
# later step changes the logic.
[files]
synth = "$synth"
odb = "$folder/6_final.odb"
gds = "$folder/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ecc/constraint.sdc"]

# The reference is the start's DEF, written with its database, because the
# judge refuses to hold a database against itself when it judges the start.
[frozen]
start = "build/ecc_small/start/6_final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]

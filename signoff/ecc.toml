# Judge's configuration of the full-size ECC datapath. One file judges the
# start and later results, from build/ecc/RESULT or from any folder that
# holds 6_final.odb and 6_final.gds:
#   signoff run signoff/ecc.toml -D result=start
#   signoff run signoff/ecc.toml -D result=trial -D folder=elsewhere/trial
# Before the flow has run, the function checks take another netlist:
#   signoff run signoff/ecc.toml --only function -D synth=build/ecc-work/synth/ecc.v
include = ["signoff/ecc.limits.toml", "signoff/ecc.sources.toml"]
name = "ecc-$result"
design = "designs/ecc.json"
patience = 2

[vars]
result = "start"
folder = "build/ecc/$result"
synth = "build/ecc/start/1_2_yosys.v"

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
start = "build/ecc/start/6_final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]

# Above 10,000 cells a release leaves out the kit's extra DRC rules, and so
# does every run of the full block.
[decks]
extra_rules = false

# Judge's configuration of the full-size filter bank. One file judges the
# start and later results, from build/dsp/RESULT or from any folder that
# holds 6_final.odb and 6_final.gds:
#   signoff run signoff/dsp.toml -D result=start
#   signoff run signoff/dsp.toml -D result=trial -D folder=elsewhere/trial
include = ["signoff/dsp.limits.toml", "signoff/dsp.sources.toml"]
name = "dsp-$result"
design = "designs/dsp.json"
patience = 3

[vars]
result = "start"
folder = "build/dsp/$result"
synth = "build/dsp/start/1_2_yosys.v"

# The netlist after synthesis is the start's for every result, since no
# later step changes the logic.
[files]
synth = "$synth"
odb = "$folder/6_final.odb"
gds = "$folder/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/dsp/func.sdc"]

[[mode]]
name = "test"
sdc = ["flow/dsp/test.sdc"]

# The reference is the start's DEF, written with its database, because the
# judge refuses to hold a database against itself when it judges the start.
[frozen]
start = "build/dsp/start/6_final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]

# Above 10,000 cells a release leaves out the kit's extra DRC rules, and so
# does every run of the full block.
[decks]
extra_rules = false

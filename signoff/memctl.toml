# Judge's configuration of the full-size memory controller. One file judges
# the start, the baseline and pardalote's result, from build/memctl/RESULT
# or from any folder that holds 6_final.odb and 6_final.gds:
#   signoff run signoff/memctl.toml -D result=start
#   signoff run signoff/memctl.toml -D result=fix
#   signoff run signoff/memctl.toml -D result=trial -D folder=elsewhere/trial
include = ["signoff/memctl.limits.toml", "signoff/memctl.sources.toml"]
name = "memctl-$result"
design = "designs/memctl.json"
patience = 3

[vars]
result = "start"
folder = "build/memctl/$result"

# The netlist after synthesis is the start's for every result, since
# neither the tool nor the baseline changes the logic.
[files]
synth = "build/memctl/start/1_2_yosys.v"
odb = "$folder/6_final.odb"
gds = "$folder/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/memctl/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["flow/memctl/bypass.sdc"]

# The reference is the start's DEF, written with its database, because the
# judge refuses to hold a database against itself when it judges the start.
[frozen]
start = "build/memctl/start/6_final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]

# Above 10,000 cells a release leaves out the kit's extra DRC rules, and so
# does every run of the full block.
[decks]
extra_rules = false

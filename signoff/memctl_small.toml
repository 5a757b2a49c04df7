# Judge's configuration of the reduced memory controller. One file judges
# the start, the baseline and pardalote's result, from build/memctl_small/RESULT
# or from any folder that holds 6_final.odb and 6_final.gds:
#   signoff run signoff/memctl_small.toml -D result=start
#   signoff run signoff/memctl_small.toml -D result=fix
#   signoff run signoff/memctl_small.toml -D result=trial -D folder=elsewhere/trial
include = ["signoff/memctl.limits.toml", "signoff/memctl_small.sources.toml"]
name = "memctl_small-$result"
design = "designs/memctl_small.json"
patience = 1

[vars]
result = "start"
folder = "build/memctl_small/$result"

# The netlist after synthesis is the start's for every result, since
# neither the tool nor the baseline changes the logic.
[files]
synth = "build/memctl_small/start/1_2_yosys.v"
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
start = "build/memctl_small/start/6_final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]

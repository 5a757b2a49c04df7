import json

import pytest

from pardalote import config as config_module
from pardalote import lef, timing
from pardalote import dump as dump_module
from pardalote.errors import InputError
from pardalote.shapes import Wire

# A pass's work folder, written by hand
# In both modes at the slow corner w/D sets the setup WNS (0.200 ns) and
# m/D lies 5 ps above it, inside the 10 ps guard, while f/D lies 50 ps above
# it. The fast corner's WNS is r/D's. A VDD strap on Metal2 runs 0.5 um
# beside d1, a data net of m/D's path, so only d1 takes an estimate. The
# extraction adds 0.1 fF to d1 and 0.2 fF to q0, which no strap is near, and
# nothing to the far net.

PATHS = {
    "slow": [("setup", "w/D", 0.200, ["w_data"], ["clk"]),
             ("setup", "m/D", 0.205, ["clk", "d1", "@mean:clk"], ["clk"]),
             ("setup", "f/D", 0.250, ["far"], ["clk"]),
             ("hold", "m/D", 0.010, ["hold_only"], ["clk"])],
    "fast": [("setup", "r/D", 3.900, ["q0"], ["clk"]),
             ("setup", "f/D", 3.950, ["far"], ["clk"])],
}
NETS = ["w_data", "d1", "far", "q0", "clk", "hold_only"]
START = {net: 0.010 for net in NETS}
RESULT = dict(START, d1=0.0101, q0=0.0102)
STRAP = Wire("VDD", "Metal2", 1000, 10700, 21000, 11700)


def spef(path, totals):
    names = "".join(f"*{i} {net}\n" for i, net in enumerate(totals, 1))
    sections = "".join(f"\n*D_NET *{i} {total}\n*CAP\n1 *{i}:1 {total}\n*END\n"
                       for i, total in enumerate(totals.values(), 1))
    path.write_text(f'*SPEF "ieee 1481-1999"\n*DESIGN "t"\n*DIVIDER /\n*C_UNIT 1.12 PF\n\n*NAME_MAP\n'
                    f"{names}{sections}")


def work_folder(root):
    work = root / "work"
    dump = work / "dump"
    dump.mkdir(parents=True)
    (dump / "block.tsv").write_text("dbu\t1000\ndie\t0\t0\t100000\t100000\ncore\t0\t0\t100000\t100000\n"
                                    "fill\t0\nnet\tVDD\tPOWER\t-\t-\nnet\tVSS\tGROUND\t-\t-\n")
    (dump / "insts.tsv").write_text("")
    (dump / "pg.tsv").write_text("")
    (dump / "nets.txt").write_text("\n".join(["VDD", "VSS", *NETS]) + "\n")
    (dump / "shapes.tsv").write_text("S\td1\tMetal2\t0\t10000\t30000\t10200\n"
                                     "S\tfar\tMetal2\t0\t60000\t30000\t60200\n")
    for mode in ("func", "bypass"):
        for corner, rows in PATHS.items():
            view = work / "timing" / "start" / f"{mode}_{corner}"
            view.mkdir(parents=True)
            ends = {endpoint: slack for check, endpoint, slack, _, _ in rows if check == "setup"}
            (view / "endpoints.tsv").write_text("".join(f"{name}\t{slack}\t1.0\n" for name, slack in ends.items()))
            (view / "paths.tsv").write_text("".join("\t".join([check, endpoint, f"{slack:.6f}", *data, "|", *capture])
                                                    + "\n" for check, endpoint, slack, data, capture in rows))
            (view / "clock_nets.txt").write_text("clk\n")
    spef(work / "timing" / "start" / "slow.spef", START)
    (work / "timing" / "verify-1").mkdir()
    spef(work / "timing" / "verify-1" / "slow.spef", RESULT)
    changes = work / "changes-2.json"
    changes.write_text(json.dumps({
        "format": "pardalote-changes/1", "tool_version": "test", "dbu": 1000, "inputs": {"odb": "0" * 64},
        "settings": "0" * 64,
        "shapes": [{"id": 1, "candidate": 7, "hotspot": "VDD-1", "net": "VDD", "kind": "wire",
                    "layer": "Metal2", "rect": list(STRAP.rect), "shape": "STRIPE"}]}))
    return work, changes


def test_near_wns_rows(config_folder, tmp_path):
    config = config_module.load(config_folder.path, derived=False)
    work, changes = work_folder(tmp_path)
    rows = {row[0]: row for row in timing.near_wns_loads(config, work, changes, 1)}

    # The nets of the setup paths to w/D, m/D and r/D, never hold or far nets
    assert sorted(rows) == ["clk", "d1", "q0", "w_data"]
    assert rows["clk"][1] and not rows["d1"][1]
    assert rows["d1"][2] == ["m/D (bypass/slow, func/slow)"]

    tech = lef.read_tech(config.block.tech_lef)
    coupling = timing.Coupling(timing.Rules(config.block.rcx_rules), dump_module.read(work / "dump"), tech.routing)
    expected, _ = coupling.estimate([STRAP])
    assert rows["d1"][3] == pytest.approx(expected["d1"]) and rows["d1"][3] > 0
    assert rows["d1"][4] == pytest.approx(0.1e-3)
    assert rows["q0"][3:] == (0.0, pytest.approx(0.2e-3))
    assert rows["w_data"][3:] == (0.0, 0.0)


def test_near_wns_missing_check(config_folder, tmp_path):
    config = config_module.load(config_folder.path, derived=False)
    work, changes = work_folder(tmp_path)
    with pytest.raises(InputError, match="verify-2"):
        timing.near_wns_loads(config, work, changes, 2)


def test_near_wns_net_missing_from_parasitics(config_folder, tmp_path):
    config = config_module.load(config_folder.path, derived=False)
    work, changes = work_folder(tmp_path)
    spef(work / "timing" / "verify-1" / "slow.spef", {net: RESULT[net] for net in NETS if net != "d1"})
    with pytest.raises(RuntimeError, match="net d1"):
        timing.near_wns_loads(config, work, changes, 1)

import csv
import os
import shutil
import subprocess
from types import SimpleNamespace

import pytest

from conftest import CASES, ROOT
from pardalote import dump as dump_module
from pardalote import grid as grid_module
from pardalote import lef
from pardalote import solve as solve_module

GRID_CASE = CASES / "grid"
PSM = CASES / "agreement" / "psm.tcl"
VOLTS = {"VDD": 1.2, "VSS": 0.0}
POWER_SCALE = 10


# Solver agreement (D3)
# The placed block of tests/cases/grid (983 cells, 200 um die, stock grid)
# fed through one 80 um TopMetal2 span a net, as with one supply pad a net.
# Our solver and OpenROAD's analyze_power_grid must agree within 0.5 mV on
# every instance and within 5% on the worst drop. analyze_power_grid is run
# by our own script (tests/cases/agreement/psm.tcl), not the package's, with
# the same feed squares as the judge: as wide as the wire that holds the
# point, pushed inside it.
#
# The case's own power (0.05 uW a square micron) gives a worst drop under
# 0.5 mV, which no difference could exceed. We run both solvers at ten times
# that power (0.5 uW a square micron), where the worst drop is about 4.4 mV.

def run(command, log, environment=None, timeout=600):
    if shutil.which(command[0]) is None and not os.path.isabs(command[0]):
        pytest.fail(f"{command[0]} is not on PATH", pytrace=False)
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                            env=dict(os.environ, **(environment or {})))
    log.write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"{' '.join(command)} failed, see {log}"
    return result


def read_sources(path):
    points = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        net, layer, x, y = line.split()
        points.setdefault(net, []).append((layer, round(float(x) * 1000), round(float(y) * 1000)))
    return points


def judge_drops(path, volts):
    drops = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            drop = abs(volts - float(row["Voltage"]))
            drops[name] = max(drop, drops.get(name, 0.0))
    return drops


@pytest.fixture(scope="module")
def agreement(tmp_path_factory, tech_lef):
    work = tmp_path_factory.mktemp("agreement")
    odb = work / "case.odb"
    run(["openroad", "-exit", "-no_init", str(GRID_CASE / "block.tcl")], work / "block.log",
        {"PARDALOTE_CASE_ODB": str(odb)})

    dump_module.write(SimpleNamespace(block=SimpleNamespace(odb=str(odb), lefs=[])), work / "dump")
    power = work / "power.tsv"
    run([os.path.join(ROOT, "build", "venv", "bin", "python"), str(GRID_CASE / "power.py"),
         str(work / "dump"), str(power)], work / "power.log", {"PYTHONPATH": str(ROOT)})
    watts = {}
    for row in csv.DictReader(power.open(), delimiter="\t"):
        watts[row["instance"]] = POWER_SCALE * float(row["total_w"])
    (work / "power.txt").write_text("".join(f"{name} {value}\n" for name, value in watts.items()))

    dump = dump_module.read(work / "dump")
    tech = lef.read_tech(str(tech_lef))
    points = read_sources(GRID_CASE / "sources.txt")
    results = {}
    for net, volts in VOLTS.items():
        grid = grid_module.build(tech, dump, net, points[net], {k: v / 1.2 for k, v in watts.items()})
        ours = solve_module.solve(grid).inst_drop

        sources = work / f"{net}.sources"
        sources.write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in points[net]))
        voltages = work / f"{net}.voltage.csv"
        run(["openroad", "-exit", "-no_init", str(PSM)], work / f"{net}.psm.log",
            {"CASE_ODB": str(odb), "CASE_NET": net, "CASE_VOLTS": "1.2", "CASE_POWER": str(work / "power.txt"),
             "CASE_SOURCES": str(sources), "CASE_OUT": str(voltages)})
        judge = judge_drops(voltages, volts)
        powered = [name for name, value in watts.items() if value > 0]
        results[net] = (ours, judge, powered)
    return results


@pytest.mark.parametrize("net", ["VDD", "VSS"])
def test_every_instance_within_half_millivolt(agreement, net):
    ours, judge, powered = agreement[net]
    assert len(powered) > 900
    assert max(judge[name] for name in powered) > 2e-3
    missing = [name for name in powered if name not in ours or name not in judge]
    assert not missing, f"{len(missing)} instances without a drop, first {missing[:3]}"
    worst = max(powered, key=lambda name: abs(ours[name] - judge[name]))
    difference = ours[worst] - judge[worst]
    assert abs(difference) <= 0.5e-3, f"{worst}: ours {ours[worst] * 1e3:.4f} mV, judge {judge[worst] * 1e3:.4f} mV"


@pytest.mark.parametrize("net", ["VDD", "VSS"])
def test_worst_drop_within_five_percent(agreement, net):
    ours, judge, powered = agreement[net]
    ours_worst = max(ours[name] for name in powered)
    judge_worst = max(judge[name] for name in powered)
    assert ours_worst == pytest.approx(judge_worst, rel=0.05), \
        f"ours {ours_worst * 1e3:.4f} mV, judge {judge_worst * 1e3:.4f} mV"

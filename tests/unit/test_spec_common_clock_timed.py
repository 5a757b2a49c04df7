import subprocess

import pytest

from conftest import CASES
from pardalote import timing

FF = 1e-3     # pF
PS = 1e-3     # ns

# The case's clock tree, timed by the tool's own session at the slow corner
# with the 5% derate: trunk splits into left (r0, r1, r2) and right (r3).
# r1 -> r2 is launched and captured on left, and r2 -> r3 parts below trunk.
# Each trial puts 5 fF on one clock net at its driver, reads the slack
# change back from the timer, and compares it with the ledger's charge for
# the same load. The delay model is meant to cover every such trial.

CASE = CASES / "timing" / "common_clock"
LOADS = {"trunk": ("u_c0:X", ["u_c1:A", "u_c2:A"]),
         "left": ("u_c1:X", ["r0:CLK", "r1:CLK", "r2:CLK"]),
         "right": ("u_c2:X", ["r3:CLK"])}
ADDED = 5 * FF


def spef(caps):
    """A SPEF of the clock nets with the given lumped capacitance (pF) at each driver."""
    text = ('*SPEF "IEEE 1481-1998"\n*DESIGN "common_clock"\n*DATE "0"\n*VENDOR "none"\n'
            '*PROGRAM "none"\n*VERSION "0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL"\n*DIVIDER /\n'
            '*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
    for net, cap in caps.items():
        driver, loads = LOADS[net]
        text += f"*D_NET {net} {cap}\n*CONN\n*I {driver} O\n" + "".join(f"*I {pin} I\n" for pin in loads)
        # The loads hang on resistors, or the timer drops the net's capacitance
        text += f"*CAP\n1 {driver} {cap}\n*RES\n"
        text += "".join(f"{number} {driver} {pin} 0.001\n" for number, pin in enumerate(loads, 1)) + "*END\n\n"
    return text


def slacks(path):
    names, setup, hold = timing.read_endpoints(path)
    return {"setup": dict(zip(names, setup)), "hold": dict(zip(names, hold))}


@pytest.fixture(scope="module")
def timed(tmp_path_factory, flow_home):
    """(start table, stages, timer's loss in ns by net, check and endpoint, CRPR flag)."""
    folder = tmp_path_factory.mktemp("common_clock")
    platform = flow_home / "platforms" / "ihp-sg13g2"
    liberty = platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    (folder / "build.tcl").write_text(
        f"read_lef {platform / 'lef' / 'sg13g2_tech.lef'}\nread_lef {platform / 'lef' / 'sg13g2_stdcell.lef'}\n"
        f"read_liberty {liberty}\nread_verilog {CASE / 'design.v'}\nlink_design common_clock\nwrite_db design.odb\n")
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "build.tcl"], cwd=folder,
                           capture_output=True, text=True, timeout=300)
    (folder / "build.log").write_text(built.stdout + built.stderr)
    assert built.returncode == 0 and (folder / "design.odb").is_file(), f"see {folder / 'build.log'}"
    (folder / "design.spef").write_text(spef({net: 0.0 for net in LOADS}))

    word = timing._tcl_word
    session = timing.Session("common_clock", folder / "session.log")

    def run(command):
        session.send(command)
        return session.wait(300)

    try:
        run("pardalote::load " + " ".join(word(item) for item in [
            folder / "design.odb", liberty, folder / "design.spef", CASE / "design.sdc", folder]))
        crpr = next(line for line in run('puts "@@crpr $sta_crpr_enabled"').splitlines() if line.startswith("@@crpr"))
        run(f"pardalote::views {word(folder / 'start')}")
        run(f"pardalote::write_paths {word(folder / 'start' / 'paths.tsv')} 1000 8 1000 2")
        run(f"pardalote::write_stages {word(folder / 'stages.tsv')}")
        start = slacks(folder / "start" / "endpoints.tsv")

        # One net loaded at a time, then put back
        losses = {}
        for net in LOADS:
            for name, cap in ((f"{net}.spef", ADDED), (f"{net}-back.spef", 0.0)):
                (folder / name).write_text(spef({net: cap}))
                run(f"pardalote::read_parasitics {word(folder / name)}")
                if cap:
                    run(f"pardalote::write_endpoints {word(folder / (net + '.tsv'))}")
            loaded = slacks(folder / f"{net}.tsv")
            losses[net] = {check: {name: start[check][name] - value for name, value in loaded[check].items()}
                           for check in loaded}
    finally:
        session.close()

    names, setup, hold = timing.read_endpoints(folder / "start" / "endpoints.tsv")
    table = {"endpoints": (names, setup, hold), "setup": setup, "hold": hold,
             "nets": timing.read_nets(folder / "start" / "nets.tsv"),
             "paths": timing.read_paths(folder / "start" / "paths.tsv"), "mean": {}}
    return table, timing.read_stages(folder / "stages.tsv"), losses, liberty, crpr


def ledger_of(table, stages, liberty):
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": timing.Drives([liberty])}
    guard.stages = stages
    guard.noise = guard.tns_noise = 0.0
    guard.timed = ["slow"]
    guard.limit_floors = {}
    names = table["endpoints"][0]
    guard.floors = {("func", "slow", check): (names, table[check], table[check] - 1.0) for check in ("setup", "hold")}
    guard.start = {("func", "slow"): table}
    return guard._ledger(guard.start)


def test_session_removes_common_path(timed):
    *_, crpr = timed
    assert crpr.split() == ["@@crpr", "1"]


SHARED_LEAF = ("a load on a clock leaf that drives both the launch and the capture register costs setup "
               "about 0.57 ps/fF through the clock slew, which common path removal leaves (design review G2), "
               "and the leaf is no longer charged")
TRUNK = ("5 fF on a trunk common to launch and capture costs r3/D 0.40 ps of hold and 0.50 ps of setup "
         "through the slew at the branch buffers, and the ledger charges only the slew passed one stage on")


@pytest.mark.parametrize("net, check, endpoint", [
    pytest.param("left", "setup", "r3/D", id="launch-leaf-setup"),
    pytest.param("right", "hold", "r3/D", id="capture-leaf-hold"),
    pytest.param("left", "setup", "r2/D", id="shared-leaf-setup",
                 marks=pytest.mark.xfail(strict=True, reason=SHARED_LEAF)),
    pytest.param("trunk", "hold", "r3/D", id="trunk-hold",
                 marks=pytest.mark.xfail(strict=True, reason=TRUNK)),
    pytest.param("trunk", "setup", "r3/D", id="trunk-setup",
                 marks=pytest.mark.xfail(strict=True, reason=TRUNK)),
])
def test_charge_covers_timer(timed, net, check, endpoint):
    table, stages, losses, liberty, _ = timed
    loss = losses[net][check][endpoint]
    assert loss > 0.01 * PS

    ledger = ledger_of(table, stages, liberty)
    ledger.commit("strap", {net: ADDED / timing.CAP_SCALE["slow"]})
    view = next(view for view in ledger.views if view.check == check)
    charge = view.charge[view.index[endpoint]]
    assert charge >= loss, f"charged {charge / PS:.3f} ps where the timer lost {loss / PS:.3f} ps"

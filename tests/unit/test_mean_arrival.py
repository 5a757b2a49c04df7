import math
import subprocess
from pathlib import Path

import numpy as np
import pytest

from conftest import CASES
from pardalote import timing
from pardalote.errors import InputError

PS = 1e-3     # ns
FF = 1e-3     # pF

# The clock tree of clk_a in the small design below: the port net feeds one
# buffer into ca_trunk, which splits into ca_left (three registers) and
# ca_right (one register).
SHARES = {"clk_a": 1.0, "ca_trunk": 1.0, "ca_left": 0.75, "ca_right": 0.25}
LAUNCH = ["ca_left", "ca_trunk", "clk_a"]


def setup_view(slacks, wns_allowance=0.0, tns_allowance=0.0, guard=10 * PS):
    names = list(slacks)
    slack = np.array([slacks[name] for name in names], dtype=float)
    return timing.View("func", "slow", "setup", names, slack, timing.floors(slack, guard, wns_allowance / 2),
                       wns_budget=wns_allowance / 2, tns_budget=tns_allowance / 2)


def ledger_of(view, nets, slope=2.0):
    table = {net: timing.NetTiming(delay=slope, transition=0.0) for net in nets}
    return timing.Ledger([view], {"slow": table}, scale={"slow": 1.0})


# Charges through the mean
# r_a0/D is reached from the input port in_a, whose delay hangs on the mean
# arrival of clk_a. It is linked plainly to in_a and to each clock net by
# that net's share. r_a1/D is a register path launched through ca_left.
# Every net is at 2 ns/pF, so 1 fF adds 2 ps.

def port_ledger():
    view = setup_view({"r_a0/D": 100 * PS, "r_a1/D": 100 * PS})
    view.link("r_a0/D", ["in_a"])
    for net, share in SHARES.items():
        view.link("r_a0/D", [net], share)
    view.link("r_a1/D", ["d1", "q0"] + LAUNCH)
    view.freeze()
    return ledger_of(view, [*SHARES, "in_a", "d1", "q0"]), view


@pytest.mark.parametrize("net, port_charge, register_charge", [
    ("ca_right", 0.5 * PS, 0.0),
    ("ca_left", 1.5 * PS, 2 * PS),
    ("ca_trunk", 2 * PS, 2 * PS),
    ("clk_a", 2 * PS, 2 * PS),
    ("in_a", 2 * PS, 0.0),
    ("q0", 0.0, 2 * PS),
])
def test_share_of_clock_delay(net, port_charge, register_charge):
    ledger, view = port_ledger()
    ledger.commit("strap", {net: 1 * FF})
    assert view.charge[view.index["r_a0/D"]] == pytest.approx(port_charge)
    assert view.charge[view.index["r_a1/D"]] == pytest.approx(register_charge)


def test_shares_add_over_candidates():
    ledger, view = port_ledger()
    ledger.commit("left", {"ca_left": 1 * FF})
    ledger.commit("right", {"ca_right": 1 * FF})
    assert view.charge[view.index["r_a0/D"]] == pytest.approx(2 * PS)
    ledger.remove("left")
    assert view.charge[view.index["r_a0/D"]] == pytest.approx(0.5 * PS)


# A plain link comes from a net on the path itself, so the endpoint takes
# the whole delay whichever link is made first.

@pytest.mark.parametrize("order", ["plain first", "share first"])
def test_plain_link_not_weakened(order):
    view = setup_view({"r_a0/D": 100 * PS})
    if order == "plain first":
        view.link("r_a0/D", ["ca_right"])
        view.link("r_a0/D", ["ca_right"], 0.25)
    else:
        view.link("r_a0/D", ["ca_right"], 0.25)
        view.link("r_a0/D", ["ca_right"])
    view.freeze()
    ledger = ledger_of(view, ["ca_right"])
    ledger.commit("strap", {"ca_right": 1 * FF})
    assert view.charge[0] == pytest.approx(2 * PS)


def test_share_charged_once_over_paths():
    # Eight tracked paths to one endpoint each carry the token.
    view = setup_view({"r_a0/D": 100 * PS})
    for _ in range(8):
        view.link("r_a0/D", ["ca_right"], 0.25)
    view.freeze()
    ledger = ledger_of(view, ["ca_right"])
    ledger.commit("strap", {"ca_right": 1 * FF})
    assert view.charge[0] == pytest.approx(0.5 * PS)


# Admission against the WNS budget
# r_a0/D sets a failing view's WNS at -20 ps with 0.48 ps of WNS allowance,
# so the estimate may spend 0.24 ps. The TNS allowance is wide enough that
# only WNS binds. On ca_right (share 1/4) 0.4 fF costs 0.2 ps and 0.6 fF
# costs 0.3 ps.

def budget_ledger(share):
    view = setup_view({"r_a0/D": -20 * PS, "r_a1/D": 300 * PS}, wns_allowance=0.48 * PS, tns_allowance=8.2 * PS)
    view.link("r_a0/D", ["in_a"])
    view.link("r_a0/D", ["ca_right"], share)
    view.link("r_a1/D", ["q0"] + LAUNCH)
    view.freeze()
    return ledger_of(view, ["in_a", "ca_right", "q0", *LAUNCH]), view


def test_share_admitted_within_wns_budget():
    ledger, view = budget_ledger(0.25)
    admitted, reason = ledger.check({"ca_right": 0.4 * FF}, clock_nets=set(SHARES))
    assert admitted, reason
    ledger.commit("strap", {"ca_right": 0.4 * FF})
    assert view.spent()[0] == pytest.approx(0.2 * PS)


def test_share_refused_past_wns_budget():
    ledger, _ = budget_ledger(0.25)
    admitted, reason = ledger.check({"ca_right": 0.6 * FF}, clock_nets=set(SHARES))
    assert not admitted
    assert "WNS" in reason and "func/slow/setup" in reason
    assert "r_a0/D" in reason and "ca_right" in reason


def test_share_budget_counts_earlier_candidates():
    ledger, _ = budget_ledger(0.25)
    ledger.commit("first", {"ca_right": 0.4 * FF})
    admitted, reason = ledger.check({"ca_right": 0.4 * FF}, clock_nets=set(SHARES))
    assert not admitted and "WNS" in reason


def test_plain_link_refused_where_share_admitted():
    # The same 0.4 fF charged in full would cost 0.8 ps.
    ledger, _ = budget_ledger(1.0)
    admitted, reason = ledger.check({"ca_right": 0.4 * FF}, clock_nets=set(SHARES))
    assert not admitted and "WNS" in reason


# Reading mean.tsv
# One row a clock net: clock, net and share, tab separated.

def test_read_mean_shares(tmp_path):
    path = tmp_path / "mean.tsv"
    path.write_text("clk_ctl\tclk_ctl\t1\n"
                    "clk_ctl\tclknet_1_0_0_clk_ctl\t0.502703\n"
                    "clk_reg\tu_memctl.clk_reg_int\t2.5e-05\n")
    assert timing.read_mean_shares(path) == {
        "clk_ctl": {"clk_ctl": 1.0, "clknet_1_0_0_clk_ctl": 0.502703},
        "clk_reg": {"u_memctl.clk_reg_int": 2.5e-05},
    }


def test_read_mean_shares_empty(tmp_path):
    # No clock served by at_mean_arrival
    path = tmp_path / "mean.tsv"
    path.write_text("")
    assert timing.read_mean_shares(path) == {}


@pytest.mark.parametrize("row", [
    "clk_ctl\tclknet_0_clk_ctl",
    "clk_ctl\tclknet_0_clk_ctl\thalf",
    "clk_ctl\tclknet_0_clk_ctl\t0.5\t0.25",
    "clk_ctl",
], ids=["missing share", "not a number", "extra field", "clock alone"])
def test_read_mean_shares_bad_row(tmp_path, row):
    path = tmp_path / "mean.tsv"
    path.write_text(f"clk_ctl\tclk_ctl\t1\n{row}\nclk_ctl\tclknet_1_0_0_clk_ctl\t0.5\n")
    with pytest.raises(RuntimeError) as caught:
        timing.read_mean_shares(path)
    assert str(path) in str(caught.value)
    assert "line 2" in str(caught.value)


# Tokens in the guard's ledger
# The rows are those that the small design below gives at the slow corner.
# Setup is charged on the data and launch side, so it takes the token of a
# path from an input port. Hold is charged on the capture side, so it takes
# the token of a path to an output port. clk_b has no shares here, as if
# at_mean_arrival had not served it.

PORT_ROWS = [
    ("setup", "r_a0/D", 7.82, ["in_a", "@mean:clk_a"], LAUNCH),
    ("setup", "out_a", 7.65, ["out_a", "q2"] + LAUNCH, LAUNCH + ["@mean:clk_a"]),
    ("setup", "r_a1/D", 9.52, ["d1", "q0"] + LAUNCH, LAUNCH),
    ("setup", "r_b0/D", 7.68, ["in_x", "@mean:clk_b"], ["cb_leaf", "clk_b"]),
    ("hold", "r_a0/D", 0.53, ["in_a", "@mean:clk_a"], LAUNCH),
    ("hold", "out_a", 0.35, ["out_a", "q2"] + LAUNCH, LAUNCH + ["@mean:clk_a"]),
    ("hold", "r_a3/D", 0.32, ["q2"] + LAUNCH, ["ca_right", "ca_trunk", "clk_a"]),
    ("hold", "r_b0/D", 0.67, ["in_x", "@mean:clk_b"], ["cb_leaf", "clk_b"]),
]
PORT_ENDPOINTS = ["r_a0/D", "r_a1/D", "r_a3/D", "out_a", "r_b0/D"]
PORT_NETS = ["in_a", "in_x", "out_a", "q0", "q2", "d1", "cb_leaf", "clk_b", *SHARES]


class Slopes:
    def slopes(self, cell, port, load):
        return (2.0, 0.0)

    def worst(self):
        return (2.0, 0.0)


def port_guard():
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": Slopes()}
    guard.noise = guard.tns_noise = 0.0
    guard.timed = ["slow"]
    guard.limit_floors = {}
    count = len(PORT_ENDPOINTS)
    guard.floors = {("func", "slow", check): (PORT_ENDPOINTS, np.full(count, 1.0), np.full(count, 0.99))
                    for check in ("setup", "hold")}
    driver = ("u_drive/X", "sg13g2_buf_4", "X", 0.01, math.inf, 0.1, math.inf)
    guard.start = {("func", "slow"): {
        "endpoints": (PORT_ENDPOINTS, np.full(count, 1.0), np.full(count, 1.0)),
        "setup": np.full(count, 1.0), "hold": np.full(count, 1.0),
        "nets": {net: driver for net in PORT_NETS},
        "paths": PORT_ROWS,
        "mean": {"clk_a": dict(SHARES)},
    }}
    return guard


# 1 fF at 2 ns/pF, scaled by the delay model and by the slow corner's extraction
GUARD_DELAY = timing.DELAY_SCALE * 2.0 * timing.CAP_SCALE["slow"] * 1 * FF


def charges(net):
    """Charge on each endpoint of the setup and hold views after 1 fF on the net."""
    guard = port_guard()
    ledger = guard._ledger(guard.start)
    ledger.commit("strap", {net: 1 * FF})
    return {view.check: {name: view.charge[view.index[name]] for name in view.endpoints} for view in ledger.views}


def test_token_expanded_by_check():
    found = charges("ca_right")
    assert found["setup"] == pytest.approx({"r_a0/D": 0.25 * GUARD_DELAY, "r_a1/D": 0.0, "r_a3/D": 0.0,
                                            "out_a": 0.0, "r_b0/D": 0.0})
    assert found["hold"] == pytest.approx({"r_a0/D": 0.0, "r_a1/D": 0.0, "r_a3/D": GUARD_DELAY,
                                           "out_a": 0.25 * GUARD_DELAY, "r_b0/D": 0.0})


def test_token_keeps_plain_nets_whole():
    found = charges("ca_left")
    assert found["setup"]["r_a0/D"] == pytest.approx(0.75 * GUARD_DELAY)
    assert found["setup"]["out_a"] == pytest.approx(GUARD_DELAY)
    assert found["hold"]["out_a"] == pytest.approx(GUARD_DELAY)
    assert charges("in_a")["setup"]["r_a0/D"] == pytest.approx(GUARD_DELAY)


def test_token_of_unserved_clock():
    found = charges("cb_leaf")
    assert found["setup"]["r_b0/D"] == 0.0
    assert found["hold"]["r_b0/D"] == pytest.approx(GUARD_DELAY)


# A small design timed by the tool's own session
# Three clocks on gate-level netlists of the kit's cells, without placement.
# clk_a has the tree above, clk_b one buffer to r_b0, and clk_c one buffer
# to r_c0. The ports of clk_a and clk_b have their delays at the mean
# arrival. in_x is on clk_a but is captured by r_b0. clk_c's ports keep a
# plain -clock, so at_mean_arrival never serves it. in_b runs straight to
# out_b. Every reset pin is tied off, to keep recovery paths out.

SIGNOFF_SDC = Path("/opt/signoff/sdc.tcl")

NETLIST = """module meanpath (clk_a, clk_b, clk_c, in_a, in_b, in_x, in_c, out_a, out_b, out_y, out_c);
  input clk_a, clk_b, clk_c, in_a, in_b, in_x, in_c;
  output out_a, out_b, out_y, out_c;
  wire ca_trunk, ca_left, ca_right, cb_leaf, cc_leaf, high, q0, q1, q2, q3, d1, qb, qc;
  sg13g2_tiehi u_tie (.L_HI(high));

  sg13g2_buf_4 u_ca0 (.A(clk_a), .X(ca_trunk));
  sg13g2_buf_4 u_ca1 (.A(ca_trunk), .X(ca_left));
  sg13g2_buf_4 u_ca2 (.A(ca_trunk), .X(ca_right));
  sg13g2_dfrbpq_1 r_a0 (.CLK(ca_left), .D(in_a), .RESET_B(high), .Q(q0));
  sg13g2_inv_1 u_d1 (.A(q0), .Y(d1));
  sg13g2_dfrbpq_1 r_a1 (.CLK(ca_left), .D(d1), .RESET_B(high), .Q(q1));
  sg13g2_dfrbpq_1 r_a2 (.CLK(ca_left), .D(q1), .RESET_B(high), .Q(q2));
  sg13g2_dfrbpq_1 r_a3 (.CLK(ca_right), .D(q2), .RESET_B(high), .Q(q3));
  sg13g2_buf_1 u_oa (.A(q2), .X(out_a));
  sg13g2_buf_1 u_ob (.A(in_b), .X(out_b));

  CLOCK_B
  sg13g2_dfrbpq_1 r_b0 (.CLK(cb_leaf), .D(in_x), .RESET_B(high), .Q(qb));
  sg13g2_buf_1 u_oy (.A(qb), .X(out_y));

  sg13g2_buf_4 u_cc0 (.A(clk_c), .X(cc_leaf));
  sg13g2_dfrbpq_1 r_c0 (.CLK(cc_leaf), .D(in_c), .RESET_B(high), .Q(qc));
  sg13g2_buf_1 u_oc (.A(qc), .X(out_c));
endmodule
"""

BUFFERED = "sg13g2_buf_4 u_cb0 (.A(clk_b), .X(cb_leaf));"

# In the second design clk_b reaches r_b0 through a clock mux whose other
# input is clk_a, as in a bypass mode, with the select held by case analysis.
MUXED = ("wire clk_mux, sel;\n"
         "  sg13g2_tielo u_sel (.L_LO(sel));\n"
         "  sg13g2_mux2_1 u_cm (.A0(clk_b), .A1(clk_a), .S(sel), .X(clk_mux));\n"
         "  sg13g2_buf_4 u_cb0 (.A(clk_mux), .X(cb_leaf));")

CONSTRAINTS = f"""source {SIGNOFF_SDC}

create_clock -name clk_a -period 10 [get_ports clk_a]
create_clock -name clk_b -period 10 [get_ports clk_b]
create_clock -name clk_c -period 10 [get_ports clk_c]
CASE

set_input_delay {{*}}[at_mean_arrival clk_a] -max 2.0 [get_ports {{in_a in_b in_x}}]
set_input_delay {{*}}[at_mean_arrival clk_a] -min 0.5 [get_ports {{in_a in_b in_x}}]
set_output_delay {{*}}[at_mean_arrival clk_a] -max 2.0 [get_ports {{out_a out_b}}]
set_output_delay {{*}}[at_mean_arrival clk_a] -min 0.0 [get_ports {{out_a out_b}}]
set_output_delay {{*}}[at_mean_arrival clk_b] -max 2.0 [get_ports out_y]
set_output_delay {{*}}[at_mean_arrival clk_b] -min 0.0 [get_ports out_y]

set_input_delay -clock clk_c -max 2.0 [get_ports in_c]
set_input_delay -clock clk_c -min 0.5 [get_ports in_c]
set_output_delay -clock clk_c -max 2.0 [get_ports out_c]
set_output_delay -clock clk_c -min 0.0 [get_ports out_c]
"""

BUILD = """set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog design.v
link_design meanpath
write_db design.odb
"""

# The timer wants at least one net in a SPEF, so ca_trunk gets 1 fF
SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "meanpath"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET ca_trunk 0.001
*CONN
*I u_ca0:X O
*I u_ca1:A I
*I u_ca2:A I
*CAP
1 u_ca0:X 0.001
*END
"""


def time_design(folder, flow_home, clock_b, case="", constraints=CONSTRAINTS):
    """Shares and path rows of the small design, from the tool's session at the slow corner."""
    if not SIGNOFF_SDC.is_file():
        pytest.fail(f"{SIGNOFF_SDC} is missing, and the constraints need its at_mean_arrival", pytrace=False)
    folder.mkdir(parents=True)
    (folder / "design.v").write_text(NETLIST.replace("CLOCK_B", clock_b))
    (folder / "design.sdc").write_text(constraints.replace("CASE", case))
    (folder / "design.spef").write_text(SPEF)
    (folder / "build.tcl").write_text(BUILD)
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "build.tcl"], cwd=folder,
                           capture_output=True, text=True, timeout=300)
    (folder / "build.log").write_text(built.stdout + built.stderr)
    assert built.returncode == 0 and (folder / "design.odb").is_file(), f"see {folder / 'build.log'}"

    liberty = flow_home / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    session = timing.Session("meanpath", folder / "session.log")
    try:
        for command in [
            "pardalote::load " + " ".join(timing._tcl_word(item) for item in [
                folder / "design.odb", liberty, folder / "design.spef", folder / "design.sdc", folder]),
            f"pardalote::write_mean_shares {timing._tcl_word(folder / 'mean.tsv')}",
            f"pardalote::write_paths {timing._tcl_word(folder / 'paths.tsv')} 1000 8 1000 2",
        ]:
            session.send(command)
            session.wait(300)
    finally:
        session.close()
    return timing.read_mean_shares(folder / "mean.tsv"), timing.read_paths(folder / "paths.tsv")


@pytest.fixture(scope="module")
def buffered(tmp_path_factory, flow_home):
    return time_design(tmp_path_factory.mktemp("mean") / "buffered", flow_home, BUFFERED)


@pytest.fixture(scope="module")
def muxed(tmp_path_factory, flow_home):
    return time_design(tmp_path_factory.mktemp("mean") / "muxed", flow_home, MUXED,
                       "set_case_analysis 0 [get_pins u_cm/S]")


# Buffers of each clock tree, by input net to output nets
BUFFERS = {"clk_a": {"clk_a": ["ca_trunk"], "ca_trunk": ["ca_left", "ca_right"]},
           "clk_b": {"clk_b": ["cb_leaf"]}}


def test_shares_of_buffered_tree(buffered):
    shares, _ = buffered
    assert set(shares) == {"clk_a", "clk_b"}
    assert shares["clk_a"] == pytest.approx(SHARES, abs=1e-6)
    assert shares["clk_b"] == pytest.approx({"clk_b": 1.0, "cb_leaf": 1.0}, abs=1e-6)


def test_shares_within_one(buffered):
    shares, _ = buffered
    for clock, table in shares.items():
        assert table[clock] == pytest.approx(1.0, abs=1e-6), f"root of {clock}"
        for net, share in table.items():
            assert 0.0 < share <= 1.0, f"{clock} {net} {share}"


def test_shares_split_at_buffers(buffered):
    shares, _ = buffered
    for clock, buffers in BUFFERS.items():
        table = shares[clock]
        for net, outputs in buffers.items():
            assert net in table, f"{clock} {net}"
            assert sum(table.get(output, 0.0) for output in outputs) == pytest.approx(table[net], abs=2e-6), net


# Where each path starts and ends
ENDPOINTS = {
    "r_a0/D": ("input", "register"), "r_b0/D": ("input", "register"), "r_c0/D": ("input", "register"),
    "out_a": ("register", "output"), "out_y": ("register", "output"), "out_c": ("register", "output"),
    "out_b": ("input", "output"),
    "r_a1/D": ("register", "register"), "r_a2/D": ("register", "register"), "r_a3/D": ("register", "register"),
}
CLOCKS = {"r_a0/D": "clk_a", "out_a": "clk_a", "out_b": "clk_a", "out_y": "clk_b"}
UNSERVED = {"r_c0/D", "out_c"}


def tokens(nets):
    return [net for net in nets if net.startswith(timing.MEAN_TOKEN)]


def test_every_path_kind_tracked(buffered):
    _, rows = buffered
    for check in ("setup", "hold"):
        assert {endpoint for row_check, endpoint, *_ in rows if row_check == check} == set(ENDPOINTS)


def test_tokens_on_port_sides(buffered):
    _, rows = buffered
    for check, endpoint, _, launch, capture in rows:
        start, end = ENDPOINTS[endpoint]
        served = endpoint not in UNSERVED
        where = f"{check} path to {endpoint}"
        assert len(tokens(launch)) == (1 if start == "input" and served else 0), where
        assert len(tokens(capture)) == (1 if end == "output" and served else 0), where
        if endpoint in CLOCKS:
            assert set(tokens(launch + capture)) == {timing.MEAN_TOKEN + CLOCKS[endpoint]}, where


def test_launch_token_names_port_clock(buffered):
    _, rows = buffered
    found = [tokens(launch) for _, endpoint, _, launch, _ in rows if endpoint == "r_b0/D"]
    assert found and all(names == [timing.MEAN_TOKEN + "clk_a"] for names in found), found


def test_shares_through_clock_mux(muxed):
    shares, _ = muxed
    assert shares["clk_a"]["clk_a"] == pytest.approx(1.0, abs=1e-6)
    assert shares["clk_a"]["ca_left"] == pytest.approx(0.75, abs=1e-6)
    assert shares["clk_b"].get("clk_b") == pytest.approx(1.0, abs=1e-6)


def test_shares_through_open_mux(tmp_path, flow_home):
    # With the select driven from in_c in place of the tie cell, both clocks
    # pass the mux. r_b0 is then one of clk_a's five registers, and its chain
    # for clk_a runs in by A1.
    opened = MUXED.replace("sg13g2_tielo u_sel (.L_LO(sel));", "sg13g2_buf_1 u_sel (.A(in_c), .X(sel));")
    assert opened != MUXED
    shares, _ = time_design(tmp_path / "open", flow_home, opened)
    assert shares["clk_a"] == pytest.approx({"clk_a": 1.0, "ca_trunk": 0.8, "ca_left": 0.6, "ca_right": 0.2,
                                             "clk_mux": 0.2, "cb_leaf": 0.2}, abs=1e-6)
    assert shares["clk_b"] == pytest.approx({"clk_b": 1.0, "clk_mux": 1.0, "cb_leaf": 1.0}, abs=1e-6)


# Port delays on a reference pin of their own
# The case's SDC hangs in_c and out_c on the clock pin of r_a3 (clk_a, at the
# end of ca_right), while at_mean_arrival picks r_a0 on ca_left. Such a delay
# follows that pin's clock path in full, so in_c's launch side and out_c's
# capture side list the nets up to r_a3/CLK and carry no token of the mean.
# in_b names r_a0/CLK by hand, the pin that at_mean_arrival picked, so its
# paths carry the token and the nets up to r_a0/CLK.

REFERENCE_SDC = CASES / "timing" / "reference_pin.sdc"
REFERENCE_CHAIN = ["ca_right", "ca_trunk", "clk_a"]
PICKED_CHAIN = ["ca_left", "ca_trunk", "clk_a"]


@pytest.fixture(scope="module")
def referenced(tmp_path_factory, flow_home):
    folder = tmp_path_factory.mktemp("mean") / "referenced"
    shares, rows = time_design(folder, flow_home, BUFFERED, constraints=REFERENCE_SDC.read_text())
    return folder, shares, rows


def sides(rows, endpoint, side):
    found = {check: (launch if side == "launch" else capture)
             for check, name, _, launch, capture in rows if name == endpoint}
    assert set(found) == {"setup", "hold"}, f"{endpoint}: {sorted(found)}"
    return found


def test_reference_pin_on_launch(referenced):
    _, _, rows = referenced
    for check, launch in sides(rows, "r_c0/D", "launch").items():
        assert launch == ["in_c"] + REFERENCE_CHAIN, check


def test_reference_pin_on_capture(referenced):
    _, _, rows = referenced
    for check, capture in sides(rows, "out_c", "capture").items():
        assert capture == REFERENCE_CHAIN, check


def test_reference_pin_beside_mean(referenced):
    _, shares, rows = referenced
    assert shares["clk_a"] == pytest.approx(SHARES, abs=1e-6)
    for check, launch in sides(rows, "r_a0/D", "launch").items():
        assert launch == ["in_a", timing.MEAN_TOKEN + "clk_a"], check
    for check, capture in sides(rows, "out_a", "capture").items():
        assert capture == PICKED_CHAIN + [timing.MEAN_TOKEN + "clk_a"], check


def test_picked_pin_by_hand_taken_both_ways(referenced):
    _, _, rows = referenced
    for check, launch in sides(rows, "out_b", "launch").items():
        assert launch == ["out_b", "in_b", timing.MEAN_TOKEN + "clk_a"] + PICKED_CHAIN, check


def test_reused_pick_taken_both_ways(tmp_path, flow_home):
    # The pick is made once and fed to two commands, so only the first is
    # known to be at the mean.
    text = REFERENCE_SDC.read_text()
    old = ("set_input_delay {*}[at_mean_arrival clk_a] -max 2.0 [get_ports {in_a in_x}]\n"
           "set_input_delay {*}[at_mean_arrival clk_a] -min 0.5 [get_ports {in_a in_x}]\n")
    assert old in text
    text = text.replace(old, "set pick [at_mean_arrival clk_a]\n"
                             "set_input_delay {*}$pick -max 2.0 [get_ports {in_a in_x}]\n"
                             "set_input_delay {*}$pick -min 0.5 [get_ports {in_a in_x}]\n")
    _, rows = time_design(tmp_path / "reused", flow_home, BUFFERED, constraints=text)
    for check, launch in sides(rows, "r_a0/D", "launch").items():
        assert launch == ["in_a", timing.MEAN_TOKEN + "clk_a"] + PICKED_CHAIN, check


def row_guard(rows, shares):
    """port_guard() over the rows and shares of a timed design."""
    guard = port_guard()
    endpoints = sorted({endpoint for _, endpoint, *_ in rows})
    nets = {net for *_, launch, capture in rows for net in launch + capture if not net.startswith(timing.MEAN_TOKEN)}
    nets |= {net for table in shares.values() for net in table}
    count = len(endpoints)
    guard.floors = {("func", "slow", check): (endpoints, np.full(count, 10.0), np.full(count, 0.0))
                    for check in ("setup", "hold")}
    driver = ("u_drive/X", "sg13g2_buf_4", "X", 0.01, math.inf, 0.1, math.inf)
    guard.start = {("func", "slow"): {
        "endpoints": (endpoints, np.full(count, 10.0), np.full(count, 10.0)),
        "setup": np.full(count, 10.0), "hold": np.full(count, 10.0),
        "nets": {net: driver for net in nets},
        "paths": rows,
        "mean": shares,
    }}
    return guard


def test_reference_pin_charged_in_full(referenced):
    _, shares, rows = referenced
    guard = row_guard(rows, shares)
    ledger = guard._ledger(guard.start)
    ledger.commit("strap", {"ca_right": 1 * FF})
    found = {view.check: {name: view.charge[view.index[name]] for name in view.endpoints} for view in ledger.views}
    assert found["setup"]["r_c0/D"] == pytest.approx(GUARD_DELAY)
    assert found["hold"]["out_c"] == pytest.approx(GUARD_DELAY)
    assert found["setup"]["r_a0/D"] == pytest.approx(0.25 * GUARD_DELAY)
    assert found["setup"]["out_b"] == pytest.approx(0.25 * GUARD_DELAY)
    assert found["hold"]["r_c0/D"] == 0.0


def test_picked_pin_by_hand_charged_in_full(referenced):
    _, shares, rows = referenced
    guard = row_guard(rows, shares)
    ledger = guard._ledger(guard.start)
    ledger.commit("strap", {"ca_left": 1 * FF})
    view = next(view for view in ledger.views if view.check == "setup")
    assert view.charge[view.index["out_b"]] == pytest.approx(GUARD_DELAY)
    assert view.charge[view.index["r_a0/D"]] == pytest.approx(0.75 * GUARD_DELAY)


# 5 fF more on ca_right, where the timer reads it
LOADED = SPEF.replace("""*D_NET ca_trunk 0.001
*CONN
*I u_ca0:X O
*I u_ca1:A I
*I u_ca2:A I
*CAP
1 u_ca0:X 0.001
*END""", """*D_NET ca_right 0.005
*CONN
*I u_ca2:X O
*I r_a3:CLK I
*CAP
1 u_ca2:X 0.005
*END""")


def test_reference_pin_moves_with_timer(referenced, flow_home):
    # The timer moves in_c's setup and out_c's hold by the whole shift of
    # r_a3/CLK, and leaves in_a, hung on ca_left, where it was.
    folder, _, _ = referenced
    (folder / "loaded.spef").write_text(LOADED)
    liberty = flow_home / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    probes = [("r_c0/D", "slack_max"), ("out_c", "slack_min"), ("r_a0/D", "slack_max"), ("r_a3/CLK", "arrival_max_rise")]
    report = "puts \"@@probe " + " ".join(f"[get_property [sta::find_pin {pin}] {name}]" for pin, name in probes) + "\""
    session = timing.Session("referenced", folder / "loaded.log")
    try:
        session.send("pardalote::load " + " ".join(timing._tcl_word(item) for item in [
            folder / "design.odb", liberty, folder / "design.spef", folder / "design.sdc", folder]))
        session.wait(300)
        readings = []
        for command in ["", f"pardalote::read_parasitics {timing._tcl_word(folder / 'loaded.spef')}"]:
            if command:
                session.send(command)
                session.wait(300)
            session.send(report)
            line = next(line for line in session.wait(300).splitlines() if line.startswith("@@probe "))
            readings.append([float(word) for word in line.split()[1:]])
    finally:
        session.close()
    before, after = readings
    shift = after[3] - before[3]
    assert shift > 1 * PS
    assert before[0] - after[0] == pytest.approx(shift, abs=0.01 * PS)
    assert before[1] - after[1] == pytest.approx(shift, abs=0.01 * PS)
    assert after[2] == pytest.approx(before[2], abs=1e-6 * PS)


# Each case changes the case's SDC in one place. The judge's own helper
# refuses a second reference pin on a port, so every case keeps to ports
# and pins that have no delay before it.
@pytest.mark.parametrize("old, new, name", [
    ("set_input_delay -clock clk_a -reference_pin [get_pins r_a3/CLK]",
     "set_input_delay -reference_pin [get_pins r_a3/CLK]", "port in_c"),
    ("set_output_delay -clock clk_a -reference_pin", "set_output_delay -reference_pin", "port out_c"),
    ("-max 2.0 [get_ports in_c]", "-max 2.0 [get_pins u_d1/A]", "pin u_d1/A"),
], ids=["input without clock", "output without clock", "inside the design"])
def test_reference_pin_refused(tmp_path, flow_home, old, new, name):
    text = REFERENCE_SDC.read_text()
    assert old in text
    folder = tmp_path / "refused"
    with pytest.raises(InputError) as caught:
        time_design(folder, flow_home, BUFFERED, constraints=text.replace(old, new))
    assert caught.value.path == str(folder / "design.sdc")
    assert name in caught.value.fault and "reference pin" in caught.value.fault
    assert "timing guard" in caught.value.fault
    assert not (folder / "mean.tsv").exists()

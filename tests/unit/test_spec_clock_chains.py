import math
import subprocess
from pathlib import Path

import numpy as np
import pytest

# The walk follows every input that the timer says the clock reaches, and
# OpenSTA lists a clock on a mux input that case analysis has switched off
# when the same clock reaches it by another route, so such a mux passes the
# walk on by both inputs (README, known issues)
MUX_WALK = "a mux fed twice by one clock passes the walk on by its unselected input too"
MUX_FAILS = {"out_k", "gates-a_q-r_f0/D-0.1111111111111111", "gates-a_q-out_k-0.0"}


def _known_mux_miss(request):
    if request.node.callspec.id in MUX_FAILS:
        request.applymarker(pytest.mark.xfail(reason=MUX_WALK, strict=True))


from conftest import CASES
from pardalote import timing
from pardalote.errors import InputError

PS = 1e-3     # ns
FF = 1e-3     # pF

SIGNOFF_SDC = Path("/opt/signoff/sdc.tcl")
GATES_SDC = CASES / "timing" / "chains_gates.sdc"
SERIES_SDC = CASES / "timing" / "chains_series.sdc"
MEAN = timing.MEAN_TOKEN

# Two small designs on the kit's cells, without placement, timed by the
# tool's own session at the slow corner. Every reset pin is tied off.
#
# gates has one clock, clk_a, with nine registers:
#   clk_a -> u_a0 -> a_root -> u_a1 -> a_free            r_f0 r_f1
#            a_root -> clock gate u_g (GATE from r_f1) -> a_gated -> u_a2 -> a_leaf   r_g0 r_g1
#            a_root -> AND gate u_n (B from r_f0) -> a_anded                         r_n0
#   clk_a -> u_p -> a_p                                   r_p0
#   clk_a -> u_q -> a_q                                   r_q0
#            mux u_s (A0 a_p, A1 a_q, S from port sel) -> a_s -> u_a3 -> a_sleaf    r_s0 r_s1
# The clock gate itself is no register of the tree.

GATES = """module gates (clk_a, sel, in_a, in_o, in_k, in_t, in_z, out_s, out_o, out_k, out_g, out_t, out_z);
  input clk_a, sel, in_a, in_o, in_k, in_t, in_z;
  output out_s, out_o, out_k, out_g, out_t, out_z;
  wire a_root, a_free, a_gated, a_leaf, a_anded, a_p, a_q, a_s, a_sleaf, high;
  wire qf0, qf1, qg0, qg1, qn0, qp0, qq0, qs0, qs1;
  sg13g2_tiehi u_tie (.L_HI(high));

  sg13g2_buf_4 u_a0 (.A(clk_a), .X(a_root));
  sg13g2_buf_4 u_a1 (.A(a_root), .X(a_free));
  sg13g2_lgcp_1 u_g (.CLK(a_root), .GATE(qf1), .GCLK(a_gated));
  sg13g2_buf_4 u_a2 (.A(a_gated), .X(a_leaf));
  sg13g2_and2_1 u_n (.A(a_root), .B(qf0), .X(a_anded));
  sg13g2_buf_4 u_p (.A(clk_a), .X(a_p));
  sg13g2_buf_4 u_q (.A(clk_a), .X(a_q));
  sg13g2_mux2_1 u_s (.A0(a_p), .A1(a_q), .S(sel), .X(a_s));
  sg13g2_buf_4 u_a3 (.A(a_s), .X(a_sleaf));

  sg13g2_dfrbpq_1 r_f0 (.CLK(a_free), .D(in_a), .RESET_B(high), .Q(qf0));
  sg13g2_dfrbpq_1 r_f1 (.CLK(a_free), .D(qf0), .RESET_B(high), .Q(qf1));
  sg13g2_dfrbpq_1 r_g0 (.CLK(a_leaf), .D(qf1), .RESET_B(high), .Q(qg0));
  sg13g2_dfrbpq_1 r_g1 (.CLK(a_leaf), .D(qg0), .RESET_B(high), .Q(qg1));
  sg13g2_dfrbpq_1 r_n0 (.CLK(a_anded), .D(qg1), .RESET_B(high), .Q(qn0));
  sg13g2_dfrbpq_1 r_p0 (.CLK(a_p), .D(qn0), .RESET_B(high), .Q(qp0));
  sg13g2_dfrbpq_1 r_q0 (.CLK(a_q), .D(qp0), .RESET_B(high), .Q(qq0));
  sg13g2_dfrbpq_1 r_s0 (.CLK(a_sleaf), .D(qq0), .RESET_B(high), .Q(qs0));
  sg13g2_dfrbpq_1 r_s1 (.CLK(a_sleaf), .D(qs0), .RESET_B(high), .Q(qs1));

  sg13g2_buf_1 u_os (.A(qs1), .X(out_s));
  sg13g2_buf_1 u_og (.A(qg1), .X(out_g));
  sg13g2_buf_1 u_oo (.A(in_o), .X(out_o));
  sg13g2_buf_1 u_ok (.A(in_k), .X(out_k));
  sg13g2_buf_1 u_ot (.A(in_t), .X(out_t));
  sg13g2_buf_1 u_oz (.A(in_z), .X(out_z));
endmodule
"""

# series has three clocks and two clock muxes in series:
#   clk_a -> u_a0 -> a_leaf                               r_a0 r_a1
#   clk_b -> u_b0 -> b_leaf                               r_b0
#   clk_c -> u_c0 -> c_leaf                               r_c0
#   mux u_m1 (A0 clk_b, A1 clk_a, S sel1) -> m1x -> u_mb -> m1b
#   mux u_m2 (A0 m1b, A1 clk_c, S sel2) -> m2x -> u_m -> m_leaf                     r_m0 r_m1
# The SDC holds sel1 and sel2 low, so clk_b passes both muxes.

SERIES = """module series (clk_a, clk_b, clk_c, sel1, sel2, in_a, in_b, in_c, in_w, in_r, out_m, out_r);
  input clk_a, clk_b, clk_c, sel1, sel2, in_a, in_b, in_c, in_w, in_r;
  output out_m, out_r;
  wire a_leaf, b_leaf, c_leaf, m1x, m1b, m2x, m_leaf, high, ib, qa0, qa1, qb0, qc0, qm0, qm1;
  sg13g2_tiehi u_tie (.L_HI(high));

  sg13g2_buf_4 u_a0 (.A(clk_a), .X(a_leaf));
  sg13g2_buf_4 u_b0 (.A(clk_b), .X(b_leaf));
  sg13g2_buf_4 u_c0 (.A(clk_c), .X(c_leaf));
  sg13g2_mux2_1 u_m1 (.A0(clk_b), .A1(clk_a), .S(sel1), .X(m1x));
  sg13g2_buf_4 u_mb (.A(m1x), .X(m1b));
  sg13g2_mux2_1 u_m2 (.A0(m1b), .A1(clk_c), .S(sel2), .X(m2x));
  sg13g2_buf_4 u_m (.A(m2x), .X(m_leaf));

  sg13g2_dfrbpq_1 r_a0 (.CLK(a_leaf), .D(in_a), .RESET_B(high), .Q(qa0));
  sg13g2_dfrbpq_1 r_a1 (.CLK(a_leaf), .D(qa0), .RESET_B(high), .Q(qa1));
  sg13g2_dfrbpq_1 r_b0 (.CLK(b_leaf), .D(in_c), .RESET_B(high), .Q(qb0));
  sg13g2_buf_1 u_ib (.A(in_b), .X(ib));
  sg13g2_dfrbpq_1 r_c0 (.CLK(c_leaf), .D(ib), .RESET_B(high), .Q(qc0));
  sg13g2_dfrbpq_1 r_m0 (.CLK(m_leaf), .D(in_w), .RESET_B(high), .Q(qm0));
  sg13g2_dfrbpq_1 r_m1 (.CLK(m_leaf), .D(qm0), .RESET_B(high), .Q(qm1));

  sg13g2_buf_1 u_om (.A(qm1), .X(out_m));
  sg13g2_buf_1 u_or (.A(in_r), .X(out_r));
endmodule
"""

BUILD = """set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog design.v
link_design {top}
write_db design.odb
"""


def spef(top, net="", driver="", sinks=(), cap=0.0):
    """A SPEF with one net, which the timer needs at least."""
    lines = ["*SPEF \"IEEE 1481-1998\"", f"*DESIGN \"{top}\"", "*DATE \"0\"", "*VENDOR \"none\"",
             "*PROGRAM \"none\"", "*VERSION \"0\"", "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"", "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", "", f"*D_NET {net} {cap}", "*CONN", f"*I {driver} O"]
    lines += [f"*I {sink} I" for sink in sinks]
    lines += ["*CAP", f"1 {driver} {cap}", "*END", ""]
    return "\n".join(lines)


# Each design's SPEF holds one buffer output at 1 fF
BASE_SPEF = {"gates": dict(net="a_free", driver="u_a1:X", sinks=["r_f0:CLK", "r_f1:CLK"], cap=0.001),
             "series": dict(net="a_leaf", driver="u_a0:X", sinks=["r_a0:CLK", "r_a1:CLK"], cap=0.001)}

# Startpoint, startpoint clock and slack of every path that write_paths
# reports, asked of the timer with the same search
ENDS = """foreach {check count} {max 8 min 2} {
  set ends [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count $count \\
                -unique_paths_to_endpoint -slack_max 1000]
  foreach path_end $ends {
    set clock [get_property $path_end startpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    set slack [format %.6f [expr {[$path_end slack] * 1e9}]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts "@@end [expr {$check eq "max" ? "setup" : "hold"}] [get_full_name [$path_end pin]] $slack $start $clock"
  }
}"""


def liberty(flow_home):
    return flow_home / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


def build(folder, top, netlist, constraints):
    if not SIGNOFF_SDC.is_file():
        pytest.fail(f"{SIGNOFF_SDC} is missing, and the constraints need its at_mean_arrival", pytrace=False)
    folder.mkdir(parents=True)
    (folder / "design.v").write_text(netlist)
    (folder / "design.sdc").write_text(constraints)
    (folder / "design.spef").write_text(spef(top, **BASE_SPEF[top]))
    (folder / "build.tcl").write_text(BUILD.format(top=top))
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "build.tcl"], cwd=folder,
                           capture_output=True, text=True, timeout=300)
    (folder / "build.log").write_text(built.stdout + built.stderr)
    assert built.returncode == 0 and (folder / "design.odb").is_file(), f"see {folder / 'build.log'}"


def load_command(folder, flow_home):
    return "pardalote::load " + " ".join(timing._tcl_word(item) for item in [
        folder / "design.odb", liberty(flow_home), folder / "design.spef", folder / "design.sdc", folder])


def time_design(folder, flow_home, top, netlist, constraints):
    """Shares, path rows and path ends of a small design, from the tool's session."""
    build(folder, top, netlist, constraints)
    session = timing.Session(top, folder / "session.log")
    try:
        for command in [load_command(folder, flow_home),
                        f"pardalote::write_mean_shares {timing._tcl_word(folder / 'mean.tsv')}",
                        f"pardalote::write_paths {timing._tcl_word(folder / 'paths.tsv')} 1000 8 1000 2"]:
            session.send(command)
            session.wait(300)
        session.send(ENDS)
        ends = {}
        for line in session.wait(300).splitlines():
            if line.startswith("@@end "):
                check, endpoint, slack, start, clock = line.split()[1:]
                ends.setdefault((check, endpoint, slack), set()).add((start, clock))
    finally:
        session.close()
    return timing.read_mean_shares(folder / "mean.tsv"), timing.read_paths(folder / "paths.tsv"), ends


def variant(text, *edits):
    for old, new in edits:
        assert text.count(old) == 1, f"{old!r} is not once in the case"
        text = text.replace(old, new)
    return text


@pytest.fixture(scope="module")
def gates(tmp_path_factory, flow_home):
    return time_design(tmp_path_factory.mktemp("chains") / "gates", flow_home, "gates", GATES,
                       GATES_SDC.read_text())


@pytest.fixture(scope="module")
def series(tmp_path_factory, flow_home):
    return time_design(tmp_path_factory.mktemp("chains") / "series", flow_home, "series", SERIES,
                       SERIES_SDC.read_text())


def share_table(shares, clock):
    assert clock in shares, f"no shares for {clock}: {sorted(shares)}"
    # A net that no register lies behind may be left out or given zero
    return {net: value for net, value in shares[clock].items() if value != 0.0}


# Shares through a clock gate, an AND gate and a mux fed twice by one clock
# Nine registers, with sel held low so the mux passes a_p:
#   clk_a      every register                      9/9
#   a_root     r_f0 r_f1 r_g0 r_g1 r_n0            5/9
#   a_free     r_f0 r_f1                           2/9
#   a_gated    r_g0 r_g1, by the gate's CLK        2/9
#   a_leaf     r_g0 r_g1                           2/9
#   a_anded    r_n0                                1/9
#   a_p        r_p0 r_s0 r_s1                      3/9
#   a_q        r_q0 (the mux does not pass it)     1/9
#   a_s        r_s0 r_s1                           2/9
#   a_sleaf    r_s0 r_s1                           2/9
# The enables qf0 and qf1 carry no clock and get no share. With sel open,
# a_q also carries r_s0 and r_s1 (3/9), and clk_a still counts each register
# once although r_s0 and r_s1 reach it by two ways. With sel held high, a_p
# and a_q swap.

GATE_SHARES = {"clk_a": 1.0, "a_root": 5 / 9, "a_free": 2 / 9, "a_gated": 2 / 9, "a_leaf": 2 / 9,
               "a_anded": 1 / 9, "a_p": 3 / 9, "a_q": 1 / 9, "a_s": 2 / 9, "a_sleaf": 2 / 9}


@pytest.mark.xfail(reason=MUX_WALK, strict=True)
def test_gate_shares_through_gates_and_held_mux(gates):
    shares, _, _ = gates
    assert set(shares) == {"clk_a"}
    assert share_table(shares, "clk_a") == pytest.approx(GATE_SHARES, abs=1e-6)


def test_gate_shares_skip_enables(gates):
    shares, _, _ = gates
    assert not {"qf0", "qf1", "sel"} & set(shares["clk_a"])


def test_gate_shares_mux_open(tmp_path, flow_home):
    text = variant(GATES_SDC.read_text(), ("set_case_analysis 0 [get_ports sel]\n", ""))
    shares, _, _ = time_design(tmp_path / "open", flow_home, "gates", GATES, text)
    assert share_table(shares, "clk_a") == pytest.approx({**GATE_SHARES, "a_q": 3 / 9}, abs=1e-6)


@pytest.mark.xfail(reason=MUX_WALK, strict=True)
def test_gate_shares_mux_high(tmp_path, flow_home):
    text = variant(GATES_SDC.read_text(),
                   ("set_case_analysis 0 [get_ports sel]", "set_case_analysis 1 [get_ports sel]"))
    shares, _, _ = time_design(tmp_path / "high", flow_home, "gates", GATES, text)
    expected = {**GATE_SHARES, "a_p": 1 / 9, "a_q": 3 / 9}
    assert share_table(shares, "clk_a") == pytest.approx(expected, abs=1e-6)


@pytest.mark.xfail(reason=MUX_WALK, strict=True)
def test_gate_shares_mux_tied(tmp_path, flow_home):
    # The same mode from a tie cell in place of the case analysis
    netlist = variant(GATES, ("input clk_a, sel,", "input clk_a,"),
                      ("module gates (clk_a, sel,", "module gates (clk_a,"),
                      ("wire a_root,", "wire sel, a_root,"),
                      ("sg13g2_tiehi u_tie (.L_HI(high));",
                       "sg13g2_tiehi u_tie (.L_HI(high));\n  sg13g2_tielo u_sel (.L_LO(sel));"))
    text = variant(GATES_SDC.read_text(), ("set_case_analysis 0 [get_ports sel]\n", ""))
    shares, _, _ = time_design(tmp_path / "tied", flow_home, "gates", netlist, text)
    assert share_table(shares, "clk_a") == pytest.approx(GATE_SHARES, abs=1e-6)


# Shares through two muxes in series
# With sel1 and sel2 low, clk_b reaches r_b0, r_m0 and r_m1:
#   clk_b 3/3, b_leaf 1/3, and m1x, m1b, m2x and m_leaf 2/3 each.
# clk_a keeps its two registers on a_leaf and clk_c its one on c_leaf, and
# neither gets a share of the nets behind the muxes.
# With sel1 high, clk_a passes both muxes and has four registers:
#   clk_a 1, a_leaf, m1x, m1b, m2x and m_leaf 1/2 each, and clk_b keeps r_b0.
# With sel2 high, clk_c passes u_m2 and has three registers:
#   clk_c 1, c_leaf 1/3, m2x and m_leaf 2/3, and clk_b keeps r_b0.
# With both selects open every clock passes every mux input it reaches.

SERIES_FUNC = {"clk_a": {"clk_a": 1.0, "a_leaf": 1.0},
               "clk_b": {"clk_b": 1.0, "b_leaf": 1 / 3, "m1x": 2 / 3, "m1b": 2 / 3, "m2x": 2 / 3, "m_leaf": 2 / 3},
               "clk_c": {"clk_c": 1.0, "c_leaf": 1.0}}
CLK_A_THROUGH = {"clk_a": 1.0, "a_leaf": 0.5, "m1x": 0.5, "m1b": 0.5, "m2x": 0.5, "m_leaf": 0.5}
CLK_C_THROUGH = {"clk_c": 1.0, "c_leaf": 1 / 3, "m2x": 2 / 3, "m_leaf": 2 / 3}
CLK_B_ALONE = {"clk_b": 1.0, "b_leaf": 1.0}


def test_series_shares_func(series):
    shares, _, _ = series
    assert set(shares) == set(SERIES_FUNC)
    for clock, expected in SERIES_FUNC.items():
        assert share_table(shares, clock) == pytest.approx(expected, abs=1e-6), clock


@pytest.mark.parametrize("edits, expected", [
    ([("set_case_analysis 0 [get_ports sel1]", "set_case_analysis 1 [get_ports sel1]")],
     {"clk_a": CLK_A_THROUGH, "clk_b": CLK_B_ALONE, "clk_c": SERIES_FUNC["clk_c"]}),
    ([("set_case_analysis 0 [get_ports sel2]", "set_case_analysis 1 [get_ports sel2]")],
     {"clk_a": SERIES_FUNC["clk_a"], "clk_b": CLK_B_ALONE, "clk_c": CLK_C_THROUGH}),
    ([("set_case_analysis 0 [get_ports sel1]\n", ""), ("set_case_analysis 0 [get_ports sel2]\n", "")],
     {"clk_a": CLK_A_THROUGH, "clk_b": SERIES_FUNC["clk_b"], "clk_c": CLK_C_THROUGH}),
], ids=["first_high", "second_high", "both_open"])
def test_series_shares_other_modes(tmp_path, flow_home, edits, expected):
    shares, _, _ = time_design(tmp_path / "mode", flow_home, "series", SERIES,
                               variant(SERIES_SDC.read_text(), *edits))
    for clock, table in expected.items():
        assert share_table(shares, clock) == pytest.approx(table, abs=1e-6), clock


# Port paths and their launch clock
# A path from an input port carries the token of the clock of the delay that
# launched it, whatever clock captures it, and nets of the port's own pins
# for that clock alone. in_w has a plain delay on clk_c and one at the mean
# of clk_b, so a path launched by clk_c carries nothing and one launched by
# clk_b carries @mean:clk_b. Its plain delay of 3.0 ns on clk_c sets setup
# and its 0.2 ns at clk_b's mean sets hold.

# Input ports and the clocks on which each has a delay at the mean
MEAN_INPUTS = {"series": {"in_a": {"clk_a"}, "in_b": {"clk_b"}, "in_c": {"clk_c"}, "in_w": {"clk_b"}, "in_r": set()},
               "gates": {"in_a": {"clk_a"}, "in_o": set(), "in_k": set(), "in_t": set(), "in_z": set()}}


def launch_clocks(rows, ends, port):
    """(check, endpoint, launch clock, launch nets) of every row from the port."""
    found = []
    for check, endpoint, slack, launch, _ in rows:
        starts = ends.get((check, endpoint, f"{slack:.6f}"), set())
        clocks = {clock for start, clock in starts if start == port}
        if not clocks:
            continue
        assert len(clocks) == 1, f"{check} {endpoint} {slack}: paths from {port} on {sorted(clocks)} at one slack"
        found.append((check, endpoint, clocks.pop(), launch))
    return found


@pytest.mark.parametrize("design", ["series", "gates"])
def test_rows_found_by_timer(request, design):
    # Every row is one of the timer's own path ends, so none is passed over below
    _, rows, ends = request.getfixturevalue(design)
    missing = [(check, endpoint, slack) for check, endpoint, slack, *_ in rows
               if (check, endpoint, f"{slack:.6f}") not in ends]
    assert rows and not missing, missing[:5]


@pytest.mark.parametrize("design", ["series", "gates"])
def test_launch_token_is_launch_clock(request, design):
    _, rows, ends = request.getfixturevalue(design)
    for port, clocks in sorted(MEAN_INPUTS[design].items()):
        found = launch_clocks(rows, ends, port)
        assert found, f"no path row from {port}"
        for check, endpoint, clock, launch in found:
            tokens = sorted(net for net in launch if net.startswith(MEAN))
            expected = [MEAN + clock] if clock in clocks else []
            assert tokens == expected, f"{check} path {port} -> {endpoint} launched by {clock}"


def test_two_clock_port_rows(series):
    _, rows, ends = series
    found = launch_clocks(rows, ends, "in_w")
    assert {clock for check, _, clock, _ in found if check == "setup"} >= {"clk_c"}
    assert {clock for check, _, clock, _ in found if check == "hold"} >= {"clk_b"}
    for check, _, clock, launch in found:
        if clock == "clk_c":
            assert not [net for net in launch if net.startswith(MEAN)], check


def test_port_without_clock_carries_nothing(gates):
    # in_z to out_z under set_max_delay alone
    _, rows, _ = gates
    found = [(check, launch, capture) for check, endpoint, _, launch, capture in rows if endpoint == "out_z"]
    assert found, "no path row to out_z"
    for check, launch, capture in found:
        assert set(launch) == {"in_z", "out_z"}, check
        assert capture == [], check


def test_replaced_output_delay_keeps_token(tmp_path, flow_home):
    # A plain delay that replaces out_s's delay at the mean does not take
    # back the token
    text = GATES_SDC.read_text() + ("set_output_delay -clock clk_a -max 2.0 [get_ports out_s]\n"
                                    "set_output_delay -clock clk_a -min 0.0 [get_ports out_s]\n")
    _, rows, _ = time_design(tmp_path / "replaced", flow_home, "gates", GATES, text)
    found = {check: capture for check, endpoint, _, _, capture in rows if endpoint == "out_s"}
    assert set(found) == {"setup", "hold"}
    for check, capture in found.items():
        assert MEAN + "clk_a" in capture, check


def test_cross_clock_port_launch(series):
    # in_b hangs on clk_b and is captured by r_c0 on clk_c
    _, rows, _ = series
    found = [(check, launch, capture) for check, endpoint, _, launch, capture in rows if endpoint == "r_c0/D"]
    assert {check for check, _, _ in found} == {"setup", "hold"}
    for check, launch, capture in found:
        assert MEAN + "clk_b" in launch and MEAN + "clk_c" not in launch, check
        assert not [net for net in capture if net.startswith(MEAN)], check


# Own reference pins
# A delay on a pin of its own carries no token and lists, as plain nets, the
# clock chain from the pin's net back to the root, through the mux by its
# selected input and through the clock gate by CLK:
#   in_o on r_g1/CLK     a_leaf a_gated a_root clk_a
#   in_k on u_a3/X       a_sleaf a_s a_p clk_a (sel low, so not a_q)
#   in_t on r_n0/CLK and r_g0/CLK: a_anded a_root clk_a a_leaf a_gated,
#                        through the AND gate by A, not by its enable qf0
#   in_r on r_m1/CLK     m_leaf m2x m1b m1x clk_b
# The data nets of each port's path to its output come first.

OWN_CHAINS = {
    ("gates", "out_o"): ({"in_o", "out_o"}, {"a_leaf", "a_gated", "a_root", "clk_a"}),
    ("gates", "out_k"): ({"in_k", "out_k"}, {"a_sleaf", "a_s", "a_p", "clk_a"}),
    ("gates", "out_t"): ({"in_t", "out_t"}, {"a_anded", "a_root", "clk_a", "a_leaf", "a_gated"}),
    ("series", "out_r"): ({"in_r", "out_r"}, {"m_leaf", "m2x", "m1b", "m1x", "clk_b"}),
}


@pytest.mark.parametrize("design, endpoint", list(OWN_CHAINS), ids=[name for _, name in OWN_CHAINS])
def test_own_pin_launch_chain(request, design, endpoint):
    _known_mux_miss(request)
    _, rows, _ = request.getfixturevalue(design)
    data, chain = OWN_CHAINS[(design, endpoint)]
    found = {check: launch for check, name, _, launch, _ in rows if name == endpoint}
    assert set(found) == {"setup", "hold"}, f"{endpoint}: {sorted(found)}"
    for check, launch in found.items():
        assert set(launch) == data | chain, check
        assert len(launch) == len(set(launch)), check


def test_own_pin_capture_chain(gates):
    # out_g hangs on r_g1/CLK, so its capture side is that pin's chain and
    # holds no token
    _, rows, _ = gates
    found = {check: capture for check, name, _, _, capture in rows if name == "out_g"}
    assert set(found) == {"setup", "hold"}
    for check, capture in found.items():
        assert set(capture) == {"a_leaf", "a_gated", "a_root", "clk_a"}, check


# Charges from the rows
# The ledger takes 1 fF on a net at 2 ns/pF, scaled by the delay model and the
# slow corner's extraction (GUARD_DELAY). A setup path from a port at the mean
# takes the net's share of it, and one from a port on its own pin takes it
# whole on every net of the pin's chain:
#   r_f0/D (in_a, gates)   a_root 5/9, a_q 1/9, qf1 0, a_gated 2/9
#   out_o (own r_g1/CLK)   a_gated and a_root whole, a_q and a_p none
#   out_k (own u_a3/X)     a_p whole, a_q none
#   out_t (own r_n0/CLK)   a_anded whole, its enable qf0 none
#   r_c0/D (in_b, series)  clk_b 1, m1x 2/3, b_leaf 1/3, c_leaf none
#   out_r (own r_m1/CLK)   clk_b and m1x whole
# Hold of out_g is charged on its capture chain whole.

GUARD_DELAY = timing.DELAY_SCALE * 2.0 * timing.CAP_SCALE["slow"] * 1 * FF


class Slopes:
    def slopes(self, cell, port, load):
        return (2.0, 0.0)

    def worst(self):
        return (2.0, 0.0)


def row_guard(rows, shares):
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": Slopes()}
    guard.noise = guard.tns_noise = 0.0
    guard.timed = ["slow"]
    guard.limit_floors = {}
    endpoints = sorted({endpoint for _, endpoint, *_ in rows})
    nets = {net for *_, launch, capture in rows for net in launch + capture if not net.startswith(MEAN)}
    nets |= {net for table in shares.values() for net in table}
    nets |= {"qf0", "qf1"}
    count = len(endpoints)
    guard.floors = {("func", "slow", check): (endpoints, np.full(count, 10.0), np.full(count, 0.0))
                    for check in ("setup", "hold")}
    driver = ("u_drive/X", "sg13g2_buf_4", "X", 0.01, math.inf, 0.1, math.inf)
    guard.start = {("func", "slow"): {
        "endpoints": (endpoints, np.full(count, 10.0), np.full(count, 10.0)),
        "setup": np.full(count, 10.0), "hold": np.full(count, 10.0),
        "nets": {net: driver for net in nets}, "paths": rows, "mean": shares}}
    return guard


def charged(design_tables, net):
    shares, rows, _ = design_tables
    guard = row_guard(rows, shares)
    ledger = guard._ledger(guard.start)
    ledger.commit("strap", {net: 1 * FF})
    return {view.check: {name: view.charge[view.index[name]] for name in view.endpoints} for view in ledger.views}


@pytest.mark.parametrize("design, net, endpoint, share", [
    ("gates", "a_root", "r_f0/D", 5 / 9),
    ("gates", "a_q", "r_f0/D", 1 / 9),
    ("gates", "a_gated", "r_f0/D", 2 / 9),
    ("gates", "qf1", "r_f0/D", 0.0),
    ("gates", "a_gated", "out_o", 1.0),
    ("gates", "a_root", "out_o", 1.0),
    ("gates", "a_p", "out_o", 0.0),
    ("gates", "a_p", "out_k", 1.0),
    ("gates", "a_q", "out_k", 0.0),
    ("gates", "a_anded", "out_t", 1.0),
    ("gates", "qf0", "out_t", 0.0),
    ("series", "clk_b", "r_c0/D", 1.0),
    ("series", "m1x", "r_c0/D", 2 / 3),
    ("series", "b_leaf", "r_c0/D", 1 / 3),
    ("series", "c_leaf", "r_c0/D", 0.0),
    ("series", "clk_b", "out_r", 1.0),
    ("series", "m1x", "out_r", 1.0),
])
def test_setup_charge(request, design, net, endpoint, share):
    _known_mux_miss(request)
    found = charged(request.getfixturevalue(design), net)
    # Shares are written to six digits
    assert found["setup"][endpoint] == pytest.approx(share * GUARD_DELAY, rel=1e-5, abs=1e-9)


# out_m hangs on clk_b's mean, so its hold takes at least the share of each
# net, and the nets to the picked pin whole
@pytest.mark.parametrize("net, share", [("clk_b", 1.0), ("m1x", 2 / 3), ("m_leaf", 2 / 3), ("b_leaf", 1 / 3)])
def test_hold_charge_at_mean_capture(series, net, share):
    found = charged(series, net)["hold"]["out_m"]
    assert found >= share * GUARD_DELAY * (1 - 1e-5) - 1e-9
    assert found <= GUARD_DELAY * (1 + 1e-9)


def test_hold_charge_on_own_capture_pin(gates):
    for net in ("a_leaf", "a_gated", "a_root", "clk_a"):
        assert charged(gates, net)["hold"]["out_g"] == pytest.approx(GUARD_DELAY, abs=1e-9), net
    assert charged(gates, "a_p")["hold"]["out_g"] == 0.0


# The own pin behind the muxes in the timer
# 5 fF more on m1x must move the arrival at r_m1/CLK and the setup slack of
# out_r (launched at that arrival, captured at clk_b's source) by the same
# amount, so the whole delay that the ledger charges is what the timer sees.

def test_own_pin_behind_muxes_moves_with_timer(tmp_path, flow_home):
    folder = tmp_path / "loaded"
    build(folder, "series", SERIES, SERIES_SDC.read_text())
    (folder / "loaded.spef").write_text(spef("series", net="m1x", driver="u_m1:X", sinks=["u_mb:A"], cap=0.005))
    probes = [("out_r", "slack_max"), ("r_m1/CLK", "arrival_max_rise")]
    report = "puts \"@@probe " + " ".join(f"[get_property [sta::find_pin {pin}] {name}]" for pin, name in probes) + "\""
    session = timing.Session("loaded", folder / "loaded.log")
    try:
        session.send(load_command(folder, flow_home))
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
    shift = after[1] - before[1]
    assert shift > 1 * PS
    assert before[0] - after[0] == pytest.approx(shift, abs=0.01 * PS)


# Refused port delays
# A reference pin on a delay without a clock, or on a delay set on a pin
# inside the design, stops the session with an input error that names the
# SDC, its line and the port or pin, before any view is written.

@pytest.mark.parametrize("old, new, name", [
    ("set_input_delay -clock clk_a -reference_pin [get_pins u_a3/X] -max 2.0 [get_ports in_k]",
     "set_input_delay -reference_pin [get_pins u_a3/X] -max 2.0 [get_ports in_k]", "port in_k"),
    ("set_output_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -min 0.0 [get_ports out_g]",
     "set_output_delay -reference_pin [get_pins r_g1/CLK] -min 0.0 [get_ports out_g]", "port out_g"),
    ("set_input_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -max 2.0 [get_ports in_o]",
     "set_input_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -max 2.0 [get_pins u_og/A]", "pin u_og/A"),
    ("set_output_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -max 2.0 [get_ports out_g]",
     "set_output_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -max 2.0 [get_pins u_n/B]", "pin u_n/B"),
], ids=["input_without_clock", "output_without_clock", "input_on_pin", "output_on_pin"])
def test_own_pin_refused(tmp_path, flow_home, old, new, name):
    text = GATES_SDC.read_text()
    line = text.splitlines().index(old) + 1
    folder = tmp_path / "refused"
    with pytest.raises(InputError) as caught:
        time_design(folder, flow_home, "gates", GATES, variant(text, (old, new)))
    assert caught.value.path == str(folder / "design.sdc")
    assert name in caught.value.fault and "reference pin" in caught.value.fault
    assert f"line {line}:" in caught.value.fault
    assert not (folder / "mean.tsv").exists() and not (folder / "paths.tsv").exists()

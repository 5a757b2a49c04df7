"""Critical setup paths kept clear before the selection starts."""

from argparse import Namespace
from types import SimpleNamespace

import numpy as np
import pytest

from pardalote import changes, check, fix, timing
from pardalote import config as config_module
from pardalote.select import Selector
from pardalote.shapes import Wire

INF = float("inf")
DBU = 1000

# Slacks and the guard are sums of powers of two, so a slack at exactly
# WNS + GUARD is the bound whether it is computed as a sum or a difference.
GUARD = 0.0625

PATH_CLOCKS = (["clk_root", "clk_a"], ["clk_root", "clk_b"])


def setup_path(endpoint, slack, *nets):
    launch, capture = PATH_CLOCKS
    return ("setup", endpoint, slack, [*launch, *nets], list(capture))


def hold_path(endpoint, slack, *nets):
    launch, capture = PATH_CLOCKS
    return ("hold", endpoint, slack, [*launch, *nets], list(capture))


def view(setup, hold=None, paths=()):
    """A start table as the guard holds it, from {endpoint: slack} dicts."""
    names = list(setup)
    hold = hold or {name: 1.0 for name in names}
    setup_slack = np.array([setup[name] for name in names], dtype=float)
    hold_slack = np.array([hold.get(name, 1.0) for name in names], dtype=float)
    return {"endpoints": (names, setup_slack, hold_slack), "setup": setup_slack, "hold": hold_slack,
            "paths": list(paths), "nets": {}, "clock_nets": {"clk_root", "clk_a", "clk_b"}}


def start_guard(views):
    return SimpleNamespace(start=views, clock_nets={"clk_root", "clk_a", "clk_b"})


def taken(rows):
    return sorted((row[1], row[2]) for row in rows)


# Each view has its own bound
# func/slow passes with a WNS of 0.5 ns and func/fast with 1.25 ns. Each
# keeps the endpoints within GUARD of its own WNS, so a path at 0.625 ns is
# left at the slow corner although the fast corner's bound lies far above it,
# and the fast corner's 1.3125 ns path is taken although it is far above the
# slow corner's bound.

SLOW = view({"r1/D": 0.5, "r2/D": 0.5625, "r3/D": 0.625, "r4/D": INF},
            paths=[setup_path("r1/D", 0.5, "n1a", "n1b"), setup_path("r2/D", 0.5625, "n2"),
                   setup_path("r3/D", 0.625, "n3")])
FAST = view({"r1/D": 1.25, "r2/D": 1.3125, "r3/D": 1.5},
            paths=[setup_path("r1/D", 1.25, "n1a", "n1b"), setup_path("r2/D", 1.3125, "n2"),
                   setup_path("r3/D", 1.5, "n3")])


def test_each_view_own_bound():
    guard = start_guard({("func", "slow"): SLOW, ("func", "fast"): FAST})
    rows = fix.critical_rows(guard, GUARD)
    assert taken(rows) == [("r1/D", 0.5), ("r1/D", 1.25), ("r2/D", 0.5625), ("r2/D", 1.3125)]


def test_bound_included():
    just_past = 0.5625 + 2.0 ** -20
    guard = start_guard({("func", "slow"): view(
        {"r1/D": 0.5, "r2/D": 0.5625, "r3/D": just_past},
        paths=[setup_path("r1/D", 0.5, "n1"), setup_path("r2/D", 0.5625, "n2"),
               setup_path("r3/D", just_past, "n3")])})
    assert taken(fix.critical_rows(guard, GUARD)) == [("r1/D", 0.5), ("r2/D", 0.5625)]


def test_zero_guard_keeps_worst():
    guard = start_guard({("func", "slow"): SLOW})
    assert taken(fix.critical_rows(guard, 0.0)) == [("r1/D", 0.5)]


# Hold paths
# Added delay on the data side only helps hold, so no hold path is taken,
# not even one far below the setup WNS. The hold slacks do not set the bound
# either.

def test_hold_never_taken():
    table = view({"r1/D": 0.5, "r2/D": 0.5625, "r3/D": 0.75},
                 hold={"r1/D": -0.25, "r2/D": 0.0078125, "r3/D": 0.5},
                 paths=[setup_path("r1/D", 0.5, "n1"), setup_path("r2/D", 0.5625, "n2"),
                        hold_path("r1/D", -0.25, "h1"), hold_path("r2/D", 0.0078125, "h2"),
                        hold_path("r3/D", 0.5, "h3")])
    rows = fix.critical_rows(start_guard({("func", "fast"): table}), GUARD)
    assert {row[0] for row in rows} == {"setup"}
    assert taken(rows) == [("r1/D", 0.5), ("r2/D", 0.5625)]


# A failing view
# bypass/slow fails with a WNS of -0.125 ns. Its bound is its own WNS plus
# the guard, -0.0625 ns, so the passing endpoints at 0 and 0.03125 ns are not
# taken although they lie within the guard of zero.

def test_failing_view_own_wns():
    table = view({"r1/D": -0.125, "r2/D": -0.0625, "r3/D": 0.0, "r4/D": 0.03125},
                 paths=[setup_path("r1/D", -0.125, "n1"), setup_path("r2/D", -0.0625, "n2"),
                        setup_path("r3/D", 0.0, "n3"), setup_path("r4/D", 0.03125, "n4")])
    rows = fix.critical_rows(start_guard({("bypass", "slow"): table}), GUARD)
    assert taken(rows) == [("r1/D", -0.125), ("r2/D", -0.0625)]


# Views that give nothing
# A view whose endpoints are all unconstrained has no WNS, so its rows are
# never taken, and a view after it is still read.

def test_view_without_finite_setup():
    unconstrained = view({"r1/D": INF, "r2/D": INF},
                         paths=[setup_path("r1/D", 0.5, "u1"), setup_path("r2/D", 0.5, "u2")])
    empty = view({})
    assert fix.critical_rows(start_guard({("bypass", "fast"): unconstrained}), GUARD) == []
    assert fix.critical_rows(start_guard({("bypass", "fast"): empty}), GUARD) == []

    guard = start_guard({("bypass", "fast"): unconstrained, ("bypass", "slow"): empty, ("func", "slow"): SLOW})
    assert taken(fix.critical_rows(guard, GUARD)) == [("r1/D", 0.5), ("r2/D", 0.5625)]


def test_view_without_paths():
    table = view({"r1/D": 0.5, "r2/D": 0.5625})
    assert fix.critical_rows(start_guard({("func", "slow"): table}), GUARD) == []


def test_no_start():
    assert fix.critical_rows(fix.NoTiming(), GUARD) == []
    assert fix.critical_rows(start_guard({}), GUARD) == []


# Paths to a critical endpoint
# r1/D sets the WNS, and the guard also tracked a second setup path to it
# at WNS + 2 GUARD. The endpoint is within the guard, so every setup path to
# it is kept clear. critical_rows takes each path by its own slack instead
# and leaves this one out, so the case is marked to fail until they agree.

def test_every_path_to_critical_endpoint():
    table = view({"r1/D": 0.5, "r2/D": 0.75},
                 paths=[setup_path("r1/D", 0.5, "n1"), setup_path("r1/D", 0.625, "n5"),
                        setup_path("r2/D", 0.75, "n2")])
    rows = fix.critical_rows(start_guard({("func", "slow"): table}), GUARD)
    assert taken(rows) == [("r1/D", 0.5), ("r1/D", 0.625)]


# Nets kept clear
# The selection learns the data nets of each row. Every clock net stays free,
# the launch clock clk_a too, since the guard charges clock load to the
# endpoints instead. The selector below holds only what
# avoid() and the clearance test use, with one wire of each net.

WIRES = {
    "Metal2": [("n1a", (0, 10, 20, 10.2)), ("n2", (0, 30, 20, 30.2)), ("n3", (0, 70, 20, 70.2))],
    "Metal3": [("clk_b", (0, 50, 20, 50.2)), ("clk_root", (0, 90, 20, 90.2)), ("clk_a", (0, 110, 20, 110.2))],
}


class Keeper:
    avoid = Selector.avoid
    _avoid_rects = Selector._avoid_rects
    _layer_shapes = Selector._layer_shapes
    _clear_of_failed = Selector._clear_of_failed

    def __init__(self, layout=WIRES):
        self.avoided = {}
        self._avoid_index = None
        self.hotspots = []
        self.tech = SimpleNamespace(dbu=DBU)
        shapes = {}
        for layer, wires in layout.items():
            rects = np.array([[round(value * DBU) for value in rect] for _, rect in wires], dtype=np.int64)
            shapes[layer] = (rects, [net for net, _ in wires])
        self.dump = SimpleNamespace(shapes=shapes)


def strap_at(y):
    """A 2 um TopMetal1 VDD strap whose bottom edge is 1.8 um above a wire at y."""
    bottom = round((y + 2.0) * DBU)
    return SimpleNamespace(shapes=[Wire("VDD", "TopMetal1", 0, bottom, 20 * DBU, bottom + 2 * DBU)])


def test_data_side_kept():
    keeper = Keeper()
    rows = fix.critical_rows(start_guard({("func", "slow"): SLOW, ("func", "fast"): FAST}), GUARD)
    assert keeper.avoid(rows) == 3
    assert set(keeper.avoided) == {"n1a", "n1b", "n2"}
    assert keeper.avoided["n2"].startswith("r2/D (setup")


@pytest.mark.parametrize("net, y, clear", [
    ("n1a", 10, False), ("n2", 30, False), ("clk_a", 110, True),
    ("clk_b", 50, True), ("clk_root", 90, True), ("n3", 70, True),
])
def test_strap_beside_net(net, y, clear):
    keeper = Keeper()
    keeper.avoid(fix.critical_rows(start_guard({("func", "slow"): SLOW}), GUARD))
    admitted, reason = keeper._clear_of_failed(strap_at(y))
    assert admitted == clear, reason
    if not clear:
        assert f"net {net} " in reason


# In the pass
# The fix pass learns the rows before its first selection, with the guard
# of policy.timing_guard_ns. Everything else in the pass is replaced, and the
# first selection stops it.

class Stop(BaseException):
    pass


class Recorder:
    avoid = Selector.avoid

    def __init__(self, *args):
        self.avoided = {}
        self._avoid_index = None
        self.hotspots = []


def pass_until_selection(tmp_path, monkeypatch, guard, timing_off=False, selector=None):
    policy = SimpleNamespace(diagnostic_timing_off=timing_off, max_pass_minutes=30, selection_batches=1,
                             rework_batches=1, timing_guard_ns=GUARD, timing_noise_ns=0.0, dont_touch=[])
    config = SimpleNamespace(policy=policy, block=SimpleNamespace(odb=tmp_path / "start.odb"))
    design = SimpleNamespace(tech=None, dump=SimpleNamespace(dbu=DBU, nets={}, all_nets=[]))
    selector = Recorder() if selector is None else selector

    def first_selection(*args):
        raise Stop()

    monkeypatch.setattr(config_module, "load", lambda path: config)
    monkeypatch.setattr(changes, "sha256", lambda path, cached=True: "0" * 64)
    monkeypatch.setattr(check, "run", lambda *args, **kwargs: None)
    monkeypatch.setattr(fix, "prepare", lambda *args, **kwargs: design)
    monkeypatch.setattr(fix, "TrackMaps", lambda *args: None)
    monkeypatch.setattr(fix, "Selector", lambda *args: selector)
    monkeypatch.setattr(fix, "checked_selection", first_selection)
    monkeypatch.setattr(timing, "Guard", lambda *args, **kwargs: guard)

    with pytest.raises(Stop):
        fix.main(Namespace(config="block.toml", out=str(tmp_path / "out"), diagnostic_timing_off=timing_off))
    return selector


def test_pass_keeps_critical_clear(tmp_path, monkeypatch):
    guard = start_guard({("func", "slow"): SLOW, ("func", "fast"): FAST})
    selector = pass_until_selection(tmp_path, monkeypatch, guard)
    assert set(selector.avoided) == {"n1a", "n1b", "n2"}


def test_pass_timing_off_keeps_nothing(tmp_path, monkeypatch):
    selector = pass_until_selection(tmp_path, monkeypatch, None, timing_off=True)
    assert selector.avoided == {}


# Refusal reasons
# A strap refused by a net that the pass kept clear names the endpoint as
# kept clear, and one refused by a net of a failed check keeps the floor
# wording. The refusal tally counts the two apart.

CLOCK_NETS = {"clk_root", "clk_a", "clk_b"}


def kept_by_pass(tmp_path, monkeypatch):
    selector = pass_until_selection(tmp_path, monkeypatch, start_guard({("func", "slow"): SLOW}))
    keeper = Keeper()
    keeper.avoided = dict(selector.avoided)
    return keeper


def learn_failed(keeper, endpoint, slack, net):
    keeper.avoid(fix.learned_rows([setup_path(endpoint, slack, net)], CLOCK_NETS))


def test_kept_clear_reason(tmp_path, monkeypatch):
    keeper = kept_by_pass(tmp_path, monkeypatch)
    admitted, reason = keeper._clear_of_failed(strap_at(30))
    assert not admitted
    assert "r2/D" in reason and "kept clear" in reason
    assert "after a timing check" not in reason


def test_failed_check_reason():
    keeper = Keeper()
    learn_failed(keeper, "r3/D", -0.0625, "n3")
    admitted, reason = keeper._clear_of_failed(strap_at(70))
    assert not admitted
    assert "r3/D" in reason and "below its floor after a timing check" in reason
    assert "kept clear" not in reason


def test_refusals_counted_apart(tmp_path, monkeypatch):
    keeper = kept_by_pass(tmp_path, monkeypatch)
    learn_failed(keeper, "r3/D", -0.0625, "n3")
    reasons = [keeper._clear_of_failed(strap_at(y))[1] for y in (10, 30, 70)]
    spots = SimpleNamespace(hotspots=[SimpleNamespace(refused=reasons)])
    assert Selector.refusals(spots) == {"a critical path kept clear": 2, "a path that failed a check": 1}


# Crossings
# A net kept clear from the start refuses only a strap that runs alongside
# it. Where its metal within 4 um spans no more than 1 um along the strap,
# inside the strap's own length, the net crosses the strap and is left to the
# guard's charge. Each case is one wire of n2, which the pass keeps clear for
# r2/D, near a 2 um TopMetal1 strap from x = 0 to 20 um at y = 40 to 42 um.
# The vertical cases turn the whole layout about the diagonal.

STRAP = (0, 40, 20, 42)


def turned(rect, vertical):
    return (rect[1], rect[0], rect[3], rect[2]) if vertical else rect


def strap(vertical=False):
    rect = turned(STRAP, vertical)
    return SimpleNamespace(shapes=[Wire("VDD", "TopMetal1", *[round(value * DBU) for value in rect])])


def kept_with(tmp_path, monkeypatch, layout):
    keeper = Keeper(layout)
    pass_until_selection(tmp_path, monkeypatch, start_guard({("func", "slow"): SLOW}), selector=keeper)
    return keeper


SPANS = [
    pytest.param("Metal3", (8, 30, 8.25, 52), True, id="crossing"),
    pytest.param("Metal5", (8, 30, 9, 52), True, id="crossing_1um_wide"),
    pytest.param("Metal5", (8, 30, 9.125, 52), False, id="crossing_1.125um_wide"),
    pytest.param("Metal2", (0, 37.75, 20, 38), False, id="alongside_below"),
    pytest.param("Metal5", (4, 45.75, 12, 46), False, id="alongside_3.75um_above"),
    pytest.param("Metal2", (19.125, 38, 23, 38.25), True, id="stub_0.875um_inside_end"),
    pytest.param("Metal2", (19, 38, 23, 38.25), True, id="stub_1um_inside_end"),
    pytest.param("Metal2", (18.999, 38, 23, 38.25), False, id="stub_1.001um_inside_end"),
    pytest.param("Metal2", (18.875, 38, 23, 38.25), False, id="stub_1.125um_inside_end"),
    pytest.param("Metal2", (20.5, 38, 23.5, 38.25), True, id="stub_past_end"),
    pytest.param("Metal2", (-3, 38, 1, 38.25), True, id="stub_1um_inside_start"),
    pytest.param("Metal2", (-3, 38, 1.125, 38.25), False, id="stub_1.125um_inside_start"),
]


@pytest.mark.parametrize("vertical", [False, True], ids=["horizontal", "vertical"])
@pytest.mark.parametrize("layer, rect, clear", SPANS)
def test_kept_net_crossing(tmp_path, monkeypatch, layer, rect, clear, vertical):
    keeper = kept_with(tmp_path, monkeypatch, {layer: [("n2", turned(rect, vertical))]})
    admitted, reason = keeper._clear_of_failed(strap(vertical))
    assert admitted == clear, reason
    if not clear:
        assert "net n2 " in reason and "r2/D" in reason and "kept clear" in reason


# A net alongside in pieces
# n2 runs 1.5 um alongside the strap as two abutting pieces of 0.75 um, so
# its metal spans more than 1 um along the strap although neither piece does.

def test_kept_net_alongside_in_pieces(tmp_path, monkeypatch):
    pieces = [("n2", (5, 38, 5.75, 38.25)), ("n2", (5.75, 38, 6.5, 38.25))]
    keeper = kept_with(tmp_path, monkeypatch, {"Metal2": pieces})
    admitted, reason = keeper._clear_of_failed(strap())
    assert not admitted


# Crossings after a failed check
# n2 crosses the strap. Once a check finds a path through n2 below its floor,
# n2 refuses every wire within 4 um like any net of a failing path, and the
# tally counts it there. A failure on another net leaves the crossing open.

CROSSING = {"Metal3": [("n2", (8, 30, 8.25, 52))], "Metal2": [("n3", (0, 90, 20, 90.25))]}


@pytest.mark.parametrize("vertical", [False, True], ids=["horizontal", "vertical"])
def test_kept_net_failing_loses_crossing(tmp_path, monkeypatch, vertical):
    layout = {layer: [(net, turned(rect, vertical)) for net, rect in wires] for layer, wires in CROSSING.items()}
    keeper = kept_with(tmp_path, monkeypatch, layout)
    admitted, reason = keeper._clear_of_failed(strap(vertical))
    assert admitted, reason

    learn_failed(keeper, "r2/D", -0.0625, "n2")
    admitted, reason = keeper._clear_of_failed(strap(vertical))
    assert not admitted
    assert "net n2 " in reason and "below its floor after a timing check" in reason
    assert "kept clear" not in reason
    spots = SimpleNamespace(hotspots=[SimpleNamespace(refused=[reason])])
    assert Selector.refusals(spots) == {"a path that failed a check": 1}


def test_other_net_failing_keeps_crossing(tmp_path, monkeypatch):
    keeper = kept_with(tmp_path, monkeypatch, CROSSING)
    learn_failed(keeper, "r3/D", -0.0625, "n3")
    admitted, reason = keeper._clear_of_failed(strap())
    assert admitted, reason
    assert not keeper._clear_of_failed(strap_at(90))[0]


# Nets of a failed check alone
# n3 was never kept clear, so after its check fails it refuses every strap
# within 4 um, the crossings and stubs that a kept net lets pass included.

@pytest.mark.parametrize("vertical", [False, True], ids=["horizontal", "vertical"])
@pytest.mark.parametrize("layer, rect", [
    pytest.param("Metal3", (8, 30, 8.25, 52), id="crossing"),
    pytest.param("Metal2", (19.125, 38, 23, 38.25), id="stub_0.875um_inside_end"),
    pytest.param("Metal2", (20.5, 38, 23.5, 38.25), id="stub_past_end"),
])
def test_failed_net_refuses_crossing(layer, rect, vertical):
    keeper = Keeper({layer: [("n3", turned(rect, vertical))]})
    learn_failed(keeper, "r3/D", -0.0625, "n3")
    admitted, reason = keeper._clear_of_failed(strap(vertical))
    assert not admitted
    assert "net n3 " in reason and "below its floor after a timing check" in reason

import json
from argparse import Namespace
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from conftest import CASES, ConfigFolder, built, built_config, relocated_config
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import fix, reroute, select, timing
from pardalote import grid as grid_module
from pardalote import hotspots
from pardalote import lef
from pardalote import solve as solve_module
from pardalote.analyze import Design, Steps
from pardalote.cli import parser
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import SIGNALS, TrackMaps
from test_selection import DUMPS, HARM_FEEDS, LOOSE, OfferedTracks, joiner, selector_on, via2

REMEDIES = CASES / "remedies"
METAL5 = '[[policy.layer]]\nname = "Metal5"\ndirection = "horizontal"\nwidth_um = 2.0\n'


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def track(k):
    return 1640 + 2280 * k


def wire_of(candidate, layer="TopMetal1"):
    wires = [shape for shape in candidate.shapes if isinstance(shape, Wire) and shape.layer == layer]
    assert len(wires) == 1, candidate
    return wires[0]


def centre(candidate):
    wire = wire_of(candidate)
    return (wire.x1 + wire.x2) // 2


class Guard:
    """Admits every candidate that `refuse` gives no reason for, and records
    what it was asked. Its estimate loads the nets of `victims` (pF)."""

    clock_nets = frozenset()

    def __init__(self, refuse=None, victims=None, ledger=None):
        self.refuse = refuse or (lambda candidate: None)
        self.victims = dict(victims or {})
        self.ledger = ledger
        self.asked = []
        self.committed = []
        self.removed = []

    def admit(self, candidate):
        self.asked.append(candidate)
        reason = self.refuse(candidate)
        return reason is None, reason

    def commit(self, candidate):
        self.committed.append(candidate.id)

    def remove(self, candidate):
        self.removed.append(candidate.id)

    def estimate(self, candidate):
        return dict(self.victims), {}


# The dense case
# A 200 um die with a 180 um core, VDD only. A VDD Metal1 rail runs at
# y = 60 um across the core, with its one stack (Via1 to TopVia1, five cuts a
# layer) under a TopMetal1 strap at x = 20 um. That strap joins a TopMetal2
# stripe at y = 100 to 105 um, fed every 20 um, and two Metal5 stripes at
# y = 20 and 95.6 um, whose 75.6 um set the tile size. Eighteen cells of 20 uA sit on the rail from x = 100 to
# 185 um, so most of their 20.6 mV lies in the rail (13.5 mV at the worst
# node) and in the lone stack (6.5 mV). There are two 75.6 um tiles, (1, 0)
# and (2, 0), both of cause rail.
#
# The pattern of a tile covers it and a quarter tile around it: tile (1, 0)
# from x = 66.7 to 180.1 um and tile (2, 0) from 142.3 um to the core's edge,
# both from the core's bottom to y = 104.5 um. A 2.2 um TopMetal1 strap needs
# 1.64 um, so the finest pitch takes every second 2.28 um track, here the even
# tracks 30 to 82. Signal wires s3 (Metal3) and s4 (Metal4 and a Via3 cut)
# cross the rail at x = 120.2 um, track 52, so that site has no stack unless
# they are ripped up. A Metal5 signal wire s1 runs at y = 75 um from x = 60 um.

DENSE = REMEDIES / "dense"
DENSE_FEEDS = [("TopMetal2", x, 102500) for x in range(20000, 180001, 20000)]
PATTERN = {track(k) for k in range(30, 83, 2)}
BLOCKED = track(52)
RAIL = 60220


def dense_selector(tmp_path, tech, guard, target="target_mv = 0.05", policy="", case=DENSE):
    tmp_path.mkdir(parents=True, exist_ok=True)
    folder = ConfigFolder(tmp_path, "square.pads")
    folder.replace("target_share = 0.70", target + "\n" + policy)
    folder.append(METAL5)
    if policy:
        (folder.folder / "route.tcl").write_text("set_global_routing_layer_adjustment Metal2-Metal5 0.5\n")
        supply = "supply = { VDD = 1.2, VSS = 0.0 }"
        folder.replace(supply, supply + '\nroute_settings = "route.tcl"')
    config = config_module.load(folder.path)
    dump = dump_module.read(str(case))
    currents = {f"u{k}": 20e-6 for k in range(18)}
    grids = {"VDD": grid_module.build(tech, dump, "VDD", DENSE_FEEDS, currents)}
    solutions = {"VDD": solve_module.solve(grids["VDD"])}
    targets = hotspots.Targets(config, dump, grids, solutions)
    design = Design(config, tmp_path, tech, dump, hotspots.make_frame(dump, tech), {"VDD": DENSE_FEEDS},
                    currents, grids, solutions, targets)
    maps = TrackMaps(tech, dump, config, set())
    return select.Selector(design, maps, guard, log=lambda *args: None), maps


def only_spot(selector):
    spots = [spot for spot in selector.hotspots if spot.kind == "drop"]
    assert len(spots) == 1, [spot.id for spot in spots]
    return spots[0]


def test_dense_premise(tmp_path, tech):
    selector, maps = dense_selector(tmp_path, tech, Guard())
    spot = only_spot(selector)
    assert sorted(spot.open_tiles) == [(1, 0), (2, 0)]
    for tile in spot.open_tiles.values():
        selector._tile_causes(selector.networks["VDD"], tile)
        assert tile.cause == "rail", tile.shares
    assert spot.worst == pytest.approx(20.55e-3, rel=2e-3)
    assert selector._batch_limit(spot) == select.BATCH
    assert maps.stacks("VDD", BLOCKED, RAIL, "TopMetal1") is None
    assert maps.stacks("VDD", track(50), RAIL, "TopMetal1") is not None


# Dense pattern (design review E1)

def test_pattern_in_one_batch(tmp_path, tech):
    guard = Guard()
    selector, _ = dense_selector(tmp_path, tech, guard)
    spot = only_spot(selector)
    solves = selector.solves

    chosen = selector.step(spot)

    assert selector.solves == solves + 1
    assert len(chosen) > selector._batch_limit(spot)
    assert {centre(candidate) for candidate in chosen} == PATTERN - {BLOCKED}
    assert sorted(guard.committed) == sorted(candidate.id for candidate in chosen)
    for candidate in chosen:
        assert getattr(candidate, "pattern", None) in {(1, 0), (2, 0)}
        rails = [shape for shape in candidate.shapes if isinstance(shape, Via) and shape.cut_layer == "Via1"]
        assert [via.y for via in rails] == [RAIL], candidate
        assert candidate.rip == frozenset()
    assert spot.pattern_refused == 0
    assert spot.ripped_sites == 0


def test_refused_piece_left_out(tmp_path, tech):
    refused = track(70)

    def refuse(candidate):
        if centre(candidate) == refused:
            return "net n7 at slow would be left below its slew limit"
        return None

    guard = Guard(refuse)
    selector, _ = dense_selector(tmp_path, tech, guard)
    spot = only_spot(selector)
    solves = selector.solves

    chosen = selector.step(spot)

    assert selector.solves == solves + 1
    assert {centre(candidate) for candidate in chosen} == PATTERN - {BLOCKED, refused}
    assert spot.pattern_refused == 1
    assert [centre(candidate) for candidate in guard.asked].count(refused) == 1
    assert refused not in {centre(candidate) for candidate in selector.taken}


def test_pattern_only_once(tmp_path, tech):
    selector, _ = dense_selector(tmp_path, tech, Guard())
    spot = only_spot(selector)
    first = selector.step(spot)
    assert first and spot.status == "open"
    for key in ((1, 0), (2, 0)):
        assert "pattern" in selector.tile_tried[("VDD", key)]

    second = selector.step(spot) or []
    assert all(getattr(candidate, "pattern", None) is None for candidate in second)
    assert all("pattern" not in remedies for remedies in spot.worked.values()), spot.worked


# A tile's worst node is (2, 0)'s u17 with 13.5 mV in the rail and 6.5 mV in
# the stack, so both remedies are worked (the stack holds more than a
# quarter). The last batch worked the rail remedy of both tiles and was
# predicted to gain 1 mV at each worst node. Tile (2, 0) got 0.24 mV and
# moves on to its stack remedy, tile (1, 0) got 0.26 mV and keeps both.

def test_tile_moves_on_after_poor_yield(tmp_path, tech):
    selector, _ = dense_selector(tmp_path, tech, Guard())
    spot = only_spot(selector)
    for key in spot.open_tiles:
        selector.tile_tried[("VDD", key)] = {"pattern"}
    selector.candidates(spot)
    assert spot.worked == {(1, 0): {"rail", "stack"}, (2, 0): {"rail", "stack"}}

    spot.worked = {(1, 0): {"rail"}, (2, 0): {"rail"}}
    before = {(1, 0): spot.open_tiles[(1, 0)].drop + 0.26e-3, (2, 0): spot.open_tiles[(2, 0)].drop + 0.24e-3}
    selector._judge_yield(spot, {(1, 0): 1e-3, (2, 0): 1e-3}, before, False)
    assert selector.tile_tried[("VDD", (2, 0))] == {"pattern", "rail"}
    assert selector.tile_tried[("VDD", (1, 0))] == {"pattern"}

    selector.candidates(spot)
    assert spot.worked == {(1, 0): {"rail", "stack"}, (2, 0): {"stack"}}


# Variants of a refused strap
# The strap on track 70 (x = 161.24 um) runs over the whole pattern span. Its
# variants are the same strap at TopMetal1's least width (1.64 um), moved to
# tracks 71, 69, 72 and 68, and split around s1, whose stretch (74.9 to
# 75.1 um) is cut out with two track pitches (4.56 um) to spare on each side.

def strap_on(maps, number, low=10000, high=104500, width=2200):
    middle = track(number)
    candidate = maps.strap("VDD", Wire("VDD", "TopMetal1", middle - width // 2, low, middle + width // 2, high),
                           check=False)
    assert candidate is not None
    candidate.rails = [RAIL]
    return candidate


def test_variants_of_refused_strap(tmp_path, tech):
    selector, maps = dense_selector(tmp_path, tech, Guard(victims={"s1": 2e-4}))
    strap = strap_on(maps, 70)

    found = selector._variants(strap)

    shapes = sorted((centre(variant), wire_of(variant).width, wire_of(variant).y1, wire_of(variant).y2)
                    for variant in found)
    expected = sorted([(track(70), 1640, 10000, 104500)]
                      + [(track(number), 2200, 10000, 104500) for number in (68, 69, 71, 72)]
                      + [(track(70), 2200, 10000, 70340), (track(70), 2200, 79660, 104500)])
    assert shapes == expected
    for variant in found:
        assert variant.variant_of == strap.id
        assert variant.id != strap.id
        assert any(isinstance(shape, Via) for shape in variant.shapes), variant


def refuse_all(candidate):
    return "endpoint r1/D in func/slow/setup would reach 0.1000 ns, below its floor 0.2000 ns, through nets s1"


def refused_pattern(tmp_path, tech):
    """A pattern batch in which the guard refuses every piece for an
    endpoint's floor: (pieces asked, variants asked, straps given variants)."""
    guard = Guard(refuse_all, victims={"s1": 2e-4})
    selector, _ = dense_selector(tmp_path, tech, guard)
    spot = only_spot(selector)
    parents = []
    made = selector._variants

    def recorded(candidate):
        parents.append(candidate)
        return made(candidate)

    selector._variants = recorded
    assert selector.step(spot) == []
    variants = [candidate for candidate in guard.asked if getattr(candidate, "variant_of", None) is not None]
    pieces = [candidate for candidate in guard.asked if getattr(candidate, "variant_of", None) is None]
    return pieces, variants, parents


def test_variant_gets_no_variants(tmp_path, tech):
    pieces, variants, parents = refused_pattern(tmp_path, tech)
    assert variants and parents
    assert all(getattr(parent, "variant_of", None) is None for parent in parents)
    assert {variant.variant_of for variant in variants} <= {parent.id for parent in parents}


# Each of the 26 refused pieces gives five variants: narrower, moved one and
# two tracks to the left and split in two. Its moves to the right fall on a
# piece or a variant refused before. Five does not divide 24, so a limit
# that is only checked before a strap's variants are made lets 25 through.

def test_variants_tried_at_most_limit(tmp_path, tech):
    pieces, variants, parents = refused_pattern(tmp_path, tech)
    assert len(pieces) == 26
    assert len(parents) < len(pieces)
    assert 0 < len(variants) <= select.VARIANT_LIMIT, f"{len(variants)} variants tried in one batch"


# Stacks behind signal wires (design review E2 and E4)
# The stack at track 52 meets s3 and s4. The ledger has a setup view and a
# hold view. r3/D (reached by s3) and r4/D (by s4) keep the given margins
# above their floors (r3/D keeps 0.5 ns in hold), and r9/D, reached by n9,
# fails at the start.

def margin_ledger(s3=0.2, s4_setup=0.2, s4_hold=0.2):
    setup = timing.View("func", "slow", "setup", ["r3/D", "r4/D", "r9/D"], np.array([0.5, 0.5, -0.02]),
                        np.array([0.5 - s3, 0.5 - s4_setup, -np.inf]))
    hold = timing.View("func", "fast", "hold", ["r3/D", "r4/D"], np.array([0.6, 0.5]),
                       np.array([0.1, 0.5 - s4_hold]))
    for view in (setup, hold):
        view.link("r3/D", ["s3"])
        view.link("r4/D", ["s4"])
        view.link("r9/D", ["n9"])
        view.freeze()
    return timing.Ledger([setup, hold], {"slow": {}, "fast": {}})


def reroute_policy(on=True, margin=0.05, nets=2):
    return f"reroute = {'true' if on else 'false'}\nreroute_margin_ns = {margin}\nreroute_max_nets = {nets}"


def test_net_margin(tmp_path, tech):
    selector, _ = dense_selector(tmp_path, tech, Guard(ledger=margin_ledger(s3=0.2, s4_setup=0.3, s4_hold=0.07)))
    assert selector.net_margin("s3") == pytest.approx(0.2)
    assert selector.net_margin("s4") == pytest.approx(0.07)
    assert selector.net_margin("n9") == pytest.approx(-0.02)
    assert selector.net_margin("s1") == float("inf")


def test_no_rip_when_reroute_off(tmp_path, tech):
    selector, _ = dense_selector(tmp_path, tech, Guard(ledger=margin_ledger()), policy=reroute_policy(on=False))
    assert selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1") is None


def test_rip_with_margin(tmp_path, tech):
    ledger = margin_ledger(s3=0.3, s4_setup=0.2, s4_hold=0.25)
    selector, maps = dense_selector(tmp_path, tech, Guard(ledger=ledger), policy=reroute_policy())
    stack = selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1")
    assert stack is not None
    assert stack.rip == {"s3", "s4"}
    cuts = {shape.cut_layer for shape in stack.shapes if isinstance(shape, Via)}
    assert {"Via1", "Via2", "Via3", "Via4", "TopVia1"} <= cuts
    assert all(shape.net == "VDD" for shape in stack.shapes)


@pytest.mark.parametrize("s3, s4_setup, s4_hold", [(0.04, 0.2, 0.2), (0.2, 0.2, 0.04), (0.2, 0.049, 0.2)])
def test_no_rip_under_margin(tmp_path, tech, s3, s4_setup, s4_hold):
    selector, _ = dense_selector(tmp_path, tech, Guard(ledger=margin_ledger(s3, s4_setup, s4_hold)),
                                 policy=reroute_policy())
    assert selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1") is None


def test_no_rip_past_count(tmp_path, tech):
    selector, _ = dense_selector(tmp_path, tech, Guard(ledger=margin_ledger()), policy=reroute_policy(nets=1))
    assert selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1") is None

    # Nets ripped by candidates taken earlier count too
    selector, _ = dense_selector(tmp_path / "taken", tech, Guard(ledger=margin_ledger()), policy=reroute_policy())
    selector.taken.append(Candidate(900, "VDD", "stack", "TopMetal1", [], rip=frozenset({"n5"})))
    assert selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1") is None
    selector.taken[-1].rip = frozenset({"s3"})
    assert selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1") is not None


# The database escapes the brackets of a flattened bus bit and the timer does
# not, so s4 is u_core.s\[4\] in the dump and u_core.s[4] in the ledger. Its
# hold margin of 10 ps must still refuse the rip-up.

def test_rip_margin_across_spellings(tmp_path, tech):
    case = tmp_path / "escaped"
    case.mkdir()
    for name in ("block.tsv", "pg.tsv", "insts.tsv"):
        (case / name).write_text((DENSE / name).read_text())
    (case / "shapes.tsv").write_text((DENSE / "shapes.tsv").read_text().replace("\ts4\t", "\tu_core.s\\[4\\]\t"))
    (case / "nets.txt").write_text((DENSE / "nets.txt").read_text().replace("s4\n", "u_core.s\\[4\\]\n"))
    ledger = margin_ledger(s4_hold=0.01)
    for view in ledger.views:
        view.nets["u_core.s[4]"] = view.nets.pop("s4")
    selector, maps = dense_selector(tmp_path / "config", tech, Guard(ledger=ledger), policy=reroute_policy(),
                                    case=case)
    found = maps.stacks("VDD", BLOCKED, RAIL, "TopMetal1", ignore=SIGNALS)
    assert maps.blockers_of(found) == ["s3", "u_core.s\\[4\\]"]
    assert selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1") is None


def test_pattern_rips_blocked_site(tmp_path, tech):
    guard = Guard(ledger=margin_ledger())
    selector, _ = dense_selector(tmp_path, tech, guard, policy=reroute_policy())
    spot = only_spot(selector)
    chosen = selector.step(spot)
    assert {centre(candidate) for candidate in chosen} == PATTERN
    ripping = [candidate for candidate in chosen if candidate.rip]
    assert [centre(candidate) for candidate in ripping] == [BLOCKED]
    assert ripping[0].rip == {"s3", "s4"}
    assert spot.ripped_sites == 1


# Blame after a route (design review E4)
# Candidates 1 to 6 are taken, 4 is not any more. n1 lies on a failing setup
# path's data side and n5 on a hold path's capture side, and n5 was ripped by
# both 5 and 6. n3 was ripped but routed as it was, n4's owner is gone, n8
# was moved by the router unasked, and n2 is on no failing path.

def test_rip_owners():
    result = reroute.RouteResult(
        odb=Path("result.odb"), rerouted={"n1": (1,), "n2": (2,), "n3": (3,), "n4": (4,), "n5": (5, 6)},
        moved=["n8"], markers=0, seconds=1.0, route_seconds=1.0, folder=Path("route"), unchanged=["n3"])
    taken = SimpleNamespace(taken=[Candidate(number, "VDD", "stack", "TopMetal1", []) for number in (1, 2, 3, 5, 6)])
    rows = [("setup", "r1/D", -0.001, ["clk_a", "n1", "d9"], ["clk_b"]),
            ("hold", "r2/D", 0.0, ["d8"], ["clk_c", "n5"]),
            ("setup", "r3/D", -0.001, ["n3", "n4", "n8"], [])]
    assert fix.rip_owners(taken, result, rows) == {1, 5, 6}
    assert fix.rip_owners(taken, result, rows[:1]) == {1}
    assert fix.rip_owners(taken, result, []) == set()
    assert fix.rip_owners(taken, None, rows) == set()


# A rerouted net named as the database spells it (u_core.read_in\[8\]) lies
# on a failing path that the timer writes as u_core.read_in[8].

def test_rip_owners_across_spellings():
    result = reroute.RouteResult(
        odb=Path("result.odb"), rerouted={"u_core.read_in\\[8\\]": (7,)}, moved=[], markers=0, seconds=1.0,
        route_seconds=1.0, folder=Path("route"))
    taken = SimpleNamespace(taken=[Candidate(7, "VDD", "stack", "TopMetal1", [])])
    rows = [("setup", "r1/D", -0.001, ["u_core.read_in[8]"], ["clk"])]
    assert fix.rip_owners(taken, result, rows) == {7}


# Rules pass with rework
# On the harm network (test_selection.py) the joiner J (candidate 1) takes
# m_a from 11.496 to 7.000 mV, under its 9 mV target. The stand-in maps flag
# J in the rules pass, and offer J2, the same strap 5 um higher, once J has
# been released.

def joiner_above():
    return Candidate(2, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 95000, 523900, 905000, 526100),
                      via2(101100, 525000), via2(901100, 525000)])


class FlaggedTracks(OfferedTracks):
    def __init__(self, offers, faulty, later=()):
        super().__init__(offers)
        self.faulty = set(faulty)
        self.later = list(later)

    def straps(self, net, layer, region):
        found = super().straps(net, layer, region)
        if self.released:
            found += [candidate for candidate in self.later
                      if candidate.net == net and candidate.id not in self.claimed]
        return found

    def check(self, candidates):
        return [(candidate.shapes[0], "TopMetal2 gap 870 under the spacing 2000 to net VDD added")
                for candidate in candidates if candidate.id in self.faulty]


def harm_selector(tmp_path, tech, later=()):
    selector, _, guard = selector_on(tmp_path, tech, DUMPS / "harm", HARM_FEEDS, {"m_a": 1e-3, "m_b": 0.2e-3},
                                     "target_mv = 9.0", budgets=LOOSE)
    tracks = FlaggedTracks([joiner()], {1}, later)
    selector.tracks = tracks
    return selector, tracks, guard


def test_rules_pass_reopens_hot_spot(tmp_path, tech):
    selector, tracks, guard = harm_selector(tmp_path, tech)
    selector.run(8)
    spot = only_spot(selector)
    assert [candidate.id for candidate in selector.taken] == [1]
    assert spot.status == "closed"

    lines = []
    assert fix.rules_pass(selector, tracks, lines.append, rework=True) == {1}
    assert selector.taken == []
    assert tracks.released == [1] and guard.removed == [1]
    assert spot.status == "open"
    assert selector.networks["VDD"].solution.inst_drop["m_a"] == pytest.approx(11.496e-3, rel=2e-3)
    assert any("candidate 1" in line and "gap 870" in line for line in lines), lines


def test_rules_pass_without_rework_leaves(tmp_path, tech):
    selector, tracks, _ = harm_selector(tmp_path, tech)
    selector.run(8)
    fix.rules_pass(selector, tracks, lambda line: None, rework=False)
    spot = only_spot(selector)
    assert spot.status == "left"
    assert spot.reason == "its candidates broke a rule in the final rules pass"


def test_checked_selection_records_figures(tmp_path, tech):
    selector, tracks, _ = harm_selector(tmp_path, tech, later=[joiner_above()])
    figures = []
    fix.checked_selection(selector, tracks, Steps(), lambda line: None, 8, None, figures, "first")

    assert [row["after"] for row in figures] == ["first selection", "first rules pass 1", "first rules pass 2"]
    assert [row.get("removed") for row in figures] == [None, 1, 0]
    assert figures[0]["VDD"] == pytest.approx(7.000, rel=2e-3)
    assert figures[1]["VDD"] == pytest.approx(11.496, rel=2e-3)
    assert figures[2]["VDD"] < 9.0
    assert [candidate.id for candidate in selector.taken] == [2]
    assert only_spot(selector).status == "closed"


# The diagnostic setting is never a default

def test_timing_off_is_not_a_default(tmp_path):
    args = parser().parse_args(["fix", "block.toml", "--out", "out"])
    assert args.diagnostic_timing_off is False
    assert parser().parse_args(["fix", "block.toml", "--out", "out", "--diagnostic-timing-off"]).diagnostic_timing_off
    folder = ConfigFolder(tmp_path, "square.pads")
    assert config_module.load(folder.path).policy.diagnostic_timing_off is False
    stand_in = fix.NoTiming()
    assert stand_in.admit(Candidate(1, "VDD", "strap", "TopMetal1", [])) == (True, None)
    assert stand_in.spend(Candidate(1, "VDD", "strap", "TopMetal1", [])) == 0.0


# A rip-up blamed on the reduced block (design review E4 and E5)
# The pass runs with rip-ups on (tests/cases/remedies/reroute.toml over the
# block's configuration). The guard is the real one, except that the first
# check after a route also finds a setup path through one rerouted net
# failing, as a rip-up that loads a critical net would make it. In that
# check the guard names one other candidate alone, one that neither depends
# on the rip-up nor carries one, as the check names candidates near a path's
# other nets. Only the rerouted net's owner links the rip-up to the path, so
# the pass must drop it, go back to a fresh replay of the start, route the
# rest again and write a result without it.

PLANTED_END = "planted_path_end/D"


def reroute_config(folder):
    config = relocated_config(built_config("memctl_small"), folder)
    settings = [line for line in (REMEDIES / "reroute.toml").read_text().splitlines()
                if "=" in line and not line.startswith("#")]
    keys = {line.split("=")[0].strip() for line in settings}
    if keys & {"target_mv", "target_share"}:
        keys |= {"target_mv", "target_share"}
    lines = config.read_text().splitlines()
    start = lines.index("[policy]")
    end = next((number for number in range(start + 1, len(lines)) if lines[number].startswith("[")), len(lines))
    kept = [line for line in lines[start + 1:end] if line.split("=")[0].strip() not in keys]
    config.write_text("\n".join(lines[:start + 1] + settings + kept + lines[end:]) + "\n")
    return config


def depends_on(candidates, ids):
    """The candidates that depend on the given ones, directly or through others."""
    found = set(ids)
    grew = True
    while grew:
        grew = False
        for candidate in candidates:
            if candidate.id not in found and candidate.depends_on & found:
                found.add(candidate.id)
                grew = True
    return found


class PlantedPath(timing.Guard):
    routes = []
    planted = None

    def verify(self, odb, candidates, *args, **kwargs):
        found = set(super().verify(odb, candidates, *args, **kwargs))
        self.forced = False
        book = type(self)
        if book.planted is not None or not book.routes or book.routes[-1][2] is None:
            return sorted(found)
        owners = book.routes[-1][2].owners()
        held = {candidate.id: candidate for candidate in candidates}
        for net in sorted(owners):
            rippers = sorted(set(owners[net]) & held.keys())
            if not rippers or "\\" in net:
                continue
            ripper = rippers[0]
            others = [candidate.id for candidate in candidates if not candidate.rip
                      and ripper not in depends_on(candidates, {candidate.id})
                      and candidate.id not in depends_on(candidates, {ripper})]
            if others:
                break
        else:
            return sorted(found)
        bystander = min(others)
        folder = Path(self.folder) / f"verify-{self.rounds}"
        (folder / "func_slow").mkdir(parents=True, exist_ok=True)
        with open(folder / "func_slow" / "failing.tsv", "a") as file:
            file.write(f"setup\t{PLANTED_END}\t-0.000100\t{net}\t|\n")
        with open(folder / "below.tsv", "a") as file:
            file.write(f"func\tslow\tsetup\t{PLANTED_END}\t0.001000\t-0.000100\n")
        book.planted = {"round": self.rounds, "ripper": ripper, "net": net, "bystander": bystander,
                        "named": sorted(found)}
        self.forced = True
        return [bystander]

    def bar_held(self):
        if getattr(self, "forced", False):
            return False, f"func/slow/setup through the planted path to {PLANTED_END}"
        return super().bar_held()


def change_list(path):
    document = json.loads(Path(path).read_text())
    shapes = {shape["candidate"] for shape in document["shapes"]}
    rips = {rip["candidate"]: rip["nets"] for rip in document.get("rips", [])}
    return shapes, rips


@pytest.mark.needs_build
def test_e4_rip_up_on_failing_path_dropped(tmp_path, monkeypatch):
    built("memctl_small")
    config = reroute_config(tmp_path)
    out = tmp_path / "fix"
    PlantedPath.routes = []
    PlantedPath.planted = None
    route = reroute.Router.route

    def recorded(router, pre_route, rips, out_odb):
        entry = [Path(pre_route), dict(rips), None]
        PlantedPath.routes.append(entry)
        entry[2] = route(router, pre_route, rips, out_odb)
        return entry[2]

    monkeypatch.setattr(reroute.Router, "route", recorded)
    monkeypatch.setattr(timing, "Guard", PlantedPath)
    status = fix.main(Namespace(config=str(config), out=str(out)))

    assert status in (0, 3)
    planted = PlantedPath.planted
    assert planted is not None, (f"{len(PlantedPath.routes)} routes, and none left a rerouted net to plant on a "
                                 f"failing path beside a candidate to name")
    ripper, round_number = planted["ripper"], planted["round"]
    print(f"planted {planted}")

    # The next round's list, and every later route, hold neither candidate
    work = out / "work"
    shapes, rips = change_list(work / f"changes-{round_number + 1}.json")
    assert ripper not in shapes and ripper not in rips
    for pre_route, later_rips, _ in PlantedPath.routes[round_number:]:
        assert ripper not in later_rips
        # Each route starts from a fresh replay of the start, never from the routed result
        assert pre_route.name.startswith("pre-route-"), pre_route
    assert (work / f"pre-route-{round_number}.odb").is_file()

    shapes, rips = change_list(out / "changes.json")
    assert ripper not in shapes and ripper not in rips
    report = json.loads((out / "report.json").read_text())
    assert all(ripper not in owners for owners in report["rerouted_nets"].values())
    assert report["timing_rounds"] > round_number
    assert (out / "result.odb").is_file()

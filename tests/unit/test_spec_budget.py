import contextlib
import json
import time
from argparse import Namespace
from pathlib import Path
from types import SimpleNamespace

import pytest

from conftest import built_config
from pardalote import budget, changes, check, fix, lef, report, timing
from pardalote import config as config_module
from pardalote.errors import InputError
from pardalote.hotspots import Tile
from test_route_blame import Guard as RoundGuard
from test_route_blame import Selector as RoundSelector
from test_spec_reopen import Guard, selection, spot_of, vdd_copy, vss_copy

DBU = 1000


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


# Hot spots made by hand
# A tile of 4 mV is a pattern tile when its rails and stacks hold at least
# 1 mV of it. The plain tiles hold 0.9 mV there and the rest in the feed.

DROP = 4e-3


def tile(net, number, rail=0.0, stack=0.0):
    feed = DROP - rail - stack
    shares = {"feed": feed, "mesh": 0.0, "stack": stack, "rail": rail, "macro": 0.0, "current": 0.0}
    cause = max(shares, key=shares.get)
    return Tile(net, (number, 0), (0, 0, 1, 1), f"u{number}", number, DROP, 2e-3, shares=shares, cause=cause)


def drop_spot(name, tiles, pattern=0, status="open"):
    net = name.split("-")[0]
    made = [tile(net, number, rail=DROP / 4) if number < pattern else tile(net, number, rail=0.5e-3, stack=0.4e-3)
            for number in range(tiles)]
    return SimpleNamespace(id=name, net=net, kind="drop", status=status,
                           open_tiles={item.key: item for item in made})


def current_spot(name, status="open"):
    return SimpleNamespace(id=name, net=name.split("-")[0], kind="current", status=status, open_tiles={})


# The rule against the user guide's table
# Columns: tiles over target and pattern tiles of each hot spot, then the
# batches for tiles, for patterns, the selection budget and each timing
# round's rework.

WORKED = {
    "ecc": ((145, 146), (0, 0), (37, 37), (0, 0), 90, 12),
    "memctl": ((242, 239), (39, 97), (61, 60), (10, 25), 172, 12),
    "memctl_small": ((152, 156), (46, 68), (38, 39), (12, 17), 122, 12),
}


@pytest.mark.parametrize("block", sorted(WORKED))
def test_worked_examples(block):
    tiles, pattern, tile_batches, pattern_batches, selection, rework = WORKED[block]
    spots = [drop_spot("VDD-1", tiles[0], pattern[0]), drop_spot("VSS-1", tiles[1], pattern[1])]

    sized = budget.size(spots)

    assert sized.selection == selection
    assert sized.rework == rework
    assert sized.counts["hot_spots"] == 2
    assert sized.counts["tiles"] == sum(tiles)
    assert sized.counts["pattern_tiles"] == sum(pattern)
    assert sized.counts["tile_batches"] == sum(tile_batches)
    assert sized.counts["pattern_batches"] == sum(pattern_batches)
    assert sized.counts["reopen_batches"] == 16
    assert sized.counts["current_batches"] == 0
    rows = {row["id"]: row for row in sized.hot_spots}
    for name, tiles_here, pattern_here, tile_here, pattern_batch in zip(("VDD-1", "VSS-1"), tiles, pattern,
                                                                       tile_batches, pattern_batches):
        row = rows[name]
        assert (row["tiles"], row["pattern_tiles"]) == (tiles_here, pattern_here)
        assert (row["tile_batches"], row["pattern_batches"], row["reopen_batches"]) == (tile_here, pattern_batch, 8)
        assert row["batches"] == tile_here + pattern_batch + 8


@pytest.mark.parametrize("tiles, batches", [(1, 1), (3, 1), (4, 1), (5, 2), (8, 2), (9, 3)])
def test_tiles_rounded_up(tiles, batches):
    sized = budget.size([drop_spot("VDD-1", tiles)])
    assert sized.counts["tile_batches"] == batches
    assert sized.selection == batches + 8


def test_rounded_up_for_each_hot_spot():
    # Three hot spots of one tile each get a batch each, not one between them
    sized = budget.size([drop_spot("VDD-1", 1), drop_spot("VDD-2", 1), drop_spot("VSS-1", 1)])
    assert sized.counts["tile_batches"] == 3
    assert sized.selection == 3 + 3 * 8
    assert sized.rework == 18


@pytest.mark.parametrize("rail, stack, counted", [
    (1e-3, 0.0, True),          # exactly a quarter
    (0.0, 1e-3, True),
    (0.6e-3, 0.4e-3, True),     # rails and stacks together
    (0.999e-3, 0.0, False),
    (0.5e-3, 0.49e-3, False),
])
def test_pattern_tile_is_a_quarter_in_rails_and_stacks(rail, stack, counted):
    spot = drop_spot("VDD-1", 0)
    spot.open_tiles = {(0, 0): tile("VDD", 0, rail=rail, stack=stack)}
    sized = budget.size([spot])
    assert sized.counts["pattern_tiles"] == (1 if counted else 0)
    assert sized.selection == 1 + (1 if counted else 0) + 8


def test_pattern_tile_counts_twice():
    # Four pattern tiles and one other: two batches for the five tiles and
    # one for the four patterns
    sized = budget.size([drop_spot("VDD-1", 5, pattern=4)])
    assert sized.counts["tile_batches"] == 2
    assert sized.counts["pattern_batches"] == 1
    assert sized.selection == 2 + 1 + 8


def test_current_hot_spot():
    sized = budget.size([current_spot("VDD-3")])
    assert sized.counts["current_batches"] == 2
    assert sized.selection == 2 + 8
    assert sized.rework == 6
    row = sized.hot_spots[0]
    assert row["kind"] == "current" and row["batches"] == 10


def test_mixed_hot_spots():
    # Five tiles with one pattern tile (2 + 1 + 8) and a current hot spot (2 + 8)
    sized = budget.size([drop_spot("VSS-1", 5, pattern=1), current_spot("VDD-1")])
    assert sized.selection == 21
    assert sized.rework == 12
    assert sized.counts["hot_spots"] == 2


def test_only_open_hot_spots_count():
    spots = [drop_spot("VDD-1", 8, pattern=4), drop_spot("VDD-2", 40, status="closed"),
             drop_spot("VSS-1", 40, status="left"), current_spot("VSS-2", status="closed")]
    sized = budget.size(spots)
    assert sized.selection == 2 + 1 + 8
    assert sized.rework == 6
    assert [row["id"] for row in sized.hot_spots] == ["VDD-1"]


def test_no_hot_spot_no_batches():
    sized = budget.size([])
    assert (sized.selection, sized.rework) == (0, 0)


def test_tiles_by_cause_in_row():
    spot = drop_spot("VDD-1", 3, pattern=1)
    spot.open_tiles[(9, 0)] = tile("VDD", 9, stack=3e-3)
    spot.open_tiles[(10, 0)] = tile("VDD", 10, rail=2.5e-3)
    row = budget.size([spot]).hot_spots[0]
    assert row["causes"] == {"feed": 3, "rail": 1, "stack": 1}
    assert row["pattern_tiles"] == 3


def test_tile_without_shares_refused():
    spot = drop_spot("VDD-1", 2)
    spot.open_tiles[(1, 0)].shares = {}
    with pytest.raises(Exception) as caught:
        budget.size([spot])
    assert "VDD" in str(caught.value) and "share" in str(caught.value)


# The record that the report carries

def policy(selection="auto", rework="auto"):
    return SimpleNamespace(selection_batches=selection, rework_batches=rework)


def test_record_by_rule():
    sized = budget.size([drop_spot("VDD-1", 145), drop_spot("VSS-1", 146)])
    record = budget.record(sized, policy())
    assert record["selection"] == 90 and record["selection_set_by"] == "rule"
    assert record["rework"] == 12 and record["rework_set_by"] == "rule"
    assert record["rules_rework_share"] == pytest.approx(0.25)
    assert set(record["rule"]) == {"selection", "rework", "hot_spots", "tiles", "pattern_tiles", "tile_batches",
                                   "pattern_batches", "current_batches", "reopen_batches"}
    assert record["rule"]["selection"] == 90 and record["rule"]["rework"] == 12
    assert [row["id"] for row in record["hot_spots"]] == ["VDD-1", "VSS-1"]
    for row in record["hot_spots"]:
        assert {"id", "net", "kind", "batches", "tiles", "pattern_tiles", "causes", "tile_batches",
                "pattern_batches", "reopen_batches"} <= set(row)


@pytest.mark.parametrize("selection, rework", [(16, "auto"), ("auto", 4), (16, 4)])
def test_record_by_hand(selection, rework):
    sized = budget.size([drop_spot("VDD-1", 145), drop_spot("VSS-1", 146)])
    record = budget.record(sized, policy(selection, rework))
    assert record["selection"] == (90 if selection == "auto" else 16)
    assert record["selection_set_by"] == ("rule" if selection == "auto" else "hand")
    assert record["rework"] == (12 if rework == "auto" else 4)
    assert record["rework_set_by"] == ("rule" if rework == "auto" else "hand")
    # The rule's own figures stay beside a hand-set one
    assert (record["rule"]["selection"], record["rule"]["rework"]) == (90, 12)


@pytest.mark.parametrize("selection", ["auto", 16])
def test_record_off_under_ceiling(selection):
    sized = budget.size([drop_spot("VDD-1", 145), drop_spot("VSS-1", 146)])
    record = budget.record(sized, policy(selection), off=True)
    assert record["selection"] is None
    assert record["selection_set_by"] == "off" and record["rework_set_by"] == "off"
    assert record["rule"]["selection"] == 90


# Configuration

def test_budgets_default_to_auto(config_folder):
    config = config_module.load(config_folder.path)
    assert config.policy.selection_batches == "auto"
    assert config.policy.rework_batches == "auto"


@pytest.mark.parametrize("key", ["selection_batches", "rework_batches"])
@pytest.mark.parametrize("text, value", [('"auto"', "auto"), ("1", 1), ("172", 172)])
def test_budget_setting_accepted(config_folder, key, text, value):
    path = config_folder.replace("max_pass_minutes = 30", f"max_pass_minutes = 30\n{key} = {text}")
    assert getattr(config_module.load(path).policy, key) == value


@pytest.mark.parametrize("key", ["selection_batches", "rework_batches"])
@pytest.mark.parametrize("text", ["0", "-4", "2.5", "20.0", '"20"', '"Auto"', '"automatic"', '""', "true",
                                  "[20]"])
def test_budget_setting_refused(config_folder, key, text):
    path = config_folder.replace("max_pass_minutes = 30", f"max_pass_minutes = 30\n{key} = {text}")
    with pytest.raises(InputError) as caught:
        config_module.load(path)
    message = str(caught.value)
    assert Path(caught.value.path) == path
    assert key in message and "auto" in message


# The budget in the pass
# Everything around the pass is replaced. The selector holds hand-made hot
# spots, and each call of the selection is recorded with its budget and hard
# stop. A timing round reworks when the guard names candidate 10.

class Selections:
    def __init__(self, selector, ends):
        self.selector = selector
        self.ends = list(ends)
        self.calls = []

    def __call__(self, selector, tracks, steps, log, batches, hard_stop, figures, label):
        self.calls.append((label, batches, hard_stop))
        end = self.ends.pop(0) if self.ends else "no candidate left"
        selector.selections.append({"after": f"{label} selection", "budget": batches, "batches": 1, "end": end})


class Outputs:
    """Stands in for the written database and report, keeping the report's extra keys."""

    def __init__(self):
        self.extra = None

    def apply(self, listing, db_in, db_out, route=True):
        Path(db_out).parent.mkdir(parents=True, exist_ok=True)
        Path(db_out).touch()

    def build(self, selector, steps, timing=None, extra=None):
        self.extra = extra
        return {"status": "open", "candidates": len(selector.taken), "shapes": 0}


def run_pass(tmp_path, monkeypatch, spots, selection="auto", rework="auto", ceiling=False, offenders=(),
             ends=()):
    selector = RoundSelector([1, 10], rip_ids=set())
    selector.hotspots = spots
    selections = Selections(selector, ends)
    guard = RoundGuard([set(offenders)] if offenders else [])
    outputs = Outputs()
    settings = SimpleNamespace(selection_batches=selection, rework_batches=rework, max_pass_minutes=30,
                               diagnostic_timing_off=False, reroute=False, dont_touch=[])
    config = SimpleNamespace(block=SimpleNamespace(odb=tmp_path / "start.odb"), policy=settings)
    design = SimpleNamespace(dump=SimpleNamespace(nets={}, all_nets=[], dbu=DBU), tech=None)

    stand_ins = [(config_module, "load", lambda path: config),
                 (changes, "sha256", lambda path, cached=True: "0" * 64),
                 (changes, "write", lambda *args, **kwargs: None), (changes, "apply", outputs.apply),
                 (check, "run", lambda *args, **kwargs: None), (fix, "prepare", lambda *args, **kwargs: design),
                 (fix, "TrackMaps", lambda *args: None), (fix, "Selector", lambda *args: selector),
                 (fix, "checked_selection", selections), (fix, "failed_paths", lambda guard: []),
                 (timing, "Guard", lambda *args, **kwargs: guard), (timing, "record_result", lambda *args: None),
                 (report, "build", outputs.build), (report, "write", lambda folder, record: None)]
    for module, name, value in stand_ins:
        monkeypatch.setattr(module, name, value)

    out = tmp_path / "out"
    out.mkdir()
    started = time.monotonic()
    status = fix.main(Namespace(config="block.toml", out=str(out), diagnostic_ceiling=ceiling))
    assert status == 3
    return selections.calls, outputs.extra, started


def block_spots():
    # The reduced block's hot spots: 122 batches for the selection, 12 a round
    return [drop_spot("VDD-1", 152, 46), drop_spot("VSS-1", 156, 68)]


def test_pass_uses_rule(tmp_path, monkeypatch):
    calls, extra, _ = run_pass(tmp_path, monkeypatch, block_spots(), offenders={10})
    assert [(label, batches) for label, batches, _ in calls] == [("first", 122), ("timing round 1", 12)]
    assert extra["budget"]["selection"] == 122 and extra["budget"]["selection_set_by"] == "rule"
    assert extra["budget"]["rework"] == 12 and extra["budget"]["rework_set_by"] == "rule"


def test_pass_uses_hand_figures(tmp_path, monkeypatch):
    calls, extra, _ = run_pass(tmp_path, monkeypatch, block_spots(), selection=16, rework=4, offenders={10})
    assert [(label, batches) for label, batches, _ in calls] == [("first", 16), ("timing round 1", 4)]
    assert extra["budget"]["selection_set_by"] == "hand" and extra["budget"]["rework_set_by"] == "hand"
    assert extra["budget"]["rule"]["selection"] == 122


def test_pass_sizes_from_hot_spots_open_before_first_batch(tmp_path, monkeypatch):
    spots = block_spots() + [drop_spot("VDD-2", 400, 100, status="closed")]
    calls, extra, _ = run_pass(tmp_path, monkeypatch, spots)
    assert calls[0][1] == 122
    assert [row["id"] for row in extra["budget"]["hot_spots"]] == ["VDD-1", "VSS-1"]


@pytest.mark.parametrize("end", ["no candidate left", "budget", "hard stop"])
def test_pass_reports_selections(tmp_path, monkeypatch, end):
    _, extra, _ = run_pass(tmp_path, monkeypatch, block_spots(), offenders={10}, ends=[end, "budget"])
    assert extra["selection_end"] == end
    assert [row["after"] for row in extra["selections"]] == ["first selection", "timing round 1 selection"]
    assert [row["budget"] for row in extra["selections"]] == [122, 12]
    assert {"after", "budget", "batches", "end"} <= set(extra["selections"][0])


def test_ceiling_turns_budget_and_hard_stop_off(tmp_path, monkeypatch):
    calls, extra, started = run_pass(tmp_path, monkeypatch, block_spots(), selection=16, ceiling=True)
    label, batches, hard_stop = calls[0]

    # A count far past any rule's figure stands in for no budget, and the
    # hard stop must not fall within a working day
    assert label == "first"
    assert batches >= 100 * 122
    assert hard_stop - started > 12 * 3600
    assert extra["budget"]["selection"] is None
    assert extra["budget"]["selection_set_by"] == "off" and extra["budget"]["rework_set_by"] == "off"
    assert extra["budget"]["rule"]["selection"] == 122

    # The report says what was off
    text = extra["diagnostic"]
    assert fix.DIAGNOSTIC in text
    assert "budget" in text and "hard stop" in text


def test_no_ceiling_keeps_hard_stop(tmp_path, monkeypatch):
    calls, extra, started = run_pass(tmp_path, monkeypatch, block_spots())
    assert calls[0][2] - started <= 30 * 60
    assert "diagnostic" not in extra


# Selection ends
# The two-net case of the reopening tests: each hot spot is offered one
# copy of its stripe, which leaves it over target.

def count_until_done(tmp_path, tech):
    (tmp_path / "free").mkdir()
    selector = selection(tmp_path / "free", tech, Guard(), [vdd_copy(), vss_copy()])
    assert selector.run(1000, label="first selection")
    return selector.batches


def test_selection_ends_on_budget(tmp_path, tech):
    selector = selection(tmp_path, tech, Guard(), [vdd_copy(), vss_copy()])
    assert not selector.run(1, label="first selection")

    assert selector.end == "budget"
    assert selector.selections == [{"after": "first selection", "budget": 1, "batches": 1, "end": "budget"}]
    vdd, vss = spot_of(selector, "VDD-1"), spot_of(selector, "VSS-1")
    assert vdd.status == "left" and vdd.reason.startswith("the selection's budget of batches was spent")
    assert vss.status == "left" and vss.reason.startswith("the selection's budget of batches was spent")
    assert [candidate.id for candidate in selector.taken] == [1]


def test_selection_ends_with_no_candidate_left(tmp_path, tech):
    needed = count_until_done(tmp_path, tech)
    selector = selection(tmp_path, tech, Guard(), [vdd_copy(), vss_copy()])

    assert selector.run(1000, label="first selection")

    assert selector.end == "no candidate left"
    assert selector.selections[-1] == {"after": "first selection", "budget": 1000, "batches": needed,
                                       "end": "no candidate left"}
    assert all(spot.status != "open" for spot in selector.hotspots)
    assert all("budget" not in spot.reason for spot in selector.hotspots)


def test_budget_exactly_spent_is_no_candidate_left(tmp_path, tech):
    # A budget that the last batch uses up with nothing open is no budget stop
    needed = count_until_done(tmp_path, tech)
    selector = selection(tmp_path, tech, Guard(), [vdd_copy(), vss_copy()])
    selector.run(needed, label="first selection")
    assert selector.end == "no candidate left"

    (tmp_path / "short").mkdir()
    short = selection(tmp_path / "short", tech, Guard(), [vdd_copy(), vss_copy()])
    short.run(needed - 1, label="first selection")
    assert short.end == "budget"


def test_each_selection_recorded(tmp_path, tech):
    selector = selection(tmp_path, tech, Guard(), [vdd_copy(), vss_copy()])
    selector.run(1, label="first selection")
    selector.remove({1}, rework=True)
    selector.run(3, label="timing round 1 selection")
    assert [row["after"] for row in selector.selections] == ["first selection", "timing round 1 selection"]
    assert [row["budget"] for row in selector.selections] == [1, 3]
    assert selector.selections[1]["batches"] <= 3
    assert sum(row["batches"] for row in selector.selections) == selector.batches


class RulesOnce:
    """A selector whose one candidate the first rules pass removes."""

    def __init__(self):
        self.taken = [SimpleNamespace(id=1, shapes=["shape"], hotspot="VDD-1")]
        self.hard_stopped = False
        self.budgets = []

    def run(self, batches, hard_stop, label=""):
        self.budgets.append((label, batches))

    def worst_mv(self):
        return {}

    def remove(self, ids, rework, reason=""):
        self.taken = []
        return set(ids)


@pytest.mark.parametrize("batches, quarter", [(120, 30), (12, 3), (4, 1)])
def test_rules_pass_rework_gets_a_quarter(batches, quarter):
    selector = RulesOnce()
    tracks = SimpleNamespace(check=lambda taken: [("shape", "a fault")] if taken else [])
    fix.checked_selection(selector, tracks, lambda name: contextlib.nullcontext(), lambda text: None, batches,
                          None, [], "first")
    assert selector.budgets == [("first selection", batches), ("first rules pass 1", quarter)]


# Report text

def test_report_text_budget_section():
    sized = budget.size(block_spots())
    record = {"budget": budget.record(sized, policy(16)), "batches": 20,
              "selections": [{"after": "first selection", "budget": 16, "batches": 16, "end": "budget"},
                             {"after": "first rules pass 1", "budget": 4, "batches": 4, "end": "no candidate left"}]}
    text = "\n".join(report.budget_text(record))
    assert text.startswith("Batch budget")
    assert "16 (by hand)" in text and "12 (by the rule)" in text
    assert "122" in text
    assert "VDD-1" in text and "VSS-1" in text
    assert "no candidate left" in text and "first rules pass 1" in text


def test_report_text_budget_off():
    sized = budget.size(block_spots())
    record = {"budget": budget.record(sized, policy(), off=True), "batches": 3, "selections": []}
    text = "\n".join(report.budget_text(record))
    assert "selection off" in text


# CI's pass on the reduced block

@pytest.mark.needs_build
def test_built_pass_reports_budget(fixed_block):
    _, out, _ = fixed_block
    record = json.loads((out / "report.json").read_text())
    settings = config_module.load(built_config("memctl_small")).policy
    figures = record["budget"]

    # Set by the block file or by the rule, as the file says
    for key, setting in (("selection", settings.selection_batches), ("rework", settings.rework_batches)):
        assert figures[f"{key}_set_by"] == ("rule" if setting == "auto" else "hand")
        assert figures[key] == (figures["rule"][key] if setting == "auto" else setting)

    # The rule's arithmetic on the hot spots that the pass found
    rows = figures["hot_spots"]
    assert rows and figures["rule"]["hot_spots"] == len(rows)
    for row in rows:
        if row["kind"] == "drop":
            assert row["tile_batches"] == -(-row["tiles"] // 4)
            assert row["pattern_batches"] == -(-row["pattern_tiles"] // 4)
            assert row["batches"] == row["tile_batches"] + row["pattern_batches"] + 8
            assert sum(row["causes"].values()) == row["tiles"]
        else:
            assert row["batches"] == 2 + 8
    assert figures["rule"]["selection"] == sum(row["batches"] for row in rows)
    assert figures["rule"]["rework"] == 6 * len(rows)

    # Every selection within its budget, ended for a stated reason
    selections = record["selections"]
    assert selections[0]["after"] == "first selection"
    assert selections[0]["budget"] == figures["selection"]
    assert record["selection_end"] == selections[0]["end"]
    assert sum(row["batches"] for row in selections) == record["batches"]
    for row in selections:
        assert row["end"] in ("no candidate left", "budget", "hard stop")
        assert row["batches"] <= row["budget"]
        if row["end"] == "budget":
            assert row["batches"] == row["budget"]
    spent = [spot["id"] for spot in record["hotspots"] if "budget of batches was spent" in spot.get("reason", "")]
    assert not spent or any(row["end"] == "budget" for row in selections), spent

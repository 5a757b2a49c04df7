import time

import pytest

from conftest import ROOT, built, built_config
from pardalote import config as config_module
from pardalote import lef, reroute, room

SETTINGS = ROOT / "flow" / "memctl" / "fastroute.tcl"
CORES = 4

# Two groups on the reduced block, stopped after iteration 1
# _0710_ finishes alone by then. mem_data[0] keeps a spacing marker against
# VDD on Metal3 for several iterations when it is routed on the room rule
# (timing guard, section "Sizing the room route"), so its group cannot
# finish. It must go with cause marker, and nothing else of the first
# group's route may be undone. The step's timing is not run.

EASY = "_0710_"
HARD = "mem_data[0]"


class Recorded(reroute.Router):
    def route(self, pre_route_odb, rips, out_odb, room=None):
        self.seen = getattr(self, "seen", []) + [(pre_route_odb, sorted(rips[0]), out_odb)]
        return super().route(pre_route_odb, rips, out_odb, room=room)


@pytest.mark.needs_build
def test_unfinished_group_undone_alone(tmp_path, tech_lef):
    odb = built("memctl_small")
    config = config_module.load(built_config("memctl_small"), derived=False)
    router = Recorded(config, tmp_path / "work", set(), settings=SETTINGS, cores=CORES)
    start = router.start_routing()
    router.protected = frozenset(net for net, kind in start.types.items() if kind == "CLOCK")
    for net in (EASY, HARD):
        assert start.rows.get(net), f"{net} has no routing in the reduced block's start"
    router.iterations = 1

    outcome = room.Outcome()
    lines = []
    began = time.monotonic()
    groups, result = room.route_groups(router, odb, tmp_path / "room", 1, [EASY, HARD], 1,
                                       lef.read_tech(str(tech_lef)), {}, 2.0, outcome, lines.append)
    print(f"{outcome.routes} routes in {time.monotonic() - began:.0f} s")

    assert outcome.routes == 2, "\n".join(lines)
    assert HARD in outcome.removed, f"{HARD} finished within one iteration, so its group is not hard"
    assert groups == [[EASY]], f"the first group did not finish: {outcome.removed.get(EASY)}"
    assert set(outcome.removed) == {HARD}
    assert outcome.causes[HARD].kind == "marker"
    assert outcome.routed == {EASY}
    assert router.seen[1][0] == router.seen[0][2], "the second group was not routed on the first one's database"

    routing = reroute.read_routing(result.folder / "routing.tsv")
    assert result.odb == router.seen[0][2]
    assert routing.rows[EASY] != start.rows[EASY]
    assert routing.rows[HARD] == start.rows[HARD]

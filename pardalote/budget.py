"""Batch budget of the selection, sized from the hot spots before the first batch."""

import math
from dataclasses import dataclass, field

from pardalote.select import PATTERN_TILES, REOPEN_LIMIT, SECOND_CAUSE_SHARE

AUTO = "auto"

# Tiles over target for each batch. The ECC datapath's feed hot spots used
# one batch for every 3.7 and 4.5 of their tiles before nothing more helped
# (tool's record of the ECC datapath, batches by hot spot).
TILES_PER_BATCH = 4

# A current hot spot is one shape over its limit, relieved by a strap on
# its layer or cuts beside its via. No block has had one yet, so the count
# allows a second batch after a stall.
CURRENT_BATCHES = 2

# Batches for each time a hot spot may be opened again after a change
REOPEN_BATCHES = 4

# Rework after each timing round, for every hot spot open at the start
REWORK_BATCHES = 6

# The rework after a rules pass gets its round's budget divided by this
RULES_DIVISOR = 4


@dataclass
class Sizing:
    selection: int
    rework: int
    counts: dict
    hot_spots: list = field(default_factory=list)


def pattern_tile(tile):
    """A tile whose drop lies largely in its rails and stacks, which the
    dense pattern works with up to PATTERN_TILES - 1 others in one batch."""
    if not tile.shares:
        raise RuntimeError(f"tile {tile.key} of {tile.net} has no cause shares, so the batch budget cannot be sized")
    below = tile.shares.get("rail", 0.0) + tile.shares.get("stack", 0.0)
    return below >= SECOND_CAUSE_SHARE * max(tile.drop, 1e-12)


def size(spots):
    """The selection's and each timing round's budget in batches, from the
    hot spots open before the first batch and the causes of their tiles."""
    rows = []
    totals = {"hot_spots": 0, "tiles": 0, "pattern_tiles": 0, "tile_batches": 0, "pattern_batches": 0,
              "current_batches": 0, "reopen_batches": 0}
    for spot in spots:
        if spot.status != "open":
            continue
        row = {"id": spot.id, "net": spot.net, "kind": spot.kind}
        reopen = REOPEN_LIMIT * REOPEN_BATCHES
        if spot.kind == "current":
            row.update({"current_batches": CURRENT_BATCHES, "reopen_batches": reopen,
                        "batches": CURRENT_BATCHES + reopen})
            totals["current_batches"] += CURRENT_BATCHES
        else:
            tiles = list(spot.open_tiles.values())
            pattern = sum(1 for tile in tiles if pattern_tile(tile))
            causes = {}
            for tile in tiles:
                causes[tile.cause] = causes.get(tile.cause, 0) + 1

            # Pattern tiles go on to their next cause once the pattern is laid,
            # so they count among the tiles as well
            tile_batches = math.ceil(len(tiles) / TILES_PER_BATCH)
            pattern_batches = math.ceil(pattern / PATTERN_TILES)
            row.update({"tiles": len(tiles), "pattern_tiles": pattern, "causes": dict(sorted(causes.items())),
                        "tile_batches": tile_batches, "pattern_batches": pattern_batches,
                        "reopen_batches": reopen, "batches": tile_batches + pattern_batches + reopen})
            totals["tiles"] += len(tiles)
            totals["pattern_tiles"] += pattern
            totals["tile_batches"] += tile_batches
            totals["pattern_batches"] += pattern_batches
        totals["hot_spots"] += 1
        totals["reopen_batches"] += reopen
        rows.append(row)

    selection = sum(row["batches"] for row in rows)
    rework = REWORK_BATCHES * totals["hot_spots"]
    return Sizing(selection, rework, totals, rows)


def figure(setting, sized):
    """The budget that a setting gives: the rule's own figure for auto, else
    the block's."""
    return sized if setting == AUTO else setting


def record(sizing, policy, off=False):
    """The budget as the report gives it."""
    def source(setting):
        if off:
            return "off"
        return "rule" if setting == AUTO else "hand"

    selection = figure(policy.selection_batches, sizing.selection)
    rework = figure(policy.rework_batches, sizing.rework)
    return {"selection": None if off else selection, "selection_set_by": source(policy.selection_batches),
            "rework": rework, "rework_set_by": source(policy.rework_batches),
            "rules_rework_share": 1 / RULES_DIVISOR,
            "rule": {"selection": sizing.selection, "rework": sizing.rework, **sizing.counts},
            "hot_spots": sizing.hot_spots}

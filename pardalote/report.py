"""report.json and report.txt of a pass."""

import json
import math
from pathlib import Path

import numpy as np

from pardalote import __version__, hotspots


def _um(value, dbu):
    return round(value / dbu, 3)


def _mv(volts):
    return None if volts is None else round(volts * 1e3, 4)


def _region(rect, dbu):
    return [_um(value, dbu) for value in rect]


def _final_tiles(network, frame):
    """Worst instance of each tile in a network's current solution."""
    worst = {}
    grid = network.grid
    solution = network.solution
    for inst, drop in solution.inst_drop.items():
        node = hotspots.worst_node(grid, solution, inst)
        key = frame.key(*grid.xy[node])
        if key not in worst or drop > worst[key][1]:
            worst[key] = (inst, drop)
    return worst


def hotspot_records(selector):
    design = selector.design
    dbu = design.dump.dbu
    frame = design.frame
    finals = {net: _final_tiles(network, frame) for net, network in selector.networks.items()}
    taken = {candidate.id: candidate for candidate in selector.taken}
    records = []
    for spot in selector.hotspots:
        shapes = sum(len(taken[cid].shapes) for cid in spot.taken if cid in taken)
        record = {"id": spot.id, "net": spot.net, "kind": spot.kind,
                  "region_um": _region(selector.region_of(spot), dbu)}
        if spot.kind == "drop":
            before = spot.before
            after = [finals[spot.net][key] for key in spot.tiles if key in finals[spot.net]]
            worst_after = max(after, key=lambda item: item[1], default=(None, 0.0))
            record.update({
                "class": before.get("class"),
                "worst_instance": before.get("inst"),
                "target_mv": _mv(before.get("target")),
                "drop_before_mv": _mv(before.get("start_drop", before.get("drop"))),
                "drop_after_mv": _mv(worst_after[1]),
                "worst_instance_after": worst_after[0],
                "cause": before.get("cause"),
                "causes_mv": {name: _mv(value) for name, value in before.get("shares", {}).items()},
                "tiles": [{"region_um": _region(frame.rect(key), dbu),
                           "worst_instance": tile.worst_inst,
                           "drop_mv": _mv(tile.drop),
                           "instances_over": len(tile.insts),
                           "cause": tile.cause,
                           "causes_mv": {name: _mv(value) for name, value in tile.shares.items()}}
                          for key, tile in sorted(spot.before_tiles.items())],
                "opened": spot.opened,
            })
        else:
            finding = spot.finding
            after = spot.finding_after
            record.update({
                "layer": finding.layer,
                "shape": finding.kind,
                "at_um": [_um(finding.xy[0], dbu), _um(finding.xy[1], dbu)],
                "limit_ma": round(finding.limit * 1e3, 4),
                "current_before_ma": round(finding.current * 1e3, 4),
                "current_after_ma": round(after.current * 1e3, 4) if after else None,
                "cause": "current",
                "opened": spot.opened,
            })
        record.update({"candidates": len(spot.taken), "shapes_added": shapes,
                       "status": spot.status, "reason": spot.reason, "reopened": spot.reopened})
        records.append(record)
    return records


def current_records(selector):
    """Every segment and via over its limit at the start or in the result."""
    design = selector.design
    dbu = design.dump.dbu
    rows = {}
    for net, network in selector.networks.items():
        for finding in hotspots.current_findings(design.grids[net], design.solutions[net], design.tech, net):
            rows[(net, finding.place)] = {"before": finding, "after": None}
        for finding in hotspots.current_findings(network.grid, network.solution, design.tech, net):
            rows.setdefault((net, finding.place), {"before": None})["after"] = finding
    records = []
    for (net, _), pair in sorted(rows.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        finding = pair["after"] or pair["before"]
        layer, xy = finding.layer, finding.xy
        records.append({"net": net, "layer": layer, "shape": finding.kind,
                        "at_um": [_um(xy[0], dbu), _um(xy[1], dbu)],
                        "limit_ma": round(finding.limit * 1e3, 4),
                        "before_ma": round(pair["before"].current * 1e3, 4) if pair["before"] else None,
                        "after_ma": round(pair["after"].current * 1e3, 4) if pair["after"] else None})
    return records


def worst_drops(selector):
    design = selector.design
    result = {}
    for net, network in selector.networks.items():
        start = design.solutions[net].inst_drop
        final = network.solution.inst_drop
        start_inst = max(start, key=start.get) if start else None
        final_inst = max(final, key=final.get) if final else None
        over = sum(1 for inst, drop in final.items() if drop > selector.targets.of(net, inst))
        result[net] = {"before_mv": _mv(start.get(start_inst, 0.0)), "before_instance": start_inst,
                       "after_mv": _mv(final.get(final_inst, 0.0)), "after_instance": final_inst,
                       "instances_over_target": over}
    return result


def build(selector, steps, timing=None, extra=None):
    spots = hotspot_records(selector)
    current = current_records(selector)
    drops = worst_drops(selector)
    above = any(row["instances_over_target"] for row in drops.values())
    over_limit = any(row["after_ma"] is not None for row in current)
    target = {net: {name: round(entry["target_mv"], 4) for name, entry in table.items()}
              for net, table in selector.targets.table.items()}
    record = {
        "status": "open" if above or over_limit else "met",
        "target": target,
        "worst": drops,
        "hotspots": spots,
        "current": current,
        "timing": timing if timing is not None else {},
        "steps": {name: round(seconds, 2) for name, seconds in steps.items()},
        "block": selector.design.config.block.name,
        "tool_version": __version__,
    }
    if extra:
        record.update(extra)
    if record.get("hard_stop"):
        record["status"] = "open"
    return record


def error_record(steps, message):
    return {"status": "error", "target": {}, "hotspots": [], "current": [], "timing": {},
            "steps": {name: round(seconds, 2) for name, seconds in steps.items()}, "error": message}


def _ps(value):
    return "-" if value is None else f"{value * 1e3:.3f}"


def _fmt(value, digits=2):
    if value is None:
        return "-"
    if isinstance(value, float):
        if math.isinf(value):
            return "inf"
        return f"{value:.{digits}f}"
    return str(value)


def _table(headers, rows):
    widths = [len(h) for h in headers]
    cells = [[_fmt(value) for value in row] for row in rows]
    for row in cells:
        widths = [max(w, len(c)) for w, c in zip(widths, row)]
    lines = ["  ".join(h.ljust(w) for h, w in zip(headers, widths)),
             "  ".join("-" * w for w in widths)]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells]
    return lines


def text(record):
    lines = [f"pardalote {record.get('tool_version', __version__)} report for block "
             f"{record.get('block', '?')}: {record['status']}", ""]
    if record.get("error"):
        lines += [f"error: {record['error']}", ""]

    lines.append("Working targets (mV)")
    rows = [(net, name, value) for net, table in record["target"].items() for name, value in table.items()]
    lines += _table(["net", "class", "target"], rows) + [""]

    if record.get("worst"):
        lines.append("Worst drop (mV)")
        rows = [(net, row["before_mv"], row["before_instance"], row["after_mv"], row["after_instance"],
                 row["instances_over_target"]) for net, row in record["worst"].items()]
        lines += _table(["net", "before", "instance", "after", "instance", "over target"], rows) + [""]

    if record.get("solver_figures"):
        lines.append("Solver's worst drop through the pass (mV)")
        nets = [key for key in record["solver_figures"][0] if key not in ("after", "removed")]
        rows = [(row["after"], *[row.get(net) for net in nets], row.get("removed", "-"))
                for row in record["solver_figures"]]
        lines += _table(["after", *nets, "removed by rules"], rows) + [""]

    if record.get("diagnostic"):
        lines += [f"diagnostic: {record['diagnostic']}", ""]

    spots = record["hotspots"]
    lines.append(f"Hot spots ({len(spots)})")
    rows = []
    for spot in spots:
        if spot["kind"] == "drop":
            rows.append((spot["id"], spot["net"], spot["class"], spot["worst_instance"],
                         spot["drop_before_mv"], spot["drop_after_mv"], spot["target_mv"], spot["cause"],
                         spot["shapes_added"], spot["status"]))
        else:
            rows.append((spot["id"], spot["net"], spot["layer"], spot["shape"],
                         spot["current_before_ma"], spot["current_after_ma"], spot["limit_ma"], "current",
                         spot["shapes_added"], spot["status"]))
    lines += _table(["id", "net", "class", "worst", "before", "after", "target", "cause", "shapes",
                     "status"], rows) + [""]

    for spot in spots:
        lines.append(f"{spot['id']}  region {spot['region_um']} um")
        if spot["kind"] == "drop":
            shares = "  ".join(f"{name} {_fmt(value, 3)}" for name, value in spot["causes_mv"].items())
            lines.append(f"  causes (mV): {shares}")
            for tile in spot["tiles"]:
                lines.append(f"  tile {tile['region_um']}: {tile['worst_instance']} {_fmt(tile['drop_mv'], 3)} mV, "
                             f"{tile['instances_over']} over, cause {tile['cause']}")
        if spot["reason"]:
            lines.append(f"  reason: {spot['reason']}")
        if spot.get("reopened"):
            lines.append(f"  reopened {spot['reopened']} time{'s' if spot['reopened'] > 1 else ''}")
    lines.append("")

    lines.append("Segments and vias over their current limit (mA)")
    rows = [(row["net"], row["layer"], row["shape"], row["at_um"], row["limit_ma"], row["before_ma"],
             row["after_ma"]) for row in record["current"]]
    lines += (_table(["net", "layer", "shape", "at (um)", "limit", "before", "after"], rows)
              if rows else ["none"]) + [""]

    lines.append("Timing (ns)")
    timing = record["timing"]
    if timing:
        rows = []
        for view, row in sorted(timing.items()):
            rows.append((view, *[row.get(key) for key in
                                 ("start_wns", "start_tns", "start_hold", "result_wns", "result_tns", "result_hold")]))
        lines += _table(["view", "start WNS", "start TNS", "start hold", "WNS", "TNS", "hold"], rows)
    else:
        lines.append("not timed")
    lines.append("")

    guards = [(f"{view}/{check}", entry) for view, row in sorted(timing.items())
              for check, entry in sorted((row.get("guard") or {}).items())]
    if guards:
        lines.append("Guard near each view's WNS (ps)")
        rows = [(view, "yes" if entry["passing"] else "no", *[_ps(entry.get(key)) for key in
                 ("configured_ns", "measured_ns", "guard_ns", "largest_error_ns")],
                 entry["compared"], entry["lowered_floors"]) for view, entry in guards]
        lines += _table(["view", "passes", "configured", "measured", "in force", "largest error", "compared",
                         "floors lowered"], rows)
        lines += [f"  {view}: {change['at']} set {change['guard_ns'] * 1e3:.3f} ps"
                  for view, entry in guards for change in entry["changes"]]
        lines.append("")

    if "rerouted_nets" in record:
        nets = record["rerouted_nets"]
        lines.append(f"Nets whose routing differs from the start ({len(nets)})")
        rows = [(net, ", ".join(str(owner) for owner in owners) or "moved by the router unasked")
                for net, owners in nets.items()]
        lines += (_table(["net", "rerouted for candidate"], rows) if rows else ["none"]) + [""]
        lines.append(f"pass {record.get('pass_seconds', 0.0):.0f} s, of which the route "
                     f"{record.get('route_seconds', 0.0):.0f} s "
                     f"({record.get('pass_seconds_without_route', 0.0):.0f} s without it)")
        lines.append("")

    if record.get("room"):
        room = record["room"]
        lines.append(f"Headroom step: {room['protected_endpoints']} setup endpoints protected over "
                     f"{room['planned_tiles']} planned tiles and the clock load of "
                     f"{room.get('clock_priced_tiles', 0)} hot tiles, {room['protected_nets']} data nets")
        if "chosen_nets" in room:
            lines.append(f"  {room['chosen_nets']} nets chosen ({room['chosen_protected']} protected, "
                         f"{room['chosen_limit']} past a limit at the start), {room['routed_nets']} routed in "
                         f"{room['routes']} routes of at most {room['group_nets']} nets to iteration "
                         f"{room['route_iterations']}, {room['kept_nets']} kept, {room['taken_out_nets']} taken out")
            lines += [f"  {net} chosen, since {why}" for net, why in room["limit_nets"].items()]
        lines += [f"  {line}" for line in room["rounds"]]
        rows = []
        for net, row in room["rerouted"].items():
            slack = "; ".join(f"{view} {_fmt(old, 4)} -> {_fmt(new, 4)}" for view, (old, new)
                              in row["worst_slack_ns"].items())
            rows.append((net, *row["length_um"], *row["load_ff"], slack))
        lines.append(f"Nets rerouted on the room rule ({len(rows)})")
        lines += (_table(["net", "length um", "after", "load fF", "after", "worst protected slack (ns)"], rows)
                  if rows else ["none"])
        causes = {net: row["cause"] for net, row in room.get("taken_out", {}).items()}
        left = {**room["left_out"], **room["removed"]}
        lines.append(f"Nets left out or taken out ({len(left)})")
        lines += (_table(["net", "cause", "reason"], [(net, causes.get(net, "left out"), why)
                                                       for net, why in sorted(left.items())])
                  if left else ["none"]) + [""]

    if record.get("budget"):
        lines += budget_text(record) + [""]

    lines.append("Steps (s)")
    lines += _table(["step", "seconds"], list(record["steps"].items()))
    lines.append(f"total {sum(record['steps'].values()):.1f} s")
    return "\n".join(lines) + "\n"


SET_BY = {"rule": "by the rule", "hand": "by hand", "off": "off"}


def budget_text(record):
    budget = record["budget"]
    rule = budget["rule"]
    selection = "off" if budget["selection_set_by"] == "off" else \
        f"{budget['selection']} ({SET_BY[budget['selection_set_by']]})"
    lines = ["Batch budget",
             f"selection {selection}, each timing round {budget['rework']} ({SET_BY[budget['rework_set_by']]}), "
             f"rework after a rules pass {budget['rules_rework_share']:g} of its round",
             f"rule: {rule['tile_batches']} for {rule['tiles']} tiles, {rule['pattern_batches']} for "
             f"{rule['pattern_tiles']} pattern tiles, {rule['current_batches']} for current hot spots, "
             f"{rule['reopen_batches']} for reopening, {rule['selection']} in all; "
             f"{rule['rework']} for each timing round"]
    rows = [(row["id"], row.get("tiles", "-"), row.get("pattern_tiles", "-"),
             ", ".join(f"{name} {count}" for name, count in row.get("causes", {}).items()) or "current",
             row["batches"]) for row in budget["hot_spots"]]
    lines += _table(["hot spot", "tiles", "pattern tiles", "tiles by cause", "batches"], rows) if rows else []
    rows = [(row["after"], row["budget"], row["batches"], row["end"]) for row in record.get("selections", [])]
    if rows:
        lines += ["", f"Selections ({record.get('batches', 0)} batches)"]
        lines += _table(["selection", "budget", "batches", "ended"], rows)
    return lines


def write(folder, record):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(record, indent=1, default=_plain) + "\n")
    (folder / "report.txt").write_text(text(record))


def _plain(value):
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, (np.floating,)):
        return float(value)
    if isinstance(value, (set, tuple)):
        return list(value)
    return str(value)

import json
import os
import shutil
from pathlib import Path
from types import SimpleNamespace

import pytest

from conftest import CASES, STUBS
from pardalote import changes
from pardalote import config as config_module
from pardalote.shapes import Candidate, Via, Wire

# Two checkouts of one block at different depths, each with the same
# stand-in inputs laid out as in the repository: the configuration in
# blocks/, the database, parasitics and power in build/, the constraints
# and the global-route settings in flow/. The lists they write must not
# differ by a byte.

ROUTE_TCL = "# Global routing layers and capacity\nset_global_routing_layer_adjustment Metal2-Metal5 0.3\n"


def checkout(folder, absolute=False):
    """A checkout under folder and its loaded configuration. With absolute,
    the configuration spells its paths absolute (the kit's by its folder)."""
    folder = Path(folder)
    for name in ("blocks", "build", "flow"):
        (folder / name).mkdir(parents=True, exist_ok=True)
    for name, text in STUBS.items():
        (folder / ("flow" if name.endswith(".sdc") else "build") / name).write_text(text)
    (folder / "flow" / "route.tcl").write_text(ROUTE_TCL)
    shutil.copy(CASES / "pads" / "square.pads", folder / "blocks" / "block.pads")

    def spelled(relative):
        return str((folder / "blocks" / relative).resolve()) if absolute else relative

    text = (CASES / "inputs" / "base.toml").read_text()
    swaps = [('odb = "design.odb"', f'odb = "{spelled("../build/design.odb")}"'),
             ('spef = "slow.spef"', f'spef = "{spelled("../build/slow.spef")}"'),
             ('spef = "fast.spef"', f'spef = "{spelled("../build/fast.spef")}"'),
             ('sdc = "func.sdc"', f'sdc = "{spelled("../flow/func.sdc")}"'),
             ('sdc = "bypass.sdc"', f'sdc = "{spelled("../flow/bypass.sdc")}"'),
             ('instances = "power.tsv"', f'instances = "{spelled("../build/power.tsv")}"'),
             ('supply = { VDD = 1.2, VSS = 0.0 }',
              f'supply = {{ VDD = 1.2, VSS = 0.0 }}\nroute_settings = "{spelled("../flow/route.tcl")}"'),
             ('max_pass_minutes = 30', 'max_pass_minutes = 30\nreroute = true')]
    if absolute:
        home = os.environ["FLOW_HOME"]
        swaps += [('"$FLOW_HOME/', f'"{home}/'), ('"${FLOW_HOME}/', f'"{home}/')]
    for old, new in swaps:
        assert old in text, old
        text = text.replace(old, new)
    (folder / "blocks" / "block.toml").write_text(text)
    return config_module.load(folder / "blocks" / "block.toml")


@pytest.fixture(scope="module")
def flow_env(flow_home):
    if not os.environ.get("PDK_ROOT"):
        pytest.fail("PDK_ROOT is not set", pytrace=False)
    return flow_home


def shapes():
    via = Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", 101100, 500000, 900, 900, 2, 2, 1060, 1060,
              (100, 100), (100, 100))
    strap = Candidate(7, "VDD", "strap", "TopMetal1",
                      [Wire("VDD", "TopMetal1", 100000, 20000, 102200, 980000), via], hotspot="VDD-2")
    stack = Candidate(9, "VSS", "stack", "TopMetal1",
                      [Via("VSS", "Via1", "Metal1", "Metal2", 40000, 30220, 190, 190, 1, 5, 220, 0,
                           (50, 50), (50, 50))], hotspot="VSS-1")
    return [strap, stack]


def ripped():
    found = shapes()
    found[1].rip = frozenset({"_1586_", "_0234_"})
    return found


def route_of(folder, config):
    settings = Path(config.block.route_settings)
    return changes.RouteSettings(str(settings), changes.sha256(settings), 4, ["clk_ctl", "clknet_0_clk_ctl"])


def room():
    return changes.RoomRecord(["net1223", "_0119_"], [("Metal2", 0.42), ("Metal3", 0.42)], [],
                              "a" * 64, "b" * 64)


DUMP = SimpleNamespace(dbu=1000, pg_wires=[])


def write(folder, form, absolute=False):
    folder = Path(folder)
    config = checkout(folder, absolute)
    extras = {"plain": [shapes()], "rips": [ripped(), route_of(folder, config)],
              "room": [ripped(), route_of(folder, config), room()]}[form]
    return changes.write(folder / "out" / "changes.json", config, DUMP, *extras)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def assert_folder_free(path, *folders):
    document = json.loads(Path(path).read_text())
    header = {key: value for key, value in document.items() if key not in ("shapes", "rips")}
    for text in strings(header):
        assert not os.path.isabs(text), f"{path}: absolute path {text!r} in the header"
        for folder in folders:
            assert str(folder) not in text, f"{path}: {folder} in the header ({text!r})"
    return document


@pytest.mark.parametrize("form, name", [("plain", changes.FORMAT), ("rips", changes.ROUTED_FORMAT),
                                        ("room", changes.ROOM_FORMAT)])
def test_two_folders_write_same_list(tmp_path, flow_env, form, name):
    one = tmp_path / "one" / "checkout"
    two = tmp_path / "two" / "deeper" / "checkout"
    first, second = write(one, form), write(two, form)
    assert first.read_bytes() == second.read_bytes()
    document = assert_folder_free(first, tmp_path, one, two)
    assert document["format"] == name


def test_route_settings_named_from_configuration(tmp_path, flow_env):
    folder = tmp_path / "checkout"
    document = json.loads(write(folder, "rips").read_text())
    route = document["reroute"]
    assert route["settings"] == "../flow/route.tcl"
    assert route["settings_tcl"] == ROUTE_TCL
    assert route["settings_sha256"] == changes.sha256(folder / "flow" / "route.tcl")
    assert document["rips"] == [{"candidate": 9, "hotspot": "VSS-1", "nets": ["_0234_", "_1586_"]}]


def test_absolute_spellings_hash_alike(tmp_path, flow_env):
    # Paths spelled absolute, into the checkout or under $FLOW_HOME, hash as
    # the configuration could spell them, so the settings hash is the one of
    # the relative spelling. The configuration's own hash differs, since its
    # text does.
    relative = json.loads(write(tmp_path / "one" / "checkout", "rips").read_text())
    spelled = [write(tmp_path / folder / "checkout", "rips", absolute=True) for folder in ("two", "three/deeper")]
    for path in spelled:
        document = assert_folder_free(path, tmp_path)
        assert document["settings"] == relative["settings"]
        assert document["reroute"] == relative["reroute"]
        assert {key: value for key, value in document["inputs"].items() if key != "config"} == \
            {key: value for key, value in relative["inputs"].items() if key != "config"}


def test_list_without_configuration(tmp_path, flow_env):
    # Without a configuration the header names the settings file alone.
    written = []
    for folder in (tmp_path / "one", tmp_path / "two" / "deeper"):
        settings = folder / "flow" / "route.tcl"
        settings.parent.mkdir(parents=True)
        settings.write_text(ROUTE_TCL)
        route = changes.RouteSettings(str(settings), changes.sha256(settings), 4, ["clk_ctl"])
        written.append(changes.write(folder / "changes.json", {"odb": "c" * 64}, ripped(), route))
    assert written[0].read_bytes() == written[1].read_bytes()
    document = assert_folder_free(written[0], tmp_path)
    assert document["reroute"]["settings"] == "route.tcl"


def test_shared_file_outside_checkouts_at_same_depth(tmp_path, flow_env):
    # A file outside both checkouts, named by an absolute path, is hashed
    # relative to the configuration's folder, so two checkouts at the same
    # depth still hash alike.
    shared = tmp_path / "shared" / "extra.lef"
    shared.parent.mkdir()
    shared.write_text("VERSION 5.8 ;\nEND LIBRARY\n")
    hashes = []
    for folder in (tmp_path / "one" / "checkout", tmp_path / "two" / "checkout"):
        config = checkout(folder)
        text = Path(config.path).read_text()
        key = "lefs = ["
        assert text.count(key) == 1
        Path(config.path).write_text(text.replace(key, f'{key}"{shared}", '))
        config = config_module.load(config.path)
        path = changes.write(folder / "out" / "changes.json", config, DUMP, shapes())
        hashes.append(json.loads(path.read_text())["settings"])
        assert_folder_free(path, folder)
    assert hashes[0] == hashes[1]

import os
import re
import shutil
import subprocess
from types import SimpleNamespace

import pytest

from conftest import CASES
from pardalote import dump as dump_module
from pardalote.errors import InputError

PATCH_CASE = CASES / "dumps" / "patch" / "block.tcl"

# Router patches of the case, as net, layer and absolute rectangle in DBU.
# The via patches land on the far layer of Via2_XX from the path.
PATCHES = [
    ("patch_path", "Metal2", (9850, 9700, 10100, 10250)),
    ("patch_path", "Metal2", (9880, 12920, 10130, 13410)),
    ("patch_up", "Metal3", (19700, 11900, 20400, 12120)),
    ("patch_down", "Metal2", (11890, 19650, 12090, 20300)),
]

# Each net's routing as OpenROAD writes it in DEF, which shows the case holds
# the patches meant above.
ROUTING = {
    "patch_path": "Metal2 ( 10000 10000 ) RECT ( -150 -300 100 250 ) ( * 13000 ) RECT ( -120 -80 130 410 )",
    "patch_up": "Metal2 ( 20000 10000 ) ( * 12000 ) Via2_XX RECT ( -300 -100 400 120 ) ( 23000 * )",
    "patch_down": "Metal3 ( 10000 20000 ) ( 12000 * ) Via2_XX RECT ( -110 -350 90 300 ) ( * 23000 )",
}


def build(folder, junction=False):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH", pytrace=False)
    odb = folder / "case.odb"
    environment = dict(os.environ, PARDALOTE_CASE_ODB=str(odb), PARDALOTE_CASE_DEF=str(folder / "case.def"))
    if junction:
        environment["PARDALOTE_CASE_JUNCTION"] = "1"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(PATCH_CASE)],
                            capture_output=True, text=True, timeout=300, env=environment)
    (folder / "case.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and odb.is_file(), f"case build failed, see {folder / 'case.log'}"
    return odb


def dump_config(odb):
    return SimpleNamespace(block=SimpleNamespace(odb=str(odb), lefs=[]))


def def_routing(path):
    text = path.read_text()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    routing = {}
    for statement in nets.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s.*?\+ ROUTED\s+(.*)", statement, re.S)
        if match:
            routing[match.group(1)] = " ".join(match.group(2).split())
    return routing


def signal_rows(folder):
    rows = []
    for line in (folder / "shapes.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "S":
            rows.append((fields[1], fields[2], tuple(int(value) for value in fields[3:7])))
    return rows


@pytest.fixture(scope="module")
def patch_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("patch")
    odb = build(folder)
    dump_module.write(dump_config(odb), folder / "dump")
    return folder


def test_case_routing(patch_case):
    assert def_routing(patch_case / "case.def") == ROUTING


@pytest.mark.parametrize("net, layer, rect", PATCHES)
def test_patch_dumped(patch_case, net, layer, rect):
    layers = sorted(row_layer for row_net, row_layer, row_rect in signal_rows(patch_case / "dump")
                    if row_net == net and row_rect == rect)
    assert layers == [layer], f"{net} patch {rect} dumped on {layers or 'no layer'}"


def test_patches_read_back(patch_case):
    dump = dump_module.read(patch_case / "dump")
    for net, layer, rect in PATCHES:
        held = [tuple(int(value) for value in shape) for shape, owner
                in zip(dump.shapes.get(layer, []), dump.shape_owners.get(layer, [])) if owner == net]
        assert rect in held, f"{net} patch {rect} missing from {layer}"


# Patch after a junction

def test_junction_patch_stops_dump(tmp_path):
    odb = build(tmp_path, junction=True)
    routing = def_routing(tmp_path / "case.def")
    assert routing["patch_junction"] == \
        "Metal2 ( 30000 10000 ) ( * 12000 ) ( * 14000 ) NEW Metal2 ( 30000 12000 ) RECT ( -200 -100 300 100 ) ( 32000 * )"

    with pytest.raises(InputError, match="patch_junction"):
        dump_module.write(dump_config(odb), tmp_path / "dump")

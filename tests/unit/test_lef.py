import re

import pytest

from pardalote import lef
from pardalote.errors import InputError


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


# Figures of the installed technology LEF, typed in from the file

ROUTING = {
    # name: direction, pitch (DBU), ohm a square, mA/um, max density
    "Metal1": ("horizontal", 420, 0.135, 1.0, 0.60),
    "Metal2": ("vertical", 480, 0.103, 2.0, 0.60),
    "Metal3": ("horizontal", 420, 0.103, 2.0, 0.60),
    "Metal4": ("vertical", 480, 0.103, 2.0, 0.60),
    "Metal5": ("horizontal", 420, 0.103, 2.0, 0.60),
    "TopMetal1": ("vertical", 2280, 0.021, 15.0, 0.70),
    "TopMetal2": ("horizontal", 4000, 0.0145, 16.0, 0.70),
}

CUTS = {
    # name: cut size (DBU), ohm a cut, mA a cut, metals
    "Via1": (190, 20.0, 0.4, ("Metal1", "Metal2")),
    "Via2": (190, 20.0, 0.4, ("Metal2", "Metal3")),
    "Via3": (190, 20.0, 0.4, ("Metal3", "Metal4")),
    "Via4": (190, 20.0, 0.4, ("Metal4", "Metal5")),
    "TopVia1": (420, 4.0, 1.4, ("Metal5", "TopMetal1")),
    "TopVia2": (900, 2.2, 10.0, ("TopMetal1", "TopMetal2")),
}


def test_units(tech):
    assert tech.dbu == 1000
    assert tech.routing == list(ROUTING)


@pytest.mark.parametrize("name", sorted(ROUTING))
def test_routing_layer(tech, name):
    direction, pitch, rpersq, current, density = ROUTING[name]
    layer = tech.layers[name]
    assert layer.kind == "routing"
    assert layer.direction.lower() == direction
    assert layer.pitch == pitch
    assert layer.rpersq == pytest.approx(rpersq)
    assert layer.current == pytest.approx(current)
    assert layer.max_density == pytest.approx(density)


@pytest.mark.parametrize("name", sorted(CUTS))
def test_cut_layer(tech, name):
    size, ohms, current, (lower, upper) = CUTS[name]
    layer = tech.layers[name]
    assert layer.kind == "cut"
    assert layer.width == size
    assert layer.cut_resistance == pytest.approx(ohms)
    assert layer.current == pytest.approx(current)
    assert tech.cut_between(lower, upper).name == name
    assert tech.layers[lower].above == name
    assert tech.layers[upper].below == name


def test_layer_order(tech):
    order = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
             "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    for index, name in enumerate(order):
        assert tech.layers[name].index == index, name
    assert tech.layers["Metal1"].below is None
    assert tech.layers["TopMetal2"].above is None


def test_spacing_table(tech):
    # A row or column applies when the width or run length is strictly above it.
    metal1 = tech.layers["Metal1"]
    assert metal1.spacing(300, 5000) == 180
    assert metal1.spacing(301, 5000) == 220
    assert metal1.spacing(301, 10000) == 220
    assert metal1.spacing(301, 10001) == 220
    assert metal1.spacing(10001, 10001) == 600
    assert metal1.spacing(10001, 1000) == 180
    assert tech.layers["TopMetal1"].spacing(2200, 100000) == 1640
    assert tech.layers["TopMetal2"].spacing(2200, 100000) == 2000


# Refusals
# A copy of the LEF with one statement broken must stop the reader with the
# file and its line.

def broken(tmp_path, tech_lef, pattern, replacement):
    text = tech_lef.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    assert count == 1, pattern
    path = tmp_path / "broken.lef"
    path.write_text(changed)
    return path


@pytest.mark.parametrize("pattern, replacement", [
    (r"(LAYER Metal3\n.*?)  PITCH\t\t0\.42 ;\n", r"\1"),                              # no pitch
    (r"(LAYER Metal3\n.*?)  DIRECTION\tHORIZONTAL ;\n", r"\1"),                       # no direction
    (r"(LAYER Metal3\n.*?)  RESISTANCE RPERSQ 0\.103 ;\n", r"\1"),                    # no resistance
    (r"(LAYER Metal3\n.*?  WIDTH\t\t0\.20 ;\n)", r"\1  FROBNICATE 3 ;\n"),             # unknown statement
    (r"(LAYER Metal3\n.*?)DCCURRENTDENSITY AVERAGE 2 ;",
     r"\1DCCURRENTDENSITY AVERAGE\n    WIDTH 0.2 1.0 ;\n    TABLEENTRIES 2.0 2.0 ;"),  # table form
])
def test_broken_lef(tmp_path, tech_lef, pattern, replacement):
    path = broken(tmp_path, tech_lef, pattern, replacement)
    with pytest.raises(InputError) as caught:
        lef.read_tech(str(path))
    assert caught.value.path == str(path)
    assert re.search(r"\bline \d+", str(caught.value)), str(caught.value)

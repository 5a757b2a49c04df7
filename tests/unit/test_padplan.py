import re
from pathlib import Path

import pytest

from conftest import CASES, ConfigFolder, assert_refused, built_config, relocated_config, run_pardalote
from pardalote import config as config_module
from pardalote import padplan
from pardalote.errors import InputError

PADS = CASES / "pads"
REFUSED = sorted((PADS / "refused").glob("*.pads"))


def read_all(path, domain="CORE"):
    """Read a plan and place it, as the check does before the database is read."""
    plan = padplan.read(str(path))
    placed = padplan.pads(plan, None, domain)
    spans = padplan.feed_spans(plan, None, domain)
    return plan, placed, spans


def by_name(items, key="name"):
    return {getattr(item, key): item for item in items}


def approx_box(box):
    return pytest.approx(tuple(box), abs=1e-6)


# Refusals
# Each file in tests/cases/pads/refused holds one fault, and its first line
# says which and on what line.

def expected_line(path):
    header = path.read_text().splitlines()[0]
    match = re.match(r"# refused at line (\d+):", header)
    return int(match.group(1)) if match else None


@pytest.mark.parametrize("path", REFUSED, ids=[path.stem for path in REFUSED])
def test_refused_plan(path):
    with pytest.raises(InputError) as caught:
        read_all(path)

    assert Path(caught.value.path) == path
    line = expected_line(path)
    if line is not None:
        assert re.search(rf"\bline {line}\b", str(caught.value)), str(caught.value)


@pytest.mark.parametrize("path", REFUSED, ids=[path.stem for path in REFUSED])
def test_refused_plan_by_check(tmp_path, path):
    folder = ConfigFolder(tmp_path, path.relative_to(PADS))
    plan = folder.folder / "block.pads"
    before = folder.listing()

    result = run_pardalote("check", folder.path)

    message = assert_refused(result, plan)
    line = expected_line(path)
    if line is not None:
        assert re.search(rf"\bline {line}\b", message), message
    assert folder.listing() == before


@pytest.mark.parametrize("name", ["nofeed_io.pads", "nofeed_domain.pads"])
def test_no_core_supply_for_power_net(tmp_path, name):
    path = PADS / name
    plan = padplan.read(str(path))
    with pytest.raises(InputError) as caught:
        padplan.feed_spans(plan, None, "CORE")
    assert Path(caught.value.path) == path
    assert "VDD" in str(caught.value)

    folder = ConfigFolder(tmp_path, name)
    assert_refused(run_pardalote("check", folder.path), folder.folder / "block.pads", "VDD")


def test_no_core_supply_for_ground_net(tmp_path):
    text = (PADS / "square.pads").read_text()
    text = re.sub(r"^VSS_(\w)\b.*$", r"S_\1", text, flags=re.M)
    path = tmp_path / "no_vss.pads"
    path.write_text(text)
    with pytest.raises(InputError) as caught:
        padplan.feed_spans(padplan.read(str(path)), None, "CORE")
    assert Path(caught.value.path) == path
    assert "VSS" in str(caught.value)


def test_domain_without_pads_refused():
    plan = padplan.read(str(PADS / "square.pads"))
    # Without splits the plan has the single domain pads.domain, so any name feeds.
    assert padplan.feed_spans(plan, None, "OTHER")
    plan = padplan.read(str(PADS / "domains.pads"))
    with pytest.raises(InputError) as caught:
        padplan.feed_spans(plan, None, "OTHER")
    assert Path(caught.value.path) == PADS / "domains.pads"


def test_abutting_cells_accepted():
    # Two 80 um slots give two 80 um cells that touch and do not overlap.
    plan, placed, _ = read_all(PADS / "abutting.pads")
    cells = by_name(placed)
    assert cells["T2"].cell[2] == pytest.approx(cells["T3"].cell[0])


# Worked example
# The plan of the Inputs document, section "Worked example", checked figure
# by figure. Runs: top 14 x 100 = 1400, bottom 12 x 100 = 1200 (11 pads and a
# spacer), right 10 x 100 = 1000, left 10 x 100 + 2 x 10 = 1020. Die:
# (1400 + 2 x 180) x (1020 + 2 x 180) = 1760 x 1380. Outline: inset 180 + 45 =
# 225, so (225, 225) to (1535, 1155), 1310 x 930.
#
# Top run starts at 180 + (1400 - 1400)/2 = 180. Slot k spans 180 + 100k to
# 280 + 100k, its cell 190 + 100k to 270 + 100k.
#   VDD_T slot 3: cell 490..570, span 265..345 at y = 930.
#   VSS_T slot 10: cell 1190..1270, span 965..1045 at y = 930.
# Bottom run starts at 180 + (1400 - 1200)/2 = 280; the spacer is slot 4.
#   VSS_B slot 2: slot 480..580, cell 490..570, span 265..345 at y = 0.
#   VDD_B slot 7: slot 980..1080, cell 990..1070, span 765..845 at y = 0.
# Right run starts 180 + (1020 - 1000)/2 = 190 below the top edge, y = 1190.
#   VDD_R slot 3: 300..400 down, cell 310..390 down, y 800..880,
#   span 575..655 at x = 1310.
# Left run starts 180 below the top edge, y = 1200.
#   VSS_L slot 1: cell 110..190 down, y 1010..1090, span 785..865 at x = 0.
# The walk takes the left side bottom to top: L5..L2 come before the first
# split on the walk and so take the last domain named (CORE), === ANA gives
# VSSA, AIN and VDDA to ANA, === CORE gives L1, VSS_L and L0 to CORE.

WORKED_CELLS = {
    "VDD_T": ("top", 3, (490, 1200, 570, 1380)),
    "VSS_T": ("top", 10, (1190, 1200, 1270, 1380)),
    "VDD_R": ("right", 3, (1580, 800, 1760, 880)),
    "VSS_B": ("bottom", 2, (490, 0, 570, 180)),
    "VDD_B": ("bottom", 7, (990, 0, 1070, 180)),
    "VSS_L": ("left", 1, (0, 1010, 180, 1090)),
}

WORKED_SPANS = {
    "VDD_T": ("VDD", "top", (265, 930, 345, 930)),
    "VSS_T": ("VSS", "top", (965, 930, 1045, 930)),
    "VDD_R": ("VDD", "right", (1310, 575, 1310, 655)),
    "VSS_B": ("VSS", "bottom", (265, 0, 345, 0)),
    "VDD_B": ("VDD", "bottom", (765, 0, 845, 0)),
    "VSS_L": ("VSS", "left", (0, 785, 0, 865)),
}


@pytest.fixture(scope="module")
def worked():
    return read_all(PADS / "worked.pads")


def test_worked_size(worked):
    plan = worked[0]
    assert padplan.runs(plan) == {"top": pytest.approx(1400), "bottom": pytest.approx(1200),
                                  "right": pytest.approx(1000), "left": pytest.approx(1020)}
    assert padplan.die_size(plan) == pytest.approx((1760, 1380))
    assert padplan.outline(plan) == approx_box((225, 225, 1535, 1155))


def test_worked_cells(worked):
    placed = by_name(worked[1])
    for name, (side, index, cell) in WORKED_CELLS.items():
        assert placed[name].side == side, name
        assert placed[name].index == index, name
        assert placed[name].cell == approx_box(cell), name


def test_worked_first_and_last_cells(worked):
    placed = by_name(worked[1])
    assert placed["D0"].cell == approx_box((190, 1200, 270, 1380))
    assert placed["D9"].cell == approx_box((1490, 1200, 1570, 1380))
    assert placed["Q0"].cell == approx_box((290, 0, 370, 180))
    assert placed["Q8"].cell == approx_box((1390, 0, 1470, 180))
    assert placed["R0"].cell == approx_box((1580, 1100, 1760, 1180))
    assert placed["L0"].cell == approx_box((0, 1110, 180, 1190))
    # L5 is slot 11 of the left side, behind two 10 um splits: 920..1020 down
    # from y = 1200, so its cell runs 930..1010 down.
    assert placed["L5"].index == 11
    assert placed["L5"].cell == approx_box((0, 190, 180, 270))


def test_worked_domains(worked):
    placed = by_name(worked[1])
    analog = {"VDDA", "AIN", "VSSA"}
    for name, pad in placed.items():
        assert pad.domain == ("ANA" if name in analog else "CORE"), name


def test_worked_feeds(worked):
    spans = worked[2]
    assert len(spans) == len(WORKED_SPANS)
    for span in spans:
        net, side, box = WORKED_SPANS[span.pad]
        assert (span.net, span.side) == (net, side), span.pad
        assert (span.x1, span.y1, span.x2, span.y2) == approx_box(box), span.pad
        assert span.length == pytest.approx(80)


def test_worked_nets(worked):
    placed = by_name(worked[1])
    feeding = {name for name, pad in placed.items() if pad.net}
    assert feeding == set(WORKED_SPANS)
    # IO supplies and the other domain's supplies feed nothing.
    for name in ["IOVDD", "IOVSS", "VDDA", "VSSA", "AIN", "D0"]:
        assert placed[name].net is None, name
    assert placed["IOVDD"].function == "iovdd"
    assert placed["IOVSS"].function == "iovss"
    assert placed["VDDA"].function == "vdd"
    assert placed["VSSA"].function == "vss"


def test_worked_passes_plan_checks(tmp_path):
    # The plan passes, and check stops at the stand-in database, which it must name.
    folder = ConfigFolder(tmp_path, "worked.pads")
    assert_refused(run_pardalote("check", folder.path), folder.folder / "design.odb")


# Domains
# domains.pads: the walk starts on the top side, where VDD_A and VSS_A come
# before the first split. The last split on the walk is === ANA on the bottom
# side (walked right to left), so VDD_A and VSS_A belong to ANA, as do VSS_X,
# B0 and the whole left side. Everything from === CORE on the top to B1 on the
# bottom is CORE.

DOMAIN_ANA = {"VDD_A", "VSS_A", "VSS_X", "B0"} | {f"L{k}" for k in range(11)} | {"VDD_L"}


def test_domains_walk():
    plan = padplan.read(str(PADS / "domains.pads"))
    placed = by_name(padplan.pads(plan, None, "CORE"))
    for name, pad in placed.items():
        assert pad.domain == ("ANA" if name in DOMAIN_ANA else "CORE"), name


@pytest.mark.parametrize("domain, feeding", [
    ("CORE", {"VDD_C": "VDD", "VSS_C": "VSS", "VDD_R": "VDD", "VSS_B": "VSS"}),
    ("ANA", {"VDD_A": "VDD", "VSS_A": "VSS", "VSS_X": "VSS", "VDD_L": "VDD"}),
])
def test_domains_feed(domain, feeding):
    plan = padplan.read(str(PADS / "domains.pads"))
    spans = padplan.feed_spans(plan, None, domain)
    assert {span.pad: span.net for span in spans} == feeding


def test_no_split_single_domain():
    plan = padplan.read(str(PADS / "square.pads"))
    placed = padplan.pads(plan, None, "CORE")
    assert {pad.domain for pad in placed} == {"CORE"}
    spans = padplan.feed_spans(plan, None, "CORE")
    assert sorted(span.pad for span in spans) == sorted(
        ["VDD_T", "VSS_T", "VDD_R", "VSS_R", "VSS_B", "VDD_B", "VDD_L", "VSS_L"])


# Lines, tags and functions

def write_plan(tmp_path, top_lines, name="plan.pads", between=""):
    lines = ["[top]", *top_lines, between + "# right", "[right]", *[f"R{k}" for k in range(10)],
             "VDD_R", "VSS_R", "# bottom", "[bottom]", *[f"B{k}" for k in range(12)],
             "# left", "[left]", *[f"L{k}" for k in range(12)]]
    path = tmp_path / name
    path.write_text("\n".join(lines) + "\n")
    return path


TOP_12 = [f"T{k}" for k in range(12)]


def test_functions(tmp_path):
    top = ["vdd_core", "Vss_core", "IoVdd1", "iovss_2", "VDD_Q [iovdd]", "PWR [p] [vdd]",
           "GND [G] [VSS]", "VDD_N [nc]", "NC", "DOUT[3] [out] [4mA]", "CK [c] [IN] [lock]",
           "A0 {70x70} [16mA]"]
    placed = by_name(padplan.pads(padplan.read(str(write_plan(tmp_path, top))), None, "CORE"))

    expected = {"vdd_core": "vdd", "Vss_core": "vss", "IoVdd1": "iovdd", "iovss_2": "iovss",
                "VDD_Q": "iovdd", "PWR": "vdd", "GND": "vss", "DOUT[3]": "out", "CK": "in"}
    for name, function in expected.items():
        assert placed[name].function == function, name
    for name in ["VDD_N", "NC"]:
        assert placed[name].function in ("", "none", None), name
        assert placed[name].net is None, name
    assert placed["PWR"].net == "VDD"
    assert placed["GND"].net == "VSS"
    assert placed["VDD_Q"].net is None
    assert placed["IoVdd1"].net is None


def test_drive_strength_alone_is_refused(tmp_path):
    # Drive, lock and size are options of a pad; without a pad name the entry has no name.
    path = write_plan(tmp_path, ["[4mA]", *TOP_12[1:]])
    with pytest.raises(InputError) as caught:
        read_all(path)
    assert Path(caught.value.path) == path


def test_own_pitch_sets_run(tmp_path):
    path = write_plan(tmp_path, ["T0 @120", "T1 @90", *TOP_12[2:]])
    plan = padplan.read(str(path))
    assert padplan.runs(plan)["top"] == pytest.approx(120 + 90 + 1000)
    placed = by_name(padplan.pads(plan, None, "CORE"))
    # Top is longest (1210), so it starts at the corner: T0 slot 180..300, T1 300..390.
    assert placed["T0"].cell[0] == pytest.approx(200)
    assert placed["T1"].cell[0] == pytest.approx(305)
    assert placed["T2"].cell[0] == pytest.approx(400)


def test_blank_lines_are_spacers(tmp_path):
    # A line of blanks is a spacer, and so is an empty line before the next heading.
    path = write_plan(tmp_path, ["T0", "   ", *TOP_12[1:11]], between="\n")
    plan = padplan.read(str(path))
    assert padplan.runs(plan)["top"] == pytest.approx(1300)
    entries = plan.sides["top"]
    assert [entry.kind for entry in entries].count("spacer") == 2
    assert entries[-1].kind == "spacer"


def test_leading_comments_and_blanks(tmp_path):
    path = tmp_path / "lead.pads"
    path.write_text("# plan\n\n\n" + (PADS / "square.pads").read_text())
    plan = padplan.read(str(path))
    assert padplan.runs(plan) == {side: pytest.approx(1200) for side in ("top", "right", "bottom", "left")}


def test_sides_in_any_order(tmp_path):
    text = (PADS / "square.pads").read_text()
    blocks = re.split(r"(?m)^(?=\[)", text)
    head, sides = blocks[0], blocks[1:]
    path = tmp_path / "order.pads"
    path.write_text(head + "".join(reversed(sides)))
    spans = padplan.feed_spans(padplan.read(str(path)), None, "CORE")
    original = padplan.feed_spans(padplan.read(str(PADS / "square.pads")), None, "CORE")
    assert sorted((s.pad, s.x1, s.y1, s.x2, s.y2) for s in spans) == \
        sorted((s.pad, s.x1, s.y1, s.x2, s.y2) for s in original)


# Standard slots
# square.pads has twelve standard slots a side, so the outline side is
# 100 x 12 - 90 = 1110 um. The first pad of a full side faces 0 to 45 um.

def test_square_outline():
    plan = padplan.read(str(PADS / "square.pads"))
    assert padplan.die_size(plan) == pytest.approx((1560, 1560))
    x1, y1, x2, y2 = padplan.outline(plan)
    assert (x2 - x1, y2 - y1) == pytest.approx((1110, 1110))


def test_corner_pad_span(tmp_path):
    path = write_plan(tmp_path, ["VDD_0", *TOP_12[1:11], "VSS_11"])
    spans = by_name(padplan.feed_spans(padplan.read(str(path)), None, "CORE"), "pad")
    assert (spans["VDD_0"].x1, spans["VDD_0"].x2) == pytest.approx((0, 45))
    assert (spans["VSS_11"].x1, spans["VSS_11"].x2) == pytest.approx((1065, 1110))
    assert spans["VDD_0"].y1 == pytest.approx(1110)


def test_ring_geometry_from_config(config_folder):
    # A 90 um pitch with 60 um cells: runs of 12 x 90 = 1080, die 1080 + 2 x 150.
    config_folder.replace("pitch_um = 100.0", "pitch_um = 90.0")
    config_folder.replace("io_width_um = 80.0", "io_width_um = 60.0")
    config_folder.replace("corner_um = 180.0", "corner_um = 150.0")
    config = config_module.load(config_folder.path)
    plan = padplan.read(config.pads.plan)
    assert padplan.die_size(plan, config.ring) == pytest.approx((1380, 1380))
    assert padplan.outline(plan, config.ring) == approx_box((225, 225, 1155, 1155))
    spans = by_name(padplan.feed_spans(plan, config.ring, "CORE"), "pad")
    # VDD_T is slot 2: 150 + 180 = 330 to 420, cell 345..405, span 120..180.
    assert (spans["VDD_T"].x1, spans["VDD_T"].x2) == pytest.approx((120, 180))


# Against a built block

@pytest.mark.needs_build
def test_built_block_checks():
    config = built_config("memctl_small")
    result = run_pardalote("check", config)
    assert result.returncode == 0, result.stderr


@pytest.mark.needs_build
def test_outline_disagrees_with_database(tmp_path):
    # One more pad on the top and the bottom makes the die 100 um wider than the database's.
    config = built_config("memctl_small")
    plan = Path(config_module.load(config).pads.plan)
    text = re.sub(r"(?m)^\[top\]\s*$", "[top]\nXTRA_T", plan.read_text())
    text = re.sub(r"(?m)^\[bottom\]\s*$", "[bottom]\nXTRA_B", text)
    wider = tmp_path / plan.name
    wider.write_text(text)
    copy = relocated_config(config, tmp_path, plan=wider)

    assert_refused(run_pardalote("check", copy), wider)

import os
import subprocess
from pathlib import Path

import pytest

from conftest import PARDALOTE, ConfigFolder, assert_refused, run_pardalote
from pardalote import config as config_module
from pardalote.errors import InputError


# Faults in the configuration itself
# Each edit makes exactly one fault in the base configuration, and the check
# must stop with one line that names the configuration.

CONFIG_FAULTS = {
    "unknown top-level key": ("[power]\n", "colour = \"red\"\n[power]\n"),
    "unknown key in block": ('name = "sample"\n', 'name = "sample"\nnickname = "s"\n'),
    "unknown key in policy": ("keepout_um = 1.0\n", "keepout_um = 1.0\nspare_tracks = 2\n"),
    "unknown key in a layer": ('direction = "vertical"\n', 'direction = "vertical"\npitch_um = 75.6\n'),
    "unknown key in ring": ("corner_um = 180.0\n", "corner_um = 180.0\nseal_um = 20.0\n"),
    "name is not a string": ('name = "sample"\n', "name = 7\n"),
    "lefs is not a list": ('lefs = ["${FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]',
                           'lefs = "${FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"'),
    "feed step is a string": ("feed_step_um = 5.0", 'feed_step_um = "5.0"'),
    "boolean as a number": ("pitch_um = 100.0", "pitch_um = true"),
    "boolean as a guard": ("timing_guard_ns = 0.010", "timing_guard_ns = false"),
    "missing block.name": ('name = "sample"\n', ""),
    "missing block.odb": ('odb = "design.odb"\n', ""),
    "missing block.tech_lef": ('tech_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"\n', ""),
    "missing block.rcx_rules": ('rcx_rules = "$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"\n', ""),
    "missing block.supply": ("supply = { VDD = 1.2, VSS = 0.0 }\n", ""),
    "supply without a ground net": ("supply = { VDD = 1.2, VSS = 0.0 }", "supply = { VDD = 1.2 }"),
    "supply without a power net": ("supply = { VDD = 1.2, VSS = 0.0 }", "supply = { VSS = 0.0 }"),
    "supply with two power nets": ("supply = { VDD = 1.2, VSS = 0.0 }",
                                   "supply = { VDD = 1.2, VDDA = 1.2, VSS = 0.0 }"),
    "supply with two ground nets": ("supply = { VDD = 1.2, VSS = 0.0 }",
                                    "supply = { VDD = 1.2, VSS = 0.0, GND = 0.0 }"),
    "supply with a negative net": ("supply = { VDD = 1.2, VSS = 0.0 }", "supply = { VDD = 1.2, VSS = -0.1 }"),
    "corner without liberty": ('liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]\n', ""),
    "corner with an empty liberty list": (
        'liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]', "liberty = []"),
    "corner without spef": ('spef = "fast.spef"\n', ""),
    "no corner": ('[corner.slow]\nliberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]\n'
                  'spef = "slow.spef"\n[corner.fast]\nliberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/'
                  'sg13g2_stdcell_fast_1p32V_m40C.lib"]\nspef = "fast.spef"\n', ""),
    "mode without a name": ('name = "bypass"\n', ""),
    "mode without an sdc": ('sdc = "bypass.sdc"\n', ""),
    "mode name is not a word": ('name = "bypass"', 'name = "by-pass"'),
    "mode names repeat": ('name = "bypass"', 'name = "func"'),
    "no mode": ('[[mode]]\nname = "func"\nsdc = "func.sdc"\n[[mode]]\nname = "bypass"\nsdc = "bypass.sdc"\n', ""),
    "missing power.instances": ('instances = "power.tsv"\n', ""),
    "missing power.workload": ('workload = "steady traffic"\n', ""),
    "missing pads.plan": ('plan = "block.pads"\n', ""),
    "missing pads.domain": ('domain = "CORE"\n', ""),
    "feed step zero": ("feed_step_um = 5.0", "feed_step_um = 0"),
    "feed step negative": ("feed_step_um = 5.0", "feed_step_um = -5.0"),
    "io width zero": ("io_width_um = 80.0", "io_width_um = 0.0"),
    "io depth negative": ("io_depth_um = 180.0", "io_depth_um = -180.0"),
    "pitch zero": ("pitch_um = 100.0", "pitch_um = 0"),
    "corner zero": ("corner_um = 180.0", "corner_um = 0.0"),
    "core gap zero": ("core_gap_um = 45.0", "core_gap_um = 0"),
    "split gap negative": ("split_gap_um = 10.0", "split_gap_um = -1.0"),
    "both targets": ("target_share = 0.70\n", "target_share = 0.70\ntarget_mv = 20.0\n"),
    "no target": ("target_share = 0.70\n", ""),
    "target share zero": ("target_share = 0.70", "target_share = 0.0"),
    "target share above one": ("target_share = 0.70", "target_share = 1.2"),
    "target mv zero": ("target_share = 0.70", "target_mv = 0.0"),
    "timing guard negative": ("timing_guard_ns = 0.010", "timing_guard_ns = -0.001"),
    "timing noise negative": ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = -0.0005"),
    "timing noise above the guard": ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = 0.011"),
    "timing noise is a string": ("timing_guard_ns = 0.010", 'timing_guard_ns = 0.010\ntiming_noise_ns = "0.0005"'),
    "tns noise negative": ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_tns_noise_ns = -0.0082"),
    "slew noise negative": ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_slew_noise_ns = -1e-6"),
    "cap noise is a boolean": ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_cap_noise_pf = true"),
    "dont touch is a string": ('dont_touch = ["scan_*"]', 'dont_touch = "scan_*"'),
    "keepout negative": ("keepout_um = 1.0", "keepout_um = -1.0"),
    "pass minutes zero": ("max_pass_minutes = 30", "max_pass_minutes = 0"),
    "room group of no nets": ("keepout_um = 1.0\n", "keepout_um = 1.0\nroom_group_nets = 0\n"),
    "room group as a float": ("keepout_um = 1.0\n", "keepout_um = 1.0\nroom_group_nets = 26.0\n"),
    "room route iterations zero": ("keepout_um = 1.0\n", "keepout_um = 1.0\nroom_route_iterations = 0\n"),
    "room route iterations past the router's": ("keepout_um = 1.0\n",
                                                "keepout_um = 1.0\nroom_route_iterations = 65\n"),
    "room route iterations a string": ("keepout_um = 1.0\n", 'keepout_um = 1.0\nroom_route_iterations = "24"\n'),
    "no layer": ('[[policy.layer]]\nname = "TopMetal1"\ndirection = "vertical"\nwidth_um = 2.2\n'
                 '[[policy.layer]]\nname = "TopMetal2"\ndirection = "horizontal"\nwidth_um = 2.2\n', ""),
    "layer without a name": ('name = "TopMetal1"\n', ""),
    "layer names repeat": ('name = "TopMetal2"', 'name = "TopMetal1"'),
    "layer direction unknown": ('direction = "vertical"', 'direction = "diagonal"'),
    "layer without a direction": ('direction = "horizontal"\n', ""),
    "layer width zero": ("width_um = 2.2\n[[policy.layer]]", "width_um = 0.0\n[[policy.layer]]"),
    "layer without a width": ('direction = "horizontal"\nwidth_um = 2.2\n', 'direction = "horizontal"\n'),
    "no budget": ('[[policy.budget]]\nclass = "sram"\nmasters = ["RM_IHPSG13_*"]\nnet = "*"\nbudget_mv = 45.0\n'
                  '[[policy.budget]]\nclass = "stdcell"\nmasters = ["*"]\nnet = "*"\nbudget_mv = 59.0\n', ""),
    "budget without a class": ('class = "sram"\n', ""),
    "budget with no masters": ('masters = ["RM_IHPSG13_*"]', "masters = []"),
    "budget without masters": ('masters = ["*"]\n', ""),
    "budget net matches no supply net": ('net = "*"\nbudget_mv = 45.0', 'net = "VCC"\nbudget_mv = 45.0'),
    "budget without a net": ('net = "*"\nbudget_mv = 59.0\n', "budget_mv = 59.0\n"),
    "budget zero": ("budget_mv = 45.0", "budget_mv = 0.0"),
    "budget above the drop limit": ("budget_mv = 59.0", "budget_mv = 60.5"),
    "budget missing": ("budget_mv = 59.0\n", ""),
    "unknown variable": ('odb = "design.odb"', 'odb = "$HOME/design.odb"'),
    "toml syntax": ("[ring]\n", "[ring\n"),
}


@pytest.mark.parametrize("fault", sorted(CONFIG_FAULTS))
def test_config_fault_refused(tmp_path, fault):
    folder = ConfigFolder(tmp_path, "square.pads")
    old, new = CONFIG_FAULTS[fault]
    path = folder.replace(old, new)
    before = folder.listing()

    result = run_pardalote("check", path)

    assert_refused(result, path)
    assert result.stdout == ""
    assert folder.listing() == before

    with pytest.raises(InputError) as caught:
        config_module.load(path)
    assert Path(caught.value.path) == path


@pytest.mark.parametrize("old, new", [
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = 0.011"),
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0.002\ntiming_noise_ns = 0.005"),
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0\ntiming_noise_ns = 0.0005"),
    ("timing_guard_ns = 0.010\n", "timing_noise_ns = 0.020\n"),          # above the default guard
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = -0.0005"),
])
def test_timing_noise_named(config_folder, old, new):
    path = config_folder.replace(old, new)
    assert_refused(run_pardalote("check", path), path, "timing_noise_ns")

    with pytest.raises(InputError) as caught:
        config_module.load(path)
    assert "timing_noise_ns" in str(caught.value)


def test_missing_configuration(tmp_path):
    path = tmp_path / "absent.toml"
    assert_refused(run_pardalote("check", path), path)


def test_unset_pdk_root(config_folder):
    path = config_folder.replace('odb = "design.odb"', 'odb = "$PDK_ROOT/design.odb"')
    environment = {key: value for key, value in os.environ.items() if key != "PDK_ROOT"}
    result = subprocess.run([str(PARDALOTE), "check", str(path)], capture_output=True, text=True,
                            env=environment, timeout=300)
    assert_refused(result, path)


# Missing files
# The line names the file that is missing, and the key and configuration
# that name it.

MISSING = {
    "block.odb": "design.odb",
    "pads.plan": "block.pads",
    "power.instances": "power.tsv",
    "mode sdc": "bypass.sdc",
    "corner spef": "fast.spef",
}


@pytest.mark.parametrize("key", sorted(MISSING))
def test_missing_file_named(config_folder, key):
    missing = config_folder.folder / MISSING[key]
    missing.unlink()

    result = run_pardalote("check", config_folder.path)

    line = assert_refused(result, missing)
    assert "no such file" in line


def test_missing_file_from_flow_home(config_folder, flow_home):
    path = config_folder.replace("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_stdcell_absent.lib")
    missing = flow_home / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_absent.lib"
    assert_refused(run_pardalote("check", path), missing, "no such file")


# Loading a good configuration

def test_base_loads(config_folder, flow_home):
    config = config_module.load(config_folder.path)

    assert config.block.name == "sample"
    assert Path(config.block.odb) == config_folder.folder / "design.odb"
    assert Path(config.block.tech_lef) == flow_home / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    assert Path(config.block.lefs[0]) == flow_home / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    assert all(os.path.isabs(path) for path in
               [config.block.odb, config.block.rcx_rules, config.pads.plan, config.power.instances])
    assert sorted(config.corners) == ["fast", "slow"]
    assert Path(config.corners["slow"].spef) == config_folder.folder / "slow.spef"
    assert [mode.name for mode in config.modes] == ["func", "bypass"]
    assert config.power_net == "VDD"
    assert config.ground_net == "VSS"
    assert config.nominal_v == pytest.approx(1.2)
    assert config.pads.domain == "CORE"
    assert config.policy.target_share == pytest.approx(0.70)
    assert config.policy.target_mv is None
    assert [layer.name for layer in config.policy.layers] == ["TopMetal1", "TopMetal2"]
    assert [budget.class_ for budget in config.policy.budgets] == ["sram", "stdcell"]


def test_defaults(config_folder):
    for line in ["feed_step_um = 5.0\n", "timing_guard_ns = 0.010\n", "keepout_um = 1.0\n",
                 "max_pass_minutes = 30\n", 'dont_touch = ["scan_*"]\n']:
        config_folder.replace(line, "")
    config_folder.replace("[ring]\nio_width_um = 80.0\nio_depth_um = 180.0\npitch_um = 100.0\n"
                          "corner_um = 180.0\ncore_gap_um = 45.0\nsplit_gap_um = 10.0\n", "")
    config = config_module.load(config_folder.path)

    assert config.pads.feed_step_um == pytest.approx(5.0)
    assert config.policy.timing_guard_ns == pytest.approx(0.010)
    assert config.policy.timing_noise_ns == 0
    assert config.policy.timing_tns_noise_ns == 0
    assert config.policy.timing_slew_noise_ns == 0
    assert config.policy.timing_cap_noise_pf == 0
    assert config.policy.keepout_um == pytest.approx(1.0)
    assert config.policy.max_pass_minutes == pytest.approx(30)
    assert list(config.policy.dont_touch) == []
    assert config.ring.io_width_um == pytest.approx(80.0)
    assert config.ring.io_depth_um == pytest.approx(180.0)
    assert config.ring.pitch_um == pytest.approx(100.0)
    assert config.ring.corner_um == pytest.approx(180.0)
    assert config.ring.core_gap_um == pytest.approx(45.0)
    assert config.ring.split_gap_um == pytest.approx(10.0)


def test_lefs_default_empty(config_folder):
    config_folder.replace('lefs = ["${FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]\n', "")
    assert list(config_module.load(config_folder.path).block.lefs) == []


@pytest.mark.parametrize("old, new", [
    ("budget_mv = 59.0", "budget_mv = 60.0"),       # exactly 5% of 1.2 V
    ("budget_mv = 59.0", "budget_mv = 59"),         # integer for a number
    ("split_gap_um = 10.0", "split_gap_um = 0"),
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0"),
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = 0.010"),   # equal to the guard
    ("timing_guard_ns = 0.010", "timing_guard_ns = 0\ntiming_noise_ns = 0"),
    ("keepout_um = 1.0", "keepout_um = 0.0"),
    ("target_share = 0.70", "target_share = 1.0"),
    ("target_share = 0.70", "target_mv = 12.5"),
])
def test_edge_values_accepted(config_folder, old, new):
    config_module.load(config_folder.replace(old, new))


@pytest.mark.parametrize("key, value", [
    ("timing_tns_noise_ns", "-0.0082"),
    ("timing_slew_noise_ns", "-0.000005"),
    ("timing_cap_noise_pf", "-0.00000125"),
    ("timing_cap_noise_pf", '"0.00000125"'),
    ("past_limit", '"slack"'),
])
def test_noise_bands_named(config_folder, key, value):
    path = config_folder.replace("timing_guard_ns = 0.010", f"timing_guard_ns = 0.010\n{key} = {value}")
    assert_refused(run_pardalote("check", path), path, key)


def test_noise_bands_read(config_folder):
    path = config_folder.replace("timing_guard_ns = 0.010",
                                 "timing_guard_ns = 0.010\ntiming_tns_noise_ns = 0.0082\n"
                                 "timing_slew_noise_ns = 5e-6\ntiming_cap_noise_pf = 1.25e-6")
    policy = config_module.load(path).policy
    assert policy.timing_tns_noise_ns == pytest.approx(0.0082, abs=1e-12)
    assert policy.timing_slew_noise_ns == pytest.approx(5e-6, abs=1e-15)
    assert policy.timing_cap_noise_pf == pytest.approx(1.25e-6, abs=1e-15)
    assert policy.past_limit == "noise"
    path = config_folder.replace("timing_guard_ns = 0.010", 'timing_guard_ns = 0.010\npast_limit = "timing"')
    assert config_module.load(path).policy.past_limit == "timing"


def test_timing_noise_read(config_folder):
    path = config_folder.replace("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = 0.0005")
    config = config_module.load(path)
    assert config.policy.timing_noise_ns == pytest.approx(0.0005, abs=1e-12)
    assert config.policy.timing_guard_ns == pytest.approx(0.010)


def test_drop_limit_follows_supply(config_folder):
    # 5% of 1.0 V is 50 mV, so the 59 mV budget is now over the limit.
    path = config_folder.replace("supply = { VDD = 1.2, VSS = 0.0 }", "supply = { VDD = 1.0, VSS = 0.0 }")
    with pytest.raises(InputError) as caught:
        config_module.load(path)
    assert Path(caught.value.path) == path

    config_folder.replace("budget_mv = 59.0", "budget_mv = 50.0")
    config_module.load(config_folder.replace("budget_mv = 45.0", "budget_mv = 45"))


def test_budget_first_match(config_folder):
    config_folder.append('[[policy.budget]]\nclass = "never"\nmasters = ["*"]\nnet = "*"\nbudget_mv = 10.0\n')
    config = config_module.load(config_folder.path)

    assert config.budget_for("RM_IHPSG13_1P_256x32_c2_bm_bist", "VDD").class_ == "sram"
    assert config.budget_for("RM_IHPSG13_1P_256x32_c2_bm_bist", "VSS").budget_mv == pytest.approx(45.0)
    assert config.budget_for("sg13g2_inv_1", "VDD").class_ == "stdcell"
    # Patterns are case-sensitive.
    assert config.budget_for("rm_ihpsg13_1p_256x32", "VDD").class_ == "stdcell"


def test_budget_per_net(config_folder):
    config_folder.replace('class = "sram"\nmasters = ["RM_IHPSG13_*"]\nnet = "*"',
                          'class = "sram"\nmasters = ["RM_IHPSG13_*"]\nnet = "VSS"')
    config = config_module.load(config_folder.path)
    assert config.budget_for("RM_IHPSG13_1P_256x32_c2_bm_bist", "VSS").class_ == "sram"
    assert config.budget_for("RM_IHPSG13_1P_256x32_c2_bm_bist", "VDD").class_ == "stdcell"


def test_no_budget_matches(config_folder):
    config_folder.replace('masters = ["*"]', 'masters = ["sg13g2_*"]')
    config = config_module.load(config_folder.path)
    assert config.budget_for("some_macro", "VDD") is None


# Settings hash

def test_hash_ignores_spelling(config_folder, tmp_path):
    first = config_module.load(config_folder.path).sha256

    # Comments, key order, integer spelling and the ${} form resolve alike.
    config_folder.replace("[ring]\nio_width_um = 80.0\nio_depth_um = 180.0\n",
                          "[ring]  # IO ring\nio_depth_um = 180.0\nio_width_um = 80\n")
    config_folder.replace('tech_lef = "$FLOW_HOME/', 'tech_lef = "${FLOW_HOME}/')
    second = config_module.load(config_folder.path).sha256

    assert first == second
    assert len(first) == 64 and int(first, 16) >= 0


def test_hash_follows_settings(config_folder):
    first = config_module.load(config_folder.path).sha256
    config_folder.replace("keepout_um = 1.0", "keepout_um = 1.5")
    assert config_module.load(config_folder.path).sha256 != first


def test_hash_follows_noise(config_folder):
    first = config_module.load(config_folder.path).sha256
    config_folder.replace("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_noise_ns = 0")
    assert config_module.load(config_folder.path).sha256 == first
    config_folder.replace("timing_noise_ns = 0", "timing_noise_ns = 0.0005")
    assert config_module.load(config_folder.path).sha256 != first


def test_hash_follows_tns_noise(config_folder):
    first = config_module.load(config_folder.path).sha256
    config_folder.replace("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\ntiming_tns_noise_ns = 0")
    assert config_module.load(config_folder.path).sha256 == first
    config_folder.replace("timing_tns_noise_ns = 0", "timing_tns_noise_ns = 0.0082")
    assert config_module.load(config_folder.path).sha256 != first


def test_hash_free_of_folder(tmp_path):
    # The same configuration in a folder three levels deeper hashes alike.
    deeper = tmp_path / "one" / "two" / "three"
    deeper.mkdir(parents=True)
    first = config_module.load(ConfigFolder(tmp_path, "square.pads").path).sha256
    assert config_module.load(ConfigFolder(deeper, "square.pads").path).sha256 == first


def test_portable_paths(tmp_path, flow_home):
    folder = tmp_path / "blocks"
    assert config_module.portable_path(str(tmp_path / "build" / "start.odb"), str(folder)) == "../build/start.odb"
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    assert config_module.portable_path(lef, str(folder)) == "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


def test_hash_follows_defaults(config_folder):
    # Writing out a default changes nothing.
    first = config_module.load(config_folder.path).sha256
    config_folder.replace("split_gap_um = 10.0\n", "")
    assert config_module.load(config_folder.path).sha256 == first


# Checks before the database
# check reads the LEF, rules, Liberty and SDC files and the policy's layers
# before it dumps the database, so the stand-in database is never reached.

@pytest.mark.parametrize("old, new", [
    ('name = "TopMetal2"', 'name = "TopMetal3"'),          # no such layer
    ('name = "TopMetal2"', 'name = "TopVia2"'),            # a cut layer
    ('direction = "horizontal"', 'direction = "vertical"'),  # TopMetal2 is horizontal
])
def test_policy_layer_against_lef(config_folder, old, new):
    path = config_folder.replace(old, new)
    line = assert_refused(run_pardalote("check", path), path)
    assert "TopMetal" in line or "TopVia" in line


@pytest.mark.parametrize("name", ["func.sdc", "bypass.sdc"])
def test_empty_sdc(config_folder, name):
    empty = config_folder.folder / name
    empty.write_text("")
    assert_refused(run_pardalote("check", config_folder.path), empty)


def test_empty_liberty(config_folder):
    empty = config_folder.folder / "empty.lib"
    empty.write_text("")
    path = config_folder.replace(
        'liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]',
        'liberty = ["empty.lib"]')
    assert_refused(run_pardalote("check", path), empty)


def test_not_a_lef(config_folder):
    bad = config_folder.folder / "tech.lef"
    bad.write_text("this is not a LEF file\n")
    path = config_folder.replace('tech_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"',
                                 'tech_lef = "tech.lef"')
    assert_refused(run_pardalote("check", path), bad)

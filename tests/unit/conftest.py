import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
PARDALOTE = ROOT / "bin" / "pardalote"

if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))


def pytest_configure(config):
    config.addinivalue_line(
        "markers", "needs_build: needs a database built by a make target; fails when it is absent")


# Built databases
# A test marked needs_build asks for its database through built(); a missing
# database fails the test with the make target that builds it.

BUILT = {
    "memctl_small": {
        "odb": ROOT / "build" / "memctl_small" / "start" / "6_final.odb",
        "files": [ROOT / "build" / "memctl_small" / "start" / name
                  for name in ("slow.spef", "fast.spef", "typ.spef", "instances.tsv")],
        "config": ROOT / "blocks" / "memctl_small.toml",
        "target": "make memctl-small memctl-small-judge",
    },
}


def built(name):
    entry = BUILT[name]
    for path in [entry["odb"], *entry["files"]]:
        if not path.exists():
            pytest.fail(f"{path} is missing; build it with '{entry['target']}'", pytrace=False)
    return entry["odb"]


def built_config(name):
    built(name)
    entry = BUILT[name]
    if not entry["config"].exists():
        pytest.fail(f"{entry['config']} is missing from the checkout", pytrace=False)
    return entry["config"]


def relocated_config(source, folder, **files):
    """A copy of a configuration in another folder, with its relative paths made
    absolute, and the named files (for example plan=PATH) swapped in wherever
    the key is set."""
    source = Path(source)
    text = source.read_text()

    def absolute(match):
        value = match.group(1)
        if value.startswith(("/", "$")) or not (source.parent / value).is_file():
            return match.group(0)
        return '"' + str((source.parent / value).resolve()) + '"'

    text = re.sub(r'"([^"\n]+)"', absolute, text)
    for key, path in files.items():
        text, count = re.subn(rf'(?m)^(\s*{key}\s*=\s*)"[^"]*"', rf'\g<1>"{path}"', text)
        assert count >= 1, f"{key} is not set in {source}"
    target = Path(folder) / source.name
    target.write_text(text)
    return target


@pytest.fixture(scope="session")
def fixed_block(tmp_path_factory):
    """One fix pass on the built reduced block: (start database, output folder, result)."""
    start = built("memctl_small")
    config = built_config("memctl_small")
    # CI has just run this pass; its output folder and status are reused
    shared = os.environ.get("PARDALOTE_FIXED")
    if shared:
        out = Path(shared)
        status = int((out / "status").read_text())
        return start, out, subprocess.CompletedProcess(["pardalote", "fix"], status, "", "")
    out = tmp_path_factory.mktemp("fix") / "out"
    result = run_pardalote("fix", config, "--out", out, timeout=3600)
    return start, out, result


# Command line

def run_pardalote(*args, cwd=None, timeout=600):
    try:
        return subprocess.run([str(PARDALOTE), *map(str, args)], capture_output=True, text=True,
                              cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"pardalote {' '.join(map(str, args))} ran past {timeout} s", pytrace=False)


def assert_refused(result, path, *words):
    """Exit status 2 and exactly one line on standard error that names `path`."""
    lines = result.stderr.splitlines()
    assert result.returncode == 2, f"status {result.returncode}, stderr: {result.stderr!r}"
    assert len(lines) == 1, f"expected one line, got {lines!r}"
    assert lines[0].startswith("pardalote: "), lines[0]
    assert str(path) in lines[0], f"{path} not named in {lines[0]!r}"
    for word in words:
        assert word.lower() in lines[0].lower(), f"{word!r} not in {lines[0]!r}"
    return lines[0]


def assert_refused_late(result, path, out, *words):
    """A refusal found after progress lines: status 2, one error line, naming
    `path`, as the last line, and nothing written into `out`."""
    errors = [line for line in result.stderr.splitlines() if line.startswith("pardalote: ")]
    assert result.returncode == 2, f"status {result.returncode}, stderr: {result.stderr!r}"
    assert len(errors) == 1, f"expected one error line, got {errors!r}"
    assert result.stderr.splitlines()[-1] == errors[0]
    assert str(path) in errors[0], f"{path} not named in {errors[0]!r}"
    for word in words:
        assert word.lower() in errors[0].lower(), f"{word!r} not in {errors[0]!r}"
    written = sorted(str(item.relative_to(out)) for item in out.rglob("*")) if out.exists() else []
    assert not written, f"status 2 must leave nothing written, found {written[:5]}"
    return errors[0]


# Configuration folders

STUBS = {
    "design.odb": "stand-in database\n",
    "slow.spef": "*SPEF \"IEEE 1481-1998\"\n",
    "fast.spef": "*SPEF \"IEEE 1481-1998\"\n",
    "func.sdc": "create_clock -name clk -period 10 [get_ports clk]\n"
                "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n",
    "bypass.sdc": "create_clock -name clk -period 10 [get_ports clk]\n"
                  "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n",
    "power.tsv": "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                 "u1\tsg13g2_inv_1\t1e-6\t1e-6\t1e-9\t2.001e-6\n",
}


class ConfigFolder:
    """A copy of the base configuration in a temporary folder, with stand-in files."""

    def __init__(self, folder, plan):
        self.folder = Path(folder)
        self.path = self.folder / "block.toml"
        self.text = (CASES / "inputs" / "base.toml").read_text()
        for name, text in STUBS.items():
            (self.folder / name).write_text(text)
        shutil.copy(CASES / "pads" / plan, self.folder / "block.pads")
        self.save()

    def save(self):
        self.path.write_text(self.text)
        return self.path

    def replace(self, old, new):
        assert self.text.count(old) == 1, f"{old!r} is not unique in the base configuration"
        self.text = self.text.replace(old, new)
        return self.save()

    def append(self, text):
        self.text += text
        return self.save()

    def plan(self, name):
        shutil.copy(CASES / "pads" / name, self.folder / "block.pads")
        return self.folder / "block.pads"

    def listing(self):
        return sorted(str(path.relative_to(self.folder)) for path in self.folder.rglob("*"))


@pytest.fixture
def config_folder(tmp_path):
    return ConfigFolder(tmp_path, "square.pads")


@pytest.fixture(scope="session")
def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home or not Path(home, "platforms", "ihp-sg13g2").is_dir():
        pytest.fail("FLOW_HOME does not point at the OpenROAD flow scripts with ihp-sg13g2",
                    pytrace=False)
    return Path(home)


@pytest.fixture(scope="session")
def tech_lef(flow_home):
    return flow_home / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"

import pytest

from conftest import run_pardalote


# Usage faults are bad input: one line and status 2.

@pytest.mark.parametrize("args", [
    ["frobnicate"],
    [],
    ["check"],
    ["analyze"],
    ["fix", "block.toml"],
    ["apply", "changes.json", "--db", "start.odb"],
    ["apply", "changes.json", "--out", "result.odb"],
    ["feeds"],
    ["check", "a.toml", "b.toml"],
])
def test_usage_fault(tmp_path, args):
    result = run_pardalote(*args, cwd=tmp_path)
    assert result.returncode == 2, result.stderr
    lines = result.stderr.splitlines()
    assert len(lines) == 1 and lines[0].startswith("pardalote: "), lines
    assert list(tmp_path.iterdir()) == []

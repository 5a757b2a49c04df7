import pytest

from test_retime_ceiling import retime
from test_review_retime_ceiling import START, ceiling_guard, load, tables
from test_spec_kept_links import PS

# One candidate on both sides of a setup path
# The candidate puts 3 ps on e/D's capture clock ce and 1 ps on its data net
# de. Admission charges the 1 ps, since capture load helps setup. The timer
# then shows e/D 2 ps up, which the base holds at 200 ps, so without the
# one-sided ceiling the 1 ps would no longer be charged at all. With it e/D
# is held at 199 ps, 9 ps above its floor.


def test_capture_gain_does_not_pay_for_data_load(tmp_path, monkeypatch):
    guard = ceiling_guard(tmp_path)
    start = START["setup"]["e/D"]
    both = {"ce": load(3.0 * PS), "de": load(1.0 * PS)}

    admitted, _ = guard.ledger.check(both)
    assert admitted
    guard.ledger.commit("both", both)
    setup = next(view for view in guard.ledger.views if view.check == "setup")
    assert setup.charge[setup.index["e/D"]] == pytest.approx(1.0 * PS, abs=1e-9)

    ledger = retime(guard, monkeypatch, tables({"setup": {"e/D": start + 2.0 * PS}}))
    setup = next(view for view in ledger.views if view.check == "setup")
    assert setup.slack[setup.index["e/D"]] == pytest.approx(start - 1.0 * PS, abs=1e-9)

    admitted, _ = ledger.check({"de": load(8.9 * PS)})
    assert admitted
    admitted, reason = ledger.check({"de": load(9.5 * PS)})
    assert not admitted and "below its floor" in reason

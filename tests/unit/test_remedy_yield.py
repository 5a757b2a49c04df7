"""Whether a tile keeps its remedy after a batch that fell short of its prediction."""

from types import SimpleNamespace

import pytest

from pardalote.select import Selector

# Drops are whole multiples of 2^-10 V (0.977 mV), so every difference below is
# exact in floating point and a gain can sit on its bound with no rounding.
STEP = 2.0 ** -10
TARGET = 2 * STEP
KEY = (4, 7)


def judged(before, after, predicted, target=TARGET, dense=False, worked=("feed",), tried=None):
    """The stand-in selector and its log after one tile's batch is judged."""
    messages = []
    selector = SimpleNamespace(tile_tried=dict(tried or {}), log=messages.append)
    tile = SimpleNamespace(drop=after, target=target)
    spot = SimpleNamespace(id="VDD-3", net="VDD", open_tiles={KEY: tile}, worked={KEY: set(worked)})
    Selector._judge_yield(selector, spot, {KEY: predicted}, {KEY: before}, dense)
    return selector, messages


def assert_kept(selector, messages):
    assert selector.tile_tried == {}
    assert messages == []


def assert_moved_on(selector, messages, remedies=("feed",)):
    assert selector.tile_tried == {("VDD", KEY): set(remedies)}
    assert len(messages) == 1
    assert messages[0].startswith("VDD-3: ")
    assert f"tile {KEY}" in messages[0]
    for remedy in remedies:
        assert remedy in messages[0]


# Keep share

def test_short_batch_that_took_a_tenth_of_excess_keeps_remedy():
    # 1.5 steps of 16 predicted is under a quarter, and under a tenth of the prediction too
    before = 12 * STEP
    assert_kept(*judged(before, before - 1.5 * STEP, 16 * STEP))


def test_gain_of_exactly_a_tenth_keeps_remedy():
    before = 12 * STEP
    after = 11 * STEP
    assert 0.1 * (before - TARGET) == before - after
    assert_kept(*judged(before, after, 16 * STEP))


def test_gain_just_under_tenth_and_quarter_moves_on():
    before = 12 * STEP
    after = before - (STEP - 2.0 ** -20)
    assert_moved_on(*judged(before, after, 4 * STEP))


def test_example_from_selection_notes_keeps_remedy():
    # 0.911 of 3.931 mV predicted, from 6.418 mV on a 2.3 mV target
    before = 6.418e-3
    assert_kept(*judged(before, before - 0.911e-3, 3.931e-3, target=2.3e-3))


# Quarter of the prediction

@pytest.mark.parametrize("before, realized, predicted", [
    (40 * STEP, STEP, 4 * STEP),
    (40 * STEP, 2 * STEP, 4 * STEP),
    (TARGET, STEP, 4 * STEP),
    (TARGET - STEP, STEP, 4 * STEP),
])
def test_quarter_of_prediction_keeps_remedy(before, realized, predicted):
    assert_kept(*judged(before, before - realized, predicted))


@pytest.mark.parametrize("before", [TARGET, TARGET - STEP])
def test_tile_without_excess_moves_on_under_quarter(before):
    assert_moved_on(*judged(before, before - STEP / 2, 4 * STEP))


# Forced moves

def test_dense_batch_moves_on_despite_large_gain():
    before = 12 * STEP
    selector, _ = judged(before, before - 8 * STEP, 8 * STEP, dense=True, worked=("pattern",))
    assert selector.tile_tried == {("VDD", KEY): {"pattern"}}


@pytest.mark.parametrize("predicted", [0.0, -STEP])
def test_prediction_of_zero_or_less_moves_on(predicted):
    before = 12 * STEP
    assert_moved_on(*judged(before, before - 4 * STEP, predicted))


# Several tiles

def test_tiles_of_one_batch_judged_apart():
    messages = []
    strong = (4, 7)
    weak = (5, 7)
    selector = SimpleNamespace(tile_tried={("VDD", weak): {"pattern"}}, log=messages.append)
    spot = SimpleNamespace(id="VDD-3", net="VDD",
                           open_tiles={strong: SimpleNamespace(drop=10 * STEP, target=TARGET),
                                       weak: SimpleNamespace(drop=11.5 * STEP, target=TARGET)},
                           worked={strong: {"feed"}, weak: {"rail", "stack"}})
    before = {strong: 12 * STEP, weak: 12 * STEP}

    Selector._judge_yield(selector, spot, {strong: 16 * STEP, weak: 16 * STEP}, before, False)

    assert selector.tile_tried == {("VDD", weak): {"pattern", "rail", "stack"}}
    assert len(messages) == 1
    assert f"tile {weak}" in messages[0] and f"tile {strong}" not in messages[0]
    assert "rail, stack" in messages[0]

# ----------------------------------------------------------------------------
# test_model.py : hand-computed cases for the reference model
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import paq_model as model     # noqa: E402
import pattern                # noqa: E402


def planes(function, cols, lines):
    return [bytearray(function(x, y) for x in range(16 * cols)) for y in range(lines)]


def one_block(src, rec0, rec1, lines=16):
    """Moments of a single block given pixel functions of (x, y)."""
    settings = model.Settings(cols=1, lines=lines, qp_base=0, qp_a=0, qp_b=1)
    (moments,) = model.frame_moments(planes(src, 1, lines), planes(rec0, 1, lines),
                                     planes(rec1, 1, lines), settings)
    return moments


def quality(moments):
    mo = moments
    return (model.ssim(mo.n, mo.ss, mo.sa, mo.sss, mo.saa, mo.ssa),
            model.ssim(mo.n, mo.ss, mo.sb, mo.sss, mo.sbb, mo.ssb))


def settings(**changes):
    fields = dict(cols=4, lines=16, qp_base=30, qp_a=30, qp_b=36, thresh=0,
                  ofs_min=-6, ofs_max=6, target_lo=0, target_hi=16384, mask=0)
    fields.update(changes)
    return model.Settings(**fields)


def sensitive(q_a, slope, bias=0):
    return model.Record(q_a, slope, bias, False, False)


# ----------------------------------------------------------------------------
# Similarity
# ----------------------------------------------------------------------------

def test_flat_block_is_one():
    mo = one_block(lambda x, y: 100, lambda x, y: 100, lambda x, y: 100)
    assert quality(mo) == (16384, 16384)
    assert model.masking_bias(mo.n, mo.ss, mo.sss, 255) == 0


def test_level_step():
    # l = floor(246.5 / 250.5 * 2^15) = 32244, c = 2^15
    mo = one_block(lambda x, y: 10, lambda x, y: 12, lambda x, y: 10)
    assert quality(mo) == (16122, 16384)


def test_contrast_truncates_toward_zero():
    # c = -32650.29 truncates to -32650, so q is -16325 and not -16326
    mo = one_block(lambda x, y: 255 * (x & 1), lambda x, y: 255 * (~x & 1), lambda x, y: 0)
    assert quality(mo)[0] == -16325


def test_quality_shift_floors():
    # l = 29855, c = -32576, l * c / 2^16 = -14840.03 floors to -14841
    mo = one_block(lambda x, y: 200 * (x & 1), lambda x, y: 255 - 200 * (x & 1), lambda x, y: 0)
    assert quality(mo)[0] == -14841


# ----------------------------------------------------------------------------
# Slope and insensitive blocks
# ----------------------------------------------------------------------------

def test_identical_trials_are_insensitive():
    mo = one_block(lambda x, y: 7 * x + y, lambda x, y: 7 * x + y + (x & 1), lambda x, y: 7 * x + y + (x & 1))
    q_a, q_b = quality(mo)
    assert q_a == q_b < 16384
    assert model.slope_of(6, q_a, q_b, 0) == (0, True)


def test_equal_qualities_with_threshold_zero():
    assert model.slope_of(6, 12000, 12000, 0) == (0, True)


def test_coarser_trial_scoring_better_is_insensitive():
    assert model.slope_of(6, 12000, 12500, 0) == (0, True)


def test_threshold_edge_and_slope_floor():
    assert model.slope_of(3, 9007, 9000, 7) == (0, True)
    assert model.slope_of(3, 9007, 9000, 6) == (28086, False)
    assert model.slope_of(255, 9001, 9000, 0) == (16711680, False)


def test_record_word():
    record = model.Record(q_a=-2, slope=0x123456, bias=0x1ABC, insensitive=True, partial=False)
    assert record.word() == 0x00BABC123456FFFE


# ----------------------------------------------------------------------------
# Partial block row
# ----------------------------------------------------------------------------

def test_twelve_line_row_uses_192_pixels():
    # Half the columns at 255 give m = 29 - 16 = 13 on a full block and
    # m = 29 - 15 = 14 on a 12-line block.
    stripes = planes(lambda x, y: 255 * (x & 1), 4, 28)
    frame = settings(lines=28, mask=10)
    blocks = model.frame_moments(stripes, stripes, stripes, frame)
    assert len(blocks) == 8
    assert [mo.n for mo in blocks] == [256] * 4 + [192] * 4
    assert blocks[4].ss == 96 * 255

    records = [model.block_record(mo, frame) for mo in blocks]
    assert [r.bias for r in records] == [130] * 4 + [140] * 4
    assert [r.partial for r in records] == [False] * 4 + [True] * 4
    assert records[4].word() >> 54 & 3 == 3


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("d, offset", [(1, 1), (-1, 0), (3, 2), (-3, -1), (2, 1)])
def test_prediction_rounds_half_up(d, offset):
    # slope 2^15 is half a QP per unit of d
    record = sensitive(q_a=10000 + d, slope=1 << 15)
    assert model.predict(record, 10000, settings()) == offset


def test_prediction_adds_base():
    record = sensitive(q_a=10001, slope=1 << 15)
    assert model.predict(record, 10000, settings(qp_base=32, qp_a=30)) == -1


def test_prediction_clamps():
    frame = settings(ofs_min=-4, ofs_max=5)
    assert model.predict(sensitive(16384, 16711680), 0, frame) == 5
    assert model.predict(sensitive(-16384, 16711680), 32767, frame) == -4
    assert model.predict(model.Record(0, 0, 0, True, False), 32767, frame) == 5


# ----------------------------------------------------------------------------
# Bisection and output
# ----------------------------------------------------------------------------

def test_five_blocks_fill_one_beat():
    records = [sensitive(q, 1 << 16) for q in (8190, 8192, 8194, 8196, 8188)]
    frame = model.run_records(records, settings(cols=5))
    assert frame.solve.targets[0] == 8192
    assert frame.solve.sums[0] == 0
    assert frame.solve.target == 8192
    assert frame.beats == [0x000000FC040200FE]
    assert frame.summary == 8192 << 8 | 5 << 23


def test_nofit_low():
    records = [sensitive(4000, 1 << 16)] * 10
    frame = model.run_records(records, settings(cols=5, lines=20, target_lo=16000))
    assert all(total < 0 for total in frame.solve.sums)
    assert frame.solve.nofit_low and not frame.solve.nofit_high
    assert frame.beats == [0, 0]
    assert frame.summary == 1 << 5 | 10 << 23


def test_nofit_high():
    records = [model.Record(16384, 0, 0, True, False)] * 4
    frame = model.run_records(records, settings())
    assert all(total == 24 for total in frame.solve.sums)
    assert frame.solve.nofit_high and frame.solve.target == 0
    assert frame.beats == [0]
    assert frame.summary == 1 << 6 | 4 << 23


def test_zero_sum_is_not_all_positive():
    records = [model.Record(16384, 0, 0, True, False)] * 4
    frame = model.run_records(records, settings(ofs_max=0))
    assert not frame.solve.nofit_high and frame.solve.found
    assert frame.solve.target == frame.solve.targets[-1] == 16380


def test_summary_negative_sum():
    word = model.pack_summary(0, False, False, False, 0x1234, 2040, -1)
    assert word == 0xFFFFF << 35 | 2040 << 23 | 0x1234 << 8


# ----------------------------------------------------------------------------
# Pattern frames
# ----------------------------------------------------------------------------

def test_flat_seed_gives_nofit_high():
    src, rec0, rec1 = pattern.frame_planes(60005, 4, 20)
    assert {p for plane in (src, rec0, rec1) for line in plane for p in line} == {10}
    frame = model.run_seed(60005, settings(lines=20))
    assert all(r.insensitive and r.q_a == 16384 for r in frame.records)
    assert frame.solve.nofit_high


def test_bad_seed_trials_are_equal():
    # Both trials are the inverted source, so every block is insensitive.
    src, rec0, rec1 = pattern.frame_planes(61003, 4, 16)
    assert rec0 == rec1 == [bytearray(255 - p for p in line) for line in src]
    frame = model.run_seed(61003, settings())
    assert all(r.insensitive for r in frame.records)

import numpy as np
import pytest

from model.cordic import TURN
from model.fde_model import Block, FdeModel, pilot_samples, reference_words
from model.tests.generator import AMPLITUDE, Link, constant_offset, default_config, regular, segment_errors


def _data_errors(out, sent):
    errors = [segment_errors(block, symbols) for block, symbols in zip(out, sent) if not block.pilot]
    return np.concatenate(errors)


def _radians(phase):
    return phase * 2 * np.pi / TURN


@pytest.mark.parametrize("spacing", [2, 3, 4])
@pytest.mark.parametrize("alpha", [0, 2])
def test_residual_phase_with_channel_and_offset(spacing, alpha):
    cfg = default_config(P=spacing, alpha=alpha)
    link = Link(cfg, np.random.default_rng(spacing), offset=constant_offset(np.deg2rad(20), spacing))
    blocks, sent = link.frame(regular(spacing, 8))
    out = link.model().run(blocks)

    errors = _data_errors(out, sent)
    assert np.sqrt(np.mean(errors**2)) < 0.04
    assert abs(errors.mean()) < 0.02
    assert not any(block.slip for block in out)


@pytest.mark.parametrize("alpha", [0, 2])
def test_quarter_turn_per_interval(alpha):
    cfg = default_config(P=2, alpha=alpha)
    link = Link(cfg, np.random.default_rng(3), offset=constant_offset(np.pi / 2, 2))
    blocks, sent = link.frame(regular(2, 10))
    out = link.model().run(blocks)

    # a ramp started half a block off would leave 0.39 rad here
    errors = _data_errors(out, sent)
    assert abs(errors.mean()) < 0.04
    assert np.sqrt(np.mean(errors**2)) < 0.12


def test_step_beyond_half_turn():
    spacing = 4
    cfg = default_config(P=spacing)
    intervals = 7
    interval = 512 * spacing
    rate = 0.1 * np.pi / ((intervals - 1) * interval**2)
    start = (0.95 * np.pi - rate * interval * (interval / 2 + 256)) / interval
    link = Link(cfg, np.random.default_rng(4))
    link.time = -1000
    link.offset = lambda time: start * time + rate * time**2 / 2
    blocks, _ = link.frame(regular(spacing, intervals + 1))
    model = link.model()
    out = model.run(blocks)

    steps = [_radians(entry.step) for entry in model.trace if entry.step is not None]
    expected = 0.95 * np.pi + 0.1 * np.pi * np.arange(intervals) / (intervals - 1)
    assert np.allclose(steps, expected, atol=0.03)
    assert max(steps) > np.pi
    assert not any(block.slip for block in out)
    assert model.slip_count == 0


def test_restart_after_gap_with_phase_jump():
    spacing = 2
    cfg = default_config(P=spacing)
    link = Link(cfg, np.random.default_rng(5), offset=constant_offset(np.deg2rad(20), spacing))
    first, sent_first = link.frame(regular(spacing, 5))

    # the new frame turns the other way and starts 2 rad away
    link.offset = constant_offset(np.deg2rad(-40), spacing, phase=2.3)
    second, sent_second = link.frame(regular(spacing, 5), gap=3001)

    model = link.model()
    out = model.run(first + second)
    assert [block.frame_start for block in out] == [True] + [False] * 8 + [True] + [False] * 8
    assert not any(block.slip for block in out)

    # without the restart the first step of the new frame would be tested against the old one
    steps = [entry.step for entry in model.trace if entry.step is not None]
    assert abs(steps[4] - steps[3]) > cfg.thr

    errors = _data_errors(out, sent_first + sent_second)
    assert np.sqrt(np.mean(errors**2)) < 0.04

    # the first pilot of each frame is rotated by its own end estimate
    for index in (0, 9):
        z = out[index].i + 1j * out[index].q
        symbols = (sent_first + sent_second)[index]
        assert abs(np.angle(np.sum(z[0::2] * np.conj(symbols[0::2])))) < 0.002


def test_two_slips_then_acceptance():
    spacing = 4
    cfg = default_config(P=spacing)
    interval = 512 * spacing
    before = np.deg2rad(-10) / interval
    after = np.deg2rad(60) / interval
    change = 3 * interval + 512
    link = Link(cfg, np.random.default_rng(6))
    link.time = -1000
    link.offset = lambda time: before * time + (after - before) * np.maximum(time - change, 0)
    blocks, sent = link.frame(regular(spacing, 8))
    model = link.model()
    out = model.run(blocks)

    # intervals 3 and 4 slip, interval 5 takes the new step
    slipped = [block.slip for block in out]
    assert slipped == [False] * 13 + [True] * 8 + [False] * 8
    assert model.slip_count == 2
    steps = [_radians(entry.step) for entry in model.trace if entry.step is not None]
    assert np.allclose(steps[:5], np.deg2rad(-10), atol=0.02)
    assert np.allclose(steps[5:], np.deg2rad(60), atol=0.02)

    settled = _data_errors(out[21:], sent[21:])
    assert np.sqrt(np.mean(settled**2)) < 0.05


def _plain_blocks(layout, gaps):
    cfg = default_config(P=2)
    link = Link(cfg, np.random.default_rng(8), offset=constant_offset(np.deg2rad(30), 2))
    blocks, _ = link.frame(layout)
    for block, gap in zip(blocks, gaps):
        block.gap_before = gap
    return link, blocks


def test_acceptance_and_frame_start():
    link, blocks = _plain_blocks("dpdpdpdp", [0, 5, 0, 0, 7, 0, 0, 0])
    model = link.model()
    out = model.run(blocks)

    # the leading data block and the one after a gap are dropped
    assert [entry.index for entry in model.trace] == [1, 2, 3, 5, 6, 7]
    assert [block.frame_start for block in out] == [True, False, False, True, False, False]
    assert [block.pilot for block in out] == [True, False, True, True, False, True]


def test_incomplete_intervals():
    link, blocks = _plain_blocks("pdpddppd", [0] * 8)
    model = link.model()
    out = model.run(blocks)
    trace = model.trace

    # a data block where the third pilot belongs leaves the rest of the frame on the start estimate
    assert [block.slip for block in out] == [False, False, False, True, True, True, True, True]
    for entry in trace[3:]:
        assert entry.theta == trace[2].phi_s
        assert entry.slope == 0
    assert model.slip_count == 0


def test_weights_unit_until_first_pilot_then_swap():
    link, blocks = _plain_blocks("pdpd", [0] * 4)
    model = link.model()
    model.run(blocks)
    trace = model.trace

    assert np.array_equal(trace[0].Z[0], trace[0].Y[0])
    assert np.array_equal(trace[0].Z[1], trace[0].Y[1])
    assert np.all(trace[0].weights_used[0] == 8192)
    assert not np.array_equal(trace[0].W[1], trace[2].W[1])
    for entry, pilot in ((trace[1], trace[0]), (trace[2], trace[0]), (trace[3], trace[2])):
        assert np.array_equal(entry.weights_used[0], pilot.W[0])
        assert np.array_equal(entry.weights_used[1], pilot.W[1])


def test_average_restarts_at_frame_start():
    cfg = default_config(P=2, alpha=3)
    link = Link(cfg, np.random.default_rng(9), offset=constant_offset(np.deg2rad(30), 2))
    first, _ = link.frame("pdp")
    second, _ = link.frame("pdp", gap=20)
    model = link.model()
    model.run(first + second)
    trace = model.trace

    hi, _ = trace[2].Hls
    ai, _ = trace[2].A
    previous, _ = trace[0].A
    assert not np.array_equal(hi, previous)
    assert np.array_equal(ai, previous + ((hi - previous) >> 3))
    assert np.array_equal(trace[3].A[0], trace[3].Hls[0])
    assert np.array_equal(trace[3].A[1], trace[3].Hls[1])


def test_reference_change_from_a_block():
    link, blocks = _plain_blocks("pdpdp", [0] * 5)
    changed = (link.ref_i.copy(), link.ref_q.copy())
    changed[0][5:40] = -changed[0][5:40]
    old = link.model()
    old.run(blocks)
    new = FdeModel(link.cfg, *changed)
    new.run(blocks)
    mixed = link.model()
    mixed.run(blocks, reference_changes={2: changed})

    for entry, expected in zip(mixed.trace, old.trace[:2] + new.trace[2:]):
        if entry.pilot:
            assert np.array_equal(entry.Hls[0], expected.Hls[0])
    assert not np.array_equal(old.trace[2].Hls[0], new.trace[2].Hls[0])
    with pytest.raises(ValueError):
        link.model().run(blocks[:1] + [Block(blocks[1].i, blocks[1].q, False, 5)], reference_changes={1: changed})


@pytest.mark.parametrize("amplitude", [AMPLITUDE, AMPLITUDE // 2])
def test_reference_words_fit_and_ignore_width(amplitude):
    cfg = default_config()
    pilot = pilot_samples(cfg.uw, cfg.seed, amplitude)
    words = [reference_words(*pilot, width) for width in range(12, 17)]
    for ri, rq in words:
        assert np.array_equal(ri, words[0][0]) and np.array_equal(rq, words[0][1])
    spectrum = np.abs(np.fft.fft(pilot[0] + 1j * pilot[1]))
    used = spectrum >= np.sqrt(np.mean(spectrum**2)) / 8
    assert np.all(np.maximum(np.abs(words[0][0]), np.abs(words[0][1]))[used] < 32767)
    assert np.all(words[0][0][~used] == 0) and np.all(words[0][1][~used] == 0)


def test_unit_channel_estimate():
    cfg = default_config(W=16, alpha=0)
    link = Link(cfg, np.random.default_rng(10), taps=((0, 1.0),))
    blocks, _ = link.frame("p")
    model = link.model()
    model.run(blocks)
    hi, hq = model.trace[0].Hls
    assert abs(np.median(hi[hi != 0]) - (1 << 24)) < (1 << 24) * 0.01
    assert np.median(np.abs(hq[hq != 0])) < (1 << 24) * 0.01


def test_rejects_wide_input():
    link, blocks = _plain_blocks("p", [0])
    blocks[0] = Block(np.full(512, 2048), np.zeros(512, dtype=np.int64), True)
    with pytest.raises(ValueError):
        link.model().run(blocks)

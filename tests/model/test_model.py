# ------------------------------------------------------------------
# test_model.py   Worked cases for the data path reference model
# ------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import chukar_model as cm  # noqa: E402


def window_trapezoid(samples, k, m):
    def x(i):
        return samples[i] if i >= 0 else 0

    return [sum(x(i) for i in range(n - k + 1, n + 1)) - sum(x(i) for i in range(n - 2 * k - m + 1, n - k - m + 1))
            for n in range(len(samples))]


def started_channel(k, m, threshold=50, baseline_shift=0, energy_shift=0):
    channel = cm.Channel(0)
    channel.start(cm.Shape(k=k, m=m, energy_shift=energy_shift), threshold=threshold,
                  baseline_shift=baseline_shift)
    return channel


# ------------------------------------------------------------------
# ADC capture
# ------------------------------------------------------------------

def test_capture_bit_order():
    assert cm.capture_sample(0b0000001, 0) == 1
    assert cm.capture_sample(0, 0b0000001) == 2
    assert cm.capture_sample(0b1000000, 0) == 1 << 12
    assert cm.capture_sample(0, 0b1000000) == 1 << 13
    for sample in range(1 << 14):
        assert cm.capture_sample(*cm.pad_bits(sample)) == sample


def test_capture_bus_channels():
    falling = 1 << 17
    rising = 1 << 27
    samples = cm.capture_bus(falling, rising, 0b0100)
    assert samples == [(0, 0), (0, 0), (1 << 6, 1), (1 << 13, 0)]


# ------------------------------------------------------------------
# Filters
# ------------------------------------------------------------------

def test_step_k20_m5_gives_20a():
    k, m, height, n0 = 20, 5, 100, 200
    channel = started_channel(k, m)
    samples = cm.steps(400, 1000, [(n0, height)])
    energies, trace = cm.run_channel(channel, samples)

    assert energies == [k * height]
    assert trace == window_trapezoid(samples, k, m)
    assert [trace[n0 + i] for i in range(k)] == [(i + 1) * height for i in range(k)]
    assert trace[n0 + k - 1:n0 + k + m] == [k * height] * (m + 1)
    assert trace[n0 + k + m] == (k - 1) * height
    assert trace[n0 + 2 * k + m - 2] == height
    assert trace[n0 + 2 * k + m - 1:] == [0] * (len(trace) - n0 - 2 * k - m + 1)


def test_step_without_flat_top():
    k, height, n0 = 20, 100, 200
    channel = started_channel(k, 0)
    samples = cm.steps(400, 1000, [(n0, height)])
    energies, trace = cm.run_channel(channel, samples)

    assert energies == [k * height]
    assert trace == window_trapezoid(samples, k, 0)
    assert trace[n0 + k - 2] == (k - 1) * height
    assert trace[n0 + k - 1] == k * height
    assert trace[n0 + k] == (k - 1) * height


def test_energy_shift():
    channel = started_channel(20, 5, energy_shift=2)
    energies, _ = cm.run_channel(channel, cm.steps(400, 1000, [(200, 100)]))
    assert energies == [500]


@pytest.mark.parametrize("k, m", [(20, 5), (16, 8), (1, 0), (200, 55)])
def test_dc_level_settles(k, m):
    channel = started_channel(k, m)
    samples = [1000] * (2 * k + m + 40)
    _, trace = cm.run_channel(channel, samples)

    assert trace == window_trapezoid(samples, k, m)
    assert trace[2 * k + m - 2] != 0
    assert all(value == 0 for value in trace[2 * k + m - 1:])
    assert channel.triggers == 0


# ------------------------------------------------------------------
# Restart
# ------------------------------------------------------------------

def test_restart_after_shape_write():
    channel = started_channel(20, 5, threshold=100)
    cm.run_channel(channel, [1000] * 300)
    assert channel.write_shape(cm.Shape(k=20, m=8))

    samples = cm.steps(400, 1000, [(14, 500), (300, 500)])
    energies, trace = cm.run_channel(channel, samples)

    assert trace == window_trapezoid(samples, 20, 8)
    assert 20000 not in energies
    assert energies == [10000]
    assert channel.triggers == 1


def test_restart_rules():
    channel = started_channel(20, 5)
    cm.run_channel(channel, [1000] * 50)
    assert channel.shaper.n == 50

    channel.set_acq_gate(False)
    assert channel.clock(1000) is None
    assert channel.shaper.n == 50
    channel.set_acq_gate(True)
    assert channel.shaper.n == 0

    cm.run_channel(channel, [1000] * 10)
    channel.set_enable(False)
    channel.set_enable(True)
    assert channel.shaper.n == 0

    cm.run_channel(channel, [1000] * 10)
    channel.set_soft_reset(True)
    cm.run_channel(channel, [1000] * 10)
    assert channel.shaper.n == 10
    channel.set_soft_reset(False)
    assert channel.shaper.n == 0

    cm.run_channel(channel, [1000] * 10)
    channel.write_threshold(70)
    channel.write_baseline_shift(3)
    assert channel.shaper.n == 10


def test_refused_shape_keeps_running():
    channel = started_channel(20, 5)
    cm.run_channel(channel, [1000] * 10)
    assert not channel.write_shape(cm.Shape(k=0, m=5))
    assert not channel.write_shape(cm.Shape(k=200, m=56))
    assert channel.shaper.shape == cm.Shape(k=20, m=5)
    assert channel.shaper.n == 10
    assert channel.write_shape(cm.Shape(k=200, m=55))
    assert channel.shaper.n == 0


def test_shape_register_fields():
    assert cm.Shape.from_register(0x0203_0810) == cm.Shape(k=16, m=8, fast_length=4, energy_shift=2)
    assert cm.Shape(k=16, m=8, fast_length=4, energy_shift=2).register() == 0x0203_0810


# ------------------------------------------------------------------
# Pile-up, baseline, energy clamp
# ------------------------------------------------------------------

def test_pileup_closer_than_k_plus_m():
    channel = started_channel(20, 5)
    energies, _ = cm.run_channel(channel, cm.steps(500, 1000, [(200, 100), (224, 200)]))
    assert energies == []
    assert (channel.triggers, channel.pileups, channel.events) == (2, 2, 0)


def test_pair_at_k_plus_m_is_kept():
    channel = started_channel(20, 5)
    energies, _ = cm.run_channel(channel, cm.steps(500, 1000, [(200, 100), (225, 200)]))
    assert energies == [2000, 4000]
    assert (channel.triggers, channel.pileups, channel.events) == (2, 0, 2)


def test_pileup_chain_rejects_every_trigger():
    channel = started_channel(20, 5)
    energies, _ = cm.run_channel(channel, cm.steps(600, 1000, [(200, 100), (220, 100), (240, 100), (400, 100)]))
    assert energies == [2000]
    assert (channel.triggers, channel.pileups, channel.events) == (4, 3, 1)


@pytest.mark.parametrize("baseline_shift", [0, 3])
def test_baseline_removes_ramp_offset(baseline_shift):
    k, m = 10, 4
    channel = started_channel(k, m, baseline_shift=baseline_shift)
    samples = [1000 + n for n in range(1500)] + [1200 + n for n in range(1500, 2000)]
    energies = []
    for n, sample in enumerate(samples):
        if n == 1500:
            assert channel.shaper.baseline == k * (k + m)
        energy = channel.clock(sample)
        if energy is not None:
            energies.append(energy)
    assert energies == [2000]


def test_energy_clamps():
    channel = started_channel(255, 0)
    energies, _ = cm.run_channel(channel, cm.steps(1200, 0, [(600, 1000)]))
    assert energies == [65535]

    k, m = 10, 4
    channel = started_channel(k, m, threshold=15)
    samples = [1000 + 3 * n for n in range(1500)] + [1000 + 3 * 1500 + 10] * 500
    energies, trace = cm.run_channel(channel, samples)
    assert trace[1500 + k - 1 + m // 2] < 3 * k * (k + m)
    assert energies == [0]


# ------------------------------------------------------------------
# Event FIFO and counters
# ------------------------------------------------------------------

def test_fifo_full_loses_events():
    channel = started_channel(20, 5)
    cm.run_channel(channel, cm.steps(1300, 1000, [(200 + 100 * i, 100) for i in range(10)]))
    assert (channel.triggers, channel.events, channel.lost) == (10, 8, 2)
    assert list(channel.fifo.entries) == [2000] * 8

    channel.set_soft_reset(True)
    assert len(channel.fifo) == 0
    assert (channel.triggers, channel.events, channel.lost) == (10, 8, 2)


def test_over_range_counted_while_acquiring():
    channel = started_channel(20, 5)
    channel.clock(16383, 1)
    channel.clock(16383, 1)
    channel.set_acq_gate(False)
    channel.clock(16383, 1)
    assert channel.over_range == 2


# ------------------------------------------------------------------
# Remap
# ------------------------------------------------------------------

def test_dither_sequence():
    dither = cm.Dither(0)
    assert [dither.next() for _ in range(11)] == [1, 2, 4, 8, 16, 32, 64, 129, 258, 516, 9]

    dither = cm.Dither(3)
    values = [dither.next() for _ in range(1023)]
    assert values[0] == 4
    assert sorted(values) == list(range(1, 1024))
    assert dither.next() == 4


def test_remap_arithmetic():
    assert cm.remap_position(1000, 32768, 0) == (31, 256)
    assert cm.remap_position(1000, 32768, -32001) == (-1, 1023)
    assert cm.remap_position(1000, 16384, 5) == (15, 645)
    assert cm.remap_bin(1000, 32768, 0, 255) == 32
    assert cm.remap_bin(1000, 32768, 0, 256) == 31


def test_remap_out_of_range_and_histogram_bin():
    datapath = cm.DataPath(4)
    datapath.set_hist_enable(0, True)

    datapath.offset[0] = 2047 * 1024 + 1023 - 32000
    datapath.channels[0].fifo.push(1000)
    datapath.drain()
    assert datapath.out_of_range[0] == 1
    assert datapath.spectrum.counted == 0

    datapath.offset[0] = -32000 - 1024
    datapath.channels[0].fifo.push(1000)
    datapath.drain()
    assert datapath.out_of_range[0] == 2

    datapath.offset[0] = 0
    datapath.channels[0].fifo.push(8000)
    datapath.drain()
    assert datapath.spectrum.bins[250] == 1
    assert datapath.histograms[0].bins[62] == 1
    assert datapath.histograms[0].skipped == 0


@pytest.mark.parametrize("lanes", [4, 2])
def test_dither_frequencies(lanes):
    rounds = 1023
    events = rounds * cm.FIFO_DEPTH
    for fraction, lower, upper in cm.dither_counts(lanes, rounds):
        expected = (fraction - 1) * rounds * cm.FIFO_DEPTH // 1023 if fraction else 0
        assert lower + upper == events
        assert upper == expected


def test_dither_long_run_mean():
    rounds = 1023 * 4
    counts = cm.dither_counts(4, rounds, offsets=(100, 200, 300, 400))
    for fraction, lower, upper in counts:
        assert abs(upper / (lower + upper) - fraction / 1024) < 1 / 1023


def test_two_lanes_share_alternately():
    datapath = cm.DataPath(2)
    assert [lane.channels for lane in datapath.lanes] == [(0, 1), (2, 3)]
    for c in range(cm.CHANNELS):
        datapath.channels[c].fifo.push(1000 + c)
    datapath.core_cycle()
    assert [len(channel.fifo) for channel in datapath.channels] == [0, 1, 0, 1]
    datapath.core_cycle()
    assert [len(channel.fifo) for channel in datapath.channels] == [0, 0, 0, 0]
    assert [lane.dither.state for lane in datapath.lanes] == [4, 8]


# ------------------------------------------------------------------
# Saturation and skips
# ------------------------------------------------------------------

def test_spectrum_saturates():
    datapath = cm.DataPath(4)
    datapath.spectrum.bins[250] = 0xFFFFFFFE
    datapath.channels[0].fifo.push(8000)
    datapath.drain()
    assert datapath.spectrum.bins[250] == 0xFFFFFFFF
    assert not datapath.spectrum.saturated

    for _ in range(2):
        datapath.channels[0].fifo.push(8000)
    datapath.drain()
    assert datapath.spectrum.bins[250] == 0xFFFFFFFF
    assert datapath.spectrum.saturated
    assert datapath.spectrum.counted == 3


def test_histogram_saturates():
    datapath = cm.DataPath(4)
    datapath.set_hist_enable(0, True)
    datapath.histograms[0].bins[62] = 65534
    for _ in range(3):
        datapath.channels[0].fifo.push(8000)
    datapath.drain()
    assert datapath.histograms[0].bins[62] == 65535
    assert datapath.spectrum.bins[250] == 3


def test_histogram_skips():
    datapath = cm.DataPath(4)
    datapath.channels[0].fifo.push(8000)
    datapath.drain()
    assert datapath.histograms[0].skipped == 1

    datapath.set_hist_enable(0, True)
    datapath.histograms[0].hold = True
    datapath.channels[0].fifo.push(8000)
    datapath.drain()
    assert datapath.histograms[0].skipped == 2
    assert datapath.histograms[0].bins[62] == 0
    assert datapath.spectrum.bins[250] == 2


# ------------------------------------------------------------------
# Peak fitter
# ------------------------------------------------------------------

def test_centroid_and_loop_filter_arithmetic():
    bins = [0] * cm.HISTOGRAM_BINS
    bins[10] = 3
    bins[12] = 1
    assert cm.window_sums(bins, (5, 20)) == (4, 42)
    assert cm.centroid(bins, (5, 20)) == 2688
    assert cm.centroid(bins, (11, 11)) is None
    bins[10] = 1
    bins[11] = 2
    assert cm.centroid(bins, (10, 11)) == 2730

    settings = cm.FitSettings(target1=1000, target2=2000, gain_shift=1, offset_shift=2)
    assert cm.loop_filter(32768, 0, 1005, 1997, settings) == (32772, -20)
    assert cm.loop_filter(32768, 0, 1000, 2003, settings) == (32766, 0)


def test_loop_filter_clamps():
    settings = cm.FitSettings(target1=0, target2=100000)
    assert cm.loop_filter(65000, 0, 0, 0, settings) == (65535, 0)
    settings = cm.FitSettings(target1=100000, target2=0)
    assert cm.loop_filter(1000, 2**21 - 6, 0, 0, settings) == (0, 2**21 - 1)
    settings = cm.FitSettings(target1=0, target2=0)
    assert cm.loop_filter(1000, -2**21 + 5, 100000, 100000, settings) == (1000, -2**21)


def test_fitter_converges():
    settings = cm.FitSettings(fit_count=4000, min_count=500, window1=(30, 80), window2=(120, 180),
                              target1=50 * 256, target2=150 * 256, gain_shift=1, offset_shift=1)
    history = cm.run_calibration(settings, iterations=16)
    errors = [max(abs(settings.target1 - result.centroid1), abs(settings.target2 - result.centroid2))
              for _, _, result in history]

    gain, offset, first = history[0]
    assert first.fitted
    assert first.gain > gain
    assert first.offset < offset
    assert all(later < earlier for earlier, later in zip(errors[:8], errors[1:8]))
    assert errors[-1] <= 16

    # lines at positions 201.5 and 601.5 put the bin-index centroids on target
    expected_gain = 400 * (1 << 20) / 12000
    expected_offset = (201.5 - 8000 * expected_gain / (1 << 20)) * 1024
    gain, offset, last = history[-1]
    assert abs(last.gain - expected_gain) < 0.001 * expected_gain
    assert abs(last.offset - expected_offset) < 1024


def test_fit_failure_keeps_gain_and_offset():
    settings = cm.FitSettings(fit_count=100, min_count=60, window1=(60, 64), window2=(120, 180),
                              target1=50 * 256, target2=150 * 256)
    datapath = cm.DataPath(4)
    datapath.set_hist_enable(0, True)
    datapath.calibration[0].enable = True
    datapath.calibration[0].settings = settings
    for i in range(100):
        datapath.channels[0].fifo.push(8000 if i < 30 else 19200)
        datapath.drain()

    calibration = datapath.calibration[0]
    assert len(calibration.history) == 1
    assert not calibration.history[0].fitted
    assert calibration.fit_failed
    assert calibration.fit_done == 1
    assert (datapath.gain[0], datapath.offset[0]) == (32768, 0)
    assert datapath.histograms[0].total == 0
    assert sum(datapath.histograms[0].bins) == 0


def test_fit_success_updates_registers():
    settings = cm.FitSettings(fit_count=100, min_count=40, window1=(60, 64), window2=(120, 180),
                              target1=62 * 256, target2=150 * 256)
    datapath = cm.DataPath(4)
    datapath.set_hist_enable(0, True)
    datapath.calibration[0].enable = True
    datapath.calibration[0].settings = settings
    for i in range(100):
        datapath.channels[0].fifo.push(8000 if i % 2 else 19200)
        datapath.drain()

    calibration = datapath.calibration[0]
    assert calibration.fit_done == 1
    assert not calibration.fit_failed
    assert (calibration.centroid1, calibration.centroid2) == (62 * 256, 150 * 256)
    assert (datapath.gain[0], datapath.offset[0]) == (32768, 0)


def test_fitter_serves_ready_channels_in_turn():
    settings = cm.FitSettings(fit_count=10, min_count=1, window1=(0, 100), window2=(100, 511))
    datapath = cm.DataPath(4)
    for c in (0, 1):
        datapath.set_hist_enable(c, True)
        datapath.calibration[c].enable = True
        datapath.calibration[c].settings = settings

    for _ in range(10):
        datapath.channels[1].fifo.push(8000)
        datapath.drain()
    assert [len(datapath.calibration[c].history) for c in (0, 1)] == [0, 1]

    for _ in range(9):
        datapath.histograms[0].add(100)
        datapath.histograms[1].add(100)
    datapath.histograms[0].add(1000)
    datapath.histograms[1].add(1000)
    datapath.core_cycle()
    datapath.core_cycle()
    assert [len(datapath.calibration[c].history) for c in (0, 1)] == [1, 2]

    for c in (0, 1):
        datapath.calibration[c].settings = cm.FitSettings()
    for _ in range(4):
        datapath.core_cycle()
    assert [len(datapath.calibration[c].history) for c in (0, 1)] == [3, 4]


# ------------------------------------------------------------------
# Time base
# ------------------------------------------------------------------

TIME_BASE_SHAPES = [(20, 5), (16, 8), (10, 0)]


def time_base_channel(k, m, decision_delay=0):
    channel = cm.Channel(0, decision_delay)
    channel.start(cm.Shape(k=k, m=m), threshold=50)
    return channel


def decisions(channel, samples):
    """Clock samples; return (n, trigger, live) for every sample decided."""
    decided = []
    for sample in samples:
        real, live, triggers = channel.real_time, channel.live_time, channel.triggers
        channel.clock(sample)
        if channel.real_time != real:
            decided.append((channel.shaper.n - 1, channel.triggers != triggers, channel.live_time != live))
    return decided


def expected_live(decided, k, m):
    triggers = [n for n, trigger, _ in decided if trigger]
    return [n >= 2 * k + m and not any(t <= n <= t + k + m - 1 for t in triggers) for n, _, _ in decided]


@pytest.mark.parametrize("k, m", TIME_BASE_SHAPES)
def test_settle_span_is_dead(k, m):
    settle = 2 * k + m
    channel = time_base_channel(k, m)
    cm.run_channel(channel, [1000] * settle)
    assert (channel.real_time, channel.live_time) == (settle, 0)

    channel.clock(1000)
    assert (channel.real_time, channel.live_time) == (settle + 1, 1)
    cm.run_channel(channel, [1000] * 100)
    assert (channel.real_time, channel.live_time) == (settle + 101, 101)


@pytest.mark.parametrize("k, m", TIME_BASE_SHAPES)
def test_single_trigger_dead_span(k, m):
    start = 2 * k + m + 30
    channel = time_base_channel(k, m)
    decided = decisions(channel, cm.steps(start + 100, 1000, [(start, 100)]))

    assert [n for n, trigger, _ in decided if trigger] == [start]
    dead = [n for n, _, live in decided if not live]
    assert dead == list(range(2 * k + m)) + list(range(start, start + k + m))
    assert channel.real_time == start + 100
    assert channel.real_time - channel.live_time == 2 * k + m + k + m


@pytest.mark.parametrize("k, m", TIME_BASE_SHAPES)
@pytest.mark.parametrize("count", [2, 3])
@pytest.mark.parametrize("spacing", ["short", "last_dead"])
def test_trigger_chain_extends_dead_span(k, m, count, spacing):
    gap = 5 if spacing == "short" else k + m - 1
    start = 2 * k + m + 30
    times = [start + i * gap for i in range(count)]
    channel = time_base_channel(k, m)
    decided = decisions(channel, cm.steps(times[-1] + 100, 1000, [(t, 100) for t in times]))

    assert [n for n, trigger, _ in decided if trigger] == times
    assert channel.pileups == count
    dead = [n for n, _, live in decided if not live]
    assert dead == list(range(2 * k + m)) + list(range(start, times[-1] + k + m))
    assert channel.real_time - channel.live_time == 2 * k + m + times[-1] - start + k + m


@pytest.mark.parametrize("k, m", TIME_BASE_SHAPES)
def test_trigger_after_dead_span_starts_own_span(k, m):
    start = 2 * k + m + 30
    times = [start, start + k + m]
    channel = time_base_channel(k, m)
    decided = decisions(channel, cm.steps(times[-1] + 100, 1000, [(t, 100) for t in times]))

    assert [n for n, trigger, _ in decided if trigger] == times
    assert channel.pileups == 0
    assert channel.real_time - channel.live_time == 2 * k + m + 2 * (k + m)


@pytest.mark.parametrize("k, m", [(20, 5), (4, 0)])
def test_time_base_wraps(k, m):
    channel = time_base_channel(k, m)
    cm.run_channel(channel, [1000] * (2 * k + m))
    channel.real_time = cm.COUNTER_MASK - 2
    channel.live_time = cm.COUNTER_MASK - 1
    cm.run_channel(channel, [1000] * 5)
    assert (channel.real_time, channel.live_time) == (2, 3)


@pytest.mark.parametrize("k, m", [(20, 5), (16, 8)])
def test_clear_inside_dead_span(k, m):
    start = 2 * k + m + 30
    channel = time_base_channel(k, m)
    samples = cm.steps(start + 100, 1000, [(start, 100)])
    cm.run_channel(channel, samples[:start + 3])
    channel.clear_counters()
    assert (channel.real_time, channel.live_time, channel.triggers) == (0, 0, 0)

    cm.run_channel(channel, samples[start + 3:])
    assert channel.real_time == 97
    assert channel.live_time == 97 - (k + m - 3)


@pytest.mark.parametrize("k, m", [(20, 5), (10, 0)])
def test_reset_clears_time_base(k, m):
    channel = time_base_channel(k, m)
    cm.run_channel(channel, [1000] * 200)
    channel.reset()
    assert (channel.real_time, channel.live_time) == (0, 0)


@pytest.mark.parametrize("k, m", [(20, 5), (10, 0)])
def test_soft_reset_keeps_time_base(k, m):
    channel = time_base_channel(k, m)
    cm.run_channel(channel, cm.steps(300, 1000, [(150, 100)]))
    kept = (channel.real_time, channel.live_time)
    assert kept == (300, 300 - (2 * k + m) - (k + m))

    channel.set_soft_reset(True)
    cm.run_channel(channel, cm.steps(40, 1100, [(10, 100)]))
    assert (channel.real_time, channel.live_time) == kept

    channel.set_soft_reset(False)
    assert channel.shaper.n == 0
    cm.run_channel(channel, [1100] * 200)
    assert channel.real_time == kept[0] + 200
    assert channel.live_time == kept[1] + 200 - (2 * k + m)


@pytest.mark.parametrize("k, m", [(20, 5), (16, 8)])
def test_delayed_decision_matches_and_drains_after_stop(k, m):
    samples = cm.steps(600, 1000, [(150, 100), (160, 100), (400, 100)])
    immediate = time_base_channel(k, m)
    cm.run_channel(immediate, samples)

    delayed = time_base_channel(k, m, cm.DECISION_DELAY)
    cm.run_channel(delayed, samples)
    assert delayed.real_time == len(samples) - cm.DECISION_DELAY

    delayed.set_acq_gate(False)
    cm.run_channel(delayed, [1000] * 20)
    counts = (delayed.real_time, delayed.live_time, delayed.triggers, delayed.pileups, delayed.events)
    assert counts == (immediate.real_time, immediate.live_time, immediate.triggers, immediate.pileups,
                      immediate.events)
    assert counts[:3] == (600, 600 - (2 * k + m) - (160 + k + m - 150) - (k + m), 3)


@pytest.mark.parametrize("k, m", [(20, 5), (16, 8)])
def test_shape_write_discards_pipeline(k, m):
    before, after = 300, 200
    channel = time_base_channel(k, m, cm.DECISION_DELAY)
    cm.run_channel(channel, cm.steps(before, 1000, [(before - 3, 100)]))
    assert channel.write_shape(cm.Shape(k=k, m=m))
    cm.run_channel(channel, [1100] * after)
    channel.set_acq_gate(False)
    cm.run_channel(channel, [1100] * 20)

    assert channel.real_time == before + after - cm.DECISION_DELAY - 1
    assert channel.triggers == 0
    assert channel.shaper.n == after - 1
    settle = 2 * k + m
    assert channel.live_time == (before - cm.DECISION_DELAY - settle) + (after - 1 - settle)


@pytest.mark.parametrize("k, m", [(20, 5), (10, 0)])
def test_soft_reset_discards_pipeline(k, m):
    channel = time_base_channel(k, m, cm.DECISION_DELAY)
    cm.run_channel(channel, cm.steps(200, 1000, [(197, 100)]))
    channel.set_soft_reset(True)
    cm.run_channel(channel, [1100] * 20)
    assert (channel.real_time, channel.triggers) == (200 - cm.DECISION_DELAY, 0)

    channel.set_soft_reset(False)
    cm.run_channel(channel, [1100] * 100)
    channel.set_acq_gate(False)
    cm.run_channel(channel, [1100] * 20)
    assert channel.real_time == 300 - cm.DECISION_DELAY
    assert channel.live_time == (200 - cm.DECISION_DELAY - (2 * k + m)) + (100 - (2 * k + m))


@pytest.mark.parametrize("k, m", [(20, 5), (16, 8), (10, 0)])
def test_dead_samples_follow_definition(k, m):
    generator = random.Random(k * 256 + m)
    channel = cm.Channel(0)
    channel.start(cm.Shape(k=k, m=m), threshold=15)
    decided = []
    for run in range(3):
        pulses = []
        time = generator.randint(0, 40)
        while time < 3000:
            pulses.append((time, generator.randint(20, 80)))
            time += generator.randint(1, 60)
        run_decided = decisions(channel, cm.steps(3000, 1000, pulses))
        assert sum(trigger for _, trigger, _ in run_decided) > 50
        assert [live for _, _, live in run_decided] == expected_live(run_decided, k, m)
        decided += run_decided
        channel.write_shape(cm.Shape(k=k, m=m))

    dead = sum(not live for _, _, live in decided)
    assert channel.real_time == len(decided) == 9000
    assert channel.real_time - channel.live_time == dead


# ------------------------------------------------------------------
# Whole path
# ------------------------------------------------------------------

def test_step_reaches_spectrum():
    datapath = cm.DataPath(4)
    datapath.set_hist_enable(0, True)
    datapath.channels[0].start(cm.Shape(k=20, m=5), threshold=50)
    for sample in cm.steps(400, 1000, [(200, 100)]):
        datapath.sample([sample, 0, 0, 0])
    assert datapath.spectrum.counted == 1
    assert datapath.spectrum.bins[63] == 1
    assert datapath.histograms[0].bins[15] == 1
    assert datapath.cycle == 920


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def test_command_line(capsys):
    assert cm.main(["all"]) == 0
    output = capsys.readouterr().out
    for name in cm.SCENARIOS:
        assert f"[{name}]" in output
    assert "energies [10000]" in output
    with pytest.raises(SystemExit):
        cm.main(["unknown"])

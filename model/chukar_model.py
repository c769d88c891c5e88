#!/usr/bin/env python3
# ------------------------------------------------------------------
# chukar_model.py   Reference model of the Chukar-DPP data path
# ------------------------------------------------------------------

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

CHANNELS = 4
PADS_PER_CHANNEL = 7
FIFO_DEPTH = 8
SPECTRUM_BINS = 2048
HISTOGRAM_BINS = 512
SPECTRUM_MAX = 0xFFFFFFFF
HISTOGRAM_MAX = 65535
ENERGY_MAX = 65535
GAIN_MAX = 65535
GAIN_RESET = 32768
OFFSET_MIN = -(1 << 21)
OFFSET_MAX = (1 << 21) - 1
DITHER_MASK = 0x3FF
COUNTER_MASK = 0xFFFFFFFF

# adc_dco periods from taking a sample to its trigger decision
DECISION_DELAY = 6

# core_clk cycles per adc_dco period, as 115/50
CORE_CYCLES_PER_TEN_SAMPLES = 23


def clamp(value, low, high):
    return max(low, min(high, value))


# ------------------------------------------------------------------
# ADC capture
# ------------------------------------------------------------------

def capture_sample(falling, rising):
    sample = 0
    for j in range(PADS_PER_CHANNEL):
        sample |= ((falling >> j) & 1) << (2 * j)
        sample |= ((rising >> j) & 1) << (2 * j + 1)
    return sample


def pad_bits(sample):
    falling = 0
    rising = 0
    for j in range(PADS_PER_CHANNEL):
        falling |= ((sample >> (2 * j)) & 1) << j
        rising |= ((sample >> (2 * j + 1)) & 1) << j
    return falling, rising


def capture_bus(falling_data, rising_data, rising_over_range):
    samples = []
    for c in range(CHANNELS):
        falling = (falling_data >> (PADS_PER_CHANNEL * c)) & 0x7F
        rising = (rising_data >> (PADS_PER_CHANNEL * c)) & 0x7F
        samples.append((capture_sample(falling, rising), (rising_over_range >> c) & 1))
    return samples


# ------------------------------------------------------------------
# Shaper
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Shape:
    k: int = 16
    m: int = 8
    fast_length: int = 4
    energy_shift: int = 0

    @classmethod
    def from_register(cls, word):
        return cls(k=word & 0xFF,
                   m=(word >> 8) & 0xFF,
                   fast_length=((word >> 16) & 0x7) + 1,
                   energy_shift=(word >> 24) & 0xF)

    def register(self):
        return self.k | (self.m << 8) | ((self.fast_length - 1) << 16) | (self.energy_shift << 24)

    def valid(self):
        return (1 <= self.k <= 255 and 0 <= self.m <= 255 and self.k + self.m <= 255
                and 1 <= self.fast_length <= 8 and 0 <= self.energy_shift <= 15)


@dataclass
class Trigger:
    time: int
    rejected: bool = False
    energy: int = 0


class Shaper:
    def __init__(self, shape=Shape(), threshold=0, baseline_shift=0):
        self.shape = shape
        self.threshold = threshold
        self.baseline_shift = baseline_shift
        self.restart()

    def restart(self):
        self.n = 0
        self.x = []
        self.d = []
        self.s = 0
        self.f = 0
        self.q = 0
        self.baseline = 0
        self.pending = []
        self.last_trigger = None
        self.live = False

    def step(self, sample):
        """Process x[n]; return (trigger, new pile-ups, event energy or None)."""
        k = self.shape.k
        m = self.shape.m
        length = self.shape.fast_length
        n = self.n

        # filters
        self.x.append(sample)
        delayed = self.x[n - k] if n >= k else 0
        difference = sample - delayed
        self.d.append(difference)
        delayed_difference = self.d[n - k - m] if n >= k + m else 0
        self.s += difference - delayed_difference
        fast = sample - self.x[n - length] if n >= length else 0

        # trigger
        settled = n >= 2 * k + m
        trigger = settled and fast > self.threshold and self.f <= self.threshold
        self.f = fast

        # pile-up
        pileups = 0
        if trigger:
            current = Trigger(n)
            for earlier in self.pending:
                if n - earlier.time < k + m:
                    current.rejected = True
                    if not earlier.rejected:
                        earlier.rejected = True
                        pileups += 1
            if current.rejected:
                pileups += 1
            self.pending.append(current)
            self.last_trigger = n

        # live time
        # A trigger makes itself and the next k+m-1 samples dead, and a later trigger restarts that span.
        self.live = settled and (self.last_trigger is None or n - self.last_trigger >= k + m)

        # baseline
        # The window includes sample n, so a trigger sample is never quiet, because s already holds the pulse.
        quiet = settled and (self.last_trigger is None or n - self.last_trigger >= 2 * k + m)
        if quiet:
            self.q += self.s - self.baseline
        self.baseline = self.q >> self.baseline_shift

        # energy sample
        for pending in self.pending:
            if n == pending.time + k - 1 + m // 2:
                pending.energy = clamp((self.s - self.baseline) >> self.shape.energy_shift, 0, ENERGY_MAX)

        # end of pile-up window
        energy = None
        if self.pending and n == self.pending[0].time + k + m - 1:
            decided = self.pending.pop(0)
            if not decided.rejected:
                energy = decided.energy

        self.n += 1
        return trigger, pileups, energy


# ------------------------------------------------------------------
# Channel and event FIFO
# ------------------------------------------------------------------

class EventFifo:
    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.entries = deque()

    def __len__(self):
        return len(self.entries)

    def push(self, energy):
        if len(self.entries) >= self.depth:
            return False
        self.entries.append(energy)
        return True

    def pop(self):
        return self.entries.popleft() if self.entries else None

    def clear(self):
        self.entries.clear()


class Channel:
    def __init__(self, index, decision_delay=0):
        self.index = index
        self.decision_delay = decision_delay
        self.acq_gate = False
        self.fifo = EventFifo()
        self.reset()

    def reset(self):
        self.enable = False
        self.soft_reset = False
        self.shaper = Shaper()
        self.fifo.clear()
        self.pipeline = deque()
        self.skip = False
        self.clear_counters()

    def clear_counters(self):
        self.triggers = 0
        self.pileups = 0
        self.events = 0
        self.lost = 0
        self.over_range = 0
        self.real_time = 0
        self.live_time = 0

    @property
    def acquiring(self):
        return self.enable and self.acq_gate and not self.soft_reset

    # With decision_delay = 0 a sample is decided as it is taken and a restart falls between two samples. With
    # DECISION_DELAY the channel follows the pins instead: a restart discards the samples still waiting for their
    # decision, and a SHAPE write while acquiring also skips the next sample.
    def restart(self):
        self.shaper.restart()
        self.pipeline.clear()

    # control
    def set_enable(self, level):
        if level and not self.enable and self.acq_gate:
            self.restart()
        self.enable = level

    def set_acq_gate(self, level):
        if level and not self.acq_gate and self.enable:
            self.restart()
        self.acq_gate = level

    def set_soft_reset(self, level):
        if level:
            self.fifo.clear()
            self.pipeline.clear()
            self.skip = False
        if self.soft_reset and not level:
            self.restart()
        self.soft_reset = level

    def write_shape(self, shape):
        """Return False for a refused setting (STATUS.config_refused)."""
        if not shape.valid():
            return False
        self.shaper.shape = shape
        self.skip = self.decision_delay > 0 and self.acquiring
        self.restart()
        return True

    def write_threshold(self, threshold):
        self.shaper.threshold = threshold

    def write_baseline_shift(self, shift):
        self.shaper.baseline_shift = shift

    def start(self, shape=None, threshold=None, baseline_shift=None):
        if shape is not None:
            self.write_shape(shape)
        if threshold is not None:
            self.write_threshold(threshold)
        if baseline_shift is not None:
            self.write_baseline_shift(baseline_shift)
        self.set_enable(True)
        self.set_acq_gate(True)

    # one adc_dco period
    def clock(self, sample, over_range=0):
        taken = None
        if self.acquiring:
            if self.skip:
                self.skip = False
            else:
                taken = sample
                if over_range:
                    self.over_range += 1

        # samples already taken are still decided after a stop
        self.pipeline.append(taken)
        if len(self.pipeline) <= self.decision_delay:
            return None
        decided = self.pipeline.popleft()
        if decided is None:
            return None
        return self.decide(decided)

    def decide(self, sample):
        trigger, pileups, energy = self.shaper.step(sample)
        self.triggers += int(trigger)
        self.pileups += pileups
        self.real_time = (self.real_time + 1) & COUNTER_MASK
        if self.shaper.live:
            self.live_time = (self.live_time + 1) & COUNTER_MASK
        if energy is None:
            return None
        if self.fifo.push(energy):
            self.events += 1
        else:
            self.lost += 1
        return energy


# ------------------------------------------------------------------
# Remap
# ------------------------------------------------------------------

class Dither:
    def __init__(self, lane):
        self.state = lane + 1

    def next(self):
        value = self.state
        feedback = ((value >> 9) ^ (value >> 6)) & 1
        self.state = ((value << 1) | feedback) & DITHER_MASK
        return value


def remap_position(energy, gain, offset):
    position = ((energy * gain) >> 10) + offset
    return position >> 10, position & DITHER_MASK


def remap_bin(energy, gain, offset, u):
    whole, fraction = remap_position(energy, gain, offset)
    return whole + 1 if u < fraction else whole


class RemapLane:
    def __init__(self, index, channels):
        self.index = index
        self.channels = channels
        self.dither = Dither(index)

    def channel_at(self, cycle):
        return self.channels[cycle % len(self.channels)]

    def remap(self, energy, gain, offset):
        return remap_bin(energy, gain, offset, self.dither.next())


# ------------------------------------------------------------------
# Sum spectrum and calibration histograms
# ------------------------------------------------------------------

class SumSpectrum:
    def __init__(self):
        self.clear()

    def clear(self):
        self.bins = [0] * SPECTRUM_BINS
        self.counted = 0
        self.saturated = False

    def add(self, bin_index):
        self.counted += 1
        if self.bins[bin_index] == SPECTRUM_MAX:
            self.saturated = True
        else:
            self.bins[bin_index] += 1


class CalHistogram:
    def __init__(self):
        self.enabled = False
        self.hold = False
        self.skipped = 0
        self.clear()

    def clear(self):
        self.bins = [0] * HISTOGRAM_BINS
        self.total = 0

    def add(self, bin_index):
        if self.hold or not self.enabled:
            self.skipped += 1
            return False
        i = bin_index >> 2
        if self.bins[i] < HISTOGRAM_MAX:
            self.bins[i] += 1
        self.total += 1
        return True


# ------------------------------------------------------------------
# Peak fitter
# ------------------------------------------------------------------

@dataclass
class FitSettings:
    fit_count: int = 0
    min_count: int = 0
    window1: tuple = (0, 0)
    window2: tuple = (0, 0)
    target1: int = 0
    target2: int = 0
    gain_shift: int = 0
    offset_shift: int = 0


@dataclass
class FitResult:
    fitted: bool
    centroid1: int
    centroid2: int
    gain: int
    offset: int


def window_sums(bins, window):
    low, high = window
    total = 0
    moment = 0
    for i in range(low, high + 1):
        total += bins[i]
        moment += i * bins[i]
    return total, moment


def centroid(bins, window):
    total, moment = window_sums(bins, window)
    return (256 * moment) // total if total else None


def loop_filter(gain, offset, centroid1, centroid2, settings):
    error1 = settings.target1 - centroid1
    error2 = settings.target2 - centroid2
    gain = clamp(gain + ((error2 - error1) >> settings.gain_shift), 0, GAIN_MAX)
    offset = clamp(offset + ((16 * error1) >> settings.offset_shift), OFFSET_MIN, OFFSET_MAX)
    return gain, offset


def fit_histogram(bins, settings, gain, offset):
    total1, _ = window_sums(bins, settings.window1)
    total2, _ = window_sums(bins, settings.window2)

    # an empty window never fits, even with MIN_COUNT = 0
    fits1 = total1 >= max(settings.min_count, 1)
    fits2 = total2 >= max(settings.min_count, 1)
    if not (fits1 and fits2):
        return FitResult(False, centroid(bins, settings.window1), centroid(bins, settings.window2), gain, offset)

    centroid1 = centroid(bins, settings.window1)
    centroid2 = centroid(bins, settings.window2)
    gain, offset = loop_filter(gain, offset, centroid1, centroid2, settings)
    return FitResult(True, centroid1, centroid2, gain, offset)


# ------------------------------------------------------------------
# Data path
# ------------------------------------------------------------------

@dataclass
class Calibration:
    enable: bool = False
    settings: FitSettings = field(default_factory=FitSettings)
    centroid1: int = 0
    centroid2: int = 0
    fit_done: int = 0
    fit_failed: bool = False
    history: list = field(default_factory=list)


class DataPath:
    def __init__(self, lanes=4, decision_delay=0):
        if lanes not in (2, 4):
            raise ValueError("N_LANES must be 2 or 4")
        self.lane_count = lanes
        self.channels = [Channel(c, decision_delay) for c in range(CHANNELS)]
        self.reset()

    def reset(self):
        per_lane = CHANNELS // self.lane_count
        self.lanes = [RemapLane(l, tuple(range(per_lane * l, per_lane * l + per_lane)))
                      for l in range(self.lane_count)]
        for channel in self.channels:
            channel.reset()
        self.gain = [GAIN_RESET] * CHANNELS
        self.offset = [0] * CHANNELS
        self.out_of_range = [0] * CHANNELS
        self.spectrum = SumSpectrum()
        self.histograms = [CalHistogram() for _ in range(CHANNELS)]
        self.calibration = [Calibration() for _ in range(CHANNELS)]
        self.fitter_next = 0
        self.cycle = 0
        self.phase = 0

    def set_hist_enable(self, channel, level):
        self.histograms[channel].enabled = level

    # back end
    def accumulate(self, lane, channel, energy):
        bin_index = lane.remap(energy, self.gain[channel], self.offset[channel])
        if not 0 <= bin_index < SPECTRUM_BINS:
            self.out_of_range[channel] += 1
            return bin_index
        self.spectrum.add(bin_index)
        self.histograms[channel].add(bin_index)
        return bin_index

    def core_cycle(self):
        for lane in self.lanes:
            channel = lane.channel_at(self.cycle)
            energy = self.channels[channel].fifo.pop()
            if energy is not None:
                self.accumulate(lane, channel, energy)
        self.fitter_step()
        self.cycle += 1

    def drain(self, limit=1000):
        for _ in range(limit):
            if not any(len(channel.fifo) for channel in self.channels):
                return
            self.core_cycle()
        raise RuntimeError("event FIFOs did not drain")

    # calibration loop
    def fitter_step(self):
        enabled = [c for c in range(CHANNELS) if self.calibration[c].enable]
        if not enabled:
            return None
        order = sorted(enabled, key=lambda c: (c - self.fitter_next) % CHANNELS)
        for c in order:
            if self.histograms[c].total >= self.calibration[c].settings.fit_count:
                self.fitter_next = (c + 1) % CHANNELS
                return self.fit(c)
        return None

    def fit(self, c):
        calibration = self.calibration[c]
        histogram = self.histograms[c]
        histogram.hold = True
        result = fit_histogram(histogram.bins, calibration.settings, self.gain[c], self.offset[c])
        histogram.clear()
        histogram.hold = False

        calibration.fit_done = (calibration.fit_done + 1) & 0xFF
        if result.fitted:
            calibration.centroid1 = result.centroid1
            calibration.centroid2 = result.centroid2
            self.gain[c] = result.gain
            self.offset[c] = result.offset
        else:
            calibration.fit_failed = True
        calibration.history.append(result)
        return result

    # one adc_dco period on every channel, then the core cycles that fall in it
    def sample(self, samples, over_range=(0, 0, 0, 0)):
        for c in range(CHANNELS):
            self.channels[c].clock(samples[c], over_range[c])
        self.phase += CORE_CYCLES_PER_TEN_SAMPLES
        while self.phase >= 10:
            self.phase -= 10
            self.core_cycle()


# ------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------

def steps(count, level, pulses):
    """DC level plus steps given as (sample, height)."""
    samples = []
    height = level
    pending = sorted(pulses)
    for n in range(count):
        while pending and pending[0][0] == n:
            height += pending.pop(0)[1]
        samples.append(height)
    return samples


def run_channel(channel, samples):
    energies = []
    trace = []
    for sample in samples:
        energy = channel.clock(sample)
        trace.append(channel.shaper.s)
        if energy is not None:
            energies.append(energy)
    return energies, trace


# ------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------

def scenario_capture():
    lines = []
    for sample in (0, 1, 2, 0x2000, 0x1555, 0x2AAA, 0x3FFF, 12345):
        falling, rising = pad_bits(sample)
        lines.append(f"sample {sample:5d}  falling 0x{falling:02x}  rising 0x{rising:02x}  "
                     f"captured {capture_sample(falling, rising):5d}")
    return lines


def scenario_step():
    lines = []
    for k, m in ((20, 5), (20, 0)):
        channel = Channel(0)
        channel.start(Shape(k=k, m=m), threshold=50)
        samples = steps(400, 1000, [(200, 100)])
        energies, trace = run_channel(channel, samples)
        top = trace[200 + k - 1:200 + k + m]
        lines.append(f"k {k:3d}  m {m:3d}  step 100  energies {energies}  "
                     f"flat top {top[0]} for {len(top)} samples  s at n0+2k+m-1 {trace[200 + 2 * k + m - 1]}")
    return lines


def scenario_dc():
    lines = []
    for k, m in ((20, 5), (16, 8), (4, 0)):
        channel = Channel(0)
        channel.start(Shape(k=k, m=m), threshold=50)
        _, trace = run_channel(channel, [1000] * (2 * k + m + 20))
        first_zero = next(n for n in range(len(trace)) if all(v == 0 for v in trace[n:]))
        lines.append(f"k {k:3d}  m {m:3d}  s = 0 from sample {first_zero} (2k+m-1 = {2 * k + m - 1})")
    return lines


def scenario_restart():
    channel = Channel(0)
    channel.start(Shape(k=20, m=5), threshold=100)
    run_channel(channel, [1000] * 300)
    channel.write_shape(Shape(k=20, m=8))
    energies, _ = run_channel(channel, steps(400, 1000, [(14, 500), (300, 500)]))
    return [f"after SHAPE write: triggers {channel.triggers}  energies {energies}  (10000 expected once, 20000 never)"]


def scenario_pileup():
    lines = []
    for spacing in (24, 25):
        channel = Channel(0)
        channel.start(Shape(k=20, m=5), threshold=50)
        energies, _ = run_channel(channel, steps(500, 1000, [(200, 100), (200 + spacing, 200)]))
        lines.append(f"spacing {spacing:3d}  triggers {channel.triggers}  pile-ups {channel.pileups}  "
                     f"energies {energies}")
    return lines


def scenario_time_base():
    lines = []
    k, m = 20, 5
    for pulses in ([(200, 100)], [(200, 100), (210, 100)], [(200, 100), (210, 100), (220, 100)]):
        channel = Channel(0)
        channel.start(Shape(k=k, m=m), threshold=50)
        run_channel(channel, steps(400, 1000, pulses))
        expected = 2 * k + m + pulses[-1][0] - pulses[0][0] + k + m
        lines.append(f"triggers at {[time for time, _ in pulses]}  real {channel.real_time}  live {channel.live_time}  "
                     f"dead {channel.real_time - channel.live_time}  (expected {expected})")
    return lines


def dither_counts(lanes, rounds, offsets=(0, -384, -511, 383)):
    """Events of 1000 + 100c on every channel; return (r, bin count, bin+1 count) per channel."""
    datapath = DataPath(lanes)
    energies = [1000 + 100 * c for c in range(CHANNELS)]
    datapath.offset = list(offsets)
    for _ in range(rounds):
        for c in range(CHANNELS):
            for _ in range(FIFO_DEPTH):
                datapath.channels[c].fifo.push(energies[c])
        datapath.drain()
    counts = []
    for c in range(CHANNELS):
        whole, fraction = remap_position(energies[c], datapath.gain[c], datapath.offset[c])
        counts.append((fraction, datapath.spectrum.bins[whole], datapath.spectrum.bins[whole + 1]))
    return counts


def scenario_dither():
    lines = []
    rounds = 1023
    for lanes in (4, 2):
        for c, (fraction, lower, upper) in enumerate(dither_counts(lanes, rounds)):
            expected = rounds * FIFO_DEPTH * max(fraction - 1, 0) // 1023
            lines.append(f"N_LANES {lanes}  channel {c}  r {fraction:4d}  bin {lower:5d}  bin+1 {upper:5d}  "
                         f"(expected {expected})")
    return lines


def scenario_fit():
    settings = FitSettings(fit_count=4000, min_count=500, window1=(30, 80), window2=(120, 180),
                           target1=50 * 256, target2=150 * 256, gain_shift=1, offset_shift=1)
    history = run_calibration(settings, iterations=16)
    lines = []
    for i, (gain, offset, result) in enumerate(history):
        lines.append(f"fit {i:2d}  c1 {result.centroid1:6d}  c2 {result.centroid2:6d}  "
                     f"G {gain:6d} -> {result.gain:6d}  O {offset:7d} -> {result.offset:7d}")
    return lines


def run_calibration(settings, iterations, energies=(8000, 20000), width=50, seed=1):
    """Feed two lines into channel 0; return (gain, offset, result) per fit."""
    generator = random.Random(seed)
    datapath = DataPath(4)
    datapath.set_hist_enable(0, True)
    datapath.calibration[0].enable = True
    datapath.calibration[0].settings = settings
    history = []
    while len(datapath.calibration[0].history) < iterations:
        gain, offset = datapath.gain[0], datapath.offset[0]
        fits = len(datapath.calibration[0].history)
        while len(datapath.calibration[0].history) == fits:
            for i in range(FIFO_DEPTH):
                line = energies[i % 2]
                datapath.channels[0].fifo.push(round(generator.gauss(line, width)))
            datapath.drain()
        history.append((gain, offset, datapath.calibration[0].history[-1]))
    return history


def scenario_saturation():
    datapath = DataPath(4)
    datapath.set_hist_enable(0, True)
    datapath.spectrum.bins[250] = SPECTRUM_MAX - 1
    datapath.histograms[0].bins[62] = HISTOGRAM_MAX - 1
    lines = []
    for i in range(3):
        datapath.channels[0].fifo.push(8000)
        datapath.drain()
        lines.append(f"event {i}  spectrum bin 250 0x{datapath.spectrum.bins[250]:08x}  "
                     f"saturated {datapath.spectrum.saturated}  histogram bin 62 {datapath.histograms[0].bins[62]}")
    return lines


SCENARIOS = {
    "capture": scenario_capture,
    "step": scenario_step,
    "dc": scenario_dc,
    "restart": scenario_restart,
    "pileup": scenario_pileup,
    "dither": scenario_dither,
    "fit": scenario_fit,
    "saturation": scenario_saturation,
    "time_base": scenario_time_base,
}


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Chukar-DPP data path reference model")
    parser.add_argument("scenario", choices=sorted(SCENARIOS) + ["all"])
    options = parser.parse_args(arguments)
    names = sorted(SCENARIOS) if options.scenario == "all" else [options.scenario]
    for name in names:
        print(f"[{name}]")
        for line in SCENARIOS[name]():
            print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

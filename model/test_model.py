#!/usr/bin/env python3
# Reference model self-test

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpd_model as dm

results = {"passed": 0, "failed": 0}


def check(name, seen, expected):
    if seen == expected:
        results["passed"] += 1
        print("pass  {}".format(name))
    else:
        results["failed"] += 1
        print("FAIL  {}: expected {}, seen {}".format(name, str(expected)[:120], str(seen)[:120]))


def unity_tables(num_taps):
    tables = [[(0, 0, 0, 0)] * dm.BINS for _ in range(num_taps)]
    tables[0] = [(dm.UNITY, 0, 0, 0)] * dm.BINS
    return tables


def pipelined_adapt(shadow, updates, mag_shift, mu_shift, bypass_depth):
    """Read-modify-write loop whose read misses the three writes before it, with a bypass of given depth."""
    in_flight = []
    for references, fb in updates:
        error = (references[0][0] - fb[0], references[0][1] - fb[1])
        results_now = []
        for tap, reference in enumerate(references):
            bin_index, delta_gain, delta_slope = dm.update_terms(error, reference, mag_shift, mu_shift)
            # Take the newest matching update within the bypass depth, else the stale memory word
            base = shadow[tap][bin_index]
            for age, previous in enumerate(reversed(in_flight[-3:])):
                if previous[tap][0] == bin_index and age < bypass_depth:
                    base = previous[tap][1]
                    break
            gain_i, gain_q, slope_i, slope_q = base
            value = (dm.sat16(gain_i + delta_gain[0]), dm.sat16(gain_q + delta_gain[1]),
                     dm.sat16(slope_i + delta_slope[0]), dm.sat16(slope_q + delta_slope[1]))
            results_now.append((bin_index, value))
        in_flight.append(results_now)
        # Land the write of the update three places earlier
        if len(in_flight) > 3:
            for tap, (bin_index, value) in enumerate(in_flight[-4]):
                shadow[tap][bin_index] = value
    for landed in in_flight[-3:]:
        for tap, (bin_index, value) in enumerate(landed):
            shadow[tap][bin_index] = value
    return shadow


def sample_for_bin(bin_index, mag_shift):
    level = bin_index * 1024 + 512
    return int(np.sqrt(level * (1 << mag_shift))), 0


# Quantizer corners
check("quantize -8192,-8192 shift 11 clamps", dm.quantize(-8192, -8192, 11), (63, 1023))
check("quantize -8192,-8192 shift 0 clamps", dm.quantize(-8192, -8192, 0), (63, 1023))
check("quantize 8191,8191 shift 11", dm.quantize(8191, 8191, 11), (63, 1008))
check("quantize -8192,8191 shift 11", dm.quantize(-8192, 8191, 11), (63, 1016))
check("quantize 8191,-8192 shift 10 clamps", dm.quantize(8191, -8192, 10), (63, 1023))
check("quantize zero", dm.quantize(0, 0, 11), (0, 0))
check("quantize one shift 0", dm.quantize(1, 0, 0), (0, 1))
check("quantize shift 15", dm.quantize(-8192, -8192, 15), (4, 0))

# Interpolator and output rounding
check("interpolate saturates high and low", dm.interpolate((32767, -32768, 32767, -32768), 1023), (32767, -32768))
check("interpolate floors a negative slope", dm.interpolate((0, 0, -1, -1), 1), (-1, -1))
check("interpolate at frac 512", dm.interpolate((100, -100, 1000, -1000), 512), (600, -600))
check("round half up", [dm.round_output(v) for v in (2047, 2048, -2048, -2049)], [0, 1, 0, -1])
check("output saturates", [dm.round_output(v) for v in (1 << 30, -(1 << 30))], [32767, -32768])

# Predistorter
rng = np.random.default_rng(1)
stream = [(1, int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(200)]
outputs = dm.predistort(stream, unity_tables(2), 11, 2)
check("unity gain gives four times the input", all(o[1] == 4 * s[1] and o[2] == 4 * s[2] for o, s in zip(outputs, stream)), True)
tables = [[(32767, 0, 32767, 0)] * dm.BINS for _ in range(2)]
check("full-scale output saturates", dm.predistort([(1, -8192, -8192)] * 3, tables, 11, 2)[2][1:], (-32768, -32768))
tables = unity_tables(2)
tables[1] = [(dm.UNITY, 0, 0, 0)] * dm.BINS
bubbles = dm.predistort([(1, 100, 0), (0, 555, 555), (1, 7, 0)], tables, 11, 2)
check("bubble enters the taps as zero", [(o[0], o[1]) for o in bubbles], [(True, 400), (False, 400), (True, 28)])
check("invalid tables give no valid output", dm.predistort([(1, 5, 5)], tables, 11, 2, False)[0][0], False)

# Update terms and saturation
check("update error needs 17 bits", dm.wrap(-8192 - 32767, 17), -40959)
bin_index, delta_gain, delta_slope = dm.update_terms((-8192, -8192), (-8192, -8192), 11, 0)
check("update term saturates", (bin_index, delta_gain, delta_slope), (63, (32767, 0), (32735, 0)))
check("slope term of the most negative gain step", (-32768 * 1023) >> 10, -32736)

shadow = [[(16384, 0, 0, 0)] * dm.BINS for _ in range(2)]
updates = [([(-8192, -8192), (-8192, -8192)], (0, 0))] * 2000
gains = []
for update in updates:
    dm.apply_update(shadow, update[0], update[1], 11, 20)
    gains.append(shadow[0][63][0])
check("zero feedback saturates the gain without wrap", (min(gains) > 0, gains[-1], shadow[0][63][2]), (True, 32767, 32767))

# Sequential read-modify-write against pipelines with shallow bypass
for pattern in ("AAA", "ABA", "ABCA", "ABCDA"):
    bins = {"A": 9, "B": 20, "C": 33, "D": 47}
    updates = []
    previous = (0, 0)
    for symbol in pattern:
        sample = sample_for_bin(bins[symbol], 11)
        updates.append(([sample, previous], (sample[0] - 1500, 700)))
        previous = sample
    start = [[(1000 * (t + 1), -500, 300, 200)] * dm.BINS for t in range(2)]
    sequential = dm.adapt(dm.copy_tables(start), updates, 11, 14)
    three_deep = pipelined_adapt(dm.copy_tables(start), updates, 11, 14, 3)
    two_deep = pipelined_adapt(dm.copy_tables(start), updates, 11, 14, 2)
    check("{} sequential equals three-deep bypass".format(pattern), three_deep, sequential)
    if pattern == "ABCA":
        check("ABCA two-deep bypass loses an update", two_deep != sequential, True)

rng = np.random.default_rng(7)
updates = []
previous = (0, 0)
for _ in range(300):
    sample = sample_for_bin(int(rng.choice([9, 20, 33])), 11)
    updates.append(([sample, previous], (int(rng.integers(-4000, 4000)), int(rng.integers(-4000, 4000)))))
    previous = sample
start = [[(30000, -30000, 30000, -30000)] * dm.BINS for _ in range(2)]
check("random sequences with saturation", pipelined_adapt(dm.copy_tables(start), updates, 11, 12, 3),
      dm.adapt(dm.copy_tables(start), updates, 11, 12))

# Loop-delay pairing
stream = [(1, 10 * n, 0) for n in range(10)]
feedback = [(0, 0, 0)] * 3 + [(1, 0, 0)] * 10
pairs = dm.pair_updates(stream, feedback, 3, 2)
check("pairing with loop delay", [p[0][0][0] for p in pairs], [10 * n for n in range(10)])
check("pairing takes cycle-indexed taps", pairs[1][0], [(10, 0), (0, 0)])

# Commit sequencer
live = [[(0, 0, 0, 0)] * dm.BINS for _ in range(2)]
shadow = [[(b, b, b, b) for b in range(dm.BINS)] for _ in range(2)]
steps = list(dm.commit_steps(live, shadow))
bin_index, state = steps[10]
check("commit goes bin by bin", (state[1][10], state[1][11], state[0][0]), ((10, 10, 10, 10), (0, 0, 0, 0), (0, 0, 0, 0)))
check("commit ends with the shadow", steps[-1][1], shadow)

# Aligner
observations = [(1, 400, -800), (1, 800, 400), (0, 999, 999), (1, -4, 4)]
check("aligner unity", [z[1:] for z in dm.align(observations, 0, (0x4000, 0))], [(100, -200), (200, 100), (0, 0), (-1, 1)])
check("aligner half sample", dm.align(observations, 128, (0x4000, 0))[1][1:], (150, -50))
check("aligner phase quarter turn", dm.align(observations, 0, (0, 0x4000))[0][1:], (200, 100))
check("aligner saturates", dm.align([(1, -32768, -32768)], 0, (-32768, -32768))[0][1:], (0, 32767))
check("aligner invalid cycle", [z[0] for z in dm.align(observations, 0, (0x4000, 0))], [True, True, False, True])

print("{} passed, {} failed".format(results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)

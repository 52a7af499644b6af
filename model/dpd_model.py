# Predistortion reference model

import re
from pathlib import Path

BINS = 64
UNITY = 0x4000
FULL_SCALE = 8192


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def num_taps_from_package(root):
    text = (Path(root) / "rtl/chain/dpd_pkg.sv").read_text()
    return int(re.search(r"DPD_NUM_TAPS\s*=\s*(\d+)", text).group(1))


# Sample and word packing

def pack_sample(i, q):
    return ((q & 0x3FFF) << 14) | (i & 0x3FFF)


def unpack_sample(word):
    return wrap(word, 14), wrap(word >> 14, 14)


def pack_pair16(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_pair16(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def pack_entry(entry):
    gain_i, gain_q, slope_i, slope_q = entry
    word = 0
    for position, value in enumerate((gain_i, gain_q, slope_i, slope_q)):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_entry(word):
    return tuple(wrap(word >> (16 * position), 16) for position in range(4))


# Magnitude quantizer

def quantize(i, q, mag_shift):
    power = i * i + q * q
    level = min(power >> mag_shift, 65535)
    return level >> 10, level & 1023


# Interpolator and tap product

def interpolate(entry, frac):
    gain_i, gain_q, slope_i, slope_q = entry
    return (sat16(gain_i + ((frac * slope_i) >> 10)),
            sat16(gain_q + ((frac * slope_q) >> 10)))


def tap_product(gain, sample):
    g_i, g_q = gain
    x_i, x_q = sample
    return g_i * x_i - g_q * x_q, g_i * x_q + g_q * x_i


def round_output(total):
    return sat16((total + 2048) >> 12)


def predistort_sample(tap_samples, tables, mag_shift):
    """tap_samples[m] is x(n-m) as (I, Q); tables[m][bin] is an entry."""
    sum_i = 0
    sum_q = 0
    for tap, sample in enumerate(tap_samples):
        bin_index, frac = quantize(sample[0], sample[1], mag_shift)
        gain = interpolate(tables[tap][bin_index], frac)
        product = tap_product(gain, sample)
        sum_i += product[0]
        sum_q += product[1]
    return round_output(sum_i), round_output(sum_q)


def tap_history(stream, cycle, num_taps):
    """Cycle-indexed taps: a cycle without an accepted sample counts as zero."""
    taps = []
    for tap in range(num_taps):
        index = cycle - tap
        if index >= 0 and stream[index][0]:
            taps.append((stream[index][1], stream[index][2]))
        else:
            taps.append((0, 0))
    return taps


def predistort(stream, tables, mag_shift, num_taps, tables_valid=True):
    """stream is one (valid, I, Q) per cycle; returns one (valid, I, Q) per cycle."""
    result = []
    for cycle, (valid, _, _) in enumerate(stream):
        y_i, y_q = predistort_sample(tap_history(stream, cycle, num_taps), tables, mag_shift)
        result.append((bool(valid and tables_valid), y_i, y_q))
    return result


# Bin-update engine

def update_terms(error, reference, mag_shift, mu_shift):
    e_i, e_q = error
    r_i, r_q = reference
    bin_index, frac = quantize(r_i, r_q, mag_shift)
    q_i = e_i * r_i + e_q * r_q
    q_q = e_q * r_i - e_i * r_q
    delta_gain = (sat16(q_i >> mu_shift), sat16(q_q >> mu_shift))
    delta_slope = ((delta_gain[0] * frac) >> 10, (delta_gain[1] * frac) >> 10)
    return bin_index, delta_gain, delta_slope


def apply_update(shadow, tap_references, feedback, mag_shift, mu_shift):
    """One update; tap_references[0] is x_ref(n), feedback is z(n)."""
    error = (wrap(tap_references[0][0] - feedback[0], 17),
             wrap(tap_references[0][1] - feedback[1], 17))
    for tap, reference in enumerate(tap_references):
        bin_index, delta_gain, delta_slope = update_terms(error, reference, mag_shift, mu_shift)
        gain_i, gain_q, slope_i, slope_q = shadow[tap][bin_index]
        shadow[tap][bin_index] = (sat16(gain_i + delta_gain[0]),
                                  sat16(gain_q + delta_gain[1]),
                                  sat16(slope_i + delta_slope[0]),
                                  sat16(slope_q + delta_slope[1]))


def pair_updates(stream, feedback, loop_delay, num_taps):
    """A sample accepted at edge t meets the feedback registered at edge t + loop_delay."""
    updates = []
    for cycle, (valid, _, _) in enumerate(stream):
        late = cycle + loop_delay
        if not valid or late >= len(feedback) or not feedback[late][0]:
            continue
        references = tap_history(stream, cycle, num_taps)
        updates.append((references, (feedback[late][1], feedback[late][2])))
    return updates


def adapt(shadow, updates, mag_shift, mu_shift):
    """Apply updates strictly in the order they start, each one seeing every earlier one."""
    for references, fb in updates:
        apply_update(shadow, references, fb, mag_shift, mu_shift)
    return shadow


def copy_tables(tables):
    return [list(tap) for tap in tables]


# Commit sequencer

def commit_steps(live, shadow):
    """Yield the live tables after each bin of a commit, bin 0 first."""
    live = copy_tables(live)
    for bin_index in range(BINS):
        for tap in range(len(live)):
            live[tap][bin_index] = shadow[tap][bin_index]
        yield bin_index, copy_tables(live)


# Feedback aligner

def align(observations, frac, gain):
    """observations is one (valid, I, Q) per cycle in DAC scale; returns (valid, zI, zQ)."""
    gain_i, gain_q = gain
    previous = (0, 0)
    result = []
    for valid, obs_i, obs_q in observations:
        current = (obs_i, obs_q) if valid else (0, 0)
        delayed_i = ((256 - frac) * current[0] + frac * previous[0]) >> 8
        delayed_q = ((256 - frac) * current[1] + frac * previous[1]) >> 8
        z_i = sat16((gain_i * delayed_i - gain_q * delayed_q) >> 16)
        z_q = sat16((gain_i * delayed_q + gain_q * delayed_i) >> 16)
        result.append((bool(valid), z_i, z_q))
        previous = current
    return result

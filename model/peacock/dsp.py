# Beamspace signal processing

import math

import numpy as np

from .ble import ACCESS_ADDRESS, preamble_bits
from .fixed import rnd, sat, wrap

ELEMENTS = 8
BEAMS = 8
SAMPLES_PER_MULTIFRAME = 32
NCO_BITS = 10
CIC_BITS = 29
DEFAULT_NCO_INC = {37: 712, 38: 904, 39: 312}
CHANNELS = (37, 38, 39)
DEFAULT_AA_THRESH = 24
DEFAULT_PRE_THRESH = 64
HISTORY = 40
HOLD_OFF = 40
PHASE_SETS = {2: (0, 2), 3: (0, 1, 2), 4: (0, 1, 2, 3)}

# A packet's newest 8 access-address symbols hold about a quarter of aa_energy, and detection asks for an eighth
RECENT = 8
RECENT_SHARE = 8

# 256 * exp(-j*pi*m/4) with 181 for 256 * sqrt(2)/2
TRANSFORM_TABLE = [(256, 0), (181, -181), (0, -256), (-181, -181),
                   (-256, 0), (-181, 181), (0, 256), (181, 181)]


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def nco_tables():
    cosine = []
    sine = []
    for t in range(1 << NCO_BITS):
        angle = 2.0 * math.pi * t / (1 << NCO_BITS)
        cosine.append(round_half_away(511.0 * math.cos(angle)))
        sine.append(round_half_away(511.0 * math.sin(angle)))
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COSINE, SINE = nco_tables()


def spatial_transform(element_i, element_q):
    # Map element samples [..., 8] to beam samples [..., 8], exact sums then rnd and sat13
    element_i = np.asarray(element_i, dtype=np.int64)
    element_q = np.asarray(element_q, dtype=np.int64)
    table_re = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    table_im = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    for n in range(ELEMENTS):
        for k in range(BEAMS):
            table_re[n, k], table_im[n, k] = TRANSFORM_TABLE[(k * n) % 8]
    sum_re = element_i @ table_re - element_q @ table_im
    sum_im = element_i @ table_im + element_q @ table_re
    return sat(rnd(sum_re, 11), 13), sat(rnd(sum_im, 11), 13)


def mix(beam_i, beam_q, theta):
    cosine = COSINE[theta]
    sine = SINE[theta]
    mixed_i = rnd(beam_i * cosine + beam_q * sine, 9)
    mixed_q = rnd(beam_q * cosine - beam_i * sine, 9)
    return mixed_i, mixed_q


def cic(mixed):
    # Integrate along axis 0 (no delay inside the cascade), dump after position 31
    register = mixed
    for _ in range(3):
        register = wrap(np.cumsum(register, axis=0), CIC_BITS)
    dumped = register[SAMPLES_PER_MULTIFRAME - 1::SAMPLES_PER_MULTIFRAME]

    # Comb at 4 Msps with cleared delays
    for _ in range(3):
        previous = np.concatenate([np.zeros_like(dumped[:1]), dumped[:-1]], axis=0)
        dumped = wrap(dumped - previous, CIC_BITS)
    return rnd(dumped, 15)


def compensate(y):
    previous = np.concatenate([np.zeros_like(y[:1]), y[:-1]], axis=0)
    older = np.concatenate([np.zeros_like(y[:2]), y[:-2]], axis=0)
    return sat(rnd(-y + 10 * previous - older, 3), 12)


def down_convert(beam_i, beam_q, nco_inc, theta_start=0):
    # Convert beam samples [lines, ...] from a cleared state; return channel samples [lines/32, ...]
    beam_i = np.asarray(beam_i, dtype=np.int64)
    beam_q = np.asarray(beam_q, dtype=np.int64)
    lines = beam_i.shape[0]
    theta = (theta_start + nco_inc * np.arange(lines, dtype=np.int64)) % (1 << NCO_BITS)
    theta = theta.reshape((lines,) + (1,) * (beam_i.ndim - 1))
    mixed_i, mixed_q = mix(beam_i, beam_q, theta)
    channel_i = compensate(cic(mixed_i))
    channel_q = compensate(cic(mixed_q))
    return channel_i, channel_q


def storage8(value):
    return sat(rnd(np.asarray(value, dtype=np.int64), 4), 8)


def discriminate(sample_i, sample_q):
    # Cross product with the previous sample, cleared before the first
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    previous_i = np.concatenate([np.zeros_like(sample_i[:1]), sample_i[:-1]], axis=0)
    previous_q = np.concatenate([np.zeros_like(sample_q[:1]), sample_q[:-1]], axis=0)
    return sample_q * previous_i - sample_i * previous_q


def soft_values(discriminator):
    padded = np.concatenate([np.zeros(3, dtype=np.int64), discriminator])
    total = padded[3:] + padded[2:-1] + padded[1:-2] + padded[:-3]
    return sat(rnd(total, 13), 8)


def aa_weights():
    return np.array([1 if (ACCESS_ADDRESS >> k) & 1 else -1 for k in range(32)], dtype=np.int64)


def preamble_weights():
    return np.array([1 if bit else -1 for bit in preamble_bits()], dtype=np.int64)


def correlate(soft):
    # Metrics of the 40 symbols that end at every sample n, one symbol every 4 samples
    soft = np.asarray(soft, dtype=np.int64)
    count = len(soft)
    padded = np.concatenate([np.zeros(4 * (HISTORY - 1), dtype=np.int64), soft])
    base = 4 * (HISTORY - 1)
    aa_metric = np.zeros(count, dtype=np.int64)
    aa_energy = np.zeros(count, dtype=np.int64)
    recent_energy = np.zeros(count, dtype=np.int64)
    pre_metric = np.zeros(count, dtype=np.int64)
    for k, weight in enumerate(aa_weights()):
        delay = 4 * (31 - k)
        window = padded[base - delay:base - delay + count]
        aa_metric += weight * window
        aa_energy += np.abs(window)
        if k >= 32 - RECENT:
            recent_energy += np.abs(window)
    for i, weight in enumerate(preamble_weights()):
        delay = 4 * (HISTORY - 1 - i)
        pre_metric += weight * padded[base - delay:base - delay + count]
    return aa_metric, aa_energy, recent_energy, pre_metric


def detect(soft, corr_phases=4, aa_thresh=DEFAULT_AA_THRESH, pre_thresh=DEFAULT_PRE_THRESH,
           index_offset=0):
    """Return the detection records of one channel of one slice.

    Sample n of the model has the hardware sample index n + index_offset, whose
    value modulo 4 is the correlator phase. Each record gives the sample n that
    ends the last access-address symbol and the sample after which it is sent.
    """
    aa_metric, aa_energy, recent_energy, pre_metric = correlate(soft)
    phases = PHASE_SETS[corr_phases]
    records = []
    window_start = None
    candidates = []
    quiet_until = -1
    for n in range(len(soft)):
        phase = (n + index_offset) % 4
        hit = (phase in phases and n > quiet_until
               and 32 * aa_metric[n] >= aa_thresh * aa_energy[n]
               and RECENT_SHARE * recent_energy[n] >= aa_energy[n]
               and pre_metric[n] >= pre_thresh and aa_metric[n] > 0)
        if hit:
            if window_start is None:
                window_start = n
            candidates.append((int(aa_metric[n]), phase, n))
        if window_start is not None and n == window_start + 3:
            # Take the largest aa_metric, the lowest phase on a tie
            best = max(candidates, key=lambda c: (c[0], -c[1]))
            index = best[2]
            records.append({
                "sample": index,
                "sent": n,
                "phase": best[1],
                "aa_metric": int(aa_metric[index]),
                "aa_energy": int(aa_energy[index]),
                "recent_energy": int(recent_energy[index]),
                "pre_metric": int(pre_metric[index]),
            })
            quiet_until = n + HOLD_OFF
            window_start = None
            candidates = []
    return records


def channel_samples(element_i, element_q, nco_inc=None, theta_start=0):
    """Run the transform and the down-converter from a window opened at line 0.

    Return {channel: (I, Q)} with arrays [multiframes, beams] of 12-bit samples.
    """
    nco_inc = nco_inc or DEFAULT_NCO_INC
    beam_i, beam_q = spatial_transform(element_i, element_q)
    outputs = {}
    for channel in CHANNELS:
        outputs[channel] = down_convert(beam_i, beam_q, nco_inc[channel], theta_start)
    return outputs

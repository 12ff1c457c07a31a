#!/usr/bin/env python3
# Build the interframe and tied-end cases

import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from peacock import ble, cases, dsp
from peacock.combiner import CHANNEL_CODE, combine, packet_record, stored_samples

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_channel_cases.py"

SYMBOL_LINES = 128
T_IFS_LINES = 150 * SYMBOL_LINES
AMPLITUDE = 1000.0
NOISE_RMS = (3.0, 8.0)
HEADER = ble.ADV_NONCONN_IND | 0x40

# Noise after the last packet, as long as the correlators hold any of its symbols
SILENCE_LINES = 41 * SYMBOL_LINES

# Settings that the bench cannot see, as in make_packet_fields.py
NCO_STARTS = 128
INDEX_OFFSETS = 4
PHASE_COUNTS = (2, 3, 4)
WORKERS = 4

# Interframe case: a packet on each channel, then 150 us after its end a second one from another beam
INTERFRAME_SEED = 2501
INTERFRAME_FIRST = 256
INTERFRAME_STAGGER = 4 * SYMBOL_LINES
INTERFRAME_PAIRS = [
    {"channel": 37, "beams": (0, 5), "payloads": ([0x25, 0x02], [0x25, 0x03])},
    {"channel": 38, "beams": (2, 7), "payloads": ([0x26, 0x0A], [0x26, 0x03])},
    {"channel": 39, "beams": (4, 1), "payloads": ([0x27, 0x02], [0x27, 0x03])},
]

# Tied-end case: four slots, each a group of packets that start together and end in one sample
TIED_SEED = 2502
TIED_FIRST = 256
TIED_PRE_THRESH = 500
TIED_BEAMS = {37: 0, 38: 3, 39: 6}
TIED_SLOTS = [(37, 38, 39), (37, 38), (37, 39), (38, 39)]
TIED_STEP = 107 * SYMBOL_LINES
TIED_TAIL = 2 * SYMBOL_LINES


def interframe_plan():
    plan = []
    for index, pair in enumerate(INTERFRAME_PAIRS):
        start = INTERFRAME_FIRST + index * INTERFRAME_STAGGER
        for beam, payload in zip(pair["beams"], pair["payloads"]):
            plan.append({"channel": pair["channel"], "beam": beam, "start": start,
                         "pdu": [HEADER, len(payload)] + payload})
            start += air_lines(plan[-1]) + T_IFS_LINES
    return plan


def tied_plan():
    plan = []
    for slot, channels in enumerate(TIED_SLOTS):
        for channel in channels:
            payload = [0x20 + slot, channel - 37 + 0x37, 0xC3]
            plan.append({"channel": channel, "beam": TIED_BEAMS[channel], "start": TIED_FIRST + slot * TIED_STEP,
                         "pdu": [HEADER, len(payload)] + payload})
    return plan


def air_lines(packet):
    return SYMBOL_LINES * len(ble.air_bits(packet["pdu"], packet["channel"]))


def synthesize(plan, seed, tail):
    """Return element samples [lines, 8] and the plan with ends and CRC octets."""
    generator = np.random.default_rng(seed)
    lines = max(packet["start"] + air_lines(packet) for packet in plan) + tail
    lines = (lines + dsp.SAMPLES_PER_MULTIFRAME - 1) // dsp.SAMPLES_PER_MULTIFRAME * dsp.SAMPLES_PER_MULTIFRAME
    times = np.arange(lines)
    signal = np.zeros((lines, dsp.ELEMENTS), dtype=complex)
    sent = []
    for packet in plan:
        bits = ble.air_bits(packet["pdu"], packet["channel"])
        envelope, lead = ble.gfsk_burst(bits)
        first = packet["start"] - lead
        span = slice(first, first + len(envelope))
        carrier = np.exp(2j * np.pi * cases.offset_mhz(packet["channel"]) * times[span] / cases.LINE_RATE_MHZ)
        carrier *= np.exp(1j * generator.uniform(0.0, 2.0 * np.pi))
        signal[span] += (AMPLITUDE * envelope * carrier)[:, None] * cases.steering(packet["beam"])[None, :]
        crc = ble.crc24(ble.octets_to_bits(packet["pdu"]))
        sent.append(dict(packet, end=packet["start"] + air_lines(packet),
                         crc_octets=ble.bits_to_octets(ble.crc_bits(crc))))

    # Give each element noise of its own level
    rms = generator.uniform(NOISE_RMS[0], NOISE_RMS[1], dsp.ELEMENTS)
    noise = generator.normal(0.0, 1.0, signal.shape + (2,)) * rms[None, :, None]
    signal += noise[..., 0] + 1j * noise[..., 1]

    # Clip at 2047 either way, so that every sample has a negation in 12 bits
    element_i, element_q = cases.quantize(signal)
    clipped = np.mean((np.abs(element_i) >= 2047) | (np.abs(element_q) >= 2047))
    return np.clip(element_i, -2047, 2047), np.clip(element_q, -2047, 2047), sent, clipped


def expected_order(sent):
    # Packets leave in the order they end, the lower channel first on a tie
    return sorted(sent, key=lambda packet: (packet["end"], CHANNEL_CODE[packet["channel"]]))


def expected_record(packet):
    return packet_record({"channel": packet["channel"], "beam": packet["beam"], "second_beam": packet["beam"],
                          "crc_ok": True, "cut": False, "phase": 0, "length": len(packet["pdu"]),
                          "octets": packet["pdu"] + packet["crc_octets"]}, masked=True)


def aa_end_sample(packet):
    # Channel sample that ends the last access-address symbol, give or take the filters' delay
    return (packet["start"] + 40 * SYMBOL_LINES) // dsp.SAMPLES_PER_MULTIFRAME


def settings_of_start(arguments):
    beam_i, beam_q, start, sent, pre_thresh = arguments
    outputs = {}
    for channel in dsp.CHANNELS:
        increment = dsp.DEFAULT_NCO_INC[channel]
        outputs[channel] = dsp.down_convert(beam_i, beam_q, increment, (increment * start) % (1 << dsp.NCO_BITS))
    stored = stored_samples(outputs)
    soft = {}
    for channel in dsp.CHANNELS:
        channel_i, channel_q = outputs[channel]
        for beam in range(dsp.BEAMS):
            soft[channel, beam] = dsp.soft_values(dsp.discriminate(channel_i[:, beam], channel_q[:, beam]))

    order = expected_order(sent)
    results = []
    for corr_phases in PHASE_COUNTS:
        for index_offset in range(INDEX_OFFSETS):
            records = []
            for (channel, beam), values in soft.items():
                for record in dsp.detect(values, corr_phases, dsp.DEFAULT_AA_THRESH, pre_thresh, index_offset):
                    record.update({"beam": beam, "channel": channel})
                    records.append(record)

            # Split the records into those of a sent packet and the rest
            own = []
            outside = []
            for record in records:
                near = [packet for packet in sent if packet["channel"] == record["channel"]
                        and abs(record["sample"] - aa_end_sample(packet)) <= 4]
                (own if near else outside).append(record)

            # A record inside a packet's air time that does not belong to it would be dropped by any rule
            inside = [record for record in outside for packet in sent if packet["channel"] == record["channel"]
                      and packet["start"] // dsp.SAMPLES_PER_MULTIFRAME <= record["sample"]
                      <= packet["end"] // dsp.SAMPLES_PER_MULTIFRAME]

            # The records of the sent packets alone must give exactly the sent packets
            packets, dropped = combine(own, stored)
            problem = None
            if inside:
                problem = "channel %d detects at sample %d inside a packet" % (inside[0]["channel"], inside[0]["sample"])
            elif len(packets) != len(order) or dropped:
                problem = "%d packets and %d dropped records from %d sent" % (len(packets), len(dropped), len(order))
            else:
                for got, packet in zip(packets, order):
                    if (got["channel"] != packet["channel"] or got["beam"] != packet["beam"] or not got["crc_ok"]
                            or got["cut"] or got["octets"] != packet["pdu"] + packet["crc_octets"]):
                        problem = "channel %d packet from line %d decodes wrongly" % (packet["channel"], packet["start"])
                        break

            # Packets that start together must have their records in one sample
            samples = {}
            for got, packet in zip(packets, order):
                strongest = [record for record in got["records"] if record["beam"] == got["beam"]]
                samples.setdefault(packet["start"], set()).add(strongest[0]["sample"])
            split = [start for start, group in samples.items() if len(group) > 1]

            # With every record, note the sent packets that the rule loses
            everything, _ = combine(records, stored)
            good = sum(1 for got in everything if got["crc_ok"])
            results.append(((corr_phases << 16) | (index_offset << 8) | start, problem, split, len(outside),
                            len(order) - good))
    return results


def verify(name, element_i, element_q, sent, pre_thresh, tied):
    beam_i, beam_q = dsp.spatial_transform(element_i, element_q)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(settings_of_start,
                           [(beam_i, beam_q, start, sent, pre_thresh) for start in range(NCO_STARTS)])
    settings = [entry for entries in results for entry in entries]
    for label, problem, split, outside, lost in settings:
        where = "phases %d, index offset %d, NCO start %d" % (label >> 16, (label >> 8) & 0xFF, label & 0xFF)
        if problem:
            raise RuntimeError("%s with %s: %s" % (name, where, problem))
        if tied and split:
            raise RuntimeError("%s with %s: packets from line %s end in different samples" % (name, where, split))
        if tied and outside:
            raise RuntimeError("%s with %s: %d records come from no packet" % (name, where, outside))
    print("%s: %d settings decode every packet from its own records" % (name, len(settings)))

    # Report what the detection rule does with the silence, which the case does not prescribe
    for corr_phases in PHASE_COUNTS:
        chosen = [entry for entry in settings if entry[0] >> 16 == corr_phases]
        print("%s: with %d phases, %d of %d settings detect outside a packet and %d lose a packet"
              % (name, corr_phases, sum(1 for entry in chosen if entry[3]), len(chosen),
                 sum(1 for entry in chosen if entry[4])))


def build(name, plan, seed, tail, pre_thresh, tied):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    element_i, element_q, sent, clipped = synthesize(plan, seed, tail)
    path = os.path.join(folder, "elements.hex")
    cases.write_elements(path, "generated by %s: elements {I7,Q7,...,I0,Q0}, line 0 is sample position 0" % COMMAND,
                         element_i, element_q)
    print("%s: wrote %s (%d lines, %.1f %% of instants clipped)" % (name, path, element_i.shape[0], 100.0 * clipped))

    read_i, read_q = cases.read_elements(path)
    if not (np.array_equal(read_i, element_i) and np.array_equal(read_q, element_q)):
        raise RuntimeError("elements.hex does not read back")

    # The bench sends zeros after the last line, so the model sees silence there too
    silence = np.zeros((SILENCE_LINES, dsp.ELEMENTS), dtype=np.int64)
    verify(name, np.concatenate([read_i, silence]), np.concatenate([read_q, silence]), sent, pre_thresh, tied)

    order = expected_order(sent)
    values = [len(order)]
    for packet in order:
        words = expected_record(packet)
        values += [len(words)] + words
        print("%s: channel %d beam %d from line %d to %d, PDU %s" % (name, packet["channel"], packet["beam"],
              packet["start"], packet["end"], " ".join("%02x" % octet for octet in packet["pdu"])))
    path = os.path.join(folder, "packets.hex")
    cases.write_hex(path, "generated by %s: count, then per packet W and W record words in the order the packets end;"
                    " cycle, metrics, cfo, log, phase and second beam are 0" % COMMAND, values, 16)
    print("%s: wrote %s (%d packets)" % (name, path, len(order)))


def main():
    build("interframe", interframe_plan(), INTERFRAME_SEED, SILENCE_LINES, dsp.DEFAULT_PRE_THRESH, tied=False)
    build("tied_ends", tied_plan(), TIED_SEED, TIED_TAIL, TIED_PRE_THRESH, tied=True)


if __name__ == "__main__":
    main()

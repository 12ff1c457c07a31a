#!/usr/bin/env python3
# Reference model checks

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from peacock import ble, cases, dsp
from peacock.chain import receive

# ADV_NONCONN_IND from a random address with a Flags structure
ADDRESS = 0xC5A1B2C3D4E5
ADV_DATA = [0x02, 0x01, 0x06]

# Noise draw in which a window after the end of a packet on every channel passes every test but the recent energy
BACK_TO_BACK_SEED = 6


def polynomial_remainder(dividend, divisor):
    # Divide polynomials over GF(2) held as integers (bit j is x^j)
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def test_pdu_layout():
    pdu = ble.adv_nonconn_ind(ADDRESS, ADV_DATA)
    assert pdu == [0x42, 9, 0xE5, 0xD4, 0xC3, 0xB2, 0xA1, 0xC5, 0x02, 0x01, 0x06]
    assert ble.preamble_bits() == [0, 1, 0, 1, 0, 1, 0, 1]
    assert ble.access_address_bits()[:8] == [0, 1, 1, 0, 1, 0, 1, 1]


def test_crc():
    # Remainder of M(x) * x^24 + I(x) * x^N, M's first bit as the highest power
    pdu = ble.adv_nonconn_ind(ADDRESS, ADV_DATA)
    bits = ble.octets_to_bits(pdu)
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    generator = (1 << 24) | (1 << 10) | (1 << 9) | (1 << 6) | (1 << 4) | (1 << 3) | (1 << 1) | 1
    expected = polynomial_remainder((message << 24) ^ (ble.CRC_INIT << len(bits)), generator)
    register = ble.crc24(bits)
    assert register == expected

    # Check the received CRC leaves a zero register and a flipped bit does not
    assert ble.crc24(bits + ble.crc_bits(register)) == 0
    flipped = list(bits)
    flipped[13] ^= 1
    assert ble.crc24(flipped + ble.crc_bits(register)) != 0


def test_whitening():
    # Step x^t mod x^7 + x^4 + 1 from the seed polynomial and read position 6
    for channel in (37, 38, 39):
        state = 1 | sum(((channel >> (5 - i)) & 1) << (1 + i) for i in range(6))
        expected = []
        for _ in range(300):
            expected.append((state >> 6) & 1)
            state <<= 1
            if state & 0x80:
                state ^= 0x91
        sequence = ble.whitening_sequence(channel, 300)
        assert sequence == expected
        assert sequence[:127] == sequence[127:254]
        assert all(sequence[:127] != sequence[shift:shift + 127] for shift in range(1, 127))
    # Work the first outputs by hand from the channel 37 seed 1100101 (positions 0 to 6)
    assert ble.whitening_sequence(37, 7) == [1, 0, 1, 1, 0, 0, 0]

    # Check a whole advertising packet on air dewhitens to its PDU and CRC
    pdu = ble.adv_nonconn_ind(ADDRESS, ADV_DATA)
    air = ble.air_bits(pdu, 38)
    received = ble.whiten(air[40:], 38)
    assert ble.bits_to_octets(received[:8 * len(pdu)]) == pdu
    assert received[8 * len(pdu):] == ble.crc_bits(ble.crc24(ble.octets_to_bits(pdu)))


def test_transform():
    generator = np.random.default_rng(7)
    element_i = generator.integers(-2048, 2048, size=(4000, 8))
    element_q = generator.integers(-2048, 2048, size=(4000, 8))
    beam_i, beam_q = dsp.spatial_transform(element_i, element_q)
    reference = np.fft.fft(element_i + 1j * element_q, axis=1) / 8
    error = np.concatenate([np.abs(beam_i - reference.real), np.abs(beam_q - reference.imag)])
    assert error.max() <= 1.0, error.max()
    assert np.mean(error) < 0.3, np.mean(error)


def test_nco_and_channel_gain():
    assert dsp.COSINE[0] == 511 and dsp.SINE[256] == 511 and dsp.COSINE[512] == -511
    assert abs(dsp.SINE[512]) == 0 and dsp.COSINE[128] == 361

    # Put a plane wave at the centre of channel 38 and read back its level
    lines = np.arange(64 * 32)
    wave = 1000 * np.exp(2j * np.pi * -15.0 * lines / 128.0)
    signal = wave[:, None] * cases.steering(4)[None, :]
    element_i, element_q = cases.quantize(signal)
    channel_i, channel_q = dsp.channel_samples(element_i, element_q)[38]
    magnitude = np.hypot(channel_i[8:, 4], channel_q[8:, 4])
    assert np.all(np.abs(magnitude - 998) < 4), magnitude
    assert np.all(np.abs(channel_i[8:, 3]) <= 1)


def test_single_packet():
    # Send one packet and decode it at both correlator sizes
    pdu = ble.adv_nonconn_ind(ADDRESS, ADV_DATA)
    envelope, lead = ble.gfsk_burst(ble.air_bits(pdu, 39))
    lines = np.arange(640 * 32)
    signal = np.zeros((len(lines), 8), dtype=complex)
    span = slice(700 - lead, 700 - lead + len(envelope))
    burst = 700 * envelope * np.exp(2j * np.pi * 39.0 * lines[span] / 128.0)
    signal[span] = burst[:, None] * cases.steering(6)[None, :]
    element_i, element_q = cases.quantize(signal)
    for corr_phases in (4, 2):
        result = receive(element_i, element_q, corr_phases)
        assert len(result["packets"]) == 1
        packet = result["packets"][0]
        assert packet["crc_ok"] and packet["beam"] == 6 and packet["channel"] == 39
        assert packet["octets"][:len(pdu)] == pdu


def back_to_back(seed):
    """Return element samples with two packets on each advertising channel, 150 us apart.

    Each packet has a 2-octet payload and an element amplitude of 1000. The
    second starts 150 us after the last CRC symbol of the first and comes from
    another beam. Every element has its own noise of 3 to 8 LSB rms.
    """
    generator = np.random.default_rng(seed)
    lines = np.arange(420 * 128)
    signal = np.zeros((len(lines), 8), dtype=complex)
    sent = []
    for channel, beams, first_us in ((37, (0, 3), 10), (38, (2, 6), 30), (39, (4, 1), 50)):
        start = 128 * first_us
        for beam in beams:
            pdu = [0x42, 2] + [int(octet) for octet in generator.integers(0, 256, 2)]
            bits = ble.air_bits(pdu, channel)
            envelope, lead = ble.gfsk_burst(bits)
            span = slice(start - lead, start - lead + len(envelope))
            carrier = np.exp(2j * np.pi * cases.offset_mhz(channel) * lines[span] / 128.0)
            carrier *= np.exp(1j * generator.uniform(0.0, 2.0 * np.pi))
            signal[span] += (1000.0 * envelope * carrier)[:, None] * cases.steering(beam)[None, :]
            sent.append((channel, beam, pdu))
            start += 128 * (len(bits) + 150)
    sigma = generator.uniform(3.0, 8.0, 8)
    noise = generator.normal(0.0, 1.0, signal.shape + (2,)) * sigma[None, :, None]
    element_i, element_q = cases.quantize(signal + noise[..., 0] + 1j * noise[..., 1])
    return element_i, element_q, sent


def test_silence_after_packet():
    # Check the packets' tails open no collection and every packet is reported once
    element_i, element_q, sent = back_to_back(BACK_TO_BACK_SEED)
    for corr_phases, index_offset in ((4, 0), (2, 0), (2, 1), (2, 2), (2, 3)):
        result = receive(element_i, element_q, corr_phases, index_offset=index_offset)
        setting = "CORR_PHASES %d index offset %d" % (corr_phases, index_offset)
        assert not result["dropped"], "%s: %d records dropped" % (setting, len(result["dropped"]))
        reported = sorted((p["channel"], p["beam"], p["octets"][:4]) for p in result["packets"] if p["crc_ok"])
        assert reported == sorted(sent), "%s: reported %s" % (setting, reported)
        assert len(result["packets"]) == len(sent), "%s: %d reports" % (setting, len(result["packets"]))


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

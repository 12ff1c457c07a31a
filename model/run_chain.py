#!/usr/bin/env python3
# Run a case through the receive chain

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from peacock import cases, dsp
from peacock.chain import receive

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def report(result, aa_thresh, pre_thresh, verbose):
    for record in result["records"]:
        if verbose:
            print("  record channel %d beam %d phase %d sample %d: aa_metric %d aa_energy %d"
                  " (32*aa/energy %.1f against %d), recent_energy %d (energy/recent %.2f against 8),"
                  " pre_metric %d against %d"
                  % (record["channel"], record["beam"], record["phase"], record["sample"],
                     record["aa_metric"], record["aa_energy"],
                     32.0 * record["aa_metric"] / record["aa_energy"], aa_thresh,
                     record["recent_energy"], record["aa_energy"] / record["recent_energy"],
                     record["pre_metric"], pre_thresh))
    for record in result["dropped"]:
        print("  dropped record channel %d beam %d sample %d" % (record["channel"], record["beam"], record["sample"]))
    for packet in result["packets"]:
        if verbose:
            print("  packet channel %d beams %d,%d length %d crc %s cfo %d end %d: %s"
                  % (packet["channel"], packet["beam"], packet["second_beam"], packet["length"],
                     "correct" if packet["crc_ok"] else "WRONG", packet["cfo"], packet["end_sample"],
                     " ".join("%02x" % octet for octet in packet["octets"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?", default=os.path.join(ROOT, "tests", "cases", "packets"))
    parser.add_argument("--aa-thresh", type=int, default=dsp.DEFAULT_AA_THRESH)
    parser.add_argument("--pre-thresh", type=int, default=dsp.DEFAULT_PRE_THRESH)
    arguments = parser.parse_args()

    element_i, element_q = cases.read_elements(os.path.join(arguments.case, "elements.hex"))
    print("case %s: %d lines" % (arguments.case, element_i.shape[0]))

    # Try every sample-index offset and a few NCO start phases, since a testbench fixes neither
    failures = 0
    for corr_phases in (4, 2):
        worst = {}
        for index_offset in range(4):
            for theta_start in (0, 344, 680):
                result = receive(element_i, element_q, corr_phases, arguments.aa_thresh,
                                 arguments.pre_thresh, index_offset, theta_start)
                verbose = index_offset == 0 and theta_start == 0
                if verbose:
                    print("CORR_PHASES %d, index offset 0, NCO start 0:" % corr_phases)
                report(result, arguments.aa_thresh, arguments.pre_thresh, verbose)
                good = [p for p in result["packets"] if p["crc_ok"]]
                # Every record must join a packet, and every packet must pass its CRC
                joined = sum(len(packet["records"]) for packet in result["packets"])
                if len(good) != len(result["packets"]) or result["dropped"] or joined != len(result["records"]):
                    failures += 1
                for packet in result["packets"]:
                    record = [r for r in packet["records"] if r["beam"] == packet["beam"]][0]
                    ratio = 32.0 * record["aa_metric"] / record["aa_energy"]
                    key = (packet["channel"], packet["beam"])
                    previous = worst.get(key, (99.0, 1 << 20, 0))
                    worst[key] = (min(previous[0], ratio), min(previous[1], record["pre_metric"]),
                                  previous[2] + int(packet["crc_ok"]))
        print("CORR_PHASES %d over 4 index offsets and 3 NCO start phases:" % corr_phases)
        for (channel, beam), (ratio, pre, decoded) in sorted(worst.items()):
            print("  channel %d beam %d: lowest 32*aa/energy %.1f against %d, lowest pre_metric %d"
                  " against %d, CRC correct in %d of 12 runs"
                  % (channel, beam, ratio, arguments.aa_thresh, pre, arguments.pre_thresh, decoded))
    print("%d passed, %d failed" % (24 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

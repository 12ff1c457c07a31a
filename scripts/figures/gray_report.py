#!/usr/bin/env python3
"""Gray pointer skew report from the figures-gray logs"""

import argparse
import filecmp
import os
import re
import sys
import textwrap

CORNER_NAMES = {"slow": "SS", "fast": "FF"}
LEVELS = ("lane_slice", "peacock_bae")
PLACEMENTS = [str(lane) for lane in range(8)]

LABEL = r"(?P<label>slice(?: \d+)?|top) (?P<name>\S+)"
LINE_FORMS = {
    "loading": re.compile(r"^-- loading (\S+) from (\S+) at (\S+)$"),
    "parasitics": re.compile(r"^note (\S+) parasitics: (.+)$"),
    "view": re.compile(r"^note slice timing view (\S+)$"),
    "limit": re.compile(r"^note limit (delay|skew) ([\d.]+) ps from (.+)$"),
    "rtl_bus": re.compile(r"^     RTL bus: (\w+)\.(\w+) into (\w+) \((\d+) bits\)$"),
    "bit": re.compile(r"^     " + LABEL + r" bit (\d+): arrival (-?[\d.]+) ps, delay (-?[\d.]+) ps$"),
    "bus": re.compile(r"^     " + LABEL + r": launched by (\S+), pin latency (-?[\d.]+) ps, "
                      r"D arrivals (-?[\d.]+) to (-?[\d.]+) ps$"),
    "verdict": re.compile(r"^(?P<verdict>PASS|FAIL) " + LABEL + r" (?P<figure>bit-to-bit skew|pointer to synchronizer) "
                          r"(?P<value>-?[\d.]+) ps \(limit (?P<limit>[\d.]+) ps\)$"),
    "end": re.compile(r"^figures-gray: (passed|FAILED) \((.+)\)$"),
}


class ReportError(Exception):
    pass


def progress(text):
    print(f"-- {text}", flush=True)


def placement_of(label):
    """Placement of a bus from its label: the slice alone, a lane, or the top"""
    if label == "slice":
        return "alone"
    if label == "top":
        return "top"
    return label.split()[1]


def parse_log(path, level, corner):
    if not os.path.isfile(path):
        raise ReportError(f"no log {path}")
    run = {"database": None, "parasitics": None, "view": None, "limits": {},
           "rtl": {}, "buses": {}, "end": None}
    with open(path, encoding="utf-8", errors="replace") as log:
        lines = log.read().splitlines()

    for line in lines:
        if line.startswith("FAIL cannot run"):
            raise ReportError(f"{path}: {line}")
        form, match = None, None
        for name, pattern in LINE_FORMS.items():
            match = pattern.match(line)
            if match:
                form = name
                break

        # Lines of the check's own forms must parse
        if form is None:
            if re.match(r"^(PASS|FAIL) ", line) or re.match(r"^     (slice|top)\b", line):
                raise ReportError(f"{path}: unparsed line: {line}")
            if line.startswith("figures-gray:"):
                raise ReportError(f"{path}: unparsed line: {line}")
            continue

        if form == "loading":
            if match[1] != level or match[3] != corner:
                raise ReportError(f"{path} loads {match[1]} at {match[3]}, not {level} at {corner}")
            run["database"] = match[2]
        elif form == "parasitics":
            run["parasitics"] = match[2]
        elif form == "view":
            run["view"] = match[1]
        elif form == "limit":
            run["limits"][match[1]] = (float(match[2]), match[3])
        elif form == "rtl_bus":
            run["rtl"][match[3]] = {"source": match[2], "width": int(match[4])}
        elif form == "end":
            run["end"] = match[1]
        else:
            key = (placement_of(match["label"]), match["name"])
            bus = run["buses"].setdefault(key, {"bits": {}, "verdicts": {}})
            if form == "bit":
                bus["bits"][int(match[3])] = float(match[5])
            elif form == "bus":
                bus["launch"] = match[3]
                bus["latency"] = float(match[4])
            else:
                what = "skew" if match["figure"] == "bit-to-bit skew" else "delay"
                bus["verdicts"][what] = (match["verdict"], float(match["value"]), float(match["limit"]))

    # Every part of the run must be there
    if run["end"] is None:
        raise ReportError(f"{path} has no final verdict: the session did not finish")
    for key in ("database", "parasitics"):
        if run[key] is None:
            raise ReportError(f"{path} names no {key}")
    for key in ("delay", "skew"):
        if key not in run["limits"]:
            raise ReportError(f"{path} names no {key} limit")
    if not run["rtl"]:
        raise ReportError(f"{path} lists no RTL bus")
    return run


def bus_placements(run, level):
    """Placements of each measured bus, as a dict of bus name to list"""
    seen = {}
    for (placement, name) in run["buses"]:
        seen.setdefault(name, set()).add(placement)
    expected = {}
    for name, placements in seen.items():
        if level == "lane_slice":
            expected[name] = ["alone"]
        elif "top" in placements:
            expected[name] = ["top"]
        else:
            expected[name] = PLACEMENTS
    return expected


def check_buses(path, run, level):
    """Every RTL bus must be complete in every placement"""
    expected = bus_placements(run, level)
    measured = set()
    for name, placements in expected.items():
        instance = name.rsplit(".", 1)[-1]
        if instance not in run["rtl"]:
            raise ReportError(f"{path}: {name} is no bus of the RTL")
        if placements != ["top"]:
            measured.add(instance)
        width = run["rtl"][instance]["width"]
        for placement in placements:
            bus = run["buses"].get((placement, name))
            if bus is None:
                raise ReportError(f"{path}: {name} has no figures in placement {placement}")
            if sorted(bus["bits"]) != list(range(width)):
                raise ReportError(f"{path}: {name} in placement {placement} has bits "
                                  f"{sorted(bus['bits'])}, not 0 to {width - 1}")
            if "launch" not in bus or set(bus["verdicts"]) != {"skew", "delay"}:
                raise ReportError(f"{path}: {name} in placement {placement} lacks its summary")
    for instance in run["rtl"]:
        if instance not in measured:
            raise ReportError(f"{path}: {instance} was not measured in the slices")


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bus_title(run, name):
    rtl = run["rtl"][name.rsplit(".", 1)[-1]]
    return f"``{rtl['source']}``"


def worse(record, value, what, placement):
    """Keep the largest figure, with every placement where it occurs"""
    shown = f"{value:.1f}"
    if record is None or float(shown) > float(record[1]):
        return (value, shown, what, [placement])
    if shown == record[1] and what == record[2]:
        record[3].append(placement)
    return record


def placement_text(placements):
    """Placements as text, such as 'alone, 0 to 7'"""
    lanes = [placement for placement in PLACEMENTS if placement in placements]
    where = [own for own in ("alone", "top") if own in placements]
    if lanes == PLACEMENTS:
        where.append("0 to 7")
    elif lanes:
        where.append(", ".join(lanes))
    return ", ".join(where)


def placement_prose(placements):
    """Placements as a phrase, such as 'in the slice alone and in every placement'"""
    lanes = [placement for placement in PLACEMENTS if placement in placements]
    parts = []
    if "alone" in placements:
        parts.append("in the slice alone")
    if "top" in placements:
        parts.append("in the top")
    if lanes == PLACEMENTS:
        parts.append("in every placement")
    elif lanes:
        parts.append("in slices " + ", ".join(lanes))
    return " and ".join(parts)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78).splitlines() + [""]


def same_file(first, second):
    if not (os.path.isfile(first) and os.path.isfile(second)):
        return False
    return filecmp.cmp(first, second, shallow=False)


def spef_path(parasitics):
    return parasitics[len("SPEF "):] if parasitics.startswith("SPEF ") else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="output folder of figures-gray")
    parser.add_argument("--corners", required=True, help="corners measured, such as 'slow fast'")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--slice-run", default="", help="run that built the slice database")
    parser.add_argument("--top-run", default="", help="run that built the top database")
    arguments = parser.parse_args()

    corners = arguments.corners.split()
    for corner in corners:
        if corner not in CORNER_NAMES:
            raise ReportError(f"unknown corner {corner}")
    if not corners:
        raise ReportError("no corner given")

    # Read the logs
    commit_path = os.path.join(arguments.folder, "gray_commit.txt")
    if not os.path.isfile(commit_path):
        raise ReportError(f"no {commit_path}")
    with open(commit_path, encoding="utf-8") as file:
        commit = file.read().strip()
    if not commit:
        raise ReportError(f"{commit_path} is empty")

    runs = {}
    for corner in corners:
        for level in LEVELS:
            path = os.path.join(arguments.folder, f"gray_{level}_{corner}.txt")
            progress(f"reading {path}")
            run = parse_log(path, level, corner)
            check_buses(path, run, level)
            if level == "peacock_bae" and run["view"] is None:
                raise ReportError(f"{path} names no slice timing view")
            runs[(level, corner)] = run

    # Rows of the summary tables, slice alone first, then the placements
    failures = []
    tables = {}
    bit_rows = {}
    worst = {}
    for corner in corners:
        rows = []
        worst_delay, worst_skew = None, None
        for level in LEVELS:
            run = runs[(level, corner)]
            expected = bus_placements(run, level)
            for name in sorted(expected, key=lambda name: bus_title(run, name)):
                for placement in expected[name]:
                    bus = run["buses"][(placement, name)]
                    title = bus_title(run, name)
                    skew = bus["verdicts"]["skew"]
                    delay = bus["verdicts"]["delay"]
                    failed = [what for what, verdict in (("skew", skew), ("delay", delay)) if verdict[0] == "FAIL"]
                    result = "FAIL " + ", ".join(failed) if failed else "PASS"
                    shown = {"alone": "slice alone", "top": "top"}.get(placement, f"slice {placement}")
                    rows.append([title, shown, str(len(bus["bits"])), bus["launch"],
                                 f"{bus['latency']:.1f}", f"{delay[1]:.1f}", f"{skew[1]:.1f}",
                                 f"{delay[2]:g} / {skew[2]:g}", result])
                    if failed:
                        failures.append(f"{title} {shown} at {CORNER_NAMES[corner]}: {', '.join(failed)} "
                                        f"(delay {delay[1]:.1f} ps, skew {skew[1]:.1f} ps)")
                    bit = max(bus["bits"], key=lambda bit: bus["bits"][bit])
                    worst_delay = worse(worst_delay, delay[1], f"{title} bit {bit}", placement)
                    worst_skew = worse(worst_skew, skew[1], title, placement)

                    # Per-bit delays, grouped where placements agree
                    delays = tuple(f"{bus['bits'][bit]:.1f}" for bit in sorted(bus["bits"]))
                    bit_rows.setdefault((corner, title, delays), []).append(placement)
        worst[corner] = (worst_delay, worst_skew)
        tables[corner] = rows

    # Sources
    slice_runs = [runs[("lane_slice", corner)] for corner in corners]
    top_runs = [runs[("peacock_bae", corner)] for corner in corners]
    limits = slice_runs[0]["limits"]
    for run in slice_runs + top_runs:
        if run["limits"]["delay"][0] != limits["delay"][0] or run["limits"]["skew"][0] != limits["skew"][0]:
            raise ReportError("the sessions read different limits")

    def parasitics_text(level_runs):
        shown = []
        for corner, run in zip(corners, level_runs):
            path = spef_path(run["parasitics"])
            shown.append(f"``{path}`` ({CORNER_NAMES[corner]})" if path else f"{run['parasitics']} ({CORNER_NAMES[corner]})")
        return ", ".join(shown)

    def database_text(level_runs):
        databases = sorted({run["database"] for run in level_runs})
        return ", ".join(f"``{database}``" for database in databases)

    same_parasitics = []
    if len(corners) == 2:
        for label, level_runs in (("slice", slice_runs), ("top", top_runs)):
            first, second = (spef_path(run["parasitics"]) for run in level_runs)
            if first and second and first != second and same_file(first, second):
                same_parasitics.append(label)

    slice_run = arguments.slice_run or f"built by make from commit {commit}"
    top_run = arguments.top_run or f"built by make from commit {commit}"
    corner_list = " and ".join(CORNER_NAMES[corner] for corner in corners)

    # Document
    text = []
    title = "Gray pointer skew"
    text += [title, "=" * len(title), ""]
    text += paragraph(
        f"This file is generated by ``scripts/figures/gray_report.py`` from the logs of "
        f"``make figures-gray`` (``scripts/figures/gray.tcl`` at commit {commit}). "
        "Rerun the target to change it.")
    text += paragraph(
        "The elastic buffer of every lane slice passes its write pointer (``write_gray_q``, "
        "launched by rx_clk) to core_clk and its read pointer (``read_gray_q``, launched by "
        "core_clk) to rx_clk as 6-bit Gray codes, each through a ``sync_cell``. The slice is "
        "hardened once and placed eight times in the top, so each bus is measured in the "
        f"slice alone and then in each placement, at {corner_list}, with one tool session "
        "for each level and corner.")
    text += [
        "Sources",
        "-------",
        "",
    ]
    text += [".. list-table::", "   :header-rows: 1", ""]
    sources = [["Level", "Run", "Database", "Parasitics"],
               ["lane_slice", slice_run, database_text(slice_runs), parasitics_text(slice_runs)],
               ["peacock_bae", top_run, database_text(top_runs), parasitics_text(top_runs)]]
    for row in sources:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    text.append("")
    views = ", ".join(f"``{run['view']}``" for run in top_runs)
    text += paragraph(f"The top sessions time the slices with the slice's Liberty views ({views}).")
    if same_parasitics:
        text += paragraph(
            f"The kit has one extraction rule set, so the SS and FF parasitics files of the "
            f"{' and '.join(same_parasitics)} are identical.")

    text += [
        "Method",
        "------",
        "",
        "The delay of a bit runs from the clock pin of the pointer register that",
        "launches it to the D pin of its synchronizer's first stage, with the latest",
        "arrivals of the corner and the constraints' 5% late derate. The skew of a",
        "bus is the spread of its bits' latest arrivals at those D pins, counted from",
        "the launch clock's source, so that it includes the clock skew between the",
        "pointer's flops.",
        "",
        "A slice's buses lie inside its hardened layout, which the top sees only",
        "through the slice's timing view. The top session therefore adds its own",
        "arrival of the launch clock at each slice's clock pin (pin latency below)",
        "to every D arrival of that slice. The shift is common to the bits of a bus,",
        "so the skew and the delays are those of the slice alone in every placement.",
        "The top's wires over the slices and the clock slew at each slice's pin are",
        "not in the slice's parasitics and were not measured.",
        "",
    ]
    text += paragraph(
        f"The limits are the specification's {limits['delay'][0]:g} ps of delay, read from "
        f"{limits['delay'][1]}, and {limits['skew'][0]:g} ps of skew, read from "
        f"{limits['skew'][1]}.")

    for corner in corners:
        heading = f"Results at {CORNER_NAMES[corner]}"
        text += [heading, "-" * len(heading), ""]
        worst_delay, worst_skew = worst[corner]
        text += paragraph(
            f"The worst delay is {worst_delay[1]} ps ({worst_delay[2]}, "
            f"{placement_prose(worst_delay[3])}) and the largest skew {worst_skew[1]} ps "
            f"({worst_skew[2]}, {placement_prose(worst_skew[3])}).")
        text += simple_table(
            ["Bus", "Placement", "Bits", "Launch", "Pin latency (ps)", "Worst delay (ps)",
             "Skew (ps)", "Limits (ps)", "Result"],
            tables[corner])
        text.append("")

    text += ["Delays by bit", "-------------", ""]
    width = max(len(key[2]) for key in bit_rows)
    rows = []
    for (corner, bus, delays), placements in bit_rows.items():
        rows.append([CORNER_NAMES[corner], bus, placement_text(placements)]
                    + list(delays) + [""] * (width - len(delays)))
    text += simple_table(["Corner", "Bus", "Placements"] + [f"Bit {bit} (ps)" for bit in range(width)], rows)
    text.append("")

    if failures:
        text += ["Failures", "--------", ""] + [f"* {line}" for line in failures] + [""]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", encoding="utf-8") as document:
        document.write("\n".join(text))
    progress(f"written {arguments.output}")

    for line in failures:
        print(f"gray_report: fails {line}")
    checks = sum(len(rows) for rows in tables.values())
    if failures:
        print(f"gray_report: FAILED ({len(failures)} of {checks} buses)")
        return 1
    print(f"gray_report: passed ({checks} buses)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"FAIL cannot run: {error}")
        print("gray_report: FAILED (could not run)")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTS = 0.63
DROP_LIMIT_PCT = 3.0
WINDOWS = [("SS", "busy"), ("SS", "idle"), ("TT", "busy"), ("TT", "idle")]
MACRO_MW = {cell: value for path in ("signoff/lsu.limits.toml", "signoff/lsu.toml")
            for cell, value in tomllib.loads(Path(path).read_text()).get("power", {}).get("macro_mw", {}).items()}


def fail(message):
    print(f"power_report: FAIL {message}")
    sys.exit(1)


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return None
    prefix = name.split(".")[0].split("[")[0]
    if re.match(r"(clkbuf|clkload|clock_(?!control$))", prefix):
        return "clock buffers and their dummy loads"
    if "." in name:
        return prefix
    return "cells without a unit prefix"


def read_groups(path):
    if not path.is_file():
        fail(f"no file {path}")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with path.open() as file:
        rows = csv.reader(file, delimiter="\t")
        if next(rows, None) != HEADER:
            fail(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number} has {len(row)} fields")
            group = group_of(row[0], row[1])
            if group is None:
                continue
            sums = groups[group]
            sums[0] += 1
            for index, value in enumerate(row[2:], start=1):
                sums[index] += float(value)
    if not groups:
        fail(f"{path} has no instance")
    return groups


def macro_counts(path):
    counts = collections.Counter()
    with path.open() as file:
        for row in csv.reader(file, delimiter="\t"):
            if row[1] in MACRO_MW:
                counts[row[1]] += 1
    return counts


def signoff_sections(folder, names):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"no sign-off report {report}")
    checks = json.loads(report.read_text()).get("checks", {})
    for name in names:
        result = checks.get(name)
        if result is None or result["status"] == "n/a" or any(item["status"] == "error" for item in result["items"]):
            fail(f"sign-off's {name} check did not run in {report}")


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def supply_pins(lef):
    if not lef.is_file():
        fail(f"no file {lef}")
    pins = {}
    net = None
    layer = None
    size = None
    for line in lef.open():
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            net = words[1] if words[1] in ("VDD", "VSS") else None
        elif words[:1] == ["OBS"] or (words[:1] == ["END"] and words[1:] == [net]):
            net = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and net:
            pins.setdefault(net, []).append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        fail(f"no SIZE in {lef}")
    return pins, size


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def edge_of(box, size):
    for edge, touching in (("north", box[3] >= size[1] - 0.001), ("south", box[1] <= 0.001),
                           ("west", box[0] <= 0.001), ("east", box[2] >= size[0] - 0.001)):
        if touching:
            return edge
    fail(f"supply pin {box} lies at no edge")


def edge_currents(path, pins, size):
    if not path.is_file():
        fail(f"no file {path}")
    per_pin = collections.Counter()
    with path.open() as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            if row[0] != row[3]:
                continue
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            for index, (layer, box) in enumerate(pins):
                if layer == row[0] and inside(box, x0, y0) != inside(box, x1, y1):
                    per_pin[index] += abs(float(row[6]))
    if not per_pin:
        fail(f"no current leaves a supply pin in {path}")
    edges = collections.defaultdict(list)
    for index, (layer, box) in enumerate(pins):
        edges[edge_of(box, size)].append(per_pin[index])
    return edges


def drop(log, voltages, ideal):
    if not log.is_file() or not voltages.is_file():
        fail(f"no file {log} or {voltages}")
    text = log.read_text()
    worst = re.search(r"Worstcase IR drop:\s*(\S+)", text)
    average = re.search(r"Average IR drop\s*:\s*(\S+)", text)
    if not worst or not average:
        fail(f"no IR report in {log}")
    farthest = None
    with voltages.open() as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            gap = abs(float(row[5]) - ideal)
            if farthest is None or gap > farthest[0]:
                farthest = (gap, row[0], row[3], row[4])
    if farthest is None:
        fail(f"no node in {voltages}")
    # the log rounds to 0.1 mV, so the worst drop is taken from the nodes
    return farthest[0] * 1e3, float(average.group(1)) * 1e3, farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--windows", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    # power by unit
    signoff_sections(args.signoff, ("power", "ir"))
    signoff = read_groups(args.signoff / "power" / "instances.tsv")
    windows = {key: read_groups(args.windows / f"{key[0]}.{key[1]}.tsv") for key in WINDOWS}
    names = sorted(set(signoff) | {name for groups in windows.values() for name in groups},
                   key=lambda name: (name == "macros", name.startswith(("clock buffers", "cells without")), name))
    rows = []
    totals = [0.0] * (1 + len(WINDOWS))
    for name in names:
        values = [signoff[name][4] if name in signoff else 0.0] + \
                 [windows[key][name][4] if name in windows[key] else 0.0 for key in WINDOWS]
        totals = [total + value for total, value in zip(totals, values)]
        cells = signoff[name][0] if name in signoff else windows[WINDOWS[0]][name][0]
        rows.append([f"``{name}``" if " " not in name else name, f"{cells:,}"] + [f"{value * 1e3:.3f}" for value in values])
    cell_totals = [total - (signoff["macros"][4] if index == 0 else windows[WINDOWS[index - 1]]["macros"][4])
                   for index, total in enumerate(totals)]
    added = sum(MACRO_MW[cell] * count for cell, count in macro_counts(args.signoff / "power" / "instances.tsv").items()) / 1e3
    totals[0] += added
    if MACRO_MW:
        rows.append(["specification's macro power, added by sign-off", ""] + [f"{added * 1e3:.3f}"] + ["not added"] * len(WINDOWS))
    rows.append(["standard cells", ""] + [f"{value * 1e3:.3f}" for value in cell_totals])
    rows.append(["total", ""] + [f"{value * 1e3:.3f}" for value in totals])
    header = ["group", "cells", "SS busy, sign-off (mW)"] + [f"{corner} {window} (mW)" for corner, window in WINDOWS]
    text = table(f"Power by unit, run {args.run}", header, rows)
    ratios = [f"{corner} {100 * cell_totals[1 + WINDOWS.index((corner, 'idle'))] / cell_totals[1 + WINDOWS.index((corner, 'busy'))]:.1f}%"
              for corner in ("SS", "TT")]
    text += f"\nIdle over busy standard-cell power: {', '.join(ratios)} (run {args.run}).\n\n"

    # current at the strap ends and drop
    pins, size = supply_pins(args.lef)
    current_rows = []
    drop_rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            fail(f"no {net} pin in {args.lef}")
        edges = edge_currents(args.signoff / "ir" / f"{net}.current.csv", pins[net], size)
        for edge, currents in edges.items():
            current_rows.append([net, edge, str(len(currents)), f"{sum(currents) * 1e3:.1f}",
                                 f"{max(currents) * 1e3:.2f}", f"{min(currents) * 1e3:.2f}"])
        worst, average, farthest = drop(args.signoff / "ir" / f"{net}.log", args.signoff / "ir" / f"{net}.voltage.csv",
                                       VOLTS if net == "VDD" else 0.0)
        limit = VOLTS * DROP_LIMIT_PCT * 10
        drop_rows.append([net, f"{worst:.1f} ({100 * worst / (VOLTS * 1e3):.2f}%)", f"{average:.1f}",
                          f"{limit:.1f}", f"{limit - worst:.1f}", f"``{farthest[1].replace(chr(92), '')}`` ({float(farthest[2]):.1f}, {float(farthest[3]):.1f})"])
    text += table(f"Current at the supply pins, SS workload, run {args.run}",
                  ["rail", "edge", "pins", "current (mA)", "largest pin (mA)", "smallest pin (mA)"], current_rows)
    text += "\n" + table(f"Static IR drop, SS workload, run {args.run}",
                         ["rail", "worst drop (mV)", "mean drop (mV)", "limit (mV)", "left to the chip (mV)", "worst at"],
                         drop_rows)
    print(text)
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()

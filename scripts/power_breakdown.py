#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
# scan and clock pins tie together cells of different units, so labels never spread over them
UNIT_EDGES_SKIP = {"SI", "SE", "CLK"}
LARGEST_NET = 16


def fail(message):
    print(f"power_breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table at {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a figure that is not a number")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-9) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            rows[plain(fields[0])] = (fields[1], *watts[:3])
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    if not directions:
        fail("the LEF files name no cell")
    return directions


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist at {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} holds no module")
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in {"input", "output", "inout", "wire", "assign"}:
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path} has no instances")
    return instances


def clock_tree(instances, directions, macros):
    """Cells that drive a net on the way to a register's or macro's clock pin, and the tree's dummy loads."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "OUTPUT":
                drivers[net] = name
    pending = [net for cell, pins in instances.values() for pin, net in pins.items()
               if pin == "CLK" or (cell in macros and pin == "clk")]
    seen, tree = set(), set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        cell, pins = instances[driver]
        tree.add(driver)
        # through buffers, inverters and gates, never from a register's data or enable side
        for pin in ("A", "CLK"):
            if pin in pins and directions[cell].get(pin) == "INPUT":
                pending.append(pins[pin])
    for name, (cell, pins) in instances.items():
        if cell not in macros and any(net in seen and pin not in {"CLK", "clk"} and directions.get(cell, {}).get(pin) == "INPUT"
                                      for pin, net in pins.items()):
            tree.add(name)
    return tree


def spread_units(instances, directions, seeds, units):
    """Names that synthesis kept give their unit to the cells around them, nearest first."""
    nets = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in UNIT_EDGES_SKIP and directions.get(cell, {}).get(pin) in {"INPUT", "OUTPUT"}:
                nets[net].append(name)
    nets = {net: members for net, members in nets.items() if len(members) <= LARGEST_NET}
    around = collections.defaultdict(set)
    named_nets = collections.defaultdict(list)
    for net, members in nets.items():
        prefix = net.split(".", 1)[0]
        for member in members:
            around[member].update(members)
            if "." in net and prefix in units:
                named_nets[member].append(prefix)
    labels = dict(seeds)
    waiting = [name for name in instances if name not in labels and name in around]
    while waiting:
        found = {}
        for name in waiting:
            votes = collections.Counter(named_nets[name])
            votes.update(labels[other] for other in around[name] if other in labels)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
        waiting = [name for name in waiting if name not in found]
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limits", type=Path, default=Path("signoff/lsu.limits.toml"))
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob("build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    if not arguments.limits.is_file():
        fail(f"no limits file at {arguments.limits}")
    added = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw", {})
    if not arguments.lef or not all(Path(path).is_file() for path in arguments.lef):
        fail("a standard-cell LEF is missing")
    directions = read_directions(arguments.lef)
    instances = read_netlist(arguments.netlist)
    macros = set(added) | {cell for cell, _ in instances.values() if cell.startswith("fakeram")}

    # every powered cell must be in the netlist, or the units come from another database
    missing = [name for name, row in rows.items() if not PHYSICAL.match(row[0]) and name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the table are not in {arguments.netlist}, such as {missing[0]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in directions and cell not in macros})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:3])}")

    units = {name.split(".", 1)[0] for name in instances if "." in name}
    tree = clock_tree(instances, directions, macros)
    seeds = {name: name.split(".", 1)[0] for name in instances if "." in name and name not in tree}
    labels = spread_units({name: value for name, value in instances.items() if name not in tree}, directions, seeds, units)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    adder = 0.0
    for name, (cell, internal, switching, leakage) in rows.items():
        if cell in macros:
            group = "macros (Liberty)"
            adder += added.get(cell, 0.0) * 1e-3
        elif PHYSICAL.match(cell):
            group = "fill and tap cells"
        elif name in tree:
            group = "clock tree"
        else:
            group = labels.get(name, "no unit found")
        entry = groups[group]
        entry[0] += 1
        entry[1] += leakage
        entry[2] += internal
        entry[3] += switching
    total = sum(sum(entry[1:]) for entry in groups.values()) + adder

    if arguments.report:
        if not arguments.report.is_file():
            fail(f"no report at {arguments.report}")
        figures = json.loads(arguments.report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{arguments.report} has no power_mw")
        if abs(total * 1e3 - figures["power_mw"]) > 0.005 * figures["power_mw"]:
            fail(f"the table adds up to {total * 1e3:.2f} mW, the report gives {figures['power_mw']:.2f} mW")

    order = sorted((group for group in groups if group in units), key=lambda group: -sum(groups[group][1:]))
    order += [group for group in ("no unit found", "clock tree", "macros (Liberty)", "fill and tap cells") if group in groups]
    line = "{:<26} {:>7} {:>9} {:>9} {:>9} {:>9} {:>6}"
    print(line.format("group", "cells", "leak mW", "int mW", "switch mW", "total mW", "share"))
    for group in order:
        count, leakage, internal, switching = groups[group]
        power = leakage + internal + switching
        print(line.format(group, count, f"{leakage * 1e3:.3f}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                          f"{power * 1e3:.3f}", f"{100 * power / total:.1f}%"))
    if added:
        print(line.format("macros (macro_mw added)", sum(groups["macros (Liberty)"][:1]), "", "", "", f"{adder * 1e3:.3f}",
                          f"{100 * adder / total:.1f}%"))
    sums = [sum(groups[group][index] for group in groups) for index in range(4)]
    print(line.format("total", sums[0], f"{sums[1] * 1e3:.3f}", f"{sums[2] * 1e3:.3f}", f"{sums[3] * 1e3:.3f}",
                      f"{total * 1e3:.3f}", "100%"))


if __name__ == "__main__":
    main()

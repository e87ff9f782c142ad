#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

# the power report reads the sign-off configuration on import, so this runs from the checkout
from power_breakdown import read_instances
from power_report import table

# master, count in the block, the specification's power for the drop check (mW)
MACROS = {
    "fakeram_256x64": (16, 2.5),
    "fakeram7_64x256": (2, 2.5),
    "fakeram7_256x32": (2, 1.2),
}


def fail(message):
    print(f"macro_power: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def macros_of(path):
    # the reader prints its own reason before it exits
    try:
        rows = read_instances(path)
    except SystemExit:
        fail(f"sign-off's instance table {path} cannot be read")
    macros = [(name, cell, internal * 1e3, switching * 1e3, leakage * 1e3, (internal + switching + leakage) * 1e3)
              for name, (cell, internal, switching, leakage) in rows.items() if cell in MACROS]
    counts = collections.Counter(macro[1] for macro in macros)
    wrong = [f"{counts[master]} {master} (expected {expected})"
             for master, (expected, _) in MACROS.items() if counts[master] != expected]
    if wrong:
        fail(f"{path} lists {', '.join(wrong)}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    macros = macros_of(arguments.signoff / "power" / "instances.tsv")
    macros.sort(key=lambda macro: (list(MACROS).index(macro[1]), macro[0]))

    # by master
    master_rows = []
    for master, (count, required) in MACROS.items():
        totals = [macro[5] for macro in macros if macro[1] == master]
        below = sum(1 for total in totals if total < required)
        master_rows.append([f"``{master}``", str(count), f"{required:.2f}", f"{min(totals):.3f}",
                            f"{max(totals):.3f}", f"{sum(totals):.3f}", f"{below} of {count}"])

    # by instance
    instance_rows = []
    short = []
    for name, master, internal, switching, leakage, total in macros:
        required = MACROS[master][1]
        instance_rows.append([f"``{name}``", f"``{master}``", f"{internal:.3f}", f"{switching:.3f}",
                              f"{leakage:.3f}", f"{total:.3f}", f"{total - required:+.3f}"])
        if total < required:
            short.append(f"{name} ({master}) draws {required - total:.3f} mW less than {required:.2f} mW")

    text = table(f"Macro power by master, SS workload, run {arguments.run}",
                 ["master", "count", "specification (mW)", "least (mW)", "most (mW)", "total (mW)",
                  "below the specification"], master_rows)
    text += "\n" + table(f"Macro power by instance, SS workload, run {arguments.run}",
                         ["instance", "master", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                          "over the specification (mW)"], instance_rows)
    if short:
        text += f"\nMacros that draw less than the specification's figure ({len(short)} of {len(macros)}):\n\n"
        text += "".join(f"- {line}\n" for line in short)
    else:
        text += f"\nAll {len(macros)} macros draw at least the specification's figure.\n"

    print(text, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)


if __name__ == "__main__":
    main()

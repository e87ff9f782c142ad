#!/usr/bin/env python3
# deliberate test bug: one row of sign-off's instance power table loses its last field, which power_breakdown.py must refuse
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
if len(lines) < 3 or lines[1].count("\t") != 5:
    sys.exit(f"{path}: no instance row to cut")
lines[1] = lines[1].rsplit("\t", 1)[0]
open(path, "w").write("\n".join(lines))
print(f"power_table_cut: the first row of {path} lost its total")

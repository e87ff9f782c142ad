#!/usr/bin/env python3
# deliberate test bug: the first signal pin of a LEF abstract moved to M6, which check_lef.py must find
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "views/lsu.lef"
text = open(path).read()
pin = re.search(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (M\d) ;", text)
if not pin:
    sys.exit(f"{path}: no signal pin")
start, end = pin.span(2)
open(path, "w").write(text[:start] + "M6" + text[end:])
print(f"lef_pin_layer: pin {pin.group(1)} moved from {pin.group(2)} to M6 in {path}")

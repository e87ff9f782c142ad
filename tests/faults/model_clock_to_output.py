#!/usr/bin/env python3
# deliberate test bug: 25 ps more clock-to-output on one port of a timing model, which compare_views.tcl must find
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "views/lsu_ss.lib"
text = open(path).read()
arc = re.search(r'pin\("([^"]+)"\)\s*\{[^{}]*timing\(\)\s*\{\s*related_pin : "clk";\s*timing_type : rising_edge;'
                r'\s*cell_rise\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', text)
if not arc:
    sys.exit(f"{path}: no clock-to-output arc")
values = ",".join(f"{float(value) + 25.0:.5f}" for value in arc.group(2).split(","))
start, end = arc.span(2)
open(path, "w").write(text[:start] + values + text[end:])
print(f"model_clock_to_output: 25 ps added to the rise of {arc.group(1)} in {path}")

#!/usr/bin/env python3
# deliberate test bug: 25 ps more clock-to-output on one port of a timing model, which compare_views.tcl must find
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "views/lsu_ss.lib"
text = open(path).read()
arc = re.search(r'pin\("([^"]+)"\)\s*\{[^{}]*timing\(\)\s*\{\s*related_pin : "clk";\s*timing_type : rising_edge;', text)
if not arc:
    sys.exit(f"{path}: no clock-to-output arc")
end = text.index("\n      }\n", arc.end())


def later(match):
    values = ",".join(f"{float(value) + 25.0:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


body = re.sub(r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', later, text[arc.end():end])
open(path, "w").write(text[:arc.end()] + body + text[end:])
print(f"model_clock_to_output: 25 ps added to the rise and fall of {arc.group(1)} in {path}")

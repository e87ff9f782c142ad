#!/usr/bin/env python3
# deliberate test bug: the early timing model takes the late one's clock-to-output, which compare_views.tcl must find
import re
import sys

late_path, early_path = sys.argv[1:3] if len(sys.argv) > 2 else ("views/lsu_ss.lib", "views/lsu_ss_early.lib")
late = open(late_path).read()
early = open(early_path).read()
name = re.search(r"^library \((\w+)\)", early, re.M)
if not name or not re.search(r"^library \(\w+\)", late, re.M):
    sys.exit(f"{late_path} or {early_path}: no library")

title, body = early.split("\n", 1)[0], late.split("\n", 1)[1]
body = re.sub(r"^library \(\w+\)", f"library ({name.group(1)})", body, count=1, flags=re.M)
open(early_path, "w").write(f"{title}\n{body}")
print(f"model_early_arc: {early_path} now holds the clock-to-output of {late_path}")

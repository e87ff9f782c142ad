#!/usr/bin/env python3
# deliberate test bug: the last VSS feed point taken out of the generated sources, which check-sources must find
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "signoff/lsu.toml"
lines = open(path).readlines()
if "sources.VSS = [\n" not in lines:
    sys.exit(f"{path}: no VSS sources")
start = lines.index("sources.VSS = [\n")
end = lines.index("]\n", start)
if end == start + 1:
    sys.exit(f"{path}: the VSS sources are empty")
removed = lines.pop(end - 1).strip().rstrip(",")
open(path, "w").writelines(lines)
print(f"drop_source: VSS feed point {removed} removed from {path}")

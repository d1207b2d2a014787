#!/usr/bin/env python3
"""Cell count of each unit of a level, from the hierarchical netlist of unit_sizes.tcl."""
import json
import sys
from functools import lru_cache

netlist_path, top = sys.argv[1], sys.argv[2]
modules = json.load(open(netlist_path))["modules"]
if top not in modules:
    sys.exit(f"unit_sizes: {top} not in {netlist_path}")


@lru_cache(maxsize=None)
def leaf_count(module):
    count = 0
    for cell in modules[module]["cells"].values():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            count += leaf_count(kind)
        else:
            count += 1
    return count


# Group the top's instances by unit, with generate blocks and loop copies folded
units = {}
for name, cell in modules[top]["cells"].items():
    kind = cell["type"]
    if kind.startswith("$") or kind not in modules:
        units.setdefault(("(top glue)", "-"), [0, 0])
        units[("(top glue)", "-")][0] += 1
        units[("(top glue)", "-")][1] += 1
        continue
    if modules[kind].get("attributes", {}).get("blackbox"):
        continue
    unit = kind.split("$")[0].lstrip("\\")
    entry = units.setdefault((unit, name), [0, 0])
    entry[0] += leaf_count(kind)
    entry[1] += 1

total = 0
print(f"{'unit':28s} {'instance':60s} {'cells':>8s}")
for (unit, name), (count, _) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{unit:28s} {name[:60]:60s} {count:8d}")
    total += count
print(f"{'total':28s} {'':60s} {total:8d}")
if total == 0:
    sys.exit("unit_sizes: no cells counted")

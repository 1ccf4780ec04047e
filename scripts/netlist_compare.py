#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_compare.py: cells two mapped netlists share
# ----------------------------------------------------------------------------
# Usage: netlist_compare.py FROZEN.v NEW.v

import re
import sys
from collections import Counter

CELL = re.compile(r"\n\s+(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s+\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def cells(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for master, name, body in CELL.findall(text):
        found[name] = (master, tuple(sorted(PIN.findall(body))))
    if not found:
        sys.exit(f"netlist_compare: no cells in {path}")
    return found


frozen = cells(sys.argv[1])
new = cells(sys.argv[2])
shared = set(frozen) & set(new)
same = sum(1 for name in shared if frozen[name] == new[name])
frozen_types = Counter(master for master, _ in frozen.values())
new_types = Counter(master for master, _ in new.values())
moved = sum(abs(frozen_types[master] - new_types[master]) for master in set(frozen_types) | set(new_types))

print(f"cells: frozen {len(frozen)}, new {len(new)}")
print(f"same name, cell and connections: {same}")
print(f"difference in cell type counts: {moved}")

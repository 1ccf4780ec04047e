#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py: sign-off power of a level by cell group
# ----------------------------------------------------------------------------

import csv
import sys

GROUPS = (
    ("sram", ("fakeregfile",)),
    ("sensor", ("droop_temp_sensor",)),
    ("lane", ("vsu_lane",)),
    ("register", ("DFF", "SDF", "ICG", "DHL", "DLL")),
    ("tap and fill", ("TAPCELL", "FILLER", "DECAP")),
)


def group_of(cell):
    for name, prefixes in GROUPS:
        if cell.startswith(prefixes):
            return name
    return "logic"


def main(table):
    totals = {}
    with open(table, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            entry = totals.setdefault(group_of(row["cell"]), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, field in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                entry[index + 1] += float(row[field] or 0.0)
    if not totals:
        sys.exit(f"power_groups: no rows in {table}")

    # Macros without power in their views count only their limit, which the
    # sign-off report adds on top of these figures.
    print(f"{'group':14s} {'cells':>7s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total mW':>10s}")
    for name in sorted(totals):
        count, internal, switching, leakage, total = totals[name]
        print(f"{name:14s} {count:7d} {internal * 1e3:10.3f} {switching * 1e3:10.3f} "
              f"{leakage * 1e3:10.4f} {total * 1e3:10.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py build/signoff/LEVEL/power/instances.tsv")
    main(sys.argv[1])

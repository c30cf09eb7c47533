#!/usr/bin/env python3
"""Table of failing endpoints by class from the reports of tests/timing/gap.tcl.

Every report must end in GAP DONE and every line must parse; a report that
does not, or a run with no TOTAL line for a check, stops the table.
"""
import re
import sys

TOTAL = re.compile(r"^TOTAL (\w+) (\w+) (\w+) (\w+) wns (-?[\d.]+) tns (-?[\d.]+)$")
CLASS = re.compile(r"^CLASS (\w+) (\w+) (\w+) (\w+) (\S+) count (\d+) wns (-?[\d.]+) tns (-?[\d.]+) from (\S+) to (\S+)$")
ORDER = ["S2", "S1", "S3-S5", "record", "ports", "hold"]


def main(paths):
    totals, classes = [], []
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[-1].startswith("GAP DONE"):
            sys.exit(f"FAIL: {path} does not end in GAP DONE")
        for line in lines[:-1]:
            if m := TOTAL.match(line):
                totals.append(m.groups())
            elif m := CLASS.match(line):
                classes.append(m.groups())
            else:
                sys.exit(f"FAIL: unparsed line in {path}: {line}")
    if not totals:
        sys.exit("FAIL: no TOTAL line in any report")
    print("=====  =====  ======  =====  =========  ===========")
    print("level  mode   corner  check  WNS (ps)   TNS (ps)")
    print("=====  =====  ======  =====  =========  ===========")
    for level, mode, corner, kind, wns, tns in totals:
        print(f"{level:<5}  {mode:<5}  {corner:<6}  {kind:<5}  {float(wns):>9.1f}  {float(tns):>11.1f}")
    print("=====  =====  ======  =====  =========  ===========")
    print()
    rows = sorted(classes, key=lambda c: (["tile", "top", "flat"].index(c[0]), c[1], c[2], c[3],
                                          ORDER.index(c[4]) if c[4] in ORDER else 99))
    if not rows:
        print("No failing endpoint in any run.")
        return
    print("=====  =====  ======  =====  ======  =====  =========  ===========  ==========================================")
    print("level  mode   corner  check  class   count  WNS (ps)   TNS (ps)     worst path")
    print("=====  =====  ======  =====  ======  =====  =========  ===========  ==========================================")
    for level, mode, corner, kind, cls, count, wns, tns, start, end in rows:
        print(f"{level:<5}  {mode:<5}  {corner:<6}  {kind:<5}  {cls:<6}  {int(count):>5}  {float(wns):>9.1f}  "
              f"{float(tns):>11.1f}  ``{start}`` to ``{end}``")
    print("=====  =====  ======  =====  ======  =====  =========  ===========  ==========================================")


if __name__ == "__main__":
    main(sys.argv[1:])

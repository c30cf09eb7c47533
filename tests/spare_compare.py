import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_\d+_")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path} has no COMPONENTS section")
    entries = {}
    for entry in found.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unparsed component entry {' '.join(words[:4])}")
        place = PLACEMENT.search(entry)
        entries[words[1]] = (words[2], place.groups() if place else None)
    if len(entries) != int(found.group(1)):
        raise ValueError(f"{path} declares {found.group(1)} components and holds {len(entries)}")
    return entries


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Placement of a level with spares against the level routed before them.")
    parser.add_argument("before", help="DEF of the level routed before its spares")
    parser.add_argument("after", help="DEF of the level with its spares")
    arguments = parser.parse_args()
    try:
        before = components(arguments.before)
        after = components(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2

    moved, changed, removed, added, fill_removed, fill_added = [], [], [], [], 0, 0
    for name, (master, place) in before.items():
        if name not in after:
            if FILL.match(master):
                fill_removed += 1
            else:
                removed.append(name)
            continue
        if FILL.match(master) and FILL.match(after[name][0]):
            if after[name] != (master, place):
                fill_removed += 1
                fill_added += 1
        elif after[name][0] != master:
            changed.append(f"{name} {master} -> {after[name][0]}")
        elif after[name][1] != place:
            moved.append(f"{name} {place} -> {after[name][1]}")
    for name, (master, place) in after.items():
        if name in before:
            continue
        if FILL.match(master):
            fill_added += 1
        elif not SPARE.match(name):
            added.append(f"{name} {master}")
    spares = sum(1 for name in after if SPARE.match(name) and name not in before)

    print(f"before: {arguments.before} ({len(before)} components, sha256 {digest(arguments.before)})")
    print(f"after:  {arguments.after} ({len(after)} components, sha256 {digest(arguments.after)})")
    print(f"spares added: {spares}; fill and decap removed: {fill_removed}, added: {fill_added}")
    results = []
    for label, items in (("cells moved", moved), ("cells resized or swapped", changed),
                         ("cells removed", removed), ("cells added that are no spare", added)):
        print(f"{'PASS' if not items else 'FAIL'} {label}: {len(items)}" + (f" (e.g. {items[0]})" if items else ""))
        results.append(not items)
    if not spares:
        print("FAIL no spare was added")
        results.append(False)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

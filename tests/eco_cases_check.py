#!/usr/bin/env python3
import argparse
import difflib
import glob
import os
import sys

DIGITS = {"in": 161, "exp": 41}

# a packet of 101 made without noise: type bit set, no marks, every byte 0 but the configuration
QUIET_PACKET = (1 << 642) | 0b101


class CaseError(Exception):
    pass


def read_case(path, kind):
    if not os.path.isfile(path):
        raise CaseError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    values = []
    for number, line in enumerate(lines, 1):
        if len(line) != DIGITS[kind]:
            raise CaseError(f"{path} line {number} has {len(line)} digits, not {DIGITS[kind]}")
        try:
            values.append(int(line, 16))
        except ValueError:
            raise CaseError(f"{path} line {number} is not hexadecimal") from None
    if not values:
        raise CaseError(f"{path} is empty")
    if values[0] != len(values) - 1:
        raise CaseError(f"{path} counts {values[0]} lines and holds {len(values) - 1}")
    return lines[1:], values[1:]


def runs_in(folder):
    if not os.path.isdir(folder):
        raise CaseError(f"{folder} is missing")
    return {os.path.basename(path)[:-len(".in.hex")] for path in glob.glob(os.path.join(folder, "*.in.hex"))}


def added_packets(base, change):
    """Positions of the change's stimulus lines that are not in the base, when every one of them is a packet of 101
    without noise; otherwise the first change line that breaks the match, as a string."""
    added = []
    index = 0
    for position, value in enumerate(change):
        if index < len(base) and value == base[index]:
            index += 1
        elif value == QUIET_PACKET:
            added.append(position)
        else:
            return f"stimulus line {position + 2} is neither the base's line {index + 2} nor a packet of 101 " \
                   f"without noise"
    if index < len(base):
        return f"the base's stimulus line {index + 2} and {len(base) - index - 1} more are missing"
    return added


def changes(base, change, kind):
    """Lines added and removed, with the added ones counted by what they hold."""
    added = []
    removed = 0
    for tag, first, last, other_first, other_last in difflib.SequenceMatcher(None, base, change,
                                                                             autojunk=False).get_opcodes():
        if tag != "equal":
            removed += last - first
            added += change[other_first:other_last]
    if kind == "in":
        names = ("windows", "packets", "resets")
        counts = [sum(1 for line in added if int(line, 16) >> 642 == code) for code in range(3)]
    else:
        names = ("records", "resets")
        markers = sum(1 for line in added if int(line, 16) >> 163)
        counts = [len(added) - markers, markers]
    held = ", ".join(f"{name} {count}" for count, name in zip(counts, names) if count)
    return f"+{len(added)} -{removed} lines" + (f" ({held})" if held else "")


def main():
    parser = argparse.ArgumentParser(description="A change's case files against its base's.")
    parser.add_argument("base", help="the base's cases folder")
    parser.add_argument("change", help="the change's cases folder")
    parser.add_argument("--new-runs", nargs="+", required=True, help="runs that hold the change's own cases")
    arguments = parser.parse_args()
    failures = []

    try:
        base_runs = runs_in(arguments.base)
        change_runs = runs_in(arguments.change)
    except CaseError as error:
        print(f"FAIL {error}")
        return 1
    if not base_runs:
        print(f"FAIL {arguments.base} holds no run")
        return 1
    for name in sorted(set(arguments.new_runs) - base_runs):
        failures.append(f"run {name} is not in {arguments.base}")
    for name in sorted(base_runs - change_runs):
        failures.append(f"run {name} is missing in {arguments.change}")
    for name in sorted(change_runs - base_runs):
        failures.append(f"run {name} is not in {arguments.base}")

    print(f"{'run':<10} {'stimulus':>24} {'expected':>24}")
    for name in sorted(base_runs & change_runs):
        try:
            base_in_lines, base_in = read_case(os.path.join(arguments.base, f"{name}.in.hex"), "in")
            change_in_lines, change_in = read_case(os.path.join(arguments.change, f"{name}.in.hex"), "in")
            base_exp_lines, _ = read_case(os.path.join(arguments.base, f"{name}.exp.hex"), "exp")
            change_exp_lines, _ = read_case(os.path.join(arguments.change, f"{name}.exp.hex"), "exp")
        except CaseError as error:
            failures.append(str(error))
            continue

        # new cases: shown, not judged
        if name in arguments.new_runs:
            print(f"{name:<10} new cases, stimulus {changes(base_in_lines, change_in_lines, 'in')}, "
                  f"expected {changes(base_exp_lines, change_exp_lines, 'exp')}")
            continue

        packets = added_packets(base_in, change_in)
        if isinstance(packets, str):
            failures.append(f"{name}: {packets}")
            stimulus = "differs"
        else:
            stimulus = f"+{len(packets)} packets"
        if change_exp_lines == base_exp_lines:
            expected = "as released"
        else:
            line = next((index for index, (old, new) in enumerate(zip(base_exp_lines, change_exp_lines))
                         if old != new), min(len(base_exp_lines), len(change_exp_lines)))
            failures.append(f"{name}: expected line {line + 2} differs from the base's")
            expected = "differs"
        print(f"{name:<10} {stimulus:>24} {expected:>24}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("CASES CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

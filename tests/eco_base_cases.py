#!/usr/bin/env python3
import argparse
import glob
import importlib.util
import json
import os
import re
import sys

MISMATCH = re.compile(r"^BENCH FAIL slot (\d) record mismatch:.*\(test (\S+), edge")
SHOWN = re.compile(r"^slot (\d) record \d+ of the slot, expected line (\d+), segment \d+$")
FINISHED = re.compile(r"^records \d+, latency checks \d+")


class CheckError(Exception):
    pass


def load_model(copy):
    path = os.path.join(copy, "model", "dec_model.py")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    spec = importlib.util.spec_from_file_location("dec_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def fast_depth(copy):
    path = os.path.join(copy, "rtl", "dec_pkg.sv")
    with open(path) as handle:
        match = re.search(r"FAST_DEPTH\s*=\s*(\d+)", handle.read())
    if not match:
        raise CheckError(f"{path} sets no FAST_DEPTH")
    return int(match.group(1))


def bench_runs(copy):
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    names = []
    for entry in plusargs:
        match = re.search(r"\+test=(\S+)", entry)
        if not match:
            raise CheckError(f"{path}: bench run '{entry}' names no test")
        names.append(match.group(1))
    return names


def read_hex(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        try:
            values = [int(line, 16) for line in handle.read().split()]
        except ValueError:
            raise CheckError(f"{path} holds a line that is not hexadecimal") from None
    if not values or values[0] != len(values) - 1:
        raise CheckError(f"{path} does not hold the lines that its count line gives")
    return values[1:]


def items_of(lines, model):
    items = []
    for line in lines:
        kind = line >> 642
        if kind == 0:
            data = (line & ((1 << 512) - 1)).to_bytes(model.WINDOW_BYTES, "little")
            items.append(("window", data, (line >> 512) & ((1 << 64) - 1), (line >> 576) & ((1 << 64) - 1)))
        elif kind == 1:
            items.append(("config", line & 7))
        elif kind == 2:
            items.append(("reset", line & 0xFFFF))
        else:
            raise CheckError(f"stimulus item of kind {kind}")
    return items


def out_of_reset(name, copy, model, depth):
    """For each expected line of the run, whether its record is decoded after a reset and before the first packet
    that follows it. The copy's model must give the run's expected file from its stimulus."""
    cases = os.path.join(copy, "tests", "cases")
    items = items_of(read_hex(os.path.join(cases, f"{name}.in.hex")), model)
    expected = read_hex(os.path.join(cases, f"{name}.exp.hex"))

    decoded = []
    for entry in model.decode_stream(items, depth):
        if entry == model.RESET_MARKER:
            decoded.append(1 << 163)
        else:
            decoded += [(slot << 160) | record for slot, record in enumerate(entry)]
    if decoded != expected:
        raise CheckError(f"{name}: the copy's model does not give {name}.exp.hex from {name}.in.hex")

    # the records of a window follow its entries, a reset marker stands for each reset
    tags = []
    fresh = True
    carry = None
    for item in items:
        if item[0] == "reset":
            tags.append(False)
            fresh = True
            carry = None
        elif item[0] == "config":
            fresh = False
            carry = None
        else:
            entries, carry = model.window_entries(item[2], item[3], carry)
            tags += [fresh] * len(entries)
    if len(tags) != len(expected):
        raise CheckError(f"{name}: {len(tags)} records and markers tagged, {len(expected)} expected")
    return tags


def read_log(path, name):
    """The run's verdict and the expected lines of its record mismatches; other failures as strings."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    passed = "BENCH PASS" in lines
    finished = any(FINISHED.match(line) for line in lines)
    mismatched = set()
    others = []
    shown = {}
    for line in lines:
        match = SHOWN.match(line)
        if match:
            shown[int(match.group(1))] = int(match.group(2))
            continue
        if not line.startswith("BENCH FAIL"):
            continue
        match = MISMATCH.match(line)
        if not match:
            others.append(f"not a record mismatch: {line}")
        elif match.group(2) != name:
            others.append(f"from test {match.group(2)}: {line}")
        elif int(match.group(1)) not in shown:
            others.append(f"no expected line given: {line}")
        else:
            mismatched.add(shown.pop(int(match.group(1))))
    failed = bool(mismatched or others)
    if passed and failed:
        raise CheckError(f"{path} holds both BENCH PASS and BENCH FAIL")
    if not passed and not (failed and finished):
        raise CheckError(f"{path} has no verdict")
    return passed, mismatched, others


def main():
    parser = argparse.ArgumentParser(description="A change's cases on its base's RTL.")
    parser.add_argument("logs", help="the folder of the bench's run logs")
    parser.add_argument("copy", help="the change's copy of the sources, with its case files")
    parser.add_argument("--new-runs", nargs="+", required=True, help="runs that hold the change's own cases")
    arguments = parser.parse_args()
    failures = []

    try:
        model = load_model(arguments.copy)
        depth = fast_depth(arguments.copy)
        names = bench_runs(arguments.copy)
    except (OSError, KeyError, ValueError, CheckError) as error:
        print(f"FAIL {error}")
        return 1
    for name in sorted(set(arguments.new_runs) - set(names)):
        failures.append(f"run {name} is not a bench run of {arguments.copy}")

    # one log for each run, named after its plusargs
    logs = {}
    for path in sorted(glob.glob(os.path.join(arguments.logs, "run.*.log"))):
        fields = os.path.basename(path)[len("run."):-len(".log")].split(",")
        test = next((field[len("test="):] for field in fields if field.startswith("test=")), None)
        if test is None:
            failures.append(f"{path} names no test")
        elif test in logs:
            failures.append(f"{path} and {logs[test]} are both logs of run {test}")
        else:
            logs[test] = path

    print(f"{'run':<10} {'verdict':<8} {'mismatched':>10} {'out of reset':>13} {'records out of reset':>21}")
    for name in names:
        if name not in logs:
            failures.append(f"run {name} has no log in {arguments.logs}")
            continue
        try:
            passed, mismatched, others = read_log(logs[name], name)
            tags = out_of_reset(name, arguments.copy, model, depth) if name in arguments.new_runs else None
        except (OSError, CheckError) as error:
            failures.append(str(error))
            continue

        failures += [f"{name}: {line}" for line in others]
        if tags is None:
            print(f"{name:<10} {'pass' if passed else 'FAIL':<8} {len(mismatched):>10}")
            if not passed:
                failures.append(f"{name}: holds no new case, and fails on the base")
            continue

        # the bench numbers expected lines from 1, after the count line
        outside = sorted(line for line in mismatched if line < 1 or line > len(tags) or not tags[line - 1])
        inside = len(mismatched) - len(outside)
        print(f"{name:<10} {'pass' if passed else 'FAIL':<8} {len(mismatched):>10} {inside:>13} {sum(tags):>21}")
        if passed:
            failures.append(f"{name}: holds new cases, and passes on the base")
        if outside:
            failures.append(f"{name}: mismatches outside the records decoded out of reset, at expected lines "
                            f"{', '.join(map(str, outside[:10]))}{' and more' if len(outside) > 10 else ''}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("BASE CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

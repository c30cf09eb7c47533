#!/usr/bin/env python3
import argparse
import glob
import importlib.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_base_cases as base_cases  # noqa: E402
from eco_base_cases import CheckError  # noqa: E402


def load_generator(copy, model):
    path = os.path.join(copy, "tests", "gen_cases.py")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    sys.modules["dec_model"] = model
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    if not getattr(generator, "ARCHITECTURE_CASES", None):
        raise CheckError(f"{path} defines no ARCHITECTURE_CASES")
    return generator


def record_bytes(name, copy, model, depth):
    """For each expected line of the run, the configuration and the instruction bytes of its record (None for a
    reset marker). The copy's model must give the run's expected file from its stimulus."""
    cases = os.path.join(copy, "tests", "cases")
    items = base_cases.items_of(base_cases.read_hex(os.path.join(cases, f"{name}.in.hex")), model)
    expected = base_cases.read_hex(os.path.join(cases, f"{name}.exp.hex"))

    decoded = []
    for entry in model.decode_stream(items, depth):
        if entry == model.RESET_MARKER:
            decoded.append(1 << 163)
        else:
            decoded += [(slot << 160) | record for slot, record in enumerate(entry)]
    if decoded != expected:
        raise CheckError(f"{name}: the copy's model does not give {name}.exp.hex from {name}.in.hex")

    lines = []
    cfg = model.RESET_CONFIG
    carry = None
    previous = bytes(model.WINDOW_BYTES)
    for item in items:
        if item[0] == "reset":
            lines.append(None)
            cfg = model.RESET_CONFIG
            carry = None
        elif item[0] == "config":
            cfg = item[1]
            carry = None
        else:
            view = previous[model.WINDOW_BYTES - model.CARRY_BYTES:] + item[1]
            entries, carry = model.window_entries(item[2], item[3], carry)
            lines += [(cfg, view[start:start + length]) for start, length in entries]
            previous = item[1]
    if len(lines) != len(expected):
        raise CheckError(f"{name}: {len(lines)} records and markers found, {len(expected)} expected")
    return lines


def find_log(folder, name):
    found = []
    for path in glob.glob(os.path.join(folder, "run.*.log")):
        fields = os.path.basename(path)[len("run."):-len(".log")].split(",")
        if f"test={name}" in fields:
            found.append(path)
    if len(found) != 1:
        raise CheckError(f"{len(found)} logs of run {name} in {folder}, one expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="The architecture rules' directed cases on a release's RTL.")
    parser.add_argument("logs", help="the folder of the bench's run logs")
    parser.add_argument("copy", help="the change's copy of the sources, with its case files")
    parser.add_argument("--run", default="prefix", help="the run that holds the directed cases")
    arguments = parser.parse_args()
    failures = []

    try:
        model = base_cases.load_model(arguments.copy)
        depth = base_cases.fast_depth(arguments.copy)
        generator = load_generator(arguments.copy, model)
        lines = record_bytes(arguments.run, arguments.copy, model, depth)
        log = find_log(arguments.logs, arguments.run)
        passed, mismatched, others = base_cases.read_log(log, arguments.run)
    except (OSError, KeyError, ValueError, CheckError) as error:
        print(f"FAIL {error}")
        return 1
    failures += [f"{arguments.run}: {line}" for line in others]

    # the bench numbers expected lines from 1, after the count line
    print(f"{'rule':<18} {'cases':>5} {'records':>8} {'failing':>8}")
    rules = {}
    for rule, cfg, cases in generator.ARCHITECTURE_CASES:
        rules.setdefault(rule, [])
        rules[rule] += [(cfg, bytes.fromhex(text)) for text, _ in cases]
    for rule, cases in rules.items():
        records = [number for number, line in enumerate(lines, 1) if line in cases]
        failing = [number for number in records if number in mismatched]
        print(f"{rule:<18} {len(cases):>5} {len(records):>8} {len(failing):>8}")
        found = {lines[number - 1] for number in records}
        for cfg, code in cases:
            if (cfg, code) not in found:
                failures.append(f"{rule}: {code.hex(' ')} (cfg {cfg:03b}) has no record in {arguments.run}")
        if len(failing) < len(records):
            missed = [number for number in records if number not in mismatched]
            failures.append(f"{rule}: {len(missed)} of {len(records)} records pass on this RTL, at expected lines "
                            f"{', '.join(map(str, missed[:10]))}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("RULE CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

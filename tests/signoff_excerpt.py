#!/usr/bin/env python3
"""Excerpts of a sign-off run's report.json for runs/: the verdict line and the
items of the named checks.

    signoff_excerpt.py REPORT_FOLDER LOG HEADER CHECK...

LOG is the run's output, whose last SIGNOFF line is the verdict; HEADER is the
first paragraph (which run, configuration and commit). A report or log that
cannot be read, a log with no verdict line, or a missing check stops with an
error.
"""
import json
import sys
import textwrap


def main(arguments):
    if len(arguments) < 4:
        sys.exit(__doc__)
    folder, log, header, names = arguments[0], arguments[1], arguments[2], arguments[3:]
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"cannot read {folder}/report.json: {error}")
    try:
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("SIGNOFF ")]
    except OSError as error:
        sys.exit(f"cannot read {log}: {error}")
    if not lines:
        sys.exit(f"{log} has no SIGNOFF line")
    verdict = lines[-1]
    if report.get("verdict") not in verdict:
        sys.exit(f"{log} says '{verdict}', but {folder}/report.json says {report.get('verdict')}")
    print(textwrap.fill(header, 118))
    print()
    print("verdict")
    print(verdict)
    checks = report.get("checks", {})
    for name in names:
        if name not in checks:
            sys.exit(f"{folder}/report.json has no check {name}")
        check = checks[name]
        print()
        print(f"{name} ({check.get('status')})")
        for item in check.get("items", []):
            print(f"  {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"  note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

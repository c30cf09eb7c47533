#!/usr/bin/env python3
"""Set a grade's clock period in its design files, in place.

Every clock's period_ns and target_ns take the grade's period, every bench
run gets +period_ns=PERIOD, so that the testbench drives the clock at it, and
the flow's constraints are the grade's own. A
file with no clock, no bench runs, or a run that already names a period stops
with an error.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--constraints", required=True, help="the grade's folder of constraints")
    parser.add_argument("designs", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.designs:
        with open(path) as handle:
            design = json.load(handle)
        clocks = design.get("clocks") or []
        runs = (design.get("bench") or {}).get("plusargs") or []
        if not clocks or not runs:
            sys.exit(f"FAIL: {path} has no clock or no bench runs")
        for clock in clocks:
            clock["period_ns"] = arguments.period_ns
            clock["target_ns"] = arguments.period_ns
        if any("+period_ns=" in run for run in runs):
            sys.exit(f"FAIL: {path} already names a period in a bench run")
        design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period_ns}" for run in runs]
        flow_sdc = (design.get("flow") or {}).get("sdc") or []
        if not flow_sdc or not all(sdc.startswith("constraints/") for sdc in flow_sdc):
            sys.exit(f"FAIL: {path} names no constraints/ file in flow.sdc")
        design["flow"]["sdc"] = [sdc.replace("constraints/", arguments.constraints.rstrip("/") + "/", 1) for sdc in flow_sdc]
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"{path}: {len(clocks)} clocks and {len(runs)} bench runs at {arguments.period_ns} ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

INSTANCES = [f"u_tile_{k}" for k in range(8)]
IDLE_LIMIT = 0.15


class InputError(Exception):
    pass


def read_table(path, key_columns):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} is empty")
    table = {}
    for row in rows:
        try:
            key = tuple(row[column] for column in key_columns)
            values = {name: float(value) for name, value in row.items() if name not in key_columns}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unparsed row {row}")
        if any(value <= 0 for name, value in values.items() if name.startswith("total")):
            raise InputError(f"{path}: no power in row {row}")
        table[key] = values
    return table


def tile_rows(path, runs):
    table = read_table(path, ("run", "instance"))
    for run in runs:
        for instance in INSTANCES:
            if (run, instance) not in table:
                raise InputError(f"{path}: no power of {instance} in run {run}")
    return table


def tile_lines(table, load_runs, idle_runs):
    lines = ["Written by tests/power/power_report.py (make power).", "",
             "Tile power at TT by instance and run (gate-level tiles, extracted parasitics, SDC period)", "",
             f"{'run':<8} {'instance':<9} {'internal mW':>11} {'switching mW':>12} {'total mW':>9}"]
    for run in load_runs + idle_runs:
        for instance in INSTANCES:
            values = table[(run, instance)]
            lines.append(f"{run:<8} {instance:<9} {values['internal_w'] * 1e3:11.3f} "
                         f"{values['switching_w'] * 1e3:12.3f} {values['total_w'] * 1e3:9.3f}")
    lines.append("")
    for run in load_runs + idle_runs:
        total = sum(table[(run, instance)]["total_w"] for instance in INSTANCES)
        lines.append(f"{run:<8} {'8 tiles':<9} {'':>11} {'':>12} {total * 1e3:9.3f}")
    heavy = max(((run, instance) for run in load_runs for instance in INSTANCES),
                key=lambda key: table[key]["total_w"])
    heavy_tiles = max(load_runs, key=lambda run: sum(table[(run, i)]["total_w"] for i in INSTANCES))
    lines += ["", f"heaviest tile instance: {heavy[1]} in run {heavy[0]}, "
                  f"{table[heavy]['total_w'] * 1e3:.3f} mW (the tile's power workload)",
              f"heavier run for the eight tiles together: {heavy_tiles}"]
    return lines, heavy


# a table of a sign-off configuration or of the files that it includes, which
# sign-off adds up and never lets one override another
def config_table(config, name):
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    found = [settings[name]] if name in settings else []
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        try:
            found.append(config_table(path, name))
        except KeyError:
            pass
    if len(found) != 1:
        raise KeyError(f"{len(found)} [{name}] tables")
    return found[0]


def configured_workload(design, config):
    try:
        bench_instance = json.loads(Path(design).read_text())["bench"]["instance"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{design}: no bench instance ({error})")
    tile = re.fullmatch(r"dut\.(u_tile_\d+)", bench_instance) if isinstance(bench_instance, str) else None
    if not tile or tile.group(1) not in INSTANCES:
        raise InputError(f"{design}: bench instance {bench_instance!r} is none of dut.u_tile_0 to dut.u_tile_7")

    try:
        power = config_table(config, "power")
        workload = power["workload"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{config}: no [power] workload ({error})")
    run = workload_run(workload, config)

    # a window given by figure names must be the run's own
    for key, edge in (("from_ns", "start"), ("to_ns", "end")):
        if isinstance(power.get(key), str) and power[key] != f"{run}_{edge}_ns":
            raise InputError(f"{config}: [power] {key} = {power[key]!r} is not the window of run {run}")
    return tile.group(1), run


def workload_run(workload, where):
    # a run as sign-off names it: plusargs apart by spaces, or by commas as in
    # test=evex15,period_ns=1.0
    tokens = re.split(r"[\s,]+", workload.strip()) if isinstance(workload, str) else []
    runs = [token.split("=", 1)[1] for token in tokens if token.lstrip("+").startswith("test=")]
    if len(runs) != 1 or not re.fullmatch(r"\w+", runs[0]):
        raise InputError(f"{where}: workload {workload!r} names no single run as test=RUN")
    return runs[0]


def workload_check(power_mw, load_runs, configured, sources):
    instance, run = configured
    heavy = max(((load, tile) for load in load_runs for tile in INSTANCES), key=lambda key: power_mw[key])
    heaviest = f"heaviest of the load runs {heavy[1]} in {heavy[0]} at {power_mw[heavy]:.3f} mW"
    if (run, instance) not in power_mw:
        return "FAIL", f"tile power workload: {instance} in {run} ({sources}) is not in the table, {heaviest}"
    configured_mw = power_mw[(run, instance)]
    verdict = "PASS" if run in load_runs and configured_mw >= power_mw[heavy] else "FAIL"
    return verdict, f"tile power workload: {instance} in {run} ({sources}) at {configured_mw:.3f} mW, {heaviest}"


def idle_check(label, load_power, idle_power, where):
    ratio = idle_power / load_power
    verdict = "PASS" if ratio <= IDLE_LIMIT else "FAIL"
    line = (f"{verdict} {label} idle against virus: idle {idle_power * 1e3:.4f} mW, virus {load_power * 1e3:.4f} mW, "
            f"ratio {100 * ratio:.2f}% (limit {100 * IDLE_LIMIT:.0f}%); {where}")
    return verdict == "PASS", line


def main():
    parser = argparse.ArgumentParser(description="Power of the tile instances and the block in the workload runs, "
                                                 "and idle against virus power.")
    parser.add_argument("level", choices=("tile", "block"))
    parser.add_argument("--power", required=True, help="power.tsv of the tile runs")
    parser.add_argument("--block", help="power.tsv of the block runs")
    parser.add_argument("--stage", default="final", help="top layout stage of the block runs")
    parser.add_argument("--load-runs", nargs="+", required=True)
    parser.add_argument("--idle-runs", nargs="+", required=True)
    parser.add_argument("--tile-design", required=True, help="design file whose bench instance is the tile's")
    parser.add_argument("--tile-config", required=True, help="tile's sign-off configuration with the [power] run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    passed = True
    try:
        table = tile_rows(arguments.power, arguments.load_runs + arguments.idle_runs)
        lines, heavy = tile_lines(table, arguments.load_runs, arguments.idle_runs)
        configured = configured_workload(arguments.tile_design, arguments.tile_config)
        verdict, text = workload_check({key: values["total_w"] * 1e3 for key, values in table.items()},
                                       arguments.load_runs, configured,
                                       f"{arguments.tile_design} and {arguments.tile_config}")
        passed &= verdict == "PASS"
        lines += ["", f"{verdict} {text}"]
        idle_heavy = max(((run, instance) for run in arguments.idle_runs for instance in INSTANCES),
                         key=lambda key: table[key]["total_w"])
        ok, line = idle_check("tile", table[heavy]["total_w"], table[idle_heavy]["total_w"],
                              f"virus from {heavy[1]} in {heavy[0]}, idle from {idle_heavy[1]} in {idle_heavy[0]}")
        passed &= ok
        lines += ["", line]

        if arguments.level == "block":
            if not arguments.block:
                raise InputError("the block report needs --block")
            block = read_table(arguments.block, ("run",))
            for run in arguments.load_runs + arguments.idle_runs:
                if (run,) not in block:
                    raise InputError(f"{arguments.block}: no run {run}")
            lines += ["", f"Block power at TT by run (gate-level top from its {arguments.stage} netlist and tiles)",
                      "", f"{'run':<8} {'top own mW':>10} {'8 tiles mW':>10} {'total mW':>9}"]
            for run in arguments.load_runs + arguments.idle_runs:
                values = block[(run,)]
                lines.append(f"{run:<8} {values['top_own_w'] * 1e3:10.3f} {values['tiles_w'] * 1e3:10.3f} "
                             f"{values['total_w'] * 1e3:9.3f}")
            heavy_run = max(arguments.load_runs, key=lambda run: block[(run,)]["total_w"])
            idle_run = max(arguments.idle_runs, key=lambda run: block[(run,)]["total_w"])
            lines += ["", f"heavier run for the top (total): {heavy_run}"]
            ok, line = idle_check("block", block[(heavy_run,)]["total_w"], block[(idle_run,)]["total_w"],
                                  f"virus from {heavy_run}, idle from {idle_run}")
            passed &= ok
            lines += [line]
        else:
            lines += ["", "The top's own cells are not in this table: their power comes from the block runs on "
                          "the top's netlist."]
    except (InputError, OSError) as error:
        print(f"FAIL power: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

import ir_map
import power_report
import slvt_share

NETS = ("VDD", "VSS")
SUPPLY_MV = 700.0
IDLE_LIMIT = 0.15
BLOCK_DROP_LIMIT_PCT = 3.0
DROP_MARGIN = 1.25
RUNS = ("virus", "evex15", "idle")
LOAD_RUNS = ("virus", "evex15")
INSTANCES = [f"u_tile_{k}" for k in range(8)]
# the worst node of a voltage file must give the report's drop within this, in mV
DROP_MATCH_MV = 0.01
# the top's run prints each tile's power to three decimals
TILE_MATCH_MW = 0.0006


class InputError(Exception):
    pass


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"no commit: {error}")
    return head, bool(changes)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def item_text(check, name, where):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    raise InputError(f"{where}: no item {name}")


def signoff_run(folder, level, layout):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise InputError(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        inputs = report["inputs"]
        run = {"folder": str(folder), "verdict": report["verdict"], "version": report["version"]}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path}: unreadable report ({error})")
    if report.get("top") != level:
        raise InputError(f"{path} is a run of {report.get('top')}, not {level}")

    # the run must be of the files in this checkout
    for name, value in inputs.items():
        if not Path(name).is_file():
            raise InputError(f"{path}: input {name} is missing here")
        if digest(name) != value:
            raise InputError(f"{path}: input {name} has changed since that run")
    # a change's run also reads the layout that its frozen check starts from
    layouts = [name for name in inputs if name.endswith(".def")]
    designs = [name for name in inputs if name.endswith(".json") and Path(name).name != "report.json"]
    if layout not in layouts or len(designs) != 1:
        raise InputError(f"{path}: expected the layout {layout} and one design among the inputs, got {layouts} "
                         f"{designs}")
    run["def"] = layout
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            raise InputError(f"{path}: the {name} check did not run to an end")

    # power, its workload and window
    power = checks["power"]
    total = item_text(power, "total", path)
    found = re.fullmatch(r"([\d.]+) mW on the run (.+?), mode (\w+), corner (\w+)", total)
    if not found:
        raise InputError(f"{path}: unparsed power total '{total}'")
    run["workload"], run["mode"], run["corner"] = found.group(2, 3, 4)
    try:
        run["power_mw"] = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no power_mw figure")
    texts = [entry.get("text", "") for entry in power.get("items", [])] + list(power.get("notes", []))
    windows = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", text) for text in texts]
    windows = [found for found in windows if found]
    if len(windows) != 1:
        raise InputError(f"{path}: no window of the activity")
    run["window"] = (float(windows[0].group(1)), float(windows[0].group(2)))
    run["delays"] = "without cell delays" if any("without cell delays" in text for text in texts) else "with delays"
    run["blocks"] = {name: float(value) for text in texts
                     for name, value in re.findall(r"each (\w+) counts with the ([\d.]+) mW", text)}

    try:
        design = json.loads(Path(designs[0]).read_text())
        run["instance"] = design["bench"].get("instance", "dut")
        macros = design["macros"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
        raise InputError(f"{designs[0]}: no bench or macros ({error})")
    # a hardened block left out of the top's power makes its drop an estimate
    for name in macros:
        if name not in run["blocks"]:
            raise InputError(f"{path}: the power of {name} is not counted, because no whole run of {name} that "
                             f"says PASS was found")

    run["drops"] = {}
    for net in NETS:
        text = item_text(checks["ir"], f"drop/{net}", path)
        found = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        if not found:
            raise InputError(f"{path}: unparsed drop/{net} '{text}'")
        pct, limit, millivolts = (float(value) for value in found.group(1, 2, 3))
        run["drops"][net] = {"pct": pct, "limit": limit, "mv": millivolts, "at": found.group(4),
                             "csv": Path(folder) / "ir" / f"{net}.voltage.csv"}
    return run


def read_tsv(path, key_columns):
    if not Path(path).is_file():
        raise InputError(f"missing power table {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    table = {}
    for row in rows:
        try:
            key = tuple(row[column] for column in key_columns)
            table[key] = {name: float(value) for name, value in row.items() if name not in key_columns}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unparsed row {row}")
    if not table:
        raise InputError(f"{path} is empty")
    return table


def window(folder, run):
    log = Path(folder) / run / "sim.log"
    if not log.is_file():
        raise InputError(f"missing simulation log {log}")
    edges = {}
    for line in log.read_text(errors="replace").splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE" and parts[1] in (f"{run}_start_ns", f"{run}_end_ns"):
            edges[parts[1]] = float(parts[2])
    if len(edges) != 2:
        raise InputError(f"{log}: no FIGURE {run}_start_ns and {run}_end_ns")
    return edges[f"{run}_start_ns"], edges[f"{run}_end_ns"]


def script_runs(tile_folder, block_folder, tile_def, top_def):
    tiles = read_tsv(Path(tile_folder) / "power.tsv", ("run", "instance"))
    block = read_tsv(Path(block_folder) / "power.tsv", ("run",))
    for run in RUNS:
        if (run,) not in block:
            raise InputError(f"{block_folder}/power.tsv: no run {run}")
        for instance in INSTANCES:
            if (run, instance) not in tiles:
                raise InputError(f"{tile_folder}/power.tsv: no {instance} in run {run}")

    # the scripts must have run on the signed-off layouts
    copy = Path(tile_folder) / "inputs" / "dec_tile.def"
    if not copy.is_file() or digest(copy) != digest(tile_def):
        raise InputError(f"{copy} is not the signed-off layout {tile_def}: run make power again")
    if Path(block_folder, "power.tsv").stat().st_mtime < Path(top_def).stat().st_mtime:
        raise InputError(f"{block_folder}/power.tsv is older than {top_def}: run make power again")

    result = {"tile": {}, "block": {}, "tile_mw": {key: values["total_w"] * 1e3 for key, values in tiles.items()}}
    for run in RUNS:
        heaviest = max(INSTANCES, key=lambda instance: tiles[(run, instance)]["total_w"])
        result["tile"][run] = {"instance": heaviest, "mw": tiles[(run, heaviest)]["total_w"] * 1e3,
                               "window": window(tile_folder, run)}
        values = block[(run,)]
        try:
            block_heaviest = max(INSTANCES, key=lambda instance: values[f"{instance}_w"])
        except KeyError:
            raise InputError(f"{block_folder}/power.tsv: no power of each tile in run {run}")
        result["block"][run] = {"mw": values["total_w"] * 1e3, "top_mw": values["top_own_w"] * 1e3,
                                "tiles_mw": values["tiles_w"] * 1e3, "instance": block_heaviest,
                                "instance_mw": values[f"{block_heaviest}_w"] * 1e3,
                                "window": window(block_folder, run)}
    return result


def script_drops(folder):
    case = ir_map.read_cases(Path(folder) / "ir_cases.tsv")["virus"]
    drops = {}
    for net in NETS:
        points = ir_map.read_drops(Path(folder) / f"ir_{net}_virus.csv", net)
        drops[net] = max(point[2] for point in points) / SUPPLY_MV * 100
    return {"drops": drops, "run": case["run"], "instance": case["instance"], "mw": float(case["power_w"]) * 1e3}


def signoff_maps(run, level, label, out, short):
    area = ir_map.die_area(run["def"])
    for net in NETS:
        drop = run["drops"][net]
        points = ir_map.read_drops(drop["csv"], net)
        worst = max(point[2] for point in points)
        if abs(worst - drop["mv"]) > DROP_MATCH_MV + 0.005 * drop["mv"]:
            raise InputError(f"{drop['csv']}: worst node {worst:.3f} mV, but the report gives {drop['mv']} mV")
        image = Path(out) / f"ir_{level}_{net}.png"
        caption = (f"{label} {net} drop at {run['power_mw']:.3f} mW: 0 to {worst:.2f} mV, worst {drop['pct']:.3f}% "
                   f"of 0.7 V\nsign-off run in {run['folder']}, commit {short}, {run['workload']}, "
                   f"{run['window'][0]:g} to {run['window'][1]:g} ns, corner {run['corner']}")
        ir_map.draw(points, area, worst, image, caption)
        drop["image"] = image


def main():
    parser = argparse.ArgumentParser(description="Power and IR drop of both levels for the hand-off, from the "
                                                 "sign-off runs and the power scripts.")
    parser.add_argument("--tile-signoff", required=True, help="output folder of the tile's sign-off run")
    parser.add_argument("--top-signoff", required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--tile-def", required=True, help="the tile's signed-off layout")
    parser.add_argument("--top-def", required=True, help="the top's signed-off layout")
    parser.add_argument("--tile-power", required=True, help="folder of the tile power runs (make power-tile)")
    parser.add_argument("--block-power", required=True, help="folder of the block power runs (make power-top)")
    parser.add_argument("--tile-design", required=True, help="design file whose bench instance is the tile's")
    parser.add_argument("--tile-config", required=True, help="tile's sign-off configuration with the [power] run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        head, changed = commit()
        short = head[:12]
        tile = signoff_run(arguments.tile_signoff, "dec_tile", arguments.tile_def)
        tile["run"] = power_report.workload_run(tile["workload"], f"{arguments.tile_signoff}/report.json")
        configured = power_report.configured_workload(arguments.tile_design, arguments.tile_config)
        top = signoff_run(arguments.top_signoff, "dec_top", arguments.top_def)
        if abs(top["blocks"].get("dec_tile", -1.0) - tile["power_mw"]) > TILE_MATCH_MW:
            raise InputError(f"the top's run counts each dec_tile at {top['blocks'].get('dec_tile')} mW, the tile's "
                             f"run gives {tile['power_mw']:.4f} mW")
        script = script_runs(arguments.tile_power, arguments.block_power, tile["def"], top["def"])
        tile_script = script_drops(arguments.tile_power)
        top_script = script_drops(arguments.block_power)
        tile_cells, tile_slvt, _ = slvt_share.count(slvt_share.components(tile["def"]), tile["def"])
        top_cells, top_slvt, tiles = slvt_share.count(slvt_share.components(top["def"]), top["def"])
        if tiles != len(INSTANCES):
            raise InputError(f"{top['def']} holds {tiles} tiles, not {len(INSTANCES)}")
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        signoff_maps(tile, "tile", "dec_tile", arguments.out, short)
        signoff_maps(top, "top", "dec_top", arguments.out, short)
    except (InputError, power_report.InputError, slvt_share.InputError, ir_map.InputError, OSError, KeyError,
            ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL power report: {error}")
        return 1

    lines = ["Written by tests/power/power_handoff.py (make power-report).", "",
             f"commit {head}{' with uncommitted changes' if changed else ''}",
             f"sign-off runs: {tile['folder']} ({tile['verdict']}) and {top['folder']} ({top['verdict']}), "
             f"signoff {tile['version']}; every input of each run equals this checkout's",
             f"power scripts: {arguments.tile_power} (make power-tile) and {arguments.block_power} (make power-top), "
             f"on the same layouts"]
    failed = []

    def figure(verdict, text, basis):
        lines.append(f"{verdict} {text}")
        lines.append(f"    {basis}")
        if verdict == "FAIL":
            failed.append(text)

    def judge(value, limit):
        return "PASS" if value <= limit else "FAIL"

    def signoff_basis(run):
        return (f"sign-off run in {run['folder']}, commit {short}, corner {run['corner']}, activity of "
                f"{run['instance']} in {run['workload']} on the final netlist {run['delays']} with the sign-off's "
                f"extraction, window {run['window'][0]:g} to {run['window'][1]:g} ns")

    def tile_basis(run):
        start, end = script["tile"][run]["window"]
        return (f"make power-tile, commit {short}, corner TT, activity of each tile in {run} from the simulator on "
                f"the final tile netlists under the top's RTL, without cell delays, with the flow's extraction, "
                f"window {start:g} to {end:g} ns")

    def block_basis(run):
        start, end = script["block"][run]["window"]
        return (f"make power-top, commit {short}, corner TT, activity of every cell in {run} from the simulator on "
                f"the final top and tile netlists, without cell delays, with the script's extraction of the top and "
                f"the flow's of the tiles, window {start:g} to {end:g} ns")

    # tile
    lines += ["", "dec_tile", ""]
    figure("info", f"tile power at sign-off: {tile['power_mw']:.3f} mW", signoff_basis(tile))
    for run in RUNS:
        values = script["tile"][run]
        figure("info", f"tile power in {run}: heaviest instance {values['instance']}, {values['mw']:.3f} mW",
               tile_basis(run))
    heavy = max(LOAD_RUNS, key=lambda run: script["tile"][run]["mw"])

    # configured power workload
    figure(*power_report.workload_check(script["tile_mw"], LOAD_RUNS, configured,
                                        f"{arguments.tile_design} and {arguments.tile_config}"),
           f"make power-tile, commit {short}, corner TT, every tile instance in {' and '.join(LOAD_RUNS)}")
    signed = tile["instance"] == f"dut.{configured[0]}" and tile["run"] == configured[1]
    figure("PASS" if signed else "FAIL", f"tile sign-off workload: {tile['instance']} in {tile['run']}, configured "
                                         f"dut.{configured[0]} in {configured[1]}", signoff_basis(tile))

    for net in NETS:
        drop = tile["drops"][net]
        figure(judge(drop["pct"], drop["limit"]),
               f"tile drop {net} at sign-off: {drop['pct']:.3f}% ({drop['mv']:.2f} mV at {drop['at']}), limit "
               f"{drop['limit']:g}%, map {drop['image'].name}", signoff_basis(tile))
    figure("info", f"tile drop at the script's heaviest load, {tile_script['instance']} in {tile_script['run']} "
                   f"at {tile_script['mw']:.3f} mW: VDD {tile_script['drops']['VDD']:.3f}%, "
                   f"VSS {tile_script['drops']['VSS']:.3f}%", tile_basis(tile_script["run"]))
    ratio = script["tile"]["idle"]["mw"] / script["tile"][heavy]["mw"]
    figure(judge(ratio, IDLE_LIMIT), f"tile idle ratio: {100 * ratio:.2f}% ({script['tile']['idle']['mw']:.4f} of "
                                     f"{script['tile'][heavy]['mw']:.3f} mW in {heavy}), limit {100 * IDLE_LIMIT:.0f}%",
           tile_basis("idle"))
    share = tile_slvt / tile_cells
    figure(judge(share, slvt_share.LIMIT),
           f"tile SLVT share: {100 * share:.2f}% ({tile_slvt} of {tile_cells} cells), "
           f"limit {100 * slvt_share.LIMIT:.0f}%", f"layout {tile['def']} of the sign-off run, commit {short}")

    # top
    lines += ["", "dec_top", ""]
    figure("info", f"block power at sign-off: {top['power_mw']:.3f} mW, the top's own cells and each dec_tile at "
                   f"{top['blocks']['dec_tile']:.3f} mW of the tile's run", signoff_basis(top))
    for run in RUNS:
        values = script["block"][run]
        figure("info", f"block power in {run}: {values['mw']:.3f} mW (top's own cells {values['top_mw']:.3f}, tiles "
                       f"{values['tiles_mw']:.3f}), heaviest tile {values['instance']} at {values['instance_mw']:.3f} mW",
               block_basis(run))
    block_heavy = max(LOAD_RUNS, key=lambda run: script["block"][run]["mw"])
    lines.append(f"heavier run for the block: {block_heavy}")
    for net in NETS:
        drop = top["drops"][net]
        figure(judge(drop["pct"], drop["limit"]),
               f"top drop {net} at sign-off: {drop['pct']:.3f}% ({drop['mv']:.2f} mV at {drop['at']}), limit "
               f"{drop['limit']:g}%, map {drop['image'].name}", signoff_basis(top))
    figure("info", f"top drop at the script's block power in {top_script['run']}, {top_script['mw']:.3f} mW: "
                   f"VDD {top_script['drops']['VDD']:.3f}%, VSS {top_script['drops']['VSS']:.3f}%",
           block_basis(top_script["run"]))
    ratio = script["block"]["idle"]["mw"] / script["block"][block_heavy]["mw"]
    figure(judge(ratio, IDLE_LIMIT),
           f"block idle ratio: {100 * ratio:.2f}% ({script['block']['idle']['mw']:.3f} of "
           f"{script['block'][block_heavy]['mw']:.3f} mW in {block_heavy}), limit {100 * IDLE_LIMIT:.0f}%",
           block_basis("idle"))
    for label, slvt, cells in (("top's own", top_slvt, top_cells),
                               ("block", len(INSTANCES) * tile_slvt + top_slvt, len(INSTANCES) * tile_cells + top_cells)):
        share = slvt / cells
        figure(judge(share, slvt_share.LIMIT),
               f"{label} SLVT share: {100 * share:.2f}% ({slvt} of {cells} cells), "
               f"limit {100 * slvt_share.LIMIT:.0f}%",
               f"layouts {top['def']} and {tile['def']} of the sign-off runs, commit {short}")

    # both levels
    lines += ["", "both levels", ""]
    for net in NETS:
        total = DROP_MARGIN * (tile["drops"][net]["pct"] + top["drops"][net]["pct"])
        figure(judge(total, BLOCK_DROP_LIMIT_PCT),
               f"drop {net} of both levels at {DROP_MARGIN:g} times sign-off power: {total:.3f}% "
               f"({DROP_MARGIN:g} x ({tile['drops'][net]['pct']:.3f} + {top['drops'][net]['pct']:.3f})), "
               f"limit {BLOCK_DROP_LIMIT_PCT:g}%",
               f"sign-off runs in {tile['folder']} and {top['folder']}, commit {short}, the static drop scaled "
               f"with the load current")

    lines += ["", f"POWER REPORT {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    (Path(arguments.out) / "power_ir.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check the hand-off set against itself and the RTL, and compare the corners of each timing model."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LEVELS = ("dec_top", "dec_tile")
CORNERS = ("SS", "TT", "FF")
MODES = (("func", "clk"), ("shift", "scan_clk"))
SUFFIXES = [".gds", ".lef", ".v", ".spef"] + [f"_{corner}.lib" for corner in CORNERS] \
    + [f"_{corner}.{mode}.sdc" for corner in CORNERS for mode, _ in MODES]
LOAD_FF = 4.0


class CheckError(Exception):
    pass


def rtl_ports(rtl_dir, module):
    package = (rtl_dir / "dec_pkg.sv").read_text()
    values = {}
    for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", package):
        values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    text = re.sub(r"//[^\n]*", "", (rtl_dir / f"{module}.sv").read_text())
    header = re.search(rf"module\s+{module}\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no port list of {module} in {rtl_dir / module}.sv")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise CheckError(f"unparsed port declaration of {module}: {declaration.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        high = int(eval(high, {"__builtins__": {}}, values))
        low = int(eval(low, {"__builtins__": {}}, values))
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def lef_pins(path, module):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{module}\s*$(.*?)^END\s+{module}\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path.name}: no MACRO {module}")
    signals, supplies = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not direction:
            raise CheckError(f"{path.name}: pin {name} has no direction")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1).lower()
        else:
            signals[name] = direction.group(1).lower()
    return signals, supplies


# stream record types
GDS_ENDLIB, GDS_STRNAME, GDS_SNAME = 0x04, 0x06, 0x12


def gds_cells(path):
    data = path.read_bytes()
    names, references = set(), set()
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise CheckError(f"unreadable record at byte {at}")
        kind = data[at + 2]
        if kind == GDS_ENDLIB:
            return names, names - references
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = data[at + 4:at + length].rstrip(b"\0").decode()
            (names if kind == GDS_STRNAME else references).add(name)
        at += length
    raise CheckError("no end of library record")


def netlist_ports(path, module):
    text = path.read_text()
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CheckError(f"no module {module}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                 body.group(1), re.M):
        if not high:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


# supply pins of both levels
SUPPLY_PINS = {"VDD": "power", "VSS": "ground"}

# supply pads of the top
# every bump has a pad on the top supply layer, VDD where the bump's column and row indices add to an even
# number. The labels are on that layer's label purpose in the kit's layer map.
SUPPLY_LAYER = "M9"
SUPPLY_LABEL = (90, 2)
BUMP_FIRST_UM = 24.0
BUMP_PITCH_UM = 48.0
PAD_UM = 16.0
TOLERANCE_UM = 0.0015
GDS_UNITS, GDS_TEXT, GDS_LAYER, GDS_XY, GDS_ENDEL, GDS_TEXTTYPE, GDS_STRING = 0x03, 0x0C, 0x0D, 0x10, 0x11, 0x16, 0x19


def bump_sites(width, height):
    sites = {}
    columns = int((width - BUMP_FIRST_UM) // BUMP_PITCH_UM) + 1 if width > BUMP_FIRST_UM else 0
    rows = int((height - BUMP_FIRST_UM) // BUMP_PITCH_UM) + 1 if height > BUMP_FIRST_UM else 0
    for i in range(columns):
        for j in range(rows):
            sites[(BUMP_FIRST_UM + i * BUMP_PITCH_UM, BUMP_FIRST_UM + j * BUMP_PITCH_UM)] = \
                "VDD" if (i + j) % 2 == 0 else "VSS"
    return sites


def lef_supply_ports(path, module):
    macro = re.search(rf"^MACRO\s+{module}\s*$(.*?)^END\s+{module}\s*$", path.read_text(), re.S | re.M)
    if not macro:
        raise CheckError(f"no MACRO {module}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise CheckError(f"MACRO {module} has no SIZE")
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        ports = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
            layer, shapes = None, []
            for keyword, values in re.findall(r"^\s*(LAYER|RECT|POLYGON|VIA)\s+([^;]*);", port, re.M):
                if keyword == "LAYER":
                    layer = values.split()[0]
                elif keyword == "RECT":
                    shapes.append((layer, tuple(float(value) for value in values.split()[-4:])))
                else:
                    shapes.append((layer if keyword == "POLYGON" else "VIA", None))
            ports.append(shapes)
        supplies[name] = (use.group(1).lower(), ports)
    return (float(size.group(1)), float(size.group(2))), supplies


def gds_real(data):
    mantissa = int.from_bytes(data[1:8], "big") / 2 ** 56
    return (-1 if data[0] & 0x80 else 1) * mantissa * 16.0 ** ((data[0] & 0x7F) - 64)


def gds_labels(path, cell):
    data = path.read_bytes()
    labels, unit_um, structure, text = [], None, None, None
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise CheckError(f"unreadable record at byte {at}")
        kind, body = data[at + 2], data[at + 4:at + length]
        if kind == GDS_ENDLIB:
            if unit_um is None:
                raise CheckError("no units record")
            return [(string, layer, texttype, x * unit_um, y * unit_um) for string, layer, texttype, x, y in labels]
        if kind == GDS_UNITS:
            unit_um = gds_real(body[8:16]) * 1e6
        elif kind == GDS_STRNAME:
            structure = body.rstrip(b"\0").decode()
        elif kind == GDS_TEXT and structure == cell:
            text = {}
        elif text is not None:
            if kind in (GDS_LAYER, GDS_TEXTTYPE):
                text[kind] = int.from_bytes(body[:2], "big")
            elif kind == GDS_XY:
                text[kind] = (int.from_bytes(body[0:4], "big", signed=True), int.from_bytes(body[4:8], "big", signed=True))
            elif kind == GDS_STRING:
                text[kind] = body.rstrip(b"\0").decode()
            elif kind == GDS_ENDEL:
                if not all(key in text for key in (GDS_LAYER, GDS_TEXTTYPE, GDS_XY, GDS_STRING)):
                    raise CheckError(f"text element without layer, type, place or string before byte {at}")
                labels.append((text[GDS_STRING], text[GDS_LAYER], text[GDS_TEXTTYPE], *text[GDS_XY]))
                text = None
        at += length
    raise CheckError("no end of library record")


def netlist_supply_ports(path, module):
    text = path.read_text()
    header = re.search(rf"^module\s+{module}\s*\((.*?)\);", text, re.S | re.M)
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not header or not body:
        raise CheckError(f"no module {module}")
    listed = set(re.findall(r"\w+", header.group(1)))
    return sorted(name for name in re.findall(r"^\s*inout\s+(\w+)\s*;", body.group(1), re.M) if name in listed)


def on_bumps(label, places, sites, reach, failures):
    covered, stray = set(), []
    for net, x, y in places:
        site = next((site for site in sites if abs(x - site[0]) <= reach and abs(y - site[1]) <= reach), None)
        if site is None or sites[site] != net:
            stray.append(f"{net} at ({x:.3f}, {y:.3f})")
        else:
            covered.add(site)
    bare = [f"{net} at ({x:g}, {y:g})" for (x, y), net in sorted(sites.items()) if (x, y) not in covered]
    if stray:
        failures.append(f"{label}: {len(stray)} off the bump map or on the other net's bump, first {', '.join(stray[:3])}")
    if bare:
        failures.append(f"{label}: {len(bare)} of {len(sites)} bumps without one, first {', '.join(bare[:3])}")
    return not stray and not bare


def check_supply_pins(level, handoff, failures):
    try:
        (width, height), supplies = lef_supply_ports(handoff / f"{level}.lef", level)
    except (CheckError, OSError, ValueError) as error:
        failures.append(f"{level}.lef: {error}")
        return
    sites = bump_sites(width, height)
    if not sites:
        failures.append(f"{level}: no bump site on the {width:g} x {height:g} um die")
        return
    print(f"{level}: {len(sites)} bump sites on the {width:g} x {height:g} um die")

    uses = {name: use for name, (use, _) in supplies.items()}
    if uses != SUPPLY_PINS:
        failures.append(f"{level}.lef: supply pins {uses or 'none'}, expected {SUPPLY_PINS}")
    pads, odd = [], []
    for name, (_, ports) in sorted(supplies.items()):
        for shapes in ports:
            rects = [rect for layer, rect in shapes if layer == SUPPLY_LAYER and rect is not None]
            if not rects or len(rects) != len(shapes):
                odd.append(f"{name} port with {len(shapes) - len(rects)} shapes off {SUPPLY_LAYER} or not rectangles")
                continue
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            if any(abs(size - PAD_UM) > TOLERANCE_UM for size in (box[2] - box[0], box[3] - box[1])):
                odd.append(f"{name} port spanning {box}")
            else:
                pads.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if odd:
        failures.append(f"{level}.lef: {len(odd)} supply ports not a {PAD_UM:g} um square on {SUPPLY_LAYER}, "
                        f"first {odd[0]}")
    if on_bumps(f"{level}.lef supply pads", pads, sites, TOLERANCE_UM, failures) and not odd and uses == SUPPLY_PINS:
        print(f"{level}.lef: " + ", ".join(f"{name} {use}" for name, use in sorted(uses.items()))
              + f", {len(pads)} ports spanning {PAD_UM:g} um squares on {SUPPLY_LAYER}, one centred on every bump")

    layer_name = f"{SUPPLY_LABEL[0]}/{SUPPLY_LABEL[1]}"
    try:
        labels = [(string, x, y) for string, layer, texttype, x, y in gds_labels(handoff / f"{level}.gds", level)
                  if string in SUPPLY_PINS and (layer, texttype) == SUPPLY_LABEL]
        if on_bumps(f"{level}.gds supply labels on {layer_name}", labels, sites, PAD_UM / 2, failures):
            print(f"{level}.gds: {len(labels)} supply labels on {layer_name}, one on every bump's pad")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        failures.append(f"{level}.gds: {error}")


def check_supply_ports(level, handoff, failures):
    try:
        ports = netlist_supply_ports(handoff / f"{level}.v", level)
        if ports == sorted(SUPPLY_PINS):
            print(f"{level}.v: supply ports {', '.join(ports)}")
        else:
            failures.append(f"{level}.v: supply ports {ports or 'none'}, expected {sorted(SUPPLY_PINS)}")
        if level == "dec_top":
            text = (handoff / f"{level}.v").read_text()
            instances = re.findall(r"^\s*dec_tile\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
            joined = [name for name, pins in instances
                      if all(re.search(rf"\.{supply}\(\s*{supply}\s*\)", pins) for supply in SUPPLY_PINS)]
            if instances and len(joined) == len(instances):
                print(f"{level}.v: {len(joined)} tile instances on {', '.join(sorted(SUPPLY_PINS))}")
            else:
                failures.append(f"{level}.v: {len(joined)} of {len(instances)} tile instances on "
                                f"{', '.join(sorted(SUPPLY_PINS))}")
    except (CheckError, OSError) as error:
        failures.append(f"{level}.v: {error}")


def check_layout_files(level, handoff, rtl, failures):
    try:
        names, tops = gds_cells(handoff / f"{level}.gds")
        expected = {"dec_tile"} if level == "dec_top" else set()
        if tops != {level} or not expected <= names:
            tile = "present" if "dec_tile" in names else "absent"
            failures.append(f"{level}.gds: top cells {sorted(tops)}, dec_tile {tile}")
        else:
            print(f"{level}.gds: top cell {level}, {len(names)} cells")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        failures.append(f"{level}.gds: {error}")

    try:
        if compare(f"{level}.v against RTL", rtl, netlist_ports(handoff / f"{level}.v", level), failures):
            print(f"{level}.v: module {level} with the RTL's ports")
    except (CheckError, OSError) as error:
        failures.append(f"{level}.v: {error}")

    try:
        with open(handoff / f"{level}.spef") as spef:
            head = spef.read(4096)
        if f'*DESIGN "{level}"' in head:
            print(f"{level}.spef: design {level}")
        else:
            failures.append(f"{level}.spef: no *DESIGN \"{level}\" in its header")
    except OSError as error:
        failures.append(f"{level}.spef: {error}")

    for mode, clock in MODES:
        for corner in CORNERS:
            name = f"{level}_{corner}.{mode}.sdc"
            try:
                if re.search(rf"create_clock\s+-name\s+{clock}\b", (handoff / name).read_text()):
                    print(f"{name}: clock {clock}")
                else:
                    failures.append(f"{name}: no clock {clock}")
            except OSError as error:
                failures.append(f"{name}: {error}")


def run_sta(script, work, name, timeout):
    path = work / f"{name}.tcl"
    path.write_text(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(path)], capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("sta is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta on {name} ran past {timeout} s")
    output = result.stdout + result.stderr
    if result.returncode != 0 or "CHECK DONE" not in output:
        tail = "\n".join(output.splitlines()[-10:])
        raise CheckError(f"sta on {name} failed (exit {result.returncode}):\n{tail}")
    return output


LIST_SCRIPT = """\
if {[catch {
    read_liberty {%(lib)s}
    foreach library [get_libs *] { puts "LIBRARY [get_name $library]" }
    foreach cell [get_lib_cells */*] {
        puts "CELL [get_name $cell]"
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_bus]} {
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    set bit [$bits next]
                    puts "PIN [get_name $bit] [get_property $bit direction]"
                }
                $bits finish
            } else {
                puts "PIN [get_name $port] [get_property $port direction]"
            }
        }
        $ports finish
    }
} message]} { puts "ERROR $message"; exit 1 }
puts "CHECK DONE"
"""

# the clock is propagated in the harness: with an ideal clock, sta takes the model's clock tree path off every
# clock-to-output arc
TIME_SCRIPT = """\
if {[catch {
    read_liberty {%(lib)s}
    read_verilog {%(harness)s}
    link_design harness
    create_clock -name clk -period 10000 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load %(load)s [all_outputs]
    set_output_delay 0 -clock clk [all_outputs]
    foreach group {%(groups)s} {
        set ends [find_timing_paths -to [get_ports $group*] -path_delay max -group_path_count 1]
        if {![llength $ends]} { error "no path from clk to $group" }
        set end [lindex $ends 0]
        puts "CLOCK_TO_OUTPUT [expr {[$end data_arrival_time] * 1e12}] [get_full_name [$end pin]]"
    }
} message]} { puts "ERROR $message"; exit 1 }
puts "CHECK DONE"
"""


def liberty_pins(lib, work, timeout):
    output = run_sta(LIST_SCRIPT % {"lib": lib}, work, lib.stem + "_pins", timeout)
    libraries = re.findall(r"^LIBRARY (\S+)$", output, re.M)
    cells = re.findall(r"^CELL (\S+)$", output, re.M)
    pins = {}
    for name, direction in re.findall(r"^PIN (\S+) (\S+)$", output, re.M):
        pins[name] = direction
    return libraries, cells, pins


def harness(module, pins, path):
    buses, singles = {}, []
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault((match.group(1), direction), []).append(int(match.group(2)))
        else:
            singles.append((name, direction))
    names = [name for name, _ in singles] + [name for name, _ in buses]
    lines = [f"module harness ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for name, direction in singles]
    lines += [f"  {direction} [{max(bits)}:{min(bits)}] {name};" for (name, direction), bits in buses.items()]
    lines.append(f"  {module} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def clock_to_output(lib, module, pins, work, timeout):
    path = work / f"{lib.stem}_harness.v"
    harness(module, pins, path)
    groups = sorted({re.sub(r"\[\d+\]$", "", name) for name, direction in pins.items() if direction == "output"})
    script = TIME_SCRIPT % {"lib": lib, "harness": path, "load": LOAD_FF, "groups": " ".join(groups)}
    output = run_sta(script, work, lib.stem + "_time", timeout)
    found = {re.sub(r"\[\d+\]$", "", pin): float(delay)
             for delay, pin in re.findall(r"^CLOCK_TO_OUTPUT (\S+) (\S+)$", output, re.M)}
    if sorted(found) != groups:
        raise CheckError(f"{lib.name}: clock-to-output of {sorted(found)}, expected {groups}")
    return found


def compare(label, expected, found, failures):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for kind, names in (("missing", missing), ("extra", extra), ("direction differs", turned)):
        if names:
            failures.append(f"{label}: {len(names)} {kind}, first {', '.join(names[:5])}")
    return not (missing or extra or turned)


def check_liberty(lib, level, corner, rtl, lef, work, timeout, failures):
    libraries, cells, pins = liberty_pins(lib, work, timeout)
    if libraries != [f"{level}_{corner}"]:
        failures.append(f"{lib.name}: libraries {libraries}, expected {level}_{corner}")
    if cells != [level]:
        raise CheckError(f"cells {cells}, expected {level}")
    signals = {name: direction for name, direction in pins.items() if direction in ("input", "output")}
    others = sorted(name for name, direction in pins.items() if direction not in ("input", "output"))
    same_rtl = compare(f"{lib.name} against RTL", rtl, signals, failures)
    same_lef = lef is not None and compare(f"{lib.name} against LEF", lef, signals, failures)
    print(f"{lib.name}: cell {cells[0]}, {len(signals)} signal pins"
          f"{', equal to RTL and LEF' if same_rtl and same_lef else ''}, supply pins {others or 'none'}")
    delays = clock_to_output(lib, level, signals, work, timeout)
    print(f"{lib.name}: clock-to-output at {LOAD_FF:g} fF, "
          + ", ".join(f"{group} {delay:.1f} ps" for group, delay in delays.items()))
    return delays


def check_level(level, handoff, rtl_dir, work, timeout, failures):
    rtl = rtl_ports(rtl_dir, level)
    print(f"{level}: {len(rtl)} port bits in the RTL "
          f"({sum(d == 'input' for d in rtl.values())} in, {sum(d == 'output' for d in rtl.values())} out)")

    check_layout_files(level, handoff, rtl, failures)

    lef = None
    try:
        lef, supplies = lef_pins(handoff / f"{level}.lef", level)
        print(f"{level}: {len(lef)} signal pins in the LEF, supply pins {sorted(supplies) or 'none'}")
        if compare(f"{level} LEF against RTL", rtl, lef, failures):
            print(f"{level}: LEF pins and directions equal the RTL's")
    except (CheckError, OSError) as error:
        failures.append(f"{level}.lef: {error}")

    if level == "dec_top":
        check_supply_pins(level, handoff, failures)
    check_supply_ports(level, handoff, failures)

    delays = {}
    for corner in CORNERS:
        lib = handoff / f"{level}_{corner}.lib"
        try:
            delays[corner] = check_liberty(lib, level, corner, rtl, lef, work, timeout, failures)
        except (CheckError, OSError) as error:
            failures.append(f"{lib.name}: {error}")

    if "SS" not in delays or "FF" not in delays:
        failures.append(f"{level}: clock-to-output not measured at both SS and FF")
        return
    if sorted(delays["SS"]) != sorted(delays["FF"]):
        failures.append(f"{level}: outputs differ between SS and FF, "
                        f"{sorted(delays['SS'])} against {sorted(delays['FF'])}")
    for group in sorted(set(delays["SS"]) & set(delays["FF"])):
        slow, fast = delays["SS"][group], delays["FF"][group]
        if fast < slow:
            print(f"{level}: {group} clock-to-output FF {fast:.1f} ps below SS {slow:.1f} ps")
        else:
            failures.append(f"{level}: {group} clock-to-output FF {fast:.1f} ps not below SS {slow:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    failures = []
    missing = []
    for level in LEVELS:
        for suffix in SUFFIXES:
            path = args.handoff / f"{level}{suffix}"
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(path.name)
    print(f"files: {2 * len(SUFFIXES) - len(missing)} of {2 * len(SUFFIXES)} present and not empty")
    if missing:
        failures.append(f"missing or empty: {', '.join(missing)}")

    with tempfile.TemporaryDirectory() as work:
        for level in LEVELS:
            try:
                check_level(level, args.handoff, args.rtl, Path(work), args.timeout, failures)
            except (CheckError, OSError) as error:
                failures.append(f"{level}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("HANDOFF FAIL" if failures else "HANDOFF PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

TILE_ASPECT = 2.5
TILE_ASPECT_TOLERANCE = 0.1
TILE_UTILIZATION = 52.0
TILE_UTILIZATION_TOLERANCE = 2.0
ROOT_GATE_DISTANCE = 10.0
CHANNEL_LIMIT = 10.0
WEST_MARGIN = 5.0
CLOCK_PIN_OFFSET = 10.0
CHAIN_LIMIT = 256
TILE_CHAINS = 4
TILES = 8
TOP_CHAIN_FIRST = 32
TOP_CHAINS = 24
TILE_LAYER_LIMIT = 6
TOP_LAYER_LIMIT = 7
TILE_GRID_LAYER = 6
TOP_GRID_LAYER = 9
BUMP_FIRST = 24.0
BUMP_PITCH = 48.0
BUMP_PAD = 16.0
SUPPLY_USES = ("POWER", "GROUND")

TILE_FUNCTIONAL_PREFIXES = ("win_", "slot_", "ctl_", "rec_")
TILE_FUNCTIONAL_NAMES = ("clk", "rst_n")

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

SPARE_CELLS = (("aoi22_0", "AOI22xp5"), ("oai22_0", "OAI22xp5"), ("xnor2_0", "XNOR2xp5"), ("buf_0", "BUFx2"),
               ("inv_0", "INVx2"), ("inv_1", "INVx2"), ("nand2_0", "NAND2xp5"), ("nand2_1", "NAND2xp5"),
               ("nor2_0", "NOR2xp33"), ("nor2_1", "NOR2xp33"), ("tie", "TIELOx1"), ("flop_0", "SDFHx1"),
               ("flop_1", "SDFHx1"))
SPARE_FLAVOUR = "_ASAP7_75t_R"
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
TILE_SPARE_GROUPS = 8
TOP_SPARE_GROUPS = 38
TOP_SPINE_SPARE_GROUPS = 28
SPARE_KINDS = tuple(dict.fromkeys(suffix.rsplit("_", 1)[0] for suffix, _ in SPARE_CELLS if suffix != "tie"))
TILE_SPARE_REACH = 15.0
TOP_SPARE_REACH = 25.0
SPARE_OBSTRUCTION_LAYERS = ("M1", "M2")
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


class InputError(Exception):
    pass


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    grid_layers: set = field(default_factory=set)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        site = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and master is None:
                master = Master(words[1])
            elif keyword == "SITE" and master is None and site is None:
                site = words[1]
            elif site is not None:
                if keyword == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif keyword == "END" and words[1:] == [site]:
                    site = None
            elif master is None:
                continue
            elif keyword == "PIN" and pin is None:
                pin = words[1]
                master.pins[pin] = ""
            elif pin is not None:
                if keyword == "DIRECTION":
                    master.pins[pin] = words[1]
                elif keyword == "END" and words[1:] == [pin]:
                    pin = None
            elif keyword == "CLASS":
                master.kind = " ".join(words[1:])
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE line")
                master.width = float(words[1])
                master.height = float(words[3])
            elif keyword == "END" and words[1:] == [master.name]:
                if master.width <= 0 or master.height <= 0:
                    raise InputError(f"{path}: macro {master.name} has no SIZE")
                masters[master.name] = master
                master = None
        if master is not None or pin is not None:
            raise InputError(f"{path}: ends inside macro {master.name if master else ''}")
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters, sites


def tokens_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    return "\n".join(lines).split()


def statement(tokens, index):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise InputError(f"DEF statement '{' '.join(tokens[index:index + 6])}' has no end")
    return tokens[index:end], end + 1


def items(tokens, index, section):
    words, index = statement(tokens, index)
    count = int(words[1]) if len(words) > 1 else None
    found = []
    while True:
        if index >= len(tokens):
            raise InputError(f"DEF section {section} has no END")
        if tokens[index:index + 2] == ["END", section]:
            index += 2
            break
        if tokens[index] != "-":
            raise InputError(f"unparsed DEF text in {section}: '{' '.join(tokens[index:index + 6])}'")
        words, index = statement(tokens, index)
        found.append(words[1:])
    if count is not None and count != len(found):
        raise InputError(f"DEF section {section} announces {count} items and holds {len(found)}")
    return found, index


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise InputError(f"DEF point expected at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def parse_component(words):
    name, master = words[0], words[1]
    status, x, y, orient, halo = "UNPLACED", 0, 0, "N", None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"unparsed component attribute of {name}: '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            status = keyword
            x, y, index = point(words, index)
            orient = words[index]
            index += 1
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword == "HALO":
            if words[index] == "SOFT":
                index += 1
            halo = tuple(int(value) for value in words[index:index + 4])
            index += 4
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise InputError(f"unparsed component attribute of {name}: '+ {keyword}'")
    return Component(name, master, status, x, y, orient, halo)


def parse_pin(words):
    pin = Pin(words[0])
    port = None
    index = 1
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"unparsed pin attribute of {pin.name}: '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin.net = words[index]
            index += 1
        elif keyword == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif keyword == "USE":
            pin.use = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin.shapes.append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin.shapes.append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            xs, ys = [], []
            while index < len(words) and words[index] == "(":
                x, y, index = point(words, index)
                xs.append(x)
                ys.append(y)
            if len(xs) < 2:
                raise InputError(f"pin {pin.name}: shape on {layer} without corners")
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise InputError(f"pin {pin.name}: placement before any shape")
            x, y, index = point(words, index)
            port["place"] = (x, y, words[index])
            index += 1
        else:
            raise InputError(f"unparsed pin attribute of {pin.name}: '+ {keyword}'")
    return pin


def parse_net(words):
    name = words[0]
    connections = []
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise InputError(f"unparsed connection of net {name}: '{words[index]}'")
        close = words.index(")", index)
        inner = words[index + 1:close]
        if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise InputError(f"unparsed connection of net {name}: '{' '.join(inner)}'")
        connections.append((inner[0], inner[1]))
        index = close + 1
    return name, connections


def grid_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON"):
            following = words[index + 1]
            if re.fullmatch(r"M\d+", following):
                layers.add(following)
    return layers


def read_def(path):
    tokens = tokens_of(path)
    design = Design()
    sections = set()
    index = 0
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}
    skipped = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "BLOCKAGES"}
    while index < len(tokens):
        keyword = tokens[index]
        if tokens[index:index + 2] == ["END", "DESIGN"]:
            sections.add("END DESIGN")
            break
        if keyword in simple:
            _, index = statement(tokens, index)
        elif keyword == "DESIGN":
            words, index = statement(tokens, index)
            design.name = words[1] if len(words) > 1 else ""
        elif keyword == "UNITS":
            words, index = statement(tokens, index)
            design.dbu = int(words[3])
        elif keyword == "DIEAREA":
            words, index = statement(tokens, index)
            corners = []
            position = 1
            while position < len(words):
                x, y, position = point(words, position)
                corners.append((x, y))
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            words, index = statement(tokens, index)
            x, y = int(words[3]), int(words[4])
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if len(words) > 6 and words[6] == "DO":
                count_x, count_y = int(words[7]), int(words[9])
                if len(words) > 10 and words[10] == "STEP":
                    step_x, step_y = int(words[11]), int(words[12])
            design.rows.append((words[2], x, y, words[5], count_x, count_y, step_x, step_y))
        elif keyword == "PROPERTYDEFINITIONS":
            end = index
            while tokens[end:end + 2] != ["END", "PROPERTYDEFINITIONS"]:
                if end >= len(tokens):
                    raise InputError("DEF section PROPERTYDEFINITIONS has no END")
                end += 1
            index = end + 2
        elif keyword in skipped:
            _, index = items(tokens, index, keyword)
        elif keyword == "COMPONENTS":
            found, index = items(tokens, index, keyword)
            for words in found:
                component = parse_component(words)
                design.components[component.name] = component
            sections.add(keyword)
        elif keyword == "PINS":
            found, index = items(tokens, index, keyword)
            for words in found:
                pin = parse_pin(words)
                design.pins[pin.name] = pin
            sections.add(keyword)
        elif keyword == "NETS":
            found, index = items(tokens, index, keyword)
            for words in found:
                name, connections = parse_net(words)
                design.nets[name] = connections
            sections.add(keyword)
        elif keyword == "SPECIALNETS":
            found, index = items(tokens, index, keyword)
            for words in found:
                design.grid_layers |= grid_layers(words)
            sections.add(keyword)
        else:
            raise InputError(f"unparsed DEF statement '{' '.join(tokens[index:index + 6])}'")
    for needed in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise InputError(f"DEF {path} has no {needed}")
    if not design.dbu or design.die is None or not design.rows:
        raise InputError(f"DEF {path} lacks UNITS, DIEAREA or ROW statements")
    return design


def transform(rect, place):
    x, y, orient = place
    x1, y1, x2, y2 = rect
    corners = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px),
        "E": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (-py, -px),
    }
    if orient not in corners:
        raise InputError(f"unknown orientation {orient}")
    points = [corners[orient](px, py) for px in (x1, x2) for py in (y1, y2)]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


class Level:
    def __init__(self, design, masters, sites):
        self.design = design
        self.masters = masters
        self.sites = sites
        self.dbu = design.dbu
        self.results = []
        self.spares = None
        self.unreadable = False
        for component in design.components.values():
            if component.master not in masters:
                raise InputError(f"master {component.master} of {component.name} is in no LEF file")
        self.drivers = {}
        self.net_of = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                if owner == "*":
                    continue
                self.net_of[(owner, pin)] = net
                if self.is_driver(owner, pin):
                    self.drivers.setdefault(net, []).append((owner, pin))

    def um(self, value):
        return value / self.dbu

    def is_driver(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins.get(pin)
            if port is None:
                raise InputError(f"net names pin {pin}, which the DEF does not list")
            return port.direction == "INPUT"
        component = self.design.components.get(owner)
        if component is None:
            raise InputError(f"net names instance {owner}, which the DEF does not list")
        return self.masters[component.master].pins.get(pin) == "OUTPUT"

    def report(self, passed, item, figure):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {figure}")

    def cannot_read(self, item, problem):
        self.unreadable = True
        self.report(False, item, problem)

    def box(self, component):
        master = self.masters[component.master]
        width = round(master.width * self.dbu)
        height = round(master.height * self.dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def pin_boxes(self, pin):
        boxes = []
        for port in pin.shapes:
            if port["place"] is None:
                raise InputError(f"pin {pin.name} is not placed")
            for layer, rect in port["shapes"]:
                boxes.append((layer, transform(rect, port["place"])))
        return boxes

    def sides(self, pin):
        x1, y1, x2, y2 = self.design.die
        found = set()
        for _, (px1, py1, px2, py2) in self.pin_boxes(pin):
            if px1 <= x1:
                found.add("west")
            if px2 >= x2:
                found.add("east")
            if py1 <= y1:
                found.add("south")
            if py2 >= y2:
                found.add("north")
        return found

    def core(self):
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.design.rows:
            if site not in self.sites:
                raise InputError(f"row site {site} is in no LEF file")
            width, height = (round(value * self.dbu) for value in self.sites[site])
            boxes.append((x, y, x + count_x * max(step_x, width), y + count_y * max(step_y, height)))
        return boxes

    def flops(self):
        return sorted(name for name, component in self.design.components.items()
                      if FLOP.match(component.master) and not self.masters[component.master].kind.startswith("BLOCK"))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None, f"net {net} has {len(found)} drivers"
        return found[0], ""

    def trace_back(self, net, stop):
        # walks from a net to its source through buffers and inverters
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                return None, inverted, f"loop at net {net}"
            seen.add(net)
            source, problem = self.driver(net)
            if source is None:
                return None, inverted, problem
            owner, pin = source
            if owner == "PIN" or (owner, pin) == stop:
                return source, inverted, ""
            master = self.design.components[owner].master
            inputs = [name for name, direction in self.masters[master].pins.items() if direction == "INPUT"]
            if BUFFER.match(master) and len(inputs) == 1:
                pass
            elif INVERTER.match(master) and len(inputs) == 1:
                inverted += 1
            else:
                return source, inverted, ""
            net = self.net_of.get((owner, inputs[0]))
            if net is None:
                return None, inverted, f"input {inputs[0]} of {owner} is on no net"

    def chain(self, scan_out_net, scan_in_port, scan_flops):
        # follows one chain from its scan_out net back to its scan_in port
        members = []
        inverted = 0
        net = scan_out_net
        while True:
            source, count, problem = self.trace_back(net, None)
            inverted += count
            if source is None:
                return members, inverted, problem
            owner, pin = source
            if owner == "PIN":
                if pin != scan_in_port:
                    return members, inverted, f"reaches port {pin}, not {scan_in_port}"
                return members, inverted, ""
            master = self.design.components[owner].master
            if owner not in scan_flops:
                return members, inverted, f"reaches {owner} ({master} {pin}), which is no scan flop output"
            if owner in members:
                return members, inverted, f"passes {owner} twice"
            members.append(owner)
            if pin == "QN":
                inverted += 1
            elif pin != "Q":
                return members, inverted, f"reaches {owner} pin {pin}"
            net = self.net_of.get((owner, "SI"))
            if net is None:
                return members, inverted, f"SI of {owner} is on no net"

    def port_net(self, name):
        pin = self.design.pins.get(name)
        if pin is None or not pin.net:
            return None
        return pin.net

    def chains(self, numbers, scan_flops, label):
        lengths = []
        owners = {}
        broken = []
        for number in numbers:
            out_net = self.port_net(f"scan_out[{number}]")
            if out_net is None:
                broken.append(f"scan_out[{number}] missing or unconnected")
                continue
            members, inverted, problem = self.chain(out_net, f"scan_in[{number}]", scan_flops)
            if problem:
                broken.append(f"chain {number}: {problem}")
                continue
            lengths.append(len(members))
            for member in members:
                owners.setdefault(member, []).append(number)
        count = len(numbers) - len(broken)
        self.report(not broken, f"{label} chains traced", f"{count} of {len(numbers)}"
                    + (f" ({'; '.join(broken[:3])}{' ...' if len(broken) > 3 else ''})" if broken else ""))
        longest = max(lengths) if lengths else 0
        self.report(bool(lengths) and longest <= CHAIN_LIMIT, f"{label} chain length",
                    f"longest {longest} flops, limit {CHAIN_LIMIT}, lengths {sorted(set(lengths))}")
        idle = self.spares.idle_flops() if self.spares else set()
        expected = sorted(name for name in scan_flops if name not in idle)
        doubled = sorted(name for name, numbers_in in owners.items() if len(numbers_in) > 1)
        missing = [name for name in expected if name not in owners]
        self.report(not doubled and not missing, f"{label} flops in exactly one chain",
                    f"{len(expected) - len(missing)} of {len(expected)} in chains, {len(missing)} in none, "
                    f"{len(doubled)} in several" + (f", {len(idle)} unused spare flops not counted" if self.spares else "")
                    + (f" (e.g. {(missing + doubled)[0]})" if missing or doubled else ""))
        if self.spares is not None:
            self.outside_chains(owners, idle, label)

    def outside_chains(self, owners, idle, label):
        outside = [name for name in self.flops() if name not in owners]
        stitched = [f"spare flop {name} on chain {owners[name][0]}" for name in sorted(idle) if name in owners]
        loose = [f"{name} outside the chains and no spare" for name in outside
                 if name not in idle and not name.startswith("spare_")]
        used = [f"spare flop {name} in use and outside the chains" for name in outside
                if name not in idle and name.startswith("spare_")]
        self.report(not stitched and not loose and not used, f"{label} flops outside the chains are the spare flops",
                    f"{len(outside)} flops outside the chains, {len(idle)} unused spare flops"
                    + listed(stitched + loose + used))

    def scan_flops_check(self, label):
        flops = self.flops()
        plain = [name for name in flops if not SCAN_FLOP.match(self.design.components[name].master)]
        self.report(bool(flops) and not plain, f"{label} flops are scan flops",
                    f"{len(flops) - len(plain)} of {len(flops)}"
                    + (f" (e.g. {plain[0]} {self.design.components[plain[0]].master})" if plain else ""))
        return [name for name in flops if name not in plain]

    def enables_on_scan_en(self, scan_flops, label):
        scan_en = self.port_net("scan_en")
        if scan_en is None:
            self.report(False, f"{label} test enables on scan_en", "no scan_en port")
            return
        gates = sorted(name for name, component in self.design.components.items() if CLOCK_GATE.match(component.master))
        idle = self.spares.idle_flops() if self.spares else set()
        flops = [name for name in scan_flops if name not in idle]
        for kind, names in (("clock gate SE", gates), ("scan flop SE", flops)):
            off = []
            for name in names:
                net = self.net_of.get((name, "SE"))
                source, inverted = None, 0
                if net is not None:
                    source, inverted, _ = self.trace_back(net, None)
                if source != ("PIN", "scan_en") or inverted % 2:
                    off.append(name)
            figure = f"{len(names) - len(off)} of {len(names)}"
            if kind == "scan flop SE" and self.spares is not None:
                # the unused spare flops are held to their tie cell instead
                loose = sorted(name for name in idle
                               if self.net_of.get((name, "SE")) != f"spare_{SPARE_NAME.match(name).group(1)}_low")
                off += [f"spare flop {name} with SE off its tie net" for name in loose]
                figure += f", SE of {len(idle) - len(loose)} of {len(idle)} unused spare flops tied low instead"
            self.report(bool(names) and not off, f"{label} {kind} on scan_en", figure + (f" (e.g. {off[0]})" if off else ""))


class Spares:
    def __init__(self, level, used):
        self.groups = {}
        self.strays = []
        for name, component in level.design.components.items():
            if not name.startswith("spare_"):
                continue
            found = SPARE_NAME.match(name)
            if found is None:
                self.strays.append(name)
                continue
            self.groups.setdefault(int(found.group(1)), {})[found.group(2)] = component
        known = {component.name for _, _, component in self.members()}
        unknown = sorted(used - known)
        if unknown:
            raise InputError(f"spares named as used are no spares of the DEF: {', '.join(unknown[:4])}")
        self.used = used

    def members(self):
        for number, cells in sorted(self.groups.items()):
            for suffix, component in sorted(cells.items()):
                yield number, suffix, component

    def names(self):
        return {component.name for _, _, component in self.members()} | set(self.strays)

    def idle_flops(self):
        return {component.name for _, suffix, component in self.members()
                if suffix.startswith("flop_") and component.name not in self.used}


def read_used(path):
    # only the use lines are read, since the other lines of a change file belong to the ECO stage
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read change file {path}: {error}")
    used = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "use":
            continue
        if len(words) != 2:
            raise InputError(f"{path}:{number}: a use line names one spare, found '{line.strip()}'")
        used.add(words[1])
    return used


def listed(problems):
    if not problems:
        return ""
    return f" ({'; '.join(problems[:3])}{' ...' if len(problems) > 3 else ''})"


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def check_pin_layers(level, limit, lowest=1):
    signals = [pin for pin in level.design.pins.values() if pin.use not in SUPPLY_USES]
    wrong = []
    for pin in signals:
        for layer, _ in level.pin_boxes(pin):
            number = layer_number(layer)
            if number is None or not lowest <= number <= limit:
                wrong.append(f"{pin.name} on {layer}")
    used = sorted({layer for pin in signals for layer, _ in level.pin_boxes(pin)},
                  key=lambda name: layer_number(name) or 0)
    level.report(not wrong, f"signal pins on M{lowest} to M{limit}", f"layers {' '.join(used)}"
                 + (f", {len(wrong)} outside (e.g. {wrong[0]})" if wrong else ""))


def check_supply_pins(level, grid_layer):
    supplies = [pin for pin in level.design.pins.values() if pin.use in SUPPLY_USES]
    ports, wrong = [], []
    for pin in supplies:
        for port in pin.shapes:
            if port["place"] is None:
                raise InputError(f"pin {pin.name} is not placed")
            boxes = [(layer, transform(rect, port["place"])) for layer, rect in port["shapes"]]
            wrong += [f"{pin.name} on {layer}" for layer, _ in boxes if layer != f"M{grid_layer}"]
            if boxes:
                ports.append((pin.net or pin.name, (min(box[0] for _, box in boxes), min(box[1] for _, box in boxes),
                                                    max(box[2] for _, box in boxes), max(box[3] for _, box in boxes))))
    level.report(bool(ports) and not wrong, f"supply pins on M{grid_layer}",
                 f"{len(ports)} ports of {', '.join(sorted({pin.name for pin in supplies})) or 'no pin'}"
                 + (f", {len(wrong)} shapes elsewhere (e.g. {wrong[0]})" if wrong else ""))
    return ports


def check_bump_pads(level, ports):
    um = level.um
    die = level.design.die
    sites = {}
    for i in range(int((um(die[2]) - BUMP_FIRST) // BUMP_PITCH) + 1):
        for j in range(int((um(die[3]) - BUMP_FIRST) // BUMP_PITCH) + 1):
            sites[(BUMP_FIRST + i * BUMP_PITCH, BUMP_FIRST + j * BUMP_PITCH)] = "VDD" if (i + j) % 2 == 0 else "VSS"
    found = {}
    for net, (x1, y1, x2, y2) in ports:
        centre = (round(um(x1 + x2) / 2, 3), round(um(y1 + y2) / 2, 3))
        size = (round(um(x2 - x1), 3), round(um(y2 - y1), 3))
        found.setdefault(centre, []).append((net, size))
    wrong = [f"{net} at {centre}" for centre, pads in found.items() for net, size in pads
             if sites.get(centre) != net or size != (BUMP_PAD, BUMP_PAD) or len(pads) > 1]
    bare = [f"{net} at {site}" for site, net in sorted(sites.items()) if site not in found]
    level.report(bool(sites) and not wrong and not bare, f"supply pads of {BUMP_PAD:g} um on the bumps",
                 f"{len(ports)} pads for {len(sites)} bumps"
                 + (f", {len(wrong)} misplaced (e.g. {wrong[0]})" if wrong else "")
                 + (f", {len(bare)} bumps bare (e.g. {bare[0]})" if bare else ""))


def check_tile(level):
    design = level.design
    um = level.um

    # outline and utilization
    rows = level.core()
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width = um(core[2] - core[0])
    core_height = um(core[3] - core[1])
    aspect = core_width / core_height
    level.report(abs(aspect - TILE_ASPECT) <= TILE_ASPECT_TOLERANCE, "core aspect",
                 f"{aspect:.3f}:1 ({core_width:.3f} x {core_height:.3f} um), target {TILE_ASPECT} within {TILE_ASPECT_TOLERANCE}")
    cell_area = 0.0
    for component in design.components.values():
        master = level.masters[component.master]
        if FILL.match(component.master) or master.kind.startswith("BLOCK"):
            continue
        cell_area += master.width * master.height
    core_area = sum(um(r[2] - r[0]) * um(r[3] - r[1]) for r in rows)
    utilization = 100.0 * cell_area / core_area
    counted = ""
    if level.spares is not None:
        spares = [component for _, _, component in level.spares.members()]
        spare_area = sum(level.masters[c.master].width * level.masters[c.master].height for c in spares)
        counted = f", {len(spares)} spare cells of {spare_area:.1f} um2 among them"
    level.report(abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.2f}% ({cell_area:.1f} of {core_area:.1f} um2{counted}), target {TILE_UTILIZATION}% "
                 f"within {TILE_UTILIZATION_TOLERANCE} points")

    # pin sides and layers
    functional = [pin for pin in design.pins.values()
                  if pin.name.startswith(TILE_FUNCTIONAL_PREFIXES) or pin.name in TILE_FUNCTIONAL_NAMES]
    scan = [pin for pin in design.pins.values() if pin.name.startswith("scan_")]
    off = [pin.name for pin in functional if "south" not in level.sides(pin)]
    level.report(bool(functional) and not off, "functional pins on the south edge",
                 f"{len(functional) - len(off)} of {len(functional)}" + (f" (e.g. {off[0]})" if off else ""))
    off = [pin.name for pin in scan if "west" not in level.sides(pin)]
    level.report(len(scan) == 2 * TILE_CHAINS + 1 and not off, "scan pins on the west edge",
                 f"{len(scan) - len(off)} of {len(scan)}" + (f" (e.g. {off[0]})" if off else ""))
    check_pin_layers(level, TILE_LAYER_LIMIT)
    check_supply_pins(level, TILE_GRID_LAYER)

    # root clock gate
    gates = [component for name, component in design.components.items() if "u_root_gate" in name]
    clock = design.pins.get("clk")
    if len(gates) != 1 or clock is None:
        level.report(False, "root clock gate beside clk", f"{len(gates)} root gates, clk pin {'found' if clock else 'missing'}")
    else:
        x1, y1, x2, y2 = level.box(gates[0])
        px1, py1, px2, py2 = level.pin_boxes(clock)[0][1]
        distance = um(abs((x1 + x2) - (px1 + px2)) / 2 + abs((y1 + y2) - (py1 + py2)) / 2)
        level.report(distance <= ROOT_GATE_DISTANCE, "root clock gate beside clk",
                     f"{gates[0].name} {distance:.2f} um from the clk pin (centre to centre, Manhattan), "
                     f"limit {ROOT_GATE_DISTANCE}")

    # scan
    scan_flops = level.scan_flops_check("tile")
    ports = sorted(int(m.group(1)) for name in design.pins if (m := re.fullmatch(r"scan_out\[(\d+)\]", name)))
    level.report(ports == list(range(TILE_CHAINS)), "tile scan ports", f"{len(ports)} scan_out bits, {TILE_CHAINS} chains planned")
    level.chains(list(range(TILE_CHAINS)), set(scan_flops), "tile")
    level.enables_on_scan_en(scan_flops, "tile")


def flow_value(scripts, name):
    for path, text in scripts.items():
        found = re.search(rf"^\s*set\s+{name}\s+(.+)$", text, re.M)
        if found:
            return path, found.group(1).strip()
    return None, None


def halo_from_scripts(scripts, sites):
    values = []
    for option in ("-halo_width_x", "-halo_width_y"):
        found = None
        for path, text in scripts.items():
            match = re.search(rf"{option}\s+(\S+)", text)
            if match:
                found = (path, match.group(1))
                break
        if found is None:
            return None, f"no {option} in the flow scripts"
        path, value = found
        if value.startswith("$"):
            _, value = flow_value({path: scripts[path]}, re.escape(value[1:]))
            if value is None:
                return None, f"{option} {found[1]} is set nowhere in {path}"
        number = re.fullmatch(r"[0-9.]+", value)
        snapped = re.fullmatch(r"\[snap\s+([0-9.]+)\s+\$(site_w|row_h)\]", value)
        if number:
            values.append(float(value))
        elif snapped:
            if not sites:
                return None, "the LEF files hold no site to snap the halo to"
            width, height = next(iter(sites.values()))
            step = width if snapped.group(2) == "site_w" else height
            values.append(math.ceil(float(snapped.group(1)) / step - 1e-6) * step)
        else:
            return None, f"{option} value '{value}' not understood"
    return tuple(values), ""


def check_top(level, scripts, sites):
    design = level.design
    um = level.um
    die = design.die
    tiles = {}
    for k in range(TILES):
        component = design.components.get(f"u_tile_{k}")
        if component is None:
            raise InputError(f"the top DEF has no u_tile_{k}")
        tiles[k] = component
    boxes = {k: level.box(tiles[k]) for k in tiles}

    # tile orientation and rows
    wrong = [f"u_tile_{k} {tiles[k].orient}" for k in tiles if tiles[k].orient != ("N" if k < 4 else "FS")]
    level.report(not wrong, "tile orientation", "u_tile_0..3 N (R0), u_tile_4..7 FS (MX)"
                 + (f"; found {', '.join(wrong)}" if wrong else ""))
    north = {boxes[k][1] for k in range(4)}
    south = {boxes[k][1] for k in range(4, 8)}
    rows_ok = len(north) == 1 and len(south) == 1 and min(north) > max(south)
    level.report(rows_ok, "tile rows", f"north row at y {sorted(um(y) for y in north)}, south row at y "
                 f"{sorted(um(y) for y in south)} um")
    columns_ok = all(boxes[k][0] == boxes[k + 4][0] for k in range(4)) and \
        all(boxes[k][0] < boxes[k + 1][0] for k in (0, 1, 2))
    level.report(columns_ok, "tile columns", "x " + ", ".join(f"u_tile_{k} {um(boxes[k][0]):.3f}" for k in range(8)))

    # channels and west margin
    channels = []
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        for left, right in zip(row, row[1:]):
            channels.append(um(boxes[right][0] - boxes[left][2]))
    level.report(max(channels) <= CHANNEL_LIMIT and min(channels) >= 0, "channels between tiles",
                 f"{min(channels):.3f} to {max(channels):.3f} um, limit {CHANNEL_LIMIT}")
    margin = um(min(box[0] for box in boxes.values()) - die[0])
    level.report(margin >= WEST_MARGIN, "west margin", f"{margin:.3f} um, at least {WEST_MARGIN}")

    # keep-outs
    halos = {k: tiles[k].halo for k in tiles if tiles[k].halo is not None}
    if len(halos) == TILES:
        source = "the DEF"
        halo_boxes = {k: (boxes[k][0] - halos[k][0], boxes[k][1] - halos[k][1], boxes[k][2] + halos[k][2],
                          boxes[k][3] + halos[k][3]) for k in tiles}
        figure = "from the DEF"
    else:
        halo, problem = halo_from_scripts(scripts, sites)
        if halo is None:
            level.report(False, "keep-outs around the tiles", problem)
            halo_boxes = None
        else:
            x, y = round(halo[0] * level.dbu), round(halo[1] * level.dbu)
            halo_boxes = {k: (b[0] - x, b[1] - y, b[2] + x, b[3] + y) for k, b in boxes.items()}
            figure = f"halo {halo[0]:.3f} x {halo[1]:.3f} um from the flow scripts"
    if halo_boxes is not None:
        inside = []
        for name, component in design.components.items():
            if level.masters[component.master].kind.startswith("BLOCK"):
                continue
            x1, y1, x2, y2 = level.box(component)
            for k, (hx1, hy1, hx2, hy2) in halo_boxes.items():
                if x1 < hx2 and x2 > hx1 and y1 < hy2 and y2 > hy1:
                    inside.append(f"{name} by u_tile_{k}")
                    break
        level.report(not inside, "keep-outs around the tiles", f"{len(inside)} standard cells inside, {figure}"
                     + (f" (e.g. {inside[0]})" if inside else ""))

    # pins
    spine_low = max(boxes[k][3] for k in range(4, 8))
    spine_high = min(boxes[k][1] for k in range(4))
    off = []
    count = 0
    for pin in design.pins.values():
        if not pin.name.startswith("pd_"):
            continue
        count += 1
        for layer, (x1, y1, x2, y2) in level.pin_boxes(pin):
            if "west" not in level.sides(pin) or layer not in ("M4", "M6") or y1 < spine_low or y2 > spine_high:
                off.append(f"{pin.name} {layer} y {um(y1):.3f}")
    level.report(count > 0 and not off, "pd_ pins at the spine's west end on M4 or M6",
                 f"{count - len(off)} of {count}, spine y {um(spine_low):.3f} to {um(spine_high):.3f} um"
                 + (f" (e.g. {off[0]})" if off else ""))

    off = []
    count = 0
    for pin in design.pins.values():
        found = re.fullmatch(r"uop_(valid|ready|record)\[(\d+)\]", pin.name)
        if not found:
            continue
        count += 1
        bit = int(found.group(2))
        k = bit // 160 if found.group(1) == "record" else bit
        side = "north" if k < 4 else "south"
        for layer, (x1, y1, x2, y2) in level.pin_boxes(pin):
            if side not in level.sides(pin) or x1 < boxes[k][0] or x2 > boxes[k][2]:
                off.append(f"{pin.name} at x {um(x1):.3f}")
    level.report(count == 8 * 162 and not off, "uop_ pins beyond their tile",
                 f"{count - len(off)} of {count}" + (f" (e.g. {off[0]})" if off else ""))

    clock = design.pins.get("clk")
    if clock is None:
        level.report(False, "clk pin", "no clk pin")
    else:
        x1, _, x2, _ = level.pin_boxes(clock)[0][1]
        offset = um(abs((x1 + x2) / 2 - (die[0] + die[2]) / 2))
        level.report("north" in level.sides(clock) and offset <= CLOCK_PIN_OFFSET, "clk on the north edge at the middle",
                     f"{offset:.3f} um from the middle, limit {CLOCK_PIN_OFFSET}, sides {sorted(level.sides(clock))}")

    scan = [pin for pin in design.pins.values() if pin.name.startswith("scan_")]
    off = [pin.name for pin in scan if "west" not in level.sides(pin)]
    level.report(bool(scan) and not off, "scan pins on the west edge",
                 f"{len(scan) - len(off)} of {len(scan)}" + (f" (e.g. {off[0]})" if off else ""))
    check_pin_layers(level, TOP_LAYER_LIMIT)
    check_bump_pads(level, check_supply_pins(level, TOP_GRID_LAYER))

    # the top's own chains
    scan_flops = level.scan_flops_check("top")
    level.chains(list(range(TOP_CHAIN_FIRST, TOP_CHAIN_FIRST + TOP_CHAINS)), set(scan_flops), "top")
    level.enables_on_scan_en(scan_flops, "top")

    # tile chains through the top
    broken = []
    for k in range(TILES):
        for c in range(TILE_CHAINS):
            number = TILE_CHAINS * k + c
            out_net = level.port_net(f"scan_out[{number}]")
            tile_out = (f"u_tile_{k}", f"scan_out[{c}]")
            source = None
            if out_net is not None:
                source, _, _ = level.trace_back(out_net, tile_out)
            if source != tile_out:
                broken.append(f"scan_out[{number}] from {source}")
            in_net = level.net_of.get((f"u_tile_{k}", f"scan_in[{c}]"))
            source = None
            if in_net is not None:
                source, _, _ = level.trace_back(in_net, None)
            if source != ("PIN", f"scan_in[{number}]"):
                broken.append(f"u_tile_{k} scan_in[{c}] from {source}")
    level.report(not broken, "tile chains through the top",
                 f"{TILES * TILE_CHAINS * 2 - len(broken)} of {TILES * TILE_CHAINS * 2} ends joined"
                 + (f" (e.g. {broken[0]})" if broken else ""))


def read_scripts(paths):
    scripts = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read flow script {path}: {error}")
        scripts[path] = re.sub(r"\\\n\s*", " ", text)
    if not scripts:
        raise InputError("no flow scripts given")
    return scripts


def layer_values(text, value):
    if not value.startswith("$"):
        return [value]
    name = re.escape(value[1:])
    listed = re.search(rf"foreach\s+{name}\s+\{{([^}}]*)\}}", text)
    if listed:
        return listed.group(1).split()
    single = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
    if single:
        return [single.group(1)]
    raise InputError(f"layer variable {value} is set nowhere in its script")


def check_settings(level, scripts, routing_limit, grid_layer):
    routing = []
    for path, text in scripts.items():
        for line in text.splitlines():
            code = line.split("#", 1)[0]
            for found in re.finditer(r"-(signal|clock)\s+(M\d+)-(M\d+)", code if "set_routing_layers" in code else ""):
                routing.append((path, found.group(1), found.group(3)))
            for found in re.finditer(r"MAX_ROUTING_LAYER\s*\??=\s*(M\d+)", code):
                routing.append((path, "max", found.group(1)))
    if not routing:
        level.report(False, "routing layers in the flow scripts", "no set_routing_layers or MAX_ROUTING_LAYER found")
    else:
        highest = max(layer_number(layer) for _, _, layer in routing)
        above = [f"{Path(path).name} {kind} to {layer}" for path, kind, layer in routing
                 if layer_number(layer) > routing_limit]
        level.report(highest <= routing_limit, "routing layers in the flow scripts",
                     f"highest M{highest} in {len(routing)} settings, limit M{routing_limit}"
                     + (f" (e.g. {above[0]})" if above else ""))

    stripes = []
    for path, text in scripts.items():
        for line in text.splitlines():
            code = line.split("#", 1)[0]
            if "add_pdn_stripe" not in code:
                continue
            found = re.search(r"-layer\s+(\S+)", code)
            if not found:
                raise InputError(f"{path}: add_pdn_stripe without -layer")
            stripes += layer_values(text, found.group(1))
    if not stripes:
        level.report(False, "power grid in the flow scripts", "no add_pdn_stripe found")
    else:
        highest = max(layer_number(layer) for layer in stripes)
        level.report(highest == grid_layer, "power grid in the flow scripts",
                     f"straps up to M{highest} ({' '.join(sorted(set(stripes), key=layer_number))}), planned M{grid_layer}")
    if level.design.grid_layers:
        highest = max(layer_number(layer) for layer in level.design.grid_layers)
        level.report(highest == grid_layer, "power grid in the DEF", f"special wiring up to M{highest}, planned M{grid_layer}")
    else:
        level.report(False, "power grid in the DEF", "no special wiring in the DEF")


def check_spare_groups(level, label, planned):
    groups = level.spares.groups
    missing = [f"spare_{number}" for number in range(planned) if number not in groups]
    beyond = [f"spare_{number}" for number in sorted(groups) if number >= planned]
    level.report(not missing and not beyond, f"{label} spare groups",
                 f"{len(groups)} groups, {planned} planned (spare_0 to spare_{planned - 1})"
                 + (f", missing {', '.join(missing[:4])}" if missing else "")
                 + (f", beyond the plan {', '.join(beyond[:4])}" if beyond else ""))


def check_spine_groups(level):
    boxes = [level.box(level.design.components[f"u_tile_{k}"]) for k in range(TILES)]
    low = max(box[3] for box in boxes[4:])
    high = min(box[1] for box in boxes[:4])
    inside = 0
    for cells in level.spares.groups.values():
        placed = [level.box(component) for component in cells.values()]
        inside += all(y1 >= low and y2 <= high for _, y1, _, y2 in placed)
    level.report(inside >= TOP_SPINE_SPARE_GROUPS, "top spare groups in the spine",
                 f"{inside} of {len(level.spares.groups)} groups wholly between y {level.um(low):.3f} and "
                 f"{level.um(high):.3f} um, at least {TOP_SPINE_SPARE_GROUPS}")


def check_spare_cells(level, label):
    planned = {suffix for suffix, _ in SPARE_CELLS}
    wrong = [f"{name} belongs to no group" for name in sorted(level.spares.strays)]
    whole = 0
    for number, cells in sorted(level.spares.groups.items()):
        problems = []
        for suffix, cell in SPARE_CELLS:
            name = f"spare_{number}_{suffix}"
            component = cells.get(suffix)
            if component is None:
                problems.append(f"{name} missing")
            elif component.master != cell + SPARE_FLAVOUR:
                problems.append(f"{name} is {component.master}, not {cell}{SPARE_FLAVOUR}")
            elif component.status not in ("PLACED", "FIXED"):
                problems.append(f"{name} is {component.status}")
        problems += [f"spare_{number}_{suffix} is no cell of a group" for suffix in sorted(cells) if suffix not in planned]
        whole += not problems
        wrong += problems
    level.report(bool(level.spares.groups) and not wrong, f"{label} spare group cells",
                 f"{whole} of {len(level.spares.groups)} groups hold exactly their {len(SPARE_CELLS)} cells "
                 f"of the R flavour" + listed(wrong))


def pins_of(level, component, direction):
    return [pin for pin, found in level.masters[component.master].pins.items() if found == direction]


def check_spare_ties(level, label):
    spares = level.spares
    problems = []
    inputs = 0
    tied = 0
    for number, cells in sorted(spares.groups.items()):
        net = f"spare_{number}_low"
        tie = cells.get("tie")
        if tie is None:
            problems.append(f"spare_{number} has no tie cell")
        else:
            driven = sorted({str(level.net_of.get((tie.name, pin))) for pin in pins_of(level, tie, "OUTPUT")})
            if driven != [net]:
                problems.append(f"{tie.name} drives {', '.join(driven)}, not {net}")
        for suffix, component in sorted(cells.items()):
            if suffix == "tie" or component.name in spares.used:
                continue
            for pin in pins_of(level, component, "INPUT"):
                inputs += 1
                found = level.net_of.get((component.name, pin))
                if found == net:
                    tied += 1
                else:
                    problems.append(f"{component.name} {pin} on {found or 'no net'}")
        group = {component.name for component in cells.values()}
        problems += [f"{net} also reaches {owner} {pin}" for owner, pin in level.design.nets.get(net, [])
                     if owner not in group]
    level.report(bool(spares.groups) and not problems, f"{label} spare inputs on their tie nets",
                 f"{tied} of {inputs} inputs of unused spares on their group's spare_N_low from its TIELOx1"
                 + (f", {len(spares.used)} in use left out" if spares.used else "") + listed(problems))


def check_spare_outputs(level, label):
    spares = level.spares
    outputs = 0
    driving = []
    for _, suffix, component in spares.members():
        if suffix == "tie" or component.name in spares.used:
            continue
        for pin in pins_of(level, component, "OUTPUT"):
            outputs += 1
            net = level.net_of.get((component.name, pin))
            if net is not None:
                driving.append(f"{component.name} {pin} drives {net}")
    level.report(outputs > 0 and not driving, f"{label} spare outputs open",
                 f"{outputs - len(driving)} of {outputs} outputs of unused spares on no net"
                 + (f", {len(spares.used)} in use left out" if spares.used else "") + listed(driving))


def nearest(sources, x, y):
    # the sources are sorted by x, and each way the walk stops at the first one further off in x than the best
    xs = [point[0] for point, _ in sources]
    start = bisect.bisect_left(xs, x)
    best, name = math.inf, None
    for step, stop in ((1, len(sources)), (-1, -1)):
        index = start if step == 1 else start - 1
        while index != stop:
            (sx, sy), source = sources[index]
            if abs(sx - x) >= best:
                break
            distance = abs(sx - x) + abs(sy - y)
            if distance < best:
                best, name = distance, source
            index += step
    return best, name


def check_spare_reach(level, label, limit):
    # centres are kept in doubled database units, so that they stay whole
    def centre(component):
        x1, y1, x2, y2 = level.box(component)
        return x1 + x2, y1 + y2

    spares = level.spares
    sources = {kind: [] for kind in SPARE_KINDS}
    for _, suffix, component in spares.members():
        kind = suffix.rsplit("_", 1)[0]
        if kind in sources and component.status in ("PLACED", "FIXED"):
            sources[kind].append((centre(component), component.name))
    skipped = spares.names()
    cells = []
    for name, component in level.design.components.items():
        master = level.masters[component.master]
        if name in skipped or component.status not in ("PLACED", "FIXED") or FILL.match(component.master) \
                or TAP.match(component.master) or master.kind.startswith("BLOCK"):
            continue
        cells.append((centre(component), name))

    for kind in SPARE_KINDS:
        found = sorted(sources[kind])
        if not found or not cells:
            level.report(False, f"{label} spare reach, {kind}", f"{len(found)} spares of this type, {len(cells)} cells")
            continue
        worst, cell, spare = -1, None, None
        for (x, y), name in cells:
            distance, source = nearest(found, x, y)
            if distance > worst:
                worst, cell, spare = distance, name, source
        distance = level.um(worst) / 2
        level.report(distance <= limit, f"{label} spare reach, {kind}",
                     f"worst {distance:.2f} um, from {cell} to {spare}, over {len(cells)} cells and {len(found)} spares, "
                     f"limit {limit} um (Manhattan, centre to centre)")


def read_abstract(path, macro):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    found = False
    size = None
    obstructions = {layer: [] for layer in SPARE_OBSTRUCTION_LAYERS}
    inside = in_obstruction = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1:2] == [macro]
            found |= inside
        elif not inside:
            continue
        elif keyword == "SIZE" and not in_obstruction:
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}:{number}: unparsed SIZE line")
            size = (float(words[1]), float(words[3]))
        elif keyword == "OBS":
            in_obstruction = True
        elif not in_obstruction:
            if keyword == "END" and words[1:] == [macro]:
                inside = False
        elif keyword == "END":
            in_obstruction = False
        elif keyword == "LAYER":
            layer = words[1]
        elif layer in obstructions and keyword in ("RECT", "POLYGON"):
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if keyword == "POLYGON" or len(values) != 4:
                raise InputError(f"{path}:{number}: unparsed obstruction on {layer}: '{line.strip()}'")
            obstructions[layer].append(tuple(float(value) for value in values))
    if not found:
        raise InputError(f"{path} has no macro {macro}")
    if size is None:
        raise InputError(f"{path}: macro {macro} has no SIZE")
    return size, obstructions


def uncovered(box, rects):
    pieces = [box]
    for rx1, ry1, rx2, ry2 in rects:
        left = []
        for x1, y1, x2, y2 in pieces:
            if rx1 >= x2 or rx2 <= x1 or ry1 >= y2 or ry2 <= y1:
                left.append((x1, y1, x2, y2))
                continue
            if x1 < rx1:
                left.append((x1, y1, rx1, y2))
            if rx2 < x2:
                left.append((rx2, y1, x2, y2))
            if y1 < ry1:
                left.append((max(x1, rx1), y1, min(x2, rx2), ry1))
            if ry2 < y2:
                left.append((max(x1, rx1), ry2, min(x2, rx2), y2))
        pieces = left
    return pieces


def check_spare_abstract(level, label, path):
    item = f"{label} spares under the abstract's obstructions on {' and '.join(SPARE_OBSTRUCTION_LAYERS)}"
    name = level.design.name
    try:
        size, obstructions = read_abstract(path, name)
    except InputError as error:
        level.cannot_read(item, str(error))
        return
    die = level.design.die
    width, height = level.um(die[2] - die[0]), level.um(die[3] - die[1])
    problems = []
    if abs(size[0] - width) > 0.5 / level.dbu or abs(size[1] - height) > 0.5 / level.dbu:
        problems.append(f"{name} is {size[0]:.3f} x {size[1]:.3f} um in the abstract, {width:.3f} x {height:.3f} in the DEF")

    # the abstract's origin is the die's lower left corner
    rects = {layer: [tuple(round(value * level.dbu) for value in rect) for rect in found]
             for layer, found in obstructions.items()}
    spares = [component for _, _, component in level.spares.members()]
    under = 0
    for component in spares:
        x1, y1, x2, y2 = level.box(component)
        box = (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
        open_layers = [layer for layer in SPARE_OBSTRUCTION_LAYERS if uncovered(box, rects[layer])]
        under += not open_layers
        problems += [f"{component.name} not wholly under {layer}" for layer in open_layers]
    level.report(bool(spares) and not problems, item,
                 f"{under} of {len(spares)} spares of {name} in {path}" + listed(problems))


def check_spare_gds(level, label, path):
    item = f"{label} spares in the GDS"
    try:
        import klayout.db as db
    except ImportError as error:
        level.report(False, item, f"{sys.executable} cannot import klayout.db ({error}); the check reads the GDS "
                                  f"with the Python that holds it, $PYTHON_EXE")
        return
    if not Path(path).is_file():
        level.cannot_read(item, f"cannot read {path}: no such file")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        level.cannot_read(item, f"cannot read {path}: {error}")
        return
    name = level.design.name
    cell = layout.cell(name)
    if cell is None:
        level.cannot_read(item, f"{path} has no cell {name}")
        return

    # the level's own references, as master, rotation, mirror and origin in the GDS's units
    references = set()
    for instance in cell.each_inst():
        trans = instance.trans
        steps = [(0, 0)]
        if instance.is_regular_array():
            steps = [(i * instance.a.x + j * instance.b.x, i * instance.a.y + j * instance.b.y)
                     for i in range(instance.na) for j in range(instance.nb)]
        for dx, dy in steps:
            references.add((instance.cell.name, trans.angle, trans.is_mirror(), trans.disp.x + dx, trans.disp.y + dy))

    problems = []
    for master in sorted({component.master for _, _, component in level.spares.members()}):
        found = layout.cell(master)
        if found is None or found.is_empty():
            problems.append(f"master {master} has no layout")
    spares = [component for _, _, component in level.spares.members()]
    placed = 0
    for component in spares:
        master = level.masters[component.master]
        if component.orient not in ORIENTATIONS:
            raise InputError(f"unknown orientation {component.orient} of {component.name}")
        rotation, mirror = ORIENTATIONS[component.orient]
        shape = db.DTrans(rotation, mirror, 0, 0) * db.DBox(0, 0, master.width, master.height)
        x = round((level.um(component.x) - shape.left) / layout.dbu)
        y = round((level.um(component.y) - shape.bottom) / layout.dbu)
        if (component.master, rotation, mirror, x, y) in references:
            placed += 1
        else:
            problems.append(f"no {component.master} at {level.um(component.x):.3f} {level.um(component.y):.3f} "
                            f"{component.orient} for {component.name}")
    level.report(bool(spares) and not problems, item,
                 f"{placed} of {len(spares)} spares placed as in the DEF in cell {name} of {path}" + listed(problems))


def check_spare_netlist(level, label, path):
    item = f"{label} spares in the hand-off netlist"
    try:
        text = Path(path).read_text()
    except OSError as error:
        level.cannot_read(item, f"cannot read {path}: {error.strerror}")
        return
    name = level.design.name
    header = re.search(rf"^\s*module\s+{re.escape(name)}\b", text, re.M)
    end = text.find("endmodule", header.end()) if header else -1
    if end < 0:
        level.cannot_read(item, f"{path} has no module {name}")
        return
    body = text[header.end():end]
    instances = {}
    problems = []
    for found in re.finditer(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        master, instance, connections = found.groups()
        if instance in instances:
            problems.append(f"{instance} twice")
        pins = {pin: net.lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        instances[instance] = (master, pins)

    spares = level.spares
    whole = 0
    for _, suffix, component in spares.members():
        if component.name not in instances:
            problems.append(f"{component.name} missing")
            continue
        master, pins = instances.pop(component.name)
        if master != component.master:
            problems.append(f"{component.name} is {master}, not {component.master}")
            continue
        wrong = []
        if component.name not in spares.used:
            net = f"spare_{SPARE_NAME.match(component.name).group(1)}_low"
            tied = pins_of(level, component, "OUTPUT" if suffix == "tie" else "INPUT")
            wrong = [f"{component.name} {pin} on {pins.get(pin) or 'no net'}, not {net}" for pin in tied
                     if pins.get(pin) != net]
            if suffix != "tie":
                wrong += [f"{component.name} {pin} drives {pins[pin]}" for pin in pins_of(level, component, "OUTPUT")
                          if pins.get(pin)]
        whole += not wrong
        problems += wrong
    problems += [f"{instance} not in the DEF" for instance in sorted(instances)]
    count = sum(1 for _ in spares.members())
    level.report(count > 0 and not problems, item,
                 f"{whole} of {count} spares in module {name} of {path} with their master and tie net" + listed(problems))


def check_spares(level, label, arguments):
    if label == "tile":
        check_spare_groups(level, label, TILE_SPARE_GROUPS)
    else:
        check_spare_groups(level, label, TOP_SPARE_GROUPS)
        check_spine_groups(level)
    check_spare_cells(level, label)
    check_spare_ties(level, label)
    check_spare_outputs(level, label)
    check_spare_reach(level, label, TILE_SPARE_REACH if label == "tile" else TOP_SPARE_REACH)
    check_spare_abstract(level, label, arguments.abstract)
    check_spare_gds(level, label, arguments.gds)
    check_spare_netlist(level, label, arguments.netlist)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed tile or top.")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="platform LEF files, and the tile LEF for the top")
    parser.add_argument("--flow", nargs="+", required=True, help="flow scripts that hold the settings")
    parser.add_argument("--spares", action="store_true", help="hold the spare groups of a routed level")
    parser.add_argument("--spares-used", metavar="FILE", help="change file whose 'use NAME' lines name spares in use")
    parser.add_argument("--abstract", metavar="LEF", help="the level's abstract, with --spares")
    parser.add_argument("--gds", help="the level's layout stream, with --spares")
    parser.add_argument("--netlist", help="the level's hand-off netlist, with --spares")
    arguments = parser.parse_args()
    views = {"--abstract": arguments.abstract, "--gds": arguments.gds, "--netlist": arguments.netlist}
    if arguments.spares and not all(views.values()):
        parser.error(f"--spares needs {', '.join(option for option, value in views.items() if not value)}")
    if not arguments.spares and (arguments.spares_used or any(views.values())):
        parser.error("--spares-used, --abstract, --gds and --netlist go with --spares")

    try:
        masters, sites = read_lef(arguments.lef)
        scripts = read_scripts(arguments.flow)
        design = read_def(arguments.def_file)
        level = Level(design, masters, sites)
        if arguments.spares:
            used = read_used(arguments.spares_used) if arguments.spares_used else set()
            level.spares = Spares(level, used)
        print(f"{arguments.level} {arguments.def_file}: {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.nets)} nets, die {level.um(design.die[2] - design.die[0]):.3f} x "
              f"{level.um(design.die[3] - design.die[1]):.3f} um")
        if arguments.level == "tile":
            check_tile(level)
            check_settings(level, scripts, TILE_LAYER_LIMIT, TILE_GRID_LAYER)
        else:
            check_top(level, scripts, sites)
            check_settings(level, scripts, TOP_LAYER_LIMIT, TOP_GRID_LAYER)
        if level.spares is not None:
            check_spares(level, arguments.level, arguments)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        return 3

    failed = level.results.count(False)
    print(f"{arguments.level}: {len(level.results) - failed} of {len(level.results)} items pass")
    if level.unreadable:
        return 2
    return 0 if level.results and not failed else 1


if __name__ == "__main__":
    sys.exit(main())

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"FAIL {sys.executable} cannot import klayout.db ({error}); run it with $PYTHON_EXE")
    sys.exit(2)

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PURPOSES = {"pin", "label", "net", "blockage"}


# kit layer names by gds layer and datatype
def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source", "")
        words = entry.findtext("name", "").replace("/", " ").split()
        if "@" not in source or len(words) < 3:
            continue
        numbers = tuple(int(value) for value in source.split("@")[0].split("/"))
        layer, *purpose = words[2:]
        if purpose == ["drawing"]:
            names[numbers] = layer
        elif len(purpose) == 1 and purpose[0].lower() in PURPOSES:
            names[numbers] = f"{layer}.{purpose[0].upper()}"
        else:
            names[numbers] = "_".join(words[2:])
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def read(path, top):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    return layout, cell


def key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


class Hierarchy:
    def __init__(self, layout, top):
        self.layout = layout
        self.children = {}
        self.flat = {}
        self.placements = collections.Counter({top.cell_index(): 1})
        for index in layout.each_cell_top_down():
            if self.placements[index]:
                for child, number in self.child_counts(index).items():
                    self.placements[child] += number * self.placements[index]

    def child_counts(self, index):
        if index not in self.children:
            counts = collections.Counter()
            for instance in self.layout.cell(index).each_inst():
                counts[instance.cell_index] += instance.size()
            self.children[index] = counts
        return self.children[index]

    # shapes per layer under a cell, every placement counted
    def flat_counts(self, index):
        if index not in self.flat:
            cell = self.layout.cell(index)
            counts = collections.Counter()
            for layer in self.layout.layer_indexes():
                counts[key(self.layout, layer)] += cell.shapes(layer).size()
            for child, number in self.child_counts(index).items():
                for layer, size in self.flat_counts(child).items():
                    counts[layer] += size * number
            self.flat[index] = +counts
        return self.flat[index]


# shape differences cell by cell, scaled by the placements of each cell under the top
def compare(base, change, base_top, change_top):
    hierarchies = (Hierarchy(base, base_top), Hierarchy(change, change_top))
    only = (collections.Counter(), collections.Counter())
    cells = collections.defaultdict(set)
    errors = []
    state = {}

    def begin_cell(cell_base, cell_change):
        state["cells"] = (cell_base, cell_change)

    def begin_layer(info, index_base, index_change):
        state["layer"] = (info.layer, info.datatype)

    def shape(side):
        def record(*_):
            cell = state["cells"][side]
            only[side][state["layer"]] += hierarchies[side].placements[cell.cell_index()]
            cells[state["layer"]].add(cell.name)
        return record

    def instance(side):
        def record(array, *_):
            cell = state["cells"][side]
            number = array.size() * hierarchies[side].placements[cell.cell_index()]
            for layer, size in hierarchies[side].flat_counts(array.cell_index).items():
                only[side][layer] += size * number
                cells[layer].add(cell.name)
        return record

    # events are set by assignment, and the silent flag would stop them
    diff = kdb.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape(0))
        setattr(diff, f"on_{kind}_in_b_only", shape(1))
    diff.on_instance_in_a_only = instance(0)
    diff.on_instance_in_b_only = instance(1)
    diff.on_dbu_differs = lambda first, second: errors.append(f"database units differ ({first} and {second})")

    # properties carry no geometry, and one shape may be stored as a box, path or polygon
    flags = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoProperties
             | kdb.LayoutDiff.BoxesAsPolygons | kdb.LayoutDiff.PathsAsPolygons
             | kdb.LayoutDiff.FlattenArrayInsts | kdb.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(base_top, change_top, flags, 0)
    return only, cells, errors


# merged area of the flat xor, in um2
def xor_area(base, change, base_top, change_top, layer, threads):
    result = kdb.Region()
    processor = kdb.TilingProcessor()
    processor.input("base", base_top.begin_shapes_rec(base.layer(*layer)))
    processor.input("change", change_top.begin_shapes_rec(change.layer(*layer)))
    processor.output("result", result)
    processor.dbu = base.dbu
    processor.tile_size(50.0, 50.0)
    processor.threads = threads
    # a layout that fits one tile gets no tile box
    processor.queue("var difference = base ^ change; _output(result, _tile ? _tile & difference : difference)")
    processor.execute("mask xor")
    return result.area() * base.dbu ** 2


def main():
    parser = argparse.ArgumentParser(description="Masks whose shapes differ between a base stream and a changed stream.")
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("change", help="GDS of the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layers", nargs="+", required=True, help="layers the change declares (kit names or layer/datatype)")
    parser.add_argument("--layer-map", default=os.path.join(PLATFORM, "KLayout", "asap7.lyp"), help="kit layer properties")
    parser.add_argument("--threads", type=int, default=4, help="threads for the xor")
    parser.add_argument("--out", help="write the table to this file")
    parser.add_argument("--skip-cell", help="a cell emptied in both streams before the comparison, such as a hard "
                        "macro laid out apart")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layer_map)
        base, base_top = read(arguments.base, arguments.top)
        change, change_top = read(arguments.change, arguments.top)
        if arguments.skip_cell:
            for layout, path in ((base, arguments.base), (change, arguments.change)):
                cell = layout.cell(arguments.skip_cell)
                if cell is None:
                    raise ValueError(f"{path} has no cell {arguments.skip_cell}")
                cell.clear()
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL input: {error}")
        return 2

    held = []
    for layout, cell in ((base, base_top), (change, change_top)):
        held.append({key(layout, index) for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()})
    if not held[0] or not held[1]:
        print(f"FAIL input: no shape under {arguments.top} to compare")
        return 2

    only, cells, errors = compare(base, change, base_top, change_top)
    if errors:
        print("\n".join(f"FAIL input: {error}" for error in errors))
        return 2

    def name(layer):
        return names.get(layer, f"{layer[0]}/{layer[1]}")

    lines = [f"base:   {arguments.base} ({arguments.top}, {len(held[0])} layers)",
             f"change: {arguments.change} ({arguments.top}, {len(held[1])} layers)",
             *([f"cell {arguments.skip_cell} emptied in both"] if arguments.skip_cell else []),
             f"{'layer':<12} {'gds':<7} {'base only':>10} {'change only':>12} {'xor um2':>11}  cells"]
    differing, same = [], []
    for layer in sorted(set(only[0]) | set(only[1])):
        area = xor_area(base, change, base_top, change_top, layer, arguments.threads)
        (differing if area > 0 else same).append(layer)
        where = sorted(cells[layer])
        listed = " ".join(where[:3]) + (f" and {len(where) - 3} more" if len(where) > 3 else "")
        gds = f"{layer[0]}/{layer[1]}"
        lines.append(f"{name(layer):<12} {gds:<7} {only[0][layer]:>10} {only[1][layer]:>12} {area:>11.6f}  {listed}")
    lines.append(f"layers compared: {len(held[0] | held[1])}, with shape differences: {len(differing) + len(same)}")
    if same:
        lines.append("shapes differ but the merged geometry is equal (no mask): " + " ".join(name(layer) for layer in same))
    lines.append("mask list: " + (" ".join(name(layer) for layer in differing) or "(none)"))

    declared = {layer.upper() for layer in arguments.layers}
    undeclared = [name(layer) for layer in differing
                  if name(layer).upper() not in declared and f"{layer[0]}/{layer[1]}" not in declared]
    if undeclared:
        lines.append("FAIL layers differ that the change does not declare: " + " ".join(undeclared))
    else:
        lines.append("MASK LIST PASS")

    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if undeclared else 0


if __name__ == "__main__":
    sys.exit(main())

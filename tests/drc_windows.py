import argparse
import collections
import glob
import os
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"FAIL {sys.executable} cannot import klayout.db ({error}); run it with $PYTHON_EXE")
    sys.exit(2)


# a window's extent: the box that most of its layers share, to 0.1 um
def extent(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes[tuple(round(value, 1) for value in (box.left, box.bottom, box.right, box.top))] += 1
    if not boxes:
        raise ValueError(f"{path} holds no shape")
    return boxes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description="Windows that several draws of the DRC check covered.")
    parser.add_argument("draws", nargs="+", help="the drc folders of sign-off runs, in order")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die in all")
    arguments = parser.parse_args()

    seen = set()
    for folder in arguments.draws:
        streams = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not streams:
            print(f"FAIL {folder} holds no window stream")
            return 2
        try:
            extents = {extent(path) for path in streams}
        except (OSError, RuntimeError, ValueError) as error:
            print(f"FAIL {folder}: {error}")
            return 2
        new = extents - seen
        seen |= extents
        print(f"{folder}: {len(streams)} windows, {len(new)} new, {len(seen)} in all")
    print(f"covered: {len(seen)} of {arguments.windows} windows ({100.0 * len(seen) / arguments.windows:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

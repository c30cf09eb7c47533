#!/usr/bin/env python3
"""A grade's abstract against the released one: the same macro, outline, and
every pin with the same name, direction, use, layers and shapes.

    grade_pins.py RELEASED.lef GRADE.lef

Prints PINS PASS, or FAIL with the first differences, and exits 1 on any
difference, on an unreadable file, or on a LEF with no macro or no pin.
"""
import re
import sys


class InputError(Exception):
    pass


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise InputError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise InputError(f"{path}: pin {pin} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                raise InputError(f"{path}: pin {pin} has a {words[0]}, which this check does not compare")
        if not shapes:
            raise InputError(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise InputError(f"{path}: macro {name} has no pin")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    try:
        released = read_lef(arguments[0])
        grade = read_lef(arguments[1])
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    failures = []
    if released[0] != grade[0]:
        failures.append(f"macro {grade[0]} is not {released[0]}")
    if released[1] != grade[1]:
        failures.append(f"outline {grade[1][0]} x {grade[1][1]} um is not {released[1][0]} x {released[1][1]} um")
    missing = sorted(set(released[2]) - set(grade[2]))
    added = sorted(set(grade[2]) - set(released[2]))
    if missing:
        failures.append(f"{len(missing)} pins missing, such as {', '.join(missing[:4])}")
    if added:
        failures.append(f"{len(added)} pins added, such as {', '.join(added[:4])}")
    changed = [pin for pin in sorted(set(released[2]) & set(grade[2])) if released[2][pin] != grade[2][pin]]
    if changed:
        failures.append(f"{len(changed)} pins differ in direction, use, layer or shape, such as {', '.join(changed[:4])}")
    layers = sorted({layer for _, _, shapes in grade[2].values() for layer, _ in shapes})
    if failures:
        for failure in failures:
            print(f"FAIL {grade[0]}: {failure} ({arguments[1]} against {arguments[0]})")
        return 1
    print(f"PINS PASS {grade[0]}: outline {grade[1][0]} x {grade[1][1]} um and {len(grade[2])} pins on "
          f"{' '.join(layers)} equal to {arguments[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Abstract of the block against release 1.2: die size and every signal pin's layer, centre and size."""

import argparse
import re
import subprocess
import sys

TOLERANCE = 0.0005


def committed(root, commit, path):
    result = subprocess.run(["git", "-C", root, "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"ABSTRACT CHECK FAIL: cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def reference(root, commit):
    notes = committed(root, commit, "doc/integration.rst")
    match = re.search(r"a die of ([0-9.]+) x\s+([0-9.]+) µm", notes)
    if not match:
        sys.exit(f"ABSTRACT CHECK FAIL: no die size in the integration notes at {commit}")
    die = (float(match.group(1)), float(match.group(2)))

    plan = committed(root, commit, "blocks/fme/pins.tcl")
    sizes = {}
    for side, layer, width, height in re.findall(
            r"(west|east|south) \{set layer (M\d+); set location .*?; set size \{([0-9.]+) ([0-9.]+)\}\}", plan):
        sizes[side] = (layer, float(width), float(height))
    if set(sizes) != {"west", "east", "south"}:
        sys.exit(f"ABSTRACT CHECK FAIL: pin sizes found for {sorted(sizes)} only in the pin plan at {commit}")

    pins = {}
    table = committed(root, commit, "doc/pin_order.rst")
    for line in table.splitlines():
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 7 or fields[0] not in sizes:
            continue
        edge, order, name, direction, layer, x, y = fields
        width, height = sizes[edge][1:]
        if layer != sizes[edge][0]:
            sys.exit(f"ABSTRACT CHECK FAIL: {name} on {layer} in the table but {sizes[edge][0]} in the plan")
        pins[name] = (direction.upper(), layer, float(x), float(y), width, height)
    if not pins:
        sys.exit(f"ABSTRACT CHECK FAIL: no pin rows in the pin table at {commit}")
    return die, pins


def abstract(path):
    die = None
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and die is None:
                die = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[name]["shapes"].append((layer, x1, y1, x2, y2))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if die is None:
        sys.exit(f"ABSTRACT CHECK FAIL: no SIZE in {path}")
    return die, {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--commit", default="b0b5959")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    die, expected = reference(arguments.root, arguments.commit)
    lef_die, found = abstract(arguments.lef)
    faults = []
    for index, label in enumerate(("width", "height")):
        if abs(lef_die[index] - die[index]) > TOLERANCE:
            faults.append(f"die {label} {lef_die[index]:.3f} um, release 1.2 {die[index]:.3f} um")

    for name in sorted(set(expected) - set(found)):
        faults.append(f"{name}: missing")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{name}: not a pin of release 1.2")
    for name in sorted(set(expected) & set(found)):
        direction, layer, x, y, width, height = expected[name]
        pin = found[name]
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes, release 1.2 has one")
            continue
        shape_layer, x1, y1, x2, y2 = pin["shapes"][0]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        size = (x2 - x1, y2 - y1)
        if pin["direction"] != direction:
            faults.append(f"{name}: direction {pin['direction']}, release 1.2 {direction}")
        if shape_layer != layer:
            faults.append(f"{name}: on {shape_layer}, release 1.2 on {layer}")
        if abs(centre[0] - x) > TOLERANCE or abs(centre[1] - y) > TOLERANCE:
            faults.append(f"{name}: centre ({centre[0]:.3f}, {centre[1]:.3f}), release 1.2 ({x:.3f}, {y:.3f})")
        if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
            faults.append(f"{name}: size {size[0]:.3f} x {size[1]:.3f}, release 1.2 {width:.3f} x {height:.3f}")

    print(f"die {lef_die[0]:.3f} x {lef_die[1]:.3f} um against {die[0]:.3f} x {die[1]:.3f} um at {arguments.commit}")
    print(f"signal pins {len(found)} against {len(expected)}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"ABSTRACT CHECK FAIL: {len(faults)} differences from release 1.2")
        sys.exit(1)
    print("ABSTRACT CHECK PASS")


if __name__ == "__main__":
    main()

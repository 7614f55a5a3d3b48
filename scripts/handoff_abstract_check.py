#!/usr/bin/env python3
# Usage: handoff_abstract_check.py ABSTRACT.lef FINAL.def SUPPLY_LAYERS
# SUPPLY_LAYERS: the layers, parted by commas, whose supply straps are pins of the abstract
import re
import sys

EDGES = ("west", "east", "south", "north")


def read_def(path):
    """Die, pins {name: (direction, use, [(layer, box)])} and supply straps [(net, layer, box)]."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"pin {name} is not placed")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                raise ValueError(f"pin {name}: orientation {orientation} is not read")
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                shapes.append((layer, tuple(value / units for value in box)))
        pins[name] = (direction, use, shapes)
    straps = []
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            width = int(width)
            if width == 0:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.append((net, layer, tuple(value / units for value in box)))
    return [value / units for value in die], pins, straps


def read_lef(path):
    """Size, pins {name: (direction, use, [(layer, box)])} and obstruction layers."""
    with open(path) as file:
        lines = file.read().splitlines()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = [None, None, []]
        elif key == "OBS":
            in_obstruction = True
        elif key == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif key == "USE" and pin:
            pins[pin][1] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pins[pin][2].append((layer, box))
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return size, pins, obstructions


def edge_and_offset(box, die):
    """The die edge that a pin shape touches, and its centre's distance along that edge."""
    x1, y1, x2, y2 = box
    touching = [edge for edge, hit in zip(EDGES, (x1 <= die[0], x2 >= die[2], y1 <= die[1], y2 >= die[3])) if hit]
    if len(touching) != 1:
        return None, None
    edge = touching[0]
    offset = (y1 + y2) / 2 - die[1] if edge in ("west", "east") else (x1 + x2) / 2 - die[0]
    return edge, round(offset, 4)


def main():
    lef_path, def_path, supply_layers = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
    results = []

    def judge(item, ok, text):
        results.append(ok)
        if not ok:
            print(f"FAIL {item}: {text}")

    try:
        die, def_pins, straps = read_def(def_path)
        size, lef_pins, obstructions = read_lef(lef_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)

    width, height = die[2] - die[0], die[3] - die[1]
    judge("size", size == (round(width, 4), round(height, 4)), f"{size} in the abstract, {width} x {height} um in the DEF")

    for name in sorted(set(def_pins) - set(lef_pins)):
        judge(f"missing {name}", False, "the DEF's pin is not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        judge(f"extra {name}", False, "the abstract's pin is not in the DEF")

    # signal pins: one shape each, on the DEF's layer, edge and offset
    signal = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, use, shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if use in ("POWER", "GROUND"):
            continue
        signal += 1
        judge(f"direction {name}", (direction, use) == (lef_direction, lef_use),
              f"{lef_direction} {lef_use} in the abstract, {direction} {use} in the DEF")
        if len(shapes) != 1 or len(lef_shapes) != 1:
            judge(f"shape {name}", False, f"{len(lef_shapes)} shape(s) in the abstract, {len(shapes)} in the DEF")
            continue
        (layer, box), (lef_layer, lef_box) = shapes[0], lef_shapes[0]
        judge(f"layer {name}", layer == lef_layer, f"{lef_layer} in the abstract, {layer} in the DEF")
        edge, offset = edge_and_offset(box, die)
        lef_edge, lef_offset = edge_and_offset(lef_box, die)
        judge(f"edge {name}", edge is not None and edge == lef_edge, f"{lef_edge} in the abstract, {edge} in the DEF")
        judge(f"offset {name}", offset is not None and offset == lef_offset,
              f"{lef_offset} um in the abstract, {offset} um in the DEF")
        judge(f"shape {name}", all(abs(a - b) < 0.0005 for a, b in zip(box, lef_box)),
              f"{lef_box} in the abstract, {box} in the DEF")
    print(f"note: {signal} signal pins compared in name, direction, layer, edge, offset and shape")

    # supply pins: the DEF's pin shapes and the straps on the supply layers, nothing more
    for name in sorted(name for name, pin in def_pins.items() if pin[1] in ("POWER", "GROUND")):
        if name not in lef_pins:
            continue
        expected = {(layer, box) for layer, box in def_pins[name][2]}
        expected |= {(layer, box) for net, layer, box in straps if net == name and layer in supply_layers}
        found = {(layer, tuple(round(value, 4) for value in box)) for layer, box in lef_pins[name][2]}
        expected = {(layer, tuple(round(value, 4) for value in box)) for layer, box in expected}
        missing, extra = expected - found, found - expected
        layers = sorted({layer for layer, _ in expected})
        judge(f"supply {name}", not missing and not extra and lef_pins[name][1] == def_pins[name][1],
              f"{len(missing)} shape(s) missing, {len(extra)} extra, use {lef_pins[name][1]}")
        print(f"note: {name} has {len(found)} shapes on {', '.join(layers)}")

    # obstructions: every metal below the supply layers is blocked over the die, none above
    lowest = min(int(layer[1:]) for layer in supply_layers)
    below = [f"M{number}" for number in range(1, lowest)]
    whole = (die[0], die[1], die[2], die[3])
    unblocked = [layer for layer in below
                 if not any(all(abs(a - b) < 0.0005 for a, b in zip(box, whole)) for box in obstructions.get(layer, []))]
    on_supply = [layer for layer in supply_layers if layer in obstructions]
    judge("obstructions", not unblocked and not on_supply,
          f"not blocked over the die: {', '.join(unblocked) or 'none'}; blocked supply layers: {', '.join(on_supply) or 'none'}")

    failed = results.count(False)
    if failed or not results:
        print(f"FAIL {failed} of {len(results)} check(s)")
        sys.exit(1)
    print(f"PASS all {len(results)} checks: the abstract's pins and obstructions match the final DEF")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_check.py  Block abstract against the routed DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

NAME = "lef_check"
BODY_LAYERS = [f"M{index}" for index in range(1, 10)]
LEAST_COVER = 0.99
EDGE_GAP = 0.5


class ViewError(Exception):
    pass


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


# ==============================================================================
# Geometry
# ==============================================================================
def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]),
                 min(first[2], second[2]), min(first[3], second[3])))


def edges(outline):
    """Edges of a rectilinear outline, each with the side it faces."""
    points = outline + outline[:1]
    turns = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:]))
    found = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            facing = "west" if (y1 > y0) == (turns < 0) else "east"
        elif y0 == y1:
            facing = "south" if (x1 < x0) == (turns < 0) else "north"
        else:
            raise ViewError(f"outline edge ({x0} {y0}) to ({x1} {y1}) is not rectilinear")
        found.append((facing, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return found


def edge_of(box, outline):
    """The nearest outline edge facing a pin shape, by side, offset and gap."""
    nearest = None
    for facing, (x0, y0, x1, y1) in edges(outline):
        if x0 == x1 and box[1] < y1 and box[3] > y0:
            gap, name = min(abs(box[0] - x0), abs(box[2] - x0)), f"{facing} x={x0}"
        elif y0 == y1 and box[0] < x1 and box[2] > x0:
            gap, name = min(abs(box[1] - y0), abs(box[3] - y0)), f"{facing} y={y0}"
        else:
            continue
        if nearest is None or gap < nearest[0]:
            nearest = (gap, name)
    if nearest is None:
        return "none", None
    return nearest[1], nearest[0]


def lane(box, outline):
    """The strip from a pin shape out to its nearest edge."""
    best = None
    for _, (x0, y0, x1, y1) in edges(outline):
        if x0 == x1 and box[1] < y1 and box[3] > y0:
            gap = min(abs(box[0] - x0), abs(box[2] - x0))
            strip = (min(box[0], x0), box[1], max(box[2], x0), box[3])
        elif y0 == y1 and box[0] < x1 and box[2] > x0:
            gap = min(abs(box[1] - y0), abs(box[3] - y0))
            strip = (box[0], min(box[1], y0), box[2], max(box[3], y0))
        else:
            continue
        if best is None or gap < best[0]:
            best = (gap, strip)
    return best[1] if best else box


def notch_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in outline if x not in box[0::2] and y not in box[1::2]]
    corners = [(x, y) for x in box[0::2] for y in box[1::2] if (x, y) not in outline]
    if len(outline) == 4:
        return box, None
    if len(outline) != 6 or len(inner) != 1 or len(corners) != 1:
        raise ViewError(f"outline of {len(outline)} points is not a box with one notched corner")
    (x0, y0), (x1, y1) = inner[0], corners[0]
    return box, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ==============================================================================
# DEF
# ==============================================================================
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    outline = None
    pins = {}
    with open(path) as design:
        text = []
        inside = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or outline is None:
        raise ViewError(f"{path} has no UNITS or DIEAREA line")
    if not text:
        raise ViewError(f"{path} has no PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"cannot read the DEF pin statement '{statement.strip()[:60]}'")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = set()
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ViewError(f"pin {name} has a port without a location")
            at_x, at_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                xs = [at_x + x for x, _ in corners]
                ys = [at_y + y for _, y in corners]
                shapes.add((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise ViewError(f"pin {name} has no shape in the DEF")
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return {"units": units, "outline": outline, "pins": pins}


# ==============================================================================
# LEF
# ==============================================================================
def read_lef(path, units):
    def dbu(value):
        return round(float(value) * units)

    with open(path) as abstract:
        lines = [line.split("#")[0].strip() for line in abstract]
    macro = None
    pins = {}
    obstructions = {}
    properties = {}
    size = None
    pin = None
    layer = None
    section = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif key == "PROPERTY":
            properties[words[1]] = line.split('"')[1] if '"' in line else words[2]
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": set()}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(dbu(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].add((layer,) + box)
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise ViewError(f"RECT outside a pin or OBS in {path}")
        elif key == "POLYGON":
            raise ViewError(f"{path} has a POLYGON, which this check does not read")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            section = None
    if macro is None or size is None:
        raise ViewError(f"{path} has no MACRO with a SIZE")
    if "OUTLINE" not in properties:
        raise ViewError(f"{path} gives no OUTLINE property")
    values = [dbu(value) for value in properties["OUTLINE"].split()]
    outline = list(zip(values[0::2], values[1::2]))
    notch = [dbu(value) for value in properties.get("NOTCH", "").split()]
    return {"macro": macro, "size": size, "outline": outline, "notch": tuple(notch) or None,
            "pins": pins, "obstructions": obstructions}


# ==============================================================================
# Comparison
# ==============================================================================
def compare(abstract, design):
    faults = []
    units = design["units"]
    outline = design["outline"]
    box, notch = notch_of(outline)

    if sorted(abstract["outline"]) != sorted(outline):
        faults.append("the LEF outline differs from the DEF die area")
    if abstract["size"] != (box[2] - box[0], box[3] - box[1]):
        faults.append(f"SIZE {abstract['size'][0] / units:g} by {abstract['size'][1] / units:g} "
                      f"differs from the die {(box[2] - box[0]) / units:g} by {(box[3] - box[1]) / units:g}")
    if notch and abstract["notch"] != notch:
        faults.append("the NOTCH property differs from the DEF's notched corner")

    for name in sorted(set(design["pins"]) - set(abstract["pins"])):
        faults.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(abstract["pins"]) - set(design["pins"])):
        faults.append(f"pin {name} is not in the DEF")
    for name in sorted(set(design["pins"]) & set(abstract["pins"])):
        drawn, given = design["pins"][name], abstract["pins"][name]
        for key in ("direction", "use"):
            if drawn[key] != given[key]:
                faults.append(f"pin {name} has {key} {given[key]} in the LEF and {drawn[key]} in the DEF")
        if drawn["shapes"] == given["shapes"]:
            continue
        for shape in sorted(given["shapes"] - drawn["shapes"])[:3]:
            layer, *rect = shape
            faults.append(f"pin {name} has {layer} at {' '.join(f'{v / units:g}' for v in rect)} "
                          f"({edge_of(rect, abstract['outline'])[0]}) only in the LEF")
        for shape in sorted(drawn["shapes"] - given["shapes"])[:3]:
            layer, *rect = shape
            faults.append(f"pin {name} has {layer} at {' '.join(f'{v / units:g}' for v in rect)} "
                          f"({edge_of(rect, outline)[0]}) only in the DEF")

    for name, pin in design["pins"].items():
        for shape in pin["shapes"]:
            side, gap = edge_of(shape[1:], outline)
            if pin["use"] == "SIGNAL" and (gap is None or gap > EDGE_GAP * units):
                faults.append(f"pin {name} lies {'far' if gap is None else f'{gap / units:g} um'} from the outline")
        if name in abstract["pins"]:
            drawn = sorted(edge_of(shape[1:], outline)[0] for shape in pin["shapes"])
            given = sorted(edge_of(shape[1:], abstract["outline"])[0] for shape in abstract["pins"][name]["shapes"])
            if drawn != given:
                faults.append(f"pin {name} is on edge {' '.join(given)} in the LEF and {' '.join(drawn)} in the DEF")

    body = box[2] - box[0], box[3] - box[1]
    body_area = body[0] * body[1] - (area(notch) if notch else 0)
    for layer in BODY_LAYERS:
        boxes = abstract["obstructions"].get(layer, [])
        if notch and any(overlap(rect, notch) for rect in boxes):
            faults.append(f"an obstruction on {layer} reaches into the notch")
        if any(rect[0] < box[0] or rect[1] < box[1] or rect[2] > box[2] or rect[3] > box[3] for rect in boxes):
            faults.append(f"an obstruction on {layer} lies outside the die")
        pins_here = [shape[1:] for pin in abstract["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        if any(overlap(rect, shape) for rect in boxes for shape in pins_here):
            faults.append(f"an obstruction on {layer} covers a pin")
        for name, pin in abstract["pins"].items():
            for shape in pin["shapes"]:
                if shape[0] == layer and any(overlap(rect, lane(shape[1:], outline)) for rect in boxes):
                    faults.append(f"an obstruction on {layer} lies between pin {name} and its edge")
        covered = sum(area(rect) for rect in boxes)
        if covered < LEAST_COVER * body_area - sum(area(shape) for shape in pins_here):
            faults.append(f"obstructions cover {100.0 * covered / body_area:.1f}% of the body on {layer}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("design", help="routed DEF")
    options = parser.parse_args()

    print(f"{NAME} {options.lef} against {options.design}")
    try:
        design = read_def(options.design)
        abstract = read_lef(options.lef, design["units"])
        faults = compare(abstract, design)
    except (OSError, ViewError, KeyError, ValueError) as error:
        fail(f"cannot compare: {error}")
    for fault in faults:
        print(f"  {fault}")
    units = design["units"]
    sides = {}
    for pin in design["pins"].values():
        for shape in pin["shapes"]:
            side, gap = edge_of(shape[1:], design["outline"])
            key = (side, shape[0], 0 if gap is None else gap)
            sides[key] = sides.get(key, 0) + 1
    for (side, layer, gap), count in sorted(sides.items()):
        print(f"  {count:4d} pin shapes on {layer}, edge {side} (in dbu), {gap / units:g} um inside")
    summary = f"{len(design['pins'])} pins, outline of {len(design['outline'])} points"
    _, notch = notch_of(design["outline"])
    if notch:
        summary += ", notch " + " ".join(f"{value / units:g}" for value in notch)
    if faults:
        fail(f"{len(faults)} differences; {summary}")
    print(f"PASS {NAME} {summary}")


if __name__ == "__main__":
    main()

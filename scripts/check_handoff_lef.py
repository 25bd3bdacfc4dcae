"""LEF abstract against the GDS of the block.

usage: check_handoff_lef.py LEF GDS LAYER_MAP RTL_TOP
exit 0 when the two agree, 1 when they do not, 2 when the check could not run
"""

import re
import sys

import klayout.db as kdb

SOUTH_GROUPS = ["lrx_*", "s_axi_*", "ltx_*", "m_axi_*"]
WEST_GROUPS = ["clk", "rst_n", "reg_clk", "reg_rst_n", "test_mode", "scan_*", "reg_*"]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = ["TopVia2", "TopMetal2"]
EDGE_LAYERS = {"south": "Metal2", "west": "Metal3"}

failures = []
rows = []


class CannotRun(Exception):
    pass


def row(item, lef, gds, good, detail=None):
    rows.append((item, lef, gds, "pass" if good else "FAIL"))
    if not good:
        failures.append(f"{item}: {detail or f'LEF {lef}, GDS {gds}'}")


def read_lef(path, dbu):
    """Size, pins and obstructions of the one macro, in GDS database units."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.split()
    scale = None
    macro = {"pins": {}, "obs": [], "size": None, "origin": (0, 0), "foreign": None}
    position = 0

    def take(count):
        nonlocal position
        words = tokens[position:position + count]
        position += count
        return words

    def units(value):
        return int(round(float(value) / dbu))

    def rect(words):
        x1, y1, x2, y2 = (units(value) for value in words)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def geometry(end_words):
        shapes = []
        layer = None
        while position < len(tokens):
            word = tokens[position]
            if word in end_words:
                return shapes
            take(1)
            if word == "LAYER":
                layer = take(1)[0]
                while tokens[position] != ";":
                    take(1)
                take(1)
            elif word == "RECT":
                words = take(5)
                if words[4] != ";" or layer is None:
                    raise CannotRun(f"unread RECT {' '.join(words)}")
                shapes.append((layer, rect(words[:4])))
            elif word in ("POLYGON", "VIA", "PATH", "WIDTH"):
                raise CannotRun(f"{word} in a port or obstruction is not read")
            else:
                raise CannotRun(f"unread word {word} in geometry")
        raise CannotRun("geometry does not end")

    macros = 0
    while position < len(tokens):
        word = take(1)[0]
        if word == "DATABASE":
            words = take(3)
            scale = float(words[1])
        elif word == "MACRO":
            macros += 1
            macro["name"] = take(1)[0]
            while True:
                word = take(1)[0]
                if word == "SIZE":
                    width, _, height, _ = take(4)
                    macro["size"] = (units(width), units(height))
                elif word == "ORIGIN":
                    x, y, _ = take(3)
                    macro["origin"] = (units(x), units(y))
                elif word == "FOREIGN":
                    words = []
                    while tokens[position] != ";":
                        words += take(1)
                    take(1)
                    macro["foreign"] = words
                elif word == "PIN":
                    name = take(1)[0]
                    pin = {"shapes": [], "use": "SIGNAL", "direction": None}
                    while True:
                        word = take(1)[0]
                        if word == "END" and tokens[position] == name:
                            take(1)
                            break
                        if word == "PORT":
                            pin["shapes"] += geometry(["END"])
                            take(1)
                        elif word == "USE":
                            pin["use"] = take(1)[0]
                        elif word == "DIRECTION":
                            pin["direction"] = take(1)[0]
                    macro["pins"][name] = pin
                elif word == "OBS":
                    macro["obs"] += geometry(["END"])
                    take(1)
                elif word == "END" and tokens[position] == macro["name"]:
                    take(1)
                    break
    if macros != 1 or macro["size"] is None:
        raise CannotRun(f"{path} holds {macros} macros")
    if scale is None or abs(scale * dbu - 1.0) > 1e-9:
        raise CannotRun(f"LEF units of {scale} per micron against a GDS unit of {dbu} um")
    return macro


def read_map(path):
    """GDS layer numbers of the kit's layer map: drawing layer, pin purpose and pin label of each name."""
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kinds, number, datatype = fields
        number, datatype = int(number), int(datatype)
        if name == "NAME":
            layer = kinds.split("/")[0]
            if kinds.endswith("/PIN"):
                layers.setdefault(layer, {})["label"] = (number, datatype)
            continue
        entry = layers.setdefault(name, {})
        entry["number"] = number
        if set(kinds.split(",")) == {"PIN", "LEFPIN"}:
            entry["pin"] = (number, datatype)
        if kinds == "ALL":
            entry["all"] = (number, datatype)
    return layers


def rtl_ports(path):
    """Ports of the RTL top in their order, buses least significant bit first, with their directions."""
    ports = {}
    for line in open(path):
        found = re.match(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not found:
            continue
        direction, msb, lsb, name = found.groups()
        if msb is None:
            ports[name] = direction.upper()
        else:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise CannotRun(f"no port in {path}")
    return ports


def matching(ports, patterns):
    found = []
    for pattern in patterns:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
        found += [port for port in ports if regex.match(port) and port not in found]
    return found


def check(lef_path, gds_path, map_path, rtl_path):
    layers = read_map(map_path)
    for name in OBSTRUCTED + FREE + list(EDGE_LAYERS.values()):
        if "number" not in layers.get(name, {}):
            raise CannotRun(f"no layer {name} in {map_path}")
    if "all" not in layers.get("DIEAREA", {}):
        raise CannotRun(f"no DIEAREA in {map_path}")

    layout = kdb.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    lef = read_lef(lef_path, dbu)
    number_of = {name: entry["number"] for name, entry in layers.items() if "number" in entry}

    def um(value):
        return f"{value * dbu:.3f}"

    # size: the LEF outline against the die area drawn in the GDS
    row("cell name", lef["name"], top.name, lef["name"] == top.name)
    die_layer = layout.find_layer(*layers["DIEAREA"]["all"])
    die_boxes = [] if die_layer is None else [shape.bbox() for shape in top.shapes(die_layer).each()]
    width, height = lef["size"]
    lef_size = f"{um(width)} x {um(height)}"
    if len(die_boxes) != 1:
        row("size (um)", lef_size, f"{len(die_boxes)} die areas", False)
        die = None
    else:
        die = die_boxes[0]
        good = (die.left, die.bottom, die.right, die.top) == (0, 0, width, height) and lef["origin"] == (0, 0)
        row("size (um)", lef_size, f"{um(die.width())} x {um(die.height())}", good)
        inside = die.contains(top.bbox().p1) and die.contains(top.bbox().p2)
        row("layout inside the die", "-", str(top.bbox()), inside)

    # pins: every LEF rectangle is a GDS pin shape on that layer, every GDS pin shape is a LEF
    # rectangle, and every GDS label names the LEF pin whose rectangle holds it
    lef_shapes = {}
    for name, pin in lef["pins"].items():
        for layer, box in pin["shapes"]:
            lef_shapes.setdefault((layer, box), set()).add(name)
    gds_shapes = set()
    labels = []
    for name, entry in layers.items():
        if "pin" in entry:
            index = layout.find_layer(*entry["pin"])
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        continue
                    if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                        failures.append(f"pin shape on {name} is not a rectangle: {shape}")
                        continue
                    box = shape.bbox()
                    gds_shapes.add((name, (box.left, box.bottom, box.right, box.top)))
        if "label" in entry:
            index = layout.find_layer(*entry["label"])
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.append((name, shape.text_string, shape.text.x, shape.text.y))
    only_lef = sorted(set(lef_shapes) - gds_shapes)
    only_gds = sorted(gds_shapes - set(lef_shapes))
    for layer, box in only_lef[:10]:
        failures.append(f"pin {'/'.join(sorted(lef_shapes[(layer, box)]))} on {layer} at "
                        f"{', '.join(um(value) for value in box)} has no GDS pin shape")
    for layer, box in only_gds[:10]:
        failures.append(f"GDS pin shape on {layer} at {', '.join(um(value) for value in box)} is in no LEF pin")
    rows.append(("pin shapes", str(len(lef_shapes)), str(len(gds_shapes)),
                 "pass" if not only_lef and not only_gds else "FAIL"))
    if only_lef or only_gds:
        failures.append(f"pin shapes: {len(only_lef)} only in the LEF, {len(only_gds)} only in the GDS")

    labelled = {}
    wrong = 0
    for layer, text, x, y in labels:
        holders = set()
        for (shape_layer, box), names in lef_shapes.items():
            if shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                holders |= names
        if text not in holders:
            wrong += 1
            if wrong <= 10:
                failures.append(f"GDS label {text} on {layer} at {um(x)}, {um(y)} lies on "
                                f"{'/'.join(sorted(holders)) or 'no LEF pin'}")
        labelled.setdefault(text, set()).add(layer)
    unlabelled = sorted(name for name in lef["pins"] if name not in labelled)
    for name in unlabelled[:10]:
        failures.append(f"LEF pin {name} has no label in the GDS")
    rows.append(("pin names (labels)", str(len(lef["pins"])), str(len(labelled)),
                 "pass" if not wrong and not unlabelled and set(labelled) <= set(lef["pins"]) else "FAIL"))
    if wrong or unlabelled:
        failures.append(f"pin names: {wrong} labels on another pin, {len(unlabelled)} LEF pins unlabelled")
    extra = sorted(set(labelled) - set(lef["pins"]))
    if extra:
        failures.append(f"GDS labels of no LEF pin: {', '.join(extra[:10])}")

    # edges: the wide interfaces south in the hub's order, the rest west
    ports = rtl_ports(rtl_path)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    unknown = sorted(set(signals) - set(ports))
    row("signal pins against the RTL", str(len(signals)), f"{len(ports)} RTL ports", not missing and not unknown,
        f"missing {missing[:10]}, not in the RTL {unknown[:10]}")
    turned = sorted(name for name, pin in signals.items() if name in ports and pin["direction"] != ports[name])
    row("pin directions against the RTL", "-", "-", not turned, f"direction unlike the RTL: {turned[:10]}")

    edges = {}
    for name, pin in signals.items():
        sides = set()
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if y1 == 0:
                sides.add(("south", layer))
            if x1 == 0:
                sides.add(("west", layer))
            if x2 == width:
                sides.add(("east", layer))
            if y2 == height:
                sides.add(("north", layer))
        edges[name] = sides
    south = sorted((min(shape[1][0] for shape in signals[name]["shapes"]), name)
                   for name, sides in edges.items() if any(side == "south" for side, _ in sides))
    south_order = [name for _, name in south]
    expected = matching(ports, SOUTH_GROUPS)
    first = next((index for index, (seen, wanted) in enumerate(zip(south_order, expected)) if seen != wanted), None)
    good = south_order == expected
    detail = None
    if not good:
        index = first if first is not None else min(len(south_order), len(expected))
        detail = (f"south edge differs from the hub order at place {index + 1}: "
                  f"{south_order[index] if index < len(south_order) else 'nothing'} where "
                  f"{expected[index] if index < len(expected) else 'nothing'} belongs")
    row("south edge, hub order", f"{len(south_order)} pins", f"{len(expected)} expected", good, detail)

    west = {name for name, sides in edges.items() if any(side == "west" for side, _ in sides)}
    wanted = set(matching(ports, WEST_GROUPS)) - set(expected)
    row("west edge, clocks, scan, register port", f"{len(west)} pins", f"{len(wanted)} expected", west == wanted,
        f"west but not expected {sorted(west - wanted)[:10]}, expected but not west {sorted(wanted - west)[:10]}")
    stray = sorted(name for name, sides in edges.items() if not sides or len({side for side, _ in sides}) > 1)
    row("every signal pin on one edge", "-", "-", not stray, f"off the edges or on two: {stray[:10]}")
    for side, layer in EDGE_LAYERS.items():
        off = sorted(name for name, sides in edges.items() if any(s == side and l != layer for s, l in sides))
        row(f"{side} pins on {layer}", "-", "-", not off, f"{side} pins on another layer: {off[:10]}")

    # obstructions: every drawn shape of each routing layer lies under the LEF's obstructions or pins
    def layer_indexes(name):
        label = layers[name].get("label")
        return [index for index in layout.layer_indexes()
                if layout.get_info(index).layer == number_of[name]
                and (layout.get_info(index).layer, layout.get_info(index).datatype) != label]

    for name in OBSTRUCTED:
        cover = kdb.Region()
        obstructions = [box for layer, box in lef["obs"] if layer == name]
        for box in obstructions:
            cover.insert(kdb.Box(*box))
        for (layer, box) in lef_shapes:
            if layer == name:
                cover.insert(kdb.Box(*box))
        drawn = kdb.Box()
        for index in layer_indexes(name):
            drawn += top.bbox(index)
        if drawn.empty():
            row(f"obstruction on {name}", f"{len(obstructions)} rectangles", "nothing drawn", bool(obstructions))
            continue
        covered = any(kdb.Box(*box).contains(drawn.p1) and kdb.Box(*box).contains(drawn.p2) for box in obstructions)
        if not covered:
            store = kdb.DeepShapeStore()
            shapes = kdb.Region()
            for index in layer_indexes(name):
                shapes += kdb.Region(top.begin_shapes_rec(index), store)
            left = shapes - cover
            covered = left.is_empty()
            detail = f"{left.count()} shapes outside the obstructions, first at {left.bbox()}"
        else:
            detail = None
        row(f"obstruction on {name}", f"{len(obstructions)} rectangles", f"drawn to {um(drawn.right)}, {um(drawn.top)}",
            bool(obstructions) and covered, detail or f"no obstruction on {name}")

    # the processor's grid takes TopMetal2, so nothing of the block may stand on it or its via
    for name in FREE:
        lef_count = sum(1 for layer, _ in lef["obs"] if layer == name) + \
            sum(1 for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer == name)
        drawn = kdb.Box()
        for index in layer_indexes(name):
            drawn += top.bbox(index)
        gds_text = "nothing" if drawn.empty() else f"shapes within {drawn}"
        row(f"nothing on {name}", f"{lef_count} shapes", gds_text, lef_count == 0 and drawn.empty())


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    try:
        check(*sys.argv[1:])
    except CannotRun as error:
        print(f"lef: ERROR {error}")
        return 2
    except Exception as error:
        print(f"lef: ERROR {type(error).__name__}: {error}")
        return 2
    width = max(len(item) for item, *_ in rows)
    print(f"lef: {'item':<{width}}  {'LEF':<24} {'GDS':<36} result")
    for item, lef, gds, result in rows:
        print(f"lef: {item:<{width}}  {lef:<24} {gds:<36} {result}")
    for failure in failures:
        print(f"lef: FAIL {failure}")
    if failures:
        print(f"lef: FAIL {len(failures)} differences between the LEF and the GDS")
        return 1
    print("lef: pass, the LEF abstract is true of the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

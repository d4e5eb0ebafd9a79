#!/usr/bin/env python3
# Run as: $PYTHON_EXE scripts/check_views_gds.py --gds mps.gds --lef mps.lef --top mps

import argparse
import os
import re
import sys

import klayout.db as db

LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
SHOWN = 4

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def layer_map(path):
    # pin shapes, pin labels and the die boundary of each layer, by GDS layer and datatype
    pins, labels, boundary = {}, {}, None
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        if purpose == "PIN,LEFPIN":
            pins[name] = (number, datatype)
        elif name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose[:-len("/PIN")]] = (number, datatype)
        elif name == "DIEAREA":
            boundary = (number, datatype)
    return pins, labels, boundary


def read_lef(path, macro):
    # The statements that OpenROAD's abstract writer uses; any other line inside the macro fails the read.
    known = re.compile(r"^(CLASS|FOREIGN|SYMMETRY|SITE|DIRECTION|USE|SHAPE|ANTENNA\w*)\b")
    found = {"origin": (0.0, 0.0), "size": None, "pins": {}, "units": None}
    unread = []
    inside, pin, layer, in_port, in_obs = False, None, None, False, False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^DATABASE\s+MICRONS\s+(\d+)", text)
        if match:
            found["units"] = int(match.group(1))
            continue
        if text == f"MACRO {macro}":
            inside = True
            continue
        if not inside:
            continue
        if text == f"END {macro}":
            inside = False
            continue
        if in_obs:
            in_obs = text != "END"
            continue
        match = re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", text)
        if match:
            found["size"] = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"^ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;$", text)
        if match:
            found["origin"] = (float(match.group(1)), float(match.group(2)))
            continue
        if text == "OBS":
            in_obs = True
            continue
        match = re.match(r"^PIN\s+(\S+)$", text)
        if match and pin is None:
            pin = match.group(1)
            found["pins"][pin] = []
            continue
        if pin is not None:
            if text == f"END {pin}":
                pin = None
                continue
            if text == "PORT":
                in_port = True
                continue
            if text == "END" and in_port:
                in_port = False
                continue
            match = re.match(r"^LAYER\s+(\S+)\s*;$", text)
            if match and in_port:
                layer = match.group(1)
                continue
            match = re.match(r"^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$", text)
            if match and in_port and layer:
                found["pins"][pin].append((layer, *(float(value) for value in match.groups())))
                continue
        if known.match(text):
            continue
        unread.append(number)
    return found, unread


def main():
    parser = argparse.ArgumentParser(description="Hold the GDS view to the LEF abstract: outline, pin shapes and labels")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    map_path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_MAP)
    for path in (map_path, args.gds, args.lef):
        if not os.path.isfile(path):
            check("gds.inputs", False, f"no file {path}")
            finish()
    pins_by_layer, labels_by_layer, boundary_layer = layer_map(map_path)
    if boundary_layer is None:
        check("gds.layer_map", False, f"{map_path} names no DIEAREA layer")
        finish()

    lef, unread = read_lef(args.lef, args.top)
    check("gds.lef_read", not unread and lef["size"] is not None and bool(lef["pins"]) and lef["units"],
          f"{len(lef['pins'])} pins in {args.lef}"
          + (f", lines {' '.join(str(number) for number in unread[:SHOWN])} not read" if unread else ""))
    if unread or lef["size"] is None or not lef["units"]:
        finish()
    grid = lef["units"]

    def dbu(value):
        return round(value * grid)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check("gds.read", False, f"{args.gds}: {error}")
        finish()
    top = layout.cell(args.top)
    tops = [cell.name for cell in layout.top_cells()]
    check("gds.read", top is not None and tops == [args.top], f"top cells {', '.join(tops) or 'none'} in {args.gds}")
    if top is None:
        finish()
    scale = round(grid * layout.dbu, 9)
    if scale != 1.0:
        check("gds.units", False, f"GDS grid {layout.dbu} um against the LEF's {1 / grid} um")
        finish()

    def index(layer):
        return layout.find_layer(layer[0], layer[1])

    def top_boxes(layer):
        found = index(layer)
        if found is None:
            return []
        return [shape.bbox() for shape in top.shapes(found).each() if shape.is_box() or shape.is_polygon() or shape.is_path()]

    def top_texts(layer):
        found = index(layer)
        if found is None:
            return []
        return [(shape.text_string, shape.text_pos) for shape in top.shapes(found).each() if shape.is_text()]

    # outline
    origin = (dbu(lef["origin"][0]), dbu(lef["origin"][1]))
    outline = db.Box(-origin[0], -origin[1], -origin[0] + dbu(lef["size"][0]), -origin[1] + dbu(lef["size"][1]))
    boundaries = top_boxes(boundary_layer)
    check("gds.outline", len(boundaries) == 1 and boundaries[0] == outline,
          f"{len(boundaries)} boundary shapes on {boundary_layer[0]}/{boundary_layer[1]}"
          + (f" at {boundaries[0]}" if len(boundaries) == 1 else "") + f", LEF outline {outline}")
    check("gds.extent", outline.contains(top.bbox().p1) and outline.contains(top.bbox().p2),
          f"all shapes within {top.bbox()}, LEF outline {outline}")

    # pin shapes and labels of every LEF pin
    layers = sorted({shape[0] for shapes in lef["pins"].values() for shape in shapes})
    unmapped = [layer for layer in layers if layer not in pins_by_layer or layer not in labels_by_layer]
    if unmapped:
        check("gds.layer_map", False, f"{map_path} gives no pin or label layer for {', '.join(unmapped)}")
        finish()
    gds_shapes = {layer: sorted((box.left, box.bottom, box.right, box.top) for box in top_boxes(pins_by_layer[layer]))
                  for layer in layers}
    lef_shapes = {layer: sorted((dbu(shape[1]), dbu(shape[2]), dbu(shape[3]), dbu(shape[4]))
                                for shapes in lef["pins"].values() for shape in shapes if shape[0] == layer)
                  for layer in layers}
    for layer in layers:
        number, datatype = pins_by_layer[layer]
        same = gds_shapes[layer] == lef_shapes[layer]
        check(f"gds.pin_shapes.{layer}", same,
              f"{len(gds_shapes[layer])} pin shapes on {number}/{datatype}, {len(lef_shapes[layer])} in the LEF"
              + ("" if same else f", first differing LEF shape "
                 f"{next((shape for shape in lef_shapes[layer] if shape not in gds_shapes[layer]), None)}"))

    labels = {}
    for layer in layers:
        for text, position in top_texts(labels_by_layer[layer]):
            labels.setdefault(text, []).append((layer, position))
    wrong = []
    for name, shapes in sorted(lef["pins"].items()):
        found = labels.get(name, [])
        inside = [label for label in found
                  if any(label[0] == shape[0] and db.Box(dbu(shape[1]), dbu(shape[2]), dbu(shape[3]), dbu(shape[4])).contains(label[1])
                         for shape in shapes)]
        if not found or len(inside) != len(found):
            where = ", ".join(f"{label[0]} ({label[1].x / grid:.3f}, {label[1].y / grid:.3f})" for label in found) or "no label"
            wrong.append(f"{name}: {where}")
    extra = sorted(set(labels) - set(lef["pins"]))
    check("gds.pin_labels", not wrong and not extra,
          f"{len(lef['pins']) - len(wrong)} of {len(lef['pins'])} LEF pins labelled inside their own shapes"
          + (f"; {'; '.join(wrong[:SHOWN])}" if wrong else "")
          + (f"; labels without a LEF pin: {' '.join(extra[:SHOWN])}" if extra else ""))
    finish()


main()

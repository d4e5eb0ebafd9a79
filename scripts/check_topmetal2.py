#!/usr/bin/env python3
# Run as: $PYTHON_EXE scripts/check_topmetal2.py --gds FILE --top mps

import argparse
import os
import sys

import klayout.db as db

LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
FORBIDDEN_LAYERS = ("TopMetal2", "TopVia2")
WIRING_LAYER = "Metal1"
SHOWN = 4

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def gds_layers(path, names):
    # Every datatype of a layer counts (drawing, pin, label, fill), so only the layer numbers are kept.
    found = {name: set() for name in names}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not fields[0].startswith("#") and fields[0] in found:
            found[fields[0]].add(int(fields[2]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold a block's GDS to an empty TopMetal2 and TopVia2")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_MAP)
    if not os.path.isfile(layer_map):
        check("gds.layer_map", False, f"no layer map at {layer_map} (PDK_ROOT unset or wrong)")
        finish()
    numbers = gds_layers(layer_map, FORBIDDEN_LAYERS + (WIRING_LAYER,))
    unknown = [name for name, found in numbers.items() if len(found) != 1]
    if unknown:
        check("gds.layer_map", False, f"{layer_map} gives no single GDS layer number for {', '.join(unknown)}")
        finish()
    numbers = {name: found.pop() for name, found in numbers.items()}
    print(f"GDS layers from {layer_map}: " + ", ".join(f"{name} {number}" for name, number in numbers.items()))

    if not os.path.isfile(args.gds):
        check("gds.read", False, f"no file {args.gds}")
        finish()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check("gds.read", False, f"{args.gds}: {error}")
        finish()
    top = layout.cell(args.top)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        check("gds.top", False, f"no cell {args.top} in {args.gds}, top cells: {names}")
        finish()
    dbu = layout.dbu

    # Metal1 is drawn in every standard cell, so a top cell without it is the wrong file.
    wiring = [index for index in layout.layer_indexes() if layout.get_info(index).layer == numbers[WIRING_LAYER]]
    drawn = any(not top.bbox(index).empty() for index in wiring)
    check("gds.metal1", drawn, f"{args.top} has {'shapes' if drawn else 'no shape'} on {WIRING_LAYER} "
          f"(layer {numbers[WIRING_LAYER]})")

    counts = {}
    examples = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = next((name for name in FORBIDDEN_LAYERS if numbers[name] == info.layer), None)
        if name is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            key = f"{name} {info.layer}/{info.datatype}"
            counts[key] = counts.get(key, 0) + 1
            if len(examples) < SHOWN:
                box = shapes.shape().bbox().transformed(shapes.trans())
                examples.append(f"{key} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; "
                                f"{box.right * dbu:.3f}, {box.top * dbu:.3f}) um in {shapes.cell().name}")
            shapes.next()
    layers = " or ".join(f"{name} ({numbers[name]}/*)" for name in FORBIDDEN_LAYERS)
    if counts:
        found = ", ".join(f"{count} on {key}" for key, count in sorted(counts.items()))
        check("topmetal2.empty", False, f"the flattened {args.top} draws on {layers}: {found}; "
              f"first {'; '.join(examples)}")
    else:
        check("topmetal2.empty", True, f"no shape on {layers} in the flattened {args.top}")
        print(f"note topmetal2.spacing: the block has no TopMetal2, so the kit's wide-line spacing rule TM2.bR "
              f"has nothing to apply to")
    finish()


main()

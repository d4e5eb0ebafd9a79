#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_views_lef.py --db 6_final.odb --tech TECH.lef --lef mps.lef --pins mps_pins.tcl

import argparse
import os
import re
import sys

import odb

MACRO = "mps"
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SHOWN = 4

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def um(value, dbu):
    return f"{value / dbu:.3f}"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def layout_pins(block):
    signals, supplies = {}, {}
    for bterm in block.getBTerms():
        shapes = sorted((box.getTechLayer().getName(), *rect(box)) for pin in bterm.getBPins() for box in pin.getBoxes())
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = (bterm.getSigType(), shapes)
        else:
            signals[bterm.getName()] = shapes
    return signals, supplies


def lef_pins(master):
    signals, supplies = {}, {}
    for mterm in master.getMTerms():
        shapes = sorted((box.getTechLayer().getName(), *rect(box)) for pin in mterm.getMPins() for box in pin.getGeometry())
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[mterm.getName()] = (mterm.getSigType(), shapes)
        else:
            signals[mterm.getName()] = shapes
    return signals, supplies


def west_to_east(pins):
    return [name for name, shapes in sorted(pins.items(), key=lambda item: (min(shape[1] for shape in item[1]), item[0]))]


def covered_area(boxes, area):
    # union of the boxes clipped to the area, on the grid of their own edges
    clipped = [(max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3])) for box in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                height += upper - bottom
                top = upper
            elif upper > top:
                height += upper - top
                top = upper
        total += height * (right - left)
    return total


def pin_file(path):
    found = {}
    pattern = re.compile(r"place_pin\s+-pin_name\s+\{?([^\s}]+)\}?\s+-layer\s+(\S+)\s+-location\s+\{([-\d.]+)\s+([-\d.]+)\}"
                         r"\s+-pin_size\s+\{([\d.]+)\s+([\d.]+)\}")
    unread = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = pattern.search(line)
        if not match:
            unread.append(number)
            continue
        name, layer, x, y, width, height = match.groups()
        found.setdefault(name, []).append((layer, float(x), float(y), float(width), float(height)))
    return found, unread


def main():
    parser = argparse.ArgumentParser(description="Read the LEF abstract and the pin file back against the layout")
    parser.add_argument("--db", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    for path in (args.db, args.tech, args.lef, args.pins):
        if not os.path.isfile(path):
            check("lef.inputs", False, f"no file {path}")
            finish()

    # layout
    layout = odb.dbDatabase.create()
    odb.read_db(layout, args.db)
    chip = layout.getChip()
    if chip is None or chip.getBlock() is None:
        check("lef.layout", False, f"{args.db} holds no block")
        finish()
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    signals, supplies = layout_pins(block)
    print(f"layout {args.db}: die ({', '.join(um(value, dbu) for value in die)}) um, "
          f"{len(signals)} signal pins, supplies {', '.join(sorted(supplies))}")

    # abstract
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech)
    if odb.read_lef(abstract, args.lef) is None:
        check("lef.read", False, f"{args.lef} could not be read")
        finish()
    master = abstract.findMaster(MACRO)
    check("lef.read", master is not None and master.getType() == "BLOCK",
          f"macro {MACRO} of class {master.getType() if master else 'none'} in {args.lef}")
    if master is None:
        finish()
    lef_dbu = abstract.getTech().getDbUnitsPerMicron()
    if lef_dbu != dbu:
        check("lef.units", False, f"{lef_dbu} database units a micron in the LEF, {dbu} in the layout")
        finish()

    # outline
    origin = master.getOrigin()
    outline = (origin[0], origin[1], origin[0] + master.getWidth(), origin[1] + master.getHeight())
    check("lef.outline", outline == die,
          f"LEF ({', '.join(um(value, dbu) for value in outline)}) against layout die "
          f"({', '.join(um(value, dbu) for value in die)}) um")

    # signal pins
    abstract_signals, abstract_supplies = lef_pins(master)
    missing = sorted(set(signals) - set(abstract_signals))
    extra = sorted(set(abstract_signals) - set(signals))
    check("lef.pin_names", not missing and not extra,
          f"{len(abstract_signals)} signal pins in the LEF, {len(signals)} in the layout"
          + (f", missing {' '.join(missing[:SHOWN])}" if missing else "") + (f", extra {' '.join(extra[:SHOWN])}" if extra else ""))

    off_edge = [name for name, shapes in abstract_signals.items()
                if not shapes or any(shape[4] != die[3] or shape[1] < die[0] or shape[3] > die[2] for shape in shapes)]
    check("lef.north_edge", not off_edge,
          f"{len(abstract_signals) - len(off_edge)} of {len(abstract_signals)} signal pins end on the north edge "
          f"y = {um(die[3], dbu)} um" + (f", not {' '.join(sorted(off_edge)[:SHOWN])}" if off_edge else ""))

    lef_order = west_to_east(abstract_signals)
    layout_order = west_to_east(signals)
    first = next((index for index, (one, other) in enumerate(zip(lef_order, layout_order)) if one != other), None)
    check("lef.pin_order", first is None and len(lef_order) == len(layout_order),
          f"west to east {lef_order[0]} ... {lef_order[-1]}" if first is None else
          f"position {first + 1} from west is {lef_order[first]} in the LEF and {layout_order[first]} in the layout")

    moved = [name for name in sorted(set(signals) & set(abstract_signals)) if signals[name] != abstract_signals[name]]
    detail = f"{len(signals) - len(moved)} of {len(signals)} pins with the layout's layer and rectangle"
    for name in moved[:SHOWN]:
        lef_shape = abstract_signals[name][0] if abstract_signals[name] else None
        layout_shape = signals[name][0] if signals[name] else None
        detail += f"; {name} LEF {lef_shape[0] if lef_shape else '-'} x {um(lef_shape[1], dbu) if lef_shape else '-'}, " \
                  f"layout {layout_shape[0] if layout_shape else '-'} x {um(layout_shape[1], dbu) if layout_shape else '-'}"
    check("lef.pin_shapes", not moved, detail)

    # supplies
    for name in sorted(set(supplies) | set(abstract_supplies)):
        kind, shapes = abstract_supplies.get(name, (None, []))
        layers = sorted({shape[0] for shape in shapes})
        passed = name in supplies and kind == supplies[name][0] and layers == [SUPPLY_LAYER] and shapes == supplies[name][1]
        check(f"lef.supply.{name}", passed,
              f"{kind or 'missing'} in the LEF with {len(shapes)} shapes on {', '.join(layers) or 'no layer'}, "
              f"layout {supplies[name][0] if name in supplies else 'missing'} with {len(supplies.get(name, (None, []))[1])} shapes")
    if not supplies:
        check("lef.supply", False, "the layout has no supply pins")

    # obstructions
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for layer in ROUTING_LAYERS:
        share = covered_area(obstructions.get(layer, []), core) / core_area
        check(f"lef.obstruction.{layer}", share >= 1.0 - 1e-9,
              f"{len(obstructions.get(layer, []))} obstructions cover {100 * share:.2f}% of the core")
    share = covered_area(obstructions.get(SUPPLY_LAYER, []), core) / core_area
    print(f"note lef.obstruction.{SUPPLY_LAYER}: {len(obstructions.get(SUPPLY_LAYER, []))} obstructions cover "
          f"{100 * share:.2f}% of the core")
    pin_shapes = [shape for shapes in abstract_signals.values() for shape in shapes]
    pin_shapes += [shape for kind, shapes in abstract_supplies.values() for shape in shapes]
    on_free = len(obstructions.get(FREE_LAYER, [])) + sum(1 for shape in pin_shapes if shape[0] == FREE_LAYER)
    check(f"lef.free.{FREE_LAYER}", on_free == 0, f"{on_free} obstructions or pin shapes on {FREE_LAYER}")

    # pin file
    placed, unread = pin_file(args.pins)
    check("pins.read", not unread and bool(placed),
          f"{sum(len(lines) for lines in placed.values())} place_pin lines in {args.pins}"
          + (f", lines {' '.join(str(number) for number in unread[:SHOWN])} not read" if unread else ""))
    wrong = []
    for name in sorted(set(signals) | set(placed)):
        lines = placed.get(name, [])
        if name not in signals or len(lines) != 1 or len(signals[name]) != 1:
            wrong.append(f"{name} ({len(lines)} lines, {len(signals.get(name, []))} layout shapes)")
            continue
        layer, x, y, width, height = lines[0]
        expected = (layer, round((x - width / 2) * dbu), round((y - height / 2) * dbu),
                    round((x + width / 2) * dbu), round((y + height / 2) * dbu))
        if expected != signals[name][0]:
            wrong.append(f"{name} file {layer} at {x:.3f} {y:.3f}, layout {signals[name][0][0]} centred at "
                         f"{um((signals[name][0][1] + signals[name][0][3]) / 2, dbu)} {um((signals[name][0][2] + signals[name][0][4]) / 2, dbu)}")
    check("pins.layout", not wrong, f"{len(signals) - len(wrong)} of {len(signals)} pins placed as in the layout"
          + (f"; {'; '.join(wrong[:SHOWN])}" if wrong else ""))
    finish()


main()

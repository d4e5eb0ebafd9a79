# Scratch route of a metal-only ECO. Reads the patched layout from its DEF, turns every net that
# the patch does not change into a special net whose wiring is special wires, so that neither
# router touches it, and routes the changed nets alone. The routed nets are copied into the
# patched database by flow/eco_splice.py.
#
# Run as: openroad -python -exit flow/eco_route.py --def PATCHED.def --nets NETS.txt --out SCRATCH.odb
#         [--threads 4] [--reports DIR]
# DIR/eco_route_antenna_pins.txt lists the gate pins over the antenna rule on the detailed routes.
# DIR/eco_route_release.txt lists the held nets that were routed with the patch's nets (those on
# the pins of connected spares) and those in violations that the router left; it exits 3 when
# the latter remain, to be routed again in the next round.
# OpenROAD crashed when the held nets were made special in a session read from the .odb, so this
# session starts from the DEF.

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--reports", default=".")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")

tech = Tech()
tech.readLef(os.path.join(platform, "lef", "sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
tech.readLef(sram)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
design.evalTclString(f"set_thread_count {args.threads}")

with open(args.nets) as listing:
    changed = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    print(f"eco route: {len(missing)} changed nets not in the DEF: {' '.join(missing[:5])}")
    sys.exit(1)

# A held wire that lies on a pin of a spare cell that the patch connects blocks the pin's only
# vias (in the routed base, wires ran over the unused spares' output pins), so every held net
# with a Metal1, Via1 or Metal2 shape on such a pin is routed again with the patch's nets. A
# clock net is never released.
def is_clock(net):
    return net.getSigType() == "CLOCK"


spare = re.compile(r"^spare_\d+_")
bin_size = 5 * block.getDbUnitsPerMicron()
pin_bins = {}
for name in changed:
    for iterm in block.findNet(name).getITerms():
        if not spare.match(iterm.getInst().getName()):
            continue
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "Metal1":
                continue
            for column in range(rect.xMin() // bin_size, rect.xMax() // bin_size + 1):
                for row in range(rect.yMin() // bin_size, rect.yMax() // bin_size + 1):
                    pin_bins.setdefault((column, row), []).append(
                        (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), iterm.getName()))


def on_pin(x_min, y_min, x_max, y_max):
    for column in range(x_min // bin_size, x_max // bin_size + 1):
        for row in range(y_min // bin_size, y_max // bin_size + 1):
            for left, bottom, right, top, pin in pin_bins.get((column, row), ()):
                if x_min < right and left < x_max and y_min < top and bottom < y_max:
                    return pin
    return None


low_layers = {"Metal1", "Metal2"}
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
window = {}
clock_blocks = set()
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getWire() is None:
        continue
    path_itr.begin(net.getWire())
    pin = None
    while pin is None and path_itr.getNextPath(path):
        while pin is None and path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() != "Metal1":
                    continue
            elif shape.getTechLayer().getName() not in low_layers:
                continue
            pin = on_pin(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    if pin is None:
        continue
    if is_clock(net):
        clock_blocks.add(f"{net.getName()} on {pin}")
    else:
        window[net.getName()] = pin
for name in sorted(window):
    print(f"eco route: {name} lies on {window[name]}, routed again")
for item in sorted(clock_blocks):
    print(f"eco route: clock net {item} is held and may block the pin")
changed |= set(window)
release = set(window)

# held nets become special, with every segment, via and patch of their wire as a special wire.
# The detailed router reads a special wire of shape type NONE as a path and extends both of its
# ends by half the width, so a held Metal2 segment grew by 0.1 um at each end and the router
# reported spacing violations to it that the layout does not have; any other shape type keeps
# the box as drawn. Path shapes leave out a wire's patches, which are read from its own data.
decoder = odb.dbWireDecoder()
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is not None:
                    odb.dbSBox_create(swire, via, x, y, "COREWIRE")
                else:
                    odb.dbSBox_create(swire, shape.getVia(), x, y, "COREWIRE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "COREWIRE")
            shapes += 1

    # patches, relative to the point before them
    rects = [[wire.getData(index + step) for step in range(4)]
             for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    if rects:
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            opcode = decoder.next()
            if opcode == decoder.END_DECODE:
                break
            if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer = decoder.getLayer()
            elif opcode == decoder.POINT:
                point = decoder.getPoint()
            elif opcode == decoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode == decoder.RECT:
                left, bottom, right, top = rects.pop(0)
                odb.dbSBox_create(swire, layer, point[0] + left, point[1] + bottom,
                                  point[0] + right, point[1] + top, "COREWIRE")
                shapes += 1
    odb.dbWire_destroy(wire)
print(f"eco route: {held} nets held as special wiring ({shapes} shapes), {len(changed)} nets to route")

# a held net released by an earlier round still has its wiring in the DEF
for name in sorted(changed):
    wire = block.findNet(name).getWire()
    if wire is not None:
        print(f"eco route: {name} loses its wiring of the base, to be routed again")
        odb.dbWire_destroy(wire)

# routing as in the flow; the global router's jumpers put a layer change on the changed nets
# that its own estimate finds over the antenna rule, since a new diode would add a cell (a gate
# still over the rule on the detailed routes gets a spare diode, see below). Against held wires
# the router's last violations stood from its 6th to its 64th iteration in a 135-net test, so it
# stops at 20 and the held nets in them are released for the next round instead. The antenna
# report of an earlier round must not stand for this one.
for stale in ("eco_route_antennas.log", "eco_route_antenna_pins.txt"):
    if os.path.exists(f"{args.reports}/{stale}"):
        os.remove(f"{args.reports}/{stale}")
status = design.evalTclString(f"""
set status [catch {{
  set_routing_layers -signal Metal1-Metal5
  set_global_routing_layer_adjustment Metal1-Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion -congestion_report_file {args.reports}/eco_route_congestion.rpt -verbose
  repair_antennas sg13g2_antennanp -jumper_only -iterations 3 -ratio_margin 50
  detailed_route -output_drc {args.reports}/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
  set antenna_nets [check_antennas -report_file {args.reports}/eco_route_antennas.log]
  puts "eco route: $antenna_nets nets break the antenna rule"
}} message]
if {{$status}} {{ puts "eco route: $message" }}
set status
""")
if status.strip() != "0":
    print(f"eco route: the route stopped ({status.strip()})")
    sys.exit(1)

# gate pins over the antenna rule on the detailed routes, "NET INST/PIN" a line in
# DIR/eco_route_antenna_pins.txt. The global router's jumpers meet the rule on its own estimate,
# but the detailed router may lift a net's run near its driver to a higher layer, which leaves
# the run on the gate's side without the driver's diffusion below that layer; such a gate is
# mended with a spare diode in the next pass (eco/layout.mk). Every line of the report must parse.
antenna_nets = int(design.evalTclString("set antenna_nets").strip())
report_line = re.compile(r"^(Net: (?P<net>\S+)|  Pin: +(?P<pin>\S+) \(\S+\)|    Layer: \S+"
                         r"|      (Partial|Cumulative) area ratio: +[-0-9.e+]+"
                         r"|      Required ratio: +[-0-9.e+]+ \((Gate|Side|Cumulative|Cumulative side) area\) ?(\(VIOLATED\))?"
                         r"|)$")
over = []
net_name = pin_name = None
antenna_report = f"{args.reports}/eco_route_antennas.log"
if antenna_nets == 0 and not os.path.exists(antenna_report):
    report_lines = []
else:
    with open(antenna_report) as report:
        report_lines = report.readlines()
for number, line in enumerate(report_lines, 1):
    match = report_line.match(line.rstrip("\n"))
    if match is None:
        print(f"eco route: antenna report line {number} not understood: {line.rstrip()}")
        sys.exit(1)
    if match.group("net"):
        net_name, pin_name = match.group("net"), None
    elif match.group("pin"):
        if net_name is None:
            print(f"eco route: antenna report line {number} names a pin before a net")
            sys.exit(1)
        pin_name = match.group("pin")
    elif line.rstrip().endswith("(VIOLATED)"):
        if pin_name is None:
            print(f"eco route: antenna report line {number} is over the rule outside a pin")
            sys.exit(1)
        if (net_name, pin_name) not in over:
            over.append((net_name, pin_name))
if len({net for net, _ in over}) != antenna_nets:
    print(f"eco route: {antenna_nets} nets over the antenna rule, but the report names "
          f"{len({net for net, _ in over})}")
    sys.exit(1)
with open(f"{args.reports}/eco_route_antenna_pins.txt", "w") as listing:
    listing.writelines(f"{net} {pin}\n" for net, pin in over)
for net, pin in over:
    print(f"eco route: {pin} on {net} is over the antenna rule")

unrouted = sorted(name for name in changed if block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    print(f"eco route: {len(unrouted)} changed nets without wiring: {' '.join(unrouted[:5])}")
    sys.exit(1)
odb.write_db(design.getDb(), args.out)
print(f"eco route: {len(changed)} nets routed, written to {args.out}")

# violations left by the router; a held net in one can only move if it is routed again, except
# a clock net, which stays as it is
violations = 0
clock_violations = set()
with open(f"{args.reports}/eco_route_drc.rpt") as report:
    for line in report:
        if line.startswith("violation type:"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in changed:
                    if is_clock(block.findNet(source[4:])):
                        clock_violations.add(source[4:])
                    else:
                        release.add(source[4:])
with open(f"{args.reports}/eco_route_release.txt", "w") as listing:
    listing.writelines(f"{name}\n" for name in sorted(release))
if clock_violations:
    print(f"eco route: {violations} violations left, clock nets in them: {' '.join(sorted(clock_violations))}")
    sys.exit(1)
released = sorted(release - set(window))
if violations:
    print(f"eco route: {violations} violations left, {len(released)} held nets in them: {' '.join(released)}")
    sys.exit(3 if released else 1)
print(f"eco route: no violations left, {len(window)} held nets on spare pins routed as well")

import re
import sys
from collections import OrderedDict

# per-unit cells and area from a hierarchical synthesis statistic; ABC's buffers and the SRAM
# macros are left out, as in the flat figures
text = open(sys.argv[1]).read()
blocks = re.split(r"^=== (.*) ===$", text, flags=re.M)
units = OrderedDict()
for index in range(1, len(blocks), 2):
    module = blocks[index].split("$")[0].lstrip("\\")
    if module.startswith("design hierarchy"):
        continue
    entry = units.setdefault(module, {"instances": 0, "cells": 0, "flops": 0, "area": 0.0})
    entry["instances"] += 1
    for match in re.finditer(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)\s*$", blocks[index + 1], flags=re.M):
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_buf_"):
            continue
        entry["cells"] += count
        entry["area"] += area
        if re.match(r"sg13g2_s?dfr", cell):
            entry["flops"] += count
if not units or not any(entry["cells"] for entry in units.values()):
    sys.exit("no cell counts found in " + sys.argv[1])

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Unit\n     - Instances\n     - Cells\n     - Flops\n     - Area (um2)")
total = {"cells": 0, "flops": 0, "area": 0.0}
for module, entry in sorted(units.items(), key=lambda item: -item[1]["area"]):
    if entry["cells"] == 0:
        continue
    print(f"   * - ``{module}``\n     - {entry['instances']}\n     - {entry['cells']:,}\n     - {entry['flops']:,}\n     - {entry['area']:,.0f}")
    for key in total:
        total[key] += entry[key]
print(f"   * - All units\n     -\n     - {total['cells']:,}\n     - {total['flops']:,}\n     - {total['area']:,.0f}")

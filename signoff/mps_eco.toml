include = "signoff/mps.limits.toml"
# run with the patched copy of the sources as the root, whose design.json adds the blanking run
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# 47,000 cells and 16 SRAMs, flat: the proofs need more than the default time-outs
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "OKAY and SLVERR both have bit 0 low, so the response's low bit is never driven high"

# Layout: the netlist patch on the base's final database, flow variant blanking of the flow's work
# folder. Run from the patched copy, -D flow=../../flow names the work folder of the repository's
# build; -D base=... names another base variant.
[vars]
flow = "build/flow"
base = "closure5"
variant = "blanking"

[files]
synth = "$flow/results/ihp-sg13g2/mps/$variant/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/mps/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/mps/$variant/6_final.gds"

[frozen]
start = "$flow/results/ihp-sg13g2/mps/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "lane_select.blank[0]$_DFFE_PN0P_",
  "lane_select.blank[1]$_DFFE_PN0P_",
  "lane_select.blank[2]$_DFFE_PN0P_",
  "lane_select.blank[3]$_DFFE_PN0P_",
  "lane_select.blank[4]$_DFFE_PN0P_",
  "lane_select.blank[5]$_DFFE_PN0P_",
  "lane_select.blank[6]$_DFFE_PN0P_",
  "lane_select.blank[7]$_DFFE_PN0P_",
]
reason = "the eight blanking flags of panels 0 to 7 are the revision's new registers, named as synthesis of the patched sources names them, and each joins the existing clk leaf of the nearest scan register as a new sink; no clock cell moves or changes"

# the patch adds cells and moves, removes or resizes none of the base's
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_removed + cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# modes, port budgets and reset crossings as in the base configuration
[[mode]]
name = "func"
sdc = ["constraints/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each retimed by a two-stage synchronizer on its own clock (core_reset_sync on clk, axi_reset_sync on axi_clk)"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "shift holds scan_mode high, which bypasses the synchronizers so that the tester drives the registers' resets directly, as a synchronous input with its port budget"

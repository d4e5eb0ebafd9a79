# Grison-MPS

Grison-MPS is the multi-panel synchronizer of a phased-array weather radar's
panel controller. It takes the 16-bit I/Q samples of eight antenna panels,
each with an H and a V channel, aligns the panels from their pulse markers,
measures each channel's transmit phase pulse by pulse against a stored burst
reference, removes it, and sums the panels into one dual-polarization beam
sample every four cycles. It is one flat block on IHP SG13G2 at 137.5 MHz with
16 single-port SRAMs (256 x 32) and an AXI4-Lite register port on a
synchronous half-rate clock.

![Routed block, run closure-4](doc/images/mps_final.png)

The picture is the routed layout of run closure-4 (commit `6d14265`): the
logic field under the north pins, the 16 SRAMs in four columns and two bands
in the south half with their pin channels, and the TopMetal1 supply straps
running north to south. It is written by `flow/layout_image.tcl`.

## Targets

Figures name the run that made them, listed in `runs/runs.rst` with its
records. The routed figures are from the whole sign-off run `closure-4` on
the layout after the timing ECO, with extracted parasitics and 5% OCV, and
from the project's own checks on the same layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 7.27 ns, setup uncertainty 0.22 ns, 5% derate, slow corner | WNS -0.321 ns, 102 endpoints, TNS -10.04 ns (correlator accumulators) | closure-4, `6d14265` |
| Hold | 0.05 ns uncertainty, fast corner too | -0.071 ns on 5 scan paths at the fast corner; met at slow and typical | closure-4, `6d14265` |
| AXI4-Lite clock | 14.55 ns at most, 14.54 ns in the SDC | worst `axi_clk` endpoint +1.04 ns at the slow corner | closure-4, `6d14265` |
| Port budgets | pnl_* 2.55 ns in, beam_* 2.9 ns out, s_axi_* 7.3 ns both ways | met; sign-off `sdc` and `clocks` pass | closure-4, `6d14265` |
| Throughput | one beam sample every 4 cycles | 4.00 cycles (`bench_beam_interval_cycles`) | bench workload, `84c1938` |
| Latency | at most 18 cycles plus 4 B_p | 14 cycles (`bench_latency_cycles`) | bench workload, `84c1938` |
| Starting utilization | 52% | 51.8% at the floorplan, 62.1% routed (cells and SRAMs) | place-5, closure-4 |
| Outline | 3:2, north edge long | die 2,069.76 x 1,379.70 um (not yet frozen) | place-5, closure-4 |
| Pins | 346 on the north edge in the hub's order | 346, order checked on the final layout | closure-4, own floorplan check |
| Size | about 34,000 cells as placed | 47,228 placed standard cells (`LANES = 4`) | place-5 |
| SRAM clock lead | at least 1.0 ns before the address and write registers, slow corner | 1.113 ns (fast 0.536 ns) | closure-4, own clock check |
| Clock trees | `axi_clk` balanced to `clk`, fanout 8 at most | mean arrivals 0.022 ns apart (slow), 0.035 ns (fast); largest fanout 8; no clock pin over its slew limit | closure-4, own clock check |
| Skew and insertion delay | reported | `clk` 2.845 to 3.534 ns at slow (skew 0.689 ns), `axi_clk` 3.184 to 3.348 ns (0.164 ns) | closure-4, own clock check |
| Scan | six chains, every bit shifts through | 6 chains of 345 to 1,220 cells, all bits out | closure-4, own scan check |
| TopMetal2 | nothing drawn on it | no shape | closure-4, own check |
| Static IR drop | 3% per rail | 0.154% (1.85 mV) at 87.1 mW on the bench workload | closure-4, `6d14265` |
| DRC, LVS, antennas, routing | clean | DRC 0, LVS clean (SRAMs as black boxes), no antenna or router violation | closure-4, `6d14265` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `slack` and `electrical` fail; every failing item is now a row in `signoff/pending` (a rerun of those two checks reads OPEN) | closure-4, `6d14265` |

The placed count is about 14,000 cells over the requirements' figure. Only
four rotator lanes give the required throughput, so `LANES` stays 4; see the
trial synthesis record. The design is one flat block, so there is no timing
across a hierarchy to check.

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Reference model, full RTL and self-checking testbench (eleven runs). Mutants
  30 of 30 and 20 of 20, coverage 100% of lines and branches (coverage now
  runs in CI).
- Constraints for the `func` and `shift` modes, with the reset pins as
  asynchronous inputs bounded to their synchronizers and listed as reset
  crossings.
- The whole flow to GDS: floorplan, scan, clock trees with the SRAM branch,
  global and detailed routing with no violation, antenna repair, fill, and a
  scripted timing ECO on the routed layout (`make eco-timing`).
- The whole sign-off run on the routed full-size design in both modes at all
  corners (run closure-4), and the project's own checks on the same layout:
  scan shift, four-state reset run, clock trees, floorplan and pins, and
  TopMetal2.

Open:
- Sign-off is not passed. Setup misses by 0.32 ns on the correlator
  accumulators, hold by 0.07 ns on five scan paths at the fast corner, and
  some slew, load and port-buffer items remain; each stands in
  `signoff/pending` with its figure and cause. A second ECO round on the
  extracted layout (run closure-5, timing and layout checks only) closed hold
  but left setup at -0.357 ns, now on the rotator multipliers: sizing on the
  routed layout does not close the arithmetic paths, which need a pipeline
  stage or synthesis for speed.
- RTL freeze is not declared, for the reason above. The RTL has not changed
  since `2c46e90`.
- `make signoff` has not yet run from a clean checkout. The stages of run
  closure-4 were run one by one in the working build, with the same scripts.
- 192 of the 512 SRAM read registers are placed more than 100 um from their
  SRAM; the timing ECO buffers the nets that detour round a macro, but the
  placement is not fenced.
- The ECO revision (panel drop-out blanking). The hand-off views were built
  once from closure-4 (`make views`), but nothing has read them yet.
- The reset X check sees a missing reset only on a flop that holds its own
  value (a flop reloaded every cycle from reset flops, such as `beam_valid`,
  is not seen).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off: only SIGNOFF PASS is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. The SRAM views
are read from the PDK at run time.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (`bash .ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on that database |
| `make bench` | Builds the testbench with Verilator and runs the eleven runs |
| `make vectors` | Regenerates `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, power grid and placement in `build/flow/` |
| `make cts`, `grt`, `route`, `final` | Clock trees, global routing, detailed routing, fill and GDS of the flow variant `base` |
| `make eco-timing` | Timing ECO on the routed base layout with sign-off's parasitics, written as the flow variant `closure` |
| `make signoff` | The whole level from the sources: layout, timing ECO, `signoff run signoff/mps.toml` and the own checks; fails if any of them fails |
| `make own-checks` | The own checks on the final layout: reset X, scan shift, floorplan and pins, clock trees at each corner and mode, TopMetal2 |
| `make views` | Hand-off views of the final layout in `build/views/` |
| `make check-reset-x` | Four-state Icarus run of the RTL through both resets |
| `make check-scan` | Shifts patterns through every scan chain of a netlist (`SCAN_DB=`) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. A whole `make signoff` takes about four hours on this
machine: detailed routing with antenna repair about an hour, the timing ECO
about 45 minutes, and the sign-off run about an hour, most of it DRC.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` |
| `model/` | Reference model and scenario generator |
| `tb/` | Testbench |
| `tests/cases/` | Vectors written by the model, and the check harnesses |
| `tests/faults/` | Deliberate faults that the own checks must catch |
| `constraints/` | SDC by mode |
| `flow/` | Flow settings, hooks and the floorplan generator |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |

Figures in this file come from commits `6d14265` (routed layout, timing ECO
and sign-off run closure-4, whose RTL is that of `2c46e90`), `db5fccb` (the
second ECO round, closure-5), `e2c41d2` (placement) and `84c1938` (bench).
The landing checks last ran in full on `c029d73`; the commits after it change
the README and run records only.

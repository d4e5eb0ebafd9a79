# Grison-MPS

Grison-MPS is the multi-panel synchronizer of a phased-array weather radar's
panel controller. It takes the 16-bit I/Q samples of eight antenna panels,
each with an H and a V channel, aligns the panels from their pulse markers,
measures each channel's transmit phase pulse by pulse against a stored burst
reference, removes it, and sums the panels into one dual-polarization beam
sample every four cycles. It is one flat block on IHP SG13G2 at 137.5 MHz with
16 single-port SRAMs (256 x 32) and an AXI4-Lite register port on a
synchronous half-rate clock.

![Placed block, run place-5](doc/images/mps_placed.png)

The picture is the placed database of run place-5 (commit `e2c41d2`): the
logic field under the north pins, the 16 SRAMs in four columns and two bands
in the south half, and the TopMetal1 supply straps running north to south.

## Targets

Figures name the run that made them, listed in `runs/runs.rst` with its
records. Slack figures before the clock tree are estimates from placement.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 7.27 ns, setup uncertainty 0.22 ns, hold 0.05 ns, 5% derate | WNS -0.117 ns, TNS -1.72 ns at the slow corner, placed, ideal clocks | place-5, `e2c41d2` |
| Placed timing before routing | within about 5% of the period (WNS no worse than -0.36 ns) | -0.117 ns | place-5, `e2c41d2` |
| AXI4-Lite clock | 14.55 ns at most, 14.54 ns in the SDC | timed with the core clock, no violation | place-5, `e2c41d2` |
| Port budgets | pnl_* 2.55 ns in, beam_* 2.9 ns out, s_axi_* 7.3 ns both ways | in the SDC through `at_mean_arrival`; early sign-off sdc check passes | CI early run |
| Throughput | one beam sample every 4 cycles | 4.00 cycles (`bench_beam_interval_cycles`) | bench workload, `84c1938` |
| Latency | at most 18 cycles plus 4 B_p | 14 cycles (`bench_latency_cycles`) | bench workload, `84c1938` |
| Starting utilization | 52% | 51.8% at the floorplan, 57.9% after placement | place-5 |
| Outline | 3:2, north edge long | die 2,069.76 x 1,379.70 um (derived, not yet frozen) | place-5 |
| Pins | 346 on the north edge in the hub's order | 346, order checked | place-5, floorplan check |
| Size | about 34,000 cells as placed | 47,228 placed standard cells (`LANES = 4`) | place-5 |
| SRAM clock lead | at least 1.0 ns before the address and write registers, slow corner | 1.579 ns (fast 0.768 ns), SRAM input hold +0.75 / +0.40 ns | cts-1 |
| Global route | no overflow | 0 on every layer | cts-1 |
| Setup after the clock tree | 0 ns | -3.005 ns, from repair buffer chains | cts-1 |
| Static IR drop | 3% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS | not yet run in full | |

The placed count is about 14,000 cells over the requirements' figure. Only
four rotator lanes give the required throughput, so `LANES` stays 4; see the
trial synthesis record.

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Reference model, full RTL and self-checking testbench (eleven runs). Mutants
  30 of 30 and 20 of 20, coverage 100% of lines and branches.
- Constraints for the `func` and `shift` modes, the flow through placement on
  a generated floorplan with scan chains stitched by placement, and the
  landing checks.

Open:
- The clock trees are built (run cts-1, with the SRAM clock branch 1.58 ns
  ahead of the SRAM input registers and no global-route overflow), but setup
  after the tree is -3.0 ns because repair strung buffer chains on side
  paths. The fixed run, detailed routing, GDS and a whole `signoff run` are
  still to come. Nothing is signed off.
- RTL freeze and the outline as a limit.
- The ECO revision (panel drop-out blanking).
- The reset pins are timed as synchronous inputs with a budget. The
  specification lets them change at any time, so the crossing entries for the
  two reset synchronizers are still to be written for the whole run.
- Timing repair leaves chains of `rebuffer` cells on some paths (15 cells,
  about 1.5 ns, on the worst path of place-5).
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
| `make test` | The landing checks that CI runs (`bash .ci/run`): `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on that database |
| `make bench` | Builds the testbench with Verilator and runs the eleven runs |
| `make vectors` | Regenerates `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, power grid and placement in `build/flow/` |
| `make check-reset-x` | Four-state Icarus run of the RTL through both resets |
| `make check-scan` | Shifts patterns through every scan chain of the placed netlist |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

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

Figures in this file come from commits `e2c41d2` (placement, whose RTL is that
of `2c46e90`) and `84c1938` (bench). The landing checks last ran in
full on `11047b4`; the commits after it change documents and run records
only.

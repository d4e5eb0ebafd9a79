# Grison-MPS

Grison-MPS is the multi-panel synchronizer of a phased-array weather radar's
panel controller. It takes the 16-bit I/Q samples of eight antenna panels,
each with an H and a V channel, aligns the panels from their pulse markers,
measures each channel's transmit phase pulse by pulse against a stored burst
reference, removes it, and sums the panels into one dual-polarization beam
sample every four cycles. It is one flat block on IHP SG13G2 at 137.5 MHz with
16 single-port SRAMs (256 x 32) and an AXI4-Lite register port on a
synchronous half-rate clock.

![Routed block, run closure-9](doc/images/mps_final.png)

The picture is the signed-off layout (run closure-9, variant `closure4`, RTL of
`efeb189`): the logic field under the north pins, the 16 SRAMs in four
columns and two bands in the south half with their pin channels, and the
TopMetal1 supply straps running north to south. It is written by
`flow/layout_image.tcl`.

## Targets

Figures name the run that made them, listed in `runs/runs.rst` with its
records. The layout was built by one `make signoff` from a clean clone of
`efeb189` (run closure-6: layout, one timing ECO round, a whole sign-off run
and the own checks). Three more ECO rounds followed on that layout, one by one
with the same targets, each with the parasitics that sign-off extracted from
the round before (closure-8 with the scripts of `1f7af91`, closure-9 with those
of `a2fb1f8`). Run closure-9's whole sign-off run, with extracted parasitics
and 5% OCV in both modes at the slow, typical and fast corners, reads
**SIGNOFF PASS**, and its figures are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 7.27 ns, setup uncertainty 0.22 ns, 5% derate, slow corner | met, worst +0.024 ns (`gen_rotator[3]` partial product) | closure-9, `efeb189` / `a2fb1f8` |
| Hold | 0.05 ns uncertainty, fast corner too | met at every corner and mode, worst +0.100 ns (fast) | closure-9 |
| AXI4-Lite clock | 14.55 ns at most, 14.54 ns in the SDC | met | closure-9 |
| Port budgets | pnl_* 2.55 ns in, beam_* 2.9 ns out, s_axi_* 7.3 ns both ways | met; sign-off `sdc`, `clocks` and output checks pass; port skew 0.192 ns | closure-9 |
| Electrical | Liberty and SDC slew, load and fanout limits; a buffer at every port | met at every corner and mode | closure-9 |
| Throughput | one beam sample every 4 cycles | 4.00 cycles (`bench_beam_interval_cycles`) | closure-9 bench, `efeb189` |
| Latency | at most 18 cycles plus 4 B_p | 14 cycles (`bench_latency_cycles`) | closure-9 bench, `efeb189` |
| Starting utilization | 52% | 51.8% at the floorplan, 61.9% routed (cells and SRAMs) | closure-6, closure-9 |
| Outline | 3:2, north edge long | die 2,115.36 x 1,409.94 um, frozen with the RTL | synth-6 |
| Size | about 34,000 cells as placed, the requirements' estimate before trial synthesis; planned size now that of the frozen netlist, 42,792 cells synthesized (`LANES = 4`, the only lane count that gives the throughput) and about 56,000 placed | 56,355 placed standard cells | closure-9; synth-6 |
| Static IR drop | 3% per rail | 0.215% (2.58 mV) at 97.9 mW on the bench workload | closure-9 |
| DRC, LVS, antennas, routing | clean | DRC 0, LVS clean (SRAMs as black boxes), no antenna or router violation | closure-9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; `lock` had no locked copy to compare with in the clone (the landing checks run it), `record` not applicable (the run recorded), `frozen`, `rebuilt`, `levels`, `faults` not applicable to this block | closure-9 |
| Pins | 346 on the north edge in the hub's order | 346, order checked on the final layout | closure-9, own floorplan check |
| SRAM clock lead | at least 1.0 ns before the address and write registers, slow corner | 1.368 ns (fast 0.651 ns) | closure-9, own clock check |
| Clock trees | `axi_clk` balanced to `clk`, fanout 8 at most | mean arrivals 0.098 ns apart at slow, 0.094 ns at fast (bar 0.1 ns); largest fanout 8; no clock pin over its slew limit | closure-9, own clock check |
| Skew and insertion delay | reported | `clk` 3.185 to 3.561 ns at slow (skew 0.376 ns), `axi_clk` 3.202 to 3.411 ns (0.210 ns); fast `clk` 1.422 to 1.609 ns (0.187 ns) | closure-9, own clock check |
| Scan | six chains, every bit shifts through | 6 chains (345 on `axi_clk`, 5 x 1,313 on `clk`), all 6,910 scan cells in a chain, all bits out | closure-9, own scan check |
| TopMetal2 | nothing drawn on it | no shape | closure-9, own check |

The placed count is about 22,000 cells over the requirements' figure. Only
four rotator lanes give the required throughput, so `LANES` stays 4; see the
trial synthesis record. The design is one flat block, so there is no timing
across a hierarchy to check.

## Status

RTL freeze is declared at `efeb189`, with the outline above (die 2,115.36 x
1,409.94 um, 2.983 mm2; core 2,079.84 x 1,372.14 um; margins 17.76 and
18.90 um). The specification's Outline section gives it. Later RTL changes
need a reason from a report, a review or a failing test, written in the
commit.

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Reference model, full RTL and self-checking testbench (eleven runs). Mutants,
  coverage (100% of lines and branches) and bench pass on the frozen RTL;
  coverage runs in CI.
- Constraints for the `func` and `shift` modes, with the reset pins as
  asynchronous inputs bounded to their synchronizers and listed as reset
  crossings.
- The whole flow to GDS: floorplan, scan, clock trees with the SRAM branch,
  global and detailed routing with no violation, antenna repair, fill, and a
  scripted timing ECO on the routed layout (`make eco-timing`, five rounds in
  `make signoff`).
- One `make signoff` from a clean clone (run closure-6, 171 minutes) reached a
  verdict (FAIL) on the routed full-size design, with the own checks passing.
- One `make signoff` of one commit (`322f07a`) from a clean clone beside the
  locked limits, nothing pulled in (run closure-13), ran the changed flow to
  its verdict with `lock` judged and every own check passing on its layout,
  the SRAM registers at their pins included.
- Locked limits with the frozen outline as a goal on the die area; the
  planned size is the frozen netlist's, with cells and area by unit in the
  specification (`make synth-units`). `signoff/pending` is empty.
- An independent review of the pipeline change of RTL freeze, entered in the
  design review.
- SIGNOFF PASS on the layout after the fourth ECO round (run closure-9), and
  every own check passes on it: four-state reset run, scan shift through all
  six chains, floorplan and pins, clock trees at both corners in both modes,
  TopMetal2.
- Hand-off views of that layout (`make views`) at the slow, typical and fast
  corners, each read back by `make views-check` (run views-1): LEF and pin
  file against the layout, the Liberty models against flat timing, both SDC
  views with the SPEF views against sign-off's slacks, GDS against LEF, and
  the netlist through the gate-level bench.

Open:
- No `make signoff` of one commit has yet given SIGNOFF PASS for the base of
  the changed flow. Run closure-13 (`make signoff` of `322f07a` from a clean
  clone beside the locked limits, nothing pulled in; record of closure-13)
  routed the base, ran four ECO rounds, and its whole sign-off run on
  `closure4` read SIGNOFF FAIL: 29 checks pass (lock, DRC, LVS, electrical,
  hold +0.083 ns, IR drop, power 98.5 mW, record), and setup misses by
  0.060 ns on 2 of 14,644 endpoints, rotator partial products whose capture
  clock comes 0.3 ns before their launch clock. Every own check passes on it
  (reset X, scan shift through six chains, floorplan with every SRAM register
  within 42.6 um of its pin, clock trees, TopMetal2); `clk` skew is 0.516 ns
  at slow.
- One ECO round with useful skew at single registers on that layout (variant
  `c13closure5`, run by hand at four threads: 20 registers with less than
  0.1 ns of setup slack and 0.4 ns of room on their launched paths got a
  delay cell at their clock pin) read setup +0.085 ns and hold +0.083 ns from
  sign-off's extraction. Its whole sign-off run reads **SIGNOFF PASS** (30
  checks, lock and DRC among them; power 98.6 mW), and its own checks all pass
  (`clk` skew 0.572 ns at slow).
  `make signoff` now runs that step as a
  fifth round and judges `closure5` (commit `86d60d2`); that whole command has
  not run, so the base is not signed off from one `make signoff`.
- The figures in the table above are still those of closure-9, on the earlier
  flow.
- The ECO revision (panel drop-out blanking): specification, RTL patch, model
  setting and bench (`make eco-bench`, twelve runs) are in `eco/`, and
  `make signoff-eco` runs the netlist patch, the whole sign-off of
  `signoff/mps_eco.toml` and the own checks on the base's judged layout.
  On closure-12's layout, the first base of the changed flow (run
  eco-blanking-3), the patch added 57 cells and 34 diodes and moved, removed
  or resized none; the whole mps_eco sign-off run passed 28 checks (DRC, LVS,
  equiv, frozen, gatesim, mutants, bench with the blanking run) and failed the
  base's own setup endpoint (-0.043 ns) and `record`, which had no row of
  mps_eco then (now recorded). Its own checks pass but for that base's one
  SRAM register at 51.9 um, and its hand-off views (`make views-eco`, run
  views-2) pass all 46 read-back items. The ECO has not yet run on a signed-off
  base, and release 1.0 is not cut: no `make signoff` of one commit has built
  both revisions to SIGNOFF PASS.
- The base's views were built and read back from closure-9's layout, not yet
  from a layout of the changed flow.
- Two mutants of other draws than sign-off's default (seed 3) survive as
  equivalent: the reset of the correlator's `take_1` and an inversion of panel
  2's `live` state change nothing at the ports (tb/README.md gives the
  reasoning; the proofs of it were scratch runs and are not in the
  repository). The other survivors of those draws are caught by the extended
  `limits` run.
- The reset X check sees a missing reset only on a flop that holds its own
  value (a flop reloaded every cycle from reset flops, such as `beam_valid`,
  is not seen).
- Synthesis maps adders as ripple carries: ABC's area script recovers area up
  to the design's longest path. A required time on its map step changed
  nothing, and mapping without area recovery doubled the logic area (see the
  closure-6 record).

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
| `make eco-timing` | One timing ECO round on a routed layout with sign-off's parasitics (`MPS_ECO_SOURCE`, `MPS_ECO_VARIANT`, `MPS_ECO_SIGNOFF`) |
| `make eco-synth` | Synthesis of the patched sources of the ECO revision, as flow variant `blanking` |
| `make eco-blanking` | The blanking netlist patch on a routed base (`ECO_SOURCE_DB`, `ECO_VARIANT`), its final report and GDS, the changed-cell count, sign-off's parasitics and the new paths' slack |
| `make eco-check-cells` | Cells added, moved, removed and resized against the base; fails over `ECO_CELL_LIMIT` (300) |
| `make signoff` | Both revisions from the sources: layout, five timing ECO rounds (variants `closure` to `closure5`, each with the parasitics that sign-off extracted from the one before; the fifth also delays the clock of single registers near a setup miss), `signoff run signoff/mps.toml` on `closure5` and the own checks, then `make signoff-eco`; fails if any of them fails |
| `make signoff-eco` | The ECO revision on `closure5`: `eco-synth`, `eco-blanking`, `signoff run signoff/mps_eco.toml` from the patched copy (`build/signoff/mps_eco`) and `make eco-own-checks` on its layout |
| `make own-checks` | The own checks on the final layout: reset X, scan shift, floorplan and pins, clock trees at each corner and mode, TopMetal2 |
| `make views` | Hand-off views of one revision in `MPS_VIEWS` (`build/views/base/` by default) |
| `make views-eco` | Hand-off views of the ECO revision in `build/views/blanking/` and their read-back |
| `make views-check` | Reads each view back and writes `views_check.txt` beside the views; fails on any mismatch |
| `make check-reset-x` | Four-state Icarus run of the RTL through both resets |
| `make check-scan` | Shifts patterns through every scan chain of a netlist (`SCAN_DB=`) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. On this machine, run closure-13's `make signoff` took 4 hours
29 minutes from synthesis to the end of the base's own checks: layout to GDS
75 minutes (detailed routing with antenna repair 45), four ECO rounds 23 to 46
minutes each with a parasitics run of 2 between them, the sign-off run 44
minutes (most of it DRC) and the own checks 5. The fifth round adds about 25
minutes, and `make signoff-eco` about two hours (patch and routing about 90
minutes at four threads, sign-off run about 55).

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

Figures in the table come from commit `efeb189` (RTL, synthesis and layout),
with the ECO scripts of `a2fb1f8` (run closure-9); the figures under Status name
their runs and commits (closure-13: `322f07a`; c13closure5: `322f07a` with the
register skew of `86d60d2`; eco-blanking-3: `4bf2842`), and the earlier runs'
figures in `runs/` name theirs. The landing checks (`bash .ci/run` on a clean
clone) last ran in full on `86d60d2` (10 minutes, passed); later commits change
the README and `runs/` only.

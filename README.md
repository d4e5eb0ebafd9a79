# Grison-MPS

Grison-MPS is the multi-panel synchronizer of a phased-array weather radar's
panel controller. It takes the 16-bit I/Q samples of eight antenna panels,
each with an H and a V channel, aligns the panels from their pulse markers,
measures each channel's transmit phase pulse by pulse against a stored burst
reference, removes it, and sums the panels into one dual-polarization beam
sample every four cycles. It is one flat block on IHP SG13G2 at 137.5 MHz with
16 single-port SRAMs (256 x 32) and an AXI4-Lite register port on a
synchronous half-rate clock. An ECO revision adds panel drop-out blanking on
the same outline and pins.

![Routed block of release 1.1, run r11-e](doc/images/mps_final_1_1_small.png)

The picture shows release 1.1's judged layout (variant `closure`) from run
r11-e, which release run r11-g rebuilt byte for byte. The logic field lies
under the north pins, and the 16 SRAMs stand in four columns and two bands in
the south half with their pin channels. Channels of 40.32 um run along the
core edges, and the TopMetal1 supply straps run north to south. The picture
is written by `flow/layout_image.tcl` (`MPS_IMAGE_WIDTH=1400`) and scaled
to 1,000 pixels across.

## Releases

| Release | Commit | Signed off | Release run | Judged base layout |
|---|---|---|---|---|
| 1.0 | `dce5388` | base (`mps`) and ECO revision (`mps_eco`) at 137.5 MHz | closure-15 | `closure5`, after five timing ECO rounds |
| 1.1 | `cde4194` | base at 137.5 MHz (`mps`) and at 150 MHz (`mps_150`, `clk` 6.666 ns), ECO revision at 137.5 MHz (`mps_eco`) | r11-g | `closure`, after one timing ECO round |

`make signoff` in a clean checkout of a release's commit, with the locked
files copied in as for any checkout, rebuilds and judges that release. In
release run r11-g it read **SIGNOFF PASS** for `mps`, `mps_150` and `mps_eco`
in one command, and every own check passed on both layouts. The release notes
give each release's contents, history and known weaknesses, and the run
records give the runs.

## Targets of release 1.1

Every figure comes from run r11-e's layout. Sign-off figures are those of
`signoff run --release` at `a01c0b9` for `mps` and `mps_150` and at `380e808`
for `mps_eco`. The own checks and the views read-back ran at `3dfeb5a`.
Release run r11-g (`cde4194`) rebuilt these databases byte for byte and read
the same figures. The release notes hold the full table, with the typical and
fast corners, and release 1.0's table.

| Target | Specification | `mps`, 7.27 ns | `mps_150`, 6.666 ns | `mps_eco`, 7.27 ns | From |
|---|---|---|---|---|---|
| Setup, `func`, slow | 7.27 ns (6.666 ns at 150 MHz), 0.22 ns uncertainty, 5% derate | +0.632 ns | +0.028 ns | +0.630 ns | sign-off |
| Hold | 0.05 ns uncertainty, fast corner too | +0.025 ns (`shift`, fast) | the same | +0.025 ns (`shift`, fast) | sign-off |
| AXI4-Lite clock | twice the core period | 14.54 ns, met | 13.332 ns, met | 14.54 ns, met | sign-off |
| Port budgets | `pnl_*` 2.55 ns in, `beam_*` 2.9 ns out, `s_axi_*` 7.3 ns both ways | met | met | met | sign-off |
| Electrical | Liberty and SDC slew, load and fanout limits | met (19 items) | met (19 items) | met (19 items) | sign-off |
| Throughput, latency | 4 cycles, at most 18 cycles plus 4 B_p | 4.00 cycles, 14 cycles | the same bench | 4.00 cycles, 14 cycles | sign-off |
| Utilization | 52% at the start | 62.8% routed | the same layout | 62.8% routed | sign-off |
| Outline | 3:2, north edge long | die 2,115.36 x 1,409.94 um | the same | the same (`frozen` passes) | sign-off |
| Size | about 56,000 cells placed | 56,446 placed | the same | 56,522 placed | sign-off |
| ECO size | at most 300 cells added or moved | none | none | 57 in sign-off's count, 76 added in the own count | sign-off, own count |
| Power | reported | 100.56 mW | 109.67 mW | 100.73 mW | sign-off |
| Static IR drop | 3% per rail | 0.111% | 0.121% | 0.111% | sign-off |
| DRC, LVS | clean | DRC 0, LVS clean | the same | the same | sign-off |
| Pins | 346 on the north edge in the hub's order | 346, order checked | the same | the same | own checks |
| SRAM registers | within 50 um of their pins | 42.6 um at most | the same | the same | own checks |
| SRAM clock lead | at least 1.0 ns, slow corner | 1.538 ns | the same | 1.525 ns | own checks |
| Clock trees | `axi_clk` within 0.1 ns of `clk`, fanout 8 at most | 0.079 ns, fanout 8 | the same | 0.079 ns, fanout 8 | own checks |
| `clk` register skew | within 0.25 ns at slow | 0.245 ns | the same | 0.249 ns | own checks |
| Scan | six chains, every bit shifts through | 6 chains, 7,070 scan cells | the same | 6 chains, 7,078 scan cells | own checks |
| Reset, TopMetal2 | outputs known after reset, TopMetal2 empty | both pass | the same | both pass | own checks |
| Hand-off views | read back | 52 of 52 items | the same views | 46 of 46 items | views |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 31 checks | sign-off |

## Status

Closed:
- Release 1.0, with both revisions signed off at 137.5 MHz from one
  `make signoff` (run closure-15) and their views read back.
- Release 1.1, with the base signed off at both grades and the ECO revision
  at 137.5 MHz from one `make signoff` (run r11-g).
- Reference model, RTL and self-checking testbench (eleven runs), with
  mutants and coverage (100% of lines and branches) run in CI.
- The flow to GDS and the timing ECO round, deterministic at the pinned
  thread counts.
- The AXI4-Lite port accepts no transfer while the core is in reset, and a
  read already accepted waits for the core reset to end. The testbench's
  `core_reset` run presents an apply, a staging write, core and register-file
  reads and transfers at both reset edges on both `axi_clk` phases during a
  core reset alone, and checks each response against the model.
- The reset assertion is timed. `constraints/mps_reset_arcs.tcl` enables the
  timer's clear arcs in the flow's repair steps, with the false paths and
  their reasons that the specification gives (Clocks, resets and modes), and
  `make check-final-reset-timing` judges every other path through a clear pin
  at both grades, modes and corners. Two RTL proofs (`make prove-read-hold`,
  `make prove-copy-guard`, run in CI) back the exceptions, and each check is
  seen to fail on a bad input.
- The timing round on the routed database judges its own routes: it writes
  and extracts the routed round, mends every driver over 0.9 of a slew or
  load limit, and routes again until none is left, and a driver that gets a
  buffer keeps its scan input. On run r12-e the base has no antenna net and
  no slew over 1.0 ns at any corner, at both grades.
- The metal-only patch meets the antenna rule on its detailed routes. Its
  scratch route lists each gate over the rule from its detailed routes, and
  the patch is made and routed again with a free spare diode within 50 um of
  each such gate, up to four passes. On run r12-e's judged layout (run
  eco-metal-7) the second pass, with three spare diodes, left no net over
  the rule, and sign-off's `antenna` check of the ECO revision passes.
- The interface specification gives the first accepted trigger after a core
  reset by cycle, the order of a read and a write of one register by their
  handshakes, when a write acts on the core, and the edge at which each core
  field and `STATUS.solving` changes.

Open:
- Release 1.2 is being built on main, and main's layout is not signed off;
  releases 1.0 and 1.1 are the signed-off ones. Main adds a 1.0 ns
  design-rule slew limit in every mode's constraints, 54 groups of spare
  cells in the base (1,026 cells, 1.79% of the placed cells), tree balance
  cells held in place, registers taken off the clock trunks, a timing round
  on the routed database that adds no cell on a clock path, plain SDC views,
  and the blanking revision as a metal-only patch on the spares.
- Run r12-e (flow of `026cbea`), main's latest layout: r12-d's routed base
  with a new timing round, which extracts its own routes and mends every
  driver over 0.9 of a slew or load limit until none is left. Whole sign-off
  runs of `mps` and `mps_150` on its judged layout, with this commit's
  pending rows, read **SIGNOFF PASS** at both grades, 30 checks each (setup
  +0.682 ns at 7.27 ns, +0.078 ns at 6.666 ns, hold +0.007 ns at the fast
  corner, worst slew 0.979 ns, no antenna net). The ECO revision on it is not
  signed off (next item), so main's layout is not yet a release.
- The metal-only patch on r12-e (run eco-metal-7) changes no cell, rewires
  exactly its 165 nets, and passes 29 checks in a whole run, `frozen`,
  `equiv`, `antenna`, DRC, LVS and `record` among them (setup +0.581 ns,
  hold +0.007 ns). 11 pins are over the slew limit at the slow corner (worst
  1.041 ns, none at the typical corner); they stand in `signoff/pending`
  with their figure, and `signoff run --only electrical` reads OPEN on them,
  so the ECO revision is not signed off.
  At 150 MHz the ECO revision is not asked for, as in release 1.1.
- Every own check on the base passes (101 items) except the `clk` register
  skew, 0.250 ns against the 0.25 ns aim, over it unrounded (pending). The
  reset timing check's worst clear path is +0.308 ns at 6.666 ns and the
  slow corner (+0.912 ns at 7.27 ns).
- Still to come: the patch's slow-corner slew, the `clk` register skew, the
  views of both revisions, and the release run. The figures above come from
  run r12-e (runs/timing_round_2.rst), built with the flow of `026cbea`, and
  run eco-metal-7 (runs/eco_antenna_1.rst), built with the flow of
  `4c3f3c6`, judged with the sign-off configuration of `730d7b9` and the
  pending rows of this commit.
- No metal or active fill is in the flow, and sign-off does not ask for the
  kit's density rules. The integration notes (Fill and density) leave the
  fill to the chip.
- The release notes (Release 1.2, in progress; Release 1.1, Known
  weaknesses; Release 1.0, Known misses) list the rest.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off: only SIGNOFF PASS is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. The SRAM views
are read from the PDK at run time.

## Use

CI runs `bash .ci/run`, which checks for the tools and then runs `make test`.

| Command | What it does |
|---|---|
| `make test` | The landing checks: `signoff run --only lock,design,bench,coverage,mutants`, the two reset proofs, the flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on that database |
| `make bench` | Builds the testbench with Verilator and runs the eleven runs |
| `make place` | Synthesis, floorplan, power grid and placement in `build/flow/` |
| `make cts`, `grt`, `route`, `final` | Clock trees, global routing, detailed routing, fill and GDS of the flow variant `base` |
| `make signoff` | Both grades and both revisions from the sources: layout to GDS, one timing ECO round (variant `closure`), then `signoff/mps.toml` with the own checks, `signoff/mps_150.toml` and `make signoff-eco` side by side. It fails if any of them fails |
| `make signoff-eco` | The ECO revision on the base named by `ECO_BASE`, its sign-off run and own checks |
| `make own-checks` | The own checks on the final layout, the reset timing check among them |
| `make views`, `make views-check` | Hand-off views of one revision and their read-back |

The release notes (Release 1.1, Commands) describe every target. `build/` may
be a link to a cache folder, and every result is rebuilt from the committed
files. Thread counts are pinned, since the databases repeat exactly only at a
fixed count: 4 through global route (`MPS_CORES`), 14 in detailed routing
(`MPS_ROUTE_CORES`), 10 in the timing ECO round (`MPS_ECO_CORES`) and 4 in the
ECO revision (`ECO_THREADS`). Release run r11-g took 5 hours 10 minutes, of
which layout to GDS took 1 hour 43 minutes.

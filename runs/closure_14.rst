Release run: one ``make signoff`` of commit 19c3989 from a clean clone (run closure-14)
=======================================================================================

Run closure-14 is ``make signoff`` of commit ``19c3989`` in a fresh ``git
clone`` laid beside the locked limits, as CI's checkout is, with ``build/``
linked to an empty cache folder, at 8 threads (12 for detailed routing and the
ECO rounds, 4 for the ECO revision's patch). Nothing was pulled into the clone
during the run. Once the base's own checks had ended, three runs were started
by hand in the clone beside the ECO branch, each reading the base's results
and writing a folder of its own: the base views (``make views`` and ``make
views-check``, ``build/views/base``), ``signoff run --release``
(``build/signoff/mps-release``) and a ``--record`` run
(``build/signoff/mps-record``), whose rows of ``runs/signoff.csv`` were
copied out and the clone's file restored before the ECO branch copied
``runs/`` again. The command was started at 01:28; its log is kept in the
cache beside the build.

The flow is that of closure-13 (``322f07a``) with the fifth ECO round of
``86d60d2`` (useful skew at single registers) and one change in the command
itself (``19c3989``): once ``closure5`` is written, the base's whole sign-off
run and own checks and the ECO revision (``make signoff-eco``) run side by
side, the ECO's output going to ``build/signoff-eco.log``, which the command
prints at its end.

Base revision
-------------

The flow is deterministic at a fixed thread count: the global route timing
report is line for line closure-13's, and so are each of the first four
rounds' lines. The fifth round, run at twelve threads here where the round of
variant ``c13closure5`` ran at four, chose the same 20 registers and added the
same 26 cells on 49 nets.

============================  ===========  ==================================================
Stage                         Time (min)   Result
============================  ===========  ==================================================
synthesis                     1.5          as closure-13
floorplan, placement          7            floorplan check passes
clock tree                    8
global route                  6            0 overflow, 4.14 m of wire
detailed route, fill, GDS     47           0 router violations
ECO round 1                   41           493 cells added, 1,292 nets rerouted
ECO round 2                   25           29 cells added, 138 nets
ECO round 3                   23           6 cells added, 24 nets
ECO round 4                   43           1 cell added, 10 nets
ECO round 5                   15           20 registers delayed, 26 cells added, 49 nets
whole sign-off run            45           SIGNOFF PASS, 30 checks (DRC check 2,682 s)
own checks                    5            all pass
============================  ===========  ==================================================

Each round's time includes its parasitics run (about 2 minutes). From
synthesis to ``closure5`` took 3 hours 36 minutes, and to the end of the
base's own checks 4 hours 26 minutes. Each round's lines
(``before`` reads the extracted parasitics of the round before; ``repair`` is
the ECO's own estimate after its edits)::

    round 1  before slow  setup WNS  -1.230 ns  TNS  -11.99 ns  hold WNS  -0.010 ns
             repair slow  setup WNS  -0.213 ns  TNS   -0.47 ns  hold WNS   0.266 ns
    round 2  before slow  setup WNS  -0.634 ns  TNS   -1.32 ns  hold WNS   0.261 ns
             repair slow  setup WNS   0.040 ns  TNS    0.00 ns
    round 3  before slow  setup WNS  -0.078 ns  TNS   -0.08 ns
             repair slow  setup WNS   0.018 ns  TNS    0.00 ns
    round 4  before slow  setup WNS  -0.128 ns  TNS   -0.22 ns
             repair slow  setup WNS   0.063 ns  TNS    0.00 ns
    round 5  before slow  setup WNS  -0.060 ns  TNS   -0.07 ns
             eco: 20 registers delayed at their clock pin
             repair slow  setup WNS   0.100 ns  TNS    0.00 ns  hold WNS   0.276 ns

The whole sign-off run on ``closure5`` (``build/signoff/mps``, ``-j 8``,
with the ECO revision's patch and routing at four threads beside it)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  lvs          10 of 10 items passed, 829 s
    PASS  drc          3 of 3 items passed, 2682 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles=8434 bench_beam_interval_cycles=4 bench_latency_cycles=14 synth_cells=85117
             die_area_um2=2.9825e+06 core_area_um2=2.8538e+06 cell_area_um2=9.7256e+05
             wire_length_um=3.1678e+06 power_mw=98.59 period_ns=7.27 setup_slack_ns=0.08488
             hold_slack_ns=0.083035 timed_endpoints=43358 exceptions=7 excepted_endpoints=10 max_delays_ns=15
    SIGNOFF PASS mps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed: lock (judged against the locked limits), design, bench,
size, placement, structure, antenna, grid, coverage, crossings, macros, equiv,
parasitics, electrical, slack, corners, mutants, exceptions, clocks,
constrained, sdc, routing, gatesim, power, IR drop, rtl, LVS, DRC, goals and
record. Its figures are those of variant ``c13closure5`` to the last digit
given (setup +0.08488 ns at slow in ``func``, hold +0.083035 ns at fast in
``shift``, 98.59 mW, 0.195% static drop): the fifth round at twelve threads
gave the layout that the round at four threads gave.

Worst slack by mode and corner (sign-off's figures):

=====  ======  ===========  ==========
Mode   Corner  Setup (ns)   Hold (ns)
=====  ======  ===========  ==========
func   slow    +0.085       +0.276
func   typ     +2.628       +0.168
func   fast    +3.361       +0.098
shift  slow    +25.786      +0.276
shift  typ     +28.219      +0.168
shift  fast    +28.763      +0.083
=====  ======  ===========  ==========

The own checks on ``closure5`` (``make -k own-checks``, within ``make
signoff``) all pass:

- reset X: every output known in every sample after both resets;
- scan shift on the final netlist: 6 chains (345 on ``axi_clk``, 5 x 1,313 on
  ``clk``), all 6,910 scan cells in a chain, 3,987 of 3,987 bits out of each;
- floorplan and pins: 23 items, the 346 pins in order on the north edge, the
  SRAM registers within their bound (read at most 33.2 um, write 43.1 um,
  address 42.6 um, control 38.6 um);
- clock trees at slow and fast in both modes: ``clk`` insertion delay 2.953 to
  3.526 ns at slow (skew 0.572 ns), 1.319 to 1.551 ns at fast (0.232 ns);
  ``axi_clk`` 3.161 to 3.376 ns (0.215 ns) and 1.360 to 1.457 ns (0.097 ns);
  mean arrivals 0.018 ns apart at slow and 0.047 ns at fast (bar 0.1 ns); the
  SRAM branch leads the 652 SRAM input registers by 1.326 ns at slow (bar
  1.0 ns); largest clock fanout 8; no clock pin over its slew limit;
- TopMetal2: no shape on TopMetal2 or TopVia2.

The base revision is signed off from this one command.

ECO revision
------------

``make signoff-eco`` started at 05:04, beside the base's sign-off run:
synthesis of the patched sources (1.5 minutes), the netlist patch on
``closure5`` with incremental routing, antenna repair and fill (57 minutes at
four threads), its report and GDS (4), the changed-cell count, sign-off's
parasitics of the ECO layout and the slack of the new paths (6), the
revision's vectors in the patched copy, and from 06:12 the whole mps_eco
sign-off run. The patch added 57 cells and 18 antenna diodes and moved,
removed or resized none::

    PASS 75 cells added, moved, removed or resized, within the limit of 300
    slow  setup WNS   0.070 ns  TNS      0.00 ns  hold WNS   0.272 ns  TNS      0.00 ns
    fast  setup WNS   3.308 ns  TNS      0.00 ns  hold WNS   0.066 ns  TNS      0.00 ns
    report: 57 output pins of the patch

The new paths' least setup slack is +0.618 ns (``eco_blank_gate_4_0/Y`` and
``eco_blank_buffer_21/X``).

``signoff run signoff/mps_eco.toml --release`` was started by hand from the
patched copy once the command's own mps_eco run had begun (``-j 3``, its own
output folder ``build/signoff/mps_eco-release``), and ended at 06:52::

    PASS  frozen       7 of 7 items passed, 306 s
    PASS  slack        42 of 42 items passed, 653 s
    PASS  drc          3 of 3 items passed, 1451 s
    PASS  lvs          10 of 10 items passed, 1541 s
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  record       13 of 14 items passed, 0 s
          fail listed: 5 figures are not in runs/signoff.csv (--record writes them): cell_area_um2,
          core_area_um2, die_area_um2, eco_cells_changed, timed_endpoints
    figures: ... synth_cells=84963 cell_area_um2=9.7382e+05 wire_length_um=3.1888e+06 power_mw=98.741
             period_ns=7.27 setup_slack_ns=0.069811 hold_slack_ns=0.083096 timed_endpoints=43406 ...
    SIGNOFF FAIL mps_eco (not signed off): 29 passed; failed: record;
          not applicable: lock, rebuilt, levels, faults

The command's own mps_eco run (``-j 8``, ``build/signoff/mps_eco``) ended
at 07:02 with the same verdict, DRC with the kit's extra rules in 3,002 s::

    PASS  drc          3 of 3 items passed, 3002 s
    FAIL  record       13 of 14 items passed, 0 s
          fail listed: 5 figures are not in runs/signoff.csv (--record writes them): cell_area_um2,
          core_area_um2, die_area_um2, eco_cells_changed, timed_endpoints
    SIGNOFF FAIL mps_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

In both runs every check of the design passed; ``record`` failed because the rows of
mps_eco in ``runs/signoff.csv`` were written by a ``--record`` run limited
with ``--only`` (on the layout of run eco-blanking-3), which left out five of
the figures that a whole run gives. ``lock`` is not applicable because the
patched copy in the build folder does not lie beside the locked limits; its
limits file is the repository's byte for byte (``cmp``), which the base's
``lock`` judged.

The own checks on the ECO layout (``make -k eco-own-checks``) all pass:
reset X of the patched RTL; scan shift through all six chains with the eight
flag flops (chains of 345, 1,313, 1,318, 1,313, 1,316 and 1,313, all 6,918
scan cells in a chain, 4,002 of 4,002 bits out of each); the floorplan check
(23 items, SRAM registers as in the base); the clock trees at slow and fast in
both modes (``clk`` 6,575 registers, skew 0.575 ns at slow and 0.233 ns at
fast, largest fanout 8 on ``clknet_leaf_458_clk_regs``, a leaf that took two
flags; means 0.015 ns apart at slow); TopMetal2 empty.

``make signoff`` ended at 07:07 after 5 hours 39 minutes, with exit status 2:
``make signoff-eco failed`` for the ECO branch, whose sign-off run failed
``record``. Everything else passed.

Base views (views-4) and the release run of the base configuration
------------------------------------------------------------------

Started by hand in the clone once the base's own checks had ended (see the
top of this record), beside the ECO branch:

- ``make views`` and ``make views-check`` with their defaults, which take
  ``closure5``, the parasitics of ``build/signoff/mps`` and the build's
  floorplan, into ``build/views/base``: views in 2 minutes, read-back in 21.
  All 46 read-back items pass, among them::

      PASS lef.pin_order: west to east beam_h_i[19] ... scan_out[0]
      PASS pins.layout: 346 of 346 pins placed as in the layout
      PASS liberty.slow.arcs: 128 arcs at 32 ports, largest difference 1.1 ps against a tolerance of 5.0 ps, 0 outside or missing
      PASS sdc.func.slow.setup: worst slack 0.0849 ns, sign-off 0.0849 ns
      PASS sdc.shift.fast.hold: worst slack 0.0830 ns, sign-off 0.0830 ns
      PASS gds.pin_labels: 348 of 348 LEF pins labelled inside their own shapes
      PASS netlist.bench +test=axi: 6790 cycles in 156 s
      46 passed, 0 failed

  The netlist, the LEF abstract and the three Liberty models are byte for
  byte those of views-3 (``c13closure5``); the SPEF files differ only in
  their ``*DATE`` line, and the GDS, of the same size, in 1,230 bytes, which
  were not examined further.
- ``signoff run signoff/mps.toml --release --out build/signoff/mps-release
  -j 4`` on the same layout: **SIGNOFF PASS**, 30 checks, nothing open
  (``release: true`` in its report), in 24 minutes. Its DRC notes that a
  release of over 10,000 cells leaves out the kit's extra rules; the plain
  run above printed no such note and so, as the command's help on its decks
  says, ran them. Both runs note that the kit's density rules were not
  checked (the configuration does not ask for them).

ECO revision's views (views-5)
------------------------------

Started by hand in the clone after ``make signoff`` had ended: ``make views``
and ``make views-check`` with ``MPS_VIEWS=build/views/blanking``,
``MPS_VIEW_SOURCE`` the ECO layout (variant ``blanking``),
``MPS_VIEW_SIGNOFF=build/signoff/mps_eco`` and the patched copy as the bench's
root, which is what ``make views-eco`` runs after writing the revision's
vectors; the vectors were already there, and ``make views-eco`` itself would
have laid the patched copy anew under the sign-off run then reading it. Views
in 2 minutes, read-back in 21; all 46 items pass, among them::

    PASS lef.pin_order: west to east beam_h_i[19] ... scan_out[0]
    PASS pins.layout: 346 of 346 pins placed as in the layout
    PASS liberty.slow.arcs: 128 arcs at 32 ports, largest difference 1.1 ps against a tolerance of 5.0 ps, 0 outside or missing
    PASS sdc.func.slow.setup: worst slack 0.0698 ns, sign-off 0.0698 ns
    PASS sdc.shift.fast.hold: worst slack 0.0831 ns, sign-off 0.0831 ns
    PASS gds.pin_labels: 348 of 348 LEF pins labelled inside their own shapes
    PASS netlist.bench +test=axi: 6790 cycles in 165 s
    46 passed, 0 failed

The gate-level build of these views also ran the blanking test by hand, from
the patched copy (``Vmps_tb +test=blanking +period_ns=7.27``): ``BENCH PASS``,
5,555 beam samples, 23,396 cycles, beam interval 4.00 and latency 14 cycles,
as on the RTL, in 637 s.

The ECO revision's record
-------------------------

``signoff run signoff/mps_eco.toml --record`` (whole, ``-j 10``, output
``build/signoff/mps_eco-record``) on the same ECO layout, from the patched
copy, after ``make signoff`` had ended::

    PASS  drc          3 of 3 items passed, 2997 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mps_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its 17 rows of mps_eco replace the 12 of eco-blanking-3 in
``runs/signoff.csv`` (setup +0.069811 ns, hold +0.083096 ns, 98.74 mW,
973,818 um2 of cells, 43,406 timed endpoints, and ``eco_cells_changed`` 57:
sign-off counts the patch's cells without the 18 antenna diodes, which the own
count includes). The copy's rows of mps, still closure-9's, were not taken.

``signoff run signoff/mps_eco.toml --release`` once more (``-j 10``, output
``build/signoff/mps_eco-release2``), comparing against those rows::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  drc          3 of 3 items passed, 892 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mps_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO layout of closure-14 thus passes a release run with nothing open. It
was not signed off by ``make signoff`` itself, whose mps_eco run had failed
``record``.

The kit's density rules (a scratch run)
---------------------------------------

Every DRC run above notes ``density was not checked``: the configurations do
not set ``density`` under ``[decks]``. A scratch copy of ``signoff/mps.toml``
with ``density = true`` added, run with ``--only drc -j 3`` on the base's
``closure5`` (58 minutes), fails 12 density rules::

    FAIL  drc          3 of 15 items passed, 3475 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/M1.j ... M5.j: Min. global Metal1 to Metal5 density [%]: 35.00 (one each)
          fail rule/M2Fil.h ... M5Fil.h: Metal2 to Metal5 and filler coverage in any 800 x 800 um2
               area [%]: 25.00 (15, 14, 13 and 15 windows)
          fail rule/TM1.c: Min. global TopMetal1 density [%]: 25.00.
          fail rule/TM2.c: Min. global TopMetal2 density [%]: 25.00.

The flow inserts filler cells but no metal or active fill, so no layer
reaches the kit's minimum densities. TopMetal2 is to stay empty for the
chip's grid, so TM2.c cannot be met inside the block. Both revisions are open
on this until the flow inserts fill (or the chip's fill is agreed to cover
the block), and the configurations ask for the density rules.

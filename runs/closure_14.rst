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

``make signoff-eco`` started at 05:04, beside the base's sign-off run. When
this part of the record was written it had synthesized the patched sources
(1.5 minutes), patched the netlist on ``closure5`` and routed it (about an
hour at four threads): 57 cells and 18 antenna diodes added, none moved,
removed or resized (``PASS 75 cells added, moved, removed or resized, within
the limit of 300``), and was extracting the ECO layout's parasitics. Its
sign-off run and own checks had not run yet; their result is added below
when the command ends.


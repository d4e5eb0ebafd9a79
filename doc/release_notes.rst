Release notes
=============

Release 1.2 (in progress)
-------------------------

Release 1.2 prepares the block for a choice of blanking after the base masks
are cut. The base carries spare cells, and the blanking revision becomes a
metal-only change on them, so that both revisions share every base layer.
Main holds the following, and no layout of it is signed off yet. Releases 1.0
and 1.1 remain the signed-off ones.

* A design-rule slew limit of 1.0 ns in every mode's constraints, judged by
  sign-off (``max_slew_ns``). The specification derives it (Clocks, resets and
  modes).
* Spare cells placed after global placement (``flow/spare_cells.tcl``): 54
  groups of one mix, 1,026 cells, 1.79% of the placed cells in run r12-a, with
  two groups at each panel's read select register, and the own spare check
  (``make check-final-spares``) with its fault run. The specification (ECO
  provisions, Spare cells) gives the mix, the placement and the rule.
* Tree balance cells held in place and size after the tree stage, panel spare
  flops moved onto lane select leaves, registers taken off trunk nets, and
  spare pins kept off an abutting tie cell.
* The timing round on the routed database without useful skew: the gate-skew
  and register-skew steps are gone, and the electrical step leaves clock nets
  alone.
* The blanking revision as a metal-only patch on spares (``flow/eco_metal.tcl``)
  with a scratch route that holds every other net, a per-net wire comparison,
  a base-layer GDS comparison (``scripts/compare_base_layers.py``) and goals of
  0 cells added, moved, removed or resized. It passed sign-off's ``frozen``
  and ``equiv`` on the tree-stage database (run eco-metal-1); it has not yet
  run on a routed base.
* Plain SDC views, generated per mode, grade and corner with the block's
  resolved clock arrivals (run views-8).
* A short README, with the history moved into these notes and the run
  records.
* The AXI4-Lite port accepts no transfer while the core is in reset, and a
  read already accepted waits for the core reset to end (interface
  specification, Resets). The ``core_reset`` run of the testbench covers it.
* The reset assertion is timed with the timer's clear arcs enabled, in the
  flow's repair steps and in the own reset timing check at both grades, modes
  and corners, with the false paths that the specification lists (Clocks,
  resets and modes) and two RTL proofs behind them.
* The timing round on the routed database extracts its own routes and mends
  every driver over 0.9 of a slew or load limit until none is left; a driver
  that it buffers keeps its scan input on its own net.
* The metal-only patch judges the antenna rule on its detailed routes, and
  gives each gate over it a free spare diode within 50 um, routing the patch
  again until no gate is over (up to four passes).

The latest layout, run r12-e, is run r12-d's routed base with that round. It
was judged in whole sign-off runs of ``mps``, ``mps_150`` and ``mps_eco``.
The base passed 28 checks at each grade, ``antenna`` and the slew limit among
them, with setup +0.682 ns at 7.27 ns and +0.078 ns at 6.666 ns and hold
+0.007 ns; with the pending rows of r12-d removed, whole runs of both read
SIGNOFF PASS. The metal-only patch on it (run eco-metal-7) changed
no cell, rerouted exactly its 165 nets with three spare diodes, and met the
antenna rule; 11 pins are over the slew limit at the slow corner (worst
1.041 ns), listed in ``signoff/pending``. The ``clk`` register skew reads
0.250 ns against the 0.25 ns aim, over it unrounded. The runs and their figures are in the run records (Release
1.2: spare cells, the slew limit and the base with spares; Metal-only blanking
ECO on the routed base; Core reset alone: the AXI port held, and the reset
assertion timed; The timing round judged on its own routes; The patch's
antenna rule judged on its detailed routes). Still open: the patch's
slow-corner slew, the ``clk`` register skew, the views of both revisions, and
the release run.

Release 1.1
-----------

Release 1.1 adds a 150 MHz grade of the base: ``clk`` at 6.666 ns and
``axi_clk`` at 13.332 ns in the functional mode, with every other bar as in
the requirements (``signoff/mps_150.toml`` with the locked
``signoff/mps_150.limits.toml`` and ``constraints/mps_150_func.sdc``). One
RTL, one flow and one layout serve both grades. The layout is built against
the 150 MHz constraints and is judged at both grades, by
``signoff/mps.toml`` and ``signoff/mps_150.toml``. The ECO revision is
rebuilt on it and judged at the requirements' grade by
``signoff/mps_eco.toml`` only; at 150 MHz it is not asked for and not judged.

Release 1.1 is commit ``cde4194``, whose flow, sources and sign-off
configuration are those of ``380e808``. Its ``make signoff`` ran once from a
clean clone beside the locked limits, threads pinned, with nothing pulled in
(run r11-g in the run records), and ``mps``, ``mps_150`` and ``mps_eco``
read SIGNOFF PASS in that one command, with every own check passing on both
layouts. Its databases are byte for byte those of run r11-e, on which
``signoff run --release`` reads SIGNOFF PASS for all three. The commits after
it add records and documents only.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file, ``rtl/files.f``
   * - ``model/``
     - Reference model and scenario generator
   * - ``tb/``
     - Testbench
   * - ``tests/cases/``
     - Vectors written by the model, and the check harnesses
   * - ``tests/faults/``
     - Deliberate faults that the own checks must catch
   * - ``constraints/``
     - SDC by mode
   * - ``flow/``
     - Flow settings, hooks and the floorplan generator
   * - ``scripts/``
     - The project's own checks
   * - ``signoff/``
     - Sign-off configuration and the locked limits
   * - ``doc/``
     - Specification, interface, design review, integration notes, these
       release notes
   * - ``runs/``
     - Run table and records

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: a pulse copy of the trigger and slot count for each SRAM column and
  band and for each rotator lane, the correlator and the solver; the switch
  rounds held as sums; the CORDIC's load negation as a prefix in log depth.
  Latency and throughput are unchanged, and the testbench, which is locked
  for this job, passes all eleven runs. The copies were proved equivalent to
  the frozen RTL, and the negation to the plain operator.
- Synthesis keeps Sklansky carry trees on every adder of 19 bits or more.
- Floorplan: a 40.32 um channel along each core edge; the die, core and SRAM
  rows are unchanged.
- Placement: registers other than the SRAM units' are moved out of the pin
  channels after global placement.
- Clock tree: every gated branch balanced to the latest at the tree stage;
  clock nets held to Metal4 and Metal5 at global route.
- Repair at global route, and one timing ECO round on the routed database in
  ``make signoff`` instead of five.
- ECO revision: the blanking flags join clock leaves that clock lane select
  registers, with the scan link chosen apart, and the own clock check fails
  (``clock.flag_leaf``) when a flag is on another leaf. It was seen failing on
  release 1.0's ECO database and on a planted fault
  (``make check-fault-flag-leaf``).
- ``signoff/mps_eco.toml`` runs from the repository's root with the patched
  sources named from there, so that ``lock`` is judged. Its ``lock`` passed
  in run eco-blanking-4 on release 1.0's layout.
- ``make mutant-proofs`` proves the two surviving mutants of other draws
  equivalent. It is not run in CI (``take_1`` 511 s, ``live_2`` 1,020 s), and
  a control mutant fails it.
- The 150 MHz grade's power is judged on the workload at 6.666 ns.
- The hand-off views hold the 150 MHz grade's SDC, and their read-back times
  it against that grade's sign-off run.
- The own clock check holds the ``clk`` register skew at the slow corner
  within 0.25 ns (``clock.register_skew``); the floorplan check finds a scan
  chain's end behind a port buffer.
- Thread counts are pinned at those of run r11-e, so that ``make signoff``
  rebuilds its databases.

Causes and fixes
~~~~~~~~~~~~~~~~

Release 1.0's routed base read -1.834 ns at 6.666 ns with sign-off's
extraction, and its judged layout -0.519 ns after five ECO rounds (609
endpoints, run r10-150). The misses were traced to their causes and each was
fixed at its stage (record "The 150 MHz grade: causes at their stages"):

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Stage
     - Record
   * - Ripple carries in every adder
     - Yosys's generic ABC pass left out (``-noabc``), Sklansky carry trees
       from 19 bits (``flow/carry_map.v``)
     - synthesis
     - adders-1 to adders-13
   * - The CORDIC load's 26-bit borrow, rebuilt as a ripple by ABC
     - prefix negation held by ``keep`` (``rtl/mps_negate.sv``, ``make
       prove-negate``)
     - RTL
     - r11-c, r11-d
   * - One trigger and slot count across the SRAM field, the rotators, the
       correlator and the solver
     - a pulse copy for each column and band and for each unit
       (``rtl/mps_pulse_copy.sv``), switch rounds held as sums; equivalence
       proved against the frozen RTL
     - RTL
     - fanout-0, fanout-1
   * - Registers such as ``delay_b`` pulled into the pin channels, their input
       nets round an SRAM row
     - registers other than the SRAM units' moved to the nearest vertical
       channel after global placement (``flow/pin_channels.tcl``)
     - placement
     - r11-place-1, r11-d
   * - One mouth to the outer columns' pin channels (68 overflows)
     - a 40.32 um channel along each core edge
     - floorplan
     - r11-place-0, r11-d
   * - ``clk`` registers 0.415 ns apart after the tree, from the gated branches
     - tree balance of every branch to the latest (``flow/gate_balance.tcl``)
     - clock tree
     - cts-8 to cts-11
   * - Clock nets routed on Metal1 to Metal3 in the channels
     - clock nets held to Metal4 and Metal5 at global route
     - global route
     - grt-11 to grt-14
   * - Estimate against route
     - repair at global route on (``SKIP_INCREMENTAL_REPAIR = 0``), and one
       timing ECO round in ``make signoff`` instead of five
     - global route
     - r11-d

Each stage at the slow corner and 6.666 ns, run r11-d (``a669844``) to the
tree stage and run r11-e (r11-d's tree, clock nets on Metal4 and Metal5 at
global route as in ``01d099e``, then routed and given one ECO round), beside
release 1.0's base at the same stages:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, 6.666 ns
     - Release 1.0 base (``dce5388``)
     - r11-d / r11-e
   * - Placement, estimate, ideal clocks: setup WNS / TNS
     - -0.682 / -140.69 ns (placed and repaired for 7.27 ns)
     - -0.025 / -0.11 ns
   * - Tree stage after repair: setup WNS / TNS; hold at fast; ``clk`` spread
     - not timed at 6.666 ns (at 7.27 ns the spread was 0.415 ns)
     - +0.044 / 0.00 ns; +0.052 ns; 0.291 ns
   * - Global route after repair: setup WNS / TNS; hold at fast; overflow
     - no repair at this stage
     - -0.084 / -0.73 ns; +0.050 ns; 0 (r11-e)
   * - Routed, sign-off's extraction, before any ECO round: setup WNS / TNS
     - -1.834 / -272.66 ns, 41 register groups
     - -0.517 / -0.52 ns, 2 endpoints of one overloaded net; hold at fast
       +0.037 ns
   * - After the ECO rounds, sign-off
     - -0.519 / -154.53 ns after five rounds (run r10-150)
     - one round (290 cells added, 623 nets rerouted): setup +0.028 ns, hold
       +0.025 ns; ``clk`` register skew 0.245 ns (own check)

State
~~~~~

Release 1.1 is signed off at both grades and in both revisions from one
command. The record "Release 1.1: sign-off of run r11-e's layout, and the
release runs" gives the runs in full.

- Run r11-e's layout, judged whole: ``signoff run --release`` reads SIGNOFF
  PASS for ``mps`` (30 checks, setup +0.632 ns at 7.27 ns) and for
  ``mps_150`` (30 checks, setup +0.028 ns at 6.666 ns), ``record`` passing
  against the rows that these runs wrote with ``--record`` (``a01c0b9``).
  Both had first run whole with ``--record``. ``mps`` passed, and ``mps_150``
  failed ``power`` and ``ir`` because its workload ran ``clk`` at 7.27 ns. Its
  configuration now runs the workload at 6.666 ns (``2c5a751``), and both
  checks then passed.
- The ECO revision was rebuilt on that layout by the existing scripts: 76
  cells in the own count (57 in sign-off's), its new paths at least +1.5 ns.
  Its sign-off parts run with ``--record`` (bench, size, placement, routing,
  power, slack, exceptions, constrained, frozen, goals) all pass, and
  ``signoff run --release`` reads SIGNOFF PASS (31 checks, ``lock`` and
  ``frozen`` judged, ``record`` 19 of 19).
- Every own check passes on both layouts, after one mend of the floorplan
  check (a chain ending behind a port buffer). The own clock check gained
  ``clock.register_skew`` (``clk`` at slow within 0.25 ns), which reads
  0.245 ns on the base and 0.249 ns on the ECO revision.
- The base's hand-off views, now with the 150 MHz grade's SDC, read back
  52 of 52 items, and the ECO revision's 46 of 46.
- Threads are pinned at r11-e's counts so that ``make signoff`` rebuilds its
  databases. Global placement repeated from r11-d's input came out byte for
  byte the same.
- For the 150 MHz grade, the locked limits were copied in, and
  ``signoff/mps_150.toml`` (workload at 6.666 ns) and
  ``constraints/mps_150_func.sdc`` were added. The flow is built against
  6.666 ns, and each cause of release 1.0's misses was fixed at its stage and
  measured there (Causes and fixes above). ``runs/signoff.csv`` holds r11-e's
  rows for ``mps``, ``mps_150`` and ``mps_eco``.
- The first release run, r11-f (``make signoff`` of ``380e808`` from a clean
  clone), rebuilt r11-e's databases byte for byte through the ECO round
  (``4_cts.odb``, the routed ``6_final.odb``, the judged
  ``closure/6_final.odb``). The GDS files are the same layouts by KLayout's
  layout comparison, though their headers differ, and the global route
  database holds the same cells, nets and guides, though its file differs by
  60 bytes. In it ``mps`` and ``mps_150`` read SIGNOFF PASS (30 checks each,
  ``record`` 18 of 18, every figure equal to r11-e's) and every own check on
  the base passes. The stop of the session ended its ``mps_eco`` run with
  ``drc`` still running (28 checks had passed), so release 1.1 was not cut
  from it. The two steps of ``make signoff-eco`` that had not ended were then
  run alone in the same clone on r11-f's databases (``signoff run
  signoff/mps_eco.toml -D base=closure`` and ``make -k eco-own-checks``).
  They read SIGNOFF PASS for ``mps_eco`` (31 checks, ``lock`` and ``frozen``
  judged, ``record`` 19 of 19), and every own check of the ECO revision
  passes. Being two commands, r11-f is not the release run.
- The release run r11-g, ``make signoff`` of ``cde4194`` from a clean clone
  beside the locked limits, threads pinned, read SIGNOFF PASS for ``mps``
  (30 checks), ``mps_150`` (30 checks) and ``mps_eco`` (31 checks, ``lock``
  and ``frozen`` judged) in that one command, which exited with status 0, and
  every own check passes on both layouts. Its databases (tree stage, routed
  base, judged layout, ECO revision) are r11-e's byte for byte, and
  ``record`` passes in all three runs. Layout to GDS took 1 hour 43 minutes,
  the whole command 5 hours 10 minutes (10:39:00 to 15:48:52 UTC).

The figures of release 1.1 come from run r11-e's layout, in three columns:
the base judged at the requirements' grade (``mps``) and at 150 MHz
(``mps_150``), both by ``signoff run --release`` at ``a01c0b9``, and the ECO
revision rebuilt on it (``mps_eco``, ``signoff run --release`` at
``380e808``). The own checks ran at ``3dfeb5a``, and so did the views. The
release run r11-g (``make signoff`` of ``cde4194``) rebuilt these databases
byte for byte and read SIGNOFF PASS for all three with the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base at 7.27 ns (``mps``)
     - Base at 6.666 ns (``mps_150``)
     - ECO revision at 7.27 ns (``mps_eco``)
   * - Core clock, setup
     - 7.27 ns (150 MHz grade 6.666 ns), setup uncertainty 0.22 ns, 5% derate,
       slow corner
     - met, +0.632 ns (``func``, slow); typical +2.501 ns, fast +3.278 ns
     - met, +0.028 ns (``func``, slow); typical +1.998 ns, fast +2.725 ns
     - met, +0.630 ns (``func``, slow); typical +2.501 ns, fast +3.278 ns
   * - Hold
     - 0.05 ns uncertainty, fast corner too
     - met, worst +0.025 ns (``shift``, fast; ``func`` fast +0.096 ns)
     - the same
     - met, worst +0.025 ns (``shift``, fast; ``func`` fast +0.096 ns)
   * - AXI4-Lite clock
     - twice the core period
     - 14.54 ns, met
     - 13.332 ns, met
     - 14.54 ns, met
   * - Port budgets
     - ``pnl_*`` 2.55 ns in, ``beam_*`` 2.9 ns out, ``s_axi_*`` 7.3 ns both ways
     - met; ``sdc``, ``clocks``, ``constrained`` pass
     - met; the same checks pass
     - met; the same checks pass
   * - Electrical
     - Liberty and SDC slew, load and fanout limits; a buffer at every port
     - met (``electrical``, 19 items)
     - met (19 items)
     - met (19 items)
   * - Throughput, latency
     - one beam sample every 4 cycles; at most 18 cycles plus 4 B_p
     - 4.00 cycles; 14 cycles
     - the same bench
     - 4.00 cycles, blanking run included; 14 cycles
   * - Utilization
     - 52% at the start
     - 62.8% routed (cells and SRAMs)
     - the same layout
     - 62.8% routed
   * - Outline
     - 3:2, north edge long
     - die 2,115.36 x 1,409.94 um, the frozen outline
     - the same
     - the same (``frozen`` passes)
   * - Size
     - about 56,000 cells placed
     - 56,446 placed, 999,435 um2; 84,734 synthesized, 7,074 registers
     - the same
     - 56,522 placed, 1,000,700 um2; 84,875 synthesized, 7,082 registers
   * - ECO size
     - at most 300 cells added or moved
     - —
     - —
     - 57 in sign-off's count (``goals``); 76 added in the own count (8 flag
       flops, 24 gates, 25 buffers, 19 antenna diodes), none moved, removed or
       resized
   * - Power
     - reported
     - 100.56 mW on the bench workload (clock 31.34 mW, macros 14.48 mW)
     - 109.67 mW, workload at 6.666 ns (clock 34.18 mW)
     - 100.73 mW
   * - Static IR drop
     - 3% per rail
     - 0.111% (1.33 mV)
     - 0.121% (1.45 mV)
     - 0.111% (1.33 mV)
   * - DRC, LVS, antennas, routing
     - clean
     - DRC 0, LVS clean, no antenna or router violation
     - the same
     - the same
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS** with ``--release``, 30 checks, ``record`` 18 of 18
     - **SIGNOFF PASS** with ``--release``, 30 checks, ``record`` 18 of 18
     - **SIGNOFF PASS** with ``--release``, 31 checks (``lock`` and ``frozen``
       judged), ``record`` 19 of 19
   * - Pins
     - 346 on the north edge in the hub's order
     - 346, order checked (own floorplan check)
     - the same layout
     - the same
   * - SRAM registers
     - within 50 um of their pins
     - read 33.2 um, write 40.1 um, address 42.6 um, control 38.6 um at most
     - the same layout
     - the same
   * - SRAM clock lead
     - at least 1.0 ns, slow corner
     - 1.538 ns (fast 0.713 ns)
     - the same layout
     - 1.525 ns (fast 0.708 ns)
   * - Clock trees
     - ``axi_clk`` balanced to ``clk`` within 0.1 ns, fanout 8 at most
     - means 0.079 ns apart at slow, 0.090 ns at fast; fanout 8; no slew miss
     - the same layout
     - 0.079 and 0.090 ns; fanout 8; the 8 flags on lane select leaves
   * - Skew and insertion delay
     - ``clk`` register skew within 0.25 ns at slow (release 1.1)
     - ``clk`` 3.309 to 3.554 ns (0.245 ns), ``axi_clk`` 3.249 to 3.573 ns
       (0.324 ns, no bar); fast ``clk`` 0.136 ns
     - the same layout
     - ``clk`` 0.249 ns, ``axi_clk`` 0.322 ns
   * - Scan
     - six chains, every bit shifts through
     - 6 chains (345, 5 x 1,345), all 7,070 scan cells, every bit out
     - the same layout
     - 6 chains with the 8 flags, all 7,078 scan cells, every bit out
   * - Reset, TopMetal2
     - outputs known after reset; TopMetal2 empty
     - both pass
     - the same
     - both pass (patched RTL)
   * - Hand-off views
     - read back
     - 52 of 52 items, the 150 MHz SDC included
     - the same views
     - 46 of 46 items

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - The landing checks that CI runs (``bash .ci/run``): ``signoff run --only
       lock,design,bench,coverage,mutants``, the flow through global placement
       with its constraint, supply, macro and floorplan checks, and ``signoff
       run --early`` on that database
   * - ``make bench``
     - Builds the testbench with Verilator and runs the eleven runs
   * - ``make vectors``
     - Regenerates ``tests/cases/`` from the reference model
   * - ``make place``
     - Synthesis, floorplan, power grid and placement in ``build/flow/``
   * - ``make cts``, ``grt``, ``route``, ``final``
     - Clock trees, global routing, detailed routing, fill and GDS of the flow
       variant ``base``
   * - ``make eco-timing``
     - One timing ECO round on a routed layout with sign-off's parasitics
       (``MPS_ECO_SOURCE``, ``MPS_ECO_VARIANT``, ``MPS_ECO_SIGNOFF``)
   * - ``make eco-synth``
     - Synthesis of the patched sources of the ECO revision, as flow variant
       ``blanking``
   * - ``make eco-blanking``
     - The blanking netlist patch on a routed base (``ECO_SOURCE_DB``,
       ``ECO_VARIANT``), its final report and GDS, the changed-cell count,
       sign-off's parasitics and the new paths' slack
   * - ``make eco-check-cells``
     - Cells added, moved, removed and resized against the base; fails over
       ``ECO_CELL_LIMIT`` (300)
   * - ``make signoff``
     - Both grades and both revisions from the sources: layout to GDS built
       against the 150 MHz constraints, sign-off's parasitics of the routed
       base, one timing ECO round (variant ``closure``), then side by side
       ``signoff run signoff/mps.toml`` on ``closure`` with the own checks,
       ``signoff run signoff/mps_150.toml`` on the same layout
       (``build/signoff-150.log``) and ``make signoff-eco``
       (``build/signoff-eco.log``), both logs printed at the end; fails if any
       of them fails. Release 1.0 (``dce5388``) ran five ECO rounds and judged
       ``closure5``
   * - ``make signoff-eco``
     - The ECO revision on the base named by ``ECO_BASE`` (``closure``):
       ``eco-synth``, ``eco-blanking``, ``signoff run signoff/mps_eco.toml``
       from the repository's root with the patched sources in ``build/eco/``
       (``build/signoff/mps_eco``) and ``make eco-own-checks`` on its layout
   * - ``make own-checks``
     - The own checks on the final layout: reset X, scan shift, floorplan and
       pins, clock trees at each corner and mode, TopMetal2
   * - ``make views``
     - Hand-off views of one revision in ``MPS_VIEWS`` (``build/views/base/``
       by default): GDS, netlist, LEF, Liberty at three corners, SPEF, the SDC
       of each mode and grade (``MPS_VIEW_MODES``), pin file
   * - ``make views-eco``
     - Hand-off views of the ECO revision in ``build/views/blanking/`` and
       their read-back
   * - ``make views-check``
     - Reads each view back and writes ``views_check.txt`` beside the views;
       each SDC view is timed against the sign-off run of its grade
       (``build/signoff/mps``, ``build/signoff/mps_150``); fails on any
       mismatch
   * - ``make check-reset-x``
     - Four-state Icarus run of the RTL through both resets
   * - ``make check-scan``
     - Shifts patterns through every scan chain of a netlist (``SCAN_DB=``)
   * - ``make prove-negate``
     - SAT proof that the CORDIC's prefix negation equals the plain negation at
       each width it may take
   * - ``make mutant-proofs``
     - Proofs that the two surviving mutants of other draws are equivalent
       (about 30 minutes; not in CI)
   * - ``make check-fault-flag-leaf``
     - Plants a blanking flag on a leaf without lane select registers and shows
       that the own clock check fails

Known weaknesses
~~~~~~~~~~~~~~~~

- The 150 MHz grade's setup margin (+0.028 ns) rests on one delay cell that
  the timing ECO round put ahead of a clock gate, which is useful skew built
  on the routed database, where this release meant to build it only in the
  tree stage. The round's gate-skew step (``mps_gate_skew`` in
  ``flow/eco_electrical.tcl``, part of the round in ``flow/eco_timing.tcl``)
  put one delay cell (``gate_skew_0``, sg13g2_dlygate4sd1_1, 0.237 ns at slow)
  ahead of the AXI read data clock gate ``regs.read_data_gate``, so that its
  33 registers (``s_axi_rdata``, ``s_axi_rresp[1]``) capture later. It then
  resized two gates. The overloaded net itself is unchanged, and the Q of
  ``delay_b[56]`` still drives 0.257 pF with 1.615 ns of slew. With that cell
  taken out in a scratch timing session on r11-e's judged layout (sign-off's
  slow SPEF, 6.666 ns), ``s_axi_rdata[8]`` reads -0.201 ns. The net crosses
  the SRAM field and is routed round it, and no repair saw it over a limit
  (record "Release 1.1: sign-off of run r11-e's layout, and the release
  runs"). The mend belongs at placement, as a buffer beside the driver for
  the loads beyond the SRAM. Done in memory on the tree-stage database, it took
  that path from +0.439 ns to +2.004 ns. It is not built.
- The routed base before the ECO round read 0.56 ns under the tree stage at
  6.666 ns (-0.517 ns against +0.044 ns), not within the 0.2 ns aimed at. The
  two failing endpoints belong to one overloaded net
  (``marker_timing.delay_b[56]``, 1.59 ns of slew), and every other endpoint
  is positive.
- The ``axi_clk`` spread of 0.324 ns at slow (release 1.0: 0.215 ns, no bar
  set) is that delay cell. The 33 gated read data registers at the north-east
  corner arrive 0.25 ns after the rest, and without the cell the spread is
  0.084 ns (same scratch session). The paths to the rest have the same depth
  and a sg13g2_buf_16 at every level.
- Hold in shift mode at the fast corner has +0.025 ns (release 1.0:
  +0.083 ns), the smallest margin of the layout. Setup at 6.666 ns has
  +0.028 ns.
- The ``clk`` register skew at slow is 0.245 ns on the base and 0.249 ns on
  the ECO revision, just inside the 0.25 ns aim. The tree stage's estimate was
  0.291 ns. Its late end, the pulse copies of column 0 in the south band,
  hangs on a 915 um leaf feed that the estimate reads at 0.191 ns and the
  route at 0.089 ns. Routed, the late end is the gated branch of
  ``phase_solver.gen_bank[0].result_gate``, whose balance buffer (a
  sg13g2_buf_1) global-route repair moved 25 um, adding 0.114 ns to that
  branch. These figures come from scratch timing sessions on ``4_cts.odb``
  and the judged layout. Balance cells of a larger drive, or fixed beside
  their gate, are the likely mend, which is not built.
- The register tree's estimate differs between the tree stage and global
  route (release 1.0's tree at global route read 0.11 ns wider than
  extracted).
- The views' read-back runs the gate-level bench with the AXI test alone by
  default. ``MPS_VIEW_BENCH_RUNS`` runs them all, as was done once for
  release 1.0.
- Release 1.0's density misses stand (Release 1.0, Known misses).

Release 1.0
-----------

Release 1.0 of the multi-panel synchronizer is commit ``dce5388``. Its
``make signoff`` ran once, from a clean clone of that commit laid beside the
locked limits as CI's checkout is, with nothing pulled in (run closure-15 in
the run records), and ended with exit status 0: both revisions read SIGNOFF
PASS in that one command. These are the base (``signoff/mps.toml``, 30
checks, ``lock`` judged) and the ECO revision with panel drop-out blanking
(``signoff/mps_eco.toml``, 30 checks, ``lock`` not applicable). ``make
signoff`` in a clean checkout of that commit, with the locked files copied in
as for any checkout, rebuilds and judges it. The commits from ``dce5388`` to
``a034d75`` add the records of that run, the density fill trials and the
documents, and change no file that ``make signoff`` reads. The later ones are
the work toward release 1.1.

Contents
~~~~~~~~

- Two revisions of one flat block, ``mps``, on IHP SG13G2 at 137.5 MHz: the
  base, and the ECO revision ``mps_eco``, which adds panel drop-out blanking.
  Both have the same outline, pins, pin order, macros, supply straps and clock
  tree, and can replace each other in the chip floorplan.
- The RTL of the base, frozen at ``efeb189``, its reference model, the
  self-checking testbench (eleven runs) and the generator of its vectors.
- The ECO revision as a patch on the RTL, the model and the bench (``eco/``),
  which make applies to a copy; its bench adds the blanking run.
- Constraints for the ``func`` and ``shift`` modes.
- The flow from RTL to GDS (OpenROAD-flow-scripts with the project's Tcl
  hooks and Python floorplan generator), the five-round timing ECO on the
  routed database, and the netlist patch of the ECO revision on the base's
  routed database.
- The sign-off configurations ``signoff/mps.toml`` and
  ``signoff/mps_eco.toml`` with the locked limits, and the project's own
  checks: four-state reset, scan shift through all six chains, floorplan and
  pins with the SRAM register distances, clock trees at both corners in both
  modes, TopMetal2, and the ECO's count of added, moved, removed and resized
  cells.
- Hand-off views of each revision, written by ``make views`` and
  ``make views-eco`` and read back by ``make views-check``: GDS, Verilog
  netlist, LEF abstract, Liberty models at the slow, typical and fast corners,
  SPEF at each corner, the SDC of both modes and the pin file. The
  integration notes say how to use them.

RTL freeze was declared at ``efeb189``, with the outline of the targets table
below (die 2,115.36 x 1,409.94 um, 2.983 mm2; core 2,079.84 x 1,372.14 um;
margins 17.76 and 18.90 um). The specification's Outline section gives it.
Later RTL changes need a reason from a report, a review or a failing test,
written in the commit.

State
~~~~~

Release 1.0 is signed off. In run closure-15, from one ``make signoff``:

- Base, ``signoff/mps.toml``: SIGNOFF PASS, 30 checks, ``lock`` judged
  against the locked limits. Every own check passes. Setup +0.085 ns at the
  slow corner, hold +0.083 ns, 98.6 mW, static drop 0.195%.
- ECO revision, ``signoff/mps_eco.toml``: SIGNOFF PASS, 30 checks, ``lock``
  not applicable (see below). 57 cells and 18 antenna diodes added, none
  moved, removed or resized. Every own check passes. Setup +0.070 ns, hold
  +0.083 ns, 98.7 mW, static drop 0.194%.
- ``signoff run --release`` on both layouts: SIGNOFF PASS with nothing open.
- Views of both revisions built and read back: 46 of 46 items each (views-6
  and views-7). Every bench run passes at gate level on both netlists, the
  ECO revision's blanking run among them.

Every database of closure-15 is byte for byte that of closure-14 (``make
signoff`` of ``19c3989``, whose ECO verdict had failed ``record`` alone for
want of five figures in ``runs/signoff.csv``, which ``dce5388`` holds).

What was closed with release 1.0:

- Specification, interface, design review table and integration notes.
- Reference model, full RTL and self-checking testbench (eleven runs).
  Mutants, coverage (100% of lines and branches) and bench pass on the frozen
  RTL, and coverage runs in CI.
- Constraints for the ``func`` and ``shift`` modes, with the reset pins as
  asynchronous inputs bounded to their synchronizers and listed as reset
  crossings.
- The whole flow to GDS: floorplan, scan, clock trees with the SRAM branch,
  global and detailed routing with no violation, antenna repair, filler cells,
  and a scripted timing ECO on the routed layout (``make eco-timing``, five
  rounds in ``make signoff``, the fifth with useful skew at single registers).
- The ECO revision (panel drop-out blanking): specification, RTL patch, model
  setting and bench (``make eco-bench``, twelve runs) in ``eco/``, the netlist
  patch on the routed base (``make eco-blanking``), its sign-off configuration
  ``signoff/mps_eco.toml`` and own checks.
- Both revisions signed off from one command. ``make signoff`` of
  ``dce5388`` from a clean clone beside the locked limits, nothing pulled in
  (run closure-15), reads SIGNOFF PASS for ``mps`` (30 checks, ``lock`` and
  DRC among them) and for ``mps_eco`` (30 checks, with DRC, LVS, ``frozen``,
  ``goals`` and ``record`` among them) and exits 0. Every own check passes on
  both layouts: four-state reset, scan shift through all six chains,
  floorplan and pins with every SRAM register within its bound, clock trees
  at both corners in both modes, TopMetal2, and for the ECO the count of
  added, moved, removed and resized cells. The flow is deterministic at its
  pinned thread counts, and every database of closure-15 is byte for byte
  closure-14's.
- Hand-off views of both revisions built and read back with ``make views``
  and ``make views-check`` (LEF and pin file against the layout, the Liberty
  models at three corners against flat timing, both SDC views with the SPEF
  views against sign-off's slacks, GDS against LEF, the netlist through the
  gate-level bench). 46 of 46 items pass for the base (views-6) and for the
  ECO revision (views-7). Every bench run also passes at gate level on both
  netlists (record of run closure-15).
- Locked limits with the frozen outline as a goal on the die area. The
  planned size is the frozen netlist's, with cells and area by unit in the
  specification (``make synth-units``), and ``signoff/pending`` is empty.
- An independent review of the pipeline change of RTL freeze, entered in the
  design review.

The figures of release 1.0 come from run closure-15, ``make signoff`` of
``dce5388`` (RTL of ``efeb189``), whose layouts are byte for byte those of
closure-14 (``19c3989``). The run covers the base layout to GDS, five timing
ECO rounds on the routed database (the fifth with useful skew at 20 single
registers), the whole sign-off run with extracted parasitics and 5% OCV in
both modes at the slow, typical and fast corners, and the own checks. Then
the ECO revision is built as a netlist patch on the routed base, with its
own sign-off run and own checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base revision (``mps``)
     - ECO revision (``mps_eco``)
     - Run
   * - Core clock, setup
     - 7.27 ns, setup uncertainty 0.22 ns, 5% derate, slow corner
     - met, worst +0.085 ns (``func``, slow); typical +2.628 ns, fast +3.361 ns
     - met, worst +0.070 ns; typical +2.626 ns, fast +3.360 ns
     - closure-15 sign-off
   * - Hold
     - 0.05 ns uncertainty, fast corner too
     - met at every corner and mode, worst +0.083 ns (``shift``, fast; ``func``
       fast +0.098 ns)
     - met, worst +0.083 ns (``shift``, fast; ``func`` fast +0.098 ns)
     - closure-15 sign-off
   * - AXI4-Lite clock
     - 14.55 ns at most, 14.54 ns in the SDC
     - met
     - met
     - closure-15 sign-off
   * - Port budgets
     - ``pnl_*`` 2.55 ns in, ``beam_*`` 2.9 ns out, ``s_axi_*`` 7.3 ns both ways
     - met; ``sdc``, ``clocks`` and ``constrained`` pass
     - met; the same checks pass
     - closure-15 sign-off
   * - Electrical
     - Liberty and SDC slew, load and fanout limits; a buffer at every port
     - met at every corner and mode (``electrical``, 19 items)
     - met (19 items)
     - closure-15 sign-off
   * - Throughput
     - one beam sample every 4 cycles
     - 4.00 cycles (``bench_beam_interval_cycles``)
     - 4.00 cycles, blanking run included
     - closure-15 bench
   * - Latency
     - at most 18 cycles plus 4 B_p
     - 14 cycles (``bench_latency_cycles``)
     - 14 cycles
     - closure-15 bench
   * - Starting utilization
     - 52%
     - 51.8% at the floorplan, 61.8% routed (cells and SRAMs)
     - the base's floorplan; 61.9% routed
     - closure-15, own floorplan check and sign-off
   * - Outline
     - 3:2, north edge long
     - die 2,115.36 x 1,409.94 um (2.9825 mm2, the locked goal), frozen with
       the RTL
     - the base's, frozen (``frozen`` passes)
     - closure-15
   * - Size
     - about 34,000 cells as placed, the requirements' estimate before trial
       synthesis; planned size now that of the frozen netlist, 42,792 cells
       synthesized (``LANES = 4``, the only lane count that gives the
       throughput) and about 56,000 placed
     - 56,302 placed standard cells, 972,558 um2
     - 56,377 placed, 973,818 um2
     - closure-15; synth-6
   * - ECO size
     - at most 300 cells added or moved in all
     - —
     - 57 cells and 18 antenna diodes added, none moved, removed or resized
       (own count 75; sign-off's ``eco_cells_changed`` 57)
     - closure-15, own ECO count and sign-off
   * - Power
     - reported
     - 98.59 mW on the bench workload (macros 14.5 mW, clock 30.3 mW)
     - 98.74 mW
     - closure-15 sign-off
   * - Static IR drop
     - 3% per rail
     - 0.195% (2.34 mV)
     - 0.194% (2.33 mV)
     - closure-15 sign-off
   * - DRC, LVS, antennas, routing
     - clean
     - DRC 0, LVS clean (SRAMs as black boxes), no antenna or router violation;
       the kit's density rules not asked (see Open)
     - the same
     - closure-15 sign-off
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 30 checks, ``lock`` judged; ``frozen``, ``rebuilt``,
       ``levels``, ``faults`` not applicable
     - **SIGNOFF PASS**, 30 checks; ``lock``, ``rebuilt``, ``levels``,
       ``faults`` not applicable
     - closure-15
   * - Pins
     - 346 on the north edge in the hub's order
     - 346, order checked on the final layout
     - the same pins and order (``frozen``, own floorplan check)
     - closure-15, own floorplan check
   * - SRAM registers
     - within 50 um of their SRAM's pins
     - read 33.2 um, write 43.1 um, address 42.6 um, control 38.6 um at most
     - the same
     - closure-15, own floorplan check
   * - SRAM clock lead
     - at least 1.0 ns before the address and write registers, slow corner
     - 1.326 ns (fast 0.636 ns)
     - 1.326 ns (fast 0.636 ns)
     - closure-15, own clock check
   * - Clock trees
     - ``axi_clk`` balanced to ``clk``, fanout 8 at most
     - mean arrivals 0.018 ns apart at slow, 0.047 ns at fast (bar 0.1 ns);
       largest fanout 8; no clock pin over its slew limit
     - 0.015 ns at slow, 0.049 ns at fast; largest fanout 8 (a leaf that took
       two flag flops); no slew miss
     - closure-15, own clock check
   * - Skew and insertion delay
     - reported
     - ``clk`` 2.953 to 3.526 ns at slow (skew 0.572 ns, 20 registers delayed
       on purpose), ``axi_clk`` 3.161 to 3.376 ns (0.215 ns); fast ``clk``
       1.319 to 1.551 ns (0.232 ns)
     - ``clk`` 2.956 to 3.531 ns (0.575 ns), ``axi_clk`` as the base; fast
       ``clk`` 1.320 to 1.554 ns (0.233 ns)
     - closure-15, own clock check
   * - Scan
     - six chains, every bit shifts through
     - 6 chains (345 on ``axi_clk``, 5 x 1,313 on ``clk``), all 6,910 scan
       cells in a chain, all 3,987 bits out of each
     - 6 chains (345, 1,313, 1,318, 1,313, 1,316, 1,313) with the 8 flag flops,
       all 6,918 scan cells in a chain
     - closure-15, own scan check
   * - Reset
     - every output known after reset
     - known in every sample after both resets (four-state Icarus run)
     - the same, on the patched RTL
     - closure-15, own reset check
   * - TopMetal2
     - nothing drawn on it
     - no shape
     - no shape
     - closure-15, own check
   * - Gate-level bench
     - the netlist view behaves as the RTL
     - all eleven runs pass on the netlist view
     - all twelve runs pass, blanking included
     - run on closure-14's netlist views, byte for byte closure-15's

The design is one flat block, so there is no timing across a hierarchy to
check.

On this machine, run closure-14's ``make signoff`` took 3 hours 36 minutes
from synthesis to ``closure5``: layout to GDS 70 minutes (detailed routing
with antenna repair 43), and five ECO rounds of 15 to 43 minutes each, their
parasitics runs included. The base's sign-off run then took 45 minutes (the
DRC check 2,682 s of it) and its own checks 5, while ``make signoff-eco`` ran
beside them, and the whole command took 5 hours 39 minutes. Run closure-15
(release 1.0), with scratch runs beside it on the same machine, took 4 hours
4 minutes to ``closure5`` and 6 hours 9 minutes in all, and ``make
signoff-eco`` ended 72 minutes after the base's own checks. Release 1.0's
layout picture (run closure-14, 1,400 pixels across) was committed with that
run's record (``0b14468``).

Known misses
~~~~~~~~~~~~

- No metal or active fill: the flow inserts filler cells only, and the
  sign-off configurations do not ask for the kit's density rules, so the DRC
  runs of the release leave them out (the release runs leave out the kit's
  extra rules too, which the plain runs apply). A scratch DRC run with the
  density rules fails 12 of them on the base layout (record of run
  closure-14): the global minimum densities of Activ, Metal1 to Metal5,
  TopMetal1 and TopMetal2, and Metal2 to Metal5 coverage in 800 um windows.
  TopMetal2 stays empty for the chip's grid, so its density rule (TM2.c)
  cannot be met inside the block. In scratch trials on that layout, the
  flow's stock metal fill left 9 rules failing (fill-1). Square shapes of 1 to
  5 um within the kit's fill rules met every metal layer's density, broke no
  other rule and left two (fill-4: global Activ 32.83% against 35%, with no
  room inside the rows, and TopMetal2). No fill is in the flow. The
  integration notes, under Fill and density, leave the fill to the chip and
  give those shapes.
- The ECO revision's ``lock`` check is not applicable: its sign-off runs from
  the patched copy in the build folder, which does not lie beside the locked
  limits. That copy's limits file is the repository's, byte for byte, which
  the base's ``lock`` check judged. Release 1.1 runs it from the root.
- The base's setup margin (+0.085 ns) comes from the timing ECO on the routed
  database, not from the stages before it: the routed base reads -1.230 ns
  extracted, and five rounds, the last with useful skew at 20 registers,
  bring it to the margin. The ``clk`` skew of 0.572 ns at slow includes those
  delays. Release 1.1 keeps carry trees from 19 bits and runs one round.
- Two mutants of other draws than sign-off's default (seed 3) survive as
  equivalent: the reset of the correlator's ``take_1`` and an inversion of
  panel 2's ``live`` state change nothing at the ports. The reasoning is in
  the testbench's notes, and in release 1.0 the proofs of it were scratch runs
  that are not in the repository. Since release 1.1, ``make mutant-proofs``
  proves both under the assumption that the core reset always takes a ``clk``
  edge before it rises (the testbench's notes give its reason). The other
  survivors of those draws are caught by the extended ``limits`` run.
- The reset X check sees a missing reset only on a flop that holds its own
  value. A flop reloaded every cycle from reset flops, such as
  ``beam_valid``, is not seen.
- Synthesis maps adders as ripple carries. The placed size is about 56,000
  cells, over the requirements' estimate of 34,000 made before trial
  synthesis, by about 22,000 cells. Only four rotator lanes give the required
  throughput, so ``LANES`` stays 4 (record "Trial synthesis and the rotator
  lane count").
- The Liberty models carry no on-chip variation: the SDC's 5% derate moves the
  block's port timing by up to 0.23 ns at the slow corner (integration notes,
  Timing models).
- The read-back of the views runs the gate-level bench with the AXI test
  alone by default; every run was run at gate level once, on closure-14's
  netlist views, which are byte for byte the release's (closure-15 record).

Release notes
=============

Release 1.1
-----------

Release 1.1 adds a 150 MHz grade of the base: ``clk`` at 6.666 ns and
``axi_clk`` at 13.332 ns in the functional mode, with every other bar as in
the requirements. One layout is built against the 150 MHz constraints and is
judged at both grades, by ``signoff/mps.toml`` and ``signoff/mps_150.toml``.
The ECO revision is rebuilt on it and judged at the requirements' grade only;
at 150 MHz it is not judged.

Release 1.1 is commit ``cde4194``. Its ``make signoff`` ran once from a clean
clone beside the locked limits, threads pinned, with nothing pulled in (run
r11-g in the run records), and ``mps``, ``mps_150`` and ``mps_eco`` read
SIGNOFF PASS in that one command, with every own check passing on both
layouts. Its databases are byte for byte those of run r11-e, on which
``signoff run --release`` reads SIGNOFF PASS for all three. The commits after
it add records and documents only.

Known weaknesses of release 1.1:

- The 150 MHz grade's setup margin (+0.028 ns) rests on one delay cell that
  the timing ECO round put ahead of the AXI read data clock gate, which is
  useful skew built on the routed database. Without it ``s_axi_rdata[8]``
  reads -0.201 ns at 6.666 ns. The cause is one register output that crosses
  the SRAM field and that no repair saw over a limit.
- The routed base before the ECO round reads 0.56 ns under the tree stage at
  the slow corner, against an aim of 0.2 ns, from that same net.
- Hold in shift mode at the fast corner has +0.025 ns, and the ``clk``
  register skew at slow is 0.245 ns (0.249 ns in the ECO revision) against
  the 0.25 ns aim.
- Release 1.0's density misses stand, as the README lists them.

Changes since release 1.0:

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
- ECO revision: the blanking flags join clock leaves of the lane select, and
  the own clock check fails if one does not; ``signoff/mps_eco.toml`` runs
  from the repository's root, so that ``lock`` is judged.
- ``make mutant-proofs`` proves the two surviving mutants of other draws
  equivalent (not run in CI).
- The 150 MHz grade's power is judged on the workload at 6.666 ns.
- The hand-off views hold the 150 MHz grade's SDC, and their read-back times
  it against that grade's sign-off run.
- The own clock check holds the ``clk`` register skew at the slow corner
  within 0.25 ns (``clock.register_skew``); the floorplan check finds a scan
  chain's end behind a port buffer.
- Thread counts are pinned at those of run r11-e, so that ``make signoff``
  rebuilds its databases.

The README gives the stage figures of the latest run and what is still open.

Release 1.0
-----------

Release 1.0 of the multi-panel synchronizer is commit ``dce5388``. Its
``make signoff`` ran once, from a clean clone of that commit laid beside the
locked limits as CI's checkout is, with nothing pulled in (run closure-15 in
the run records), and ended with exit status 0: both revisions read SIGNOFF
PASS in that one command. The commits after it add the records of that run,
the density fill trials and the documents, and change no file that ``make
signoff`` reads.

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

Known misses
~~~~~~~~~~~~

- No metal or active fill: the flow inserts filler cells only, and the
  sign-off configurations do not ask for the kit's density rules, so the DRC
  runs of the release leave them out (the release runs leave out the kit's
  extra rules too, which the plain runs apply). A scratch DRC run with the density rules
  fails 12 of them on the base layout: the global minimum densities of Activ,
  Metal1 to Metal5, TopMetal1 and TopMetal2, and Metal2 to Metal5 coverage in
  800 um windows. TopMetal2 stays empty for the chip's grid, so its density
  rule cannot be met inside the block. In scratch trials, the flow's stock
  metal fill left 9 rules failing (fill-1), and square shapes of 1 to 5 um
  within the kit's fill rules met every metal layer's density and left two
  (fill-4: global Activ 32.83% against 35%, and TopMetal2). The integration
  notes, under Fill and density, leave the fill to the chip and give those
  shapes.
- The ECO revision's ``lock`` check is not applicable: its sign-off runs from
  the patched copy in the build folder, which does not lie beside the locked
  limits. That copy's limits file is the repository's, byte for byte, which
  the base's ``lock`` check judged.
- The base's setup margin (+0.085 ns) comes from the timing ECO on the routed
  database, not from the stages before it: the routed base reads -1.230 ns
  extracted, and five rounds, the last with useful skew at 20 registers,
  bring it to the margin. The ``clk`` skew of 0.572 ns at slow includes those
  delays.
- Two mutants of other draws than sign-off's default survive as equivalent
  (the reset of the correlator's ``take_1`` and an inversion of panel 2's
  ``live`` state); the reasoning is in the testbench's notes, and the proofs
  of it were scratch runs that are not in the repository.
- The reset X check sees a missing reset only on a flop that holds its own
  value.
- Synthesis maps adders as ripple carries; the placed size is about 56,000
  cells, over the requirements' estimate of 34,000 made before trial
  synthesis, since only four rotator lanes give the throughput.
- The Liberty models carry no on-chip variation: the SDC's 5% derate moves the
  block's port timing by up to 0.23 ns at the slow corner (integration notes,
  Timing models).
- The read-back of the views runs the gate-level bench with the AXI test
  alone by default; every run was run at gate level once, on closure-14's
  netlist views, which are byte for byte the release's (closure-15 record).

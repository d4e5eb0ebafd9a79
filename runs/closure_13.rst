A whole ``make signoff`` of one commit from a clean clone (run closure-13), and useful skew at single registers
===============================================================================================================

Run closure-13 is ``make signoff`` of commit ``322f07a`` in a fresh ``git
clone`` laid beside the locked limits, as CI's checkout is, with ``build/``
linked to an empty cache folder, at 8 threads (12 for detailed routing and
the ECO rounds). Nothing was pulled into the clone during the run. Its flow
is that of closure-12 (``d6f7d51``) with one change in the ECO rounds: the
SRAM registers, placed at their pins and held FIRM, keep their size, so that
no round moves one in legalization (closure-12's first round had upsized an
address register and left it 51.9 um from its pin).

Keeping the SRAM registers at their size
----------------------------------------

Two ways were tried on the closure-12 base in scratch sessions before the
run, each as far as legalization:

- Marking the FIRM registers dont-touch (commit ``1ff9547``) stopped
  ``repair_design`` at once::

      [ERROR RSZ-3006] Failed to insert buffer before loads for net net19895

  The net feeds four FIRM ``write_word`` registers; the resizer cannot
  buffer in front of a dont-touch instance.
- With the larger scan flop ``sg13g2_sdfrbpq_2`` as dont-use during repair
  (commit ``01e6a80``), the ECO found FIRM registers already upsized before
  repair: the electrical mending had done it. It now gives a FIRM driver the
  ``sg13g2_buf_8`` beside it instead of a stronger cell (commit ``322f07a``).
  The session then printed ``FIRM registers by master before repair:
  sg13g2_sdfrbpq_1 1093``, repaired to -0.213 ns estimated and legalized
  640 cells with no failure.

The run
-------

The flow is deterministic at a fixed thread count: the global route report
of closure-13 is line for line that of closure-12 (setup -1.073 ns, TNS
-122.97 ns at slow, hold -0.212 ns at fast), so the routed base is
closure-12's.

============================  ===========  ==================================================
Stage                         Time (min)   Result
============================  ===========  ==================================================
synthesis                     2            as closure-12
floorplan, placement          7            floorplan check passes
clock tree                    7
global route                  6            0 overflow, as closure-12
detailed route, fill, GDS     49           0 router violations after the antenna rounds
parasitics of the base        2
ECO round 1                   46           493 cells added, 1,292 nets rerouted
ECO round 2                   25           29 cells added, 138 nets
ECO round 3                   23           6 cells added, 24 nets
ECO round 4                   46           1 cell added, 10 nets
whole sign-off run            44           SIGNOFF FAIL: slack only (DRC 44 of it)
own checks                    5            all pass
============================  ===========  ==================================================

Each round's lines (``before`` reads the extracted parasitics of the round
before; ``repair`` is the ECO's own estimate after its edits)::

    round 1  before slow  setup WNS  -1.230 ns  TNS  -11.99 ns  hold WNS  -0.010 ns
             repair slow  setup WNS  -0.213 ns  TNS   -0.47 ns  hold WNS   0.266 ns
    round 2  before slow  setup WNS  -0.634 ns  TNS   -1.32 ns  hold WNS   0.261 ns
             repair slow  setup WNS   0.040 ns  TNS    0.00 ns
    round 3  before slow  setup WNS  -0.078 ns  TNS   -0.08 ns
             repair slow  setup WNS   0.018 ns  TNS    0.00 ns
    round 4  before slow  setup WNS  -0.128 ns  TNS   -0.22 ns
             repair slow  setup WNS   0.063 ns  TNS    0.00 ns

Against closure-12 the first round repaired less far (-0.213 ns estimated,
against -0.119 ns), since no SRAM register could be upsized, and the rounds
then followed closure-12's within 0.03 ns (extracted -0.634, -0.078 and
-0.128 ns, against -0.604, -0.073 and -0.122 ns). From the second round on,
the worst endpoint was ``gen_rotator[2].rotator.high_ic[19]`` every time,
with ``low_ic[21]``, ``high_ic[20]`` and ``gen_rotator[3]``'s ``high_is[20]``
within 0.05 ns of it.

The whole sign-off run on ``closure4``::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  slack        41 of 42 items passed, 194 s
          fail setup/func/slow_1p08V_125C: -0.05976 ns (at least 0),
          gen_rotator[2].rotator.cosine[8]$_DFF_PN0_/Q to gen_rotator[2].rotator.high_ic[19]$_DFF_PN0_/D;
          2 of 14644 endpoints miss, by 0.0674 ns in all
    PASS  drc          3 of 3 items passed, 2629 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mps (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

Hold +0.083 ns at fast, power 98.5 mW, 972,190 um2 of cells; every other
check passed, ``lock`` judged against the locked limits. The own checks on
``closure4`` all pass: reset X, scan shift through all six chains (6,910 scan
cells, 3,987 bits through each), the floorplan check with every SRAM register
within its bound (read at most 33.2 um, write 33.7 um, address 42.6 um,
control 38.6 um), the clock trees at slow and fast in both modes (means 0.019
ns apart at slow, ``clk`` insertion delay 2.953 to 3.470 ns, skew 0.516 ns;
fast 0.218 ns) and TopMetal2. Keeping the SRAM registers at their size cured
the floorplan miss of closure-12; the setup miss is the same endpoint as
closure-12's, 0.017 ns worse.

``make signoff`` then went on to the ECO revision (``make signoff-eco``). It
was stopped during the netlist patch, 16 minutes in: commit ``322f07a`` did
not yet write the revision's vectors into the patched copy or take ``runs/``
with it, so its sign-off of mps_eco would have failed the bench and the record
(see the blanking ECO record, run eco-blanking-3), and the cores were wanted
for the round below.

Useful skew at single registers (variant c13closure5)
-----------------------------------------------------

Every round's last misses were rotator partial products whose capture
register is clocked 0.2 to 0.4 ns before the register that launches into it,
in the ungated part of the tree, which the branch balance of the tree stage
does not reach. ``repair_timing`` ended each round within a few picoseconds of
its target on them, and extraction then read them below zero. A new step of
the ECO (``mps_register_skew`` in ``flow/eco_electrical.tcl``) gives such a
register a ``sg13g2_dlygate4sd1_1`` ahead of its clock pin when every path it
launches has at least 0.4 ns of room; the hold repair after it sees the later
clock.

Tried first on closure-12's judged layout with a bar of 0 (only failing
registers; scratch variant ``closure5`` of that build, four threads), it
delayed ``high_ic[19]`` alone, and extraction then read -0.007 ns on its
neighbour ``high_ic[20]``, which had read +0.01 ns. With the bar at 0.1 ns,
the gap seen between the ECO's estimate and extraction, one round on
closure-13's ``closure4`` (variant ``c13closure5``, four threads, with
sign-off's parasitics of ``closure4``) delayed 20 registers (15 rotator
partial products, two correlator accumulators, two ``delay_b`` registers,
one beam sum register), added 26 cells on 49 nets, and repaired to +0.100 ns
estimated. Sign-off's extraction of the result::

    PASS  slack        42 of 42 items passed, 293 s
    figures: period_ns=7.27 setup_slack_ns=0.08488 hold_slack_ns=0.083035

The whole sign-off run of ``c13closure5``, in the closure-13 clone beside the
locked limits at ``-j 12``, took 48 minutes (DRC 2,853 s) and reads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  lvs          10 of 10 items passed, 928 s
    PASS  drc          3 of 3 items passed, 2853 s
    figures: ... cell_area_um2=9.7256e+05 wire_length_um=3.1678e+06 power_mw=98.59 period_ns=7.27
             setup_slack_ns=0.08488 hold_slack_ns=0.083035 timed_endpoints=43358 ...
    SIGNOFF PASS mps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed: lock, design, bench, placement, structure, size, grid,
antenna, coverage, macros, crossings, parasitics, electrical, equiv, slack,
corners, mutants, gatesim, exceptions, clocks, constrained, sdc, power, routing,
IR drop, rtl, LVS, DRC, goals and record. This layout is signed off, but it was
reached by ``make signoff`` plus one round run by hand, not by one command.
The own checks on ``c13closure5`` all pass: reset X, scan shift through all
six chains, floorplan (SRAM registers within 43.1 um), clock trees at slow and
fast in both modes (means 0.018 ns apart at slow, SRAM lead 1.326 ns) and
TopMetal2. The delay cells raise the ``clk`` skew at slow from 0.516 to
0.572 ns (fast 0.218 to 0.232 ns).

``make signoff`` now runs this step as a fifth round (``MPS_REGISTER_SKEW=1``
for that round only, so that rounds one to four stay as measured here) and
judges ``closure5`` (commit ``86d60d2``). That whole command has not run: the
figures above come from closure-13's four rounds and one round run by hand
at four threads, where ``make signoff`` routes the ECO at twelve, so its
result can differ in detail.

Hand-off views of c13closure5 (views-3)
---------------------------------------

Run views-3 wrote the base's hand-off views from ``c13closure5``, the first
layout of the changed flow to read SIGNOFF PASS, with ``make views`` and read
them back with ``make views-check`` of commit ``19c3989``: the routed
database, GDS and netlist of ``c13closure5``, the three corners' parasitics of
its whole sign-off run, and the pin file of closure-13's floorplan::

    make views MPS_VIEWS=$V MPS_VIEW_SOURCE=$E/results/ihp-sg13g2/mps/c13closure5 \
      MPS_VIEW_SIGNOFF=$R/signoff/c13closure5 MPS_VIEW_FLOORPLAN=$R/flow/floorplan
    make views-check (same variables)

``$R`` is closure-13's build folder, ``$E`` the flow folder of the scratch
build where the round ran, and ``$V`` a scratch folder. ``make views`` took
2 minutes and ``make views-check`` 20, the gate-level AXI run included. All
46 read-back items pass, as for closure-9's views (views-1) and the ECO
revision's (views-2); the lines of ``views_check.txt``, abridged::

    PASS lef.pin_order: west to east beam_h_i[19] ... scan_out[0]
    PASS lef.supply.VDD: POWER in the LEF with 81 shapes on TopMetal1, layout POWER with 81 shapes
    PASS lef.free.TopMetal2: 0 obstructions or pin shapes on TopMetal2
    PASS pins.layout: 346 of 346 pins placed as in the layout
    PASS liberty.slow.arcs: 128 arcs at 32 ports, largest difference 1.1 ps against a tolerance of 5.0 ps, 0 outside or missing
    note liberty.slow.ocv: the derates of the SDC move the flat arcs by up to 229.9 ps from the model
    PASS sdc.func.slow.setup: worst slack 0.0849 ns, sign-off 0.0849 ns
    PASS sdc.func.fast.hold: worst slack 0.0978 ns, sign-off 0.0978 ns
    PASS sdc.shift.fast.hold: worst slack 0.0830 ns, sign-off 0.0830 ns
    PASS gds.outline: 1 boundary shapes on 189/4 at (0,0;2115360,1409940), LEF outline (0,0;2115360,1409940)
    PASS gds.pin_labels: 348 of 348 LEF pins labelled inside their own shapes
    PASS netlist.bench +test=axi: 6790 cycles in 150 s
    46 passed, 0 failed

The views themselves stay in the scratch folder: the base views of the release
come from the layout of one ``make signoff`` (see its record).

Timing from the tree stage, and a whole ``make signoff`` (runs cts-7 to closure-12)
===================================================================================

Run closure-9 signed off a layout that four ECO rounds had reached on the
routed database. The base layout before them (closure-6) read -0.047 ns of
setup slack after the tree and -1.152 ns once extracted. This record follows
the worst endpoints of that base through the stages, gives the cause of each
class of miss and the fix in the stage that causes it, and then the whole
``make signoff`` of the changed flow from a clean clone (runs closure-10 to
closure-12).

The analysis runs read the closure-6 base (RTL of ``efeb189``, which the
flow rebuilds bit for bit: the floorplan database of a new clone had the same
checksum) with OpenSTA at the slow corner, once with each parasitic source.
Their scripts were scratch work and are not in the repository.

Estimate against extraction
---------------------------

The 60 worst endpoints at extraction were followed back to the tree stage.
Two causes account for the drop.

**The clock estimate.** On the same routed netlist, the flow's clock wire
estimate and sign-off's extraction gave these register arrivals::

    estimate   clk      registers  6567  arrival min 3.088  mean 3.258  max 3.429
    estimate   axi_clk  registers   347  arrival min 3.224  mean 3.286  max 3.373
    extracted  clk      registers  6567  arrival min 2.743  mean 2.934  max 3.125
    extracted  axi_clk  registers   347  arrival min 3.203  mean 3.283  max 3.380

The whole clk tree came out 0.32 ns earlier, and axi_clk did not move. A clk
path from the port showed where: the two nets behind the root drive
(``clock_root_drive`` to ``wire24962`` and on to ``clkbuf_regs_0_clk``, about
140 fF each) took 0.106 and 0.136 ns estimated against 0.030 and 0.050 ns
extracted, with input slews of 0.227 and 0.293 ns against 0.096 and 0.128 ns.
These long nets are routed on Metal4 and Metal5, while the platform estimates
every clock wire at 2.49 ohm/um. The axi_clk tree has no such net. The tree
stage had balanced the two trees' means with the estimate, so every
axi_clk-to-clk path lost about 0.35 ns once routed: the worst correlator path
(``regs.staging_write`` to ``correlator.gen_panel[2].index[5]``) had its
capture clock 0.36 ns before its launch clock after the tree and 0.70 ns
extracted.

.. list-table::
   :header-rows: 1

   * - Parasitics on the routed base
     - clk mean (ns)
     - axi_clk mean (ns)
     - Setup WNS (ns)
   * - Platform estimate (as the tree stage)
     - 3.258
     - 3.286
     - -0.062
   * - Clock wires estimated on Metal4
     - 2.926
     - 3.269
     - -0.350
   * - Sign-off extraction
     - 2.934
     - 3.283
     - -1.152

With the clock wires estimated on Metal4 (``set_wire_rc -clock -layer Metal4``
ahead of the tree), the estimate gives the extracted arrivals within 0.014 ns.
The flow now sets it before the tree is built, so the tree, the root trim and
the repair after it work with the arrivals that the routed tree will have.

**Detours round the SRAMs.** The worst endpoint, ``marker_timing.delay_b[36]``,
was placed in the upper pin channel, and its driver 170 um north of it in the
logic field, across an SRAM row. The SRAMs block Metal1 to Metal4, and Metal5
runs east to west, so the net went round the macro: its driver saw 108 fF
extracted against 33 fF estimated, and the path took 1.26 ns in its last gate
instead of 0.54 ns. Its other 14 stages matched the estimate within 0.2 ns in
all. The calibrated signal estimate (3.4 ohm/um and 0.177 fF/um, from the
extracted nets of the same layout, vias counted) made the whole design about
0.3 ns worse and still did not show the detour, so it was not kept. Such nets
are first seen at global route.

SRAM registers
--------------

The placement was not fenced, and the registers on the SRAM pins lay far from
them in the closure-6 base (the floorplan check's new ``sram.registers`` item,
distances from pin to register, Manhattan):

.. list-table::
   :header-rows: 1

   * - Registers
     - Closure-6 base: over 50 um, largest
     - Placed by the floorplan script: largest
   * - Read data (512)
     - 267, 394.8 um
     - 33.2 um
   * - Write data (512)
     - 43, 233.9 um
     - 33.7 um
   * - Address (128)
     - 127, 1,488.7 um
     - 42.6 um

A fence for each SRAM's registers (an inclusive region of its half of the pin
channel) made global placement diverge (``GPL-0307 RePlAce divergence
detected``, overflow held at 1.036 in all 16 regions). The flow now places
each SRAM's registers before global placement (``flow/sram_registers.tcl``):
each register goes to the free site nearest to its pin in the SRAM's half of
the pin channel, counting the distance across rows and along them, and is held
there through global placement, which then places the rest of the logic round
it. Registers that synthesis merged across macros (the control registers)
are placed at the first macro they serve and judged at the nearest. The right
column is the placement script's result on the placed database of run
place-7; the final layout's figures are under the clean run below.

Clock skew at the gated branches
--------------------------------

With the clock wires estimated on Metal4 (run cts-7, the closure-6 placement),
the register arrivals by clock gate ranged from 3.163 ns (the write gate of
SRAM 2) to 3.566 ns, about an ungated mean of 3.424 ns. The tree builder
balances a gated branch only against its own sinks. After the tree, the flow
now gives each branch more than 0.06 ns early a delay cell in front of its
gate (``flow/gate_balance.tcl``, three rounds at most): a ``sg13g2_buf_1``,
or a ``sg13g2_dlygate4sd1_1`` for more than 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Branch means before
     - Cells
     - Branch means after
     - Ungated mean
   * - cts-7 (closure-6 placement)
     - 3.163 to 3.566 ns
     - 19
     - 3.365 to 3.566 ns
     - 3.424 ns
   * - place-7 (SRAM registers placed)
     - 2.953 to 3.254 ns
     - 9
     - 3.016 to 3.254 ns
     - 3.068 ns

The CORDIC gate, whose early branch gave closure-8's last miss, was 0.080 ns
early in cts-7 and got a buffer. Late branches are left to setup repair.

The changed flow at the tree and global route
---------------------------------------------

Run place-7 placed the closure-6 floorplan database again with the SRAM
registers placed first, and built the tree with the Metal4 clock estimate and
the branch balance (4 threads; these runs were made outside a clean clone):

.. list-table::
   :header-rows: 1

   * - Stage
     - closure-6 base
     - place-7
   * - Tree, setup WNS at slow (estimate)
     - -0.047 ns (clock estimate 0.32 ns late)
     - +0.079 ns
   * - Tree, hold WNS at fast
     - +0.050 ns
     - +0.041 ns
   * - Tree, clk register spread at slow
     - 0.341 ns
     - 0.320 ns
   * - Tree, mean arrivals clk and axi_clk
     - 3.258 and 3.286 ns
     - 3.104 and 3.129 ns
   * - Tree, SRAM clock lead at slow
     - 1.110 ns
     - 1.101 ns
   * - Global route, overflow
     - 0
     - 0
   * - Global route, setup WNS at slow
     - not taken
     - -0.762 ns, TNS -112.8 ns

At global route the worst endpoint was again a ``delay_b`` register in a pin
channel behind a detour (an ``o21ai_1`` driving 0.13 pF with a 1.97 ns slew),
and the next were rotator, CORDIC and beam-sum paths at -0.57 to -0.68 ns.
Global route's parasitics put the clk registers 0.19 ns later than the tree
stage (mean 3.290 ns) and axi_clk 0.08 ns later, where the Metal4 estimate had
matched extraction on the closure-6 base. These two figures were the reason to
take the changed flow through a whole ``make signoff`` rather than to judge it
at global route.

Setup paths of the clean base before the ECO
--------------------------------------------

The routed base of closure-12, read with sign-off's extracted parasitics at
the slow corner before any ECO round, against the closure-6 base:

.. list-table::
   :header-rows: 1

   * - Routed base, extracted
     - closure-6
     - closure-12
   * - Setup WNS, TNS at slow
     - -1.152 ns, -15.72 ns
     - -1.230 ns, -11.99 ns
   * - Hold WNS at slow, fast
     - -0.228 ns, -0.091 ns
     - -0.010 ns, +0.001 ns
   * - Mean register arrival clk, axi_clk
     - 2.934 ns, 3.283 ns
     - 3.164 ns, 3.211 ns
   * - SRAM pins buffered across their macro by the ECO
     - 126 outputs, 121 inputs
     - 0 outputs, 28 inputs

The 60 worst endpoints fall into four groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst
     - Cause
   * - ``marker_timing.delay_b`` and ``delay_range`` from the base delay and
       offset registers
     - -1.230 ns
     - Wire: the registers sit in a pin channel near the address logic they
       feed, and the last net before them goes round an SRAM row (116 to
       164 fF). Ripple carries: 20 to 34 stages through the delay sums.
   * - SRAM address and enable registers from ``ingress.trigger`` and
       ``pulse_control.phase``
     - -0.548 ns
     - Fanout and wire: one register drives all 16 buffers across the SRAM
       field (184 to 214 fF on a net).
   * - Correlator accumulators from ``accumulate_slot``
     - -0.183 ns
     - Ripple carries (30 to 42 stages) and skew: the capturing registers
       are clocked 0.2 to 0.4 ns before the launching ones.
   * - Rotator products and the beam sum
     - -0.172 ns
     - Ripple carries (26 to 35 stages) and the same skew.

Skew appears on almost every one of these paths as a launch clock 0.2 to
0.4 ns later than the capture clock, although the two trees' means now
agree. The clk registers spread 0.415 ns after the tree of closure-12 (0.320
ns in place-7); the branch balance found only one early branch there, so the
spread is now within the ungated part of the tree. It remains the largest
single part left to the ECO rounds, with the detours into the pin channels.

The whole run from a clean clone
--------------------------------

Run closure-10 (``git clone`` of ``a5c500a`` beside the locked limits,
``build/`` linked to an empty cache folder, ``make signoff``) stopped after
placement, 11 minutes in, on the floorplan check::

    FAIL sram.registers: 7 registers over 50 um: gen_buffer\[0\].buffer.address\[3\]$_DFFE_PN0P_
        53.5 um from gen_buffer\[0\].buffer.memory.memory/A_ADDR[3]; ...

The registers had been released after global placement, and legalization
moved them. They are now held in place (FIRM) for the whole flow (commit
``b597464``).

Run closure-11, the same from a clean clone of ``b597464``, passed the
floorplan check (read registers at most 33.2 um from their pins, write 33.7,
address 42.6, control 38.6) and built the tree (setup WNS +0.053 ns at slow,
hold +0.050 ns at fast, SRAM clock lead 1.222 ns). Global routing then
stopped with 23 overflows, all at the west mouth of the east column's upper
pin channel (x 1,678 to 1,706 um, y 475 to 598 um)::

    Metal3          338633        152261           44.96%             3 /  0 / 13
    Metal5          575972         91621           15.91%             2 /  0 /  6
    Total          1646948        432921           26.29%             6 /  1 / 23
    [ERROR GRT-0116] Global routing finished with congestion.

The east column stands against the core edge, so its channel has one mouth,
and every net to the registers of SRAMs 3 and 7 passes it. Global routing was
run again on closure-11's tree database with two changes. Region adjustments
of 0.3 on Metal2 and Metal3 over the pin channels made the router count 63
million Metal2 tracks and end with 274 overflows, so they were dropped. A
Metal3 adjustment of 0.4 in place of 0.5 everywhere routed with no overflow
(Metal3 at 42.0%), and the flow now uses it (commit ``d6f7d51``). Its global
route read setup -1.073 ns (TNS -122.97 ns) at slow and hold -0.212 ns at
fast; the worst endpoints were again ``delay_b`` registers behind the
detour, then CORDIC and rotator paths, and the clk registers read 0.29 ns
later than at the tree stage.

Run closure-12 is the same from a clean clone of ``d6f7d51`` beside the
locked limits, at 8 threads (12 for detailed routing and the ECO).

============================  ==========  ==================================================
Stage                         Time        Result
============================  ==========  ==================================================
synthesis to placement        about 13    floorplan check passes, SRAM registers within
                                          42.6 um of their pins
clock tree                    about 10    as closure-11
global route                  about 8     0 overflow
detailed route, final         about 60    0 router violations after the antenna rounds
parasitics of the base        2           (``--only parasitics``)
timing ECO, round 1           stopped     ``DPL-0033``: repair upsized a FIRM SRAM address
                                          register, which then overlapped its neighbour
============================  ==========  ==================================================

The ECO now legalizes a resized FIRM register with the new cells and holds it
again (commit ``ead47a2``). That change touches only the ECO script, so the
clone was brought to ``ead47a2`` and ``make signoff`` run again in it: every
stage before the ECO was up to date and was not run again (only the GDS merge
was redone), and the four ECO rounds, the sign-off run and the own checks
followed.

The first round's lines::

    before slow  setup WNS  -1.230 ns  TNS   -11.99 ns  hold WNS  -0.010 ns  TNS    -0.01 ns
    eco: 8 clock sinks on upper-level nets buffered
    eco: mean arrival clk 3.164 ns, axi_clk 3.211 ns (slow)
    eco: 0 clock root trim cells
    eco: 0 SRAM outputs and 28 SRAM inputs buffered across their macro
    eco: 50 drivers near their slew or load limit: 40 upsized, 10 buffered
    eco: 5 of 130 clock gates delayed
    eco: 492 cells added, 1371 nets rerouted
    repair slow  setup WNS  -0.119 ns  TNS    -0.12 ns  hold WNS   0.266 ns  TNS     0.00 ns

The first round took about 45 minutes, most of it in three antenna rounds of
detailed routing. Because the rounds take that long, the whole sign-off run
was also made on the first round's layout, beside the later rounds
(``signoff run signoff/mps.toml -D variant=closure``, 57 minutes, DRC 56 of
them), and the own checks on it:

- SIGNOFF FAIL, 28 checks pass, ``lock`` among them. Failed: ``slack`` and
  ``record`` (the same setup figure)::

      fail setup/func/slow_1p08V_125C: -0.60448 ns (at least 0),
          regs.cfg_base_delay[1]$_DFF_PN0_/Q to marker_timing.delay_b[18]$_DFFE_PN0P_/D;
          4 of 14644 endpoints miss, by 0.8051 ns in all

  The ECO had estimated -0.119 ns. The path ends at a ``delay_b`` register
  behind the detour round an SRAM row, and its rerouted net took the detour
  again. Hold +0.082 ns at fast, electrical, DRC (0), LVS, antenna, IR drop
  (0.198%, 2.38 mV), power (98.5 mW) and every other check passed. Clock skew
  0.512 ns, port skew 0.267 ns, 56,228 placed cells.
- Own checks: reset X, scan shift through all six chains (6,910 scan cells),
  clock trees at slow and fast in both modes (means 0.021 ns apart at slow,
  SRAM lead 1.314 ns) and TopMetal2 pass. The floorplan check fails on one
  register: ``gen_buffer[5].buffer.address[1]`` is 51.9 um from its pin, the
  one that the first round upsized and legalized 9 um away. The ECO now keeps
  the SRAM registers at their size during repair (commit after ``ead47a2``),
  which the rounds of this run do not have.

The second round's extraction read setup -0.073 ns on one endpoint (hold
+0.261 ns at slow, +0.099 ns at fast), and the third round added 4 cells on
16 nets.

The third round's extraction read setup -0.122 ns, and the fourth round
added one cell on 4 nets. The whole sign-off run on the fourth round's
layout (variant ``closure4``, the one that ``make signoff`` judges) gave,
before DRC::

    FAIL  slack        41 of 42 items passed, 207 s
          fail setup/func/slow_1p08V_125C: -0.042744 ns (at least 0),
          gen_rotator[2].rotator.cosine[9]$_DFF_PN0_/Q to gen_rotator[2].rotator.high_ic[19]$_DFF_PN0_/D;
          1 of 14644 endpoints miss, by 0.04274 ns in all

with electrical, equiv, crossings, clocks, constrained, sdc and mutants
passing. The ``delay_b`` group was mended by the rounds; the last miss is a
rotator partial product (ripple carry with 0.3 ns of adverse skew, the
group of the table above).

Own checks on the fourth round's layout, with its sign-off parasitics: reset
X, scan shift through all six chains, TopMetal2 and the clock trees at slow
and fast in both modes pass (means 0.020 ns apart at slow, SRAM lead
1.321 ns, largest clock fanout 8, no clock pin over its slew limit; clk
insertion delay 2.951 to 3.469 ns at slow, skew 0.518 ns). The floorplan
check fails on the same register as after the first round::

    FAIL sram.registers: 1 registers over 50 um: gen_buffer\[5\].buffer.address\[1\]$_DFFE_PN0P_
        51.9 um from gen_buffer\[5\].buffer.memory.memory/A_ADDR[1]; read 512 at most 33.2 um,
        write 512 at most 43.1 um, address 128 at most 51.9 um, ...

What failed or was left open in this run: setup by 0.043 ns on one endpoint,
the one register at 51.9 um, and the register tree's skew, which grew from
0.415 ns after the tree to 0.518 ns after the rounds. The run was not one
``make signoff`` of a single commit from start to end: the ECO fix of
``ead47a2`` was pulled into the clone before the ECO stage. The ECO change
that keeps the SRAM registers at their size, made after it, has not run.

The whole sign-off run ended after 58 minutes (DRC 54 of them)::

    PASS  drc          3 of 3 items passed, 3236 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mps (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

Hold +0.083 ns at fast, 56,268 placed cells, 971,950 um2 of cells, 98.5 mW,
IR drop 0.198% (2.38 mV), clock skew 0.518 ns, port skew 0.273 ns. The
``record`` check passed against the figures of closure-9, whose setup slack
lies within its 2% of the period.


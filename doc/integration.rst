Integration notes
=================

The multi-panel synchronizer is delivered as one hard block, ``mps``, with
every signal pin on its north edge and its supplies on TopMetal1. The link hub
abuts the block at the lane pins. The beam output goes to the Doppler
processor, and the AXI4-Lite port comes from the far control fabric.

Clocks
------

The block has two clock pins, the core clock ``clk`` and ``axi_clk`` at half
its rate. ``axi_clk`` is divided from ``clk`` outside the block and brought in
on its own pin, with its rising edges aligned to every other rising edge of
``clk`` at the pins. The block times the two clocks as one synchronous system
with no synchronizer between them, so the chip must deliver both edges to the
pins with matched insertion delay. Both clocks must run whenever the block is
powered, in reset too. The periods used in the SDC and for scan shift are given
under Clocks, resets and modes in the specification.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the register file. Each passes a
two-stage synchronizer of its own clock on both edges, so the clock must run
for the whole reset. Both pins are asynchronous inputs and may change at any
time. The block bounds the wire from each pin to its synchronizer (5 ns for
``rst_n``, 10 ns for ``axi_aresetn``), so the chip needs no timed reset tree to
the block. Each reset may be used alone. The effect of each and its
least length are given under Resets in the interface specification. The levels
of the scan ports in functional operation are given under Ports in the same
document.

While the core is in reset the AXI4-Lite port accepts no transfer, so a
master that resets the core alone sees its requests wait until the core reset
has ended. The block's reset assertion is timed inside the block with the
timer's clear arcs enabled (Clocks, resets and modes in the specification).
The hand-off SDC views carry none of those exceptions, because the chip's timer
leaves the clear arcs out unless they are enabled. A chip that enables them
must give the block's clear paths the same exceptions.

Pins
----

All signal pins are on the north edge, in the hub owner's order from west to
east, with each group above its logic. The order and the pin counts are given
under Pin order in the specification, and the pin file fixes every position. No
signal pin is on another edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps that run north to
south over the whole block. The chip's TopMetal2 grid runs east to west over
the block and lands on them. The block has no shapes on TopMetal2, so the chip
grid can use the whole layer above it. Where two TopMetal2 lines run side by
side for more than 50 um and one of them is wider than 5 um, the kit's rule
TM2.bR asks for 5 um between them, in straps and rings as well as in signal
wiring.

The block is signed off against its own static drop limit, given under Power
grid in the specification, measured from its TopMetal1 straps. In a hierarchy
the drops of the levels add, so the chip grid needs its own share on top of the
block's, and the two shares together must fit the chip's supply budget. On
the bench workload the base block drew 98.6 mW and dropped 0.195% of the
supply (2.34 mV) from its straps (run closure-14), against its limit of 3% per
rail.

Fill and density
----------------

The block is delivered without metal or active fill. Its rows hold the kit's
filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``), which draw only their
supply rails and small Activ ties, and the routed layout is otherwise as
signed off. The sign-off configurations do not ask for the kit's density
rules, so no sign-off run of the block judges them. The
chip's fill must therefore cover the block, and the chip's density check must
include the block's area:

- Activ and GatPoly fill only outside the block's cell rows and SRAMs; inside
  the rows every site is taken by a cell.
- Metal1 to Metal5 and TopMetal1 fill in the free space of each layer, with
  the kit's spacing to the block's wires, pins and supply straps. The SRAMs'
  abstracts obstruct Metal1 and Metal3 over the whole macro and Metal2 and
  Metal4 in part; the 16 SRAMs take 792,000 um2, 26.5% of the block's area.
- TopMetal2 fill over the block is the chip's, like its grid there, and must
  keep the 5 um of TM2.bR from wide grid lines.

Scratch runs of the sign-off DRC with the kit's density rules added
(closure-14 record, and the density fill trials fill-1 to fill-4) show what
the block lacks and what fill within the block can reach. On the base layout
as signed off, 12 density rules fail: the global minimum densities of Activ,
Metal1 to Metal5, TopMetal1 and TopMetal2, and the Metal2 to Metal5 coverage
in 800 um windows.

- The flow's stock metal fill (OpenROAD's ``density_fill`` with the
  platform's fill rules: 2 x 5 um shapes, 1.2 um apart and 1.0 um from other
  metal) leaves 9 of them failing: the deck read 29.2% to 32.2% on Metal1 to
  Metal5 against 35%, and some Metal2 to Metal4 windows stay under 25%.
- Square shapes of 5, 3, 2 and 1 um, 0.45 um apart and 0.45 um from other
  metal, on Metal1 to Metal4, with 5, 3 and 1 um squares 0.5 um apart on
  Metal5, the platform's shapes on TopMetal1 and nothing on TopMetal2
  (fill-4), meet every metal layer's global minimum and maximum and every
  window, and break no main or extra rule: Metal1 41.46%, Metal2 36.89%,
  Metal3 38.95%, Metal4 48.94%, Metal5 57.10% and TopMetal1 36.84%. The same
  squares at 0.45 um on Metal5 too (fill-3) took it to 60.68%, over its
  maximum of 60%.
- Two rules stay open in the block: Activ at 32.83% against 35%, with no
  room for Activ fill inside the rows, and TopMetal2 at 0%.

The chip's fill over the block should therefore follow fill-4's shapes on
the metal layers (or its own that reach the same densities), add Activ fill
where the chip has room, and count the block's area with its neighbours in
the global figures of Activ and TopMetal2. No trial's fill is in the
delivered layout, and timing with its coupling was not run. Sign-off's DRC
reads the SRAMs as black boxes; whether their own shapes count toward the
deck's density figures was not examined.

Port budgets
------------

The block is signed off with the budgets below. Every minimum delay is 0 ns.
The ``s_axi_`` ports are timed against ``axi_clk`` and every other
synchronous signal port against ``clk``. The two reset pins have no budget, as
described under Resets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``pnl_*``
     - ``clk``
     - 2.55 ns
     -
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``beam_*``
     - ``clk``
     -
     - 2.9 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.3 ns
     - 7.3 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - Other ports
     -
     -
     -
     - ``sg13g2_buf_4``
     - 10 fF

The panel budget assumes the hub's launching registers sit at the block edge.
The AXI budget leaves no time for a combinational path through the port, so
every AXI input is registered at once and every AXI output comes from a
register. The latency from a panel pin to beam out is given under Beam output
in the interface specification.

Hand-off views
--------------

Each revision is delivered with the views below, in a folder of its own.
``make views`` writes them into ``MPS_VIEWS`` from the routed database of the
revision (``MPS_VIEW_SOURCE``), the parasitics that sign-off extracted from it
(``MPS_VIEW_SIGNOFF``) and the pin file of its floorplan
(``MPS_VIEW_FLOORPLAN``). ``make views-check`` reads every view back and
writes ``views_check.txt`` beside them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``mps.gds``
     - Full layout of the block
   * - LEF abstract
     - ``mps.lef``
     - Outline, pins, supply straps on TopMetal1, and one obstruction over
       the core on each layer from Metal1 to TopMetal1
   * - Liberty timing models
     - ``mps_slow.lib``, ``mps_typ.lib``, ``mps_fast.lib``
     - Port timing of the ``func`` mode at the three sign-off corners
   * - Netlist
     - ``mps.v``
     - Verilog netlist of the routed block
   * - SPEF
     - ``mps_slow.spef``, ``mps_typ.spef``, ``mps_fast.spef``
     - Parasitics that sign-off extracted from the layout, by corner
   * - SDC
     - ``mps_func_slow.sdc`` to ``mps_func_fast.sdc``, ``mps_shift_slow.sdc``
       to ``mps_shift_fast.sdc``, and for the base ``mps_func_150_slow.sdc`` to
       ``mps_func_150_fast.sdc``
     - Constraints of the block by mode, grade and corner, as signed off
   * - Pin file
     - ``mps_pins.tcl``
     - Position and layer of every signal pin

The abstract carries no antenna data for its pins, so the chip's antenna
repair does not see the gates behind the block's inputs.

The SDC views are plain SDC, generated by ``flow/sdc_view.tcl`` from the
committed constraints on the revision's final database with the sign-off
parasitics of one corner, and they source no script. Sign-off counts each port
budget from the clock arrival at the block's register nearest the mean of its
clock, so every input and output delay in a view holds that arrival as a number
of its corner, and the first comment lines give the figures and their sources.
The generated views were first made from release 1.1's layouts in release run
r11-g (``closure`` and ``blanking``, with the parasitics of its ``mps``,
``mps_150`` and ``mps_eco`` sign-off runs) and read back as recorded under
Plain SDC views of release 1.1 (views-8).

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own with one corner
loaded, because with several corners loaded the fast model takes the slow
corner's clock-to-output delays. The session reads ``mps_func_model.sdc``, a
copy of the ``func`` constraints without driving cells that is written beside
the views, since ``write_timing_model`` would count the driving cell of the
clock port into every arc.

The timer sets the derates of the SDC aside while it writes a model, so the
models carry no on-chip variation. With the block's 5% derate, the flat timing
of the ports that ``make views-check`` compares moves by up to 0.23 ns at the
slow corner, 0.15 ns at the typical and 0.10 ns at the fast corner, always in
the direction that costs margin. Input setup and hold requirements grow, and
the late and early clock-to-output delays move apart. The chip must allow for
this at the block's ports. Each clock-to-output arc holds one delay, the late
one, which without derate equals the early one.

A model holds the block's clock insertion delay in its arcs, and gives it as
the minimum and maximum clock tree path of ``clk`` and ``axi_clk``. It is timed
with propagated clocks, because with an ideal clock OpenSTA takes the insertion
delay out of the clock-to-output arcs. The ``shift`` mode has no model, and
``VDD`` and ``VSS`` appear in the models as input pins without arcs.

Revisions
---------

Two revisions are delivered, the base block ``mps`` and the ECO revision
``mps_eco``. The ECO revision adds panel drop-out blanking. When a panel's
marker has not arrived by the close of the marker window, both of its channels
contribute zero to that pulse's beam sum. The panel's missing state is latched
at window close, and its blanking flag beside the lane select takes it in the
last cycle of the panel's switch round, so that the flag and the pulse's
coefficients take effect at the same sample. The base revision ships without it
because the choice between excluding a panel and degraded summing has not been
made yet.

From release 1.2 the ECO revision is a metal-only change on spare cells of the
base. Both revisions have the same cells, macros, taps and fill in the same
places, the same clock tree, outline, pin file and supply straps, and differ
only in metal and via layers. They can replace each other in the chip
floorplan, and a choice made after the base masks are cut costs the metal and
via masks only. Their timing views differ and must be taken from the revision
that is used.

Spare cells
~~~~~~~~~~~

The base carries 52 groups of spare cells, named ``spare_<group>_<kind>_<index>``
and listed with their mix and placement in the specification (ECO provisions,
Spare cells). A later change on the block is made as a metal-only patch on
them:

#. Pick spares near the logic to be changed. Groups 0 to 15 stand two by two
   at the panels' read select registers, the pin channel groups beside each
   SRAM's registers, two groups at the register file on ``axi_clk``, and the
   rest follow the density of the logic and cover the registers left far from
   them.
#. Clear ``dont_touch`` on exactly the spares that the patch uses, disconnect
   their inputs from the tie nets and connect them to the patched logic. A
   spare flop is already a sink of the ``clk`` tree on the leaf nearest to it,
   so a new register keeps its clock pin as it is. Link its scan input after a
   register on the same leaf, so that its chain stays in one domain.
#. Route only the nets whose pins changed, and hold every other net's wiring.
   Mend hold with the spare delay cells, and antennas, judged on the detailed
   routes, with a layer change or a spare diode.
#. Time the patched layout in both modes at both corners, and run sign-off
   with a frozen table that keeps the base layers, placement, ports, pins,
   outline and clock tree.

Unused spares draw leakage, and the spare flops' clock pins load the clock
trees. A few leaf buffers of the ``clk`` tree serve spare flops alone, which
hold their outputs low in reset.

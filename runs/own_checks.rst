Own checks of the final layout: clock tree and TopMetal2
========================================================

Two checks hold the final layout to requirements that the sign-off run does not
measure. ``scripts/check_clock.tcl`` measures the built clock trees against the
specification (Memories, and Clocks, resets and modes) and the Liberty limits,
and ``scripts/check_topmetal2.py`` confirms that the block's GDS leaves
TopMetal2 to the chip (Power grid). Each prints one PASS or FAIL line per bar,
closes with ``N passed, N failed`` and exits 1 on any failure. A missing or
unreadable input, a missing tool or a script error also ends with exit status
1.

No routed database or final GDS exists yet. The clock check was run on the
database of run cts-1 (``4_cts_run1.odb``), a clock-tree database whose
parasitics are estimated from placement, and the TopMetal2 check on small GDS
files written for the purpose and on the SRAM's own GDS. The figures below are
therefore test results, not those of the final layout.

Clock check
-----------

The check loads one corner per OpenROAD session, because with both corners
loaded the latencies of the generated clocks mix. It sets
``::clock_tree_built`` before it sources the SDC of the mode, so that the SDC
propagates the clocks. It reads ``MPS_SPEF`` where given and otherwise
estimates the parasitics from placement and says so. With a SPEF it also fails
on any clock-net driver that the SPEF leaves without full parasitics, because
OpenSTA only warns about node names it cannot match.

Arrivals are midway between the early and the late arrival of the active edge,
as in the flow's clock report. The register clock pins exclude the SRAMs and
the clock gates. The SRAM input registers are the startpoints of the fan-in of
every ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` pin. The clock
nets are those driven by a pin of the timer's clock network, plus the nets of
the ``clk`` and ``axi_clk`` ports. Every input pin on such a net is a sink,
dummy loads included, except antenna diodes.

.. list-table:: Clock check bars
   :header-rows: 1

   * - Item
     - Bar
     - Applies in
   * - ``clock.propagated``
     - ``clk`` and ``axi_clk`` defined and propagated
     - every mode and corner
   * - ``clock.registers``
     - at least one register clock pin on each clock
     - every mode and corner
   * - ``clock.balance``
     - mean register arrivals of ``clk`` and ``axi_clk`` within 0.1 ns
     - every mode and corner
   * - ``clock.sram_lead``
     - 16 ``A_CLK`` pins with a ``clk`` arrival, and the earliest SRAM input
       register at least 1.0 ns after the latest ``A_CLK``
     - the lead bar at slow in func only, the lead printed elsewhere
   * - ``clock.fanout``
     - at most 8 sinks on every clock net
     - every mode and corner
   * - ``clock.slew``
     - no clock-network pin above its max_transition (the SDC sets no
       clock-path limit, so the Liberty value applies)
     - every mode and corner
   * - ``clock.parasitics``
     - every clock-net driver fully annotated
     - with ``MPS_SPEF`` only
   * - ``clock.register_skew``
     - spread of the ``clk`` register arrivals within 0.25 ns (the SRAM
       clock pins are not registers, so their deliberate lead is not in it);
       the ``axi_clk`` spread is printed in a note with no bar
     - the bar at slow only, the skew printed elsewhere
   * - ``clock.flag_leaf``
     - the ECO revision's 8 blanking flags, each on a clock net that also
       clocks a lane select register; every flag's net and its other sinks
       are listed
     - with ``MPS_REVISION=blanking`` only (``make eco-own-checks``)

The check was run from the repository root once per corner and mode, in under
a minute each::

    MPS_DB=build/flow/results/ihp-sg13g2/mps/base/4_cts_run1.odb MPS_CORNER=slow MPS_MODE=func \
      openroad -no_init -threads 2 -exit scripts/check_clock.tcl

``MPS_SDC`` defaults to ``constraints/mps_func.sdc`` or
``constraints/mps_shift.sdc`` by mode. The register figures and the slow-corner
lead match the clock report of the same run.

.. list-table:: Register arrivals on 4_cts_run1.odb (func and shift alike)
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Insertion delay min / mean / max (ns)
     - Skew (ns)
   * - slow
     - clk
     - 6,099
     - 3.383 / 3.715 / 3.914
     - 0.530
   * - slow
     - axi_clk
     - 347
     - 3.759 / 3.807 / 3.877
     - 0.118
   * - fast
     - clk
     - 6,099
     - 1.656 / 1.796 / 1.950
     - 0.294
   * - fast
     - axi_clk
     - 347
     - 1.621 / 1.653 / 1.678
     - 0.058

.. list-table:: Bars on 4_cts_run1.odb (func and shift alike)
   :header-rows: 1

   * - Corner
     - clk to axi_clk (ns)
     - SRAM A_CLK (ns)
     - SRAM lead over 652 registers (ns)
     - Largest fanout
     - Largest slew (ns)
     - Failed items
   * - slow
     - 0.092
     - 1.878 to 1.884
     - 1.579
     - 16
     - 0.844 at ``wire25861/A`` (limit 2.507)
     - ``clock.fanout``
   * - fast
     - 0.143
     - 0.930 to 0.935
     - 0.768 (no bar)
     - 16
     - 0.409 at ``wire25861/A`` (limit 2.507)
     - ``clock.balance``, ``clock.fanout``

All four runs exited 1. The 2,011 clock nets and their 10,683 pins are the same
in both modes. The net over the fanout limit is the one behind a correlator
clock gate, and the largest slew is at the load of the root delay cell, both
already named in the record Clock tree and global route, first run::

    FAIL clock.fanout: 2011 clock nets, largest fanout 16 on clknet_0_correlator.gen_pair\[0\].stage_2_clk, bar 8, 1 over: clknet_0_correlator.gen_pair\[0\].stage_2_clk (16)

The least slew margin is at the SRAM clock pins, whose limit is 0.595 ns
(0.542 ns of margin at slow, 0.356 ns at fast). The two trees are balanced at
the slow corner, which is the corner at which the flow sets the ``axi_clk``
root delays. At the fast corner ``axi_clk`` arrives 0.143 ns before ``clk``::

    FAIL clock.balance: mean arrival clk 1.796 ns, axi_clk 1.653 ns, apart 0.143 ns, bar 0.100 ns

Bad inputs
~~~~~~~~~~

A copy of ``4_cts_run1.odb`` was changed in three places: a
``sg13g2_dlygate4sd3_1`` was put behind the SRAM branch root, the first delay
cell at the ``axi_clk`` root was removed, and one SRAM leaf driver was turned
into ``sg13g2_buf_1`` and moved 1.6 mm east of its two SRAMs. At slow in func
the check exited 1 with::

    FAIL clock.balance: mean arrival clk 3.715 ns, axi_clk 3.239 ns, apart 0.477 ns, bar 0.100 ns
    FAIL clock.sram_lead: the SRAM branch leads the earliest of 652 input registers by -1.230 ns, bar 1.000 ns
    FAIL clock.fanout: 2011 clock nets, largest fanout 16 on clknet_0_correlator.gen_pair\[0\].stage_2_clk, bar 8, 1 over: clknet_0_correlator.gen_pair\[0\].stage_2_clk (16)
    FAIL clock.slew: 10683 pins on the clock nets, 2 above their max_transition: gen_buffer[12].buffer.memory.memory/A_CLK 2.8095 ns, limit 0.5952 ns; gen_buffer[8].buffer.memory.memory/A_CLK 2.8094 ns, limit 0.5952 ns

Given as ``MPS_SPEF`` the placement estimate written by
``estimate_parasitics -spef_file``, whose internal node names clash with the
instances that share a net's name, the check exited 1 with::

    FAIL clock.parasitics: 30 of 2011 clock-net drivers without full parasitics in the SPEF, first clock_root_delay_1/X, register_clock_root_delay_1/X, register_clock_root_delay_2/X, register_clock_root_delay_3/X

A missing database gave ``FAIL clock.inputs: cannot read /nonexistent.odb``
and an unknown corner ``FAIL clock.inputs: MPS_CORNER must be slow or fast and
MPS_MODE func or shift, got 'typ' and 'func'``.

TopMetal2 check
---------------

Signals are routed on Metal1 to Metal5 and the grid uses Metal5 and
TopMetal1, while TopMetal2 belongs to the chip's power distribution. The check
reads the GDS layer numbers of TopMetal2 (134), TopVia2 (133) and Metal1 (8)
from the kit's layer table (``sg13g2.map`` under
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech``) at run time. It counts every
shape of any datatype on the two top layers in the flattened top cell, SRAMs
included, and prints the first few with their location. When there is none, it
notes that the kit's wide-line spacing rule TM2.bR has nothing to apply to.

.. list-table:: TopMetal2 check items
   :header-rows: 1

   * - Item
     - Fails on
   * - ``gds.layer_map``
     - no layer table, or no single GDS layer for one of the three layers
   * - ``gds.read``
     - a missing or unreadable GDS
   * - ``gds.top``
     - no cell of the ``--top`` name
   * - ``gds.metal1``
     - no shape on Metal1 in the top cell, which means a wrong file
   * - ``topmetal2.empty``
     - any shape on TopMetal2 or TopVia2

The check takes under a second on these inputs::

    $PYTHON_EXE scripts/check_topmetal2.py --gds FILE --top mps

A small ``mps`` GDS with a child cell holding Metal1, Metal5 and TopMetal1
boxes passed, and so did the SRAM's GDS
(``RM_IHPSG13_1P_256x32_c2_bm_bist.gds`` from the kit, top cell of the same
name)::

    PASS gds.metal1: mps has shapes on Metal1 (layer 8)
    PASS topmetal2.empty: no shape on TopMetal2 (134/*) or TopVia2 (133/*) in the flattened mps
    note topmetal2.spacing: the block has no TopMetal2, so the kit's wide-line spacing rule TM2.bR has nothing to apply to

The same GDS with a 6 x 10 um TopMetal2 box in the child cell exited 1 with::

    FAIL topmetal2.empty: the flattened mps draws on TopMetal2 (134/*) or TopVia2 (133/*): 1 on TopMetal2 134/0; first TopMetal2 134/0 at (5.000, 5.000; 11.000, 15.000) um in strap_cell

Without its Metal1 box it gave ``FAIL gds.metal1: mps has no shape on Metal1
(layer 8)``. A wrong top cell name, a missing file and a file of random bytes
failed ``gds.top`` and ``gds.read``.

Note that density fill is off in the flow. The platform's fill rules include
TopMetal2, so turning fill on without taking that layer out will fail this
check.

Not checked
-----------

The clock figures come from estimated parasitics on a tree before routing and
must be taken again on the routed database with extracted parasitics. The
``read_spef`` path has been run only on the mismatched estimate above, never on
an extracted SPEF. The TopMetal2 check has not seen a GDS written by the flow.

Register skew of ``clk``
------------------------

``clock.register_skew`` was added for release 1.1, whose tree is to hold the
``clk`` register skew at the slow corner within 0.25 ns. It was run at slow in
func with sign-off's extraction on two layouts:

* run r11-e's ECO round (``closure``, parasitics of sign-off run ``e-150``):
  ``PASS clock.register_skew: clk register skew 0.245 ns, bar 0.250 ns at the
  slow corner``, with ``axi_clk`` at 0.324 ns in the note;
* release 1.0's ECO revision (``blanking`` of build ``dce5388``, parasitics of
  its ``blanking-parasitics`` run), the bad input:
  ``FAIL clock.register_skew: clk register skew 0.575 ns, bar 0.250 ns at the
  slow corner``, ``7 passed, 1 failed``, exit status 2 from make.

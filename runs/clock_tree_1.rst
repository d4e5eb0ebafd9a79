Clock tree and global route, first run
======================================

Run cts-1 built the clock trees on the place-5 database (with the
clock-tree scripts as they stood before commit ``11047b4``) and took
it through global routing. It decided the SRAM clock branch and showed the
next fault to fix.

SRAM clock branch
-----------------

The 16 ``A_CLK`` pins are taken off ``clk`` before the tree is built and get a
branch of their own from the clock pin: a ``buf_16`` root, ``buf_8`` repeaters
every 250 um along the top edge and down the middle channel, a split between
the bands and one leaf driver for each pair of facing SRAMs (24 cells). Left
alone, the branch led the SRAM input registers by only 0.309 ns at the slow
corner. One ``dlygate4sd3_1`` on the register tree's root (1.28 ns at the slow
corner) set the lead, and ``axi_clk`` was brought to ``clk``'s mean register
arrival with five delay cells and a buffer.

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM A_CLK arrival (ns)
     - SRAM input registers from (ns)
     - Lead (ns)
     - SRAM input hold slack (ns)
   * - slow
     - 1.878 to 1.884
     - 3.463
     - 1.579
     - +0.75
   * - fast
     - 0.930 to 0.935
     - 1.703
     - 0.768
     - +0.40

The SRAM input setup kept +1.30 ns at the slow corner. Hold repair added 733
``dlygate4sd3_1`` cells, about the 700 that the specification budgets.

Register arrivals (``flow/clock_report.tcl``, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Arrival min / mean / max (ns)
     - Spread (ns)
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

Rebuffer chains
---------------

After the tree, setup read -3.005 ns at the slow corner (TNS -77 ns) while
hold was met at both corners (+0.085 and +0.047 ns). Repair had strung chains
of up to 40 ``rebuffer`` cells of ``sg13g2_buf_1`` on side paths into the
correlator accumulators and the beam sum::

     1    0.02    0.13    0.21    6.49 ^ rebuffer26181/X (sg13g2_buf_1)
     ... 40 more rebuffer buf_1 ...
     1    0.01    0.08    0.18   12.94 ^ rebuffer26140/X (sg13g2_buf_1)
  correlator.gen_accumulator[1].gen_channel[1].channel_i[1]$_DFF_PN0_/D  10.34  13.34  -3.00

The repair's own log closed at -0.101 ns; the chains showed only in the report
after it. Before repair the tree left -0.772 ns, worst on a correlator clock
gate's enable: the tree builder gives the clock gates a shallow tree of their
own (depth 7) while registers sit at depth 12 to 13, so gate enables lose
about 1 ns. The post-tree script now repairs setup, removes every rebuffer
that drives or is driven by another, repairs setup again without buffering,
and repairs hold last.

Two more faults showed in the tree of cts-1: the root delay cell drove the
whole root wire, with 0.84 ns of slew at its load, and the clock net behind
one correlator clock gate had 16 sinks, over the fanout limit of 8. A second
run was stopped when they were found. The committed scripts put the root
delay ahead of a root buffer and split clock nets of more than 8 sinks. With
them, run cts-3 gave a slow-corner SRAM lead of 1.145 ns and ``axi_clk``
within 0.03 ns of ``clk`` (mean arrivals 3.27 and 3.30 ns), and its setup
repair had reached -0.170 ns from -0.766 ns when this was written. Its final
figures and its global route are still to be recorded.

Global route
------------

Global routing of cts-1 had no overflow, with layer adjustments of 0.65 on
Metal1 and Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          178217         88339           49.57%             0 /  0 /  0
  Metal3          318759        142475           44.70%             0 /  0 /  0
  Total wirelength: 3916584 um, 51772 nets.

It was stopped before its timing repair, since that would have worked on the
-3.0 ns chains. Pin access warned (DRT-0418) that the SRAM pins lie off the
0.48 um track pitch, which detailed routing has to confirm. After the tree the
design held 51,261 instances at 62% of the core. Nothing was routed in
detail, and no hold, skew or slew figure here comes from extracted
parasitics.

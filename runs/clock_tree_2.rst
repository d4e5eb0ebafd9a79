Clock tree, second full run
===========================

Run cts-4 built the clock trees on the place-5 database with the committed
clock-tree scripts of commit ``a89d9c3`` and the constraints of ``dd8d8e7``
(the reset pins without input delay, which ``e223acd`` restored after this
run). It replaced cts-1 as the tree that the rest of the flow starts from. Run
cts-3, with the same tree scripts but unbounded setup repair, was stopped in
its repair (log ``4_1_cts_run3_stopped.log``).

Tree faults fixed since cts-1
-----------------------------

The cts-1 record lists three faults. All three are gone in cts-4:

- The clock root delay cell no longer drives the root wire. A ``buf_16``
  drives each root, with the delay cells ahead of it, so one
  ``dlygate4sd3_1`` now counts 0.84 ns instead of 1.28 ns, and the lead fell
  from 1.579 to 1.154 ns, still above the 1.0 ns that the specification asks.
- The gated net with 16 sinks is split over two ``buf_16`` drivers of 8 each:

  ::

    clknet_0_correlator.gen_pair\[0\].stage_2_clk: 16 sinks split over 2 drivers

- Setup repair strung chains of rebuffers. The post-tree script removes every
  rebuffer that drives or is driven by another rebuffer, and repairs setup
  again without buffering:

  ::

    rebuffers in chains: 147
    [INFO RSZ-0026] Removed 147 buffers.

Setup repair is now capped at 250 iterations, then 150 after the chains are
removed. In cts-3 the repair had held -0.17 ns against its 0.1 ns margin from
iteration 200 to 560. The whole stage took 11.5 minutes.

Figures
-------

From ``flow/clock_report.tcl`` at the end of the stage, with parasitics
estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-4
   * - Setup WNS / TNS, slow (ns)
     - -3.005 / -77.0
     - -0.307 / -4.14
   * - Hold WNS, slow / fast (ns)
     - +0.085 / +0.047
     - +0.140 / +0.050
   * - SRAM lead, slow / fast (ns)
     - 1.579 / 0.768
     - 1.154 / 0.644
   * - SRAM input hold slack, slow / fast (ns)
     - +0.75 / +0.40
     - +0.35 / +0.29
   * - ``clk`` registers, arrival mean and spread, slow (ns)
     - 3.715, 0.530
     - 3.287, 0.525
   * - ``axi_clk`` registers, arrival mean and spread, slow (ns)
     - 3.807, 0.118
     - 3.364, 0.118
   * - ``clk`` registers, arrival mean and spread, fast (ns)
     - 1.796, 0.294
     - 1.671, 0.294
   * - ``axi_clk`` registers, arrival mean and spread, fast (ns)
     - 1.653, 0.058
     - 1.492, 0.068
   * - Hold delay cells
     - 733
     - 741
   * - Rebuffers left
     - 1,238
     - 68
   * - Instances, standard-cell area
     - 51,261, 62%
     - 50,102, 62%

The repair log of the first setup pass starts from the tree as built:

::

       0* | ... |   -0.766 |      -17.2 |      -45.8 |    388 | correlator.gen_pair\[0\].stage_1_gate.gate/GATE
    final | ... |   -0.175 |       -6.7 |       -1.0 |     81 | beam_sum.beam_v_i\[18\]$_DFFE_PN0P_/D

The WNS of -0.175 ns is against the 0.1 ns margin, so -0.075 ns against the
constraints. Hold repair then took the slow corner to -0.307 ns. Its worst path
starts at ``regs.staging_write`` (``axi_clk``) and passes a hold delay cell
that repair put right at the register's output, which the setup-critical
branch to ``correlator.gen_panel[2].armed`` shares:

::

     2    0.01    0.08    0.37    3.88 v regs.staging_write$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.00    0.06    0.64    4.52 v hold26368/X (sg13g2_dlygate4sd3_1)
     ...
                                 -0.31   slack (VIOLATED)

``axi_clk`` is balanced to ``clk`` at the slow corner (0.077 ns apart) but not
at the fast one (0.179 ns), because its root delay is made of delay cells,
whose delay falls less from slow to fast than that of the ``buf_16`` tree.

Global route on the cts-4 tree (grt-4)
--------------------------------------

The global route itself had no overflow after five extra iterations
(3.88 m of wire, Metal2 at 49.5%), and the 1,200 SRAM antenna diodes were
placed and legalised ahead of it. Repair then read the parasitics of the
global route:

::

    [INFO RSZ-0034] Found 57 slew violations.
    [INFO RSZ-0036] Found 113 capacitance violations.
    [INFO RSZ-0038] Inserted 178 buffers in 170 nets.
       0* | ... |   -0.945 |      -83.7 |     -178.2 |    536 | correlator.gen_panel\[2\].armed$_DFF_PN0_/D
    final | ... |   -0.426 |      -26.5 |      -60.2 |    333 | correlator.gen_accumulator\[2\]...
    Took 1416 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -verbose
    global_route -end_incremental ...
    [ERROR GRT-0116] Global routing finished with congestion.

The global-route estimate read 0.64 ns worse than the placement estimate at
the end of the tree stage (-0.945 against -0.307 ns). Setup repair on it took
24 minutes and ended at -0.426 ns. The incremental route after it then
stopped with congestion, and the stage wrote no database. The overflow lay
over the south-east SRAMs, on nets such as ``net24621``, which joins a wire
buffer at y = 189 um to ``gen_buffer[15].buffer.read_data[27]`` at
y = 518 um. No vertical track is free over an SRAM, so such a net must go round
the macro.

A count on the cts-4 database found 192 of the 512 read registers more than
100 um (in y) from the edge of their own SRAM, the worst 388 um away
(``gen_buffer[12].buffer.read_data[9]``). The specification puts them in the
pin channels. The placer is not held to that, and nothing in the flow fences
them yet.

From here on the global-route stage runs without repair
(``SKIP_INCREMENTAL_REPAIR``). Slew, capacitance and setup are repaired in the
timing ECO on the routed database, which reads extracted parasitics, and
whose incremental route leaves any overflow to the detailed router.

Not settled here
----------------

- The read registers that sit far from their SRAMs.

- The hold cell on the shared branch of ``regs.staging_write``; global-route
  repair works on it next.
- The balance of the two trees at the fast corner.
- The reset mux in front of the core's registers (``_76223_``, a ``mux2_1``)
  drove 0.25 pF at a slew of 1.60 ns, which repair at global route is left to
  fix.

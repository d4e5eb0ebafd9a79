Trial synthesis and the rotator lane count
==========================================

The first synthesis of the full RTL at ``LANES = 4`` ran in the flow on commit
``2c46e90`` with the stock multiplier mapping. It gave 86,526 cells, of which
42,403 were buffers that ABC leaves in front of high-fanout nets and that the
flow removes (``REMOVE_ABC_BUFFERS``). Without them the netlist held 44,107
cells and 688,866 um2 of standard cells.

The 16 rotator multipliers dominate the logic. Synthesised alone, one rotator
lane took 5,428 cells with the stock mapping and 3,982 with Booth encoding.
Yosys's Booth pass (``SYNTH_ARGS = -booth``) on the same commit gave:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Cells without buffers
     - Standard-cell area (um2)
     - Flops
     - Clock gates
   * - Stock multipliers
     - 86,526
     - 44,107
     - 688,866
     - 6,446
     - 130
   * - Booth multipliers
     - 47,043
     - 37,754
     - 622,020
     - 6,446
     - 130

Placed with the Booth netlist on the derived floorplan, the design held 47,900
instances after detailed placement (repair and placement buffers included).

The lane count
--------------

``LANES`` can be 2, 3 or 4, and the value whose placed count comes nearest
34,000 was to be chosen. Two lanes remove two rotators (about 8,000 cells
with Booth encoding), so ``LANES = 2`` would come nearer 34,000 than the 4 that
is built. The channel rate is ``LANES/16`` of the clock, however, so only
``LANES = 4`` gives one beam sample every 4 cycles. The specification's
throughput goal (``bench_beam_interval_cycles`` at most 4) therefore fixes
``LANES = 4``, and 2 and 3 were not built. The placed count stays about 14,000
above the 34,000 of the requirements. Nothing was added or removed to move it.

The flop count (6,446) is above the plan's estimate of about 5,000. The
correlator holds 1,164 flops, the solver with its pending, phase and magnitude
banks 1,218, and the register file 345; these were larger than the plan
counted.

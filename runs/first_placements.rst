First placements
================

The first placements ran on the derived floorplan with scan flops, clock
gates and six stitched chains in, at 7.27 ns with the sign-off derate and
uncertainty. They decided two things: how setup repair is run after
placement, and the multiplier mapping.

Repair buffer chains
--------------------

With the stock multipliers and repair after global placement only, timing
repair left long strings of single buffers on side paths. In the Booth
placement the worst path ran from ``pulse_control.phase[0]`` into a beam-sum
accumulator through 55 ``rebuffer`` cells of ``sg13g2_buf_1`` in series::

    1  0.005  0.047  0.107  7.479 ^ rebuffer26417/X (sg13g2_buf_1)
    ...
    1  0.024  0.339  0.362  8.282 ^ _52592_/X (sg13g2_xor2_1)
                                    -1.667   slack (VIOLATED)

The logic on that path is a phase decode and a 31-bit add, about 2.5 ns. The
chain was built by repair on a net that it then could not mend. Setup repair
now runs once more on the legal placement (the detailed-placement hook),
after the placer's own timing-driven passes, with a placement density of 0.68
(0.55 spread the logic over the whole field and left -0.5 ns). The worst path
of place-5 still holds a chain of 15 ``rebuffer`` cells, about 1.5 ns of its
44 stages. Removing the chains and repairing again grew them back, so they
stay an open item for the clock-tree run.

Multipliers
-----------

Both mappings were placed with the repair above. The Booth netlist is 10%
smaller in standard-cell area at synthesis, holds 6,400 fewer cells, and its
worst path stays in the rotator products and the beam sum. It is kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Multipliers
     - WNS (ns)
     - TNS (ns)
     - Worst endpoints
   * - place-4
     - stock
     - -0.073
     - -0.47
     - rotator products, CORDIC ``u``, beam sum
   * - place-5
     - Booth
     - -0.117
     - -1.72
     - beam sum, rotator products, correlator sums

place-5 is within the -0.36 ns allowed before the clock tree. The figures are
from ``flow/timing_report.tcl`` on ``3_place.odb`` with parasitics estimated
from placement, so they are estimates. Hold is not judged before the clock
tree, and nothing was routed.

The floorplan check passed on both databases (22 items: outline, utilization
at the start 51.8%, macro places and orientations, halos, channel blockages,
346 pins on the north edge in the hub's order, supply on TopMetal1 with
nothing on TopMetal2, routing layers, six chains of 345, 1,220, 1,220, 1,220,
1,220 and 1,217 flops). After placement the cells and macros fill 57.9% of
the core.

Hand-off views of the closure-9 layout (views-1)
================================================

Run views-1 wrote the hand-off views of the signed-off layout (run closure-9,
flow variant ``closure4``, RTL of ``efeb189``) with ``make views`` and read
each of them back with ``make views-check``, both of commit ``a32ff7a``. The
sources were the release build of ``efeb189``: ``6_final.odb``,
``6_final.gds`` and ``6_final.v`` of variant ``closure4``, the parasitics that
sign-off extracted from that layout, and ``pins.tcl`` of the build's floorplan.
Sign-off had extracted all three corners (``slow_1p08V_125C``,
``typ_1p20V_25C``, ``fast_1p32V_m40C``), so no SPEF had to be made. The three
files differ only in their capacitance unit (1.12, 1.0 and 0.88 pF).

::

    make views MPS_VIEWS=build/views/closure4 MPS_VIEW_SOURCE=$R/flow/results/ihp-sg13g2/mps/closure4 \
      MPS_VIEW_SIGNOFF=$R/signoff/closure4 MPS_VIEW_FLOORPLAN=$R/flow/floorplan
    make views-check (same variables)

Here ``$R`` stands for the release build folder of ``efeb189``.

``make views`` took 96 seconds for its four OpenROAD sessions, one for the LEF
abstract and one for each timing model. The models were written from
``mps_func_model.sdc``, which the target writes beside the views from
``constraints/mps_func.sdc`` without its one ``set_driving_cell`` line (the
SDC has no ``set_drive``). ``make views-check`` took 23 minutes, 12 of them
for the gate-level build of the netlist.

Read-back
---------

Every part prints one PASS or FAIL line per item and closes with its count.
``views_check.txt`` gathers them and fails a part whose report or closing count
is missing. All 46 items passed.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Held against
     - Result
   * - LEF abstract
     - OpenROAD (odb), with the platform's technology LEF
     - the layout: die outline, 346 signal pins (names, layer, rectangle,
       north edge, west-to-east order), VDD and VSS shapes on TopMetal1,
       obstructions over the whole core on Metal1 to Metal5, nothing on
       TopMetal2
     - 14 pass
   * - Pin file
     - the same session
     - the layout: layer, centre and size of each of the 346 pins
     - 2 pass
   * - Liberty, three corners
     - OpenSTA, in a wrapper built from the model's own ports
     - flat timing of the layout in OpenROAD with the same SDC copy and SPEF
     - 9 pass
   * - SDC, both modes, with the SPEF of each corner
     - OpenROAD on the layout
     - sign-off's worst setup and hold slack of that mode and corner, within
       1 ps
     - 12 pass
   * - GDS
     - KLayout in batch, layer numbers from the kit's map
     - the LEF: boundary layer and extent, pin shapes on Metal4 and TopMetal1,
       every pin label inside its own pin shape, no other label
     - 7 pass
   * - Netlist
     - Verilator, with the kit's cell models and the SRAM models of the bench
     - the testbench, run ``+test=axi``
     - 2 pass

::

    PASS lef.pin_order: west to east beam_h_i[19] ... scan_out[0]
    PASS lef.obstruction.Metal3: 1 obstructions cover 100.00% of the core
    PASS liberty.slow.arcs: 128 arcs at 32 ports, largest difference 1.1 ps against a tolerance of 5.0 ps, 0 outside or missing
    note liberty.slow.ocv: the derates of the SDC move the flat arcs by up to 232.4 ps from the model
    PASS sdc.func.fast.hold: worst slack 0.0997 ns, sign-off 0.0997 ns
    PASS gds.pin_labels: 348 of 348 LEF pins labelled inside their own shapes
    PASS netlist.bench +test=axi: 6790 cycles in 149 s

Timing models against flat timing
---------------------------------

The flat run reads the layout with the corner's libraries, sources the same SDC
copy the model was written from and reads the same SPEF. At 16 inputs
(``pnl_i[0]``, ``pnl_i[63]``, ``pnl_q[31]``, ``pnl_marker[7]``,
``pnl_valid[3]``, ``pnl_trigger``, eight ``s_axi_`` inputs, ``scan_in[0]`` and
``scan_in[5]``) it takes the worst path to a register for each edge and works
out the setup and hold requirement as ``write_timing_model`` does, from the
data delay, the capturing clock's latency and the register's check. At 16
outputs (five ``beam_`` pins, nine ``s_axi_`` outputs, ``scan_out[0]`` and
``scan_out[5]``) it takes the arrival after the launching edge, late and early.
That makes 128 arcs a corner. The timer sets the derates aside while it writes
a model, so the comparison is made without them, and the derated figures are
reported beside it.

The model is linked into a wrapper and timed with propagated clocks, with the
SDC's output loads. The inputs agree to within 0.1 ps. The outputs come out up
to 1.1 ps early, because the model drops the driver's share of its own port
net. The tolerance is 5 ps, well below the 35 ps and 69 ps that a driving cell
on the ``axi_clk`` and ``clk`` ports adds to each clock-to-output arc at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest difference (ps)
     - Largest shift by the 5% derate (ps)
   * - slow
     - 128
     - 1.1
     - 232
   * - typ
     - 128
     - 1.1
     - 147
   * - fast
     - 128
     - 0.9
     - 101

The largest shifts come from the scan ports (``scan_out[5]`` at slow,
``scan_in[5]`` at typ and fast). At the functional ports the shift is 0.18 to
0.23 ns at slow, 0.11 to 0.14 ns at typ and 0.08 to 0.10 ns at fast.

Netlist bench
-------------

Verilator runs the kit's cell models only after two changes to a run-time copy
in the views folder. It leaves the delayed signals of ``$recrem`` undriven,
which held every flop in reset, so the copy names those checks ``$setuphold``.
It also turns the sequential primitives into blocking assignments, so that in a
zero-delay run a flop took the new state of the flop before it on the same
edge. A three-flop shift register moved one bit through all three in one edge,
and the first ``+test=axi`` on the netlist failed with five errors. The copy
gives every flop and latch output 10 ps of delay. The build takes about 12
minutes at ``-O1`` on two threads and the eleven runs about half an hour, so
``make views-check`` runs ``+test=axi`` alone. All eleven runs were made once
on the same netlist (an earlier build at ``-Os``, 31 minutes) and passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time (s)
   * - ``+test=workload``
     - 8,434
     - 149
   * - ``+test=phases``
     - 5,084
     - 59
   * - ``+test=markers``
     - 5,984
     - 97
   * - ``+test=apply``
     - 8,856
     - 167
   * - ``+test=core_reset``
     - 6,416
     - 122
   * - ``+test=axi_reset``
     - 4,552
     - 82
   * - ``+test=both_resets``
     - 4,714
     - 116
   * - ``+test=axi``
     - 6,790
     - 151
   * - ``+test=limits``
     - 11,744
     - 253
   * - ``+test=valids``
     - 20,652
     - 357
   * - ``+test=workload +seed=2``
     - 8,418
     - 177

Bad inputs
----------

Each comparison was run once on a copy of the views with one file spoiled, and
failed on it:

.. list-table::
   :header-rows: 1

   * - Spoiled view
     - Failed items
   * - LEF, ``beam_h_i[0]`` moved 3 um east
     - ``lef.pin_order`` and ``lef.pin_shapes``, and against the GDS
       ``gds.pin_shapes.Metal4`` and ``gds.pin_labels``
   * - Pin file, ``scan_out[0]`` moved 2 um west
     - ``pins.layout``
   * - GDS, the ``s_axi_rvalid`` label moved 5 um west
     - ``gds.pin_labels``
   * - ``mps_slow.lib`` from the fast corner
     - ``liberty.slow.name``, ``liberty.slow.arcs`` (all 128, up to 2.67 ns)
   * - ``mps_slow.lib`` written from the SDC with its driving cells
     - ``liberty.slow.arcs`` (122 of 128, up to 0.52 ns)
   * - ``mps_slow.spef`` from the fast corner
     - all four ``sdc`` items at slow (func setup 0.359 ns against 0.024 ns)
   * - Netlist, the ``s_axi_rdata[0]`` port buffer made an inverter
     - ``netlist.bench +test=axi`` (bit 0 wrong from the first read on)

Not checked
-----------

- Only the ``func`` mode has a timing model. As Timing models in the
  integration notes says, the models carry no on-chip variation, so the derate
  shifts above are not in them, and they hold one clock-to-output delay, the
  late one.
- 32 of the 346 signal ports were compared. The reset inputs, timed by a
  maximum delay to their synchronizers, were not.
- The LEF carries no antenna data, and no router at a top level has reached a
  pin through the obstruction that covers the block's Metal4 edge.
- The GDS was held to the LEF only. It is the flow's ``6_final.gds``, while
  sign-off ran DRC and LVS on a GDS of its own from the same database.
- The SPEF views were judged only through the worst slack of both modes. No
  net was compared on its own.
- The netlist ran in zero delay with the changed cell models, without SDF and
  by default with one test.
- The ECO revision has no views yet.

Timing ECO on the routed layout
===============================

``flow/eco_timing.tcl`` repairs the routed base layout of route-5 with the
parasitics that sign-off extracted from it, reroutes only the nets that it
touched, and writes the flow variant ``closure``, whose stock final report and
GDS sign-off then judges. Three versions of the script were run. Each started
from the same base layout.

First ECO (eco-2, commit ``d668f07``)
-------------------------------------

The script renamed the 33 nets that shared their buffer's name, buffered 17
clock sinks that the tree builder had hung on upper-level nets, and ran
``repair_design``, setup repair with a 0.03 ns margin and hold repair. It added
67 cells and rerouted 378 nets; the incremental detailed route took three
antenna rounds and ended clean. (A run before it, eco-1, stopped at the end
because the script file was edited while OpenROAD was still reading it.)

::

    before slow  setup WNS  -0.883 ns  TNS   -34.86 ns  hold WNS  -0.110 ns
    repair slow  setup WNS  -0.082 ns  TNS    -0.65 ns  hold WNS   0.124 ns
    repair fast  setup WNS   3.497 ns  TNS     0.00 ns  hold WNS   0.031 ns

Sign-off on it (run ``closure-2``) passed structure, crossings, equiv,
gatesim, parasitics, clocks, power, ir and routing, which the name clash had
stopped on the base layout. It failed in three places:

- slack: setup -0.326 ns at the slow corner, 119 endpoints, on
  ``pulse_control.phase[1]`` to the correlator accumulators (45 cell levels),
  and hold -0.006 ns on one scan path at the fast corner. The script's own
  estimate after repair had been -0.082 ns. Its SPEF came from the base
  layout, whose 33 clashing nets (the clock roots and the split gated-clock
  drivers among them) had no parasitics, so the clock arrivals it repaired
  against were wrong.
- electrical: 76 slew pins (worst ``A_ADDR[1]`` of SRAM 0, 1.41 ns against
  0.60 ns) and 128 capacitance pins (worst ``A_DOUT[22]`` of SRAM 11, 222 fF
  against 64 fF) at the slow corner. ``repair_design`` estimates new and
  changed wires from placement, and did not see that these nets go round the
  SRAM: their other end sits in the channel on the far side of the macro
  (for example the driver of ``A_ADDR[1]`` of SRAM 0 at y = 699 um, its pin at
  y = 559 um).
- The own clock check on its parasitics: ``clk`` registers at 3.025 ns mean
  and ``axi_clk`` at 3.332 ns at the slow corner (0.307 ns apart, bar 0.1 ns),
  and an SRAM lead of 0.931 ns (bar 1.0 ns). At the fast corner the trees were
  0.079 ns apart.

Second ECO (eco-4, commit ``6d14265``)
--------------------------------------

Three additions, each from a finding above:

- Nets are renamed before the SPEF is read, and the SPEF is extracted from
  the renamed base layout, so no node goes unmatched. (A clean build names
  the nets apart in the tree stage and needs no renaming.)
- A ``dlygate4sd1_1`` behind the ``clk`` root delay cell, and a ``buf_2`` in
  place of the first ``axi_clk`` delay cell. From the Liberty tables this
  moves the ``clk`` registers about 0.13 ns later at the slow corner (0.08 ns
  at the fast one) and the ``axi_clk`` registers 0.12 ns (0.04 ns) earlier.
- A ``buf_4`` beside each SRAM output whose loads lie more than 150 um from
  the pin (128), and a ``buf_8`` beside the driver of each SRAM input that
  lies more than 150 um from it (131).

::

    before slow  setup WNS  -0.905 ns  TNS   -36.48 ns  hold WNS  -0.148 ns
    eco: 311 cells added, 846 nets rerouted
    repair slow  setup WNS  -0.068 ns  TNS    -0.19 ns  hold WNS   0.124 ns
    repair fast  setup WNS   3.370 ns  TNS     0.00 ns  hold WNS   0.031 ns

``repair_design`` still counted 129 capacitance violations after the SRAM
buffers were in, probably because the net that stays on the SRAM pin keeps the
parasitics of the whole detour from the SPEF until it is routed again. Only
sign-off's extraction of the new layout shows whether they are gone.

Sign-off on the second ECO (closure-4)
--------------------------------------

The whole configuration was run on the eco-4 layout (``signoff run
signoff/mps.toml --record``, run ``closure-4``). What eco-2 left and eco-4
aimed at moved as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - closure-2
     - closure-4
   * - Setup, slow corner
     - -0.326 ns, 119 endpoints, TNS -11.03 ns
     - -0.321 ns, 102 endpoints, TNS -10.04 ns
   * - Hold, fast corner
     - -0.006 ns, 1 endpoint
     - -0.071 ns, 5 endpoints
   * - Slew pins over, slow corner
     - 76 (SRAM address inputs, up to 1.41 ns)
     - 10 (worst ``lane_select.lane_data[12]/D``, 2.98 ns)
   * - Capacitance pins over, slow corner
     - 128 (SRAM read-data outputs, up to 222 fF)
     - 7 (worst ``place21371/X``, 357 fF against 300 fF)
   * - Clocks (sign-off)
     - pass
     - pass
   * - ``clk`` and ``axi_clk`` mean arrivals apart, slow / fast
     - 0.307 / 0.079 ns
     - 0.022 / 0.035 ns
   * - SRAM lead, slow corner
     - 0.931 ns
     - 1.113 ns

The SRAM buffers removed the SRAM pin misses but one (``A_ADDR[1]`` of SRAM 1
at the typical corner, 0.570 ns against 0.476 ns, whose driver lies within the
150 um distance). The clock trim brought both bars of the own clock check in.
Setup did not move: the worst paths run from ``pulse_control.phase`` through
the slot select (``phase - 2``, a 4:1 multiplexer over 48 bits for each lane)
and a 24-bit adder into the accumulators, and the repair saw them at -0.068 ns
because it estimates every net it touches from placement. The electrical
check also listed 7 scan ports without a buffer, which setup repair may have
removed (its buffer removal is on).

The run ended ``SIGNOFF FAIL``: 27 checks passed, among them drc (0
violations, 55 minutes), lvs, rtl, equiv, gatesim, crossings, clocks, power
(87.1 mW) and ir (0.154%), and slack and electrical failed. Every failing item
was then written into ``signoff/pending`` with its figure and cause; those rows
were not yet there when the run started, and a rerun of the two checks alone
(``--only slack,electrical``) reads them as open.

Next round
----------

- Repeat the repair on the extracted eco-4 layout, with buffer removal off, a
  larger setup margin and hold repair against the extracted parasitics.
- If setup still misses on the accumulators, register the slot select in the
  correlator (it is ``phase - 2`` for all four lanes), which takes the
  subtraction and the select fan-out off the path. That is an RTL change, for
  which this report is the reason.

Second round on the extracted layout (eco-5, commit ``db5fccb``)
----------------------------------------------------------------

The script, made safe to run on its own result, ran once more on the eco-4
layout with the SPEF of closure-4, a 0.1 ns setup margin and buffer removal
off (``make eco-timing MPS_ECO_SOURCE=closure MPS_ECO_VARIANT=closure5``). It
added 22 cells and rerouted 219 nets. Its own view before and after:

::

    before slow  setup WNS  -0.321 ns  TNS   -10.05 ns  hold WNS   0.096 ns
    before fast  setup WNS   3.363 ns  TNS     0.00 ns  hold WNS  -0.071 ns
    repair slow  setup WNS  -0.003 ns  TNS    -0.00 ns  hold WNS   0.190 ns
    repair fast  setup WNS   3.363 ns  TNS     0.00 ns  hold WNS   0.034 ns

Before repair the script read the same slack as sign-off, so the extracted
parasitics are read correctly. Sign-off on the result was run for the timing
and layout checks only (``--only parasitics,slack,electrical,clocks,antenna,routing``,
run ``closure-5``; no DRC, LVS or netlist checks):

.. list-table::
   :header-rows: 1

   * - Item
     - closure-4
     - closure-5
   * - Setup, slow corner
     - -0.321 ns, 102 endpoints, TNS -10.04 ns
     - -0.357 ns, 89 endpoints, TNS -7.58 ns
   * - Worst setup path
     - ``pulse_control.phase[0]`` to a correlator accumulator
     - ``gen_rotator[2].rotator.sine[3]`` to ``product_qs[21]``
   * - Hold, fast corner
     - -0.071 ns, 5 endpoints
     - +0.034 ns
   * - Electrical
     - 10 slew, 7 load pins (slow), 7 ports without buffer
     - unchanged

Hold closes once repair reads the extracted parasitics. Setup does not: the
repair again believed its result (-0.003 ns) while extraction of the rerouted
nets gives -0.357 ns, and the worst path moved to the rotator's multiplier.
Repair by sizing on the routed layout does not close the remaining 0.3 ns on
the arithmetic paths. The layout that sign-off judges by default stays that of
eco-4 (variant ``closure``); eco-5 is kept as variant ``closure5`` in the build
folder only.

What follows from it
--------------------

- The correlator accumulators (slot select and 24-bit add) and the rotator
  multipliers need either a pipeline stage or synthesis for speed, which moves
  the RTL freeze until that is decided.
- Slew and load items that ``repair_design`` misses on rerouted nets need a
  fix that reads the routed wire, not its placement estimate.
- The seven scan ports lost their buffers in eco-2 and eco-4; keeping buffer
  removal off does not put them back.

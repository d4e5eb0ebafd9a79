The timing round judged on its own routes (r12-e, eco-metal-6)
===============================================================

Run r12-d's judged layout failed two sign-off items that the layout before it
met or met within its listed figures: ``antenna`` on one net of the base, and
``electrical`` on the 1.0 ns slew limit at the slow corner (86 pins, worst
1.802 ns, against 135 pins, worst 1.567 ns, listed for run r12-c) and at the
typical corner (9 pins, worst 1.075 ns, none before). Run r12-e is a new
timing round on r12-d's routed base, with the round mended; the base's
stages up to ``6_final.odb`` are r12-d's, from the same flow.

Causes, read on r12-d's layouts
-------------------------------

The base's routed database with sign-off's extraction, and the judged layout
with the extraction of its sign-off run, were read in OpenROAD at the slow
corner (scratch sessions, not in the repository):

- Of the 86 pins over the slew limit, 85 lie on nine nets driven by
  ``fanout25584`` to ``fanout25594``, each a ``sg13g2_buf_1`` that the round's
  ``repair_design`` put on a base net with five register loads and four
  antenna diodes. The timer counts the diodes against Liberty's fanout limit
  of 8, so repair split the net, and it judged the new net without wires,
  because the round's parasitics come from the base's extraction. On the base,
  ``place20961`` (``sg13g2_buf_4``) drove ``gen_buffer[15].buffer.write_word[24]``
  D at 0.364 ns of slew; on the judged layout ``fanout25589`` drove it at
  1.802 ns. The 86th pin is ``gen_buffer[14].buffer.read_data[14]`` Q's net.
- The antenna net ``electrical_21_net25527`` came from the round's electrical
  step, which put a ``sg13g2_buf_8`` beside ``gen_buffer[8].buffer.read_data[12]``
  and moved every load onto it: the next scan register's SCD, 12 um away,
  and ``_124479_/B``, 320 um away. The router ran the SCD's connection on
  Metal2 into the long run, and four rounds of ``repair_antennas`` placed
  diodes beside the register (three) and the far gate (one), none of them on
  the SCD's Metal2 island.

The mend (flow/eco_timing.tcl, flow/eco_electrical.tcl, flow/eco_extract.tcl)
---------------------------------------------------------------------------

- After the round's detailed route and antenna repair, the database is
  written, extracted in a session of its own with the platform's extraction
  rules (the same rules file as the kit's), and the SPEF is read back for both
  corners. Every driver with a pin over 0.9 of its slew or load limit at the
  slow corner is mended as in the electrical step (the drive-4 or drive-2 cell
  of its function, or a ``sg13g2_buf_8`` beside it), the mended cells alone
  are legalized, their nets are routed again incrementally with antenna
  repair, and the layout is extracted again, until no pin is over 0.9, at
  most three passes. The margin 0.9 is below the 1.0 ns limit because
  sign-off's slow corner takes the extraction's capacitance times 1.12: the
  round's extraction read the r12-d slew of 1.802 ns as 1.62 ns.
- When the electrical step buffers a driver, a register's scan input (SCD)
  stays on the driver's net, where other loads move, and a
  ``sg13g2_buf_8`` driver gets no second buffer beside it.

First try: the routing check
----------------------------

The first try extracted inside the round's own session. Its verdicts
(``signoff run signoff/mps.toml`` and ``signoff/mps_150.toml``, stopped
before DRC and LVS ended): ``antenna`` and ``electrical`` failed only on
their pending rows, under which nothing failed any more (``nothing fails
under the pending row ...: remove the row``), so the base had no antenna net
and no slew over the limit at any corner. ``routing`` failed on 9,749
minimum-area violations on Metal2 to Metal4 and three Metal2 spacing ones:
``extract_parasitics`` drops the router's patches from the wires it reads,
and the round wrote its database after extracting (sign-off's note: "no wire
has a patch: extract_parasitics drops them, so write the database and the DEF
before it"). The runs were stopped, and the round now extracts a written copy
in a child session (``026cbea``).

Run r12-e
---------

``make eco-timing MPS_ECO_SOURCE=base MPS_ECO_VARIANT=closure`` with
``MPS_ECO_SIGNOFF`` at the base's sign-off extraction (flow of ``026cbea``, 10
threads), 47 minutes. The round's first part is r12-d's: one clock sink
buffered, 113 drivers near their limit (42 upsized, 71 buffered, 75 of them
keeping a scan input on the driver, among them ``electrical_21``), five scan
ports buffered, 14 repair buffers in 35 nets and 176 hold buffers; 267 cells
added and 629 nets rerouted. Its slack as the round's session reads it, slow
corner at 6.666 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns, fast)
     - Pins over the limit
   * - base, sign-off's extraction
     - +0.081
     - +0.010
     -
   * - after repair, estimates for the new nets
     - +0.108
     - +0.100
     -
   * - routed, first extraction
     - +0.265
     - +0.012
     - 60 (91 over 0.9)
   * - after one pass of mending, second extraction
     - +0.265
     - +0.012
     - 0 (0 over 0.9)

The pass mended ten drivers: the nine ``fanout*`` cells (three buffered by a
``sg13g2_buf_8``, as their pins read over 1.3 times the limit, worst 1.45 ns,
six upsized to ``sg13g2_buf_4``) and ``gen_buffer[14].buffer.read_data[14]``
(buffered, its scan input kept); 4 cells added and 20 nets rerouted. The
first route's antenna repair took two rounds (12 nets, then 2), the pass's
route four rounds of one diode each, and ``check_antennas`` then read no net
over the rule.

Sign-off
--------

Whole runs ``signoff run signoff/mps.toml --out build/signoff/mps -j 5`` and
``signoff run signoff/mps_150.toml --out build/signoff/mps_150 -j 5``, side by
side with the ECO revision, on r12-e's judged layout with r12-d's pending
rows, each about 37 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mps`` (7.27 ns)
     - ``mps_150`` (6.666 ns)
   * - checks passed
     - 28
     - 28
   * - setup WNS (ns)
     - +0.682
     - +0.078
   * - hold WNS (ns, fast corner, func and shift)
     - +0.007
     - +0.007
   * - power (mW)
     - 101.65
     - 110.86
   * - slew, worst pin (slow corner)
     - 0.979 ns, ``gen_buffer[15].buffer.write_gate.gate/SCE``
     - the same
   * - verdict as run
     - SIGNOFF FAIL: ``antenna``, ``electrical``
     - SIGNOFF FAIL: ``antenna``, ``electrical``

``antenna`` and ``electrical`` failed only on the pending rows of run r12-d
(``mps:antenna:nets``, ``mps:electrical:slew/*/slow_1p08V_125C`` and
``mps:electrical:slew/*/typ_1p20V_25C``, and the same three of ``mps_150``):
"nothing fails under the pending row ...: remove the row". The six rows were
removed, and both whole runs were made again on the same layout with the
rows that this record's commit gives (``--out build/signoff/mps-b`` and
``build/signoff/mps_150-b``, about 37 minutes each, side by side): **SIGNOFF
PASS** ``mps``, 30 passed, and **SIGNOFF PASS** ``mps_150``, 30 passed, with
the same figures.

Hold fell from +0.075 ns (r12-d) to +0.007 ns. The worst path is a shift path,
``gen_buffer[13].buffer.read_data[15]`` Q straight into the SCD of
``gen_buffer[13].buffer.address[6]``: the scan input now stays on the
register's own net, where in r12-d it sat behind the electrical step's
``sg13g2_buf_8``. The round's hold repair (margin 0.1 ns) judged that net
without its routed wires; the margin left is small, and it is listed as a
weakness.

The metal-only patch (eco-metal-6)
----------------------------------

``make signoff-eco`` on r12-e's judged layout (``ECO_BASE=closure``), beside
the base's runs: the patch changes 0 cells and rewires exactly its 161 nets.
The whole run ``signoff run signoff/mps_eco.toml`` passed 29 checks, DRC, LVS,
``frozen``, ``equiv``, ``routing`` and ``record`` among them, with setup
+0.581 ns at 7.27 ns, hold +0.007 ns and 101.71 mW. As run, with r12-d's rows,
the verdict was SIGNOFF FAIL: ``electrical`` on the typical-corner row under
which nothing failed any more, and ``antenna`` open. With this commit's rows,
``signoff run signoff/mps_eco.toml -D base=closure --only electrical,antenna``
reads OPEN on both:

- ``antenna``: three patch nets on Metal3, ``eco_blank_buffer_14`` at
  ``spare_2_and_0/A`` (ratio 523.39), ``eco_blank_buffer_5`` at
  ``spare_4_mux_0/A1`` (322.28) and ``eco_blank_buffer_10`` at
  ``spare_6_and_1/A`` (216.27), against 200. The base's net is gone, and so is
  ``eco_blank_buffer_6``. Run r12-c's patch had two nets.
- slew at the slow corner: 11 pins over 1.0 ns in func and in shift, worst
  1.041 ns at ``place19319/A``: ``fanout25594``'s output and its eight loads
  (a ``sg13g2_buf_1`` that the round's repair added, under 0.9 of the limit
  in the round's own extraction), and ``_153663_/Y`` and
  ``gen_rotator[0].rotator.gen_bank[2].bank_gate.gate/GATE`` at 1.002 ns. The
  base's worst pin reads 0.979 ns; which of the patch's nets raise these was
  not traced. None is over at the typical corner.

Two attempts on the patch's antenna nets were made on eco-metal-5's patched
database (run r12-d's), in the scratch route of ``flow/eco_route.py``, and
neither is in the flow:

- After the detailed route, each net over the rule was routed again from the
  global route with jumpers at a ratio margin of 70, then 85. The global
  router reads the detailed routes once they exist (GRT-0121), found no
  violation on the rerouted nets, and inserted no jumper: four nets stayed
  over.
- Jumpers at a margin of 85 from the first global route, in place of 50: the
  global router again estimated no net over after its jumpers, and the
  detailed routes left the same four nets over.

With the layer change and spare diodes tried on eco-metal-5 (run record
Core reset alone: the AXI port held, and the reset assertion timed), these
are three attempts that did not bring the patch back to the two nets listed
for run r12-c; the miss stays listed with its figure.

Layout
------

.. image:: ../doc/images/mps_r12e.png

The judged layout of run r12-e (``flow/layout_image.tcl`` on
``closure/6_final.odb``).

Pipelined slot select and rotator products, and a whole ``make signoff`` (run closure-6)
=========================================================================================

Runs closure-4 and closure-5 left setup at -0.321 and -0.357 ns at the slow
corner after one and two ECO rounds on the routed layout. This record covers
the RTL change that those reports called for, what was tried in synthesis
first, the changes to the timing ECO, and the whole ``make signoff`` run from a
clean clone that followed.

Diagnosis
---------

The sign-off reports of closure-4 and closure-5 (``timing/func/slow_1p08V_125C``)
were read path by path. Every failing group had three parts:

- A decode or a fanout tree at the start: the worst correlator path spent
  1.45 ns from ``pulse_control.phase[0]`` to the first gate of the adder
  (``phase - 2``, its decode to four slot selects and the buffer tree to 192
  AND-OR selects); the rotator path spent 0.8 ns from ``sine[3]`` through its
  fanout before the Booth rows.
- Ripple carries: the 24-bit accumulator add was a chain of about 30
  ``nand2``/``o21ai`` levels (4.5 ns), and the rotator's product add the same.
- Adverse skew: on every failing path the capturing register's clock came
  0.3 to 0.4 ns before the launching one (for example launch 3.394 ns,
  capture 2.999 ns on the worst correlator path).

Synthesis, tried first and not kept
-----------------------------------

The flow maps with ABC's area script (``strash; dch; map -B 0.9`` and sizing).
Its ``map`` has no required time, so, as ABC documents it, it maps for delay
and then recovers area on every path up to the longest path of the whole
design; an adder shorter than that path may then become a ripple carry. The
``-D`` that ORFS passes to Yosys does not reach this script. Three synthesis
runs of the closure-4 RTL with a copy of the script, read with
``flow/synth_report.tcl`` (these scratch runs and their script are not in the
repository):

.. list-table::
   :header-rows: 1

   * - ABC script
     - Logic cells
     - Logic area (um2)
     - Netlist
   * - stock area script
     - 31,178
     - 302,229
     - as closure-4
   * - stock script with ``map -D 4500`` and with ``map -D 3500``
     - 31,178
     - 302,229
     - bit for bit the same as the stock one; our reading is that ABC takes a
       required time below the delay it can reach as that delay (ABC's own
       output was not logged)
   * - ``map -r`` (no area recovery)
     - 70,496
     - 589,997
     - logic area doubled; not used

The RTL was changed instead, and synthesis stays as it was.

RTL change (commit ``efeb189``)
-------------------------------

- ``pulse_control`` holds ``accumulate_slot``, ``phase - 2`` as a one-hot
  register advanced with ``phase``. The correlator selects and gates its
  accumulators with it, and the beam sum takes its phase-1 start from bit 3.
  The block's behaviour at its ports is unchanged cycle for cycle.
- Each 16 x 12 rotator product is two 16 x 6 partial products, registered,
  then summed; the lane output register takes the sum and difference. The
  register after the sums held no logic, so the latency is unchanged.

Bench, coverage and mutants on ``efeb189`` (``signoff run --only
lock,design,bench,coverage,mutants``): all pass, mutants in 195 s. Two
deliberate faults, a wrong reset value of ``accumulate_slot`` and a wrong sign
in the partial-product sum, each failed all eleven bench runs.

Synthesis of ``efeb189``: 42,792 standard cells without ABC buffers
(37,754 before), 685,841 um2 (622,020 before), 6,914 flops (6,446 before). The
floorplan generator then gives a die of 2,115.36 x 1,409.94 um at 51.8%.

Timing ECO changes (commits ``5975dea``, ``53c324a``, ``fed6e33``)
------------------------------------------------------------------

- Electrical misses: ``repair_design`` on the routed database reported the
  slew and load misses of closure-4 and left them as they were (closure-5 read
  the same pins). ``flow/eco_electrical.tcl`` reads ``report_check_types`` at
  the slow corner with the sign-off parasitics and mends each driver from 85%
  of its limit on: the drive-4 (else drive-2) cell of its function, or a
  ``sg13g2_buf_8`` beside it where there is none (``sg13g2_nand4_1``). A dry
  run on closure-5 found 36 drivers, all of closure-4's listed misses among
  them.
- Hold margin 0.1 ns in place of 0.03 ns: closure-4's five scan paths were
  met in the ECO's view and -0.071 ns at sign-off.
- The clock root trim measures the mean register arrivals of both clocks with
  the sign-off parasitics and adds ``dlygate4sd1_1`` cells behind the earlier
  tree's root drive while they are more than 0.065 ns apart. The old trim
  named route-5's root cells and would have stopped on the new tree. A dry run
  on route-5 measured 3.024 against 3.331 ns and ended at 3.378 against
  3.331 ns with two cells.

These three commits landed while the ``make signoff`` run below was in
detailed routing, and were pulled into its clone before its ECO stage began;
they touch only the ECO's scripts, so every stage before it is what a clean
clone of ``fed6e33`` gives.

``make signoff`` from a clean clone (run closure-6)
---------------------------------------------------

``git clone`` of ``efeb189`` into an empty folder, ``build/`` linked to an
empty cache folder, ``make signoff`` at 8 threads (12 for detailed routing).
It took 171 minutes and ended with exit status 2, as the target fails when any
step fails.

============================  ==========  ==================================================
Stage                         Time        Result
============================  ==========  ==================================================
synthesis                     1:44
floorplan, placement          about 12    WNS -0.040 ns, TNS -0.06 ns (estimated, ideal
                                          clocks); all 22 floorplan checks pass
clock tree                    7:39        WNS -0.047 ns, TNS -0.05 ns, hold +0.050 ns at
                                          the fast corner; ``clk`` registers 3.088 to
                                          3.429 ns at slow, SRAM lead 1.110 ns
global route                  6:48        0 overflow; 185 antenna violations repaired to 0
                                          with 188 diodes and 80 jumpers
detailed route                58:06       0 violations after three antenna rounds
final report and GDS          about 4
parasitics of the base        about 2     (``--only parasitics``)
timing ECO, round 1           about 20    below
whole sign-off run            56          below
own checks                    about 10    all pass
============================  ==========  ==================================================

The ECO's own lines (``6_0_eco_timing.log``)::

    before slow  setup WNS  -1.152 ns  TNS   -15.72 ns  hold WNS  -0.228 ns
    before fast  setup WNS   3.477 ns  TNS     0.00 ns  hold WNS  -0.091 ns
    eco: 10 clock sinks on upper-level nets buffered
    eco: mean arrival clk 2.934 ns, axi_clk 3.283 ns (slow)
    eco: delay behind clock_root_drive: mean arrival clk 3.100 ns, axi_clk 3.283 ns
    eco: delay behind clock_root_drive: mean arrival clk 3.288 ns, axi_clk 3.283 ns
    eco: 126 SRAM outputs and 121 SRAM inputs buffered across their macro
    eco: 27 drivers near their slew or load limit: 24 upsized, 3 buffered
    eco: 424 cells added, 1080 nets rerouted
    repair slow  setup WNS   0.047 ns  TNS     0.00 ns  hold WNS   0.288 ns
    repair fast  setup WNS   3.323 ns  TNS     0.00 ns  hold WNS   0.100 ns

The worst endpoints before the ECO were ``marker_timing.delay_b`` (-1.15 ns)
and the correlator's panel ``index`` and ``armed`` registers (-0.56 ns); the
accumulators and rotator products that failed in closure-4 were no longer
among them.

Sign-off (``signoff run signoff/mps.toml``): SIGNOFF FAIL, 26 checks pass
(drc in 2,812 s, lvs, rtl, equiv, gatesim, crossings, structure, clocks,
routing, antenna, grid, power 97.8 mW, ir 0.217%, goals and the rest). The
tool's lines for what failed::

    fail setup/func/slow_1p08V_125C: -0.21795 ns (at least 0),
        pulse_control.base_delay[0]$_DFF_PN0_/Q to marker_timing.delay_b[29]$_DFFE_PN0P_/D;
        9 of 14644 endpoints miss, by 0.5399 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst
        gen_buffer[11].buffer.memory.memory/A_DIN[18] 1.195 ns (at most 0.5952)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[2],
        scan_in[5], scan_out[1], scan_out[2], scan_out[3] and 2 more
    fail cell_area_um2: 9.7388e+05, recorded as 9.035e+05 (within 1.81e+04)

The same SRAM pin failed slew at every corner and in both modes; the
``record`` check failed on eight figures recorded from closure-4, and three
pending rows of closure-4 had nothing left under them (hold and capacitance
now pass). Hold is met everywhere, worst +0.083 ns at the fast corner. Clock
skew 0.377 ns at slow (0.689 ns in closure-4).

Own checks on the same layout: reset X (all control outputs known after both
resets), scan shift (six chains, 6,910 scan cells, every bit out), floorplan
and pins (all pass), clock trees at slow and fast in both modes (mean arrivals
0.093 ns apart, bar 0.1 ns; SRAM lead 1.362 ns at slow; fanout 8 at most; no
clock pin over its slew limit), TopMetal2 empty.

Second ECO round, first run (closure-7)
---------------------------------------

``make eco-timing MPS_ECO_SOURCE=closure MPS_ECO_VARIANT=closure2`` with the
parasitics of closure-6 and the scripts of ``40cd19f``, which added buffers at
ports that meet logic directly. The ECO's lines::

    before slow  setup WNS  -0.218 ns  TNS    -0.54 ns  hold WNS   0.259 ns
    eco: mean arrival clk 3.373 ns, axi_clk 3.280 ns (slow)
    eco: 4 drivers near their slew or load limit: 3 upsized, 1 buffered
    eco: 10 ports buffered
    repair slow  setup WNS   0.055 ns  TNS     0.00 ns  hold WNS   0.287 ns

Sign-off of ``closure2`` (stopped during DRC once the rest had reported):
port_buffers passed, but

- structure, equiv and rtl failed on ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``:
  the script had moved each port off a net of its own name onto the buffer's
  output, and the written netlist read the old net as the port again, a loop;
- electrical failed on the same SRAM input (1.256 ns): the script had found
  it in the slew report but dropped it, because it looked the net up by a name
  without the database's escapes;
- setup failed by -0.173 ns on 4 endpoints, TNS -0.32 ns. The last cell of the
  worst path, a ``sg13g2_o21ai_1``, drove 120 fF into
  ``marker_timing.delay_b[29]/D`` at 1.79 ns of slew, with 0.66 ns of setup
  time; from placement the repair had seen 0.54 ns of slew there.

Each is mended in ``1f7af91``: the port keeps its net and the logic moves
(tied ports are left alone), nets are followed through the timer and an
unfollowed pin stops the ECO, a pin over 1.3 times its limit gets a buffer,
and the drivers of endpoints within 0.1 ns of a miss whose data slew is over
0.8 ns are mended. A trial on the closure2 layout with its parasitics found
the SRAM input and the two slow ``delay_b`` endpoints.

Second and third ECO rounds (run closure-8)
-------------------------------------------

Scripts of ``1f7af91``, in the clone of closure-6: round 2 again from the
closure-6 layout with its parasitics (variant ``closure2``, replacing the
layout of closure-7), sign-off's parasitics of it (``--only parasitics``),
then round 3 (variant ``closure3``), and the whole sign-off run on it. The
ECOs' own lines::

    round 2 (closure2)
    before slow  setup WNS  -0.218 ns  TNS    -0.54 ns  hold WNS   0.259 ns
    eco: gen_buffer[11].buffer.memory.memory/A_DIN[18] at 1.20 against 0.60:
         gen_buffer\[11\].buffer.write_word\[18\]$_DFF_PN0_ sg13g2_sdfrbpq_1 buffered by electrical_0
    eco: 10 drivers near their slew or load limit: 8 upsized, 2 buffered
    eco: marker_timing.delay_b[29]$_DFFE_PN0P_/D at -0.22 ns of slack with 1.79 ns of slew:
         _154425_ sg13g2_o21ai_1 buffered by electrical_0
    eco: 3 drivers of slow endpoints: 1 upsized, 2 buffered
    eco: 8 ports buffered
    eco: 24 cells added, 125 nets rerouted
    repair slow  setup WNS   0.036 ns  TNS     0.00 ns  hold WNS   0.287 ns

    round 3 (closure3), with the parasitics of closure2
    before slow  setup WNS  -0.073 ns  TNS    -0.15 ns  hold WNS   0.290 ns
    eco: 1 drivers near their slew or load limit: 1 upsized, 0 buffered
    eco: 1 drivers of slow endpoints: 1 upsized, 0 buffered
    eco: 2 cells added, 26 nets rerouted
    repair slow  setup WNS   0.081 ns  TNS     0.00 ns  hold WNS   0.290 ns

(``insert_buffer`` appends a number to the names it is given, so the two
``electrical_0`` above are different cells; the log repeats the name it asked
for.)

Sign-off of ``closure3`` (``signoff run signoff/mps.toml --record``):
electrical, structure, equiv and rtl now pass, and hold is met everywhere.
Setup still fails::

    fail setup/func/slow_1p08V_125C: -0.10517 ns (at least 0),
        phase_solver.step[0]$_DFFE_PN0P_/Q to phase_solver.cordic.x[25]$_DFF_PN0_/D;
        6 of 14644 endpoints miss, by 0.2599 ns in all

The CORDIC registers sit behind the clock gate
``phase_solver.cordic.vector_gate``; their clock arrives at 3.109 ns, the
launching ``step`` register's at 3.516 ns, so the path loses 0.41 ns to skew
before its 26-bit ripple carry. Before round 3 the same endpoint read
-0.03 ns; round 3 resized five cells on these paths, which its own view put at
+0.081 ns, and the routed result was -0.105 ns. A session that loads the
closure3 layout with sign-off's parasitics and the flow's SDC reads the same
-0.11 ns, so the gap lies in the round's estimate of the nets it rerouted, not
in the timer.

The rest of the run: SIGNOFF FAIL with 27 checks passing (drc in 3,405 s,
lvs, rtl, equiv, gatesim, crossings, structure, clocks, electrical, routing,
antenna, grid, power 97.8 mW, ir 0.215%, goals), ``record`` not applicable
because the run recorded its figures (``--record``, now in
``runs/signoff.csv``). Hold +0.099 ns at the fast corner; clock skew 0.376 ns;
56,346 placed cells. The own checks were not run on this layout.

A fourth round (``a2fb1f8``) delays the CORDIC clock gate, which the ECO now
does for any clock gate whose registers capture misses from outside their
group while every path they launch outside it has 0.4 ns of room; a trial on
closure3 with its parasitics picked that one gate of 130.

Fourth ECO round (run closure-9)
--------------------------------

Scripts of ``a2fb1f8``, round 4 on the closure3 layout with the parasitics of
closure-8, then the whole sign-off run (``--record``) and the own checks. The
ECO's lines::

    before slow  setup WNS  -0.105 ns  TNS    -0.26 ns  hold WNS   0.288 ns
    eco: phase_solver.cordic.vector_gate.gate: 110 registers capture from outside at -0.105 ns
         and launch to outside with more than 0.4 ns, clock delayed by gate_skew_0
    eco: 1 of 130 clock gates delayed
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 9 cells added, 28 nets rerouted
    repair slow  setup WNS   0.101 ns  TNS     0.00 ns  hold WNS   0.288 ns
    repair fast  setup WNS   3.296 ns  TNS     0.00 ns  hold WNS   0.101 ns

Sign-off's timing on the closure4 layout (``timing/*/sta.tsv``): worst setup
+0.024 ns at the slow corner (``gen_rotator[3].rotator.sine[3]`` to
``low_qs[18]``), worst hold +0.100 ns at the fast corner; ``slack`` passes all
42 items.

The whole sign-off run on closure4 (``signoff run signoff/mps.toml --out
build/signoff/closure4 --record``) ended::

    PASS  drc          3 of 3 items passed, 3984 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had no locked copy to compare with in the clone, which lies outside
the project's folder; the landing checks run it on the checkout. Figures:
56,355 placed cells, 974,725 um2 of cells, 61.9% routed utilization, 3.109 m of
wire, 97.9 mW, IR drop 0.215%, clock skew 0.376 ns, port skew 0.192 ns.

Own checks on closure4 (``make -k own-checks``), all pass: reset X; scan shift
(six chains, 6,910 scan cells, every bit out); floorplan and pins; clock trees
at slow and fast in func and shift (mean arrivals 0.098 ns apart at slow,
0.094 ns at fast, bar 0.1 ns; SRAM lead 1.368 ns at slow; largest fanout 8; no
clock pin over its slew limit); TopMetal2 empty.

Setup is met by 0.024 ns. The rounds' own estimates were 0.15 to 0.19 ns
better than sign-off's reading after rerouting (closure-7, closure-8), so a
rebuild from the sources may need one more round; ``make signoff`` has not run
the four rounds as one command.

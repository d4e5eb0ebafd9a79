Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (1.08 V, 125 C) with the sign-off constraints of the func mode, 5%
derate and 0.22 ns setup uncertainty, ideal clocks and parasitics estimated
from placement. Hold before the clock tree is not meaningful and is given only
for completeness. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-1
     - ``2c46e90``
     - synthesis, stock multipliers
     - 
     - 
     - 
     - 
     - 
     - 44,107
     - 688,866
   * - place-4
     - ``2c46e90``
     - detailed placement, stock multipliers
     - -0.073
     - -0.47
     - -0.565
     - not routed
     - not routed
     - 
     - 
   * - synth-5
     - ``2c46e90``
     - synthesis, Booth multipliers
     - 
     - 
     - 
     - 
     - 
     - 37,754
     - 622,020
   * - place-5
     - ``e2c41d2``
     - detailed placement, Booth multipliers
     - -0.117
     - -1.72
     - -0.561
     - not routed
     - not routed
     - 47,228
     - 788,779
   * - cts-1
     - before ``11047b4``
     - clock tree, global route (no detailed route)
     - -3.005
     - -77.0
     - +0.047 (fast)
     - 0
     - not routed
     - 51,261
     - 898,404

   * - cts-4
     - ``a89d9c3``
     - clock tree
     - -0.307
     - -4.14
     - +0.050 (fast)
     - not routed
     - not routed
     - 50,102
     - 889,386
   * - grt-4
     - ``a89d9c3``
     - global route with repair, stopped (GRT-0116)
     - -0.426 (global-route estimate)
     - -26.5
     - 
     - 0 before repair, congestion after it
     - not routed
     - 52,132
     - 
   * - route-5
     - ``9bc5156``
     - detailed route, GDS; whole sign-off run ``base``
     - -0.883 (extracted)
     - -34.86
     - -0.110 (slow), -0.201 (shift)
     - 0
     - 0
     - 51,529
     - 897,240
   * - closure-2
     - ``d668f07``
     - timing ECO (eco-2) on route-5; whole sign-off run, stopped in DRC
     - -0.326 (extracted)
     - -11.03
     - -0.006 (fast)
     - 
     - 0 (router)
     - 
     - 
   * - closure-4
     - ``6d14265``
     - timing ECO (eco-4) on route-5; whole sign-off run
     - -0.321 (extracted)
     - -10.04
     - -0.071 (fast)
     - 
     - 0
     - 51,852
     - 903,499
   * - closure-5
     - ``db5fccb``
     - second ECO round (eco-5) on closure-4; sign-off timing and layout checks only
     - -0.357 (extracted)
     - -7.58
     - +0.034 (fast)
     - 
     - not run
     - 
     - 
   * - synth-6
     - ``efeb189``
     - synthesis, registered slot select, two-step rotator products
     - 
     - 
     - 
     - 
     - 
     - 42,792
     - 685,841
   * - place-6
     - ``efeb189``
     - detailed placement (clean clone, ``make signoff``)
     - -0.040
     - -0.06
     - -0.561
     - not routed
     - not routed
     - 
     - 
   * - cts-6
     - ``efeb189``
     - clock tree
     - -0.047
     - -0.05
     - +0.050 (fast)
     - not routed
     - not routed
     - 
     - 
   * - route-6
     - ``efeb189``
     - global route (0 overflow), detailed route, GDS
     - -1.152 (extracted, read by the ECO)
     - -15.72
     - -0.091 (fast)
     - 0
     - 0 (router)
     - 
     - 
   * - closure-6
     - ``efeb189`` (ECO scripts of ``fed6e33``)
     - timing ECO on route-6; whole sign-off run, own checks
     - -0.218 (extracted)
     - -0.54
     - +0.083 (fast)
     - 
     - 0
     - 56,298
     - 973,883
   * - closure-7
     - ``40cd19f``
     - second ECO round on closure-6; sign-off stopped in DRC
     - -0.173 (extracted)
     - -0.32
     - 
     - 
     - not run
     - 
     - 
   * - closure-8
     - ``1f7af91``
     - second and third ECO rounds on closure-6; whole sign-off run
     - -0.105 (extracted)
     - -0.26
     - +0.099 (fast)
     - 
     - 0
     - 56,346
     - 974,567
   * - closure-9
     - ``a2fb1f8``
     - fourth ECO round on closure-8; whole sign-off run (SIGNOFF PASS), own checks
     - +0.024 (extracted)
     - 0.00
     - +0.100 (fast)
     - 
     - 0
     - 56,355
     - 974,725
   * - synth-7
     - ``1c7f281``
     - hierarchical synthesis for the cells by unit (``make synth-units``)
     - 
     - 
     - 
     - 
     - 
     - 46,335 (by unit)
     - 713,650
   * - cts-7
     - ``496e568`` (tree stage only)
     - clock tree on the place-6 placement, clock wires estimated on Metal4
     - +0.077
     - 0.00
     - +0.050 (fast)
     - not routed
     - not routed
     - 
     - 
   * - place-7
     - ``496e568``
     - SRAM registers placed first, placement, clock tree with branch balance, global route
     - +0.079 (tree); -0.762 (global route)
     - 0.00; -112.80
     - +0.041 (fast, tree)
     - 0
     - not routed
     - 55,822
     - 
   * - closure-10
     - ``a5c500a``
     - ``make signoff`` from a clean clone; stopped after placement by the floorplan check (7 address registers 50 to 54 um from their pins)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - closure-11
     - ``b597464``
     - ``make signoff`` from a clean clone; placement, tree, then global route stopped with 23 overflows (GRT-0116)
     - +0.053 (tree)
     - 0.00
     - +0.050 (fast, tree)
     - 23
     - not routed
     - 
     - 
   * - closure-12
     - ``d6f7d51``, ECO of ``ead47a2``
     - ``make signoff`` from a clean clone; base routed, first ECO round; whole sign-off run on it (FAIL: slack), own checks
     - -1.230 (base, extracted); -0.604 (round 1, extracted)
     - -11.99; -0.81
     - +0.082 (fast, round 1)
     - 0
     - 0
     - 56,228
     - 971,363
   * - closure-12 (round 4)
     - ``d6f7d51``, ECO of ``ead47a2``
     - the same ``make signoff``: four ECO rounds, whole sign-off run on ``closure4`` (SIGNOFF FAIL: slack only; 29 pass, lock and DRC among them), own checks (one SRAM register at 51.9 um)
     - -0.043 (extracted)
     - -0.04
     - +0.083 (fast)
     - 
     - 0
     - 56,268
     - 971,950
   * - eco-blanking-2
     - ``d5616bd``
     - blanking ECO (revised patch) on the routed closure4 variant of ``efeb189``; sign-off equiv, structure, frozen, parasitics and slack, own scan and clock checks
     - +0.005 (extracted)
     - 0.00
     - +0.100 (fast)
     - 
     - 0 (router)
     - 56,425
     - 
   * - eco-blanking-3
     - ``4bf2842``
     - blanking ECO on the routed closure4 variant of closure-12 (``d6f7d51``); whole mps_eco sign-off run (SIGNOFF FAIL: the base's setup endpoint, and record without a row), own checks, views-2
     - -0.043 (extracted)
     - -0.04
     - +0.083 (fast)
     - 
     - 0
     - 
     - 973,300
   * - closure-13
     - ``322f07a``
     - ``make signoff`` from a clean clone beside the locked limits, nothing pulled in; four ECO rounds, whole sign-off run on ``closure4`` (SIGNOFF FAIL: slack only; 29 pass, lock and DRC among them), own checks all pass
     - -0.060 (extracted)
     - -0.07
     - +0.083 (fast)
     - 0
     - 0
     - 
     - 972,190
   * - c13closure5
     - ``322f07a`` and the register skew of ``86d60d2``
     - one ECO round with useful skew at 20 registers on closure-13's ``closure4``, four threads; whole sign-off run SIGNOFF PASS (30 checks, lock and DRC among them), own checks all pass
     - +0.085 (extracted)
     - 0.00
     - +0.083 (fast)
     - 
     - 0
     - 
     - 
   * - views-3
     - ``19c3989``
     - hand-off views of ``c13closure5`` (``make views``) and their read-back (``make views-check``): 46 of 46 items pass
     - +0.085 (SDC view, slow)
     - 
     - +0.083 (fast, shift)
     - 
     - 
     - 
     - 

   * - closure-14
     - ``19c3989``
     - ``make signoff`` from a clean clone beside the locked limits, nothing pulled in; five ECO rounds, whole sign-off run on ``closure5``: SIGNOFF PASS (30 checks, lock and DRC among them), own checks all pass; the ECO revision beside it (75 cells changed, mps_eco SIGNOFF FAIL on record alone, 29 pass; its own checks pass); release run of mps PASS, views-4 46 of 46; after it a whole --record run of mps_eco and its release run PASS, views-5 46 of 46; a scratch DRC with the density rules fails 12 of them
     - +0.085 (extracted)
     - 0.00
     - +0.083 (fast)
     - 0
     - 0
     - 56,302
     - 972,558
   * - closure-15
     - ``dce5388``
     - release 1.0: ``make signoff`` from a clean clone beside the locked limits, nothing pulled in, exit 0; every database byte for byte closure-14's; mps SIGNOFF PASS (30 checks, lock judged) and mps_eco SIGNOFF PASS (30 checks, lock N/A), own checks of both pass; release runs of both PASS; views-6 and views-7 46 of 46 each
     - +0.085 (extracted)
     - 0.00
     - +0.083 (fast)
     - 0
     - 0
     - 56,302
     - 972,558
   * - cts-8
     - ``9868bca`` (tree stage only)
     - clock tree on release 1.0's placement with the 6.666 ns constraints, three threads; clk registers 0.415 ns apart at slow
     - -0.491 (6.666 ns)
     - -31.87
     - +0.050 (fast)
     - not routed
     - not routed
     - 54,269
     - 
   * - cts-11
     - ``9287cae`` (tree stage only)
     - the same with the tree balance (cts-10 gave the same database); clk registers 0.137 ns apart at slow, 0.109 ns at fast
     - -0.473 (6.666 ns)
     - -31.99
     - +0.063 (fast)
     - not routed
     - not routed
     - 54,513
     - 
   * - grt-11
     - ``9287cae``
     - global route of cts-11; clk registers 0.506 ns apart with the global route's parasitics (release 1.0's tree 0.620 ns), the excess in the pin channels
     - -1.267 (global-route estimate, 6.666 ns)
     - -338.61
     - -0.196 (fast)
     - 0
     - not routed
     - 
     - 
   * - fanout-0
     - ``efeb189`` RTL, flow of ``6ce8d76``
     - detailed placement at 6.666 ns, frozen outline; reference for fanout-1
     - -1.367
     - -3.36
     - -0.548
     - not routed
     - not routed
     - 53,691
     - 870,997
   * - fanout-1
     - ``71e5215``
     - detailed placement at 6.666 ns, frozen outline; pulse copies by destination and switch rounds held as sums; floorplan check 23 of 23
     - -0.172
     - -0.52
     - -0.546
     - not routed
     - not routed
     - 53,266
     - 879,487
   * - cts-12
     - ``050c6d6`` with a channel repeater step (not committed)
     - tree stage of cts-11's placement with 20 clock repeaters in the vertical channels; clk registers 0.280 ns apart at slow, 0.172 ns at fast
     - -0.489 (6.666 ns)
     - -39.07
     - +0.033 (fast)
     - not routed
     - not routed
     - 54,618
     - 
   * - grt-12
     - as cts-12
     - global route of cts-12 without repair; clk registers 0.748 ns apart with the global route's parasitics; dropped
     - -1.223 (global-route estimate, 6.666 ns)
     - -352.38
     - -0.202 (fast)
     - 0
     - not routed
     - 
     - 
   * - grt-13
     - ``9c616b5``
     - global route of cts-11 without repair, clock nets on Metal4 and Metal5; clk registers 0.241 ns apart at slow and 0.178 ns at fast with the global route's parasitics
     - -1.227 (global-route estimate, 6.666 ns)
     - -341.02
     - -0.017 (fast)
     - 0
     - not routed
     - 
     - 
   * - grt-14
     - ``9c616b5``
     - global route without repair of the current flow's tree database on the floorplan with edge channels; clk registers 0.203 ns apart at slow and 0.163 ns at fast; axi_clk mean 0.126 ns after clk at slow
     - -1.343 (global-route estimate, 6.666 ns)
     - -171.70
     - +0.019 (fast)
     - 0
     - not routed
     - 
     - 
   * - r10-150
     - ``9868bca`` (sign-off of release 1.0's ``closure5``)
     - ``signoff run signoff/mps_150.toml --only`` the timing and constraint checks on release 1.0's judged layout; ``slack`` fails, the rest pass
     - -0.519 (extracted, 6.666 ns)
     - -154.53
     - +0.083 (fast)
     - 0
     - 0
     - 56,302
     - 972,558
   * - r11-place-0
     - working tree of ``3fc3f17``, region off
     - release 1.0's netlist placed, tree and global route at 6.666 ns; global route stopped on congestion (68 overflows at the east column's upper pin channel mouth)
     - -0.320 (tree stage)
     - -20.41
     - +0.048 (fast)
     - 68
     - not routed
     - 
     - 
   * - r11-place-1
     - working tree of ``3fc3f17``
     - the same with the pin channels an exclusive region in global placement; global route stopped with 24,420 overflows over the top SRAM row
     - -1.287 (tree stage)
     - -35.77
     - +0.053 (fast)
     - 24,420
     - not routed
     - 
     - 
   * - r11-c
     - ``aa03387``
     - pulse copies, carry trees, tree balance, edge channels, registers out of the pin channels, repair at global route; global route after repair
     - -1.297 (global route)
     - -11.91
     - -0.310 (fast)
     - 0
     - not routed
     - 
     - 
   * - r11-d
     - ``a669844``
     - r11-c with the CORDIC's prefix negation; tree stage +0.044 ns (TNS 0), global route before repair -0.579 ns, after repair as given
     - -0.085 (global route)
     - -1.11
     - -0.164 (fast)
     - 0
     - see the grade record
     - 
     - 
   * - r11-e
     - r11-d's tree, global route of ``01d099e``; sign-off at ``a01c0b9``
     - routed, one ECO round (``closure``); ``signoff run --release`` of ``mps`` and ``mps_150`` SIGNOFF PASS; own checks pass
     - +0.028 (extracted, 6.666 ns); +0.632 at 7.27 ns
     - 0
     - +0.025 (fast, shift)
     - 0
     - 0
     - 56,446
     - 999,435
   * - r11-f
     - ``380e808``
     - first release run: ``make signoff`` from a clean clone; r11-e's databases byte for byte; ``mps`` and ``mps_150`` SIGNOFF PASS, ``mps_eco`` ended by the session stop and rerun alone on its databases: SIGNOFF PASS (two commands)
     - +0.028 (extracted, 6.666 ns); +0.632 at 7.27 ns
     - 0
     - +0.025 (fast, shift)
     - 0
     - 0
     - 56,446
     - 999,435
   * - r11-g
     - ``cde4194``
     - release 1.1: ``make signoff`` from a clean clone, exit 0; r11-e's databases byte for byte; ``mps``, ``mps_150`` and ``mps_eco`` SIGNOFF PASS, own checks of both layouts pass
     - +0.028 (extracted, 6.666 ns); +0.632 at 7.27 ns
     - 0
     - +0.025 (fast, shift)
     - 0
     - 0
     - 56,446
     - 999,435
   * - views-8
     - ``663cd0f``
     - plain SDC views of r11-g's ``closure`` and ``blanking`` (``make views``, ``make views-check-sdc``), one per mode, grade and corner: 36 of 36 and 24 of 24 items pass; release 1.1's copies pass 0 of 36 with the new read-back; a panel delay 0.5 ns later and a ``source`` line each fail
     - +0.632 (SDC view, slow); +0.028 at 6.666 ns
     - 
     - +0.025 (fast, shift)
     - 
     - 
     - 
     - 
   * - eco-metal-1
     - ``9a0d68f``
     - metal-only blanking patch on the spares of the release 1.2 base's tree stage (not routed); sign-off frozen and equiv pass, 0 cells changed, 128 nets rerouted
     - +2.84 (new paths, placement estimate)
     - 
     - +0.17 (new paths, fast)
     - 
     - 0 (scratch route)
     - 55,432
     - 
   * - eco-metal-2
     - ``557a1fe``
     - metal-only blanking patch on r12-b's routed base (not its timing round), ``make eco-blanking`` end to end; the scratch route left 10 shorts at spare pins, then 0 after one release round; 133 nets rerouted, 3 nets over the antenna rule
     - +0.523 (extracted); +2.660 new paths
     - 0
     - +0.035 (fast); +0.119 new paths
     - 
     - 0
     - 
     - 
   * - eco-metal-3
     - ``cf50b45``
     - as eco-metal-2 with held nets on spare pins released in the first round and three spare diodes: 0 violations in one round, 146 nets rerouted; sign-off frozen, equiv, routing and slack pass, antenna fails on 1 net, electrical fails on the base's own slew and port items
     - +0.523 (extracted); +2.670 new paths
     - 0
     - +0.035 (fast); +0.117 new paths
     - 
     - 0
     - 
     - 
   * - r12-place-1
     - ``3e8969f``
     - detailed placement with 52 spare groups; the scan check stopped on tie nets named as their tie cells
     - -0.020
     - -0.03
     - -0.546
     - not routed
     - not routed
     - 
     - 
   * - r12-place-2
     - ``45df7da``
     - clock tree, spare clusters between the SRAM columns; stopped at global route after the review
     - +0.028
     - 0.00
     - +0.216
     - not routed
     - not routed
     - 
     - 
   * - r12-a
     - ``4bb2b72``
     - routed, spares at the read select registers; extraction read one tie net open
     - -0.252 (global route, 6.666 ns)
     - -1.47
     - +0.226
     - 0
     - 0
     - 57,224
     - 
   * - r12-b
     - ``a8e6855``
     - routed base, sign-off's extraction at 6.666 ns; clock slew 171 ps and clk skew 0.331 ns; timing round stopped
     - +0.096
     - 0.00
     - +0.036
     - 0
     - 0
     - 
     - 
   * - r12-c
     - ``e56c191``
     - routed base with trunk registers moved to leaves, sign-off's extraction at 6.666 ns; clk skew 0.283 ns
     - +0.051
     - 0.00
     - 
     - 0
     - 0
     - 
     - 
   * - eco-metal-4
     - ``fd65efe``
     - metal-only patch on r12-c's judged layout: 51 spares, 141 nets rerouted, 0 cells changed; frozen, equiv, routing and slack pass, two antenna breaks
     - +0.639
     - 0.00
     - +0.064 (fast, shift)
     - 
     - 0
     - 
     - 
   * - r12-d
     - ``68db93e``
     - routed base with the AXI port held during a core reset and the clear arcs in repair, sign-off's extraction at 6.666 ns
     - +0.081
     - 0.00
     - +0.010 (fast)
     - 0
     - 0
     - 
     - 
   * - r12-d closure
     - ``68db93e``
     - one timing round (267 cells added); sign-off 28 of 30 at both grades, antenna (1 net) and slew miss; clk skew 0.251 ns
     - +0.078
     - 0.00
     - +0.075
     - 
     - 0
     - 
     - 
   * - eco-metal-5
     - ``68db93e``
     - metal-only patch on r12-d's judged layout: 0 cells changed, 162 nets rerouted; frozen, equiv pass, five antenna nets and slew miss
     - +0.581 (7.27 ns)
     - 0.00
     - +0.075
     - 
     - 0
     - 
     - 
   * - r12-e1
     - ``b002d8c``
     - timing round on r12-d's routed base with its own extraction inside the round's session: antenna and slew met at both grades, routing failed on 9,749 minimum-area violations (patches dropped by the extraction); stopped before DRC ended
     -
     -
     -
     -
     -
     -
     -
   * - r12-e closure
     - ``026cbea``
     - timing round on r12-d's routed base, extracted from a written copy: 267 cells, then one pass of 4 cells; SIGNOFF PASS at both grades (30 checks) once r12-d's rows were removed
     - +0.078
     - 0.00
     - +0.007
     -
     - 0
     -
     -
   * - eco-metal-6
     - ``026cbea``
     - metal-only patch on r12-e's judged layout: 0 cells changed, 161 nets rerouted; frozen, equiv, routing, record pass; three antenna nets and 11 slew pins over at slow (worst 1.041 ns)
     - +0.581 (7.27 ns)
     - 0.00
     - +0.007
     -
     - 0
     -
     -
   * - eco-metal-7
     - ``4c3f3c6``
     - metal-only patch on r12-e's judged layout with spare diodes at the gates that its detailed routes left over the antenna rule (three, second pass): 0 cells changed, 165 nets rerouted; 29 checks pass, no antenna net; 11 slew pins over at slow (worst 1.041 ns)
     - +0.581 (7.27 ns)
     - 0.00
     - +0.007
     -
     - 0
     -
     -

Records
-------

- Trial synthesis and the rotator lane count (synth-1, synth-5)
- First placements (place-1 to place-5)
- Bench, coverage and mutants
- Floorplan generator and landing checks on bad inputs
- Clock tree and global route, first run (cts-1)
- Clock tree and global route, second run (cts-4, grt-4)
- Own checks of the final layout: clock tree and TopMetal2
- First routed layout (route-5)
- Timing ECO on the routed layout (eco-2, eco-4; sign-off runs closure-2 and closure-4)
- Pipelined slot select and rotator products, and a whole ``make signoff`` (synth-6 to closure-9)
- Timing from the tree stage, and a whole ``make signoff`` (cts-7 to closure-12)
- Hand-off views of the closure-9 layout (views-1)
- Blanking ECO on the routed base (eco-blanking-1 to eco-blanking-3, views-2)
- A whole ``make signoff`` of one commit, and useful skew at single registers (closure-13, c13closure5, views-3)
- Release run: one ``make signoff`` of commit ``19c3989`` (closure-14)
- Density fill trials on the signed-off base (fill-1 to fill-4)
- Release 1.0: one ``make signoff`` of commit ``dce5388`` (closure-15)
- Pulse copies by destination, and switch rounds held as sums (fanout-0, fanout-1)
- The 150 MHz grade: causes at their stages (r10-150 to r11-e)
- Faster adders for the 150 MHz grade (adders-1 to adders-13)
- Clock tree, register skew at the gated branches (cts-8 to cts-12, grt-11 to grt-14)
- Release 1.1: sign-off of run r11-e's layout, and the release runs (r11-e, r11-f, r11-g)
- Plain SDC views of release 1.1 (views-8)
- Metal-only blanking ECO on the spare cells (eco-metal-1)
- Metal-only blanking ECO on the routed base (eco-metal-2 to eco-metal-4)
- Release 1.2: spare cells, the slew limit and the base with spares (r12-place-1 to r12-c)
- Core reset alone: the AXI port held, and the reset assertion timed (r12-d, eco-metal-5)
- The timing round judged on its own routes (r12-e, eco-metal-6)
- The patch's antenna rule judged on its detailed routes (eco-metal-7)

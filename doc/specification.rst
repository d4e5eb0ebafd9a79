Specification
=============

Design
------

The multi-panel synchronizer (``mps``) is the receive front end of the panel
controller in a phased-array weather radar. It takes the 16-bit I/Q samples of
eight antenna panels, each with an H and a V channel, from the link hub at four
channel samples per cycle. It measures each panel's delay from its pulse
marker, correlates each channel's coupled transmit burst against a stored
reference, and solves each channel's burst phase pulse by pulse with one CORDIC
for all channels. Sixteen single-port SRAMs delay the samples so that the
panels line up and the phase is known before the pulse leaves the buffers. Four
rotator lanes then remove each channel's phase, and the eight panels of each
polarization are summed into one dual-polarization beam sample of 20-bit I and
Q every four cycles. The block is one flat macro on IHP SG13G2 at 137.5 MHz,
with an AXI4-Lite register port on a synchronous half-rate clock. What is seen
at the ports and in the registers is given in the interface specification, and
this document describes how the block is built.

Data path
---------

The units below are listed in data-flow order. Each is one module in its own
file.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Unit
     - Module
     - Placement
   * - Ingress
     - ``mps_ingress``
     - Logic field, under the lane pins
   * - Pulse control
     - ``mps_pulse_control``
     - Logic field, beside the solver
   * - Pulse copies
     - ``mps_pulse_copy``
     - Beside the unit that each copy serves
   * - Marker timing
     - ``mps_marker_timing``
     - Logic field, under the marker pins
   * - Correlator
     - ``mps_correlator``
     - Logic field, beside the ingress
   * - Phase solver
     - ``mps_phase_solver``, ``mps_cordic``, ``mps_negate``
     - Logic field, west of the register file
   * - Pulse buffers
     - ``mps_pulse_buffer``, ``mps_sram_256x32``
     - SRAM field and its pin channels
   * - Lane select
     - ``mps_lane_select``
     - Logic field, along the top of the SRAM field
   * - Rotators
     - ``mps_rotator``
     - Logic field, lane ``l`` above SRAM column ``l``
   * - Beam sum
     - ``mps_beam_sum``
     - Logic field, west end under the beam pins
   * - Register file
     - ``mps_regs``
     - Logic field, east end under the AXI pins
   * - Wrappers
     - ``mps_sram_256x32``, ``mps_clock_gate``, ``mps_reset_sync``
     - With their users

The number of rotator lanes, ``LANES``, is 4 as built. The architecture allows
2 to 4, with the hub interface, ingress, correlator and SRAM columns four lanes
wide at every value, and the choice of 4 rests on the trial synthesis cell
count given in the run records. Every figure in this document is for
``LANES = 4``.

Cycle numbers count ``clk`` cycles at the pins. The beat of slot ``s`` in
global round ``n`` is on the pins in cycle ``4n + s``. Inside the block a beat
is counted one cycle later, in the cycle in which it sits in the ingress
register. Internal round ``r``, phase ``k`` is that cycle for the beat of slot
``k`` in round ``r`` of the pulse, so the accepted trigger is in internal round
0, phase 0. The solver and switch timing is given in internal rounds.

Ingress
~~~~~~~

The ingress registers ``pnl_i``, ``pnl_q``, ``pnl_valid``, ``pnl_marker`` and
``pnl_trigger`` directly at the pins, with no logic in front of the registers.
The trigger register also has copies beside the units that use it, described
under Pulse copies.
It keeps the slot count, which the first trigger after a core reset starts and
which then runs freely. A lane whose valid bit is low is replaced by zero
behind the register, so the buffers and the correlator see the same zero, and
the lane is counted as missing. Beats before the first trigger are neither
stored nor counted. The registered lanes feed one write register per SRAM
column and the correlator.

Pulse control
~~~~~~~~~~~~~

Pulse control accepts a trigger on a slot 0 beat and counts the others as
misaligned. It raises a one-cycle trigger strobe in internal round 0, phase 0
of every accepted trigger, runs the slot count and the pulse round counter,
and raises the solver start in internal round ``R_s``, phase 0. At
each panel's switch round it loads the panel's buffer delay ``B_p`` and range
bit and raises the panel's switch strobe, which reaches the panel's pin
channel.

Pulse control also holds the core's copy of the configuration and the apply
state (``pending``, ``taken``, ``cancelled``). The register file raises
``apply_request`` and ``staging_write`` from ``axi_clk`` registers for one
``axi_clk`` cycle, so each is seen at two ``clk`` edges. Its reset appears on
the core side as ``rf_reset``, which acts as a cancel while it is high. At each
``clk`` edge the first of these that applies is taken:

#. Core reset. The copy returns to the register reset values and the apply
   state is cleared.
#. Cancel, when ``staging_write`` or ``rf_reset`` is high while an apply is
   pending. ``pending`` is cleared and ``cancelled`` set, and no copy is made
   at this edge even with a trigger.
#. Copy, at an accepted trigger while an apply is pending. The staging set is
   copied, ``pending`` is cleared and ``taken`` set.
#. Request, when ``apply_request`` is high. ``pending`` is set, ``taken`` and
   ``cancelled`` are cleared.

The copied set is used by the pulse that the trigger starts, from its round 0.
Because a staging write changes the staging register at the same edge that
raises ``staging_write``, the cancel has to win over the copy at the next edge,
or the copy would hold the new value.

The copy holds each panel's switch round ``S_p`` as the clamped sum of the base
delay and the panel's offset, formed from the staging set when the copy is
made. The base delay and the offsets themselves are not kept in the core,
because the buffer delay at the switch is the only place they are used. This
keeps the sum out of the buffer delay path, which would otherwise add one
10-bit adder to the subtraction of ``d_p``.

Pulse copies
~~~~~~~~~~~~

A single trigger and slot count would drive every SRAM, rotator lane, the
correlator and the solver across the whole die, so each of these units has its
own copy of the ingress trigger register and of the slot count (``running``
and ``phase``), which take the same values as the originals in every cycle.
Synthesis would merge the equal trigger registers, so each copy and the
ingress trigger are kept (``keep``). The copy decodes the trigger and the slot
strobes from its own registers.

.. list-table:: Pulse copies
   :header-rows: 1
   :widths: 38 30 32

   * - Instance
     - Serves
     - Registers
   * - ``gen_column[l].gen_band[b].pulse_copy``
     - The two SRAMs of column ``l`` in band ``b`` (channels ``8b + l`` and
       ``8b + 4 + l``)
     - Trigger, slot count, global round count (12 flops)
   * - ``gen_rotator[l].pulse_copy``
     - Rotator lane ``l``, round start
     - Trigger, slot count (4 flops)
   * - ``correlator_copy``
     - Correlator, trigger and slot
     - Trigger, slot count (4 flops)
   * - ``solver_copy``
     - Phase solver, trigger
     - Trigger, slot count (4 flops)

Marker timing, the lane select and the beam sum keep the trigger and strobes of
pulse control. The copies are placed freely. They are not SRAM registers, and
the SRAM register placement does not take them, because they drive no macro
pin and lie outside ``gen_buffer``.

Marker timing
~~~~~~~~~~~~~

The marker line of panel ``p`` is sampled only on the beats of slot ``p / 2``.
The first marker of a pulse in a round below ``W``, the marker window, sets
``d_p`` to that round. At window close each panel without a marker is flagged
missing and keeps its previous ``d_p``. The missing state is held from window
close to the next trigger, which the drop-out blanking of the ECO revision
relies on. Marker timing gives the correlator each panel's burst start,
``d_p + O`` rounds after the trigger.

Correlator
~~~~~~~~~~

The correlator has four add/subtract lanes, one per ingress lane, and 16
accumulators of 24-bit I and Q. Because each reference value is ±1±j, the
product with its conjugate reduces to additions and subtractions. Each channel
accumulates the 64 samples from its panel's burst start, with the arithmetic
given under Correlation in the interface specification. The sums are cleared at
the trigger, stop at the solver start and stay stable until the next trigger
while the solver reads them. The accumulators are clock-gated outside the burst
windows. Each lane adds to the accumulator of the slot two cycles behind the
ingress register; that slot is held in a one-hot register of the pulse control,
advanced with the slot count, so that the select of the accumulator starts
from a register (a decode of the slot count took 1.4 ns of the worst path at
the slow corner, run closure-4). The beam sum takes its phase-1 start from the
same register.

Phase solver
~~~~~~~~~~~~

One CORDIC serves all 16 channels, taken in order at 20 cycles each. A channel
takes one cycle to select its sums, one to load them, 16 micro-rotations, one
to round and clamp the coefficients and one to write the results. The vectoring
rotations on the sums give the phase and magnitude, and the same
micro-rotations applied to a reference vector give the cosine and sine of the
negated phase in the same pass. The pending bank of 16 coefficient pairs
(12-bit cosine and sine, reset to 2047 and 0) is written only when the
magnitude passes the threshold rule. ``PHASE`` and ``MAGNITUDE`` are written
every time. The arithmetic, including the angle table, the gain constant and
the rounding, is given under Phase solver in the interface specification.

Pulse buffers
~~~~~~~~~~~~~

Each channel has one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` as a 256-word ring.
The sample of global round ``g`` is written at address ``g mod 256``, with I in
bits 31 to 16 and Q in bits 15 to 0. In the same round the SRAM is read at the
write address less ``B_p``, modulo 256, with the ``B_p`` that the panel's last
switch loaded from the ``d_p`` it kept. This holds with or without a marker in
the pulse, and for any pulse length.

Every SRAM makes one write and one read per round, in fixed cycles of its slot,
and is enabled only in those two cycles. The four SRAMs of a column are in the
four slots, so they take the column's write bus and read bus in turn, one cycle
each. For the sample of slot ``s`` in global round ``n``:

.. table:: SRAM schedule

   ====  ========  ==================  =================  ====================
   Slot  Channels  Write edge ends     Read edge ends     Read register loads
   ====  ========  ==================  =================  ====================
   0     0 to 3    cycle ``4n + 2``    cycle ``4n + 3``   end of ``4n + 4``
   1     4 to 7    cycle ``4n + 3``    cycle ``4n + 4``   end of ``4n + 5``
   2     8 to 11   cycle ``4n + 4``    cycle ``4n + 5``   end of ``4n + 6``
   3     12 to 15  cycle ``4n + 5``    cycle ``4n + 6``   end of ``4n + 7``
   ====  ========  ==================  =================  ====================

The read follows the write by one cycle, so a delay of 0 returns the sample
just written. At the largest delay of 255 the word read is the one that the
next round overwrites. The read register of each SRAM lies within 50 um of the
macro pins, with no logic in front of it, and its clock is gated outside its
read cycle. Address counters and enables are made in the pin channels from the
slot strobes and round count of the band's pulse copy in that column and each
panel's buffer delay. Every SRAM has its own enable, write and read
registers, because the strobes of different copies are separate nets.

Lane select
~~~~~~~~~~~

In each cycle, lane ``l`` takes the read register of channel ``4s + l`` from
column ``l``, where ``s`` is the slot read in the previous cycle. The selection
is an AND-OR of one-hot read selects, one per channel, and each read select is
its own net into the AND-OR. The result is registered beside the buffers.

Rotators
~~~~~~~~

Each of the four rotator lanes multiplies a 16-bit complex sample by the 12-bit
cosine and sine of its channel's active coefficients. Each 16 by 12 bit
product is formed in two cycles: the products of the sample with the signed
upper six bits and with the unsigned lower six bits of the coefficient are
registered, and their sum, the whole product, is registered in the next cycle.
The lane output register then takes the sum and difference of the four
products. A 16 by 12 bit product in one cycle missed the slow corner by up to
0.36 ns after layout (runs closure-4 and closure-5), while the register after
the sums held no logic, so the split leaves the latency as it was. Every lane then has a transfer register, because lanes
2 and 3 lie up to 1.5 mm from the beam sum and every lane must arrive in the
same cycle. Each lane's active bank holds the coefficients of the four channels
of its column and is loaded from the pending bank at each panel's switch.

Beam sum
~~~~~~~~

Lanes 0 and 2 carry the H channels and lanes 1 and 3 the V channels. The beam
sum adds the two lanes of each polarization over the four slots of a round,
which covers the eight panels. The result is rounded and shifted right by 11
bits as given under Beam output in the interface specification and loaded into
the output register with ``beam_valid``.

Register file
~~~~~~~~~~~~~

The register file is the AXI4-Lite slave and holds the staging set, the
``APPLY`` request and the event-count clear on ``axi_clk``. Every AXI input is
registered before use and every AXI output comes from a register. ``BVALID``
rises no earlier than the edge that performs the write. The ready registers
load low while the core's synchronized reset is asserted, and an accepted
read is performed only once that reset has ended. Core status, delays, phases,
magnitudes and coefficients are read directly from their ``clk`` registers,
which is a timed path because the clocks are synchronous.

Wrappers
~~~~~~~~

Kit cells are instantiated only in three wrappers. ``mps_sram_256x32`` ties
``A_DLY`` and every ``A_BM`` bit high and the BIST inputs low, and raises
``A_MEN`` only in the write and read cycles. ``mps_clock_gate`` holds one
``sg13g2_slgcp_1`` with ``GATE`` on the enable and ``SCE`` on ``scan_en``.
``mps_reset_sync`` is a two-stage synchronizer on its clock for both edges of
the reset, bypassed in ``scan_mode``.

Solver timing
-------------

The solver starts in internal round ``R_s = W + O + 64``, phase 0, where ``O``
is the burst offset. The last burst sample of a marker at the end of the window
has then been accumulated. Channel ``c`` is written at the edge that ends
internal round ``R_s + 5c + 5``, phase 0, and the 16 channels take 320 cycles,
80 rounds in all.

A switch at pulse round ``S_p`` copies the pending coefficients into the active
bank at the edge that ends internal round ``S_p + 1``, phase 0. That is the
last edge before the rotators multiply the slot 0 samples of round ``S_p``. A
switch therefore takes the new coefficients of channel ``c`` when
``S_p >= R_s + 5c + 5``. The later channel of panel ``p`` is ``2p + 1``, so the
panel runs coherently, with the phase of its own pulse, when

``S_p >= R_s + 10p + 10 = W + O + 64 + 10p + 10``

Because ``B_p = S_p - d_p`` and ``d_p < W``, the least buffer delay for
coherent operation is ``O + 75 + 10p`` rounds for a marker at the end of the
window, and ``W - 1 - d_p`` rounds more for an earlier marker. With all offsets
at 0, panel 7 sets the bound at ``BASE >= W + O + 144``. The buffer holds at
most 255 rounds, so every panel can run coherently at every marker position
only when ``W + O <= 111`` (at the reset window of 32, a burst offset up to
79).

A switch before this bound copies the pending coefficients as they were before
the new result, and the pulse is rotated with an old phase, normally that of
the previous pulse. For ``R_s + 10p + 5 <= S_p < R_s + 10p + 10`` only the V
channel of the panel is late.

Limits and errors
~~~~~~~~~~~~~~~~~

A delay out of range is clamped at the switch and flagged in the panel's
``DELAY`` register, as given under Switch in the interface specification. The
buffer address arithmetic needs no other guard, because the clamped delay is
always a legal ring offset.

An accepted trigger while the solver runs stops it at the edge that ends the
trigger's internal cycle, and nothing is written at that edge. The channel due
there and the channels after it keep their pending coefficients and their last
``PHASE`` and ``MAGNITUDE``, and the stop is counted (see Phase solver in the
interface specification). The correlator restarts with the new pulse.

A marker outside the window is ignored, and the panel is missing for the pulse,
as given under Markers in the interface specification. Its channels accumulate
no burst, so their sums and magnitudes are zero and their pending coefficients
stay as they were. The panel keeps its previous ``d_p``, so its buffer delay
stays as it was while the settings are unchanged.

Latency
-------

The sample of slot ``s`` in global round ``n`` passes these registers, each
loaded at the end of the pins cycle given. The cycles from the read edge on are
for ``B_p = 0`` and move ``4 B_p`` cycles later otherwise.

.. table:: Pipeline at ``LANES = 4``

   =====  ======================================  ===============================
   Stage  Register or edge                        End of cycle
   =====  ======================================  ===============================
   1      Ingress register                        ``4n + s``
   2      Write register                          ``4n + s + 1``
   3      SRAM write edge                         ``4n + s + 2``
   4      SRAM read edge                          ``4n + s + 3``
   5      Read register                           ``4n + s + 4``
   6      Lane select register                    ``4n + s + 5``
   7      Rotator partial product register        ``4n + s + 6``
   8      Rotator product register                ``4n + s + 7``
   9      Lane output register                    ``4n + s + 8``
   10     Transfer register                       ``4n + s + 9``
   11     Beam accumulator, slots 0 to 2          ``4n + 10`` to ``4n + 12``
   12     Beam output register, with slot 3       ``4n + 13``
   =====  ======================================  ===============================

The beam sample of round ``n`` is therefore on the beam ports in cycle
``4n + 14``. A slot 0 sample waits longest, 14 cycles plus ``4 B_p``, and a
slot 3 sample takes 11 cycles plus ``4 B_p``. The largest figure leaves four
cycles of the specification's latency limit unused.

Memories
--------

Each ``RM_IHPSG13_1P_256x32_c2_bm_bist`` is 416.64 by 118.78 um, with every
signal pin on Metal2 along its bottom edge and its supplies (``VDD!``,
``VDDARRAY!``, ``VSS!``) as vertical Metal4 stripes over its full height. The
16 macros take 0.792 mm2.

The figures below were read from the kit's Liberty models of the macro at the
slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners, for clock slews of 62 to
192 ps. Hold figures are for the sharpest data edge, which is the worst case.

.. list-table:: SRAM timing
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - ``A_CLK`` to ``A_DOUT``, up to 10 fF
     - 5.04 to 5.22 ns (5.19 ns at 107 ps slew and 10 fF, rising)
     - 1.85 to 1.91 ns
   * - Hold, ``A_ADDR`` and ``A_DIN``
     - 0.90 to 1.02 ns
     - 0.37 to 0.43 ns
   * - Hold, ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.42 to 0.57 ns
     - 0.19 to 0.28 ns
   * - Setup, ``A_ADDR`` and ``A_DIN``
     - -0.91 to -0.55 ns
     - -0.32 to -0.15 ns
   * - Setup, ``A_MEN`` and ``A_WEN``
     - 0.14 to 0.49 ns
     - 0.05 to 0.23 ns

The read data are registered at the edge that ends the cycle after the read
edge. The period less 0.22 ns of uncertainty and the clock-to-output derated by
5% (5.45 ns) leaves 1.60 ns. The derate on the clock paths that the SRAM and
the read register do not share takes roughly 0.2 ns more, which leaves about
1.4 ns for the wire and the register's setup. This is the reason for the 50 um
limit and for having no logic in front of the read register.

Without help, the address and data pins would fail hold by nearly their whole
hold time, because the registers that drive them sit close to the macro on the
same clock. The SRAM clock pins are therefore driven from their own branch,
split near the root, which arrives at least 1.0 ns before the clock of the
address and write registers at the slow corner. This early arrival covers most
of the slow-corner hold and adds 1.0 ns to the read path above. Input setup
keeps about 5 ns, because the setup of ``A_ADDR`` and ``A_DIN`` is negative and
that of the enables is below 0.5 ns. At the fast corner the early arrival
shrinks with the tree delay, and hold repair covers the rest. Up to 700 delay
cells are budgeted for it on the 640 address and data pins.

Clocks, resets and modes
------------------------

===========  =====================================  ============================
Clock        Period                                 Domain
===========  =====================================  ============================
``clk``      7.27 ns                                All but the register file
``axi_clk``  14.54 ns in the SDC, at most 14.55 ns  AXI4-Lite and register file
===========  =====================================  ============================

``axi_clk`` is ``clk`` divided by two outside the block. The SDC gives it
exactly twice the core period so that its edges stay aligned with those of
``clk`` in the timer. The two clocks are timed as one synchronous system, with
no synchronizer between them, and their trees are balanced against each other.

The AXI input and output delays are 7.3 ns each, and 7.3 plus 7.3 ns exceeds
the 14.55 ns period. No path may therefore run from an AXI input to an AXI
output, nor from an AXI input to a ``clk`` register, whose next edge comes 7.27
ns after the launching ``axi_clk`` edge. Every AXI input lands in an
``axi_clk`` register first and every AXI output comes from one.

``rst_n`` and ``axi_aresetn`` pass a two-stage synchronizer on their own clock
for both assertion and release. The pins may change at any time, so each is an
asynchronous input that reaches only the first stage of its synchronizer. The
constraints bound that wire (5 ns for ``rst_n``, 10 ns for ``axi_aresetn``,
without clock latency) and give it no hold check. Every path from a
synchronized reset, and every path between the domains during reset, is a
synchronous path, and each is timed except the false paths listed below. The effect of each reset alone and its least length are
given under Resets in the interface specification.

The assertion of a synchronized reset reaches the registers through their clear
pins, and its paths run on through the cleared registers. The timer leaves the
clear to Q arcs out of path search unless they are enabled, and sign-off does
not enable them. The flow's repair steps and the own reset timing check enable
them, and the check judges every path through a clear pin on the final layout
at both corners, in both modes and at both grades. The paths below are set
false with their reasons, and every other path through a clear pin must meet
setup and hold. These include the register file reset into the core's apply
state and event counters, and the core reset into the SRAM inputs and
``beam_valid``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Path
     - False for
     - Reason
   * - A reset into a register that it clears
     - Setup and hold
     - The capturing register is held in reset at the capture edge. The
       synchronizer's last stage keeps its output low for at least one cycle of
       its clock, and the removal check times the release.
   * - A reset into a clock gate whose registers it clears
     - Setup
     - The gate clocks only registers that are held in reset.
   * - The core reset into the read data registers
     - Setup
     - A read waits while the core reset is low, so the read data registers
       never load then (the read hold proof on the RTL, which sign-off's
       equivalence carries to the netlist). Hold stays timed, for a load at the
       edge at which the reset asserts.
   * - The register file reset through the configuration and staging write
       registers
     - Setup
     - The core uses the configuration only when it copies it at a trigger. The
       copy is off while the register file reset is asserted, and that reset
       cancels a pending apply whatever the staging write (the copy guard proof
       on the RTL).
   * - The core reset into the beam data and scan outputs
     - Setup
     - The beam data carry no meaning until the first ``beam_valid`` after a
       core reset, and the scan outputs carry chain data only in ``shift``.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are high and both clocks run at 40 ns. ``scan_mode`` bypasses the
reset synchronizers so that the resets are controlled from the pins during
test.

Every mode's constraints set a design-rule slew limit of 1.0 ns on every pin,
clock pins included. It is 15% of the 150 MHz grade's 6.666 ns period, at the
slow corner, where slews are largest. A net that crosses the SRAM field must be
routed round the macros, so its wire comes out longer than placement estimates
it. With the limit, repair before routing buffers such a net where it is
placed. Without it, a 1x register drove 0.253 pF at 1.59 ns of slew across the
field in release 1.1, within the cells' own limits of 0.3 pF and 2.5 ns, and
the slow edge cost 0.2 ns of setup at the far end. The clock tree must meet the
same limit at every corner. The sign-off configurations judge the limit, and
the own clock check reads the slew at every pin of both trees in both modes at
both corners.

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle with its long edge to the north, and the core is the
die less its margins. The outline follows from the synthesized area at 52%
utilization, counting the SRAMs with the cells:

==================================  ==================================
Item                                Area
==================================  ==================================
Synthesized cells, plan estimate    0.49 mm2
SRAMs, 16 x 416.64 x 118.78 um      0.792 mm2
Core at 52%                         2.47 mm2, near 1,920 by 1,280 um
==================================  ==================================

With the flow's core margin of 17.5 um on each side, a 3:2 die of about 1,967
by 1,311 um gives a core of about 1,932 by 1,276 um. The outline is fixed at
RTL freeze from the trial synthesis area and then becomes one of the
specification's limits.

The trial synthesis gave 0.622 mm2 of standard cells, a quarter above the
estimate, and the floorplan script derived a die of 2,069.76 by 1,379.70 um
from it (run place-5).

RTL freeze is declared at commit ``efeb189``, the RTL that registers the
accumulator slot select and forms the rotator products in two steps (runs
closure-4 and closure-5 called for it). Its synthesis gives 0.686 mm2 of
standard cells without the buffers that ABC inserts (run synth-6), and at 52%
utilization the floorplan script derives:

==================================  ==================================
Item                                Frozen outline
==================================  ==================================
Die                                 2,115.36 by 1,409.94 um, 2.983 mm2
Core                                2,079.84 by 1,372.14 um, 2.854 mm2
Margins                             17.76 um east and west, 18.90 um
                                    north and south
Utilization at the floorplan        51.8%
==================================  ==================================

The margins put the core on the site and row grid. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.

SRAM field
~~~~~~~~~~

The SRAMs fill the south half of the core in four columns, one per ingress
lane. Column ``l`` holds channels ``l``, ``l + 4``, ``l + 8`` and ``l + 12``,
so the two channels of a panel lie side by side in adjacent columns of one row.
A channel of 40.32 um runs along the east and the west core edge, so that the
pin channels of the outer columns open at both ends, and the three vertical
channels between the columns share the rest of the width. Each is
``(core width - 2 x 40.32 - 4 x 416.64) / 3``, which is 110.88 um at the
frozen core width of 2,079.84 um. With the outer columns flush at the core
edges (release 1.0), global routing overflowed at the single mouth of the
east column's upper pin channel.

The four rows form two bands. In each band the lower row is mirrored (``MX``)
so that its pins face up, and the upper row is unmirrored (``R0``) with its
pins down, so both face a pin channel of about 70 um between them. The north
band holds channels 0 to 7 and the south band channels 8 to 15. Four rows of
118.78 um and two pin channels of 70 um take 615 um, and with the macro halos
the field is about 640 um tall.

The floorplan script derives every channel from the outline and fails when the
field does not fit with channels of at least 60 um, which is a core width below
1,927.2 um with the edge channels. At the frozen outline the vertical channels are
110.88 um and the pin channels 92.90 um, with a halo of 10 um round each macro.

Pin channels and routing
~~~~~~~~~~~~~~~~~~~~~~~~

The pin channels hold the read registers, the write registers, each SRAM's
address counters and enables, and the tie cells. Every other
register, the pulse copy of each column and band among them, is moved from the
pin channels to the nearest vertical channel after global placement, so that a
net that has to go round a macro row starts at a register rather than ending a
deep cone. Because the
addresses are made there, each column sends only one 32-bit write bus, one
32-bit read bus and about 16 control signals through a vertical channel. An
inner channel that serves two columns carries about 160 signals.

The flow's track grid puts vertical tracks every 0.42 um on Metal2 and Metal4,
so a channel of the 60 um floor holds 142 on each, 284 in all. At the 0.48 um
pitch of the technology LEF the same channel holds 250. Over the SRAMs only
Metal5 is free, and it runs east to west, so no north-south signal crosses a
macro.

Logic field
~~~~~~~~~~~

The logic field takes the north half of the core. Under the pins lie, from west
to east, the beam sum, the ingress and correlator under the lane pins, the
marker timing, the phase solver and pulse control, and the register file under
the AXI pins. Rotator lane ``l`` and its coefficient bank sit above SRAM column
``l``. The transfer registers cover the distance from lanes 2 and 3 to the beam
sum.

Pin order
~~~~~~~~~

Every signal pin is on the north edge, 346 in all, in the order below from west
to east. Each group is spread so that it sits above its logic.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Group
     - Ports
     - Pins
   * - Beam out
     - ``beam_h_i``, ``beam_h_q``, ``beam_v_i``, ``beam_v_q``, ``beam_valid``
     - 81
   * - Lanes 0 to 3
     - Lane 0 first, each lane with I and Q interleaved bit by bit from the
       MSB (``pnl_i[15]``, ``pnl_q[15]``, ``pnl_i[14]`` and so on)
     - 128
   * - Markers, trigger, valids
     - ``pnl_marker``, ``pnl_trigger``, ``pnl_valid``
     - 13
   * - AXI4-Lite
     - ``s_axi_*``
     - 106
   * - Clocks and resets
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_aresetn``
     - 4
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 14

The interleave of the lane group is part of the hub's order. Within the other
groups the order is set by the pin file so that each pin sits above its logic.
The pin file is written from this order and checked against the port list.

Power grid
----------

Standard-cell rails on Metal1 connect to TopMetal1 straps that run north to
south over the whole block. These straps are the block's supply pins, for the
chip's TopMetal2 grid to land on. Metal5 straps run east to west over the SRAM
field, where they meet the SRAMs' Metal4 supply stripes (``VDD!`` and
``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``) and connect up to TopMetal1. The
block draws nothing on TopMetal2.

The static drop must stay within 3% on each rail at the workload's activity.
The early estimate of the power is about 90 mW, 40 mW of it in the SRAMs. The
Liberty access energies at the typical corner (33.4 pJ for a write and 26.0 pJ
for a read, one of each per round) give about 33 mW for the 16 macros, so the
SRAM share is on the safe side. The strap pitch and width are chosen from the
power-grid run and given in the run records.

Scan and clock gating
---------------------

Every register is a scan flop. There are six chains, each in one clock domain,
stitched by placement and balanced in length within the domain.

Clock gates are ``sg13g2_slgcp_1`` behind ``mps_clock_gate``, with ``SCE`` on
``scan_en`` so that every flop shifts in ``shift`` mode. They gate:

* the correlator accumulators outside the burst windows,
* the solver while it is idle,
* the pending and active coefficient banks,
* each read register outside its read cycle,
* the register file.

The platform lists ``sg13g2_slgcp_1`` as don't-use. This keeps the tools from
inserting or resizing it and leaves the instantiated gates in place.

ECO provisions
--------------

From release 1.2 the ECO revision is a metal-only change. It keeps every base
layer of the base revision: the same cells, SRAMs, taps and fill in the same
places. A choice of blanking made after the base masks are cut then costs the
metal and via masks only. The base therefore carries spare cells, and the
netlist of the base keeps the following for the blanking revision:

* Each panel's read select is one register and net into the lane select, so
  one gate can blank it. Synthesis merges the two equal read selects of a
  panel.
* Marker timing holds each panel's missing state from window close to the next
  trigger.
* Each panel's switch strobe reaches its pin channel, and every coherent
  setting puts the switch after window close, so the state that a flag takes
  near the switch is that of the switch's own pulse.
* The clock leaves carry at most six sinks, so a leaf keeps room within the
  fanout limit of 8.

Spare cells
~~~~~~~~~~~

Spare cells are placed in groups after global placement and before the clock
tree. Every group holds the same mix:

.. table:: Spare group

   ========================  =====  ==========================================
   Cell                      Count  Use
   ========================  =====  ==========================================
   ``sg13g2_sdfrbpq_1``      1      Reset scan flop, as every register
   ``sg13g2_nand2_1``        1      Logic
   ``sg13g2_nor2_1``         1      Logic
   ``sg13g2_and2_1``         2      Logic, load enables, read select gates
   ``sg13g2_or2_1``          1      Logic
   ``sg13g2_inv_1``          2      Logic, inverted flags
   ``sg13g2_mux2_1``         1      Hold or load of a register
   ``sg13g2_buf_4``          2      Long nets
   ``sg13g2_dlygate4sd1_1``  2      Hold repair
   ``sg13g2_antennanp``      2      Antenna repair
   ``sg13g2_tielo``          4      Ties for the inputs, 7 pins each at most
   ========================  =====  ==========================================

Each input of a spare is tied low and each output is open. Before global
routing, a spare pin that abuts its own tie cell moves to another tie net of
its group, which may then hold 8 pins, the fanout limit. The router would join
such a pin to the tie through the touching pin shapes without a wire, and
extraction then reads the net as open. The spare gates,
buffers, delay cells, diodes and ties carry ``dont_touch``, so repair and buffer
removal leave them. A spare flop has its data, scan and reset pins tied low, so
it is in no scan chain and is held in reset. Its clock pin is a sink of the
clock tree of its nearest register's domain, which is ``axi_clk`` for the two
register file groups and ``clk`` for the rest. A flop with a tied clock pin would
be an unclocked register, which the timing sign-off rejects. A flop that is a
sink also needs no clock change when it is used. Spare flops carry no
``dont_touch``, because the tree builder cannot connect such a flop. No spare
counts as logic of the function. A spare's instance name gives its group and
kind (``spare_<group>_<kind>_<index>``).

The groups are placed as follows, each at the placed cell nearest to its
point:

* Two groups stand within 30 um of each panel's flag position.
* One group stands in each of the eight pin channels.
* Two groups stand at the register file, with their flops on ``axi_clk``.
* 18 groups are spread over the field and the channels in proportion to the
  placed cells in bins of 130 um, each at the centre of its share.
* Up to ten more go to the register farthest from every group, until each
  register has a group within 200 um.

A panel's flag position is its read select register, the one register and net
that the patch gates. The patch's other inputs, the panel's missing bit in
marker timing and its bank load request in the rotators, lie within about 300
um of it, and only the gate's output runs to the AND-OR in the pin channel, as
the select net already does. The plan put the position at the lane select above
the boundary between the panel's two SRAM columns. That point lies 955 to
1,680 um from those inputs, so every patch net would need buffers. Within 100
um of each flag position (Euclidean, from the cell centres) the base must hold
the spares for that panel's blanking patch twice over: 2 flops, 4 AND gates, 2
inverters, 2 multiplexers and 2 drive-4 buffers. Flag positions within 100 um
of one another form a region whose panels share spares, and the spares within
100 um of any position of a region must hold the patch of all its panels twice
over. In the layout panels 0 and 2 form one region and the other six panels
another. After the clock tree is built, each spare flop of the panel
groups is moved onto the leaf of the nearest lane select register that has
fewer than seven sinks, unless it is already on a lane select leaf. A flag
then needs no clock change.

The 54 groups hold 1,026 cells, 1.79% of the placed cells and 1.24% of the
standard-cell area in run r12-a. The own spare check counts them by kind and region on the
final layout, checks that each unused spare is tied and open, and checks the
rule above.

ECO revision: panel drop-out blanking
-------------------------------------

In the ECO revision a panel whose marker has not arrived by window close
contributes zero on both of its channels to every beam sample of that pulse.
The behaviour at the ports is given under Panel drop-out blanking in the
interface specification. The revision is a patch on the frozen RTL. It adds one
blanking flag per panel and one gate on each channel's read select, both in the
lane select. It adds no port of the block, no AXI register, clock gate or
pipeline stage, so the latency and the beam rate are those of the base design.

Mask timing
~~~~~~~~~~~

The switch strobe of panel ``p`` is high in internal round ``S_p``, phase 0,
and the buffer delay that it loads is first used by the read of round ``S_p``.
That read returns the marker sample of the new pulse (for a missing panel, the
sample at the kept ``d_p``). The read of round ``S_p - 1`` returns the last
sample of the previous pulse. Each read reaches the mask of the lane select in
phase ``s`` of the following round, where ``s = p / 2`` is the panel's slot.
Counted in cycles from the switch strobe (cycle 0):

.. table:: Samples at the mask after a switch

   ====  ======  ================  ==============  ==============  ==========
   Slot  Panels  Last sample of    Marker sample   Flag load edge  New flag
                 previous pulse    of new pulse    ends cycle      used from
   ====  ======  ================  ==============  ==============  ==========
   0     0, 1    0                 4               3               4
   1     2, 3    1                 5               3               4
   2     4, 5    2                 6               3               4
   3     6, 7    3                 7               3               4
   ====  ======  ================  ==============  ==============  ==========

A flag that changes at the edge that ends cycle ``e`` is used from cycle
``e + 1``, so it covers exactly the new pulse when ``e`` lies in ``s`` to
``s + 3``. Cycle 3, the last cycle of the switch round, is the only cycle that
meets this for all four slots. The switch strobe (``e = 0``) meets it for slot
0 only, and the bank load of the active coefficients (``e = 4``) for slots 1
to 3 only.

Every flag is therefore loaded at the edge that ends internal round ``S_p``,
phase 3. The load enable is the AND of two register outputs. One is the
panel's bank load request in the rotators (``load_due`` of the panel's H
channel, in rotator lane 0 or 2), which the switch strobe sets and the bank
load one round later clears. The other is bit 1 of ``accumulate_slot`` in
pulse control, which is high in phase 3. The rotators hold the request anyway,
so the load needs no flop of its own. The read select gate of every channel
takes the flag straight from its flop, and the flag and the coefficients of a
pulse take effect together at its marker sample.

Loading the flags of panels 0 and 1 on their switch strobe would change the
behaviour. Marker timing can change the missing bit at the edge that ends the
switch cycle, at window close when ``S_p = W`` and at the trigger when
``S_p = 0``. Such a flag would stay clear for a missing panel when ``S_p = W``,
and with ``S_p = 0`` it would take the state of the previous pulse.

Flag state
~~~~~~~~~~

The flag takes the panel's missing bit of marker timing (``STATUS.missing``) as
it stands in internal round ``S_p``, phase 3. Marker timing loads that bit with
the pulse's missing state at the edge that ends window close, in round ``W``,
phase 0 (the trigger cycle when ``W`` is 0), and clears it at the edge that
ends the next trigger's cycle. Both edges end a phase 0 cycle, so the bit does
not change from round ``S_p``, phase 1 to round ``S_p + 1``, phase 0. The load
cycle follows the trigger of the switch's own pulse, also when ``S_p`` is zero.
The next trigger can be accepted in round ``S_p + 1``, phase 0 at the earliest,
after the load, so every switch loads its flag and no flag takes the state of
the next pulse. A switch in round ``W`` or later therefore loads the missing
state of its own pulse, and a switch before round ``W`` loads a clear flag.
Every coherent setting has ``S_p >= W + O + 74 + 10p``, so the pulse whose
marker was missing is blanked from its marker sample to its last sample and
nothing of the pulses on either side is.

A core reset clears the flags together with the rest of the lane select and
the load requests of the rotators. A register file reset does not reach them.

Implementation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Design
   * - Blanking flags
     - Eight flops on the core reset, ``blank[p]`` in ``mps_lane_select``,
       loaded from ``missing[p]`` when ``bank_due[p]`` and ``round_end`` are
       both high
   * - Read select gates
     - One per channel, ``channel_select & ~blank[p]``, on the net into the
       AND-OR. Both inputs are flop outputs.
   * - New internal nets
     - ``missing[7:0]`` from the missing flops of marker timing,
       ``bank_due[7:0]`` from the ``load_due`` flops of rotator lanes 0 and 2,
       and ``round_end`` from the ``accumulate_slot[1]`` flop of pulse control
   * - Unchanged
     - The ``select`` outputs to the rotators, the read registers, every clock
       gate, the register file and the ports

The ``select`` outputs stay ungated because a zero sample already gives zero
products in the rotator.

In the base netlist the two equal read selects of a panel are one register,
whose net drives both the AND-OR of the panel's two channels and the
coefficient select of their rotator lanes. The patch therefore needs one read
select gate per panel. It drives the AND-OR loads of that net, and the rotator
loads stay on the register.

Metal-only patch
~~~~~~~~~~~~~~~~

The patch is made on the routed base with spare cells alone. No cell is added,
moved, resized or removed, and the fill stays as it is. For each panel it uses
the spares below, taken from the two groups at the panel's flag position.

.. table:: Spares used by the patch, per panel

   =====================  =====  ==========================================
   Spare                  Count  Use
   =====================  =====  ==========================================
   ``sg13g2_sdfrbpq_1``   1      Blanking flag
   ``sg13g2_and2_1``      1      Load enable, ``bank_due[p] & round_end``
   ``sg13g2_mux2_1``      1      Hold or load of the flag
   ``sg13g2_inv_1``       1      Inverted flag
   ``sg13g2_and2_1``      1      Read select gate, select and inverted flag
   ``sg13g2_buf_4``       0-1    Long nets, where the timing asks for one
   =====================  =====  ==========================================

The patch clears ``dont_touch`` on exactly the spares that it uses and
connects them as follows:

* The flag flop keeps its clock pin, which is already on a leaf that clocks
  lane select registers. Its reset pin goes to the core reset's synchronized
  net at the lane select registers, and its scan enable to ``scan_en``.
* Its scan input comes from a register on its leaf or close to it, and that
  register's scan successor takes the flag's output instead, so the chain
  stays in one clock domain and the new link stays short.
* The read select gate takes the AND-OR loads of the panel's select net.
  Where the base buffered that net, the buffers that serve only AND-OR loads
  move to the gate's output.
* A long net is driven through spare buffers, a hold miss is mended with spare
  delay cells, and an antenna ratio is met by a layer change near the gate or
  by a spare diode.

Only the nets whose pins change are routed again. Every other net, the clock
nets above all, keeps its wiring, and the ECO record lists each net whose
wiring changed with each spare used, its group and its distance from its
flag position. The used spares keep their instance names. The equivalence
check pairs them with the flag registers of the patched RTL, and unused spares
have no load. The patched layout is timed in both modes at both corners before
sign-off, which holds the base layers, placement, ports, pins, pin order,
outline and clock tree of the base.

The patch leaves the AND-OR of the base design as it is. A resynthesis of the
patched RTL does not, because ABC folds each gate into the AND-OR of every data
bit. In a plain yosys mapping to the typical library the lane select then grows
from 555 to 835 cells, where the same mapping with each read select gate
instantiated as a single gate adds 40.

Every new path into the lane data registers starts at a flag or a read select
register and passes one read select gate before the unchanged AND-OR. The load
path of a flag runs from the rotators and pulse control to the lane select and
has the whole cycle, because all of its inputs are register outputs.

Sizes and budgets
-----------------

The plan's first figures were estimates. Trial synthesis showed that only four
rotator lanes (``LANES = 4``) give one beam sample every four cycles, and each
lane is a pair of 16 x 12 multipliers with its accumulators, so the planned
size is now that of the frozen netlist of RTL freeze:

=======================================================  ===================  ======================
Item                                                     Plan estimate        Frozen netlist
=======================================================  ===================  ======================
Flops                                                    About 5,000          6,914
Multipliers                                              16, each 16 x 12     32 partial products
Standard cells, synthesized, without ABC's buffers       not estimated        42,792
Standard-cell area, synthesized                          0.49 mm2             0.686 mm2
Placed cells, with scan, clock tree, hold and tie cells  30,000 to 36,000     about 56,000
=======================================================  ===================  ======================

The synthesized figures are those of the flat synthesis that the flow runs
(run synth-6). The placed count is that of the routed layouts (56,355 in run
closure-9, 56,302 in run closure-14). The pulse copies, added after RTL
freeze, bring the flat synthesis to 43,330 cells, 7,074 flops and 0.700 mm2
(run fanout-1). The cells and area by unit below come from a hierarchical
synthesis of the RTL with the pulse copies and the same settings (``make
synth-units``, run fanout-1), which cannot share logic across units and so
gives 7% more cells than the flat one. ABC's buffers and the SRAM macros are left out. Each
rotator product is formed from a signed 16 x 6 partial product of the upper
coefficient half and a 16 x 7 one of the lower half, whose top bit is zero.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ``mps_rotator``
     - 4
     - 23,624
     - 1,840
     - 300,556
   * - ``mps_correlator``
     - 1
     - 6,720
     - 1,164
     - 105,306
   * - ``mps_pulse_buffer``
     - 16
     - 2,256
     - 1,216
     - 69,444
   * - ``mps_phase_solver``
     - 1
     - 2,126
     - 1,108
     - 63,676
   * - ``mps_beam_sum``
     - 1
     - 2,133
     - 431
     - 38,285
   * - ``mps_regs``
     - 1
     - 2,119
     - 345
     - 33,808
   * - ``mps_cordic``
     - 1
     - 2,486
     - 110
     - 25,692
   * - ``mps_pulse_control``
     - 1
     - 1,382
     - 295
     - 24,299
   * - ``mps_lane_select``
     - 1
     - 1,343
     - 148
     - 18,960
   * - ``mps_marker_timing``
     - 1
     - 1,121
     - 152
     - 15,770
   * - ``mps_pulse_copy``
     - 14
     - 568
     - 120
     - 9,907
   * - ``mps_ingress``
     - 1
     - 397
     - 141
     - 9,193
   * - ``mps_clock_gate``
     - 130
     - 130
     - 0
     - 4,010
   * - ``mps_reset_sync``
     - 2
     - 14
     - 4
     - 290
   * - ``mps_sram_256x32``
     - 16
     - 32
     - 0
     - 232
   * - ``mps``
     - 1
     - 2
     - 0
     - 15
   * - All units
     -
     - 46,453
     - 7,074
     - 719,443

Placed timing at the slow corner, with scan flops, clock gates, 5% derate and
uncertainty, must be within about 5% of the period before routing starts.

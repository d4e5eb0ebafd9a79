Interface
=========

The multi-panel synchronizer (``mps``) takes the samples of eight antenna
panels from the link hub, aligns the panels in time, removes each channel's
transmit phase pulse by pulse and sums the panels into one dual-polarization
beam sample for the Doppler processor. Software sets it up through an
AXI4-Lite register port. Everything that is observable at the ports and in the
registers is given here. The internal structure is described in the
specification.

Ports
-----

Every signal port is on the north edge of the block. The pin order is given
in the specification under Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 137.5 MHz (7.27 ns)
   * - ``axi_clk``
     - in
     - 1
     - Register clock, ``clk`` divided by two outside the block. Its rising
       edges coincide with every other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, may change at any time
   * - ``axi_aresetn``
     - in
     - 1
     - Register file reset, active low, may change at any time
   * - ``pnl_i``, ``pnl_q``
     - in
     - 64, 64
     - Ingress samples. Lane ``l`` is bits ``16*l+15`` to ``16*l``, two's
       complement.
   * - ``pnl_valid``
     - in
     - 4
     - One bit per lane. Low marks a missing sample.
   * - ``pnl_marker``
     - in
     - 8
     - One pulse marker line per panel
   * - ``pnl_trigger``
     - in
     - 1
     - Master pulse trigger
   * - ``beam_h_i``, ``beam_h_q``
     - out
     - 20, 20
     - H beam sample, two's complement
   * - ``beam_v_i``, ``beam_v_q``
     - out
     - 20, 20
     - V beam sample, two's complement
   * - ``beam_valid``
     - out
     - 1
     - High for one ``clk`` cycle with each beam sample
   * - ``s_axi_*``
     - in, out
     - 106
     - AXI4-Lite slave on ``axi_clk``: 12-bit byte address, 32-bit data,
       byte strobes, no ``PROT`` signals
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - Scan chain ends. The chains are inserted by the implementation flow.
       In the RTL ``scan_out`` is driven low and ``scan_in`` is not read.

In functional operation ``scan_en`` and ``scan_mode`` must be low.

Panel ingress
-------------

Channel ``c`` (0 to 15) is polarization ``c mod 2`` (0 is H, 1 is V) of panel
``c / 2``. The hub delivers one beat per ``clk`` cycle. Four beats form a
round, and the beat's position in its round is its slot. Lane ``l`` of slot
``s`` carries channel ``4*s + l``, so panel ``p`` sits in slot ``p / 2`` on
lanes ``2*(p mod 2)`` and ``2*(p mod 2) + 1``.

.. list-table:: Slot map
   :header-rows: 1

   * - Slot
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - panel 0 H
     - panel 0 V
     - panel 1 H
     - panel 1 V
   * - 1
     - panel 2 H
     - panel 2 V
     - panel 3 H
     - panel 3 V
   * - 2
     - panel 4 H
     - panel 4 V
     - panel 5 H
     - panel 5 V
   * - 3
     - panel 6 H
     - panel 6 V
     - panel 7 H
     - panel 7 V

``pnl_trigger`` is asserted for one cycle on a slot 0 beat and starts a pulse.
The first trigger after a core reset sets the slot count, and the block
ignores every beat before it. After that the slot count runs freely. A later
trigger on a beat whose slot is not 0 is ignored and counted in
``EVENT_COUNT.misaligned``.

Rounds are numbered from the trigger: the trigger's beat is slot 0 of round 0
of the pulse. The global round ``g`` counts rounds from the first trigger
after the core reset and does not restart at later triggers.

A lane whose ``pnl_valid`` bit is low carries a missing sample. It is taken
as zero everywhere in the block (buffers and correlator) and counted in
``EVENT_COUNT.missing``. Before the first trigger nothing is counted.

Markers
~~~~~~~

Panel ``p``'s marker line is sampled only on the beats of the panel's own
slot (``p / 2``), and a marker on such a beat denotes the sample of that beat.
A marker on any other beat is ignored. A marker is accepted in round ``r`` of
a pulse when ``r < MARKER_WINDOW`` and the panel has no accepted marker in
this pulse yet. Later and repeated markers are ignored. An accepted marker
sets the panel delay ``d_p = r``.

The marker window closes at round ``MARKER_WINDOW``. A panel with no accepted
marker by then is missing for this pulse: its bit in ``STATUS.missing`` is set
at window close and cleared by the next trigger, and it keeps its previous
``d_p`` (0 after a core reset). In the ECO revision the pulse of a missing
panel is also blanked in the beam, as given under Panel drop-out blanking.

Pulse timing
------------

All settings below are the core's copy of the configuration (see
Configuration and apply). Within each pulse, with ``W = MARKER_WINDOW``,
``O = BURST_OFFSET`` and ``BASE = BASE_DELAY``:

.. list-table::
   :header-rows: 1

   * - Round of the pulse
     - Event
   * - 0
     - Trigger. Correlator sums cleared, ``STATUS.missing`` cleared, a
       pending apply is taken.
   * - ``d_p + O`` to ``d_p + O + 63``
     - Correlation of panel ``p``'s two channels, if its marker was accepted
       in this pulse
   * - ``W``
     - Window close. Missing panels are flagged.
   * - ``R_s = W + O + 64``
     - Solver start
   * - ``R_s + 5*c + 5``
     - Channel ``c``'s new pending coefficients are in place
   * - ``S_p = max(0, BASE + OFFSET_p)``
     - Switch of panel ``p``
   * - ``S_p``, slot 3
     - ECO revision: panel ``p``'s blanking flag is loaded

Each event happens only if its round is reached before the next accepted
trigger. A pulse therefore needs at least ``max(S_p, R_s + 80) + 1`` rounds for
every event to take place. The flag load is in the switch round, so it follows
every switch.

Correlation
~~~~~~~~~~~

The reference holds 64 values ``ref[k] = a_k + j*b_k`` with ``a_k`` and ``b_k``
each +1 or -1. Register bit ``2*k`` of the 128-bit reference (``REF0`` bit 0 is
bit 0) gives ``a_k`` and bit ``2*k + 1`` gives ``b_k``, where 0 means +1 and 1
means -1. For a panel whose marker was accepted at round ``d_p``, each of its
channels accumulates, over ``k = 0`` to 63, the sample ``x`` of round
``d_p + O + k``:

::

    sum_i += a_k * x_i + b_k * x_q
    sum_q += a_k * x_q - b_k * x_i

Both sums are exact (24-bit two's complement suffices). A channel without an
accepted marker keeps sums of zero. Accumulation stops at the solver start,
which cannot cut a window short because ``d_p < W``.

Phase solver
~~~~~~~~~~~~

From round ``R_s`` the solver takes channels 0 to 15 in order, 20 cycles each.
For each channel it runs a 16-iteration CORDIC in vectoring mode on the sums
``I`` and ``Q``, which gives the burst phase and magnitude. The same
micro-rotations are applied at the same time to a reference vector ``(u, v)``,
which therefore turns by the negated phase and gives the coefficients. All
values are integers, ``>>`` is an arithmetic shift right (floor), tuple
assignments use the old values on the right, and the angle unit is 1/65536 of
a turn. The angle table is ``t_i = round(atan(2**-i) * 65536 / (2*pi))``::

    t = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

With ``C = 318220``, which is ``round(2047 * 256 / K)`` for the CORDIC gain
``K = 1.6467602578``::

    if I < 0: x, y, z, u, v = -I, -Q, 32768, -C, 0
    else:     x, y, z, u, v =  I,  Q, 0,      C, 0
    for i in 0..15:
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + t_i
            u, v    = u + (v >> i), v - (u >> i)
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - t_i
            u, v    = u - (v >> i), v + (u >> i)
    phase     = z mod 65536
    magnitude = x                                 (always 0 to 2**24 - 1)
    cos       = clamp((u + 128) >> 8, -2047, 2047)
    sin       = clamp((v + 128) >> 8, -2047, 2047)

When ``magnitude >= THRESHOLD`` and ``magnitude != 0``, ``(cos, sin)`` becomes
the channel's pending coefficients. Otherwise the pending coefficients are
left as they are. In either case ``PHASE[c]`` and ``MAGNITUDE[c]`` take the
result. An accepted trigger while the solver runs stops it. The channels not
yet done keep their pending coefficients, and ``EVENT_COUNT.aborted`` counts
the stop. An accepted trigger in round ``R_s`` starts no solver run and is not
counted as aborted. A trigger ignored as misaligned does not stop the solver.

Switch
~~~~~~

At round ``S_p`` panel ``p`` switches. With ``d_p`` as it stands at the start
of that round (a marker accepted in the same round counts from the next
switch), the buffer delay ``B_p = S_p - d_p`` is clamped to 0 to 255 and the
panel's ``DELAY[p].range`` bit is set if it was clamped, else cleared. From
the switch on, both channels of the panel are read ``B_p`` rounds behind the
write: in global round ``g`` the panel contributes the sample written in round
``g - B_p``. At the same switch the active coefficients of both channels are
copied from the pending ones. Copying, not swapping, means that a channel
whose bursts stay below the threshold keeps the phase of its last good burst.
Pending and active coefficients are (2047, 0) after a core reset.

The new pending coefficients of channel ``c`` (round ``R_s + 5*c + 5``) are
copied by a switch in that round or later. A switch in an earlier round
copies the previous ones, so the pulse is rotated with an old phase.

A panel contributes zero to the beam until its first switch after a core
reset.

Beam output
-----------

Each global round ``g`` gives one beam sample. With ``v_c`` the sample that
channel ``c`` contributes in round ``g`` (zero before the panel's first
switch) and ``(cos_c, sin_c)`` its active coefficients::

    r_i(c) = v_i * cos_c - v_q * sin_c
    r_q(c) = v_i * sin_c + v_q * cos_c
    beam_h = (sum of r over the eight H channels + 1024) >> 11
    beam_v = (sum of r over the eight V channels + 1024) >> 11

The results always fit in 20 bits. The sample of round ``g`` is on the beam
ports in cycle ``4*g + 14`` counted from the first trigger's beat (cycle 0),
with ``beam_valid`` high in that cycle only. The beam ports hold their value
until the next sample. ``beam_valid`` is first asserted for the round of the
first switch after a core reset, and then every fourth cycle.

The latency from a panel pin to beam out is ``14 - slot`` cycles plus
``4 * B_p``, at most 14 cycles plus ``4 * B_p``.

Panel drop-out blanking
~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision each panel ``p`` has a blanking flag. While it is set,
both channels of the panel contribute zero (``v_c = 0`` for ``c = 2p`` and
``c = 2p + 1``) to the beam. Every switch of the panel loads the flag. For a
switch in pulse round ``S_p`` of a pulse whose trigger is in global round
``g_T``, the loaded value applies to the beam samples of global rounds
``g_T + S_p`` up to the round before the panel's next switch, and to every
later round if there is none. These are the samples that the switch selects,
from the pulse's marker sample on (for a missing panel, the sample at the kept
``d_p``). A pulse too short to reach ``S_p`` loads nothing, and the flag of the
switch before it stays in force.

With ``W`` and ``S_p`` of the switch's own pulse, the flag is loaded as:

.. list-table::
   :header-rows: 1

   * - Switch round
     - Marker of panel ``p`` in this pulse
     - Flag
   * - ``S_p >= W``
     - None accepted (the panel is missing)
     - Set
   * - ``S_p >= W``
     - Accepted
     - Clear
   * - ``S_p < W``
     - Either
     - Clear

The flag takes the missing state as it stands on the slot 3 beat of pulse round
``S_p``, the last beat of the switch round. That state is taken at window close
and is cleared only after the beat of the next trigger, which comes on the beat
after the load at the earliest, so a flag never takes the state of another
pulse. This holds also when the window closes in the switch round (``S_p = W``,
set if missing), when the switch is on the trigger's beat (``S_p = 0``) and
when the next trigger falls on the beat after the load. A switch before window
close, which only incoherent settings give, loads a clear flag, and its pulse
is not blanked even if the panel turns out missing. With ``W = 0`` no marker is
accepted, so every switch sets the flag. Coherent settings
(``S_p >= R_s + 10p + 10``) always switch after window close, so exactly the
pulses of a missing panel are blanked, each from its first sample to its last.

The flags are cleared by a core reset and are not reached by a register file
reset. Because a panel contributes zero until its first switch after a core
reset anyway, the clear is not visible at the ports. Blanking changes neither
the beam timing, ``beam_valid``, the latency nor the throughput. A sample of a
blanked channel is still counted in ``EVENT_COUNT.missing`` when its valid bit
is low, and correlation, solver, ``DELAY`` and ``COEF`` are as in the base
revision. The flags are not visible in any register, and ``STATUS.missing``
keeps its base behaviour.

Configuration and apply
-----------------------

The register file holds a staging set of the configuration: ``BASE_DELAY``,
``MARKER_WINDOW``, ``BURST_OFFSET``, ``THRESHOLD``, ``OFFSET0`` to ``OFFSET7``
and ``REF0`` to ``REF3``. The core runs on its own copy. Writing 1 to
``APPLY.request`` makes an apply pending, and the next accepted trigger copies
the whole staging set into the core before its pulse starts. The copy sets
``STATUS.taken`` and clears ``STATUS.pending``, so a pulse never runs on a mix
of two sets.

A write to any staging register while an apply is pending cancels the apply
and sets ``STATUS.cancelled``, whatever its ``WSTRB``. So does a register file
reset. An ``APPLY.request`` while an apply is pending keeps it pending. An
``APPLY`` write presented while the core is in reset waits until the core
reset has ended, and then makes the apply pending (see Resets). A new
``APPLY.request`` clears ``STATUS.taken`` and ``STATUS.cancelled`` and makes
the apply pending again. The core takes an ``APPLY`` request, the cancel of a
staging write and an ``EVENT_COUNT`` clear at the two ``clk`` edges after the
``axi_clk`` edge at which ``BVALID`` rises.

Where a staging write, an apply request and a trigger meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Trigger on the pins 4 or more ``clk`` cycles after the ``B``
       handshake of the ``APPLY`` write
     - Copy taken at this trigger
   * - Trigger on the pins before the ``AW`` and ``W`` handshakes of the
       ``APPLY`` write have both completed
     - Copy taken at the next trigger
   * - Trigger between those two times
     - Either of the two outcomes above, in a free order
   * - Staging write while pending, and a trigger 4 or more cycles after its
       ``B`` handshake
     - Apply cancelled, no copy
   * - Staging write while pending, and a trigger before its ``AW`` and ``W``
       handshakes have both completed
     - Copy of the set as before the write, then the write leaves
       ``STATUS.pending`` clear and sets nothing
   * - Staging write and trigger in between
     - Either outcome, but never a copy that holds the new write

A core reset returns the core's copy to the defaults and clears
``STATUS.pending``, ``STATUS.taken`` and ``STATUS.cancelled``, so software
must apply again after it. The core's copy returns to the reset values of
the register map. The staging registers keep their values.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Least length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - The core stops: pulse state, pipelines, buffers' pointers, delays,
       coefficients, counters, the core's copy of the configuration and, in the
       ECO revision, the blanking flags return to their defaults. ``beam_valid`` stays low and the ingress is ignored
       until the first trigger after the reset ends. The register file keeps
       its contents and accepts no AXI transfer until the reset ends.
   * - ``axi_aresetn`` alone
     - 4 ``axi_clk`` cycles
     - The registers return to their defaults and all AXI ready and valid
       outputs stay low. A pending apply is cancelled. The core runs on with
       its copy of the configuration.
   * - Both
     - The longer of the two
     - Both of the above

Each reset pin may change at any time relative to its clock. It is
synchronized inside the block, on both edges, by two stages of its own
clock. The block therefore enters reset at the second rising edge of that
clock after the pin falls (the third, if the fall is too close to the first
edge to be sampled), and leaves reset at the second or third edge after the
pin rises. With ``scan_mode`` high the synchronizers are bypassed and the
pin acts directly. An AXI transfer that is in flight when ``axi_aresetn`` falls is
lost. The first AXI request may be presented in the first ``axi_clk`` cycle
after ``axi_aresetn`` rises. It is accepted once the reset has ended inside
the block. Counting the ``clk`` cycle in which ``rst_n`` rises as cycle 0, a
trigger in cycles 0 to 2 may fall inside the synchronizer delay and be
ignored, and the first trigger in cycle 3 or later is accepted. Until the
first ``beam_valid`` after a core reset the beam data ports carry no meaning.

The AXI4-Lite port accepts no transfer while the core is in reset, the
synchronizer delay after ``rst_n`` rises included. ``AWREADY``, ``WREADY`` and
``ARREADY`` are low from the first ``axi_clk`` edge after the ``clk`` edge at
which the core enters reset until the first ``axi_clk`` edge after the ``clk``
edge at which it leaves reset, so a handshake can still fall at the edge at
which they go low, up to one ``axi_clk`` cycle after the core has entered
reset. A transfer presented while they are low
waits, is accepted once the core reset has ended inside the block and then
acts as usual. A read accepted up to that edge whose data have not been loaded yet
also waits. Its data are loaded and ``RVALID`` rises only after the
core reset has ended, so it returns the values after the reset. A write
accepted up to that edge completes, but its action on the core (an
apply, the cancel of a staging write or an ``EVENT_COUNT`` clear) may be lost.

AXI4-Lite
---------

The slave has one write and one read in flight at a time. Write address and
data may arrive in either order or together. Each output of the port comes
from an ``axi_clk`` register, and each input is registered before use, so a
transfer takes at least three ``axi_clk`` cycles. A read and a write may run at
the same time. A read whose ``AR`` handshake is no later than the later of a
write's ``AW`` and ``W`` handshakes returns the value before that write, and a
later read returns the value after it. A read that waits for a core reset
(see Resets) returns the value after every write accepted before that reset.

Writes honor ``WSTRB`` byte by byte. Writes to read-only registers and to
unused addresses have no effect. Any address with bits 1:0 not zero is
unused. The response is ``OKAY`` (0) for every address in the map below and
``SLVERR`` (2) for every other address. Reads of unused addresses return 0.

Register map
------------

Reset values are those after ``axi_aresetn``, or after ``rst_n`` for core
status. Fields not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D505301
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0 ``pending``, 1 ``taken``, 2 ``cancelled``, 3 ``running`` (a trigger
       has been accepted since the core reset), 4 ``solving``, 15:8
       ``missing`` (bit ``p`` for panel ``p``)
   * - 0x008
     - ``APPLY``
     - WO
     - 0
     - 0 ``request``: writing 1 makes an apply pending. Reads 0.
   * - 0x00C
     - ``BASE_DELAY``
     - RW
     - 0
     - 7:0 base delay in rounds
   * - 0x010
     - ``MARKER_WINDOW``
     - RW
     - 32
     - 7:0 window length in rounds
   * - 0x014
     - ``BURST_OFFSET``
     - RW
     - 0
     - 7:0 rounds from the marker to the first burst sample
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 0
     - 23:0 least CORDIC magnitude that updates the coefficients
   * - 0x020 + 4p
     - ``OFFSET0`` to ``OFFSET7``
     - RW
     - 0
     - 7:0 panel offset in rounds, two's complement
   * - 0x040 + 4n
     - ``REF0`` to ``REF3``
     - RW
     - 0
     - Reference bits ``32*n + 31`` to ``32*n``
   * - 0x050
     - ``EVENT_COUNT``
     - RW
     - 0
     - 15:0 ``missing`` samples, 23:16 ``misaligned`` triggers, 31:24
       ``aborted`` solver runs. Each saturates. Any write clears all three,
       whatever its ``WSTRB``. Each lane with a low valid bit on a beat
       counts one missing sample. An event in the cycle of a clear may be
       counted or lost, and the order is free.
   * - 0x060 + 4p
     - ``DELAY0`` to ``DELAY7``
     - RO
     - 0
     - 7:0 ``d_p``, 15:8 active ``B_p``, 16 ``range``
   * - 0x080 + 4c
     - ``PHASE0`` to ``PHASE15``
     - RO
     - 0
     - 15:0 last burst phase of channel ``c``
   * - 0x0C0 + 4c
     - ``MAGNITUDE0`` to ``MAGNITUDE15``
     - RO
     - 0
     - 23:0 last burst magnitude of channel ``c``
   * - 0x100 + 4c
     - ``COEF0`` to ``COEF15``
     - RO
     - 0x000007FF
     - 11:0 active cosine, 27:16 active sine, both two's complement

``STATUS``, ``EVENT_COUNT`` counts, ``DELAY``, ``PHASE``, ``MAGNITUDE`` and
``COEF`` belong to the core and are reset by ``rst_n``. A read returns them as
they stand one or two ``clk`` cycles before ``RVALID`` rises. Where an event
and a read meet, the read gives the value before or after the event.

The following edges are counted from a beat on the pins in cycle ``t``. ``d_p``
changes at the edge that ends cycle ``t + 1`` of its accepted marker, ``B_p``
and ``range`` at that of the slot 0 beat of the switch round, and ``running``,
as well as ``pending`` and ``taken`` at a copy, at that of the trigger. The
misaligned count changes at the edge that ends cycle ``t + 1`` of the
misaligned trigger, the missing count at the edge that ends cycle ``t + 2`` of
the beat with the missing sample and the aborted count at the edge that ends
cycle ``t + 2`` of the trigger that stops the solver. ``solving`` is set at the
edge that ends cycle ``t + 1`` of the slot 0 beat of round ``R_s`` and cleared
at that of round ``R_s + 80``, when channel 15 is written, or at that of an
accepted trigger.

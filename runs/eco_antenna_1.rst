The patch's antenna rule judged on its detailed routes (eco-metal-7)
===================================================================

The metal-only blanking patch on run r12-e's judged layout (run eco-metal-6)
broke the antenna rule on three nets, all on Metal3 (worst ratio 523.39
against 200). Run eco-metal-7 is the same patch on the same base with the
patch's flow mended: the base is not changed, and its runs (r12-e) stand.

Cause, read on eco-metal-6's scratch route
------------------------------------------

The scratch route (``flow/eco_route.py``) of eco-metal-6 was read in an
OpenROAD session (a script outside the repository that prints each net's
pins, route guides and wire segments). Each of the three nets is a two-pin
net from a spare ``sg13g2_buf_4`` to a spare gate about 330 to 550 um away:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, gate
     - Guides
     - Detailed route
   * - ``eco_blank_buffer_14``
     - ``spare_29_buffer_1/X``, ``spare_2_and_0/A``
     - Metal2 down from the driver, one Metal3 run of 504 um, Metal2 to the
       gate
     - Metal4 down from the driver (66 um), Metal2, then 507 um of Metal3 to
       the gate
   * - ``eco_blank_buffer_5``
     - ``spare_24_buffer_1/X``, ``spare_4_mux_0/A1``
     - Metal3 run of 554 um, Metal2 to the gate
     - 557 um of Metal3, with a Metal4 hop of 1.9 um near the driver
   * - ``eco_blank_buffer_10``
     - ``spare_32_buffer_1/X``, ``spare_6_and_1/A``
     - Metal3 run of 331 um, Metal2 to the gate
     - Metal3 with four Metal5 hops (75 um), the last 230 um of Metal3 and
       87 um of Metal2 on the gate's side

In the global route each gate's Metal3 run reaches the driver through
Metal2 and Metal1, so the driver's diffusion protects it, and the global
router's check (and its jumpers at a ratio margin of 50) found nothing over
on these nets. The detailed router lifted a stretch near the driver to
Metal4 or Metal5, so that on Metal3 the run on the gate's side joins no
diffusion. Sign-off's check, on the detailed routes, reads it over the rule.
The earlier attempts that raised the jumpers' margin acted on the global
route, where these nets were not over at any margin.

The mend (flow/eco_route.py, flow/eco_metal.tcl, eco/layout.mk)
---------------------------------------------------------------

- The scratch route lists each gate pin over the rule from
  ``check_antennas`` on its detailed routes
  (``eco_route_antenna_pins.txt``). Every line of the report must parse, and
  the count of nets must equal the check's, or the route fails.
- ``eco-blanking-route`` adds a ``diode INST/PIN`` mend for each pin not
  mended before, and makes and routes the patch again from the base. It
  stops when a pass leaves no gate over the rule, when every gate over it
  has had its diode, or after four passes; sign-off's antenna check judges
  the result.
- A diode mend takes the nearest free spare ``sg13g2_antennanp`` within
  50 um of the gate (``ECO_DIODE_REACH``), and says so and leaves the gate
  as it is where none is that close. The mends that the patch used are
  written to ``eco_mends.txt`` in the variant's reports.

The run
-------

``make signoff-eco JOBS=8`` on r12-e's judged layout (``ECO_BASE=closure``),
flow of ``4c3f3c6``, pending rows of r12-e:

- Pass 1: the patch as in eco-metal-6 (139 nets, 55 spares). The route
  ended with no routing violation and the same three gates over the rule.
- Pass 2: three diode mends, ``spare_14_diode_0`` at ``spare_6_and_1/A``
  (9.9 um from the pin), ``spare_2_diode_1`` at ``spare_2_and_0/A`` (9.4 um)
  and ``spare_4_diode_0`` at ``spare_4_mux_0/A1`` (30.6 um), 58 spares in
  all. The scratch route routed 167 nets in one round with no violation,
  and ``check_antennas`` found no net over the rule. The splice copied 165
  nets (two released nets were routed as in the base and kept their
  wiring).
- The patch changes 0 cells (own count and sign-off's), and the wiring
  changed on exactly its 165 nets.

The whole run ``signoff run signoff/mps_eco.toml -D base=closure`` passed
29 checks, with ``frozen``, ``equiv``, ``routing``, DRC, LVS and ``record``
among them: setup +0.581 ns at 7.27 ns, hold +0.007 ns (+0.006684), power
101.72 mW, 57,326 cells placed. Its verdict was SIGNOFF FAIL:

- ``antenna``: no net over the rule, and the check failed only on the
  pending row of eco-metal-6, under which nothing failed any more.
- ``electrical``: OPEN on the slow-corner slew row. The 11 pins and their
  figures are those of eco-metal-6 (worst 1.041 ns at ``place19319/A``).

The antenna row was removed, and the slew row names this run.
``signoff run signoff/mps_eco.toml -D base=closure --only electrical,antenna
--out build/signoff/rows-eco`` with this commit's rows read PASS on
``antenna`` (1 of 1 items) and OPEN on ``electrical`` (17 of 19 items, the
two slew items under the row).

The own checks on the ECO revision's layout (``make eco-own-checks``, as
part of ``make signoff-eco``) passed except ``clock.register_skew``, 0.250 ns
against 0.25 ns at the slow corner in both modes, as on the base (pending
row). The reset timing check at 7.27 ns read, through a clear pin, a worst
setup of +0.913 ns (func, slow) and a worst hold of +0.169 ns (shift, fast).

Not run
-------

No whole run of ``mps_eco`` was made with this commit's rows; with the slew
row open, its verdict would be SIGNOFF OPEN. The base was not run again,
since neither it nor its flow changed. Which of the patch's nets raise the
11 slew pins was not traced.

First routed layout
===================

Run route-5 took the cts-4 tree through global routing without repair
(``SKIP_INCREMENTAL_REPAIR``, commit ``9bc5156``), detailed routing, fill and
GDS. It is the base layout (flow variant ``base``) that the timing ECO starts
from. The whole sign-off configuration was then run on it with
``-D variant=base`` (sign-off run ``base``, commit ``9bc5156`` with the
configuration of the working tree, which differs from it only in
``patience``).

Routing
-------

Global routing had no overflow (3.88 m of wire, Metal2 at 49.5%). Antenna
repair at global route cut 157 violations to 2 with 81 jumpers and 202 diodes,
on top of the 1,200 SRAM diodes placed before it. Detailed routing on 12
threads ended clean:

::

    [INFO DRT-0199]   Number of violations = 15870.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2755.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    Took 1796 seconds: detailed_route ...
    [INFO GRT-0012] Found 14 antenna violations.

Four rounds of antenna repair followed (14, 2, 1 and 0 violations left), each
with a detailed route of 6 to 7 minutes, so the stage took 59 minutes in all.
The final route has 2.94 m of wire and 356,517 vias, no router violation and
no antenna violation. The SRAM pins that lie off the 0.48 um track grid
(``DRT-0418``) were all reached.

Sign-off on the base layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass
   * - placement, grid, antenna, macros, routing, lvs
     - pass
   * - corners, constrained, sdc, exceptions
     - pass
   * - rtl, structure, equiv, crossings, power, ir, gatesim (final netlist)
     - error: Yosys could not read the final netlist
   * - parasitics
     - fail: 33 nets without parasitics
   * - slack
     - fail: setup -0.883 ns (198 endpoints), hold -0.110 ns func, -0.201 ns
       shift
   * - electrical
     - fail: 78 slew and 128 capacitance pins at the slow corner
   * - clocks
     - fail: one clock pin at 215 ps at the typical corner (limit 150 ps)

The netlist errors and the parasitics failure have one cause. The SRAM clock
branch and the root drivers named each net after the buffer that drives it,
which Verilog does not allow:

::

    ERROR: Cannot add cell `\clock_root_delay_1' because a signal with the same
    name was already created

The same clash left the SPEF nodes of those 33 nets unmatched. The branch
script now names its nets apart (commit ``9bc5156``), and the timing ECO
renames such nets in a database built before that.

The setup misses start at ``regs.staging_write`` (``axi_clk``) and end at the
correlator's ``armed`` and accumulator registers, as in cts-4. The hold misses
in func run from ``scan_in`` to the first cells of the chains (repair at global
route, which would have covered them, was skipped). In shift the reset pins
missed hold at the first stage of their synchronizers; that path is now a
hold-only false path in the shift constraints. The slew and capacitance
misses sit on the SRAM address inputs (up to 1.47 ns against 0.60 ns) and
read-data outputs (up to 222 fF against 64 fF), where the read registers lie
far from their SRAM (clock tree record, second run). The clock pin over the
limit belongs to ``gen_buffer[13].buffer.address[7]``, which the tree builder
hung on an upper-level net 565 um from its driver.

All of these except the netlist names are left to the timing ECO on the routed
database.

Floorplan generator and landing checks on bad inputs
====================================================

The floorplan generator, the floorplan check and the constraint check of the
CI flow were each run once on an input that must fail, on commit
``2c46e90``.

Too small an outline
--------------------

The generator derives the core from the synthesized area at 52% and then the
three vertical channels between the SRAM columns. Forced to a core 1,824.48 um
wide, it stopped::

    floorplan: error: core width 1824.48 um leaves vertical channels of 52.64 um, below 60 um: the SRAM field does not fit
    exit status 1

At the derived outline (die 2,069.76 x 1,379.70 um) the channels are 122.40,
122.40 and 122.88 um and the pin channels 85.34 um. The plan expected 70 to
95 um channels; the standard-cell area (622,020 um2) is about a quarter above
the plan's 0.49 mm2, which widens the core.

Floorplan check
---------------

``scripts/check_floorplan.py`` was given a pin file with ``pnl_i[15]`` and
``pnl_q[15]`` swapped and a plan with one macro orientation changed. It
exited 1 with::

    FAIL macros.plan: gen_buffer\[12\].buffer.memory.memory is MX, planned R0
    FAIL pins.order: position 81: pnl_i[15] where the pin file has pnl_q[15]

On the real placed database it passes all 22 items.

Constraint check
----------------

``flow/ci_checks.tcl`` was given a copy of the func SDC with the beam ports
misspelt (``beam_out_*``). It exited 1 with::

    FAIL constraints.match: 2 queries match nothing
      get_ports beam_out_*
    FAIL constraints.complete: 2 kinds of problem
      Warning: There are 81 output ports missing set_output_delay.

The own reset and scan checks were seen to fail in the same way: the reset X
check on ``tests/faults/reset_x_missing_reset.patch`` (BVALID, AWREADY and
WREADY unknown after reset), the scan check on netlists with swapped scan
inputs, crossed chains and a chain ending on a reset synchronizer's first
stage.

Scan chain ends behind a port buffer
------------------------------------

On run r11-e's ECO layout (``closure``) the floorplan check failed
``scan.chains: chain 0 does not reach scan_out[0]`` while the scan shift
simulation on the same database passed all six chains. The ECO round had put a
buffer at every output port, among them ``port_buffer_scan_out_0_``, and the
last register of chain 0 (``regs.s_axi_awready``) also drives the functional
port ``s_axi_awready``; the trace looked only at the first port among the
net's loads, which was now ``s_axi_awready``. It now accepts the chain's
``scan_out`` among any of the ports. On the same database it then passed
all 23 items. On a copy with the input of ``port_buffer_scan_out_0_`` cut
(``tests/faults/cut_scan_out.py``) it exited 1 with
``FAIL scan.chains: chain 0 does not reach scan_out[0]``, ``22 passed,
1 failed``.

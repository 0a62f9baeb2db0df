Reset crossings and corner parasitics
=====================================

Run 30 is ``make signoff`` after three faults were mended together: two
reset-domain crossings between the register file and the core, and flat
timing, the flat clock check and the partition's timing views read on
the nominal extraction at every corner.

Resets
------

A core reset cleared the core's registers asynchronously, and the
register file sampled them and the reset itself as data with no
synchroniser. A reset edge inside the setup window of the flops that
take a BIST result could leave ``BIST_RESULT`` with a mixture of codes
and ``BIST_DONE`` never set. ``s_axi_aresetn`` cleared the configuration,
``APPLY_PENDING`` and the command levels asynchronously while the shadow,
the alignment controller and the command synchroniser read them on
``clk``, so a frame start in the same cycle could load a mixture of the
applied and the reset configuration. Zero-delay simulation cannot split
one capture, and the sign-off does not judge reset-domain crossings, so
no earlier run showed either.

``hmg_reset_sync`` is now a three-stage synchroniser whose first register
the reset clears at once and whose last two, with no clear, give both
edges of the output on the clock. The core reset (``rst_n`` on ``clk``),
the register file's copy of it (``STATUS.CORE_RESET``) and the register
file's own reset (``s_axi_aresetn`` on ``s_axi_aclk``) each pass one. Only
the AXI4-Lite ready and valid outputs still clear at once, and they stay
low until the register reset has acted. The interface, the integration
notes and the specification give the new timing (Resets).

The first form of the change (bcf03c5, two stages with no clear) was read
against the requirements apart from its design, with cases simulated on
the RTL (design review C1 to C5). A core reset one ``clk`` cycle long was
missed by the register file's copy, and ``s_axi_aresetn`` low across one
``s_axi_aclk`` edge let the ready outputs reopen over stale state. The
cleared first register (a6c9ccd, 66f5e17) and the gate on the outputs
mend both. A testbench run then showed that taking transfers against
internal copies of the ready outputs accepted a write whose valids the
master held until the first edge after the reset fell (CTRL.BIST started
BIST). 2f97bfd takes transfers against the outputs themselves.

``+test=reset_sweep`` moves each reset at eight points across the
``s_axi_aclk`` period in BIST, in traffic and at a frame start with
``APPLY_PENDING`` set, adds one-edge pulses of both resets and the held
write, and checks at the ports that every output changes only at its
clock's edge. ``make sim-reset-crossing`` watches the 19 nets between the
domains in an RTL simulation. On the RTL before the mend (03111d1) the
simulation failed on 17 of them, for example::

    FAIL: dut.core_rst_n moved off a clk edge by 0.893 ns at 890 ns
    FAIL: dut.reg_frame_height moved off a s_axi_aclk edge by 0.893 ns at 86765 ns

and the bench's ``resets`` run failed with 11 errors. Both pass on the
mended RTL, and ``make sim-reset-crossing-refuses`` shows the simulation
failing on a copy whose synchroniser clears every stage at once.

Two weaknesses remain and are stated in the interface and the
integration notes. A command written in the two ``s_axi_aclk`` cycles
before ``CORE_RESET`` rises can reach the core in reset and be lost
without ``CMD_ERROR``. An assertion of ``s_axi_aresetn`` inside the setup
time of an edge at which a write completes can leave that register with a
mixture of bits until the register reset clears it two edges later.

The simulations' harness compared register reads without a mask on bit 0
only, since Icarus gives the default ``'1`` one bit. It now compares all
32 bits, and the four netlist simulations passed on the placed netlists
with it before this run.

Corner parasitics
-----------------

``flow/finish.tcl`` wrote one nominal extraction, without the kit's cut
resistances, and the partition's slow, typical and fast views, flat timing
and the flat clock check read it at every corner. Each level now extracts
its final layout once more in a session of its own (``flow/extract.tcl``,
as the ECO does), with the cut resistances and each corner's capacitance
scale (1.12 slow, 0.88 fast). The views, the final reports, ``make
flat-timing`` and ``make clock-check`` read the corner's file. ``make
spef-compare`` holds each file to the sign-off's own extraction of the
same layout, net by net. The partition's three files equal the
sign-off's on all 23,570 nets (capacitance and summed resistance within
0.000%).

Run 30
------

@@RUN

Still open
----------

@@OPEN

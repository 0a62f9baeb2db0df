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

The partition's stages up to routing were built first, by stage targets
from a8e696f, whose partition sources and scripts up to routing the later
commits do not change. The top was built from an empty
folder from 2f97bfd. Its ECO's second round then stopped in legalising::

    [INFO DPL-0035]  u_tap_fifo1.strip_data\[21\]_reg
    [ERROR DPL-0036] Detailed placement failed.

The round had sized up that flop, the driver of a 1.01 ns edge, and with
every unchanged cell locked there was no gap for it in tap FIFO 1's
region. 471cf85 frees the unchanged cells in the 20 um squares around
each changed cell when that happens and legalises again. ``make
signoff`` then restarted from the new content keys: the partition from
its ECO, since the ECO's procedures are in its key too, and the top from
its clock tree. The partition's GDS has the MD5 of release 1.1's
(6b93872c...), and the top's stages repeated the first pass up to the
failure, so its global route read setup -0.076 ns and hold +0.077 ns on
the slow and fast estimates, and detailed routing took 1,414 s.

The top's ECO, 1,479 s::

    before setup -1.231 ns
    before hold -0.012 ns
    before electrical violations 28
    eco: round 1, 189 cells new, resized or moved, 368 nets touched, 296 wires removed
    round2 setup 0.048 ns
    round2 hold 0.074 ns
    eco: 756 unchanged cells near a changed cell freed for legalising
    eco: round 2, 28 cells new, resized or moved, 73 nets touched, 67 wires removed
    eco: round 3, 0 cells new or resized
    after setup 0.086 ns
    after hold 0.080 ns
    after electrical violations 2

The third round found nothing to change, which no earlier run had shown.
The two electrical violations left are fanouts over 8 that count antenna
diodes, as in run 29. The ECO's first reading (-1.231 ns) is worse than
run 29's (-0.794 ns). The paths behind it were not listed.

``make signoff`` ended after 6,100 s from its restart, with exit 1 for
flat timing alone. Both sign-off runs compared the locked limits::

    PASS  slack        63 of 63 items passed, 37 s
    PASS  drc          3 of 3 items passed, 539 s
    figures: ... power_mw=78.544 period_ns=7.142 setup_slack_ns=0.36407 hold_slack_ns=0.051599 ...
    SIGNOFF PASS hmg_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   37 of 37 items passed, 62 s
    PASS  slack        84 of 84 items passed, 67 s
    PASS  drc          3 of 3 items passed, 1806 s
    SIGNOFF PASS jadraque_hmg: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's sign-off reads setup +0.007 ns at the slow corner, on the same
path as the flat miss below (``tap1_valid`` into
``u_tap_fifo1.strip_data[23]_reg``), and hold +0.081 ns at the fast
corner. Its worst slew is 0.836 ns at ``u_tap_fifo1._211_/B1``, and its
port registers lie within 0.237 ns of their mean clock arrival (2.952 ns
on ``clk`` at the slow corner). ``make spef-compare`` found the flow's
files of both levels equal to the sign-off's on every net (23,570 and
24,868). ``make ir-total`` passed (VDD_MRG 1.168%, VSS 1.353%, VDD_AON
0.537% at 1.25 times), as did the floorplan and scan check, the four
netlist simulations on the final netlists (scan 176 s, unknowns after
reset 30 s, power-off 169 s, BIST 26 s), the clamp check and the strict
antenna deck (10 markers, none over 220, worst 205.6). ``make
eco-wire-diff``: the ECO touched 470 of 24,812 nets, and 808 untouched
nets changed their wiring, 492 of them outside the touched nets' guides.

Flat timing on each corner's extraction misses setup at the slow corner
in func, off and bist::

    func_slow setup wns -0.158 ns, tns -0.246 ns
    FLAT TIMING FAIL: 3 problems over 4 modes and 3 corners, first: func_slow setup wns -0.158 ns, tns -0.246 ns

The worst path is ``tap1_valid`` into ``u_tap_fifo1.strip_data[23]_reg``.
The input delay of 2.9 ns counts from the mean clock arrival at the port
registers, which flat timing puts at 3.261 ns, while the capturing
register's clock arrives at 2.791 ns. The top's ECO repaired on the
partitions' timing views and read +0.086 ns. The same layout timed flat
on the typical files at the slow corner gives +0.043 ns, so the slow
corner's capacitance costs 0.201 ns there. The miss stands in
``signoff/pending``. The flat clock check passes on each corner's
extraction, with skew 0.678 ns slow and 0.298 ns fast (0.663 ns slow on
the typical files) and insertion 3.381 ns and 1.474 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (nominal extraction)
     - Run 30 (each corner's extraction)
   * - Top setup, sign-off (slow)
     - +0.131 ns
     - +0.007 ns
   * - Top hold, sign-off (fast)
     - +0.080 ns
     - +0.081 ns
   * - Partition setup and hold, sign-off
     - +0.364 ns, +0.052 ns
     - +0.364 ns, +0.052 ns
   * - Flat setup (slow)
     - +0.103 ns
     - -0.158 ns
   * - Flat hold (fast)
     - +0.066 ns
     - +0.072 ns
   * - Flat clock skew, slow and fast
     - 0.664 ns, 0.324 ns
     - 0.678 ns, 0.298 ns
   * - Flat clock insertion, slow and fast
     - 3.312 ns, 1.546 ns
     - 3.381 ns, 1.474 ns

Still open
----------

- Flat timing misses setup by 0.158 ns at the slow corner (above and
  ``signoff/pending``). The ECO does not time flat paths, so a repair
  would need the partitions' registers on the tap input paths in its
  timing, or a later clock on tap FIFO 1's strip registers.
- A command written in the two ``s_axi_aclk`` cycles before
  ``STATUS.CORE_RESET`` rises can be lost without ``CMD_ERROR`` (design
  review C3).
- An assertion of ``s_axi_aresetn`` inside the setup time of an edge at
  which a write completes can leave that register mixed until the
  register reset clears it (design review C4). No simulation covers it.
- The sign-off's crossing check takes ``s_axi_aresetn`` as synchronous,
  since its input delay times it, so it does not verify the register
  reset's synchroniser.
- The core reset reaches the register file as the core registers' clear
  arcs after a ``clk`` edge. Whether the sign-off's timer traces paths
  through those arcs was not checked; the reset's release at the clears
  is timed as recovery.

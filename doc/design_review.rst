Design review
=============

The specification was read before design work, apart from its writing,
with concrete cases worked through it. Each finding below was shown
with a failing case, and the specification was changed to fix it. A second
reading of the specification against the requirements gave the findings S1 to S5.
The test column names the testbench run (``+test=NAME``) or the flow run
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The controller saw each FIFO's "holds a word" flag two registers
       late, so a row of 512 pixels followed by a pause gave 514 or 515
       pops, and an 8-word output FIFO could be asked to hold 13.
     - high
     - Credit counts for every tap FIFO and output FIFO; pops only when
       all eight are above zero.
     - ``gaps``
   * - R2
     - A power-down mid-stream went on popping pixels into isolated
       partitions with tap ready high, and a core reset raised tap ready
       while the partitions were still in reset.
     - high
     - Pops, flush beats and tap ready are gated by the power
       controller's running flag. Power-down waits for a flushed frame
       boundary. The frame position restarts with the partitions.
     - ``power``, ``resets``
   * - R3
     - A flush of 512 beats left the last D heights of the stream inside
       the pipeline, where they were lost at power-off.
     - high
     - The flush is 512 + D beats and starts once the frame is complete.
     - ``flush``
   * - R4
     - Coefficients loaded at the first pop of frame F + 1 were applied to
       frame F's last row, which was still the window's centre.
     - high
     - A frame-start token travels with the frame's first centre pixel,
       and each stage loads its fields as the token passes.
     - ``config``
   * - R5
     - A frame start between two coefficient writes merged heights from
       mismatched polynomials, and an AXI reset sent reset values to the
       shadow at the next frame start.
     - high
     - The shadow loads only at the first frame start after ``APPLY``. An
       AXI reset clears a pending apply and leaves the shadow.
     - ``config``, ``resets``
   * - R6
     - The row store had no code for "no height", so a rejected corner
       was copied down the frame as valid heights.
     - high
     - 0x8000 means no height in the row store and on the lanes. The
       converter and merger never produce it.
     - ``edges``
   * - R7
     - BIST could change ``A_BIST_EN`` during a functional access, and
       with the partitions off the clamped ``bist_fail`` read as a pass.
     - high
     - BIST starts only with the strips running and the stream stopped.
       ``A_MEN`` and ``A_BIST_MEN`` are low around every change of
       ``A_BIST_EN``. A cut run reports the aborted code.
     - ``bist``
   * - R8
     - Shifting a 0 through the power controller's reset register or a
       reset synchroniser reset the partitions and erased their chains.
     - high
     - In test mode the ``rst_n`` pin is the partitions' reset and every
       synchronised reset in the top.
     - scan shift simulation
   * - R9
     - With ``aclk`` at 14.285 ns the timer paired ``clk`` and ``aclk``
       edges 1 ps apart and every crossing failed by its whole delay.
     - high
     - ``aclk`` is 14.284 ns, exactly twice the ``clk`` period.
     - first top timing report
   * - R10
     - Twelve VSS taps fed the IR analysis at points that the head does
       not provide and showed too little drop.
     - medium
     - Six TopMetal2 taps a rail, VSS's three on each edge.
     - top IR map of VSS
   * - R11
     - Sixteen FIFO entries could not absorb 12 cycles of tap skew,
       because the loop is five registers and ready needs a free entry.
     - medium
     - The specification derives the skew absorbed, exactly 10 cycles.
     - ``skew``
   * - S1
     - A core reset in mid-traffic restarted the frame position while the
       phase engine went on, so each tap's next word was taken as column 0
       and the lanes stayed misaligned with no error shown.
     - high
     - After a core reset the stream is stopped until ``START``, which
       empties the tap FIFOs. The phase engine must restart all taps at
       row 0, column 0.
     - ``resets``
   * - S2
     - Pixels of the next frame that arrived while the power controller
       withdrew its running flag were popped into isolated partitions, and
       every later pixel was two columns off.
     - high
     - A stop request drains the stream to a flushed frame boundary. Each
       tap's ready falls once that tap has delivered the frame's last
       pixel, and the alignment controller acknowledges only with pops held
       and no beat in flight.
     - ``power``
   * - S3
     - A power-off request could wait for ever for a frame boundary when
       the phase engine stopped mid-frame or no flush was sent.
     - high
     - The request itself drains and flushes the stream. ``ABORT`` ends an
       incomplete frame, and ``IRQ_STATUS.PWR_REQ`` tells software that a
       request waits.
     - ``power``
   * - S4
     - Port budgets timed from the block's own clock arrival sign off
       clean whatever latency the neighbours' registers have, so a 2 ns
       latency difference breaks hold in silicon unseen.
     - high
     - The interface states the clock arrival of the port registers at
       each corner, which the neighbours must match within the stated
       window.
     - the integration notes' arrival table (*Links*), from the top's
       sign-off of run 14
   * - S5
     - After a core reset the strips ran on reset coefficients while the
       registers showed the applied configuration and no apply was
       pending.
     - medium
     - A core reset clears ``CFG_LOADED``, and ``START`` is refused until
       a configuration has been applied again.
     - ``resets``

Power grid
----------

The grid of the top and the partition was redrawn during closure from the
resistance budget in the specification (*Power grid*). Recomputing the
budget and reading the grid scripts against it, apart from the change's
design, gave the findings G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - VDD_MRG at the top sums to 10.8 mV with each partition's current
       drawn at its middle and 16.3 mV at its north end, against 9.6 mV.
       The budget had left out the drops through the south band and the
       TopVia2 cuts.
     - high
     - The climb up the partition's straps is now counted in the
       partition's own sign-off (G2), which leaves the top the rail and the
       drops. Wider straps were not taken: at 16 um the drops into the band
       leave no room between them for the top's straps.
     - run 24: both sign-off runs' IR checks and ``make ir-total``
   * - G2
     - Neither sign-off measured the climb: the partition was fed over its
       whole straps, and the top sinks each partition's current at the foot
       of its straps.
     - high
     - The partition's sign-off feeds VDD at the south ends of its straps
       and VSS at both ends, as the top does.
     - partition sign-off, IR check (run 15: VDD 0.68%)
   * - G3
     - Power was averaged over the whole bench run, whose full-rate part is
       only 89% of it, so 2% at 1.25 times the full-rate power allowed
       17.06 mV across both levels, not 19.2 mV.
     - high
     - Both sign-offs average power over the bench's full-rate window
       (``power.from_ns``, ``power.to_ns`` from the bench's figures).
     - run 24, ``make ir-total``
   * - G4
     - The east margin held a VSS strap and no VDD_AON strap, so the south
       band's east 1,230 um was fed from one channel.
     - high
     - The TopMetal1 straps carry VDD_AON and VSS only and start with
       VDD_AON, which puts VDD_AON in the east margin.
     - top sign-off, IR check of VDD_AON
   * - G5
     - The top's 10 um straps at 77.58 um meet the partitions' 8 um drops
       at 75.6 um, so in the bands some straps are cut, and the VSS drops
       get no via to the Metal1 rails (PDN-0110).
     - medium
     - None taken. By estimate the Metal1 rails between the remaining
       straps drop about 0.5 mV, and the band's TopMetal2 straps are whole.
     - top sign-off, IR maps of VSS and VDD_AON


Band split and FIFO pin order
-----------------------------

The bands of 139.86 um north and 83.16 um south and the FIFO die pins in
the partitions' order (run 18) were read against the floorplan, clock
trunk, scan enable tree, grid, sign-off configuration and constraints by a
reading apart from the change's design. It found no serious fault:
the partitions' outlines drive the regions, drops and scan trunks, the
supply taps are unchanged, every one of the 264 data pins lies on the
Metal2 grid in the partition's order on its own strip's edge, and the
flow's setup exception on ``scan_out`` matches every mission mode's own
false path. Three stale figures of the specification were corrected (the band
straps of the grid, the tap FIFO's share of its segment and the band
split's arithmetic). Two points stand:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Above strip 1, ``tap1_data[4]`` to ``[9]`` (x 2,524.2 to
       2,586.7 um) stand over the alignment controller's region, which
       starts at 2,512.96 um, because each tap window ends at its
       partition's east edge.
     - low
     - None taken. The FIFO's cells stay in their own region, and those
       six nets run at most 62 um further.
     - ``make checks`` (regions), top sign-off slack
   * - B2
     - The clock trunk still divides north from south registers at
       636 um, the old partition middle. The new middle is 621.81 um.
     - low
     - None taken. No register or clock gate lies in a channel between
       the two heights in run 18.
     - ``make clock-check``

Top grid and frame-end compare
------------------------------

The top's grid as redrawn for the 0.8% budget (rails, south-band stubs and
TopMetal2 straps over the partitions' pins) and the restated frame-end
compare of the tap FIFO and alignment controller were read against the
requirements, the partition's abstract and the grid script, apart from
their design. The compare was found equal for every pair of 12-bit
values, frame heights 0 and 1 included, and the script's arithmetic was
recomputed row by row. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The stubs are drawn ahead of the grid like the drops, whose row
       crossings get no via (PDN-0110), so the south band's rows would
       reach TopMetal2 only at the channels.
     - none
     - None needed. Run 21's grid gives each of the 64 VDD_AON and 60 VSS
       stubs a full via stack at every row (576 and 600 Via1 arrays).
     - run 21, grid database
   * - T2
     - With the cross straps gone, the partitions' abstracts block no
       TopMetal2, and 108 pieces of the top's VDD_AON band straps reached
       up to 6.4 um into the outlines from the west.
     - high
     - TopMetal2 obstructions over every outline while the grid is drawn.
       The band straps then stop 2 um short of each outline, and only the
       pin straps lie over a partition.
     - run 22, grid database
   * - T3
     - The plan quoted IR figures of the new grid that no run in the
       table had made.
     - medium
     - The figures come from rebuilding the grid alone on run 19's routed
       database, and that probe is recorded with the run that followed.
     - runs record, top grid
   * - T4
     - Each stub ended 1.0 um from the partition's outline, which its
       abstract blocks on TopMetal1, against the 1.64 um spacing.
     - medium
     - The stubs stop 2 um short of the outline.
     - run 24, sign-off DRC (0 markers)
   * - T5
     - The rails run side by side for 5 mm at 4 um, where the kit's
       wide-metal rule asks for 5 um. A 200 um window at the south edge
       over a partition holds about 66% TopMetal2, not the 55% quoted.
       The VDD_MRG rows left out the south band's drops and the TopVia2
       cuts, about 1.1 mV.
     - low
     - Rails 5 um apart, the density figure and the budget rows
       corrected.
     - run 24, sign-off DRC (0 markers)

Reset synchronisers
-------------------

The reset scheme was changed so that each reset reaches the other clock
domain only as timed data: both edges of the core reset and of the
register file's reset are taken on their clocks, and only the AXI4-Lite
ready and valid outputs clear at once. The RTL of the change, the
constraints and the sign-off's crossing entries were read against the
requirements and the specification, apart from the change's design, with
cases simulated on the RTL. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``s_axi_aresetn`` low across one ``s_axi_aclk`` edge. The ready and
       valid outputs cleared at once, but the synchroniser had not yet
       taken the reset at the first edge after its release, so they
       reloaded from state that was about to be reset. A write response
       from before the reset was given, and a read accepted at that edge
       never returned ``RVALID``.
     - high
     - The first synchroniser register is cleared at once and holds the
       reset until a clock edge, and the outputs stay low until the
       register reset has acted.
     - ``resets``, ``reset_sweep``
   * - C2
     - A core reset one ``clk`` cycle long fell between two
       ``s_axi_aclk`` edges, so the register file's copy never saw it.
       A BIST run ended with neither code 3 nor ``BIST_DONE``, and
       ``STATUS.CORE_RESET`` never rose.
     - high
     - The copy uses the same synchroniser, whose first register the core
       reset clears at once.
     - ``reset_sweep``
   * - C3
     - A command written after the core had entered reset but before
       ``STATUS.CORE_RESET`` rose was taken, not refused, and lost in the
       core's reset without ``CMD_ERROR``.
     - medium
     - None in the RTL. The interface states that a command written in
       the two ``s_axi_aclk`` cycles before ``CORE_RESET`` rises can be
       lost.
     - ``resets``
   * - C4
     - An assertion of ``s_axi_aresetn`` just before an ``s_axi_aclk``
       edge at which a write completes could leave that register with a
       mixture of bits, which a frame start loads into the shadow before
       the register reset clears it. A first fix took transfers against
       internal copies of the ready outputs, and then a write whose valids
       the master held until that edge was taken while the pins showed
       not ready.
     - medium
     - Transfers are taken against the ready outputs as the master sees
       them. Each handshake is taken into one register at its edge, with
       the address, data and strobes loaded beside it at every edge, and
       the transfer is applied at the next edge. An assertion inside the
       setup time of that edge then decides only that register, so the
       write is taken or lost whole.
     - ``reset_sweep`` for the held valids; ``sim-reset-crossing`` watches
       the write enable and write terms across twelve cut writes, and
       fails on the register file before this fix
   * - C5
     - The register reset's first stage was not among the stages that the
       scan stitch keeps off a chain's end.
     - low
     - Added to the stitch's list with the other reset synchronisers'
       first two registers.
     - sign-off crossings on the final layout
   * - C6
     - The fix of C4 was read apart from its design, with a scoreboard of
       random AXI4-Lite traffic simulated on the register file. The RTL
       held, but the interface (Resets) still said that the core reads
       the old configuration until the register reset acts, while a
       write whose last handshake came before the fall is applied at the
       next edge.
     - low
     - The paragraph restated.
     - reading

The top routed on bands sized by their traffic
==============================================

Runs 18 and 19. Flow figures are the flow's own extraction at the slow
corner (setup) and the fast corner (hold). Sign-off figures come from
``signoff run signoff/jadraque_hmg.toml`` with ``--only
timing,layout,lvs,levels,goals,logic`` (the DRC deck and the function
group left out while the rest is open), on the partition of run 15.

Global routing detours (run 18)
-------------------------------

Run 17's top stopped in global routing's repair. Reading its first global
route showed why: the router had reached zero overflow by sending nets
out of the north band, down a channel, along the south band and back.

::

    _6220_   guide 5086.1 um  hpwl 180.8 um   u_tap_fifo1._618_ (2014.6, 1213.4)
    net8117  guide 4913.3 um  hpwl 464.0 um   rebuffer8121      (1723.7, 1209.6)
    net1009  guide 4135.7 um  hpwl 1185.2 um  fanout1013        (141.6, 801.4)

On that route the worst setup path was -11.84 ns (``tap1_valid`` through
``u_tap_fifo1._618_``, 0.854 pF on an ``a21oi_1``), and the reset tree
and BIST status paths missed by over a nanosecond. The north band held
64,754 um2 of tap FIFO cells in each segment at 47 to 50% of its area,
plus the configuration buses (172 bits to every strip) and the tap data.
The die's tap pins stood in no particular order (bit 36 at 1,824 um, bit
16 at 1,825 um, bit 0 at 2,017 um above strip 1), while the partition's
``tap_data`` pins stand in order within 58 um, so the FIFO could not lie in
bit slices.

Three changes, each judged at global routing after the clock tree:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Wire (m)
     - Nets detoured by over 800 um
     - Setup on the estimate (ns)
   * - run 17 (bands 98.3 south, 124.7 north)
     - 0
     - 3.83
     - 27
     - -11.84
   * - tap and height pins in the partition's order
     - 19
     - 3.99
     - 122
     - -8.44
   * - bands 60.5 south, 162.5 north
     - 0
     - 3.56
     - 8 (in the south band)
     - -4.89
   * - bands 79.4 south, 143.6 north, pins spread over the FIFO's width
     - 0
     - 3.48
     - 5
     - -5.48 (``scan_out``)

Counted across the die, the north band carries up to about 470 nets and the
south band up to about 300. The bands now stand at 83.16 and 139.86 um,
inside the floorplan check's 20 um about the architecture's figures.

The remaining setup miss on the estimate was the flow's own: its
constraints time ``scan_out`` at 7.142 ns, while every mission mode makes
it a false path and shift runs at 40 ns. Setup repair had drawn a chain of
twelve ``buf_16`` on the isolation register's path through the clamps to
the west pins. The flow's setup repair now leaves ``scan_out`` out, as
those modes do. The global-routing stage then ended at setup +0.043 ns and
hold +0.079 ns on its estimate, with 0 overflow, in under 2 minutes
(run 17's incremental route had been stopped after 25 minutes).

A wire bound of 500 um was tried again on this placement: repair
inserted 2,289 buffers on 1,621 nets (legalisation moved the wire length
by 7%), and the incremental global route ran over 20 minutes on one
thread without finishing, so it was stopped. The top keeps 1,000 um.

Detailed routing and the ECO (run 18)
-------------------------------------

Detailed routing went from 23,710 violations to 0 in 8 iterations. The
ECO then failed twice before it worked:

.. list-table::
   :header-rows: 1

   * - ECO
     - Result
   * - repair, full global route, redraw the touched nets
     - the global route left 7 gcells over capacity (1 to 8 tracks each),
       GRT-0116, since the untouched nets stood both as wires and as routes
   * - incremental route over every change, redraw the 2,703 touched nets
     - GRT-0115, then the detailed router refused the congested guides
       (DRT-0352)
   * - clear every signal wire, then the full global route
     - 0 overflow, detailed routing to 0 violations in 9 iterations, 21
       antenna nets mended in one round, 29 minutes for the stage

The flow's extraction after the ECO gave setup +0.074 ns, hold +0.039 ns
and 20 slew misses.

Sign-off of run 18
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 18
   * - setup, slow corner
     - -0.902 ns
     - -0.350 ns, 10 endpoints (``u_shadow.cfg_frame_height[0]_reg`` to
       ``u_tap_fifo2.tap_ready_reg``)
   * - hold, fast corner
     - -0.052 ns
     - -0.0005 ns, 1 endpoint (``u_out_fifo0.delivered[31]_reg`` to
       ``u_regfile.lane_count_copy[31]_reg``)
   * - slew, slow corner
     - 168 pins, worst 1.572 ns
     - 55 pins, worst 1.177 ns (``u_clamp_bist1.gen_bit[0].u_and/A``)
   * - clock pin slew, typical corner
     - 170.8 ps on 2 pins
     - 226.7 ps on 4 pins (``u_power.wait_count[1]_reg/CLK``)
   * - antennas
     - 53 nets over
     - met (the check failed only on its pending row, since removed)
   * - macros
     - abstract 0.145 um wider
     - met (the check failed only on its pending row, since removed)
   * - IR drop VDD_AON, VDD_MRG, VSS
     - 2.85%, 1.25%, 1.41%
     - 1.18%, 1.24%, 0.89%
   * - routing, LVS, grid, power, levels
     - pass
     - pass

The register file's read path, run 14's worst, now has 1.4 ns of slack
on the global route's estimate, with the register file held to the west
region next to its pins.

Causes of what is left, read from the reports:

* The BIST clamps had moved about 550 um west of their partition pins
  towards the sequencer, so the kept nets from the partition outputs to
  the clamps reached 1.18 ns. The other slew misses sit behind fanout
  buffers that global routing's repair sized with 30% margin.
* The four clock pins over 150 ps are west-region registers at x = 140 um
  that the clock trunk's column of strip 0 took, because that column
  began half a channel west of the partition. Their leaf buffer stood in
  the south band at (835, 73) um.
* The setup path crosses 2.6 ns of repeaters from the west region and
  4.2 ns of logic in the tap FIFO. The sign-off read it 0.42 ns worse than
  the flow's extraction after the ECO.
* The IR drop of VDD_MRG peaks inside strip 3 (14.9 mV at 4,497, 622 um),
  of VDD_AON in the south band below strip 0 and of VSS in the north band.
  The grid was not changed in these runs.

Run 19: three fixes at once, and what they cost
-----------------------------------------------

Run 19 took four changes together: each clamp placed beside the partition
pin that it isolates after global placement, 50% slew margin in global
routing's repair, 0.3 ns setup margin in every repair before routing, and
strip 0's clock column starting at the partition rather than half a
channel west of it. Placement's repair inserted 4,082 buffers on 802 nets,
global routing's repair 420 buffers (343 in run 18) and ended at setup
-0.227 ns on its estimate. Detailed routing held 15 violations for several
iterations before it cleared them.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 19
   * - setup, slow corner
     - -0.350 ns, 10 endpoints
     - -11.263 ns, 58 endpoints (``u_tap_fifo1.read_select[0]_reg`` to
       ``u_tap_fifo1.strip_data[19]_reg``)
   * - hold
     - -0.0005 ns, 1 endpoint
     - -1.128 ns, 104 endpoints, inside ``u_tap_fifo1``
   * - slew, slow corner
     - 55 pins, 1.177 ns
     - 85 pins, 10.87 ns (``u_tap_fifo1._470_/A2``), and 4 pins over the
       capacitance limit (869 fF on ``read_select[0]``)
   * - clock pin slew, typical corner
     - 4 pins, 226.7 ps
     - pass
   * - clock port skew
     - pass
     - 1.378 ns at ``u_tap_fifo1``'s ring
   * - IR drop VDD_AON, VDD_MRG, VSS
     - 1.18%, 1.24%, 0.89%
     - 1.04%, 1.24%, 0.95%

Every new miss lies in tap FIFO 1 between x = 2,000 and 2,150 um, where the
router drew detours of several millimetres (869 fF on one net), the cause
found in run 17 on a smaller scale. The clock column fix cleared the clock
pin slew as intended. Which of the other three changes crowded the north
band above strip 1 was not separated: a run takes about 85 minutes from
synthesis to GDS. Run 20 keeps only the clock column fix and goes back to
run 18's margins and clamp placement.

Run 20, with run 18's settings and run 19's clock column fix, ended global
routing at setup -0.009 ns and hold +0.082 ns on its estimate and routed to
0 violations. The ECO's extraction before repair read setup -0.604 ns, hold
-0.109 ns and 49 slew misses. The run was still in the ECO's third antenna
round (85 violations in its detailed route) when this record was written,
so it has no sign-off figures.

Unchecked
---------

* The DRC deck and the function group of the top's sign-off were not run on
  runs 18 and 19, and neither run was recorded in ``runs/signoff.csv``.
* Flat timing, the flat clock check (insertion and skew), the netlist
  simulations, ``make ir-total``, ``make clamp-check``, ``make handoff``
  and ``make antenna-strict`` were not run on either database.
* The partition's run 15 sign-off and views were used unchanged. Its
  timing views are written one corner a session.

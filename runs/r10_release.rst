Release 1.0
===========

Runs 23 and 24. Run 23 is the top with the split VSS rails of ddf2608,
built first in a working folder and then again from a clean clone of
a4e6010, which gave the same figures at every stage. Run 24 is ``make
signoff`` from a clean clone of 119f864 (build/ empty), and the release
runs were made on its databases. The flow and the RTL are the same in
all three. Between a4e6010 and 119f864 only the bench and the pending
list changed, as told below.

Run 23
------

Global routing read setup -0.063 ns, TNS -0.146 ns and hold +0.066 ns on
the scaled estimate with no overflow, as run 22 did. Detailed routing took
2,570 s to 0 violations. The ECO read setup -1.082 ns and 30 electrical
misses on the sign-off's extraction before its repair. It sized up 17
drivers for their edges, rerouted 20,614 nets and cleared 16 antenna nets
in its first round (1,973 s in all).

::

    after setup 0.013 ns
    after hold 0.031 ns
    after electrical violations 12

In the clean clone of a4e6010, ``make signoff`` gave SIGNOFF PASS at
hmg_strip and SIGNOFF FAIL at jadraque_hmg. Its make was stopped while
the top's sign-off ran on to its verdict, and the project's own checks
were then run one by one in that clone with the same results as run 24
below. The top's DRC passed with 0 markers (2,236 s), so the
split rails cleared the two Slt.c.TM2 markers of run 22. The sign-off
read setup +0.013 ns and hold +0.031 ns, as the ECO did, and the drop of
every rail under 0.8%. It failed on two classes.

Netlist simulation
------------------

::

    FAIL  gatesim      11 of 22 items passed, 220 s
        fail final/test=workload: fails from seed3: BENCH FAIL (1 errors), after: ERROR at
        93049.547 ns: 8 SRAM clock edges with the idle port enabled, first
        jadraque_hmg_tb.dut.u_u_strip0.u_row_store.u_sram64_even.u_macro.u_behaviour at 3.571 ns,
        A_BIST_EN 0

Every test of the final netlist failed at the random start values of
seed 3, and passed at the other three. All 8 edges came at 3.571 ns,
the first clock edge. The bench holds ``rst_n`` low from time 0, which
gives no falling edge, so the asynchronous resets act only at the first
clock edge. At that edge the SRAM model sampled ``A_BIST_MEN`` from
registers still holding their start values. In the chip reset is applied
before the clock starts, and the memory enables are 0 by then.

The bench now counts idle-port edges once it has held reset for six AXI
clocks, when its other checks start. Resets during a test are still
checked. On the same netlist, ``signoff run --only gatesim`` then passed
22 of 22 items.

Slew
----

::

    OPEN  electrical   25 of 37 items passed, 68 s
        fail slew/func/slow_1p08V_125C: 11 pins over; worst u_strip2/cfg_coef1[17] 1.687 ns
        (at most 1), block_diode_571/A 1.685 ns (at most 1)

The slow corner has 11 pins over 1 ns, the typical corner 9 and the fast
corner 6. Three nets of the configuration bus to strip 2
(``cfg_coef1[17]``, ``cfg_coef0[9]``, ``cfg_frame_height[2]``) account for 9
pins, each with its repeater input and diode. The ECO's rerouting
detours these nets round the congested north band. The other two
pins are the enable of one ring entry's clock gate in tap FIFO 0 at
1.10 ns. Run 22 had 6 pins over (worst 1.675 ns) on two other nets of
the same bus. Runs 18, 19 and 22 each tried a different fix, so the miss
stays in ``signoff/pending`` with run 23's figures.

A probe on a copy of run 23's ECO database, outside the flow, showed why
a repair after routing does not reach these pins:

- The detoured nets are driven by ``sg13g2_buf_8`` repeaters and one
  ``sg13g2_buf_16``, so the edge comes from the wire, and a larger
  driver cannot remove it.
- With a repeater (``sg13g2_buf_8``) inserted halfway along each of the
  three nets and only the touched nets rerouted, detailed routing stopped
  with DRT-1010 (unsupported non-orthogonal wire) on 33 untouched nets.
  These are short diagonal segments that the router itself had written
  at the partition pins (y 1160.46 um) and the port pins.
- With the wires of all 1,440 nets at partition or port pins cleared as
  well, the router's first iteration stood at 373,345 violations at 90%,
  as run 13's ECO did when it kept the untouched wires. The probe was
  stopped there.

So no repair after routing reaches these pins while the ECO has to
redraw every wire. The gate enable in tap FIFO 0 is driven by a
``sg13g2_nor3_2``, which has no larger size, and needs a buffer as well.

A second probe reran run 23's ECO from its routed database with
repeaters placed after the ECO's global route, on the route's own
parasitics. That estimate gave the three nets only 0.13 to 0.19 ns, and
their guides no detour, so the detour appears later, in detailed routing
or in the antenna rounds that reroute nets after it. Repeaters on all 745
pins over 0.6 ns of that estimate, in three rounds, made matters worse:
228 electrical misses (worst 6.76 ns), setup -5.522 ns and hold
-0.040 ns on the ECO's extraction. Neither probe's script was
kept.

Strict antenna deck
-------------------

``make antenna-strict`` had not produced a report since run 14. KLayout
resolved the relative report path from the GDS's folder and stopped on
saving it, after every rule had run. The target now passes absolute
paths (2c86887). On run 23's GDS, which is the same file as run 24's
(equal MD5), it fails:

::

    rule              markers  over 220
    Ant.b_Metal3           10         8
    Ant.b_Metal4           16        12
    Ant.b_Metal5           16        12
    Ant.b_TopMetal1        16        12
    Ant.b_TopMetal2        16        12
    total 74 markers, 56 over 220
    worst ratio 426.5 (Ant.b_Metal3 at 3639.5,1151.675)

Run 14's GDS had 757 markers, 637 over 220. All are on the cumulative
rule, at gates just inside the partitions' edges: 56 within 20 um of
their north edge and 18 near their south edge, so on nets that cross
into a partition. They were not repaired, and the sign-off's antenna
check passes.

Run 24
------

``make signoff`` from a clean clone of 119f864 (build/ empty) took
10,126 s. Both levels' GDS files are the same as run 23's, and so
are the ECO's figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/hmg_strip.toml --record``
     - SIGNOFF PASS, 28 checks, setup +0.348 ns, hold +0.038 ns, VDD
       0.68%, VSS 0.36%, DRC 0 markers
   * - ``signoff run signoff/jadraque_hmg.toml --record``
     - SIGNOFF OPEN, setup +0.013 ns, hold +0.031 ns, VDD_AON 0.43%,
       VDD_MRG 0.25%, VSS 0.67%, DRC 0 markers, netlist simulation 22 of
       22 items; electrical open on 11 slew pins
   * - ``make checks``
     - floorplan and scan check passes at both levels
   * - ``make clock-check``
     - insertion 3.308 ns slow and 1.535 ns fast, skew 0.681 ns slow and
       0.324 ns fast
   * - ``make flat-timing``
     - FLAT TIMING PASS in func, off, bist and shift at slow, typical and
       fast: setup +0.040 ns, hold +0.038 ns
   * - ``make sims-final``
     - scan, xprop, power and BIST pass on both levels' final netlists
   * - ``make ir-total``
     - IR TOTAL PASS at 1.25 times: VDD_MRG 1.166%, VSS 1.287%, VDD_AON
       0.540% against 2%
   * - ``make clamp-check``
     - passes: 104 partition outputs to 104 AND clamps enabled from
       ``u_power.isolate_reg``

The release runs, ``signoff run signoff/NAME.toml --release``, were made
in the same clone on run 24's databases, once both sign-off runs of
``make signoff`` had ended and while its own checks ran:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time (s)
   * - hmg_strip
     - SIGNOFF PASS
     - 760
   * - jadraque_hmg
     - SIGNOFF FAIL
     - 1,198

The top's release run fails on the electrical check alone, the 11 slew
pins that the pending list names, and every other check passes. The partition's
release run passes with its record check (29 checks).

The clone lies outside the project's folder, so the sign-off's lock check
had no locked limits beside it and reports nothing to compare. The lock
is compared in ``make ci`` from the project's checkout. ``make handoff``
on run 24 collected 19 files and the manifest for the partition and 22
and the manifest for the top.

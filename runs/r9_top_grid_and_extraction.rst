The top's grid, and repair on the sign-off's extraction
=======================================================

Runs 20 to 22. Sign-off figures come from ``signoff run
signoff/jadraque_hmg.toml --only timing,layout,lvs,levels,goals,logic``
on the partition of run 15. Flow figures at global routing are the
estimate, from run 21 on with each corner's capacitance scaled as the
sign-off scales it.

Run 20 (c571765) routed run 18's settings with the clock column fix to 0
violations and was stopped in the ECO's third antenna round, once run 22
had been started on the changes below. Its ECO read setup -0.604 ns, hold
-0.109 ns and 49 electrical misses on the flow's nominal extraction.

Setup gap to sign-off
---------------------

Run 18's ECO reported setup +0.074 ns on its own extraction, and its
sign-off -0.350 ns. The sign-off extracts with the kit's cut resistances
(the tech LEF gives Via3 none) and scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one (``*C_UNIT 1.12 PF`` in its SPEF). The
flow extracted at nominal. Extracted the sign-off's way, run 20's routed
database read:

.. list-table::
   :header-rows: 1

   * - Run 20, routed, before the ECO
     - Setup (ns)
     - Hold (ns)
     - Pins over 1 ns
   * - flow's nominal extraction
     - -0.604
     - -0.109
     - 49
   * - kit's cuts and corner scale
     - -1.120
     - -0.106
     - 97

The same scale moved run 20's global route estimate from -0.009 to
-0.404 ns. The top's stages from global routing on now estimate each
corner with the kit's factor, and the ECO extracts as the sign-off does
and sizes up the driver of every net whose edge passes 0.85 ns before its
setup and hold repair. Of run 18's 55 slew misses, 15 named a BIST status
net's pins, whose clamps had been placed 550 um west of the partition pins
that they isolate, on kept nets that repair may not buffer, and most of
the diodes among the rest stood on the same nets. The BIST clamps now go beside their pins after
global placement.

Worst path
----------

Run 18's worst path came from ``u_shadow.cfg_frame_height[0]_reg`` in the
west region, 2.6 ns of repeaters, then 4.2 ns through 13 gates of tap FIFO
2 into ``tap_ready_reg``: the frame height less one, compared with the
row, then the frame-end and drain terms. The tap FIFO and the alignment
controller now compare the row's successor, formed from the local row
register, with the frame height. In 12-bit arithmetic the two forms are
equal for every value (proven with Yosys ``equiv_simple`` and
``equiv_induct`` on both modules against the previous RTL, and shown to
fail on a copy that compares the row itself). The bench, the lock and
design checks and the mutants pass on the changed RTL.

Top grid (probe on run 19)
--------------------------

Run 18's sign-off read VDD_AON 1.18%, VDD_MRG 1.24% and VSS 0.89%
against 0.8%. The grid alone was redrawn on run 19's routed database
(placement and cell power unchanged) and the sign-off's own IR script was
run on it with the taps that each grid reports. Each step was read on the
map before the next.

- VDD_AON fell from 4 mV at each channel to 12 mV under the middle of each
  partition in the south band. Of the top's TopMetal1 straps there, only
  20 of about 64 per band had survived the partitions' drops, so the rows
  reached TopMetal2 through a few stubs and ran hundreds of micrometres on
  Metal1. A stub in every gap between two drops flattened the band to 5 mV.
- With VDD_AON stubs in every gap, VSS rose to 22 mV in the south band,
  since the stubs had displaced the top's VSS straps there. VDD_AON and
  VSS stubs in turn restored it.
- The first row's VSS rail at the east end then stood at 9 to 10 mV. The
  stubs ended at the core's edge, half over that rail; reaching 1 um past
  the core took the south band to 2 mV.
- VSS peaked at 11 mV midway between the north taps. The current file
  showed up to 70 mA entering each north tap. A 50 um rail along the north
  edge gave 8 mV, a 70 um one 7.5 mV.
- VDD_MRG stayed at 1.24% through all of this. In the current file each
  partition's whole current (65.3 mA in 16 branches) ran through
  resistors along the full length of its TopMetal1 pins, from the drops
  at y 14.65 um to the pins' north ends at 1159.64 um, where the analysis
  attaches the partition's supply pin. A TopMetal2 strap of 20 um over each
  pin, on its net, took it to 0.25%.

.. list-table::
   :header-rows: 1

   * - Grid on run 19's placement
     - VDD_AON (%)
     - VDD_MRG (%)
     - VSS (%)
   * - as in run 19
     - 1.04
     - 1.24
     - 0.95
   * - stubs in the south band, VDD_AON and VSS in turn
     - 0.41
     - 1.24
     - 0.95
   * - wider rails at the north edge and in the south band
     - 0.42
     - 1.24
     - 0.75
   * - stubs 1 um past the core, 50 um VSS rail in the north
     - 0.42
     - 1.24
     - 0.62
   * - TopMetal2 straps over the partition pins
     - 0.42
     - 0.25
     - 0.61

A reading of the change apart from its design then found the
top's VDD_AON band straps reaching 3.4 to 6.4 um into every partition's
west edge, since the partition's abstract blocks no TopMetal2 (design
review, T2), and stub ends 1.0 um from the partition's TopMetal1 blockage
(T4). The grid is drawn with TopMetal2 obstructions over the outlines, the
stubs stop 2 um short, and the rails stand 5 um apart. Redrawn so, the
grid gives the same three figures, and no top TopMetal2 shape lies inside
an outline.

Run 22
------

Run 21 (462d8a9) and run 22 (the same flow with the grid as corrected after that reading) placed
and routed alike: global route 0 overflow, 3.54 m, setup -0.063 ns and
hold +0.066 ns on the scaled estimate. Run 21 was stopped in detailed
routing, since its grid put VDD_AON over the partitions (T2). Run 22's ECO
read setup -1.082 ns before its repair on the sign-off's extraction, sized
up 17 drivers for their edges and 179 cells for setup, inserted 16 hold
buffers and 96 diodes, and routed clean.

::

    after setup 0.181 ns
    after hold 0.048 ns
    after electrical violations 8

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 18
     - Run 22
   * - setup, slow corner (ns)
     - -0.350
     - +0.172
   * - hold, fast corner (ns)
     - -0.0005
     - +0.048
   * - slew pins over 1 ns, slow corner
     - 55 (worst 1.177)
     - 6 (worst 1.675)
   * - clock pin slew, typical corner
     - 4 pins at 226.7 ps
     - met (53.4 ps worst)
   * - IR VDD_AON / VDD_MRG / VSS (%)
     - 1.18 / 1.24 / 0.89
     - 0.43 / 0.25 / 0.60
   * - cell area (um2)
     - 556,020
     - 554,490
   * - power (mW)
     - 349.4
     - 349.1

Antennas, macros, grid, routing, power, equivalence and LVS pass. Slack,
clocks and IR meet their limits, and those three checks failed only on
their pending rows, which that run showed were no longer needed and which
were then removed. The flat checks on run 22 with the partition of run 15 pass
too: ``make flat-timing`` gives setup +0.095 ns at the slow corner and
hold +0.055 ns at the fast one in every mode, with clk to aclk at 7.142 ns
(+3.302 ns setup, and aclk to clk +1.589 ns), and ``make clock-check`` gives insertion
3.310 ns and skew 0.653 ns at the slow corner, 1.527 and 0.300 ns at the
fast one.

The six slew pins lie on two configuration nets to strip 2
(``cfg_mod_min0[7]`` and ``cfg_dis_max[14]``). The ECO's global route,
which redraws every net, took ``net1897`` (757 um across its pins) 4.5 mm
round (2.3 mm of it on Metal4 through a channel), with 2,713 ohm of wire;
its ``sg13g2_buf_8`` driver gives a 1.675 ns edge. No repair before that
route sees the detour. This is the third attempt at the top's slew
(run 18: 30% margin at global routing, run 19: clamps at their pins with
50% margin, run 22: sizing on the sign-off's extraction), and the miss
stands in ``signoff/pending``.

Not run on run 22: the DRC deck and the function group in this record,
the stricter antenna deck, and the netlist simulations. The level check
failed because the partition's recorded sign-off predates the RTL change
of the top's modules.

Run 22, whole sign-off
----------------------

The whole ``signoff run`` on run 22 (2,475 s) gave SIGNOFF FAIL: bench,
coverage (99.3% lines, 98.4% branches), mutants (28 of 30, 18 of 20 in
control), netlist simulation (22 items), slack, clocks and IR pass, slew
stays open on its 6 pins, the level check fails on the partition's
recorded sign-off, which predates the RTL change, and the record check on
figures that moved since the last recorded run. The DRC deck found two
markers:

::

    fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00'
         at (2548.08, 41.50) in jadraque_hmg, (2548.08, 1274.32) in jadraque_hmg

These are the VSS rails of 50 and 36 um. Each is now two rails, 24 and
24 um at the north edge and 15 and 15 um in the south band, 5 um apart.
Drawn alone on run 19's routed database they give VSS 0.68% (was 0.61%),
with VDD_AON and VDD_MRG unchanged. Run 23 rebuilds the top with them.

On run 22, ``make clamp-check`` passes (104 partition outputs to 104 AND
clamps, 161 clamp, register and enable cells on VDD_AON, no top cell or
signal shape inside a partition) once the check lets an inverter follow
the isolation register, which stores the complement since the kit's flops
reset only to 0. ``make clamp-check-refuses`` refuses its seven damaged
copies.

Clean checkout (b085771) and run 23
-----------------------------------

``make signoff`` from a clean clone of b085771 (build/ empty, 10,428 s)
rebuilt both levels with the single-rail grid of run 22 and gave SIGNOFF
PASS at hmg_strip with ``--record``, and SIGNOFF FAIL at jadraque_hmg: the
same two Slt.c.TM2 markers and the six slew pins, the level check now
passing on the new partition record. Its own checks passed flat timing in
every mode and corner, ``make ir-total`` (at 1.25 times the full-rate
power, VDD_MRG 1.166%, VSS 1.201%, VDD_AON 0.540% against 2%) and ``make
clamp-check``. ``runs/signoff.csv`` holds that run's recorded figures.

Run 23 (the split VSS rails of ddf2608) placed and routed as run 22
(global route setup -0.063 ns, hold +0.066 ns). Its ECO read setup
+0.013 ns, hold +0.031 ns and 12 electrical misses on the sign-off's
extraction. Its sign-off, with the DRC deck that would show the slit fix,
had not run when this record was written.

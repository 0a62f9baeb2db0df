Release 1.1
===========

Runs 25 to 29. Run 25 is a set of trials on run 24's databases: the
partition with its input diodes (built from run 24's clock tree in a
working folder), the partition's antenna figures read by the top, and the
incremental ECO on run 24's routed top. Run 26 is ``make signoff`` from a
clean clone of cf14b5e (build/ empty), with the specification's locked
limits beside the clone so that the sign-off compared them. It stopped
writing the top's final abstract. Run 27 is a set of trials on run 26's
databases. Run 28 is ``make signoff`` again from a clean clone; the end of
a working session stopped it in the top's ECO, and it was carried on in
the same build folder from its saved stages. Run 29 is ``make signoff``
from a clean clone once more, uninterrupted, and is release 1.1: SIGNOFF
PASS at both levels, with the release runs passing.

Antennas across the partitions' edges
-------------------------------------

The stricter deck's 74 markers on release 1.0's top come from 8 gates,
each marked on both gate polygons and on every layer from the first one
over the limit up to TopMetal2, since the ratio is cumulative. Six are the
first gate on a partition input about 10 um inside the north edge (an
input buffer, or a hold buffer ahead of it). The two south gates (232.1
and 208.8) lie inside the outline of an SRAM of ``u_strip0`` and were not
traced to a net.

Four north nets were traced in run 24's DEFs. Every pin is on Metal2 at
the partition's north edge (y 1,160.46 um), and inside the partition the
net runs down Metal2, along Metal3 and down Metal2 to the gate, with no
diffusion. The top's diode was placed at the pin, on the partition's edge,
so legalisation moved it 35 to 120 um into the north band, and the router
joined it through Metal4 or Metal5. On the layers below, the gate shares
an island with the partition's Metal3 and the top's Metal2 and Metal3 and
no diffusion. The strict deck counts the diode's 2.0154 um2 only from the
layer where it joins.

.. list-table::
   :header-rows: 1

   * - Port (partition)
     - Gate (area, um2)
     - Partition Metal3 (um)
     - Top diode joins on
     - Ratio
   * - ``tap_data[19]`` (u_strip2)
     - hold8477 (0.1092)
     - 61.0
     - Metal5
     - 426.5 at Metal3
   * - ``tap_data[14]`` (u_strip1)
     - input4151 (0.1807)
     - 131.9
     - Metal4
     - 252.9 at Metal3
   * - ``cfg_mod_min0[1]`` (u_strip2)
     - input4128 (0.1807)
     - 117.6
     - Metal5
     - 239.3 at Metal4
   * - ``cfg_coef1[16]`` (u_strip3)
     - hold8486 (0.1092)
     - 6.2
     - Metal5
     - 237.9 at Metal4

On ``tap_data[19]``, (61.0 + 162.7 um of Metal3) x 0.2 / 0.1092 gives 410,
and Metal1 and Metal2 add 13.7, against the deck's 426.5.

Two fixes went in. The partition now puts an ``sg13g2_antennanp`` beside
every gate on each input port's net ahead of its global route (230 diodes,
``port_diodes`` in its routing settings), so the gate is protected inside
whatever the top's router does. With the diodes the partition's ECO global
route stopped on 24 gcells under the north pins, one to four tracks over on
the horizontal layers (GRT-0116), so its routing now derates Metal3 by 0.4
and Metal5 by 0.05 (0.5 and 0.15 before). Its final abstract also carries
each pin's antenna figures, written from the routed partition
(``flow/views.tcl``): gate area behind each input, diffusion of its diode
or of each output's driver, and the partition's own metal a layer.
OpenROAD's ``check_antennas`` on run 24's top then saw 916 partition pins
where it had seen none, with 3 nets over on run 24's partition and 0 on
the partition with diodes. The partition's sign-off with the diodes gave
SIGNOFF PASS (setup +0.247 ns, hold +0.028 ns, DRC 0, antennas 0), and
run 26 rebuilt exactly that partition (the same GDS by MD5).

``make antenna-strict`` exits non-zero on a marker over 220 and now runs
inside ``make signoff``, in the background from the start, since it takes
over half an hour. ``make antenna-strict-refuses`` shows its summary
failing on one Ant.b marker at 300 and on a missing report, and passing one
at 210.

Where the detours arise
-----------------------

The record *Configuration net detours* gives the figures of each
configuration net over 0.85 ns at the slow corner, in run 24's main route
and its ECO. In the main route the three nets into strip 2 follow guides
within 2% of their terminal spans. The ECO's full global route sent them
down the channel beside ``u_strip2``, along the south band and back up
(guides of 3.9 to 4.6 mm for spans of 820 to 970 um), and the detailed
wire kept within one gcell of those guides. The detour therefore comes
from the global router of the full redraw, and not from the detailed
router. By the ECO's final wires, Metal3 and Metal5 over the north band
were 50% used on average and 94% at worst, so the band had room, and
release 1.0's record, which read no detour in the guides, was wrong.

A planned route of the buses (part of them along the south band) was not
needed, since the incremental ECO keeps the main route's wires of every net
it does not touch.

The router on its own wires
---------------------------

Run 23's probe extracted the routed top in the ECO's own session and then
rerouted, and the router stopped on DRT-1010 at short non-orthogonal
segments at the port pins and the partitions' north pins. The same
database read back without that extraction gave no DRT-1010: extraction
in OpenROAD works on the routed wires in memory, so the router read them
back after it had been through them. The ECO now extracts in an OpenROAD
session of its own (``flow/extract.tcl``, which saves nothing) and reads
its SPEF, with the kit's cut resistances and each corner's capacitance
scale as before. The shapes that extraction wrote were not examined one by
one.

The incremental ECO
-------------------

The top's ECO (``eco_reroute incremental`` in its routing settings; the
partition's ECO is unchanged) reads the routed database and that SPEF,
repairs as before, and then places only new and resized cells, with every
other cell locked. The nets on every cell that was added, resized or moved
lose their wires, the incremental global route routes them, and the
detailed router draws them among the kept wires. Antenna rounds follow as
before, and the record's extraction again runs in a session of its own.
A driver of an edge over 0.85 ns that is already the largest of its kind
(the ``sg13g2_nor3_2`` of tap FIFO 0's clock gate enable, for instance)
gets an ``sg13g2_buf_8`` beside it.

On run 24's route (run 25) the ECO resized 185 cells, inserted 16 hold
buffers, 9 slew buffers and 15 clock balance stages, and touched 449 nets
(405 wires removed). Detailed routing went from 9,552 violations to 613
by its eighth iteration and to 116 partway through its tenth, when that
trial was stopped. Most of them lay over tap FIFOs 0 and 1 in the north
band (x 900 to 1,100 and 2,200 to 2,400 um), where Metal3 and Metal5 are
full, and there the router worked on with few threads busy. Run 18's
GRT-0115 and DRT-0352 did not come back. A second trial with the router
held to three iterations gave the ECO's saved database, its separate
extraction and its report.

Run 26
------

``make signoff`` started at 10:45 from the clean clone. The partition was
rebuilt exactly as in run 25 (the same GDS by MD5, 230 port diodes, ECO
setup +0.330 ns and hold +0.037 ns on the flow's extraction), and its
release run on those databases gave SIGNOFF PASS (334 s, setup
+0.247 ns, hold +0.028 ns, 30 checks passed). With the partition's new
views, the top's global route placed 1,016 diodes at the partition edges,
and detailed routing reached 0 violations.

The top's ECO ran 5,346 s, against 2,204 s for run 24's full redraw:

::

    before setup -0.969 ns
    before hold -0.039 ns
    before electrical violations 8
    eco: 19 drivers sized up for edges over 0.85 ns
    eco: 13 nets buffered after a driver of the largest size
    eco: 216 cells new, resized or moved, 425 nets touched, 368 wires removed
    eco: antenna round 1, 37 nets over
    eco: antenna round 2, 1 nets over
    eco: antenna round 3, 0 nets over
    after setup 0.135 ns
    after hold 0.018 ns
    after electrical violations 9

Detailed routing took 9 iterations to 0 violations (6,560, 989, 842, 318,
178, 91, 91, 0), and each antenna round's routing again to 0. The three
configuration nets into strip 2 were not touched and kept the main
route's wires. The flow's extraction finds 8 slow edges, all in tap FIFOs
0 and 1 on nets that the ECO rerouted (worst 1.17 ns at
``u_tap_fifo1._650_/B``), and one fanout of 10 at ``fanout1392``, where
the limit is 8 and antenna diodes count. Hold on the flow's extraction
(+0.018 ns) is below run 24's +0.031 ns.

``make eco-wire-diff`` compares the DEFs before and after the ECO. Of the
24,333 nets, 461 were touched (425 by the repair, the rest by the antenna
rounds). 1,287 untouched nets changed their wiring, and 855 of them
changed outside the gcells of the touched nets' guides, mostly where the
antenna rounds' routing ran. The router was not held to those gcells.

The stage that writes the final abstracts then stopped on the top:

::

    FLOW FAIL: input s_axi_araddr[0] reaches no gate in the cells' antenna models

The antenna figures are meant for the partition's abstract, which the top
reads, and are now written for a partition only (0541918). The top's
sign-off, the release runs of the top and the project's own checks did
not run in run 26. ``make antenna-strict`` on the top's GDS failed with
fewer markers than on release 1.0:

::

    rule              markers  over 220
    Ant.b_Metal3            8         2
    Ant.b_Metal4           12         6
    Ant.b_Metal5           12         6
    Ant.b_TopMetal1        12         6
    Ant.b_TopMetal2        12         6
    total 56 markers, 26 over 220
    worst ratio 288.3 (Ant.b_Metal4 at 4864.94,1136.555)

The worst marker lies inside ``u_strip3``, 24 um below its north edge.
The partition's input diodes were placed a median 58 um from their gates,
since the rows under the north pins are full, so on some nets the router
joins the diode above the layer that carries the top's long wire. The
marked nets have not been traced yet.
``signoff run signoff/jadraque_hmg.toml --only electrical,timing`` on the
top's databases ended in SIGNOFF FAIL (96 s):

::

    OPEN  electrical   33 of 37 items passed, 42 s
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_tap_fifo1._650_/B 1.173 ns (at most 1)
    FAIL  slack        80 of 84 items passed, 42 s
        fail hold/func/fast_1p32V_m40C: -0.018852 ns (at least 0), tap1_data[42] to
        u_tap_fifo1.gen_ring[2].entry_data[42]_reg/D; 1 of 10744 endpoints miss, by 0.01885 ns in all
    figures: period_ns=7.142 setup_slack_ns=0.15454 hold_slack_ns=-0.018852

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Run 24 (full redraw)
     - Run 26 (incremental ECO)
   * - Setup, slow corner
     - +0.013 ns
     - +0.155 ns
   * - Hold, fast corner
     - +0.031 ns
     - -0.019 ns (one endpoint, ``tap1_data[42]``)
   * - Slew over 1 ns, slow corner
     - 11 pins, worst 1.687 ns (configuration nets into strip 2)
     - 8 pins, worst 1.173 ns (tap FIFOs 0 and 1)

The configuration nets into strip 2 are no longer among the slow pins.
The setup margin grew by 0.142 ns, and hold at the fast corner now fails
at one input of tap FIFO 1 by 19 ps.

Run 27
------

Trials on run 26's databases, each in a working folder of its own.

The three gates over 220 in run 26's strict deck are the same hold buffer
(``sg13g2_dlygate4sd3_1``) on a partition input in three strips, and two
others of its kind. On ``tap_data[26]`` the gate sits 26 um below the
north pin and its diode 56 um further south. The partition's router took
the net from the gate along Metal3, up to Metal4 and Metal5 and back down
to the diode, so the diode joins the gate only at Metal5, and the top's
Metal3 wire along the north band counts against the gate on Metal3 (208)
and Metal4 (52). The rows under the north pins are full (95 to 100% over
20 x 100 um), where the partition as a whole is at 46%, so legalising a
diode at its gate's place moves it far.

The partition now puts its input diodes in after the global route's
repairs, beside the last gate on each input net. Each such gate first gets
three sites of placement padding on its right, so that legalisation moves
it to where there is room, and the diode then goes into that room. All
228 diodes abut their gates after the global route (the log line ``port
diodes: 228, 228 gates, 0 without a diode abutting them``). Global
routing's timing estimate did not get worse (-0.114 ns and TNS -0.253 ns,
against -0.171 ns and -1.685 ns in run 26). ``make diode-join`` reads the
routed DEF and finds the lowest metal on which each diode joins its gate:

.. list-table::
   :header-rows: 1

   * - Diode joins its gate on
     - Run 26
     - Run 27 and 28
   * - Metal2
     - 4
     - 25
   * - Metal3
     - 52
     - 196
   * - Metal4
     - 71
     - 3
   * - Metal5
     - 98
     - 2
   * - not resolved by the script
     - 2
     - 2

The five nets that still join high were checked by hand. On each, the
pin side reaches the gate only through Metal4 or Metal5 as well, so the
top's wire is not in the gate's island below the diode's layer, and the
partition's own metal on the gate adds a ratio of about 70 at most.

With the new diodes the partition's sign-off failed on one pin: the
redraw in the partition's ECO took an SRAM's BIST address
(``u_row_store.u_sram48_even.u_macro/A_BIST_ADDR[1]``) to 0.6165 ns
against the SRAM's own limit of 0.5952 ns, on a 550 um net from an
``sg13g2_buf_2`` (204 um in run 26). The flow's nominal extraction had
found no electrical violation. The partition's ECO therefore gets a second
round (``eco_rounds 2``) on an extraction like the sign-off's (the kit's
cut resistances and each corner's capacitance scale, as on the top), and
the sizing of slow drivers takes an SRAM input at 85% of its own limit.
A second round in the first round's OpenROAD session stopped in repair
(EST-0104, inconsistent parasitics state), so every later round runs in a
session of its own (``flow/eco_round.tcl``). The second round sized 2
drivers and added 10 hold buffers, and the partition's sign-off then gave
SIGNOFF PASS with setup +0.364 ns and hold +0.052 ns (run 26: +0.247 ns
and +0.028 ns).

The top's slow edges in run 26 came from legalisation after setup repair.
The repair sized the ``sg13g2_nor4_1`` at ``u_tap_fifo1._650_`` up to a
``nor4_2``, which did not fit in the full rows and was legalised 160 um
away. Its two input nets grew from 37 and 20 um to 215 and 192 um, and
their ``nand4_1`` drivers gave the 1.17 and 1.07 ns edges. The
``nor2_1`` at ``u_tap_fifo0._608_`` moved 78 um in the same way. Of run
26's 254 resized cells, 121 stayed in place and 54 moved over 40 um, the
furthest 241 um. The ECO now gives a resized cell its former master back
when legalising moves it over ``eco_max_move``, and runs later rounds
(``eco_rounds 3`` on the top), each of which extracts the last round's
routes apart, sizes the drivers of slow edges, repairs hold (and setup
only where it is missed), and reroutes only the nets on cells that
changed.

.. list-table::
   :header-rows: 1

   * - Top ECO on run 26's route
     - ``eco_max_move`` 10 um
     - ``eco_max_move`` 40 um
   * - Resized cells put back
     - 93
     - 54
   * - Nets touched in round 1
     - 288
     - 353
   * - Round 1's detailed route
     - 24 min
     - about 125 min (6 threads)
   * - After round 1, flow's extraction
     - setup -0.491 ns, hold +0.064 ns, 3 electrical
     - setup -0.461 ns, hold +0.065 ns, 1 electrical

Both trials ran their later rounds in the first round's session, before
196230c moved them into sessions of their own, and both were stopped in
their second round. Run 26's first round, which put nothing back, ended at setup +0.135 ns
on the same extraction. The cells that move far are the ones that setup
repair needed, so putting them back undoes the repair. The top sets no
``eco_max_move``, and its later rounds size the drivers that a far move
leaves slow.

Run 28
------

``make signoff`` started at 16:25 from a clean clone of a667cf3 (build/
empty), with the locked limits beside the clone. The partition was built
exactly as in run 27 (the same GDS by MD5), and its release run on those
databases gave SIGNOFF PASS in 348 s:

::

    figures: ... power_mw=78.544 period_ns=7.142 setup_slack_ns=0.36407 hold_slack_ns=0.051599 ...
    SIGNOFF PASS hmg_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's first ECO round, at ``eco_max_move`` 40 um, was stopped at
18:22 once run 27 had shown what putting cells back does to setup.
Commit 25f52f6 takes the setting out of the top's routing settings, the
clone was brought to that commit, and ``make signoff`` went on in the same
build folder. Its content keys kept the partition and the top up to its
clock tree, and redid the top from its global route, since that file is
part of the global route's key. The top routed in 1,855 s, with 1,016
diodes at the partition edges.

The top's ECO read this before its first round:

::

    before setup -0.794 ns
    before hold 0.013 ns
    before electrical violations 24
    eco: 12 drivers sized up for edges over 0.85 ns
    eco: 6 nets buffered after a driver of the largest size
    eco: round 1, 228 cells new, resized or moved, 431 nets touched, 391 wires removed

Its detailed route went from 5,930 violations after the first iteration
to 1,116, 905, 105 and 90, stayed in the sixth iteration with one thread
busy for about 50 minutes, and then reached 0. The antenna rounds found
28, 2 and 0 nets over, each routed to 0 violations. The second round then
read the first round's routes in a session of its own:

::

    round2 setup -0.116 ns
    round2 hold 0.053 ns
    round2 electrical violations 8
    eco: 4 drivers sized up for edges over 0.85 ns
    eco: 0 nets buffered after a driver of the largest size
    eco: round 2, 21 cells new, resized or moved, 50 nets touched, 0 wires removed

The setup figure is the flow's extraction after the first round, where
run 26 read +0.135 ns, so the second round also repairs setup. The working
session ended in the second round's antenna routing, which stopped the run.
The second round had not yet saved anything, so ``9_eco.odb`` still held
the first round's result.

Run 28 went on in the next session, in the same clone and build folder,
brought to c8adfba (records only; the flow's files are those of 25f52f6,
so every stage key stayed). The second and third rounds and the last
extraction were started by hand with the same commands as the loop at the
end of ``flow/eco.tcl`` (``ECO_ROUND=2``, ``3`` and ``after`` with
``flow/eco_round.tcl``, 8 threads), and ``make signoff`` then went on from
the saved ECO database. The second round's log was rewritten by that
second start.

::

    eco: round 2, 21 cells new, resized or moved, 50 nets touched, 0 wires removed
    round3 setup -0.657 ns
    round3 hold 0.080 ns
    round3 electrical violations 5
    eco: 1 drivers sized up for edges over 0.85 ns
    eco: 1 nets buffered after a driver of the largest size
    eco: round 3, 10 cells new, resized or moved, 20 nets touched, 19 wires removed
    eco: antenna round 1, 0 nets over
    after setup 0.107 ns
    after hold 0.080 ns
    after electrical violations 3

The second round (2 cells sized for setup, 15 hold buffers, 4 drivers
sized) routed to 0 violations in 18 minutes. Legalisation moved one of its
cells 302.6 um, and its reroute left a 1.85 ns edge at
``u_tap_fifo1.strip_data[16]_reg/D`` (driver ``u_tap_fifo1._412_``) and
setup at -0.657 ns on that path. The third round sized that driver,
buffered its net, sized 10 cells on the path, and routed to 0 violations
in 4 minutes. After it the flow's extraction reads no slew or capacitance
miss. The three electrical violations left there are fanout over 8 at
``wire8159`` (21), ``fanout8211`` (9) and ``wire8172`` (9), where the
flow counts the antenna diodes on the net (17, 6 and 5 of them). The
sign-off's fanout check passes. The third round is the last that
``eco_rounds`` allows, and it changed cells, so no round after it
confirmed that nothing was left to repair; only the extraction after it
and the sign-off judge it.

The second round again found no wire on any of its 50 touched nets. The
third round, which added one buffer and sized cells, removed 19 wires of
20. The rounds that insert hold buffers are the ones that find no wire.
This was not traced in the tools' source. The sign-off's routing and LVS
checks pass on the result.

``make signoff`` then wrote the top's final databases and views and ran
both sign-offs:

::

    SIGNOFF PASS hmg_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   37 of 38 items passed, 95 s
            fail pending/*: nothing fails under the pending row jadraque_hmg:electrical: remove the row
    PASS  slack        84 of 84 items passed, 97 s

::

    PASS  drc          3 of 3 items passed, 2879 s
    figures: ... power_mw=349.8 period_ns=7.142 setup_slack_ns=0.13108 hold_slack_ns=0.08049 ...
    SIGNOFF FAIL jadraque_hmg (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The only failing item at the top is the pending row itself, which the
sign-off asks to remove, since every slew, capacitance and fanout item
passes. Commit 190a3a4 empties ``signoff/pending``. The top's release run
in this clone had started before the sign-off with ``--record`` had written
the top's figures, and it failed on that row and on the record check (12
figures not yet in ``runs/signoff.csv``), with every other check passing,
DRC and LVS included (setup +0.131 ns, hold +0.080 ns). Brought to
190a3a4, the same clone's top release run gave SIGNOFF PASS (595 s, 31
checks passed). Run 28's own ``make signoff`` still ended in FAIL at the
top, on the row, so it is not the release.

The project's own checks and the total drop (VDD_MRG 1.168%, VSS 1.249%
and VDD_AON 0.539% at 1.25 times the full-rate power) all passed in the
same ``make signoff``: the
floorplan and scan check, the flat clock check (insertion 3.312 ns slow
and 1.546 ns fast, skew 0.664 ns slow and 0.324 ns fast), flat timing in
four modes and three corners (worst setup +0.103 ns, hold +0.066 ns), the
four netlist simulations (scan, unknowns after reset, power-off, BIST),
the clamp check and the strict deck's failing case. The strict deck on
the final GDS:

::

    rule              markers  over 220
    Ant.b_Metal3            2         0
    Ant.b_Metal4            2         0
    Ant.b_Metal5            2         0
    Ant.b_TopMetal1         2         0
    Ant.b_TopMetal2         2         0
    total 10 markers, 0 over 220
    worst ratio 205.6 (Ant.b_Metal3 at 797.895,93.265)

The one gate left is the partition gate at 205.6 seen before the ECO,
inside ``u_strip0`` near its south edge. ``make eco-wire-diff`` on run
28's databases: of 24,346 nets, the ECO's rounds touched 514, and 1,245
untouched nets changed their wiring, 754 of them outside the gcells of
the touched nets' guides (run 26: 1,287 and 855).

The strict deck was run by hand on a GDS streamed from run 28's routed
top ahead of the ECO (``9_route.def`` with the partition's final GDS, no
fill), with the same commands as ``make antenna-strict``:

::

    rule              markers  over 220
    Ant.b_Metal2           10         2
    Ant.b_Metal3           98        46
    Ant.b_Metal4          106        46
    Ant.b_Metal5          106        46
    Ant.b_TopMetal1       106        46
    Ant.b_TopMetal2       106        46
    total 532 markers, 232 over 220
    worst ratio 580.0 (Ant.b_Metal4 at 2612.81,62.555)

Inside the partitions' outlines only one gate is marked (two polygons),
at 205.6, under 220. Run 26's final GDS had three gates there over 220
(worst 288.3). Every other marker is on a top gate in the bands and the
west region. The top's own antenna repair on the detailed routes runs in
its ECO (37 nets in run 26's first round, after which run 26's final GDS
had no top gate over 220), so these markers stand only for the route
before the ECO. The strict deck has not run on a final GDS with the new
diodes.

Run 29: release 1.1
-------------------

``make signoff`` started at 20:46 from a clean clone of c8adfba (build/
empty, the build folder a link to an empty folder), with the locked limits
beside the clone, on 8 threads a stage. Run 28's sign-off had shown that
nothing failed under the pending row, so commit 190a3a4 emptied
``signoff/pending``, and the clone was brought to it at 22:16, while the
top was in its ECO, after the partition's release run (the file held
no row of the partition) and before the other sign-off runs. It is in no
stage key, and no stage was redone.

The run repeated run 28 stage for stage: the partition's GDS has the same
MD5 (6b93872c...), and the top's global route, detailed route and ECO
rounds logged the same counts, and the top's final GDS has the same MD5
as run 28's (b811a30c...). The top's ECO took 6,220 s over its three
rounds and the extraction after them.

``make signoff`` ended at 00:30 with exit 0, after 13,453 s. Its two
sign-off runs, with ``--record``, each compared the locked limits (the
``lock`` check passed at both levels):

::

    PASS  electrical   28 of 28 items passed, 42 s
    PASS  slack        63 of 63 items passed, 45 s
    PASS  drc          3 of 3 items passed, 723 s
    figures: ... power_mw=78.544 period_ns=7.142 setup_slack_ns=0.36407 hold_slack_ns=0.051599 ...
    SIGNOFF PASS hmg_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   37 of 37 items passed, 96 s
    PASS  slack        84 of 84 items passed, 101 s
    PASS  drc          3 of 3 items passed, 2766 s
    figures: ... power_mw=349.8 period_ns=7.142 setup_slack_ns=0.13108 hold_slack_ns=0.08049 ...
    SIGNOFF PASS jadraque_hmg: 30 passed; not applicable: frozen, rebuilt, faults, record

Every item of both sign-off reports reads as in run 28, and only the RTL
simulation's run time differs among the figures. The project's own checks
passed in the same run, with the figures given for run 28 above: the
floorplan and scan check at both levels, the flat clock check (skew
0.664 ns slow, 0.324 ns fast; insertion 3.312 ns and 1.546 ns), flat
timing in four modes and three corners (setup +0.103 ns, hold +0.066 ns),
the four netlist simulations on the final netlists (scan 217 s, unknowns
after reset 49 s, power-off 245 s, BIST 37 s), the clamp check on the
database and the netlist, the strict deck's failing cases, and ``make
ir-total`` (VDD_MRG 1.168%, VSS 1.249%, VDD_AON 0.539% at 1.25 times).
``make antenna-strict`` on the final GDS: 10 markers, none over 220,
worst 205.6 on Metal3 at (797.895, 93.265), inside ``u_strip0``.

The release runs:

::

    SIGNOFF PASS hmg_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jadraque_hmg: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run (301 s) started once the top had its clock
tree, so the partition's databases were final; its record check compared
the partition's figures with those committed in ``runs/signoff.csv``,
which equal this run's. The top's release run (556 s) started once
``make signoff``'s sign-off of the top had written its figures, and its
record check compared them. ``make eco-wire-diff``, ``make pictures``
and ``make ir-maps`` then ran in the clone on run 29's databases: the
ECO's rounds touched 514 of 24,346 nets, and 1,245 untouched nets changed
their wiring, 754 outside the gcells of the touched nets' guides. The
layout pictures and the IR maps in runs/ are from run 29.

The commit that holds these records, ``runs/signoff.csv`` as ``--record``
wrote it and the README is tagged ``release-1.1``. It differs from
190a3a4 only in runs/ and the README. ``make handoff`` then ran in the
clone on that commit (4 s):

::

    handoff hmg_strip: 19 files and the MANIFEST, sign-off PASS release false
    handoff jadraque_hmg: 22 files and the MANIFEST, sign-off PASS release false

Each manifest names commit 03111d1 and a clean tree. Its verdict is that
of the level's sign-off in ``make signoff``, since the release runs wrote
their reports to folders of their own. The integration notes' clock
arrivals (*Links*) were brought to run 29 after the tag: the mean
arrivals at the port registers are 2.909, 1.867 and 1.282 ns on ``clk``
at the slow, typical and fast corners (run 24: 2.886, 1.850 and 1.268).

Margins
-------

None of the margins that release 1.0 held got worse:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 24 (release 1.0)
     - Run 29 (release 1.1)
   * - Setup, sign-off (slow, func)
     - +0.013 ns, ``u_power.isolate_reg/Q`` to ``u_bist_seq.fail_q[12]_reg/D``
     - +0.131 ns, ``tap3_valid`` to ``u_tap_fifo3.strip_data[29]_reg/D``
   * - Hold, sign-off (fast)
     - +0.031 ns (shift), ``u_tap_fifo3.row[10]_reg/Q`` to ``u_tap_fifo2.row[3]_reg/SCD``
     - +0.080 ns (func), ``u_tap_fifo0.gen_ring[7].entry_data[42]_reg/Q`` to ``u_tap_fifo0.strip_data[40]_reg/SCD``
   * - Setup, flat (slow, func)
     - +0.040 ns, ``hgt0_ready`` to ``u_out_fifo0.hgt_data[15]_reg``
     - +0.103 ns, ``tap3_valid`` to ``u_tap_fifo3.strip_data[29]_reg``
   * - Hold, flat (fast, func)
     - +0.038 ns, ``u_tap_fifo3.row[10]_reg`` to ``u_tap_fifo2.row[3]_reg``
     - +0.066 ns, ``u_out_fifo3.hgt_data[8]_reg`` to ``hgt3_data[8]``
   * - Flat clock skew (slow)
     - 0.681 ns
     - 0.664 ns
   * - Worst slew at the top (slow)
     - 1.687 ns at ``u_strip2/cfg_coef1[17]`` (11 pins over)
     - 0.855 ns at ``u_tap_fifo1.strip_data[16]_reg/SCE``

The ECO gained the setup margin by sizing only: its first round's setup
repair and the later rounds' sizing of the drivers that legalisation had
left slow. The worst setup path is now a tap input into its FIFO's strip
register, the path that the third round repaired.

Still open
----------

- The top's ECO took 6,220 s in run 29, most of it in its first
  round's detailed route, which spent about 50 minutes in one iteration
  with one thread busy over tap FIFOs 0 and 1.
- The router is not held to the gcells of the touched nets: 754 untouched
  nets changed their wiring outside them in run 29 (855 in run 26).
- The ECO's third round, its last, still changed 10 cells, and no round
  after it confirmed that nothing was left; only the extraction after it
  and the sign-off judge it.
- The rounds that insert hold buffers find no wire on the nets they
  touch. This was not traced.
- The flow's extraction counts antenna diodes as fanout (three drivers
  over 8 after run 28's and run 29's ECO), where the sign-off's fanout
  check passes.
- ``flow/eco_procs.tcl`` still takes ``eco_max_move``, which no level now
  sets, since both trials of it lost the setup repair.

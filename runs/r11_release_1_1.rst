Release 1.1
===========

Runs 25 to 28. Run 25 is a set of trials on run 24's databases: the
partition with its input diodes (built from run 24's clock tree in a
working folder), the partition's antenna figures read by the top, and the
incremental ECO on run 24's routed top. Run 26 is ``make signoff`` from a
clean clone of cf14b5e (build/ empty), with the specification's locked
limits beside the clone so that the sign-off compared them. It stopped
writing the top's final abstract. Run 27 is a set of trials on run 26's
databases, and run 28 is ``make signoff`` again from a clean clone, which
was still in the top's ECO when this record was written. Release 1.1 has
not been made, and the design is not signed off.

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
run 26 read +0.135 ns, so the second round also repairs setup. The run
was in the second round's detailed route when this record was written,
and it ends with the working session, so the top's last rounds, its final
databases, its sign-off and release run, the project's own checks and the
strict deck on the final GDS did not run. The second round removed no
wire: the nets that it touched had none left when it came to remove
them, as in the partition's second round, which was not looked into
further.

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

Still open
----------

- Release 1.1: run 28's ``make signoff`` must be run again to its end,
  from a clean clone of 25f52f6 or later, and then the top's release run.
  At about 100 minutes for the top's route and first ECO round alone, a
  clean run needs about four and a half hours.
- The top's later ECO rounds: run 28's first round ended at setup
  -0.116 ns on the flow's extraction, with 8 electrical violations and
  hold +0.053 ns, and its second round had not ended. Whether the rounds
  converge to a passing sign-off is open.
- The top's setup, hold and slew in its sign-off, flat timing and the
  flat clock skew on a route with the partition's new diodes.
- The top's ECO took 5,346 s in run 26 and longer in run 28, against
  2,204 s for the full redraw, mostly in detailed routing over tap FIFOs 0
  and 1, where Metal3 and Metal5 are full.
- Untouched nets that the router moved outside the touched gcells (855 in
  run 26).
- The strict deck on a final top GDS with the partition's new diodes.
- ``flow/eco_procs.tcl`` still takes ``eco_max_move``, which no level now
  sets, since both trials of it lost the setup repair.

Antenna diodes beside gates and block pins
==========================================

Run 34 lays both levels out again with antenna diodes beside every gate
and block pin whose metal the stricter antenna deck counts from outside
the level. Runs 35 to 37 work on the top's ECO, whose first round
now bounds a resized cell's move, and on the top's placement density.

Cause
-----

In run 33 the stricter deck (``make antenna-strict``) counted the top's
Metal4 against one gate inside ``u_strip1`` at a ratio of 247.3, against
the 220 that may stand. By position the gate is the partition's hold
buffer ``hold8670`` on ``tap_data[20]``, with no diode beside it; the
port diode of that net lay 21 um east and 30 um south. The partition put
its port diodes in once, in its global route, beside the gates that stood
on its input nets then. A gate that a later repair put on such a net had
none, and a full legalising could push a port diode along a full row away
from its gate. The deck counts a diode only from the metal that joins it,
so a diode that the router joins on Metal5 protects nothing on Metal4.
How ``hold8670`` came onto the net was not traced.

Fix
---

``flow/diodes.tcl`` lists every place that needs a diode:

- each gate on one of the level's input ports, at both levels, since each
  level is a hardened block to the one above it;
- each input pin of a partition, at the top;
- each gate that a partition output drives, at the top;
- each SRAM input that a cell drives (not a tie cell), in the partition,
  since the SRAM's own wire takes up to 41% of the limit.

A gate's diode counts as beside it when it stands in the same row within
2 um; a pin's when it stands within 25 um of the pin. The global route
serves the list before it routes and again after its repairs, and the
partition's full ECO round serves it after legalising its repairs. Each
gate without a diode beside it gets room on its right by placement
padding, and the diode goes into that room. Every legalising after the
diodes are in locks each gate with its diode beside it, so that it cannot
push a full row along and part them; a pair with a cell that overlaps
another locked cell (a resized gate) stays free, and a legalising that
fails so runs again with every cell free. The full mode repeats until a
pass adds nothing. A block pin gets a diode only when its net has none,
since in the rows before the SRAMs' pins a second diode lands as far
away as the first. An incremental ECO round adds a diode for each gate
that it added or resized and for each net without one, and its own
legalising of new cells places them.

The finish stage fails when a gate or pin has no diode on its net
(``reports/diodes.rpt`` lists every one that is not beside its diode).
``make diode-check`` runs the same count on both final databases, and
``make diode-check-refuses`` takes the diodes off one input port's net in
a copy of the partition, which must fail; ``make signoff`` runs both.

The partition's ECO now sets ``eco_slew_buffer`` and runs up to three
rounds: its second round stopped in the first try below when it had to
buffer after a driver of the largest size, and a third round repairs
what the second's reroute leaves.

Tries that were stopped
-----------------------

Run 34 is ``make signoff`` from a clean clone in a new build folder. The
machine had been replaced, so every stage ran from synthesis. Four tries
stopped before the top's detailed route, each on a fault of the new code,
and each fix is its own commit:

- dca4f4a: the partition's second ECO round found 44 electrical
  violations (SRAM BIST data inputs at 0.65 ns against 0.60 ns) and
  stopped on the unset ``eco_slew_buffer``. Serving a block pin again
  whenever its diode stood over 25 um away had put 981 diodes on the 540
  SRAM input nets by then.
- 790f0cf: the final partition had 58 of its 228 port gates with a diode
  beside them. The ECO's legalising of its 68 hold buffers, after the
  diodes were served, pushed full rows along: ``gate_diode_233`` moved
  63 um east of ``input3975`` on ``cfg_coef0[13]``.
- 0f10896: each pass's padded legalising parted other pairs, and the
  global route's four passes added 197, 22, 161 and 30 diodes.
- e71e353: the partition passed; at the top, placement padding named
  the clamp gates through ``get_cells``, which does not take their names
  with brackets, and the stage failed on the timer's warnings.

Run 34
------

Run 34 is ``make signoff`` from a clean clone of 0c29425 (``build/`` a
link to a new folder; the stages up to the partition's clock tree and
the top's placement were kept from the first try by their content keys).

The partition's global route put 230 diodes beside gates and 540 beside
SRAM pins before routing, and 54 and 9 after its repairs, with setup at
-0.075 ns (TNS -0.732 ns) and hold at -0.034 ns on the routing estimate.
Its ECO served one more gate, and its three rounds read::

    before setup -0.170 ns
    before hold -0.078 ns
    round2 setup 0.221 ns
    round2 hold 0.065 ns
    eco: round 2, 8 cells new, resized or moved, 20 nets touched, 0 wires removed
    round3 setup 0.221 ns
    round3 hold 0.080 ns
    eco: round 3, 0 cells new or resized
    after setup 0.221 ns
    after hold 0.080 ns

The finish stage counted every one of the 228 port gates with a diode
beside it, and 308 of the 540 SRAM pins with a diode within 25 um; the
other 232 have theirs 25 to 113 um away. The partition's GDS has MD5
056213b0...; the stricter deck on that GDS alone (a scratch run, topcell
``hmg_strip``, 7 minutes) found no marker.

The partition's sign-off was also run apart, with its own output folder,
on the fourth try's partition, whose GDS has the same MD5 as run 34's.
Every check passed but ``record``, since its setup slack (+0.221 ns, hold
+0.055 ns, 78.59 mW) is not within 2% of the +0.364 ns that
``runs/signoff.csv`` holds; ``make signoff`` runs the sign-off with
``--record``, which writes the new figures. ``make diode-check``'s script
passed on the final partition, and on a copy with the one diode of
``bist_start`` taken off it failed with ``FLOW FAIL: diodes: 1 needs
without a diode on their net``.

The top's global route put 365 diodes beside gates and 912 beside
partition pins before routing, 29 more in its second pass and none in a
third, and 39 after its repairs. It had no overflow and read setup
-0.242 ns (TNS -4.299 ns) and hold +0.067 ns on the routing estimate,
against -0.082 ns (TNS -1.195 ns) and +0.059 ns in runs 31 to 33. The
worst paths run from ``u_power.isolate_reg`` through the clamps into the
output FIFOs (``u_out_fifo3.hgt_data[0]_reg``, -0.242 ns); why they are
slower than before was not traced. From the clock tree's database to the
global route's, 33 of the 116 clamp cells moved over 5 um (at most
48.9 um) and 46 of the 261 input buffers (at most 43.6 um), by padding
and repair together; run 33's moves were not measured. Detailed routing ended clean in
4,079 s. The ECO read before its first round::

    before setup -0.893 ns
    before hold -0.069 ns
    before electrical violations 25
    eco: 25 drivers sized up for edges over 0.85 ns
    eco: 8 nets buffered after a driver of the largest size
    diodes: 42 added beside gates, 0 beside block pins
    eco: round 1, 278 cells new, resized or moved, 474 nets touched, 405 wires removed

Setup repair reported that it could not repair every violation
(RSZ-0062). The first round's detailed route went from 15,731
violations after its first iteration to 3,117, 2,689, 1,520, 1,222,
1,036, 910, 833, 623 and 528 after its tenth, 75 minutes in, and run 34
was stopped in its eleventh. The top's ECO, its final database and GDS,
both sign-off runs of ``make signoff``, flat timing, the flat clock
check, the netlist simulations and the stricter deck on the final GDS
did not run.

The stricter deck was run on a scratch GDS streamed from the top's
routed DEF before its ECO (``9_route.def``, 16 minutes): 539 markers,
301 over 220, worst 676.8 on Metal3 at ``output388``. The markers lie on
top-level gates (register file flops, output buffers, wire buffers) whose
drivers join their nets only above the marked layer. The ECO's antenna
rounds, which run check_antennas and repair_antennas after each detailed
route, had not run on that layout, and run 33's deck was not run at that
stage, so the figure is not compared with run 33's final 18 markers.

Which nets the deck marks before the ECO
----------------------------------------

``check_antennas`` on run 34's routed top (``9_route.odb``, a scratch
session) reports 38 nets over the ratio. The deck's 539 markers on the
same layout lie on 39 gates (two gate stripes each, repeated from the
marked layer up to TopMetal2), and every one of those gates is on one of
the 38 nets: ``output388`` on ``net681`` at 676.8, register file flops
on their ``D`` nets, two shadow multiplexers on ``cfg_coef0[12]`` and
``cfg_coef0[14]``. So on the top's own nets the deck and
``check_antennas`` agree there, and the ECO's antenna rounds, which
repair what ``check_antennas`` reports after each detailed route, are
aimed at those nets. Whether they clear them has still not been seen.

Run 35: the ECO's first round did not converge
----------------------------------------------

Run 35 is ``make signoff`` from a clean clone of d3093e5 in run 34's
build folder, so it began at the top's ECO. The ECO is deterministic and
repeated run 34's first round (278 cells, 474 nets). Its detailed route
read 13,426 violations after its first iteration, then 3,117, 2,689,
1,520, 1,222, 1,036, 910, 833, 623, 528, 88 and 82 after its twelfth.
The iterations took 5 to 42 minutes each; in the eleventh and twelfth
the router used about one core (CPU time close to elapsed time), one
worker running alone. The thirteenth iteration
ran 45 minutes without finishing, and run 35 was stopped, 4 hours 10
minutes after it began.

Cause. Legalising after the first round's repairs keeps every unchanged
cell in place and looks for a gap for each new or resized cell. Of the
first round's 167 resized or moved cells, 52 moved over 40 um, at most
288.5 um (``u_tap_fifo1.strip_data[15]_reg``, sized from
``sdfrbpq_1`` to ``sdfrbpq_2``); 22 of them are cells of the tap FIFOs
and 29 are buffers. Each drags all its nets along. Of the 474 nets that
the round touched, 405 stand on the routed top (the rest are new); 355 of them reach into the north band, 300 have
the middle of their cells' box there, and 94 span over 500 um. Twelve
of the north band's 250 um bins, three over each partition, are 73% to
96% full (cell area over cell and filler area), and the others at most
37%; the cells that
moved far stand in them. Those figures are from ``9_route.odb`` of run
34, read in a scratch session; run 33's database was not kept, so the
fill of the same rows before the diodes is not known.

Fix. The top's ECO now sets ``eco_max_move 40`` for its first round
(``flow/route_jadraque_hmg.tcl``): a resized cell that legalising moves
over 40 um gets its former master back in its former place, and a later
round buffers its net. The later rounds had the same bound already.

A scratch ECO with the bound, on run 34's routed top, put 60 resized
cells back, changed 218 cells, touched 375 nets and removed 306 wires
(against 474 and 405), and its largest move was 124.5 um (a new cell,
which the bound does not cover). Its first detailed route read 3,601
violations after its first iteration, then 740, 613, 209, 148, 111, 102
and 79 after its eighth, in 1 to 13 minutes each; its ninth iteration
then ran over 40 minutes with one worker alone, as run 35's had, and the
scratch run was stopped. A second scratch ECO, the same but writing the
router's violations after each iteration, placed them: at its second
and third iterations (740 and 613) the 100 um squares with the most lie
in the north band over the tap FIFOs, at x 800 to 1,000, 2,000 to
2,300, 3,200 to 3,500 and 4,400 to 4,600 um.

The bound takes the far moves out but leaves the ECO's new and resized
cells in rows with little room, so the fill itself is the cause.

Placement density
-----------------

Up to run 36 the top was placed at a density of 0.60 inside its unit
regions. Placed databases hold no fillers, so here the fill is cell area
over the band's height inside its margins times the bin's width, which
reads lower than the count against fillers above (68% to 91% on the
routed top where that reads 73% to 96%). The twelve bins were 55% to
76% full after placement and 68% to 91% after the global route (its
repairs, the clock tree's buffers and the diodes); the north regions as a whole hold 41% to 44% at global
placement. A scratch run of the top at 0.50, from run 34's floorplan
through global placement, placement, the clock tree and the global
route at 4 threads, gave:

=========================  ===============  ===============
                           0.60 (run 34)    0.50 (scratch)
=========================  ===============  ===============
bins after placement       55% to 76%       53% to 66%
bins after global route    68% to 91%       68% to 81%
overflow at gplace         446              593
place setup (ideal)        +0.084 ns        +0.058 ns
global route overflow      0                0
global route setup         -0.242 ns        -0.085 ns
global route TNS           -4.299 ns        -0.156 ns
global route hold          +0.067 ns        +0.076 ns
=========================  ===============  ===============

The top is now placed at 0.50 (``flow/jadraque_hmg.tcl``). That setting
is in the top's synthesis key, so every stage of the top runs again.

Runs 36 and 37
--------------

Run 36 is ``make signoff`` from a clean clone of 74e3859, with the bound;
it ran the top's global route and was stopped in the detailed route when
the scratch ECO with the bound stalled and the scratch placement at 0.50
had been judged. Run 37 is ``make signoff`` from a clean clone of
e287fd3, with the bound and the new density; it began at the top's
synthesis. Its global route, at 8 threads, put 365 diodes beside gates
and 912 beside partition pins before routing, 20 more in a second pass,
and 22 after its repairs, and read setup -0.085 ns (TNS -0.090 ns) and
hold +0.075 ns, with no overflow; run 37 was stopped in
the top's detailed route, so that the work could land. No layout of the
current flow has reached the top's ECO, and neither the top's sign-off
nor the stricter deck has run on it.


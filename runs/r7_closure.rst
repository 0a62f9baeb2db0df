Closure of the partition, and the top's placement and grid
==========================================================

Runs 15 to 17. Figures from the flow are its own extraction (slow corner
for setup, fast for hold); figures from the sign-off are its own
extraction.

Partition to SIGNOFF PASS (run 15)
----------------------------------

Run 12 left the partition OPEN on one check: 13 SRAM inputs over their
Liberty slew limit of 0.595 ns at the slow corner, the worst ``A_DIN[62]``
of the odd 64-bit SRAM at 0.910 ns. Its driver was ``wire8349``, a
``sg13g2_buf_1`` that the ECO's ``repair_design`` had put beside the driver
of the 430 um net. The ECO repairs without parasitics of the routed wires,
and the same buffer came back in each rebuild of this run until that repair
was taken out of the ECO:

.. code-block:: text

   before electrical violations 1          (a clock leaf with nine loads, see below)
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   u_row_store.u_sram64_odd.u_macro/A_DIN[62]    0.60    0.82   -0.22 (VIOLATED)

The electrical repair now happens at global routing alone, on the global
route's parasitics, with 30% slew margin (sign-off's slow extraction gave
edges up to 24% slower than the estimate) and a wire bound of 500 um,
derived in the specification (*Wire length*). The extraction after routing
then found no electrical miss, and the ECO repairs only setup and hold.

Two faults of the ECO came up on the way and are mended in
``flow/eco.tcl``:

* With an incremental global route open, ``repair_design`` stopped at a net
  whose guides missed a pin (RSZ-0074), with fresh or cleared guides too.
* Without one, setup repair crashed the tool in the global router (signal
  11, ``getPinGridPositions`` from a buffer removal, ``addDirtyNet`` from a
  resize).

Setup repair now runs inside an incremental global route and only sizes
cells, hold repair inserts buffers, and every net is then routed globally
again.

Two more misses appeared and were fixed at the clock tree stage: a clock
leaf of eight sinks took an antenna diode as its ninth load (leaves now take
seven), and a register hung on a mid-tree net 300 um from its driver had a
168 ps clock edge at the typical corner against 150 ps (18 such registers
now get a buffer each). The abstract now blocks the whole die on every
layer: the routed partition's occupied box had reached 0.145 um past the
core on every layer, from a via on the Metal2 track at the core's east edge
(x = 1,196.64 um), so the placed and final abstracts differed.

The sign-off measured a thinner margin than the flow. The first rebuild
ended at +0.190 ns setup and +0.028 ns hold in the flow, and the sign-off
read +0.029 ns and +0.012 ns (``rst_n`` into the row store's clock gate).
The ECO now keeps 0.35 ns of setup and 80 ps of hold margin.

.. code-block:: text

   before setup 0.097 ns
   before hold -0.135 ns
   before electrical violations 0
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco: antenna round 1, 4 nets over
   eco: antenna round 2, 0 nets over
   after setup 0.334 ns
   after hold 0.055 ns
   after electrical violations 0

The grid changed with the top's (see below): the partition's TopMetal1
straps are 8 um wide, and its sign-off now feeds VDD only at the south ends
of its straps and VSS at both ends, as the top does, so the drop up the
straps is counted in the partition. Power is averaged over the bench's
full-rate window (5,817.2 to 88,493.0 ns), no longer over the whole run.

.. list-table::
   :header-rows: 1

   * - Partition sign-off
     - Run 12 (OPEN)
     - Run 15 (PASS)
   * - Setup, slow
     - +0.190 ns
     - +0.348 ns
   * - Hold
     - +0.029 ns
     - +0.038 ns
   * - Worst slew, slow
     - 0.910 ns at an SRAM input (limit 0.595)
     - 0.947 ns at a gate (limit 1), SRAM inputs within their limit
   * - IR drop
     - 0.21% (fed over whole straps)
     - VDD 0.68%, VSS 0.36% (fed at the straps' ends)
   * - Power
     - 75.0 mW (whole run)
     - 78.4 mW (full-rate window)
   * - Checks
     - 27 pass, electrical pending
     - 29 pass

``signoff run signoff/hmg_strip.toml --record`` gave SIGNOFF PASS at commit
5c9a1f3 (flow of that commit, ``6_final.def`` md5 7747569...).

Top: placement by data flow (runs 16 and 17)
--------------------------------------------

The register file's read path of run 14 (-0.902 ns at the sign-off's slow
corner, ``s_axi_araddr[3]`` to ``u_regfile.s_axi_rdata[4]_reg``) took 7.95
ns of logic behind the 6.4 ns input budget: a 1x input buffer drove 129 fF
(0.654 ns), a chain of ``place`` buffers followed, and the decode and read
mux ended in an ``o21ai_1`` with a 0.94 ns edge. The register file's cells
lay between x = 4.8 and 2,067.8 um and y = 695.5 and 1,289.0 um, so the
path crossed half the die. The tap FIFOs were as scattered
(``u_tap_fifo2`` from x = 1,364.6 to 3,974.4 um), which gave the flat setup
miss of ``tap2_valid`` into a ring clock gate.

The fix chosen is placement, not an RTL change, so the register file keeps
its one-cycle read. With its cells together at the AXI pins the read decode
should be short, but the path has not yet been timed on the fenced
placement. Synthesis now keeps each unit's instance name on its gates
(units mapped one by one, then flattened: the flow's count rose from 13,921
to 14,368 cells), and global
placement holds each unit to its region by fences found by name. The
fences go after global placement, since repair and clock buffers cannot
enter them.

.. list-table::
   :header-rows: 1

   * - Placement (top, wire length, global routing after the clock tree)
     - Density
     - Overflow
   * - every unit fenced, tap FIFOs in their band segments
     - 0.65
     - 81,465 (30 iterations)
   * - as above, the tap FIFOs also in the upper 600 um of the channels
     - 0.65
     - 38,002 already after global placement
   * - tap FIFOs not fenced
     - 0.65
     - 75,751 (30 iterations)
   * - no fences, timing-driven as in run 14
     - 0.60
     - 161 (10 iterations)
   * - no fences, wire length
     - 0.60
     - 257 (10 iterations)
   * - tap FIFOs not fenced
     - 0.60
     - 1,049 (10 iterations)
   * - every unit fenced
     - 0.60
     - 789 (10 iterations)

The density of 0.65 had been raised for the fences and was the cause: the
bands' cells, ties and clock buffers left the configuration buses (172 bits
to every strip), which cross every channel in the north band, no tracks,
and the router went through the partitions. Timing-driven placement
stopped in its buffering with fences in place (RSZ-2008 on the synchronised
reset, whose net leaves its region), so the top places by wire length. The
flow takes every unit fenced at 0.60. The trials ran on scratch copies of
the top's power grid database with the flow's scripts.

Top: other changes of the closure
---------------------------------

* Scan enable: a root buffer in each region at the middle of its scan
  flops and clock gates, and a trunk along each band with one repeater
  above or below every partition, which also drives the partition's
  ``scan_en`` pin (``flow/scan_tree_jadraque_hmg.tcl``, 10 region roots).
* Partition outputs: their nets are kept from repair, so each runs straight
  to its clamp. The first clamp check on run 14 found 19 of 104 outputs
  reaching their clamp through 61 always-on buffers, whose inputs would
  float with VDD_MRG off. A pin swap on a clamp would move the kept net
  (ODB-0373), so setup repair on the top swaps no pins; the block diodes
  and antenna repair are the only cells that join those nets.
* Clock: the branches aim at the middle of the partitions' own spread with
  no estimate offsets, and the ECO measures them again on the extracted
  tree and adds stages to early ones. Clock nets over the fanout limit are
  split (16 at the west branch's root in run 14; 10 nets split in run 17).
* Global routing's first pass on the top now ends with 0 overflow. With
  Metal3 and Metal5 derated 15%, 89 overflows stayed over the tap FIFOs
  after 30 iterations, so both are now derated 10%. Antenna repair there
  runs one iteration, because the second stopped the router (GRT-0232).
* Grid: see *Power grid* in the specification and the design review's G1 to
  G5. The VDD_AON TopMetal1 straps are 10 um in every channel, the west
  region and the east margin, where run 14 had 2.2 um straps in the west
  region only and at most one in a channel.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Seen to fail on
   * - ``make ir-total``
     - both levels' drop added per rail, scaled to 1.25 times the full-rate
       power, against 2%
     - a raised partition drop, a missing power figure, an unparsed line
   * - ``make clamp-check``
     - each partition output to one clamp enabled from the isolation
       register; no top cell or wire inside a partition; netlist against
       the UPF's isolation list
     - a bypassed clamp, a clamp enabled from another register, a clamp
       moved into a partition, a bit left out of the UPF; run 14's top
       itself (19 buffered outputs, 95 top nets in the partition margins)
   * - ``make handoff``
     - each level's set complete and from one final database
     - a missing SPEF, a BIST log older than the netlist
   * - ``make antenna-strict``
     - the kit's antenna deck with diode protection counted only for a
       real diode, ratio up to 220
     - run 14's top GDS: 757 markers, 637 over 220 (131 on TopMetal2,
       worst 675.6 on Metal2 at 145.3, 805.8 um)
   * - floorplan check, regions
     - every cell of a unit within 20 um of its region
     - a register file gate moved to the north band
   * - bench, idle SRAM port
     - the SRAM model flags any clock edge with the idle port enabled, the
       assumption of the modes' case analysis
     - an RTL copy whose march engine holds ``A_BIST_MEN`` high: every test
       fails, 271,856 such edges in ``test=config``

The flat timing now applies the partitions' own case analysis per instance
in every mode. On run 14's netlists, with only ``A_BIST_EN`` held, func and
bist gave the same figures (setup -0.420 ns slow, hold +0.043 ns fast) and
timed both SRAM ports (1,072 checks each), because the SRAM views time both
ports whatever ``A_BIST_EN`` holds. On a scratch copy of the constraints
that also held the idle port's memory enable, func timed 1,072 functional
port checks and no BIST port check, and bist the reverse, with slow setup
unchanged. The constraints now hold it. Flat timing has not been run since,
because the closure's top has not been routed.

``+test=sram_fault`` makes the bench's SRAM model invert one bit of one
BIST read in a chosen strip, SRAM, address and March element, and expects
BIST to report code 2 for exactly that strip and SRAM. The compare mutant
of ``hmg_march`` is now caught at the top (28 of 30, 18 of 20 in control),
and three more in the partition (26 of 30, 19 of 20).

Where the top stopped (run 17)
------------------------------

With every unit fenced at 0.60, the first global route of the top ended
with 0 overflow (3.83 m of wire). The repairs on the global route's
parasitics then went as follows, one fault at a time:

.. list-table::
   :header-rows: 1

   * - Step in ``flow/grt.tcl``
     - Result
     - Change
   * - antenna repair, second iteration
     - GRT-0232, congestion too high
     - one iteration a call on the top
   * - antenna diode beside a clamp
     - ODB-0373, the partition output's net is kept
     - kept nets released around antenna repair
   * - ``repair_design`` with a 500 um bound
     - GRT-0232 in its incremental route
     - the top bounds wires at 1,000 um
   * - setup repair, buffer removal
     - GRT-0228, edge usage 65535
     - no buffer removal in the top's setup repair
   * - ``global_route -end_incremental`` after repair
     - still running after 25 minutes on one thread, stopped
     - none yet

At the last attempt the repairs inserted 590 buffers on 373 nets (354 long
wires, 131 slew misses), setup repair 24 buffers with 484 endpoints
failing on the estimate (worst -2.474 ns, ``u_bist_seq.done_q[2]_reg/D``,
the BIST status from the partitions through their clamps), and hold repair
50 buffers. The top was not routed in this run, so none of its sign-off
figures changed: the top's pending rows still give run 14.

Unchecked
---------

* The top's register-file read path, tap FIFO paths, scan enable tree,
  clock balance, grid and antennas are not measured on a routed top.
* ``make ir-total``, ``make clamp-check``, ``make handoff`` and
  ``make antenna-strict`` were shown failing on damaged inputs and on run
  14's top; none has run on a top of the closure.
* The stricter antenna deck ran only on run 14's GDS.

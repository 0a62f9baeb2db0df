Partition ECO with antenna rounds, and the final top
====================================================

Runs 12 to 14. Figures from the flow are its own extraction at the slow
corner for setup and the fast corner for hold; figures from the sign-off
are its own extraction.

Partition (run 12)
------------------

The timing ECO (``flow/eco.tcl``) gained two steps at commit 5c1e2e3:

* ``repair_design`` runs once more after hold repair, since the hold delay
  cells' slow edges had left SRAM inputs over their Liberty limit;
* after detailed routing, rounds of ``check_antennas``, diode repair and
  incremental detailed routing, up to three.

The partition's ECO then ended (flow, 487 s in the last rebuild):

.. code-block:: text

   before setup -0.181 ns
   before hold -0.092 ns
   before electrical violations 119
   eco: antenna round 1, 6 nets over
   eco: antenna round 2, 1 nets over
   eco: antenna round 3, 0 nets over
   after setup 0.289 ns
   after hold 0.039 ns
   after electrical violations 11

The whole ``signoff run signoff/hmg_strip.toml --record`` on it: SIGNOFF
OPEN, 27 checks pass (setup +0.190 ns, hold +0.029 ns, DRC, LVS, antenna,
routing, IR 0.21%, 75.0 mW), and electrical stays open: 13 SRAM input pins
over 0.595 ns at the slow corner, the worst ``A_DIN[62]`` of the odd 64-bit
SRAM at 0.910 ns, where a 1x repeater drives 357 um of Metal3. The ECO's
second electrical repair works on the wire-load model and does not see
that wire. Later flow changes left the partition's database byte-identical
(``6_final.def`` compared at each rebuild); its GDS was streamed again
without dates at 093c3df, and its sign-off was run again on that GDS.

Top with every wire redrawn in the ECO (run 13, commit 5c1e2e3)
---------------------------------------------------------------

The clock tree stage now aims each branch of the top's registers at the
middle of the partitions' own spread (pin arrival plus the mean of the
minimum and maximum clock tree paths of the slow view, 1.517 ns), not at
its end. The ECO measured each branch on the extracted routing before its
repairs (``clock balance`` lines, slow corner, mean of the branch's
register clock pins against its target):

.. code-block:: text

   clock balance: stage delay 0.100 ns, median of 51, partitions' middle insertion 1.517 ns
   clock balance: 1/free, 313 sinks at 2.974 ns, target 2.970 ns, 0 stages
   clock balance: west/free, 99 sinks at 2.759 ns, target 2.947 ns, 2 stages
   clock balance: south3/free, 28 sinks at 2.409 ns, target 2.922 ns, 5 stages
   clock balance: south2/free, 29 sinks at 2.499 ns, target 2.952 ns, 5 stages
   clock balance: south1/free, 72 sinks at 2.743 ns, target 2.970 ns, 2 stages
   clock balance: south0/free, 40 sinks at 2.704 ns, target 2.946 ns, 2 stages
   clock balance: south0/gated, 126 sinks at 3.081 ns, target 2.946 ns, 0 stages

Placement's wire estimate put the branches fed down the channels 0.23 to
0.51 ns later than the extraction, and the west branch 0.19 ns later. On
the routed top of run 11 the estimate gave 0.653 ns for the tap-to-chain
stage where the extraction gave 0.348 ns; the chain runs on Metal2, and no
single clock wire resistance and capacitance brought every branch within
0.25 ns of the extraction.

The ECO then bounded wire length at 1,000 um (the worst setup path before
it, -3.221 ns, was the register file's read data through a 2x cell driving
0.767 pF with a 4.8 ns edge), repaired, and drew every wire again. The
detailed router went from 21,359 violations to 88 in 14 iterations
(about 5 minutes each) and then stayed over half an hour at 10% of its
15th iteration; the run was stopped.

A trial on a copy of the same routed database kept the wires of nets that
the ECO had not touched. The router stopped on DRT-1010 (a non-orthogonal
jump) on 17 port nets and then on 15 nets to the partitions' pins, whose
stored wires come back with a jump at the pin; with those nets redrawn as
well, its first iteration ended with 311,458 violations, and the trial
was stopped. Neither mode is used at the top now.

Final top (run 14, commits 0626010 and 093c3df)
-----------------------------------------------

* Clock tree: the channel-fed (south) branches aim 0.35 ns later and the
  west branch 0.15 ns later than the target, by about the mean of what run
  13 measured (``estimate_offsets`` in ``flow/cts_jadraque_hmg.tcl``).
* Global routing's repair bounds wire length at 1,000 um (369 long wires,
  444 buffers); worst slack on the global route -0.175 ns, hold +0.035 ns.
* Detailed routing: 0 violations in 533 s on 8 threads.
* The ECO only extracts and reports (``eco_repair 0``): setup -0.381 ns,
  hold +0.019 ns, 86 electrical violations in the flow's own report.
* GDS: the partition's GDS fills its cell in the top's stream (the top's
  stream had stopped on an empty ``hmg_strip`` cell before 093c3df).

Flat checks on the final netlists and parasitics of both levels
(``make flat-timing``, ``make clock-check``, 118,450 cells):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
     - Typical
   * - Setup, func, off and bist (ns)
     - -0.420 (TNS -6.035)
     - +2.139
     - +1.211
   * - Hold, func, off and bist (ns)
     - +0.065
     - +0.043
     - +0.062
   * - clk to aclk, setup / hold (ns)
     - +2.171 / +0.392
     - +4.923 / +0.120
     - +3.953 / +0.234
   * - aclk to clk, setup / hold (ns)
     - +2.166 / +0.217
     - +4.979 / +0.046
     - +3.953 / +0.107
   * - Shift setup / hold (ns)
     - +5.783 / +0.065
     - +6.670 / +0.043
     - +6.397 / +0.062
   * - Clock insertion (ns, limit 5.1)
     - 3.294
     - 1.645
     - not run
   * - Clock skew (ns, limit 0.7)
     - 0.737, missed
     - 0.428
     - not run

The flat setup miss is the input ``tap2_valid`` into the clock gate of
``u_tap_fifo2`` ring entry 14: a ``nor2_1`` drives 103 fF with a 1.32 ns
edge, over the design's 1 ns transition limit, which the estimate at
global routing did not show. The flat skew miss is three register-file
clock pins on ``aclk`` (``s_axi_rdata[25]`` at 2.557 ns), up to 0.037 ns
earlier than 0.7 ns before the latest partition register (3.294 ns). The
``aclk`` root is delayed to meet the mean of ``clk`` at the top's
registers, which the extraction puts earlier than the estimate did. The
top's registers span 2.557 to 2.990 ns and the partitions' 2.607 to
3.294 ns.

Simulations of the final netlists (``make sims-final``, both levels
routed): four-state reset 34 s, BIST on all 16 SRAMs 26 s, power-off 145 s
and scan shift through every chain 155 s, all PASS.

The same four simulations and both flat checks were run again on the
database of 9fda514 (the ECO's report-only mode now saves ahead of
extraction), with the same figures; the simulations then took 50, 38, 214
and 233 s beside the sign-off run.

Whole sign-off of the top (run 14)
----------------------------------

``signoff run signoff/jadraque_hmg.toml --record`` on the database of
9fda514, all four modes at the slow, typical and fast corners. A first
whole run on the database of 0626010 found 8,136 Metal2, 1,394 Metal3
and 435 Metal4 minimum-area violations in the routing check: the
report-only ECO had saved the database after extraction, which drops the
router's patches. It also failed structure and crossings for want of
entries, which the configuration now has (the synchronisers of
``pwr_good``, ``pwr_off_req`` and ``rst_n``, the scan inputs, and the AXI
bits that the register map leaves unused), and rtl, since
``design.json`` described ``s_axi_aresetn`` as a synchronous reset. That
run was stopped in its DRC after 34 minutes; its other findings are the
pending rows below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.902 ns at the slow corner, ``s_axi_araddr[3]`` to
       ``u_regfile.s_axi_rdata[4]``, 93 endpoints; hold -0.052 ns,
       ``tap2_data[37]`` into ``u_tap_fifo2``'s ring, at most 7 endpoints
   * - electrical
     - slew over 1 ns on 168 pins at the slow corner (worst 1.572 ns on a
       scan enable pin) and 4 at typical and fast; fanout 16 at the west
       clock branch's root
   * - antenna
     - 53 nets over 200, worst 385.5 on Metal2
   * - clocks
     - clock pin slew 170.8 ps at typical on two ``aclk`` register-file
       pins (limit 150 ps)
   * - macros
     - the top's database keeps the placed partition's abstract from its
       floorplan, and the final one reaches 0.145 um further east on every
       layer
   * - ir
     - VDD_AON 2.85% (34.2 mV in the south band, far from its six taps on
       the north edge), VDD_MRG 1.25%, VSS 1.41%, against 0.8%; at the
       top, VDD_MRG is drawn at the partitions' four instance points only
   * - levels
     - the partition's own sign-off is OPEN (its electrical row)
   * - drc
     - 0 markers in 2,369 s, each partition taken as passed in its own
       sign-off; density not checked
   * - routing, lvs, equiv, rtl, gatesim, bench, coverage, mutants,
       crossings, structure, power, sdc, constrained, exceptions, grid
     - pass

The verdict is SIGNOFF OPEN: 23 checks pass and macros, antenna, ir,
slack, clocks, electrical and levels are open, each on its pending row.
Figures: power 333.29 mW at the workload, cell area 540,090 um2, wire
length 2.54 m, 49,321 timed endpoints.

Runs
====

Each row is one run of the flow that decided something. Setup figures are
at the slow corner (1.08 V, 125 C) and hold figures at the fast corner
(1.32 V, -40 C), with 5% OCV, 200 ps setup and 50 ps hold uncertainty,
ideal clocks and placement parasitics. Overflow is the global router's
estimate at global placement. The DRC count is the sign-off's KLayout
deck on the GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - 21f7a91
     - hmg_strip
     - synthesis, POLY_ORDER 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2
     - 3db5495
     - hmg_strip
     - placement
     - +0.243
     - 0
     - +0.013
     - 287
     - not run
     - 669,311 with SRAMs
   * - 3
     - before 5e44e1c
     - jadraque_hmg
     - placement
     - -2.648
     - -48.083
     - +0.119
     - 7,430
     - not run
     - 
   * - 4
     - 5e44e1c
     - jadraque_hmg
     - placement
     - -0.741
     - -2.385
     - +0.113
     - 
     - not run
     - 
   * - 5
     - cae105c
     - hmg_strip
     - placement
     - +0.272
     - 0
     - +0.009
     - 432
     - not run
     - 
   * - 5
     - cae105c
     - jadraque_hmg
     - placement
     - +0.109
     - 0
     - +0.109
     - 7,821
     - not run
     - 5,613,643 with partitions

   * - 6
     - f4659db, see the record
     - hmg_strip
     - routed, GDS, whole sign-off
     - -0.088 (recovery)
     - 
     - -0.079
     - 0 at global route
     - 0
     - 414,880
   * - 7
     - ed88dd5
     - jadraque_hmg
     - placement
     - +0.109
     - 0
     - +0.109
     - 7,821
     - not run
     - 
   * - 8
     - 8d3cc14
     - hmg_strip
     - routed with the timing ECO, GDS, whole sign-off
     - +0.204
     - 0
     - +0.024
     - 0
     - 0
     - 417,218
   * - 9
     - 1949101
     - hmg_strip
     - routed with the timing ECO, GDS, whole sign-off (OPEN)
     - +0.190
     - 0
     - +0.029
     - 0
     - 0
     - 417,738
   * - 10
     - 1949101
     - jadraque_hmg
     - clock tree, global route (stopped)
     - -1.3 (recovery) at the clock tree
     - -2,064
     - 
     - 767,310 (2 rounds)
     - not run
     - 
   * - 11
     - 1477946
     - jadraque_hmg
     - routed (0 violations), flat timing before the ECO
     - -0.878 flat
     - -12.459 flat
     - -0.057 flat
     - 0
     - not run
     - 
   * - 12
     - 5c1e2e3
     - hmg_strip
     - routed, ECO with antenna rounds, whole sign-off OPEN
     - +0.190
     - 0
     - +0.029
     - 0
     - 0
     - 417,782
   * - 13
     - 5c1e2e3
     - jadraque_hmg
     - routed; ECO reroute stopped in its 15th iteration
     - -3.221 before the ECO
     - 
     - +0.035 before the ECO
     - 0
     - not run
     - 
   * - 14
     - 0626010, 9fda514
     - jadraque_hmg
     - routed (0 violations), GDS, whole sign-off
     - -0.420 flat
     - -6.035 flat
     - +0.043 flat
     - 0
     - 0
     - 540,090
   * - 15
     - 5c9a1f3
     - hmg_strip
     - routed, GDS, whole sign-off PASS
     - +0.348
     - 0
     - +0.038
     - 0
     - 0
     - 422,320
   * - 16
     - 27bc443 to 8d021f2
     - jadraque_hmg
     - placement trials on the new grid, global route after the clock tree
     - 
     - 
     - 
     - 81,465 to 89
     - not run
     - 
   * - 17
     - 8d021f2 and later
     - jadraque_hmg
     - every unit fenced at 0.60 density, global route 0 overflow; stopped in the routing after global routing's repair
     - -2.474 on the global route, before setup repair
     - 
     - 
     - 0
     - not run
     - 
   * - 18
     - ee1119d, 6cc2426
     - jadraque_hmg
     - bands by traffic, FIFO pins in order; routed, GDS, sign-off without DRC and function
     - -0.350
     - 
     - -0.0005
     - 0
     - not run
     - 556,020
   * - 19
     - 885939b
     - jadraque_hmg
     - clamps at their pins, 50% slew margin, 0.3 ns setup margin, clock column fix; routed, GDS, sign-off of timing and layout only
     - -11.263
     - 
     - -1.128
     - 0
     - not run
     - 559,180
   * - 20
     - c571765
     - jadraque_hmg
     - run 18's settings with the clock column fix; routed, stopped in the ECO
     - -0.604 (ECO's nominal extraction)
     - 
     - -0.109
     - 0
     - not run
     - 
   * - 21
     - 462d8a9
     - jadraque_hmg
     - grid from the resistance budget, frame-end compare, BIST clamps at pins, corner-scaled estimate; stopped in routing
     - -0.063 (scaled estimate)
     - -0.146
     - +0.066
     - 0
     - not run
     - 
   * - 22
     - 17cf767 (flow of 462d8a9, corrected grid)
     - jadraque_hmg
     - routed, ECO on the sign-off's extraction, GDS, sign-off without DRC and function
     - +0.172
     - 0
     - +0.048
     - 0
     - not run
     - 554,490
   * - 23
     - ddf2608, and a clean clone of a4e6010
     - jadraque_hmg
     - split VSS rails; routed, ECO, GDS, whole sign-off (DRC 0 markers; the netlist simulation's start-up count failed)
     - +0.013
     - 0
     - +0.031
     - 0
     - 0
     - 554,395
   * - 24
     - 119f864 (release 1.0)
     - both levels, the top's figures
     - ``make signoff`` from a clean clone, then the release runs
     - +0.013
     - 0
     - +0.031
     - 0
     - 0
     - 554,395
   * - 25
     - 0a7eeaa, b092792
     - both levels
     - trials on run 24's databases: partition input diodes (sign-off PASS, +0.247 / +0.028 ns), incremental ECO on the routed top (stopped at 116 violations in its tenth iteration)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 26
     - cf14b5e
     - both levels, the top's figures
     - ``make signoff`` from a clean clone: partition release run PASS; top routed with the incremental ECO, stopped at its final abstract; top sign-off timing and electrical only
     - +0.155
     - 0
     - -0.019
     - 0
     - 
     - 
   * - 27
     - 196230c, 25f52f6
     - both levels
     - trials on run 26's databases: partition input diodes beside their gates and a second ECO round (sign-off PASS, +0.364 / +0.052 ns); top ECO putting back cells moved over 10 and 40 um (flow setup -0.491 and -0.461 ns after round 1)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 28
     - a667cf3, then 25f52f6
     - both levels
     - ``make signoff`` from a clean clone, stopped by a session's end in the top's second ECO round and carried on from its saved stages: partition release run PASS (+0.364 / +0.052 ns); top sign-off FAIL on its pending row alone, which nothing failed under
     - +0.131
     - 0
     - +0.080
     - 0
     - 0
     - 554,479
   * - 29
     - c8adfba, then 190a3a4 (release 1.1)
     - both levels, the top's figures
     - ``make signoff`` from a clean clone, then the release runs: SIGNOFF PASS at both levels
     - +0.131
     - 0
     - +0.080
     - 0
     - 0
     - 554,479
   * - 30
     - 471cf85
     - both levels, the top's figures
     - ``make signoff``: SIGNOFF PASS at both levels; flat timing -0.158 ns at the slow corner
     - +0.007
     - 0
     - +0.081
     - 0
     - 0
     - 559,046
   * - 31
     - a96ae5c
     - jadraque_hmg
     - top from synthesis on the changed register file, partition reused from run 30; global route WNS -0.082 ns, TNS -1.195 ns, hold +0.059 ns; routed clean in 3,996 s; ECO first round +0.043 / +0.038 ns, second round's detailed route did not converge and the run was stopped
     - -0.082
     - -1.195
     - +0.059
     - 0
     - 
     - 
   * - 32
     - 2c817f7
     - both levels
     - ``make signoff`` from a clean clone: partition GDS and the top's routed database identical to run 31's; stopped in the top's ECO to free the machine
     - -0.082
     - -1.195
     - +0.059
     - 0
     - 
     - 
   * - 33
     - cb01646
     - both levels, the top's figures
     - ``make signoff``, the ECO's legalising changed: top ECO in four rounds (5,480 s); SIGNOFF PASS at both levels; flat timing -0.130 ns at the slow corner; stricter antenna deck 247.3 on one gate (missed)
     - +0.031
     - 0
     - +0.081
     - 0
     - 0
     - 562,704
   * - 34
     - 0c29425
     - both levels, the top's figures at global route
     - ``make signoff`` from a clean clone with antenna diodes beside gates and block pins: partition final (ECO +0.221 / +0.080 ns, its sign-off apart passed all but ``record``); top routed clean in 4,079 s and stopped in its ECO's first detailed route (528 violations after ten iterations)
     - -0.242
     - -4.299
     - +0.067
     - 0
     - 
     - 
   * - 35
     - d3093e5
     - jadraque_hmg, before its ECO
     - ``make signoff`` from a clean clone in run 34's build folder: the top's ECO repeated run 34's first round, whose detailed route had 82 violations after twelve iterations (4 h 10 min in all); stopped
     - -0.893
     - 
     - -0.069
     - 
     - 
     - 
   * - 36
     - 74e3859
     - jadraque_hmg
     - ``make signoff`` from a clean clone with the ECO's first round bounding a resized cell's move to 40 um: the top's global route again (only an ECO setting changed in its key); stopped in the detailed route once a scratch ECO with the bound had stalled at 79 violations
     - 
     - 
     - 
     - 
     - 
     - 
   * - 37
     - e287fd3
     - jadraque_hmg, at global route
     - ``make signoff`` from a clean clone with the top placed at density 0.50 (a scratch run at 0.50 read -0.085 ns, TNS -0.156 ns, hold +0.076 ns and no overflow at the global route); the top's global route, then stopped in its detailed route
     - -0.085
     - -0.090
     - +0.075
     - 0
     - 
     - 

Each run that decided something has a record beside this table: *Trial
synthesis* (run 1), *Placement* (runs 2 to 5 and 7), *First routed
partition* (run 6), *Top clock tree and the BIST result path* (runs 8
to 10), *First routed top* (run 11), *Partition ECO with antenna
rounds, and the final top* (runs 12 to 14) and *Closure of the partition, and
the top's placement and grid* (runs 15 to 17) and *The top routed on bands
sized by their traffic* (runs 18 and 19) and *The top's grid, and repair
on the sign-off's extraction* (runs 20 to 22) and *Release 1.0* (runs 23
and 24) and *Release 1.1* (runs 25 to 29) and *Reset crossings and corner
parasitics* (run 30), *Writes cut by the register reset* (runs 31
to 33) and *Antenna diodes beside gates and block pins* (runs 34 to 37), with *Configuration net detours*
beside it. Sign-off figures of runs 8, 9,
12 and 15 are the whole ``signoff run`` on the routed partition, with the
sign-off's own extraction.


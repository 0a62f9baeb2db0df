Configuration net detours
=========================

The configuration buses (``cfg_*``) cross the top along the north band on Metal3 and Metal5 and enter each
partition at its north edge (y 1160.46 um). In run 24 the sign-off's slow corner
(``timing/func/slow_1p08V_125C/max_slew.rpt``) found the configuration nets below over 0.85 ns. The report
lists only pins over the 1 ns limit, so a configuration net between that floor and the limit does not appear
in it. The other two pins of the report are the clock gate enable in tap FIFO 0, which is no configuration
net.

.. list-table::
   :header-rows: 1

   * - Partition pin
     - Net
     - Driver
     - Worst slew on the net (ns)
   * - ``u_strip2/cfg_coef1[17]``
     - net2394
     - wire2398/X (sg13g2_buf_8 in the main route, sg13g2_buf_8 in the ECO)
     - 1.687
   * - ``u_strip2/cfg_coef0[9]``
     - net2439
     - wire2443/X (sg13g2_buf_8 in the main route, sg13g2_buf_8 in the ECO)
     - 1.571
   * - ``u_strip2/cfg_frame_height[2]``
     - net2101
     - fanout2105/X (sg13g2_buf_4 in the main route, sg13g2_buf_16 in the ECO)
     - 1.195

Guides and wires
----------------

Each net is found in each database by its partition pin. Guide length is the sum over the net's guide boxes
of each box's length less its width, which is the global route that the box carries, and the guide box
bounds every guide box. Wire length is the centre-line length of the detailed wire. A wire shape is outside
its guide where no guide box of any layer covers its centre line, and the first such shape is the one
nearest the driver along the wire. Coordinates are in um.

Figures of run 24 main route (9_route.odb):

.. list-table::
   :header-rows: 1

   * - Net
     - Terminal box
     - Guide (um)
     - Guide box
     - Wire (um)
     - Wire per layer (um)
     - Outside guide (um)
     - First shape outside the guide
   * - net2394
     - (3223.0, 1159.7) to (3992.7, 1212.8)
     - 842.4
     - (3218.4, 1159.2) to (3996.0, 1216.8)
     - 851.6
     - Metal2 13.0, Metal3 1.0, Metal4 69.4, Metal5 768.2
     - 0.0
     - none
   * - net2439
     - (3089.6, 1159.7) to (3901.5, 1239.2)
     - 1006.6
     - (3088.8, 1159.2) to (3902.4, 1300.3)
     - 1027.7
     - Metal2 14.8, Metal3 388.3, Metal4 199.9, Metal5 424.8
     - 0.0
     - none
   * - net2101
     - (2687.8, 1159.7) to (3607.8, 1209.0)
     - 986.4
     - (2685.6, 1159.2) to (3614.4, 1209.6)
     - 1019.9
     - Metal2 43.1, Metal3 55.6, Metal4 58.4, Metal5 862.9
     - 3.8
     - Metal4 (3006.2, 1171.8) to (3006.2, 1174.3), leaving at (3006.2, 1173.6) after 320.1 um

Figures of run 24 ECO (9_eco.odb):

.. list-table::
   :header-rows: 1

   * - Net
     - Terminal box
     - Guide (um)
     - Guide box
     - Wire (um)
     - Wire per layer (um)
     - Outside guide (um)
     - First shape outside the guide
   * - net2394
     - (3229.2, 1159.7) to (3992.7, 1216.5)
     - 4564.8
     - (2620.8, 72.0) to (3996.0, 1231.2)
     - 4552.7
     - Metal2 45.5, Metal3 1430.7, Metal4 2279.3, Metal5 797.2
     - 7.2
     - Metal3 (2627.5, 82.7) to (3838.1, 82.7), leaving at (2628.0, 82.7) after 1769.5 um
   * - net2439
     - (3090.5, 1159.7) to (3901.5, 1246.8)
     - 4428.0
     - (2613.6, 72.0) to (3902.4, 1245.6)
     - 4439.0
     - Metal2 1113.5, Metal3 1162.6, Metal4 1199.6, Metal5 963.3
     - 0.0
     - none
   * - net2101
     - (2684.9, 1159.7) to (3615.8, 1219.8)
     - 3895.2
     - (2628.0, 64.8) to (3844.8, 1224.0)
     - 3891.2
     - Metal2 75.7, Metal3 36.5, Metal4 2215.0, Metal5 1564.0
     - 0.0
     - none

Source of the detours
---------------------

A net is taken as detoured when its wire is over twice the half perimeter of its terminals. The detour then
comes from the global router when the guide is already that long, and from the detailed router when the
wire leaves a shorter guide.

.. list-table::
   :header-rows: 1

   * - Net
     - Terminals' half perimeter (um)
     - Run 24 main route (9_route.odb)
     - Run 24 ECO (9_eco.odb)
   * - net2394
     - 822.7
     - no detour, guide 842 um, wire 852 um
     - global router, guide 4565 um, wire 4553 um
   * - net2439
     - 891.4
     - no detour, guide 1007 um, wire 1028 um
     - global router, guide 4428 um, wire 4439 um
   * - net2101
     - 969.2
     - no detour, guide 986 um, wire 1020 um
     - global router, guide 3895 um, wire 3891 um

In the run 24 main route (9_route.odb) no net is detoured, and each wire stays within a guide that runs
straight along the north band.

In the run 24 ECO (9_eco.odb) every net is detoured by the global router. The guides already reach down to y
64.8 um, through the channels beside ``u_strip2`` and along the south band, and the detailed wire follows them
to within a gcell.

The detailed wires of run 24 ECO (9_eco.odb) fill the north band's Metal3 and Metal5 to 50% of their track
length on average, with 15 of 13,433 gcells over 90% and 0 over 100% (worst 94%). Along the 118 gcells of the
main route's guide of net2394 they reach 67% on average and 86% at worst. The global router derates both
layers by 10% (``layer_adjustments`` in ``flow/route_jadraque_hmg.tcl``), against which that worst gcell
stands at 96%. The straight path therefore still has room for these nets in the final wires, so the detour is
not forced by the detailed wires' use of the band. Why the ECO's global route chose the longer path was not
examined.

.. figure:: jadraque_hmg_detour.png
   :width: 100%

   net2394 over the usage of Metal3 and Metal5 in the north band, as wire length per gcell (7.2 um)
   over the track length of both layers (0.42 um pitch), from the detailed wires of run 24 ECO
   (9_eco.odb). The partitions' abstracts are left out of the capacity, and the top has no power wires on
   these layers.


Configuration net detours
=========================

The configuration buses (``cfg_*``) cross the top along the north band on Metal3 and Metal5 and enter each
partition at its north edge (y 1160.46 um). In run 24 the sign-off's slow corner
(``timing/func/slow_1p08V_125C/max_slew.rpt``) found three configuration nets into ``u_strip2`` over the 1 ns
limit. The report lists only pins over the limit, so run 24's final database (6_final.odb) was timed again in
the func mode with the sign-off's slow extraction, which gives the report's figures at its 11 pins exactly.
The configuration nets with a pin over 0.85 ns are listed below, with the worst pin of each net. The report's
other two pins are the clock gate enable in tap FIFO 0, which is no configuration net.

.. list-table::
   :header-rows: 1

   * - Partition pin or net
     - Net
     - Driver
     - Worst slew (ns)
     - Found by
   * - ``u_strip2/cfg_coef1[17]``
     - net2394
     - wire2398/X (sg13g2_buf_8 in the main route, sg13g2_buf_8 in the ECO)
     - 1.687
     - sign-off report
   * - ``u_strip2/cfg_coef0[9]``
     - net2439
     - wire2443/X (sg13g2_buf_8 in the main route, sg13g2_buf_8 in the ECO)
     - 1.571
     - sign-off report
   * - ``u_strip2/cfg_frame_height[2]``
     - net2101
     - fanout2105/X (sg13g2_buf_4 in the main route, sg13g2_buf_16 in the ECO)
     - 1.195
     - sign-off report
   * - ``cfg_coef0[14]``
     - cfg_coef0[14]
     - u_shadow.cfg_coef0[14]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.915
     - timing of 6_final.odb
   * - ``cfg_coef0[27]``
     - cfg_coef0[27]
     - u_shadow.cfg_coef0[27]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.895
     - timing of 6_final.odb
   * - ``cfg_coef0[46]``
     - cfg_coef0[46]
     - u_shadow.cfg_coef0[46]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.956
     - timing of 6_final.odb
   * - ``cfg_lap_max0[14]``
     - cfg_lap_max0[14]
     - u_shadow.cfg_lap_max0[14]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.892
     - timing of 6_final.odb
   * - ``cfg_coef1[28]``
     - cfg_coef1[28]
     - u_shadow.cfg_coef1[28]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.926
     - timing of 6_final.odb
   * - ``cfg_lap_max0[15]``
     - cfg_lap_max0[15]
     - u_shadow.cfg_lap_max0[15]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.876
     - timing of 6_final.odb
   * - ``cfg_coef0[28]``
     - cfg_coef0[28]
     - u_shadow.cfg_coef0[28]_reg/Q (sg13g2_sdfrbpq_2 in the main route, sg13g2_sdfrbpq_2 in the ECO)
     - 0.855
     - timing of 6_final.odb

Guides and wires
----------------

Each net is found in each database by its partition pin, or by its name where it has none. Guide length is the
sum over the net's guide boxes of each box's length less its width, which is the global route that the box
carries, and the guide box bounds every guide box. Wire length is the centre-line length of the detailed wire.
A wire shape is outside its guide where no guide box of any layer covers its centre line, and the first such
shape is the one nearest the driver along the wire. Coordinates are in um.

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
   * - cfg_coef0[14]
     - (108.7, 950.6) to (667.8, 1185.4)
     - 972.0
     - (36.0, 950.4) to (669.6, 1188.0)
     - 969.2
     - Metal2 30.4, Metal3 90.4, Metal4 223.0, Metal5 625.4
     - 3.6
     - Metal3 (92.2, 964.7) to (92.2, 965.2), leaving at (92.2, 964.8) after 37.0 um
   * - cfg_coef0[27]
     - (101.5, 983.8) to (663.9, 1181.2)
     - 907.2
     - (50.4, 979.2) to (669.6, 1195.2)
     - 897.0
     - Metal2 18.5, Metal3 75.8, Metal4 194.0, Metal5 608.6
     - 0.0
     - none
   * - cfg_coef0[46]
     - (104.3, 976.3) to (700.4, 1215.7)
     - 950.4
     - (64.8, 972.0) to (705.6, 1216.8)
     - 952.7
     - Metal2 10.5, Metal3 77.6, Metal4 233.9, Metal5 630.7
     - 19.7
     - Metal2 (126.2, 984.1) to (126.2, 987.4), leaving at (126.2, 986.4) after 0.0 um
   * - cfg_lap_max0[14]
     - (76.0, 983.8) to (713.8, 1200.5)
     - 871.2
     - (72.0, 979.2) to (720.0, 1202.4)
     - 871.1
     - Metal2 38.6, Metal3 47.3, Metal4 193.9, Metal5 591.3
     - 0.0
     - none
   * - cfg_coef1[28]
     - (103.9, 1021.6) to (691.3, 1208.1)
     - 1022.4
     - (43.2, 1015.2) to (691.2, 1252.8)
     - 1013.8
     - Metal2 16.6, Metal3 97.2, Metal4 259.8, Metal5 640.2
     - 14.4
     - Metal2 (114.7, 1033.6) to (114.7, 1043.3), leaving at (114.7, 1036.8) after 6.1 um
   * - cfg_lap_max0[15]
     - (92.3, 980.9) to (710.0, 1193.0)
     - 856.8
     - (86.4, 979.2) to (712.8, 1195.2)
     - 868.3
     - Metal2 44.9, Metal3 31.2, Metal4 169.7, Metal5 622.4
     - 0.0
     - none
   * - cfg_coef0[28]
     - (109.2, 938.5) to (656.7, 1171.2)
     - 986.4
     - (28.8, 936.0) to (662.4, 1188.0)
     - 998.5
     - Metal2 4.2, Metal3 98.6, Metal4 273.9, Metal5 621.8
     - 11.3
     - Metal3 (118.1, 972.7) to (123.4, 972.7), leaving at (122.4, 972.7) after 0.0 um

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
   * - cfg_coef0[14]
     - (108.7, 950.6) to (667.8, 1185.4)
     - 1015.2
     - (14.4, 950.4) to (669.6, 1188.0)
     - 1012.4
     - Metal2 21.1, Metal3 113.2, Metal4 231.5, Metal5 646.6
     - 21.1
     - Metal2 (121.4, 970.6) to (121.4, 977.8), leaving at (121.4, 972.0) after 1.0 um
   * - cfg_coef0[27]
     - (101.5, 983.8) to (663.9, 1181.2)
     - 964.8
     - (14.4, 979.2) to (669.6, 1188.0)
     - 956.4
     - Metal2 13.6, Metal3 110.4, Metal4 186.9, Metal5 645.5
     - 0.0
     - none
   * - cfg_coef0[46]
     - (104.3, 976.3) to (700.4, 1215.7)
     - 1065.6
     - (7.2, 972.0) to (705.6, 1216.8)
     - 1070.9
     - Metal2 16.0, Metal3 132.7, Metal4 233.9, Metal5 688.3
     - 0.0
     - none
   * - cfg_lap_max0[14]
     - (76.0, 983.8) to (713.8, 1200.5)
     - 1051.2
     - (14.4, 979.2) to (720.0, 1202.4)
     - 1042.0
     - Metal2 36.1, Metal3 111.7, Metal4 200.0, Metal5 694.1
     - 0.0
     - none
   * - cfg_coef1[28]
     - (103.9, 1021.6) to (691.3, 1208.1)
     - 1008.0
     - (7.2, 1015.2) to (691.2, 1209.6)
     - 1013.6
     - Metal2 32.8, Metal3 136.3, Metal4 165.1, Metal5 679.6
     - 0.0
     - none
   * - cfg_lap_max0[15]
     - (92.3, 980.9) to (710.0, 1193.0)
     - 1044.0
     - (7.2, 979.2) to (712.8, 1209.6)
     - 1061.7
     - Metal2 33.7, Metal3 178.0, Metal4 221.1, Metal5 629.0
     - 0.0
     - none
   * - cfg_coef0[28]
     - (109.2, 938.5) to (656.7, 1171.2)
     - 1080.0
     - (7.2, 936.0) to (662.4, 1209.6)
     - 1092.1
     - Metal2 16.4, Metal3 126.5, Metal4 311.0, Metal5 638.3
     - 85.4
     - Metal2 (121.0, 958.9) to (121.0, 966.4), leaving at (121.0, 964.8) after 16.0 um

Source of the detours
---------------------

A net is taken as detoured when its wire is over twice the half perimeter of its terminals. The detour then
comes from the global router when the guide is already that long, and from the detailed router when the wire
leaves a shorter guide.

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
   * - cfg_coef0[14]
     - 793.9
     - no detour, guide 972 um, wire 969 um
     - no detour, guide 1015 um, wire 1012 um
   * - cfg_coef0[27]
     - 759.8
     - no detour, guide 907 um, wire 897 um
     - no detour, guide 965 um, wire 956 um
   * - cfg_coef0[46]
     - 835.4
     - no detour, guide 950 um, wire 953 um
     - no detour, guide 1066 um, wire 1071 um
   * - cfg_lap_max0[14]
     - 854.5
     - no detour, guide 871 um, wire 871 um
     - no detour, guide 1051 um, wire 1042 um
   * - cfg_coef1[28]
     - 773.9
     - no detour, guide 1022 um, wire 1014 um
     - no detour, guide 1008 um, wire 1014 um
   * - cfg_lap_max0[15]
     - 829.7
     - no detour, guide 857 um, wire 868 um
     - no detour, guide 1044 um, wire 1062 um
   * - cfg_coef0[28]
     - 780.3
     - no detour, guide 986 um, wire 999 um
     - no detour, guide 1080 um, wire 1092 um

In the run 24 main route (9_route.odb), every net stays within a straight guide, under twice its terminals'
half perimeter.

In the run 24 ECO (9_eco.odb), net2394, net2439 and net2101 are detoured by the global router. Their guides
already reach down to y 64.8 um, through the channels and along the south band, and the detailed wire follows
them to within a gcell. The other nets stay within a straight guide, under twice their terminals' half
perimeter.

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

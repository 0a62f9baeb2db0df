Placement
=========

Both levels were taken through synthesis, floorplan, scan swap, power grid,
global placement with chain stitching, and placement with repair
(``make flow``). The figures below come from the flow's reports at the
slow corner for setup and the fast corner for hold, with ideal clocks.

Partition
---------

The first run (commit 3db5495) met the placement goal with margin:
+0.243 ns in func and bist, hold +0.013 ns, utilisation 52.9% of a core of
1,192 x 1,062 um. The global router's estimate at global placement showed
287 overflows, around the east and west ends of the 48-bit island.

Top
---

The first top run missed the goal by a wide margin. Every failing endpoint
started at an input port::

    2.900 ^ input external delay / tap3_valid (in) ... about 24 logic levels ...
    9.156 ^ u_tap_fifo3.tap_ready_reg/D   required 6.519   slack -2.648 (VIOLATED)
    2.900 ^ hgt3_ready ... 4 x buf_16 (1.35 ns of wire) ... nor3/nand4 carry chain
    7.875 v u_out_fifo3.delivered[31]_reg/D   required 6.569   slack -1.307 (VIOLATED)

An earlier run of the same flow had also shown -3.5 ns from
``s_axi_araddr`` through the register file's read mux, which reached the
lane counters in the south band. The inputs arrive late (2.9 ns and 6.4 ns
into the cycle), and synthesis had put each of them at the head of a long
chain. Three RTL changes followed: the tap FIFO forms both outcomes of its
ready rule from registers and lets ``tapK_valid`` only select one, its
read pointer is one-hot, and the lane counter counts the registered
handshake and is copied beside the register file. The second run
(5e44e1c) gave -0.741 ns, TNS -2.385 ns, on the tap FIFO's row counter::

    1    0.118    1.770    1.372    6.928 ^ _18154_/Y (sg13g2_o21ai_1)
                                   -0.741   slack (VIOLATED)

The last gate drove a long wire at 1.77 ns of slew, which the library's
limit of 2.5 ns allowed. A maximum transition of 1 ns was set at both
levels (cae105c), and repair then buffered such wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ns)
     - Top TNS (ns)
     - Top hold (ns)
     - Partition WNS (ns)
     - Partition hold (ns)
   * - 3db5495, before the RTL changes
     - -2.648
     - -48.083
     - +0.119
     - +0.243
     - +0.013
   * - 5e44e1c
     - -0.741
     - -2.385
     - +0.113
     - +0.243
     - +0.013
   * - cae105c
     - +0.109
     - 0
     - +0.109
     - +0.272
     - +0.009

The same figures hold in the ``off`` mode at the top, and shift mode has
5.464 ns of slack at the top and 33.131 ns in the partition.

What failed or went unchecked
-----------------------------

The top's global-route estimate shows 7,821 overflows at global placement,
mostly on Metal2 and Metal3 over the partitions' north edges, where the
configuration buses and tap data run along the north band. Fences for the
top's units in their bands were tried and removed: legalisation failed
(DPL-0036, DPL-0017) until they were exclusive, and then WNS was -3.52 ns.
Clock trees, routing and parasitic extraction have not been run, so the
figures above assume ideal clocks, and the partition's timing views used
by the top are pre-route estimates.

Top clock tree and the BIST result path
=======================================

The top's clock tree was first built by the tree builder alone, from the
``clk`` pin at the north centre, with buffers 300 um apart. Measured at
the slow corner with placement parasitics, it spread the partitions' clock
pins over 0.71 ns and clocked the top's registers far behind them:

.. code-block:: text

   u_strip0/clk 2.761
   u_strip1/clk 2.050
   u_strip2/clk 2.355
   u_strip3/clk 2.681
   clk regs 4432 min 2.050174 max 5.577938

With buffers 150 um apart it was worse (``u_strip0/clk`` at 8.69 ns). The
partitions' pins sat deep inside one H-tree over the whole die, and the
top's registers were balanced against the partitions' insertion from their
views with no control of where the delay went.

``flow/clock_trunk.tcl`` now draws ``clk`` by hand along the north band: a
root midway between the outer partitions' clock pins, ``buf_16`` stages at
most 420 um apart east and west, a tap above each partition's clock pin,
a chain down a channel to the south band and a tap in the west region. The
top's registers hang on branches by column, band and kind (free or behind
a clock gate), the tree builder builds below the branches only, and each
branch is delayed until its registers meet its partition's registers (the
pin's arrival plus the insertion of the routed partition's view,
1.812 ns slow). A clock gate goes to the column where its registers are,
since the placer put some gates a column away from them; before that fix
two gated branches ended 1.7 and 2.0 ns late.

A first global route on the new tree showed the one real setup miss of
the top in the mission modes: ``bist_fail`` of ``u_strip3`` into
``u_bist_seq.result``, 4.7 mm across the die, at -1.151 ns (34 endpoints,
all of them BIST results). ``hmg_bist_seq`` now registers ``bist_done`` and
``bist_fail`` once before use, so the path takes two cycles; the sequencer's
settle count of 15 cycles already covers the extra cycle. The bench passes
unchanged, with mutants 28 of 30 and 17 of 20 in control logic, coverage
99.3% of lines and 98.1% of branches. This is the last RTL change.

The other setup misses at that point were the scan inputs of the
partitions (``scan_in[5]`` to ``u_strip2/scan_in[1]``), which the flow
times at 7.142 ns because it reads no mode; the sign-off's shift mode
times them at 40 ns and its mission modes leave them out.

Still open after the clock tree stage of the final run are the branches
that ended late, since buffers can only add delay: the south band's gated
branches (0.43 to 1.74 ns), three south free branches (0.13 to 0.31 ns)
and ``aclk`` (0.66 ns behind ``clk``'s mean). Partition pins arrive at
1.40 ns on average and the partitions add 1.829 ns, so their registers
are at about 3.23 ns, and the top's registers at 3.47 ns on average. The
reset tree from ``u_reset_sync`` in the west region crosses the die
through buffers up to 1.47 mm apart and missed recovery by up to 1.3 ns
at the clock tree stage of the run before, because the placer spread the
output FIFOs' cells over the whole south band.

Timing ECO
----------

The ECO stage on the routed database was reviewed by reading it, which
found three faults, all fixed: the trunk gave its nets the names of their
buffers, so the written netlist was not legal Verilog; antenna repair ran
on the old wires, which the stage then destroys; the west partition's
south chain lay outside the core. A fourth, that the resizer repairs with
the library's wire-load model because it takes no parasitics from the
SPEF, stays, because both alternatives were worse on the partition:

.. list-table::
   :header-rows: 1

   * - ECO repair estimate
     - Setup after (ns)
     - Hold after (ns)
     - Slew and load misses after
   * - wire-load model (kept)
     - +0.295
     - +0.038
     - 5
   * - placement estimate
     - -0.093
     - -0.139
     - 117
   * - fresh global route
     - stopped, RSZ-0074
     -
     -

Figures are the flow's own extraction of the routed partition, slow corner
for setup and fast for hold.

Integration
===========

Jadraque-HMG is delivered as a hard block with its own power domains. This
document lists what the chip around it must provide and what it receives.
The behaviour at the ports is specified in the interface document.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Feeds
     - Taps on TopMetal2
   * - VDD_AON
     - 1.2 V
     - the top: FIFOs, register file, power controller, clamps
     - six on the north edge
   * - VDD_MRG
     - 1.2 V, switched by the head's power controller
     - the four partitions and their SRAMs
     - six on the south edge
   * - VSS
     - 0 V
     - both domains
     - three on the north edge and three on the south edge

Each rail's taps stand evenly along the TopMetal2 rail that carries them
(block coordinates in um, as the grid script reports them in
``build/jadraque_hmg/reports/supply_taps.txt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Rail
     - Tap x positions
   * - VDD_AON
     - 16 um rail centred at y 1,233.32, below the north VSS rails
     - 428.68, 1,276.44, 2,124.20, 2,971.96, 3,819.72, 4,667.48
   * - VDD_MRG
     - 17.5 um rail centred at y 9.75, along the south edge
     - 560.68, 1,381.56, 2,202.44, 3,023.32, 3,844.20, 4,665.08
   * - VSS
     - the northern of two 24 um rails along the north edge, centred at
       y 1,287.32, and the southern of two 15 um rails in the south band,
       centred at y 31.00
     - 852.56, 2,548.08 and 4,243.60 on each

The VDD_AON and VSS rails run from x 4.8 um to 5,091.36 um and the VDD_MRG
rail from 150.24 um to 5,075.52 um, so the VDD_AON rail, enclosed
on TopMetal2 by the VSS rails to its north, is also reached at its west and
east ends. The block's IR figures are for the block fed at these points.

The rail switch is outside the block. It must switch VDD_MRG only while
``pwr_off_ack`` is high, and raise ``pwr_good`` once the rail is within its
operating range. TopMetal2 carries power only, so no signal of the chip
may cross the block on TopMetal2 and nothing else may be routed over it
there.

Power intent
------------

The UPF of the block (``upf/jadraque_hmg.upf``) has the domains PD_AON
(the top) and PD_MRG (the partitions ``u_strip0`` to ``u_strip3``).
Isolation is done by clamps that are part of the RTL: an AND gate on
VDD_AON for every partition output, enabled low by the power controller's
isolation register. The chip's UPF must not add isolation cells on these
outputs and must keep the block's always-on nets out of any other switched
domain.

Clocks and resets
-----------------

``clk`` and ``s_axi_aclk`` must come from the same source, with
``s_axi_aclk`` at exactly half the frequency and its rising edges on every
other rising edge of ``clk``. The block times the two clocks as one
synchronous system and has no synchroniser between them, so a phase
offset between them at the block's pins is taken out of the paths between
the register file and the core.

``rst_n`` may be asserted and released at any time, but ``clk`` must run
while it is low, for two cycles at least, because the block takes both of
its edges on ``clk``. ``s_axi_aresetn`` may be asserted at any time and
must be released synchronously to ``s_axi_aclk``, as the AMBA AXI protocol
specification (Clock and reset) requires. The timing of both resets at the
ports is given in the interface document (Resets).
``pwr_off_req`` and ``pwr_good`` are asynchronous.

Links
-----

The tap and height links share ``clk`` with the phase engine and the
downstream measurement block. The port budgets of the specification
(Budgets) count from the mean clock arrival at the block's port registers,
so they hold only when the neighbours' link registers are clocked at that
same arrival. The neighbours must match it within 0.3 ns at every corner,
which is the window that the block itself keeps between its port registers
and their mean. The sign-off measured the mean arrival on the routed top
(run 33 of the run table, with its own extraction; the
register nearest the mean stands as the reference), from the block's clock
pin. In run 33 the port registers lie within 0.251 ns of their mean
arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``s_axi_aclk`` (ns)
   * - slow (1.08 V, 125 C)
     - 2.957
     - 3.058
   * - typical (1.2 V, 25 C)
     - 1.895
     - 1.950
   * - fast (1.32 V, -40 C)
     - 1.300
     - 1.361

A neighbour's link registers, and the AXI4-Lite master's registers for
``s_axi_aclk``, are to be clocked within 0.3 ns of these at each corner.

After every core reset, and after a flush or ``ABORT``, the phase engine must restart all four taps at row 0,
column 0 once software has issued ``START``, and must drop any pixel that
it had not delivered.

Test
----

``test_mode`` is static in a test: 0 in the application. With
``test_mode`` at 1 the clamps pass, the ``rst_n`` pin resets the partitions
and the core directly and ``s_axi_aresetn`` the register file, and
``scan_en`` shifts the twelve chains (``scan_in[K]`` to ``scan_out[K]``).
Chains 0 to 10 are clocked by ``clk`` and chain 11 by ``s_axi_aclk``; both
clocks run at 25 MHz during shift. ``scan_en`` must be 0 whenever
``test_mode`` is 0, because at 1 it opens the clock gates and corrupts the
stream. Memory BIST runs in the application through ``CTRL.BIST``.

Hand-off files
--------------

Each level is delivered as a folder of its own, ``hmg_strip`` for the
partition and ``jadraque_hmg`` for the top. ``make handoff`` writes both
into ``build/handoff/`` from the level's final database, the whole
sign-off run of the level and the simulations of the final netlists.
Nothing is rebuilt by it. The hand-off of release 1.1 comes from the
commit tagged ``release-1.1``, built by ``make signoff`` from a clean clone
(run 29), with 19 files and the manifest for the partition and 22 and the
manifest for the top. Each manifest names that commit and a clean tree,
and gives the verdict of the level's sign-off in ``make signoff``
(SIGNOFF PASS, not a release run: the release runs wrote their reports to
folders of their own). Release 1.0 (119f864, run 24) had the same files. In the table, LEVEL stands for the name of the
level and MODE for a mode of it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Producing step
   * - ``LEVEL.gds``
     - Complete layout, the partitions included at the top
     - ``gds``
   * - ``LEVEL.lef``
     - Abstract, every layer that the level uses blocked over the whole die
     - ``views``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C), each on that corner's extraction, made in the
       flow as the sign-off makes it
     - ``views``
   * - ``LEVEL.v``
     - Netlist of the final database, without supply pins
     - ``finish``
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the sign-off extraction at each corner
     - sign-off run, parasitics
   * - ``LEVEL_MODE.sdc``
     - Clock, mode and port constraints of one mode, in that order
     - ``mode_sdc(MODE)`` of the level's flow settings
   * - ``jadraque_hmg.upf``
     - Power intent of the block, the same file in both folders
     - source
   * - ``ir/RAIL.png``, ``ir/RAIL.txt``
     - Static drop map of one rail at the typical corner, and its worst point
     - sign-off run, ir, drawn by ``scripts/ir_map.py``
   * - ``sim/power.log``, ``sim/bist.log``
     - Power-off and BIST simulations of both levels' final netlists,
       the same files in both folders
     - ``sims-final``
   * - ``MANIFEST``
     - Commit, state of the tree, sign-off verdict and a line for every
       other file
     - ``handoff``

The modes are func, bist and shift at both levels, and off at the top
only. The partition's rails are VDD and VSS. Its VDD is VDD_MRG at the
top, where the rails are VDD_AON, VDD_MRG and VSS. VDD_MRG reaches only the
partitions' supply pins at the top, so its map there holds one point for
each partition.

Each signal pin of ``hmg_strip.lef`` carries its antenna figures: the
gate and diffusion areas behind it, from the cells' antenna models, and
the partition's own metal on its net, layer by layer. The top's abstract
carries none. At both levels every gate on an input's net has an
antenna diode beside it in the same row (within 2 um), so that
a wire drawn to the input at the level above counts against a protected
gate on the lowest metals (``flow/diodes.tcl``). At the top a diode also
stands near each partition input pin and beside each gate that a
partition output drives, and inside the partition near each SRAM input
that a cell drives.

The sign-off extracts once, with the kit's nominal rules. The slow and
fast SPEF files are that extraction with its capacitance unit set to
1.12 pF and 0.88 pF, and the resistance is the same in all three.

``MANIFEST`` begins with the level, the commit (``git rev-parse HEAD``)
followed by ``clean`` or ``dirty``, a ``changed`` line for every path that
``git status`` reports, and the verdict of the sign-off run. The verdict
is recorded and not judged. Then every other file has a line with its
name, size in bytes, SHA-256 and producing step.

A level is refused when its set is incomplete or does not belong to one
final database. Every file at fault is named (``HANDOFF FAIL: file:
reason``), and the level is left without a folder, even one from an
earlier run. The level is refused when:

- a file is missing,
- a view, the netlist, the GDS, a SPEF file or a drop result is older than
  the level's ``6_final.odb``,
- a simulation log is older than the ``6_final.v`` of either level, has
  no ``PASS`` line or has a line that begins with ``FAIL``,
- the final database, the GDS or the abstract is older than its stage key,
  or was built for another key than the current sources give,
- the top's final database is older than the partition's abstract,
- a file that the sign-off run read has changed since (its report gives
  the SHA-256 of each),
- a source changes while it is copied.

A refused input is made again by its own target (``finish``, ``gds``,
``views``, the sign-off run or ``sims-final``), and ``make handoff`` is run
after it. ``make handoff-refuses`` checks the refusal on a linked scratch
copy of the top, once with its typical SPEF removed and once with a BIST
log older than its netlist.

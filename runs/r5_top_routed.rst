First routed top
================

The top was taken through its own clock trunk, global routing, detailed
routing and the timing ECO at commit 1477946 (run 11). Placed for timing
alone, it had no overflow at global routing, and detailed routing ended
with 0 violations in 1,071 s on 8 threads.

Flat checks on the routed top before the ECO
--------------------------------------------

The routed top's netlist and the flow's nominal extraction (written from
``9_route.odb`` by hand, since the ECO was still running) were read with
the routed partition's netlist and parasitics in one flat session, using
the project's own scripts.

Flat clock check (``scripts/clock_tree_check.tcl``), 17,493 clock pins, 16
of them SRAM clock pins:

.. code-block:: text

   slow: insertion 3.279 ns at u_strip2/u_window.centre_height[11]_reg/CLK (limit 5.1)
   slow: skew 0.728 ns, earliest u_out_fifo3.hgt_data[4]_reg/CLK at 2.552 (limit 0.7)
   CLOCK FAIL slow: skew 0.728 ns over 0.7
   fast: insertion 1.623 ns at u_strip3/u_window.centre_height[11]_reg/CLK (limit 5.1)
   fast: skew 0.407 ns, earliest u_strip1/u_pass_delay.g_chain.stage[0][0]_reg/CLK at 1.216 (limit 0.7)

Flat timing (``make flat-timing``), 118,261 cells, 140 s for 12 sessions:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - clk to aclk, setup / hold (ns)
     - aclk to clk, setup / hold (ns)
   * - func, off, bist
     - slow
     - -0.878
     - -0.057
     - +0.196
     - +2.364 / +0.306
     - +2.178 / +0.283
   * - func, off, bist
     - fast
     - +2.229
     - -0.020
     - +4.105
     - +5.042 / +0.069
     - +4.988 / +0.063
   * - func, off, bist
     - typical
     - +1.339
     - -0.035
     - +2.635
     - +4.051 / +0.166
     - +3.960 / +0.144
   * - shift
     - slow
     - +5.810
     - -0.057
     - +5.098
     - +35.222 / +0.306
     - +35.036 / +0.283

Every path between ``clk`` and ``aclk`` is timed against 7.142 ns in the
mission modes and 40 ns in shift. The worst setup path is the output
FIFO's delivered-pixel counter (``u_out_fifo0.read_seen_reg`` to
``delivered[31]``). Func, off and bist give the same figures, because the
partitions' own case analysis of ``A_BIST_EN`` is not in the top's
constraints, so flat timing times both SRAM ports in every mode.

Not done in this session
------------------------

The whole ``signoff run`` of the top, the IR maps of its rails, the flat
checks on its final netlist after the ECO and the simulations of its
final netlist had not finished when the session closed.

Writes cut by the register reset
================================

Runs 31 and 32 lay out the top again after a change to the register file,
and sign off both levels.

Cause and fix
-------------

``s_axi_aresetn`` clears the AXI4-Lite ready outputs at once, and the
write enable of the configuration registers, ``APPLY_PENDING``, the
command levels and the interrupt registers was built from those outputs
through logic only. A fall of ``s_axi_aresetn`` just before the edge that
completes a write moved the next-state inputs of every bit of the target
register inside their setup window, so each bit could take the old or the
new value on its own. A frame start in the two edges before the register
reset acted then loaded the mixture into the shadow, which
``s_axi_aresetn`` keeps, and every later frame used it until the next
``APPLY``.

Each handshake is now taken into one register at its edge
(``address_taken``, ``data_taken``, ``read_taken``), with the address,
data and strobes loaded beside it at every edge, and the transfer is
applied at the next edge. A fall of ``s_axi_aresetn`` can then decide only
those registers, one for each channel, and a write is taken or lost whole.
Writes and ``BVALID``, and reads and ``RVALID``, come one ``s_axi_aclk``
edge later than before. The interface (AXI4-Lite behaviour, Commands,
Where requests meet, Resets) gives the new edges, and the integration
notes no longer state the mixed register as a limitation.

Tests
-----

``make sim-reset-crossing`` now also watches the register file's write
enable and the write terms of the registers that the core reads
(``write_accept``, ``write_word``, ``write_data``, ``write_mask``,
``issued``, ``apply_bit``, ``irq_clear``), and cuts twelve ``DIS_MAX``,
``IRQ_ENABLE`` and ``CTRL`` writes with ``s_axi_aresetn`` 0.1 to 3 ns
before the edge that would complete them. On the register file before the
fix (5c8de4b) it fails::

    FAIL: dut.u_regfile.write_accept moved at the fall of s_axi_aresetn at 389 ns
    FAIL: dut.u_regfile.apply_bit moved at the fall of s_axi_aresetn at 746 ns
    dut.u_regfile.write_accept moved 320 times, 12 at a fall of s_axi_aresetn, 160 otherwise off an edge

and on the fixed one it passes. ``make sim-reset-crossing-refuses`` also
runs it on a copy whose write enable is built from the ready outputs
again, which must fail with the first line above.

The testbench's AXI4-Lite master expects the new edges exactly, and the
taps' ``START`` and ``ABORT`` latencies are now checked edge by edge from
the edge that writes ``CTRL``. ``+test=reset_sweep`` gains a write of
``DIS_MAX`` and one of ``CTRL.APPLY`` cut 0.1 ns before their edge, after
which no response may come and the registers must read their reset
values. Three checks could not keep their exact edge, because a read now
takes three edges: the exit of a one-cycle core reset and the second
``CORE_RESET`` read on entry are each one edge looser (the eight-point
sweep still pins both edges), and the write-1-to-clear collision moved
from ``CMD_ERROR`` to ``PWR_REQ``, which can still be reached on the
edges it tests.

Runs 31 and 32
--------------

Run 31 is ``make gds views`` in the working tree on a96ae5c, whose
partition sources and scripts equal run 30's. The partition's build
folder was copied from run 30's, its content keys matched and no
partition stage ran. The top was built from synthesis. Run 32 is ``make
signoff`` from a clean clone of 2c817f7 with an empty build folder, which
differs from a96ae5c only in the testbench, the simulations and the
documents. It rebuilt the partition to the same GDS (MD5 6b93872c..., as
release 1.1 and run 30), and its top's global-routed and routed databases
have the same MD5 as run 31's (ff239fc1... and a9c5080f...), so the two
runs are one layout. Run 32 was stopped in its ECO's first round to free
the machine for run 31.

The register file gained 41 flops, and the top's synthesis counts 14,406
cells against run 30's 14,315. Global routing had no overflow and read
setup -0.082 ns (TNS -1.195 ns) and hold +0.059 ns, against -0.076 ns
(TNS -0.095 ns) and +0.077 ns in run 30. Detailed routing ended clean but
took 3,996 s (1,414 s in run 30): it held 93 violations, mostly Metal2
shorts, from its eighth to its ninth iteration, at up to 15 minutes an
iteration on about one thread, before its stubborn-tile passes cleared
them.

The top's ECO::

    before setup -1.102 ns
    before hold -0.057 ns
    before electrical violations 17
    eco: round 1, 232 cells new, resized or moved, 463 nets touched, 407 wires removed
    eco: antenna round 1, 39 nets over
    eco: antenna round 2, 0 nets over
    round2 setup 0.043 ns
    round2 hold 0.038 ns
    round2 electrical violations 25
    eco: 1880 unchanged cells near a changed cell freed for legalising
    eco: round 2, 132 cells new, resized or moved, 280 nets touched, 263 wires removed

The first round's reroute and its antenna rounds took 80 minutes. The
second round's detailed route started from 15,857 violations (1,608 in
run 30's second round) and held 2,190 after nine iterations, at 12 to 25
minutes each, so it was not converging.

The second round was repeated in a scratch session from the first
round's database, with the same steps and the router stopped after two
iterations. It reproduced the round's figures, and 3,205 of the 4,475
violations left after the second iteration, all shorts, lie in one
400 um by 200 um window at the north edge (x 2,000 to 2,400 um), inside
tap FIFO 1's band. The nets there are tap FIFO 1's ring data and clocks
and strip 1's data. Of the 25 cells that the round added or resized,
three flops of ``u_tap_fifo1.strip_data`` and ``u_tap_fifo0.strip_data``
found no gap with their neighbours locked::

    [INFO DPL-0035]  u_tap_fifo1.strip_data\[19\]_reg
    [INFO DPL-0035]  u_tap_fifo1.strip_data\[17\]_reg
    [INFO DPL-0035]  u_tap_fifo0.strip_data\[15\]_reg
    [ERROR DPL-0036] Detailed placement failed.
    eco: 1880 unchanged cells near a changed cell freed for legalising

Legalising then moved 107 of the freed cells, and their nets were
rerouted with the rest. The fallback came in with run 30, whose second
round freed 756 cells and rerouted in four iterations. A scratch trial
that gave the round's resized cells their former masters and places back
when legalising failed left three overlaps, since the failed attempt had
already moved neighbours, and was stopped. The flow has no such fix yet.

Not done
--------

The top's ECO had not ended when these runs were written up, so the top
has neither a final layout nor a sign-off on the changed RTL, and flat
timing, the flat clock check, the netlist simulations on the routed
netlists, the strict antenna deck, ``make ir-total`` and ``make
spef-compare`` did not run on it. The partition's sign-off ran with
``--record`` on dc03255, on the partition's final databases from run 31's
build folder, and gave SIGNOFF PASS (setup +0.364 ns, hold +0.052 ns,
78.54 mW).

First routed partition
======================

The partition was taken through clock tree, routing, fill and GDS with the
flow's new stages, and the whole sign-off was run on the result
(``signoff run signoff/hmg_strip.toml``, verdict FAIL). Of 29 checks, 24
passed, four failed and the record had no row yet. The flow scripts of this
run were not yet committed; the fixes below are in commit f4659db onward
and have not been run through routing again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, extracted
     - +0.051 ns
   * - hold slack, fast corner
     - -0.011 ns (one endpoint)
   * - clock latency, skew, slew at typical
     - 1.834 ns, 0.554 ns, 147 ps
   * - router violations, DRC markers
     - 0, 0
   * - LVS
     - pass (SRAMs as the kit's black boxes)
   * - static IR drop, partition alone
     - 0.18% (limit 0.8%)
   * - power at the workload
     - 74.3 mW, 23.4 mW of it in the SRAMs
   * - utilisation
     - 56.2% with clock tree, repair and fill cells excluded

Failures and their causes:

* structure, ``drivers`` on ``scan_out[0]``: synthesis had named the shared
  constant-0 net after the port, and the stitch step moved the port to the
  chain's end without renaming the net, so the written netlist shorted the
  chain to a tie cell. The scan shift simulation showed the same fault on
  chains 0, 2, 4, 6 and 8. Fixed in the stitch step.
* electrical, slew: 3,705 pins, all SRAM pins tied to a constant, driven by
  one tie cell at 125 ns of slew. Placement now gives each constant pin its
  own tie cell. One capacitance miss remains: ``A_DOUT[24]`` of the even
  64-bit SRAM drives 76 fF against its limit of 64 fF.
* slack: hold -0.011 ns at the fast corner on one path into the pixel test's
  weight register.
* antenna: 60 nets over the ratio of 200, the worst 246.8 on Metal4.

Second run
----------

The stitch and tie fixes were then taken through routing again and the
whole sign-off was run once more on the new database (verdict FAIL, 24
checks passed). The tie cells were split in the placement stage for this
run; the committed flow (ed88dd5) splits them at the start of the clock
tree stage instead, which keeps the placed partition of the earlier runs,
and has not been routed yet.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - structure
     - ``scan_out[0]`` has fighting drivers
     - pass
   * - electrical, slew
     - 3,705 pins, 125 ns
     - 275 pins, 2.08 ns against 1 ns
   * - electrical, capacitance
     - 76 fF against 64 fF
     - 67.6 fF against 64 fF (``A_DOUT[52]``)
   * - hold, fast corner
     - -0.011 ns, 1 endpoint
     - -0.079 ns, 10 endpoints into ``A_DIN`` of the even 64-bit SRAM
   * - recovery, slow corner
     - met
     - -0.088 ns, ``rst_n`` into the centre flag chain
   * - antenna
     - 60 nets
     - 72 nets, worst ratio 220.6
   * - DRC, LVS, routing, IR
     - pass
     - pass, IR drop 0.18% of the 0.8% allowed

Each remaining miss stands in the pending list with its figure. The hold
misses sit on the write data of the even 64-bit SRAM, whose input hold
time at the fast corner exceeds what the short path from the record delay
line gives once routed; hold repair at global route kept an 80 ps margin
and still missed after detailed routing. A hold repair on the routed
database stopped on DRT-1010 at the SRAM pins and was removed.

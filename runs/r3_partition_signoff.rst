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

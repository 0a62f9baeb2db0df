# Jadraque-HMG

Jadraque-HMG is the dual-projector height merger of a four-tap 3D inspection
camera. For each of the camera's four 512-column strips it takes both
projectors' unwrapped phase and modulation, rejects shadowed, saturated or
noisy pixels, converts phase to height with a polynomial, merges the two
heights weighted by modulation, fills rejected pixels from their neighbours
and sends one height per pixel, at one pixel per clock on every strip. It is
built in IHP SG13G2 at 140 MHz as a top (`jadraque_hmg`, on VDD_AON) and four
identical partitions (`hmg_strip`, on the switched rail VDD_MRG), with 16
SRAMs.

**Status.** The design is not signed off. Both levels are routed, filled
and streamed to GDS, with hand-off views. The partition's whole `signoff
run` is OPEN: 27 checks pass (slack, DRC, LVS, antenna, routing, IR,
power, equivalence, gate-level simulation) and the one that fails,
electrical (slew over the SRAM inputs' limit on 13 pins), is listed in
`signoff/pending`. The top's whole `signoff run` has run in all four modes
at every corner and each of its misses stands in `signoff/pending` with
its figure (record *Partition ECO with antenna rounds, and the final
top*). Flat timing, the flat clock check and the four netlist simulations
ran on the final netlists of both levels. Each figure below names the run
that gave it; `runs/` holds the run table and records.

![Routed partition: SRAMs at the edges and the island, standard cells in blue, fill in grey](runs/hmg_strip_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition +0.190 ns, extracted, all modes; flat over both levels -0.878 ns, routed top before its ECO | partition sign-off, run 9; `make flat-timing`, run 11 |
| Hold, fast corner | 50 ps uncertainty | partition +0.029 ns; flat -0.020 ns (-0.057 ns at the slow corner) | partition sign-off, run 9; `make flat-timing`, run 11 |
| AXI4-Lite clock | 70 MHz (14.284 ns), timed with the core clock | flat clk to aclk +2.364 ns setup, +0.069 ns hold; aclk to clk +2.178 ns, +0.063 ns, all at 7.142 ns | `make flat-timing`, run 11 |
| Scan shift | 25 MHz | partition +33.05 ns | partition sign-off, run 9 |
| Modes | func, off, shift, bist | all four timed at every stage; early constraint checks pass at both levels | `make ci` |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s | bench `+test=workload` |
| Cells | about 16,000 a partition, 11,000 top | 16,002 partition, 13,789 top (synthesis, no buffers or ties) | `make flow` |
| Partition utilisation | 53% | 52.9% placed, 58.9% routed with tree, repair and diodes | `make checks`; partition sign-off, run 9 |
| Outline | about 4:1, partitions in a row | 5,096.16 x 1,300.32 um (3.92:1) | `make checks` |
| Channels | at most 40 um | 39.84 um | `make checks` |
| Clock insertion | at most 5.1 ns, flat | 3.279 ns slow, 1.623 ns fast, flat over 17,493 clock pins | flat clock check, run 11 |
| Clock skew | at most 0.7 ns, flat | 0.728 ns slow (missed), 0.407 ns fast | flat clock check, run 11 |
| Static IR drop | 0.8% in each level at workload power | partition 0.21% (maps in `runs/ir/hmg_strip`); top not run | partition sign-off, run 9 |
| DRC, LVS | clean | partition 0 markers, LVS clean; top not run | partition sign-off, run 9 |
| Power | | 75.0 mW a partition at the workload | partition sign-off, run 9 |
| Netlist simulations | scan shift through every chain; no unknown control output after reset; outputs known through power-off; BIST passes | all four pass with the routed partition and the placed top (bist 19 s, four-state 29 s, scan 131 s, power-off 134 s); not yet on the routed top | `make sims NETLIST_STRIP=build/hmg_strip/6_final.v`, 1477946 |
| RTL coverage | 90% of lines and branches | 99.3% lines, 98.1% branches | `signoff --only coverage`, 1949101 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants`, 1949101 |

**RTL freeze.** The RTL is frozen at commit 1949101, whose one change
registers the partitions' BIST results before the sequencer (record *Top
clock tree and the BIST result path*). Later changes are flow, constraint
and documentation changes only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `hmg_pkg.sv` holds `POLY_ORDER` |
| `tb/`, `model/` | self-checking top-level testbench and the bit-exact reference model |
| `constraints/` | SDC of each level, by clock, interface and mode |
| `upf/` | power intent |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with each level's settings |
| `scripts/` | the floorplan and scan check, flat timing, flat clock check, IR maps, damaging tests and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, sign-off record (`signoff.csv`), layout pictures and IR maps |

## Tools

The project needs `signoff` (the sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), GNU make and Python 3, and the IHP SG13G2
kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the sign-off's lock, design, bench, mutant and coverage
checks, takes both levels through global placement with the flow's own
checks and the floorplan and scan check, shows each of those checks
failing once on a damaged copy of the database (a rotated SRAM, a renamed
port, a loose supply pin, an SRAM off the grid, an unclocked flop), and
runs `signoff run --early` on both levels' placed databases.

`make signoff` rebuilds every level from a clean checkout to GDS with its
hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC in
`build/LEVEL/final/`), runs the whole sign-off of the partition and then
of the top with `--record`, and then the project's own checks: the
floorplan and scan check, the flat clock check (insertion and skew over
both levels at the slow and fast corners), flat timing in every mode and
corner, and the four netlist simulations on the routed netlists. `make
ir-maps` draws each rail's drop from the sign-off's IR analysis. Stages
rerun only when the content of their inputs changes. `build/` may be a
link to a folder outside the clone.

Each own check has a target that shows it failing on a damaged input:
`make check-refuses flow-refuses clock-check-refuses sim-refuses
flat-timing-refuses`.

## Open items

- The top's GDS and whole `signoff run`, the flat timing and flat clock
  check on its final netlist, the IR maps of VDD_AON, VDD_MRG and VSS at
  the top, and the simulations of the final netlists.
- Flat misses on the routed top before its ECO: setup -0.878 ns (output
  FIFO delivered counter), hold -0.057 ns, clock skew 0.728 ns against
  0.7 ns at the slow corner. The clock tree's south gated branches end up
  to 0.22 ns late, since buffers can only add delay.
- Flat timing gives func and bist the same figures, because the
  partitions' case analysis of the SRAMs' BIST enable is not in the
  top's constraints.
- The partition's misses in `signoff/pending`: 6 antenna nets after the
  ECO's rerouting and slew over 0.595 ns on 13 SRAM input pins behind the
  ECO's hold delay cells.
- The ECO's resizer repairs on the library's wire-load model, because it
  takes no parasitics from a SPEF (record *Top clock tree and the BIST
  result path*).
- The clock arrival that the neighbours' link registers must match is
  stated once the top's clock tree is routed (Integration, section Links).
- The BIST fail path (`hmg_march` compare) survives as a mutant, because the
  testbench cannot inject an SRAM fault; the netlist BIST simulation does.
- The UPF is read by no tool, and the VDD_MRG feed rail width is unproven.

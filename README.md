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
`signoff/pending`. The top's whole `signoff run` in all four modes at
every corner is OPEN too: 23 checks pass (DRC, LVS, routing, equivalence,
gate-level simulation, crossings) and each of its misses stands in
`signoff/pending` with its figure (record *Partition ECO with antenna rounds, and the final
top*). Flat timing, the flat clock check and the four netlist simulations
ran on the final netlists of both levels. Each figure below names the run
that gave it; `runs/` holds the run table and records.

![Routed partition: SRAMs at the edges and the island, standard cells in blue, fill in grey](runs/hmg_strip_final.png)

![Routed top: the four partitions in a row, the top's cells in the west region, the north and south bands and the channels](runs/jadraque_hmg_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition +0.190 ns, extracted, all modes; top -0.902 ns (register-file read data); flat over both levels -0.420 ns | partition sign-off, run 12; top sign-off and `make flat-timing`, run 14 |
| Hold, fast corner | 50 ps uncertainty | partition +0.029 ns; top -0.050 ns (tap FIFO input); flat +0.043 ns (+0.065 ns at the slow corner) | partition sign-off, run 12; top sign-off and `make flat-timing`, run 14 |
| AXI4-Lite clock | 70 MHz (14.284 ns), timed with the core clock | flat clk to aclk +2.171 ns setup, +0.120 ns hold; aclk to clk +2.166 ns, +0.046 ns, all at 7.142 ns | `make flat-timing`, run 14 |
| Scan shift | 25 MHz | partition +33.05 ns; flat +5.783 ns setup, +0.043 ns hold | partition sign-off, run 9; `make flat-timing`, run 14 |
| Modes | func, off, shift, bist | all four timed at every stage and in both sign-offs | `make ci`; runs 12 and 14 |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s | bench `+test=workload` |
| Cells | about 16,000 a partition, 11,000 top | 16,002 partition, 13,789 top (synthesis, no buffers or ties) | `make flow` |
| Partition utilisation | 53% | 52.9% placed, 58.9% routed with tree, repair and diodes | `make checks`; partition sign-off, run 9 |
| Outline | about 4:1, partitions in a row | 5,096.16 x 1,300.32 um (3.92:1) | `make checks` |
| Channels | at most 40 um | 39.84 um | `make checks` |
| Clock insertion | at most 5.1 ns, flat | 3.294 ns slow, 1.645 ns fast, flat over 17,493 clock pins | flat clock check, run 14 |
| Clock skew | at most 0.7 ns, flat | 0.737 ns slow (missed by three register-file pins on aclk), 0.428 ns fast | flat clock check, run 14 |
| Static IR drop | 0.8% in each level at workload power | partition 0.21%; top VDD_AON 2.85%, VDD_MRG 1.25%, VSS 1.41% (missed; maps in `runs/ir/`) | partition sign-off, run 12; top sign-off, run 14 |
| DRC, LVS | clean | partition 0 markers, LVS clean; top 0 markers and LVS clean, each partition taken as passed in its own sign-off | partition sign-off, run 12; top sign-off, run 14 |
| Power | | 75.0 mW a partition at the workload; 333.3 mW the whole block | partition sign-off, run 12; top sign-off, run 14 |
| Netlist simulations | scan shift through every chain; no unknown control output after reset; outputs known through power-off; BIST passes | all four pass on the final netlists of both levels (four-state 34 s, BIST 26 s, power-off 145 s, scan 155 s) | `make sims-final`, run 14 |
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

- The top's sign-off misses, each in `signoff/pending` with its figure:
  setup -0.902 ns and hold -0.052 ns; slew over 1 ns on 168 pins (the
  scan enable tree and long nets) and fanout 16 at the west clock
  branch's root; 53 antenna nets; clock pin slew of 170.8 ps on two
  register-file pins of `aclk`; static IR drop on all three rails
  (VDD_AON 2.85%, with all six of its taps on the north edge); and the
  partition's abstract, which the top's database keeps from its
  floorplan and which is 0.145 um narrower than the final one.
- Flat misses on the final netlists: setup -0.420 ns (`tap2_valid` into a
  tap FIFO clock gate, through a 1x gate with a 1.32 ns edge) and clock
  skew 0.737 ns against 0.7 ns at the slow corner (three register-file
  pins on `aclk` up to 0.037 ns early).
- The top's ECO only extracts and reports. Redrawing every wire after its
  repairs stalled the router, and keeping the untouched wires gave
  311,458 violations (record *Partition ECO with antenna rounds, and the
  final top*), so the top's long nets and electrical misses wait for a
  repair that sees wire length on the routed top.
- The clock branches' offsets for the estimate's error
  (`estimate_offsets`) come from one measured run, not from a model of
  the wires.
- Flat timing gives func and bist the same figures, because the
  partitions' case analysis of the SRAMs' BIST enable is not in the
  top's constraints.
- The partition's miss in `signoff/pending`: slew over 0.595 ns on 13 SRAM
  input pins, where a 1x repeater drives a long wire that the ECO's
  wire-load model does not see.
- The ECO's resizer repairs on the library's wire-load model, because it
  takes no parasitics from a SPEF (record *Top clock tree and the BIST
  result path*).
- The BIST fail path (`hmg_march` compare) survives as a mutant, because the
  testbench cannot inject an SRAM fault; the netlist BIST simulation does.
- The UPF is read by no tool, and the VDD_MRG feed rail width is unproven.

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

![Placed top level: the four partitions in a row between the north and south bands](runs/jadraque_hmg_placed.png)

**Status.** The design is not signed off. The top has been taken through
placement, and the partition through clock tree, routing, fill and GDS,
where the whole `signoff run` passes 24 of its checks and leaves antenna,
hold and recovery, slew and one SRAM output load open (listed in
`signoff/pending`). The top's clock tree, routing and sign-off have not
been run. Each figure below names the commit and run that gave it; `runs/`
holds the run table and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | placed WNS +0.109 ns top, +0.272 ns partition, ideal clocks | `make flow`, cae105c |
| Hold, fast corner | 50 ps uncertainty | placed +0.109 ns top, +0.009 ns partition, ideal clocks | `make flow`, cae105c |
| AXI4-Lite clock | 70 MHz (14.284 ns), timed with the core clock | in the top's func, off and bist timing above | `make flow`, cae105c |
| Scan shift | 25 MHz | placed WNS +5.464 ns top, +33.131 ns partition | `make flow`, cae105c |
| Modes | func, off, shift, bist | all timed at placement; early constraint checks pass at both levels | `make ci`, 396 s on a clean clone |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s | bench `+test=workload` |
| Cells | about 16,000 a partition, 11,000 top | 16,002 partition, 13,789 top (synthesis, no buffers or ties) | `make flow`, cae105c |
| Partition utilisation | 53% | 52.9% | `make checks` |
| Outline | about 4:1, partitions in a row | 5,096.16 x 1,300.32 um (3.92:1) | `make checks` |
| Channels | at most 40 um | 39.84 um | `make checks` |
| Clock insertion | at most 5.1 ns, flat | partition alone 2.06 ns slow, 1.03 ns fast; top not built | clock tree check on the routed partition alone |
| Clock skew | at most 0.7 ns, flat | partition alone 0.58 ns slow, 0.36 ns fast; top not built | clock tree check on the routed partition alone |
| Static IR drop | 0.8% in each level at workload power | partition 0.18% (fed at its TopMetal1 pins); top not run | partition sign-off, run 6 |
| DRC, LVS | clean | partition 0 markers, LVS clean; top not run | partition sign-off, run 6 |
| Power | | 75.0 mW a partition at the workload | partition sign-off, run 6 |
| Netlist simulations | scan shift through every chain; no unknown control output after reset; outputs known through power-off; BIST passes | all four pass on the placed netlists (bist 17 s, four-state 26 s, power-off 105 s, scan 121 s) | `make sims`, ed88dd5 |
| RTL coverage | 90% of lines and branches | 99.3% lines, 98.1% branches | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `hmg_pkg.sv` holds `POLY_ORDER` |
| `tb/`, `model/` | self-checking top-level testbench and the bit-exact reference model |
| `constraints/` | SDC of each level, by clock, interface and mode |
| `upf/` | power intent |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with each level's settings |
| `scripts/` | the floorplan and scan check, its damaging test, and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and placed pictures |

## Tools

The project needs `signoff` (the sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD, Verilator, KLayout with its
Python module (`$PYTHON_EXE`), GNU make and Python 3, and the IHP SG13G2
kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the sign-off's lock, design, bench, mutant and coverage
checks, takes the partition through global placement with the flow's own
checks and the floorplan check, shows each of those checks failing once on
a damaged copy of the database (a rotated SRAM, a renamed port, a loose
supply pin, an SRAM off the grid, an unclocked flop), and runs `signoff run --early` on the partition's placed database
and on the top's netlist.

`make flow` builds both levels through placement, `make checks` holds the
placed databases to the floorplan and scan targets, and `make pictures`
redraws the placed pictures in `runs/`. Stages rerun only when the content
of their inputs changes. `build/` may be a link to a folder outside the
clone.

## Open items

- The top's clock tree, routing, GDS and whole `signoff run`, the flat
  timing across both levels, the flat insertion and skew, and the IR maps
  of the top's rails.
- The partition's misses in `signoff/pending`: 72 antenna nets, hold
  -0.079 ns into the even 64-bit SRAM's write data, recovery -0.088 ns,
  slew over 1 ns on 275 pins, and 67.6 fF on one SRAM output.
- The top's global-route estimate shows 7,821 overflows at global
  placement, mostly over the partitions' north edges. Placed on views of
  the partition with its clock tree, the top diverged, so it still places
  on views of the placed partition.
- The clock arrival that the neighbours' link registers must match is
  stated once the top's clock tree exists (Integration, section Links).
- The BIST fail path (`hmg_march` compare) survives as a mutant, because the
  testbench cannot inject an SRAM fault; the netlist BIST simulation does.

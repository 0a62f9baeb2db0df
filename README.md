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

**Status.** The design is not signed off. It has been taken through
placement at both levels. Clock trees, routing, GDS and the full
`signoff run` have not been run yet. The figures below come from commit
cae105c (flow) and the runs named in the table; `runs/` holds the run
table and records.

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
| Clock insertion | at most 5.1 ns | not built yet | |
| Clock skew | at most 0.7 ns | not built yet | |
| Static IR drop | 0.8% in each level at workload power | not run | |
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

- Clock trees, routing, antenna repair, fill, GDS, extraction and the whole
  `signoff run` at both levels, with the flat timing, insertion and skew,
  IR maps and final-netlist simulations.
- The top's global-route estimate shows 7,821 overflows at global
  placement, mostly over the partitions' north edges.
- The clock arrival that the neighbours' link registers must match is
  stated once the clock tree exists (Integration, section Links).
- The BIST fail path (`hmg_march` compare) survives as a mutant, because no
  test can yet inject an SRAM fault.

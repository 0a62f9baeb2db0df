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

**Status.** The design is not signed off. The partition (`hmg_strip`) is
signed off: its whole `signoff run` gives SIGNOFF PASS with every check
passing (run 15, commit 5c9a1f3). The top (`jadraque_hmg`) is not. Its best
routed result is run 22 (commit 17cf767), recorded in *The top's grid, and
repair on the sign-off's extraction*. Its sign-off, run without the DRC
deck and the function group, meets setup, hold, clock pins and the IR
drop of every rail, and misses the 1 ns edge on 6 pins of two detoured
configuration nets, which stand in `signoff/pending` after three attempts.
Its whole sign-off also found two DRC markers on the VSS rails (Slt.c.TM2);
the grid now splits them, and run 23 with that grid has no sign-off yet.
`make signoff` from a clean checkout of b085771 gave SIGNOFF PASS at
`hmg_strip` and SIGNOFF FAIL at `jadraque_hmg` (those markers and the slew
pins), with flat timing, `make ir-total` and `make clamp-check` passing.
Each figure below names the run that gave it; `runs/` holds the run table
and records.

![Routed partition: SRAMs at the edges and the island, standard cells in blue, fill in grey](runs/hmg_strip_final.png)

![Top, cells coloured by unit: tap FIFOs blue, alignment yellow, output FIFOs and clamps green, register file red, power controller purple, BIST orange, clock buffers black](runs/jadraque_hmg_units.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition +0.348 ns, extracted, all modes; top +0.172 ns; flat over both levels +0.095 ns, every mode | partition sign-off, run 15; top sign-off, run 22; `make flat-timing`, run 22 |
| Hold, fast corner | 50 ps uncertainty | partition +0.038 ns; top +0.048 ns; flat +0.055 ns | partition sign-off, run 15; top sign-off, run 22; `make flat-timing`, run 22 |
| AXI4-Lite clock | 70 MHz (14.284 ns), timed with the core clock | flat clk to aclk +3.302 ns setup, +0.166 ns hold; aclk to clk +1.589 ns, +0.653 ns, all at 7.142 ns (slow corner) | `make flat-timing`, run 22 |
| Modes | func, off, shift, bist | top: all four timed in its sign-off and in flat timing, where func and bist time different SRAM ports (1,072 SRAM endpoints each); partition: func, shift and bist | top sign-off and `make flat-timing`, run 22; partition sign-off, run 15 |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s | bench `+test=workload` |
| Cells | about 16,000 a partition, 11,000 top | 16,312 partition, 14,710 top (synthesis counts) | partition sign-off, run 15; top sign-off, run 22 |
| Outline | 1,201.44 x 1,077.30 um partition, 5,096.16 x 1,300.32 um top | as specified; bands 139.86 um north and 83.16 um south | `make checks`; partition sign-off, run 15 |
| Channels | at most 40 um | 39.84 um | `make checks` |
| Clock insertion | at most 5.1 ns, flat | 3.310 ns slow, 1.527 ns fast | `make clock-check`, run 22 |
| Clock skew | at most 0.7 ns, flat | 0.653 ns slow, 0.300 ns fast | `make clock-check`, run 22 |
| Static IR drop | 0.8% in each level at workload power; 2% over both levels at 1.25 times | partition VDD 0.68%, VSS 0.36% (fed at its straps' ends); top VDD_AON 0.43%, VDD_MRG 0.25%, VSS 0.60% | partition sign-off, run 15; top sign-off, run 22 |
| Slew, slow corner | 1 ns | partition met; top 6 pins over on two configuration nets to strip 2, worst 1.675 ns (missed) | partition sign-off, run 15; top sign-off, run 22 |
| Antennas | check_antennas clean | both levels pass | partition sign-off, run 15; top sign-off, run 22 |
| DRC, LVS | clean | partition 0 markers, LVS clean; top LVS clean, DRC 2 markers (Slt.c.TM2: VSS rails of 50 and 36 um, over the 30 um limit without slits; the grid now draws rails of at most 24 um) | partition sign-off, run 15; top sign-off, run 22 |
| Power | | 78.4 mW a partition over the full-rate window; 349.1 mW the whole block | partition sign-off, run 15; top sign-off, run 22 |
| Netlist simulations | scan shift through every chain; no unknown control output after reset; outputs known through power-off; BIST passes | the sign-off's netlist simulations pass on the top (22 items); `make sims-final` passed on run 14 | top sign-off, run 22; `make sims-final`, run 14 |
| RTL coverage | 90% of lines and branches | top 99.3% lines, 98.4% branches; partition 100% lines, 99.3% branches | top sign-off, run 22; partition sign-off, run 15 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, 18 of 20; partition 27 of 30 with 1 set aside, 19 of 20 (the `hmg_march` compare mutant is caught) | top sign-off, run 22; partition sign-off, run 15 |

**RTL freeze.** The RTL was frozen at commit 1949101. One change came
after it, in 462d8a9: the tap FIFO and the alignment controller compare
the row's successor with the frame height instead of the row with the
frame height less one, which is the same in 12-bit arithmetic and takes a
subtraction off the top's worst path (runs record, *Worst path*).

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

`make signoff` also runs `make ir-total` (static drop of both levels
added, scaled to 1.25 times the full-rate power, held to 2% a rail) and
`make clamp-check` (every partition output to exactly one clamp enabled
from the always-on isolation register, no top cell or wire inside a
partition, the netlist against the UPF's isolation list). `make handoff`
collects each level's hand-off set with a manifest (integration notes,
*Hand-off files*), and `make antenna-strict` runs the stricter antenna
deck on the top's GDS.

Each own check has a target that shows it failing on a damaged input:
`make check-refuses flow-refuses clock-check-refuses sim-refuses
flat-timing-refuses ir-total-refuses clamp-check-refuses handoff-refuses`.

## Open items

- The top is not signed off. Run 22 misses the 1 ns edge on 6 pins, the
  pins of two configuration nets to strip 2 (worst 1.675 ns at
  `u_strip2/cfg_mod_min0[7]`). The ECO's global route, which redraws every
  net, sent one of them 4.5 mm round a congested stretch of the north band
  for a 757 um span, after the last repair. Runs 18, 19 and 22 tried three
  different fixes, so the miss stands in `signoff/pending`.
- Run 22's whole top sign-off found 2 DRC markers (Slt.c.TM2), the VSS
  rails of 50 and 36 um. The grid now draws them as two rails each, of 24
  and 15 um (0.68% VSS when drawn on run 19's database); run 23 rebuilds
  the top with it. The partition's recorded sign-off predates the RTL
  change of the top's modules, so the level check fails until both levels
  are signed off again from one checkout (`make signoff`).
- On the top, global routing's repair bounds wires at 1,000 um, not the
  500 um that the 1 ns edge asks for: at 500 um its incremental routing
  stopped on congestion (run 17) and, on run 18's placement, inserted 2,289
  buffers and ran over 20 minutes without finishing.
- The top's ECO clears every signal wire and routes them all again (about
  30 minutes), since routing only the touched nets met congested guides.
  That route is also where run 22's two slew misses came from.
- Timing-driven placement stops in its buffering when fences are in place
  (RSZ-2008), so the top places by wire length.
- The stricter antenna deck (`make antenna-strict`) gives 757 markers on
  run 14's top GDS, 637 of them over a ratio of 220 (131 on TopMetal2). It
  has not run since.
- The partition's VSS drops into the bands still have no via to the
  Metal1 rails where they cross them (design review G5). The bands' rows
  reach TopMetal2 through the stubs between the drops instead.
- The sign-off simulations use the bench's own model of the two SRAM
  macros (`tb/hmg_sram_models.sv`), which injects the BIST fault of
  `+test=sram_fault` and checks that each mode's idle SRAM port stays
  disabled. It follows the kit's functional model and will not follow a
  change to it; the netlist simulations of `make sims` use the kit's model.
- OpenROAD's `read_upf` stops at the UPF's first command (`upf_version`), so
  the floorplan enters the domains and the isolation strategy with the
  commands it takes, and `make clamp-check` compares the netlist with the
  UPF's whole isolation list.
- `make ir-total`, `make clamp-check`, `make handoff` and the netlist
  simulations have not run on run 22.
- Release 1.0 has not been made.

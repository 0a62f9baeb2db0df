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

**Status.** The design is not signed off. Release 1.0 is commit 119f864
(run 24): SIGNOFF PASS at the partition (`hmg_strip`) and SIGNOFF OPEN at
the top (`jadraque_hmg`), on 11 slow edges. Release 1.1 has not been made.
Its second attempt, `make signoff` from a clean clone (run 28, a667cf3
and then 25f52f6), gave the rebuilt partition SIGNOFF PASS in its
release run (setup +0.364 ns, hold +0.052 ns), with each input diode now beside its gate, and
was in the second round of the top's incremental ECO when last recorded
(after the first round, setup -0.116 ns, hold +0.053 ns and 8 electrical
violations on the flow's extraction). The top's
latest sign-off figures are run 26's (timing and electrical only): setup
+0.155 ns, hold -0.019 ns at one input of tap FIFO 1, and 8 pins over the
1 ns edge in tap FIFOs 0 and 1 (worst 1.173 ns), which stand in
`signoff/pending`. The runs record *Release 1.1* gives the figures and
what did not run, and *Release 1.0* the figures quoted below.

![Routed top: the four partitions in brown, the top's cells in blue in the bands, the channels and the west region](runs/jadraque_hmg_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition +0.348 ns, top +0.013 ns, both extracted, all modes; flat over both levels +0.040 ns, every mode | run 24: sign-off of each level, `make flat-timing` |
| Hold, fast corner | 50 ps uncertainty | partition +0.038 ns, top +0.031 ns, flat +0.038 ns | run 24: sign-off of each level, `make flat-timing` |
| AXI4-Lite clock | 70 MHz (14.284 ns), timed with the core clock | flat clk to aclk +3.349 ns setup (slow), +0.084 ns hold (fast); aclk to clk +1.521 ns and +0.203 ns; every crossing timed at 7.142 ns | run 24, `make flat-timing` |
| Modes | func, off, shift, bist | top: all four timed in its sign-off and in flat timing, where func and bist time different SRAM ports; partition: func, shift and bist | run 24 |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s | run 24, bench `+test=workload` |
| Cells | about 16,000 a partition, 11,000 top | 16,312 partition, 14,710 top (synthesis counts); 78,249 cells over both levels | run 24, sign-off |
| Outline | 1,201.44 x 1,077.30 um partition, 5,096.16 x 1,300.32 um top | as specified; bands 139.86 um north and 83.16 um south | run 24, `make checks` and sign-off goals |
| Channels | at most 40 um | 39.84 um | run 24, `make checks` |
| Clock insertion | at most 5.1 ns, flat | 3.308 ns slow, 1.535 ns fast | run 24, `make clock-check` |
| Clock skew | at most 0.7 ns, flat | 0.681 ns slow, 0.324 ns fast | run 24, `make clock-check` |
| Static IR drop | 0.8% in each level at workload power; 2% over both levels at 1.25 times | partition VDD 0.68%, VSS 0.36%; top VDD_AON 0.43%, VDD_MRG 0.25%, VSS 0.67%; both levels at 1.25 times: VDD_MRG 1.166%, VSS 1.287%, VDD_AON 0.540% | run 24: sign-off of each level, `make ir-total` |
| Slew, slow corner | 1 ns | partition met; top 11 pins over (9 typical, 6 fast), worst 1.687 ns at `u_strip2/cfg_coef1[17]` (missed); run 26 top 8 pins over, worst 1.173 ns at `u_tap_fifo1._650_/B` (missed) | run 24, sign-off; run 26, sign-off timing and electrical only |
| Antennas | check_antennas clean | both levels pass; stricter deck on the top: 74 markers, 56 over a ratio of 220, worst 426.5 on Metal3 (missed); run 26 with the partition's input diodes: 56 markers, 26 over 220, worst 288.3 on Metal4 (missed); run 28 with the diodes beside their gates, route before the ECO: inside the partitions one gate at 205.6 (final GDS not checked) | run 24, sign-off; `make antenna-strict` on runs 23 and 26; the same deck by hand on run 28 |
| DRC, LVS | clean | both levels 0 markers, LVS clean | run 24, sign-off |
| Power | | 78.4 mW a partition over the full-rate window; 349.1 mW the whole block | run 24, sign-off |
| Netlist simulations | scan shift through every chain; no unknown control output after reset; outputs known through power-off; BIST passes | sign-off netlist simulation 22 of 22 items at the top; `make sims-final` passes scan, unknowns after reset, power-off and BIST on both levels' final netlists | run 24 |
| RTL coverage | 90% of lines and branches | top 99.3% lines, 98.4% branches; partition 100% lines, 99.3% branches | run 24, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, 18 of 20; partition 27 of 30 with 1 set aside, 19 of 20 (the `hmg_march` compare mutant is caught) | run 24, sign-off |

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
of the top with `--record`, and beside them the project's own checks: the
floorplan and scan check, the flat clock check (insertion and skew over
both levels at the slow and fast corners), flat timing in every mode and
corner, and the four netlist simulations on the routed netlists. `make
ir-maps` draws each rail's drop from the sign-off's IR analysis. Stages
rerun only when the content of their inputs changes. `build/` may be a
link to a folder outside the clone.

`make signoff` also runs `make ir-total` once its sign-off runs end
(static drop of both levels added, scaled to 1.25 times the full-rate power, held to 2% a rail) and
`make clamp-check` (every partition output to exactly one clamp enabled
from the always-on isolation register, no top cell or wire inside a
partition, the netlist against the UPF's isolation list). `make handoff`
collects each level's hand-off set with a manifest (integration notes,
*Hand-off files*). `make antenna-strict` runs the stricter antenna deck
on the top's GDS and fails on a marker over a ratio of 220; `make
signoff` runs it in the background beside its sign-off runs. `make
eco-wire-diff` lists the untouched nets whose wiring the top's ECO
changed, `make detour-study` gives the guides and wires of the slow
configuration nets (record *Configuration net detours*), and `make
diode-join` lists the lowest metal on which each partition input's diode
joins its gate.

Each own check has a target that shows it failing on a damaged input:
`make check-refuses flow-refuses clock-check-refuses sim-refuses
flat-timing-refuses ir-total-refuses clamp-check-refuses handoff-refuses
antenna-strict-refuses`.

## Release 1.0

Release 1.0 is commit 119f864, and it is not signed off. From a clean
clone of that commit (build/ empty), `make signoff` ran in 10,126 s
(run 24). Once its two sign-off runs had ended, and while its own checks
ran, `signoff run signoff/NAME.toml --release` ran at both levels on the
same databases.

| Level | `make signoff` | Release run | Time (s) |
|---|---|---|---|
| `hmg_strip` | SIGNOFF PASS | SIGNOFF PASS | 760 |
| `jadraque_hmg` | SIGNOFF OPEN | SIGNOFF FAIL, electrical | 1,198 |

The release bars fail any open item, so the top's release run fails on
the pending slew and on nothing else. `make handoff` collected both
levels' hand-off sets from that build, 19 files and a manifest for the
partition and 22 and a manifest for the top. Its manifests name the tree
dirty, since `make signoff`'s `--record` had rewritten
`runs/signoff.csv` in the clone. That file is committed from there. The
runs record *Release 1.0* holds the verdicts and figures.

## Open items

- Release 1.1: `make signoff` from a clean clone of 25f52f6 or later,
  then `signoff run --release` at both levels. Run 28 did not reach the
  top's sign-off.
- The top is not signed off. Run 26 left 8 pins in tap FIFOs 0 and 1
  over the 1 ns edge (worst 1.173 ns) and a hold miss of 19 ps at
  `tap1_data[42]`, on nets that its ECO rerouted after repair. Setup
  repair had sized cells that legalising then moved up to 241 um, which
  left weak drivers on long inputs. The ECO now runs later rounds, each on
  a separate extraction of the last round's routes, which size those
  drivers and repair hold and reroute only what they change (run 27).
  Run 28's second round had not ended when recorded. Four fixes
  have missed the slew so far (runs 18, 19, 22, 26), and it stands in
  `signoff/pending`.
- The top's ECO is slow: 5,346 s in run 26, and about 90 minutes for
  run 28's first round. The time goes
  into the tiles over tap FIFOs 0 and 1, where Metal3 and Metal5 are full. In run 26 it moved the wiring of 1,287 untouched nets,
  855 of them outside the gcells of the touched nets' guides.
- The stricter antenna deck (`make antenna-strict`) failed on run 26's
  top GDS with 56 markers, 26 over a ratio of 220, worst 288.3. The
  partition's input diodes now abut their gates and 221 of 228 join them
  on Metal3 or below (171 joined on Metal4 or Metal5 in run 26). On run 28's
  route before the ECO, the strict deck marks one gate inside the
  partitions, at 205.6, and 46 top gates over 220 that the ECO's antenna
  rounds are there to repair. The deck has not run on a final GDS since.
- On the top, global routing's repair bounds wires at 1,000 um, not the
  500 um that the 1 ns edge asks for: at 500 um its incremental routing
  stopped on congestion (run 17) and, on run 18's placement, inserted 2,289
  buffers and ran over 20 minutes without finishing.
- Timing-driven placement stops in its buffering when fences are in place
  (RSZ-2008), so the top places by wire length.
- The partition's VSS drops into the bands still have no via to the
  Metal1 rails where they cross them (design review G5). The bands' rows
  reach TopMetal2 through the stubs between the drops instead.
- The sign-off simulations use the bench's own model of the two SRAM
  macros (`tb/hmg_sram_models.sv`), which injects the BIST fault of
  `+test=sram_fault` and checks that each mode's idle SRAM port stays
  disabled once reset has been applied. It follows the kit's functional
  model and will not follow a change to it; the netlist simulations of
  `make sims` use the kit's model.
- OpenROAD's `read_upf` stops at the UPF's first command (`upf_version`), so
  the floorplan enters the domains and the isolation strategy with the
  commands it takes, and `make clamp-check` compares the netlist with the
  UPF's whole isolation list.

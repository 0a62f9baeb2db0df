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

**Status.** The current flow is not signed off. It now puts an antenna
diode beside every gate on a level's input ports, near every partition
input pin and SRAM input that a cell drives, and beside every gate that a
partition output drives, and keeps each gate's diode beside it through
the later repairs (`flow/diodes.tcl`; runs record *Antenna diodes beside
gates and block pins*). Run 34 (`make signoff` from a clean clone of
0c29425) built the partition with it: the partition's sign-off, run
apart on the same GDS, passed every check but `record`, since its setup
slack moved from the recorded +0.364 ns to +0.221 ns. The top routed
clean, and run 34 was stopped in the top's ECO. Run 35 went on from
there and was stopped when the ECO's first detailed route still had 82
violations after twelve iterations. The ECO's first round now bounds a
resized cell's move to 40 um, and the top is placed at a density of 0.50
instead of 0.60 (runs record *Antenna diodes beside gates and block
pins*). Run 37 (`make signoff` from a clean clone of e287fd3) read setup
-0.085 ns (TNS -0.090 ns) and hold +0.075 ns on the top's global route,
with no overflow, and was stopped in the top's detailed route. Neither
the top's sign-off nor the stricter antenna deck has run on the new
layout. Run 33
(`make signoff` on cb01646, the flow before the diodes) signed off both
levels on the current RTL, and the table gives its figures unless a row
names run 34; two of the project's own checks missed in it: flat timing
by 0.130 ns at the slow corner (`signoff/pending`), and the stricter
antenna deck on one gate inside `u_strip1` at a ratio of 247.3 against
220. The register file was changed after run 30 so that a fall of
`s_axi_aresetn` cannot split a register that the core reads (record
*Writes cut by the register reset*). Release 1.1 (tag `release-1.1`, run
29) was signed off with flat timing, the flat clock check and the
partition's timing views on the nominal extraction, and before the reset
crossings between the register file and the core were mended. Release
1.0 (119f864, run 24) was not signed off. The runs records *Antenna
diodes beside gates and block pins* (runs 34 to 37), *Writes cut by the register
reset* (runs 31 to 33), *Reset crossings and corner parasitics* (run 30),
*Release 1.1* (runs 25 to 29) and *Release 1.0* (runs 23 and 24) give the
figures.

![Routed top: the four partitions in brown, the top's cells in blue in the bands, the channels and the west region](runs/jadraque_hmg_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition +0.364 ns, top +0.031 ns, both extracted, all modes; flat over both levels -0.130 ns in func, off and bist (missed), +4.577 ns in shift | run 33: sign-off of each level, `make flat-timing` |
| Hold, fast corner | 50 ps uncertainty | partition +0.052 ns, top +0.081 ns, flat +0.060 ns | run 33: sign-off of each level, `make flat-timing` |
| AXI4-Lite clock | 70 MHz (14.284 ns), timed with the core clock | flat clk to aclk +3.055 ns setup (slow), +0.084 ns hold (fast); aclk to clk +1.345 ns and +0.250 ns; every crossing timed at 7.142 ns | run 33, `make flat-timing` |
| Modes | func, off, shift, bist | top: all four timed in its sign-off and in flat timing, where func and bist time different SRAM ports; partition: func, shift and bist | run 33 |
| Throughput | 560 Mpixel/s | 560.07 Mpixel/s | run 33, bench `+test=workload` |
| Cells | about 16,000 a partition, 11,000 top | 16,312 partition, 14,850 top (synthesis counts); 78,414 cells over both levels, buffers and ties aside | run 33, sign-off |
| Outline | 1,201.44 x 1,077.30 um partition, 5,096.16 x 1,300.32 um top | as specified; bands 139.86 um north and 83.16 um south | run 33, `make checks` and sign-off goals |
| Channels | at most 40 um | 39.84 um | run 33, `make checks` |
| Clock insertion | at most 5.1 ns, flat | 3.370 ns slow, 1.478 ns fast, each corner's extraction | run 33, `make clock-check` |
| Clock skew | at most 0.7 ns, flat | 0.678 ns slow, 0.300 ns fast, each corner's extraction | run 33, `make clock-check` |
| Static IR drop | 0.8% in each level at workload power; 2% over both levels at 1.25 times | partition VDD 0.69%, VSS 0.35%; top VDD_AON 0.44%, VDD_MRG 0.25%, VSS 0.77%; both levels at 1.25 times: VDD_MRG 1.168%, VSS 1.401%, VDD_AON 0.552% | run 33: sign-off of each level, `make ir-total` |
| Slew, slow corner | 1 ns (0.5952 ns at SRAM inputs) | both levels met: partition worst 0.506 ns at an SRAM input, top worst 0.858 ns at `block_diode_461/A` | run 33, sign-off |
| Antennas | check_antennas clean; the stricter deck at most 220 | both levels pass check_antennas; stricter deck on the top's final GDS: 18 markers, 8 over 220 (missed), all from one gate inside `u_strip1` at 247.3 on Metal4 and above; worst elsewhere 205.6 (one gate inside `u_strip0`). Run 34: the partition's GDS alone has no marker; the top's final GDS was not reached | run 33, sign-off and `make antenna-strict`; run 34, the deck on the partition's GDS |
| DRC, LVS | clean | both levels 0 markers, LVS clean | run 33, sign-off |
| Power | | 78.54 mW a partition over the full-rate window; 350.1 mW the whole block | run 33, sign-off |
| Netlist simulations | scan shift through every chain; no unknown control output after reset; outputs known through power-off; BIST passes | sign-off netlist simulation 22 of 22 items at the partition and 24 of 24 at the top; `make sims-final` passes scan, unknowns after reset, power-off and BIST on both levels' final netlists | run 33 |
| RTL coverage | 90% of lines and branches | top 99.3% lines, 98.4% branches; partition 100% lines, 99.3% branches | run 33, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, 18 of 20; partition 26 of 30 with 1 set aside, 19 of 20 | run 33, sign-off |

**RTL freeze.** The RTL was frozen at commit 1949101. Three changes came
after it, each built by a new run of the flow rather than an ECO. In
462d8a9 the tap FIFO and the alignment controller compare the row's
successor with the frame height instead of the row with the frame height
less one, which is the same in 12-bit arithmetic and takes a subtraction
off the top's worst path (runs record, *Worst path*). From bcf03c5 to
2f97bfd the reset synchronisers and the register file's reset were
changed so that neither reset reaches the other clock domain except as
timed data (runs record *Reset crossings and corner parasitics*, design
review C1 to C5). In a96ae5c the register file takes each AXI handshake
into a register at its edge and applies the transfer at the next edge, so
that a fall of `s_axi_aresetn` cannot split a register that the core reads
(runs record *Writes cut by the register reset*).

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
runs `signoff run --early` on both levels' placed databases. It also runs
`make sim-reset-crossing`, an Icarus simulation of the RTL that moves
`rst_n` and `s_axi_aresetn` at eight points across the `s_axi_aclk` period
in BIST, in traffic and at a frame start with `APPLY_PENDING` set, and
fails when a net between the two domains moves off a rising edge of the
clock that launches it. It also cuts twelve configuration, interrupt and
`CTRL` writes with `s_axi_aresetn` 0.1 to 3 ns before the edge that
would complete them, and fails when the register file's write enable or a
write term of a register that the core reads moves anywhere but at an
`s_axi_aclk` edge. `make sim-reset-crossing-refuses` runs it on two
damaged copies of the RTL, which it must refuse: one whose reset
synchroniser clears its stages as soon as its reset falls, and one whose
write enable is built from the ready outputs again.

`make signoff` rebuilds every level from a clean checkout to GDS with its
hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC in
`build/LEVEL/final/`), runs the whole sign-off of the partition and then
of the top with `--record`, and beside them the project's own checks: the
floorplan and scan check, the flat clock check (insertion and skew over
both levels at the slow and fast corners), flat timing in every mode and
corner, and the four netlist simulations on the routed netlists. Each
level's final layout is extracted once a corner, with the kit's cut
resistances and the corner's capacitance scale as the sign-off extracts
it, and the partition's timing views, flat timing and the flat clock
check read the corner's file. `make
ir-maps` draws each rail's drop from the sign-off's IR analysis. Stages
rerun only when the content of their inputs changes. `build/` may be a
link to a folder outside the clone.

`make signoff` also runs `make ir-total` once its sign-off runs end
(static drop of both levels added, scaled to 1.25 times the full-rate power, held to 2% a rail),
`make spef-compare` (each level's flow extraction of each corner against
the sign-off's, net by net, within 1%) and
`make clamp-check` (every partition output to exactly one clamp enabled
from the always-on isolation register, no top cell or wire inside a
partition, the netlist against the UPF's isolation list). `make handoff`
collects each level's hand-off set with a manifest (integration notes,
*Hand-off files*). `make antenna-strict` runs the stricter antenna deck
on the top's GDS and fails on a marker over a ratio of 220; `make
signoff` runs it in the background beside its sign-off runs. `make
eco-wire-diff` lists the untouched nets whose wiring the top's ECO
changed, `make detour-study` gives the guides and wires of the slow
configuration nets (record *Configuration net detours*; it ran at
602b5eb on run 24's databases, and the current layout does not need
it), and `make
diode-join` lists the lowest metal on which each partition input's diode
joins its gate. `make diode-check` counts, on both final databases, every
gate on an input port, partition pin, gate that a partition output drives
and SRAM input that a cell drives, and fails when one has no antenna
diode on its net (`flow/diodes.tcl` puts them in); `make signoff` runs
it.

Each own check has a target that shows it failing on a damaged input:
`make check-refuses flow-refuses clock-check-refuses sim-refuses
sim-reset-crossing-refuses spef-compare-refuses flat-timing-refuses ir-total-refuses
clamp-check-refuses handoff-refuses antenna-strict-refuses
diode-check-refuses`.

## Release 1.1

Release 1.1 is the commit tagged `release-1.1`. Run 29 is `make signoff`
from a clean clone of c8adfba (build/ empty), with the specification's
locked limits beside the clone, so that each sign-off compared them. The
clone was brought to 190a3a4, which only empties `signoff/pending`, while
the top was in its ECO, after the partition's release run and before the
other sign-off runs; no stage key changed.
`make signoff` ran in 13,453 s and exited 0. `signoff run signoff/NAME.toml
--release` ran at the partition once its databases were final, and at
the top once `make signoff`'s own sign-off of the top had written its
figures.

| Level | `make signoff` | Release run | Time (s) |
|---|---|---|---|
| `hmg_strip` | SIGNOFF PASS | SIGNOFF PASS | 301 |
| `jadraque_hmg` | SIGNOFF PASS | SIGNOFF PASS | 556 |

The commit tagged `release-1.1` holds the run's records, `runs/signoff.csv`
as `--record` wrote it, and this README, and differs from 190a3a4 only in
`runs/` and the README. `make handoff` then ran in the clone on that
commit and collected 19 files and a manifest for the partition and 22 and
a manifest for the top; each manifest names the tagged commit and a clean
tree, with the level's `make signoff` verdict (SIGNOFF PASS, release
false, since the release runs wrote their reports to folders of their
own). The runs record *Release 1.1* holds the verdicts and figures.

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

- The current flow's layout is not signed off, and whether the diodes
  clear the stricter antenna deck at the top is not known. No layout
  of the current flow (placement density 0.50, the ECO's 40 um bound)
  has reached the top's ECO. A scratch ECO with the bound alone, on run
  34's routed top, stalled at 79 violations after eight iterations; a
  second one that wrote the router's violations put most of them in the
  north band's fullest rows, over the tap FIFOs. The effect of the lower
  density on the ECO has not been seen. The build folder keeps run 37's
  global route, and `make signoff` goes on from the top's detailed
  route.
  In run 33 the deck counted the top's Metal4 against one gate inside
  `u_strip1` at 247.3 (8 of 18 markers over 220), by position the
  partition's hold buffer `hold8670` on `tap_data[20]`, with no diode
  beside it; how it came onto the net was not traced.
- In run 34 the top's global route read setup -0.242 ns (TNS -4.299 ns)
  where runs 31 to 33 read -0.082 ns, worst from `u_power.isolate_reg`
  through the clamps into the output FIFOs, and its ECO's first round
  could not repair every setup violation (RSZ-0062). Why those paths
  are slower with the diodes was not traced. At placement density 0.50,
  which the flow now uses, run 37's global route read -0.085 ns (TNS
  -0.090 ns).
- On a scratch GDS of run 34's routed top before its ECO, the stricter
  deck found 539 markers, 301 over 220 (worst 676.8 on Metal3 at the
  output buffer `output388`), on 39 top-level gates, each on one of the
  38 nets that `check_antennas` reports on the same database. The ECO's
  antenna rounds repair what `check_antennas` reports; whether they
  clear these gates has not been seen, since no ECO has finished.
- In run 34, 232 of the partition's 540 SRAM input pins have their
  nearest diode 25 to 113 um away (median 36.8 um), since the rows before
  the SRAMs' pins are full; the deck on the partition's GDS found no
  marker.
- Flat timing misses setup by 0.130 ns (TNS -0.486 ns) at the slow corner
  in func, off and bist, now that it reads each corner's extraction (run
  33, `signoff/pending`). The worst path is `tap1_valid` into
  `u_tap_fifo1.strip_data[27]_reg`, whose clock arrives 0.448 ns before
  the mean arrival that the tap inputs' budget counts from. The top's ECO
  repairs on the partitions' timing views, where it read +0.098 ns, and
  does not see that mean.
- Run 33, the last run signed off at both levels, ran in the working
  tree, not in a clean clone, in run 31's build folder: the partition was
  rebuilt from its ECO and the top from its clock tree, and the stages
  before them were kept by their content keys (runs 31 and 32, the latter
  from a clean clone, built the same partition GDS and the same routed
  top). The top's sign-off margin in setup was +0.031 ns.
- A command written in the two `s_axi_aclk` cycles before
  `STATUS.CORE_RESET` rises can reach the core in reset and be lost
  without `CMD_ERROR` (design review C3).
- Four of the top's sampled mutants survive the bench, and no test was
  written for them: `hmg_flag_delay` without its reset in strip 3's
  centre delay, a clock gate's test enable held at 0 in strip 2, a row
  store capture gate's enable held at 1 in strip 2, and the memory test's
  background register without its reset in strip 0. By reading, the last
  is loaded with 0 in every idle cycle, so it differs only in the first
  cycle after reset, and the capture gate held open reloads the same
  macro output; the other two were not analysed.
- The sign-off's crossing check takes `s_axi_aresetn` as synchronous,
  since its input delay times it, so the register reset's synchroniser is
  not verified by it. Whether the sign-off's timer traces the core
  registers' clear arcs, by which the core reset reaches the register
  file, was not checked.
- The top's ECO took 5,480 s in four rounds in run 33, 1,479 s in run 30
  and 6,220 s in run 29, where one detailed-route iteration ran about 50
  minutes on one thread. Its
  reroutes moved the wiring of 808 untouched nets, 492 of them outside
  the gcells of the touched nets' guides (run 30, `make eco-wire-diff`):
  the router is not held to those gcells. The rounds that insert hold
  buffers find no wire left on the nets they touch, which was not traced
  in the tools' source.
- The flow's extraction after the top's ECO counts antenna diodes as
  fanout, so it reports two drivers over the fanout of 8; the sign-off's
  fanout check passes.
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

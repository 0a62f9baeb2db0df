Specification
=============

Jadraque-HMG merges the two projectors' phase maps of a four-tap 3D
inspection camera into one height map. Each tap of the camera reads one
512-column strip of the sensor, and for each pixel the upstream phase
engine sends both projectors' unwrapped phase and modulation in one 48-bit
word. The block tests each projector's record, converts phase to height
with a polynomial, merges the two heights weighted by modulation, fills
rejected pixels from their neighbours and sends one 18-bit height word per
pixel downstream. It is built in IHP SG13G2 and runs at 140 MHz, one pixel
per clock on each strip, 560 Mpixel/s in all.

The block is a top (``jadraque_hmg``) on the always-on rail VDD_AON and four
identical partitions (``hmg_strip``, instances ``u_strip0`` to
``u_strip3``) on the switched rail VDD_MRG. Each partition owns one strip.
The top holds the tap alignment FIFOs, the alignment controller, the
output FIFOs, the clamps, the AXI4-Lite register file, the configuration
shadow, the BIST sequencer and the power controller. Ports, registers and
the pixel arithmetic are specified in the interface document; this
document gives the structure and derives the sizes and margins.

Data flow
---------

Each tap enters a 16-word alignment FIFO in the north band above its strip.
The alignment controller, at the centre of the north band, pops all four
FIFOs in the same cycle, so the four strips advance in lockstep and the
four lanes carry the same row and column. A popped word travels to its
strip with a ``tap_valid`` beat. At the end of a stream the controller sends
``flush`` beats instead. Each strip produces at most one height for each
beat, which passes the strip's clamps and enters an 8-word output FIFO in
the south band below the strip. The output FIFO drives the height lane.

The partitions have no ready. The controller therefore pops only when it
knows that every tap FIFO holds a word and every output FIFO has room for
what the pop may produce. It keeps a credit count for each tap FIFO (words
reported written, less pops issued) and for each output FIFO (free entries
reported, less beats still in flight), and pops when all eight counts are
above zero. Pops and flush beats are also held unless the power controller
reports the strips running and no BIST is active.

Rows leave one row late, because the window is centred on the previous
row. The last row of a frame leaves while the first row of the next frame
enters, so back-to-back frames keep one pixel per clock. At the end of a
stream the controller sends 512 + D flush beats, where D is the pipeline
depth in beats. The first 512 beats stand for a row below the last row and
carry columns 0 to 511. The last D beats carry no column, write nothing to
the row store and leave the column count alone. They push the last row's
heights out of the pipeline.

Partition pipeline
------------------

The pipeline advances only on a beat, a popped pixel or a flush beat. Each
strip registers ``tap_valid``, ``flush`` and ``tap_data`` at its input, and
the registered ``advance`` (``tap_valid`` or ``flush``) enables every stage
and every SRAM command through the clock gate wrapper. With no beat every
stage, every SRAM output and the hole filler's recursion hold. Stages below
are counted in advances from the input register (S0) of the beat that
follows the centre pixel, that is of pixel (r + 1, c + 1) for the centre
(r, c).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input register; SRAM address of column c + 1 on bank (c + 1) mod 2
   * - S1
     - SRAM read; incoming record delayed
   * - S2
     - SRAM read data captured at the macro pins, one capture register for
       each macro
   * - S3
     - window shift: the new column of the three rows' phases, the centre
       record and the filled heights above; edge replacement; 48-bit SRAM
       write data
   * - S4 to S5
     - Laplacian residual and its magnitude; modulation tests; count and
       sum of the filled heights above
   * - S6
     - residual compare; projector pass flags
   * - S4 to S3 + 2N
     - phase to height: one multiply stage and one add-and-saturate stage
       for each Horner step, for both projectors
   * - S4 + 2N to S5 + 2N
     - merge weights, offset heights, the two products, numerator,
       denominator and disagreement
   * - S6 + 2N to S13 + 2N
     - restoring division, two quotient bits a stage
   * - S14 + 2N
     - hole filler: compare, select and average on the previous result
   * - S15 + 2N
     - output register (``hgt_valid``, ``hgt_data``); 64-bit SRAM write
       data
   * - parallel
     - mean of the filled heights above, divided by their count (1 to 3)
       over the stages up to the filler

N is ``POLY_ORDER``. The height of pixel (r, c) leaves the strip on the
16 + 2N'th advance counted from the beat that carried pixel (r + 1, c).
So the pipeline depth is D = 16 + 2N beats, and the flush is 512 + D
beats. For the planned N = 2, D = 20 and the flush is 532 beats.

The hole filler is the only recursion. Its inputs other than the left
result are registered, and the above mean is ready a stage earlier, so its
cycle holds one 16-bit compare of the no-height code, a select and one
16-bit add with a shift.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - partition reset from the power controller, synchronous to ``clk``
   * - ``tap_valid``, ``tap_data``
     - in
     - 1, 48
     - north
     - popped pixel beat and its tap word
   * - ``flush``
     - in
     - 1
     - north
     - flush beat; never high with ``tap_valid``
   * - ``cfg_frame_height``
     - in
     - 12
     - north
     - shadowed ``FRAME_HEIGHT``
   * - ``cfg_mod_min0``, ``cfg_mod_min1``
     - in
     - 8 each
     - north
     - shadowed ``MOD_MIN`` of each projector
   * - ``cfg_lap_max0``, ``cfg_lap_max1``
     - in
     - 16 each
     - north
     - shadowed ``LAP_MAX0`` and ``LAP_MAX1``
   * - ``cfg_coef0``, ``cfg_coef1``
     - in
     - 16 (N + 1) each
     - north
     - shadowed coefficients of each projector, a\ :sub:`0` in bits 15:0
   * - ``cfg_dis_max``
     - in
     - 16
     - north
     - shadowed ``DIS_MAX``
   * - ``bist_start``
     - in
     - 1
     - north
     - one-cycle pulse that starts March C-
   * - ``bist_done``
     - out
     - 1
     - north
     - high from the end of a run to the next start or reset
   * - ``bist_fail``
     - out
     - 4
     - north
     - fail flag of each SRAM (0 even 64-bit, 1 odd 64-bit, 2 even
       48-bit, 3 odd 48-bit), valid while ``bist_done`` is high
   * - ``hgt_valid``, ``hgt_data``
     - out
     - 1, 18
     - south
     - height word; at most one for each beat
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - north, south
     - ends of the partition's two scan chains

Row store
---------

The 512 columns are banked by parity. Bank e holds even columns and bank o
odd ones, 256 words each, at address c / 2. Each bank has one
RM_IHPSG13_1P_256x64_c2_bm_bist and one RM_IHPSG13_1P_256x48_c2_bm_bist.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word written in the pass of row r + 1 at column c
     - Read in the pass of row r + 2 as
   * - 64-bit
     - record (r + 1, c) in bits 47:0, filled height F(r, c) in bits 63:48
     - centre record and the filled height above
   * - 48-bit
     - record (r, c), taken from the 64-bit SRAM's read data
     - record of the row above the centre

In column c both SRAMs of bank c mod 2 are read. The other bank takes the
writes of that advance, so each SRAM sees one read and one write every two
columns. This holds only if every write lag is odd, counted in advances
from the edge that reads a column to the edge that writes it. The 48-bit
SRAM is written three advances after its read, from its captured read
data. The 64-bit SRAM is written when the column's filled height is known,
at the edge that ends S15 + 2N of the following beat, so its write lag is
L = 15 + 2N (19 for N = 2). The incoming record is delayed by L to meet
its filled height. The code 0x8000 means no height in the row store as on
the lanes. The converter and merger never produce it.

Read data is captured at the macro pins with no logic before the register,
because the macro's clock-to-output at the slow corner is 5.2 ns of the
7.14 ns period. During a stall the SRAM is idle and holds its output, as
the datasheet's no-operation row states, and the capture waits for the next
advance. ``A_DLY`` is tied to 1. The macros' clock pins must be no later
than their capture registers' clocks.

Configuration shadow
--------------------

The register file in the ``s_axi_aclk`` domain holds the configuration
that software writes. The shadow in the ``clk`` domain copies it at the
first frame start after an apply. Each strip takes ``FRAME_HEIGHT`` for its
row counter when row 0, column 0 of a frame enters it. A frame-start token
travels through the pipeline with the centre pixel (0, 0) of each frame,
and each stage loads its own fields (``MOD_MIN``, ``LAP_MAX``, the
coefficients, ``DIS_MAX``) from the shadow as the token passes it. The
token reaches the last stage 512 + D + 1 beats after the frame start, and
the shadow cannot change again until the next frame start, at least 1,024
beats later, because frames have two rows at least.

Alignment controller and tap skew
---------------------------------

The loop from a tap write to the pop that it enables is registered at both
ends, because the controller sits at the centre of a 5 mm die:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - tap K word written into its FIFO
   * - t + 1
     - FIFO's written flag registered
   * - t + 2
     - flag registered at the controller
   * - t + 3
     - credit K above zero; pop decided
   * - t + 4
     - pop registered at the controller
   * - t + 5
     - pop registered at the FIFO; the head word is read at the end of
       this cycle

``tapK_ready`` is a register. It is loaded with the condition that the
FIFO's count after this cycle's write and read is at most 15, so a tap
that sees ready high always has a free entry and no entry is held back.

When the earliest tap starts writing in cycle t0 and the latest in
t0 + s, the first read is at the end of cycle t0 + s + 5, and the earliest
FIFO then holds s + 6 words before that read and s + 5 after it. Reads and
writes then alternate one for one. The FIFO never exceeds 15 words, so
ready never drops, when s + 5 <= 15. The tap skew that 16 entries absorb
is therefore exactly 10 cycles. At 11 cycles the earliest tap sees ready
drop once per start and loses no word.

Output FIFO credits
-------------------

Each beat can produce one height. Every output FIFO reports its free
entries through a register, and the controller registers the report again.
A beat decided in cycle t is written into the output FIFO at the end of
cycle t + 4 and shows in the report that the controller sees from cycle
t + 7. The controller therefore subtracts the beats it decided in the six
cycles before the current one, and pops only when the reported free
entries less those beats are at least one for every lane. With a lane that
takes a word in every cycle the FIFO holds one word, the report shows seven
free entries, and the pops continue in every cycle. The eight entries are
the smallest depth that does so.

Clocks and resets
-----------------

``clk`` (SDC name ``clk``) is the 140 MHz core clock, period 7.142 ns.
``s_axi_aclk`` (SDC name ``aclk``) is 70 MHz, period 14.284 ns, divided from
the same source outside the block with its rising edges on every other
rising edge of ``clk``. The period is exactly twice 7.142 ns, because a
period that is not an exact multiple makes the timer find edges 1 ps apart
and time every crossing against 1 ps. The two clocks are timed together as
one synchronous system. Paths between them are ordinary single-cycle paths
with a 7.142 ns requirement, so the register file and the core exchange
data with no synchroniser:

* core to register file: levels, and event pulses stretched to two ``clk``
  cycles, so that exactly one ``s_axi_aclk`` edge samples each event,
* register file to core: command levels held for one ``s_axi_aclk`` cycle,
  whose rising edge the core detects, so that each command acts once.

The ``aclk`` tree gets insertion at its root so that both trees arrive
together at the crossing registers. In scan shift both clock pins run at
25 MHz (40 ns). Uncertainty is 200 ps for setup and 50 ps for hold in every
mode, with 5% OCV.

In the top, ``clk`` runs on a trunk of its own along the north band: a
root midway between the outer partitions' clock pins, ``sg13g2_buf_16``
stages at most 420 um apart, one tap above each partition's clock pin, a
chain down a channel to the south band below each partition, and a tap in
the west region. The top's registers hang on branches by column, band and
whether a clock gate drives them, and each branch is delayed until its
registers are clocked in the middle of its partition's registers: at the
partition pin's arrival plus the mean of the minimum and maximum clock tree
paths that the partition's slow timing view gives. The skew limit then
leaves the top's registers the same margin early and late.

The 0.7 ns of flat skew is shared between the two levels. The partition's
slow timing view (run 15) gives its clock tree paths from 1.347 to
1.883 ns on a rising edge, so the partition's own spread, with its SRAMs
clocked early, takes 0.536 ns. That leaves 0.164 ns to the top, which must
hold both the spread of the four partition clock pins' arrivals and any
top register that falls outside the partitions' window. The top therefore
aims every branch at the middle of the window (pin arrival plus 1.615 ns)
and brings the four partition pins within 0.1 ns of each other, which
leaves about 0.03 ns on each side for the branches' residue. Placement's
wire estimate puts long clock wires later than the extraction does, so the
timing ECO measures each branch again on the extracted routing and adds
stages to the branches that come out early.

Each reset passes a three-stage synchroniser whose first register the
reset clears at once and whose last two take both edges of the output, so
the registers that it clears change only just after a clock edge, and
every pulse that spans a clock edge resets. ``rst_n`` passes one on ``clk``, and its output
resets the core. The register file copies the core reset through one on
``aclk`` (``u_regfile.u_core_reset``) for ``STATUS.CORE_RESET``.
``s_axi_aresetn`` clears the AXI4-Lite ready and valid output registers
directly, and they stay low until the register reset has acted. It resets
every other register of the register file through one on ``aclk``
(``u_regfile.u_register_reset``). The input delay of
``s_axi_aresetn`` times its release, and its assertion, which may come at
any time, is taken by the output registers' clears and the synchroniser.
The interface document (Resets) gives the timing at the ports and the
reasons. The partitions' ``rst_n`` comes from a power controller register.
In test mode each synchroniser passes its input straight through, and
``test_mode`` selects the ``rst_n`` pin as the partitions' reset, so that
shifting through the reset synchronisers and the power controller resets
nothing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (ns)
     - Held by case analysis
   * - ``func``
     - clk 7.142, aclk 14.284
     - ``test_mode`` 0, ``scan_en`` 0, every SRAM's ``A_BIST_EN`` and
       ``A_BIST_MEN`` 0
   * - ``off``
     - clk 7.142, aclk 14.284
     - as ``func``, and the clamp enable 1
   * - ``shift``
     - clk 40, aclk 40
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - clk 7.142, aclk 14.284
     - ``test_mode`` 0, ``scan_en`` 0, every SRAM's ``A_BIST_EN`` 1 and
       ``A_MEN`` 0

The SRAM views time both ports whatever ``A_BIST_EN`` holds, so each mode
also holds the memory enable of the port that it leaves idle. The march
engine raises ``A_BIST_MEN`` only in its run state, in which it also drives
``A_BIST_EN``, and the row store gates ``A_MEN`` off while BIST is busy.

The partition has ``func``, ``shift`` and ``bist``. With its supply off it
has nothing to time, so ``off`` belongs to the top, which times the clamps
and everything that still runs.

Power intent
------------

The UPF has two domains: PD_AON (the top, VDD_AON and VSS) and PD_MRG (the
four partitions, VDD_MRG and VSS). Every partition output passes a clamp
to 0 in the top, an AND gate on VDD_AON placed in the band next to that
output pin, enabled low by the isolation register. The clamps are in the
RTL behind the clamp wrapper. No top net runs over, through or inside a
partition, and no VDD_AON net is buffered inside one.

The power controller isolates, then resets the partitions, then raises
``pwr_off_ack``. It powers up on ``pwr_good`` and the request's release,
keeps the partitions in reset for 16 cycles with the clock running,
releases the reset and only then releases isolation. Power-down waits for
the stream to be flushed at a frame boundary. A stop request from the power
controller to the alignment controller makes the stream drain as for
``FLUSH``, and the alignment controller acknowledges only when the flush is
complete, pops are held and no beat is in flight. In test mode the clamp
enable is forced off, so scan data and BIST status pass the clamps whatever
the scanned power controller holds.

Memory BIST
-----------

Each partition holds a March C- engine that tests its four SRAMs at once
through their BIST ports at 140 MHz. The algorithm is the March C- of the
reference "Memory Test", section "March test algorithms":
{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}. It runs
once with a solid background (0 is all zeros) and once with a checkerboard
(0 is 0x5555... at even addresses and 0xAAAA... at odd ones). Each read is
compared in full, and each SRAM has its own fail flag. The engine holds
``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each side of every change
of ``A_BIST_EN``, as the datasheet requires. A run of both backgrounds is
2 x (256 + 4 x 512 + 256) = 5,120 operations and takes at most 5,200
cycles with the ``A_BIST_EN`` changes and the read latency.

The sequencer in the top starts the four engines only while the strips are
running and idle after a flush, with pops held, and reads their status
only while they are running. A power-down, a loss of ``pwr_good``, an
``ABORT`` or a core reset during BIST ends it with the aborted code.

Test
----

Scan uses muxed scan flops and clock gates with a scan enable. There are
12 chains of at most 2,000 flops. Chains 2K and 2K + 1 lie inside strip K,
chains 8 to 10 in the top's ``clk`` domain and chain 11 in the ``aclk``
domain. No chain mixes clocks, and none ends on a synchroniser's first
stage. The partitions' scan ports exist in the RTL. In the partition
``test_mode`` forces the clock gates open.

Floorplan
---------

The die is a rectangle of about 4:1. The west region at its west end holds
the register file, power controller and BIST sequencer. East of it the four
partitions stand in a row, separated by plain channels of at most 40 um,
and a 20 um margin closes the die. A north band above the partitions holds the tap FIFOs
and the alignment controller, and a south band below them holds the clamps
and output FIFOs.

A partition's core is sized from its cell area after repair at 53%
utilisation. The 64-bit SRAMs (784.48 x 118.78 um) lie on the north and
south edges: the even one in the west part of the north edge (R0, pins
facing south) and the odd one in the east part of the south edge (MX, pins
facing north). The two 48-bit SRAMs (596.48 x 118.78 um) form an island at
the centre, the even one above the odd one with their pinless edges
together: the even one in MX faces north and the odd one in R0 faces south.
Each bank's SRAMs thus face one band, where its address, write data and
capture registers sit, and the pipeline runs between the bands beside the
island. SRAMs are not rotated. Tap and control pins lie on the free part of
the north edge and height pins on the free part of the south edge.

The sizes follow from the partition's synthesis. At POLY_ORDER 2 the
partition has 16,002 cells, 324,680 um2 once every flop is counted at its
scan twin's size, and four SRAMs of 328,061 um2. With 5% allowed for
repair, the core holds (1.05 x 324,680 + 328,061) / 0.53 = 1,262,000 um2.
At the plan's aspect of 1,120 to 1,260 it is 1,191.84 x 1,062.18 um on the
site and row grid, inside a ring of ten sites and two rows, so the partition
is 1,201.44 x 1,077.30 um and is placed at 52.9% utilisation. The die is
the west region (150.24 um), four partitions with three channels of
39.84 um and the east margin (20.64 um), 5,096.16 um wide, and the south
band, a partition and the north band, 1,300.32 um high, so 3.92:1. These
measured figures are the outline goals from RTL freeze on.

The two bands share the 223.02 um that the partition leaves of the height
by the traffic that runs along them. At first they were 98.28 um south and
124.74 um north. Global routing after the clock tree then found the north
band's Metal3 and Metal5 full over the tap FIFOs, and sent 122 nets on
detours of over 800 um through a channel and the south band (5,086 um for a
net of 181 um, whose path missed setup by 11.8 ns on the estimate). Counted
across the die on the placed top, up to about 470 nets run along the north
band (tap FIFOs, configuration buses, tap data) and up to about 300 along the
south band (output FIFOs, status to the register file). Shared in that
ratio the 223.02 um would give 136.1 um north and 86.9 um south. The
bands are 139.86 um north and 83.16 um south, on whole rows. The north
band, where global routing had found the detours, gets a little more than
its share, and both stay within 20 um of the architecture's figures. Each FIFO's die pins stand in the order of the
partition's pins of that bus, spread over about the width that the FIFO's
cells take (600 um for a tap, 240 um for a height lane) and centred on those
pins where the partition's edge allows, so that the FIFO lies in bit slices
between them. The partition's tap pins lie near its east edge, so each tap
window ends at that edge, and above strip 1 six tap pins stand over the
alignment controller's region. In any order the
pins crossed each other along the band.

Partitions route on Metal1 to Metal5. Their grid is Metal5 straps across
the SRAMs' Metal4 supply pins and TopMetal1 straps, with the supply pins on
TopMetal1. The top routes signals up to TopMetal1 in its bands and
channels. TopMetal2 carries power only: VDD_MRG and VSS straps over the
partitions drop onto their TopMetal1 pins, and VDD_AON runs in the top's
regions. Six TopMetal2 taps feed each rail: VDD_AON's on the north edge,
VDD_MRG's on the south edge, and VSS's three on each edge.

Each unit of the top is held to its region during global placement: the
register file, configuration shadow, command unit, power controller and
BIST sequencer in the west region, each tap FIFO with its BIST clamps in
the north band above its strip, each output FIFO with its height and scan
clamps in the south band below it, and the alignment controller over the
centre channel and 80 um to each side of it in the north band. The band segments of neighbouring strips
meet in the middle of the channel. Synthesis keeps each unit's instance
name on its gates, so the regions find their cells by name. The regions
are fences, which repair and clock buffers could not enter, so they are
removed after global placement and the floorplan check holds each unit to
its region from then on.

A tap FIFO holds 64,754 um2 of cells after synthesis, 41% of its band
segment of 156,700 um2, and the band also carries the configuration buses (172 bits to
every strip), the tap data and the clock trunk. Placement therefore spreads
cells to at most 60% of any area: at 65% the bands filled so far that global
routing found 81,465 overflows once the clock tree and the tie cells were
in.

Power grid
----------

The grid is sized from a resistance budget at the workload's power. Each
level may drop 0.8% of 1.2 V, which is 9.6 mV. The workload draws 65.3 mA
from VDD_MRG in each partition (78.4 mW over the bench's full-rate window,
run 15, 261 mA in all), 27.6 mA from VDD_AON in the top (run 14, over the
whole run) and the sum of both from VSS. TopMetal1 has 0.021 ohm and TopMetal2
0.0145 ohm per square. A strap of width W carrying a current I that its
loads draw evenly along a length L drops I x 0.0145 x L / (2 W) on
TopMetal2.

.. list-table::
   :header-rows: 1

   * - Path
     - Shape
     - Current
     - Drop (mV)
   * - VDD_MRG along the south rail
     - TopMetal2, 17.5 um wide, taps 820 um apart
     - 44 mA a tap, 22 mA each way
     - 3.7
   * - VDD_MRG through the south band's drops and TopVia2 cuts
     - 16 TopMetal1 drops of 8 um, 65 um long, a partition
     - 65.3 mA
     - 1.1
   * - VDD_MRG up a partition's VDD straps to its middle
     - 16 TopMetal1 straps of 8 um, each under a TopMetal2 strap of 20 um
     - 65.3 mA
     - 1.3
   * - VDD_AON from the north band to the south band
     - TopMetal1 straps of 10 um, 20 um in the west region and 10 um in
       each channel and the east margin, 1,160 um long
     - about 1.4 mA a strap
     - 3.4
   * - VDD_AON and VSS across the south band's rows
     - a TopMetal1 stub between every two drops of a partition, VDD_AON
       and VSS in turn, 37.8 um apart
     - rows of at most 38 um to a stub
     - under 0.1
   * - VSS along the north edge
     - two TopMetal2 rails of 24 um, taps 1,696 um apart
     - up to 70 mA a tap
     - 4.5
   * - VSS along the south band
     - two TopMetal2 rails of 15 um, taps 1,696 um apart
     - up to 40 mA a tap
     - 4.1
   * - VDD_AON along the north band
     - TopMetal2 rail of 16 um under the VSS rail, taps 848 um apart
     - about 5 mA a tap
     - 0.5

From the south edge up, the south band holds the VDD_MRG rail (17.5 um,
the VDD_MRG pin), two VSS rails of 15 um and a VDD_AON rail of 14 um, 5 um
apart, the kit's spacing for wide metal. The north edge holds two VSS
rails of 24 um with a VDD_AON rail of 16 um 5 um below them, and the rest of the north band, the west region and
the east margin keep TopMetal2 straps of 12 um at a 40 um pitch. The six
taps of each rail stand evenly along its rail: VDD_MRG's on the south
rail, VDD_AON's on its north rail, and VSS's three on the north rail and
three on the southern of the south band's VSS rails. No TopMetal2 shape
is wider than 24 um, since the kit asks for slits above 30 um
(Slt.c.TM2), which a 50 um and a 36 um rail met in run 22.

The partition's straps are 8 um wide, because the top feeds VDD_MRG from the
south edge alone and the whole partition's current climbs them. Their via
stacks to the Metal1 rails keep four columns, so Metal2 to Metal5 stay free
beside them. Over each of them the top lays a TopMetal2 strap of 20 um on
the same net, joined to it by TopVia2 cuts along its length, so that most
of the climbing current runs on TopMetal2; these straps replace the
TopMetal2 straps of 4 um that crossed the partitions at a 40 um pitch. They
cover 53% of TopMetal2 over a partition, and a 200 um window at the south
edge over a partition holds about 66% (the kit allows 70%). The
partitions' abstracts block no TopMetal2, so the top's TopMetal2 is kept
out of their outlines while the grid is drawn, and only the pin straps lie
over a partition.

The top's TopMetal1 straps stand 77.58 um apart, one sixteenth of the
partition pitch, so that a VDD_AON and a VSS strap of 10 um stand in the
middle of every channel and leave about 7 um of TopMetal1 and every lower
layer to the channel's signals and clock branches. Under a partition's
south edge most of them met its drops and were cut, so the band's rows
reached TopMetal2 only near the channels, and VDD_AON fell from about
4 mV at each channel to 14 mV under the middle of each partition (run 18).
The stubs between the drops reach 1 um below the core, so that the first
row's rails lie under them whole, and stop 2 um short of the partition; before that the first row's VSS rail at
the east end stood at 10 mV.

The partition's climb is also counted in its own sign-off (design review,
G1 and G2), which feeds its VDD pins at their south ends. Run 15's
partition sign-off measured 8.2 mV (0.68%) on VDD.

Drawn alone on run 19's routed database, this grid gave 0.42% on VDD_AON,
0.25% on VDD_MRG and 0.68% on VSS in the sign-off's own analysis, against
1.04%, 1.24% and 0.95% with the former grid on the same placement (*The
top's grid, and repair on the sign-off's extraction*, Top grid). Run 22,
with single VSS rails of 50 and 36 um, measured 0.43%, 0.25% and 0.60%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - tap inputs
     - input delay 2.9 ns max, 0 min, against ``clk``
   * - height outputs
     - output delay 3.6 ns max, 0 min, against ``clk``
   * - link ready signals
     - tap ready outputs 3.6 ns, height ready inputs 2.9 ns
   * - AXI4-Lite
     - input and output delay 6.4 ns max, 0 min, against ``aclk``
   * - clock insertion
     - 5.1 ns from the block pin to every register and SRAM clock pin,
       flat through the partitions
   * - clock skew
     - 0.7 ns over all sinks of ``clk`` and ``aclk`` together, flat
   * - IR drop
     - 2% at 1.25 times the workload's power is 1.6% at the workload's
       power, 0.8% in each partition and 0.8% in the top
   * - cells
     - about 16,000 a partition and 11,000 in the top
   * - throughput
     - 560 Mpixel/s, four strips at one pixel per clock

Drivers are ``sg13g2_buf_4`` and loads 10 fF at every port.

The partition's own port budgets come from the top's side of each path.
Every partition input is driven by a register in the top and every output
ends in a register of the top after its clamp, so a budget is the top's
share of one 7.142 ns period.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget (ns)
     - Top's share of the path
   * - ``tap_valid``, ``tap_data``, ``flush`` inputs
     - 3.0
     - tap FIFO head register in the north band above the partition
   * - ``cfg_*``, ``bist_start``, ``rst_n``, scan inputs
     - 4.0
     - shadow, sequencer and power controller registers, up to 4.5 mm away
   * - ``hgt_valid``, ``hgt_data`` outputs
     - 3.0
     - clamp and output FIFO write in the south band below the partition
   * - ``bist_done``, ``bist_fail``, ``scan_out`` outputs
     - 4.0
     - clamp, then up to 4.5 mm to the sequencer or the west edge

Wire length
-----------

Global routing's repair bounds every wire of the partition to 500 um. A wire of length L
driven by a 1x buffer, the weakest that repair places, has a far-end edge of
about 6.3 ps/fF times its load plus 1.1 r c L\ :sup:`2`, with the estimate's
r = 2.07 ohm/um and c = 0.173 fF/um at the slow corner. The sign-off's
extraction gives edges up to 24% slower than this estimate, and repair keeps
30% slew margin, so the estimate must stay at 0.7 ns for the 1 ns limit.
With a 10 fF load that holds up to L = 495 um. The top still bounds its
wires at 1,000 um, because at 500 um the new buffers' incremental global
route stopped on congestion along the north band (GRT-0232). That bound
left 168 pins over the limit on run 14's routed top.

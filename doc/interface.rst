Interface
=========

Jadraque-HMG takes four tap streams of phase records and delivers four
streams of merged heights, one for each 512-column strip of the sensor.
This document states what is seen at the block's ports and registers.
Everything a testbench needs to predict the outputs is given here,
including the pixel arithmetic (see *Pixel arithmetic* below).

Ports
-----

All ports except the AXI4-Lite group and ``irq`` belong to the ``clk``
domain. The AXI4-Lite group and ``irq`` belong to the ``s_axi_aclk``
domain. ``s_axi_aclk`` runs at exactly half the ``clk`` frequency from the
same source, with its rising edges on every other rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous, taken at both edges through
       a three-stage ``clk`` synchroniser
   * - ``tapK_data`` (K = 0 to 3)
     - in
     - 48
     - clk
     - tap word of strip K
   * - ``tapK_valid``
     - in
     - 1
     - clk
     - tap word valid
   * - ``tapK_ready``
     - out
     - 1
     - clk
     - tap word accepted when valid and ready are both high at a rising
       edge of ``clk``
   * - ``hgtK_data``
     - out
     - 18
     - clk
     - height word of strip K
   * - ``hgtK_valid``
     - out
     - 1
     - clk
     - height word valid
   * - ``hgtK_ready``
     - in
     - 1
     - clk
     - downstream can take the height word
   * - ``s_axi_aclk``
     - in
     - 1
     - 
     - register clock, 70 MHz
   * - ``s_axi_aresetn``
     - in
     - 1
     - aclk
     - register interface reset, active low, asserted asynchronously,
       released synchronously to ``s_axi_aclk``
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - aclk
     - byte address; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - aclk
     - write address handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - aclk
     - write data and byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - aclk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - aclk
     - write response handshake
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - aclk
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - aclk
     - read data and response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - aclk
     - read data handshake
   * - ``irq``
     - out
     - 1
     - aclk
     - interrupt, high while any enabled bit of ``IRQ_STATUS`` is set
   * - ``pwr_off_req``
     - in
     - 1
     - async
     - power-off request from the head's power controller
   * - ``pwr_off_ack``
     - out
     - 1
     - clk
     - high while the partitions are isolated and held in reset, so the
       rail may be switched
   * - ``pwr_good``
     - in
     - 1
     - async
     - VDD_MRG is up and stable
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 whenever ``test_mode`` is 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - clk, aclk
     - scan chain ends; chain 11 is clocked by ``s_axi_aclk``

Tap word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - phase of projector 0, unsigned
   * - 23:16
     - modulation of projector 0; 255 is the saturation code
   * - 39:24
     - phase of projector 1, unsigned
   * - 47:40
     - modulation of projector 1; 255 is the saturation code

A tap carries its strip's pixels in raster order: columns 0 to 511 of row 0,
then of row 1, and so on. The words carry no row or frame marker. The block
knows a pixel's place only by counting the words accepted on that tap since
the stream was started (``START`` below), so the phase engine must begin
every stream at row 0, column 0 on all four taps, and must discard any pixel
that it had not delivered when the stream ended.

Height word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - height, two's complement, -32767 to 32767; 0x8000 means no height
   * - 17:16
     - status (table below)

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - MERGED
     - both projectors passed, and their heights agree within ``DIS_MAX``
   * - 1
     - SINGLE
     - exactly one projector passed; the height is that projector's
   * - 2
     - DISAGREE
     - both projectors passed, and their heights differ by more than
       ``DIS_MAX``; the height is still their weighted mean
   * - 3
     - FILLED
     - neither projector passed; the height comes from the hole filler, or
       is 0x8000 when the filler had nothing to use

Lane K carries one height for every pixel of strip K in raster order, one
row behind the taps: the heights of row R leave while row R + 1 is being
accepted, or during the flush when R is the last row of a stream. All four
lanes carry the same row and column at the same position in their streams.

Links
-----

Both links are valid/ready links in which a word moves on a rising edge of
``clk`` where valid and ready are both high. ``hgtK_valid`` never falls
before its word has moved, and ``hgtK_data`` is stable while valid waits.
``tapK_ready`` may rise and fall in any cycle, and the phase engine may drop
``tapK_valid`` at any time.

``tapK_ready`` is low whenever one of the following holds:

* the core domain is in reset,
* the stream is stopped (after reset, after a flush, after ``ABORT`` and
  until the next ``START``),
* the partitions are not running (powered down, powering up or down, or
  under BIST),
* tap K's FIFO is full,
* the stream is draining (after ``FLUSH`` or a power-off request) and tap K
  has already delivered the last pixel of the frame in progress.

Tap K's FIFO holds 16 words. The four taps may start a stream, or resume
after a gap, up to 10 cycles apart, that is while no tap has delivered more
than 10 words more than another, without any ready dropping when all four
lanes are taking heights. A tap that runs further ahead sees its ready
drop. No word is ever lost or duplicated. The skew figure is derived in the
specification, section *Alignment controller and tap skew*.

Heights are produced at one pixel per clock for each strip while all four
taps deliver and all four lanes take. A lane that holds ``hgtK_ready`` low
stalls all four strips, because the strips advance in lockstep. The other
lanes then keep delivering the heights already made, and no lane is ever
more than 8 heights ahead of another.

Stream control
--------------

The core keeps a stream state, shown in ``STATUS.STREAM``:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Description
   * - 0
     - STOPPED
     - no pixel is taken; taps are not ready
   * - 1
     - RUN
     - pixels are taken and merged; back-to-back frames are allowed
   * - 2
     - DRAIN
     - pixels are taken until the frame in progress is complete
   * - 3
     - FLUSH
     - no pixel is taken; the pipeline is emptied by flush beats

``START`` moves STOPPED to RUN. It first empties the four tap FIFOs and
sets the frame position to row 0, column 0. It is refused when the
partitions are not running, when BIST is busy, when a power-off request is
pending, when the state is not STOPPED, or when ``STATUS.CFG_LOADED`` and
``STATUS.APPLY_PENDING`` are both 0.

``FLUSH`` moves RUN to DRAIN. The block takes pixels until the last pixel
of the frame in progress has been accepted on every tap, and then sends
flush beats until every height of the frame has left the partitions (FLUSH
state). The state then becomes STOPPED and ``IRQ_STATUS.FLUSH_DONE`` is
set. If the frame position is at row 0, column 0 when ``FLUSH`` arrives,
the flush starts at once, and if no pixel has been popped since ``START``
the state returns to STOPPED with no flush beats and ``FLUSH_DONE`` is
set. ``FLUSH`` is refused in
any state but RUN. Words that a tap had already delivered of the next
frame before the drain began stay in its FIFO and are dropped at the next
``START``.

``ABORT`` abandons the stream in any state. The state becomes STOPPED at
once and popping stops. The partitions are isolated for one cycle, held in
reset for 16 cycles and released for two cycles before isolation falls,
and the tap FIFOs are emptied. Heights that had already reached the output
FIFOs are delivered. Heights still inside the partitions are lost.
``ABORT`` also ends a BIST run with the aborted code. It is taken with no
further effect while the partitions are being isolated or reset for a
power-down, and from an earlier ``ABORT`` until isolation falls again. It
is refused while the partitions are off or powering up.

The frame is ``FRAME_HEIGHT`` rows of 512 pixels. Frame edges are counted
from ``START``, so the row after the last row of a frame is row 0 of the
next frame.

Configuration and the apply bit
-------------------------------

Configuration registers (``FRAME_HEIGHT`` to ``COEF1_3``) are written over
AXI4-Lite and reach the pixel pipeline only through the shadow. Software
writes a complete set and then writes ``CTRL.APPLY``, which sets
``STATUS.APPLY_PENDING``. At the next frame start, the shadow copies every
configuration register as it is in that cycle, ``APPLY_PENDING`` clears and
``STATUS.CFG_LOADED`` is set. A frame start is the ``clk`` edge at
which the alignment controller registers its pop of row 0, column 0. Every pixel of a
frame is processed with the configuration loaded at that frame's start. A
configuration written while ``APPLY_PENDING`` is 1 is taken if it is in the
registers at that frame start. ``FRAME_HEIGHT`` values below 2 are used as
2, and the register reads back as written.

A write of ``CTRL.APPLY`` in the same ``s_axi_aclk`` cycle as the shadow's
load is seen by the register file leaves ``APPLY_PENDING`` set, for the
next frame start.

Power control
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``pwr_off_ack``
     - Isolation
     - Partition reset
   * - running
     - 0
     - off
     - released
   * - off request seen: the stream drains and flushes as for ``FLUSH``,
       or a BIST run is aborted
     - 0
     - off
     - released
   * - isolate, one cycle
     - 0
     - on
     - released
   * - reset, one cycle
     - 0
     - on
     - asserted
   * - off
     - 1
     - on
     - asserted
   * - ``pwr_good`` high and ``pwr_off_req`` low: reset held for 16 cycles
     - 0
     - on
     - asserted
   * - reset released, two cycles
     - 0
     - on
     - released
   * - running; ``IRQ_STATUS.PWR_ON`` is set
     - 0
     - off
     - released

The two asynchronous inputs pass a two-stage synchroniser first. A level
held for two ``clk`` cycles or more is seen, and a shorter pulse may be
missed. Once its drain has begun, an off request is carried through to the
off step even if it falls again. With the stream stopped and no BIST,
``pwr_off_ack`` rises at the seventh ``clk`` edge after ``pwr_off_req``
rises, or the eighth when the synchroniser takes a further cycle. An off
request that arrives while the reset is held, for a power-up or for the
restart after ``ABORT``, goes to the off step at once, and one that arrives
in the two release cycles goes through one reset cycle to the off step. A
flush made for a power-off request also sets ``IRQ_STATUS.FLUSH_DONE``.
``PWR_ON`` is set only by a power-up, not by the restart after ``ABORT``.

While the stream is in RUN the drain waits for the frame in progress to
complete, which needs the phase engine to finish the frame. A request that
finds the frame position at row 0, column 0 flushes at once, as ``FLUSH``
does. ``IRQ_STATUS.PWR_REQ`` is set at every rise of the synchronised
``pwr_off_req``, also while the partitions are off. Software that sees it
can end the frame at once with ``ABORT``, after which the power-down
proceeds. If ``pwr_good`` falls in any step but off, isolation and the
partition reset are asserted in the next cycle, the stream is stopped, a
BIST run is aborted and the off step is entered.

After a core reset the power controller starts in the off step.
``pwr_off_ack`` is high while the core is in reset, and this off step sets
no ``IRQ_STATUS.PWR_OFF``. Isolation never falls while the partitions are
in reset, while ``pwr_good`` is low or while ``pwr_off_ack`` is high.

Built-in self-test
------------------

``CTRL.BIST`` runs March C- on all 16 SRAMs at once, at the core clock,
with a solid and then a checkerboard background (see *Memory BIST* in the
specification). It is accepted only when the partitions are running, the
stream is STOPPED, BIST is idle and no off request is pending, and is
refused otherwise. While it runs, ``STATUS.BIST_BUSY`` is 1, taps are not
ready and ``START`` is refused. A run takes 5,200 cycles or less.
``BIST_RESULT`` then holds a code for each SRAM and ``IRQ_STATUS.BIST_DONE``
is set. ``BIST_RESULT`` reads 0 while a run is busy. The sequencer has no
time-out, so a run that never ends is stopped by ``ABORT``.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - not run since the register interface was reset, or running
   * - 1
     - passed
   * - 2
     - failed
   * - 3
     - aborted by ``ABORT``, a power-off request, a loss of ``pwr_good``
       or a core reset

A run that is cut short also ends with ``BIST_DONE`` set and code 3 for
every SRAM. This holds for a core reset too, because the results are kept
in the register clock domain.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. Writes honour ``s_axi_wstrb`` byte by byte. An access to an
address that is not in the table below returns ``SLVERR`` (2) and has no
effect, and a read of it returns 0. All other accesses return ``OKAY`` (0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x484D01P4
     - [31:16] 0x484D, [15:8] version 1, [7:4] ``POLY_ORDER`` (P),
       [3:0] number of strips, 4
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``, [1] ``FLUSH``, [2] ``ABORT``, [3] ``APPLY``,
       [4] ``BIST``; write 1 to issue; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - [0] ``RUNNING``, [1] ``PWR_OFF`` (the value of ``pwr_off_ack``),
       [3:2] ``STREAM``, [4] ``APPLY_PENDING``, [5] ``CFG_LOADED``,
       [6] ``BIST_BUSY``, [7] ``PWR_REQ`` (synchronised ``pwr_off_req``),
       [8] ``CORE_RESET`` (the core reset as the register file sees it)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``FLUSH_DONE``, [1] ``BIST_DONE``, [2] ``PWR_OFF``,
       [3] ``PWR_ON``, [4] ``CMD_ERROR``, [5] ``PWR_REQ``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0], one bit for each bit of ``IRQ_STATUS``
   * - 0x014
     - ``FRAME_HEIGHT``
     - RW
     - 480
     - [11:0] rows in a frame
   * - 0x018
     - ``DIS_MAX``
     - RW
     - 0x0200
     - [15:0] largest height difference that still counts as agreement
   * - 0x01C
     - ``MOD_MIN``
     - RW
     - 0x1010
     - [7:0] projector 0, [15:8] projector 1; smallest modulation that passes
   * - 0x020
     - ``LAP_MAX0``
     - RW
     - 0x0400
     - [15:0] largest Laplacian residual that passes, projector 0
   * - 0x024
     - ``LAP_MAX1``
     - RW
     - 0x0400
     - [15:0] the same for projector 1
   * - 0x030 + 4k
     - ``COEF0_k``
     - RW
     - k = 1: 0x4000, else 0
     - [15:0] coefficient a\ :sub:`k` of projector 0, two's complement,
       k = 0 to 3
   * - 0x040 + 4k
     - ``COEF1_k``
     - RW
     - k = 1: 0x4000, else 0
     - [15:0] coefficient a\ :sub:`k` of projector 1
   * - 0x050
     - ``BIST_RESULT``
     - RO
     - 0
     - bits [8K + 2M + 1 : 8K + 2M] hold the code of SRAM M of strip K;
       M = 0 is the even 64-bit SRAM, 1 the odd 64-bit, 2 the even 48-bit,
       3 the odd 48-bit
   * - 0x060 + 4K
     - ``LANE_COUNT``\ K
     - RO
     - 0
     - heights delivered on lane K since the core reset, modulo 2\ :sup:`32`

``COEF0_k`` and ``COEF1_k`` for k above ``POLY_ORDER`` read 0 and ignore
writes. ``IRQ_STATUS`` bits are set by events in the core and cleared by
writing 1. ``STATUS`` and ``IRQ_STATUS`` reset to 0 except for the bits
that show live state. ``STATUS.RUNNING`` is 1 while isolation is off and no
off request, ``ABORT`` or loss of ``pwr_good`` is being served, so it is 1
during BIST and 0 during a power-off drain.

Commands
~~~~~~~~

A write of ``CTRL`` issues the commands whose bits are 1. ``APPLY`` is
always taken. Of the others, only the highest in the order ``ABORT``,
``FLUSH``, ``START``, ``BIST`` is issued, and each other one set in the same
write is refused. A refused command has no effect except setting
``IRQ_STATUS.CMD_ERROR``. ``CTRL`` is written at the ``s_axi_aclk`` edge
after its last write handshake (*AXI4-Lite behaviour*). A command reaches
the core two ``clk`` cycles after the edge that writes ``CTRL`` and is
refused or taken there under the rules
of *Stream control*, *Power control* and *Built-in self-test*. For a
``START`` that is taken, ``tapK_ready`` rises at the fifth ``clk`` edge
after the edge that writes ``CTRL``, and for an ``ABORT`` it falls at the
fourth.

A command other than ``APPLY`` written while ``STATUS.CORE_RESET`` is 1 is
refused. ``CORE_RESET`` is a copy of the core reset through a three-stage
synchroniser on ``s_axi_aclk``. It rises after the second ``s_axi_aclk``
edge after the core domain enters reset and falls after the third
``s_axi_aclk`` edge after it leaves reset. A command that reaches the core
while the core is in reset is lost and sets no ``CMD_ERROR``, so a command
written in the two ``s_axi_aclk`` cycles before ``CORE_RESET`` rises can be
lost.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read address handshake at the edge of the last handshake of a
       write to the same register, or earlier
     - the read returns the value before the write; a read whose address
       handshake is at a later edge returns the written value
   * - write of 1 to an ``IRQ_STATUS`` bit in the cycle its event sets it
     - the bit stays set
   * - ``CTRL.APPLY`` in the cycle the shadow's load clears ``APPLY_PENDING``
     - ``APPLY_PENDING`` stays set for the next frame start
   * - ``FLUSH`` or a power-off request while the other is being served
     - one drain and one flush serve both; ``FLUSH`` is refused if the
       state is no longer RUN
   * - power-off request while BIST runs
     - BIST ends with code 3, then the power-down proceeds
   * - ``ABORT`` during a power-off drain
     - the stream is abandoned, ``FLUSH_DONE`` is not set and the
       power-down proceeds at once
   * - ``START``, ``BIST`` or ``ABORT`` and a power-off request
     - the synchronised request decides. A ``START`` or ``BIST`` that
       reaches the core before the request is seen is taken, and the
       stream is then drained and flushed as for ``FLUSH``, or the run
       ends with code 3. From then on both are refused until the
       partitions run again. An ``ABORT`` abandons the stream,
       and its restart goes to the off step if the request is high in the
       reset hold or the release cycles.
   * - core reset and AXI traffic
     - the register file answers as usual, and commands are refused or
       lost as *Commands* states
   * - configuration writes and a frame start
     - the shadow takes the values in the registers in the cycle of the
       frame start
   * - write to a register and the same register's hardware update
       (``LANE_COUNT``, ``BIST_RESULT``, ``STATUS``)
     - these are read-only; the write is ignored and returns ``OKAY``

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time, and its ready outputs
come from registers. ``AWREADY`` is high while the slave holds no write
address, no write is being applied and no write response is waiting, and
``WREADY`` likewise for write data, so the address and the data may arrive
in either order or together. Each handshake is taken into a register of its
own at its edge, and the transfer is applied at the next edge: the register
is written at the ``s_axi_aclk`` edge after the one that completes the later
of the write address and write data handshakes, or both together, and
``BVALID`` is high from that edge. ``ARREADY`` is high while no read is being
taken and no read data is waiting. The read data are taken at the edge after
the address handshake, and ``RVALID`` is high from that edge, so a read
returns the registers as they stand in the cycle after its handshake.
Every ready and valid output (``AWREADY``, ``WREADY``, ``BVALID``,
``ARREADY``, ``RVALID``) clears as soon as ``s_axi_aresetn`` falls and
stays low until the register reset has acted. If ``s_axi_aresetn`` rises
before ``s_axi_aclk`` edge R0, the ready outputs rise at R3, the fourth edge
that sees it high, so the first handshake after a reset completes at R4 at
the earliest.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - tap and output FIFOs, stream state (STOPPED), frame position, the
       shadow (to the register reset values) and ``CFG_LOADED``, the power
       controller (off step, then power-up if ``pwr_good`` is high and
       ``pwr_off_req`` is low), the partitions, ``LANE_COUNT``; a BIST run
       in progress is reported as aborted
     - every register of the register file, ``APPLY_PENDING``,
       ``IRQ_STATUS`` (``PWR_ON`` is set again after the power-up)
   * - ``s_axi_aresetn`` alone
     - the configuration registers and ``IRQ_ENABLE`` to their reset
       values, ``APPLY_PENDING``, ``IRQ_STATUS`` (and so ``irq``),
       ``BIST_RESULT``, the read data, a transfer in progress (its response
       is not sent)
     - ``LANE_COUNT``, the shadow, the stream, the partitions, the power
       controller, a BIST run (its result is then written to the cleared
       register when it ends)

``rst_n`` is asynchronous. It clears the first register of a three-stage
synchroniser on ``clk`` at once, and the two stages behind it give both
edges of the core reset. Registers of the register file sample the core's
registers, so the core reset must clear the core only just after a clock
edge. If ``rst_n`` falls between ``clk`` edges C - 1 and C, the core domain
enters reset just after edge C + 1 (C + 2 when the synchroniser takes a
further cycle), and it leaves reset just after the third ``clk`` edge after
``rst_n`` rises. The core's outputs and the isolation change only just
after ``clk`` edges, and ``tapK_ready`` can still be high at edges C and
C + 1. ``clk`` must run while ``rst_n`` is low, for two cycles at least.

``s_axi_aresetn`` is asserted asynchronously and released synchronously to
``s_axi_aclk``, as the AMBA AXI protocol specification (Clock and reset)
requires. The ready and valid outputs follow it as *AXI4-Lite behaviour*
states. Every other register of the register file takes the reset from a
three-stage synchroniser on ``s_axi_aclk`` built as the one for ``rst_n``,
because the core reads the configuration, ``APPLY_PENDING`` and the command
levels as timed data, which must change only at ``s_axi_aclk`` edges. If
``s_axi_aresetn`` falls between ``s_axi_aclk`` edges k - 1 and k, those
registers take their reset values at edge k + 2 (k + 3 when the
synchroniser takes a further cycle). A pulse of any length that spans an
``s_axi_aclk`` edge resets the register file.

Until the register reset acts, the core reads the configuration,
``APPLY_PENDING`` and the command levels as the register file holds them,
and a frame start in that time loads the configuration into the shadow.
A write whose last handshake was at edge k - 1 is applied at edge k, and
so is seen there. Because the ready outputs clear at once, a fall just
before edge k decides only the registers that take that edge's
handshakes, one for each channel. A half of a write that is taken without
the other is held until the register reset clears it, so a write or read
that the fall cuts is taken whole or lost whole. A write
taken at edge k is applied at edge k + 1, before the register reset acts.

After ``rst_n`` the taps stay not ready until software issues ``START``,
and ``START`` is refused until a configuration has been applied again
(``CFG_LOADED`` or ``APPLY_PENDING``). The phase engine must then restart
all four taps at row 0, column 0.

Pixel arithmetic
----------------

Each strip computes the height of pixel (r, c) from the 3 x 3 window of
tap words around it and from the filled heights of row r - 1. Let
``phi_p`` and ``m_p`` be projector p's phase and modulation at (r, c), and
``phiN``, ``phiS``, ``phiW``, ``phiE`` its phase at (r - 1, c),
(r + 1, c), (r, c - 1) and (r, c + 1).

Edges. A neighbour outside the frame or strip is replaced by the centre
pixel: in row 0 of a frame ``phiN = phi``, in the last row ``phiS = phi``,
in column 0 ``phiW = phi`` and in column 511 ``phiE = phi``. A row that is
followed by a flush is the last row of its frame, even if the frame is
cut short.

Tests, for each projector:

* modulation: ``m_p >= MOD_MIN_p`` and ``m_p != 255``,
* residual: ``abs(4*phi_p - phiN - phiS - phiW - phiE) <= LAP_MAX_p``,
* the projector passes when both tests pass.

Phase to height, for each projector, with ``x = phi_p`` (unsigned 16 bits),
coefficients ``a_k`` (signed 16 bits) and N = ``POLY_ORDER``::

    acc = a_N
    for k = N-1 down to 0:
        acc = sat((acc * x) >>> 16 + a_k)
    h_p = acc

``>>>`` is an arithmetic shift, so the product is rounded toward minus
infinity, and ``sat`` limits to -32767 to 32767.

Merge. The weight of a passing projector is ``w_p = m_p + 1``, and of a
failing one 0. When at least one projector passes::

    g_p = h_p + 32768
    h   = floor((w_0*g_0 + w_1*g_1) / (w_0 + w_1)) - 32768

Status is MERGED, SINGLE or DISAGREE as in the status table, with
disagreement when both pass and ``abs(h_0 - h_1) > DIS_MAX``.

Hole filler. Let ``F(r, c)`` be the height that leaves for pixel (r, c),
with 0x8000 for none. ``F`` of a pixel outside the strip, or in the row
above row 0 of a frame, is none. For a pixel where neither projector
passes (status FILLED):

* ``A`` is ``floor(sum / n)`` over the n present heights among
  ``F(r-1, c-1)``, ``F(r-1, c)`` and ``F(r-1, c+1)``, or none when n is 0,
* ``L`` is ``F(r, c-1)``,
* if ``L`` and ``A`` are present, ``F = floor((L + A) / 2)``; else
  ``F = L`` if present; else ``F = A`` if present; else none.

For any other pixel ``F = h``. Division rounds toward minus infinity
throughout.

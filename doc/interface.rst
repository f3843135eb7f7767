IREC interface
==============

This document gives everything that can be seen at the ports and registers of
``irec``. The arithmetic of the reconstruction itself (prediction,
dequantization, transform, smoothing and scan orders) is given in the
specification, section Reconstruction. A testbench written from these two
documents and the reference model in ``model/`` can judge every output.

Ports
-----

All ports are scalars or packed vectors. Every input is sampled on the rising
edge of its clock, and every output is driven from a register of its clock
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 133 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``coef_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - a coefficient beat is offered
   * - ``coef_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - the beat is taken in this cycle if ``coef_valid`` is high
   * - ``coef_data``
     - in
     - 36
     - ``clk_core``
     - west
     - two coefficient slots
   * - ``coef_slots``
     - in
     - 2
     - ``clk_core``
     - west
     - number of valid slots, 0, 1 or 2
   * - ``coef_block``
     - in
     - 3
     - ``clk_core``
     - west
     - block index 0 to 5; the unit counts blocks from the block ends and
       does not read it
   * - ``coef_block_end``
     - in
     - 1
     - ``clk_core``
     - west
     - last beat of the block
   * - ``coef_mb_start``
     - in
     - 1
     - ``clk_core``
     - west
     - first beat of a macroblock
   * - ``coef_header``
     - in
     - 32
     - ``clk_core``
     - west
     - macroblock header, read when ``coef_mb_start`` is high
   * - ``smp_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a sample beat is offered
   * - ``smp_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the sample beat is taken
   * - ``smp_data``
     - out
     - 80
     - ``clk_core``
     - east
     - eight 10-bit samples
   * - ``smp_tag``
     - out
     - 16
     - ``clk_core``
     - east
     - line tag of the beat
   * - ``fetch_w_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - reference-fetch beat from the memory controller
   * - ``fetch_w_tag``
     - in
     - 16
     - ``clk_core``
     - west
     - its tag
   * - ``fetch_w_data``
     - in
     - 128
     - ``clk_core``
     - west
     - its data
   * - ``fetch_w_credit``
     - out
     - 1
     - ``clk_core``
     - west
     - credit returned to the memory controller
   * - ``fetch_e_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - the beat, two cycles later
   * - ``fetch_e_tag``
     - out
     - 16
     - ``clk_core``
     - east
     - its tag
   * - ``fetch_e_data``
     - out
     - 128
     - ``clk_core``
     - east
     - its data
   * - ``fetch_e_credit``
     - in
     - 1
     - ``clk_core``
     - east
     - credit from motion compensation
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, any frequency up to 50 MHz, in any phase to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - south
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data, valid in the cycle with ``pready`` high
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - transfer completes, decoded from ``penable`` in the access phase, not
       registered
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - transfer refused, valid with ``pready``, decoded from ``penable`` in
       the access phase, not registered
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode: clock gates open, resets from their ports
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 25
     - shift clock
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 25
     - shift clock
     - south
     - scan chain outputs; tied low in the RTL, driven after scan insertion

APB3 allows ``pready`` and ``pslverr`` to follow ``penable`` in the same
cycle, and the path is timed within the APB input and output delays (see the
specification, section Budgets).

``test_mode`` and ``scan_en`` must be low in functional operation. The RTL
reads ``test_mode`` at the clock gates and reset synchronizers only, and
leaves ``scan_en`` and ``scan_in`` unread until scan insertion.

Coefficient link
----------------

A beat is transferred in every rising edge of ``clk_core`` at which both
``coef_valid`` and ``coef_ready`` are high. While ``coef_valid`` is high and
``coef_ready`` low, the sender must hold every ``coef_*`` input stable.
``coef_ready`` does not depend on ``coef_valid`` in the same cycle.

Slots
~~~~~

``coef_data`` carries two slots. Slot 0 is bits 17:0 and slot 1 is bits 35:18.

.. list-table::
   :header-rows: 1

   * - Bits of a slot
     - Field
     - Meaning
   * - 17:6
     - level
     - quantized level, two's complement, -2,048 to 2,047
   * - 5:0
     - position
     - scan position 0 to 63 within the block

``coef_slots`` gives the number of valid slots. Slot 1 is valid only with
slot 0. A beat with no valid slot is legal.

Framing
~~~~~~~

A macroblock is sent as its six blocks in order 0 to 5: blocks 0 to 3 are
the luma blocks (top left, top right, bottom left, bottom right), block 4 is
Cb and block 5 is Cr. Every block is sent as one or more beats with the same
``coef_block``, and its last beat has ``coef_block_end`` high. A block with
no coded coefficient is a single beat with ``coef_slots`` = 0. Within a
block, positions must rise strictly from slot to slot and beat to beat, and
every position that is not sent is zero. For an intra block, the DC
differential is the level of position 0 in the first beat of the block that
carries a slot. Beats with no slot ahead of that beat are legal, and a block
whose first beat with a slot does not start with position 0 has a DC
differential of 0. ``coef_mb_start`` is high on the first beat of each
macroblock, and ``coef_header`` is read only in that beat.

A fully coded macroblock is 384 coefficients in 192 beats, which is the rate
that the unit sustains. A macroblock with only DC coefficients is 6 beats.

The sender must keep to this framing. The unit's behaviour for a stream that
breaks it is not specified, except that the link never stops accepting for
good.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``MQUANT``
     - quantizer 1 to 31; 0 is taken as 1
   * - 5
     - ``HALFQP``
     - adds a half step to the quantizer
   * - 6
     - ``NONUNIFORM``
     - nonuniform dequantization
   * - 7
     - ``INTRA``
     - intra macroblock (1) or inter residual (0)
   * - 8
     - ``FIELDTX``
     - the luma blocks are field-transformed
   * - 9
     - ``ACPRED``
     - AC prediction is on for every block (intra only)
   * - 10
     - ``OVERLAP``
     - the picture's overlap condition holds for this macroblock
   * - 11
     - ``PIC_START``
     - first macroblock of a picture
   * - 12
     - ``PIC_LAST``
     - last macroblock of a picture
   * - 15:13
     - reserved
     - sent as zero, ignored
   * - 27:16
     - ``TTBLK``
     - transform type of each block, two bits a block, block k at bits
       17+2k:16+2k (0: 8x8, 1: 8x4, 2: 4x8, 3: 4x4); inter only, intra
       blocks are always 8x8
   * - 31:28
     - reserved
     - sent as zero, ignored

A picture is a whole number of macroblock rows, so ``PIC_LAST`` is always on
a macroblock of the last column. The entropy decoder resolves the
picture-level overlap rules (the picture
quantizer, ``CONDOVER`` and the per-macroblock overlap flag) into
``OVERLAP``. Macroblocks are sent in raster order. The macroblock position
is counted from the last ``PIC_START`` with the picture width that was copied
for that picture, so no position travels on the link.

Sample link
-----------

A beat is transferred at every rising edge of ``clk_core`` with ``smp_valid``
and ``smp_ready`` both high. Once ``smp_valid`` is high, ``smp_data`` and
``smp_tag`` stay stable and ``smp_valid`` stays high until the beat is
taken. ``smp_ready`` may stay low for any number of cycles, and the unit
then stops taking coefficients once its buffers are full, without losing
anything.

A beat carries eight horizontally adjacent samples of one picture line of one
macroblock. Sample k (k = 0 to 7) is ``smp_data[10k+9:10k]``.

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
     - Meaning
   * - 6:0
     - ``COLUMN``
     - macroblock column 0 to 127
   * - 7
     - ``HALF``
     - luma: 0 for samples 0 to 7 of the line, 1 for 8 to 15; chroma: 0
   * - 11:8
     - ``LINE``
     - line within the macroblock in picture (frame) order, luma 0 to 15,
       chroma 0 to 7
   * - 13:12
     - ``COMP``
     - 0 luma, 1 Cb, 2 Cr
   * - 14
     - ``INTRA``
     - the line belongs to an intra macroblock
   * - 15
     - ``HELD``
     - the line belongs to the macroblock row above the one now being sent

Intra samples are pixel values 0 to 255, zero-extended to 10 bits. Inter
samples are residuals, two's complement, saturated to -512 to 511.

Order of output
~~~~~~~~~~~~~~~

The lines of a macroblock are sent in field-reassembled picture order,
whatever its transform. The bottom two lines of each component (luma lines 14
and 15, chroma lines 6 and 7) are held until the macroblock below has been
received, because the horizontal edge between them may be smoothed. So each
macroblock at row r and column c is sent as one group:

1. if r > 0, the held lines of the macroblock at row r-1 and column c, with
   ``HELD`` set: luma line 14 (half 0, then half 1), luma line 15 (half 0,
   half 1), Cb lines 6 and 7, Cr lines 6 and 7 (8 beats);
2. its own luma lines 0 to 13, each as half 0 then half 1 (28 beats);
3. its own Cb lines 0 to 5, then Cr lines 0 to 5 (12 beats).

A group is 48 beats, or 40 in the first macroblock row. Groups follow the
input order of the macroblocks. After the macroblock with ``PIC_LAST``, the
held lines of the last row are sent for every column from 0 upwards (the
flush, 8 beats a column, ``HELD`` set). Beats that follow a ``PIC_LAST``
macroblock are discarded until the next ``PIC_START``, as after a reset. A picture's beats all leave before any
beat of the next picture.

A picture with ``PIC_START`` that arrives while the previous picture has not
ended with ``PIC_LAST`` ends that picture first: its held lines are flushed as
if its last macroblock had carried ``PIC_LAST``.

Latency and rate
~~~~~~~~~~~~~~~~

The rate at which macroblocks are accepted is set by the inverse-scan buffer,
which holds two blocks, and by the transform, which reads a block out of it in
R cycles. R is 8 with ``TRANSFORM_POINTS`` = 8 and 16 with 4. Block k of a
macroblock (k = 0 to 5) is read out once the block before it has been read out
and once it is ready, L_k cycles after its first beat has been written:

* L_k is the larger of B_k, the number of beats of the block, and 4 + e_k,
  where e_k is the number of beats of an intra block ahead of its first beat
  with a slot (0 for an inter block, or when the first beat carries one, and
  B_k - 1 for an intra block with no slot at all). The four cycles are those
  of the DC loop.
* For block 0 of an intra macroblock, L_0 is at least 12, or 18 with
  ``ACPRED``, because its DC prediction waits until the neighbors of the
  macroblock have been rescaled, which starts when the header reaches the
  predictor.

A macroblock then takes at most

::

   T = max(sum over k of max(L_k, R) + J, S)

cycles. A buffer takes its next block one cycle after the readout of the
previous one has ended, which costs a cycle when a block with L_k of R or
more follows one with L of R or less. J counts these blocks, at most three a
macroblock, and block 0 follows block 5 of the macroblock before. S is 0 with
``MODE.HSMOOTH`` clear and 97 with it set, because the horizontal edges are
smoothed in a pass of their own.

With ``smp_ready`` high and a beat offered in every cycle, the first beats of
macroblocks m and m + n of one picture are accepted at most the sum of T over
macroblocks m to m + n - 1 plus A cycles apart, away from the start and end of
the picture. A is 5R with ``MODE.HSMOOTH`` clear and 5R + S with it set.

A covers the work of earlier macroblocks that is still ahead of macroblock m
when its first beat is accepted. At that point the inverse-scan buffer and
the link input hold at most five blocks of the macroblock before m: the one
being read out, one in the other half of the buffer, and one behind each of
the three other beats that the link input can hold (the two stages of its
delay line and the other entry of its skid buffer). Reading them out takes at
most 5R cycles. With ``HSMOOTH`` set, the rows of the macroblock before m
replace those of the macroblock three before m in the smoother, so the
readout can also wait for that macroblock's horizontal pass. The rows of that
macroblock and of its right neighbor have all been read out by then, so its
pass ends within S cycles.

The picture start and the flush stall the link as described below.

.. list-table::
   :header-rows: 1

   * - Macroblock
     - T at 8 points
     - T at 4 points
   * - fully coded, 32 beats a block
     - 192
     - 192
   * - 8 beats a block, inter
     - 51
     - 96
   * - 8 beats a block, intra
     - 55
     - 96
   * - 8 beats a block, intra with ``ACPRED``
     - 61
     - 99
   * - only DC coefficients, inter
     - 48
     - 96
   * - only DC coefficients, intra
     - 53
     - 96
   * - only DC coefficients, intra with ``ACPRED``
     - 59
     - 99

A fully coded macroblock takes one cycle for each of its 192 beats, so a
stream of them is accepted without a stall. The first sample of a macroblock
group leaves within 400 cycles after the last beat of the macroblock to its
right has been accepted (of that macroblock itself, in the last column).

Fetch bus
---------

The fetch bus belongs to a neighbor and only passes through. Each signal is
delayed by exactly two ``clk_core`` cycles:

* ``fetch_e_valid``, ``fetch_e_tag`` and ``fetch_e_data`` at cycle t+2 equal
  ``fetch_w_valid``, ``fetch_w_tag`` and ``fetch_w_data`` at cycle t;
* ``fetch_w_credit`` at cycle t+2 equals ``fetch_e_credit`` at cycle t.

The stages have no reset and are clocked by an ungated branch of
``clk_core``. Neither reset, the BIST nor the state of the core touches them,
so a beat or credit is never lost or repeated, also across a core reset.
After power-up their contents are unknown for two cycles; the neighbors hold
valid and credit low until then.

Registers
---------

The register file is on ``pclk``. Addresses are byte addresses of 32-bit
registers. Every transfer completes with no wait state except where this
section names one.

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
     - 0x4952_4543
     - identifier
   * - 0x004
     - ``WIDTH``
     - RW
     - 0x0000_0780
     - 11:0 picture width in pixels
   * - 0x008
     - ``MODE``
     - RW
     - 0x0000_0001
     - 0 ``OVERLAP_EN``, 1 ``HSMOOTH``
   * - 0x00C
     - ``CTRL``
     - RW
     - 0x0000_0000
     - 0 ``COMMIT``, 1 ``BIST_START``
   * - 0x010
     - ``STATUS``
     - RO
     - see below
     - 0 ``BUSY``, 1 ``CORE_RESET``, 2 ``BIST_RUN``, 3 ``BIST_DONE``, 4
       ``BIST_FAIL``, 31:16 ``COPY_COUNT``
   * - 0x014
     - ``BIST_RESULT``
     - RO
     - 0
     - 9:0 fail flag of each SRAM

Unused bits read zero and are ignored on write.

``WIDTH``
   The width of the next picture in pixels, a multiple of 16 from 16 to 2,048.
   Bits 31:12 are ignored. A write is refused with ``pslverr`` when bits 11:0
   are not a legal width, and it then leaves the register unchanged.

``MODE``
   ``OVERLAP_EN`` allows overlap smoothing where the header's ``OVERLAP``
   allows it. ``HSMOOTH`` adds the smoothing of horizontal edges (see the
   specification, section Overlap smoothing). The reference decoder smooths no
   horizontal edge in interlaced frame pictures, so ``HSMOOTH`` must stay 0
   for conforming streams, which is its reset value.

``CTRL.COMMIT``
   Writing 1 sets it, and writing 0 leaves it. It reads 1 until the core takes
   its copy of ``WIDTH`` and ``MODE`` at the next picture start, which clears
   it. ``presetn`` clears it. A picture start waits, with ``coef_ready`` low,
   until ``COMMIT`` is set (see Configuration copy).

``CTRL.BIST_START``
   Writing 1 asks for a memory BIST run (see Memory BIST), and the write is
   refused with ``pslverr`` when the run is. A refused write changes nothing,
   ``COMMIT`` included. It reads 0.

``STATUS``
   ``BUSY`` is high while the core holds any part of a picture: from its
   first accepted beat until the last flush beat has been taken, and while a
   configuration copy or a BIST run is in progress. ``CORE_RESET`` is high
   while the core is in reset. ``BIST_RUN``, ``BIST_DONE`` and ``BIST_FAIL``
   (any fail flag set) describe the last BIST run since the core's reset.
   ``BIST_DONE`` and ``BIST_FAIL`` clear when a run starts.
   ``COPY_COUNT`` counts the configuration copies taken since ``presetn``,
   modulo 65,536. Every field of ``STATUS`` except ``COPY_COUNT`` is a
   synchronized copy of core state and lags it by up to three ``pclk``
   cycles. While the core is in reset, ``BUSY``, ``BIST_RUN``, ``BIST_DONE``
   and ``BIST_FAIL`` read 0. For six ``pclk`` cycles after ``presetn`` is
   released, they may read 0 whatever the core's state, because their
   synchronizers restart from 0.

``BIST_RESULT``
   Bits 0 to 3 belong to ``u_pred_ram_0`` to ``u_pred_ram_3``, bits 4 to 9 to
   ``u_ovl_ram_0`` to ``u_ovl_ram_5``. They are valid once ``BIST_DONE`` is
   set and read 0 after a core reset.

A read of an address that is not in the table returns 0 with ``pslverr``. A
write to it, or to a read-only register, is refused with ``pslverr`` and
changes nothing.

Configuration copy
------------------

The core works on a copy of ``WIDTH`` and ``MODE`` that it takes at each
picture start. When a beat with ``coef_mb_start`` and ``PIC_START`` reaches
the core, it is taken into the input buffer, but the core then takes no
further beat and processes none until the copy is complete. It requests the
copy through a synchronized request and acknowledge once everything of the
previous picture has left the unit. The register file acknowledges only while
``COMMIT`` is set. At the edge that raises the acknowledge, it loads ``WIDTH``
and ``MODE`` into copy registers, which ``presetn`` does not reset, and holds
them stable until the request is withdrawn. The core takes its copy from these
registers and then accepts the picture's next beat. ``COMMIT`` clears and
``COPY_COUNT`` increments within four ``pclk`` cycles after the core has taken
its copy, so the picture's next beat may be accepted first. A write to
``WIDTH`` or ``MODE`` that arrives while the acknowledge is up is held with
``pready`` low until the handshake has ended, and then applies to the
picture after.

Software therefore configures a picture by writing ``WIDTH`` and ``MODE``
and then setting ``COMMIT``, and it may do so at any time after the previous
picture's copy (``COMMIT`` read back as 0). With two programs that alternate
picture by picture, each picture waits for its own commit, so no picture can
start with the other program's settings or with reset values.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer on their own clock. While a domain's reset is asserted, and for
the two cycles of its synchronizer after the port is released, none of its
ports accepts a transfer: ``coef_ready`` and ``smp_valid`` are low for the
core, ``pready`` is low for the register file. An access offered in the first
cycle after the port is released therefore waits until the domain is out of
reset, and then completes normally.

``rst_core_n`` alone
   The core's copy of the configuration, its position, its neighbor data and
   every block and sample in flight are lost, and the SRAM contents are no
   longer used. The fetch bus is not affected. When the reset ends, the core
   accepts beats and discards them, producing no sample, until a beat with
   ``coef_mb_start`` and ``PIC_START`` is offered. That beat starts a picture
   as usual (configuration copy, then processing). The register file keeps
   its contents. A configuration handshake that was in progress ends; if the
   register file had acknowledged, ``COMMIT`` is cleared and ``COPY_COUNT``
   incremented as though the copy had been taken, so software must set ``COMMIT`` again after a core reset
   before the next picture can start. A BIST start that is waiting for the
   core's answer ends as described in Memory BIST.

``presetn`` alone
   The registers return to their reset values and ``COMMIT`` is cleared. The
   core goes on with the picture in progress on its own copy. Its next picture
   start waits until software has written the registers and set ``COMMIT``.
   If ``presetn`` is asserted after the register file has acknowledged a copy
   and before the core has taken it, the picture either starts with the
   settings committed before the reset or waits for the next ``COMMIT``, and
   it never starts with reset values. When it starts, the copy is not counted
   in ``COPY_COUNT``, and ``COMMIT`` stays as software leaves it after the
   reset. An APB transfer in progress when ``presetn`` is asserted is
   abandoned.

The state after power-up is that after both resets.

Memory BIST
-----------

A write of 1 to ``CTRL.BIST_START`` asks the core to run March C- on all ten
SRAMs at once. The transfer completes only when the answer is known:

* it is refused at once, with ``pslverr``, while ``CORE_RESET`` or
  ``BIST_RUN`` reads 1;
* otherwise the request crosses to the core, ``pready`` stays low, and the
  core decides in one cycle: if it is idle (nothing of a picture held, no
  configuration copy in progress) and takes no coefficient beat in that
  cycle, it lowers ``coef_ready`` and grants; if not, it refuses. A
  ``PIC_START`` beat taken into the input buffer counts as a picture held.
  The transfer then completes with ``pslverr`` low for a grant and high for a
  refusal, about six ``pclk`` cycles after it began.

A core reset that reaches the core before the answer reaches the register
file refuses the start. A later one may let the transfer complete as granted,
and it ends the run as any core reset does.

While the BIST runs, ``coef_ready`` and ``smp_valid`` are low and
``BIST_RUN`` is set. The run takes 10 accesses per word (2,560 cycles) plus
a few cycles of setup, with backgrounds of all zeros and all ones. At the
end, ``BIST_DONE`` is set, ``BIST_RESULT`` holds one fail flag per SRAM, and
the core returns to the state after a reset (discarding beats until a
picture start). ``A_BIST_EN`` changes only after a cycle in which no macro
is enabled, and the first access follows a cycle later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of ``WIDTH`` or ``MODE`` while a picture is in flight
     - Applies to the next picture that starts after ``COMMIT`` is set.
   * - APB write during the acknowledge of a configuration copy
     - Held with wait states until the handshake ends; applies to the
       following picture.
   * - Picture start while ``COMMIT`` is clear
     - The link stalls with ``coef_ready`` low until ``COMMIT`` is set.
   * - BIST start while a picture is held, a copy is in progress or a beat
       is taken in the deciding cycle
     - Refused with ``pslverr``; the picture is untouched.
   * - BIST start while the core is in reset or a BIST runs
     - Refused with ``pslverr`` without a wait state.
   * - Coefficient beat offered while the BIST runs
     - Not accepted until the BIST has finished; then discarded unless it is
       a picture start.
   * - ``rst_core_n`` during fetch traffic
     - Every fetch beat and credit passes with its two-cycle latency.
   * - ``rst_core_n`` during a picture
     - See Resets; the other domain stays consistent.
   * - ``presetn`` during a picture
     - See Resets; the picture in progress completes.
   * - ``smp_ready`` low for a long time
     - Nothing is lost; the coefficient link stalls once the buffers are full.
   * - Picture end
     - After the ``PIC_LAST`` macroblock, the held lines of its row are
       flushed (8 beats a column) while the link stays stalled, and ``BUSY``
       falls once the last flush beat has been taken.
   * - Configuration copy and flush
     - The next picture's ``PIC_START`` beat is taken into the input buffer at
       once. Its next beat is accepted only after the flush of the previous
       picture has been read out of the SRAMs and the copy taken.

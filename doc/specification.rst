IREC specification
==================

IREC is the interlaced intra reconstruction unit of a VC-1 Advanced Profile
decoder for two-program 1080i broadcast. It takes run-level decoded
coefficients of interlaced frame pictures from the entropy decoders and gives
reconstructed intra pixels and inter residuals to motion compensation. It is
one flat block, ``irec``, in IHP SG13G2, clocked at 133 MHz, with ten of the
kit's 256x64 single-port SRAMs. What is seen at its ports and registers is in
the interface document; this one describes how the unit works and how it is
built.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Link input
     - ``irec_coef_in``
     - skid buffer, header capture, block framing, the core's control (picture
       start, configuration copy, resynchronization after reset, the BIST
       grant) and a delay of two beats behind the header
   * - Inverse-scan buffer
     - ``irec_iscan``
     - stores each block by scan position, double buffered, and reads it out
       in raster rows through the scan order that the block needs
   * - AC/DC predictor and dequantizer
     - ``irec_pred``
     - DC direction decision, DC and AC prediction with rescaling of
       neighbors at another quantizer, dequantization saturated to 12 bits;
       above-row data in ``u_pred_ram_0`` to ``u_pred_ram_3``
   * - Inverse transform
     - ``irec_xform``
     - row pass, transpose buffer, column pass, for 8x8, 8x4, 4x8 and 4x4;
       ``TRANSFORM_POINTS`` outputs per cycle in each pass
   * - Overlap smoother
     - ``irec_overlap``
     - field reassembly into picture lines, smoothing of vertical then
       horizontal edges, held bottom lines in ``u_ovl_ram_0`` to
       ``u_ovl_ram_5``
   * - Output formatter
     - ``irec_fmt``
     - offset and clamp of intra samples, line tags, output order, the
       sample link
   * - Register file
     - ``irec_apb``
     - APB3 registers on ``pclk``, the APB side of the configuration copy
       and the BIST request
   * - Memory BIST
     - ``irec_bist``
     - March C- on all ten SRAMs at once through their BIST ports
   * - Fetch bus pipeline
     - ``irec_fetch_pipe``
     - two register stages each way, no reset
   * - Wrappers
     - ``irec_sram``, ``irec_clock_gate``, ``irec_sync``,
       ``irec_reset_sync``
     - the SRAM with its port registers and BIST comparator, the kit's
       clock gate, a two-flop synchronizer and a reset synchronizer

Intra blocks pass every unit. Inter blocks skip prediction and smoothing but
are dequantized, transformed, held and formatted in the same order, so the
output order does not depend on the macroblock type.

Throughput
~~~~~~~~~~

A fully coded macroblock is 384 coefficients in 192 beats, and every unit
after the link finishes a macroblock in fewer cycles. The transform takes 48
cycles per macroblock in each pass at 8 points and 96 at 4, and the two
passes overlap. The formatter sends 48 beats. Each SRAM sees two reads and two
writes per macroblock. So the rate is set by the input for coded streams and
by the transform and the formatter for sparse ones, which gives the
acceptance rule of the interface document.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The units pass data on valid/ready handshakes with the same rules as the
ports. Two of them carry whole block rows.

.. list-table:: Coefficient rows, from ``irec_pred`` to ``irec_xform``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``row_valid``, ``row_ready``
     - 1, 1
     - handshake
   * - ``row_coef``
     - 96
     - eight dequantized coefficients of one raster row of the block, column
       k in bits 12k+11:12k
   * - ``row_index``
     - 3
     - row 0 to 7
   * - ``row_block``
     - 3
     - block 0 to 5
   * - ``row_ttype``
     - 2
     - transform type (0 for every intra block)
   * - ``row_info``
     - 5
     - bit 0 ``INTRA``, 1 ``FIELDTX``, 2 ``OVERLAP``, 3 ``PIC_START``, 4
       ``PIC_LAST``
   * - ``row_end``
     - 1
     - the beat is an end-of-picture token and carries no row

.. list-table:: Sample rows, from ``irec_xform`` to ``irec_overlap``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - handshake
   * - ``res_data``
     - 80
     - eight samples of one raster row of the block, saturated to -512 to
       511, column k in bits 10k+9:10k
   * - ``res_index``, ``res_block``, ``res_info``, ``res_end``
     - 3, 3, 5, 1
     - as for coefficient rows

Every block is sent as its eight rows in order, and blocks in order 0 to 5.
The end-of-picture token follows the last row of a picture's last macroblock.
``irec_coef_in`` sends it after the ``PIC_LAST`` macroblock, or ahead of a
picture start that finds the previous picture still open. The smoother
flushes the held lines when the token reaches it.

The link input numbers the blocks itself from the block ends and does not
read ``coef_block``, so every later unit sees blocks 0 to 5, each ended, in
every macroblock, even of a stream that breaks the framing. A macroblock
start that arrives before block 5 of the open macroblock has ended is held
while the link input sends one empty, ended block for each block still
missing. A beat that arrives after a macroblock's last block end and before
the next macroblock start is dropped.

The core control in ``irec_coef_in`` accepts a picture's first beat only when
everything after it is empty (``back_idle``), then requests the
configuration copy. The copy is held in ``irec_coef_in`` and read by every
unit; it changes only while the pipeline is empty.

Smoother buffers
~~~~~~~~~~~~~~~~

The smoother holds two macroblocks in registers, each in 48 row slots of
eight samples: two slots per luma line, then the Cb and Cr lines. A row is
stored when it arrives from the transform, and in the same cycle the smoothed
columns 6 and 7 are written back to the row on its left. That row lies in the
other buffer or in the other half of the same line, so each buffer has one
shared bus for the edge columns of its even slots and one for its odd slots.

A slot is freed when its beat has left, and a bottom-line slot when its line
has been written to the SRAMs. The rows of a macroblock can leave only after
the macroblock to its right has smoothed the edge between them. With
``HSMOOTH`` set, the held chroma lines of a group (its beats 4 to 7) also wait
for chroma rows 0 and 1 of the macroblock to the right, so 48 rows of one
macroblock and 42 of the next are held at once. A single buffer of 48 rows
would therefore stall for good, and the smoother keeps two.

The buffers are read in two cycles. The first registers one result for
every 16 slots of a buffer and one for the held lines, and the second ORs
the seven results into the beat for the formatter or into an operand of the
horizontal edge engine. Both stages stall while the formatter holds off a
beat, and a slot is freed when its beat enters the output register.

Reconstruction
--------------

This section gives the arithmetic of every sample. ``>>`` is an arithmetic
shift right (rounding towards minus infinity), and ``sat(x, lo, hi)`` limits
x to the range lo to hi. ``sat12`` is sat(x, -2048, 2047) and ``sat10`` is
sat(x, -512, 511).

Quantizer
~~~~~~~~~

Let m be ``MQUANT`` (0 taken as 1) and h be ``HALFQP`` of the macroblock.

* Step of the AC coefficients: dq = 2m + h.
* Step of the intra DC: dcstep = 2m for m of 1 or 2, 8 for m of 3 or 4,
  and m / 2 + 6 (integer division) for m of 5 and more.
* Step of the AC predictors: acstep = 2m + h - 1.
* Reciprocal: recip(s) = (262144 + s / 2) / s, in integers, for s from 1 to
  63.
* Rescaling of a value v from a neighbor's step s_n to the current step s_c:
  v when s_n = s_c, else sat12((v * s_n * recip(s_c) + 131072) >> 18).

DC values rescale with dcstep and AC values with acstep, as in SMPTE 421M.
Dequantization uses dq.

Scan orders
~~~~~~~~~~~

A block or sub-block of W columns and H rows (8x8, 8x4, 4x8 or 4x4, written
width by height) is stored by scan position n and read out in raster order
through one of four orders. Each maps n to a raster place (row, column).

* Frame order: the zigzag over the W x H grid. Diagonals d = row + column
  are taken from 0 to W + H - 2. Along an odd diagonal the row rises from
  max(0, d - W + 1) to min(d, H - 1); along an even one it falls from
  min(d, H - 1) to max(0, d - W + 1).
* Field order: the frame order of the transposed grid (H columns, W rows),
  with each place transposed back. It starts (0,0), (1,0), (0,1), (0,2),
  (1,1), (2,0) on an 8x8 block.
* Horizontal order: row-major, n = row * W + column.
* Vertical order: column-major, n = column * H + row.

The order is chosen per block:

.. list-table::
   :header-rows: 1

   * - Block
     - Order
   * - intra, ``ACPRED`` set
     - horizontal when predicted from the top, vertical when predicted from
       the left
   * - intra, ``ACPRED`` clear, luma of a ``FIELDTX`` macroblock
     - field
   * - intra otherwise
     - frame
   * - inter, luma of a ``FIELDTX`` macroblock
     - field, over the sub-block
   * - inter otherwise
     - frame, over the sub-block

These orders are this unit's own. They are not the tables of SMPTE 421M;
matching those is an open item of the project.

A subdivided inter block carries its sub-blocks in one position range. For
8x4 (two sub-blocks 8 wide and 4 high, top then bottom) and 4x8 (two
sub-blocks 4 wide and 8 high, left then right), position p belongs to
sub-block p / 32 at index p mod 32. For 4x4 (top left, top right, bottom
left, bottom right) it belongs to sub-block p / 16 at index p mod 16. Each
sub-block sits at its place in the 8x8 raster. Positions beyond a
sub-block's size are ignored.

Neighbors and DC prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Prediction applies to intra blocks only. Each intra block has a top
neighbor A, a top-left neighbor B and a left neighbor C:

.. list-table::
   :header-rows: 1

   * - Block
     - A (top)
     - B (top left)
     - C (left)
   * - 0
     - block 2 of the macroblock above
     - block 3 of the macroblock above left
     - block 1 of the macroblock to the left
   * - 1
     - block 3 of the macroblock above
     - block 2 of the macroblock above
     - block 0
   * - 2
     - block 0
     - block 1 of the macroblock to the left
     - block 3 of the macroblock to the left
   * - 3
     - block 1
     - block 0
     - block 2
   * - 4, 5
     - the same block of the macroblock above
     - the same block of the macroblock above left
     - the same block of the macroblock to the left

A neighbor is available when it lies in the picture and its macroblock is
intra. An unavailable neighbor has DC 0 and AC values 0. The neighbors' DC
values are first rescaled from their macroblock's dcstep to the current one.

* With A and C available: the block is predicted from the left when
  ``|A - B| <= |B - C|``, and from the top otherwise. A tie therefore goes
  to the left, as in SMPTE 421M.
* With only A available: from the top. With only C, or with neither: from
  the left.

The DC predictor is the DC of the chosen neighbor, and the reconstructed
quantized DC is sat12(DC differential + predictor).

A block's reconstructed DC must reach the next block's direction decision at
most two cycles after its DC differential reaches the predictor. The two
beats by which the link input delays coefficients behind the header give the
time to rescale the neighbors from other macroblocks, so no multiplier sits
in that loop.

AC prediction
~~~~~~~~~~~~~

When ``ACPRED`` is set, the first row (raster places (0, 1) to (0, 7)) of a
block predicted from the top gets the top neighbor's first-row AC values
added, and the first column ((1, 0) to (7, 0)) of a block predicted from the
left gets the left neighbor's first-column AC values. The neighbor's values
are rescaled from its acstep to the current acstep, and each sum is
saturated with sat12. The unit keeps, for every intra block, its reconstructed quantized DC,
first row and first column (after prediction), and its macroblock's m and h.
An inter macroblock leaves its blocks unavailable.

A first-column value is written into the left-neighbor registers one cycle
after its row is predicted, from the registered lane 0. Because every block
sends its eight rows in order, an entry is read again eight rows later at the
earliest, and a block counts as finished for the rescaling of the next
macroblock's left neighbors only once its last write has landed. An assertion
in the RTL, checked in every bench run, holds that no row reads an entry
whose write is still pending.

Dequantization
~~~~~~~~~~~~~~

The reconstructed quantized DC of an intra block becomes sat12(DC * dcstep).
Every other level L (the AC of intra blocks, and every coefficient of inter
blocks, position 0 included) becomes sat12(L * dq) with the uniform
quantizer, and sat12(L * dq + sign(L) * m) with ``NONUNIFORM``. A level of 0
stays 0.

Inverse transform
~~~~~~~~~~~~~~~~~

The 8-point and 4-point matrices are

::

   T8 = [ 12  12  12  12  12  12  12  12 ]    T4 = [ 17  17  17  17 ]
        [ 16  15   9   4  -4  -9 -15 -16 ]         [ 22  10 -10 -22 ]
        [ 16   6  -6 -16 -16  -6   6  16 ]         [ 17 -17 -17  17 ]
        [ 15  -4 -16  -9   9  16   4 -15 ]         [ 10 -22  22 -10 ]
        [ 12 -12 -12  12  12 -12 -12  12 ]
        [  9 -16   4  15 -15  -4  16  -9 ]
        [  6 -16  16  -6  -6  16 -16   6 ]
        [  4  -9  15 -16  16 -15   9  -4 ]

For a (sub-)block D of W columns and H rows, the row pass gives
E = (D * TW + 4) >> 3, that is E[i][j] = (sum over k of D[i][k] * TW[k][j] +
4) >> 3, and the column pass gives R[i][j] = (sum over k of TH[k][i] *
E[k][j] + c + 64) >> 7, where c is 1 for i of 4 and more when H is 8, and 0
otherwise. E is kept exact (16 bits hold it), and each R is saturated with
sat10.

Overlap smoothing
~~~~~~~~~~~~~~~~~

Smoothing works on the transform's output (before the offset of 128) of intra
macroblocks, in picture lines. For a ``FIELDTX`` macroblock, row i of blocks
0 and 1 is line 2i and row i of blocks 2 and 3 is line 2i + 1; otherwise
rows of blocks 0 and 1 are lines 0 to 7 and rows of blocks 2 and 3 lines 8
to 15. Chroma is never field-transformed.

An edge is smoothed with four samples a, b | c, d across it, b and c next to
the edge:

::

   a' = sat10(( 7a           +  d + r1) >> 3)
   b' = sat10((-a + 7b +  c  +  d + r2) >> 3)
   c' = sat10(( a +  b + 7c  -  d + r1) >> 3)
   d' = sat10(( a           + 7d + r2) >> 3)

with r1 = 4 and r2 = 3 at an even place k along the edge, and r1 = 3 and
r2 = 4 at an odd one. For a vertical edge k is the line within the
macroblock; for a horizontal edge it is the column within the macroblock.

A macroblock is smoothable when it is intra, its ``OVERLAP`` is set and
``MODE.OVERLAP_EN`` is set. The edges are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Samples
     - Smoothed when
   * - vertical, inside the luma
     - columns 6, 7 | 8, 9 of lines 0 to 15
     - the macroblock is smoothable
   * - vertical, between macroblocks
     - columns 14, 15 of the left macroblock | 0, 1 of the right one (chroma
       columns 6, 7 | 0, 1), every luma and chroma line
     - both are smoothable
   * - horizontal, inside the luma
     - lines 6, 7 | 8, 9 of columns 0 to 15
     - ``HSMOOTH`` is set, the macroblock is smoothable and not
       ``FIELDTX``
   * - horizontal, between macroblock rows
     - lines 14, 15 (chroma 6, 7) of the macroblock above | 0, 1 of the one
       below, every column
     - ``HSMOOTH`` is set, both are smoothable, and neither is ``FIELDTX``

Every vertical edge is smoothed before any horizontal one, so a corner sample
takes both. The edges of the picture are never smoothed.

The reference decoder smooths no horizontal edge in interlaced frame
pictures, which is why ``HSMOOTH`` resets to 0. With ``HSMOOTH`` set, the
edge between macroblock rows is still left alone wherever either macroblock
is field-transformed: within one field it would need lines 12 to 15 of the
macroblock above, and the unit holds only two lines.

Output samples
~~~~~~~~~~~~~~

An intra sample is sat(x + 128, 0, 255) of its smoothed value x. An inter
sample is its transform output. The output order is that of the interface
document.

Memories
--------

The ten macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Each holds two words
for each of 128 macroblock positions, which covers rows of 2,048 pixels.
Address 2c + w holds word w of column c.

.. list-table::
   :header-rows: 1

   * - Instances
     - Contents of each position
   * - ``u_pred_ram_0`` to ``u_pred_ram_3``
     - block 2, 3, 4 and 5 of the macroblock above: reconstructed DC (12
       bits), first-row AC (7 x 12 bits), m (5 bits), h and an intra flag
   * - ``u_ovl_ram_0`` to ``u_ovl_ram_2``
     - luma lines 14 and 15 of the macroblock above (32 samples of 10 bits),
       smoothed across vertical edges, and the macroblock's ``INTRA``,
       ``OVERLAP`` and ``FIELDTX``
   * - ``u_ovl_ram_3`` to ``u_ovl_ram_5``
     - chroma lines 6 and 7 of the macroblock above (2 x 16 samples of 10
       bits)

The six smoother macros share one address and act as one 384-bit memory.
Every macro lies 400 to 900 um from the logic band that reads it, and
``u_ovl_ram_5`` sits in the west column, away from the other five. So every
wrapper has one more register stage each way (``STAGES`` = 1), placed between
the macro's port registers and the band, and all ten keep one latency. The
first placement showed why: with the read data selected straight from the
port registers, the predictor's above-row load missed by 1.8 ns.

The macro's clock-to-output at the slow corner is 5.2 to 5.4 ns of the
7.518 ns period, so read data is captured by a register beside each output
pin, with no logic ahead of it. Address, data and enables come from registers
in the wrapper. ``A_CLK`` and ``A_BIST_CLK`` are on one clock net, because
the Liberty times ``A_DOUT`` from ``A_CLK`` only. The bit masks are tied to
all ones and ``A_DLY`` to 1.

.. list-table:: SRAM wrapper ``irec_sram``
   :header-rows: 1

   * - Port
     - Meaning
   * - ``req``, ``write``, ``addr[7:0]``, ``wdata[63:0]``
     - an access, registered in the wrapper
   * - ``rdata[63:0]``
     - read data: a read sampled by the wrapper at clock edge k can be
       sampled from ``rdata`` at edge k + 3 + 2 x ``STAGES``, and it holds
       until the next read returns
   * - ``bist_mode``, ``bist_req``, ``bist_write``, ``bist_addr[7:0]``,
       ``bist_value``
     - the BIST port: mode, access and the data background (all zeros or all
       ones)
   * - ``bist_check``, ``bist_clear``, ``bist_fail``
     - compare a returned read with the background, clear and read the sticky
       fail flag

Memory BIST
~~~~~~~~~~~

``irec_bist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) on the ten macros in parallel, through their BIST ports at the
core clock. It raises ``bist_mode`` one cycle after the functional ports
have gone quiet, waits one cycle before the first access, and after the last
compare waits one cycle with no access before lowering ``bist_mode``. Each
wrapper compares its own read data beside the macro, so no 64-bit bus crosses
the die.

Clocks, resets and test
-----------------------

``clk_core`` enters at the centre of the south edge. Its tree has a trunk of
sg13g2_buf_16 at about 500 um spacing north to the centre of the logic band,
with branches east and west along the band. The macros and the port
registers in their channels branch from the base of the trunk, through a
buffer of their own, so that the trunk's edge stays sharp. Each clock gate is
copied once for every 400 um region that its registers occupy, and the copies
take their clock one trunk stage early through a tree of their own. The
registers on the paths of the ``clk_core`` ports (the coefficient link at the
west edge, the two fetch bus stages, the sample link at the east edge, and a
few reset and link registers in the corridor) hang on branches of their own,
one a group, each a chain of sg13g2_buf_16 from beside the trunk with delay
cells ahead of it. The delay cells bring each group to within 0.1 ns of the
estimated mean arrival of all ``clk_core`` registers, since every port
register must stay within 0.5 ns of that mean, and the builder's own tree
reached the ends of the band up to 0.63 ns after it (run F18). Repeated
clock wire costs about 0.5 ns/mm at the slow corner. On the planned core the
farthest registers were about 2.3 mm from the pin, which gave a planned
insertion delay of 2.6 ns against the limit of 3.0 ns. On the core of 3,243 x
1,621 um they lie about 3.1 mm away (1.6 mm north, 1.5 mm along the band), so
about 1.55 ns of wire and 1.2 ns of gates and clustering leave little margin
under 3.0 ns. The macros' clocks arrive about 0.5 ns
before their port registers, which pays for the macro's data-input hold (0.5
to 1.05 ns at the slow corner) and adds margin to the read path.

Clock gates (``irec_clock_gate``, the kit's sg13g2_slgcp_1) switch off the
large register arrays of a unit while it has no macroblock, and the BIST
controller while no BIST runs. ``test_mode`` drives their test enable, so
every gate is open in test.

``pclk`` drives only the register file, the ``pclk`` side of the
synchronizers and its own scan chain. Every signal that crosses between the
clocks passes a two-flop synchronizer (``irec_sync``), or is held stable
while a synchronized handshake says so:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Scheme
   * - configuration request, acknowledge
     - core, APB
     - synchronizer
   * - ``WIDTH`` and ``MODE`` values
     - APB
     - copy registers loaded as the acknowledge rises, with no reset, read
       on the synchronized acknowledge
   * - BIST request, answer and grant
     - APB, core
     - synchronizer each; the grant settles a cycle before the answer rises
   * - busy, BIST run, done, fail, core in reset
     - core
     - synchronizer each
   * - BIST fail flags
     - core
     - synchronizer each; every flag settles a cycle before done rises

Each crossing has a ``set_max_delay`` of 7.5 ns with hold removed.

The fetch pipeline has no reset and sits on an ungated branch of
``clk_core``. Scan is mux-D, with chains that never mix clocks. ``test_mode``
forces every clock gate open and takes every asynchronous reset from its
port, bypassing the reset synchronizers.

Floorplan
---------

The core area is the sum of the ten macros (931,805 um2) and the synthesized
standard-cell area, divided by 0.54, in a 2:1 rectangle with the long side
east-west. The floorplan script derives it from the synthesized area. With the
synthesis of commit cbbf3a1 (1,907,482 um2 of cells once the mapper's buffers
are removed, tie cells included), that is 5.26 mm2, a core of 3,243 x 1,621
um. The plan's estimate of 700,000 um2 of cells gave 2,460 x 1,230 um. The
macro columns take the southern 994 um, so the logic band is about 618 um deep
and the centre corridor 1,434 um wide.

The channels between the macros are 200 um wide, not the plan's 100 um. Each
channel holds the port registers of the two macros that face it (152 a macro),
and about 300 of their nets leave it, nearly all through the corridor mouth,
because the logic that they serve lies in the corridor and the band. A 100 um
mouth gives about 400 horizontal tracks on Metal3 and Metal5, which the first
global routes overflowed (run record G1 to G3). The synthesized cells take
about 3.3 times the plan's area, so the logic may also fill each channel
between its two rows of port registers, which brings the band and corridor
down from 66% to 58% after placement. The outer lanes hold no logic: the
macros block Metal1 to Metal4 and Metal5 runs east-west, so no signal
crosses a column north-south, and every net of a cell in a lane would have
to go round a column (run record G4 to G7).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Logic band
     - the northern part above the macro columns, full width
     - link input, inverse scan and predictor in the west, smoother and
       formatter in the east, fetch bus stages at a third and two thirds of
       the width
   * - Macro columns
     - 120 um in from the west and east edges, from the south edge up
     - five macros each, stacked from the south edge: MX, a 200 um channel,
       R0 and MX back to back one row (3.78 um) apart, a 200 um channel, R0
       and MX back to back one row apart, the last facing the logic band;
       abutting, the kit's SRAM breaks M2.b and NW.b1 on the shared edge
   * - Outer lanes
     - the 120 um between each column and its edge
     - the nets of the channels' outer mouths, rising to the band
   * - Centre corridor
     - between the two columns
     - the transform in its northern part, under the middle supply taps; the
       register file, BIST controller, clock and reset entry and test logic
       in the south, with the APB and scan pins

The west column holds ``u_pred_ram_0`` to ``u_pred_ram_3`` and
``u_ovl_ram_5``; the east column holds ``u_ovl_ram_0`` to ``u_ovl_ram_4``.
The macros' pins are all on one long edge, so each macro faces a channel or
the logic band, and each channel serves the two macros that face it. Each
channel drains at both ends, to its outer lane and to the corridor. Metal1
to Metal4 are blocked over the macros, so every west-east signal (the
datapath and the 146-bit fetch bus) runs in the logic band.

Pins are placed by edge: the coefficient link and the fetch bus input on the
west, the sample link and the fetch bus output on the east, APB, scan, the
clocks and resets on the south, and the supply on the north.

Power grid
----------

Metal1 follows the cell rails. TopMetal1 straps, 18 um wide in VDD and VSS
pairs about 108 um apart, run north-south over the whole core and join the
rails by stacked vias of at most 11 cuts a layer, so that the stacks block
no more Metal2 to Metal4 tracks than narrower straps would. Metal5 straps run east-west
across each macro to reach its Metal4 supply pins, and more sparsely over
the logic. TopMetal2 is left to the chip. The supply enters at five taps per
rail from the chip's TopMetal2 along the north edge, at a tenth, three
tenths, half, seven tenths and nine tenths of the width, each a TopMetal1 pin
of the block.

The limit is 2% static drop at 1.25 times power-virus power. Drop is linear
in current, so the limit at the simulated power is 1.6%, 19.2 mV at the
typical corner's 1.2 V. This block is the only level below the chip's own
grid, and the chip's TopMetal2 share of the drop comes on top.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup uncertainty
     - 3% of each period (0.226 ns on ``clk_core``, 0.6 ns on ``pclk``)
   * - Hold uncertainty
     - 50 ps
   * - Input delay
     - coefficient link 3.4 ns, ``smp_ready`` 3.0 ns, fetch bus 3.8 ns, APB
       8 ns
   * - Output delay
     - sample link 3.0 ns, ``coef_ready`` 3.4 ns, fetch bus 3.8 ns, APB 8 ns
   * - Test modes
     - every clock at 40 ns, every port 12 ns in and out
   * - Port driver and load
     - sg13g2_buf_4, 20 fF
   * - Crossings
     - ``set_max_delay`` of 7.5 ns
   * - Clock insertion delay
     - at most 3.0 ns, planned 2.6 ns
   * - Static IR drop
     - 1.6% of the supply at power-virus power
   * - Throughput
     - one fully coded macroblock every 192 cycles

=====================================
Perceptual difference engine (PDE)
=====================================

The PDE compares a reference and a test video stream pixel by pixel in an HDR colour space. For every pixel pair
it gives an 8-bit overlay code of the colour difference ΔE ITP (Recommendation ITU-R BT.2124), and for every
64x64 tile of a frame it sends pooled statistics of ΔE and of three contrast-sensitivity bands. It is one flat
sky130hd block (``pde_top``) of about 75,000 cells and ten SRAM macros (the plan estimated 38,000). The core domain runs at 89.1 MHz
(``core_clk``, 11.223 ns) and takes one pixel pair in every cycle, 1,000 pairs per 1,000 cycles sustained. The
register port runs on an asynchronous 50 MHz ``ctrl_clk``.

Ports, registers, streams and resets are specified in the interface specification. This document gives the
function, the number formats, the pipeline, the memories and the physical design.

Units
=====

The core domain is one pipeline from the video pins on the south edge to the overlay pins on the west edge. The
filter bank and the pooling unit branch off it and have no latency bound.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Instance
     - Module
     - Function
   * - ``u_vi``
     - ``video_input``
     - Input registers, pairing of reference and test beats, alignment checks, frame and line counters against
       the committed size, engine state, commit loading and the parameter bus
   * - ``u_tf``
     - ``transfer_function``
     - Reads the curve macros (port 0 for the reference pixel, port 1 for the test pixel) and interpolates
       linear light. Serves curve accesses from the register block while the engine is stopped
   * - ``u_conv_ref``, ``u_conv_tst``
     - ``color_conversion``
     - RGB to LMS, inverse PQ by ``PQ_SEGMENTS`` piecewise-linear segments held in logic, L'M'S' to ICtCp
   * - ``u_diff``
     - ``difference_unit``
     - Plane differences with the BT.2124 weighting (T = Ct/2), clipping, squares, square root, the 720 scale
       into the ΔE register, the overlay quantizer and the overlay output registers
   * - ``u_csf``
     - ``csf_filter_bank``
     - Decimation to half, quarter and eighth scale, a 3x3 band filter at each scale, band energy with a
       register-set gain
   * - ``u_pool``
     - ``tile_pooling``
     - Per-tile saturating sums of ΔE and of each band, ΔE maxima, tile records, a 16-word queue and the tile
       stream master
   * - ``u_regs``
     - ``register_block``
     - Register port slave, control-domain registers, every crossing between the clocks, core-domain status and
       counters, interrupt
   * - ``u_core_rst``, ``u_ctrl_rst``
     - ``reset_sync``
     - Asynchronous assertion and two-flop synchronous release of each reset, bypassed by ``test_mode``

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x32``, ``sram_512x32``, ``clock_gate``
and ``sync_2ff``. Datapath registers have no reset. Only valid bits, counters, state and control flags are reset.
Crossing data registers and the flip-flops that drive SRAM pins have no reset, so that a reset never changes a
value that the other domain or a macro is sampling.

The parameter ``PQ_SEGMENTS`` sets the number of inverse-PQ segments per table. 64 is the built value, and 128
and 256 are accepted with the same throughput and latency.

Number formats
==============

Every value below is bit accurate, and the reference model implements exactly these formulas. Shifts of signed
values are arithmetic (towards minus infinity). ``sat(x, lo, hi)`` clamps.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Quantity
     - Format
     - Meaning
   * - Curve word
     - 32 bit
     - slope in [31:20] (unsigned 12), base in [19:0] (unsigned 20)
   * - Linear light R, G, B
     - unsigned 20
     - 2^20 is 10,000 cd/m2
   * - L, M, S
     - unsigned 20
     - same scale as linear light, at most 2^20 - 1
   * - L', M', S'
     - unsigned 14
     - PQ signal, 16383 is 1.0
   * - I
     - unsigned 14
     - 16383 is 1.0
   * - Ct, Cp
     - signed 17, signed 18
     - 16383 is 1.0
   * - cI, cT, cP
     - signed 16
     - clipped plane differences, within -16383 to 16383
   * - ΔE register ``de``
     - unsigned 16
     - 1/16 ΔE ITP, at most 19,951
   * - Overlay code
     - unsigned 8
     - 1/8 ΔE ITP, 255 for 31.875 and above
   * - Band energy
     - unsigned 16
     - saturating at 65,535
   * - Tile sums
     - unsigned 24
     - saturating at 2^24 - 1

Transfer function
-----------------

Each curve macro holds 256 words for one channel, one word for each segment of four codes. For a 10-bit code
``c`` with ``i = c[9:2]`` and ``f = c[1:0]``, word ``i`` gives::

   Y = min(base_i + ((slope_i * f) << 2), 2^20 - 1)

The curve is software's choice (PQ, HLG or BT.1886 to linear light). Each segment is exact at its first code
(``base``) and its last code (``base + 12 * slope``).

RGB to LMS
----------

The matrix is the one of ITU-R BT.2100 (ICtCp colour representation) in 12-bit fixed point, over two stages::

   L = (1688 R + 2146 G +  262 B + 2048) >> 12
   M = ( 683 R + 2951 G +  462 B + 2048) >> 12
   S = (  99 R +  309 G + 3688 B + 2048) >> 12

Inverse PQ by segments
----------------------

``SUB = PQ_SEGMENTS / 16`` segments cover each of 16 octaves, and ``K = log2(SUB)`` (2, 3 or 4). For a 20-bit
``Y`` with its leading one at bit ``p`` (``p = 0`` for ``Y = 0``):

* octave ``o = max(0, p - 4)``, window width ``w = max(5, o + 4)``
* ``sub = Y[w-1 : w-K]``, offset ``Y[w-K-1 : 0]`` of width ``n = w - K``
* ``frac`` (12 bit) is the offset shifted left by ``12 - n``, or right by ``n - 12`` when ``n > 12``
* segment ``seg = o * SUB + sub``, start ``y0 = (o <= 1 ? 32 * o : 2^(o+4)) + sub * 2^n``, end ``y1 = y0 + 2^n``

Octave 0 covers [0, 32), octave 1 [32, 64) and octave ``o >= 2`` covers [2^(o+4), 2^(o+5)). The table holds
``base = E(y0)`` and ``slope = E(y1) - E(y0)`` (14 bit each, slope never negative), with
``E(y) = round_half_up(16383 * PQ(y / 2^20))`` and PQ the inverse EOTF of ITU-R BT.2100 (PQ system reference
non-linear transfer functions), using x = 1.0 for ``y = 2^20``. The table is a combinational module
(``pq_segment_table``) generated from this formula by the model's table generator. The lookup stage registers
``base``, ``slope`` and ``frac``, and the next stage forms::

   L' = base + ((slope * frac + 2048) >> 12)

ICtCp
-----

Over two stages, with the BT.2100 ICtCp coefficients::

   I  = (L' + M' + 1) >> 1
   Ct = ( 6610 L' - 13613 M' +  7003 S' + 2048) >>> 12
   Cp = (17933 L' - 17390 M' -   543 S' + 2048) >>> 12

Difference and ΔE ITP
---------------------

BT.2124 weights T as Ct/2::

   dI = I_ref - I_tst      dT = (Ct_ref - Ct_tst) >>> 1      dP = Cp_ref - Cp_tst
   cI = sat(dI, -16383, 16383)   cT = sat(dT, -16383, 16383)   cP = sat(dP, -16383, 16383)
   sum = cI^2 + cT^2 + cP^2                    (30 bit)
   s   = floor(sqrt(sum))                      (15 bit)
   de  = (s * 45) >> 6                         (16 bit)
   overlay code = min(255, de >> 1)

The factor 45/64 is 720 x 16 / 16383 to within 0.01%, so ``de`` counts 1/16 of a ΔE ITP unit. The largest sum is
3 x 16383^2, so ``s`` is at most 28,376 and ``de`` at most 19,951. The overlay code is a fixed field of ``de``
(bits [8:1], saturated). Bit 0 of ``de`` is the guard bit, which is live in A0 because ``de`` feeds the pooling
unit whole. A1 rounds with it (section Revision A1).

Filter bank
-----------

The filter bank takes ``cI``, ``cT`` and ``cP`` of every processed pair. For a frame of ``W`` by ``H`` pixels,
scale ``s`` has ``Ws = W >> s`` columns and ``Hs = H >> s`` rows. The half scale (S1) carries I only, and the
quarter (S2) and eighth (S3) scales carry I, T and P::

   a1(r,c)  = (cI(2r,2c) + cI(2r,2c+1) + cI(2r+1,2c) + cI(2r+1,2c+1)) >>> 2          signed 16
   a2I(r,c) = (a1(2r,2c) + a1(2r,2c+1) + a1(2r+1,2c) + a1(2r+1,2c+1)) >>> 5          signed 12
   a2T(r,c) = (sum over the 4x4 full-resolution block of (cT >>> 4)) >>> 5           signed 10
   a2P(r,c) = (sum over the 4x4 full-resolution block of (cP >>> 4)) >>> 5           signed 10
   a3X(r,c) = (sum of the 2x2 a2X of the block) >>> 2,  X in I, T, P                 signed 12, 10, 10

At each scale the band filter for a plane is ``f = 8 x(r,c) - (sum of the 8 neighbours)``, and the band energy
of a sample is::

   e_s(r,c) = min(65535, ((sum over the planes of |f_X|) * gain_s) >> 4)

``gain_s`` is the 8-bit GAIN field of the scale. Each scale presents at most one sample per cycle on its output
bus (``band<s>_valid``, ``_x``, ``_y``, ``_energy``, ``_frame``).

Tile pooling
------------

Pooling keeps four kinds of tile. Kind 0 is ΔE at full resolution in 64x64 tiles, and kinds 1 to 3 are the band
energies of S1, S2 and S3 in tiles of 32x32, 16x16 and 8x8 samples. Every kind therefore tiles the frame on the
same 64x64 pixel grid. Tile ``(tx, ty)`` covers columns ``tx*T`` to ``min((tx+1)*T, Ws) - 1`` and rows
likewise, so the tiles of the last column and row can be partial. ΔE tiles keep the saturating 24-bit sum and the
16-bit maximum of ``de``, and band tiles keep the saturating 24-bit sum of ``e_s``. A record is queued when the
bottom-right sample of its tile arrives. One accumulator set per tile column (at most 30) serves each kind. A
1920x1080 frame gives 30 x 17 tiles of each kind, 2,040 records and 4,590 words, against about 2.07 million
cycles of video.

``tile_pooling`` also has an output ``acc_saturated``, a one-cycle pulse when any sum saturates. It is left open
in A0 and used by A1.

Pipeline
========

Edge E0 is the edge that transfers a pixel pair and loads the input registers. The overlay code of the pair
leaves the output registers at E19, so the overlay latency is 19 cycles against the limit of 22.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Unit
     - Registered at this edge
   * - E0
     - ``u_vi``
     - input registers (RGB of both pixels, valid, sof, eol, eof)
   * - E1
     - ``u_tf``
     - curve macros sample their addresses, driven straight from the E0 registers
   * - E2
     - ``u_tf``
     - curve words, read out after the falling edge of the E1 cycle
   * - E3
     - ``u_tf``
     - interpolated linear R, G, B
   * - E4, E5
     - ``u_conv_*``
     - LMS
   * - E6
     - ``u_conv_*``
     - inverse-PQ lookup (base, slope, frac of L, M and S)
   * - E7
     - ``u_conv_*``
     - L', M', S' (multiply-add)
   * - E8, E9
     - ``u_conv_*``
     - I, Ct, Cp
   * - E10
     - ``u_diff``
     - clipped differences cI, cT, cP, also sent to the filter bank
   * - E11
     - ``u_diff``
     - squares
   * - E12
     - ``u_diff``
     - sum of squares
   * - E13 to E16
     - ``u_diff``
     - square root
   * - E17
     - ``u_diff``
     - ``de``, also sent to the pooling unit
   * - E18
     - ``u_diff``
     - overlay code (quantizer)
   * - E19
     - ``u_diff``
     - ``m_ovl_tdata``, ``m_ovl_tvalid``, ``m_ovl_tuser``, ``m_ovl_tlast`` at the west pins

The markers (valid, start of frame, end of line, end of frame) travel with the data. The plan's step table adds to
20 because it counts the input registers as a step of their own after the transfer. Here the edge that transfers
the pair is the edge that loads the input registers, so that step takes no cycle, and every other step keeps its
cycles: transport to the curve macros (E1), curve read (E2), interpolation (E3), LMS (2), lookup (1), multiply-add (1), ICtCp (2), differences and
squares (2), sum (1), square root (4), 720 scale (1), quantizer (1) and transport to the west pins (1). None of the
three spare cycles is used. The lookup and the multiply-add keep one stage each, as planned.

The E0 registers stand at the south pins and drive the curve macro addresses across a full cycle. The curve read
uses half a cycle (section Clocking). The E18 to E19 stage carries the code from the difference unit at the east
end of the curve row back to the west pins.

Frames and boundaries
=====================

Frames are 64 to 1920 pixels wide and 64 to 2048 lines high, both multiples of 8, so every scale has at least 8
columns and 8 rows and a whole number of each. The size comes from the committed FRAME_SIZE. The engine counts
pixels against it, so it knows the last line of a frame without waiting for the next start of frame.

At every scale the band filter replicates the edge: neighbour coordinates are clamped into ``[0, Hs-1]`` by
``[0, Ws-1]``. The output for centre row ``r`` is made when row ``r+1`` of that scale is complete, so completing
row 0 makes no output. When the last row ``Hs-1`` is complete, the bank outputs row ``Hs-2`` and row ``Hs-1``
together, column by column, row ``Hs-2`` first in each column, from the same three rows. Columns work the same way
within a row, column ``Ws-2`` first. The input rate
leaves room for the double output: S1 samples arrive at most one in two cycles, S2 one in four and S3 one in
eight.

Every band sample of a frame is therefore out within the frame's own last line plus the pipeline depth, and a
frame of any size can follow the last line of any other with no gap. The plan let the last row of each scale be
filtered while the next frame's first rows arrived. A 1920-wide frame followed by a narrower one breaks that,
because the flush of the wide last row outlasts the narrow frame's first row and both use the same history words
and band bus.

Each unit loads its own copy of the frame parameters (width, height, gains, frame number) from the parameter bus
when its own first sample of a frame arrives, so a frame is finished with the set it started with.

Memories
========

The ten macros are sky130 SRAMs with one read-write and one read port. The line memories use port 0 only. Their
port 1 is tied off (``clk1`` low, ``csb1`` high, address 0) but its pins still need routing access for the ties.
Each macro supports one access per port per cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 28 30

   * - Instances
     - Macro
     - Words used
     - Word and address
     - Accesses
   * - ``u_curve_r``, ``u_curve_g``, ``u_curve_b``
     - 256x32 (1 kB)
     - 256
     - curve word of segment ``c[9:2]``
     - port 0 reads for the reference pixel and port 1 for the test pixel, one each per pair. Curve accesses
       from the register port use port 0 only while the engine is stopped
   * - ``u_acc_i``
     - 512x32 (2 kB)
     - W/4 (480)
     - half-scale pair sums ``cI + cI`` of the even line, even half-column in [15:0], odd in [31:16], address
       ``x >> 2``
     - one in 4 cycles (written on even lines, read on odd lines)
   * - ``u_acc_c``
     - 512x32
     - W/4 (480)
     - 4-line partial sums of ``cT >>> 4`` in [31:16] and ``cP >>> 4`` in [15:0], address ``x >> 2``
     - a read and a write in 4 cycles
   * - ``u_hist_s1_a``, ``u_hist_s1_b``
     - 512x32
     - W/4 (480)
     - ``a1`` of half-scale rows n-1 (a) and n-2 (b), even half-column in [15:0], odd in [31:16]
     - 2 in 4 cycles each (read a and b, then write the new word to a and the old a to b)
   * - ``u_hist_s2_a``, ``u_hist_s2_b``
     - 512x32
     - W/4 (480)
     - quarter-scale rows n-1 (a) and n-2 (b), I in [31:20], T in [19:10], P in [9:0]
     - 2 in 4 cycles each
   * - ``u_hist_s3``
     - 512x32
     - 2 x W/8 (480)
     - eighth-scale rows n-1 and n-2, row ``r`` at ``(r % 2) * 256 + c``, fields as S2
     - 3 in 8 cycles (read rows n-1 and n-2, write row n over n-2)

Every access schedule stays below one access per cycle, so no line memory needs a second port, and no access of
one frame meets an access of the next (section Frames and boundaries).

Curve reads are half-cycle reads: the macro samples the address at a rising edge, its data is valid after the
falling edge of the same cycle, and the reading unit captures it at the next rising edge.

Every data, address, write mask, chip select and write enable input of both ports of the ten macros is held to
0.5 ns of slew at every corner, the SRAM library's own default_max_transition. The library's timing tables end at
0.04 ns of input slew, which no sky130hd driver meets at the slow corner, so the setup and hold figures at these
pins are extrapolated from the tables' last point and are estimates; 0.5 ns bounds how far. The cell that drives
each of these pins stands just outside the macro's halo at that pin: the driver itself where its net goes to one
macro only, otherwise a buffer for each macro. The limit is written into the flow's run-time copy of the SRAM
Liberty, which sign-off reads too, because OpenSTA's set_max_transition takes no pins.

Floorplan
=========

Core size
---------

The core is sized from the standard-cell area of the netlist that enters placement (scan flip-flops included,
before taps, spare cells and buffering) plus the macro area, at 46% utilization with macros counted, and an aspect
ratio of 3:2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area
   * - 3 x sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50 um
     - 0.572 mm2
   * - 7 x sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54 um
     - 1.992 mm2
   * - Standard cells entering placement (scan flip-flops included)
     -
     - 0.616 mm2
   * - Core at 46%: (0.616 + 2.564) / 0.46
     - 3,221 x 2,146 um
     - 6.913 mm2

The cell area is that of the synthesized netlist after scan replacement, as the floorplan script measures it
(74,935 cells at 64 segments, against the plan's estimate of 0.48 mm2 and 38,000 cells). Each 0.01 mm2 of cells
adds 0.0217 mm2 of core. Counting utilization without the macros would give a core of 2.33 by
1.55 mm, in which the macros would fill 71% and leave no pin channels.

Macro rows
----------

Data flows from the southwest to the east. Macro pins face the core and every macro has a halo of at least 30 um.
Port 0 pins of both macro types lie on the macro's south and west edges, and port 1 pins on its north and east
edges.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Row
     - Placement
     - Fit at the 3,221 um core
   * - Curve row
     - ``u_curve_r``, ``u_curve_g``, ``u_curve_b`` unrotated, x = 100 to 1,700 um, y from about 500 um. The
       reference pipeline runs below (port 0) and the test pipeline above (port 1)
     - 3 x 479.78 um plus two 80 um channels is 1,599 um. Channels are at least 80 um on all sides because
       each macro has pins on all four edges
   * - North row
     - ``u_hist_s1_a``, ``u_hist_s1_b``, ``u_hist_s2_a``, ``u_hist_s2_b`` unrotated (port 0 faces south),
       against the north and east core edges, top edge lowered to a routable height
     - 4 x 683.1 um and three 60 um gaps (twice the halo) take 2,912 um, which leaves 309 um at the west end
   * - South row
     - ``u_acc_i``, ``u_acc_c`` mirrored so that port 0 faces north, against the south and east core edges
     - 2 x 683.1 um and one 60 um gap take 1,426 um, from x = 1,725 um
   * - East edge
     - ``u_hist_s3`` unrotated (port 0 faces south), against the east edge, midway between the south and north
       rows
     - 416.5 um tall, with about 430 um to each row. A quarter turn would run its met4 pins across the met4
       direction, which left 318 spacing errors in a routed trial

The 309 um at the west end of the north row hold the 96 north pins at 2.76 um pitch (section Pins) and the register block. That
gap shrinks by 5.2 um for each 0.01 mm2 of cell area below the plan and grows as much above it. The filter bank fills the centre and east between the rows, the pooling unit sits on the east edge
below ``u_hist_s3`` beside the tile pins, and the register block and test logic take the northwest corner west of
the north row. Soft blockages keep logic out of the mouths of the macro channels. After global placement the wire
density of each channel is compared with its routing tracks before global routing starts (LHNN: Lattice Hypergraph
Neural Network for VLSI Congestion Prediction, section Feature Recovery).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 24 18

   * - Edge
     - Ports
     - Count
     - Span
     - Pitch
   * - South
     - ``core_clk`` at the southwest corner (x = 20.01 um), ``core_rst_n``, ``s_ref_*``, ``s_tst_*``
     - 70
     - x = 40 um to the middle of the die
     - at least 2.76 um (six met2 tracks)
   * - West
     - ``m_ovl_*``
     - 11
     - y = 950 to 1,250 um
     - at least 4.08 um (six met3 tracks)
   * - East
     - ``m_tile_*``
     - 35
     - the widest gap between the east edge's macros and their halos, 20 um in from each end (below
       ``u_hist_s3``)
     - at least 4.08 um (six met3 tracks)
   * - North
     - ``ctrl_clk``, ``ctrl_rst_n``, ``reg_*``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, in name order from west to east
     - 96
     - 262.2 um, ending 20 um west of the north row
     - 2.76 um exactly (six met2 tracks)

The north pins stand at one fixed pitch on met2, so that the chip's register and test wiring meets a regular row.
The plan's 2.5 um is not a multiple of the 0.46 um met2 track pitch, so 96 pins can't all stand on tracks at it;
six tracks, 2.76 um, is the nearest track pitch not below 2.5 um. The row then spans 95 x 2.76 = 262.2 um of the
309 um at the west end of the north row (section Macro rows), from x = 23.2 to 285.4 um at a 3,219.5 um core.
The other groups are spread by the pin placer next to their logic within their spans, at least six tracks apart.
Every signal pin stands on a track of its layer. ``scripts/check_floorplan.tcl`` holds each group to its edge,
span and pitch.

Signals route on met1 to met4. Met5 carries power only.

Clocking
========

``core_clk`` enters at the southwest corner and reaches every register and SRAM clock pin of the core through a
matched tree. A trunk runs from the pin to the centre of the core. From there an H-tree of seven levels branches
to 128 regions of 201 x 268 um. Each node of the H-tree has one ``clkinv_16`` for each of its two branches, so
every region driver sits behind the same number of stages and nearly the same length of wire. Trunk and H-tree
nets route on met3 and met4 at double width and spacing, and every path holds an even number of inverters.
Insertion delay must be at most 4.0 ns and skew at most 0.6 ns at the slow corner, over every register and SRAM
clock pin of ``core_clk``.

Below the H-tree every sink sees the same three stages:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layout
   * - Region driver
     - A ``clkinv_16`` at the centre of up to 24 loads of its region, fed by the last H-tree level
   * - Clock gate
     - Each ``core_clk`` gate is cloned for every leaf group of its registers in a region, and each clone
       stands beside the one leaf buffer that it drives. Ungated registers and SRAM clock pins have a balance
       buffer in this place
   * - Leaf buffer
     - A ``clkbuf_16`` at the centre of a leaf group, or of one SRAM clock pin. A leaf group holds up to 24
       registers whose box spans at most 220 um of width and height together (``CTS_LEAF_SPAN``)

The tree is then balanced against its latest leaf group. Clock gates step down from ``sdlclkp_4`` to
``sdlclkp_1``, balance buffers step through ``clkbuf`` and ``clkdlybuf4s`` sizes, and a leaf buffer with at most
12 registers spanning at most 180 um together (``CTS_STEP_SPAN``) may become a ``clkbuf_8``. Where that is not
enough, as in regions with few registers, a delay cell goes in front of the leaf buffer. No delay cell drives a
clock pin, so every register sees the sharp edge of a leaf buffer, and every clock pin stays within 150 ps of
slew at tt.

The two span bounds come from the final database of the previous tree (commit ad341de, sign-off's tt
parasitics), which held leaf groups of up to 24 registers with no span bound and missed the slew limit on 229
clock pins: ``clkbuf_16`` leaves spanning up to 250 um gave at most 137 ps, and 7 of the 118 wider ones 151 to
194 ps; ``clkbuf_8`` leaves of up to 12 registers within 200 um gave at most 129 ps, and 10 of the 39 wider ones
151 to 195 ps. The slew at ss was 1.5 to 1.7 times that at tt on every leaf.

Insertion budget
----------------

The budget below takes the cells' delays at ss (1.60 V, 100 C) from the Liberty with the constraints' 5% late
derate, and the wire loads from placement. The loads and delays are those of the clock tree stage's database on
the path to a median register.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 12 12

   * - Level
     - Cell
     - Drives
     - Load (pF)
     - Delay (ns)
   * - Clock port
     - ``buf_4`` (driving cell)
     - first trunk inverter
     - 0.045
     - 0.16
   * - Trunk, 2 stages
     - ``clkinv_16``
     - 1.32 mm, then 1.35 mm and the two root cells
     - 0.32, 0.37
     - 0.37, 0.49
   * - H-tree level 0
     - ``clkinv_16``
     - 0.81 mm
     - 0.25
     - 0.46
   * - Level 1
     - ``clkinv_16``
     - 0.55 to 0.62 mm
     - 0.20
     - 0.33
   * - Level 2
     - ``clkinv_16``
     - 0.40 to 0.45 mm
     - 0.16
     - 0.27
   * - Levels 3 to 6
     - ``clkinv_16``
     - 0.27 to 0.10 mm
     - 0.04 to 0.14
     - 0.12 to 0.23 each
   * - Region driver
     - ``clkinv_16``
     - up to 24 gates and balance buffers
     - 0.07 to 0.20
     - 0.11 to 0.24
   * - Clock gate
     - ``sdlclkp_4``
     - one leaf buffer
     - 0.01
     - 0.38
   * - Leaf buffer
     - ``clkbuf_16``
     - up to 24 registers
     - 0.04 to 0.09
     - 0.29 to 0.32

Every sink sees 13 stages after the port: two of trunk, seven of H-tree, the region driver, the gate or balance
buffer and the leaf buffer. The median register's path sums to 3.81 ns, and the latest leaf group before balance
to 3.94 ns. Balance brings every other sink to within 0.4 ns below it. This leaves no margin for routing, whose
detours add to the wire, so the routed figure is the one that counts (README). An earlier tree, whose nodes each
drove both branches with one cell, took 4.68 ns on its latest path (0.56 ns at the root alone, with 0.42 pF), and
a tree of ``clkbuf_16`` with a spine and delay cells reached 6.2 ns after routing.

SRAM clock pins are balanced with the registers that capture their half-cycle read data. The half cycle is
5.61 ns. The macro's timing model gives data 0.38 to 0.53 ns after the falling edge, 0.58 ns with a 10% derate,
which leaves about 4.7 ns for the wire to the capture registers, their setup and the 0.34 ns setup uncertainty.
This figure is an estimate, because the macros have a typical-corner timing model only.

``ctrl_clk`` has a local tree in the northwest, over the register block, built by the tree builder with clusters
of up to 24 registers within 100 um. A ``clkbuf_16`` beside the pin drives the tree, so the chip's clock driver
sees one buffer input and a few um of wire. The builder clusters no registers on a gated net of few sinks: the 51
registers behind ``u_regs/access_clk`` lie over 306 x 810 um, and two of its leaves spanned 868 and 619 um and
gave 289 ps at tt. A control leaf whose registers span more than 220 um of width and height together is therefore
halved like a core leaf group, and each further part gets a copy of the leaf buffer fed from the same net, so
every register keeps the same number of stages. Clock gates are ``sdlclkp`` cells and gate pipeline stage groups,
tile accumulators and register banks. Valid bits and control stay on the free clock.

Power grid
==========

The grid has met1 rails along the cell rows, vertical met4 straps, horizontal met5 straps in VSS and VDD pairs
and a met4 and met5 ring around the core. The met5 straps cross every macro and connect to its met4 supply pins.
The macros have no ring of their own, because the per-macro rings broke the grid's connectivity. The block's supply
pins are its met5 straps, which the chip grid is expected to join at both ends, on the west and east edges. The
static drop analysis feeds the grid there, 1 um inside the end of every strap (``scripts/power_sources.tcl``).

Static IR drop must stay within 3% of each rail at the slow corner (ss, 1.60 V, 100 C), which is 48 mV on VPWR
and 48 mV on VGND. The analysis takes each SRAM at 6 mW (60 mW) and the logic and clock at about 80 mW from the
workload activity, about 140 mW or 87.5 mA in all. The 48 mV is the block's share, measured from its own power
pins. The drop of the chip grid up to those pins is counted at chip level. The strap pitch and width are set by the
grid script.

Test
====

Every flip-flop is a scan flip-flop (``sdfxtp``, ``sdfrtp`` or ``sdfstp``). There are eight chains: seven in the
core domain (``scan_in[6:0]`` to ``scan_out[6:0]``) and one in the control domain (``scan_in[7]`` to
``scan_out[7]``). No chain crosses a clock domain, so no lockup latch is needed. Chains are stitched by location
after global placement, and no chain ends on the first stage of a synchronizer. Clock gates take their test enable
from ``scan_en``, so every gated register shifts. ``test_mode`` bypasses both reset synchronizers, so the reset
ports drive the reset nets directly in test. The RTL ties ``scan_out`` to 0, and the flow inserts the chains.

The tester runs both clocks at 25 MHz (40 ns) to shift and to capture. To shift, ``scan_en`` and ``test_mode`` are
high and both clocks run. To capture, ``scan_en`` is low, ``test_mode`` stays high, and each capture cycle pulses
either ``core_clk`` or ``ctrl_clk``, never both. The two clock trees are not balanced against each other, so a
crossing that launched and captured on the same pulse would race. In test, the reset pins change only while both
clocks are low, at least 11.2 ns before the next rising edge at the clock pins, and so does ``scan_en``. In
functional operation ``scan_en`` and ``test_mode`` are tied
low.

.. list-table:: Constraint modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``, ``ctrl_clk``
   * - ``func``
     - 0
     - 0
     - 11.223 ns, 20.0 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns, 40 ns
   * - ``capture``
     - not held
     - 1
     - 40 ns, 40 ns

Capture differs from shift only in ``scan_en``. It reaches nothing but the ``SCE`` pins of the scan flip-flops and
clock gates, and no setup or hold check of these cells in the Liberty depends on ``SCE``, so holding ``scan_en`` at
1 removes no check: ``shift`` times the data inputs, clock-gate enables and reset bypass as capture uses them. On
the clock tree database of the release 1.1 build (OpenSTA at ss and ff, placement parasitics), the shift constraints
with ``scan_en`` held at 0 instead of 1 gave the same setup and hold slack as ``shift`` at all 24,310 endpoints.
What neither ``func`` nor ``shift`` times is ``scan_en`` itself, which both hold constant, so its fall before the
capture pulse and its rise after it reach the 12,422 scan enable pins unchecked. ``capture`` leaves ``scan_en`` free,
bounds its delay from the pin to every scan enable pin to 11.2 ns with no hold check, as for the reset pins, and
times every other path as ``shift`` does. Timed instead as an input of both clocks, 10 ns after their mean
arrival, its budget against one clock into the other clock's registers is a crossing that starts 13.5 ns after the
edge (3.5 ns of tree and 10 ns outside), which the crossing bound of 11.2 ns cannot hold. On the same database the
farthest scan enable pin is 7.70 ns from the ``scan_en`` pin at ss.

.. list-table:: Capture paths by class
   :header-rows: 1
   :widths: 24 14 62

   * - Paths
     - Timed in
     - Reason
   * - Register to register in each domain
     - ``func``, ``shift``
     - ``func`` at 11.223 and 20.0 ns, ``shift`` at 40 ns with ``test_mode`` high as in capture
   * - Clock-gate enables
     - ``func``, ``shift``
     - With ``scan_en`` low the enable alone opens the gate, as in functional operation, and its check does not
       depend on ``SCE``
   * - Reset bypass
     - ``shift``
     - Exists only with ``test_mode`` high. On the clock tree database the two reset pins reach 502 endpoints:
       the reset pins of their registers, the other domain's reset-level synchronizer and the enables of eight
       clock gates. Bounded to 11.2 ns, with no hold check
   * - Ports
     - ``shift``
     - The tester drives and strobes them at 40 ns, with 10 ns of each period outside the block
   * - SRAMs
     - ``func``, ``shift``
     - Inputs from registers and read data in the half cycle after the falling edge, 5.61 ns in ``func`` and
       20 ns at 40 ns
   * - Crossings between ``core_clk`` and ``ctrl_clk``
     - all three
     - Bounded to 11.2 ns for setup. One clock per capture cycle puts launch and capture on different pulses, so
       no hold check applies. With both clocks pulsed together, the held frame height from the register block
       would miss hold into the video input by 0.35 ns at ff on the clock tree database
   * - ``scan_en`` to every ``SCE`` pin
     - ``capture``
     - Held constant in ``func`` and ``shift``. Bounded to 11.2 ns from the pin with no hold check, because it
       changes only while both clocks are low

Spare cells
===========

Spare cells take 4.0% to 4.5% of the final cell area, spare scan flip-flops included. The denominator is the area
of every standard cell of the final database (logic, clock tree, repair buffers, antenna diodes and the spare
cells themselves), without taps, fillers and macros; tie cells count in neither figure. ``scripts/check_spares.tcl``
measures both on the final database and fails outside the range. They are inserted after global placement with
tied inputs and are never sized or moved. The spare stage sizes its grid from ``SPARE_SHARE``, a share of the
placed cell area, which is above the final share because the tree, the repairs and the diodes come later: 4.9
gave 451 clusters and a final share of 4.53% of 776,428 um2 (commit ad341de), and 4.7 gives 420 clusters
(32,751 um2) and a final share of 4.13% (flow of 1a1d40f). The stage first lines every macro halo, the pins and
the clock tree nodes with clusters, then covers the free core area on a grid of a quarter of the reach, so that a
repair buffer placed where no logic stood at global placement still has a spare cell within reach, and spreads
the rest over the logic.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Group
     - Cells
     - Area
   * - Cluster
     - one ``sdfxtp_1`` on the ``core_clk`` tree and a core chain, one each of ``xor2_1``, ``and2_1``,
       ``nand2_1``, ``or2_1``, ``nor2_1``, ``mux2_1``, ``inv_1``, ``a21oi_1``, a ``diode_2`` for antenna repair
       and a tie cell
     - 81.3 um2
   * - Quantizer group
     - 8 ``xor2_1``, 8 ``and2_1``, 8 ``or2_1`` within 50 um of the overlay quantizer
     - 170.2 um2

Clusters sit along every macro halo and channel edge, at the pins and at the clock tree's trunk and H-tree nodes
(where later stages add cells), and on a grid over the rest of the core whose pitch follows from the share (101 um
at 4.7), because a uniform grid loses its rows at the keep-outs. Where a placed logic cell is still farther than
100 um from every cluster, a cluster goes beside it. No logic cell, tree and repair cells included, may lie farther
than 100 um from the nearest spare cell, measured between cell centres; the spare check measures this on the
final database and fails above 100 um.

Revision A1
===========

A1 is a metal-only change built by a script from the routed A0 database. No cell is added or moved, every layer
below mcon matches A0, and each change uses at most 30 spare gates. What A1 shows at the ports and registers is in
the interface specification, section Revision A1. Each change is a patch of its own in ``eco/``, applied to a copy
of the A0 RTL, so that change 1 can be left out if the customer's correlation against its reference software
fails.

Change 1, rounding
------------------

The overlay code becomes ``min(255, (de + 1) >> 1)`` within the same latency. The quantizer register ``code`` of
``u_diff`` keeps its name and its stage (E17 to E18). In A0 its input is the truncated code ``t = (de[15:9] != 0)
? 255 : de[8:1]``. A1 adds the guard bit ``de[0]`` to ``t`` with an 8-bit ripple increment and forces 255 on a
carry out of bit 7::

   c[0] = de[0]    s[i] = t[i] ^ c[i]    c[i+1] = t[i] & c[i]    code[i] = s[i] | c[8]      (i = 0 to 7)

A carry out needs ``t`` = 255, which the truncation also gives for ``de`` of 512 and above, so this one
saturation serves both. The increment takes 8 XOR2, 8 AND2 and 8 OR2, which are the 24 gates of the quantizer
group, and about ten gate delays. The A0 quantizer stage must therefore keep at least 6.5 ns of setup slack at
the slow corner; the repair rounds of the flow keep 6.6 ns there (``QUANTIZER_RESERVE``). ``de[0]`` has no load in
the A0 quantizer, and its register stands at the pooling unit, about 400 um from the group. Driven whole from the
register, that branch took the net to 109 fF against the flip-flop's 102.5 fF (A1 layout of commit 46fabb3), and
rerouted it broke the met3 side-area ratio at a pooling-unit load (2,624 against 400). A spare AND2 with both
inputs on the wire therefore repeats ``de[0]`` two thirds of the way to the group, with its cluster's diode at its
inputs: 26 spare cells in all.

Change 2, sum saturation flag
-----------------------------

Each tile accumulator registers a one-cycle pulse ``saturated`` in the cycle after a nonzero sample takes its sum
over 2^24 - 1 or is added to a sum already over it, and ``tile_pooling`` registers the OR of the four kinds as
``acc_saturated``. Both are built in A0, where ``acc_saturated`` is left open at ``u_pool``. A1 connects it to the
register block, which keeps the flag ``sum_saturated`` in the core domain beside the other STATUS flags::

   sum_saturated <= rst_n & (acc_saturated | (sum_saturated & ~clear))

``clear`` is a performed STATUS write with bit 4 set, which is the A0 clear strobe of STATUS ANDed with the held
write data bit 4. Set wins over clear, as for the other flags. The flag takes a spare scan flip-flop on the
``core_clk`` tree. That cell has no reset, so the synchronized core reset gates its input. The read path ORs
``sum_saturated`` into bit 4 of the holding register's input when the held address is STATUS, and ``irq_level``
takes ``sum_saturated & irq_enable[4]`` as a fifth term. Counted in 2-input cells, change 2 needs 9 gates and the
flip-flop. The pulse travels about 1.2 mm from ``u_pool`` to the register block, and on spare cells alone that
wire broke the antenna rule at the OR2 input (met3 side-area ratio 2,541 against 400) and the slew limit, so it
is relayed by five spare AND2 with both inputs tied together. Four of them, the flag and the interrupt term take
the spare diode of their cluster at their input. The reset gate takes the synchronized core reset from the
12-pin branch that serves ``frame_count[27]``, not from the 69-pin branch of the STATUS register: the ECO
reroutes a net whole when it gains a pin, and that large branch came back open at one of its pins with no router
marker (A1 layouts of commits 5c07d0d and 46fabb3). The diodes that earlier A0 layouts needed on further nets
are not needed on the final A0 layout of this flow. The change takes 21 spare cells in all.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Cells
   * - Clear, hold and set
     - NAND2 (clear strobe and data bit 4), AND2, OR2 (``acc_saturated``)
   * - Core reset
     - AND2 with the synchronized core reset
   * - Read through the holding register
     - INV, NOR2 with the A0 decode of the STATUS address, OR2 into the holding register's bit 4
   * - Interrupt
     - AND2 with ``irq_enable[4]``, OR2 into ``irq_level``, a diode on the OR2's input from the AND2
   * - Flag
     - one spare ``sdfxtp_1`` on the ``core_clk`` tree, with its cluster's diode
   * - Relay of ``acc_saturated``
     - five AND2, four with their cluster's diode

Building A1
-----------

``make a1-synth`` copies ``rtl/`` to ``build/pde_a1/rtl``, applies the patches of the changes listed in
``A1_CHANGES`` (``1 2`` unless you set it), and synthesizes the copy with the A0 synthesis script into
``build/pde_a1/1_synth.v``. ``A1_CHANGES=2`` builds A1 without the rounding, and ``make a1-c2-synth`` builds that
variant into ``build/pde_a1_c2`` beside the full A1. Each step reruns only when the content of its inputs
changes, and neither touches the A0 RTL or its build. ``design_a1.json`` names the patched copy, so ``make
a1-rtl`` must run before a sign-off run of A1 reads it.

``make eco-a1`` applies the gate patches ``eco/change1_rounding.eco`` and ``eco/change2_saturation.eco`` of the
chosen changes to the final A0 database with ``flow/eco_a1.tcl`` and streams the A1 GDS into ``build/pde_a1``.
A patch names A0 nets by a pin of the A0 database (``@INSTANCE/PIN``), never by a repair cell, so it stays valid
when A0 is routed again. ``make a1-xor`` compares the two GDS files below mcon, and ``make signoff-a1`` runs the
whole sign-off of ``signoff/pde_a1.toml`` and then the XOR. ``design_a1_c2.json`` describes the variant with change
2 alone, which ``make signoff-a1 A1_CHANGES=2 RESULTS_A1=build/pde_a1_c2`` judges.

Status of the figures
=====================

The power figure above is the plan's. The first full pass measured 152 mW on the workload and a static drop of
0.57% at ss, and its figures for timing, the clock tree and the spare cells are in the README. The SRAM read
timing rests on a typical-corner model and is an estimate.

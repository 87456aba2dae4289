================================
PDE interface specification
================================

``pde_top`` has two AXI4-Stream video inputs, an overlay stream out, a tile stream out, a request/acknowledge
register port and the test ports. The streams run on ``core_clk`` (89.1 MHz) and the register port on
``ctrl_clk`` (50 MHz), and the two clocks are asynchronous. This document gives what is seen at the ports and
registers, fully enough to verify the block from. Number formats and the function behind them are in the
specification, section Number formats.

Ports
=====

Budgets are external delays, counted from the mean clock arrival at the block's registers. Inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF. In the ``shift`` mode every port has 10 ns (a quarter of the
40 ns period).

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 11.223 ns, pin at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 11.2 ns max
     - core reset, active low, asserted asynchronously
   * - ``ctrl_clk``
     - in
     - 1
     -
     -
     - control clock, 20.0 ns
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - 11.2 ns max
     - control reset, active low, asserted asynchronously
   * - ``s_ref_tdata``
     - in
     - 30
     - core
     - 4.5 ns
     - reference pixel, R in [29:20], G in [19:10], B in [9:0], 10-bit codes
   * - ``s_ref_tvalid``, ``s_ref_tuser``, ``s_ref_tlast``
     - in
     - 1
     - core
     - 4.5 ns
     - beat valid, start of frame, end of line
   * - ``s_ref_tready``
     - out
     - 1
     - core
     - 4.5 ns
     - low only during core reset (section Video input)
   * - ``s_tst_tdata``, ``s_tst_tvalid``, ``s_tst_tuser``, ``s_tst_tlast``, ``s_tst_tready``
     - in, out
     - 30, 1
     - core
     - 4.5 ns
     - test stream, the same set as the reference stream
   * - ``m_ovl_tdata``
     - out
     - 8
     - core
     - 5.0 ns
     - overlay code, 1/8 ΔE ITP
   * - ``m_ovl_tvalid``, ``m_ovl_tuser``, ``m_ovl_tlast``
     - out
     - 1
     - core
     - 5.0 ns
     - code valid, first pair of a frame, last pair of a line. There is no ready
   * - ``m_tile_tdata``
     - out
     - 32
     - core
     - 5.6 ns
     - tile record word
   * - ``m_tile_tvalid``, ``m_tile_tlast``
     - out
     - 1
     - core
     - 5.6 ns
     - word valid, last word of a record
   * - ``m_tile_tready``
     - in
     - 1
     - core
     - 5.6 ns
     - the receiver takes the word
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ctrl
     - 8.0 ns
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ctrl
     - 8.0 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ctrl
     - 8.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ctrl
     - 8.0 ns
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ctrl
     - 8.0 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``irq``
     - out
     - 1
     - ctrl
     - 8.0 ns
     - interrupt, active high level
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - 10 ns in shift
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - 10 ns in shift
     - chains 0 to 6 in the core domain, chain 7 in the control domain

Video input
===========

The reference and test streams carry one pixel each per beat and must arrive aligned, one pair per cycle at most.
The block never applies back-pressure. ``s_ref_tready`` and ``s_tst_tready`` are the same registered signal,
low while the core domain is in reset and high from the first ``core_clk`` edge after the core leaves reset (the
third edge after ``core_rst_n`` rises). A beat is taken whenever its ``tvalid`` is high and ``tready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beats in one cycle
     - Outcome
   * - Both ``tvalid`` high, markers agree
     - a pair, processed according to the engine state
   * - Both ``tvalid`` high, ``tuser`` or ``tlast`` differ
     - ALIGN_ERR, and the pair is processed with the reference markers
   * - One ``tvalid`` high
     - the beat is discarded, ALIGN_ERR
   * - Any, while ``tready`` is low
     - nothing is taken, no flag

ALIGN_ERR and SIZE_ERR are pulses that set the sticky STATUS bits and add one to ALIGN_COUNT and SIZE_COUNT. Each
sets its STATUS bit and adds to its count at edge E1 of the beat or pair that causes it, as FRAME_DONE and
FRAME_COUNT do at E1 of the frame's last pair. ALIGN_ERR is checked in every engine state.

The engine has three states, shown in ENGINE[1:0].

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Pairs
   * - STOPPED (0)
     - discarded without a flag. Entered at core reset and by a commit with enable 0
   * - WAIT_SOF (1)
     - a pair with ``tuser`` starts a frame at (0, 0). Pairs without ``tuser`` are discarded, and SIZE_ERR pulses
       once for each run of them (once until the next frame starts or the engine stops)
   * - RUN (2)
     - each pair is the next pixel of the frame, counted against the committed width ``W`` and height ``H``

In RUN (and for the pair that starts a frame), SIZE_ERR pulses for a pair with ``tuser`` that does not start the
frame, with ``tlast`` at a column other than ``W - 1``, or without ``tlast`` at column ``W - 1``. Processing
follows the counters, not the markers, so such a frame keeps its committed size and its outputs keep the counted
positions. After the pair at (``W - 1``, ``H - 1``), FRAME_DONE pulses, FRAME_COUNT increases by one and the
state returns to WAIT_SOF. Frames are numbered from 0 after core reset, plus one (modulo 256) for every started
frame, and that number goes into the frame's tile records.

Overlay stream
==============

``m_ovl_tvalid`` is high for exactly one cycle for every processed pair, 19 cycles after the edge that
transferred it. The edges between carry no code, and ``m_ovl_tuser`` and ``m_ovl_tlast`` are 0 on them. ``m_ovl_tuser`` marks the first pair of a counted frame and
``m_ovl_tlast`` the pair at column ``W - 1`` of each counted line, so they equal the input markers whenever
SIZE_ERR stays clear. The code is ``min(255, de >> 1)`` (A1 rounds it, section Revision A1). The stream has no
ready, and its receiver must take every code.

Tile stream
===========

Records leave through a 16-word queue in the order in which their tiles complete. Records that complete in the
same cycle go in kind order 0, 1, 2, 3. A word moves when ``m_tile_tvalid`` and ``m_tile_tready`` are both high.
While ``m_tile_tvalid`` is high and ``m_tile_tready`` low, ``m_tile_tdata`` and ``m_tile_tlast`` hold.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Fields
   * - 0
     - [31:28] kind (0 ΔE, 1 S1 band, 2 S2 band, 3 S3 band), [27:20] frame number, [19:15] tile row ``ty``,
       [14:10] tile column ``tx``, [9:0] 0
   * - 1
     - [23:0] sum (saturating), [31:24] 0
   * - 2
     - ΔE records only: [15:0] maximum of ``de``, [31:16] 0. ``m_tile_tlast`` is on word 1 of a band record and
       on word 2 of a ΔE record

A record enters the queue whole when all its words fit. Otherwise it is dropped whole, STATUS.tile_drop is set
and DROP_COUNT increases by one. The video path never stalls. With ``m_tile_tready`` held low, the queue fills
with at most 5 ΔE records (15 words) or 8 band records.

Register port
=============

Handshake
---------

The port is a four-phase handshake on ``ctrl_clk``. The master raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` is high. It then drops ``reg_req``,
and the block drops ``reg_ack``. The master raises a new request only after it has seen ``reg_ack`` low. The
block samples ``reg_req`` at rising edges of ``ctrl_clk``, and ``reg_ack`` and ``reg_rdata`` come from
registers.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - Control-domain address
     - Core-domain address (0x09, 0x10 to 0x16)
   * - n
     - first edge that samples ``reg_req`` high. The write takes effect, ``reg_ack`` rises and ``reg_rdata``
       is valid
     - first edge that samples ``reg_req`` high. The access is held, and the request crosses to the core at
       edge n + 1
   * - n + 1 to n + k
     - the master sees ``reg_ack`` and drops ``reg_req``
     - the core performs the access. ``reg_ack`` rises with ``reg_rdata`` valid at edge n + k, k at most 13
   * - after
     - ``reg_ack`` falls at the first edge that samples ``reg_req`` low
     - the same

The bound of 13 cycles holds while neither domain is in reset. After the one cycle to edge n + 1, the request
passes three core flops (at most four core cycles with the first partial one, five with a metastable flop), the
core performs it in at most five core cycles (a curve access, one cycle for any other), and the acknowledge passes
three control flops and the ``reg_ack`` register (at most five control cycles, six with a metastable flop). That
is 20 ns, 112 ns and 120 ns, 12.6 control cycles. ``reg_rdata`` reads 0 after a write. The shortest access takes
two ``ctrl_clk`` cycles.

Register map
------------

Addresses are word addresses. Every other address reads 0, ignores writes and is acknowledged at once by the
control domain. Bits not listed read 0 and ignore writes. A write to a read-only register is acknowledged and has
no effect.

.. list-table::
   :header-rows: 1
   :widths: 7 15 7 9 14 48

   * - Addr
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - ctrl
     - RO
     - 0x5044_4501
     - identification
   * - 0x01
     - CONTROL
     - ctrl
     - RW
     - 0
     - [0] enable (working set)
   * - 0x02
     - FRAME_SIZE
     - ctrl
     - RW
     - 0x0438_0780
     - [10:0] width, [27:16] height (working set, 1920 by 1080 after reset)
   * - 0x03
     - GAIN
     - ctrl
     - RW
     - 0x0010_1010
     - [7:0] S1, [15:8] S2, [23:16] S3 band gain (working set)
   * - 0x04
     - COMMIT
     - ctrl
     - WO
     -
     - any write commits the working set. Reads 0
   * - 0x05
     - CTRL_STATUS
     - ctrl
     - R, W1C
     - 0x0000_0002
     - [0] commit_busy (RO), [1] core_in_reset (RO, 1 until the core's state has been seen), [8] commit_refused, [9] curve_refused, [10] size_invalid.
       Bits 8 to 10 are sticky and cleared by writing 1
   * - 0x08
     - CURVE_ADDR
     - ctrl
     - RW
     - 0
     - [7:0] word, [9:8] channel (0 R, 1 G, 2 B, 3 refused)
   * - 0x09
     - CURVE_DATA
     - core
     - RW
     -
     - a write stores the curve word at CURVE_ADDR, a read returns it. 0 when refused
   * - 0x10
     - STATUS
     - core
     - R, W1C
     - 0
     - [0] align_err, [1] size_err, [2] tile_drop, [3] frame_done, [4] reserved in A0 (reads 0),
       sum_saturated in A1 (section Revision A1). Sticky, cleared by writing 1
   * - 0x11
     - IRQ_ENABLE
     - core
     - RW
     - 0
     - [4:0], one enable per STATUS bit
   * - 0x12
     - FRAME_COUNT
     - core
     - RO
     - 0
     - frames completed, 32 bit, wraps
   * - 0x13
     - ALIGN_COUNT
     - core
     - RO
     - 0
     - [15:0] ALIGN_ERR events, saturating at 65,535
   * - 0x14
     - SIZE_COUNT
     - core
     - RO
     - 0
     - [15:0] SIZE_ERR events, saturating
   * - 0x15
     - DROP_COUNT
     - core
     - RO
     - 0
     - [15:0] dropped tile records, saturating
   * - 0x16
     - ENGINE
     - core
     - RW
     - 0
     - [1:0] state (0 stopped, 1 waiting for start of frame, 2 running a frame), [2] running (stopped state
       left or pixels still in the transfer function, whose curve reads a curve access must not meet), [15:4] current
       line ``y``, 0 outside RUN (all read-only). A write with [8] set stops the engine at once. Bit 8 reads as
       ``y[4]``, so a value read from ENGINE must not be written back

CTRL_STATUS.core_in_reset reads 1 while the control domain sees the core domain in reset, and after a control
reset until it has seen the core's state. The counters and FRAME_COUNT are cleared only by core reset.

Commit
------

CONTROL, FRAME_SIZE and GAIN form the working set. A write to COMMIT copies the working set into the held set
and sends it to the core, and commit_busy reads 1 from that write until the core's acknowledge has returned. The
working registers can be rewritten at any time without effect on the held set. The commit crosses as a core access
does (section Handshake), so the core sees it at most one ``ctrl_clk`` cycle and five ``core_clk`` cycles after
edge n.

A commit while commit_busy is 1 is refused and sets commit_refused. A commit whose working width is outside 64 to
1920 or whose height is outside 64 to 2048, or either not a multiple of 8, is refused and sets size_invalid. A
commit can set both flags. A refused commit changes nothing else.

The core takes a pending commit at the pair with ``tuser`` that starts a frame in WAIT_SOF, and that frame already
uses the new set. It takes it at once when the engine is STOPPED or the held set has enable 0. A commit with
enable 0 stops the engine at once, in any state. The current frame is abandoned, its incomplete tiles send no
record, and pixels already in the pipeline finish. A commit with enable 1 taken while stopped moves the engine to
WAIT_SOF, and the next pair with ``tuser`` starts a frame. The core acknowledges when it takes the commit.

A commit with enable 1 made while the engine is running waits for the next start of frame. Without incoming video
it stays pending, so commit_busy stays 1 and a later commit with enable 0 is refused. To get out, write 1 to
ENGINE[8]. The engine stops at once and abandons the current frame, exactly as a commit with enable 0 would, and
the pending commit is then taken at the next ``core_clk`` edge, because the engine is stopped. commit_busy falls within the acknowledge time of a
core access, and you can then commit enable 0 and load curves.

Curve access
------------

A curve word is written by writing CURVE_ADDR and then CURVE_DATA, and read by writing CURVE_ADDR and then
reading CURVE_DATA. CURVE_ADDR does not advance by itself, so loading all three channels takes 768 pairs of
writes. The core refuses the access when ENGINE.running is 1 at the cycle it performs it, or when the channel is
3. A refused write leaves the curve unchanged, a refused read returns 0, and both set curve_refused before
``reg_ack`` rises.

Interrupt
---------

``irq`` is a synchronized copy of the core level ``|(STATUS & IRQ_ENABLE)``. It rises at most 4 ``ctrl_clk``
cycles after the flag is set in the core, and falls at most 4 cycles after the ``reg_ack`` of the write that clears
the last enabled flag. A dropped tile record raises ``irq`` (with IRQ_ENABLE[2] set) without any register access.
``irq`` is low during either reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Curve access and video reads of a curve macro
     - The access is refused while the engine runs (flag curve_refused). While a commit is pending, an access
       that would not be refused waits until the core has taken the commit and is then judged against the new
       state. An accepted access reaches port 0 three core edges after the core starts it. A commit that arrives
       later brings its first pixel to the macros no earlier than four edges after that start, so the access
       completes intact
   * - Commit and the start of a frame
     - A commit that the core sees at or before the edge transferring the frame's first pair applies to that frame,
       otherwise to the next. A frame never mixes two sets
   * - Commit with enable 0 and a pair with ``tuser`` in the same cycle
     - The engine stops and the pair is discarded
   * - Commit with enable 1 taken while stopped, and a pair with ``tuser`` in the same cycle
     - The pair is discarded (the engine was still stopped), and the next pair with ``tuser`` starts the frame
   * - ENGINE[8] and a pair with ``tuser`` in the same cycle
     - The engine stops and the pair is discarded. A waiting commit is taken at the next edge, and a pair in that
       cycle is discarded too
   * - STATUS set and a STATUS clear of the same bit in the same core cycle
     - Set wins, and the bit stays 1
   * - Counter increment and a read of the counter in the same core cycle
     - Order is free: the read returns the value before or after the increment
   * - Core-domain access and core reset
     - The access is held until the core leaves reset, then performed, and only then acknowledged (section Resets)
   * - Tile records completing in the same cycle
     - They enter the queue in kind order 0, 1, 2, 3, each whole or not at all
   * - Tile record and a full queue
     - The record is dropped whole, tile_drop is set and DROP_COUNT increases by one. When several records drop
       in one cycle, their count and flag updates follow one a cycle
   * - CTRL_STATUS clear and a refusal flag
     - Cannot meet, because one register access is in progress at a time and its flag is set before its
       ``reg_ack``

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, so its
domain leaves reset at the second rising edge of its clock after the reset port rises. Both clocks must run during
a reset. With ``test_mode`` high the reset ports drive the reset nets directly.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Kept, and what the other domain sees
   * - ``core_rst_n``
     - Engine STOPPED, current set to 1920 by 1080 and gains 0x10, next frame number 0, pipeline and queue
       emptied, STATUS, IRQ_ENABLE, FRAME_COUNT and the error counts 0. ``tready``, ``m_ovl_tvalid``,
       ``m_tile_tvalid`` and ``m_tile_tlast`` go low at once, so a record being sent ends without its last word
     - Curve contents, the control registers and the held set are kept. core_in_reset reads 1. Core-domain
       accesses and a pending commit wait and are performed after the core leaves reset. The engine must be
       committed again to run
   * - ``ctrl_rst_n``
     - Working set to its reset values, CURVE_ADDR 0, CTRL_STATUS flags and commit_busy 0. ``reg_ack`` and
       ``irq`` low. An access in progress is dropped without an acknowledge
     - The held set is kept. The core keeps running with the set it has loaded, and both streams go on. A commit
       or core access in flight is performed whole or not at all. A commit that the core has not taken by the time
       it sees the reset (4 ``core_clk`` cycles) is dropped

A reset never changes data that the other domain may be sampling, because crossing data registers have no reset.
While a domain sees either reset level, it holds the toggles of every crossing at 0. Incoming toggles pass three
flops, one more than a reset level, so a cancel is always seen before the toggle that it cancels, and no false
request or acknowledge appears in either domain.

A core-domain access that the core had performed just before a core reset, but whose acknowledge had not yet
returned, is performed again after the reset. The result is that of the last performance. For a read it is the
value after reset. Writes give the same state, except that a repeated STATUS clear also clears any flag set
between the core's release and the repeat.

Minimum length
--------------

A reset of one domain must last until the other domain has seen it and cancelled its side of every crossing. The
longest chain is the same in both directions. Each step is counted at its worst clock phase with one extra cycle
for a metastable synchronizer flop.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - ``core_rst_n`` alone
     - ``ctrl_rst_n`` alone
   * - The resetting domain clears its toggles and its reset level
     - 0 (asynchronous)
     - 0 (asynchronous)
   * - The other domain sees the level (partial cycle, two flops, one metastable cycle)
     - 4 ``ctrl_clk``, 80.0 ns
     - 4 ``core_clk``, 44.9 ns
   * - The other domain holds its toggles at 0
     - 1 ``ctrl_clk``, 20.0 ns
     - 1 ``core_clk``, 11.2 ns
   * - The cleared toggles pass the resetting domain's three incoming flops
     - 5 ``core_clk``, 56.1 ns
     - 5 ``ctrl_clk``, 100.0 ns
   * - Total
     - 156.1 ns
     - 156.1 ns

The chain is 7.8 ``ctrl_clk`` cycles, so 8 cycles (160 ns). The minimum is set at twice this, 16 ``ctrl_clk``
cycles (320 ns), for either reset and for both together. A testbench that counts ``core_clk`` cycles holds
``core_rst_n`` for 29 cycles (325.5 ns), the smallest whole number of core periods that reaches 320 ns. No
pipeline needs more: control flops clear at once, and the clock gates and SRAM input flops settle at the first
``core_clk`` edge of the reset.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset ended
     - An access made in the first cycle after the reset port rises
   * - ``ctrl_rst_n``
     - The control domain leaves reset at the second ``ctrl_clk`` edge, so a control-domain access is
       acknowledged at the third edge with the reset values. The view of the core's state restarts at "in
       reset" and clears at the fourth edge, so a core-domain access is acknowledged at most 18 ``ctrl_clk``
       cycles after ``ctrl_rst_n`` rises
   * - ``core_rst_n``
     - The core leaves reset at the second ``core_clk`` edge and ``tready`` rises at the third, so the first beat
       can be taken at the fourth. The engine is stopped, so pairs are discarded until a commit with enable 1. A
       core-domain access waits until the control domain sees the core out of reset (at most 2 ``core_clk`` and
       4 ``ctrl_clk`` cycles), is performed on the reset core (STATUS and counters 0) and is acknowledged at
       most 18 ``ctrl_clk`` cycles after ``core_rst_n`` rises. A pending commit is taken at once

Revision A1
===========

A1 is the second stepping of the block. It rounds the overlay code and adds the flag sum_saturated in STATUS bit 4.
Everything else in this document holds for A1 unchanged. The two changes are made separately, and A1 can be built
with the flag alone, in which case its overlay code is that of A0.

Overlay code
------------

The A1 code rounds the ΔE register to the nearest code::

   overlay code = min(255, (de + 1) >> 1)

A value of ``de`` that lies exactly halfway between two codes (an odd ``de``) goes to the higher code. Every
``de`` of 509 and above gives 255, so at ``de`` = 511 the rounding saturates instead of carrying to 256. The
code leaves at E19 as in A0, so the overlay latency stays 19 cycles. Markers, tile records and their maxima are
unchanged, because they take ``de`` whole.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``de``
     - A0 code
     - A1 code
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 2
     - 1
     - 1
   * - 3
     - 1
     - 2
   * - 507
     - 253
     - 254
   * - 508
     - 254
     - 254
   * - 509
     - 254
     - 255
   * - 510, 511
     - 255
     - 255
   * - 512 to 19,951
     - 255
     - 255

Sum saturation flag
-------------------

.. list-table::
   :header-rows: 1
   :widths: 7 15 7 9 14 48

   * - Addr
     - Name
     - Domain
     - Access
     - Reset
     - Fields in A1
   * - 0x10
     - STATUS
     - core
     - R, W1C
     - 0
     - [4] sum_saturated. Sticky, cleared by writing 1, as bits 0 to 3
   * - 0x11
     - IRQ_ENABLE
     - core
     - RW
     - 0
     - [4] enables sum_saturated into ``irq``

sum_saturated is set whenever a sample with a nonzero value is added to a tile sum and the exact sum after the
addition is larger than 2^24 - 1 (16,777,215). That holds for ΔE sums and band sums alike. A sum that reaches
exactly 2^24 - 1 does not set the flag, although its record reads 0xFFFFFF either way. Once a tile sum has gone
over the limit, every further nonzero sample of that tile sets the flag again.

The flag is set at the second ``core_clk`` edge after the edge at which the sample enters its tile sum. For a ΔE
sample that is edge E22 of its pair. A tile's record is queued at the edge after its last sample enters the sum, so
the flag is set no later than the edge at which the first word of that record can reach the tile stream. Once the
last record of a frame has left, the flag therefore covers every sample of that frame. Band samples of a frame's
last rows reach the pooling unit after its last pair, so read the flag after the frame's last record and not at
FRAME_DONE.

The flag is not cleared by the start or the end of a frame, by FRAME_DONE or by a commit. A frame that ends with
the flag set leaves it set through the following frames until you clear it or the core is reset. To find the
frames that saturate, read STATUS after each frame's last record and clear bit 4 when it is set.

For a frame that is abandoned by a commit with enable 0 or by ENGINE[8], the ΔE sample of every transferred pair is
added, and so is every band sample whose pixels were all transferred. A band sample that depends on both
transferred pixels and pixels that never came (at most 65,535 each) may or may not be added, and no other sample
is.

``irq`` in A1 is a synchronized copy of ``|(STATUS & IRQ_ENABLE)`` over bits 0 to 4, with the timing of section
Interrupt. In A0, IRQ_ENABLE[4] can be written and read back and has no effect.

A1 requests that meet
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Saturation and a STATUS clear of bit 4 in the same core cycle
     - Set wins, and the bit stays 1
   * - STATUS clear of bit 4 while a saturated tile sum is still receiving nonzero samples
     - The clear is performed, and the next such sample sets the flag again, so a read right after the clear
       can return 1
   * - STATUS clear of bit 4 and a read of STATUS
     - Cannot meet, because one register access is in progress at a time

Resets in A1
------------

sum_saturated lives in the core domain. Its clear is the STATUS write, which crosses as every core-domain write
does (section Handshake), and its value is read through the same holding register as the other core registers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - sum_saturated
   * - ``core_rst_n``
     - Cleared. The flag has no asynchronous reset and clears at the first ``core_clk`` edge of the reset, so it
       reads 0 when the core leaves reset, like the other flags. A reset of the minimum length spans 28
       ``core_clk`` edges, and both clocks must run during a reset. With ``test_mode`` high, a core reset pulse
       must also span a ``core_clk`` edge to clear the flag
   * - ``ctrl_rst_n``
     - Kept, and still set by saturation during the control reset. ``irq`` is low during the control reset and
       returns after it while the flag and IRQ_ENABLE[4] are set. A STATUS clear in flight is performed whole or not
       at all, as section Each reset alone gives for every core access

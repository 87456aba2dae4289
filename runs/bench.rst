Bench, mutants and coverage on the RTL
======================================

``signoff run signoff/pde.toml --only lock,design,bench,mutants`` at commit ca239f4 (PQ_SEGMENTS 64):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 501 s
    figures: bench_pairs_per_kcycle=1000 bench_overlay_latency_cycles=19

Coverage (``--only coverage``) on the same bench: 100% of lines (806 of 806) and 98.91% of branches (271 of 274).

.. list-table::
   :header-rows: 1

   * - Step
     - Mutants caught (all / control)
     - Lines / branches
   * - first bench, nine runs
     - survivors 8, 17, 21, 24 and others hidden (see below)
     - 99.38% / 97.81%
   * - edges, abandon and clamp cases added, idle overlay markers checked
     - 28 of 30 / 17 of 20
     - 100% / 98.91%
   * - ``+test=stops`` added, the epoch drop of stopped frames removed (commit af159ac)
     - 29 of 30 / 19 of 20
     - 100% (785 of 785) / 98.9% (267 of 270)
   * - ``+test=reset_ctrl`` ends with a stop by the first commit after a control reset
     - 29 of 30 / 20 of 20
     - not run again

The first mutant run was made while the design's default was 128 segments and the cases were computed for 64,
so every bench run failed on its own and its "caught" verdicts for mutants 32, 95, 96, 100 and 108 meant nothing.
The run above is on a matching bench.

Stops close behind a tile. The run ``+test=stops`` stops sixteen 64x80 frames with ENGINE[8] one pair before,
at, or one or two pairs after the pair that completes an S2 or S3 tile, and releases the next frame 0 to 40 cycles
after the stop. On the RTL before commit af159ac it failed::

    [553641.1 ns] ERROR kind 2 tile record 0 is 20500000 0006ce2c, model gives 20000000 00062030
    [1350017.6 ns] ERROR stops: tile records never came out: 0 dE, 0 S1, 4 S2, 4 S3

The filter bank dropped the stopped frame's samples still in flight when the next frame's first pair arrived,
while the specification keeps every record that was complete before the stop. The epoch logic that did this is
removed, because the next frame's first band sample comes at least a line after its first pair. With the fix the
bench passes 16 of 16 items (``signoff --only design,bench``, 461 s). The epoch survivors 95 and 108 went with
their logic, so the draw is renumbered.

The last whole sign-off run drew two survivors, 17 and 96, each listed in the README. Mutant 96 is now caught
(below). Mutant 17 is out of reach of every legal frame size.

ENGINE.running after a control reset
------------------------------------

Mutant 96 (95 in the text before) turns ``vi_valid | e1_valid`` in ``transfer_function.sv:237`` into 0, so
``tf_busy`` is ``e2_valid | tf_valid``. It was written down as ``tf_busy`` stuck at 0 and set aside with the
argument that every access reaches the core at least one register handshake after a stop. The mutant differs
from the RTL in one cycle only, the first cycle of STOPPED, when the last pair before the stop was transferred
one edge earlier and the two edges before that carried no pair. That pair is then between E1 and E2, and
ENGINE.running reads 0 instead of 1.

The argument missed the control reset. A control reset leaves the core running with its set, and a commit
written in the first cycle after the reset is held until the control side sees the core again, at the fourth
ctrl_clk edge. A core access started with the shortest legal handshake then crosses one ctrl_clk cycle (20 ns)
after the commit. When exactly one core_clk edge falls between the two crossings, the core performs the access
in the cycle after the stop. A formal check of the register block, video input and transfer function with both
clocks free within the ratio of the interface specification, resets of the specification's minimum length and a
synchronizer flop that may resolve one cycle late (sby with abc pdr, not kept in the repository) gave this trace
in 31 s, with the commit and a CURVE_DATA read crossing in the same ctrl_clk cycle.

``+test=reset_ctrl`` now ends with this case. It streams a 64x64 frame with identical reference and test pixels
(every overlay code 0), one pair in every third cycle, and holds the control reset. It releases the reset at a
ctrl_clk edge at which exactly one core_clk edge will fall between the two crossings, and places the pairs so
that one is transferred at the third core edge after the commit crosses. The commit (enable 0 from the reset
values) is written in the first cycle after the reset, and ENGINE is read with the shortest handshake. The bench
takes the edge at which the core performs the read from the interface specification (section Register port:
the request crosses at edge n + 1, then passes three core flops) and requires ENGINE[2] = 1 when a processed
pair is between E1 and E3 at that edge. It also fails when no processed pair is there, so a release that misses
the alignment cannot pass unnoticed.

On a copy of the RTL with the mutation, built with Verilator outside sign-off::

    [901147.4 ns] reset_ctrl: 46 pairs processed, the last transferred at edge 80199; ENGINE read at edge 80200 gave 0x00000000
    [901147.4 ns] ERROR ENGINE reads 0x00000000 with running 0, performed while a processed pair was between E1 and E3
    BENCH FAIL

The RTL reads 0x00000004 at the same edge and passes. With ``+seed=`` 2, 3, 4, 5, 6, 7, 11 and 99 (other
ctrl_clk phases) the RTL passes and the mutant fails in every run.

``signoff run signoff/pde.toml --only bench,mutants -j 3`` on the working tree of this change (base commit
baee2db) catches it with that run, and leaves 17 as the only survivor::

    PASS  bench        16 of 16 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1376 s
    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    96,control,caught,test=reset_ctrl,"rtl/transfer_function.sv:237: 'vi_valid | e1_valid' stuck at 0, ..."

Coverage and the bench on the netlists (gatesim) have not been run again with this case.

The spare tile entry at S2 (mutant 17)
--------------------------------------

Mutant 17 inverts bit 1 of the constant 30 in ``sample_entry[s] = single_line ? 5'd30 : tile_column``
(``tile_pooling.sv:177``) in the S2 instance ``g_band[2]``, so the spare entry becomes 28. The constant is
selected only when ``single_line`` (line 173) is 1, that is ``line_start && (band_y[s] == last_line) &&
!origin``. At S2 a tile row holds 16 sample rows, so ``line_start`` needs ``band_y[3:0] == 0`` and the row is
even. ``last_line`` is ``(pb_height >> 2) - 1``, latched from the height of the committed set. The specification
allows heights of 64 to 2048 lines in multiples of 8 (section Frames and boundaries), the register block refuses
any other (size_invalid), and the core reset value 1080 is one of them. For every such height ``H / 4 = 2 * (H /
8)`` is even, so ``last_line`` is odd and never equals an even row. ``single_line`` is therefore 0 at S2 in every
cycle and the mux always passes ``tile_column``. The same holds at S1, where ``H / 2`` is a multiple of 4. Only S3
reaches the spare entry: ``H / 8`` can be odd, and a height of 72 gives nine S3 rows whose last row (8) starts a
tile row of its own, which ``+test=edges`` plays.

Branches left uncovered
-----------------------

The two saturating arms of the T and P clips in ``difference_unit`` are the branches left uncovered. A bound over
the fixed matrices and the monotone segment table gives at most 8,732 and 15,577 against the clip at 16,383, so
no input reaches them. No exclusion is written for them because the 90% bar is met without one.

Shift-count warning in the colour conversion
--------------------------------------------

Synthesis reports one warning from its SystemVerilog front end (``1_synth.log``)::

    rtl/color_conversion.sv:113:59: warning: shift count of '20' overflows 20-bit operand [-Wshift-count-overflow]
          assign octave_hot[o] = lms[c][o + 4] && (lms[c] >> (o + 5)) == 20'd0;

The line decodes the octave of the leading one of the 20-bit ``lms`` for the inverse-PQ lookup. For the top
octave (o = 15) the shift count is 20, the width of ``lms``. SystemVerilog defines a logical shift by the width
or more as 0, so the term is true and ``octave_hot[15]`` is ``lms[19]``, which is the specification's octave for a
leading one at bit 19 (section Inverse PQ by segments). The warning is harmless. A SAT proof in Yosys on the
flattened ``color_conversion``, with the ``lms`` registers as free inputs, shows that ``octave_hot`` of every
channel equals the one-hot octave ``max(0, p - 4)`` of the specification for every value, at PQ_SEGMENTS 64, 128
and 256 (``sat -prove``: "no model found: SUCCESS"). A copy in which the shift count is taken modulo 20 fails the
same proof with ``lms[0] = 0x80000``, where it finds no octave at all.

Revision A1 bench list
----------------------

Sign-off allows at most 12 runs for a design file, and A0's list fills them. A1's list (``design_a1.json``) holds the
five A1 runs of the specification (``a1_round``, ``a1_flag``, ``a1_clear``, ``a1_reset_core``, ``a1_reset_ctrl``)
and seven of A0's. The whole A1 sign-off of b2372a5 ran with ``params`` and ``reset_both`` among those seven and
left mutants 22 (``admit_count`` in ``tile_pooling``) and 104 (``access_we`` in ``engine_stop``) alive; on A0,
``edges`` catches the first and ``abandon`` the second (A0's mutant 103), and A1's coverage missed the
``engine_stop`` lines of ``video_input`` that ``abandon`` reaches. Since 8f8a625 ``edges`` and ``abandon`` stand in
the places of ``params`` and ``reset_both``, which passed on A1 in that run. On A1's bench build from that run,
``commit``, ``curve``, ``edges``, ``abandon`` and ``stops`` each printed BENCH PASS. With the new list, the A1 release run of 8f8a625 caught 29 of 30 and 20 of 20
(mutants 22 and 104 caught, 17 survives as in A0) and covered 99.7% of lines and 97.8% of branches; the branch
``commit_write & commit_outstanding`` of the register block (line 280), which ``params`` reaches with its second
commit, is now missed (``runs/closure.rst``, section A1 sign-off, clean clones and release runs). The list of the variant with change 2
alone is unchanged.

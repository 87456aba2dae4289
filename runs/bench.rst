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
tile row of its own, which ``+test=edges`` plays. Section Test lists and the whole bench on A1 proves that the
parameter bus never carries another height.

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
commit, is now missed (``runs/closure.rst``, section A1 sign-off, clean clones and release runs). The variant with
change 2 alone took the same list at 8979da8. Section Test lists and the whole bench on A1 replaces both lists.

Test lists and the whole bench on A1
------------------------------------

Sign-off allows at most 12 bench runs for a design file. A0 has twelve tests and A1 seventeen, so the A1 lists left
out ``params`` and ``reset_both`` (section Revision A1 bench list). Neither A1 bench tested both resets together, and
on A1 nothing reached the register block's branch ``commit_write & commit_outstanding`` (line 280), which ``params``
takes with its refused second commit.

A run now plays several tests in order with ``+tests=NAME,NAME``, and ``+test=NAME`` plays one test as before.
Before each test the bench stops both clocks, returns its ports and its run state to their values at time 0, takes
the test's seed from its name (or from ``+seed=N``) and starts the clocks again. A test in a list therefore sees the
ctrl_clk phase and the timing, counted from its start, that it sees alone, and it begins as every test does, with
its own reset of both domains. What no reset clears in the design (held sets, SRAM words, data registers) stays as
the test before left it. Each test prints its own verdict, and a list ends with a summary::

    list: 2 of 2 tests played, 2 passed
    BENCH PASS

A test that misses a check is named on a line ``list: missed``, the tests after it are still played, and the run
ends in BENCH FAIL. A hang ends the run at the watchdog of the test that hangs, and the tests not played are named.
``reset_both`` must start from the random state of a fresh run (``+verilator+rand+reset+2``), so it keeps a run of
its own and fails when it is not the first test of its run. ``workload`` keeps its own run as well, because the
power check takes the run named ``test=workload`` and its stream window.

.. list-table:: Bench runs, 12 for each design file
   :header-rows: 1

   * - Design file
     - Runs
   * - ``design.json`` (A0)
     - unchanged, one test a run: ``workload``, ``params``, ``commit``, ``curve``, ``size_err``, ``queue_full``,
       ``reset_core``, ``reset_ctrl``, ``reset_both``, ``edges``, ``abandon``, ``stops``
   * - ``design_a1.json`` (A1) and ``design_a1_c2.json`` (change 2 alone)
     - ``workload``, ``params``, ``commit``, ``a1_round,curve``, ``a1_clear,size_err``, ``a1_flag,queue_full``,
       ``a1_reset_core,reset_core``, ``a1_reset_ctrl,reset_ctrl``, ``reset_both`` (with ``+verilator+rand+reset+2
       +verilator+seed+7``), ``edges``, ``abandon``, ``stops``

Each A1 test opens its run, because gate-level simulation starts only the first test of a run from its random and
all-ones states. The A0 test after it starts from the state that the A1 test left, after its own reset.

The lists were first checked on Verilator builds made outside sign-off (``-O0``, with a clock-gate cell model of
their own). The twelve A0 tests played with ``+test=NAME`` print exactly the lines that the bench of db5eabf
printed, apart from sign-off's probe lines. In A1's lists, ``curve``, ``size_err``, ``queue_full``, ``reset_core``
and ``reset_ctrl`` print the same messages at the same times from their start as when played alone. A list with an
unknown name and ``reset_both`` in the third place fails::

    [400120.9 ns] ERROR no run named 'no_such_test'
    [400120.9 ns] ERROR reset_both starts from the random start state and must be the first test of its run
    list: 3 of 3 tests played, 1 passed
    list: missed no_such_test reset_both
    BENCH FAIL

Its first try found a fault in the bench. The clock loops of a test that ends at once (the unknown name) read their
generation only when they started, after the next test had already moved it on, so two loops drove each clock and
``reset_both`` hung until its watchdog. The loops now take their generation before the fork.

Mutant 17 is equivalent
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 17 of both revisions turns the constant 30 of ``sample_entry`` into 28 in the S2 instance of the pooling unit
(``tile_pooling.sv:177``, where the tile column is ``band_x >> 4`` in the mutated netlist). The S2 instance takes
the constant only for a sample with ``line_start`` (``band_y`` a multiple of 16, so even) and ``band_y ==
last_line``, where ``last_line`` is ``(pb_height >> 2) - 1``, loaded at the frame's first S2 sample. An even
``last_line`` needs bit 2 of ``pb_height`` set, which no multiple of 8 has.

``tb/formal/height.sby`` proves that the parameter bus carries no other height. It joins the video input and the
register block as ``pde_top`` does, leaves both clocks, both resets after the power-on reset, ``test_mode`` and
every port free, and holds ``scan_en`` low as the functional mode does. With the invariants of
``tb/formal/height_invariants.sv`` (a held height is legal once a commit has been accepted, every commit toggle is at
rest before that, and the engine leaves STOPPED only with a legal current height), k-induction of depth 6 shows that
``pb_height`` is always a multiple of 8 from 64 to 2048. From the repository root, in a few seconds::

    $ sby -f -d build/height_proof tb/formal/height.sby
    SBY [build/height_proof] summary: successful proof by k-induction.
    SBY [build/height_proof] DONE (PASS, rc=0)

It passes on the RTL of A1 and of change 2 alone as well (``build/pde_a1/rtl``, ``build/pde_a1_c2/rtl``). It was seen
to fail twice. With ``height_ok`` relaxed to multiples of 4 in a scratch copy of the register block, induction
fails on the held-height invariant, and a bounded check of 30 steps reaches it in 6. With ``scan_en`` high at the
register block, whose held set then follows FRAME_SIZE at every edge, a bounded check without the invariants
reaches an illegal ``pb_height`` in 15 steps.

The one remaining way in is the value of ``last_line`` before the first S2 sample after power-on, because that
register has no reset. The filter bank's valid bits are reset, every position travels with its sample from the
video input, and the band filter emits a frame's samples in raster order from (0, 0), so the sample that loads
``last_line`` comes first. Mutant 17 therefore changes no output in the functional mode, and no test can catch it.
The scan mode lies outside the draw, because sign-off holds ``scan_en`` at 0 and sets aside mutants that show only
when a clock gate's test pin rises. The mutants check cannot decide it within its time, so it stays a survivor,
within the bar of 26 of 30.

Runs
~~~~

``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 4``, one at a time beside two place-and-route runs.
Almost all of each run's time went to its three Verilator builds (bench, coverage, mutants), 20 to 45 minutes
each. A0's run before the change was made on a copy of commit db5eabf (``git archive``), without the lock check,
because the copy has no locked files beside it. The A1 figures before the change are those of the A1 release run of
8f8a625 (``runs/closure.rst``), whose RTL, bench and list are those of db5eabf; it was not run again. The runs after
the change are on the working tree, which changes only the bench, the two A1 design files and this record, on top
of the commit named; commit 818967f holds those bench and design files.

.. list-table::
   :header-rows: 1

   * - Revision, run
     - Bench
     - Lines, branches covered
     - Mutants caught, all and control
   * - A0 before, copy of db5eabf
     - 16 of 16 items, 12 tests in 12 runs, 10.8 s
     - 100% (788 of 788), 98.897% (269 of 272)
     - 29 of 30, 20 of 20 (17 survives)
   * - A0 after, on top of a0cb65d (``build/fn_a0``)
     - 16 of 16 items, 12 tests in 12 runs, 13.3 s
     - 100% (788 of 788), 98.897% (269 of 272)
     - 29 of 30, 20 of 20 (17 survives)
   * - A1 before, release run of 8f8a625
     - 16 of 16 items, 12 of 17 tests in 12 runs
     - 99.7%, 97.8% (``register_block`` lines 280 and 281 missed)
     - 29 of 30, 20 of 20 (17 survives)
   * - A1 after, on top of 34855a7 (``build/fn_a1``)
     - 16 of 16 items, 17 tests in 12 runs, 18.4 s
     - 100% (791 of 791), 98.905% (271 of 274)
     - 29 of 30, 20 of 20 (17 survives)
   * - Change 2 alone before, run of 8979da8
     - 16 of 16 items, 12 of 17 tests in 12 runs
     - 99.7%, 97.8%
     - 29 of 30, 20 of 20 (17 survives)
   * - Change 2 alone after, on top of 7f5e590 (``build/fn_a1_c2``, bench only)
     - 16 of 16 items, 17 tests in 12 runs, 19.0 s
     - not run
     - not run

The bench times are the sums of the runs' own Verilator walltime lines, against sign-off's 40 s. The lines of the
runs::

    A0 before
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 3474 s
    PASS  coverage     3 of 3 items passed, 3475 s
    PASS  mutants      2 of 2 items passed, 3629 s
    SIGNOFF PARTIAL pde (not signed off): 4 passed; not run: lock, gatesim, ...

    A0 after
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 6941 s
    PASS  coverage     3 of 3 items passed, 6945 s
    PASS  mutants      2 of 2 items passed, 7102 s
    SIGNOFF PARTIAL pde (not signed off): 5 passed; not run: gatesim, ...

    A1 after
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 6459 s
    PASS  bench        16 of 16 items passed, 6460 s
    PASS  mutants      2 of 2 items passed, 6645 s
    SIGNOFF PARTIAL pde_a1 (not signed off): 5 passed; not run: gatesim, ...

    A1 after, items
    lines     100 % (at least 90), 791 of 791 covered
    branches  98.905 % (at least 90), 271 of 274 covered; not .../difference_unit.sv:81 (cond_then), .../difference_unit.sv:82 (cond_then)
    all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    note: survivor 17 (all): .../pde_a1/rtl/tile_pooling.sv:177: bit 1 of a constant inverted in 'single_line ? 5'd30 : tile_column', in the logic of u_pool.sample_entry (Yosys's $mux, pin B, bit 1 of 5)

    Change 2 alone after (-D a1=build/pde_a1_c2 -D design=design_a1_c2.json --only lock,design,bench)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 2230 s
    SIGNOFF PARTIAL pde_a1 (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

A0's items read the same before and after, and every A0 mutant has the same verdict and is caught by the same run.
In A1 the two branches left are the clips of section Branches left uncovered. A second test in a list catches what
it catches alone: A1's mutant 97 (``vi_valid | e1_valid`` stuck at 0 in ``transfer_function.sv:237``, the case of
section ENGINE.running after a control reset, which needs its exact ctrl_clk phase) failed ``reset_ctrl`` after
``a1_reset_ctrl`` with the line that it gives alone::

    [1961152.1 ns] ERROR ENGINE reads 0x00000000 with running 0, performed while a processed pair was between E1 and E3
    list: 2 of 2 tests played, 1 passed
    list: missed reset_ctrl

Mutants 5 and 102 were caught by ``size_err`` and ``reset_ctrl`` in the second place, 93 and 96 by
``a1_reset_core``.

Not run: gate-level simulation, which needs netlists that are being rebuilt, and coverage and mutants of the
variant with change 2 alone.

ENGINE[8] at a start of frame, and a commit at a control reset
----------------------------------------------------------------

Commits 635ad50 and 2cf8c2b, whose register block part 892401f replaced, mend two faults of the RTL of 148fe38. In the video input, a pair with ``tuser`` that
met the cycle of an ENGINE[8] stop took the waiting commit, so the engine stopped with the commit used up and never
started again. In the register block, a COMMIT sampled at the first ``ctrl_clk`` edge of a control reset loaded the
held set with the working set's reset values, which a core still running with a commit pending took as a commit with
enable 0. Two tests cover them, written from the interface specification (sections Commit, Where requests meet and
Each reset alone).

``stop_sof`` holds the engine in WAIT_SOF with enable 1, 64x64 and band gains 0, commits the gains of frame 0 of the
``abandon`` case (0x302010) so that the commit waits, and writes ENGINE[8]. Edge n of that write is taken where the
first ``core_clk`` edge after it comes 4 to 7 ns later, so the stop lands at the same core edge in every trial. Two
copies of the frame follow, and the first pair is released at ``core_clk`` edge 4, 5 and so on up to 10 after edge n,
one trial each. The first overlay beat, 19 cycles after its pair, shows whether the first frame started. The bench
then expects what the specification gives for that trial:

.. list-table::
   :header-rows: 1

   * - First pair
     - Expected
   * - before the stop
     - the frame starts with the new set and is abandoned, no records, the second frame discarded, ENGINE STOPPED
   * - at the stop, or at the edge after it
     - the pair is discarded, the stopped engine takes the commit, the rest of the frame gives one SIZE_ERR, and the
       second frame gives 4,096 codes and four records with the new gains. ENGINE reads WAIT_SOF
   * - later
     - both frames come out whole with the new gains

After each trial it reads ENGINE, CTRL_STATUS, STATUS, FRAME_COUNT, SIZE_COUNT and ALIGN_COUNT. The sweep must pass
from abandoned through discarded to whole, with at most two trials discarded, or the bench fails on its own timing.

``reset_commit`` streams six 64x64 frames back to back with enable 1 and the gains of ``abandon`` frame 0. At line 16
of each even frame it writes enable 1, 64x64 and gains 0 and commits, and commit_busy must read 1. It then raises a
COMMIT request just after ``ctrl_clk`` edge m with ``reg_ack`` low, pulls ``ctrl_rst_n`` low 15.3 ns before edge
m + 1, drops the request after edge m + 1 and holds the reset for 16 ``ctrl_clk`` cycles. The three trials put the
first ``core_clk`` edge after the fall 6.5, 10.0 and 2.5 ns (within 0.8 ns) after it. After the reset the working
set, CURVE_ADDR and CTRL_STATUS must read their reset values and ENGINE must read RUN. Each even frame must finish
with its own set, the odd frame after it may have either set (the waiting commit taken whole or dropped), and the
case's gains are committed again for the next even frame. At the end FRAME_COUNT must read 6 and the error counts 0.

Both tests were built with Verilator outside sign-off (``-O0``, with the clock-gate cell model of the formal checks)
on the RTL of 148fe38 and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 148fe38
     - Mended RTL
   * - ``stop_sof``
     - BENCH FAIL, 23 checks missed
     - BENCH PASS
   * - ``reset_commit``
     - BENCH FAIL, 25 checks missed
     - BENCH PASS

On the RTL of 148fe38, ``stop_sof`` fails in the trial whose first pair meets the stop. Its later trials fail too,
because frame numbers and counts carry over::

    [554393.1 ns] stop_sof: stop_sof trial 3: first pair at core_clk edge 7 after edge n (edge 1 is 4.3 ns after n): first frame discarded
    [867228.5 ns] ERROR stop_sof trial 3: 4096 overlay beats never came out (6 seen)
    [867228.5 ns] ERROR stop_sof trial 3: tile records never came out: 1 dE, 1 S1, 1 S2, 1 S3
    [868138.6 ns] ERROR stop_sof trial 3: ENGINE state (0x16) reads 0x00000000, specification gives 0x00000001 (mask 0x00000003)

``reset_commit`` fails in the trials at 6.5 and 10.0 ns. In the trial at 2.5 ns the core sees the reset before the
held set changes, so that trial passes on both RTLs::

    [272424.1 ns] ERROR reset_commit trial 0: ENGINE state after the control reset in mid-frame (0x16) reads 0x00000000, specification gives 0x00000002 (mask 0x00000003)
    [364444.1 ns] ERROR reset_commit trial 1: ENGINE state after the control reset in mid-frame (0x16) reads 0x00000000, specification gives 0x00000002 (mask 0x00000003)
    [759736.2 ns] ERROR reset_commit: 14239 overlay beats never came out (10337 seen)

On the mended RTL the first pairs at edges 7 and 8 are discarded and the three waiting commits are dropped::

    [1336339.5 ns] stop_sof: 3 trials abandoned the first frame, 2 discarded it, 2 processed it whole
    [1437971.0 ns] reset_commit: trial 0: the waiting commit was dropped

``stop_sof`` joins ``abandon`` and ``reset_commit`` joins ``reset_ctrl`` in both lists, which keeps twelve runs each:

.. list-table::
   :header-rows: 1

   * - Design file
     - Runs changed
   * - ``design.json`` (A0)
     - ``abandon,stop_sof``, ``reset_ctrl,reset_commit``
   * - ``design_a1.json`` (A1)
     - ``abandon,stop_sof``, ``a1_reset_ctrl,reset_ctrl,reset_commit``

The two tests run in a second process of the bench, which the main one starts and waits for. Every task is inlined
into the process that calls it. The main process is one C++ function of about 14 MB, whose compile at ``-O1`` took
37 minutes on this machine, and with the two tests inside it (15.5 MB) the compile was stopped after 48 minutes
without an end.

``reset_ctrl`` on the first register block form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_ctrl`` passes on the RTL of 148fe38 and failed on the first form of the register block mend (2cf8c2b), in
A0 and in A1. Its last part writes a COMMIT in the first cycle after a control reset and requires ``reg_ack`` at
the third ``ctrl_clk`` edge (interface specification, section First access after a reset). That form's
``control_ready`` flop rose one edge after the control domain left reset, so the request was taken at the fourth
edge. The bench had dropped the request by then, the commit was lost and the engine was never stopped::

    [900076.2 ns] ERROR the commit in the first cycle after control reset was not acknowledged at the third ctrl_clk edge
    [901355.2 ns] ERROR ENGINE after the sparse frame was stopped (0x16) reads 0x00000006, specification gives 0x00000000 (mask 0x00000007)

The second form (892401f) gates the request with the synchronized control reset itself. The twelve runs of each
list, A0 and A1, built the same way outside sign-off (``-O0``) on the RTL of 892401f and the bench of 1120b93, all
print BENCH PASS, ``reset_ctrl,reset_commit`` and ``abandon,stop_sof`` among them. Sign-off's ``bench``, ``coverage`` and
``mutants`` have not run on 892401f for either revision.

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

Survivors still open, each listed in the README:

- 17, ``tile_pooling.sv:177``, a bit of the spare entry number 30 in the S2 instance. The spare entry is used
  only when the last row of a scale is a tile row of its own, and at S2 it never is: every legal height is a
  multiple of 8, so the S2 height is even and its last row is odd. No legal input reaches it.
- 95 (96 in the earlier draw), ``transfer_function.sv:237``, ``tf_busy`` stuck at 0. It covers only the cycles
  after a stop, and every curve access reaches the core at least one register handshake later, about 6 cycles.
  No test shows it; this is an argument, not a proof.

The two saturating arms of the T and P clips in ``difference_unit`` are the branches left uncovered. A bound over
the fixed matrices and the monotone segment table gives at most 8,732 and 15,577 against the clip at 16,383, so
no input reaches them. No exclusion is written for them because the 90% bar is met without one.

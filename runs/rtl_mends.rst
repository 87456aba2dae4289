RTL mends: ENGINE[8] against a start of frame, a COMMIT at a control reset
===========================================================================

Two faults of the RTL of 148fe38 lost video without a flag (design review rows H17 and H18). In the video input, a
pair with ``tuser`` in the cycle of an ENGINE[8] stop took the waiting commit without starting a frame; in the
register block, a COMMIT sampled at the first ``ctrl_clk`` edge of a control reset loaded the held set with the
working set's reset values, which the core then took. This pass mends both, adds a bench test for each, times
``scan_en`` to its capture bound in the flow (row H19), and rebuilds A0 and A1. It ends with the mended RTL and
its bench, but without a layout of that RTL: the layout rebuilt here carries the first form of the register block
mend, which the bench showed to be late by one edge.

Mends
-----

- 635ad50, video input: the take of a waiting commit at a start of frame now has the stop term that the start
  itself had, so the stop wins and the stopped engine takes the commit at the next edge.
- 2cf8c2b, register block, first form: a ready flip-flop, reset with the control domain, gated the request. It
  rises one edge after the domain leaves reset, so a COMMIT in the first cycle after a control reset was acknowledged
  at the fourth ``ctrl_clk`` edge, not the third that the interface specification gives (section First access after
  a reset); ``reset_ctrl`` fails on it (``bench.rst``).
- 892401f, register block, second form: the synchronized control reset gates the request directly. It falls with
  the reset and rises at an edge, so no request is taken during the reset and the first one after it is taken as
  before.

Bench of the second form
------------------------

Sign-off's bench build compiles for about 37 minutes at ``-O1``, so the twelve runs of each list were built
outside sign-off with Verilator at ``-O0`` (clock-gate cell model of the formal checks, the same files, defines and
plusargs) on the RTL of 892401f, A1's with both patches applied by ``make a1-rtl``, and the bench of 1120b93. All
24 print BENCH PASS, ``reset_ctrl,reset_commit``, ``a1_reset_ctrl,reset_ctrl,reset_commit`` and
``abandon,stop_sof`` among them (``list: 3 of 3 tests played, 3 passed`` for the A1 reset run), and ``workload``
gives 1,000 pairs per 1,000 cycles and 19 cycles of overlay latency in both. Under ``xargs -P 7``, the
``reset_both`` process printed BENCH PASS and then kept writing ``BENCH FAIL`` lines after its ``$finish`` until it
was stopped; run alone from a shell it ends after BENCH PASS with nothing more. Not run on 892401f: sign-off's
bench, coverage and mutants, for either revision, and gate-level simulation.

Scan enable in the flow
-----------------------

The flow cut every path from ``scan_en`` after placement, with the reason that both modes hold it constant, while
capture bounds it to 11.2 ns without clock latency. The first change (d3a46fc) set that bound from the clock tree
on and tried to zero ``scan_en``'s late input delays of the functional constraints. OpenSTA can neither replace nor
unset an input delay with a reference pin, so the bound still counted 7.4 ns of functional input delay, and the
clock tree stage of that run repaired 11,786 scan enable pins (worst -2.476 ns before repair, -0.515 ns after). The
run was stopped in global routing. In 0885d4e the functional constraints give ``scan_en``, constant there, no input
delay, and every flow stage adds the capture bound when it frees the port; ``test_mode``, constant in every mode,
keeps its cut. An early sign-off run (``signoff run --early``) on the scanned placement with these constraints
passed ``sdc`` (33 of 33), ``constrained`` (26 of 26, ``scan_en`` timed by set_max_delay alone, as the resets)
and ``exceptions`` (3 of 3).

A0 flow of 0885d4e
------------------

Clean clone, one ``make signoff`` call, 8 threads, synthesis from the RTL of 2cf8c2b (the first register block
form). Stage times::

    1_synth 64 s, 2_1_floorplan 8 s, 2_2_pdn 5 s, 3_1_global_place 1242 s, 3_2_spares 135 s, 3_3_scan 11 s,
    3_4_detail_place 54 s, 4_cts 287 s, 5_1_grt 477 s, 5_2_route 2641 s, 5_4_eco 1824 s, 5_6_eco 1187 s,
    5_8_electrical 336 s, 5_10_electrical 324 s, extractions 54 to 58 s each, 6_1_finish 34 s, 6_2_gds 16 s

The flow's own slack: +0.13 ns setup and +0.04 ns hold after the tree, -0.14 and +0.15 ns at global route (no
overflow, 18.56% of the routing resources), -0.08 and +0.11 ns after the first repair round, +0.35 and +0.14 ns
after the second and both electrical steps.

``make paths`` on that final and on its A1 (own extraction with the sign-off rules; ``paths_a0.rpt``,
``paths_a1.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 of f5c9aa1 (1.1)
     - A0 of 0885d4e
     - A1 of b765b03
   * - Worst setup at ss, ``func``; ``capture``
     - +0.267 ns; +2.878 ns
     - +0.355 ns; +2.170 ns
     - +0.354 ns; +2.169 ns
   * - Worst hold at ff, every mode
     - +0.122 ns
     - +0.144 ns
     - +0.144 ns
   * - SRAM inputs over 0.3 ns and over 0.5 ns at ss, worst
     - 85, 0, 0.462 ns
     - 87, 0, 0.471 ns (``u_hist_s2_b`` addr0[5])
     - 87, 0, 0.471 ns

The capture figure is ``scan_en`` to ``u_pool/g_kind[2].u_accumulator.capture_valid``: its buffer tree, built by
the slew repair, ends in ``buf_2`` and ``buf_4`` stages with edges of 0.9 to 1.3 ns and 8.27 ns of delay. The
bound of 11.2 ns is met by 2.17 ns, so no repair touches it; the 1.1 final's tree took 7.61 ns.

A1 of b765b03
-------------

``make eco-a1`` on that final first stopped twice, in the put-back of A0 vias that the reroute drops from pins
that stay on their nets:

- on net117 at (1545.830, 1108.570), whose centred met1 pad came within spacing of ``clock_leaf_758``. c5237b2
  lets the pad grow to either end alone, then along the via's shorter side; the third form was clear.
- on ``spare_177_low`` at (621.690, 1226.210), where ``core_read4`` and ``u_regs/_0850_`` stood within spacing of
  every form. b765b03 puts back the via's li1 enclosure alone on the pin, which restores every layer below mcon.

The third ECO passed: 26 spare cells for change 1 and 23 for change 2, 67 nets changed, 0 violations after detailed
routing, 136 mcon vias added and 95 removed, one unchanged net rerouted (net117), 3 dropped vias put back (one as
li1 alone), 0 antenna violations. The synthesis names of change 2 follow the RTL: after each register block form,
the STATUS decode cells were found again as the only cells with the old cells' truth tables over the same register
outputs (37dc95a, b3291d0).

Sign-off of these layouts
-------------------------

Both layouts carry the first register block form, so their bench fails ``reset_ctrl`` and neither can be signed
off; the whole runs (``--record``, 5 jobs each) were left going for their layout checks and ended with the
session. What had finished:

- A0 (``signoff run signoff/pde.toml``): design 14 of 14, size, structure, equiv 6 of 6, placement 4 of 4,
  antenna, crossings 12 of 12, lvs 11 of 11 and drc 3 of 3 PASS; coverage ERROR (1 of 2 items: its run of the
  bench of that commit, whose ``reset_ctrl`` fails on this RTL); lock N/A (clean clone). The bench, slack and the
  other checks had not reported.
- Own checks on the A0 final, run by hand in the clone: clock-check (3.784 ns, 0.545 ns), floorplan (46.27%,
  aspect 1.500), spares (4.22% of 796,573 um2, farthest logic cell 84.5 um, quantizer group complete), reset-x and
  scan-flush (8 chains, 1,584 or 1,585 flip-flops on each core chain and 212 on chain 7, 11,303 in all) pass;
  clock-check on the A1 final gives the same 3.784 ns and 0.545 ns.
- A1 (``signoff run signoff/pde_a1.toml``): design, size, structure, equiv 6 of 6, frozen 9 of 9, crossings 12 of
  12 and antenna PASS; drc and lvs had not reported, and the XOR below mcon did not run.

The run of ``signoff run signoff/pde.toml --only bench,coverage,mutants`` on the RTL of 2cf8c2b and the bench of
1120b93 failed ``bench`` in ``reset_ctrl,reset_commit`` alone (11 of 12 runs passed, ``stop_sof`` among them), and
``coverage`` and ``mutants`` did not run because of it.

The A0 flow of b3291d0 (the second register block form) was started in a clean clone; it was not finished in this
pass.

A0 flow of the mended RTL (04a31d7)
-----------------------------------

One ``make signoff`` call in the working tree with an empty build folder, 8 threads, synthesis from the RTL of
892401f with the flow and constraints of 04a31d7. The signoff command's ``bench``, ``coverage`` and ``mutants``
of both revisions ran beside it (``signoff run --only lock,design,bench,coverage,mutants``, 4 jobs each). Stage
times, on a machine that routed about half as fast as the one of 0885d4e::

    1_synth 156 s, 2_1_floorplan 18 s, 2_2_pdn 12 s, 3_1_global_place 2186 s, 3_2_spares 242 s, 3_3_scan 21 s,
    3_4_detail_place 104 s, 4_cts 463 s, 5_1_grt 870 s, 5_2_route 5597 s, 5_4_eco 3412 s, 5_6_eco 1697 s,
    5_8_electrical 846 s, 5_10_electrical 85 s, extractions 80 to 89 s each, 6_1_finish 58 s, 6_2_gds 43 s

The synthesis names of A1 change 2 (``_1243_`` nor2_2, ``_1226_`` inv_1, ``_1469_`` nand2_1 in ``u_regs``) stand
in this netlist as in that of b3291d0. The floorplan follows the synthesized area, so the core is 3218.6 by
2146.1 um and ``make`` wrote new feed points into ``signoff/pde.sources.toml``.

The flow's own slack: +0.13 ns setup and +0.04 ns hold after the tree, -0.10 and +0.17 ns at global route (no
overflow, 18.65% of the routing resources), -0.01 and +0.15 ns after the first repair round, +0.25 and +0.15 ns
after the second, +0.50 and +0.15 ns after both electrical steps.

``make paths-a0`` on that final (own extraction with the sign-off rules; ``paths_a0.rpt``): setup +0.499 ns at
ss in ``func``, +5.230 ns in ``shift`` and +1.590 ns in ``capture`` (``scan_en`` to
``u_pool/g_kind[0].u_accumulator.g_max.entry_max[468]``); hold +0.149 ns at ff in every mode; SRAM inputs 86 over
0.3 ns, 0 over 0.5 ns, worst 0.468 ns (``u_hist_s2_b`` addr0[4]).

Own checks on that final, run by hand beside the sign-off run:

- ``clock-check`` FAILS: insertion 3.846 ns (limit 4.0 ns) passes, skew 0.620 ns misses the 0.6 ns limit by
  20 ps. The earliest sinks are spare flip-flops on leaves of their own (``spare_139_flop`` 3.226 ns); the latest
  are the four registers ``u_csf/g_stage[4].held[16..19]`` at 3.846 ns. Their branch runs from
  ``clock_region_buffer_100`` through the clock gate clone ``u_csf/g_stage[4].u_gate/u_cell_clone_782`` (0.357
  ns), the tree builder's balancing cell ``clock_delay_buffer_123`` (``clkdlybuf4s15_1``, 0.427 ns) and
  ``clock_leaf_buffer_994`` (``clkbuf_8``, 0.254 ns). The neighbouring stage 5 branch, built the same way, ends at
  3.768 ns. Next come ``clock_leaf_1374`` at 3.822 ns and ``clock_leaf_1372`` at 3.783 ns, and every other sink
  arrives by 3.775 ns. The 0885d4e final had 0.545 ns of skew, with another netlist and so another tree; the tree
  builder balances gated against free branches coarsely, with delay cells such as this one.
- floorplan: starting utilization 46.28% with macros counted, aspect 1.500, every check passes.
- spares: 4.11% of 794,039 um2 of cells, farthest logic cell 83.2 um from a spare, the quantizer group complete.
- ``reset-x`` passes (RESET XCHECK PASS).
- ``scan-flush`` passes: 8 chains, 1,582 or 1,583 flip-flops on each core chain and 211 on chain 7, 11,289 in all.

The A1 lane (``make eco-a1`` inside ``make signoff``) stopped after 487 s. The ECO had connected its spare cells
(67 nets changed, 28 of them unwired, 0 new pins without an A0 access point); then detailed routing stopped with
DRT-1231, "Pin u_regs/curve_address[7]$_DFF_PN0_/RESET_B does not have access point". That pin is on
``net9852``, which the ECO does not change; the reset branch to which change 2 adds ``sum_reset`` is ``net9883``.
So there is no A1 of this RTL, and none of the A1 lane's checks ran.

Sign-off runs:

- ``signoff run signoff/pde.toml --only lock,design,bench,coverage,mutants`` on the mended RTL and the bench of
  1120b93: lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3 (lines 100%, branches 98.9%), mutants 2
  of 2 (29 of 30 caught, 96.7%; control 20 of 20) PASS; verdict PARTIAL, since the option leaves the other checks
  out. Survivor 17 is the same mutant as in release 1.1 (``rtl/tile_pooling.sv``, a constant bit of
  ``sample_entry``). Workload: 1,000 pairs per 1,000 cycles, 19 cycles of overlay latency. Each of bench,
  coverage and mutants took about 3 h 55 min of wall time beside the flow.
- The same run of ``signoff/pde_a1.toml`` had passed lock and design and was in bench when the session stopped.
- The whole A0 run (``signoff run signoff/pde.toml --record`` in ``make signoff``) had passed lock, design,
  size and structure (7 of 7) and given N/A for rebuilt and frozen, and was still running when the session stopped.

Core clock skew trim in the last electrical step
------------------------------------------------

The repair rounds already trimmed delay cells of branches later than the insertion target (3.9 ns), and the
electrical steps changed no clock cell, so nothing judged the skew after the tree. The flow change of this pass
makes the last electrical step (into ``5_eco``) trim each branch that ends more than ``CLOCK_SKEW_TRIM`` (0.55 ns)
after the earliest core clock sink: its first delay or balance cell goes one step faster along the tree's ladder.

Trial, by hand outside ``make``: that step of the changed ``flow/eco.tcl`` on a copy of the ``5_eco_3`` database
and its extraction from the flow of 04a31d7 (8 threads), then ``flow/finish.tcl``, ``scripts/check_clock.tcl`` and
``scripts/path_reports.tcl`` on the result, in a scratch results folder. The step put the earliest sink at 3.226
ns (target 3.776 ns) and trimmed 3 delay cells; 87 nets were rerouted, with 0 violations after detailed routing
and 0 antenna violations. ``clock-check``: insertion 3.776 ns, skew 0.550 ns, both within their limits (latest
sinks ``u_pool/g_kind[0].u_accumulator.operand_*`` at 3.771 ns and spare flip-flops at 3.776 ns). Paths: setup
+0.499 ns (``func``), +5.230 ns (``shift``), +1.585 ns (``capture``), hold +0.149 ns in every mode, SRAM inputs 86
over 0.3 ns, 0 over 0.5 ns, worst 0.468 ns; that is, as on the untrimmed final but for capture (+1.590 ns there).

The change alters ``flow/eco.tcl``, which every repair stage hashes, so the next ``make`` redoes the stages from
``5_3_extract``; the rounds before the last step are unchanged in logic. No sign-off run has judged a trimmed
final, and the A1 ECO on such a final has not run.

A0 final of the trimmed flow and its A1 (a0e869c, c32e972)
----------------------------------------------------------

One ``make signoff`` call in the working tree, 8 threads, on the build folder of the 04a31d7 flow. The changed
``flow/eco.tcl`` (skew trim) made ``make`` redo the stages from ``5_3_extract``; the stages before it were kept.
Stage times: 5_3_extract 99 s, 5_4_eco 3382 s, 5_5_extract 101 s, 5_6_eco about 1590 s, 5_7_extract 87 s,
5_8_electrical 755 s, 5_9_extract 82 s, 5_10_electrical about 780 s, 6_1_finish about 65 s, 6_2_gds about 20 s
(1 h 56 min in all).

The flow's own slack: -0.01 and +0.15 ns after the first repair round, +0.25 and +0.15 ns after the second, +0.50
and +0.15 ns after both electrical steps; 0 router violations after every detailed route. The first electrical
step trimmed no clock cell; the last put the earliest sink at 3.226 ns (target 3.776 ns) and trimmed 3 delay
cells, rerouting 87 nets.

``make paths-a0`` and ``make paths-a1`` (own extraction with the sign-off rules; ``paths_a0.rpt``,
``paths_a1.rpt``): A0 setup +0.499 ns at ss in ``func``, +5.230 ns in ``shift``, +1.585 ns in ``capture``; hold
+0.149 ns at ff in every mode; SRAM inputs 86 over 0.3 ns, 0 over 0.5 ns, worst 0.468 ns (``u_hist_s2_b``
addr0[4]). A1: +0.498 ns, +1.577 ns (``capture``), +0.149 ns; SRAM inputs as A0's.

Own checks, run by hand on these finals while the sign-off runs started:

- ``clock-check`` of A0 and of A1: insertion 3.776 ns (limit 4.0 ns), skew 0.550 ns (limit 0.6 ns), both pass;
  earliest sink ``spare_139_flop`` at 3.226 ns, latest ``spare_342_flop`` at 3.776 ns, median 3.516 ns.
- floorplan: starting utilization 46.28% with macros counted, aspect 1.500, every check passes.
- spares: 32,639 um2, 4.11% of 794,020 um2 of cells; farthest logic cell 83.2 um from a spare; quantizer group
  8 XOR2, 8 AND2, 8 OR2 within 50 um.
- ``reset-x`` passes (RESET XCHECK PASS); ``scan-flush`` passes (8 chains, 11,289 flip-flops, 0 mismatches).

A1 ECO (``make eco-a1`` inside ``make signoff``, 8 threads): attempt 1 stopped after 429 s with DRT-1231 at
``u_regs/curve_address[7]$_DFF_PN0_/RESET_B`` (``net9852``), as on the final of 04a31d7. The router's worker met
that pin, which A0 reaches in met1 alone and whose held access class has no point inside the worker's box. Attempt
2, the stage run again with ``net9852`` unwired as well, routed to 0 violations: 67 nets changed, 5 dropped A0
vias put back, 2 antenna violations in OpenROAD's own check, 547,305 cells each as in A0 (1,175 s for both
attempts). Before that, the same stage on a copy of the 04a31d7 final (6 threads) stopped the same way and
routed clean in attempt 2.

Bench build: Verilator had inlined every test into the main test process, one coroutine of 209,000 lines in a
14 MB C++ file, whose compile took over an hour under sign-off. Marking every task ``no_inline_task`` was tried first and failed to build: Verilator does not take a non-inlined
task that reaches module variables (IMPURE). c32e972 runs each test in a process of its own.
Outside sign-off, with sign-off's Verilator command and ``-O1``, the bench then built in 1 min 55 s (8 jobs); the 12
A0 runs printed line for line what they had printed under sign-off before the change, and the 12 A1 runs pass.

Sign-off of the A0 final (c32e972)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at c32e972 on the final above (the build folder's stages all current). The A0 lane:
``signoff run signoff/pde.toml --record`` gave SIGNOFF PASS in 4,320 s (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable), and its own checks passed: clock-check (3.776 ns, 0.550 ns), scan-flush (8
chains, 11,289 flip-flops), reset-x, floorplan (46.28%, 1.500) and spares (4.11%, 83.2 um). Sign-off's figures:
setup +0.499 ns (``func``, ss), +1.585 ns (``capture``), +5.230 ns (``shift``); hold +0.149 ns (ff); 0 DRC
markers; LVS 11 of 11; 0 router violations; IR drop 0.52% (8.3 mV); 138.7 mW in the workload (87.7 mW of it in
the SRAMs); bench 16 of 16 (1,000 pairs per 1,000 cycles, 19 cycles of overlay latency); lines 100%, branches
98.9%; mutants 29 of 30, control 20 of 20; gatesim 24 of 24; ``clock_skew_ns`` 0.692 ns (``clocks`` 24 of 24).
The bench build and its 12 runs took 1,081 s under sign-off, with the A1 run beside it.

The A1 lane of that call ran ``make eco-a1`` (two attempts, as above) and ``signoff run signoff/pde_a1.toml``,
whose ``antenna`` check failed: ``de_value[0]`` on met3 at ``spare_323_and2/A`` (the guard bit's relay, ratio 428
against 400) and ``u_regs/_0038_`` on met3 at ``spare_181_or2/A`` (the interrupt OR's A0 input, ratio 1,279). The
relay's diode had been taken nearest to the relay's own anchor, which gave the diode of the next cluster
(``spare_329_diode``, 103 um from the relay), and the OR's input had no diode. That A1 sign-off run was stopped, with
the lane, once the failure stood; lock, design, size, structure, equiv (6 of 6), bench (16 of 16), grid,
coverage and frozen (9 of 9) had passed. 5bd9dbc takes the relay's diode nearest to the relay (``spare_323_diode``,
7 um) and adds a diode on the A0 interrupt level at the OR (``spare_273_diode``, the nearest free one, 87 um away);
the ECO's own antenna check then reported only ``net9169`` at ``place9168/A``, an A0 net that the ECO leaves alone,
and which sign-off's antenna check did not name on the earlier A1 of this final.

A1 of 5bd9dbc (``build/pde_a1r``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-a1 RESULTS_A1=build/pde_a1r`` on the signed-off A0 final (8 threads): attempt 1 stopped with DRT-1231
at ``net9852`` as before, attempt 2 routed to 0 violations (1,146 s for both); change 1 uses 26 spare cells and
change 2 uses 24; 6 dropped A0 vias put back; OpenROAD's antenna check named ``net9169`` at ``place9168/A``.
``make signoff-a1 RESULTS_A1=build/pde_a1r SIGNOFF_JOBS=8``: ``antenna`` FAIL, ``net9169`` on met3 at
``place9168/A``, ratio 1,293.67 against 400. That net is A0's, unchanged by the patch, and passes in A0; the
router had rerouted it around the changed nets. The XOR below mcon (``make a1-xor``, 422 s) passed, every layer
below mcon matching. Own checks on that A1 final: clock-check 3.776 ns and 0.550 ns; scan-flush 8 chains, 11,289
flip-flops, no mismatch; reset-x passes; ``make paths-a1`` setup +0.499 ns (``func``), +1.581 ns (``capture``),
+5.230 ns (``shift``), hold +0.149 ns, SRAM inputs 86 over 0.3 ns, 0 over 0.5 ns, worst 0.468 ns.

Trial: the ECO stage again with ``net9169`` held as A0 routed it (a change of ``flow/eco_a1.tcl`` that was not
kept): attempt 3, with ``net9852`` unwired and ``net9169`` held by ``flow/held_nets.tcl``, ended detailed routing
with 4 violations left (5 unchanged nets rerouted), and the trial was stopped there. The A1 sign-off run of
``build/pde_a1r`` was still in ``drc`` when the session ended; every other check but ``antenna`` had passed.

A1 of a6ebb33 (``build/pde_a1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A patch line that gives ``place9168/A`` a diode was tried first and refused by the ECO stage itself: the patch may
not name a cell of the flow's repair or clock tree, whose names differ between layouts. a6ebb33 puts the mend into
the stage instead. An attempt whose antenna check (OpenROAD's ``check_antennas``, the tool of sign-off's
``antenna`` check) names a gate pin ends with status 3 after noting the pin, and the next attempt connects the free
spare diode nearest to the pin's cell to its net, which is then routed anew. Attempts now run one after another
from ``flow/eco_a1_attempts.sh``, each in a session of its own, where the earlier form started each retry from
inside the last and kept that session's memory.

``make eco-a1`` on the signed-off A0 final (8 threads), 1,606 s for three attempts:

- attempt 1 stopped with DRT-1231 at ``net9852``, as before;
- attempt 2, with ``net9852`` unwired, routed to 0 violations; ``check_antennas`` named ``place9168/A`` on
  ``net9169``;
- attempt 3 took ``spare_198_diode`` (30 um from ``place9168``) for ``net9169`` and routed to 0 violations, with 0
  antenna violations; 2 unchanged nets were rerouted (``net1``, ``u_regs/_1170_``), 6 dropped A0 vias put back, one
  of them as its li1 enclosure alone (``spare_323_low``, met1 of ``de_value[0]`` within spacing of every pad),
  and 547,305 cells each as in A0. Change 1 uses 26 spare cells, change 2 uses 24, and the route's antenna mend 1.

``make signoff-a1`` (``--record``, 5 jobs, beside an A0 run): SIGNOFF PASS, 30 passed (rebuilt, levels, faults and
record not applicable), 4,634 s; ``antenna`` 1 of 1, ``drc`` 3 of 3, ``lvs`` 11 of 11, ``routing`` 6 of 6,
``frozen`` 9 of 9, ``equiv`` 6 of 6, ``bench`` 16 of 16, ``mutants`` 2 of 2, ``slack`` 66 of 66 (setup +0.499 ns,
hold +0.149 ns), 138.7 mW. The XOR below mcon passed (326 s), so the li1 put-back changes nothing below mcon.
Own checks on this A1: clock-check 3.776 ns and 0.550 ns; scan-flush 8 chains, 11,289 flip-flops, no mismatch;
reset-x passes; ``make paths-a1`` setup +0.499 ns (``func``), +1.582 ns (``capture``), +5.230 ns (``shift``), hold
+0.149 ns, SRAM inputs 86 over 0.3 ns, 0 over 0.5 ns, worst 0.468 ns.

Beside it, ``signoff run signoff/pde.toml --release`` on the A0 final (own output folder, 5 jobs): SIGNOFF PASS,
30 passed (``record`` 20 of 20 against the figures of c32e972), 3,662 s.

The picture of this A1 (``flow/image.py`` on its DEF, cells and macros) is byte for byte the A0 picture
``runs/final_rtl_mends.png``, as a metal-only change leaves every cell in place, so it is not committed again.

Release run (d25cb6a)
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_MODE=--release`` at d25cb6a, on the A0 final of c32e972 and the A1 of a6ebb33 (every stage
current, ``a1-eco`` up to date), two lanes of 5 jobs, 5,938 s in all:

- A0: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and faults not applicable), ``record`` 20 of 20, 4,300 s;
  clock-check, scan-flush, reset-x, floorplan and spares pass.
- A1: SIGNOFF PASS, 31 passed (rebuilt, levels and faults not applicable), ``record`` 20 of 20, 5,165 s; the XOR
  below mcon (279 s), clock-check, scan-flush and reset-x pass.

``signoff/pending`` was empty. Beside that run, ``make views`` and ``make views-a1`` built the hand-off views of
both finals (LEF; Liberty, SPEF at ss, tt and ff, each Liberty corner in a session of its own; SDC of the three
modes; GDS; netlist), which the repository does not hold.

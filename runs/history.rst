Release 1.0: sign-off, release and clean-clone runs
===================================================

Release 1.0 is commit 8f8a625. It signs off revision A0 (the final database of the flow of c90fa01) and revision
A1 (the layout of ``make eco-a1`` of 7f282d8), both on the RTL of 41be5a7. This record keeps the account of the runs
behind it. Their figures are also rows of ``runs.csv``, and ``closure.rst`` has the measurements and report lines.

Revision A0
-----------

Revision A0 is signed off. On the final database of the flow of commit c90fa01 (8 threads), ``make signoff`` (13:44
to 15:05, 4,868 s, in one call on the working build) gave SIGNOFF PASS of ``signoff run signoff/pde.toml`` (29
checks passed, 5 not applicable) in both modes at ss, tt and ff, and every project check after it passed:
clock-check, scan-flush, reset-x, floorplan and spares. ``make signoff`` from a clean clone of commit b2372a5
repeated all of it in one call (12,460 s, section Clean clones): SIGNOFF PASS, every own check passed, and the
final database, DEF and netlist are byte for byte those of the working build.

This pass reran the flow from the spare stage with four changes, each against a miss of the previous final database
(ad341de): leaf groups of the core clock tree bounded in span and wide ``ctrl_clk`` leaves split (clock pin slew at
tt: 229 pins over 150 ps before, none now), an electrical step after the two repair rounds that upsizes the drivers
of violators judged on the extracted wires (one net over before, none now), a setup reserve on the overlay
quantizer stage during repair (review row R7: +6.43 ns before, +6.62 ns now) and a spare share of 4.7 instead of
4.9 (4.53% of the final cell area before, 4.09% now). ``runs/closure.rst`` (section Tree slew, electrical step,
quantizer reserve and spare share) has the measurements behind each.

Revision A1
-----------

Revision A1 is signed off. Its layout (both changes, gate patches of commit 7f282d8, 26 and 21 spare cells) was
built by ``make eco-a1`` from that A0 final (8 threads) with no router marker and no antenna violation. ``make
signoff-a1`` (16:52 to 19:12, ``signoff run`` 8,164 s with 4 jobs beside other runs) gave SIGNOFF PASS of ``signoff
run signoff/pde_a1.toml`` (30 checks passed, 4 not applicable) in both modes at ss, tt and ff, frozen 9 of 9 (no
cell added, removed, resized or moved; 87 nets rerouted) and equiv 6 of 6 among them, and the XOR of the A1 GDS
with A0's below mcon was empty (163 s). ``make signoff-a1`` from a clean clone of 19c0b52 repeated it in one call
(11,560 s, section Clean clones): SIGNOFF PASS, the XOR empty, and the A1 database byte for byte the same. The
variant with change 2 alone (``make eco-a1-c2``, 21 spare cells) passed its XOR below mcon, and a whole ``signoff
run signoff/pde_a1.toml -D a1=build/pde_a1_c2 -D design=design_a1_c2.json`` of its layout at commit 19c0b52 (22:21
to 23:34, 4,371 s, 6 jobs; the command of ``make signoff-a1 A1_CHANGES=2 RESULTS_A1=build/pde_a1_c2`` without
``--record``, so that ``runs/signoff.csv`` keeps the full A1's figures) gave SIGNOFF PASS: 31 checks passed, 3 not
applicable; frozen 9 of 9 (no cell added, removed, resized or moved; 40 nets rerouted), equiv 6 of 6, slack 45 of
45 (+0.224 ns, +0.105 ns), LVS, DRC, antenna and routing clean, IR and power as A1, bench 16 of 16, coverage 99.4%
and 98.2%, mutants 28 of 30 and 19 of 20 (with the list that the full A1 had at b2372a5). Commit 8979da8 gives the
variant the full A1's list, and the same run on it (23:57 to 01:18, 4,802 s, 6 jobs) again gave SIGNOFF PASS with
31 checks passed, mutants 29 of 30 and 20 of 20 and coverage 99.7% and 97.8%.

That A1 run left mutants 22 and 104 alive (28 of 30, 19 of 20, above the bars): the A1 bench list then held
``params`` and ``reset_both`` but not ``edges`` and ``abandon``, which catch the same two mutations on A0, and
sign-off allows at most 12 runs. Commit 8f8a625 puts ``edges`` and ``abandon`` in their places (both pass on A1's
bench build; ``params`` and ``reset_both`` passed on A1 in the run above).

Release runs
------------

Release 1.0 is commit 8f8a625. Both release runs passed on its files: ``signoff run signoff/pde.toml --release`` on
the A0 final (19:21 to 21:22, 7,252 s, 4 jobs) and ``signoff run signoff/pde_a1.toml --release`` on the A1 layout
with the bench list of 8f8a625 (20:14 to 21:33, 4,748 s, 6 jobs) each ended in SIGNOFF PASS, with nothing open: A0
30 checks passed and 4 not applicable, A1 31 passed and 3 not applicable, and in each the record check matched
every figure of ``runs/signoff.csv``. The A0 run started at df6bb48, and the only file changed from there to
8f8a625 is ``design_a1.json``, which A0's configuration does not read. Later commits change records only (README,
``doc/``, ``runs/``), and 8979da8 the bench list of the variant with change 2 alone (``design_a1_c2.json``), which
neither release run reads. With the new list A1's mutants are 29 of 30 and 20 of 20 (only 17 survives, as in A0),
and its coverage 99.7% of lines and 97.8% of branches.

Clean clones
------------

``make signoff`` from a clean clone of commit b2372a5, in one call (8 threads, beside other runs): 12,460 s (3 h
28 min, 16:52 to 20:20), SIGNOFF PASS and every own check passed, with a final database, DEF and netlist byte for
byte equal to the signed-off ones. Its stages: synthesis 66 s, global placement 1,186 s, spares, scan and detailed
placement 182 s, clock tree 242 s, global route 393 s, detailed route 2,413 s, first repair round 2,211 s, second
750 s, electrical step 432 s, the three extractions 162 s, finishing and GDS 48 s, then ``signoff run`` 4,045 s and
the own checks 316 s. In a clone outside this machine's project folder the lock check reads N/A (no locked copy
beside the clone to compare). ``make signoff-a1`` from a clean clone of commit 19c0b52, in one call (8 threads and
8 sign-off jobs, beside the two sign-off runs of the variant with change 2 alone at 6 jobs): 11,560 s (3 h 13 min,
22:20:48 to 01:33:28), SIGNOFF PASS of ``signoff run signoff/pde_a1.toml`` (29 checks passed; lock N/A in the
clone, record N/A since ``--record`` writes the figures) and the XOR below mcon passed. It built the A0 flow to its
final database (6,393 s: synthesis 51 s, global placement 863 s, detailed route 1,940 s, first repair round
1,736 s, second 621 s, electrical step 310 s), the ECO (242 s) and A1's GDS and netlist, then ran ``signoff run``
(4,647 s) and the XOR (185 s, after A0's GDS). The A0 and A1 final databases, DEF and netlists are byte for byte
those of the working build, the A1 GDS equals it record by record apart from its date records (a scratch comparison
that left out the GDS library and structure dates), and ``--record`` rewrote ``runs/signoff.csv`` unchanged.

Open items at release 1.0
-------------------------

The README lists these items in one line each. Their full text at release 1.0:

- The first repair round of the final database ran with the ``flow/eco.tcl`` of 2822f76 and its input hash was
  rewritten by hand (c90fa01 changed only that script's last check). The clean clone of b2372a5 reran it and gave
  the same database byte for byte. Its ``4_cts.odb`` differs from the working build's in 3 bytes, while the
  global-route database and every later one are equal. The 3 bytes are the orientation of one cell,
  ``u_pool/_14742_`` (nor2_1), MY in the working build and in a second clean clone, R0 in the first, at the same
  place, after the clock-tree stage's last ``optimize_mirroring``; the global-route stage places it alike in all
  three. The stage is therefore not repeatable to the byte, and its successor is; why the mirroring differs was
  not looked into.
- Mutant 17 survives in both revisions: no legal frame height selects the constant it changes
  (``runs/bench.rst``). In A1, sign-off's limit of 12 bench runs leaves ``params`` and ``reset_both`` out of the A1
  list and out of that of the variant with change 2 alone (they pass on A1 in the A1 run of b2372a5); without
  ``params`` neither bench reaches the branch ``commit_write & commit_outstanding`` of the register block (line
  280).
- Clock skew at ss is 0.557 ns against 0.6 ns over the ``core_clk`` register and SRAM clock pins (``make
  clock-check``), 43 ps of margin. Sign-off's figure ``clock_skew_ns`` reads 0.698 ns, and its clocks check bounds
  no skew. Its help does not define the figure. It equals the latest arrival with the 5% late derate (3.822 ns,
  ``u_tf/e2_tst_word[1]``) minus 3.124 ns, the arrival that sign-off's port-skew item prints for
  ``u_vi/pb_gain3[1]``, which an own session on sign-off's ss parasitics puts at 3.280 ns with the late derate
  (3.124 ns without it). So the figure mixes a derated and an underated arrival; this is a reading of the numbers,
  not a documented definition. In that session the late arrivals spread 0.557 ns and the early ones 0.504 ns.

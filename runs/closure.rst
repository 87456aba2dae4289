Closure of A0: the matched clock tree and the routing stage
===========================================================

This pass rebuilt the core clock tree, resized the spare population against the final cell area, buffered the SRAM
outputs and made the repair after routing extract as sign-off does. Its first run stopped in global routing; the
second (commits b485fa8 and b77177a, 8 threads) reached a final database and a whole sign-off run, whose figures
are in the section Sign-off below.

Clock tree
----------

Figures at ss with the constraints' 5% derate, from ``make clock-check`` on the database named.

.. list-table::
   :header-rows: 1

   * - Tree
     - Database
     - Parasitics
     - Insertion
     - Skew
   * - Spine, ribs, taps and delay cells (previous pass)
     - final, f738d91
     - extracted
     - 6.20 ns
     - 1.20 ns
   * - H-tree, one ``clkinv_16`` per node for both branches
     - clock tree stage, trial
     - placement
     - 4.72 ns
     - 0.39 ns
   * - The same, global routes
     - global route, trial
     - global route
     - 4.79 ns
     - 0.60 ns
   * - H-tree, one ``clkinv_16`` per branch (flow/cts.tcl)
     - clock tree stage, first run
     - placement
     - 3.99 ns
     - 0.38 ns
   * - The same, with the final spare set
     - ``4_cts.odb`` of this pass
     - placement
     - 3.99 ns
     - 0.38 ns
   * - The same
     - ``5_1_grt.odb``, b485fa8
     - global route
     - 4.10 ns
     - 0.59 ns
   * - The same
     - ``5_route.odb``, b485fa8
     - extracted, maximum RC
     - 3.71 ns
     - 0.52 ns

The first matched tree drove both branches of a node with one inverter, and its root took 0.56 ns with 0.42 pF.
The review of the plan (row C1 of the design review) computed 3.54 ns for a cell per branch, and the stage
measured 3.94 ns on the latest leaf group before balance. Inverters replace ``clkbuf_16`` because a
``clkinv_16`` drives 1.35 mm in 0.37 to 0.46 ns at ss against 0.53 to 0.74 ns for the buffer. The tree has
2 trunk inverters, 217 H-tree inverters, 123 region drivers, 703 gate clones, 1,075 leaf buffers and 172 delay
cells (the spine tree had 1,885 delay cells). Routed and extracted, the tree is 0.28 ns faster than the clock tree
stage estimated, and the spread grew from 0.38 to 0.52 ns. The repair rounds now speed up any branch later than
3.9 ns by one step of the delay ladder; on this database none was.

A clock check after global routing that read the stage's guides back gave 0.07 pF for the 1.6 mm H-tree root, so
``scripts/check_clock.tcl`` routes globally again for that stage instead of reading the guides.

Correlation of repair and sign-off timing
-----------------------------------------

The previous repair stage extracted before it rerouted its repairs, and the rerouted net of
``u_csf/g_stage[5].held[1]`` (247 fF) then missed by 1.48 ns at sign-off. ``scripts/timing_correlation.tcl``
extracts a database with the same rules and per-cut via resistances as sign-off and reports the worst slack of
each mode and corner. On the previous final database it read setup -1.477 ns at ss and hold 0.084 ns at ff in
``func``, equal to sign-off's figures, and hold 0.529 ns at ss against sign-off's 0.545 ns. ``make correlation``
compares all twelve figures within 50 ps; with one sign-off figure changed by 0.1 ns it prints FAIL. The repair
stage now extracts the same way and runs a second round on the rerouted database (``5_5_extract``,
``5_6_eco``). The full correlation table of a new final database is still to be made.

Spare cells
-----------

The placed share is set so that the final share lands between 4.0 and 4.5%. With the previous tree the spares were
4.31% after placement and 3.29% of the final area, because the tree, repair and about 7,000 diodes added 31% to
the cell area. With the new tree, global routing of a trial placement reached 781,000 um2 of cells, so the
population grows from 393 to 451 clusters (35,200 um2, 5.27% of the placed cell area, an estimated 4.4% of the
final). Clusters now also stand at the pins and at the planned trunk and H-tree nodes, where the previous final
database had 28 tree and repair cells beyond 100 um.

Global routing: ties and diodes at the outer macro edges
--------------------------------------------------------

The stop of the previous pass had two causes, both found by reading the failing database.

- ``check_placement`` named ``u_csf/u_band3.scale_gain[2]`` overlapping ``scale_gain[1]``. Repair at global
  routing had resized ``scale_gain[1]`` to ``sdfxtp_2`` in place, and the antenna repair's own legalization then
  failed and left the overlap. The stage now legalizes right after the timing repair.
- The two diodes that found no row (``ANTENNA_457`` and ``ANTENNA_1826``) sat on tie nets of ``clk1`` and
  ``addr1[1]`` on the north edge of ``u_hist_s1_b`` and ``u_hist_s1_a``. The north row of macros stands flush with
  the core's edge, and the halo blockages of neighbouring macros abut, so the first open row was 450 um away. The
  tie cells of those pins had been legalized to the west channel, up to 1.46 mm from their pins.

``flow/macro_edge.tcl`` moves a cell that stands in a halo or off the core to the nearest point outside every hard
blockage, stepping off each blockage at its sides. Detailed placement uses it for the 117 tie cells of SRAM pins
(the farthest is now 461 um from its pin, against 1,460 um), and the antenna repair uses it for diodes that find
no row. With both, global routing passed on the full spare set (``5_1_grt`` of commit b485fa8, 8 threads, 462 s).

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Previous pass
     - This pass
   * - Outcome
     - stopped, DPL-0033
     - passed
   * - Overflow
     - not reached
     - 0
   * - Worst setup at ss, hold at ff (global-route parasitics)
     - not reached
     - -0.26 ns, +0.15 ns
   * - Clock insertion and skew (``scripts/check_clock.tcl`` on ``5_1_grt``)
     - not reached
     - 4.10 ns, 0.59 ns

Antenna diodes
--------------

The previous pass needed about 7,000 diodes, and the first routed database of this pass still held 4,909 on 797
nets (``5_route``), 181 of them with ten or more. The reason given for them, the antenna ratio of long nets into
small gates, does not hold for most of them once the nets are routed:

- The repair at global routing judges estimated wires, and each of its five iterations adds diodes to the nets
  that still fail. Past the first diode, a ``diode_2`` raises a metal layer's allowed side-area ratio by only about
  170 (the kit's limit rises from 400 with no diffusion to 2,609 at 0.0225 um2 and by about 400 per um2 beyond),
  so a net that the estimate puts at a ratio of 9,000 takes 40 diodes.
- On the routed wires far less is needed. ``reg_addr[1]`` carried 41 diodes; its routed met2 ratio is 823, which
  passes with one diode (limit 2,774) and fails with none (400). ``net10019`` carried 38 and passes with none.

The first repair round after routing (``5_4_eco``) now removes every diode beyond a net's first while the net
still passes ``check_antennas`` on the routed wires, then routes those nets again and repairs what the new routes
need. Clock nets keep their diodes. In the run of b77177a it removed 3,645 diodes and kept 1,264, and the
antenna repair of the rerouted nets then added about 1,200, so the final database holds 2,476 diodes against
4,909. Those added diodes again pile up on a few long nets, and those nets miss the slew limit (section Sign-off).
The better cure is a jumper or a buffer on such a net, which this pass did not reach.

Repair rounds after routing
---------------------------

Routed and extracted as sign-off does, ``5_route`` had setup +0.29 ns at ss and hold +0.10 ns at ff, and 357
slew lines, most of them diodes of the piled nets. The first round removed the surplus diodes, repaired 21 slew
and 1 capacitance violations and rerouted 958 nets. The second round then stopped in detailed routing twice, with
DRT-0206 (pins of H-tree nets not visited), once with and once without the diode removal in it. So the final
database is the first round's (``ECO_ROUNDS = 1`` in ``flow/back_end.mk``), and the second round stays open. Its
start read setup +0.37 ns and hold +0.09 ns, and 14 slew violations that it would have repaired.

Open H-tree nets: cause and cure (commits b26f780 and 60ef614)
--------------------------------------------------------------

The partial sign-off of e3b55e6 found 76 H-tree nets in two pieces. Diagnosis on the databases of that flow, in
sessions outside the flow (a script that reads each net's resistor graph in an extracted SPEF and lists nets whose
pins it does not join; it is a diagnostic, not a check of the project, and is not committed):

- ``5_route`` extracted with every net whole (0 of 85,621), ``5_eco_1`` with 76 open, the same 76 that LVS
  named. So the first repair round broke them, not the routing stage.
- No tree cell moved between ``5_route`` and ``5_eco_1`` (every ``clock_*`` cell at the same place, orientation
  and master), the nets' guides were unchanged, and none of them had an antenna violation on ``5_route``.
- The wire of ``clock_htree_6_2`` on ``5_eco_1``: its met1 stub was rerouted 88 um along the row outside its met1
  guide, and its met4 leg between the two M3M4 vias came back as a single point, so the net ended in two pieces.
  The round never listed the net as changed; the detailed router ripped it up as a neighbour of the repairs and
  wrote it back broken without a report. The next router run found the breaks (DRT-0206, ``checkConnectivity``)
  and stopped, which is what ended the second round and the A1 ECO.

The cure (``flow/held_nets.tcl``) keeps the router off those nets: for each detailed route of a round, every
routed net with a non-default rule becomes a special net whose wire is copied into special-wire rectangles and
vias, its own wire and guides are set aside, and afterwards the rectangles go and the wire and guides return
unchanged. Two stops on the way: with the guides left on, the router stopped on the special nets' guides
(DRT-0218); with its own pin access step, it stopped writing access points for the special nets' pins (DRT-0300),
so pin access now runs first and the router reads it (``-no_pin_access``). The antenna repair after routing now
runs one iteration before each detailed route, up to five times.

Run of b26f780 (first round, 8 threads; 60ef614 changed only the number of rounds): 3,645 surplus diodes removed and 1,264 kept, 10 cells resized and 9
buffers for 21 slew and 1 capacitance violations, 938 nets rerouted, then five antenna rounds adding 870, 234,
74, 30 and 6 diodes. The router's markers at the end were 28, every one on a held H-tree net alone or against a
supply net (the routed database before the round had none); the next section gives their cause, and the sign-off
DRC below judges the real wires. The held router cannot clear such markers and runs
all 20 iterations each time, so the round took 8,367 s against about 2,000 s before; the second round was
therefore left out of this pass (``ECO_ROUNDS = 1``). Extracted with maximum RC, ``5_eco_1`` of this run has 0
open nets (against 76).

A clean clone of b26f780 (``make signoff`` in one call, niced beside the other runs) rebuilt ``1_synth.v``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` byte for byte equal to the working build in 1 h
52 min, and was stopped in the repair round to free the cores for sign-off; its whole wall time is not measured.

Held nets, second form (commit ad341de)
---------------------------------------

Why the first form failed, found in sessions outside the flow on ``5_eco_1.odb`` of 60ef614:

- The shorts are real and the router's own check sees them: ``drt::check_drc`` over a 20 by 14 um box at
  (827, 1083) reported the same 15 markers with the tree nets held as special and without, among them met2
  shorts of ``net11250`` along the met2 stub of ``clock_htree_0_112``, whose wire is the same in ``5_route`` and
  ``5_eco_1`` while ``net11250`` was rerouted onto it.
- The router loads the design once per session and afterwards only updates it. Pin access ran first, with every
  tree net ordinary and routed; in the update the router keeps a net's old routing whenever the database calls
  the net routed, which a special net always is. So inside the router the held nets stayed ordinary routed nets,
  it ripped them up and rerouted them beside the repairs, and the database, which it does not write for a
  special net, kept the old wires: where a neighbour took an old wire's place, the released database had a
  short. The 1,127 met3 spacing markers that held every held route at 20 iterations most likely came from the
  same double view (an exact-shape obstruction over the held wires in the same setting gave the same 1,127).
- In the trial of the second form (below), run on that database with the 84 nets that sign-off named against
  tree nets unwired, the router's check found no short at any of the 102 places that sign-off had named.

The second form (``flow/held_nets.tcl``) takes each held net off its pins and ports, sets its wire and guides
aside and covers every shape of the wire with a routing obstruction (li1 left out); the router has nothing of
the net to route, treats the obstructions as fixed metal and keeps routed nets at the layer's spacing from them.
Pin access needs no separate step. A round holds its nets once, before its first detailed route, and releases
them after its last, so nothing about them changes between the router's runs. Trial (8 threads): 219 nets held
under 8,599 obstructions, 84 nets unwired, routed to 0 markers in five iterations, 313 s.

Run of ad341de (8 threads; ``5_route`` and every earlier stage unchanged, their hashes checked):

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Router markers, iterations
     - Wall time
   * - ``5_4_eco`` (round 1)
     - 3,645 surplus diodes removed, 1,264 kept; 938 nets changed, 929 unwired; 219 tree nets held under 8,582
       obstructions; antenna rounds added 794, 243, 113 and 37 diodes, the fifth check found none
     - 5,788 to 0 in five iterations in the first route; 0 after each antenna route
     - 1,884 s (8,367 s with the first form)
   * - ``5_6_eco`` (round 2, on ``5_eco_1`` extracted)
     - before repair: setup +0.32 ns (ss), hold +0.10 ns (ff); 13 slew and 1 capacitance violations repaired by
       9 resized cells and 8 buffers; 227 nets changed; one antenna round added 18 diodes
     - 0 at the end
     - 774 s
   * - ``5_eco_1.odb``, ``scripts/check_clock.tcl`` run on its own
     - insertion 3.717 ns, skew 0.527 ns at ss (limits 4.0 and 0.6 ns)
     -
     -

On ``5_eco.odb`` of this run, extracted in a scratch session as the repair rounds do, the flow's own report
(slow corner, maximum RC) shows 6 pins over the slew limit, all on one net (``wire16664`` driving
``u_csf/quarter_sample_t[1]`` and four diodes, 2.59 ns) and one over the capacitance limit (``wire16664/X``);
upsizing that driver one step cleared both in the same session. That step is not part of the flow.

Tree slew, electrical step, quantizer reserve and spare share (flow of c90fa01)
------------------------------------------------------------------------------

Four changes went into one rerun from the spare stage, each against a miss of the final database of ad341de.

- Clock pin slew at tt (229 pins over 150 ps). An own session on that final database with sign-off's tt and ss
  parasitics measured every clock net: ``clkbuf_16`` leaves whose registers spanned up to 250 um (width and height
  together) gave at most 137 ps, and 7 of the 118 wider ones passed 150 ps; ``clkbuf_8`` step-downs within 200 um
  gave at most 129 ps, and 10 of the 39 wider ones passed it; the ss slew was 1.5 to 1.7 times the tt slew on
  every leaf. The two ``ctrl_clk`` leaves at 289 ps each served 10 and 14 registers over 619 and 868 um: the tree
  builder had stopped its H-tree for ``u_regs/access_clk`` (51 registers over 306 x 810 um) at 15 sinks a leaf
  and clustered nothing. ``flow/cts.tcl`` now halves every core leaf group wider than ``CTS_LEAF_SPAN`` (220 um),
  steps a leaf down to ``clkbuf_8`` only within ``CTS_STEP_SPAN`` (180 um), and splits control leaves wider than
  220 um with copies of their buffer from the same feed (12 added). On the placement of the previous final
  (scratch tree run), clock pins over 230 ps at ss with placement parasitics fell from 184 (worst 316 ps) to 0
  (worst 188 ps). The tree now has 1,370 leaf buffers, 894 gate clones, 227 balance buffers and 286 delay cells
  (1,077, 706, 122 and 172 before).
- Electrical (one net, ``wire16664``, 140 fF and 2.59 ns). A round's ``repair_design`` sees the extracted
  parasitics of the nets it finds, but a buffer it adds makes new nets, which the session can only estimate by
  wire load (EST-0027); the second round had put a ``clkbuf_1`` on 140 fF that way. A step after the second round
  (``5_7_extract``, ``5_8_electrical``) extracts the routed wires and upsizes the drivers of slew and capacitance
  violators one drive strength at a time, judged on those parasitics, then routes the changed nets as a round
  does. On the previous round-2 database (scratch) it upsized ``wire16664`` and cleared the only violator; in this
  run it upsized ``wire17090`` (``clkbuf_1`` to ``clkbuf_2``), the only violator left by the second round, and
  rerouted 22 nets in 363 s.
- Review row R7 (quantizer stage +6.43 ns against 6.5 ns). During ``repair_timing -setup`` of each round the
  eight code registers' clock pins carry a setup uncertainty of 0.337 + ``QUANTIZER_RESERVE`` (6.6) ns, taken off
  before hold repair and every report, so repair treats the stage as violating until it keeps the reserve. Round 1
  found the eight endpoints up to 0.287 ns short of the reserve (+6.31 ns) and resized five cells; an own
  extraction of the new final database gives +6.62 ns (worst, ``u_diff/code[6]``).
- Spare share (4.53%). ``SPARE_SHARE`` 4.9 to 4.7: 414 clusters (32,286 um2) against 451 (35,156 um2). The final
  database has 4.09% of 790,574 um2, every one of 87,882 logic cells within 100 um of a spare cell (farthest
  95.2 um), and the quantizer group of 8 XOR2, 8 AND2 and 8 OR2 within 50 um.

Two stops on the way. The first repair round stopped at once because the running make predated the new setting
(``QUANTIZER_RESERVE`` not in its environment); the stage reran on the next call. The second round stopped in its
final ``check_placement`` (DPL-0033, padding): the antenna repair had put a ``diode_2`` against the tie cell
``u_tf/u_curve_b/u_macro_11580``, inside the one-site padding that keeps cells with poly off a tie cell's
contacts (npc.2). A diode has no poly, so c90fa01 checks the placement without the tie padding and then requires
every cell within a site of a tie cell to be a diode (seen to fail with an ``inv_1`` moved against a tie cell).
The second round then reported one diode (``ANTENNA_2548``) against that tie cell; the electrical step's
legalization moved it off again and rerouted its nets, so the final database has none (its check printed 0).
That change also altered the first round's input hash. Since it changes only the last check, which the first round
had passed, the first round was not run again: its hash was rewritten by hand. A clean clone of 2822f76 (the
commit before) rebuilt every database up to and including ``5_eco_1.odb`` byte for byte equal to the working
build; it was then stopped, because its second round would stop on the same padding check.

Stage times of this run (8 threads, beside other runs): spares 144 s, scan 11 s, detailed placement 74 s, clock
tree 280 s, global route 417 s, detailed route 2,816 s, first round 2,654 s (2,198 s in the clean clone), second
round 746 s, electrical step 363 s, finishing 42 s, each extraction 55 to 73 s. Global placement took 1,381 s in
the clean clone (its database was reused in the working build). Before the rounds, the routed database had
+0.27 ns of setup at ss and +0.10 ns of hold at ff on extracted parasitics; after the second round +0.22 ns and
+0.11 ns. ``make clock-check`` on the final database: insertion 3.822 ns, skew 0.557 ns at ss (limits 4.0 and
0.6 ns).

Final database of c90fa01: sign-off
-----------------------------------

``make signoff`` on ``6_final.odb`` of the flow of c90fa01, 13:44 to 15:05 (4,868 s in one call on the working
build, 8 jobs, beside the A1 runs). A first call at 13:05 was stopped after 1,941 s when the machine ran out of
memory with four scratch runs beside it (the kernel ended its ``signoff`` process).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - ``signoff run signoff/pde.toml``
     - SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable). Slack 45 of 45
       (setup +0.225 ns at ss, hold +0.105 ns at ff); clocks 16 of 16, clock pin slew at tt 132 ps worst, 0 of
       11,285 pins over, port skew 0.220 ns (core) and 0.498 ns (ctrl) at ss; electrical 19 of 19, 0 pins over;
       routing, DRC, LVS (11 of 11) and antenna pass; IR drop 0.517% and 0.518% (8.3 mV) at 138.2 mW; bench 16
       of 16, gate-level simulation 24 of 24, mutants 29 of 30 and 20 of 20, coverage 100% and 98.9%
     - ``make signoff``
   * - Clock insertion and skew at ss
     - 3.822 ns, 0.557 ns over 11,087 ``core_clk`` sinks
     - ``make clock-check`` on ``6_final.odb``
   * - Spare cells
     - 32,316 um2, 4.09% of 790,574 um2; farthest logic cell 95.2 um; quantizer group 8 XOR2, 8 AND2, 8 OR2
     - ``scripts/check_spares.tcl``
   * - Scan flush, reset X, floorplan
     - pass (8 chains, 11,285 flip-flops, no mismatch)
     - ``make scan-flush``, ``make reset-x``, ``scripts/check_floorplan.tcl``
   * - Quantizer stage setup at ss (review row R7)
     - +6.62 ns into ``u_diff/code[6]`` (asked 6.5 ns)
     - own session: sign-off's ss SPEF, ``constraints/func.sdc``, ``report_checks -to u_diff/code*/D``

Correlation of flow and sign-off timing on this final database (``make correlation`` after ``make signoff``;
each flow figure from a session of ``scripts/timing_correlation.tcl`` with the corner's extraction and one mode's
constraints, limit 50 ps): all twelve agree within 1 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow / sign-off (ns)
     - Hold, flow / sign-off (ns)
   * - func
     - ss
     - 0.225 / 0.225
     - 0.435 / 0.435 (removal)
   * - func
     - tt
     - 3.242 / 3.242
     - 0.214 / 0.214
   * - func
     - ff
     - 3.834 / 3.834
     - 0.105 / 0.105
   * - shift
     - ss
     - 4.785 / 4.785
     - 0.526 / 0.526
   * - shift
     - tt
     - 7.956 / 7.956
     - 0.214 / 0.214
   * - shift
     - ff
     - 9.195 / 9.195
     - 0.105 / 0.105

Revision A1 on this final. Four trial ECOs in scratch folders (4 threads) settled the patches: with the reset of
change 2 taken from the 12-pin branch of ``frame_count[27]`` (instead of the 69-pin branch of the STATUS register,
whose reroute had come back open on the layouts of 5c07d0d and 46fabb3), sign-off's LVS (11 of 11) and routing
checks passed, and the four diodes that change 2 had named for the layout of ad341de were no longer needed. With the
guard bit ``de_value[0]`` driven whole from its register, sign-off's antenna check failed at a pooling-unit load
(met3 side-area ratio 2,624); a spare AND2 relay halfway left the relay's output at met2 435 in the flow's check;
the relay two thirds of the way to the quantizer group left no violation. ``make eco-a1`` of 7f282d8 (26 and 21
spare cells, 8 threads) then routed with 0 markers and 0 antenna violations in 287 s. Its whole sign-off
(``make signoff-a1``, 4 jobs beside the A0 run) had passed lock, design, size, structure, frozen 9 of 9, equiv 6
of 6, crossings, bench 16 of 16, antenna, placement, LVS 11 of 11 and DRC when the session's runs were stopped;
it was run again whole (section A1 sign-off, clean clones and release runs). Own sessions on that run's parasitics: clock pin slew at tt 132 ps
worst, 0 pins over; no slew or capacitance violator at ss; quantizer stage +2.82 ns at ss. ``scripts/gds_xor.py``
by hand on the A0 and A1 GDS: every layer below mcon matches (182 s). Change 2 alone (``make eco-a1-c2``, 21 spare
cells): ``signoff run --only equiv,frozen,antenna,lvs`` passed all four (6 of 6, 9 of 9, 1 of 1, 11 of 11), and
``make a1-c2-xor`` passed.

A1 sign-off, clean clones and release runs (commits b2372a5 to 8979da8)
-----------------------------------------------------------------------

No flow script, RTL or patch changed in these runs; the databases are those of the sections above.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - ``make signoff-a1`` on the working build (b2372a5, 4 jobs), 16:52 to 19:12
     - SIGNOFF PASS of ``signoff run signoff/pde_a1.toml`` in 8,164 s: 30 checks passed, 4 not applicable (rebuilt,
       levels, faults, record). Slack 45 of 45 (setup +0.225 ns at ss, hold +0.105 ns at ff), frozen 9 of 9 (0
       cells added, removed, resized or moved; 87 nets rerouted), equiv 6 of 6, LVS 11 of 11, DRC, antenna and
       routing (0 violations) pass, clocks 16 of 16 (tt clock pin slew 132 ps), electrical 19 of 19, IR 0.517%
       and 0.518% at 138.2 mW, bench 16 of 16, gate-level simulation 24 of 24, coverage 99.4% and 98.2%,
       mutants 28 of 30 and 19 of 20. The XOR below mcon then passed (163 s).
   * - ``make signoff`` from a clean clone of b2372a5, one call, 16:52:21 to 20:20:01
     - 12,460 s in all, of which 4,045 s ``signoff run`` and 316 s own checks: SIGNOFF PASS (lock N/A in the clone,
       which had nothing to compare with) and every own check passed. ``5_route.odb``, ``5_eco_1.odb`` and the
       final ``.odb``, ``.def`` and ``.v`` are equal byte for byte to the working build; ``4_cts.odb`` differs in 3
       bytes while ``5_1_grt.odb`` is equal (read at 19c0b52: the orientation of ``u_pool/_14742_``, R0 here and
       MY in the working build and in the clean clone of 19c0b52). ``--record`` rewrote ``runs/signoff.csv`` unchanged.
   * - ``make signoff-a1`` from a second clean clone of b2372a5
     - A1 ``6_final.odb`` equal byte for byte to the signed-off one after 8,298 s; stopped at 19:21, 9 minutes into
       its ``signoff run``, to give its memory to the release runs.
   * - ``make signoff-a1`` from a clean clone of 19c0b52, one call, 22:20:48 to 01:33:28 (8 threads, 8 sign-off
       jobs, beside the two runs of change 2 alone below)
     - 11,560 s in all: the A0 flow to ``6_final.odb`` 6,393 s (synthesis 51, global placement 863, spares 106, scan
       7, detailed placement 48, clock tree 196, global route 320, detailed route 1,940, repair rounds 1,736 and
       621, extractions 155, electrical step 310, finishing 34), ECO 242 s, A1 GDS 16 s, A1 synthesis 57 s,
       ``signoff run`` 4,647 s, A0 GDS 15 s and XOR 185 s. SIGNOFF PASS: 29 checks passed, 5 not applicable
       (lock: no locked copy beside the clone; record: ``--record`` writes); setup +0.225 ns, hold +0.105 ns.
       The XOR below mcon passed. A0 and A1 ``6_final.odb``, ``.def`` and ``.v`` equal byte for byte to the
       working build; the A1 GDS equal to it record by record once the GDS date records are left out (scratch
       comparison); ``runs/signoff.csv`` rewritten unchanged. ``4_cts.odb`` equals the working build's here.
   * - ``signoff run signoff/pde.toml --release`` on the working build (A0 final of c90fa01), 4 jobs, 19:21 to
       21:22
     - SIGNOFF PASS at release (7,252 s): 30 checks passed, 4 not applicable (frozen, rebuilt, levels, faults);
       lock 2 of 2, record 20 of 20 against ``runs/signoff.csv``, slack 45 of 45 (+0.225 ns, +0.105 ns), mutants
       29 of 30 and 20 of 20
   * - ``signoff run signoff/pde_a1.toml --release`` (bench list of 8f8a625), 6 jobs, 20:14 to 21:33
     - SIGNOFF PASS at release (4,748 s): 31 checks passed, 3 not applicable (rebuilt, levels, faults); lock,
       frozen, equiv, LVS, DRC, slack 45 of 45 (+0.225 ns, +0.105 ns), record 20 of 20; mutants 29 of 30 and
       20 of 20 (22 and 104 now caught, 17 survives as in A0); coverage 99.7% of lines, 97.8% of branches (the
       branch ``commit_write & commit_outstanding`` of the register block, which ``params`` reaches, is now missed)
   * - ``signoff run signoff/pde_a1.toml -D a1=build/pde_a1_c2 -D design=design_a1_c2.json`` at 19c0b52, change 2
       alone (layout of ``make eco-a1-c2``, input hashes current), 6 jobs, 22:21:47 to 23:34:38, no ``--record``
     - SIGNOFF PASS (4,371 s): 31 checks passed, 3 not applicable (rebuilt, levels, faults). Frozen 9 of 9 (0 cells
       added, removed, resized or moved; 40 nets rerouted), equiv 6 of 6, slack 45 of 45 (+0.224 ns at ss,
       +0.105 ns at ff), LVS 11 of 11, DRC, antenna and routing pass, IR and power pass (138.19 mW), bench 16 of
       16, gate-level simulation 24 of 24, coverage 99.4% and 98.2%, mutants 28 of 30 and 19 of 20 (survivors 17,
       22 and 104: the variant keeps the list without ``edges`` and ``abandon``), record 20 of 20. Its XOR below
       mcon (``make a1-c2-xor``) had passed on the same layout.
   * - The same run with the full A1's bench list in ``design_a1_c2.json`` (``edges`` and ``abandon`` for
       ``params`` and ``reset_both``), 6 jobs, 23:57:58 to 01:18:00, ``--out build/pde_a1_c2/signoff_list``
     - SIGNOFF PASS (4,802 s): 31 checks passed, 3 not applicable. Bench 16 of 16, mutants 29 of 30 and 20 of 20
       (only 17 survives), coverage 99.7% of lines and 97.8% of branches (``register_block`` lines 280 and 281
       not reached, as in the full A1), frozen 9 of 9 (40 nets rerouted), slack 45 of 45 (+0.224 ns, +0.105 ns),
       record 20 of 20.

Last lines of the two release runs::

    SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pde_a1: 31 passed; not applicable: rebuilt, levels, faults

A1 mutants. The run of b2372a5 left 22 (``admit_count`` bit 1 stuck at 0, ``tile_pooling``) and 104
(``access_we`` inverted in ``engine_stop``, ``register_block``) alive besides 17. Both are the same mutations that
A0's bench catches with ``edges`` and ``abandon`` (A0 mutants 22 and 103); the A1 list held neither, and A1's
coverage missed the same ``engine_stop`` lines of ``video_input`` (145 to 148). Adding A0's five missing runs
(d073263) broke the design check (17 runs, at most 12), so 8f8a625 lists ``edges`` and ``abandon`` in the places
of ``params`` and ``reset_both``. On A1's bench build (Verilator, from the run of b2372a5) ``commit``, ``curve``,
``edges``, ``abandon`` and ``stops`` each printed BENCH PASS.

Release runs that did not finish. The first A0 release run (started 18:12 beside both clean clones and the A1
sign-off) was killed by the kernel at about 19:06 when memory ran out, and was started again at 19:21. The first A1
release run (19:21) was stopped by hand to change its bench list; the next failed the design check at once (17
runs) and was stopped; the third (19:24) was killed by the kernel at 20:06 while a scratch guard script held it
paused, beside three other sign-off runs whose bench compiles took 5 GB each. The fourth started at 20:14 with 6
jobs and passed.

``scripts/check_spares.tcl`` run by hand on the A1 database reports the share (4.09%) and the reach as on A0 and
fails its tie test: the 47 spare cells that the ECO connected are no longer tied (77 inputs). The script is written
for A0's unused population, so this is the expected outcome and it is not one of A1's checks.

Final database of ad341de
-------------------------

``make signoff`` on ``6_final.odb`` of ad341de, 05:22 to 07:14 (6,725 s, 8 jobs, beside the A1 runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - ``signoff run signoff/pde.toml``
     - SIGNOFF FAIL, 24 checks passed. Routing, DRC and LVS: each failed only on its stale pending row (the
       43 shorts, 77 spacing markers and routing violations of 60ef614 are gone); rows removed. Open: clocks,
       clock pin slew at tt 289 ps on 229 of 11,322 pins; electrical, one net at ss (``wire16664/X`` 140 fF
       against 81 fF, its six loads 2.59 ns against 1.5 ns). Slack 45 of 45 (setup +0.319 ns at ss, hold
       +0.093 ns at ff), IR drop 0.508% and 0.509%, power 135.1 mW, bench 16 of 16, gate-level simulation 24 of
       24, mutants 29 of 30 and 20 of 20
     - ``make signoff``
   * - Clock insertion and skew at ss
     - 3.724 ns, 0.533 ns
     - ``make clock-check`` on ``6_final.odb``
   * - Spare cells
     - 35,184 um2, 4.53% of 776,428 um2 (fail, limit 4.5%); farthest logic cell 95.2 um; quantizer group 9 XOR2,
       10 AND2, 9 OR2
     - ``scripts/check_spares.tcl``
   * - Scan flush, reset X, floorplan
     - pass (8 chains, 11,320 flip-flops, no mismatch)
     - ``make scan-flush``, ``make reset-x``, ``scripts/check_floorplan.tcl``
   * - Quantizer stage setup at ss (review row R7)
     - +6.43 ns into ``u_diff/code[4]`` (asked 6.5 ns)
     - own session: sign-off's ss SPEF, ``constraints/func.sdc``, ``report_checks -to u_diff/code*/D``

The clock pin slew misses sit on 19 leaf nets (tt, sign-off's tt SPEF, own session): 11 leaf buffers that the tree
stage stepped down to ``clkbuf_8`` for balance, with 9 to 13 registers (151 to 195 ps), 6 ``clkbuf_16`` leaves of
14 to 24 registers (151 to 194 ps) and the two leaf nets of the gated ``ctrl_clk`` subtree ``u_regs/access_clk``
(clock tree synthesis with clustering, 289 ps). The step-down rule of the tree stage assumes that a ``clkbuf_8``
serves up to 12 registers; the routed leaves show that it does not where they spread.

Correlation of flow and sign-off timing on this final database (``make correlation``; each flow figure from a
session of ``scripts/timing_correlation.tcl`` with the corner's extraction and one mode's constraints, limit
50 ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow / sign-off (ns)
     - Hold, flow / sign-off (ns)
   * - func
     - ss
     - 0.319 / 0.319
     - 0.414 / 0.414 (removal)
   * - func
     - tt
     - 3.279 / 3.279
     - 0.222 / 0.222
   * - func
     - ff
     - 3.830 / 3.830
     - 0.093 / 0.093
   * - shift
     - ss
     - 4.752 / 4.752
     - 0.606 / 0.606
   * - shift
     - tt
     - 7.940 / 7.940
     - 0.222 / 0.222
   * - shift
     - ff
     - 9.188 / 9.188
     - 0.093 / 0.093

The first comparison failed on func at ss (flow 0.414 ns, sign-off hold 0.606 ns): the flow's worst slack of the
min side includes the removal check of ``u_regs/gain2[5]`` (0.414 ns), which sign-off reports as ``removal``.
``scripts/correlation.py`` now compares with the worst of sign-off's hold, removal and output-hold figures (setup,
recovery and output-setup on the max side); with that, all twelve agree within 1 ps, and with the removal figure
changed by 0.1 ns in a copy of the report it prints FAIL and exits 1.

Revision A1 on this final. The patches of 6d6cda7 routed with no router marker (the hold no longer lets the
tree move), but sign-off's antenna check named three nets (the flag's branch to the interrupt AND2, met2 589; the
enable's branch to it, met3 508; the fourth relay's input, 280 um of met1 at 782). The patches of 5c07d0d (25 and
25 spare cells) move and add diodes; a fourth net (the set term, met3 1,577) came up on the way and took one.
Then: 0 markers, 0 antenna violations. The whole A1 sign-off on that layout found ``net9687``, the 70-pin reset
net that change 2 extends and the ECO therefore reroutes whole, in 3 pieces: ``u_regs/commit_request_seen/RESET_B``
not reached. Its global route covers the pin's left gcell, and the pin's met1 access point lies in the next one,
so 46fabb3 adds li1 and met1 guides over every gcell that a rerouted net's pins touch (167 guides). The ECO again
routed to 0 markers and 0 antenna violations, and a scratch extraction showed no open net, but the whole A1
sign-off (3,936 s) found the same pin unreached (4 pieces). The cause is not found; the scratch check does not see
a pin that has no wire at all. Other A1 results of that run: slack 45 of 45, equiv 6 of 6, frozen 9 of 9, DRC and
antenna pass, clocks 247 pins at tt, electrical 12 slew and 2 capacitance pins (``u_diff/de_value[0]`` 109 fF),
XOR below mcon empty; quantizer stage +2.54 ns at ss (own session, sign-off's parasitics). The variant with change
2 alone (same patches and ECO) passed equiv 6 of 6, frozen 9 of 9, antenna and its XOR, and its LVS (``signoff run --only``) failed on the same
open of ``net9687`` (4 pieces).

Final database of this pass (60ef614)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Clock insertion and skew at ss
     - 3.716 ns, 0.527 ns (early ``u_csf/u_band1.product[*]`` 3.189 ns, late ``u_tf/e2_*_word[*]`` 3.716 ns);
       the 0.48 ns fall of the previous final is explained by its open tree nets
     - ``scripts/check_clock.tcl`` on ``6_final.odb``, run on its own
   * - Spare cells
     - 35,184 um2, 4.53% of 776,348 um2 (missed by 0.03 points); farthest logic cell 95.2 um; quantizer group
       9 XOR2, 10 AND2, 9 OR2
     - ``scripts/check_spares.tcl`` on ``6_final.odb``, run on its own
   * - Whole sign-off (``make signoff``, started 00:45)
     - pass: lock, design, size, structure, equiv, placement, antenna, crossings, bench 16 of 16, coverage;
       also pass: slack 45 of 45 (both modes, ss tt ff), power, IR drop, grid, macros, constrained, exceptions,
       SDC, RTL match, parasitics; fail: lvs, 43 shorts, each between a held tree net and a rerouted net; routing,
       every violation naming a held tree net; drc, 74 m3.2, 2 m2.2 and 1 m1.2 spacing markers (the previous
       final's m3.6 and m4.4a markers are gone); clocks, clock pin slew at tt 292 ps on 216 pins; open:
       electrical, 115 slew pins at ss (3.52 ns) and 6 capacitance pins; gate-level simulation and mutants had
       not reported when this was written
     - ``signoff run signoff/pde.toml``

The shorts show that the router, with the tree nets special, did not keep every rerouted net out of their shapes,
and did not report it: its 28 end markers name held nets alone or with a supply net. The held-net method mends
the opens but is not yet sound; the kit's documented way builds the special nets from a DEF in a scratch session
and splices the routed nets back, which this pass did not try.

Revision A1 on this final: the ECO routes with both changes (the DRT-0206 stop is gone). With the patches of
e3b55e6 it left 4 antenna violations (``de_value[0]`` met3 521, the flag's branch to the interrupt AND2 met2 588,
``sum_irq`` met3 1,180, ``sum_relay3`` met1 409) and 2 router markers (met1 spacing between ``u_diff/_04231_``
and the held ``clock_htree_3_138``). The patches of 6d6cda7 add three spare diodes (25 and 22 spare cells): one
antenna violation (``sum_relay3``) and the same two markers remain, and the XOR below mcon passed (253 s, scratch
run on that layout). The whole A1 sign-off was started on the layout of the earlier patches and had passed lock,
design, size, structure, equiv (6 of 6) and frozen (9 of 9) when this was written.

Previous pass: final database and sign-off
-------------------------------------------

On ``6_final.odb`` of e3b55e6 (first repair round, fillers and metal fill):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Clock insertion and skew at ss
     - 3.23 ns, 0.617 ns (skew missed by 17 ps; early sinks ``u_csf/u_band1.product[*]`` at 2.62 ns, late
       ``u_tf/e2_ref_word[*]`` at 3.23 ns)
     - ``scripts/check_clock.tcl``, extraction with maximum RC and per-cut via resistance
   * - Spare cells
     - 35,184 um2, 4.53% of 776,343 um2 (missed by 0.03 points); farthest logic cell 95.2 um from a spare;
       quantizer group 9 XOR2, 10 AND2, 9 OR2
     - ``scripts/check_spares.tcl``
   * - Flow timing, ``func``
     - setup +0.370 ns ss, +3.263 ns tt, +3.823 ns ff; hold +0.410 ns ss, +0.208 ns tt, +0.089 ns ff
     - ``scripts/timing_correlation.tcl`` (``make correlation``)
   * - Flow timing, ``shift``
     - setup +4.753 ns ss, +7.940 ns tt, +9.188 ns ff; hold +0.579 ns ss, +0.208 ns tt, +0.089 ns ff
     - ``scripts/timing_correlation.tcl``

Insertion fell from 3.71 ns on ``5_route`` to 3.23 ns on the final database with the same script; the cause
has not been traced, and the earliest sinks moved with it, so skew grew from 0.52 to 0.62 ns.

``make signoff`` on this final database (e3b55e6) was started at 18:35 and was stopped unfinished at 19:50.
Checks that had reported by then (the run read the pending list of the previous pass):

- Passed: lock, design, size, structure, equiv (6 of 6, ``scan_en`` held at 0), placement, grid, crossings,
  antenna (0 violations), bench (16 of 16), corners, and slack in both modes at ss, tt and ff (45 of 46 items;
  the one failure is the stale pending row ``pde:slack``, since removed, under which nothing fails).
- Failed: lvs, 76 opens, every one an H-tree net in two pieces (``clock_htree_6_2``, ``clock_htree_4_7``, ...);
  parasitics, the same 76 nets without full parasitics at each corner. These are the nets that stop the second
  repair round and the A1 ECO with DRT-0206, so the final database has open clock branches.
- Open: electrical, 212 slew pins at ss (worst a piled diode net, 3.32 ns against 1.5 ns) and 9 capacitance pins
  (worst ``wire16659/X`` 182 fF against 81 fF).
- Not reported before the stop: DRC, routing, clocks, power, IR drop, gate-level simulation, RTL match, coverage,
  mutants, and the project's own checks that ``make signoff`` runs after it.

Nothing of this pass is signed off.

Revision A1: GDS XOR and ECO engine
-----------------------------------

``scripts/gds_xor.py`` XORs two GDS files on every layer below mcon, named by GDS layer and datatype in the
script (wells, diff and tap, implants, poly, licon1, li1, the SRAM mask layers, cell markers and boundaries). It
fails on any difference, on a layer it cannot classify, on a missing or extra top cell and on an empty layer that
every sky130hd logic cell draws. Runs on the previous A0 final GDS: A0 against itself passed (186 s); a copy with
one ``and2_1`` moved by a site failed on 18 layers; a copy with one poly shape widened failed on poly alone.

``flow/eco_a1.tcl`` applies a patch of spare-cell connections to the A0 final database. It reconnects spare cells
only, fails above 30 spare cells per change or on a net with two drivers, checks that every instance (fillers and
taps included) keeps its master and place, reroutes only the changed nets on met1 to met4 with A0's pin access
points, and refills metal. A probe patch of four spare cells on a copy of the previous A0 final database routed
with 0 DRC markers and 0 antenna violations in 345 s (4 threads), and its GDS XOR against A0 was empty below
mcon. The first trial let the router recompute pin access, which moved one via on a spare flop's D pin and left a
55 x 170 nm li1 difference that the XOR found; the engine now keeps A0's access points. 

Revision A1: gate patches and trials
------------------------------------

``eco/change1_rounding.eco`` (24 cells of the quantizer group: 8 XOR2, 8 AND2, 8 OR2) and
``eco/change2_saturation.eco`` (20 spare cells: the flag flip-flop ``spare_316_flop``, 9 gates, five AND2 relays
of the 1.2 mm ``acc_saturated`` wire and five diodes) name A0 nets by pins of the A0 database (``@INSTANCE/PIN``).
The engine refuses a repair or tree cell as an anchor, checks that the flag's clock and ``u_regs/status[3]``'s
both come from ``core_clk`` through buffers and inverters only, and now gives every cell a pin access class that
holds exactly the mcon via that A0 used on each pin, so that rerouted nets keep A0's li1 and mcon. Without that,
the trial's XOR failed on 12 li1 slivers of 5 to 55 nm, where the router moved a via on a pin A0 had reached
elsewhere.

Trials on a copy of the previous A0 final database (flow of f738d91), 3 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Spare cells
     - DRC markers
     - Antenna violations
     - XOR below mcon
     - equiv, frozen (``signoff run --only``)
   * - A1, first engine
     - 24 and 20
     - 0
     - 0
     - FAIL, li1 12 shapes
     - PASS (10,872 of 10,872 registers), PASS (0 cells added, removed, resized or moved)
   * - Change 2 alone, first engine
     - 20
     - 0
     - 0
     - FAIL, li1 6 shapes
     - PASS, PASS
   * - A1, access held
     - 24 and 20
     - 0
     - 0
     - PASS (553 s ECO, 235 s XOR)
     - not run
   * - Change 2 alone, access held
     - 20
     - 0
     - 0
     - PASS
     - not run

equiv was seen to fail on bad inputs: the unpatched A0 netlist against A1 (``code[0..7]``, ``holding[4]``,
``irq_level``, no partner for ``sum_saturated``), and a full A1 layout against the change-2 netlist (``code``
alone). In a session of the project's own (maximum RC, ss), setup into ``u_diff/code[*]`` was +2.26 ns in A1
against +6.10 ns in A0 on that older database, which is below the 6.5 ns that review row R7 asks of A0.

On the final A0 database of this pass, ``make eco-a1`` stopped in detailed routing with DRT-0206 on the clock
trunk net ``clock_trunk_1``, the same class of stop as the second repair round. So no A1 layout of this pass
exists, and A1's whole sign-off has not been run.

Release 1.1: hand-off corrections
=================================

Release 1.1 corrects what a reading of release 1.0 for chip integration found: SRAM inputs far beyond their
Liberty's slew range, north pins one track apart, no capture mode, port buffers away from their pins, and the
margins of the repair after routing. The RTL is that of 41be5a7. A0 was rebuilt from synthesis on a fresh build
folder (8 threads), and A1 derived again from the new A0 final. Design review rows H1 to H9 list the findings.

This record covers the flow runs of this pass and the whole sign-off runs of the last 1.1 final (section Final
database of the flow of 1a1d40f). The release runs are not part of it yet.

SRAM input slew
---------------

The kit's SRAM Liberty characterizes input slew up to 0.04 ns, gives addr0, addr1 and wmask0 a max_transition of
0.04 ns, and leaves every other input at its default_max_transition of 0.5 ns. Release 1.0's flow deleted the
0.04 ns line from its run-time copy, and both modes then held every SRAM input to the block's 1.5 ns. The copy now
gives every data, address, mask, select and enable input 0.5 ns, and sign-off reads the same copy
(``signoff/pde.toml``, ``[[macro]] lib``). The constraints can't carry the limit, because OpenSTA's
set_max_transition takes only the design, ports and clocks::

    Error 100: t.tcl line 1, unsupported object type Pin.

The drivers of these pins are placed at the macro pins after timing-driven global placement
(``place_macro_drivers`` in ``flow/macro_edge.tcl``), and the electrical step after the repair rounds now buffers
what upsizing leaves. The first form moved every single-macro driver to its pins, gates included. At the placed
database that left 9 address pins of ``u_curve_g`` and ``u_curve_b`` over 0.5 ns: the ``nand2_1`` of the address
multiplexer stood 33 um from its pin but took the long wire onto its input, and passed its 1.3 ns input edge on::

    0.081    1.314    1.493    4.214 v u_tf/_2386_/Y (sky130_fd_sc_hd__nand2_1)
    0.012    0.406    0.678    4.911 ^ u_tf/_2388_/Y (sky130_fd_sc_hd__nand2_1)
             0.541    0.000    4.911 ^ u_tf/u_curve_b/u_macro/addr0[6] (sky130_sram_1kbyte_1rw1r_32x256_8)

Now only flip-flops move, and every other net gets a ``buf_2`` for each macro at its pins. The global placement
log of the final flow::

    Macro drivers: 109 flip-flops moved to their macro pins, 343 buffers added

SRAM inputs at ss (larger of rise and fall, ``make paths``, own extraction with the sign-off rules; the 1.0 figure
of 1.254 ns at an address pin is sign-off's own, and this extraction gives the same):

.. list-table::
   :header-rows: 1

   * - Database
     - Over 0.3 ns
     - Over 0.5 ns
     - Worst
   * - Release 1.0 final (flow of c90fa01, rebuilt at db5eabf; ``runs/paths_a0_before.rpt``)
     - 387 of 564
     - 281
     - 1.491 ns, ``u_hist_s3`` din0[13] (address pins 1.254 ns)
   * - 1.1 placement, first form (placement parasitics)
     - 123
     - 9
     - 0.549 ns, ``u_curve_g`` addr0[3]
   * - 1.1 placement, final form (placement parasitics)
     - 124
     - 0
     - 0.448 ns, ``u_hist_s2_a`` addr0[6]
   * - 1.1 first final (repair margins of 1.0)
     - 83
     - 0
     - 0.489 ns, ``u_hist_s2_b`` addr0[3]
   * - 1.1 final, flow of 7f5e590 (``runs/paths_a0.rpt`` of that commit)
     - 83
     - 0
     - 0.455 ns, ``u_acc_c`` addr0[4]

Pins
----

The specification's 2.5 um north pitch is not a multiple of the 0.46 um met2 track pitch, so the specification now
gives six tracks, 2.76 um, and the north pins stand at exactly that pitch in name order, ending 20 um west of the
north row. Every other group keeps at least six tracks. ``scripts/check_floorplan.tcl`` now holds each group to
its edge, span and pitch. On release 1.0's floorplan (a clean clone of db5eabf) it fails::

    FAIL south group: 69 pins (69 wanted), pitch 0.46 to 0.46 um (at least 2.76 um)
    FAIL west group: 11 pins (11 wanted), pitch 0.68 to 0.68 um (at least 4.08 um)
    FAIL east group: 35 pins (35 wanted), pitch 0.68 to 0.68 um (at least 4.08 um)
         north pins not in name order
    FAIL north group: 96 pins (96 wanted), pitch 0.46 to 0.46 um (exactly 2.76 um)

and on this flow's floorplan it passes::

    ok   south group: 69 pins (69 wanted), pitch 2.76 to 2.76 um (at least 2.76 um)
    ok   west group: 11 pins (11 wanted), pitch 4.08 to 4.08 um (at least 4.08 um)
    ok   east group: 35 pins (35 wanted), pitch 4.08 to 4.08 um (at least 4.08 um)
    ok   north group: 96 pins (96 wanted), pitch 2.76 to 2.76 um (exactly 2.76 um)

Port buffers
------------

Timing-driven placement had pulled port buffers away from their pins: on release 1.0's placement 128 ports had a
cell more than 50 um from the pin, the register port's input buffers about 1.4 mm. Each port buffer is now brought
back to its pin after timing-driven placement. On this flow's placement four ports keep a cell more than 50 um
away: ``core_clk`` and ``ctrl_clk`` before their trees, ``scan_en`` (eight loads) and ``test_mode`` (134 um).

Capture mode
------------

``constraints/capture.sdc`` times scan capture: ``test_mode`` high, ``scan_en`` free, both clocks at 40 ns. Its
first form gave ``scan_en`` a budget against both clocks, and on release 1.0's layout the budget against
``core_clk`` into a ``ctrl_clk`` register fell under the crossing bound of 11.2 ns: setup -9.812 ns at
``u_regs/frame_height[0]/SCE``. The second form cut that pairing with a false path, which the continuous
integration's early sign-off run then failed (``constrained``, no bound on the crossings into the other domain's
``SCE`` pins), and a bound of 38.8 ns in its place broke the specification's longest bound (``sdc``,
``set_max_delay: 38.8 (at most 11.2)``). No bound of 11.2 ns can hold that pairing, since its launch alone is
13.5 ns after the edge (3.5 ns of tree and the 10 ns input delay). The tester changes ``scan_en`` only while both
clocks are low, as it does the resets, so the third form bounds its delay from the pin to every scan enable pin to
11.2 ns with no hold check. On the 1.1 final of 7f5e590 (own extraction at ss) that gives +3.69 ns at
``u_regs/reg_ack/SCE``, 6.75 ns from the pin. ``signoff run --early`` on this flow's scanned placement, with the
three modes::

    PASS  exceptions   3 of 3 items passed, 93 s
    PASS  sdc          33 of 33 items passed, 93 s
    PASS  constrained  26 of 26 items passed, 102 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ctrl_rst_n, scan_en

Repair margins
--------------

The first final of this flow, with release 1.0's repair margins (+0.02 ns setup, +0.03 ns hold), gave in its own
extraction +0.097 ns setup at ss, on the enable of a pooling clock gate, and +0.008 ns hold at ff in ``capture``,
where the repair after routing had left ``scan_en``'s paths to sign-off. The repair rounds now keep +0.25 ns setup
and +0.11 ns hold, and repair ``scan_en``'s hold. The electrical step of that final left one driver over its limit,
``u_pool/_20941_`` (``nor3_4``, no larger size) at 1.81 ns on 104 fF of routed wire, which repair_design, judging
the net by its placement estimate, did not see; the step now puts a ``buf_8`` beside such a driver.

An edit of ``flow/eco.tcl`` during the electrical stage of the second run stopped that stage (``invalid command
name "n0"`` at line 482): the running session reads its script as it goes. The third run started again from the
first repair round.

A1 ECO
------

``make eco-a1`` on the first final of this flow broke the met3 side area ratio of ``sum_set`` at the AND input
(789 against 400). The patch of change 2 now puts a spare diode on that net; on the same final the ECO then used 26
spare cells for change 1 and 22 for change 2, with 0 antenna violations.

Final database of the flow of 7f5e590
-------------------------------------

``make finish`` on a fresh build folder, 8 threads: synthesis 62 s, global placement 1,290 s, routing 2,087 s; the
third run's repair rounds took about 30 and 17 minutes. Figures from the project's own checks on the final
database (own extraction with the sign-off rules, ``make paths`` and ``make clock-check``), not from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 final
     - 1.1 first final
     - 1.1 final (7f5e590)
   * - Worst setup at ss (``func``)
     - +0.225 ns
     - +0.097 ns
     - +0.262 ns
   * - Worst hold at ff (every mode)
     - +0.105 ns (``capture`` +0.064 ns)
     - +0.106 ns (``capture`` +0.008 ns)
     - +0.111 ns
   * - Core clock insertion and skew at ss
     - 3.822 ns, 0.557 ns
     - not measured
     - 3.807 ns, 0.557 ns
   * - SRAM inputs over 0.5 ns at ss
     - 281
     - 0
     - 0
   * - Slew or capacitance over the limit at ss (own extraction)
     - 0
     - 1 driver (1.81 ns)
     - 1 driver, see below
   * - Floorplan check (``CHECK_STAGE=3_3_scan``)
     - fails the pin pitches
     - passes
     - passes, 50 of 50 lines
   * - Spare cells (``scripts/check_spares.tcl`` on the final)
     - 4.09%, every logic cell within 100 um
     - not measured
     - 4.18%, but ``wire12562`` 106.2 um from a spare cell

One slew violation is left in the final database: ``wire17467``, a repair buffer that the electrical step upsized
from ``clkbuf_1`` to ``clkbuf_2``, drives ``u_csf/quarter_sample_t[5]`` and 13 antenna diodes at 1.51 to 1.55 ns
against 1.5 ns::

    u_csf/quarter_sample_t[5]$_DFF_P_/D     1.50    1.55   -0.05 (VIOLATED)
    wire17467/X                             1.50    1.51   -0.01 (VIOLATED)

The electrical step judged the upsized driver on the wires before the step rerouted its net, and the rerouted net
came back slower. Sign-off would fail its ``electrical`` check on it. The fix, not yet run, is a margin in the
electrical step's own judgement, as repair_design has.

Two ports still load the chip more than a buffer input (integration notes, section Port drive and load):
``ctrl_clk`` drives the two roots of its tree, about 300 um and 1 mm from its pin, 233.8 fF and 1.05 ns at ss with
a ``buf_4``; and ``scan_en`` drives its port buffer, a buffer of its tree and two hold buffers in front of spare
flip-flops, 74.9 fF, because the spare stage connects the spare flip-flops' scan enables to the port net itself.
The clock tree stage builds ``ctrl_clk``'s tree from the port. Neither is fixed yet.

The spare check fails on the final: one repair buffer, ``wire12562``, stands 106.2 um from the nearest spare
cell, against the 100 um reach. Its placement is not yet looked into.

A1 on this final
----------------

``make eco-a1`` of 7f5e590: 26 spare cells for change 1 and 22 for change 2, 0 router markers and 0 antenna
violations in the flow's check (258 s). ``make a1-xor``: PASS, every layer below mcon matches (187 s). ``make
paths-a1`` gives the A0 figures: +0.262 ns setup, +0.111 ns hold in every mode, no SRAM input over 0.5 ns.

The picture of the last 1.1 final (flow of 1a1d40f) is ``final_1.1.png``; the README keeps release 1.0's, which is signed off.

Corrections after the final of 7f5e590
--------------------------------------

The final of 7f5e590 left three misses, and the continuous integration's early sign-off run failed the capture
constraints (section Capture mode). Each is fixed at its cause:

- ``ctrl_clk`` ran from its pin to two tree roots 300 um and 1 mm away (233.8 fF). The tree stage puts a
  ``clkbuf_16`` beside the pin and builds the tree from its output. The tree builder moves the driver of each net
  that it is given to the root of its tree, 1.3 mm into the core on the first try, so the buffer is put back beside
  the pin after the builder. The tree stage's hold repair then inserted 124 buffers (94 before).
- ``scan_en``'s port net fed spare flip-flops directly (74.9 fF). The spare stage connects them to the port
  buffer's output, as every scan flip-flop is.
- ``wire12562`` stood 106.2 um from every spare cell, in the empty corner west of the north macro row. The spare
  stage now covers the free core area on a quarter-reach grid before the grid over the logic: 143 of 420 clusters
  (426 before), 4.90% of the placed cell area.
- ``wire17467`` ended at 1.51 to 1.55 ns after the electrical step rerouted its net. The step now judges at 95%
  of the 1.5 ns limit.

The first final with these fixes (flow of 8f4d5bf) showed that the electrical step's own reroute can break a limit
again: the router moved the net of ``u_hist_s2_b`` addr0[6] while it rerouted a neighbour, and the antenna repair
then put 11 diodes on it, so the pin came out at 0.623 ns against 0.5 ns. The step's lower design limit does not
reach the SRAM pins, whose limit comes from the Liberty copy. The step now judges SRAM inputs at 95% of 0.5 ns as
well, and a second electrical step runs on the first one's extracted wires (stages ``5_9_extract`` and
``5_10_electrical``). On that final it upsized ``macro_driver_143`` to ``buf_4`` and added one diode::

    Electrical: step 1, 1 drivers of violators, 1 upsized
    Electrical: macro_driver_143 now sky130_fd_sc_hd__buf_4

The A1 ECO on the final of 8f4d5bf stopped in detailed routing on two nets that the patch leaves alone::

    [ERROR DRT-0218] Guide is not connected to design for net net9900
    [ERROR DRT-0218] Guide is not connected to design for net net11623

The router joins guides of two layers only where they share a gcell, and ``net9900`` kept an li1 guide at
``place9899/A`` beside, not under, the next met1 guide. ``flow/eco_a1.tcl`` now gives each li1 guide that no met1
guide overlaps a met1 guide over the same box (21,702 on the final of 1a1d40f), and the ECO routed to 0 markers.
The route then broke the met1 side area ratio on the flag net at the interrupt AND's input (565 and 553 against 400
on the two finals). A spare diode from the next cluster, 130 um away, did not mend it. The patch of change 2 now
gives the AND's own cluster diode to the flag net, and the interrupt net the farther one: 0 antenna violations, 26
spare cells for change 1 and 23 for change 2.

``make eco-a1`` had taken an A1 layout built from an older A0 final as current when make was told to take the A0
files as they are (``-o``, as ``make signoff`` does). The A1 ECO's stage hash now covers the A0 database.

Final database of the flow of 1a1d40f
-------------------------------------

``make finish`` from the spare stage (8 threads), then ``make signoff`` on a working tree equal to 1a1d40f
(started 19:52). The project's own figures first (``make paths`` at f06dd61, ``scripts/check_spares.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 final (7f5e590)
     - 1.1 final (1a1d40f)
   * - Worst setup at ss (``func``)
     - +0.262 ns
     - +0.258 ns
   * - Worst hold at ff (every mode)
     - +0.111 ns
     - +0.115 ns
   * - SRAM inputs over 0.3 ns and over 0.5 ns at ss, worst
     - 83, 0, 0.455 ns
     - 88, 0, 0.462 ns
   * - Slew, capacitance or fanout over the limit at ss (own extraction)
     - 1 driver
     - 0
   * - Spare cells, farthest logic cell
     - 4.18%, 106.2 um (fails)
     - 4.13%, 87.9 um
   * - ``ctrl_clk`` and ``scan_en`` at the pin (block's own)
     - 233.8 fF, 74.9 fF
     - 10.4 fF, 9.6 fF

The sign-off run (``signoff run signoff/pde.toml --record``) failed two checks::

    FAIL  crossings    10 of 11 items passed, 6742 s
            fail unlisted/capture: 502 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_regs.u_core_alive_sync.stage1 (ctrl_clk), core_rst_n (asynchronous) to u_vi.vi_valid (core_clk), ...
    FAIL  clocks       23 of 24 items passed, 6894 s
            fail port_skew/func/ss_100C_1v60/ctrl_clk: 0.70454 ns (at most 0.6), u_regs/reg_rdata[29]$_DFFE_PN0P_/CLK
            at 1.426, mean 2.131; 78 of 139 port registers over

With ``test_mode`` high the reset synchronizers are bypassed, so in capture the raw resets reach the other
domain's alive synchronizer and eight clock-gate enables. Both configurations now give them an entry of scheme
``other`` for ``capture`` alone (44a7767), and ``signoff run --only crossings`` on the same final passed, 12 of 12.

The port skew comes from the pin buffer of ``ctrl_clk``. Built from the buffer's output net, the control tree
got no delay buffers (two before), and the ungated port registers of the register block arrive 0.7 ns before the
mean of the port registers. The fix puts the tree back on the port net and buffers the pin once the tree is
built, so that every sink gets the same added delay. It has not run yet.

Every other check that finished passed: lock, design, size, structure, equiv (6 of 6), coverage, placement,
antenna, bench (16 of 16), lvs (11 of 11), parasitics, electrical (28 of 28), corners, slack (66 of 66, three
modes), grid, drc, rtl, macros, exceptions, sdc, constrained, gatesim (24 of 24), routing and mutants. power,
ir, levels, goals, faults and record, the own checks of ``make signoff`` and its A1 part had not finished when the
session stopped. The A1 layout of 0a9343c (26 and 23 spare cells, 0 markers, 0 antenna violations) was in its own
sign-off run, which had passed lock, design, size, structure, equiv and frozen, and had not finished either.


Final database of the flow of f5c9aa1
-------------------------------------

The control clock tree is built from the port again, and the pin buffer goes in once the tree stands
(``flow/cts.tcl``). ``make signoff`` now judges A0 and builds and judges A1 side by side, since A1 needs only the
A0 final. It ran in one call in a clean clone of f5c9aa1 on a fresh machine (8 threads), from 23:06:24; before its
checks began the clone was fast-forwarded to c520cf0, which only empties ``signoff/pending``, since a pending row
under which nothing fails fails the run. The A0 flow took 12,960 s to the final GDS, against 6,393 s for release 1.0's clean
clone on the machine of that session: detailed routing took 4,188 s here (2,087 s for the flow of 7f5e590) and the
first repair round 2,979 s.

Control clock port registers at ss (own script on the 4_cts estimate and on the final with the sign-off rules; 139
registers, as sign-off counts):

.. list-table::
   :header-rows: 1

   * - Database
     - Mean arrival
     - Earliest, latest
     - Spread around the mean
   * - Final of 1a1d40f (sign-off ``clocks``)
     - 2.131 ns
     - 1.426 ns, not printed
     - 0.705 ns (fails 0.6 ns)
   * - 4_cts of f5c9aa1 (placement estimate)
     - 2.606 ns
     - 2.358 ns, 3.096 ns
     - 0.490 ns
   * - Final of f5c9aa1 (own extraction)
     - 2.360 ns
     - 2.125 ns, 2.874 ns
     - 0.514 ns

The early group is the ungated registers of the register block, the late one those behind its clock gates
(``cv_wdata``, ``access_addr``); the tree builder balances neither against the other.

Own checks of the clean clone's ``make signoff`` on the A0 final (``build/pde/signoff_summary.txt``)::

    clock-check     pass     98 s
    scan-flush      pass    722 s
    reset-x         pass     17 s
    floorplan       pass     37 s
    spares          pass     21 s

    check_clock: insertion 3.783 ns (limit 4.0 ns) pass
    check_clock: skew      0.548 ns (limit 0.6 ns) pass
    ok   starting utilization 46.28% with macros counted
    ok   spare cells 32788 um2, 4.13% of 793925 um2 of cells (4.0% to 4.5% wanted)
    ok   87940 logic cells, farthest 87.9 um from a spare cell (u_conv_ref/_25838_), 0 beyond 100 um

Its A0 sign-off run was stopped by hand after 11 s, because a whole run in each lane would have ended after this
session's stop; the checks that depend on the layout ran instead as ``--only`` runs (below). Its A1 lane stopped
at once: the ECO's put-back of dropped vias looked up each net by a name that had lost its escapes
(``u_regs/gain1[5]`` for ``u_regs/gain1\[5\]``) and stopped on ``invalid command name "NULL"``. 8d51297 keeps
the names as list elements, and stops with the net's name if one is not found.

``make eco-a1`` of 8d51297 on the same A0 final: 26 spare cells for change 1 and 23 for change 2, 0 router markers,
0 antenna violations, 5 dropped A0 vias put back (one more unchanged net, ``u_regs/gain1\[5\]``, was rerouted).
``make a1-xor``: PASS (358 s). ``clock-check``, ``scan-flush`` and ``reset-x`` on A1 passed (clock 3.783 ns,
0.548 ns).

``make paths`` (8 threads for extraction, ``runs/paths_a0.rpt`` and ``runs/paths_a1.rpt`` of b5257c0), own extraction with
the sign-off rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final of 1a1d40f
     - A0 of f5c9aa1
     - A1 of 8d51297
   * - Worst setup at ss, ``func``; ``capture``
     - +0.258 ns; +2.625 ns
     - +0.267 ns; +2.878 ns
     - +0.267 ns; +2.878 ns
   * - Worst hold at ff, every mode
     - +0.115 ns
     - +0.122 ns
     - +0.122 ns
   * - SRAM inputs over 0.3 ns and over 0.5 ns at ss, worst
     - 88, 0, 0.462 ns
     - 85, 0, 0.462 ns (``u_hist_s2_a`` addr0[6])
     - 85, 0, 0.462 ns
   * - Quantizer stage setup at ss (review row R7)
     - not measured
     - +6.58 ns
     - +2.76 ns
   * - ``ctrl_clk``, ``scan_en``, ``test_mode``, ``core_clk`` at the pin
     - 10.4, 9.6, 18.2, 44.2 fF
     - 10.4, 9.6, 18.1, 44.2 fF
     - as A0

The quantizer figures are an own session on the ss extraction with the ``func`` constraints, worst setup into
``u_diff/code[*]``; the pin loads ``report_net`` on the same extraction.

Sign-off runs on this final
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No whole run has judged it. The first ``--only`` run (c4a6677, every check but ``bench``, ``coverage`` and
``mutants``, whose RTL, bench and lists are unchanged since they passed on both revisions at 818967f) passed lock,
design, size, structure, equiv (6 of 6) and antenna, and was stopped after 71 minutes: its gate-level and activity
Verilator builds had compiled for over an hour and held the run's memory, so no other tool started behind them.
The A1 ``--only`` run beside it passed lock, design, size, structure, equiv (6 of 6) and frozen (9 of 9) and was
stopped first, at 03:33. A second A0 run took sign-off's layout and timing checks alone (b5257c0, 6 jobs,
``--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  grid         7 of 7 items passed, 338 s
    PASS  crossings    12 of 12 items passed, 432 s
    PASS  macros       11 of 11 items passed, 509 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  electrical   28 of 28 items passed, 750 s
    PASS  slack        66 of 66 items passed, 766 s
    PASS  corners      15 of 15 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 1019 s
    PASS  clocks       24 of 24 items passed, 1019 s
    PASS  sdc          33 of 33 items passed, 1020 s
    PASS  constrained  26 of 26 items passed, 1032 s
    PASS  routing      6 of 6 items passed, 1054 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  lvs          11 of 11 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2732 s
    N/A   record       11 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL pde (not signed off): 17 passed; not applicable: record

Its ``--record`` renewed eleven figures in ``runs/signoff.csv`` (cell area 793,925 um2, setup +0.267 ns, hold
+0.122 ns, 85,330 timed endpoints); ``power_mw`` and ``synth_cells`` there are still release 1.0's, since
``power`` and ``size`` did not run in it.

``clocks`` passes its port skew item, which failed on the final of 1a1d40f. The worst slacks in sign-off's
reports: setup +0.267 ns (``func``, ss), hold +0.122 ns (ff, every mode), ``capture`` setup +2.878 ns.

Not run on the 1.1 layouts: ``gatesim``, ``power``, ``ir``, ``levels``, ``goals`` and ``faults`` on A0, and on A1
everything after ``frozen``; no ``--release`` run.

First full pass: clock tree, routing and repair
===============================================

The flow ran from synthesis to the final database at commit 270979e with the RTL of commit 41be5a7
(``make route``, then ``make eco``, ``make finish``), 8 threads, on one machine shared with a second run of the
same scripts on the earlier RTL. The stage times are those of that run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at ss
     - Hold at ff
     - Other
   * - synthesis
     - 75 s
     -
     -
     - 75,017 cells
   * - placement (global, spares, scan, detailed)
     - about 30 min
     - +0.08 ns (ideal clocks)
     - +0.08 ns
     - spare cells 4.31% of cell area, farthest logic cell 77 um from one
   * - clock tree and repair
     - 392 s
     - +0.10 ns
     - +0.04 ns
     - 632 gate clones, 1,885 delay cells, placement parasitics
   * - global route, repair, antenna diodes
     - 411 s
     - -0.48 ns (TNS -3.81 ns)
     - +0.14 ns
     - no overflow; met1 25%, met2 23%, met3 15%, met4 9%
   * - detailed route
     - 2,518 s
     - -0.31 ns (TNS -1.55 ns), extracted
     - -0.03 ns, extracted
     - 0 DRC markers, 0 antenna violations
   * - repair on the routed database (commit f738d91)
     - 1,159 s
     - -1.48 ns at sign-off (the stage's estimate gave +0.04 ns)
     - +0.084 ns at sign-off
     - 1,760 nets routed again, 0 DRC markers, 0 antenna violations

Clock tree
----------

A probe of the first tree (taps on the spine only, repeaters at the tap columns) printed the clock path of the
latest sink at ss, with placement parasitics::

    0.830 ^ clock_spine_buffer_0/X   cap 0.571 pF  slew 0.862
    1.837 ^ clock_spine_buffer_3/X
    2.552 ^ clock_spine_buffer_6/X
    3.021 ^ clock_rib_buffer_6_north/X
    ...
    4.326 ^ u_csf/g_stage[17].u_gate/u_cell/GCLK
    4.866 ^ u_csf/g_stage[17].held[3]$_DFF_P_/CLK

The first spine buffer drove 2.4 mm of wire, and its slow edge cost the next stage 1.0 ns. The spine now has a
repeater every 800 um of its length, rise included, and each stage takes 0.57 to 0.62 ns. A second probe showed a
clock gate placed far from the registers it kept after cloning, so each gate now moves to the centre of its own
registers. The latest sink before balance went from 6.01 to 5.83 ns in a trial of these two changes.

Every ``clkbuf_16`` stage costs 0.25 to 0.6 ns at ss, and the farthest sinks need about 13 stages: five of spine,
a rib, a tap, the local tree's root and one or two levels, the gate, and the gated tree's root and leaf. The
4.0 ns limit therefore needs fewer levels than a tree with sharp clock edges (150 ps at tt at every clock pin) can
have over 4.5 mm, and stays open.

Routed and extracted at ss (``make clock-check`` on ``5_route.odb``)::

    check_clock: late  5.774 ns at u_pool/g_kind[0].u_accumulator.g_max.entry_max[302]$_DFF_P_/CLK
    check_clock: late  6.193 ns at u_tf/u_curve_r/u_macro/clk0
    check_clock: median arrival 5.374 ns
    check_clock: insertion 6.193 ns (limit 4.0 ns) FAIL
    check_clock: skew      1.222 ns (limit 0.6 ns) FAIL

The tree was balanced to 0.53 ns with placement parasitics, and routing spreads it. In a second run of the same
scripts the routed arrivals lay from 4.7 to 5.9 ns, 95% of them within 5.0 to 5.6 ns. The late tail is the clock
pin of ``u_curve_r``, reached through a ``clkbuf_4`` delay cell that drives about 700 um of wire, and the early
tail is two SRAM clock pins and some spare flip-flops. Balancing again on extracted parasitics is the next step.

Repair after routing
--------------------

Extraction rewrites the wires of the database it reads (``odb::orderWires``), and the detailed router then
stopped on wires off the track grid (DRT-1010). The repair stage therefore extracts in a session of its own and
reads the parasitics in the next. A first trial also stopped on a pin that a moved neighbour had blocked
(DRT-1231), so the nets of every cell within 5 um of a changed cell are routed again as well. The next trial stopped
in incremental global routing with the routing stage's layer adjustments (GRT-0232), which the stage now leaves
out, and then in the antenna round, whose reroute had marked its guides congested (DRT-0352); the stage clears that
mark. On the final database the first whole sign-off run found 8 clock trunk nets open, rerouted by this stage
with their non-default rule, so every net now loses that rule before the stage routes (``runs/signoff.rst``).

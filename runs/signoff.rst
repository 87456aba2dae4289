Whole sign-off run on the final database
========================================

``make signoff`` ran ``signoff run signoff/pde.toml --record`` in both modes (``func`` and ``shift``) at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and then the project's own checks. It ran twice on the RTL of commit
41be5a7, each time on the database that the flow had just built.

First run: repair stage of commit 1995510
-----------------------------------------

Verdict ``SIGNOFF FAIL``: besides the open items, eleven rows of ``signoff/pending`` from before the layout
existed no longer failed, and signoff fails a row under which nothing fails. The checks themselves:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, coverage, bench, placement, antenna, crossings, grid, macros,
       corners, gatesim, rtl, mutants, exceptions, constrained, sdc, goals
     - pass
   * - routing, lvs, drc
     - 8 clock trunk nets open (``clock_rib_6_south`` and others), 22 minimum-area errors on met3 and met4
       pieces of the same nets
   * - parasitics, power, ir
     - 24 nets unannotated: the open trunk nets and the scan port buffers, whose escaped names the parasitics
       reader did not match (``net scan_in_buffer\[7\] not found``), so the power run stopped and there is no
       drop figure
   * - slack
     - setup -1.50 ns at ss on 14 endpoints (``u_csf/g_stage[5].held[1]`` driving 247 fF), hold -0.079 ns at ff
       on one SRAM address pin
   * - clocks
     - clock pin slew 316 ps at tt against 150 ps, 201 of 11,235 pins
   * - electrical
     - 17 slew and 10 capacitance misses, worst the port-1 outputs of the curve macros (84 fF against 27.6 fF)

Own checks (``build/pde/signoff_summary.txt``)::

    signoff      FAIL   2722 s
    clock-check  FAIL     68 s
    scan-flush   pass    323 s
    reset-x      pass     15 s
    floorplan    pass     29 s
    spares       FAIL     22 s
    make signoff: 3255 s in all, 3179 s of checks

The clock check gave 6.20 ns of insertion and 1.49 ns of skew. The spare check found 3.29% of the final cell area
(the tree, repair and 7,000 antenna diodes grow the cell area from 0.666 to 0.864 mm2 after the spares are
placed) and 28 clock and repair cells more than 100 um from a spare cell.

The router of the repair stage had ripped up and rerouted the clock trunks with their non-default rule, which left
them open. The repair stage now drops the rule of every net before it routes (commit f738d91), and renames
the scan port buffers without brackets.

Second run
----------

Repair stage of commit f738d91, with the feed-point table of commit a8d015a for the drop. ``signoff run``
took 3,031 s. Verdict ``SIGNOFF FAIL``, because the pending rows of the first run for routing, drc, lvs,
parasitics, power and ir no longer failed (they are removed now). The checks themselves:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, bench (16 items), coverage, crossings, placement, antenna, gatesim
       (24 items), grid, mutants, corners, macros, constrained, exceptions, sdc, rtl, routing, lvs, drc,
       parasitics, power, goals
     - pass
   * - slack
     - hold met at every corner (+0.084 ns); setup -1.477 ns at ss in ``func``,
       ``u_csf/g_stage[5].held[1]$_DFF_P_/Q`` to ``u_csf/half_even[13]$_DFF_P_/D``, 14 of 23,444 endpoints
   * - clocks
     - clock pin slew 316.35 ps at tt against 150 ps, 201 of 11,235 pins
   * - electrical
     - 17 slew misses (``clone20191/A`` 1.909 ns against 1.5 ns) and 10 capacitance misses at ss,
       ``u_tf/u_curve_r/u_macro/dout1[7]`` 84.18 fF against 27.56 fF
   * - ir
     - stopped: the feed points still came from a run whose die was 1.4 um wider, and ``['met5', 3246.48,
       1010.54] lies on no wire of VDD``

The feed-point table was then generated again from this run's floorplan, and ``signoff run --only power,ir`` on
the same database passed: 152.3 mW (87.7 mW of it the macros' stated power, 38.6 mW clock), drop 0.57% (9.1 mV)
against 3%.

Own checks::

    clock-check  FAIL     63 s    insertion 6.203 ns, skew 1.204 ns, median 5.398 ns at ss
    scan-flush   pass    314 s    8 chains, 11,235 flip-flops, no mismatch
    reset-x      pass     13 s    no control output unknown after either reset
    floorplan    pass     24 s    starting utilization 46.22%, core 3219.5 x 2146.1 um, aspect 1.500
    spares       FAIL     21 s    3.29% of 863,675 um2 of cells; 28 cells beyond 100 um
    make signoff: 3529 s in all, 3466 s of checks

The spare check prints 1000000.0 um as the farthest distance when no spare cell lies in the neighbouring
100 um bins of a cell (``clock_spine_buffer_0`` at the clock pin): the count of 28 cells is right, the printed
distance is a placeholder.

Power and drop rest on the macros' stated power and on activity from a run without cell delays, as signoff notes.
The SRAMs have a typical timing view only, so every path through them is an estimate. DRC leaves the SRAMs' insides
to the kit and does not check density.

Runs
====

``runs.csv`` holds one row for every run that decided something, with the stage it reached and its figures. Each
such run has a short record beside it. Figures of the slow corner are at ss_100C_1v60 with the 5% derates and the
3% setup uncertainty. The SRAM macros have a typical-corner model only, so every path into or out of a macro
rests on that model with a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``sizing.rst``
     - The cell count of the first synthesis and the choice of ``PQ_SEGMENTS``
   * - ``bench.rst``
     - The bench, mutants and coverage on the RTL
   * - ``placement.rst``
     - The first placed database on the designed floorplan
   * - ``backend_trial.rst``
     - The clock tree and routing trial: insertion and skew miss their limits
   * - ``own_checks.rst``
     - The scan flush and four-state reset checks, each seen to fail on a bad input
   * - ``backend.rst``
     - The first full pass through routing and repair: the clock tree's structure and its routed insertion and
       skew
   * - ``signoff.rst``
     - The whole sign-off run in both modes on the final database, and the project's own checks
   * - ``closure.rst``
     - The matched clock tree, the spare sizing and the repair correlation of the closure pass, and where its
       flow stops
   * - ``history.rst``
     - Release 1.0: the sign-off of A0 and A1, the release runs and the clean clones
   * - ``handoff.rst``
     - Release 1.1: SRAM input slew, pin pitch, port buffers, the capture mode and the repair margins, with the
       final database of the 1.1 flow and its open misses
   * - ``rtl_mends.rst``
     - The mends of rows H17 and H18 and their bench tests, the ``scan_en`` bound in the flow, the A0 finals of
       0885d4e (with its A1) and of 04a31d7 (the mended RTL), and the sign-off runs on them
   * - ``paths_a0.rpt``, ``paths_a1.rpt``, ``paths_a0_before.rpt``
     - Worst path excerpts and the SRAM input slew table of the A0 final of 04a31d7, of the A1 of b765b03 (on the
       A0 final of 0885d4e), and of release 1.0's A0 (``make paths``)

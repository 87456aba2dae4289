=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it, and it was reviewed again when the
crossing, boundary and commit rules changed. Rows F1 to F5 are faults that the first full pass through layout
found. Rows C1 to C7 come from a review of the matched clock tree that replaced the spine, made from the
requirements, the specification and the Liberty alone, before the tree was routed. Rows H1 to H9 come from a
reading of release 1.0's constraints, floorplan scripts, records and documents as chip integration reads them
before it accepts a block, rows H10 to H16 from the 1.1 rebuild, and rows H17 to H19 from a reading of the RTL's
commit and reset paths and of the flow's timing exceptions. Each row gives a case that failed, its severity, the fix or the reason for none, and
the test or run that covers it. Bench runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame parameters loaded once at the input's start of frame were used by units still finishing the
       previous frame. With back-to-back 1920x1080 frames and a commit that doubles a band gain and sets the width
       to 1280, the last band rows were filtered with the new gain (+11%, +21% and +43% in tile row 16), tile
       columns 20 to 29 of the last tile row never completed, and the last pixels were quantized with the new set
     - serious
     - The parameters travel with the data, and every unit loads its own copy at its own first sample of a frame
     - ``+test=params``
   * - R2
     - The commit crossing had no acknowledge. Two commits in one frame could be missed by the toggle detector,
       or the second could land while the core sampled the set, loading a width of 1792 or 1408
     - serious
     - The core acknowledges each commit. CTRL_STATUS.commit_busy reads 1 until then, and a commit while busy is
       refused and flagged in the control domain
     - ``+test=commit`` (two commits in one frame, a commit in each cycle around the start of frame)
   * - R3
     - Crossing data cleared by an asynchronous reset corrupted what the other domain sampled. A control reset
       during a curve write overwrote word 0x00 without a flag, and a core reset during a read returned 0x1034 for
       0x1234
     - serious
     - Crossing data registers and the flip-flops that drive SRAM pins have no reset. A reset reaches the other
       domain only as a synchronized level that cancels a pending transfer
     - ``+test=reset_core``, ``reset_ctrl``, ``reset_both`` at the minimum length in each cycle of a curve write,
       a commit and a core read, then ``+test=curve`` read-back of every word
   * - R4
     - A core-domain access during core reset was acknowledged while the logic behind it was in reset, and the
       flag for it lived in STATUS, which that reset clears
     - serious
     - No acknowledge for a core-domain access until the core leaves reset. CTRL_STATUS.core_in_reset shows the
       core's state in the control domain
     - ``+test=reset_core`` (core read and write during reset, an access in the first cycle after it, control
       accesses throughout)
   * - R5
     - Three line memories on the south edge east of the curve row needed 2,199 um against 1,575 um, and
       ``u_curve_b`` landed over a line memory with a 50 um band for its port-0 pins
     - serious
     - Two memories on the south edge east of x = 1,720 um, ``u_hist_s3`` on the east edge between the rows,
       and the curve row redrawn
     - ``scripts/check_floorplan.tcl`` in CI on the placed database: ten macros inside the core, halos of 30 um,
       curve channels of 80 um, orientations and pin sides (``runs/placement.rst``)
   * - R6
     - With a clock tap at the die centre the insertion budget could not close: 1.5 ns of trunk, 1.9 ns of return
       leg to the southwest registers and 0.46 ns of clock gate make 4.05 ns with derate against 4.0 ns
     - serious
     - A spine from the southwest pin along the data flow with no return leg, and every ``core_clk`` sink within
       4.2 mm of the pin, 3.70 ns with derate
     - ``make clock-check`` over every register and SRAM clock pin at ss on the final database. With the
       matched tree of rows C1 to C7: 3.23 ns insertion and 0.617 ns skew on the final database of commit
       e3b55e6 (``runs/closure.rst``)
   * - R7
     - A1 rounding fit neither the gate budget nor the slack. With a register-set overlay scale the guard bit was
       lost in A0 and rebuilding it took 31 gates, and a ripple increment through clusters 140 um apart took about
       5.5 ns against a 3 ns reserve
     - serious
     - The overlay code is a fixed field of the ΔE register, so the guard bit is live. The quantizer stage keeps
       6.5 ns of slack at ss, and a group of 8 XOR2, 8 AND2 and 8 OR2 stands within 50 um of it
     - Placed timing of the quantizer stage in A0 and the A1 ECO run (timing, spare-gate count). The group of 10
       XOR2, 10 AND2 and 10 OR2 within 50 um is checked by ``scripts/check_spares.tcl`` (9, 10 and 9 on the final
       database of e3b55e6). The A1 ECO trial on an older final database measured the stage at +6.10 ns in A0
       and +2.26 ns in A1. On the final database of ad341de, in a session of the project's own with sign-off's
       ss parasitics and the ``func`` constraints: +6.43 ns in A0, below the 6.5 ns asked by 0.07 ns, and
       +2.54 ns in A1 on the layout of 46fabb3 (``runs/closure.rst``). Since c90fa01 the repair rounds keep a
       6.6 ns reserve on the stage (``QUANTIZER_RESERVE``); on the final database of c90fa01, same session:
       +6.62 ns in A0 (8 XOR2, 8 AND2 and 8 OR2 within 50 um), +2.82 ns in A1 (layout of 7f282d8)
   * - R8
     - A 140 um spare grid left logic beyond 100 um near the macros, 130 um for a cell beside the north halos
       between columns and up to 157 um along keep-out edges
     - serious
     - Clusters along every halo and channel edge as well as over the logic, and a script that measures every
       logic cell's distance after placement
     - ``scripts/check_spares.tcl`` in CI: farthest logic cell 85.6 um from a spare. With the 22 spare cells
       within 140 um of one cell removed it fails at 144.5 um (``runs/placement.rst``)
   * - R9
     - IR drop planned at the typical corner passed a 52 mV rail (2.9% of 1.80 V) that fails at ss (3.25% of
       1.60 V)
     - minor
     - Drop judged at ss, 1.60 V, 100 C against 48 mV, and straps sized for it
     - IR check of the sign-off at the ss power corner
   * - R10
     - A tile record dropped while no register read was in progress could not raise ``irq``, and a STATUS clear
       could only travel with the next commit at a start of frame
     - minor
     - ``irq`` is a synchronized level of the enabled STATUS flags, and core-domain writes have their own
       held-write crossing, bounded at 13 ``ctrl_clk`` cycles
     - ``+test=queue_full`` (``irq`` rises on a drop without a read, STATUS clear within the bound)
   * - S1
     - A reset of one domain alone returned its handshake toggles to 0 while the other domain's stayed at 1, which
       the other domain took as a new request or acknowledge
     - serious
     - Each domain holds its toggles at 0 while it sees either reset level, and incoming toggles pass one flop
       more than the reset level, so the cancel is always seen first
     - ``+test=reset_core``, ``reset_ctrl``, ``reset_both``
   * - S2
     - With the last filter rows flushed into the next frame, a 1920-wide frame followed with no gap by a
       narrower one had its last rows overrun by the narrow frame's first rows in the history memories and on the
       band bus
     - serious
     - Instead of a minimum gap between frames, the last row at every scale is output with the row above it
       within the frame's own last line
     - ``+test=params`` (width change between back-to-back frames)
   * - S3
     - Without incoming video a commit waited for a start of frame that never came, so the engine could not be
       stopped, reconfigured or given a new curve
     - serious
     - A commit is taken at once when the engine is stopped or when the commit clears enable. A commit already
       pending when the video stops is released by writing ENGINE[8], which stops the engine at once
     - ``+test=commit``, ``+test=curve``
   * - F1
     - In a routed trial the clock-gate enables of the video input missed the gating check by up to 0.22 ns at
       ss: they came from the video pins through the whole pair classification, and the gates see the clock
       ahead of their own trees
     - serious
     - The register terms are formed apart, so the pins reach the enables through few gates, and the pixel
       registers load on every transferred pair
     - Slack at every stage of the flow and the whole sign-off runs of e3b55e6 and of the final database of
       c90fa01 (SIGNOFF PASS, slack 45 of 45); ``+test=workload`` and the other runs
   * - F2
     - ``u_hist_s3`` turned by 90 degrees ran its met4 pins across the met4 direction, with 318 spacing errors in
       the routed trial
     - serious
     - The macro stands unturned on the east edge between the rows, port-0 pins facing south
     - ``scripts/check_floorplan.tcl`` (orientation) and the DRC of the whole sign-off runs of e3b55e6 and of
       the final database of c90fa01 (pass)
   * - F3
     - A frame stopped just after a pixel that completes an S2 or S3 tile lost that tile's record when the next
       frame started within about 8 cycles of the stop
     - serious
     - The filter bank keeps a stopped frame's samples to its end, because the next frame's first band sample
       comes at least a line after its first pair
     - ``+test=stops``
   * - F4
     - ``m_tile_tlast`` was unknown in reset and until the first tile word, because its register had no reset
     - minor
     - The marker resets to 0 with the core
     - ``make reset-x`` (four-state reset check) on the final netlist, run by ``make signoff`` on e3b55e6 and on
       the final database of c90fa01 (pass)
   * - F5
     - The plan's clock budget counted one leaf buffer and one gate, but the local trees under the taps and the
       gated trees add several ``clkbuf_16`` stages of 0.25 to 0.6 ns each at ss
     - serious
     - Ribs and a grid of taps, and clock gates cloned per 200 um square, shorten the local trees. The 4.0 ns
       limit is still missed
     - ``make clock-check`` on the final database: 6.20 ns with this tree (f738d91), 3.23 ns with the matched
       tree that replaced it (e3b55e6), 3.822 ns on the final database of c90fa01 (``runs/closure.rst``)
   * - C1
     - The farthest sink of the first matched tree, whose nodes each drove both branches with one ``clkinv_16``,
       summed to 4.57 ns at ss from the Liberty (4.68 ns measured at placement) against 4.0 ns
     - serious
     - One ``clkinv_16`` for each branch at every node, which halves each node's wire load. The latest leaf group
       before balance fell to 3.94 ns at placement
     - ``make clock-check`` at the clock tree stage (3.99 ns), after global routing (4.10 ns), routed (3.71 ns)
       and on the final database (3.23 ns), flow of b485fa8 to e3b55e6 (``runs/closure.rst``)
   * - C2
     - The budget's argument that 4.0 ns was out of reach added its own table wrongly (0.74 ns of trunk against
       0.83, 0.8 ns for the lower levels against 0.91) and bounded one sizing rather than the geometry
     - serious
     - The budget was rebuilt for the tree with a cell per branch, from the clock tree stage's loads
     - Specification, section Insertion budget, and ``make clock-check``
   * - C3
     - Leaf buffers stepped down to ``clkbuf_2`` for balance passed 150 ps of clock pin slew at tt with three
       registers 105 um apart, and bought no delay
     - moderate
     - Leaves are ``clkbuf_16``, or ``clkbuf_8`` for at most 12 registers. Delay goes ahead of the leaf buffer
     - Sign-off ``clocks`` check (clock pin slew at tt)
   * - C4
     - Regions with few registers or only an SRAM pin arrive up to 0.78 ns early, which cell sizes alone cannot
       make up, and several H-tree nodes fall inside macros
     - minor
     - Delay cells ahead of the leaf buffer close the gap, and nodes inside a macro or its halo move to the
       nearest edge. The specification says both
     - ``make clock-check`` (skew)
   * - C5
     - A scan chain step between regions that share only the trunk misses hold at ff by 0.08 ns with 5% OCV, so
       "no lockup latch" holds for clock domains but not for the tree's skew
     - minor
     - The flow repairs hold with ``scan_en`` free, so shift paths are repaired with the functional ones
     - Sign-off hold in the ``shift`` mode at ff, and ``make scan-flush``
   * - C6
     - The SRAM read delay at ss is about 1.06 ns, not the 0.58 ns of the typical model with a 10% derate. The
       half-cycle read still leaves about 3.3 ns for its wire
     - minor
     - None in the constraints, because the macros have only a typical model. The margin is stated here
     - Sign-off setup of the SRAM read paths at ss
   * - C7
     - Port budgets count from the mean clock arrival, so with insertion above the aligner's 4.0 ns the real hold
       at the video inputs is 0.16 ns worse at ff than timing shows
     - moderate
     - Meeting the insertion limit (row C1). The port registers' arrival is held within 300 ps of the mean by
       sign-off
     - ``make clock-check`` and the sign-off ``clocks`` check
   * - C8
     - Sign-off on the final database of ad341de found 229 register clock pins over 150 ps at tt, on 19 leaf
       nets: ``clkbuf_8`` step-downs of up to 12 registers spread over more than 200 um, ``clkbuf_16`` leaves of
       up to 24 registers spread over more than 250 um, and two ``ctrl_clk`` leaves of 10 and 14 registers over
       619 and 868 um, which the tree builder had not clustered
     - serious
     - Leaf groups span at most 220 um of width and height together, a step-down to ``clkbuf_8`` at most 180 um,
       and wider ``ctrl_clk`` leaves are split with copies of their buffer from the same feed (specification,
       section Clocking). With placement parasitics at ss, clock pins over 230 ps fell from 184 to 0
     - Sign-off ``clocks`` check (clock pin slew at tt) on the final database of this flow (README)
   * - H1
     - The flow deleted the SRAM Liberty's 0.04 ns limit on addr0, addr1 and wmask0, so both modes held every SRAM
       input to the block's 1.5 ns. On release 1.0's final, 387 of the 564 SRAM inputs were over 0.3 ns at ss and
       281 over 0.5 ns, worst 1.491 ns at ``u_hist_s3`` din0[13] and 1.254 ns at an address pin, up to 37 times the
       tables' last point, so setup and hold there were extrapolations
     - serious
     - Every data, address, mask, select and enable input of the ten macros is held to 0.5 ns, the library's
       default_max_transition, in the Liberty copy that the flow and sign-off read (OpenSTA's set_max_transition
       takes no pins). The drivers stand at the macro pins (``place_macro_drivers``), and the electrical step
       buffers what upsizing leaves
     - Sign-off ``electrical`` on the 1.1 finals; SRAM slew table of ``runs/paths_a0.rpt`` of b5257c0 and
       ``runs/paths_a1.rpt`` of b5257c0 against ``runs/paths_a0_before.rpt``
   * - H2
     - The specification put the 96 north pins at a 2.5 um pitch, and the pin placer stood them one met2 track
       (0.46 um) apart; the other groups stood one track apart too (0.46 um south, 0.68 um west and east)
     - moderate
     - The north pins stand at exactly 2.76 um (six met2 tracks, the nearest track pitch not below 2.5 um) in name
       order, and every other group at least six tracks apart within its span. The specification's Pins section
       gives each group's edge, span and pitch
     - ``scripts/check_floorplan.tcl`` (CI and ``make signoff``), seen to fail on release 1.0's floorplan
   * - H3
     - ``make signoff`` rebuilt and judged A0 alone; A1 needed ``make signoff-a1``, though the deliverable asks one
       command to rebuild every level to GDS, ECOs included
     - moderate
     - ``make signoff`` judges A0, then builds the A1 ECO and judges it (sign-off run, XOR below mcon, clock, scan
       and reset checks), writes both verdicts and fails unless both pass
     - ``make signoff`` from a clean clone
   * - H4
     - ``runs/`` held no path report, so the worst paths behind the slack figures could not be read
     - minor
     - ``make paths`` writes the worst setup and hold path of each mode, the worst path into an SRAM address pin
       and the worst path of each port interface, with the tool's own lines
     - ``runs/paths_a0.rpt``, ``runs/paths_a1.rpt`` (of b5257c0 for the 1.1 finals)
   * - H5
     - Sign-off's limit of twelve bench runs left ``params`` and ``reset_both`` out of A1's list, so A1 was not
       tested with both resets together, and the A1 branch of ``commit_write & commit_outstanding`` stayed
       unreached. Mutant 17 survived in both revisions
     - moderate
     - One run plays several tests from a plusarg list, so each revision runs every test of the bench
     - Sign-off ``bench``, ``mutants`` and ``coverage`` of both revisions (``runs/bench.rst``)
   * - H6
     - Capture (``scan_en`` low, ``test_mode`` high) was no mode. ``func`` and ``shift`` both hold ``scan_en``
       constant, so its change before and after the capture pulse reached the 12,422 scan enable pins untimed
     - moderate
     - A ``capture`` mode at 40 ns bounds ``scan_en`` to every scan enable pin to 11.2 ns, as the resets, since the
       tester changes it only while both clocks are low. The specification's Test section shows class by class
       that ``func`` and ``shift`` time every other capture path
     - Sign-off ``slack`` in ``capture``; ``signoff run --early`` with the three modes
   * - H7
     - The ports are timed with a ``buf_4`` driver and a 10 fF load, and nothing told the chip what that asks of
       it
     - minor
     - The integration notes give the buffer distance at each output, the longest wire at each input and the input
       slew
     - Integration notes, section Port drive and load
   * - H8
     - The README had grown to 17 KB with six paragraphs of run history
     - minor
     - The README keeps the opening, the picture, one targets table with A0 and A1, a short status, the usage and
       one line per open item; the history moved to ``runs/history.rst``
     - README
   * - H9
     - Timing-driven placement pulled port buffers away from their pins: the register port's input buffers stood
       about 1.4 mm inside, so the chip's driver saw some 245 fF of the block's wire. On release 1.0's placement
       128 ports had a cell more than 50 um from their pin
     - moderate
     - Each port buffer is brought back to its pin after timing-driven placement. On the 1.1 placement four ports
       keep a cell more than 50 um away: the two clocks before their trees, ``scan_en`` (eight buffers) and
       ``test_mode`` (134 um)
     - Integration notes, section Port drive and load; ``runs/handoff.rst``
   * - H10
     - The first ``capture`` constraints cut ``scan_en``'s pairing across clocks with false paths, which left the
       crossings into the other domain's scan enable pins unbounded (the continuous integration's early sign-off
       run failed ``constrained``). A bound of one core period cannot hold that pairing, whose launch is already
       13.5 ns after the edge
     - serious
     - ``scan_en`` changes only while both clocks are low, as the resets do, and is bounded to 11.2 ns from its pin
       to every scan enable pin with no hold check
     - ``signoff run --early`` with the three modes; sign-off ``constrained``, ``sdc`` and ``slack`` on the 1.1
       final
   * - H11
     - ``ctrl_clk`` ran from its pin to two tree roots 300 um and 1 mm away, so the chip's clock driver saw
       233.8 fF (1.05 ns at ss from a ``buf_4``)
     - moderate
     - A ``clkbuf_16`` beside the pin drives the control clock tree. The tree builder moves the driver of the net
       it is given to the tree's root, so the buffer is put back after it
     - Integration notes, section Port drive and load (10.4 fF, 0.11 ns on the finals of 1a1d40f and f5c9aa1)
   * - H12
     - The spare flip-flops took ``scan_en`` from its port net, 74.9 fF behind the pin
     - minor
     - The spare flip-flops hang on the port buffer's output, as every scan flip-flop does
     - Integration notes, section Port drive and load (9.6 fF)
   * - H13
     - A repair buffer stood 106.2 um from every spare cell, in an empty corner that the spare grid over the logic
       did not reach
     - moderate
     - The spare stage first covers the free core area on a quarter-reach grid
     - ``scripts/check_spares.tcl`` on the 1.1 final (farthest logic cell 87.9 um)
   * - H14
     - The electrical step's own reroute and antenna repair left violators that it had not judged: a net at 1.51 to
       1.55 ns against 1.5 ns, and an SRAM address pin at 0.623 ns against 0.5 ns
     - serious
     - The step judges at 95% of each limit, SRAM inputs included, and runs a second time on the first step's
       extracted wires
     - Sign-off ``electrical`` on the 1.1 final; SRAM slew table of ``runs/paths_a0.rpt`` of b5257c0
   * - H15
     - The A1 ECO stopped on unchanged nets whose li1 guide lay beside the next met1 guide (DRT-0218), and its
       reroute of a tie net dropped an A0 via whose li1 pad reached 5 nm past the pin, which failed the XOR below
       mcon. ``make eco-a1 -o`` could keep an A1 layout built from an older A0 final
     - serious
     - Lone li1 guides are joined to met1 in their gcell, a dropped via on a kept pin is put back with a met1 pad,
       and the A1 stage hash covers the A0 database
     - ``make eco-a1`` and ``make a1-xor`` on the 1.1 final; sign-off of A1
   * - H16
     - With the pin buffer in place before the tree builder, the control clock tree was built from the buffer's
       output net and got no balancing buffers: on the final of 1a1d40f the 139 ``ctrl_clk`` port registers spread
       0.705 ns around their mean at ss (``reg_rdata[29]`` at 1.426 ns against a mean of 2.131 ns), against 0.6 ns
       (sign-off ``clocks``, ``port_skew/func/ss_100C_1v60/ctrl_clk``)
     - moderate
     - The tree builder builds the control tree from the port, as in release 1.0, and the pin buffer is put in at
       the pin after it, so it adds the same delay ahead of every control sink
     - Sign-off ``clocks`` on the final of c520cf0 (``runs/handoff.rst``)
   * - H17
     - ENGINE[8] written in WAIT_SOF with a commit of enable 1 waiting: a pair with ``tuser`` transferred in the
       cycle of the registered stop took the commit without starting a frame, the engine went STOPPED, commit_busy
       fell, and no later frame gave a code or a tile record until software committed again. The take at a start
       of frame lacked the stop term that the start itself had
     - serious
     - The stop wins over the take at a start of frame; the stopped engine takes the commit at the next edge, and
       pairs in both cycles are discarded (interface specification, Where requests meet)
     - Bench test for ENGINE[8] against a start of frame (``runs/bench.rst``)
   * - H18
     - A COMMIT sampled at the first ``ctrl_clk`` edge of a control reset: the reset held ``reg_ack`` and the
       outstanding flag at 0, so the request was open, and the held set loaded the working set's reset values
       (enable 0, 1920 by 1080). The core, not yet aware of the reset and with an earlier commit pending, took it
       and stopped in mid-frame. The same open request also loaded the held access
     - serious
     - The register block takes no request while the control domain is in reset (the synchronized control reset
       gates the request), so no crossing register loads during the reset
     - Bench test for a COMMIT at the start of a control reset (``runs/bench.rst``)
   * - H19
     - The flow cut every path from ``scan_en`` after placement, with the reason that both modes hold it constant;
       capture leaves it free and bounds it to 11.2 ns, so no stage worked on that bound
     - minor
     - The functional constraints give ``scan_en``, constant there, no input delay, and every flow stage times it
       to the capture bound without clock latency; only ``test_mode``, constant in every mode, keeps its cut
     - Sign-off ``slack`` in capture on the final of the new flow (``runs/rtl_mends.rst``)

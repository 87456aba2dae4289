=================
Integration notes
=================

The PDE (``pde_top``) is one hard block of 3,252.66 by 2,178.72 um (7.087 mm2) on sky130hd, with about 75,000
cells and ten SRAM macros. Its video inputs and ``core_clk`` are on the south edge beside the video aligner, the
overlay stream leaves on the west edge, the tile stream on the east edge, and the register port and the test ports
are in the northwest corner of the north edge. Signals inside the block use met1 to met4, and met5 carries only its
supply straps. What the block does at its ports and registers is specified in the interface specification.

Pins
====

Every signal pin sits on the die edge and on a routing track, on met2 along the south and north edges and on met3
along the west and east edges. The 96 north pins stand at exactly 2.76 um (six met2 tracks) in name order from x =
23.23 to 285.43 um, 20 um west of the north macro row. The other groups are placed again after global placement,
next to the logic that they serve, at least six tracks apart (2.76 um on met2, 4.08 um on met3), and they do not
move after that. The table is therefore taken from the database after global placement. A position is the centre
of the pin shape, counted from the die origin at the southwest corner, as x along the south and north edges and as
y along the west and east edges. For a bus, the range spans all its bits, and the bits of neighbouring buses
interleave. The position of every single bit is in the LEF abstract.

.. list-table:: Pin shapes
   :header-rows: 1

   * - Layer
     - Edges
     - Shape (um)
   * - met2
     - south
     - 0.14 wide, 0.485 deep (``core_clk`` 0.28 by 2.0)
   * - met2
     - north
     - 0.28 wide, 2.0 deep
   * - met3
     - west, east
     - 0.8 deep, 0.3 wide

.. list-table:: Signal pins of ``3_1_global_place.odb`` (made by ``make pin-table`` with ``scripts/pin_table.tcl``)
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - Position (um)
     - Clock
   * - ``core_clk``
     - input
     - south
     - met2
     - x = 20.01
     - clock
   * - ``s_ref_tdata[29:0]``
     - input
     - south
     - met2
     - x = 379.73 to 1,232.57
     - core_clk
   * - ``s_tst_tdata[29:0]``
     - input
     - south
     - met2
     - x = 509.45 to 1,616.21
     - core_clk
   * - ``core_rst_n``
     - input
     - south
     - met2
     - x = 1,503.05
     - asynchronous
   * - ``s_ref_tlast``
     - input
     - south
     - met2
     - x = 1,583.09
     - core_clk
   * - ``s_tst_tvalid``
     - input
     - south
     - met2
     - x = 1,585.85
     - core_clk
   * - ``s_tst_tuser``
     - input
     - south
     - met2
     - x = 1,588.61
     - core_clk
   * - ``s_tst_tready``
     - output
     - south
     - met2
     - x = 1,591.37
     - core_clk
   * - ``s_tst_tlast``
     - input
     - south
     - met2
     - x = 1,594.13
     - core_clk
   * - ``s_ref_tvalid``
     - input
     - south
     - met2
     - x = 1,618.97
     - core_clk
   * - ``s_ref_tuser``
     - input
     - south
     - met2
     - x = 1,621.73
     - core_clk
   * - ``s_ref_tready``
     - output
     - south
     - met2
     - x = 1,624.49
     - core_clk
   * - ``m_ovl_tdata[7:0]``
     - output
     - west
     - met3
     - y = 1,107.38 to 1,148.18
     - core_clk
   * - ``m_ovl_tvalid``
     - output
     - west
     - met3
     - y = 1,135.94
     - core_clk
   * - ``m_ovl_tuser``
     - output
     - west
     - met3
     - y = 1,140.02
     - core_clk
   * - ``m_ovl_tlast``
     - output
     - west
     - met3
     - y = 1,144.10
     - core_clk
   * - ``m_tile_tlast``
     - output
     - east
     - met3
     - y = 1,344.02
     - core_clk
   * - ``m_tile_tdata[31:0]``
     - output
     - east
     - met3
     - y = 1,348.10 to 1,625.54
     - core_clk
   * - ``m_tile_tvalid``
     - output
     - east
     - met3
     - y = 1,380.74
     - core_clk
   * - ``m_tile_tready``
     - input
     - east
     - met3
     - y = 1,405.22
     - core_clk
   * - ``ctrl_clk``
     - input
     - north
     - met2
     - x = 23.23
     - clock
   * - ``ctrl_rst_n``
     - input
     - north
     - met2
     - x = 25.99
     - asynchronous
   * - ``irq``
     - output
     - north
     - met2
     - x = 28.75
     - ctrl_clk
   * - ``reg_ack``
     - output
     - north
     - met2
     - x = 31.51
     - ctrl_clk
   * - ``reg_addr[7:0]``
     - input
     - north
     - met2
     - x = 34.27 to 53.59
     - ctrl_clk
   * - ``reg_rdata[31:0]``
     - output
     - north
     - met2
     - x = 56.35 to 141.91
     - ctrl_clk
   * - ``reg_req``
     - input
     - north
     - met2
     - x = 144.67
     - ctrl_clk
   * - ``reg_wdata[31:0]``
     - input
     - north
     - met2
     - x = 147.43 to 232.99
     - ctrl_clk
   * - ``reg_we``
     - input
     - north
     - met2
     - x = 235.75
     - ctrl_clk
   * - ``scan_en``
     - input
     - north
     - met2
     - x = 238.51
     - both (static in func)
   * - ``scan_in[6:0]``
     - input
     - north
     - met2
     - x = 241.27 to 257.83
     - core_clk (shift)
   * - ``scan_in[7]``
     - input
     - north
     - met2
     - x = 260.59
     - ctrl_clk (shift)
   * - ``scan_out[6:0]``
     - output
     - north
     - met2
     - x = 263.35 to 279.91
     - core_clk (shift)
   * - ``scan_out[7]``
     - output
     - north
     - met2
     - x = 282.67
     - ctrl_clk (shift)
   * - ``test_mode``
     - input
     - north
     - met2
     - x = 285.43
     - both (static in func)

Clocks and resets
=================

Both clocks are defined at their pins with a 50% duty cycle. The curve macros are read in the half cycle that
follows the falling edge of ``core_clk`` (5.61 ns at 89.1 MHz), and any duty-cycle error of the clock that you
deliver comes off that half cycle. ``core_clk`` is six-fifths of the 74.25 MHz HD pixel clock, which lets the
engine catch up after stalls of the aligner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty (``func``, ``shift``)
     - Hold uncertainty
   * - ``core_clk``
     - south edge, southwest corner
     - 11.223 ns (89.1 MHz)
     - 40.0 ns (25 MHz)
     - 0.337 ns, 1.2 ns
     - 0.05 ns
   * - ``ctrl_clk``
     - north edge
     - 20.0 ns (50 MHz), asynchronous to ``core_clk``
     - 40.0 ns (25 MHz)
     - 0.6 ns, 1.2 ns
     - 0.05 ns

The target for the core clock tree is an insertion delay of at most 4.0 ns and a skew of at most 0.6 ns at the
slow corner, over every register and SRAM clock pin, so that you can balance the aligner's launch flops against
it. The Liberty model carries the tree's shortest and longest insertion of each clock as clock tree path arcs of
the clock pin. The README gives the insertion and skew measured on the current final (``make clock-check``).

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own
domain. They need no timing relation to either clock. Inside the block, the path from each reset pin to its
synchronizer is bounded at 11.2 ns (one core period), and its hold is not checked.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain leaves reset
     - Minimum assertion
   * - ``core_rst_n``
     - at the second rising ``core_clk`` edge after the pin rises
     - 16 ``ctrl_clk`` cycles (320 ns)
   * - ``ctrl_rst_n``
     - at the second rising ``ctrl_clk`` edge after the pin rises
     - 16 ``ctrl_clk`` cycles (320 ns)

The minimum holds for either reset alone and for both together, and both clocks must run while a reset is asserted.
What each reset clears and keeps is specified in the interface specification, section Resets. Note that a core
reset ends a tile record that is being sent without its last word, so reset the report buffer with ``core_rst_n``
as well. With ``test_mode`` high, the reset pins drive the reset nets directly.

Port budgets
============

The budgets are the input and output delays of the constraints, the time left outside the block. They are counted
from the mean clock arrival at the block's registers, so your path from the launching flop outside, or to the
capturing flop outside, must fit within the budget after the two clock trees are balanced. Every minimum delay is
0, so the block's hold checks assume an outside path that takes no time. Inputs are characterized with a
``sky130_fd_sc_hd__buf_4`` driver and outputs with a 10 fF load, and the constraints limit transitions to 1.5 ns.

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Reason
   * - ``s_ref_*``, ``s_tst_*`` (``tdata``, ``tvalid``, ``tuser``, ``tlast`` in, ``tready`` out)
     - ``core_clk``
     - 4.5 ns
     - 4.5 ns
     - The aligner stands beside the south pins
   * - ``m_ovl_*``
     - ``core_clk``
     -
     - 5.0 ns
     - The specification's limit for the overlay stream
   * - ``m_tile_tready`` in, ``m_tile_tdata``, ``m_tile_tvalid``, ``m_tile_tlast`` out
     - ``core_clk``
     - 5.6 ns
     - 5.6 ns
     - The report buffer is across the die, and the chip's wire to it gets about half the period
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata``, ``irq`` out
     - ``ctrl_clk``
     - 8.0 ns
     - 8.0 ns
     - The specification's limit for the register port
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``test_mode``
     - ``core_clk``
     - 2.806 ns
     - 2.806 ns
     - A quarter of the period, the limit for every port without a budget of its own
   * - ``scan_in[7]``, ``scan_out[7]``, ``test_mode``
     - ``ctrl_clk``
     - 5.0 ns
     - 5.0 ns
     - A quarter of the period, as above
   * - ``core_rst_n``, ``ctrl_rst_n``
     - none
     - 11.2 ns maximum delay inside the block
     -
     - Asynchronous, released by the synchronizer of its own domain

``scan_en`` and ``test_mode`` are held at 0 in ``func``, and ``scan_en`` has no functional budget. In ``shift`` both
are held at 1. In ``capture``
``test_mode`` is held at 1 and ``scan_en`` is free (section Scan). In both test modes every other port has 10.0 ns
in and out (a quarter of the 40 ns period). The resets, and ``scan_en`` in capture, keep an 11.2 ns bound. Crossings
between ``core_clk`` and ``ctrl_clk`` are bounded to 11.2 ns inside the block and need nothing from you in
functional operation.

Port drive and load
===================

The constraints drive every input, clocks included, with a ``sky130_fd_sc_hd__buf_4`` standing at the pin, and
load every output with 10 fF. Your side of each port must stay within that. The wire figures below use the kit's
wire capacitance of 0.136 fF/um on met2 (south and north pins) and 0.215 fF/um on met3 (west and east pins), from
the platform's RC settings (``setRC.tcl``), and the delays and slews are those of the ``buf_4`` arc in the ss
Liberty (100 C, 1.60 V) with a sharp input edge, as the constraints apply it, computed in OpenSTA.

.. list-table:: Your side of the ports
   :header-rows: 1
   :widths: 26 26 48

   * - Requirement
     - Figure
     - Derivation
   * - Buffer at each output pin
     - within 54 um of met2 or 34 um of met3
     - The 10 fF load less the 2.51 fF input of a ``buf_4`` (its rising figure). A larger buffer must stand closer
   * - Driver of each input
     - ``buf_4`` or stronger
     - The driving cell of the constraints
   * - Wire from your driver to each input pin
     - at most 73 um of met2 or 46 um of met3
     - 10 fF, the load that the outputs are allowed. It makes a ``buf_4`` up to 0.04 ns slower, and its resistance
       adds up to 0.02 ns into the large register-port pins, so count 0.05 ns of your budget for it
   * - Slew at each input pin
     - table below
     - A ``buf_4`` into the pin's capacitance plus the 10 fF of wire, rising edge (the slower one)

.. list-table:: Input pins (final database of the flow of 1a1d40f, own extraction at ss with the sign-off rules; ``ctrl_clk``, ``scan_en``, ``test_mode`` and ``core_clk`` measured again on the final of f5c9aa1, within 0.1 fF)
   :header-rows: 1

   * - Pins
     - Capacitance (fF)
     - Slew at ss (ns)
   * - ``s_ref_*``, ``s_tst_*``
     - 4.8
     - 0.09
   * - ``m_tile_tready``
     - 4.6
     - 0.09
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 5.6
     - 0.09
   * - ``core_rst_n``
     - 4.3
     - 0.09
   * - ``ctrl_rst_n``
     - 5.3
     - 0.09
   * - ``scan_in``
     - 8.2
     - 0.10
   * - ``scan_en``
     - 9.6
     - 0.11
   * - ``test_mode``
     - 18.2
     - 0.14
   * - ``core_clk``
     - 44.2
     - 0.25
   * - ``ctrl_clk``
     - 10.4
     - 0.11

The capacitance is the largest of the group, pin and wire of the block's own, and the slew is taken at the pins
that the port drives, with the 10 fF of your wire added. Every data input has its buffer at the pin, and
``ctrl_clk`` a ``clkbuf_16``. ``core_clk`` drives the first cell of its clock trunk, within 50 um of the pin,
and ``test_mode`` a buffer 134 um from its pin. The Liberty views give every pin's figure for the final layout, and a
slew for it follows from the same ``buf_4`` arc.

Power
=====

The supply pins are ``VDD`` and ``VSS``, on met5 only. Each has 79 horizontal straps of 1.6 um from x = 6.56 to
3,246.10 um at a pitch of 27.145 um, each ``VSS`` strap 3.4 um below its ``VDD`` strap, and two segments of 3.2 um
of the core ring along the south and north edges. The ``VDD`` ring segments run from x = 6.56 to 3,246.10 um at
y = 6.32 and 2,169.20 um, and the ``VSS`` ring segments from x = 11.36 to 3,241.30 um at y = 11.12 and 2,164.40 um
(lower edges). Inside, the grid has met1 rails, met4 straps and a met4 and met5 ring, and the met5 straps join the
met4 supply pins of every SRAM that they cross.

You must join every met5 strap and ring segment at both its west and its east end. The static IR drop analysis
fed each net 1 um inside both ends of each of them, 162 points a net, at x = 7.56 and 3,245.10 um, and at
x = 12.36 and 3,240.30 um for the ``VSS`` ring. ``scripts/power_sources.tcl`` writes these points from the
floorplan into ``signoff/pde.sources.toml`` before every whole sign-off run (``make signoff``). A grid that joins
fewer ends gives a larger drop than the one analysed.

The block's share of the static IR drop is 3% of each rail at the slow corner (48 mV at 1.60 V), with each SRAM
taken at 6 mW, measured from the block's own supply pins. The drops of the chip and the block add, so the drop of
your grid up to these pins must be budgeted at chip level on top of the block's share. The plan expects about
140 mW (60 mW of it in the SRAMs). The README gives the power and the drop that sign-off measured on the current
final.

Keep-outs
=========

The abstract obstructs nwell, pwell, li1 and met1 to met4 over the whole outline, so no chip wire can cross the
block on those layers. Met5 carries no obstruction: every met5 shape of the block is a supply strap or the core
ring, and each is a ``VDD`` or ``VSS`` pin shape of the abstract (``flow/views.tcl`` takes met5 out of the
obstruction that the abstract writer puts on every used layer). A chip wire on met5 over the block must keep the
layer's spacing to those pin shapes. The band between the die edge and the ends of the supply pins (6.56 um, and
11.36 um for the ``VSS`` ring) is free on met5, so a chip strap can reach a pin end there. The core is inset from
the die edge by 16.56 um on the west and east and 16.32 um on the south and north, and that margin holds the core
ring and the pins. The abstract adds no halo outside the outline, so the spacing between the block and its
neighbours is set at chip level.

Scan
====

Every flip-flop is a scan flip-flop in one of eight chains. Chains 0 to 6 shift on ``core_clk`` and chain 7 on
``ctrl_clk``. No chain crosses a clock domain, and none needs a lockup latch. To shift, set ``scan_en`` and
``test_mode`` to 1 and run both clocks at 25 MHz. The clock gates take their test enable from ``scan_en``, so
every gated register shifts. Hold both reset pins high while you shift, because ``test_mode`` connects them
straight to the reset nets. In mission mode, tie ``scan_en`` and ``test_mode`` to 0.

To capture, set ``scan_en`` to 0, keep ``test_mode`` at 1 and pulse one clock at the 25 MHz of shift. Each capture
cycle must pulse ``core_clk`` or ``ctrl_clk``, never both. The paths between the two domains are timed for setup
only, and the two clock trees are not balanced against each other, so a crossing pulsed on both sides at once would
race. Change a reset pin that a pattern pulses only while both clocks are low and at least 11.2 ns before the next
rising edge at the clock pins, and change ``scan_en`` under the same rule. The ``capture`` constraints bound its
delay to every scan enable pin to 11.2 ns and check no hold.

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ctrl_clk``

The chains are stitched by location after global placement, balanced among the core chains, and hold the spare
flip-flops too, so their lengths change with every layout. Take the lengths for your test program from the netlist
that you receive, as ``make scan-flush`` prints them. The constraints time three modes, ``func``, ``shift`` and
``capture``, and the specification (section Test) shows which of them times each class of capture path.

Hand-off views
==============

``make views`` builds the views from the final routed database (``build/pde/6_final.odb``) into
``build/pde/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``pde.gds``
     - Layout of the block with the cell and SRAM layouts merged and metal fill in place
   * - LEF
     - ``pde.lef``
     - Abstract with the outline, the signal pins, the met5 supply pins and the obstructions of section
       Keep-outs
   * - Liberty
     - ``pde_ss.lib``, ``pde_tt.lib``, ``pde_ff.lib``
     - Timing model at ss (100 C, 1.60 V), tt (25 C, 1.80 V) and ff (-40 C, 1.95 V) in ``func``, from the
       extracted parasitics of its corner
   * - Netlist
     - ``pde.v``
     - Verilog of the final database, with its scan chains and spare cells
   * - SPEF
     - ``pde_ss.spef``, ``pde_tt.spef``, ``pde_ff.spef``
     - Parasitics extracted with the maximum, nominal and minimum RC rules
   * - SDC
     - ``pde_func.sdc``, ``pde_shift.sdc``, ``pde_capture.sdc``
     - Constraints of ``func``, ``shift`` and ``capture`` as applied to the built tree, with the port budgets
       resolved to numbers

The Liberty models are written without the input driving cell, so their input arcs do not hold the delay of the
``buf_4`` of the constraints, and your own driver comes on top. The SRAMs have a typical-corner timing model only,
which the constraints derate by 10%, so every arc through a macro is an estimate. The mode files are written from the project's constraints after the
extracted parasitics are read, so their budgets follow the routed tree's mean clock arrival and read in any timer.
``make views`` and ``make views-a1`` build the views of A0 and A1 from their final databases, each corner's Liberty
in a session of its own; the repository holds no built views.

Revision A1
===========

A1 is the second stepping. Change 1 rounds the overlay code to nearest, and change 2 adds the flag
``sum_saturated`` in STATUS bit 4 (interface specification, section Revision A1). A1 has the ports of A0. It is a
metal-only change, so every layer below mcon matches A0, and no cell is added or moved. Each change uses at most
30 spare gates.

A1 is taken from the final A0 database (``build/pde/6_final.odb``) by ``make eco-a1``, which connects spare
cells by the gate patches of the chosen changes in ``eco/`` (``flow/eco_a1.tcl``), checks that every instance keeps
its master and place, reroutes the changed nets on met1 to met4 with the pin access of A0 (the router may reroute
unchanged nets beside them), gives each gate pin that the reroute leaves over an antenna limit the nearest free
spare diode, and fills metal again. ``A1_CHANGES=2`` leaves change 1 out, because the rounding waits for the
customer's correlation against its reference software, and ``make eco-a1-c2`` builds that variant beside the full A1. ``make a1-xor`` compares the GDS
of A1 with that of A0 on every layer below mcon (``scripts/gds_xor.py``) and passes only when the XOR is empty.
``make a1-synth`` builds the A1 netlist from the RTL and the RTL patches in ``eco/`` with the same
``A1_CHANGES``, and the ECO result must be proved equivalent to it. A1 is signed off with its own configuration,
``signoff/pde_a1.toml``, which takes the limits of A0 and holds A1 to the ports, pins, outline, placement, clock
tree, base layers and met5 of A0.

Open items
==========

The README's Status says which layouts of the current RTL are signed off. Release 1.0 (commit 8f8a625)
has the two faults of design review rows H17 and H18 in its RTL. The items below bear on integration and
stand in the README's list of open items and known weaknesses.

- Core clock insertion and skew at ss are held to 4.0 and 0.6 ns; the README gives the margin of the newest layout.
- The feed points of the static drop assume that your grid joins every met5 strap at both the west and the east
  edge.
- The scan flush check traces the netlist and simulates no timing.

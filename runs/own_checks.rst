Scan flush and reset X checks
=============================

Two checks of the project's own cover what ``signoff`` does not judge: a shift through every scan chain of the
netlist, and a four-state simulation in which no control output may be unknown around reset. You run them with
``make scan-flush``, ``make reset-x`` (both on ``build/pde/6_final.v``) and ``make reset-x-rtl``. Their logs go
to ``build/pde/logs/``.

No final netlist existed yet, so both checks were run on netlists written by ``write_verilog`` from
``3_3_scan.odb`` and ``3_place.odb`` (fill, tap and decap cells removed), outside ``build/``, by hand:

::

    python3 scripts/scan_flush.py place.v
    python3 scripts/reset_xcheck.py place.v
    python3 scripts/reset_xcheck.py design.json

Scan flush
----------

``scripts/scan_flush.py`` reads the flat netlist and follows each chain from ``scan_in[i]`` through buffers and
inverters to the ``SCD`` pin of a scan flip-flop, from its ``Q`` to the next ``SCD``, and so on to ``scan_out[i]``.
A chain fails when it breaks, branches, loops, ends at another port, holds a flip-flop whose clock does not trace
back to its own clock port (``core_clk`` for chains 0 to 6, ``ctrl_clk`` for chain 7), or ends on the first stage
of a synchronizer. Every scan flip-flop of the netlist must lie on exactly one chain.

Icarus then simulates the netlist with the kit's functional cell models (``-DFUNCTIONAL -DUNIT_DELAY=#1``) and
the SRAM models of ``tb/models``. The testbench ``tb/scan/scan_flush_tb.sv`` holds ``scan_en``, ``test_mode`` and
both resets high and every other input at 0. It runs ``core_clk`` at 40 ns and ``ctrl_clk`` at 52 ns, so that a
chain which strays into the other domain also fails in simulation. Each chain gets its own random pattern of
twice its domain's longest chain plus 100 bits. At each falling edge the testbench samples ``scan_out`` and
applies the next bit. Every sample from the cycle after the chain has filled must equal the input bit of exactly
the traced length earlier (inverted if the chain inverts). X counts as a mismatch.

.. list-table:: Scan flush on the placed netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Bits compared
     - Mismatches
   * - 0 to 5
     - ``core_clk``
     - 1,585 each
     - 1,687 each
     - 0
   * - 6
     - ``core_clk``
     - 1,586
     - 1,686
     - 0
   * - 7
     - ``ctrl_clk``
     - 211
     - 311
     - 0

The netlists of ``3_3_scan.odb`` and ``3_place.odb`` give the same table, and the traced lengths match the flow's
own log (``Scan: chain 0 has 1585 flip-flops``). All 11,307 scan flip-flops are on a chain. ``SCAN FLUSH PASS``
took 267 s on the first and 296 s on the second, almost all of it in the Icarus run of 3,272 ``core_clk`` cycles.
``--simulator verilator`` gives the same verdict on the netlist of ``3_place.odb`` in 498 s, of which 490 s is the
build on 4 threads, so Icarus is the default. Verilator is two-state, so it cannot show an X at ``scan_out``.

Reset X check
-------------

``scripts/reset_xcheck.py`` simulates the netlist with the same cell models in Icarus, four-state and with no
initial values, so every flip-flop without reset starts at X and the SRAM contents are X. Given ``design.json``
instead, it simulates the RTL. Icarus 13 cannot read the RTL's unpacked array parameters or arrays of
structures, so Yosys elaborates the RTL first (``read_slang``, ``proc``, no optimization) and Icarus runs the
Verilog that Yosys writes.

The testbench ``tb/reset/reset_xcheck_tb.sv`` asserts both resets at time 0 and releases each one at a falling
edge after its minimum length (``ctrl_rst_n`` at 320.0 ns after 16 cycles, ``core_rst_n`` at 325.5 ns after 29
cycles). Every input stays idle, ``m_tile_tready`` is held low, and ``scan_en`` and ``test_mode`` are 0. Each
output is sampled at every falling edge of its clock in two windows: in reset from the first falling edge, and
after release from four cycles past the later release for 200 ``ctrl_clk`` cycles (4 us). A control output that
is X or Z in any sample fails the check. Data outputs are reported and not judged. Every output of the top
must be in the script's table, so a new port cannot go unwatched.

.. list-table:: Output classes
   :header-rows: 1

   * - Class
     - Outputs
   * - Control, judged
     - ``s_ref_tready``, ``s_tst_tready``, ``m_ovl_tvalid``, ``m_ovl_tuser``, ``m_ovl_tlast``,
       ``m_tile_tvalid``, ``m_tile_tlast``, ``reg_ack``, ``irq``
   * - Data, reported
     - ``m_ovl_tdata``, ``m_tile_tdata``, ``reg_rdata``
   * - Test, reported
     - ``scan_out``

The check fails on the RTL and on both netlists, on ``m_tile_tlast`` alone:

::

    m_tile_tlast   control  core_clk         29/29 X      359/359 X  11.2, 381.6
    RESET XCHECK FAIL: m_tile_tlast is X or Z in 29 of 29 cycles in reset, first at 11.2 ns
    RESET XCHECK FAIL: m_tile_tlast is X or Z in 359 of 359 cycles after release, first at 381.6 ns

``m_tile_tlast`` comes from ``out_last`` in ``tile_pooling``, which sits in the output word register with
``out_data``. That register has no reset and its clock gate opens only when a word is loaded, so the marker stays
X until the first tile word leaves. The interface specification defines ``m_tile_tlast`` only while
``m_tile_tvalid`` is high, but this check holds every last marker to 0 or 1. An RTL copy in which ``out_last``
takes the core reset passes the check (``RESET XCHECK PASS``). The fix, or a written reason to treat
``m_tile_tlast`` as data, is open, and the check stays a miss until then. Every other control output is 0 or 1
in every sample. ``m_ovl_tdata``, ``m_tile_tdata`` and, on the netlist, ``scan_out`` are X throughout, as
expected for registers without reset. A run takes 9 s on the netlist and 2 s on the RTL.

Failure tests
-------------

Each check was made to fail on a bad copy of its input. The scan mutants are written by the script itself from
the netlist of ``3_3_scan.odb``, in the middle of chain 3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - ``--mutate break``: ``SCD`` of ``u_conv_ref/out_i[2]`` left open
     - ``SCAN FLUSH FAIL: chain 3: broken after spare_16_flop, net scan_chain_spare_16_flop reaches no scan
       input or scan_out``
   * - ``--mutate swap``: the ``SCD`` links of ``u_conv_ref/out_i[2]`` and ``u_csf/ci_even[2]`` exchanged
     - ``SCAN FLUSH FAIL: 1 scan flip-flops are on no chain, first u_conv_ref/out_i[2]$_DFF_P_``
   * - ``--mutate enable``: ``SCE`` of ``u_conv_ref/out_i[2]`` tied to 0 from a tie cell
     - ``SCAN FLUSH FAIL: chain 3: 872 of 1687 bits differ, first at cycle 1585: x, expected 0``
   * - ``--drop-reset m_tile_tvalid``: the flip-flop behind ``m_tile_tvalid`` made ``sdfxtp`` without reset,
       in the netlist of ``3_place.odb``
     - ``RESET XCHECK FAIL: m_tile_tvalid is X or Z in 359 of 359 cycles after release, first at 381.6 ns``
   * - RTL copy with ``m_tile_tvalid <= 1'b0;`` removed from the reset branch of ``tile_pooling.sv``
       (``sed -i "315{/m_tile_tvalid <= 1'b0;/d}"``)
     - ``RESET XCHECK FAIL: m_tile_tvalid is X or Z in 359 of 359 cycles after release, first at 381.6 ns``

The commands were of this form:

::

    python3 scripts/scan_flush.py scan.v --mutate swap --mutate-chain 3 --mutant swap.v
    python3 scripts/scan_flush.py swap.v
    python3 scripts/reset_xcheck.py place.v --drop-reset m_tile_tvalid --mutant no_reset.v
    python3 scripts/reset_xcheck.py no_reset.v

Each run exited with status 1. The break and swap mutants fail in the trace, before any simulation. A swap
cannot fail in simulation, because the trace and the simulation read the same wiring. The enable mutant is the
one that only the simulation finds.

Not covered
-----------

- Timing. The clock tree is simulated with zero delay and every flip-flop with 1 ns, so hold and setup of the
  shift paths are left to static timing in the ``shift`` mode.
- Capture. Only shifting is simulated (``scan_en`` high throughout), not a capture cycle or the ``func``
  paths into the chains.
- Resets that the idle block clears by itself. A flip-flop without reset whose input is defined every cycle
  becomes 0 or 1 at its first clock edge, so its lost reset is not seen (``--drop-reset reg_ack`` passes).
- Traffic, each reset alone, resets in mid-transfer and random start states. The bench and ``signoff`` cover
  those on the RTL.
- X propagation as the source defines it. The RTL run simulates Yosys's elaboration, in which an ``if``
  becomes a multiplexer, so it is somewhat more pessimistic than the source. The netlist runs resolve X through
  the tables of the cell models' primitives.
- The final netlist, which did not exist when these runs were made.

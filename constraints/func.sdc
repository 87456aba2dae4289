# PDE functional constraints

# Core clock
create_clock -name core_clk -period 11.223 [get_ports core_clk]
set_clock_uncertainty -setup 0.337 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Control clock
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# Hold scan and the reset bypass off, as in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_max_transition 1.5 [current_design]
# SRAM inputs: every address, data, write mask, chip select and write enable pin of the ten macros, both ports, is
# held to 0.5 ns, the SRAM library's default_max_transition. Its timing tables end at 0.04 ns of input slew, so a
# setup or hold figure at a slower pin is an extrapolation, and 0.5 ns bounds it. OpenSTA's set_max_transition takes
# only the design, ports and clocks ("unsupported object type Pin"), so the limit is written into the run-time
# Liberty copy that the flow and sign-off read (Makefile, SRAM views), and the specification lists it.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% because their only view is the typical one
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ctrl_arrival [at_mean_arrival ctrl_clk]

# Video in
set video_in [get_ports {s_ref_tdata* s_ref_tvalid s_ref_tuser s_ref_tlast s_tst_tdata* s_tst_tvalid s_tst_tuser s_tst_tlast}]
set_input_delay {*}$core_arrival -max 4.5 $video_in
set_input_delay {*}$core_arrival -min 0.0 $video_in
set_output_delay {*}$core_arrival -max 4.5 [get_ports {s_ref_tready s_tst_tready}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {s_ref_tready s_tst_tready}]

# Overlay out
set_output_delay {*}$core_arrival -max 5.0 [get_ports m_ovl_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports m_ovl_*]

# Tile stream
set_input_delay {*}$core_arrival -max 5.6 [get_ports m_tile_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_tile_tready]
set_output_delay {*}$core_arrival -max 5.6 [get_ports {m_tile_tdata* m_tile_tvalid m_tile_tlast}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {m_tile_tdata* m_tile_tvalid m_tile_tlast}]

# Register port and interrupt
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$ctrl_arrival -max 8.0 $register_in
set_input_delay {*}$ctrl_arrival -min 0.0 $register_in
set_output_delay {*}$ctrl_arrival -max 8.0 [get_ports {reg_ack reg_rdata* irq}]
set_output_delay {*}$ctrl_arrival -min 0.0 [get_ports {reg_ack reg_rdata* irq}]

# Test ports at a quarter of their clock's period
# Chains 0 to 6 shift on core_clk and chain 7 on ctrl_clk. The scan enable and test mode reach both domains.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 2.806 $core_scan
set_input_delay {*}$core_arrival -min 0.0 $core_scan
set_input_delay {*}$ctrl_arrival -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_arrival -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 2.806 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_output_delay {*}$ctrl_arrival -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_arrival -min 0.0 [get_ports {scan_out[7]}]
# scan_en has no input delay: it is constant here, and the flow, which frees it, times it to the capture bound.
set_input_delay {*}$core_arrival -max 2.806 [get_ports test_mode]
set_input_delay {*}$core_arrival -min 0.0 [get_ports test_mode]
set_input_delay {*}$ctrl_arrival -max 5.0 -add_delay [get_ports test_mode]
set_input_delay {*}$ctrl_arrival -min 0.0 -add_delay [get_ports test_mode]

# Resets
# Each raw reset is asynchronous to both clocks and is released through its own synchronizer, so only its delay
# to the synchronizer (and through the test bypass) is bounded, to one core period, and its hold is not checked.
set_max_delay 11.2 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# Clock domain crossings
# Every crossing between core_clk and ctrl_clk goes through a synchronizer or holds its data until a synchronized
# handshake, so the path is bounded to one core period to limit skew between bits, and its hold is not checked.
set_max_delay 11.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay 11.2 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

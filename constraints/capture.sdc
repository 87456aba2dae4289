# PDE scan capture constraints

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Control clock
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# Hold the reset bypass on, as in scan test
# scan_en is left free, so that its change before and after the capture pulse is timed to every scan enable pin.
# Both of its values are then timed at once, the functional data of capture and the scan data of shift.
set_case_analysis 1 [get_ports test_mode]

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

# Port budgets from the mean clock arrival at the registers, a quarter of the capture period for every port
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ctrl_arrival [at_mean_arrival ctrl_clk]

# Video in
set video_in [get_ports {s_ref_tdata* s_ref_tvalid s_ref_tuser s_ref_tlast s_tst_tdata* s_tst_tvalid s_tst_tuser s_tst_tlast}]
set_input_delay {*}$core_arrival -max 10.0 $video_in
set_input_delay {*}$core_arrival -min 0.0 $video_in
set_output_delay {*}$core_arrival -max 10.0 [get_ports {s_ref_tready s_tst_tready}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {s_ref_tready s_tst_tready}]

# Overlay out
set_output_delay {*}$core_arrival -max 10.0 [get_ports m_ovl_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports m_ovl_*]

# Tile stream
set_input_delay {*}$core_arrival -max 10.0 [get_ports m_tile_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_tile_tready]
set_output_delay {*}$core_arrival -max 10.0 [get_ports {m_tile_tdata* m_tile_tvalid m_tile_tlast}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {m_tile_tdata* m_tile_tvalid m_tile_tlast}]

# Register port and interrupt
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$ctrl_arrival -max 10.0 $register_in
set_input_delay {*}$ctrl_arrival -min 0.0 $register_in
set_output_delay {*}$ctrl_arrival -max 10.0 [get_ports {reg_ack reg_rdata* irq}]
set_output_delay {*}$ctrl_arrival -min 0.0 [get_ports {reg_ack reg_rdata* irq}]

# Test ports
# Chains 0 to 6 shift on core_clk and chain 7 on ctrl_clk. The scan enable and test mode reach both domains.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 10.0 $core_scan
set_input_delay {*}$core_arrival -min 0.0 $core_scan
set_input_delay {*}$ctrl_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_arrival -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 10.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_output_delay {*}$ctrl_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_arrival -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_arrival -max 10.0 [get_ports test_mode]
set_input_delay {*}$core_arrival -min 0.0 [get_ports test_mode]
set_input_delay {*}$ctrl_arrival -max 10.0 -add_delay [get_ports test_mode]
set_input_delay {*}$ctrl_arrival -min 0.0 -add_delay [get_ports test_mode]

# Scan enable
# The tester changes scan_en only while both clocks are low, at least 11.2 ns before the next rising edge at the
# clock pins, as it does the resets. Its delay to every scan enable pin of both domains is therefore bounded to one
# core period, and its hold is not checked. Timed as an input of either clock instead, its budget against one clock
# into the other clock's registers would be a crossing, which no bound of one core period can hold with 10 ns of
# input delay after the clock's mean arrival.
set_max_delay 11.2 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Resets
# Each raw reset drives its reset net through the test bypass and changes only while both clocks are low, so its
# delay through the bypass is bounded to one core period, and its hold is not checked.
set_max_delay 11.2 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# Clock domain crossings
# The test program pulses one of the two clocks in each capture cycle, never both, so no crossing launches and
# captures on the same pulse. The path is bounded to one core period as in functional operation, and its hold is not
# checked.
set_max_delay 11.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay 11.2 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

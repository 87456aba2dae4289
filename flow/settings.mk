# Flow settings

# Design
export DESIGN = pde
export TOP = pde_top
export RESULTS = build/$(DESIGN)
export KIT_COPY = build/kit
export THREADS = 8

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Cells kept out of synthesis and repair
export DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dfsbp* \
	sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdfbb* \
	sky130_fd_sc_hd__sdfrbp* sky130_fd_sc_hd__sdfrtn* sky130_fd_sc_hd__sdfsbp* sky130_fd_sc_hd__sdfxbp*

# Synthesis
export CLOCK_PERIOD_PS = 11223
export KEEP_MODULES = video_input transfer_function color_conversion* difference_unit csf_filter_bank \
	tile_pooling register_block reset_sync sram_256x32 sram_512x32 clock_gate sync_2ff

# Floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT = 1.5
export MACRO_HALO = 30
export CURVE_CHANNEL = 80
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Power grid
export MET5_WIDTH = 1.6
export MET5_SPACING = 1.8
export MET5_PITCH = 27.145
export MET5_OFFSET = 13.6

# Scan
export CORE_CHAINS = 7
export CTRL_CHAINS = 1

# Spare cells
export SPARE_SHARE = 4.7
export SPARE_REACH = 100

# Placement
export PLACE_DENSITY = 0.5
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05

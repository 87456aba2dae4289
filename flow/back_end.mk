# Back end: clock tree, routing, finishing and views

# Clock tree
export CTS_TREE_CELL = sky130_fd_sc_hd__clkinv_16
export CTS_HTREE_LEVELS = 7
export CTS_TRUNK_SEGMENT = 1350
export CTS_REGION_LOADS = 24
export CTS_DRIVER_LEAVES = 1
export CTS_LEAF_SIZE = 24
export CTS_LEAF_SPAN = 220
export CTS_STEP_SPAN = 180
export CTS_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
export CTS_BALANCE_CELL = sky130_fd_sc_hd__clkbuf_8
export CTS_BALANCE_LADDER = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 \
	sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 \
	sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
export CTS_BALANCE_TOLERANCE = 0.12
export CTS_DELAY_STEP = 0.3

# Routing
export ROUTE_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.15 met4 0.1
export ROUTE_END_ITERATION = 20
export ROUTE_HOLD_MARGIN = 0.2

# Repair after routing
# The margins are the hand-off's +0.2 ns of setup at ss and +0.1 ns of hold at ff, with a little over; the rounds'
# own extraction came within 0.01 ns of sign-off's on the final database.
export ECO_SETUP_MARGIN = 0.25
export ECO_HOLD_MARGIN = 0.11
export CLOCK_TRIM_TARGET = 3.9
# The last electrical step trims the branches later than the earliest core clock sink by more than this (0.6 ns
# allowed by the specification, 50 ps kept for sign-off)
export CLOCK_SKEW_TRIM = 0.55
# Setup slack that the repair rounds keep on the paths into the overlay code register (6.5 ns asked, 0.1 margin)
export QUANTIZER_RESERVE = 6.6

# Extraction rules by corner
export RCX_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_NOM = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Hand-off
export LIB_TYPICAL = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export KLAYOUT_TECH = $(KIT_COPY)/klayout.lyt
export FILL_RULES = $(PLATFORM_DIR)/fill.json
CLOCK_CHECK_STAGE ?= 6_final
export CLOCK_CHECK_STAGE
VIEW_CORNERS = ss tt ff
VIEWS = $(RESULTS)/views

.PHONY: grt eco clock-check

cts: $(RESULTS)/4_cts.odb $(RESULTS)/clock_tree.png
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_eco.odb
finish: $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/final.png
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,func shift capture,$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v

# KLayout technology for streaming
# The copy names its LEFs by absolute path, because a relative path counts from the DEF's folder. The kit's
# template streams the DEF's fill to layers of its own, so each metal's fill is mapped to its fill datatype, and it
# streams placement blockages to a stray layer, so those are left out.
# It names the LEF copies by path only, so they need to exist but their date does not matter.
$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt $(TECH_LEF) $(CELL_LEF) | $(SRAM_VIEWS)
	@mkdir -p $(dir $@)
	sed -e "s|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(SRAM_MACROS),$(KIT_COPY)/$(macro).lef)),<lef-files>$(lef)</lef-files>)|" \
		-e "s|<produce-blockages>true|<produce-blockages>false|" \
		-e "s|'via.pin : 68/58')|'via.pin : 68/58';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')|" \
		$< > $@

# Clock tree with repair at both corners
$(RESULTS)/4_cts.hash: FORCE
	$(call input_hash,flow/cts.tcl $(COMMON),$(KIT_VARS) $(CTS_TREE_CELL) $(CTS_HTREE_LEVELS) $(CTS_TRUNK_SEGMENT) $(CTS_REGION_LOADS) $(CTS_DRIVER_LEAVES) $(CTS_LEAF_SIZE) $(CTS_LEAF_SPAN) $(CTS_STEP_SPAN) $(CTS_LEAF_CELL) $(CTS_BALANCE_CELL) $(CTS_BALANCE_LADDER) $(CTS_BALANCE_TOLERANCE) $(CTS_DELAY_STEP) $(SETUP_MARGIN) $(HOLD_MARGIN) $(THREADS))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(RESULTS)/4_cts.hash
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

# Picture of the core clock tree as built
$(RESULTS)/clock_tree.csv: $(RESULTS)/4_cts.odb scripts/clock_tree_dump.tcl
	$(call run_stage,4_1_clock_dump,CLOCK_IMAGE_STAGE=4_cts $(OPENROAD) scripts/clock_tree_dump.tcl)

$(RESULTS)/clock_tree.png: $(RESULTS)/clock_tree.csv flow/clock_image.py
	$(call run_stage,4_2_clock_image,CLOCK_IMAGE_STAGE=4_cts klayout -zz -r flow/clock_image.py)

# Global routing with repair and antenna diodes
$(RESULTS)/5_1_grt.hash: FORCE
	$(call input_hash,flow/route.tcl flow/macro_edge.tcl $(COMMON),$(KIT_VARS) $(ROUTE_ADJUSTMENTS) $(SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(THREADS))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.hash
	$(call run_stage,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

# Detailed routing
$(RESULTS)/5_route.hash: FORCE
	$(call input_hash,flow/route.tcl flow/macro_edge.tcl $(COMMON),$(KIT_VARS) $(ROUTE_END_ITERATION) $(THREADS))

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.hash
	$(call run_stage,5_2_route,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

# Timing repair on the routed database with extracted parasitics
$(RESULTS)/5_eco_1.hash: FORCE
	$(call input_hash,flow/eco.tcl flow/macro_edge.tcl flow/held_nets.tcl $(COMMON),$(KIT_VARS) $(ROUTE_END_ITERATION) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(CLOCK_TRIM_TARGET) $(QUANTIZER_RESERVE) $(RCX_RULES_MAX) $(RCX_RULES_MIN) $(THREADS))

$(RESULTS)/5_eco_1.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_eco_1.hash
	$(call run_stage,5_3_extract,ECO_STEP=extract ECO_FROM=5_route $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_4_eco,ECO_STEP=repair ECO_FROM=5_route ECO_TO=5_eco_1 $(OPENROAD) flow/eco.tcl)

# A second round on the repaired wires, because the first round's routes change the parasitics it repaired with
# The second round once stopped in detailed routing (DRT-0206) on H-tree nets that the first round's router had
# left open; the rounds now hold those nets as routed (flow/held_nets.tcl). ECO_ROUNDS = 1 takes the first round's
# database as final. The setting is part of the second round's stage hash, so a change leaves the first round be.
# The first form of the hold made every detailed route run all 20 iterations (about 80 minutes a round), and the
# flow then took the first round's database; the second form routed a trial in five iterations.
ECO_ROUNDS = 2

$(RESULTS)/5_eco_2.hash: FORCE
	$(call input_hash,flow/eco.tcl flow/macro_edge.tcl flow/held_nets.tcl $(COMMON),$(KIT_VARS) $(ROUTE_END_ITERATION) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(CLOCK_TRIM_TARGET) $(QUANTIZER_RESERVE) $(RCX_RULES_MAX) $(RCX_RULES_MIN) $(ECO_ROUNDS) $(THREADS))

$(RESULTS)/5_eco_2.odb: $(RESULTS)/5_eco_1.odb $(RESULTS)/5_eco_2.hash
ifeq ($(ECO_ROUNDS),2)
	$(call run_stage,5_5_extract,ECO_STEP=extract ECO_FROM=5_eco_1 $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_6_eco,ECO_STEP=repair ECO_FROM=5_eco_1 ECO_TO=5_eco_2 $(OPENROAD) flow/eco.tcl)
else
	cp $< $@
endif

# Electrical step: the last round's wires extracted, the drivers of slew and capacitance violators upsized
# A round's repair_design buffers long nets, and the new nets are judged by wire load until they are routed and
# extracted, so a round can leave a violator that only this step sees.
$(RESULTS)/5_eco_3.hash: FORCE
	$(call input_hash,flow/eco.tcl flow/macro_edge.tcl flow/held_nets.tcl $(COMMON),$(KIT_VARS) $(ROUTE_END_ITERATION) $(RCX_RULES_MAX) $(RCX_RULES_MIN) $(THREADS))

$(RESULTS)/5_eco_3.odb: $(RESULTS)/5_eco_2.odb $(RESULTS)/5_eco_3.hash
	$(call run_stage,5_7_extract,ECO_STEP=extract ECO_FROM=5_eco_2 $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_8_electrical,ECO_STEP=electrical ECO_FROM=5_eco_2 ECO_TO=5_eco_3 $(OPENROAD) flow/eco.tcl)

# The electrical step once more on the first step's wires
# The step reroutes the nets that it changes and repairs the antennas of the new wires, and the router moves
# neighbours too, so the step can leave a new violator: in the final of 8f4d5bf the antenna repair put 11 diodes on
# the net of u_hist_s2_b addr0[6], which came out at 0.623 ns against its 0.5 ns. With nothing to change, the
# second step writes the database as it read it.
$(RESULTS)/5_eco.hash: FORCE
	$(call input_hash,flow/eco.tcl flow/macro_edge.tcl flow/held_nets.tcl $(COMMON),$(KIT_VARS) $(ROUTE_END_ITERATION) $(RCX_RULES_MAX) $(RCX_RULES_MIN) $(CLOCK_SKEW_TRIM) $(THREADS))

$(RESULTS)/5_eco.odb: $(RESULTS)/5_eco_3.odb $(RESULTS)/5_eco.hash
	$(call run_stage,5_9_extract,ECO_STEP=extract ECO_FROM=5_eco_3 $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_10_electrical,ECO_STEP=electrical ECO_FROM=5_eco_3 ECO_TO=5_eco $(OPENROAD) flow/eco.tcl)

# Fillers, metal fill, netlist and DEF
$(RESULTS)/6_final.hash: FORCE
	$(call input_hash,flow/finish.tcl $(COMMON) $(FILL_RULES),$(KIT_VARS))

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(RESULTS)/5_eco.odb $(RESULTS)/6_final.hash
	$(call run_stage,6_1_finish,$(OPENROAD) flow/finish.tcl)

# GDS streamed from the DEF and the kit's cell and SRAM layouts
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(KLAYOUT_TECH)
	$(call run_stage,6_2_gds,klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# Picture of the final layout
$(RESULTS)/final.png: $(RESULTS)/6_final.def flow/image.py
	$(call run_stage,6_3_image,IMAGE_STAGE=6_final klayout -zz -r flow/image.py)

# Abstract, parasitics and SDC
$(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) &: \
		$(RESULTS)/6_final.odb flow/views.tcl
	$(call run_stage,7_1_views,VIEW_STEP=layout $(OPENROAD) flow/views.tcl)

# Constraints of each mode, with the port budgets of the routed tree
$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS)/$(DESIGN)_ss.spef
	$(call run_stage,7_3_sdc_$*,VIEW_STEP=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl)

# Layout and netlist as sign-off read them
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(RESULTS)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Liberty, one corner a session
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	$(call run_stage,7_2_liberty_$*,VIEW_STEP=liberty VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# Core clock insertion and skew on a routed database
clock-check: $(RESULTS)/$(CLOCK_CHECK_STAGE).odb
	set -o pipefail; $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock.log

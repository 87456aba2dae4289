# PDE implementation flow

include flow/settings.mk

SHELL = /bin/bash
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS = $(RESULTS)/logs
RTL = $(sort $(wildcard rtl/*.sv))
SRAM_VIEWS = $(foreach macro,$(SRAM_MACROS),$(KIT_COPY)/$(macro).lib $(KIT_COPY)/$(macro).lef)
COMMON = flow/common.tcl constraints/func.sdc
KIT_VARS = $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(LIB_FAST) $(SRAM_MACROS) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

.PHONY: synth floorplan place ci-flow cts route finish views clean-flow FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(RESULTS)/place.png

# Run a stage with its log, and print the log's end if it fails
define run_stage
	@mkdir -p $(LOGS)
	@echo "[$(1)] started"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; echo "[$(1)] failed, log in $(LOGS)/$(1).log"; exit 1; }; \
		echo "[$(1)] done in $$(( $$(date +%s) - start )) s"
endef

# Rewrite a stage's hash only when the content of its files or the values of its settings change
# The stage then reruns after any edit, and never merely because a checkout renewed the files' dates.
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time copies of the SRAM views
# The Liberty copy holds every data, address, mask, select and enable input of both ports to 0.5 ns, the library's
# own default_max_transition. The kit's view gives addr0, addr1 and wmask0 0.04 ns, its last input slew table
# point, which no sky130hd driver meets at the slow corner (repair then stops, RSZ-0090), and leaves the other inputs
# at the block's 1.5 ns. OpenSTA's set_max_transition takes no pins, so the constraints can't hold these pins
# alone; the limit is set here, and sign-off reads the same copy (signoff/pde.toml). The clock pins keep the tree's
# own limits. The timing tables themselves are unchanged, and beyond 0.04 ns they are extrapolated.
$(KIT_COPY)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(dir $@)
	awk '/^ *(bus|pin) *\(/ { name = $$0; sub(/^ *(bus|pin) *\( */, "", name); sub(/[)[].*/, "", name) } \
		/max_transition *: *0\.04 *;/ { next } { print } \
		/direction *: *input *;/ && name !~ /^clk/ { print "        max_transition : 0.5 ;" }' $< > $@

# The LEF copy gives every input pin a gate area, so that antenna repair protects the nets into the macros.
$(KIT_COPY)/%.lef: $(SRAM_DIR)/lef/%.lef Makefile
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Synthesis
$(RESULTS)/1_synth.hash: FORCE
	$(call input_hash,$(RTL) flow/synth.tcl,$(LIB_SLOW) $(SRAM_MACROS) $(DONT_USE) $(CLOCK_PERIOD_PS) $(KEEP_MODULES))

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.hash
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

# Floorplan: scan replacement, core, macros, taps and pins, then the power grid
# The SRAM view copies are remade whenever the Makefile's date changes, and only their content, through this hash,
# decides the rerun
$(RESULTS)/2_1_floorplan.hash: FORCE $(SRAM_VIEWS)
	$(call input_hash,flow/floorplan.tcl $(COMMON) $(SRAM_VIEWS),$(KIT_VARS) $(CORE_UTILIZATION) $(CORE_ASPECT) $(MACRO_HALO) $(CURVE_CHANNEL) $(MET5_PITCH) $(MET5_OFFSET) $(MET5_WIDTH))

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v $(RESULTS)/2_1_floorplan.hash
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(RESULTS)/2_floorplan.hash: FORCE
	$(call input_hash,flow/pdn.tcl $(COMMON),$(KIT_VARS) $(MET5_PITCH) $(MET5_OFFSET) $(MET5_WIDTH) $(MET5_SPACING))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_floorplan.hash
	$(call run_stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

# Global placement, spare cells and scan chains
$(RESULTS)/3_1_global_place.hash: FORCE
	$(call input_hash,flow/place.tcl flow/macro_edge.tcl $(COMMON),$(KIT_VARS) $(PLACE_DENSITY) $(THREADS))

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_global_place.hash
	$(call run_stage,3_1_global_place,$(OPENROAD) flow/place.tcl)

$(RESULTS)/3_2_spares.hash: FORCE
	$(call input_hash,flow/spares.tcl $(COMMON),$(KIT_VARS) $(SPARE_SHARE) $(SPARE_REACH) $(CTS_HTREE_LEVELS))

$(RESULTS)/3_2_spares.odb: $(RESULTS)/3_1_global_place.odb $(RESULTS)/3_2_spares.hash
	$(call run_stage,3_2_spares,$(OPENROAD) flow/spares.tcl)

$(RESULTS)/3_3_scan.hash: FORCE
	$(call input_hash,flow/scan.tcl $(COMMON),$(KIT_VARS) $(CORE_CHAINS) $(CTRL_CHAINS))

$(RESULTS)/3_3_scan.odb: $(RESULTS)/3_2_spares.odb $(RESULTS)/3_3_scan.hash
	$(call run_stage,3_3_scan,$(OPENROAD) flow/scan.tcl)

# Detailed placement with repair at both corners
$(RESULTS)/3_place.hash: FORCE
	$(call input_hash,flow/detail_place.tcl flow/macro_edge.tcl $(COMMON),$(KIT_VARS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(THREADS))

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_scan.odb $(RESULTS)/3_place.hash
	$(call run_stage,3_4_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(RESULTS)/place.png: $(RESULTS)/3_place.odb flow/image.py
	$(call run_stage,3_5_image,klayout -zz -r flow/image.py)

# Flow through global placement, held to the floorplan and scan targets
# A constraint that matches nothing is only a warning in OpenSTA, so the placement log is searched for it.
ci-flow: $(RESULTS)/3_3_scan.odb
	@echo "[ci-flow] constraints match the design"
	@! grep -E "STA-[0-9]+\].*(not found|no such)" $(LOGS)/3_1_global_place.log
	set -o pipefail; $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	set -o pipefail; $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log

clean-flow:
	rm -rf $(RESULTS) $(KIT_COPY)

include flow/back_end.mk
include flow/signoff.mk
include flow/own_checks.mk
include flow/ci.mk
include flow/a1.mk
include flow/paths.mk

# Revision A1 RTL, synthesis and layout

# Changes of A1 (1 rounds the overlay code, 2 adds the sum saturation flag)
# Set A1_CHANGES = 2 to build A1 without the rounding. The copy and its netlist are made again when the set changes.
A1_CHANGES ?= 1 2
RESULTS_A1 ?= build/$(DESIGN)_a1
A1_PATCHES = $(foreach change,$(A1_CHANGES),$(wildcard eco/change$(change)_*.patch))

.PHONY: a1-rtl a1-synth a1-c2-synth

a1-rtl: $(RESULTS_A1)/rtl.done
a1-synth: $(RESULTS_A1)/1_synth.v

# Build the variant with change 2 alone beside the full A1
a1-c2-synth:
	$(MAKE) --no-print-directory a1-synth A1_CHANGES=2 RESULTS_A1=$(RESULTS_A1)_c2

# Copy the frozen RTL and apply the patches of the chosen changes
# Fuzz is refused, so that a patch whose context no longer matches the frozen RTL fails the copy.
$(RESULTS_A1)/rtl.hash: FORCE
	@test -n "$(strip $(A1_CHANGES))" || { echo "[a1] A1_CHANGES is empty"; exit 1; }
	@test $(words $(A1_PATCHES)) -eq $(words $(A1_CHANGES)) || { echo "[a1] no patch for some of: $(A1_CHANGES)"; exit 1; }
	$(call input_hash,$(RTL) $(A1_PATCHES),$(A1_CHANGES))

$(RESULTS_A1)/rtl.done: $(RESULTS_A1)/rtl.hash
	@echo "[a1] copying rtl/ with changes $(A1_CHANGES)"
	@rm -rf $(RESULTS_A1)/rtl $@
	@cp -r rtl $(RESULTS_A1)/rtl
	@for patch in $(abspath $(A1_PATCHES)); do \
		echo "[a1] applying $$(basename $$patch)"; \
		patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(RESULTS_A1) -i $$patch || exit 1; \
	done
	@touch $@

# Synthesize the copy with the A0 script
# synth.tcl reads rtl/*.sv from the folder that it runs in, so it runs in the results folder with absolute paths.
$(RESULTS_A1)/1_synth.hash: $(RESULTS_A1)/rtl.done FORCE
	$(call input_hash,$(RESULTS_A1)/rtl/*.sv flow/synth.tcl,$(LIB_SLOW) $(SRAM_MACROS) $(DONT_USE) $(CLOCK_PERIOD_PS) $(KEEP_MODULES))

$(RESULTS_A1)/1_synth.v: LOGS = $(abspath $(RESULTS_A1))/logs
$(RESULTS_A1)/1_synth.v: $(RESULTS_A1)/1_synth.hash
	$(call run_stage,1_synth,cd $(RESULTS_A1) && RESULTS=$(abspath $(RESULTS_A1)) yosys -c $(abspath flow/synth.tcl))

# Revision A1 layout

# Gate patches of the chosen changes, applied to the final A0 database
ECO_START ?= $(RESULTS)/6_final.odb
A0_GDS ?= $(RESULTS)/6_final.gds
A1_GATE_PATCHES = $(foreach change,$(A1_CHANGES),$(wildcard eco/change$(change)_*.eco))

.PHONY: eco-a1 eco-a1-c2 a1-xor a1-c2-xor

eco-a1: $(RESULTS_A1)/6_final.gds $(RESULTS_A1)/6_final.v
a1-xor: $(RESULTS_A1)/reports/gds_xor.rpt

# Build the variant with change 2 alone beside the full A1
eco-a1-c2:
	$(MAKE) --no-print-directory eco-a1 A1_CHANGES=2 RESULTS_A1=$(RESULTS_A1)_c2

a1-c2-xor:
	$(MAKE) --no-print-directory a1-xor A1_CHANGES=2 RESULTS_A1=$(RESULTS_A1)_c2

# Join the patches of the chosen changes in their order
# The hash covers the A0 database too, so that A1 is built again from a new A0 final even where make is told to take
# that file as it is (-o, as make signoff does).
$(RESULTS_A1)/eco.hash: FORCE $(ECO_START)
	@test -n "$(strip $(A1_CHANGES))" || { echo "[a1] A1_CHANGES is empty"; exit 1; }
	@test $(words $(A1_GATE_PATCHES)) -eq $(words $(A1_CHANGES)) || { echo "[a1] no gate patch for some of: $(A1_CHANGES)"; exit 1; }
	$(call input_hash,flow/eco_a1.tcl flow/eco_a1_attempts.sh flow/held_nets.tcl $(COMMON) $(FILL_RULES) $(A1_GATE_PATCHES) $(ECO_START),$(KIT_VARS) $(A1_CHANGES) $(ROUTE_END_ITERATION) $(THREADS))

$(RESULTS_A1)/a1.eco: $(RESULTS_A1)/eco.hash
	cat $(A1_GATE_PATCHES) > $@

# Connect the spare cells and route the changed nets on the A0 database
# LOGS is private here, so that a rebuild of the A0 database as a prerequisite keeps its logs in the A0 folder.
$(RESULTS_A1)/6_final.odb $(RESULTS_A1)/6_final.def $(RESULTS_A1)/6_final.v: private LOGS = $(abspath $(RESULTS_A1))/logs
$(RESULTS_A1)/6_final.odb $(RESULTS_A1)/6_final.def $(RESULTS_A1)/6_final.v &: $(ECO_START) $(RESULTS_A1)/a1.eco
	$(call run_stage,8_1_eco_a1,RESULTS=$(RESULTS_A1) ECO_START=$(ECO_START) ECO_PATCH=$(RESULTS_A1)/a1.eco sh flow/eco_a1_attempts.sh $(OPENROAD) flow/eco_a1.tcl)

# Stream the A1 GDS as A0's is streamed
$(RESULTS_A1)/6_final.gds: private LOGS = $(abspath $(RESULTS_A1))/logs
$(RESULTS_A1)/6_final.gds: $(RESULTS_A1)/6_final.def $(KLAYOUT_TECH)
	$(call run_stage,8_2_gds_a1,klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# XOR the A1 GDS with A0's below mcon
# The report is kept whatever the outcome, and becomes the target only when the XOR passes.
$(RESULTS_A1)/reports/gds_xor.rpt: $(A0_GDS) $(RESULTS_A1)/6_final.gds scripts/gds_xor.py
	@mkdir -p $(dir $@)
	@echo "[8_3_gds_xor] started"
	@start=$$(date +%s); python3 scripts/gds_xor.py --threads $(THREADS) $(A0_GDS) $(RESULTS_A1)/6_final.gds \
		> $(RESULTS_A1)/reports/gds_xor.log 2>&1 || { tail -n 40 $(RESULTS_A1)/reports/gds_xor.log; \
		echo "[8_3_gds_xor] failed, report in $(RESULTS_A1)/reports/gds_xor.log"; exit 1; }; \
		echo "[8_3_gds_xor] done in $$(( $$(date +%s) - start )) s"
	@cp $(RESULTS_A1)/reports/gds_xor.log $@

# Whole sign-off of A1, with the XOR below mcon
# The variant with change 2 alone has its own design file, whose bench leaves the rounding out. make signoff runs
# the same command once A0 is judged.
A1_DESIGN = $(if $(filter 1,$(A1_CHANGES)),design_a1.json,design_a1_c2.json)
A1_SIGNOFF_INPUTS = $(RESULTS_A1)/6_final.odb $(RESULTS_A1)/6_final.gds $(RESULTS_A1)/6_final.v $(RESULTS_A1)/1_synth.v
A1_SIGNOFF_RUN = signoff run signoff/$(DESIGN)_a1.toml -D results=$(RESULTS) -D a1=$(RESULTS_A1) \
	-D design=$(A1_DESIGN) $(SIGNOFF_MODE) --out $(RESULTS_A1)/signoff -j $(SIGNOFF_JOBS)

.PHONY: signoff-a1
signoff-a1: $(A1_SIGNOFF_INPUTS) $(SOURCES_TOML)
	@mkdir -p $(RESULTS_A1)/logs
	@start=$$(date +%s); \
		( set -o pipefail; $(A1_SIGNOFF_RUN) 2>&1 | tee $(RESULTS_A1)/logs/signoff.log ); \
		grep -q '^SIGNOFF PASS' $(RESULTS_A1)/logs/signoff.log && result=pass || result=FAIL; \
		printf 'signoff run of A1 (%s): %s in %d s\n' "$(A1_CHANGES)" $$result $$(( $$(date +%s) - start )) | tee $(RESULTS_A1)/signoff_time.txt
	$(MAKE) --no-print-directory a1-xor A1_CHANGES="$(A1_CHANGES)" RESULTS_A1=$(RESULTS_A1)
	@grep -q ': pass in' $(RESULTS_A1)/signoff_time.txt

# Hand-off views of A1, built by the same rules as A0's from the A1 layout
# The A1 layout comes from the ECO stage above, never from the A0 stages, so the inner make takes its files as
# they are (-o), and therefore cannot see that they changed: views older than the A1 database are removed first.
.PHONY: views-a1
views-a1: $(RESULTS_A1)/6_final.odb $(RESULTS_A1)/6_final.gds $(RESULTS_A1)/6_final.v
	@if [ -n "$$(find $(RESULTS_A1)/views -maxdepth 1 -type f ! -newer $(RESULTS_A1)/6_final.odb 2>/dev/null)" ]; then \
		echo "views-a1: views older than $(RESULTS_A1)/6_final.odb removed"; rm -rf $(RESULTS_A1)/views; fi
	$(MAKE) --no-print-directory views RESULTS=$(RESULTS_A1) \
		-o $(RESULTS_A1)/6_final.odb -o $(RESULTS_A1)/6_final.gds -o $(RESULTS_A1)/6_final.v

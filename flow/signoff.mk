# Whole sign-off

SIGNOFF_JOBS ?= 5

# Renew the recorded figures, or judge a release against them with SIGNOFF_MODE=--release
SIGNOFF_MODE ?= --record
SIGNOFF_OUT = $(RESULTS)/signoff
SIGNOFF_SUMMARY = $(RESULTS)/signoff_summary.txt
SIGNOFF_TIME = $(RESULTS)/signoff_time.txt
SIGNOFF_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/1_synth.v
SOURCES_TOML = signoff/$(DESIGN).sources.toml

# Run the project's own checks on the files that signoff judged
# Each is a make target of its own, and an edit of a flow script during the run must not rebuild its inputs.
CHECK_MAKE = $(MAKE) --no-print-directory $(foreach file,$(SIGNOFF_INPUTS),-o $(file))
CHECK_MAKE_A1 = $(CHECK_MAKE) $(foreach file,$(A1_SIGNOFF_INPUTS),-o $(file))

# Point the netlist checks at A1
# RESULTS stays A0's in the inner make, where the A0 and A1 rules would otherwise name the same files.
A1_OWN_CHECK = OWN_CHECK_NETLIST=$(RESULTS_A1)/6_final.v OWN_CHECK_WORK=$(RESULTS_A1)

# Stop an A1 check before it starts when the A1 layout or netlist is missing
A1_READY = for file in $(A1_SIGNOFF_INPUTS); do test -s $$file || { echo "[signoff] $$file is missing"; exit 1; }; done

.PHONY: signoff signoff-start

# Write the feed points of the static drop from the floorplan of the die that sign-off judges
# The table is committed, so that CI finds it before any layout exists. It is written on every run, because a
# checkout can leave the committed table newer than a floorplan of another die.
$(SOURCES_TOML): $(RESULTS)/2_floorplan.odb scripts/power_sources.tcl FORCE
	$(call run_stage,2_3_power_sources,SOURCES_TOML=$@ $(OPENROAD) scripts/power_sources.tcl)

# Run one check with its log, and add its result to the summary without stopping
# The optional third argument is a further test that the check must pass once its command has succeeded.
define signoff_check
	@echo "[signoff] $(1) started"
	@begin=$$(date +%s); \
		if ( set -o pipefail; $(2) 2>&1 | tee $(LOGS)/signoff_$(1).log ) && $(if $(3),$(3),true); then result=pass; else result=FAIL; fi; \
		printf '%-15s %-4s %6d s\n' $(1) $$result $$(( $$(date +%s) - begin )) | tee -a $(SIGNOFF_SUMMARY)
endef

# Note the start before the flow builds the final files, so that the recorded time covers the whole target
signoff-start:
	@mkdir -p $(LOGS)
	@date +%s > $(RESULTS)/signoff_start

# Judge A0, and build and judge A1 beside it
# A0 lane: the signoff command, then the project's own checks on the final database. Starting utilization is a
# figure of the floorplan, so that check reads the database that entered detailed placement, before repair, the tree
# and fillers added cells.
# A1 lane: the ECO on the A0 final and the A1 netlist, the signoff command, the XOR below mcon, and the own checks
# that the ECO can change. A1 keeps A0's floorplan, and the spare cell check is written for A0's unused population
# (the cells that the ECO connects are no longer tied), so those two stay A0's. The XOR report is removed before the
# XOR, because the inner make takes the A1 files as given (-o) and cannot see that they changed.
# The A1 lane needs only the A0 final files, so the two lanes run side by side, each signoff command with
# SIGNOFF_JOBS jobs; in turn they took about 2 h and 1 h 20 min after the flow (release 1.0). Each check adds its line
# to the summary and never stops its lane; signoff exits 0 on SIGNOFF OPEN as well, so its check passes only on
# SIGNOFF PASS.
.PHONY: signoff-a0-lane signoff-a1-lane
signoff: signoff-start $(SIGNOFF_INPUTS) $(SOURCES_TOML)
	@: > $(SIGNOFF_SUMMARY)
	@rm -f $(LOGS)/signoff_*.log $(RESULTS)/signoff_lane_*.txt
	@date +%s > $(RESULTS)/signoff_checks_start
	@$(CHECK_MAKE) -o $(SOURCES_TOML) -j 2 signoff-a0-lane signoff-a1-lane
	@printf 'A0 verdict: %s\nA1 verdict: %s\n' \
		"$$(grep -m 1 -o '^SIGNOFF [A-Z]*' $(LOGS)/signoff_signoff.log || echo none)" \
		"$$(grep -m 1 -o '^SIGNOFF [A-Z]*' $(LOGS)/signoff_a1-signoff.log 2>/dev/null || echo none)" | tee -a $(SIGNOFF_SUMMARY)
	@end=$$(date +%s); start=$$(cat $(RESULTS)/signoff_start); checks=$$(cat $(RESULTS)/signoff_checks_start); \
		printf 'make signoff: %d s in all, %d s of flow before the checks, A0 lane %d s, A1 lane %d s, from %s to %s\n' \
		$$(( end - start )) $$(( checks - start )) \
		$$(( $$(cat $(RESULTS)/signoff_lane_a0.txt 2>/dev/null || echo $$end) - checks )) \
		$$(( $$(cat $(RESULTS)/signoff_lane_a1.txt 2>/dev/null || echo $$end) - checks )) \
		"$$(date -d @$$start '+%F %T')" "$$(date -d @$$end '+%F %T')" > $(SIGNOFF_TIME)
	@rm -f $(RESULTS)/signoff_start $(RESULTS)/signoff_checks_start $(RESULTS)/signoff_lane_*.txt
	@echo "[signoff] summary (logs in $(LOGS)/signoff_*.log)"
	@cat $(SIGNOFF_SUMMARY) $(SIGNOFF_TIME)
	@! grep -q ' FAIL ' $(SIGNOFF_SUMMARY) || { echo "[signoff] failed: $$(grep ' FAIL ' $(SIGNOFF_SUMMARY) | cut -d ' ' -f 1 | xargs)"; exit 1; }
	@test $$(grep -c ' pass ' $(SIGNOFF_SUMMARY)) -eq 12 || { echo "[signoff] not every check reported"; exit 1; }
	@echo "[signoff] A0 and A1 signed off, every check passed"

signoff-a0-lane:
	$(call signoff_check,signoff,signoff run signoff/$(DESIGN).toml -D results=$(RESULTS) $(SIGNOFF_MODE) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS),grep -q '^SIGNOFF PASS' $(LOGS)/signoff_signoff.log)
	$(call signoff_check,clock-check,$(CHECK_MAKE) clock-check CLOCK_CHECK_STAGE=6_final)
	$(call signoff_check,scan-flush,$(CHECK_MAKE) scan-flush)
	$(call signoff_check,reset-x,$(CHECK_MAKE) reset-x)
	$(call signoff_check,floorplan,CHECK_STAGE=3_3_scan $(OPENROAD) scripts/check_floorplan.tcl)
	$(call signoff_check,spares,CHECK_STAGE=6_final $(OPENROAD) scripts/check_spares.tcl)
	@date +%s > $(RESULTS)/signoff_lane_a0.txt

signoff-a1-lane:
	$(call signoff_check,a1-eco,$(CHECK_MAKE) $(A1_SIGNOFF_INPUTS))
	$(call signoff_check,a1-signoff,$(A1_READY) && $(A1_SIGNOFF_RUN),grep -q '^SIGNOFF PASS' $(LOGS)/signoff_a1-signoff.log)
	$(call signoff_check,a1-xor,$(A1_READY) && rm -f $(RESULTS_A1)/reports/gds_xor.rpt && $(CHECK_MAKE_A1) a1-xor)
	$(call signoff_check,a1-clock-check,$(A1_READY) && RESULTS=$(RESULTS_A1) CLOCK_CHECK_STAGE=6_final $(OPENROAD) scripts/check_clock.tcl)
	$(call signoff_check,a1-scan-flush,$(A1_READY) && $(CHECK_MAKE_A1) scan-flush $(A1_OWN_CHECK))
	$(call signoff_check,a1-reset-x,$(A1_READY) && $(CHECK_MAKE_A1) reset-x $(A1_OWN_CHECK))
	@date +%s > $(RESULTS)/signoff_lane_a1.txt

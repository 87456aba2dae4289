# Scan shift and reset X checks

# The netlist and the folder of its work files and logs (make signoff sets both for A1)
OWN_CHECK_NETLIST ?= $(RESULTS)/6_final.v
OWN_CHECK_WORK ?= $(RESULTS)
OWN_CHECK_LOGS = $(OWN_CHECK_WORK)/logs

.PHONY: scan-flush reset-x reset-x-rtl

# Shift a pattern through every chain of the final netlist
scan-flush: $(OWN_CHECK_NETLIST)
	@mkdir -p $(OWN_CHECK_LOGS)
	set -o pipefail; python3 scripts/scan_flush.py $< --work $(OWN_CHECK_WORK)/scan_flush 2>&1 | \
		tee $(OWN_CHECK_LOGS)/scan_flush.log

# Watch the control outputs through both resets, on the final netlist and on the RTL
reset-x: $(OWN_CHECK_NETLIST)
	@mkdir -p $(OWN_CHECK_LOGS)
	set -o pipefail; python3 scripts/reset_xcheck.py $< --work $(OWN_CHECK_WORK)/reset_xcheck 2>&1 | \
		tee $(OWN_CHECK_LOGS)/reset_xcheck.log

reset-x-rtl:
	@mkdir -p $(OWN_CHECK_LOGS)
	set -o pipefail; python3 scripts/reset_xcheck.py design.json --work $(RESULTS)/reset_xcheck_rtl 2>&1 | \
		tee $(OWN_CHECK_LOGS)/reset_xcheck_rtl.log

# Flow timing against sign-off's on the final database, each mode and corner
CORRELATION_STAGE ?= 6_final
CORRELATION_FILES = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(RESULTS)/correlation/$(mode)_$(corner).txt))

.PHONY: correlation
correlation: $(CORRELATION_FILES)
	set -o pipefail; python3 scripts/correlation.py $(RESULTS) $(SIGNOFF_OUT)/report.json | tee $(LOGS)/correlation.log

# The first mode of a corner extracts its parasitics, and the second reads them
$(RESULTS)/correlation/func_%.txt: $(RESULTS)/$(CORRELATION_STAGE).odb scripts/timing_correlation.tcl
	@mkdir -p $(dir $@) && rm -f $(RESULTS)/correlation/$*.spef
	CORRELATION_STAGE=$(CORRELATION_STAGE) CORRELATION_CORNER=$* CORRELATION_MODE=func $(OPENROAD) scripts/timing_correlation.tcl > $(LOGS)/correlation_func_$*.log 2>&1

$(RESULTS)/correlation/shift_%.txt: $(RESULTS)/correlation/func_%.txt
	CORRELATION_STAGE=$(CORRELATION_STAGE) CORRELATION_CORNER=$* CORRELATION_MODE=shift $(OPENROAD) scripts/timing_correlation.tcl > $(LOGS)/correlation_shift_$*.log 2>&1

# Signal pin table of the placed database
.PHONY: pin-table
pin-table: $(RESULTS)/3_1_global_place.odb scripts/pin_table.tcl
	@mkdir -p $(LOGS)
	set -o pipefail; $(OPENROAD) scripts/pin_table.tcl 2>&1 | tee $(LOGS)/pin_table.log

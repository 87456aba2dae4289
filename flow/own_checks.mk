# Scan shift and reset X checks

OWN_CHECK_NETLIST ?= $(RESULTS)/6_final.v
OWN_CHECK_LOGS = $(RESULTS)/logs

.PHONY: scan-flush reset-x reset-x-rtl

# Shift a pattern through every chain of the final netlist
scan-flush: $(OWN_CHECK_NETLIST)
	@mkdir -p $(OWN_CHECK_LOGS)
	set -o pipefail; python3 scripts/scan_flush.py $< --work $(RESULTS)/scan_flush 2>&1 | \
		tee $(OWN_CHECK_LOGS)/scan_flush.log

# Watch the control outputs through both resets, on the final netlist and on the RTL
reset-x: $(OWN_CHECK_NETLIST)
	@mkdir -p $(OWN_CHECK_LOGS)
	set -o pipefail; python3 scripts/reset_xcheck.py $< --work $(RESULTS)/reset_xcheck 2>&1 | \
		tee $(OWN_CHECK_LOGS)/reset_xcheck.log

reset-x-rtl:
	@mkdir -p $(OWN_CHECK_LOGS)
	set -o pipefail; python3 scripts/reset_xcheck.py design.json --work $(RESULTS)/reset_xcheck_rtl 2>&1 | \
		tee $(OWN_CHECK_LOGS)/reset_xcheck_rtl.log

# Continuous integration

CI_OUT = $(RESULTS)/ci
CI_JOBS ?= 8

.PHONY: ci ci-sources ci-early

# Run the source checks beside the flow, then hold the placed database to the constraints
ci: ci-sources ci-flow
	$(MAKE) ci-early

# Check the lock, design, bench, coverage and mutants on the RTL
ci-sources:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sources -j $(CI_JOBS)

# Check the constraints and taps on the database that the flow placed
ci-early: $(RESULTS)/3_3_scan.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_scan.odb --out $(CI_OUT)/early -j 4

# Worst path records of the final databases

RESULTS_A1 ?= build/$(DESIGN)_a1
PATHS_STAGE ?= 6_final
PATHS_PARASITICS ?= spef
PATHS_CONSTRAINTS ?= constraints
PATHS_COMMIT ?= $(shell git rev-parse --short HEAD)
PATHS_SUFFIX = $(if $(NAME),_$(NAME))

.PHONY: paths paths-a0 paths-a1

paths: paths-a0 paths-a1

# Write one revision's excerpts into runs/ from a database that already exists
# The target never builds the database, so that a report on another tree (RESULTS=...) can't start that tree's flow
# with this tree's scripts. Such a report names the other tree's commit with PATHS_LAYOUT_COMMIT.
# PATHS_PARASITICS = placement estimates the wires instead, for a database before routing.
define path_report
	@test -f $(1)/$(PATHS_STAGE).odb || { echo "[paths] $(1)/$(PATHS_STAGE).odb does not exist"; exit 1; }
	@mkdir -p $(1)/logs runs
	@echo "[paths] $(2) from $(1)/$(PATHS_STAGE).odb"
	set -o pipefail; RESULTS=$(1) PATHS_STAGE=$(PATHS_STAGE) PATHS_PARASITICS=$(PATHS_PARASITICS) \
		PATHS_CONSTRAINTS=$(PATHS_CONSTRAINTS) PATHS_COMMIT=$(PATHS_COMMIT) PATHS_OUT=runs/paths_$(2)$(PATHS_SUFFIX).rpt \
		$(if $(PATHS_LAYOUT_COMMIT),PATHS_LAYOUT_COMMIT=$(PATHS_LAYOUT_COMMIT)) \
		$(OPENROAD) scripts/path_reports.tcl 2>&1 | tee $(1)/logs/paths_$(2)$(PATHS_SUFFIX).log
endef

paths-a0:
	$(call path_report,$(RESULTS),a0)

paths-a1:
	$(call path_report,$(RESULTS_A1),a1)

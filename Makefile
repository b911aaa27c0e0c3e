# Palpa-PCS build: simulation, model, physical flow and sign-off

SIGNOFF_CONFIG := signoff/palpa_pcs.toml
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=
PYTHON         ?= python3

.PHONY: all test test-function test-model test-flow model signoff clean

all: finish

include flow/flow.mk
include flow/handoff.mk

# Continuous integration: function checks, the model's self-test, and the flow through global
# placement with the early constraint check and the floorplan check, the function checks beside the flow
test:
	$(MAKE) --no-print-directory -j 3 test-function test-model test-flow

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_CORES)

test-model:
	$(PYTHON) -m model.tests

test-flow: flow-early flow-check power-sources-check

# Sign-off's IR feed points (signoff/palpa_pcs.sources.toml) are generated from the floorplan: the
# crossings of the parent's M8 straps with this block's M7 supply straps. make power-sources writes
# the file; the check fails when the committed file is not what the generator writes now.
POWER_SOURCES = signoff/palpa_pcs.sources.toml
.PHONY: power-sources power-sources-check
power-sources: floorplan
	SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=$(POWER_SOURCES) \
	  openroad -no_init -exit scripts/power_sources.tcl

power-sources-check: floorplan
	SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=$(FLOW_WORK)/power_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl
	diff -u $(POWER_SOURCES) $(FLOW_WORK)/power_sources.toml

# SLVT share of the placed cells
.PHONY: flow-vt
flow-vt: place
	VT_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/vt_share.tcl

# Four-state simulation after reset, and a scan shift through every chain of the placed netlist
.PHONY: fourstate scan-shift
fourstate:
	scripts/fourstate/run.sh

scan-shift: place
	scripts/scan_shift/run.sh $(FLOW_RESULTS)/3_place.odb

# Directed cases from the reference model
model:
	$(PYTHON) -m model.make_cases

# Insertion and skew of the clock trees at one corner: make clock-tree CLOCK_CORNER=fast
# The final database is read with the flow's extracted parasitics, an earlier one with the placement
# estimate.
CLOCK_CORNER ?= slow
CLOCK_STAGE  ?= 6_final
CLOCK_SPEF   ?= $(if $(filter 6_final,$(CLOCK_STAGE)),$(FLOW_RESULTS)/6_final.spef)
.PHONY: clock-tree
clock-tree:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_tree.tcl CLOCK_CORNER=$(CLOCK_CORNER) \
	  CLOCK_ODB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(CLOCK_SPEF)

# Full rebuild to GDS, then sign-off, the project's own checks on the final database and the
# hand-off views, the three side by side (-k: every one runs to its end). The target fails at the end
# if any of them failed.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
signoff: finish
	@if $(MAKE) --no-print-directory -k -j 3 signoff-tool signoff-checks handoff; then \
	  echo "signoff: every check passed"; else echo "signoff: failed, see the lines above"; exit 1; fi

.PHONY: signoff-tool signoff-checks
signoff-tool:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-checks:
	@failed=""; \
	$(MAKE) --no-print-directory clock-tree CLOCK_CORNER=slow || failed="$$failed clock-tree-slow"; \
	$(MAKE) --no-print-directory clock-tree CLOCK_CORNER=fast || failed="$$failed clock-tree-fast"; \
	VT_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/vt_share.tcl || failed="$$failed vt-share"; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SETTINGS=$(FLOW_ROOT)/flow \
	  openroad -no_init -exit -threads $(FLOW_CORES) scripts/check_floorplan.tcl || failed="$$failed floorplan"; \
	scripts/scan_shift/run.sh $(FINAL_ODB) || failed="$$failed scan-shift"; \
	scripts/fourstate/run.sh || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every check passed"

clean:
	rm -rf build/flow build/signoff

# Slew misses by net on a routed database with its extracted parasitics, at one corner and in one mode:
# make slew-classes SLEW_CORNER=slow SLEW_MODE=func [SLEW_STAGE=6_final SLEW_SPEF=...]
SLEW_CORNER ?= slow
SLEW_MODE   ?= func
SLEW_STAGE  ?= 6_final
SLEW_SPEF   ?= $(FLOW_RESULTS)/$(SLEW_STAGE).spef
.PHONY: slew-classes
slew-classes:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/slew_classes.tcl SLEW_ODB=$(FLOW_RESULTS)/$(SLEW_STAGE).odb \
	  SLEW_SPEF=$(SLEW_SPEF) SLEW_CORNER=$(SLEW_CORNER) SLEW_MODE=$(SLEW_MODE) \
	  SLEW_CSV=$(FLOW_WORK)/slew_$(SLEW_STAGE)_$(SLEW_CORNER)_$(SLEW_MODE).csv

# Hand-off views, written from the final database into $(FLOW_WORK)/handoff
# A trial on another copy of the final database: make handoff FLOW_WORK=/path/with/results/asap7/palpa_pcs/base

HANDOFF_DIR      = $(FLOW_WORK)/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_FINAL    = $(FLOW_RESULTS)/6_final
HANDOFF_TECH_LEF = $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef))
HANDOFF_VIEWS    = $(addprefix $(HANDOFF_DIR)/palpa_pcs,.gds .v .spef .lef _slow.lib _fast.lib _func.sdc _shift.sdc)
HANDOFF_CHECKS   = $(addprefix $(HANDOFF_WORK)/,lef.checked model_slow.checked model_fast.checked)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "handoff: views in $(HANDOFF_DIR)"

# Layout, netlist and parasitics as the flow wrote them
# Sign-off extracts with the kit's one set of RC rules at every corner, so one SPEF serves both.
$(HANDOFF_DIR)/palpa_pcs.%: $(HANDOFF_FINAL).%
	@mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

# Abstract: the L on OVERLAP, obstructions over the L only
$(HANDOFF_DIR)/palpa_pcs.lef: $(HANDOFF_FINAL).odb $(FLOW_ROOT)/flow/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_LEF=$@.new openroad -no_init -exit $(FLOW_ROOT)/flow/handoff_lef.tcl
	mv $@.new $@

# The check must pass on the abstract and fail on the two bad ones made from it.
$(HANDOFF_WORK)/lef.checked: $(HANDOFF_DIR)/palpa_pcs.lef $(FLOW_ROOT)/scripts/check_lef.tcl $(FLOW_ROOT)/tests/cases/bad_lef.py
	@mkdir -p $(@D)
	CHECK_LEF=$< CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) openroad -no_init -exit $(FLOW_ROOT)/scripts/check_lef.tcl
	$(PYTHON) $(FLOW_ROOT)/tests/cases/bad_lef.py $< $(HANDOFF_WORK)/bad_lef
	@for lef in $(HANDOFF_WORK)/bad_lef/notch_obstructed.lef $(HANDOFF_WORK)/bad_lef/no_overlap.lef; do \
	  if CHECK_LEF=$$lef CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) openroad -no_init -exit $(FLOW_ROOT)/scripts/check_lef.tcl \
	    > $$lef.log 2>&1; then echo "handoff: check_lef passed the bad abstract $$lef"; exit 1; fi; \
	  echo "handoff: $$(basename $$lef) fails as it must: $$(grep '^check_lef:' $$lef.log)"; \
	done
	touch $@

# Mode SDCs as the parent reads them
$(HANDOFF_DIR)/palpa_pcs_%.sdc: $(FLOW_ROOT)/constraints/%.sdc $(FLOW_ROOT)/flow/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_ROOT)/flow/handoff_sdc.py $< $@.new
	mv $@.new $@

# Timing models, one corner a session, slow first
# write_timing_model counts an input's driving cell into every arc, so the model's SDC has none.
$(HANDOFF_WORK)/func_model.sdc: $(FLOW_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "handoff: set_driving_cell left in $@.new"; exit 1; fi
	mv $@.new $@

HANDOFF_MODEL_INPUTS = $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef $(HANDOFF_WORK)/func_model.sdc
HANDOFF_MODEL_SETTINGS = HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc

$(HANDOFF_DIR)/palpa_pcs_slow.lib: $(HANDOFF_MODEL_INPUTS) $(FLOW_ROOT)/flow/handoff_model.tcl
$(HANDOFF_DIR)/palpa_pcs_fast.lib: $(HANDOFF_MODEL_INPUTS) $(FLOW_ROOT)/flow/handoff_model.tcl | $(HANDOFF_DIR)/palpa_pcs_slow.lib
$(HANDOFF_DIR)/palpa_pcs_%.lib:
	@mkdir -p $(@D)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$* \
	  HANDOFF_CORNER=$* $(HANDOFF_MODEL_SETTINGS) HANDOFF_LIB=$@.new
	mv $@.new $@

# Each model against the block's own timing at its corner
$(HANDOFF_WORK)/model_slow.checked: $(HANDOFF_DIR)/palpa_pcs_slow.lib
$(HANDOFF_WORK)/model_fast.checked: $(HANDOFF_DIR)/palpa_pcs_fast.lib | $(HANDOFF_WORK)/model_slow.checked
$(HANDOFF_WORK)/model_%.checked: $(FLOW_ROOT)/scripts/check_timing_model.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_timing_model.tcl RUN_LOG_NAME_STEM=handoff_check_$* \
	  CHECK_CORNER=$* CHECK_ODB=$(HANDOFF_FINAL).odb CHECK_SPEF=$(HANDOFF_FINAL).spef \
	  CHECK_SDC=$(HANDOFF_WORK)/func_model.sdc CHECK_LIB=$(HANDOFF_DIR)/palpa_pcs_$*.lib
	touch $@

# Figures of the two timing models that the integration notes quote
.PHONY: model-figures
model-figures: $(HANDOFF_DIR)/palpa_pcs_slow.lib $(HANDOFF_DIR)/palpa_pcs_fast.lib
	$(PYTHON) $(FLOW_ROOT)/scripts/model_figures.py $^

# Physical flow in OpenROAD-flow-scripts. Each stage runs again when the content of its inputs changes.

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_WORK   ?= $(FLOW_ROOT)/build/flow
FLOW_CORES  ?= 8
FLOW_STAMPS  = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/palpa_pcs/base

FLOW_VERILOG_FILES ?= $(FLOW_ROOT)/rtl/palpa_pkg.sv \
  $(sort $(wildcard $(FLOW_ROOT)/rtl/wrappers/*.sv)) \
  $(filter-out %/palpa_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_SETTINGS = DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(abspath $(FLOW_VERILOG_FILES))'
# The flow's steps run one after the other, also under make -j.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(FLOW_SETTINGS)

FLOW_NETLIST_INPUTS   = $(FLOW_VERILOG_FILES) $(addprefix flow/,config.mk synth.mk)
FLOW_SYNTH_INPUTS     = constraints/func.sdc
FLOW_FLOORPLAN_INPUTS = $(addprefix flow/,floorplan.mk floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_replace.tcl floorplan_release.tcl)
FLOW_PLACE_INPUTS     = $(addprefix flow/,place.mk scan_stitch.tcl supply_connect.tcl)
FLOW_CTS_INPUTS       = $(addprefix flow/,cts.mk pre_cts.tcl port_nets.tcl clock_distribution.tcl post_cts.tcl clock_balance.tcl \
  grt_repair.tcl pre_route.tcl liberty.tcl) \
  constraints/shift.sdc
FLOW_ROUTE_INPUTS     = $(addprefix flow/,route.mk pre_route.tcl)
FLOW_ECO_INPUTS       = $(addprefix flow/,eco.mk eco.tcl eco_route.tcl eco_vt.tcl route.mk pre_route.tcl liberty.tcl extraction.tcl) constraints/func.sdc constraints/shift.sdc

.PHONY: FORCE
FORCE:

# Stage rule: name, previous stage, inputs, command, result
define flow_stage
$(FLOW_STAMPS)/$(1).sig: $(if $(2),$(FLOW_STAMPS)/$(2).sig) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(FLOW_SETTINGS)"; $(if $(2),cat $(FLOW_STAMPS)/$(2).sig;) \
	  cd $(FLOW_ROOT) && sha256sum $$(patsubst $(FLOW_ROOT)/%,%,$(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_STAMPS)/$(1).done: $(FLOW_STAMPS)/$(1).sig $(if $(2),$(FLOW_STAMPS)/$(2).done) \
    $(if $(wildcard $(FLOW_RESULTS)/$(5)),,FORCE)
	@echo "flow: $(1)"
	@start=$$$$(date +%s); $(4) && echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@

.PHONY: $(1)
$(1): $(FLOW_STAMPS)/$(1).done
endef

# A new SDC needs no new netlist, only a new synthesis database.
$(eval $(call flow_stage,netlist,,$(FLOW_NETLIST_INPUTS),$(FLOW_ORFS) clean_synth $(FLOW_RESULTS)/1_2_yosys.v,1_2_yosys.v))
$(eval $(call flow_stage,synth,netlist,$(FLOW_SYNTH_INPUTS),cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(FLOW_ORFS) do-1_synth,1_synth.odb))
$(eval $(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_ORFS) do-floorplan,2_floorplan.odb))
$(eval $(call flow_stage,globalplace,floorplan,$(FLOW_PLACE_INPUTS),$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb))
$(eval $(call flow_stage,place,globalplace,,$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb))
# After the tree, balance and repair run against global-route parasitics, one step and one corner a
# session: the clock balance, clk_reg's balance in shift mode, and then slew, capacitance and setup at
# the slow corner, then hold at the fast corner, the functional mode first.
FLOW_GRT_REPAIR = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_repair.tcl
FLOW_FUNC = GRT_SDC=$(FLOW_ROOT)/constraints/func.sdc
FLOW_SHIFT = GRT_SDC=$(FLOW_ROOT)/constraints/shift.sdc
$(eval $(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),$(FLOW_ORFS) do-cts \
  && $(FLOW_GRT_REPAIR) GRT_STEP=balance $(FLOW_FUNC) GRT_FROM=4_1_cts GRT_TO=4_2_balance RUN_LOG_NAME_STEM=4_2_balance \
  && $(FLOW_GRT_REPAIR) GRT_STEP=balance_shift $(FLOW_SHIFT) GRT_FROM=4_2_balance GRT_TO=4_2_balance_shift RUN_LOG_NAME_STEM=4_2_balance_shift \
  && $(FLOW_GRT_REPAIR) GRT_STEP=setup $(FLOW_FUNC) GRT_FROM=4_2_balance_shift GRT_TO=4_3_setup RUN_LOG_NAME_STEM=4_3_setup \
  && $(FLOW_GRT_REPAIR) GRT_STEP=hold $(FLOW_FUNC) GRT_FROM=4_3_setup GRT_TO=4_4_hold_func RUN_LOG_NAME_STEM=4_4_hold_func \
  && $(FLOW_GRT_REPAIR) GRT_STEP=hold $(FLOW_SHIFT) GRT_FROM=4_4_hold_func GRT_TO=4_cts RUN_LOG_NAME_STEM=4_5_hold_shift,4_cts.odb))
$(eval $(call flow_stage,route,cts,$(FLOW_ROUTE_INPUTS),$(FLOW_ORFS) do-5_1_grt do-5_2_route \
  && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_unrepaired.odb,5_2_route_unrepaired.odb))
# The closing ECO on the routed database, in two parts. With FLOW_ECO=1, the clock trees balanced by
# threshold swaps of their buffers on the first routing's extracted parasitics (eco_vt.tcl's clock
# step), clock leaves over the slew limit at the typical corner split (eco.tcl), buffering and sizing for
# slew, capacitance and setup at the slow corner, hold at the slow corner in shift mode (sign-off found
# shift-mode hold misses there that the fast corner does not show, runs/signoff-fifth.rst) and in the
# functional mode, then hold at
# the fast corner in each mode, each session routing its changed nets globally; then the structure
# session, which takes clock pads out of a subtree over its insertion limit and places the register
# port's output buffers beside their pins; and then the whole design routed again in detail along
# its guides (eco_route.tcl). Then, always, threshold-voltage swaps (eco_vt.tcl), which keep every wire:
# extraction, the clock balance again at the fast and the slow corner, the hold room at the fast corner
# in each mode, setup at the slow corner, hold at the fast, the slow and then the typical corner in each
# mode, and a last check of setup at the slow corner that
# writes the database for fill.
# A change of FLOW_ECO needs rm build/flow/stamps/eco.*.
FLOW_ECO ?= 1
FLOW_ECO_RUN = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl
FLOW_ECO_ROUTE_RUN = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl
FLOW_ECO_CLOCK_RUN = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl ECO_VT_FROM=5_2_route_unrepaired \
  ECO_VT_TO=5_2_route_clocked ECO_VT_WORK=eco_clock ECO_VT_MODE=func
FLOW_ECO_STEPS = $(FLOW_ECO_CLOCK_RUN) ECO_VT_STEP=extract ECO_VT_CORNER=fast RUN_LOG_NAME_STEM=5_2_eco_clock_extract \
  && $(FLOW_ECO_CLOCK_RUN) ECO_VT_STEP=clock ECO_VT_CORNER=fast RUN_LOG_NAME_STEM=5_2_eco_clock_fast \
  && $(FLOW_ECO_CLOCK_RUN) ECO_VT_STEP=clock ECO_VT_CORNER=slow RUN_LOG_NAME_STEM=5_2_eco_clock_slow \
  && $(FLOW_ECO_RUN) ECO_CORNER=typical ECO_REPAIR=clock_slew ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc \
    ECO_FROM=5_2_route_clocked ECO_TO=5_2_eco_leaves RUN_LOG_NAME_STEM=5_2_eco_clock_slew \
  && $(FLOW_ECO_RUN) ECO_CORNER=slow ECO_REPAIR=design ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc \
    ECO_FROM=5_2_eco_leaves ECO_TO=5_2_eco_setup RUN_LOG_NAME_STEM=5_2_eco_setup \
  && $(FLOW_ECO_RUN) ECO_CORNER=slow ECO_REPAIR=hold ECO_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
    ECO_FROM=5_2_eco_setup ECO_TO=5_2_eco_hold_shift_slow RUN_LOG_NAME_STEM=5_2_eco_hold_shift_slow \
  && $(FLOW_ECO_RUN) ECO_CORNER=slow ECO_REPAIR=hold ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc \
    ECO_FROM=5_2_eco_hold_shift_slow ECO_TO=5_2_eco_hold_func_slow RUN_LOG_NAME_STEM=5_2_eco_hold_func_slow \
  && $(FLOW_ECO_RUN) ECO_CORNER=fast ECO_REPAIR=hold ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc \
    ECO_FROM=5_2_eco_hold_func_slow ECO_TO=5_2_eco_hold_func RUN_LOG_NAME_STEM=5_2_eco_hold_func \
  && $(FLOW_ECO_RUN) ECO_CORNER=fast ECO_REPAIR=hold ECO_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
    ECO_FROM=5_2_eco_hold_func ECO_TO=5_2_eco_hold_shift RUN_LOG_NAME_STEM=5_2_eco_hold_shift \
  && $(FLOW_ECO_RUN) ECO_CORNER=slow ECO_REPAIR=structure ECO_SDC=$(FLOW_ROOT)/constraints/func.sdc \
    ECO_FROM=5_2_eco_hold_shift ECO_TO=5_2_eco_repaired RUN_LOG_NAME_STEM=5_2_eco_structure \
  && $(FLOW_ECO_ROUTE_RUN) ECO_ROUTE_STEP=unroute ECO_ROUTE_FROM=5_2_eco_repaired RUN_LOG_NAME_STEM=5_2_eco_unroute \
  && $(FLOW_ECO_ROUTE_RUN) ECO_ROUTE_STEP=detailed RUN_LOG_NAME_STEM=5_2_eco_route \
  && cp $(FLOW_RESULTS)/eco/5_2_route.odb $(FLOW_RESULTS)/5_2_eco_routed.odb
FLOW_ECO_SKIP = cp $(FLOW_RESULTS)/5_2_route_unrepaired.odb $(FLOW_RESULTS)/5_2_eco_routed.odb
FLOW_ECO_VT_RUN = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl ECO_VT_FROM=5_2_eco_routed ECO_VT_TO=5_2_route
FLOW_ECO_VT_STEPS = $(FLOW_ECO_VT_RUN) ECO_VT_STEP=extract ECO_VT_CORNER=fast ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_extract \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=clock ECO_VT_CORNER=fast ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_clock_fast \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=clock ECO_VT_CORNER=slow ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_clock_slow \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold_room ECO_VT_CORNER=fast ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_room_func \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold_room ECO_VT_CORNER=fast ECO_VT_MODE=shift RUN_LOG_NAME_STEM=5_2_eco_vt_room \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=setup ECO_VT_CORNER=slow ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_setup \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold ECO_VT_CORNER=fast ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_hold_func \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold ECO_VT_CORNER=fast ECO_VT_MODE=shift RUN_LOG_NAME_STEM=5_2_eco_vt_hold_shift \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold ECO_VT_CORNER=slow ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_hold_func_ss \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold ECO_VT_CORNER=slow ECO_VT_MODE=shift RUN_LOG_NAME_STEM=5_2_eco_vt_hold_shift_ss \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold ECO_VT_CORNER=typical ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_hold_func_tt \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=hold ECO_VT_CORNER=typical ECO_VT_MODE=shift RUN_LOG_NAME_STEM=5_2_eco_vt_hold_shift_tt \
  && $(FLOW_ECO_VT_RUN) ECO_VT_STEP=verify ECO_VT_CORNER=slow ECO_VT_MODE=func RUN_LOG_NAME_STEM=5_2_eco_vt_verify
# FLOW_ECO_VT=0 leaves the swaps out, for a comparison.
FLOW_ECO_VT ?= 1
FLOW_ECO_VT_SKIP = cp $(FLOW_RESULTS)/5_2_eco_routed.odb $(FLOW_RESULTS)/5_2_route.odb
$(eval $(call flow_stage,eco,route,$(FLOW_ECO_INPUTS),$(if $(filter 1,$(FLOW_ECO)),$(FLOW_ECO_STEPS),$(FLOW_ECO_SKIP)) \
  && $(if $(filter 1,$(FLOW_ECO_VT)),$(FLOW_ECO_VT_STEPS),$(FLOW_ECO_VT_SKIP)) \
  && $(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb))
# do-finish writes the final database and reports; the GDS is streamed by its own target.
$(eval $(call flow_stage,finish,eco,,$(FLOW_ORFS) do-finish && $(FLOW_ORFS) do-gds,6_final.gds))

# Checks on the global placement, which continuous integration runs
.PHONY: flow-check flow-early flow-image flow-congestion
flow-check: globalplace
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(FLOW_ROOT)/flow CHECK_LEGALIZED=0 \
	  openroad -no_init -exit -threads $(FLOW_CORES) $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-early: globalplace
	cd $(FLOW_ROOT) && signoff run signoff/palpa_pcs.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

IMAGE_STAGE ?= 3_place
flow-image:
	IMAGE_ODB=$(FLOW_RESULTS)/$(IMAGE_STAGE).odb IMAGE_PNG=$(FLOW_WORK)/palpa_pcs_$(IMAGE_STAGE)_large.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_ROOT)/scripts/layout_image.tcl
	convert $(FLOW_WORK)/palpa_pcs_$(IMAGE_STAGE)_large.png -resize 800x $(FLOW_WORK)/palpa_pcs_$(IMAGE_STAGE).png

# Routing congestion of a database after global routing, as a table and a picture
CONGESTION_STAGE ?= 4_cts
CONGESTION_TABLE  = $(FLOW_WORK)/congestion_$(CONGESTION_STAGE).csv
flow-congestion:
	QT_QPA_PLATFORM=offscreen PALPA_FLOW=$(FLOW_ROOT)/flow GLOBAL_ROUTE_ARGS="-congestion_iterations 30" \
	  CONGESTION_ODB=$(FLOW_RESULTS)/$(CONGESTION_STAGE).odb CONGESTION_CSV=$(CONGESTION_TABLE) \
	  openroad -gui -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/scripts/congestion_table.tcl
	python3 $(FLOW_ROOT)/scripts/congestion_png.py $(CONGESTION_TABLE) $(FLOW_WORK)/congestion_$(CONGESTION_STAGE).ppm
	convert $(FLOW_WORK)/congestion_$(CONGESTION_STAGE).ppm -scale 300% -colors 64 $(FLOW_WORK)/congestion_$(CONGESTION_STAGE).png

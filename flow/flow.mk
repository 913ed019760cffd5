# Layout flow

include tools/layout.mk

LAYOUT_LEVELS := acc_slice acc_drain huia_acc
LAYOUT_ROOT := $(abspath .)
LAYOUT_BUILD := $(LAYOUT_ROOT)/build/layout
LAYOUT_SYNTH := $(LAYOUT_ROOT)/build/synth
LAYOUT_THREADS ?= $(if $(THREADS),$(THREADS),4)
ABSTRACT_SIGNOFF ?= build/signoff
# yes: take the sign-off run's parasitics for the views even where the layout's files are newer than the run
ABSTRACT_FROM_SIGNOFF ?=
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Stock flow results of one level, and of one of its variants
level_results = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base
level_variant = $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/$(2)

# Netlist and functional constraints of each level
LAYOUT_NETLIST_acc_slice ?= $(LAYOUT_SYNTH)/acc_slice/synth.v
LAYOUT_NETLIST_acc_drain ?= $(LAYOUT_SYNTH)/acc_drain/synth.v
LAYOUT_NETLIST_huia_acc ?= $(LAYOUT_SYNTH)/huia_acc/synth.v
LAYOUT_SDC_acc_slice ?= $(LAYOUT_ROOT)/constraints/acc_slice_func.sdc
LAYOUT_SDC_acc_drain ?= $(LAYOUT_ROOT)/constraints/acc_drain_func.sdc
LAYOUT_SDC_huia_acc ?= $(LAYOUT_ROOT)/constraints/huia_acc_func.sdc

# Cell and macro LEFs that set the floorplan's areas
LAYOUT_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_LEFS_acc_slice := $(LAYOUT_CELL_LEFS) $(ASAP7_LEF)/fakeregfile_128x64.lef
LAYOUT_LEFS_acc_drain := $(LAYOUT_CELL_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef
LAYOUT_LEFS_huia_acc := $(LAYOUT_CELL_LEFS) $(LAYOUT_BUILD)/acc_slice/abstract/acc_slice.lef \
	$(LAYOUT_BUILD)/acc_drain/abstract/acc_drain.lef
LAYOUT_PARTITIONS_acc_slice :=
LAYOUT_PARTITIONS_acc_drain := $(LAYOUT_BUILD)/acc_slice/floorplan/floorplan.json
LAYOUT_PARTITIONS_huia_acc := $(LAYOUT_BUILD)/acc_slice/floorplan/floorplan.json \
	$(LAYOUT_BUILD)/acc_drain/floorplan/floorplan.json

# Views for the pictures
LAYOUT_TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
LAYOUT_PICTURE_LEFS_acc_slice := $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS_acc_slice)
LAYOUT_PICTURE_LEFS_acc_drain := $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS_acc_drain)
LAYOUT_PICTURE_LEFS_huia_acc := $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS_huia_acc)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Stock flow call for one level: level, targets
define layout_make
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	SKIP_REPORT_METRICS=1 \
	$(LAYOUT_TOOL_SETTINGS) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) \
	LAYOUT_SCRIPTS=$(LAYOUT_ROOT)/flow/scripts \
	LAYOUT_FLOORPLAN_TCL=$(LAYOUT_BUILD)/$(1)/floorplan/floorplan.tcl \
	LAYOUT_FLOORPLAN_MK=$(LAYOUT_BUILD)/$(1)/floorplan/floorplan.mk \
	LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
	LAYOUT_LEVEL_DIR=$(LAYOUT_BUILD)/$(1) \
	LAYOUT_BUILD_ROOT=$(LAYOUT_BUILD) \
	VERILOG_FILES=$(call level_results,$(1))/1_2_yosys.v \
	SDC_FILE=$(call level_results,$(1))/1_2_yosys.sdc \
	-o $(call level_results,$(1))/1_2_yosys.v -o $(call level_results,$(1))/1_2_yosys.sdc \
	$(2)
endef

.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
	$(addprefix abstract-,$(LAYOUT_LEVELS)) $(addprefix picture-,$(LAYOUT_LEVELS)) \
	$(addprefix cts-,$(LAYOUT_LEVELS)) $(addprefix grt-,$(LAYOUT_LEVELS)) $(addprefix route-,$(LAYOUT_LEVELS)) \
	$(addprefix eco-,$(LAYOUT_LEVELS)) \
	$(addprefix check-floorplan-,$(LAYOUT_LEVELS)) $(addprefix congestion-,$(LAYOUT_LEVELS)) \
	clean-layout test-layout-checks

define layout_level

# Netlist and constraints as the stock flow's synthesis results; a new setting reruns the level
$(call content_stamp,layout_netlist_$(1),$(LAYOUT_NETLIST_$(1)) flow/$(1)/config.mk)
$(call level_results,$(1))/1_2_yosys.v: $(call stamp,layout_netlist_$(1))
	mkdir -p $$(dir $$@)
	cp $(LAYOUT_NETLIST_$(1)) $$@
	rm -f $(call level_results,$(1))/1_synth.odb

$(call content_stamp,layout_sdc_$(1),$(LAYOUT_SDC_$(1)))
$(call level_results,$(1))/1_2_yosys.sdc: $(call stamp,layout_sdc_$(1))
	mkdir -p $$(dir $$@)
	cp $(LAYOUT_SDC_$(1)) $$@
	rm -f $(call level_results,$(1))/1_synth.odb

# Die, macro slots and pins from the netlist
FLOORPLAN_INPUTS_$(1) := $(LAYOUT_NETLIST_$(1)) flow/$(1)/config.mk flow/floorplan.py $(LAYOUT_PARTITIONS_$(1)) $(filter $(LAYOUT_BUILD)/%,$(LAYOUT_LEFS_$(1)))
$(call content_stamp,floorplan_$(1),$$(FLOORPLAN_INPUTS_$(1)))
$(LAYOUT_BUILD)/$(1)/floorplan/floorplan.mk: $(call stamp,floorplan_$(1))
	python3 flow/floorplan.py --level $(1) --config flow/$(1)/config.mk --netlist $(LAYOUT_NETLIST_$(1)) \
		$(addprefix --lef ,$(LAYOUT_LEFS_$(1))) $(addprefix --partition ,$(LAYOUT_PARTITIONS_$(1))) \
		$(addprefix --set ,$(LAYOUT_FLOORPLAN_SETTINGS)) --out $(LAYOUT_BUILD)/$(1)/floorplan

floorplan-$(1): $(LAYOUT_BUILD)/$(1)/floorplan/floorplan.mk \
		$(call level_results,$(1))/1_2_yosys.v $(call level_results,$(1))/1_2_yosys.sdc
	$(call layout_make,$(1),floorplan)
	$(call layout_make,$(1),2_floorplan.odb.def)

place-$(1): floorplan-$(1)
	$(call layout_make,$(1),place)
	$(call layout_make,$(1),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report run)
	$(MAKE) --no-print-directory picture-$(1) check-floorplan-$(1)

cts-$(1): place-$(1)
	$(call layout_make,$(1),cts)

# Global route only, for judging congestion and timing before detailed routing
grt-$(1): cts-$(1)
	$(call layout_make,$(1),grt)

route-$(1): cts-$(1)
	$(call layout_make,$(1),route)
	$(call layout_make,$(1),finish)

# ECO round on the routed database as a variant of its own, then its report and GDS.
# The sign-off configuration reads final.def and final.gds.
eco-$(1): route-$(1)
	$(MAKE) --no-print-directory $(LAYOUT_BUILD)/$(1)/final.def

$(call content_stamp,eco_$(1),flow/scripts/eco.tcl)
$(LAYOUT_BUILD)/$(1)/final.def: $(call level_results,$(1))/6_final.odb $(call stamp,eco_$(1))
	mkdir -p $(call level_variant,$(1),eco)
	cp $(call level_results,$(1))/1_2_yosys.v $(call level_results,$(1))/1_2_yosys.sdc $(call level_variant,$(1),eco)/
	$(call layout_make,$(1),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_RESULTS_DIR=$(call level_variant,$(1),eco) run)
	$(call layout_make,$(1),FLOW_VARIANT=eco do-6_report do-gds)
	cp $(call level_variant,$(1),eco)/6_final.gds $(LAYOUT_BUILD)/$(1)/final.gds
	cp $(call level_variant,$(1),eco)/6_final.def $$@
	$(MAKE) --no-print-directory picture-$(1) LAYOUT_PICTURE_DEF=$$@ LAYOUT_PICTURE_PNG=$(LAYOUT_BUILD)/$(1)/routed.png

# Partition views of the final layout, one corner a session. Where the level's sign-off run has extracted
# this layout, the views read its parasitics, so that the views and flat timing read the same wires; the
# flow's own extraction left the slice's core_ready arcs 8 to 10 ps off flat timing.
abstract-$(1): eco-$(1)
	$(MAKE) --no-print-directory $(LAYOUT_BUILD)/$(1)/abstract/$(1)_fast.lib

$(call content_stamp,abstract_$(1),flow/scripts/write_abstract.tcl)
$(LAYOUT_BUILD)/$(1)/abstract/$(1)_fast.lib: $(LAYOUT_BUILD)/$(1)/final.def $(call stamp,abstract_$(1))
	$(foreach corner,slow:SS fast:FF typical:TT,\
		spef=$(LAYOUT_ROOT)/$(ABSTRACT_SIGNOFF)/$(1)/parasitics/$(word 2,$(subst :, ,$(corner))).spef; \
		if [ ! -f $$$$spef ] || { [ ! $$$$spef -nt $(LAYOUT_BUILD)/$(1)/final.def ] && [ "$(ABSTRACT_FROM_SIGNOFF)" != yes ]; }; then spef=; fi; \
		echo "abstract: $(1) $(word 1,$(subst :, ,$(corner))) view from $$$${spef:-its own extraction}"; \
		$(call layout_make,$(1),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl \
			ABSTRACT_CORNER=$(word 1,$(subst :, ,$(corner))) ABSTRACT_SPEF=$$$$spef \
			ABSTRACT_DB=$(call level_variant,$(1),eco)/6_final.odb \
			RUN_LOG_NAME_STEM=7_abstract_$(word 1,$(subst :, ,$(corner))) run);)

# Trial global route for the congestion map
congestion-$(1):
	$(call layout_make,$(1),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_8_congestion run)

picture-$(1):
	cd $(LAYOUT_BUILD)/$(1) && QT_QPA_PLATFORM=offscreen LAYOUT_LEVEL=$(1) \
		LAYOUT_LEFS="$(LAYOUT_PICTURE_LEFS_$(1))" LAYOUT_DEF=$(or $(LAYOUT_PICTURE_DEF),$(LAYOUT_BUILD)/$(1)/placed.def) \
		LAYOUT_IMAGE=$(or $(LAYOUT_PICTURE_PNG),$(LAYOUT_BUILD)/$(1)/placed.png) \
		$(PICTURE_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_ROOT)/flow/scripts/save_image.tcl

check-floorplan-$(1):
	python3 scripts/check_floorplan.py --level $(1) --config flow/$(1)/config.mk \
		--floorplan $(LAYOUT_BUILD)/$(1)/floorplan/floorplan.json --report $(LAYOUT_BUILD)/$(1)/placed.json
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

$(LAYOUT_BUILD)/%/floorplan/floorplan.json: $(LAYOUT_BUILD)/%/floorplan/floorplan.mk ;

# The top places the partitions from their abstracts
floorplan-huia_acc: abstract-acc_slice abstract-acc_drain
$(LAYOUT_BUILD)/huia_acc/floorplan/floorplan.mk: abstract-acc_slice abstract-acc_drain
$(LAYOUT_BUILD)/acc_drain/floorplan/floorplan.mk: $(LAYOUT_BUILD)/acc_slice/floorplan/floorplan.mk

# Bad inputs that the CI placement and the floorplan check must refuse
LAYOUT_CASES := build/layout/cases
LAYOUT_CASE_RUN = $(MAKE) --no-print-directory place-acc_slice LAYOUT_BUILD=$(LAYOUT_ROOT)/$(LAYOUT_CASES)/$(1) $(2) \
	> $(LAYOUT_CASES)/$(1).log 2>&1

test-layout-checks:
	mkdir -p $(LAYOUT_CASES)
	@echo "test-layout-checks: unconstrained endpoint"
	! $(call LAYOUT_CASE_RUN,unconstrained,LAYOUT_SDC_acc_slice=$(LAYOUT_ROOT)/tests/cases/layout/unconstrained_endpoint.sdc)
	grep -q "unconstrained endpoints" $(LAYOUT_CASES)/unconstrained.log
	@echo "test-layout-checks: constraint that matches nothing"
	! $(call LAYOUT_CASE_RUN,unmatched,LAYOUT_SDC_acc_slice=$(LAYOUT_ROOT)/tests/cases/layout/unmatched_query.sdc)
	grep -q "constraint queries match nothing" $(LAYOUT_CASES)/unmatched.log
	@echo "test-layout-checks: overlapping macros"
	! $(call LAYOUT_CASE_RUN,macros,LAYOUT_FLOORPLAN_SETTINGS=BANK_CHANNEL=-4)
	grep -q "overlap" $(LAYOUT_CASES)/macros.log
	@echo "test-layout-checks: unconnected supply"
	! $(call LAYOUT_CASE_RUN,supply,PDN_TCL=$(LAYOUT_ROOT)/tests/cases/layout/grid_without_macro_vias.tcl)
	grep -q "supply VDD is not connected" $(LAYOUT_CASES)/supply.log
	@echo "test-layout-checks: floorplan check on a bad placement report"
	! python3 scripts/check_floorplan.py --level acc_slice --config flow/acc_slice/config.mk \
		--floorplan tests/cases/layout/bad_floorplan.json --report tests/cases/layout/bad_placed.json \
		> $(LAYOUT_CASES)/check_floorplan.log
	grep -q "macro orientation: FAIL" $(LAYOUT_CASES)/check_floorplan.log
	grep -q "core pin order: FAIL" $(LAYOUT_CASES)/check_floorplan.log
	@echo "test-layout-checks: 5 passed, 0 failed"

clean-layout:
	rm -rf $(LAYOUT_BUILD)
include flow/top.mk

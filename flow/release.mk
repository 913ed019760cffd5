# Release 1.2

# Release 1.2 is release 1.1 with the drain patched in metal alone (flow/metal.mk). Release 1.1's
# layouts, runs and views come from its own commit (flow/start.mk) into this build folder, at the
# paths that its configurations name. The slice of 1.2 is 1.1's, so its folders of 1.2 link to 1.1's.
SIGNOFF_1_1 := build/signoff_1_1
SYNTH_1_2 := build/synth_1_2
SIGNOFF_1_2 := build/signoff_1_2
LAYOUT_1_1 = $(LAYOUT_BUILD)/$(1)/release_1_1
LAYOUT_1_2 = $(LAYOUT_BUILD)/$(1)/release_1_2
STRIP_1_2 := $(call level_variant,huia_acc,strip_1_2)

.PHONY: signoff-1_2 $(addprefix signoff-1_2-,acc_drain huia_acc) abstract-1_2-acc_drain slice-1_2 strip-1_2 views

# Drain sign-off, then its views from that run's parasitics, one corner a session
signoff-1_2-acc_drain: $(SYNTH_1_2)/acc_drain/synth.v
	$(MAKE) --no-print-directory metal-eco
	$(SIGNOFF) run signoff/acc_drain_1_2.toml -j $(THREADS) --out $(SIGNOFF_1_2)/acc_drain
	$(MAKE) --no-print-directory abstract-1_2-acc_drain

ABSTRACT_SIGNOFF ?= $(SIGNOFF_1_2)
abstract-1_2-acc_drain:
	$(foreach corner,slow:SS fast:FF typical:TT,\
		$(call layout_make,acc_drain,FLOW_VARIANT=metal RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl \
			ABSTRACT_CORNER=$(word 1,$(subst :, ,$(corner))) \
			ABSTRACT_SPEF=$(LAYOUT_ROOT)/$(ABSTRACT_SIGNOFF)/acc_drain/parasitics/$(word 2,$(subst :, ,$(corner))).spef \
			ABSTRACT_DB=$(call level_variant,acc_drain,metal)/6_final.odb LAYOUT_LEVEL_DIR=$(call LAYOUT_1_2,acc_drain) \
			RUN_LOG_NAME_STEM=7_abstract_1_2_$(word 1,$(subst :, ,$(corner))) run);)
	@if cmp -s $(call LAYOUT_1_2,acc_drain)/abstract/acc_drain.lef $(call LAYOUT_1_1,acc_drain)/abstract/acc_drain.lef; then \
		echo "abstract-1_2-acc_drain: the LEF equals release 1.1's"; \
	else echo "abstract-1_2-acc_drain: FAIL: the LEF differs from release 1.1's, on which the top was laid out"; exit 1; fi

# The slice of release 1.2 is release 1.1's. Its configuration of 1.1 judges it again beside 1.2's RTL,
# whose testbench it shares.
slice-1_2: slice-layout-1_2
	mkdir -p $(SIGNOFF_1_2)
	$(SIGNOFF) run signoff/acc_slice_1_1.toml -j $(THREADS) --out $(SIGNOFF_1_2)/acc_slice

.PHONY: slice-layout-1_2
slice-layout-1_2:
	mkdir -p $(LAYOUT_BUILD)/acc_slice
	ln -sfn release_1_1 $(call LAYOUT_1_2,acc_slice)

# The top's routed 1.1 layout, with the 1.1 slices and the 1.2 drain merged into its GDS. Its DEF is
# written again from 1.1's database, and the sign-off's frozen check compares it with 1.1's.
strip-1_2:
	mkdir -p $(STRIP_1_2) $(call LAYOUT_1_2,huia_acc) $(TOP_DIR)/logs/asap7/huia_acc/strip_1_2
	cp $(call level_variant,huia_acc,spare)/6_final.def $(call level_variant,huia_acc,spare)/6_final.odb $(STRIP_1_2)/
	$(call layout_make,huia_acc,FLOW_VARIANT=strip_1_2 do-gds \
		ADDITIONAL_GDS="$(call LAYOUT_1_1,acc_slice)/final.gds $(call LAYOUT_1_2,acc_drain)/final.gds")
	cp $(STRIP_1_2)/6_final.gds $(call LAYOUT_1_2,huia_acc)/final.gds
	DEF_DB=$(STRIP_1_2)/6_final.odb DEF_OUT=$(call LAYOUT_1_2,huia_acc)/final.def \
		$(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_def.tcl

# The strip's parasitics come first from a run of their own, for the hand-off views that the whole
# run then compares with the committed ones
signoff-1_2-huia_acc: signoff-1_2-acc_drain
	$(MAKE) --no-print-directory slice-1_2
	$(MAKE) --no-print-directory strip-1_2
	$(MAKE) --no-print-directory bump-sources-check BUMP_DEF=$(call LAYOUT_1_2,huia_acc)/final.def
	$(SIGNOFF) run signoff/huia_acc_1_2.toml -j $(THREADS) --only parasitics --out $(SIGNOFF_1_2)/huia_acc
	$(MAKE) --no-print-directory handoff RELEASE=1_2
	$(SIGNOFF) run signoff/huia_acc_1_2.toml -j $(THREADS) --out $(SIGNOFF_1_2)/huia_acc

signoff-1_2: signoff-1_2-huia_acc

# Copy the hand-off's text views into views/, where they are committed
VIEW_FILES := huia_acc.lef huia_acc_slow.lib huia_acc_fast.lib huia_acc_typical.lib huia_acc_shift_gates.sdc \
	$(foreach mode,func shift,$(foreach corner,slow fast,huia_acc_$(mode)_$(corner).sdc)) huia_acc_pins.csv budgets.csv

views:
	$(foreach file,$(VIEW_FILES),cp $(HANDOFF)/$(file) views/$(file);)
	@echo "views: $(words $(VIEW_FILES)) views copied from $(HANDOFF)"

# Mask changes of the drain and the strip against release 1.1, and the drain's timing views
.PHONY: mask-report-1_2 lib-compare-1_2

mask-report-1_2:
	$(MAKE) --no-print-directory mask-report MASK_OLD=$(call LAYOUT_1_1,acc_drain)/final.gds \
		MASK_NEW=$(call LAYOUT_1_2,acc_drain)/final.gds MASK_OUT=$(MASK_BUILD)/acc_drain
	$(MAKE) --no-print-directory mask-report MASK_OLD=$(call LAYOUT_1_1,huia_acc)/final.gds \
		MASK_NEW=$(call LAYOUT_1_2,huia_acc)/final.gds MASK_OUT=$(MASK_BUILD)/huia_acc

lib-compare-1_2:
	$(MAKE) --no-print-directory lib-compare LIB_OLD_DIR=$(call LAYOUT_1_1,acc_drain)/abstract \
		LIB_NEW_DIR=$(call LAYOUT_1_2,acc_drain)/abstract LIB_CELL=acc_drain LIB_OUT=$(MASK_BUILD)/lib_acc_drain

# Release 1.3

# Release 1.3 keeps every layout, netlist and view of release 1.2 and signs it off again with each
# memory's power counted once (flow/power.mk). Its drain's views are written from its own run's
# parasitics, which are release 1.2's.
SIGNOFF_1_3 := build/signoff_1_3

.PHONY: signoff-1_3 $(addprefix signoff-1_3-,acc_slice acc_drain huia_acc)

signoff-1_3-acc_drain: $(SYNTH_1_2)/acc_drain/synth.v $(POWER_VIEWS)
	$(MAKE) --no-print-directory metal-eco
	$(SIGNOFF) run signoff/acc_drain_1_3.toml -j $(THREADS) --out $(SIGNOFF_1_3)/acc_drain
	$(MAKE) --no-print-directory abstract-1_2-acc_drain ABSTRACT_SIGNOFF=$(SIGNOFF_1_3)

signoff-1_3-acc_slice: $(POWER_VIEWS)
	$(MAKE) --no-print-directory slice-layout-1_2
	mkdir -p $(SIGNOFF_1_3)
	$(SIGNOFF) run signoff/acc_slice_1_3.toml -j $(THREADS) --out $(SIGNOFF_1_3)/acc_slice

signoff-1_3-huia_acc: signoff-1_3-acc_drain signoff-1_3-acc_slice
	$(MAKE) --no-print-directory strip-1_2
	$(MAKE) --no-print-directory bump-sources-check BUMP_DEF=$(call LAYOUT_1_2,huia_acc)/final.def
	$(SIGNOFF) run signoff/huia_acc_1_3.toml -j $(THREADS) --only parasitics --out $(SIGNOFF_1_3)/huia_acc
	$(MAKE) --no-print-directory handoff RELEASE=1_3
	$(SIGNOFF) run signoff/huia_acc_1_3.toml -j $(THREADS) --out $(SIGNOFF_1_3)/huia_acc

signoff-1_3: signoff-1_3-huia_acc

# Release 1.4

# Release 1.4 lays the top out again from its mended RTL, around the partitions of release 1.3 (release
# 1.1's slice and release 1.2's drain), whose sign-off runs of 1.3 it takes as they are. The top's flow
# runs in a layout folder of its own, whose partition folders hold those releases' views, floorplans
# and GDS, so that release 1.1's top stays as the start built it. Release 1.3's strip and its targets
# above stay for the record and run at commit b6bb755.
SYNTH_1_4 := build/synth_1_4
SIGNOFF_1_4 := build/signoff_1_4
LAYOUT_1_4 := $(LAYOUT_ROOT)/build/layout_1_4
LAYOUT_RELEASE_1_4 = $(LAYOUT_BUILD)/$(1)/release_1_4
PARTITION_RELEASE_1_4 := acc_slice:release_1_1 acc_drain:release_1_2

.PHONY: partitions-1_4 layout-1_4 signoff-1_4 signoff-1_4-huia_acc

# Partition folders of the top's flow, and each partition's release 1.4 folder as a link to its own
partitions-1_4:
	$(foreach part,$(PARTITION_RELEASE_1_4),\
		mkdir -p $(LAYOUT_1_4)/$(word 1,$(subst :, ,$(part))); \
		ln -sfn $(LAYOUT_BUILD)/$(word 1,$(subst :, ,$(part)))/$(word 2,$(subst :, ,$(part)))/abstract \
			$(LAYOUT_1_4)/$(word 1,$(subst :, ,$(part)))/abstract; \
		ln -sfn $(LAYOUT_BUILD)/$(word 1,$(subst :, ,$(part)))/$(word 2,$(subst :, ,$(part)))/final.gds \
			$(LAYOUT_1_4)/$(word 1,$(subst :, ,$(part)))/final.gds; \
		ln -sfn $(LAYOUT_BUILD)/$(word 1,$(subst :, ,$(part)))/floorplan $(LAYOUT_1_4)/$(word 1,$(subst :, ,$(part)))/floorplan; \
		ln -sfn $(word 2,$(subst :, ,$(part))) $(call LAYOUT_RELEASE_1_4,$(word 1,$(subst :, ,$(part))));)

# The top's flow in its own folder: placement to route, the repair on the extracted layout, then the
# spare clusters and the GDS with the partitions merged. Its thread count is fixed, so that the layout
# repeats exactly.
TOP_1_4_THREADS := 8
TOP_1_4_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(LAYOUT_1_4) STAMP_DIR=build/stamps_1_4 \
	LAYOUT_THREADS=$(TOP_1_4_THREADS) \
	LAYOUT_NETLIST_huia_acc=$(LAYOUT_ROOT)/$(SYNTH_1_4)/huia_acc/synth.v \
	SPARE_GDS_huia_acc="$(LAYOUT_1_4)/acc_slice/final.gds $(LAYOUT_1_4)/acc_drain/final.gds"

layout-1_4: $(SYNTH_1_4)/huia_acc/synth.v
	$(MAKE) --no-print-directory partitions-1_4
	$(TOP_1_4_MAKE) top-layout
	$(TOP_1_4_MAKE) top-eco
	$(TOP_1_4_MAKE) spare-huia_acc
	mkdir -p $(call LAYOUT_RELEASE_1_4,huia_acc)
	cp $(LAYOUT_1_4)/huia_acc/release_1_1/final.def $(LAYOUT_1_4)/huia_acc/release_1_1/final.gds \
		$(LAYOUT_1_4)/huia_acc/release_1_1/routed.png $(call LAYOUT_RELEASE_1_4,huia_acc)/

# The strip's parasitics come first from a run of their own, for the hand-off views that the whole
# run then compares with the committed ones. The partitions' runs are release 1.3's.
signoff-1_4-huia_acc: layout-1_4
	$(MAKE) --no-print-directory bump-sources-check BUMP_DEF=$(call LAYOUT_RELEASE_1_4,huia_acc)/final.def
	mkdir -p $(SIGNOFF_1_4)
	ln -sfn ../signoff_1_3/acc_slice $(SIGNOFF_1_4)/acc_slice
	ln -sfn ../signoff_1_3/acc_drain $(SIGNOFF_1_4)/acc_drain
	$(SIGNOFF) run signoff/huia_acc_1_4.toml -j $(THREADS) --only parasitics --out $(SIGNOFF_1_4)/huia_acc
	$(MAKE) --no-print-directory handoff RELEASE=1_4
	$(SIGNOFF) run signoff/huia_acc_1_4.toml -j $(THREADS) --out $(SIGNOFF_1_4)/huia_acc

signoff-1_4: signoff-1_3-acc_drain signoff-1_3-acc_slice
	$(MAKE) --no-print-directory signoff-1_4-huia_acc

# The own checks of the top's floorplan and spare clusters read the top's flow folder of release 1.4
SPARE_START_huia_acc = $(if $(filter 1_4,$(RELEASE)),$(LAYOUT_1_4)/huia_acc/final.def)

.PHONY: check-floorplan-top-1_4
check-floorplan-top-1_4:
	$(TOP_1_4_MAKE) check-floorplan-huia_acc

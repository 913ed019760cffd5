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

# Hand-off views of the strip

HANDOFF := build/handoff
HANDOFF_LEVELS := acc_slice acc_drain
# The variant whose DEF the level's final.def is: the ECO round's where it ran, else the flow's
handoff_variant = $$(if cmp -s $(call level_variant,$(1),eco)/6_final.def $(LAYOUT_BUILD)/$(1)/final.def; \
	then echo $(call level_variant,$(1),eco); else echo $(call level_results,$(1)); fi)

.PHONY: handoff top-abstract

# Views of the routed top, one corner a session. The abstract and the clock insertion come from the
# routed database; the timing view from the flat netlists of all three levels and the sign-off's
# parasitics of that corner, as flat timing reads them, so that its arcs do not pass through the
# partitions' views. The guard band then widens every check and early clock-to-output time: port by
# port, the view otherwise read up to 0.7 ps optimistic for setup, 1.2 ps for the early
# clock-to-output times and 1.8 ps for hold against flat timing (doc/integration.rst, Timing views).
VIEW_GUARD ?= 1.5
VIEW_HOLD_GUARD ?= 2.5
VIEW_CORNERS := slow fast typical
strip_view_run = env $(call flat_env,$(1),func) VIEW_OUT=$(abspath $(TOP_DIR))/abstract/$(TOP_LEVEL)_$(1)_model.lib \
	$(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/strip_view.tcl \
	> $(TOP_DIR)/abstract/strip_view_$(1).log 2>&1 || { grep -h "FAIL" $(TOP_DIR)/abstract/strip_view_$(1).log; exit 1; }; \
	grep -h "^strip_view: $(1): " $(TOP_DIR)/abstract/strip_view_$(1).log; \
	python3 scripts/view_guard.py --guard $(VIEW_GUARD) --hold-guard $(VIEW_HOLD_GUARD) --view $(TOP_DIR)/abstract/$(TOP_LEVEL)_$(1)_model.lib \
		--out $(TOP_DIR)/abstract/$(TOP_LEVEL)_$(1).lib || exit 1;

top_abstract_run = $(call layout_make,huia_acc,RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl \
	ABSTRACT_CORNER=$(1) ABSTRACT_TIMING=no \
	ABSTRACT_SPEF=$(abspath $(FLAT_SIGNOFF))/huia_acc/parasitics/$(FLAT_CORNER_$(1)).spef \
	ABSTRACT_DB=$(call handoff_variant,huia_acc)/6_final.odb RUN_LOG_NAME_STEM=7_abstract_$(1) run)

top-abstract: $(LAYOUT_BUILD)/huia_acc/final.def
	$(call top_abstract_run,slow)
	$(call top_abstract_run,fast)
	$(call top_abstract_run,typical)
	rm -f $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/abstract/$(TOP_LEVEL)_$(corner).lib)
	@$(foreach corner,$(VIEW_CORNERS),$(call strip_view_run,$(corner)))

# Collect the views, the constraints, the pin order, the budget table and the timing reports
handoff: top-abstract
	mkdir -p $(HANDOFF)/timing
	cp $(LAYOUT_BUILD)/huia_acc/final.gds $(HANDOFF)/huia_acc.gds
	cp $(LAYOUT_BUILD)/huia_acc/abstract/huia_acc.lef $(HANDOFF)/huia_acc.lef
	cp $(call handoff_variant,huia_acc)/6_final.v $(HANDOFF)/huia_acc.v
	for level in huia_acc $(HANDOFF_LEVELS); do \
		for corner in slow fast typical; do \
			cp $(LAYOUT_BUILD)/$$level/abstract/$${level}_$$corner.lib $(LAYOUT_BUILD)/$$level/abstract/$${level}_$$corner.spef $(HANDOFF)/; \
		done; \
	done
	for level in $(HANDOFF_LEVELS); do \
		cp $(call handoff_variant,$$level)/6_final.v $(HANDOFF)/$$level.v; \
		cp $(LAYOUT_BUILD)/$$level/abstract/$$level.lef $(HANDOFF)/; \
	done
	cp constraints/huia_acc_func.sdc constraints/huia_acc_shift.sdc $(HANDOFF)/
	python3 scripts/pin_order.py $(LAYOUT_BUILD)/huia_acc/final.def $(HANDOFF)/huia_acc_pins.csv
	$(MAKE) --no-print-directory flat-timing FLAT_REPORTS=$(HANDOFF)/timing
	python3 scripts/budget_table.py $(foreach level,huia_acc $(HANDOFF_LEVELS),--level $(level)=signoff/$(level).toml) \
		$(foreach mode,func shift,$(foreach corner,slow fast,--reference $(HANDOFF)/timing/flat_timing_$(mode)_$(corner).log)) \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,\
			--insertion $(LAYOUT_BUILD)/$(level)/abstract/$(level)_$(corner)_insertion.txt)) \
		--out $(HANDOFF)/budgets.csv
	@echo "handoff: views in $(HANDOFF)"

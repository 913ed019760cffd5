# Hand-off views of the strip

HANDOFF := build/handoff
HANDOFF_LEVELS := acc_slice acc_drain
# The variant whose DEF the level's final.def is: the ECO round's where it ran, else the flow's
handoff_variant = $$(if cmp -s $(call level_variant,$(1),eco)/6_final.def $(LAYOUT_BUILD)/$(1)/final.def; \
	then echo $(call level_variant,$(1),eco); else echo $(call level_results,$(1)); fi)

.PHONY: handoff top-abstract

# Views of the routed top, one corner a session, on the sign-off's parasitics of that corner, so that the
# view and flat timing read the same wires
top-abstract: $(LAYOUT_BUILD)/huia_acc/final.def
	$(call layout_make,huia_acc,RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl ABSTRACT_CORNER=slow \
		ABSTRACT_SPEF=$(abspath $(FLAT_SIGNOFF))/huia_acc/parasitics/SS.spef \
		ABSTRACT_DB=$(call handoff_variant,huia_acc)/6_final.odb RUN_LOG_NAME_STEM=7_abstract_slow run)
	$(call layout_make,huia_acc,RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl ABSTRACT_CORNER=fast \
		ABSTRACT_SPEF=$(abspath $(FLAT_SIGNOFF))/huia_acc/parasitics/FF.spef \
		ABSTRACT_DB=$(call handoff_variant,huia_acc)/6_final.odb RUN_LOG_NAME_STEM=7_abstract_fast run)
	$(call layout_make,huia_acc,RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl ABSTRACT_CORNER=typical \
		ABSTRACT_SPEF=$(abspath $(FLAT_SIGNOFF))/huia_acc/parasitics/TT.spef \
		ABSTRACT_DB=$(call handoff_variant,huia_acc)/6_final.odb RUN_LOG_NAME_STEM=7_abstract_typical run)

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

# Release 1.1

# Release 1.1 is release 1.0's routed layout of every level with spare-cell clusters, signed off by
# configurations of its own (signoff/LEVEL_1_1.toml). Release 1.0's stages and configurations stay as
# they are, so make signoff rebuilds 1.0 first and then derives 1.1 from its databases.
SIGNOFF_1_1 := build/signoff_1_1
LAYOUT_1_1 = $(LAYOUT_BUILD)/$(1)/release_1_1

.PHONY: signoff-1_1 $(addprefix signoff-1_1-,$(LEVELS)) abstract-1_1-acc_slice abstract-1_1-acc_drain views

# Partition sign-off, then the partition's views from that run's parasitics, one corner a session
define release_1_1_partition
signoff-1_1-$(1): spare-$(1)
	$$(SIGNOFF) run signoff/$(1)_1_1.toml -j $$(THREADS) --out $(SIGNOFF_1_1)/$(1)
	$(MAKE) --no-print-directory abstract-1_1-$(1)

abstract-1_1-$(1):
	$(foreach corner,slow:SS fast:FF typical:TT,\
		$(call layout_make,$(1),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl \
			ABSTRACT_CORNER=$(word 1,$(subst :, ,$(corner))) \
			ABSTRACT_SPEF=$(LAYOUT_ROOT)/$(SIGNOFF_1_1)/$(1)/parasitics/$(word 2,$(subst :, ,$(corner))).spef \
			ABSTRACT_DB=$(call level_variant,$(1),spare)/6_final.odb LAYOUT_LEVEL_DIR=$(call LAYOUT_1_1,$(1)) \
			RUN_LOG_NAME_STEM=7_abstract_1_1_$(word 1,$(subst :, ,$(corner))) run);)
	@if cmp -s $(call LAYOUT_1_1,$(1))/abstract/$(1).lef $(LAYOUT_BUILD)/$(1)/abstract/$(1).lef; then \
		echo "abstract-1_1-$(1): the LEF equals release 1.0's"; \
	else echo "abstract-1_1-$(1): FAIL: the LEF differs from release 1.0's, on which the top was laid out"; exit 1; fi
endef
$(foreach level,acc_slice acc_drain,$(eval $(call release_1_1_partition,$(level))))

# The top's spare cells on its routed 1.0 database, with the 1.1 partitions merged into its GDS. Its
# hand-off views read the sign-off's parasitics, and the whole sign-off run compares them with the
# committed ones (views/), so the parasitics come first from a run of their own into the same folder.
signoff-1_1-huia_acc: signoff-1_1-acc_slice signoff-1_1-acc_drain
	$(MAKE) --no-print-directory spare-huia_acc
	$(MAKE) --no-print-directory bump-sources-check BUMP_DEF=$(call LAYOUT_1_1,huia_acc)/final.def
	$(SIGNOFF) run signoff/huia_acc_1_1.toml -j $(THREADS) --only parasitics --out $(SIGNOFF_1_1)/huia_acc
	$(MAKE) --no-print-directory handoff
	$(SIGNOFF) run signoff/huia_acc_1_1.toml -j $(THREADS) --out $(SIGNOFF_1_1)/huia_acc

signoff-1_1: signoff-1_1-huia_acc

# Copy the hand-off's text views into views/, where they are committed
VIEW_FILES := huia_acc.lef huia_acc_slow.lib huia_acc_fast.lib huia_acc_typical.lib \
	$(foreach mode,func shift,$(foreach corner,slow fast,huia_acc_$(mode)_$(corner).sdc)) huia_acc_pins.csv budgets.csv

views:
	$(foreach file,$(VIEW_FILES),cp $(HANDOFF)/$(file) views/$(file);)
	@echo "views: $(words $(VIEW_FILES)) views copied from $(HANDOFF)"

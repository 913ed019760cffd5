# Power views of the kit's memories

# The kit's Liberty of each memory gives the energy of every clock edge, whether the memory is accessed or
# not, and the sign-off adds the specification's estimate (power.macro_mw) to it. Each view is the kit's
# Liberty with the memory's internal power groups removed, so that the estimate is counted alone.
POWER_VIEW_DIR := build/power_views
POWER_VIEW_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_VIEW_MACROS := fakeregfile_128x64 fakeram_256x64
POWER_VIEWS := $(foreach macro,$(POWER_VIEW_MACROS),$(POWER_VIEW_DIR)/$(macro).lib)
POWER_VIEW_CASES := $(POWER_VIEW_DIR)/cases

.PHONY: power-views power-view-check test-power-view

$(foreach macro,$(POWER_VIEW_MACROS),$(eval $(call content_stamp,power_view_$(macro),$(POWER_VIEW_KIT)/$(macro).lib scripts/power_view.py)))

$(POWER_VIEW_DIR)/%.lib: $(call stamp,power_view_%)
	python3 scripts/power_view.py write $(POWER_VIEW_KIT)/$*.lib $@

power-views: $(POWER_VIEWS)

# Each view against the kit's Liberty: every group and attribute but the internal power
power-view-check: $(POWER_VIEWS)
	@failed=0; \
	for macro in $(POWER_VIEW_MACROS); do \
		python3 scripts/power_view.py check $(POWER_VIEW_KIT)/$$macro.lib $(POWER_VIEW_DIR)/$$macro.lib || failed=1; \
	done; \
	exit $$failed

# Bad views that the check must refuse: a delay changed, an arc dropped, and the kit's own file
power_view_case = python3 scripts/power_view.py check $(POWER_VIEW_KIT)/$(1).lib $(2) > $(POWER_VIEW_CASES)/$(3).log 2>&1

test-power-view: $(POWER_VIEWS)
	mkdir -p $(POWER_VIEW_CASES)
	@echo "test-power-view: views against the kit"
	$(MAKE) --no-print-directory power-view-check
	@for macro in $(POWER_VIEW_MACROS); do \
		python3 tests/cases/power_view/bad_views.py $(POWER_VIEW_DIR)/$$macro.lib $(POWER_VIEW_CASES)/$$macro; \
	done
	@echo "test-power-view: clock-to-output delay 1 ps longer"
	! $(call power_view_case,fakeregfile_128x64,$(POWER_VIEW_CASES)/fakeregfile_128x64/delay_changed.lib,delay_changed)
	grep -q "power_view: FAIL: delay_changed.lib: differs from the kit: .* bus(rdata_out) / timing() / cell_rise(.*) / values" \
		$(POWER_VIEW_CASES)/delay_changed.log
	@echo "test-power-view: hold arc dropped"
	! $(call power_view_case,fakeram_256x64,$(POWER_VIEW_CASES)/fakeram_256x64/arc_dropped.lib,arc_dropped)
	grep -q "power_view: FAIL: arc_dropped.lib: differs from the kit: .* only the kit has group timing()" \
		$(POWER_VIEW_CASES)/arc_dropped.log
	@echo "test-power-view: the kit's Liberty, internal power kept"
	! $(call power_view_case,fakeregfile_128x64,$(POWER_VIEW_KIT)/fakeregfile_128x64.lib,internal_kept)
	grep -q "power_view: FAIL: fakeregfile_128x64.lib: .* keeps 9 internal_power groups" $(POWER_VIEW_CASES)/internal_kept.log
	@echo "test-power-view: 4 passed, 0 failed"

# Metal-only patch of release 1.2 on release 1.1's routed drain

METAL_LEVEL := acc_drain
METAL_RESULTS := $(call level_variant,$(METAL_LEVEL),metal)
METAL_START := $(call level_variant,$(METAL_LEVEL),spare)
METAL_RELEASE := $(LAYOUT_BUILD)/$(METAL_LEVEL)/release_1_2

# The patch's nets keep to the lowest routing layers that close, so that the upper masks stay.
# The router's result follows its thread count, so that is pinned.
METAL_THREADS := 4
METAL_SETTINGS := ECO_LANES=4 ECO_SLOTS=7 ECO_ROUTING_LAYERS=M2-M3 NUM_CORES=$(METAL_THREADS)

.PHONY: metal-eco

$(eval $(call content_stamp,metal_eco,flow/scripts/metal_eco.tcl flow/metal.mk $(METAL_START)/6_final.odb))

# Patch release 1.1's final database, then write the variant's final report and GDS
$(METAL_RELEASE)/final.def: $(call stamp,metal_eco)
	mkdir -p $(METAL_RESULTS) $(METAL_RELEASE)
	rm -f $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_START)/1_2_yosys.v $(METAL_START)/1_2_yosys.sdc $(METAL_RESULTS)/
	$(call layout_make,$(METAL_LEVEL),FLOW_VARIANT=metal RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_metal ECO_START=$(METAL_START)/6_final.odb $(METAL_SETTINGS) run)
	test -f $(METAL_RESULTS)/6_1_fill.odb
	$(call layout_make,$(METAL_LEVEL),FLOW_VARIANT=metal do-6_report do-gds)
	cp $(METAL_RESULTS)/6_final.gds $(METAL_RELEASE)/final.gds
	cp $(METAL_RESULTS)/used_spares.txt $(METAL_RELEASE)/
	cp $(METAL_RESULTS)/6_final.def $@
	$(MAKE) --no-print-directory picture-$(METAL_LEVEL) LAYOUT_PICTURE_DEF=$@ LAYOUT_PICTURE_PNG=$(METAL_RELEASE)/routed.png

$(METAL_RELEASE)/final.gds: $(METAL_RELEASE)/final.def ;

metal-eco: $(METAL_RELEASE)/final.def


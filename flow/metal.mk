# Metal-only patch of release 1.2 on release 1.1's routed drain

METAL_LEVEL := acc_drain
METAL_RESULTS := $(call level_variant,$(METAL_LEVEL),metal)
METAL_START := $(call level_variant,$(METAL_LEVEL),spare)
METAL_RELEASE := $(LAYOUT_BUILD)/$(METAL_LEVEL)/release_1_2

# The patch's wires keep to the lowest routing layers, M2 and M3, with the vias onto the pins; every
# other layer keeps release 1.1's shapes. The router's result follows its thread count, so that is pinned.
METAL_THREADS := 4
METAL_FREE_LAYERS := M1,V1,M2,V2,M3
METAL_SETTINGS := ECO_LANES=4 ECO_SLOTS=7 ECO_ROUTING_LAYERS=M2-M3 NUM_CORES=$(METAL_THREADS)
METAL_LEFS := $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS_$(METAL_LEVEL))
METAL_WIRES := python3 flow/scripts/metal_wires.py
METAL_WIRES_ARGS := --edits $(METAL_RESULTS)/metal_edits.txt --free-layers $(METAL_FREE_LAYERS) --lef $(METAL_LEFS)
METAL_LOGS := $(LAYOUT_BUILD)/$(METAL_LEVEL)/logs/asap7/$(METAL_LEVEL)/metal

.PHONY: metal-eco

$(eval $(call content_stamp,metal_eco,flow/scripts/metal_eco.tcl flow/scripts/metal_wires.py \
	flow/scripts/metal_route.tcl flow/scripts/metal_finish.tcl flow/metal.mk $(METAL_START)/6_final.odb))

# Patch release 1.1's final database: connect the spares (metal_eco.tcl), take the wire off the pins
# that left their nets (cut), route the new connections on M2 and M3 in a scratch copy in which every
# other wire is held (metal_route.tcl), add that wiring to the patched DEF (splice), check and time the
# result (metal_finish.tcl), then write the variant's final report and GDS
$(METAL_RELEASE)/final.def: $(call stamp,metal_eco)
	mkdir -p $(METAL_RESULTS) $(METAL_RELEASE) $(METAL_LOGS)
	rm -f $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/metal_*
	cp $(METAL_START)/1_2_yosys.v $(METAL_START)/1_2_yosys.sdc $(METAL_RESULTS)/
	$(call layout_make,$(METAL_LEVEL),FLOW_VARIANT=metal RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_metal ECO_START=$(METAL_START)/6_final.odb $(METAL_SETTINGS) run)
	$(METAL_WIRES) cut --def $(METAL_RESULTS)/metal_edits.def --out $(METAL_RESULTS)/metal_cut.def \
		--targets $(METAL_RESULTS)/metal_targets.txt $(METAL_WIRES_ARGS) > $(METAL_LOGS)/6_0_metal_cut.log 2>&1 \
		|| { cat $(METAL_LOGS)/6_0_metal_cut.log; exit 1; }
	cat $(METAL_LOGS)/6_0_metal_cut.log
	$(call layout_make,$(METAL_LEVEL),FLOW_VARIANT=metal RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/metal_route.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_route METAL_CUT_DEF=$(METAL_RESULTS)/metal_cut.def \
		METAL_EDITS=$(METAL_RESULTS)/metal_edits.txt METAL_TARGETS=$(METAL_RESULTS)/metal_targets.txt \
		METAL_ROUTED_DEF=$(METAL_RESULTS)/metal_routed.def $(METAL_SETTINGS) run)
	$(METAL_WIRES) splice --def $(METAL_RESULTS)/metal_cut.def --routed $(METAL_RESULTS)/metal_routed.def \
		--out $(METAL_RESULTS)/metal_final.def $(METAL_WIRES_ARGS) > $(METAL_LOGS)/6_0_metal_splice.log 2>&1 \
		|| { cat $(METAL_LOGS)/6_0_metal_splice.log; exit 1; }
	cat $(METAL_LOGS)/6_0_metal_splice.log
	$(call layout_make,$(METAL_LEVEL),FLOW_VARIANT=metal RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/metal_finish.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_finish METAL_FINAL_DEF=$(METAL_RESULTS)/metal_final.def $(METAL_SETTINGS) run)
	test -f $(METAL_RESULTS)/6_1_fill.odb
	$(call layout_make,$(METAL_LEVEL),FLOW_VARIANT=metal do-6_report do-gds)
	cp $(METAL_RESULTS)/6_final.gds $(METAL_RELEASE)/final.gds
	cp $(METAL_RESULTS)/used_spares.txt $(METAL_RELEASE)/
	cp $(METAL_RESULTS)/6_final.def $@
	$(MAKE) --no-print-directory picture-$(METAL_LEVEL) LAYOUT_PICTURE_DEF=$@ LAYOUT_PICTURE_PNG=$(METAL_RELEASE)/routed.png

$(METAL_RELEASE)/final.gds: $(METAL_RELEASE)/final.def ;

metal-eco: $(METAL_RELEASE)/final.def

# The wiring steps on small hand-written cases, the bad ones among them
METAL_CASES := tests/cases/metal_wires
METAL_CASE_DIR := build/metal_cases
METAL_CASE_ARGS := --edits $(METAL_CASES)/edits.txt --lef $(LAYOUT_TECH_LEF) $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: test-metal-wires
test-metal-wires:
	mkdir -p $(METAL_CASE_DIR)
	$(METAL_WIRES) cut --def $(METAL_CASES)/layout.def --out $(METAL_CASE_DIR)/cut.def \
		--targets $(METAL_CASE_DIR)/targets.txt $(METAL_CASE_ARGS) > $(METAL_CASE_DIR)/cut.log
	grep -q "^target n1 M2 567 135$$" $(METAL_CASE_DIR)/targets.txt
	! grep -q "1107 135" $(METAL_CASE_DIR)/cut.def
	grep -q "NEW M1 ( 567 135 ) VIA12" $(METAL_CASE_DIR)/cut.def
	@echo "test-metal-wires: cut takes the wire off the moved pin and the dead ends behind it"
	! $(METAL_WIRES) cut --def $(METAL_CASES)/layout.def --out $(METAL_CASE_DIR)/held.def \
		--targets $(METAL_CASE_DIR)/held.txt --free-layers M1,V1 $(METAL_CASE_ARGS) > $(METAL_CASE_DIR)/cut_held.log
	grep -q "FAIL: net n1: .* lies on a held layer" $(METAL_CASE_DIR)/cut_held.log
	@echo "test-metal-wires: cut fails where a held layer would change"
	$(METAL_WIRES) splice --def $(METAL_CASE_DIR)/cut.def --routed $(METAL_CASES)/routed.def \
		--out $(METAL_CASE_DIR)/spliced.def $(METAL_CASE_ARGS) > $(METAL_CASE_DIR)/splice.log
	grep -q "NEW M2 ( 567 135 ) ( 1107 \* )" $(METAL_CASE_DIR)/spliced.def
	! grep -q "405 135" $(METAL_CASE_DIR)/spliced.def
	@echo "test-metal-wires: splice joins the branch and cuts back wire along the old wire"
	! $(METAL_WIRES) splice --def $(METAL_CASE_DIR)/cut.def --routed $(METAL_CASES)/routed_open.def \
		--out $(METAL_CASE_DIR)/open.def $(METAL_CASE_ARGS) > $(METAL_CASE_DIR)/splice_open.log
	grep -q "FAIL: net n1: u_new A is not joined" $(METAL_CASE_DIR)/splice_open.log
	@echo "test-metal-wires: splice fails on a branch that does not reach the net"
	! $(METAL_WIRES) splice --def $(METAL_CASE_DIR)/cut.def --routed $(METAL_CASES)/routed_held.def \
		--out $(METAL_CASE_DIR)/held.def $(METAL_CASE_ARGS) > $(METAL_CASE_DIR)/splice_held.log
	grep -q "FAIL: net n1: the router drew .* on a held layer" $(METAL_CASE_DIR)/splice_held.log
	@echo "test-metal-wires: splice fails on a branch on a held layer"
	@echo "test-metal-wires: PASS"

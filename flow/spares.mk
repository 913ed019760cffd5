# Spare cell clusters of release 1.1

SPARE_LEVELS := acc_slice acc_drain huia_acc
SPARE_RELEASE = $(LAYOUT_BUILD)/$(1)/release_1_1
SPARE_RESULTS = $(call level_variant,$(1),spare)

# Cluster mix: kind, cell, count and the tie of every input.
# The kit has no two-input mux, so AO22 with one of the spare inverters on its select stands in.
SPARE_MIX := inv:INVx1_ASAP7_75t_R:2:lo buf:BUFx2_ASAP7_75t_R:1:lo \
	nand2:NAND2x1_ASAP7_75t_R:2:hi nor2:NOR2x1_ASAP7_75t_R:2:lo \
	aoi21:AOI21x1_ASAP7_75t_R:1:hi oai21:OAI21x1_ASAP7_75t_R:1:lo aoi22:AOI22x1_ASAP7_75t_R:1:hi \
	ao22:AO22x1_ASAP7_75t_R:1:hi xor2:XOR2x2_ASAP7_75t_R:1:lo flop:SDFHx1_ASAP7_75t_R:1:lo
SPARE_TIES := SPARE_TIE_HIGH=TIEHIx1_ASAP7_75t_R SPARE_TIE_HIGH_PIN=H SPARE_TIE_LOW=TIELOx1_ASAP7_75t_R SPARE_TIE_LOW_PIN=L
SPARE_REGISTER_PATTERN := ^(SDF|DFF)

# Reach of a cluster, in um of Manhattan distance from each register and port pin.
# The top's logic sits in channels 10.4 um wide and 94.8 um tall: a cluster halfway up a channel reaches
# its far corners at 47.4 + 5.2 um.
SPARE_DISTANCE_acc_slice := 25
SPARE_DISTANCE_acc_drain := 25
SPARE_DISTANCE_huia_acc := 55
SPARE_PLAN_MARGIN := 2

# Utilization bounds of the partitions
SPARE_UTILIZATION_acc_slice := 52
SPARE_UTILIZATION_acc_drain := 56

# The top's GDS takes the partitions' layouts of this release
SPARE_GDS_acc_slice :=
SPARE_GDS_acc_drain :=
SPARE_GDS_huia_acc := $(foreach level,acc_slice acc_drain,$(call SPARE_RELEASE,$(level))/final.gds)

SPARE_CHECK_DIR := build/spare/checks
SPARE_CHECK_LAYOUT = $(LAYOUT_BUILD)/$(1)/$(patsubst %/,%,$(or $(RELEASE_DIR),release_1_1/))
SPARE_PICTURE_WIDTH_acc_slice := 800
SPARE_PICTURE_WIDTH_acc_drain := 800
SPARE_PICTURE_WIDTH_huia_acc := 1600

.PHONY: $(addprefix spare-,$(SPARE_LEVELS)) $(addprefix spare-check-,$(SPARE_LEVELS)) $(addprefix spare-picture-,$(SPARE_LEVELS)) \
	test-spare-check

# Stamp of files and settings in a level's spare folder: level, name, files, settings
define spare_stamp
$(call SPARE_RESULTS,$(1))/$(2).sha256: FORCE | $(3)
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(3); echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

define spare_level

# Spares and ties on 1.0's final layout, as the variant spare
SPARE_SETTINGS_$(1) := SPARE_MIX='$(SPARE_MIX)' $(SPARE_TIES) SPARE_REGISTER_PATTERN='$(SPARE_REGISTER_PATTERN)' \
	SPARE_DISTANCE=$(SPARE_DISTANCE_$(1)) SPARE_PLAN_MARGIN=$(SPARE_PLAN_MARGIN)
$(call spare_stamp,$(1),script,$(LAYOUT_ROOT)/flow/scripts/spare_cells.tcl,$$(SPARE_SETTINGS_$(1)))
$(call SPARE_RESULTS,$(1))/6_1_fill.odb: $(call level_variant,$(1),eco)/6_final.odb $(call SPARE_RESULTS,$(1))/script.sha256
	mkdir -p $(call SPARE_RESULTS,$(1))
	rm -f $$@
	cp $(call level_variant,$(1),eco)/1_2_yosys.v $(call level_variant,$(1),eco)/1_2_yosys.sdc $(call SPARE_RESULTS,$(1))/
	$(call layout_make,$(1),FLOW_VARIANT=spare RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/spare_cells.tcl \
		RUN_LOG_NAME_STEM=6_0_spare SPARE_START=$(call level_variant,$(1),eco)/6_final.odb $$(SPARE_SETTINGS_$(1)) run)
	test -f $$@

# Final report, GDS and picture of the release
$(call spare_stamp,$(1),merge,$(call SPARE_RESULTS,$(1))/6_1_fill.odb $(SPARE_GDS_$(1)),$(SPARE_GDS_$(1)))
$(call SPARE_RELEASE,$(1))/final.def: $(call SPARE_RESULTS,$(1))/merge.sha256
	mkdir -p $(call SPARE_RELEASE,$(1))
	$(call layout_make,$(1),FLOW_VARIANT=spare do-6_report do-gds \
		$(if $(SPARE_GDS_$(1)),ADDITIONAL_GDS="$(SPARE_GDS_$(1))"))
	cp $(call SPARE_RESULTS,$(1))/6_final.gds $(call SPARE_RELEASE,$(1))/final.gds
	cp $(call SPARE_RESULTS,$(1))/6_final.def $$@
	$(MAKE) --no-print-directory picture-$(1) LAYOUT_PICTURE_DEF=$$@ \
		LAYOUT_PICTURE_PNG=$(call SPARE_RELEASE,$(1))/routed.png

spare-$(1): $(call SPARE_RELEASE,$(1))/final.def

# Picture of the clusters among the registers and macros
spare-picture-$(1):
	python3 scripts/spare_picture.py --def $(call SPARE_CHECK_LAYOUT,$(1))/final.def $(addprefix --lef ,$(LAYOUT_PICTURE_LEFS_$(1))) \
		--width $(SPARE_PICTURE_WIDTH_$(1)) --out $(call SPARE_CHECK_LAYOUT,$(1))/spares.png \
		$(if $(wildcard $(call SPARE_CHECK_LAYOUT,$(1))/used_spares.txt),--used $(call SPARE_CHECK_LAYOUT,$(1))/used_spares.txt)

# Clusters, ties, reach and area of the release's layout against 1.0, with the spares that a fix uses
spare-check-$(1):
	python3 scripts/spare_check.py --def $(call SPARE_CHECK_LAYOUT,$(1))/final.def --start $(or $(SPARE_START_$(1)),$(LAYOUT_BUILD)/$(1)/final.def) \
		$(addprefix --lef ,$(LAYOUT_PICTURE_LEFS_$(1))) --distance $(SPARE_DISTANCE_$(1)) \
		$(addprefix --max-utilization ,$(SPARE_UTILIZATION_$(1))) \
		$(if $(wildcard $(call SPARE_CHECK_LAYOUT,$(1))/used_spares.txt),--used $(call SPARE_CHECK_LAYOUT,$(1))/used_spares.txt)
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_level,$(level))))

# The top's merge needs the partitions' GDS of this release
$(call SPARE_RELEASE,acc_slice)/final.gds: $(call SPARE_RELEASE,acc_slice)/final.def ;
$(call SPARE_RELEASE,acc_drain)/final.gds: $(call SPARE_RELEASE,acc_drain)/final.def ;

# Bad layouts that the spare check must refuse
SPARE_CASES := tests/cases/spares
SPARE_CASE_LEFS := $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS)
spare_case = python3 scripts/spare_check.py --def $(SPARE_CASES)/$(1).def $(addprefix --lef ,$(SPARE_CASE_LEFS)) \
	--distance 25 > $(SPARE_CHECK_DIR)/$(1).log 2>&1

test-spare-check:
	mkdir -p $(SPARE_CHECK_DIR)
	@echo "test-spare-check: clean clusters"
	$(call spare_case,clean)
	grep -q "spare_check: 0 failed" $(SPARE_CHECK_DIR)/clean.log
	@echo "test-spare-check: spare input on a functional net"
	! $(call spare_case,functional_input)
	grep -q "spare_check: FAIL: spare_c0_nand2_1 pin B is on net data_1, which no spare tie cell drives" $(SPARE_CHECK_DIR)/functional_input.log
	@echo "test-spare-check: spare output in use"
	! $(call spare_case,output_used)
	grep -q "spare_check: FAIL: spare_c0_inv_0 pin Y drives net data_1" $(SPARE_CHECK_DIR)/output_used.log
	@echo "test-spare-check: spare flop on a scan chain"
	! $(call spare_case,scan_chain)
	grep -q "spare_check: FAIL: spare_c0_flop_0 is on a scan chain: SI on net scan_1, QN drives net scan_2" $(SPARE_CHECK_DIR)/scan_chain.log
	@echo "test-spare-check: register group out of reach"
	! $(call spare_case,cluster_missing)
	grep -q "spare_check: FAIL: register u_far: [0-9.]* um to the nearest cluster, over 25" $(SPARE_CHECK_DIR)/cluster_missing.log
	@echo "test-spare-check: layout without spares"
	! $(call spare_case,no_spares)
	grep -q "spare_check: FAIL: no spare clusters" $(SPARE_CHECK_DIR)/no_spares.log
	@echo "test-spare-check: cells without their LEF"
	! python3 scripts/spare_check.py --def $(SPARE_CASES)/clean.def --lef $(LAYOUT_TECH_LEF) --distance 25 \
		> $(SPARE_CHECK_DIR)/no_cells.log 2>&1
	grep -q "spare_check: FAIL: cannot check: no cell in the LEF files" $(SPARE_CHECK_DIR)/no_cells.log
	@echo "test-spare-check: 7 passed, 0 failed"

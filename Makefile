# Huia-ACC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

# Content stamps
# A stamp is rewritten only when the content of its files changes, so a stage that depends on it
# redoes on new content and not on new dates.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha256

.PHONY: FORCE
FORCE:

# Stamp of a file list: name, files
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE | $(2)
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk

# Release whose runs the own checks and the hand-off read: 1_4, 1_3, 1_2, 1_1 or 1_0. Release 1.3 keeps
# release 1.2's layouts.
RELEASE ?= 1_4
RELEASE_LAYOUT := $(if $(filter 1_3,$(RELEASE)),1_2,$(RELEASE))
RELEASE_DIR := $(if $(filter 1_0,$(RELEASE_LAYOUT)),,release_$(RELEASE_LAYOUT)/)
FLAT_SIGNOFF ?= build/signoff$(if $(filter 1_0,$(RELEASE)),,_$(RELEASE))

-include flow/flow.mk
-include flow/power.mk
-include proofs/model.mk
-include flow/handoff.mk
-include flow/spares.mk
-include flow/start.mk
-include flow/release.mk
-include flow/metal.mk
-include flow/masks.mk
include scripts/verif.mk

LEVELS := acc_slice acc_drain huia_acc
SIGNOFF := signoff
PYTHON := python3
SYNTH_DIR := build/synth
CI_DIR := build/ci

RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_SLICE := $(wildcard rtl/slice/*.sv)
RTL_DRAIN := $(wildcard rtl/drain/*.sv)
RTL_TOP := $(wildcard rtl/top/*.sv)
RTL_ALL := $(RTL_COMMON) $(RTL_SLICE) $(RTL_DRAIN) $(RTL_TOP)

.PHONY: synth counts equiv bench signoff-ci early signoff vt-share vt-share-final help \
	$(addprefix synth-,$(LEVELS)) synth-drain5 \
	$(addprefix equiv-,$(LEVELS)) equiv-placed-acc_slice $(addprefix early-,$(LEVELS))

help:
	@echo "targets: synth counts vt-share equiv bench signoff-ci early signoff"

# Synthesis, one netlist per level
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

$(eval $(call content_stamp,synth_acc_slice,$(RTL_COMMON) $(RTL_SLICE) constraints/acc_slice_func.sdc $(SYNTH_SCRIPT)))
$(SYNTH_DIR)/acc_slice/synth.v: $(call stamp,synth_acc_slice)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) acc_slice $(SYNTH_DIR)/acc_slice 4 2>&1 | tee $(SYNTH_DIR)/acc_slice.log

$(eval $(call content_stamp,synth_acc_drain,$(RTL_COMMON) $(RTL_DRAIN) constraints/acc_drain_func.sdc $(SYNTH_SCRIPT)))
$(SYNTH_DIR)/acc_drain/synth.v: $(call stamp,synth_acc_drain)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) acc_drain $(SYNTH_DIR)/acc_drain 4 2>&1 | tee $(SYNTH_DIR)/acc_drain.log

$(eval $(call content_stamp,synth_huia_acc,$(RTL_ALL) constraints/huia_acc_func.sdc $(SYNTH_SCRIPT)))
$(SYNTH_DIR)/huia_acc/synth.v: $(call stamp,synth_huia_acc)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) huia_acc $(SYNTH_DIR)/huia_acc 4 2>&1 | tee $(SYNTH_DIR)/huia_acc.log

# Drain of release 1.2, the reference of its patched layout
$(eval $(call content_stamp,synth_1_2_acc_drain,$(RTL_COMMON) $(RTL_DRAIN) constraints/acc_drain_func.sdc $(SYNTH_SCRIPT)))
$(SYNTH_1_2)/acc_drain/synth.v: $(call stamp,synth_1_2_acc_drain)
	mkdir -p $(SYNTH_1_2)
	$(SYNTH_RUN) acc_drain $(SYNTH_1_2)/acc_drain 4 2>&1 | tee $(SYNTH_1_2)/acc_drain.log

# Top of release 1.4, from the mended RTL
$(eval $(call content_stamp,synth_1_4_huia_acc,$(RTL_ALL) constraints/huia_acc_func.sdc $(SYNTH_SCRIPT)))
$(SYNTH_1_4)/huia_acc/synth.v: $(call stamp,synth_1_4_huia_acc)
	mkdir -p $(SYNTH_1_4)
	$(SYNTH_RUN) huia_acc $(SYNTH_1_4)/huia_acc 4 2>&1 | tee $(SYNTH_1_4)/huia_acc.log

# The layout flow names the netlists by their full paths
$(abspath $(SYNTH_DIR))/%/synth.v: $(SYNTH_DIR)/%/synth.v ;

# Drain at five lanes, for the cell count only
synth-drain5: $(SYNTH_DIR)/acc_drain_lanes5/synth.v

$(eval $(call content_stamp,synth_acc_drain_lanes5,$(RTL_COMMON) $(RTL_DRAIN) constraints/acc_drain_func.sdc $(SYNTH_SCRIPT)))
$(SYNTH_DIR)/acc_drain_lanes5/synth.v: $(call stamp,synth_acc_drain_lanes5)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) acc_drain $(SYNTH_DIR)/acc_drain_lanes5 5 2>&1 | tee $(SYNTH_DIR)/acc_drain_lanes5.log

# Cell counts against the planned sizes
counts: synth synth-drain5
	$(PYTHON) scripts/count_cells.py $(addprefix --lib ,$(SYNTH_LIBS)) --level acc_slice --target 20000 $(SYNTH_DIR)/acc_slice/synth.v
	$(PYTHON) scripts/count_cells.py $(addprefix --lib ,$(SYNTH_LIBS)) --level acc_drain --target 18000 $(SYNTH_DIR)/acc_drain/synth.v
	$(PYTHON) scripts/count_cells.py $(addprefix --lib ,$(SYNTH_LIBS)) --level acc_drain --target 18000 $(SYNTH_DIR)/acc_drain_lanes5/synth.v
	$(PYTHON) scripts/count_cells.py $(addprefix --lib ,$(SYNTH_LIBS)) --level huia_acc --target 12000 $(SYNTH_DIR)/huia_acc/synth.v

# SLVT share of every level
vt-share: synth
	$(PYTHON) scripts/check_vt_share.py --limit 35 $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/synth.v)

# Equivalence of each synthesized netlist with its RTL
equiv: $(addprefix equiv-,$(LEVELS))

EQUIV_SOURCES_acc_slice := $(RTL_COMMON) $(RTL_SLICE)
EQUIV_SOURCES_acc_drain := $(RTL_COMMON) $(RTL_DRAIN)
EQUIV_SOURCES_huia_acc := $(RTL_ALL)

$(addprefix equiv-,$(LEVELS)): equiv-%: $(SYNTH_DIR)/%/synth.v
	$(call equiv_level,$*,$(SYNTH_DIR)/$*/synth.v,$(SYNTH_DIR)/$*/stages,$(SYNTH_DIR)/equiv/$*,$(EQUIV_SOURCES_$*),)

# Equivalence of the placed slice, scan chains stitched
OPENROAD ?= openroad
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PLACED_DEF_acc_slice := build/layout/acc_slice/placed.def
PLACED_LEFS_acc_slice := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

$(SYNTH_DIR)/placed/acc_slice.v: $(PLACED_DEF_acc_slice)
	mkdir -p $(dir $@)
	PLACED_LEFS="$(PLACED_LEFS_acc_slice)" PLACED_DEF=$< PLACED_NETLIST=$@ \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/placed_netlist.tcl

equiv-placed-acc_slice: $(SYNTH_DIR)/placed/acc_slice.v $(SYNTH_DIR)/acc_slice/synth.v
	$(call equiv_level,acc_slice,$<,$(SYNTH_DIR)/acc_slice/stages,$(SYNTH_DIR)/equiv/acc_slice_placed,$(EQUIV_SOURCES_acc_slice),yes)

# Testbench runs in the simulator
BENCH_TESTS := workload latency reset_core reset_fabric reset_both backpressure band_switch \
	end_slices registers collisions random read_clear saturation
BENCH_DIR := build/synth/bench

BENCH_FILES := tb/huia_tb_pkg.sv tb/huia_acc_tb.sv tb/bank_wait_monitor.sv

bench: $(RTL_ALL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	for test in $(BENCH_TESTS); do \
		echo "bench: $$test"; \
		$(SIM_RUN) $(RTL_ALL) tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv tb/models/icg_cell.sv \
			$(BENCH_FILES) --top huia_acc_tb --seed 1 +test=$$test +seed=1 > $(BENCH_DIR)/$$test.log 2>&1; \
		tail -n 1 $(BENCH_DIR)/$$test.log | grep -qx "BENCH PASS"; \
	done

# Configurations of releases 1.2 to 1.4 at each level; the slice of 1.2 is release 1.1's, and the
# partitions of 1.4 are those of 1.3
CONFIGS_1_2 := acc_slice_1_1 acc_drain_1_2 huia_acc_1_2
CONFIGS_1_3 := acc_slice_1_3 acc_drain_1_3 huia_acc_1_3
CONFIGS_1_4 := acc_slice_1_3 acc_drain_1_3 huia_acc_1_4

# Sign-off checks that CI runs
signoff-ci: power-views
	for config in $(CONFIGS_1_4); do \
		echo "signoff-ci: $$config"; \
		$(SIGNOFF) run signoff/$$config.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/$$config; \
	done

# Constraints of every level on its synthesized netlist
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(SYNTH_DIR)/%/synth.v power-views
	$(SIGNOFF) run signoff/$(filter $*_%,$(CONFIGS_1_4)).toml -j $(THREADS) --early $(SYNTH_DIR)/$*/synth.v --out $(SYNTH_DIR)/early_$*

# Whole sign-off from a clean checkout: release 1.1 rebuilt from its own commit (release 1.0 first,
# one sign-off run at a time), then release 1.2's drain patched into 1.1's databases and both partitions
# signed off as in release 1.3, then the top of release 1.4 laid out around them from the mended RTL and
# signed off with its hand-off views, then the project's own checks on release 1.4. Use make -k to see
# every failure.
OWN_CHECKS := flat-timing port-groups clock-report clock-slew hold-buffers ir-total ir-total-grid scan-shift x-check instance-coverage coverage-proofs \
	vt-share-final check-floorplan-acc_slice check-floorplan-acc_drain check-floorplan-top-1_4 \
	$(addprefix spare-check-,$(LEVELS)) test-spare-check mask-report test-mask-changes lib-compare-1_2 test-lib-compare test-metal-wires test-handoff-checks test-top-scripts \
	power-view-check test-power-view fabric-reset-cases core-reset-cases

signoff:
	$(MAKE) --no-print-directory start-1_1
	$(MAKE) --no-print-directory signoff-1_4
	$(MAKE) --no-print-directory $(OWN_CHECKS) view-check test-view-check

# SLVT share of the final netlists
vt-share-final:
	$(PYTHON) scripts/check_vt_share.py --limit 35 $(foreach level,$(LEVELS),$(FLAT_SIGNOFF)/$(level)/layout/final.v)

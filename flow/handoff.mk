# Hand-off views of the strip

HANDOFF := build/handoff
HANDOFF_LEVELS := acc_slice acc_drain
.PHONY: handoff top-abstract

# Timing views of the routed top, one corner a session, from the flat netlists of all three levels and
# the sign-off's parasitics of that corner, as flat timing reads them, so that their arcs do not pass
# through the partitions' views. The guard band then widens every check and early clock-to-output time:
# port by port, the view otherwise read up to 0.8 ps optimistic for setup and 1.7 ps for the early
# clock-to-output times on release 1.4's top (ahb_hrdata hold at FF), and 1.8 ps for hold on release
# 1.2's, against flat timing (doc/integration.rst, Timing views).
# The release's abstract comes from its routed DEF (scripts/strip_lef.py, below).
VIEW_GUARD ?= 2.0
VIEW_HOLD_GUARD ?= 2.5
VIEW_CORNERS := slow fast typical
HANDOFF_ABSTRACT ?= $(TOP_DIR)/$(RELEASE_DIR)abstract
strip_view_run = env $(call flat_env,$(1),func) VIEW_OUT=$(abspath $(HANDOFF_ABSTRACT))/$(TOP_LEVEL)_$(1)_model.lib \
	$(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/strip_view.tcl \
	> $(HANDOFF_ABSTRACT)/strip_view_$(1).log 2>&1 || { grep -h "FAIL" $(HANDOFF_ABSTRACT)/strip_view_$(1).log; exit 1; }; \
	grep -h "^strip_view: $(1): " $(HANDOFF_ABSTRACT)/strip_view_$(1).log; \
	python3 scripts/view_guard.py --guard $(VIEW_GUARD) --hold-guard $(VIEW_HOLD_GUARD) \
		--view $(HANDOFF_ABSTRACT)/$(TOP_LEVEL)_$(1)_model.lib --out $(HANDOFF_ABSTRACT)/$(TOP_LEVEL)_$(1).lib || exit 1;

top-abstract:
	mkdir -p $(HANDOFF_ABSTRACT)
	rm -f $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_ABSTRACT)/$(TOP_LEVEL)_$(corner).lib)
	@$(foreach corner,$(VIEW_CORNERS),$(call strip_view_run,$(corner)))

# Inputs of the hand-off: the routed top, the strip's timing views, the partitions' views and the
# sign-off runs whose netlists and parasitics flat timing reads
HANDOFF_LAYOUT ?= $(patsubst %/,%,$(TOP_DIR)/$(RELEASE_DIR))
HANDOFF_DEF ?= $(HANDOFF_LAYOUT)/final.def
HANDOFF_GDS ?= $(HANDOFF_LAYOUT)/final.gds
HANDOFF_VIEWS_acc_slice ?= $(LAYOUT_BUILD)/acc_slice/$(RELEASE_DIR)abstract
HANDOFF_VIEWS_acc_drain ?= $(LAYOUT_BUILD)/acc_drain/$(RELEASE_DIR)abstract
HANDOFF_TIMING = $(HANDOFF)/timing

# Configurations whose port budgets the budget table takes
HANDOFF_CONFIGS = $(or $(CONFIGS_$(RELEASE)),$(CONFIGS_1_3))
HANDOFF_CONFIG_huia_acc = $(filter huia_acc_%,$(HANDOFF_CONFIGS))
HANDOFF_CONFIG_acc_slice = $(filter acc_slice_%,$(HANDOFF_CONFIGS))
HANDOFF_CONFIG_acc_drain = $(filter acc_drain_%,$(HANDOFF_CONFIGS))

.PHONY: handoff-views handoff-sdc handoff-sdc-check abstract-check test-handoff-checks

handoff: top-abstract
	$(MAKE) --no-print-directory handoff-views

# Collect the views, the pin order, the flat timing reports, the standalone constraints and the budget
# table, checking each against the layout or flat timing. The netlists and parasitics are the ones
# that flat timing reads.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TIMING)
	cp $(HANDOFF_GDS) $(HANDOFF)/huia_acc.gds
	python3 scripts/strip_lef.py --def $(HANDOFF_DEF) --tech-lef $(LAYOUT_TECH_LEF) --out $(HANDOFF)/huia_acc.lef
	$(MAKE) --no-print-directory abstract-check
	for level in huia_acc $(HANDOFF_LEVELS); do \
		cp $(FLAT_SIGNOFF)/$$level/layout/final.v $(HANDOFF)/$$level.v; \
		for corner in slow:SS fast:FF typical:TT; do \
			cp $(FLAT_SIGNOFF)/$$level/parasitics/$${corner#*:}.spef $(HANDOFF)/$${level}_$${corner%:*}.spef; \
		done; \
	done
	for corner in slow fast typical; do \
		cp $(HANDOFF_ABSTRACT)/huia_acc_$$corner.lib $(HANDOFF)/; \
		$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_VIEWS_$(level))/$(level)_$$corner.lib $(HANDOFF)/;) \
	done
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_VIEWS_$(level))/$(level).lef $(HANDOFF)/;)
	python3 scripts/pin_order.py $(HANDOFF_DEF) $(HANDOFF)/huia_acc_pins.csv
	$(MAKE) --no-print-directory flat-timing FLAT_REPORTS=$(HANDOFF_TIMING)
	$(MAKE) --no-print-directory handoff-sdc handoff-sdc-check
	python3 scripts/budget_table.py $(foreach level,huia_acc $(HANDOFF_LEVELS),--level $(level)=signoff/$(HANDOFF_CONFIG_$(level)).toml) \
		$(foreach mode,func shift,--sdc huia_acc:$(mode)=$(HANDOFF)/huia_acc_$(mode)_slow.sdc \
			$(foreach level,$(HANDOFF_LEVELS),--sdc $(level):$(mode)=constraints/$(level)_$(mode).sdc)) \
		$(foreach mode,func shift,$(foreach corner,slow fast,--reference $(HANDOFF_TIMING)/flat_timing_$(mode)_$(corner).log)) \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,\
			--insertion $(HANDOFF_VIEWS_$(level))/$(level)_$(corner)_insertion.txt)) \
		--out $(HANDOFF)/budgets.csv
	@echo "handoff: views in $(HANDOFF)"

# Abstract of the strip against the routed layout
ABSTRACT_LEF ?= $(HANDOFF)/huia_acc.lef
ABSTRACT_DEF ?= $(HANDOFF_DEF)
abstract-check:
	python3 scripts/abstract_check.py --def $(ABSTRACT_DEF) --lef $(ABSTRACT_LEF) --tech-lef $(LAYOUT_TECH_LEF)

# Standalone constraints, one file a mode and corner, since the outside clocks' latencies are each
# corner's arrivals. Each is written in a flat session with the implementation's constraints.
# HANDOFF_HOLD_GUARD widens the hold check of every input path, because a plain OpenSTA does not lower
# the early delay of a gate whose inputs switch together, as the layout tool does, and read up to
# 1.5 ps more hold slack than flat timing at the AHB-Lite inputs without it.
# The scan shift session at SS also writes the clock gates' file, for timers that pass no rising edge
# through a clock gate whose SE is held at 1 (doc/integration.rst, Constraints).
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CORNERS ?= slow fast
HANDOFF_HOLD_GUARD ?= 2
HANDOFF_GATES := huia_acc_shift_gates.sdc
handoff_sdc_log = $(HANDOFF_TIMING)/handoff_sdc_$(1)_$(2).log
handoff_sdc_run = env $(call flat_env,$(2),$(1)) HANDOFF_SDC=$(HANDOFF)/huia_acc_$(1)_$(2).sdc HANDOFF_HOLD_GUARD=$(HANDOFF_HOLD_GUARD) \
	HANDOFF_GATES_SDC=$(if $(filter shift:slow,$(1):$(2)),$(HANDOFF)/$(HANDOFF_GATES)) \
	$(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/handoff_sdc.tcl > $(call handoff_sdc_log,$(1),$(2)) 2>&1 \
	|| failed=1; \
	grep -h "^handoff_sdc: $(1) $(2): \|FAIL" $(call handoff_sdc_log,$(1),$(2)) \
	|| { echo "handoff_sdc: FAIL: $(1) $(2) gave no result"; failed=1; };

handoff-sdc:
	mkdir -p $(HANDOFF_TIMING)
	@failed=0; \
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_run,$(mode),$(corner)))) \
	exit $$failed

# A fresh session on the hand-off folder alone and the kit's Liberty, in the layout tool, whose timing
# flat timing is, and in a plain OpenSTA. Each must read the files without a warning and give the design
# and every port group flat timing's worst slack within HANDOFF_TOLERANCE, or less by at most the
# pessimism allowed below. HANDOFF_CHECK_NOTICE names the layout tool's notice that it times without
# LEF, its only message on a clean hand-off. The plain OpenSTA checks the functional mode alone. In the
# scan shift mode OpenSTA 3.1.0 reads up to 23.2 ps more slack, because with the clock gates' SE held at
# 1 it disables the ICGx1 arc that carries the rising clock edge, so that 23,911 of the 28,901 register
# clock pins get no rising clock. No constraint changes that, and the shift mode stays an open item.
HANDOFF_CHECK_TIMERS ?= layout sta
HANDOFF_CHECK_EXE ?= $(OPENROAD_EXE)
HANDOFF_CHECK_EXE_layout = $(HANDOFF_CHECK_EXE)
HANDOFF_CHECK_EXE_sta ?= sta
HANDOFF_CHECK_NOTICE ?= $(LAYOUT_TIMING_NOTICE)
HANDOFF_CHECK_NOTICE_layout = $(HANDOFF_CHECK_NOTICE)
HANDOFF_CHECK_NOTICE_sta =
HANDOFF_CHECK ?= $(HANDOFF)
HANDOFF_CHECK_LOGS ?= $(HANDOFF_TIMING)
HANDOFF_CHECK_MODES ?= func shift
HANDOFF_CHECK_MODES_layout ?= $(HANDOFF_CHECK_MODES)
HANDOFF_CHECK_MODES_sta ?= $(HANDOFF_CHECK_MODES)
# The plain OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in scan shift
# it reads the clock gates' file as well
HANDOFF_CHECK_EXTRA_sta_shift ?= $(HANDOFF_CHECK)/$(HANDOFF_GATES)
# It warns once a clock gate that the file's 0 differs from the 1 that scan_en and test_mode give, which
# is the file's purpose; that warning, and no other, is let through there
HANDOFF_CHECK_NOTICE_sta_shift = ^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin [^ ]*u_icg/SE\.$$
HANDOFF_CHECK_CORNERS ?= slow fast
HANDOFF_TOLERANCE ?= 0.5

# Pessimism allowed beyond the tolerance, as CORNER:GROUP:CHECK:PS, added up where several match. The
# timers' early delays differ by up to 0.6 ps (spad_outputs hold at FF). Every input group carries the
# guard, and so does the design's hold, whose worst is an input path at FF. The capture clocks credit
# every output with the least credit of its clock (32.0 ps at SS, 18.1 ps at FF), and flat timing
# credits core0_ready and core1_ready more, since at SS their registers share the west clock spine with
# the reference pin. The core_ready worst can then fall up to 5.6 ps below flat timing's at SS and 0.6 ps
# at FF. On release 1.3's top that was its hold, on release 1.4's its setup at SS (core1_ready, credited
# 37.3 ps in flat timing, against core2_ready, credited 32.0 ps, 3.9 ps ahead of it).
HANDOFF_INPUT_GROUPS := core_inputs spad_ready ahb_inputs
HANDOFF_PESSIMISM ?= *:*:hold:1.0 $(foreach group,design $(HANDOFF_INPUT_GROUPS),*:$(group):hold:$(HANDOFF_HOLD_GUARD)) \
	slow:core_ready:hold:5.5 fast:core_ready:hold:0.5 slow:core_ready:setup:5.5
handoff_check_log = $(HANDOFF_CHECK_LOGS)/handoff_check_$(1)_$(2)_$(3).log
handoff_check_run = env CHECK_TIMER=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_HANDOFF=$(HANDOFF_CHECK) CHECK_TOP=$(TOP_LEVEL) \
	CHECK_EXTRA_SDC=$(HANDOFF_CHECK_EXTRA_$(1)_$(2)) \
	CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_PESSIMISM="$(HANDOFF_PESSIMISM)" CHECK_CHECKS="$(FLAT_CHECKS_$(3))" \
	CHECK_LIBS="$(FLAT_LIBS_$(3)) $(FLAT_MACRO_LIBS)" CHECK_PARTITIONS="$(FLAT_PARTITIONS)" \
	CHECK_FLAT_LOG=$(HANDOFF_TIMING)/flat_timing_$(2)_$(3).log CHECK_GROUPS_FROM=scripts/flat_timing.tcl \
	$(HANDOFF_CHECK_EXE_$(1)) -no_init -threads $(LAYOUT_THREADS) -exit scripts/handoff_check.tcl \
	> $(call handoff_check_log,$(1),$(2),$(3)) 2>&1 || failed=1; \
	grep -h "^handoff_check: FAIL\|^handoff_check: pass" $(call handoff_check_log,$(1),$(2),$(3)) \
	|| { echo "handoff_check: FAIL: $(1) $(2) $(3) gave no result"; failed=1; }; \
	if sed -n '/^handoff_check: $(1) $(2) $(3): reading the hand-off/,$$p' $(call handoff_check_log,$(1),$(2),$(3)) \
		| grep -v "$(or $(HANDOFF_CHECK_NOTICE_$(1)),^$$)" | grep -v "$(or $(HANDOFF_CHECK_NOTICE_$(1)_$(2)),^$$)" \
		| grep -i "warning\|error"; then \
		echo "handoff_check: FAIL: $(1) $(2) $(3): warnings while reading the hand-off"; failed=1; fi;

handoff-sdc-check:
	mkdir -p $(HANDOFF_CHECK_LOGS)
	@failed=0; \
	$(foreach timer,$(HANDOFF_CHECK_TIMERS),$(foreach mode,$(HANDOFF_CHECK_MODES_$(timer)),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
		$(call handoff_check_run,$(timer),$(mode),$(corner))))) \
	exit $$failed

# Bad inputs that the hand-off checks must refuse. The constraints' cases edit the hand-off's own
# files, in a folder that links its netlists and parasitics.
HANDOFF_CASES ?= $(HANDOFF)/cases
HANDOFF_CASE_DIR = tests/cases/handoff
handoff_case_folder = mkdir -p $(HANDOFF_CASES)/$(1); \
	for file in $(addsuffix .v,$(TOP_LEVEL) $(HANDOFF_LEVELS)) $(foreach level,$(TOP_LEVEL) $(HANDOFF_LEVELS),$(level)_slow.spef); do \
		ln -sf $(abspath $(HANDOFF))/$$file $(HANDOFF_CASES)/$(1)/$$file; done; \
	sed -f $(HANDOFF_CASE_DIR)/$(1).sed $(HANDOFF)/huia_acc_func_slow.sdc > $(HANDOFF_CASES)/$(1)/huia_acc_func_slow.sdc; \
	! cmp -s $(HANDOFF)/huia_acc_func_slow.sdc $(HANDOFF_CASES)/$(1)/huia_acc_func_slow.sdc

test-handoff-checks:
	mkdir -p $(HANDOFF_CASES)
	@echo "test-handoff-checks: budget table from flat logs without the fabric clock's reference at FF"
	! python3 scripts/budget_table.py --level huia_acc=signoff/huia_acc_1_3.toml --sdc huia_acc:func=$(HANDOFF_CASE_DIR)/budget_ports.sdc \
		--sdc huia_acc:shift=$(HANDOFF_CASE_DIR)/budget_ports.sdc --reference $(HANDOFF_CASE_DIR)/flat_no_fabric.log \
		--out $(HANDOFF_CASES)/budgets.csv > $(HANDOFF_CASES)/budget.log
	grep -q "budget_table: FAIL: huia_acc ahb_\* func: no reference of clk_fabric at fast" $(HANDOFF_CASES)/budget.log
	@echo "test-handoff-checks: standalone constraints with one port delay changed, in both timers"
	$(call handoff_case_folder,sdc_delay_changed)
	! $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_CHECK=$(HANDOFF_CASES)/sdc_delay_changed \
		HANDOFF_CHECK_LOGS=$(HANDOFF_CASES)/sdc_delay_changed HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=slow \
		> $(HANDOFF_CASES)/sdc_delay_changed.log 2>&1
	grep -q "handoff_check: FAIL: layout func slow core_inputs setup: .* pessimistic" $(HANDOFF_CASES)/sdc_delay_changed.log
	grep -q "handoff_check: FAIL: sta func slow core_inputs setup: .* pessimistic" $(HANDOFF_CASES)/sdc_delay_changed.log
	@echo "test-handoff-checks: standalone constraints with the core capture clock's late latency lowered, in both timers"
	$(call handoff_case_folder,sdc_latency_lowered)
	! $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_CHECK=$(HANDOFF_CASES)/sdc_latency_lowered \
		HANDOFF_CHECK_LOGS=$(HANDOFF_CASES)/sdc_latency_lowered HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=slow \
		> $(HANDOFF_CASES)/sdc_latency_lowered.log 2>&1
	grep -q "handoff_check: FAIL: layout func slow spad_outputs hold: .* optimistic" $(HANDOFF_CASES)/sdc_latency_lowered.log
	grep -q "handoff_check: FAIL: sta func slow spad_outputs hold: .* optimistic" $(HANDOFF_CASES)/sdc_latency_lowered.log
	@echo "test-handoff-checks: standalone constraints naming a register that does not exist, in both timers"
	$(call handoff_case_folder,sdc_missing_cell)
	! $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_CHECK=$(HANDOFF_CASES)/sdc_missing_cell \
		HANDOFF_CHECK_LOGS=$(HANDOFF_CASES)/sdc_missing_cell HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=slow \
		> $(HANDOFF_CASES)/sdc_missing_cell.log 2>&1
	grep -q "handoff_check: FAIL: layout func slow: warnings while reading the hand-off" $(HANDOFF_CASES)/sdc_missing_cell.log
	grep -q "handoff_check: FAIL: sta func slow: warnings while reading the hand-off" $(HANDOFF_CASES)/sdc_missing_cell.log
	@echo "test-handoff-checks: scan shift in the plain OpenSTA without the clock gates' file"
	! $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_CHECK_TIMERS=sta HANDOFF_CHECK_MODES=shift \
		HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_EXTRA_sta_shift= HANDOFF_CHECK_LOGS=$(HANDOFF_CASES)/no_gates \
		> $(HANDOFF_CASES)/no_gates.log 2>&1
	grep -q "handoff_check: FAIL: sta shift slow core_inputs hold: .* optimistic" $(HANDOFF_CASES)/no_gates.log
	@echo "test-handoff-checks: abstract that matches its layout"
	python3 scripts/abstract_check.py --def $(HANDOFF_CASE_DIR)/strip_small.def --lef $(HANDOFF_CASE_DIR)/strip_small.lef \
		--tech-lef $(LAYOUT_TECH_LEF) > $(HANDOFF_CASES)/abstract_good.log
	grep -q "abstract_check: pass" $(HANDOFF_CASES)/abstract_good.log
	@echo "test-handoff-checks: abstract with one pin moved"
	! python3 scripts/abstract_check.py --def $(HANDOFF_CASE_DIR)/strip_small.def --lef $(HANDOFF_CASE_DIR)/strip_pin_moved.lef \
		--tech-lef $(LAYOUT_TECH_LEF) > $(HANDOFF_CASES)/abstract_pin_moved.log
	grep -q "abstract_check: FAIL: pin core0_valid: " $(HANDOFF_CASES)/abstract_pin_moved.log
	@echo "test-handoff-checks: abstract with a supply pin on M1"
	! python3 scripts/abstract_check.py --def $(HANDOFF_CASE_DIR)/strip_small.def --lef $(HANDOFF_CASE_DIR)/strip_supply_m1.lef \
		--tech-lef $(LAYOUT_TECH_LEF) > $(HANDOFF_CASES)/abstract_supply_m1.log
	grep -q "abstract_check: FAIL: supply pin VSS has a shape on M1" $(HANDOFF_CASES)/abstract_supply_m1.log
	@echo "test-handoff-checks: abstract with an obstruction on an implant layer"
	! python3 scripts/abstract_check.py --def $(HANDOFF_CASE_DIR)/strip_small.def --lef $(HANDOFF_CASE_DIR)/strip_implant.lef \
		--tech-lef $(LAYOUT_TECH_LEF) > $(HANDOFF_CASES)/abstract_implant.log
	grep -q "abstract_check: FAIL: obstruction on LVTN, which is no routing or cut layer" $(HANDOFF_CASES)/abstract_implant.log
	@echo "test-handoff-checks: 9 passed, 0 failed"

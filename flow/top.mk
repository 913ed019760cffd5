# Strip top, placement to GDS

TOP_LEVEL := huia_acc
TOP_DIR := $(LAYOUT_BUILD)/$(TOP_LEVEL)
TOP_RESULTS := $(call level_results,$(TOP_LEVEL))
TOP_REPORTS := $(TOP_DIR)/reports/asap7/$(TOP_LEVEL)/base
TOP_LOGS := $(TOP_DIR)/logs/asap7/$(TOP_LEVEL)/base

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-eco top-picture top-layout

# Floorplan again from the partitions' current views and the current top netlist, leaving the
# partitions' own runs alone
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	python3 flow/floorplan.py --level $(TOP_LEVEL) --config flow/$(TOP_LEVEL)/config.mk \
		--netlist $(LAYOUT_NETLIST_$(TOP_LEVEL)) $(addprefix --lef ,$(LAYOUT_LEFS_$(TOP_LEVEL))) \
		$(addprefix --partition ,$(LAYOUT_PARTITIONS_$(TOP_LEVEL))) --out $(TOP_DIR)/floorplan
	rm -f $(TOP_RESULTS)/1_synth.odb
	$(call layout_make,$(TOP_LEVEL),clean_floorplan)
	$(call layout_make,$(TOP_LEVEL),floorplan)
	$(call layout_make,$(TOP_LEVEL),2_floorplan.odb.def)

top-place:
	$(call layout_make,$(TOP_LEVEL),clean_place)
	$(call layout_make,$(TOP_LEVEL),place)
	$(call layout_make,$(TOP_LEVEL),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report run)
	$(MAKE) --no-print-directory picture-$(TOP_LEVEL) check-floorplan-$(TOP_LEVEL)

# Clock tree, with repair against the budgets of the built tree
top-cts:
	$(call layout_make,$(TOP_LEVEL),clean_cts)
	$(call layout_make,$(TOP_LEVEL),cts)

# Global route, then the channel's overflow
top-grt:
	$(call layout_make,$(TOP_LEVEL),clean_route)
	$(call layout_make,$(TOP_LEVEL),grt)
	grep -h "GRT-9010\|Congested gcells" $(TOP_LOGS)/5_1_grt.log | tail -n 2

top-route:
	$(call layout_make,$(TOP_LEVEL),route)

# Fill, final report and the GDS with the partitions' layouts merged
top-final:
	$(call layout_make,$(TOP_LEVEL),finish)
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	$(MAKE) --no-print-directory top-picture

# Timing repair on the extracted layout as the variant eco, whose final views replace the flow's.
# It repairs only where the routed top fails. Its reroute once left the west region unrouted, so a
# repaired top needs the sign-off routing check before it counts.
TOP_ECO := $(call level_variant,$(TOP_LEVEL),eco)
top-eco:
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ECO)/
	$(call layout_make,$(TOP_LEVEL),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_RESULTS_DIR=$(TOP_ECO) run)
	$(call layout_make,$(TOP_LEVEL),FLOW_VARIANT=eco do-6_report do-gds)
	cp $(TOP_ECO)/6_final.def $(TOP_DIR)/final.def
	cp $(TOP_ECO)/6_final.gds $(TOP_DIR)/final.gds
	$(MAKE) --no-print-directory top-picture

top-picture:
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_LEVEL=$(TOP_LEVEL) \
		LAYOUT_LEFS="$(LAYOUT_PICTURE_LEFS_$(TOP_LEVEL))" LAYOUT_DEF=$(TOP_DIR)/final.def \
		LAYOUT_IMAGE=$(TOP_DIR)/routed.png \
		$(PICTURE_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_ROOT)/flow/scripts/save_image.tcl

# Placement to GDS, in order
top-layout:
	$(MAKE) --no-print-directory top-floorplan
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-final

# Congestion map of the top: the router's estimate runs in the layout tool with the top's settings, and the
# map is drawn from its gcells
CONGESTION_DEF ?= $(TOP_DIR)/final.def
CONGESTION_SDC ?= $(TOP_RESULTS)/6_final.sdc
CONGESTION_DIR ?= $(TOP_DIR)/congestion
CONGESTION_PNG ?= $(TOP_DIR)/congestion.png

.PHONY: congestion-picture-$(TOP_LEVEL) channel-buses test-channel-buses

congestion-picture-$(TOP_LEVEL):
	rm -rf $(CONGESTION_DIR)
	mkdir -p $(CONGESTION_DIR)
	$(call layout_make,$(TOP_LEVEL),RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/congestion_image.tcl \
		RUN_LOG_NAME_STEM=congestion_image LOG_DIR=$(abspath $(CONGESTION_DIR)) \
		LAYOUT_LEFS='$(LAYOUT_PICTURE_LEFS_$(TOP_LEVEL))' LAYOUT_DEF=$(abspath $(CONGESTION_DEF)) \
		LAYOUT_SDC=$(abspath $(CONGESTION_SDC)) CONGESTION_DIR=$(abspath $(CONGESTION_DIR)) run) > /dev/null
	grep -h "congestion_image: \|GRT-9010" $(CONGESTION_DIR)/congestion_image.log
	python3 scripts/congestion_map.py --grid $(CONGESTION_DIR)/gcells.csv --partitions $(CONGESTION_DIR)/partitions.csv \
		--report $(CONGESTION_DIR)/congestion.rpt --out $(CONGESTION_PNG)

# Routed wire of the south channel and the other channels, by bus
CHANNEL_DEF ?= $(TOP_DIR)/final.def
CHANNEL_REPORT ?= $(TOP_DIR)/channel_buses.txt

channel-buses:
	python3 scripts/channel_buses.py --def $(CHANNEL_DEF) $(addprefix --lef ,$(LAYOUT_PICTURE_LEFS_$(TOP_LEVEL))) \
		| tee $(CHANNEL_REPORT)

# Bad inputs that the channel report must refuse
CHANNEL_CASES ?= $(TOP_CASES)
test-channel-buses:
	mkdir -p $(CHANNEL_CASES)
	@echo "test-channel-buses: top without wires in the south channel"
	! python3 scripts/channel_buses.py --def tests/cases/top/channel_no_south.def \
		$(addprefix --lef ,$(LAYOUT_PICTURE_LEFS_$(TOP_LEVEL))) > $(CHANNEL_CASES)/channel_no_south.log 2>&1
	grep -q "channel_buses: south channel: FAIL: no wires" $(CHANNEL_CASES)/channel_no_south.log
	@echo "test-channel-buses: a file that is no DEF"
	! python3 scripts/channel_buses.py --def tests/cases/top/grid_one_bump.toml \
		$(addprefix --lef ,$(LAYOUT_PICTURE_LEFS_$(TOP_LEVEL))) > $(CHANNEL_CASES)/channel_not_def.log 2>&1
	grep -q "channel_buses: FAIL: .* no DEF" $(CHANNEL_CASES)/channel_not_def.log
	@echo "test-channel-buses: 2 passed, 0 failed"

# Flat timing and clock report across the levels, from the sign-off runs' netlists and parasitics
FLAT_SIGNOFF ?= build/signoff
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_PARTITIONS := u_slice0:acc_slice u_slice1:acc_slice u_slice2:acc_slice u_slice3:acc_slice u_drain:acc_drain
FLAT_CORNER_slow := SS
FLAT_CORNER_fast := FF
FLAT_CORNER_typical := TT
FLAT_CHECKS_slow := setup hold
FLAT_CHECKS_fast := hold
FLAT_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(FLAT_LIB_DIR)/asap7sc7p5t_$(kind)))
FLAT_LIBS_slow := $(call FLAT_CELL_LIBS,SS)
FLAT_LIBS_fast := $(call FLAT_CELL_LIBS,FF)
FLAT_LIBS_typical := $(call FLAT_CELL_LIBS,TT)
FLAT_MACRO_LIBS := $(FLAT_LIB_DIR)/fakeregfile_128x64.lib $(FLAT_LIB_DIR)/fakeram_256x64.lib
FLAT_NETLIST = $(FLAT_SIGNOFF)/$(1)/layout/final.v
FLAT_SPEF = $(FLAT_SIGNOFF)/$(1)/parasitics/$(FLAT_CORNER_$(2)).spef
FLAT_SDC_func ?= constraints/huia_acc_func.sdc
FLAT_SDC_shift ?= constraints/huia_acc_shift.sdc
FLAT_REPORTS ?= build/flat

# Environment of one session: corner, mode
flat_env = FLAT_TOP=$(TOP_LEVEL) FLAT_MODE=$(2) FLAT_CORNER=$(1) FLAT_CHECKS="$(FLAT_CHECKS_$(1))" \
	FLAT_LIBS="$(FLAT_LIBS_$(1)) $(FLAT_MACRO_LIBS)" FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_REPORTS=$(FLAT_REPORTS) \
	CLOCK_MODE=$(2) CLOCK_CORNER=$(1) CLOCK_REPORT=$(FLAT_REPORTS)/clock_$(1).txt \
	FLAT_NETLISTS="$(call FLAT_NETLIST,acc_slice) $(call FLAT_NETLIST,acc_drain) $(call FLAT_NETLIST,$(TOP_LEVEL))" \
	FLAT_SPEFS="- $(call FLAT_SPEF,$(TOP_LEVEL),$(1)) $(foreach part,$(FLAT_PARTITIONS),$(word 1,$(subst :, ,$(part))) \
		$(call FLAT_SPEF,$(word 2,$(subst :, ,$(part))),$(1)))"

# One session of a script: script, corner, mode
flat_run = env $(call flat_env,$(2),$(3)) $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/$(1).tcl \
	> $(FLAT_REPORTS)/$(1)_$(3)_$(2).log 2>&1 || failed=1; \
	grep -h "^$(1): [pF]\|^$(1): level\|^$(1): group\|^$(1): .*reference\|^$(1): [a-z_0-9]* *clk" $(FLAT_REPORTS)/$(1)_$(3)_$(2).log || echo "$(1): FAIL: $(3) $(2) gave no result";

# The same sessions on the top alone, with the partitions as their timing views
view_env = $(call flat_env,$(1),$(2)) FLAT_LIBS="$(FLAT_LIBS_$(1)) $(FLAT_MACRO_LIBS) \
	$(foreach level,acc_slice acc_drain,$(LAYOUT_BUILD)/$(level)/$(RELEASE_DIR)abstract/$(level)_$(1).lib)" \
	FLAT_NETLISTS="$(call FLAT_NETLIST,$(TOP_LEVEL))" FLAT_SPEFS="- $(call FLAT_SPEF,$(TOP_LEVEL),$(1))" \
	FLAT_REPORTS=$(FLAT_REPORTS)/views
view_run = mkdir -p $(FLAT_REPORTS)/views; env $(call view_env,$(2),$(3)) $(OPENROAD_EXE) -exit -no_init \
	-threads $(LAYOUT_THREADS) scripts/$(1).tcl > $(FLAT_REPORTS)/views/$(1)_$(3)_$(2).log 2>&1 || failed=1;

.PHONY: flat-timing clock-report ir-total test-top-scripts port-groups

flat-timing:
	mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	$(call flat_run,flat_timing,slow,func) \
	$(call flat_run,flat_timing,fast,func) \
	$(call flat_run,flat_timing,slow,shift) \
	$(call flat_run,flat_timing,fast,shift) \
	exit $$failed

# Port groups of the top on the partitions' views against flat timing, which must agree
PORT_GROUP_TOLERANCE ?= 5
port-groups: flat-timing
	@failed=0; \
	$(call view_run,flat_timing,slow,func) \
	$(call view_run,flat_timing,fast,func) \
	exit $$failed
	python3 scripts/compare_port_groups.py --tolerance $(PORT_GROUP_TOLERANCE) \
		--flat $(FLAT_REPORTS)/flat_timing_func_slow.log --flat $(FLAT_REPORTS)/flat_timing_func_fast.log \
		--views $(FLAT_REPORTS)/views/flat_timing_func_slow.log --views $(FLAT_REPORTS)/views/flat_timing_func_fast.log

# The strip's own timing views against flat timing, each port group with its ports at the clock edge at
# the strip's port, and each port's own worst slack. A view may be pessimistic by VIEW_PESSIMISM ps at
# most and optimistic nowhere.
VIEW_CHECK ?= build/view_check
VIEW_DIR ?= $(TOP_DIR)/$(RELEASE_DIR)abstract
VIEW_PESSIMISM ?= 10
VIEW_SDC ?= scripts/view_check.sdc
view_check_env = $(call flat_env,$(1),func) FLAT_SDC=$(VIEW_SDC) FLAT_REPORTS=$(VIEW_CHECK)/$(2) FLAT_PORT_SLACK=yes
view_check_run = env $(call view_check_env,$(1),$(2)) $(3) $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) \
	scripts/flat_timing.tcl > $(VIEW_CHECK)/$(2)_$(1).log 2>&1 || true; \
	grep -h "^flat_timing: group" $(VIEW_CHECK)/$(2)_$(1).log || { echo "view_check: FAIL: $(2) $(1) gave no result"; failed=1; };

.PHONY: view-check
view-check:
	mkdir -p $(VIEW_CHECK)/flat $(VIEW_CHECK)/view
	python3 scripts/view_wrapper.py --netlist $(call FLAT_NETLIST,$(TOP_LEVEL)) --top $(TOP_LEVEL) \
		--wrapper $(TOP_LEVEL)_view --out $(VIEW_CHECK)/wrapper.v
	@failed=0; \
	$(foreach corner,slow fast,$(call view_check_run,$(corner),flat,)) \
	$(foreach corner,slow fast,$(call view_check_run,$(corner),view,FLAT_NETLISTS=$(VIEW_CHECK)/wrapper.v \
		FLAT_TOP=$(TOP_LEVEL)_view FLAT_SPEFS= \
		FLAT_LIBS="$(FLAT_LIBS_$(corner)) $(VIEW_DIR)/$(TOP_LEVEL)_$(corner).lib")) \
	exit $$failed
	python3 scripts/compare_port_groups.py --tolerance $(VIEW_PESSIMISM) --max-optimism 0 --ports \
		--flat $(VIEW_CHECK)/flat_slow.log --flat $(VIEW_CHECK)/flat_fast.log \
		--views $(VIEW_CHECK)/view_slow.log --views $(VIEW_CHECK)/view_fast.log

# A view made wrong: the strip's views as written, with 3 ps taken off every check and added to every
# early clock-to-output time, which the view check must refuse
VIEW_WRONG ?= build/view_check_wrong
.PHONY: test-view-check
test-view-check:
	mkdir -p $(VIEW_WRONG)/views
	$(foreach corner,slow fast,python3 scripts/view_guard.py --guard -3 --view $(VIEW_DIR)/$(TOP_LEVEL)_$(corner)_model.lib \
		--out $(VIEW_WRONG)/views/$(TOP_LEVEL)_$(corner).lib;)
	! $(MAKE) --no-print-directory view-check VIEW_DIR=$(VIEW_WRONG)/views VIEW_CHECK=$(VIEW_WRONG) > $(VIEW_WRONG)/view_check.log 2>&1
	grep "compare_port_groups: FAIL" $(VIEW_WRONG)/view_check.log
	@echo "test-view-check: the view made 3 ps optimistic fails the view check"

# Latency and skew in the functional mode, one session a corner
clock-report:
	mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	$(call flat_run,clock_report,slow,func) \
	$(call flat_run,clock_report,fast,func) \
	exit $$failed

# Clock-path slew of every level, mode and corner, one session each, on the sign-off runs' layouts.
# The partitions are read from their own runs and the top flat, each partition under its instance.
SLEW_LEVELS ?= acc_slice acc_drain $(TOP_LEVEL)
SLEW_MODES ?= func shift
SLEW_CORNERS ?= SS FF TT
SLEW_PARTITIONS ?= $(FLAT_PARTITIONS)
SLEW_REPORTS ?= build/clock_slew
SLEW_SPARE_PATTERN ?= spare_c*_flop_*
SLEW_SDC = $(or $(SLEW_SDC_$(1)_$(2)),constraints/$(1)_$(2).sdc)
SLEW_SPEF = $(FLAT_SIGNOFF)/$(1)/parasitics/$(2).spef
SLEW_NETLISTS_acc_slice = $(call FLAT_NETLIST,acc_slice)
SLEW_NETLISTS_acc_drain = $(call FLAT_NETLIST,acc_drain)
SLEW_NETLISTS_$(TOP_LEVEL) = $(call FLAT_NETLIST,acc_slice) $(call FLAT_NETLIST,acc_drain) $(call FLAT_NETLIST,$(TOP_LEVEL))
SLEW_SPEFS_acc_slice = - $(call SLEW_SPEF,acc_slice,$(1))
SLEW_SPEFS_acc_drain = - $(call SLEW_SPEF,acc_drain,$(1))
SLEW_SPEFS_$(TOP_LEVEL) = - $(call SLEW_SPEF,$(TOP_LEVEL),$(1)) $(foreach part,$(SLEW_PARTITIONS),\
	$(word 1,$(subst :, ,$(part))) $(call SLEW_SPEF,$(word 2,$(subst :, ,$(part))),$(1)))

# One session: level, mode, corner
slew_log = $(SLEW_REPORTS)/clock_slew_$(1)_$(2)_$(3).log
slew_run = env SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_REPORTS=$(SLEW_REPORTS) SLEW_SPARE_PATTERN='$(SLEW_SPARE_PATTERN)' \
	SLEW_LIBS="$(call FLAT_CELL_LIBS,$(3)) $(FLAT_MACRO_LIBS)" SLEW_NETLISTS="$(SLEW_NETLISTS_$(1))" \
	SLEW_SPEFS="$(call SLEW_SPEFS_$(1),$(3))" SLEW_SDC=$(call SLEW_SDC,$(1),$(2)) \
	$(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_slew.tcl > $(call slew_log,$(1),$(2),$(3)) 2>&1 \
	|| failed=1; \
	grep -h "^clock_slew: [pF]" $(call slew_log,$(1),$(2),$(3)) \
	|| { echo "clock_slew: FAIL: $(1) $(2) $(3) gave no result"; failed=1; };

.PHONY: clock-slew
clock-slew:
	mkdir -p $(SLEW_REPORTS)
	@failed=0; \
	$(foreach level,$(SLEW_LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),\
		$(call slew_run,$(level),$(mode),$(corner))))) \
	exit $$failed

# Hold buffers of the routed top, by the kind of path that they sit on
.PHONY: hold-buffers
hold-buffers:
	python3 scripts/hold_buffers.py --netlist $(call FLAT_NETLIST,$(TOP_LEVEL)) --top $(TOP_LEVEL) \
		--partition acc_slice --partition acc_drain

# Static drop per rail, the top's and the worst partition's added
IR_LEVELS := acc_slice acc_drain
ir-total:
	python3 scripts/ir_total.py --top $(FLAT_SIGNOFF)/$(TOP_LEVEL)/report.json \
		$(foreach level,$(IR_LEVELS),--partition $(FLAT_SIGNOFF)/$(level)/report.json)

# Where the sign-off's drop analysis lets each partition's current into the top grid
.PHONY: ir-entry
ir-entry:
	python3 scripts/ir_entry.py --ir $(FLAT_SIGNOFF)/$(TOP_LEVEL)/ir --rail VDD --rail VSS \
		--floorplan $(TOP_DIR)/floorplan/floorplan.json \
		$(foreach level,$(IR_LEVELS),--lef $(LAYOUT_BUILD)/$(level)/abstract/$(level).lef)

# Drop of the top's grid with each partition drawing along its supply stripes. The centre load,
# which is how the sign-off attaches a partition, must first come within 15% of the sign-off's figure.
GRID_DROP = python3 scripts/grid_drop.py --def $(FLAT_SIGNOFF)/$(TOP_LEVEL)/layout/final.def \
	$(foreach level,$(IR_LEVELS),--lef $(LAYOUT_BUILD)/$(level)/abstract/$(level).lef) \
	--signoff-ir $(FLAT_SIGNOFF)/$(TOP_LEVEL)/ir --report $(FLAT_SIGNOFF)/$(TOP_LEVEL)/report.json

.PHONY: grid-drop
grid-drop:
	$(GRID_DROP) --power signoff/$(TOP_LEVEL).power.toml --load centre --calibrate 15
	$(GRID_DROP) --power signoff/$(TOP_LEVEL).power.toml --load spread --json $(FLAT_REPORTS)/grid_drop.json

# Drop total with the top's share from grid-drop
.PHONY: ir-total-grid
ir-total-grid: grid-drop
	python3 scripts/ir_total.py --top $(FLAT_SIGNOFF)/$(TOP_LEVEL)/report.json --top-grid $(FLAT_REPORTS)/grid_drop.json \
		$(foreach level,$(IR_LEVELS),--partition $(FLAT_SIGNOFF)/$(level)/report.json)

# Bump feed points of the drop analysis, from the routed top's M9 straps
BUMP_SOURCES := signoff/$(TOP_LEVEL).power.toml
BUMP_DEF ?= $(TOP_DIR)/final.def

.PHONY: bump-sources bump-sources-check

bump-sources:
	python3 scripts/bump_sources.py --def $(BUMP_DEF) --out $(BUMP_SOURCES)

bump-sources-check:
	python3 scripts/bump_sources.py --def $(BUMP_DEF) --out $(BUMP_SOURCES) --check

# Bad inputs that the flat timing, clock report, drop total and bump points must refuse
TOP_CASES := build/flat/cases
test-top-scripts:
	mkdir -p $(TOP_CASES)
	@echo "test-top-scripts: flat timing at an unreachable clock"
	! $(MAKE) --no-print-directory flat-timing FLAT_SDC_func=tests/cases/top/flat_tight_func.sdc \
		FLAT_REPORTS=$(TOP_CASES)/flat > $(TOP_CASES)/flat.log 2>&1
	grep -q "flat_timing: FAIL: func slow setup" $(TOP_CASES)/flat.log
	@echo "test-top-scripts: flat timing with a partition's parasitics left out"
	! $(MAKE) --no-print-directory flat-timing FLAT_PARTITIONS="$(filter-out u_slice3:%,$(FLAT_PARTITIONS))" \
		FLAT_REPORTS=$(TOP_CASES)/flat_bare > $(TOP_CASES)/flat_bare.log 2>&1
	grep -q "flat_timing: FAIL: func slow: [0-9]* driven nets without parasitics" $(TOP_CASES)/flat_bare.log
	@echo "test-top-scripts: clock report without clocks"
	! $(MAKE) --no-print-directory clock-report FLAT_SDC_func=tests/cases/top/clock_no_clocks.sdc \
		FLAT_REPORTS=$(TOP_CASES)/clock > $(TOP_CASES)/clock.log 2>&1
	grep -q "clock_report: FAIL: slow: no register clock pin has a clock" $(TOP_CASES)/clock.log
	@echo "test-top-scripts: drop total over the limit"
	! python3 scripts/ir_total.py --top tests/cases/top/ir_top_over.json \
		--partition tests/cases/top/ir_partition.json > $(TOP_CASES)/ir.log
	grep -q "ir_total: VDD: FAIL" $(TOP_CASES)/ir.log
	@echo "test-top-scripts: bump points that no longer match the grid"
	! python3 scripts/bump_sources.py --def tests/cases/top/bump_grid.def --out tests/cases/top/bump_stale.toml \
		--check > $(TOP_CASES)/bump.log
	grep -q "bump_sources: FAIL: .* differs" $(TOP_CASES)/bump.log
	@echo "test-top-scripts: grid drop fed from one bump at the west end"
	! $(GRID_DROP) --power tests/cases/top/grid_one_bump.toml --rail VDD > $(TOP_CASES)/grid.log
	grep -q "grid_drop: VDD: FAIL: .* spread load" $(TOP_CASES)/grid.log
	@echo "test-top-scripts: clock-path slew over a limit that no tree meets"
	! $(MAKE) --no-print-directory clock-slew SLEW_LEVELS=$(TOP_LEVEL) SLEW_MODES=func SLEW_CORNERS=SS \
		SLEW_SDC_$(TOP_LEVEL)_func=tests/cases/top/clock_slew_tight_func.sdc SLEW_REPORTS=$(TOP_CASES)/slew \
		> $(TOP_CASES)/slew.log 2>&1
	grep -q "clock_slew: FAIL: $(TOP_LEVEL) func SS: [0-9]* of [0-9]* clock pins over the limit" $(TOP_CASES)/slew.log
	@echo "test-top-scripts: clock-path slew without clocks"
	! $(MAKE) --no-print-directory clock-slew SLEW_LEVELS=$(TOP_LEVEL) SLEW_MODES=func SLEW_CORNERS=SS \
		SLEW_SDC_$(TOP_LEVEL)_func=tests/cases/top/clock_no_clocks.sdc SLEW_REPORTS=$(TOP_CASES)/slew_none \
		> $(TOP_CASES)/slew_none.log 2>&1
	grep -q "clock_slew: FAIL: $(TOP_LEVEL) func SS: the mode defines no clock" $(TOP_CASES)/slew_none.log
	@echo "test-top-scripts: clock-path slew with a partition's parasitics left out"
	! $(MAKE) --no-print-directory clock-slew SLEW_LEVELS=$(TOP_LEVEL) SLEW_MODES=func SLEW_CORNERS=SS \
		SLEW_PARTITIONS="$(filter-out u_slice3:%,$(FLAT_PARTITIONS))" SLEW_REPORTS=$(TOP_CASES)/slew_bare \
		> $(TOP_CASES)/slew_bare.log 2>&1
	grep -q "clock_slew: FAIL: $(TOP_LEVEL) func SS: [0-9]* clock nets have no parasitics" $(TOP_CASES)/slew_bare.log
	@echo "test-top-scripts: clock-path slew with the spare flops' tied clocks not excused"
	! $(MAKE) --no-print-directory clock-slew SLEW_LEVELS=acc_slice SLEW_MODES=func SLEW_CORNERS=SS \
		SLEW_SPARE_PATTERN=no_such_cell SLEW_REPORTS=$(TOP_CASES)/slew_spares > $(TOP_CASES)/slew_spares.log 2>&1
	grep -q "clock_slew: FAIL: acc_slice func SS: [0-9]* register clock pins carry no clock, first spare_c" $(TOP_CASES)/slew_spares.log
	@echo "test-top-scripts: port groups that disagree with flat timing"
	! python3 scripts/compare_port_groups.py --flat tests/cases/top/port_groups_flat.log \
		--views tests/cases/top/port_groups_views.log > $(TOP_CASES)/port_groups.log
	grep -q "compare_port_groups: FAIL: func slow core_inputs setup" $(TOP_CASES)/port_groups.log
	@echo "test-top-scripts: hold buffers of a netlist without the top"
	! python3 scripts/hold_buffers.py --netlist tests/cases/top/port_groups_flat.log > $(TOP_CASES)/hold.log
	grep -q "hold_buffers: FAIL: no module huia_acc" $(TOP_CASES)/hold.log
	@echo "test-top-scripts: drop entry without the sign-off's drop files"
	! python3 scripts/ir_entry.py --ir tests/cases/top --rail VDD --partition u_slice0:23:150:13:108 > $(TOP_CASES)/ir_entry.log
	grep -q "ir_entry: FAIL: .*VDD.voltage.csv" $(TOP_CASES)/ir_entry.log
	@echo "test-top-scripts: core pins out of the cores' order"
	! python3 scripts/pin_order.py tests/cases/top/pins_swapped.def $(TOP_CASES)/pins.csv > $(TOP_CASES)/pins.log
	grep -q "pin_order: FAIL: core 0's pins are not west to east" $(TOP_CASES)/pins.log
	@echo "test-top-scripts: guard band on a view without early clock-to-output times"
	! python3 scripts/view_guard.py --guard 1.5 --view tests/cases/top/view_no_early.lib --out $(TOP_CASES)/view_no_early.lib \
		> $(TOP_CASES)/view_guard.log
	grep -q "view_guard: FAIL: pin q from clk has 0 early and 1 late" $(TOP_CASES)/view_guard.log
	@echo "test-top-scripts: port by port comparison of logs without port slack"
	! python3 scripts/compare_port_groups.py --ports --flat tests/cases/top/port_groups_flat.log \
		--views tests/cases/top/port_groups_views.log > $(TOP_CASES)/port_slack.log
	grep -q "compare_port_groups: FAIL: no port slack in the flat logs" $(TOP_CASES)/port_slack.log
	@echo "test-top-scripts: 16 passed, 0 failed"

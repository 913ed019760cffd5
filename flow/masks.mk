# Mask changes and Liberty comparison between releases

MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_THREADS ?= $(or $(THREADS),4)
MASK_LAYOUTS = $(or $(LAYOUT_BUILD),build/layout)
MASK_BUILD ?= build/masks

# Layouts to compare, and the folder of the report
MASK_OLD ?= $(MASK_LAYOUTS)/acc_drain/release_1_1/final.gds
MASK_NEW ?= $(MASK_LAYOUTS)/acc_drain/release_1_2/final.gds
MASK_OUT ?= $(MASK_BUILD)/acc_drain

# The DEF reader draws placement regions and blockages on REGIONS and PLACEMENT_BLK, which the tech
# file names without a number, and the GDS writer numbered both 31/0 (the top's fabric_domain region
# and the slice's soft blockage). Name them here, or the report fails on an unnamed layer.
MASK_LAYER_NAMES ?= 31/0=REGIONS 31/0=PLACEMENT_BLK

mask_changes = $(MASK_PYTHON) scripts/mask_changes.py --threads $(MASK_THREADS) $(addprefix --name ,$(MASK_LAYER_NAMES))

.PHONY: mask-report lib-compare test-mask-cases test-mask-changes test-lib-compare

# Layer-by-layer report for the mask shop
mask-report:
	mkdir -p $(MASK_OUT)
	set -o pipefail; $(mask_changes) $(MASK_OLD) $(MASK_NEW) --csv $(MASK_OUT)/mask_changes.csv \
		--rst $(MASK_OUT)/mask_changes.rst 2>&1 | tee $(MASK_OUT)/mask_changes.log

# Timing views of a partition, one comparison per corner
LIB_OLD_DIR ?= $(MASK_LAYOUTS)/acc_drain/release_1_1/abstract
LIB_NEW_DIR ?= $(MASK_LAYOUTS)/acc_drain/release_1_2/abstract
LIB_CELL ?= acc_drain
LIB_CORNERS ?= slow fast typical
LIB_OUT ?= $(MASK_BUILD)/lib_$(LIB_CELL)
LIB_MAX_PS ?=

lib-compare:
	mkdir -p $(LIB_OUT)
	set -o pipefail; failed=0; \
	for corner in $(LIB_CORNERS); do \
		echo "lib-compare: $(LIB_CELL) at $$corner"; \
		python3 scripts/lib_compare.py $(LIB_OLD_DIR)/$(LIB_CELL)_$$corner.lib $(LIB_NEW_DIR)/$(LIB_CELL)_$$corner.lib \
			--cell $(LIB_CELL) --csv $(LIB_OUT)/$(LIB_CELL)_$$corner.csv $(if $(LIB_MAX_PS),--max-ps $(LIB_MAX_PS)) \
			2>&1 | tee $(LIB_OUT)/$(LIB_CELL)_$$corner.log || failed=1; \
	done; \
	exit $$failed

# Small GDS cases, committed with their generator
MASK_CASES := tests/cases/masks
MASK_CASE_DIR := $(MASK_BUILD)/cases
mask_case = $(mask_changes) $(MASK_CASES)/reference.gds $(MASK_CASES)/$(1).gds > $(MASK_CASE_DIR)/$(1).log 2>&1

test-mask-cases:
	mkdir -p $(MASK_CASE_DIR)/generated
	@echo "test-mask-cases: committed cases equal their generator's output"
	$(MASK_PYTHON) $(MASK_CASES)/make_cases.py --out $(MASK_CASE_DIR)/generated > /dev/null
	$(foreach case,$(wildcard $(MASK_CASES)/*.gds),cmp $(case) $(MASK_CASE_DIR)/generated/$(notdir $(case));)
	@echo "test-mask-cases: layout against itself"
	$(call mask_case,reference)
	grep -q "mask_changes: PASS: 10 layers compared, 0 metal/via layers changed: none" $(MASK_CASE_DIR)/reference.log
	@echo "test-mask-cases: metal-only change"
	$(call mask_case,metal_eco)
	grep -q "mask_changes: PASS: 10 layers compared, 2 metal/via layers changed: M2 drawing (20/0), V1 drawing (21/0)" \
		$(MASK_CASE_DIR)/metal_eco.log
	@echo "test-mask-cases: pin label renamed"
	$(call mask_case,label_renamed)
	grep -q "mask_changes: PASS: 10 layers compared, 1 metal/via layers changed: M2 pin (20/251)" $(MASK_CASE_DIR)/label_renamed.log
	@echo "test-mask-cases: cell moved by one site"
	! $(call mask_case,cell_moved)
	grep -q "mask_changes: FAIL: 4 base layers changed: fin drawing (2/0), Gate drawing (7/0), Active drawing (11/0), BOUNDARY drawing (100/0)" \
		$(MASK_CASE_DIR)/cell_moved.log
	grep -q "mask_changes: FAIL: top cell instances differ: 1 removed, 1 added: u_inv (INV) moved from r0 0.108,0 to r0 0.162,0" \
		$(MASK_CASE_DIR)/cell_moved.log
	@echo "test-mask-cases: outline changed"
	! $(call mask_case,outline_changed)
	grep -q "mask_changes: FAIL: top cell bounding boxes differ" $(MASK_CASE_DIR)/outline_changed.log
	@echo "test-mask-cases: layer without a name in the kit"
	! $(call mask_case,unnamed_layer)
	grep -q "mask_changes: FAIL: layers without a name in the kit: 250/0" $(MASK_CASE_DIR)/unnamed_layer.log
	@echo "test-mask-cases: file that is no GDS"
	! $(mask_changes) $(MASK_CASES)/reference.gds $(MASK_CASES)/README.rst > $(MASK_CASE_DIR)/unreadable.log 2>&1
	grep -q "mask_changes: FAIL: cannot read a layout" $(MASK_CASE_DIR)/unreadable.log
	@echo "test-mask-cases: tech file without layer names"
	! $(mask_changes) --tech $(MASK_CASES)/README.rst $(MASK_CASES)/reference.gds $(MASK_CASES)/reference.gds \
		> $(MASK_CASE_DIR)/no_names.log 2>&1
	grep -q "mask_changes: FAIL: cannot name layers" $(MASK_CASE_DIR)/no_names.log
	@echo "test-mask-cases: 9 passed, 0 failed"

# Release 1.1's drain against itself and against a copy with one spare cell moved by one site
MASK_TEST_GDS := $(MASK_LAYOUTS)/acc_drain/release_1_1/final.gds
MASK_TEST_DIR := $(MASK_BUILD)/test
MASK_TEST_INSTANCE := spare_c0_nand2_0

test-mask-changes: test-mask-cases
	@test -f $(MASK_TEST_GDS) || { echo "test-mask-changes: FAIL: no release 1.1 drain layout at $(MASK_TEST_GDS)"; exit 1; }
	mkdir -p $(MASK_TEST_DIR)
	@echo "test-mask-changes: release 1.1 drain against itself"
	$(mask_changes) $(MASK_TEST_GDS) $(MASK_TEST_GDS) > $(MASK_TEST_DIR)/same.log 2>&1
	grep -q "mask_changes: PASS: [0-9]* layers compared, 0 metal/via layers changed: none" $(MASK_TEST_DIR)/same.log
	@echo "test-mask-changes: $(MASK_TEST_INSTANCE) moved by one site"
	$(MASK_PYTHON) scripts/gds_move_cell.py $(MASK_TEST_GDS) $(MASK_TEST_DIR)/moved.gds --instance $(MASK_TEST_INSTANCE)
	! $(mask_changes) $(MASK_TEST_GDS) $(MASK_TEST_DIR)/moved.gds > $(MASK_TEST_DIR)/moved.log 2>&1
	grep -q "mask_changes: FAIL: [0-9]* base layers changed: .*Active drawing (11/0)" $(MASK_TEST_DIR)/moved.log
	grep -q "mask_changes: FAIL: top cell instances differ: 1 removed, 1 added: $(MASK_TEST_INSTANCE) ([A-Za-z0-9_]*) moved from r0 [0-9.]*,[0-9.]* to r0 [0-9.]*,[0-9.]*$$" \
		$(MASK_TEST_DIR)/moved.log
	@echo "test-mask-changes: 2 passed, 0 failed"

# Liberty cases, each a sed script on the committed view
LIB_CASES := tests/cases/liberty
LIB_CASE_DIR := $(MASK_BUILD)/lib_cases
lib_case = python3 scripts/lib_compare.py $(LIB_CASES)/reference.lib $(LIB_CASE_DIR)/$(1).lib --cell block $(2) \
	> $(LIB_CASE_DIR)/$(1).log 2>&1

test-lib-compare:
	mkdir -p $(LIB_CASE_DIR)
	$(foreach case,arc_removed delay_changed index_moved,sed -f $(LIB_CASES)/$(case).sed $(LIB_CASES)/reference.lib > $(LIB_CASE_DIR)/$(case).lib;)
	cp $(LIB_CASES)/reference.lib $(LIB_CASE_DIR)/same.lib
	@echo "test-lib-compare: view against itself"
	$(call lib_case,same,--max-ps 0)
	grep -q "lib_compare: PASS: 3 pin groups, 7 arcs, largest change +0.000 ps" $(LIB_CASE_DIR)/same.log
	@echo "test-lib-compare: setup arc removed"
	! $(call lib_case,arc_removed)
	grep -q "lib_compare: FAIL: arc removed: pin data_in\[1\] from clk setup_rising" $(LIB_CASE_DIR)/arc_removed.log
	@echo "test-lib-compare: delay 3 ps longer, within and over the bound"
	$(call lib_case,delay_changed,--max-ps 4)
	grep -q "lib_compare: PASS: 3 pin groups, 7 arcs, largest change +3.000 ps" $(LIB_CASE_DIR)/delay_changed.log
	! $(call lib_case,delay_changed,--max-ps 2)
	grep -q "lib_compare: FAIL: largest timing change +3.000 ps at data_out from clk rising_edge sdf_cond 1'b1 cell_rise is over the bound of 2 ps" \
		$(LIB_CASE_DIR)/delay_changed.log
	@echo "test-lib-compare: load index moved"
	$(call lib_case,index_moved,--max-ps 0.5)
	grep -q "lib_compare: PASS: 3 pin groups, 7 arcs, largest change -0.083 ps" $(LIB_CASE_DIR)/index_moved.log
	@echo "test-lib-compare: cell not in the view"
	! python3 scripts/lib_compare.py $(LIB_CASES)/reference.lib $(LIB_CASES)/reference.lib --cell acc_drain \
		> $(LIB_CASE_DIR)/no_cell.log 2>&1
	grep -q "lib_compare: FAIL: cannot read $(LIB_CASES)/reference.lib: 0 cells named acc_drain" $(LIB_CASE_DIR)/no_cell.log
	@echo "test-lib-compare: 6 passed, 0 failed"

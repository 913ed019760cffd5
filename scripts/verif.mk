# Verification scripts

.PHONY: instance-coverage coverage-proofs scan-shift x-check drain-bench

VERIF_BUILD := build/verif
PROOF_BUILD := build/proofs/coverage

# Measure coverage of each partition instance, with the tie-off exclusions
instance-coverage:
	$(PYTHON) scripts/instance_coverage.py --out $(VERIF_BUILD)/instance_coverage --threads $(THREADS)

# Prove the tie-offs behind the exclusions. The open tasks drop the tie-off and must fail.
# The proof tool resolves its file list from the working folder, so it runs in the task file's folder.
COVERAGE_PROOF_TASKS := west_input east_input west_credit east_credit west_input_open east_input_open

coverage-proofs:
	mkdir -p $(PROOF_BUILD)
	for task in $(COVERAGE_PROOF_TASKS); do \
		echo "coverage-proofs: $$task"; \
		(cd proofs/coverage && sby -f -d $(abspath $(PROOF_BUILD))/$$task slice_tie_off.sby $$task) \
			> $(PROOF_BUILD)/$$task.log 2>&1 || { tail -n 5 $(PROOF_BUILD)/$$task.log; exit 1; }; \
		grep -h "DONE" $(PROOF_BUILD)/$$task.log; \
	done

# Write netlists of the stitched layouts of the release, final where routed, else placed
SCAN_BUILD := $(VERIF_BUILD)/scan
scan_def = $(if $(RELEASE_DIR),build/layout/$(1)/$(RELEASE_DIR)final.def,$(firstword $(wildcard build/layout/$(1)/final.def) build/layout/$(1)/placed.def))
SCAN_LEFS_acc_slice = $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS_acc_slice)
SCAN_LEFS_acc_drain = $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS_acc_drain)
SCAN_LEFS_huia_acc = $(LAYOUT_TECH_LEF) $(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram_256x64.lef \
	$(LAYOUT_LEFS_huia_acc)

$(SCAN_BUILD)/%.v: scan-netlists-always
	mkdir -p $(dir $@)
	PLACED_LEFS="$(SCAN_LEFS_$*)" PLACED_DEF=$(call scan_def,$*) PLACED_NETLIST=$@ \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/placed_netlist.tcl > $(SCAN_BUILD)/$*_netlist.log 2>&1

.PHONY: scan-netlists-always
scan-netlists-always:

# Shift every chain of the strip, partitions included
scan-shift: $(SCAN_BUILD)/huia_acc.v $(SCAN_BUILD)/acc_slice.v $(SCAN_BUILD)/acc_drain.v
	$(PYTHON) scripts/scan_shift.py --top huia_acc --netlist $(SCAN_BUILD)/huia_acc.v \
		--netlist $(SCAN_BUILD)/acc_slice.v --netlist $(SCAN_BUILD)/acc_drain.v \
		--model tb/models/fakeregfile_128x64.sv --model tb/models/fakeram_256x64.sv \
		--clock clk_core --clock clk_fabric --hold scan_en=1 --hold test_mode=1 \
		--hold rst_core_n=1 --hold rst_fabric_n=1 --chains 23 \
		--sim '$(SIM_NETLIST_JOB)' --out $(SCAN_BUILD)/run

# Check that no control output is unknown after reset, on the RTL and the synthesized netlists
X_CHECK_NETLISTS = $(SYNTH_1_4)/huia_acc/synth.v $(SYNTH_DIR)/acc_slice/synth.v $(SYNTH_1_2)/acc_drain/synth.v
X_CHECK_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv

x-check:
	$(PYTHON) scripts/x_reset_check.py $(addprefix --model ,$(X_CHECK_MODELS) tb/models/icg_cell.sv) \
		$(addprefix --netlist ,$(X_CHECK_NETLISTS)) $(addprefix --macro-model ,$(X_CHECK_MODELS)) \
		--sim '$(SIM_RTL_JOB)' --netlist-sim '$(SIM_NETLIST_JOB)' --out $(VERIF_BUILD)/x_check

# Run the drain's unit bench: two bands in flight finishing together, and their slot frees
DRAIN_BENCH_DIR := $(VERIF_BUILD)/drain_bench
DRAIN_BENCH_FILES = $(RTL_COMMON) $(RTL_DRAIN) tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv \
	tb/models/icg_cell.sv tb/huia_tb_pkg.sv tb/acc_drain_tb.sv

drain-bench:
	mkdir -p $(DRAIN_BENCH_DIR)
	$(SIM_RUN) $(DRAIN_BENCH_FILES) --top acc_drain_tb --seed 1 +seed=1 > $(DRAIN_BENCH_DIR)/run.log 2>&1 \
		|| { tail -n 20 $(DRAIN_BENCH_DIR)/run.log; exit 1; }
	grep -h "^\[acc_drain\]\|BENCH" $(DRAIN_BENCH_DIR)/run.log
	tail -n 1 $(DRAIN_BENCH_DIR)/run.log | grep -qx "BENCH PASS"

# Plant the saturation fault in a copy of the sources and show that the testbench fails on it
MUTANT_SATURATION_DIR := $(VERIF_BUILD)/mutant_saturation
MUTANT_SATURATION_TESTS := saturation workload
MUTANT_SATURATION_PATCH := tests/faults/saturation_minus128.patch
MUTANT_SATURATION_RUN = $(SIM_RUN) $(RTL_ALL) tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv \
	tb/models/icg_cell.sv $(BENCH_FILES) --top huia_acc_tb --seed 1 +seed=1

.PHONY: mutant-saturation

mutant-saturation:
	rm -rf $(MUTANT_SATURATION_DIR)
	mkdir -p $(MUTANT_SATURATION_DIR)
	@echo "mutant-saturation: clean RTL"
	$(MUTANT_SATURATION_RUN) +test=saturation > $(MUTANT_SATURATION_DIR)/clean_saturation.log 2>&1
	tail -n 1 $(MUTANT_SATURATION_DIR)/clean_saturation.log | grep -qx "BENCH PASS"
	cp -r rtl tb tests $(MUTANT_SATURATION_DIR)/
	cd $(MUTANT_SATURATION_DIR) && patch -p1 < $(abspath $(MUTANT_SATURATION_PATCH))
	for test in $(MUTANT_SATURATION_TESTS); do \
		echo "mutant-saturation: $$test with lanes that give -128"; \
		(cd $(MUTANT_SATURATION_DIR) && $(MUTANT_SATURATION_RUN) +test=$$test) > $(MUTANT_SATURATION_DIR)/$$test.log 2>&1 || true; \
		tail -n 1 $(MUTANT_SATURATION_DIR)/$$test.log | grep -qx "BENCH FAIL" \
			|| { echo "mutant-saturation: $$test did not fail"; exit 1; }; \
		grep -m 1 "holds 0x80" $(MUTANT_SATURATION_DIR)/$$test.log \
			|| { echo "mutant-saturation: $$test did not report the code 0x80"; exit 1; }; \
	done
	grep -h "results differ from the specified ones" $(MUTANT_SATURATION_DIR)/saturation.log
	@echo "mutant-saturation: caught by both tests"

# Register inputs that each reset synchronizer's output reaches, on the synthesized netlists
RESET_FANOUT_TOP ?= $(SYNTH_1_4)/huia_acc/synth.v
RESET_FANOUT_NETLISTS = $(SYNTH_DIR)/acc_slice/synth.v $(SYNTH_1_2)/acc_drain/synth.v $(RESET_FANOUT_TOP)
RESET_SYNCHRONIZERS := u_core_reset_sync.stage_second*/QN u_fabric_reset_sync.stage_second*/QN

.PHONY: reset-fanout
reset-fanout:
	@FANOUT_LIBS="$(SYNTH_LIBS)" FANOUT_NETLISTS="$(RESET_FANOUT_NETLISTS)" FANOUT_TOP=huia_acc \
		FANOUT_SYNCHRONIZERS='$(RESET_SYNCHRONIZERS)' $(OPENROAD_EXE) -exit -no_init scripts/reset_fanout.tcl \
		| grep "^reset_fanout"

# Directed fabric reset cases: a reset at each point of a register write, and a second reset after the
# first, on the RTL, then on a copy with the first ERROR cycle shown at the reset's first edge
FABRIC_RESET_DIR := $(VERIF_BUILD)/fabric_reset
FABRIC_RESET_PATCH := tests/faults/error_start_shown.patch
FABRIC_RESET_RUN = $(SIM_RUN) $(RTL_ALL) tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv \
	tb/models/icg_cell.sv tests/fabric_reset/fabric_reset_cases_tb.sv --top fabric_reset_cases_tb --seed 1

.PHONY: fabric-reset-cases
fabric-reset-cases:
	rm -rf $(FABRIC_RESET_DIR)
	mkdir -p $(FABRIC_RESET_DIR)
	@echo "fabric-reset-cases: RTL"
	$(FABRIC_RESET_RUN) > $(FABRIC_RESET_DIR)/clean.log 2>&1 || { grep "^FAIL" $(FABRIC_RESET_DIR)/clean.log | head; exit 1; }
	grep -x "FABRIC RESET CASES PASS" $(FABRIC_RESET_DIR)/clean.log
	cp -r rtl tb tests $(FABRIC_RESET_DIR)/
	cd $(FABRIC_RESET_DIR) && patch -p1 < $(abspath $(FABRIC_RESET_PATCH))
	@echo "fabric-reset-cases: first ERROR cycle shown at the reset's first edge"
	(cd $(FABRIC_RESET_DIR) && $(FABRIC_RESET_RUN)) > $(FABRIC_RESET_DIR)/fault.log 2>&1 || true
	grep -m 1 "ERROR response lost its second cycle" $(FABRIC_RESET_DIR)/fault.log
	grep "FABRIC RESET CASES FAIL" $(FABRIC_RESET_DIR)/fault.log
	@echo "fabric-reset-cases: the planted fault fails"

# Directed core reset cases: a core reset at each point of a register read, on the RTL, then on a copy
# whose bridge loads its read data in every cycle but the completing one, then with the falls moved
# past the read, which the sweep's own guard must reject
CORE_RESET_DIR := $(VERIF_BUILD)/core_reset
CORE_RESET_PATCH := tests/faults/bridge_rdata_every_cycle.patch
CORE_RESET_RUN = $(SIM_RUN) $(RTL_ALL) tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv \
	tb/models/icg_cell.sv tests/core_reset/core_reset_read_cases_tb.sv --top core_reset_read_cases_tb --seed 1

.PHONY: core-reset-cases
core-reset-cases:
	rm -rf $(CORE_RESET_DIR)
	mkdir -p $(CORE_RESET_DIR)
	@echo "core-reset-cases: RTL"
	$(CORE_RESET_RUN) > $(CORE_RESET_DIR)/clean.log 2>&1 || { grep "^FAIL" $(CORE_RESET_DIR)/clean.log | head; exit 1; }
	grep "reads ended OKAY" $(CORE_RESET_DIR)/clean.log
	grep -x "CORE RESET CASES PASS" $(CORE_RESET_DIR)/clean.log
	@echo "core-reset-cases: the falls moved past the read"
	$(CORE_RESET_RUN) +sweep_from=20 > $(CORE_RESET_DIR)/late.log 2>&1 || true
	grep -m 1 "the falls did not give both outcomes" $(CORE_RESET_DIR)/late.log
	grep "CORE RESET CASES FAIL" $(CORE_RESET_DIR)/late.log
	cp -r rtl tb tests $(CORE_RESET_DIR)/
	cd $(CORE_RESET_DIR) && patch -p1 < $(abspath $(CORE_RESET_PATCH))
	@echo "core-reset-cases: read data loaded in every cycle but the completing one"
	(cd $(CORE_RESET_DIR) && $(CORE_RESET_RUN)) > $(CORE_RESET_DIR)/fault.log 2>&1 || true
	grep -m 1 "OKAY read of SPAD_BASE returned" $(CORE_RESET_DIR)/fault.log
	grep "CORE RESET CASES FAIL" $(CORE_RESET_DIR)/fault.log
	@echo "core-reset-cases: the planted fault fails"

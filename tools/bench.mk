# Testbench runs: make bench (Verilator, as the sign-off runs it) and make bench-simulator (the simulator Poppy)

BENCH_BUILD ?= $(BUILD)/bench
# The runs that design.json lists, in its order
BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := 9.708
BENCH_JOBS ?= 4

# Registers start at zero; BENCH_START="+verilator+rand+reset+2 +verilator+seed+3" starts them at random, as gate simulation does
BENCH_START ?= +verilator+seed+1

# Sources as design.json lists them, and the kit's models of the SRAMs it instantiates
bench_json = $(shell python3 -c 'import json, glob; d = json.load(open("design.json")); found = [f for p in d$(1) for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(found)))')
BENCH_RTL = $(call bench_json,["files"])
BENCH_TB = $(call bench_json,["bench"]["files"])
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(addprefix $(BENCH_SRAM_DIR)/,$(addsuffix .v,$(shell python3 -c 'import json; print(" ".join(m for m in json.load(open("design.json"))["macros"] if m.startswith("RM_")))')))

VERILATOR_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--top-module sre_tb -o bench -j $(BENCH_JOBS)

.PHONY: bench bench-extra bench-build bench-simulator bench-lint

# The one kit cell in the RTL, a latch-based clock gate; sign-off models it from the Liberty itself
$(BENCH_BUILD)/cells.sv:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
		'  logic enable;' 'always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule' > $@

# BENCH_REVISION=HEAD builds the committed RTL, exported beside the build, with the working bench
ifdef BENCH_REVISION
BENCH_RTL_FILES = $(addprefix $(BENCH_BUILD)/tree/,$(BENCH_RTL))
else
BENCH_RTL_FILES = $(BENCH_RTL)
endif

$(BENCH_BUILD)/files.f: design.json $(BENCH_BUILD)/cells.sv FORCE
	mkdir -p $(BENCH_BUILD)
	$(if $(BENCH_REVISION),rm -rf $(BENCH_BUILD)/tree && mkdir -p $(BENCH_BUILD)/tree && git archive $(BENCH_REVISION) rtl | tar -x -C $(BENCH_BUILD)/tree)
	printf '%s\n' $(BENCH_BUILD)/cells.sv $(BENCH_MODELS) $(BENCH_RTL_FILES) $(BENCH_TB) > $@

.PHONY: FORCE
FORCE:

bench-build: $(BENCH_BUILD)/files.f
	verilator $(VERILATOR_BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj -f $(BENCH_BUILD)/files.f \
		-CFLAGS -O1 > $(BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

# $(call bench_runs,RUNS): each run in turn, with its processor time; the last line of each log is its verdict
define bench_runs
@failed=0; total=0; \
	for run in $(1); do \
		log=$(BENCH_BUILD)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BUILD)/obj/bench $(BENCH_START) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$start" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		printf '%-14s %-11s %6.1f s  %s\n' $$run "$${verdict:-no verdict}" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
endef

bench: bench-build
	$(call bench_runs,$(BENCH_RUNS))

# Runs too long for sign-off, which repeats design.json's runs at gate level and for mutants
BENCH_EXTRA_RUNS := timeouts

bench-extra: bench-build
	$(call bench_runs,$(BENCH_EXTRA_RUNS))

bench-simulator: $(BENCH_BUILD)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/poppy_$$run.log; \
		poppy sim -f $(BENCH_BUILD)/files.f --top sre_tb --timescale 1ns/1ps -DFUNCTIONAL \
			+test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		printf '%-14s %s\n' $$run "$${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# The bench alone, without the design
bench-lint:
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL \
		rtl/sre_pkg.sv tb/sre_frame_pkg.sv tb/sre_model_pkg.sv tb/sre_env_pkg.sv

# Gate-level runs of the top's synthesized and routed netlists in the simulator, four-state from X, with the
# kit's cell models and the partitions as RTL, beside sign-off's own gate simulation, which is two-state
# (GATE_RUNS).
GATE_RUNS ?= test_mode
GATE_BUILD ?= $(BUILD)/gate_bench
gate_cell_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
gate_files = printf '%s\n' $(gate_cell_models)/sg13g2_udp.v $(gate_cell_models)/sg13g2_stdcell.v $(BENCH_MODELS) \
	rtl/sre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) $(1) $(BENCH_TB) > $(2)

# $(call gate_runs,NAME,NETLIST): each of GATE_RUNS on one netlist, failing unless every log ends in BENCH PASS
gate_runs = mkdir -p $(GATE_BUILD); $(call gate_files,$(2),$(GATE_BUILD)/$(1).f); failed=0; \
	for run in $(GATE_RUNS); do \
		log=$(GATE_BUILD)/$(1).$$run.log; \
		poppy sim -f $(GATE_BUILD)/$(1).f --top sre_tb --timescale 1ns/1ps -DFUNCTIONAL \
			+test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		printf 'gate bench %-6s %-14s %s\n' $(1) $$run "$${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed -eq 0 ]

.PHONY: gate-bench test-gate-bench-fails
gate-bench:
	@status=0; \
	($(call gate_runs,synth,$(BUILD)/sre_top/synth/sre_top.v)) || status=1; \
	($(call gate_runs,final,$(BUILD)/sre_top/final/sre_top.v)) || status=1; \
	exit $$status

# A copy of the synthesized netlist with test_mode held at 0 inside must fail the test_mode run
test-gate-bench-fails:
	@mkdir -p $(GATE_BUILD)
	@sed "s/(test_mode)/(1'b0)/" $(BUILD)/sre_top/synth/sre_top.v > $(GATE_BUILD)/stuck_test_mode.v
	@if ($(call gate_runs,stuck,$(GATE_BUILD)/stuck_test_mode.v)) > /dev/null; then \
		echo "gate bench: passed a netlist with test_mode stuck at 0"; exit 1; fi
	@grep -q "test mode: page table entry 0 reads" $(GATE_BUILD)/stuck.test_mode.log || \
		{ echo "gate bench: no test mode read miss in $(GATE_BUILD)/stuck.test_mode.log"; exit 1; }
	@echo "gate bench of a netlist with test_mode stuck at 0: refused, as it must"

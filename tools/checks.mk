# Scan shift and four-state reset checks in the simulator Poppy, included by the Makefile

BUILD ?= build
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS := 3
CHECKS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Kit models as libraries, so that none of them becomes a top
checks_srams := $(shell python3 -c 'import json; print(" ".join(m for m in json.load(open("design.json"))["macros"] if m.startswith("RM_")))')
checks_models := $(CHECKS_CELLS)/sg13g2_udp.v $(CHECKS_CELLS)/sg13g2_stdcell.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addprefix $(CHECKS_SRAMS)/,$(addsuffix .v,$(checks_srams)))
checks_library := $(addprefix -v ,$(checks_models))

checks_port_rtl := rtl/sre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
checks_top_rtl := $(checks_port_rtl) $(sort $(wildcard rtl/top/*.sv))
checks_port_netlist := $(BUILD)/sre_port/final/sre_port.v
checks_top_netlist := $(checks_port_netlist) $(BUILD)/sre_top/final/sre_top.v

# The netlist's cells start unknown; the kit's SRAM models run without their timing checks
checks_simulate = poppy sim -f $(1)/files.f --top $(2) --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	--threads $(CHECKS_THREADS) $(3) > $(1)/$(4).log 2>&1

chain_count = $(shell sed -n 's/^set chain_count //p' flow/$(1)/settings.tcl)

.PHONY: scan-shift port-scan-shift top-scan-shift xprop port-xprop top-xprop test-scan-shift-fails test-xprop-fails
.PHONY: own-checks

own-checks: scan-shift xprop test-scan-shift-fails test-xprop-fails

# Scan shift: $(1) folder, $(2) module, $(3) netlists, $(4) own chains, $(5) more arguments of the tracer
define scan_shift
mkdir -p $(1) && \
	{ python3 checks/scan_chains.py $(lastword $(3)) --top $(2) --chains $(4) --out $(1) $(5) > $(1)/chains.log; \
	status=$$?; cat $(1)/chains.log; [ $$status -eq 0 ]; } && \
	printf '%s\n' $(checks_library) $(3) checks/scan_shift_tb.sv > $(1)/files.f && \
	{ $(call checks_simulate,$(1),scan_shift_tb,+incdir+$(1),shift); status=$$?; \
	grep -E '^SCAN|ERROR' $(1)/shift.log | grep -v 'bits out after exactly' || tail -n 5 $(1)/shift.log; \
	[ $$status -eq 0 ]; } && \
	grep -q '^SCAN PASS' $(1)/shift.log
endef

stitch_log = $(if $(wildcard $(BUILD)/$(1)/logs/7_stitch.log),--stitch-log $(BUILD)/$(1)/logs/7_stitch.log)

port-scan-shift:
	@$(call scan_shift,$(CHECKS_BUILD)/scan/sre_port,sre_port,$(checks_port_netlist),$(call chain_count,sre_port),$(call stitch_log,sre_port))

# The partitions' chains are traced in their own netlist and simulated through the top's
top-scan-shift: port-scan-shift
	@$(call scan_shift,$(CHECKS_BUILD)/scan/sre_top,sre_top,$(checks_top_netlist),$(call chain_count,sre_top),$(call stitch_log,sre_top) --block sre_port=$(CHECKS_BUILD)/scan/sre_port/chains.json)

scan-shift: port-scan-shift top-scan-shift

# Four-state reset check: $(1) folder, $(2) sources, $(3) defines
define xprop_check
mkdir -p $(1) && \
	printf '%s\n' $(checks_library) $(2) checks/xprop_tb.sv > $(1)/files.f && \
	{ $(call checks_simulate,$(1),xprop_tb,$(3),xprop); status=$$?; \
	{ grep -E '^XPROP (PASS|FAIL)|ERROR' $(1)/xprop.log || tail -n 5 $(1)/xprop.log; } | sed 's|^|$(notdir $(1)): |'; \
	[ $$status -eq 0 ]; } && \
	grep -q '^XPROP PASS' $(1)/xprop.log
endef

port-xprop:
	@$(call xprop_check,$(CHECKS_BUILD)/xprop/rtl_port,$(checks_port_rtl),)
	@$(call xprop_check,$(CHECKS_BUILD)/xprop/netlist_port,$(checks_port_netlist),)

top-xprop:
	@$(call xprop_check,$(CHECKS_BUILD)/xprop/rtl_top,$(checks_top_rtl),-DXPROP_TOP)
	@$(call xprop_check,$(CHECKS_BUILD)/xprop/netlist_top,$(checks_top_netlist),-DXPROP_TOP)

xprop: port-xprop top-xprop

# The shift must fail where one flop of the case's chain 1 has its scan enable tied low
scan_case := tests/cases/scan_enable_missing
test-scan-shift-fails:
	@mkdir -p $(CHECKS_BUILD)/tests/scan_enable_missing
	@if ($(call scan_shift,$(CHECKS_BUILD)/tests/scan_enable_missing,scan_case,$(scan_case)/netlist.v,2,)); then \
		echo "scan shift passed a chain with a flop out of scan"; exit 1; fi
	@grep -q 'SCAN chain 0: 5 flops, 257 bits out after exactly 5 clocks' $(CHECKS_BUILD)/tests/scan_enable_missing/shift.log
	@grep -q 'SCAN chain 1: 5 flops, first known output after 3 clocks' $(CHECKS_BUILD)/tests/scan_enable_missing/shift.log
	@grep -q '^SCAN FAIL 1 of 2 chains' $(CHECKS_BUILD)/tests/scan_enable_missing/shift.log
	@echo "scan shift refused the chain with a flop out of scan, as it must"

# The four-state check must fail on a descriptor builder whose busy flag has no reset
xprop_case := tests/cases/xprop_active_unreset
test-xprop-fails:
	@if ($(call xprop_check,$(CHECKS_BUILD)/tests/xprop_active_unreset,$(subst rtl/port/descriptor_builder.sv,$(xprop_case)/descriptor_builder.sv,$(checks_port_rtl)),)); then \
		echo "four-state check passed a busy flag without reset"; exit 1; fi
	@grep -q 'XPROP desc_valid: unknown at core cycle [0-9]*, after power-up reset' $(CHECKS_BUILD)/tests/xprop_active_unreset/xprop.log
	@grep -q '^XPROP FAIL 1 of 5 control outputs unknown' $(CHECKS_BUILD)/tests/xprop_active_unreset/xprop.log
	@echo "four-state check refused the busy flag without reset, as it must"

# Carry of the top ring node's event counters past bit 23, which no run of the sign-off bench reaches:
# $(1) folder, $(2) sources
counter_rtl := rtl/sre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) rtl/top/top_ring_node.sv
define counter_carry
mkdir -p $(1) && \
	printf '%s\n' $(2) checks/counter_carry_tb.sv > $(1)/files.f && \
	{ $(call checks_simulate,$(1),counter_carry_tb,,counter); status=$$?; \
	{ grep -E '^COUNTER (PASS|FAIL)|ERROR' $(1)/counter.log || tail -n 5 $(1)/counter.log; } | sed 's|^|$(notdir $(1)): |'; \
	[ $$status -eq 0 ]; } && \
	grep -q '^COUNTER PASS' $(1)/counter.log
endef

.PHONY: counter-carry test-counter-carry-fails

counter-carry:
	@$(call counter_carry,$(CHECKS_BUILD)/counter_carry,$(counter_rtl))

# The check must fail on a copy of the ring node whose increment loses bit 24
counter_case := $(CHECKS_BUILD)/tests/counter_bit24_stuck
test-counter-carry-fails:
	@mkdir -p $(counter_case)
	@sed "s/counter\[index\] <= counter\[index\] + 1'b1;/counter[index] <= (counter[index] + 1'b1) \& ~32'h0100_0000;/" \
		rtl/top/top_ring_node.sv > $(counter_case)/top_ring_node.sv
	@grep -q "& ~32'h0100_0000;" $(counter_case)/top_ring_node.sv || { echo "the case's edit found no increment"; exit 1; }
	@if ($(call counter_carry,$(counter_case),$(subst rtl/top/top_ring_node.sv,$(counter_case)/top_ring_node.sv,$(counter_rtl)))); then \
		echo "counter check passed a counter that loses bit 24"; exit 1; fi
	@grep -q 'ERROR: counter 0 reads 00000025 after 16777253 events, expected 01000025' $(counter_case)/counter.log
	@grep -q '^COUNTER FAIL: 9 errors' $(counter_case)/counter.log
	@echo "counter check refused the counter that loses bit 24, as it must"

# Resets of the ring stop alone, behind the partition's reset synchronizers, at every point of an access
ring_stop_rtl := rtl/common/reset_synchronizer.sv rtl/common/synchronizer.sv rtl/common/ring_stop.sv
define ring_stop_check
mkdir -p $(1) && \
	printf '%s\n' $(2) checks/ring_stop_tb.sv > $(1)/files.f && \
	{ $(call checks_simulate,$(1),ring_stop_tb,,ring_stop); status=$$?; \
	{ grep -E '^RING STOP (PASS|FAIL)' $(1)/ring_stop.log || tail -n 5 $(1)/ring_stop.log; } | sed 's|^|$(notdir $(1)): |'; \
	[ $$status -eq 0 ]; } && \
	grep -q '^RING STOP PASS' $(1)/ring_stop.log
endef

.PHONY: ring-stop test-ring-stop-fails

ring-stop:
	@$(call ring_stop_check,$(CHECKS_BUILD)/ring_stop,$(ring_stop_rtl))

# The check must fail on a copy of the stop whose core side reads the link synchronizer straight after a reset
ring_stop_case := $(CHECKS_BUILD)/tests/ring_stop_early_link
test-ring-stop-fails:
	@mkdir -p $(ring_stop_case)
	@sed 's/core_alive <= core_alive || (link_samples\[1\] \&\& !link_core);/core_alive <= core_alive || !link_core;/' \
		rtl/common/ring_stop.sv > $(ring_stop_case)/ring_stop.sv
	@grep -q 'core_alive <= core_alive || !link_core;' $(ring_stop_case)/ring_stop.sv || { echo "the case's edit found no link check"; exit 1; }
	@if ($(call ring_stop_check,$(ring_stop_case),$(subst rtl/common/ring_stop.sv,$(ring_stop_case)/ring_stop.sv,$(ring_stop_rtl)))); then \
		echo "ring stop check passed a stop that reads its link too early"; exit 1; fi
	@grep -q 'made after the core reset and answered with status 1' $(ring_stop_case)/ring_stop.log
	@grep -q '^RING STOP FAIL' $(ring_stop_case)/ring_stop.log
	@echo "ring stop check refused the stop that reads its link too early, as it must"

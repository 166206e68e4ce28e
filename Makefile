# Hessonite-SRE build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tools/bench.mk
-include tools/equivalence.mk
-include flow/ci.mk
-include tools/checks.mk
-include checks/mutants.mk
-include tools/layout.mk
-include tools/flat_timing.mk

.PHONY: help test elaborate signoff-function lock signoff kit-drc-top test-kit-drc-fails antenna-strict test-antenna-strict-fails \
	kit-lvs-top test-kit-lvs-fails partition-levels test-partition-levels-fails density-port density-top \
	view-corners test-view-corners-fails

test:
	checks/ci.sh

help:
	@echo "make test        the checks that CI runs"
	@echo "make model       the protocol models (not in CI)"
	@echo "make elaborate   elaboration at STREAMS_PER_PORT 4, 8, 9 and 12"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

lock:
	signoff lock

# Every level from the committed files to GDS, sign-off of each and our own checks
signoff:
	BUILD=$(BUILD) checks/signoff.sh

elaborate:
	checks/elaborate_sizes.sh $(BUILD)/elaborate

signoff-function:
	signoff run signoff/sre_top.toml --only lock,design,bench --out $(BUILD)/signoff/function_top
	signoff run signoff/sre_port.toml --only lock,design,bench --out $(BUILD)/signoff/function_port

# The kit's own DRC runner on the top's GDS, main rules without the extra ones and density, as
# sign-off's DRC of the top is configured; a second opinion beside sign-off's DRC
kit-drc-top:
	checks/kit_drc.sh $(BUILD)/sre_top/final/sre_top.gds sre_top $(BUILD)/checks/kit_drc_top 7 4

# The same script must refuse a GDS that breaks the kit's Metal1 width and spacing rules, and a Metal5
# strip drawn inside a kit SRAM, while it keeps that SRAM's own markers apart
kit_drc_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
test-kit-drc-fails:
	@mkdir -p $(BUILD)/checks/kit_drc_bad
	@$${PYTHON_EXE:-python3} tests/cases/kit_drc/bad_metal1.py $(BUILD)/checks/kit_drc_bad/bad_metal1.gds $(kit_drc_sram)
	@if checks/kit_drc.sh $(BUILD)/checks/kit_drc_bad/bad_metal1.gds bad_metal1 $(BUILD)/checks/kit_drc_bad/run 2 \
		> $(BUILD)/checks/kit_drc_bad/check.log 2>&1; then echo "kit DRC: passed a bad GDS"; exit 1; fi
	@for line in "FAIL: 3 markers" "  M1.a: 1" "  M1.b: 1" "  M5.a: 1" "markers of the kit SRAMs' own, inside their instances: 1024"; do \
		grep -qx "$$line" $(BUILD)/checks/kit_drc_bad/check.log || { echo "kit DRC: no line '$$line'"; cat $(BUILD)/checks/kit_drc_bad/check.log; exit 1; }; done
	@echo "kit DRC of a GDS with Metal1 faults and a Metal5 fault inside a kit SRAM: refused, as it must"

# The kit's own LVS runner on the partition's GDS, then on the top's with the partition as a black box,
# each against a netlist written from its DEF; a second opinion beside sign-off's LVS
kit-lvs-top:
	@checks/kit_lvs.sh $(BUILD)/sre_port/final/sre_port.gds sre_port $(BUILD)/sre_port/final/sre_port.def \
		$(BUILD)/checks/kit_lvs_top/sre_port; port=$$?; \
	checks/kit_lvs.sh $(BUILD)/sre_top/final/sre_top.gds sre_top $(BUILD)/sre_top/final/sre_top.def \
		$(BUILD)/checks/kit_lvs_top/sre_top $(BUILD)/sre_port/views/sre_port.lef $(BUILD)/sre_port/final/sre_port.def; \
	top=$$?; exit $$((port | top))

# The same script must pass a chain of two inverters, a diode and a fill cell, and refuse it with its middle
# wire cut; and pass a pair of such chains as black boxes, and refuse it with one chain's in and out traded
kit_lvs_case := $(BUILD)/checks/kit_lvs_case
kit_cells_gds = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
kit_lvs_chain_block := tests/cases/kit_lvs/chain.lef tests/cases/kit_lvs/chain.def
test-kit-lvs-fails:
	@mkdir -p $(kit_lvs_case)
	@$${PYTHON_EXE:-python3} tests/cases/kit_lvs/chain.py $(kit_cells_gds) $(kit_lvs_case)/chain.gds
	@$${PYTHON_EXE:-python3} tests/cases/kit_lvs/chain.py $(kit_cells_gds) $(kit_lvs_case)/chain_cut.gds --cut
	@$${PYTHON_EXE:-python3} tests/cases/kit_lvs/pair.py $(kit_cells_gds) $(kit_lvs_case)/chain.gds $(kit_lvs_case)/pair.gds
	@sed 's/( u_right in )/( u_right @ )/; s/( u_right out )/( u_right in )/; s/( u_right @ )/( u_right out )/' \
		tests/cases/kit_lvs/pair.def > $(kit_lvs_case)/pair_traded.def
	@checks/kit_lvs.sh $(kit_lvs_case)/chain.gds chain tests/cases/kit_lvs/chain.def $(kit_lvs_case)/chain \
		> $(kit_lvs_case)/chain.log 2>&1 || { echo "kit LVS: refused the intact chain"; cat $(kit_lvs_case)/chain.log; exit 1; }
	@if checks/kit_lvs.sh $(kit_lvs_case)/chain_cut.gds chain tests/cases/kit_lvs/chain.def $(kit_lvs_case)/cut \
		> $(kit_lvs_case)/cut.log 2>&1; then echo "kit LVS: passed a chain with a cut wire"; exit 1; fi
	@grep -q "^circuit chain (both sides): NoMatch, unmatched: 2 nets" $(kit_lvs_case)/cut.log || \
		{ echo "kit LVS: no unmatched nets in the chain"; cat $(kit_lvs_case)/cut.log; exit 1; }
	@echo "kit LVS of a chain with its middle wire cut: refused, as it must"
	@checks/kit_lvs.sh $(kit_lvs_case)/pair.gds pair tests/cases/kit_lvs/pair.def $(kit_lvs_case)/pair $(kit_lvs_chain_block) \
		> $(kit_lvs_case)/pair.log 2>&1 || { echo "kit LVS: refused the intact pair"; cat $(kit_lvs_case)/pair.log; exit 1; }
	@if checks/kit_lvs.sh $(kit_lvs_case)/pair.gds pair $(kit_lvs_case)/pair_traded.def $(kit_lvs_case)/traded \
		$(kit_lvs_chain_block) > $(kit_lvs_case)/traded.log 2>&1; then echo "kit LVS: passed a pair with traded pins"; exit 1; fi
	@grep -q "^circuit pair (both sides): NoMatch, unmatched: 2 nets" $(kit_lvs_case)/traded.log || \
		{ echo "kit LVS: no unmatched nets in the pair"; cat $(kit_lvs_case)/traded.log; exit 1; }
	@echo "kit LVS of a pair of black boxes with one's in and out traded: refused, as it must"

# The kit's antenna deck, made stricter, on both levels' GDS. The router's antenna check and sign-off's
# read the partition's abstract, which has no antenna data, so a gate that a partition drives at the top
# is judged only here.
antenna-strict:
	@checks/antenna_strict.sh $(BUILD)/sre_port/final/sre_port.gds sre_port $(BUILD)/checks/antenna_strict/sre_port; port=$$?; \
	checks/antenna_strict.sh $(BUILD)/sre_top/final/sre_top.gds sre_top $(BUILD)/checks/antenna_strict/sre_top; \
	top=$$?; exit $$((port | top))

# The same script must pass a long wire that joins its driver on Metal2, and refuse it when it joins
# the driver only through Metal3, which the kit's own deck passes
antenna_case := $(BUILD)/checks/antenna_case
test-antenna-strict-fails:
	@mkdir -p $(antenna_case)
	@$${PYTHON_EXE:-python3} tests/cases/antenna_strict/long_wire.py $(kit_cells_gds) $(antenna_case)/direct.gds
	@$${PYTHON_EXE:-python3} tests/cases/antenna_strict/long_wire.py $(kit_cells_gds) $(antenna_case)/hop.gds --hop
	@checks/antenna_strict.sh $(antenna_case)/direct.gds long_wire $(antenna_case)/direct > $(antenna_case)/direct.log 2>&1 || \
		{ echo "strict antenna: refused a wire that joins its driver on Metal2"; cat $(antenna_case)/direct.log; exit 1; }
	@if checks/antenna_strict.sh $(antenna_case)/hop.gds long_wire $(antenna_case)/hop > $(antenna_case)/hop.log 2>&1; then \
		echo "strict antenna: passed a gate whose driver joins its net only on Metal3"; exit 1; fi
	@grep -q "^  Ant.b_Metal2: 2 markers, worst cumulative ratio 494.2$$" $(antenna_case)/hop.log || \
		{ echo "strict antenna: no Metal2 markers on the receiving gate"; cat $(antenna_case)/hop.log; exit 1; }
	@echo "strict antenna check of a long Metal2 wire whose driver joins on Metal3: refused, as it must"

# The partition's whole sign-off run must have passed on the GDS that the top merges and on this
# RTL; a second opinion beside sign-off's levels check at the top
partition-levels:
	python3 checks/partition_levels.py $(BUILD)/signoff/sre_port/report.json $(BUILD)/sre_port/final/sre_port.gds

# The same script must refuse a partial run whose GDS and RTL differ from the files it names
test-partition-levels-fails:
	@mkdir -p $(BUILD)/checks
	@if python3 checks/partition_levels.py tests/cases/partition_levels/report.json tests/cases/partition_levels/part.gds \
		> $(BUILD)/checks/partition_levels_bad.log 2>&1; then echo "partition levels: passed a bad report"; exit 1; fi
	@for line in "FAIL: verdict PARTIAL" "FAIL: checks not run: drc" "FAIL: rtl/sre_pkg.sv differs" "FAIL: tests/cases/partition_levels/part.gds differs"; do \
		grep -q "^$$line" $(BUILD)/checks/partition_levels_bad.log || { echo "partition levels: no line '$$line'"; exit 1; }; done
	@echo "partition levels of a partial run on other files: refused, as it must"

# Each level's three timing views, each written in a session of its own corner, must carry that corner's
# clock-to-output and clock tree delays: fast < typ < slow on every such arc
view_corner_check = python3 checks/view_corners.py $(addprefix $(BUILD)/$(1)/views/$(1)_,slow.lib typ.lib fast.lib)
view-corners: port-views top-views
	@$(call view_corner_check,sre_port); port=$$?; $(call view_corner_check,sre_top); top=$$?; exit $$((port | top))

# The same script must refuse a fast view that carries the slow corner's clock-to-output on one output
# and lacks the arc of another
test-view-corners-fails:
	@mkdir -p $(BUILD)/checks/view_corners_bad
	@python3 tests/cases/view_corners/make_views.py $(BUILD)/checks/view_corners_bad
	@v=$(BUILD)/checks/view_corners_bad; python3 checks/view_corners.py $$v/slow.lib $$v/typ.lib $$v/fast.lib \
		> $$v/good.log 2>&1 || { echo "view corners: refused good views"; cat $$v/good.log; exit 1; }
	@v=$(BUILD)/checks/view_corners_bad; if python3 checks/view_corners.py $$v/slow.lib $$v/typ.lib $$v/fast_bad.lib \
		> $$v/bad.log 2>&1; then echo "view corners: passed a fast view with slow delays"; exit 1; fi
	@v=$(BUILD)/checks/view_corners_bad; for line in \
		"FAIL: q from clk (rising_edge #1, cell_rise): at 0.05 ns and 0.005 pF fast 2.0900, typ 1.3585, slow 2.0900, out of order" \
		"FAIL: ready from clk (rising_edge #1, cell_rise): missing in the fast view"; do \
		grep -qxF "$$line" $$v/bad.log || { echo "view corners: no line '$$line'"; cat $$v/bad.log; exit 1; }; done
	@echo "view corners of a fast view with the slow clock-to-output and a missing arc: refused, as it must"

# The kit's density rules on a level's GDS, which carries no fill; fails on every rule that the kit's runner
# reports as broken: $(call density_check,LEVEL,THREADS)
density_runner := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
density_check = rm -rf $(BUILD)/checks/density_$(1) && mkdir -p $(BUILD)/checks/density_$(1); \
	$${PYTHON_EXE:-python3} $(density_runner) --path=$(abspath $(BUILD)/$(1)/final/$(1).gds) --topcell=$(1) \
		--density_only --density_thr=$(2) --run_dir=$(abspath $(BUILD)/checks/density_$(1)/run) \
		> $(BUILD)/checks/density_$(1)/density.log 2>&1; status=$$?; \
	grep -h "Density % =" $(BUILD)/checks/density_$(1)/run/*_density.log | sed 's/.*: //'; \
	grep -o "Violated rules are : .*" $(BUILD)/checks/density_$(1)/density.log; \
	grep -q "Density % =" $(BUILD)/checks/density_$(1)/run/*_density.log || { echo "density: no report"; status=1; }; \
	exit $$status

density-port:
	@$(call density_check,sre_port,2)

density-top:
	@$(call density_check,sre_top,4)

# Checks of the routed layouts, in the router, included by the Makefile

LAYOUT_OUT ?= $(BUILD)/checks/layout
LAYOUT_IR_PORT ?= $(BUILD)/signoff/sre_port
LAYOUT_IR_TOP ?= $(BUILD)/signoff/sre_top
LAYOUT_THREADS := 2
layout_tech_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
layout_block_lef := $(BUILD)/sre_port/views/sre_port.lef

# a check script in the router: $(call layout_check,LEVEL,DEF,SCRIPT,OUT,LOG,BLOCK_LEF)
layout_check = mkdir -p $(4); FLOW_LEVEL=$(1) FLOW_DEF=$(2) CHECK_OUT=$(4) FLOW_BLOCK_LEF=$(6) \
	laypnr -exit -no_splash -threads $(LAYOUT_THREADS) $(3) > $(4)/$(5) 2>&1; \
	status=$$?; grep -E "^(layout area|floorplan check)|^Error" $(4)/$(5); exit $$status

# the current density of a level's supply nets: $(call current_check,LEVEL,DEF,IR_FOLDER,OUT,LOG)
current_check = mkdir -p $(4); python3 checks/current_density.py --lef $(layout_tech_lef) --def $(2) --level $(1) \
	$(3)/ir/VDD.current.csv $(3)/ir/VSS.current.csv > $(4)/$(5) 2>&1; status=$$?; cat $(4)/$(5); exit $$status

.PHONY: layout-checks layout-area layout-current layout-floorplan test-layout-checks corridor-usage test-corridor-usage \
	clock-report test-clock-report

# Every check runs, and the target fails if one did
layout-checks:
	@status=0; for target in layout-area layout-current layout-floorplan corridor-usage clock-report; do \
		$(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# The top's totals take the partition's counts, so the partition goes first
layout-area:
	@($(call layout_check,sre_port,$(BUILD)/sre_port/final/sre_port.def,checks/layout_area.tcl,$(LAYOUT_OUT),area_sre_port.log,)); \
	port=$$?; \
	($(call layout_check,sre_top,$(BUILD)/sre_top/final/sre_top.def,checks/layout_area.tcl,$(LAYOUT_OUT),area_sre_top.log,$(layout_block_lef))); \
	top=$$?; exit $$((port | top))

layout-current:
	@($(call current_check,sre_port,$(BUILD)/sre_port/final/sre_port.def,$(LAYOUT_IR_PORT),$(LAYOUT_OUT),current_sre_port.log)); \
	port=$$?; \
	($(call current_check,sre_top,$(BUILD)/sre_top/final/sre_top.def,$(LAYOUT_IR_TOP),$(LAYOUT_OUT),current_sre_top.log)); \
	top=$$?; exit $$((port | top))

layout-floorplan:
	@($(call layout_check,sre_port,$(BUILD)/sre_port/final/sre_port.def,checks/floorplan_check.tcl,$(LAYOUT_OUT),floorplan_sre_port.log,)); \
	port=$$?; \
	($(call layout_check,sre_top,$(BUILD)/sre_top/final/sre_top.def,checks/floorplan_check.tcl,$(LAYOUT_OUT),floorplan_sre_top.log,$(layout_block_lef))); \
	top=$$?; exit $$((port | top))

# Global-route demand across the corridor at the top region's west and east edges: $(call corridor_check,DB,LOG)
corridor_check = mkdir -p $(LAYOUT_OUT); CORRIDOR_DB=$(1) FLOW_LEVEL=sre_top FLOW_BUILD=$(BUILD)/sre_top \
	laypnr -exit -no_splash -threads $(LAYOUT_THREADS) checks/corridor_usage.tcl > $(LAYOUT_OUT)/$(2) 2>&1; \
	status=$$?; grep "^corridor usage" $(LAYOUT_OUT)/$(2); exit $$status

corridor-usage:
	@$(call corridor_check,$(BUILD)/sre_top/10_grt.odb,corridor_usage.log)

# Before global route the database has no guides, which the check must refuse
test-corridor-usage:
	@if ($(call corridor_check,$(BUILD)/sre_top/9_cts.odb,corridor_unrouted.log)) > /dev/null; then \
		echo "corridor usage: passed a database without guides"; exit 1; fi
	@grep -q "FAIL no guide crosses" $(LAYOUT_OUT)/corridor_unrouted.log
	@echo "corridor usage: refused a database without guides, as it must"

# Insertion delay and skew of each clock, one session a corner: $(call clock_report,LEVEL,CORNER,DB,OUT)
clock_report = mkdir -p $(4); FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) CLOCK_CORNER=$(2) CLOCK_DB=$(3) \
	CLOCK_SPEF=$(BUILD)/$(1)/final/$(1)_$(2).spef CLOCK_OUT=$(4) \
	laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(4)/$(1)_$(2).log checks/clock_report.tcl > /dev/null; \
	status=$$?; grep "^clock report" $(4)/$(1)_$(2).log; exit $$status

clock-report:
	@status=0; for level in sre_port sre_top; do for corner in slow fast; do \
		($(call clock_report,$${level},$${corner},$(BUILD)/$${level}/final/$${level}.odb,$(LAYOUT_OUT)/clocks)) || status=1; \
		done; done; exit $$status

# Before the tree each clock leaves its port on one net, which the report must refuse
test-clock-report: $(BUILD)/sre_port/6_gpl.def
	$(call expect_failure,$(call clock_report,sre_port,slow,$(BUILD)/sre_port/6_gpl.odb,$(layout_test_out)),\
		clock report of a placement without a clock tree,FAIL core_clk drives,$(layout_test_out)/sre_port_slow.log)

# Each check must refuse its small bad input with the expected line
layout_test_out := $(LAYOUT_OUT)/tests
define expect_failure
	@if ($(1)) > /dev/null; then echo "$(strip $(2)): passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(4) || { echo "$(strip $(2)): no line '$(3)' in $(4)"; exit 1; }
	@echo "$(strip $(2)): refused, as it must"
endef

test-layout-checks:
	$(call expect_failure,$(call layout_check,sre_port,tests/cases/layout_area/port.def,checks/layout_area.tcl,$(layout_test_out),area_port.log,),\
		layout area of a partition at 1%,FAIL utilization,$(layout_test_out)/area_port.log)
	$(call expect_failure,$(call layout_check,sre_top,tests/cases/layout_area/top.def,checks/layout_area.tcl,$(layout_test_out),area_top.log,tests/cases/layout_area/sre_port.lef),\
		layout area of a top with a 40 um channel,FAIL channel u_port0 to u_port1,$(layout_test_out)/area_top.log)
	@grep -q "FAIL srams: 0," $(layout_test_out)/area_top.log || { echo "layout area: no SRAM count miss"; exit 1; }
	$(call expect_failure,$(call current_check,test,tests/cases/layout_current/grid.def,tests/cases/layout_current/run,$(layout_test_out),current.log),\
		current density of 1 mA on one rail,FAIL VDD Metal1: worst 2.273 mA/um,$(layout_test_out)/current.log)
	@grep -q "FAIL VSS: .* line 3: 6 fields" $(layout_test_out)/current.log || { echo "current density: a short line was read"; exit 1; }
	$(call expect_failure,$(call layout_check,sre_port,tests/cases/floorplan_bad/placed.def,checks/floorplan_check.tcl,$(layout_test_out),floorplan.log,),\
		floorplan check of a placement with ring_clk over the SRAM stack,FAIL pins: .*ring_clk lies over the SRAM stack,$(layout_test_out)/floorplan.log)

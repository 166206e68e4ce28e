# Flow targets by level and stage, included by the Makefile with tools/tools.mk
#
# A stage runs again only when the content of one of its inputs changed: each keeps the sums of its inputs
# in a .hash file, which is rewritten only when they differ. Outputs go to build/LEVEL/.

BUILD ?= build

flow_shared := flow/setup.tcl flow/macro_list.tcl flow/cells.tcl tools/hooks.tcl tools/tools.mk
sre_port_rtl := rtl/sre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
sre_top_rtl := rtl/sre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# The top is synthesized and placed against the partition's abstract
sre_port_views :=
sre_top_views := $(BUILD)/sre_port/views/sre_port.lef $(BUILD)/sre_port/views/sre_port_slow.lib

# A stage's script in flow/LEVEL/ serves that level alone
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# Writes the sums of its prerequisites, and touches the file only when they changed
define sum_inputs
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage: $(1) module, $(2) checkpoint, $(3) script, $(4) the checkpoint or netlist before it
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(3) $(flow_shared) flow/$(1)/settings.tcl constraints/$(1).sdc $($(1)_views) $(4) FORCE
	$$(sum_inputs)
$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).hash
	$$(call run_stage,$(1),$(BUILD)/$(1),$(3),$(2))
endef

# One level: $(1) short name, $(2) module
define level_rules
$(BUILD)/$(2)/synth/synth.hash: $($(2)_rtl) tools/synth.tcl flow/cells.tcl flow/macro_list.tcl constraints/$(2).sdc $($(2)_views) FORCE
	$$(sum_inputs)
$(BUILD)/$(2)/synth/$(2).v: $(BUILD)/$(2)/synth/synth.hash
	$$(call synthesize,$(2),$(BUILD)/$(2),$($(2)_rtl))
	@grep "FLOW-040" $(BUILD)/$(2)/logs/synth.log

$(BUILD)/$(2)/reports/timing.hash: flow/timing.tcl $(flow_shared) flow/$(2)/settings.tcl constraints/$(2).sdc $(BUILD)/$(2)/8_dpl.def FORCE
	$$(sum_inputs)
$(BUILD)/$(2)/reports/timing_summary.txt: $(BUILD)/$(2)/reports/timing.hash
	$$(call run_stage,$(2),$(BUILD)/$(2),flow/timing.tcl,timing)
	@cat $(BUILD)/$(2)/reports/timing_summary.txt
$(BUILD)/$(2)/8_dpl.png: $(BUILD)/$(2)/8_dpl.def flow/picture.tcl
	$$(call draw_layout,$(2),$(BUILD)/$(2),$$<,$$@)

.PHONY: $(1)-synth $(1)-timing $(1)-picture $(1)-check $(1)-place
$(1)-synth: $(BUILD)/$(2)/synth/$(2).v
$(1)-timing: $(BUILD)/$(2)/reports/timing_summary.txt
$(1)-picture: $(BUILD)/$(2)/8_dpl.png
$(1)-check: $(BUILD)/$(2)/8_dpl.def
	$$(call check_floorplan,$(2),$(BUILD)/$(2),$$<)
$(1)-place: $(1)-timing $(1)-picture $(1)-check
endef

# Stages up to detailed placement, each with its .odb and DEF: $(1) short name, $(2) module
define level_stages
$(call stage_rules,$(2),1_floorplan,$(call stage_script,$(2),floorplan),$(BUILD)/$(2)/synth/$(2).v)
$(call stage_rules,$(2),2_scan,$(call stage_script,$(2),scan_swap),$(BUILD)/$(2)/1_floorplan.def)
$(call stage_rules,$(2),3_macros,$(call stage_script,$(2),macros),$(BUILD)/$(2)/2_scan.def)
$(call stage_rules,$(2),4_pins,$(call stage_script,$(2),pins),$(BUILD)/$(2)/3_macros.def)
$(call stage_rules,$(2),5_pdn,$(call stage_script,$(2),pdn),$(BUILD)/$(2)/4_pins.def)
$(call stage_rules,$(2),6_gpl,$(call stage_script,$(2),global_place),$(BUILD)/$(2)/5_pdn.def)
$(call stage_rules,$(2),7_stitch,$(call stage_script,$(2),scan_stitch),$(BUILD)/$(2)/6_gpl.def)
$(call stage_rules,$(2),8_dpl,$(call stage_script,$(2),detail_place),$(BUILD)/$(2)/7_stitch.def)

.PHONY: $(1)-floorplan $(1)-scan $(1)-macros $(1)-pins $(1)-pdn $(1)-gpl $(1)-stitch $(1)-dpl
$(1)-floorplan: $(BUILD)/$(2)/1_floorplan.def
$(1)-scan: $(BUILD)/$(2)/2_scan.def
$(1)-macros: $(BUILD)/$(2)/3_macros.def
$(1)-pins: $(BUILD)/$(2)/4_pins.def
$(1)-pdn: $(BUILD)/$(2)/5_pdn.def
$(1)-gpl: $(BUILD)/$(2)/6_gpl.def
$(1)-stitch: $(BUILD)/$(2)/7_stitch.def
$(1)-dpl: $(BUILD)/$(2)/8_dpl.def
endef

# A level's abstract, pin order and Liberty views from its routed database, one session for each corner,
# and its constraints of each mode: $(1) short name, $(2) module
define view_rules
$(BUILD)/$(2)/views/views.hash: flow/views.tcl flow/mode_constraints.tcl flow/extract.tcl $(flow_shared) flow/$(2)/settings.tcl constraints/$(2).sdc $($(2)_views) $(BUILD)/$(2)/12_finish.def FORCE
	$$(sum_inputs)
$(BUILD)/$(2)/views/$(2).lef $(BUILD)/$(2)/views/$(2)_slow.lib &: $(BUILD)/$(2)/views/views.hash
	for corner in slow typical fast; do \
		FLOW_CORNER=$$$$corner $$(call run_stage,$(2),$(BUILD)/$(2),flow/views.tcl,views_$$$$corner) || exit 1; \
	done
	for mode in func shift; do \
		FLOW_MODE=$$$$mode $$(call run_stage,$(2),$(BUILD)/$(2),flow/mode_constraints.tcl,constraints_$$$$mode) || exit 1; \
	done

.PHONY: $(1)-views
$(1)-views: $(BUILD)/$(2)/views/$(2).lef
endef

$(eval $(call view_rules,port,sre_port))
$(eval $(call view_rules,top,sre_top))

$(eval $(call level_rules,port,sre_port))
$(eval $(call level_rules,top,sre_top))
$(eval $(call level_stages,port,sre_port))
$(eval $(call level_stages,top,sre_top))

# The floorplan check must refuse a small placement whose ring_clk pin stands over the SRAM stack
.PHONY: test-floorplan-check
test-floorplan-check:
	@mkdir -p $(BUILD)/tests
	@if ($(call check_floorplan,sre_port,$(BUILD)/tests,tests/cases/floorplan_bad/placed.def)); then \
		echo "floorplan check passed a placement with ring_clk over the SRAM stack"; exit 1; fi
	@grep -q "FAIL pins: .*ring_clk lies over the SRAM stack" $(BUILD)/tests/floorplan_check.log
	@echo "floorplan check refused the bad placement, as it must"

.PHONY: FORCE
FORCE:

# Stages from the clock tree to the finished layout, timed at both corners: $(1) short name, $(2) module
route_inputs := flow/corners.tcl flow/extract.tcl flow/reroute.tcl
define route_stages
$(call stage_rules,$(2),9_cts,$(call stage_script,$(2),clock_tree),$(BUILD)/$(2)/8_dpl.def $(route_inputs))
$(call stage_rules,$(2),10_grt,$(call stage_script,$(2),global_route),$(BUILD)/$(2)/9_cts.def $(route_inputs))
$(call stage_rules,$(2),11_drt,$(call stage_script,$(2),detail_route),$(BUILD)/$(2)/10_grt.def $(route_inputs))
$(call stage_rules,$(2),12_finish,$(call stage_script,$(2),finish),$(BUILD)/$(2)/11_drt.def $(route_inputs))

.PHONY: $(1)-cts $(1)-grt $(1)-route
$(1)-cts: $(BUILD)/$(2)/9_cts.def
$(1)-grt: $(BUILD)/$(2)/10_grt.def
$(1)-route: $(BUILD)/$(2)/11_drt.def
endef

# The finished layout's GDS and picture: $(1) short name, $(2) module, $(3) layouts of its blocks
define final_rules
$(BUILD)/$(2)/final/$(2).gds: $(BUILD)/$(2)/12_finish.def tools/gds.tcl $(3)
	$$(call write_layout_gds,$(2),$(BUILD)/$(2))
$(BUILD)/$(2)/final/$(2).png: $(BUILD)/$(2)/12_finish.def flow/picture.tcl
	FLOW_SIGNALS=1 $$(call draw_layout,$(2),$(BUILD)/$(2),$(BUILD)/$(2)/final/$(2).def,$$@)

.PHONY: $(1)-final
$(1)-final: $(BUILD)/$(2)/final/$(2).gds $(BUILD)/$(2)/final/$(2).png
endef

# An ECO on the finished layout, run only when asked: $(1) short name, $(2) module. With FLOW_SPEF_DIR set
# to a sign-off run's parasitics folder, its first round of repair times sign-off's own extraction.
define eco_rules
$(BUILD)/$(2)/eco/$(2).def: $(BUILD)/$(2)/12_finish.def flow/eco.tcl $(route_inputs)
	$$(call run_stage,$(2),$(BUILD)/$(2),flow/eco.tcl,eco)
$(BUILD)/$(2)/eco/$(2).gds: $(BUILD)/$(2)/eco/$(2).def tools/gds.tcl
	$$(call write_layout_gds,$(2),$(BUILD)/$(2),eco)

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(2)/eco/$(2).gds
endef

$(eval $(call route_stages,port,sre_port))
$(eval $(call route_stages,top,sre_top))
$(eval $(call final_rules,port,sre_port,))
$(eval $(call final_rules,top,sre_top,$(BUILD)/sre_port/final/sre_port.gds))
$(eval $(call eco_rules,port,sre_port))
$(eval $(call eco_rules,top,sre_top))

# Hand-off: each level's database, GDS, abstract, Liberty, netlist, parasitics, constraints of each mode and
# pin order, with their checksums
handoff_views = $(addprefix $(BUILD)/$(1)/final/$(1),.odb .def .gds .v _slow.spef _typical.spef _fast.spef) \
	$(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc _pins.txt)

.PHONY: handoff
handoff: port-final port-views top-final top-views
	rm -rf $(BUILD)/handoff
	mkdir -p $(BUILD)/handoff/sre_port $(BUILD)/handoff/sre_top
	cp $(call handoff_views,sre_port) $(BUILD)/handoff/sre_port/
	cp $(call handoff_views,sre_top) $(BUILD)/handoff/sre_top/
	cd $(BUILD)/handoff && sha256sum sre_port/* sre_top/* > SHA256SUMS

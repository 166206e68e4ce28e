# Tool commands of the flow, included by the Makefile

# Every run takes the same eight threads, so that it repeats exactly
FLOW_THREADS := 8

# synthesis: $(call synthesize,LEVEL,BUILD,SOURCES)
synthesize = mkdir -p $(2)/logs $(2)/synth; gatesyn tools/synth.tcl $(1) $(2) $(FLOW_THREADS) $(3) \
	> $(2)/logs/synth.log 2>&1

# one stage script in the router: $(call run_stage,LEVEL,BUILD,SCRIPT,LOG)
run_stage = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_HOOKS=tools/hooks.tcl \
	laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(2)/logs/$(4).log $(3) > /dev/null

# a picture of a DEF: $(call draw_layout,LEVEL,BUILD,DEF,PNG)
draw_layout = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_DEF=$(3) FLOW_PNG=$(4) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) -log $(2)/logs/picture.log flow/picture.tcl > /dev/null

# GDS of a finished level, with its cells' layouts: $(call write_layout_gds,LEVEL,BUILD[,FOLDER]), from
# BUILD/FOLDER/LEVEL.odb, final by default
write_layout_gds = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_RESULT=$(or $(3),final) \
	laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(2)/logs/gds.log tools/gds.tcl > /dev/null

# the floorplan check of a DEF: $(call check_floorplan,LEVEL,BUILD,DEF)
check_floorplan = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_DEF=$(3) \
	openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) checks/floorplan_check.tcl > $(2)/floorplan_check.log 2>&1; \
	status=$$?; grep "floorplan check" $(2)/floorplan_check.log; exit $$status

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@openroad -version

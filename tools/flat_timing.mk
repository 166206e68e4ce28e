# Flat timing across the hierarchy in the router, included by the Makefile

FLAT_TIMING_OUT := $(BUILD)/checks/flat_timing
FLAT_TIMING_THREADS := 2
FLAT_TIMING_MODES := func shift
FLAT_TIMING_CORNERS := slow fast

# Netlists and parasitics of the flow's finished levels. A corner's SPEF has % in place of its name.
FLAT_TOP_NETLIST ?= $(BUILD)/sre_top/final/sre_top.v
FLAT_PORT_NETLIST ?= $(BUILD)/sre_port/final/sre_port.v
FLAT_TOP_SPEF ?= $(BUILD)/sre_top/final/sre_top_%.spef
FLAT_PORT_SPEF ?= $(BUILD)/sre_port/final/sre_port_%.spef

# A sign-off run folder of either level takes the place of the flow's files, with sign-off's corner names
FLAT_TOP_RUN ?=
FLAT_PORT_RUN ?=
signoff_corner_slow := slow_1p08V_125C
signoff_corner_fast := fast_1p32V_m40C
ifneq ($(FLAT_TOP_RUN),)
FLAT_TOP_NETLIST := $(FLAT_TOP_RUN)/layout/final.v
endif
ifneq ($(FLAT_PORT_RUN),)
FLAT_PORT_NETLIST := $(FLAT_PORT_RUN)/layout/final.v
endif
flat_top_spef = $(if $(FLAT_TOP_RUN),$(FLAT_TOP_RUN)/parasitics/$(signoff_corner_$(1)).spef,$(subst %,$(1),$(FLAT_TOP_SPEF)))
flat_port_spef = $(if $(FLAT_PORT_RUN),$(FLAT_PORT_RUN)/parasitics/$(signoff_corner_$(1)).spef,$(subst %,$(1),$(FLAT_PORT_SPEF)))

# one mode and corner: $(call flat_timing,MODE,CORNER,TOP_SPEF,PORT_SPEF,OUT)
flat_timing = FLOW_LEVEL=sre_top FLOW_BUILD=$(5) FLAT_OUT=$(5) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	FLAT_TOP_SPEF=$(3) FLAT_PORT_SPEF=$(4) \
	laypnr -exit -no_splash -threads $(FLAT_TIMING_THREADS) -log $(5)/$(1)_$(2).log checks/flat_timing.tcl > /dev/null

# Every mode and corner runs, and the target fails after the last one if any failed
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_TIMING_OUT)
	@status=0; \
	$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
	rm -f $(FLAT_TIMING_OUT)/$(mode)_$(corner).summary; \
	$(call flat_timing,$(mode),$(corner),$(call flat_top_spef,$(corner)),$(call flat_port_spef,$(corner)),$(FLAT_TIMING_OUT)) \
		|| status=1; \
	cat $(FLAT_TIMING_OUT)/$(mode)_$(corner).summary 2>/dev/null || echo "flat timing $(mode)_$(corner): FAIL, no summary"; )) \
	cat $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_OUT)/$(mode)_$(corner).summary)) \
		> $(FLAT_TIMING_OUT)/summary.txt 2>/dev/null; \
	exit $$status

# The partition's fast SPEF in a slow run must stop the check before any timing
.PHONY: test-flat-timing-corner
test-flat-timing-corner:
	@mkdir -p $(FLAT_TIMING_OUT)/wrong_corner
	@rm -f $(FLAT_TIMING_OUT)/wrong_corner/func_slow.*
	@if $(call flat_timing,func,slow,$(call flat_top_spef,slow),$(call flat_port_spef,fast),$(FLAT_TIMING_OUT)/wrong_corner); then \
		echo "flat timing passed with the partition's fast SPEF at the slow corner"; exit 1; fi
	@grep -q "has a capacitance unit of 0.88 PF, where the slow corner has 1.12" $(FLAT_TIMING_OUT)/wrong_corner/func_slow.log
	@cat $(FLAT_TIMING_OUT)/wrong_corner/func_slow.summary
	@echo "flat timing refused the SPEF of the wrong corner, as it must"

# Equivalence of the partition's placed netlist with its RTL, included by the Makefile after flow/flow.mk

equivalence_stage := 8_dpl
equivalence_cell_lib := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
equivalence_sram_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
equivalence_inputs := $(BUILD)/sre_port/equivalence/in

# eqcheck refuses a path through a symbolic link, so it runs in the resolved folder
equivalence_dir = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/sre_port/equivalence

# Reference without scan_out, which the netlist's chains drive
$(equivalence_inputs)/ref.v: $(sre_port_rtl) tools/equivalence.mk
	mkdir -p $(@D)
	gatesyn ref --top sre_port --lib $(equivalence_cell_lib) --lib $(equivalence_sram_lib) --remove-port scan_out \
		--findings $(@D)/ref_findings.txt -o $@ $(sre_port_rtl) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }

$(equivalence_inputs)/sre_port.v: $(BUILD)/sre_port/$(equivalence_stage).def tools/equivalence_netlist.tcl
	mkdir -p $(@D)
	EQUIVALENCE_STAGE=$(equivalence_stage) EQUIVALENCE_NETLIST=$@ \
		$(call run_stage,sre_port,$(BUILD)/sre_port,tools/equivalence_netlist.tcl,netlist)

# The job lists both clocks, so the control rule must be off, and holds scan_en at 0 because layout stitched
# the chains. test_mode stays free, so the reset bypass and the SRAM test path are compared too.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/sre_port.v', 'in/ref.v.boxes']
verilog_design1_top: 'sre_port'
verilog_design2_top: 'sre_port'
liberty_files: ['$(equivalence_cell_lib)', '$(equivalence_sram_lib)']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: $(FLOW_THREADS)
budget_wall_s: 240
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equivalence_job

$(BUILD)/sre_port/equivalence/job.yaml: tools/equivalence.mk
	mkdir -p $(@D)
	printf '%s\n' "$$equivalence_job" > $@

# Only exit 0 passes, because a real difference can also end as 2, no answer within the budget
.PHONY: port-equivalence test-equivalence-fails
port-equivalence: $(equivalence_inputs)/ref.v $(equivalence_inputs)/sre_port.v $(BUILD)/sre_port/equivalence/job.yaml
	cd $(equivalence_dir) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep "Verdict" $(equivalence_dir)/eqcheck.out; exit $$status

# The check must find a gate before rd_rsp_data[0] turned into its complement
test-equivalence-fails: $(equivalence_inputs)/ref.v $(equivalence_inputs)/sre_port.v $(BUILD)/sre_port/equivalence/job.yaml
	rm -rf $(equivalence_dir)/broken
	mkdir -p $(equivalence_dir)/broken/in
	cp $(equivalence_dir)/job.yaml $(equivalence_dir)/broken/
	cp $(equivalence_dir)/in/ref.v $(equivalence_dir)/in/ref.v.boxes $(equivalence_dir)/broken/in/
	python3 tools/complement_driver.py $(equivalence_dir)/in/sre_port.v 'u_buffer.rd_rsp_data[0]' \
		$(equivalence_dir)/broken/in/sre_port.v
	cd $(equivalence_dir)/broken && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep "Verdict" eqcheck.out; \
	if [ $$status -ne 1 ]; then echo "the equivalence check gave exit $$status on a changed gate, not 1"; exit 1; fi
	@echo "the equivalence check found the changed gate, as it must"

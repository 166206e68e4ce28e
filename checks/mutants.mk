# Formal checks of mutants that the sign-off bench leaves alive, included by the Makefile

MUTANT_BUILD ?= $(BUILD)/checks/mutants
MUTANT_SECONDS ?= 900

mutant_files := rtl/sre_pkg.sv rtl/port/gvsp_parser.sv checks/parser_miter.sv checks/parser_miter.sby

# Parser miter: $(1) folder, $(2) register and its new enable, $(3) task of parser_miter.sby.
# A run cut by the time limit ends with status 124 and fails either way.
define parser_miter
rm -rf $(1) && mkdir -p $(1) && cp $(mutant_files) $(1)/ && \
	python3 checks/parser_mutant.py $(2) rtl/port/gvsp_parser.sv $(1)/gvsp_parser_mutant.sv && \
	start=$$(date +%s); \
	(cd $(1) && timeout $(MUTANT_SECONDS) sby -f parser_miter.sby $(3) > $(3).log 2>&1); \
	status=$$?; \
	grep -E 'failed assertion|successful proof|DONE' $(1)/$(3).log | sed 's/^SBY [0-9:]* //'; \
	echo "$(notdir $(1)) $(3): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]
endef

# Each refusal must end with a counterexample at the named assertion
define parser_miter_refused
if ($(call parser_miter,$(1),$(2),$(3))); then echo "parser miter: passed $(2) in task $(3)"; exit 1; fi; \
	grep -q 'DONE (FAIL, rc=2)' $(1)/$(3).log && grep -q 'failed assertion parser_miter.$(4) .* step [0-9]*$$' $(1)/$(3).log || \
	{ echo "parser miter: no counterexample at $(4) in task $(3)"; exit 1; }
endef

.PHONY: mutant-93-proof test-mutant-93-proof-fails

# Mutant 93 loads gvsp_length_ok in every cycle in which length_checked is low, instead of when it is high
mutant-93-proof:
	@$(call parser_miter,$(MUTANT_BUILD)/mutant_93,gvsp_length_ok inverted,proof) && \
		grep -q 'successful proof by k-induction' $(MUTANT_BUILD)/mutant_93/proof.log

# A gvsp_length_ok that never loads must be refused by the proof and differ at the outputs, and mutant 93
# must differ at drop_cause once it is compared in every cycle
test-mutant-93-proof-fails:
	@$(call parser_miter_refused,$(MUTANT_BUILD)/never_loaded_proof,gvsp_length_ok never,proof,mutant_at_length_checked)
	@$(call parser_miter_refused,$(MUTANT_BUILD)/never_loaded_outputs,gvsp_length_ok never,outputs,outputs_equal)
	@$(call parser_miter_refused,$(MUTANT_BUILD)/mutant_93_every_cycle,gvsp_length_ok inverted,every_cycle,drop_cause_equal)
	@echo "parser miter refused a length check that never loads, and mutant 93 with drop_cause read in every cycle, as it must"

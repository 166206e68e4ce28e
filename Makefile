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
-include tools/layout.mk
-include tools/flat_timing.mk

.PHONY: help test elaborate signoff-function lock signoff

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

# Early sign-off of both levels and the floorplan checks, as CI runs them

.PHONY: port-early top-early floorplan-check

# The partition as placed, after the scan stitch
port-early: $(BUILD)/sre_port/8_dpl.def
	signoff run signoff/sre_port.toml --early $< --out $(BUILD)/signoff/sre_port.early

# The top as synthesized against the partition's views
top-early: $(BUILD)/sre_top/synth/sre_top.v
	signoff run signoff/sre_top.toml --early $< --out $(BUILD)/signoff/sre_top.early

floorplan-check: port-check test-floorplan-check

# ---------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets for both levels
# ---------------------------------------------------------------------------

SHELL    := /bin/bash
SIGNOFF  ?= signoff
LEVELS   := lpm_channel intrados_lpm

.PHONY: all test ci bench mutants early signoff clean
all: flow-channel flow-top

include flow/flow.mk
-include model/model.mk

# -- Function -----------------------------------------------------------------

# The bench runs at the top; the channel is tested where it stands
bench:
	$(SIGNOFF) run signoff/intrados_lpm.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/lpm_channel.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/bench_channel

mutants:
	$(SIGNOFF) run signoff/intrados_lpm.toml --only mutants -j 6 --out $(FLOW_BUILD)/signoff/mutants_top

# -- Constraints before routing -------------------------------------------------

early: $(FLOW_BUILD)/lpm_channel/place.odb $(FLOW_BUILD)/intrados_lpm/synth.v
	$(SIGNOFF) run signoff/lpm_channel.toml --early $(FLOW_BUILD)/lpm_channel/place.odb
	$(SIGNOFF) run signoff/intrados_lpm.toml --early $(FLOW_BUILD)/intrados_lpm/synth.v

# -- Continuous integration ---------------------------------------------------------

test: ci
ci: bench mutants lpm_channel-place lpm_channel-check-floorplan check-floorplan-fails early

# -- Sign-off --------------------------------------------------------------------

signoff: flow-channel flow-top
	$(SIGNOFF) run signoff/lpm_channel.toml
	$(SIGNOFF) run signoff/intrados_lpm.toml

clean:
	rm -rf $(FLOW_BUILD)/lpm_channel $(FLOW_BUILD)/intrados_lpm $(FLOW_BUILD)/signoff

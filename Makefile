# ---------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets for both levels
# ---------------------------------------------------------------------------

SHELL    := /bin/bash
SIGNOFF  ?= signoff
# Cores for each sign-off run; a release run pins it with FLOW_THREADS
SIGNOFF_JOBS ?= 8
LEVELS   := lpm_channel intrados_lpm

.PHONY: all test ci bench mutants coverage faults four-state early signoff clean
all: flow-channel flow-top

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include flow/views/views.mk
include scripts/storm/storm.mk
include scripts/block_power/block_power.mk
include tests/formal/formal.mk
include tests/status_edges/status_edges.mk
include tests/stop_control/stop_control.mk
include tests/park_drain/park_drain.mk
include tests/drain_order/drain_order.mk
include scripts/antenna/antenna.mk

# -- Function -----------------------------------------------------------------

# The bench runs at the top; the channel is tested where it stands
bench:
	$(SIGNOFF) run signoff/intrados_lpm.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/lpm_channel.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/bench_channel

mutants:
	$(SIGNOFF) run signoff/intrados_lpm.toml --only mutants -j 6 --out $(FLOW_BUILD)/signoff/mutants_top
	$(SIGNOFF) run signoff/lpm_channel.toml --only mutants -j 6 --out $(FLOW_BUILD)/signoff/mutants_channel

coverage:
	$(SIGNOFF) run signoff/intrados_lpm.toml --only coverage --out $(FLOW_BUILD)/signoff/coverage_top
	$(SIGNOFF) run signoff/lpm_channel.toml --only coverage --out $(FLOW_BUILD)/signoff/coverage_channel

faults:
	$(SIGNOFF) run signoff/intrados_lpm.toml --only faults --out $(FLOW_BUILD)/signoff/faults_top

four-state:
	scripts/four_state/run.sh $(FLOW_BUILD)/four_state

# -- Constraints before routing -------------------------------------------------

early: $(FLOW_BUILD)/lpm_channel/place.odb $(FLOW_BUILD)/intrados_lpm/synth.v
	$(SIGNOFF) run signoff/lpm_channel.toml --early $(FLOW_BUILD)/lpm_channel/place.odb
	$(SIGNOFF) run signoff/intrados_lpm.toml --early $(FLOW_BUILD)/intrados_lpm/synth.v

# -- Continuous integration ---------------------------------------------------------

test: ci
ci: bench mutants coverage four-state formal formal-fails lpm_channel-place lpm_channel-check-floorplan \
    check-floorplan-fails lpm_channel-scan-shift scan-shift-fails lpm_channel-scan-enable scan-enable-fails early \
    status-edges status-edges-fails stop-control stop-control-fails park-drain park-drain-fails \
    drain-order drain-order-fails antenna-fails

# -- Sign-off --------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed. Each group
# runs with -k, so that a failing check does not keep the next from running.
signoff: flow-channel flow-top
	status=0; \
	$(SIGNOFF) run signoff/lpm_channel.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/intrados_lpm.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k faults four-state formal formal-fails || status=1; \
	$(MAKE) -k level-checks || status=1; \
	$(MAKE) -k lpm_channel-check-routed-floorplan intrados_lpm-check-routed-floorplan || status=1; \
	$(MAKE) -k lpm_channel-antenna intrados_lpm-antenna antenna-fails || status=1; \
	$(MAKE) -k storm block-power || status=1; \
	$(MAKE) -k NETLIST_STAGE=final lpm_channel-scan-shift intrados_lpm-scan-shift || status=1; \
	$(MAKE) -k NETLIST_STAGE=final lpm_channel-scan-enable intrados_lpm-scan-enable || status=1; \
	$(MAKE) -k NETLIST_STAGE=final lpm_channel-idle-power intrados_lpm-idle-power || status=1; \
	$(MAKE) -k views-check views-check-fails || status=1; \
	$(MAKE) -k status-edges status-edges-fails stop-control stop-control-fails park-drain park-drain-fails \
	  drain-order drain-order-fails || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)/lpm_channel $(FLOW_BUILD)/intrados_lpm $(FLOW_BUILD)/signoff

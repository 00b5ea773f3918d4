# ---------------------------------------------------------------------------
# eco1_checks.mk
# Project checks on the ECO'd top of release 1.2
# ---------------------------------------------------------------------------

# Included after eco/eco1.mk. ECO1_SOURCE holds intrados_lpm/ and
# lpm_channel/ with the final files of both levels, as ECO1 does. Every
# result goes to a folder named after ECO1_RUN.
#
# No target here takes a layout file as a prerequisite. Those files have
# rules in eco/eco1.mk and flow/flow.mk, and a check must never start the
# ECO stage or the released flow again. A missing file fails its check.
ECO1_SOURCE ?= $(ECO1)
ECO1_RUN    ?= eco1
ECO1_DESIGN ?= designs/intrados_lpm_eco1.json
ECO1_REPORT ?= $(FLOW_BUILD)/signoff/intrados_lpm_eco1/report.json
ECO1_STAMPS ?= $(ECO1)

ECO1_FINAL_TOP     = $(ECO1_SOURCE)/intrados_lpm
ECO1_FINAL_CHANNEL = $(ECO1_SOURCE)/lpm_channel
ECO1_VIEWS_OUT     = $(FLOW_BUILD)/views_$(ECO1_RUN)
ECO1_FAILS         = $(CHECKS)/fails_$(ECO1_RUN)

.PHONY: eco1-checks eco1-flat-timing eco1-clock-insertion eco1-ir-sum eco1-scan-shift eco1-scan-enable \
        eco1-four-state eco1-storm eco1-block-power eco1-idle-power eco1-views eco1-views-check eco1-checks-fails

# Every check runs, and the target fails if any of them failed
eco1-checks:
	$(MAKE) -k eco1-flat-timing eco1-clock-insertion eco1-ir-sum eco1-scan-shift eco1-scan-enable \
	  eco1-four-state eco1-storm eco1-block-power eco1-idle-power eco1-views-check eco1-checks-fails

# -- Checks across the levels -------------------------------------------------

eco1-flat-timing:
	scripts/flat_timing/run_flat_timing.sh --views $(ECO1_SOURCE) --out $(CHECKS)/flat_timing_$(ECO1_RUN)

eco1-clock-insertion:
	scripts/clock_tree/run_clock_insertion.sh --views $(ECO1_SOURCE) --out $(CHECKS)/clock_insertion_$(ECO1_RUN)

# The ECO's sign-off report beside the released channel's
eco1-ir-sum:
	scripts/ir_sum/ir_sum.py --lpm_channel $(FLOW_BUILD)/signoff/lpm_channel/report.json \
	  --intrados_lpm $(ECO1_REPORT) --name intrados_lpm=intrados_lpm_eco1

# -- Scan -------------------------------------------------------------------

# All 20 chains: the top's four and the four of each channel
eco1-scan-shift:
	$(SCAN_SHIFT) -level intrados_lpm -work $(FLOW_BUILD)/scan_shift_$(ECO1_RUN) \
	  -netlist $(ECO1_FINAL_TOP)/final.v -chains $(ECO1_FINAL_TOP)/scan_chains.txt \
	  -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v -channel_chains $(ECO1_FINAL_CHANNEL)/scan_chains.txt

eco1-scan-enable:
	$(SCAN_ENABLE) --netlist $(ECO1_FINAL_TOP)/final.v --top intrados_lpm \
	  --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(ECO1_FINAL_CHANNEL)/lpm_channel.lef

# -- Simulation ----------------------------------------------------------------

# The patched RTL, and the patched copy's bench and packages on the netlists
eco1-four-state: eco1-src
	scripts/four_state/run.sh --design $(ECO1_DESIGN) $(FLOW_BUILD)/four_state_$(ECO1_RUN)

eco1-storm: eco1-src
	mkdir -p $(FLOW_BUILD)/storm_$(ECO1_RUN)
	$(STORM) -design $(ECO1_DESIGN) -work $(FLOW_BUILD)/storm_$(ECO1_RUN)/netlist \
	  -top_netlist $(ECO1_FINAL_TOP)/final.v -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v -seeds "$(STORM_SEEDS)" \
	  | tee $(FLOW_BUILD)/storm_$(ECO1_RUN)/netlist.txt; exit $${PIPESTATUS[0]}

# -- Power ------------------------------------------------------------------

eco1-block-power: eco1-src
	mkdir -p $(FLOW_BUILD)/block_power_$(ECO1_RUN)
	$(BLOCK_POWER) -design $(ECO1_DESIGN) -work $(FLOW_BUILD)/block_power_$(ECO1_RUN)/check \
	  -top_netlist $(ECO1_FINAL_TOP)/final.v -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v \
	  -top_spef $(ECO1_FINAL_TOP)/final_CORNER.spef -channel_spef $(ECO1_FINAL_CHANNEL)/final_CORNER.spef \
	  -sdc $(BLOCK_SDC) -corners "$(BLOCK_CORNERS)" \
	  | tee $(FLOW_BUILD)/block_power_$(ECO1_RUN)/block_power.txt; exit $${PIPESTATUS[0]}

# The top's own cells on its final netlist and typical SPEF, with the
# channels measured in the same run
eco1-idle-power: eco1-src
	mkdir -p $(FLOW_BUILD)/idle_power_$(ECO1_RUN)
	$(IDLE_POWER) -design $(ECO1_DESIGN) -level intrados_lpm -work $(FLOW_BUILD)/idle_power_$(ECO1_RUN)/intrados_lpm \
	  -db $(ECO1_FINAL_TOP)/final.odb -netlist $(ECO1_FINAL_TOP)/final.v -spef $(ECO1_FINAL_TOP)/final_typ.spef \
	  -channel_db $(ECO1_FINAL_CHANNEL)/final.odb -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v \
	  -channel_spef $(ECO1_FINAL_CHANNEL)/final_typ.spef -flow_build $(ECO1_SOURCE) \
	  | tee $(FLOW_BUILD)/idle_power_$(ECO1_RUN)/intrados_lpm.txt; exit $${PIPESTATUS[0]}

# -- Hand-off views -------------------------------------------------------------

# The source is named by its absolute path, so that the views' stamps name
# no file that has a rule and the sub-make rebuilds nothing upstream. The
# boundary SDCs are the released ones.
# make views writes them too, after ECO 1 has been built
views: eco1-views

eco1-views: eco1
	$(MAKE) --no-print-directory VIEWS_SOURCE=$(abspath $(ECO1_SOURCE)) VIEWS_OUT=$(ECO1_VIEWS_OUT) \
	  VIEWS_RUN_intrados_lpm=$(ECO1_RUN) VIEWS_STAMPS_intrados_lpm=$(ECO1_STAMPS) lpm_channel-views intrados_lpm-views

eco1-views-check: eco1-views
	flow/views/check.sh --views $(ECO1_VIEWS_OUT) --out $(ECO1_VIEWS_OUT)/check --threads $(VIEWS_THREADS)

# -- Failing cases ----------------------------------------------------------------

# ir_sum must refuse release 1.1's report and the channel's report renamed
# as the ECO's, and accept no name but LEVEL_ecoN. Each script that takes a
# design file must fail on one that lists a missing ring_node, and the
# manifest on a stamp folder without stamps. It needs eco1-views.
eco1-checks-fails: eco1-src
	test -f $(ECO1_VIEWS_OUT)/intrados_lpm/manifest.txt || { echo "eco1-checks-fails needs the views of make eco1-views"; exit 1; }
	rm -rf $(ECO1_FAILS)
	mkdir -p $(ECO1_FAILS)/views/intrados_lpm $(ECO1_FAILS)/no_stamps

	if scripts/ir_sum/ir_sum.py --lpm_channel $(FLOW_BUILD)/signoff/lpm_channel/report.json \
	  --intrados_lpm $(FLOW_BUILD)/signoff/intrados_lpm/report.json --name intrados_lpm=intrados_lpm_eco1 \
	  > $(ECO1_FAILS)/ir_released.log; then \
	  echo "ir_sum took release 1.1's report as the ECO's"; exit 1; fi
	grep -q "^FAIL  .* is the report of 'intrados_lpm', not intrados_lpm_eco1$$" $(ECO1_FAILS)/ir_released.log
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["name"] = sys.argv[3]; json.dump(r, open(sys.argv[2], "w"))' \
	  $(FLOW_BUILD)/signoff/lpm_channel/report.json $(ECO1_FAILS)/channel_renamed.json intrados_lpm_eco1
	if scripts/ir_sum/ir_sum.py --lpm_channel $(FLOW_BUILD)/signoff/lpm_channel/report.json \
	  --intrados_lpm $(ECO1_FAILS)/channel_renamed.json --name intrados_lpm=intrados_lpm_eco1 \
	  > $(ECO1_FAILS)/ir_renamed.log; then \
	  echo "ir_sum took the channel's report as the ECO's"; exit 1; fi
	grep -q "^FAIL  .* signs off 'lpm_channel', not intrados_lpm$$" $(ECO1_FAILS)/ir_renamed.log
	if scripts/ir_sum/ir_sum.py --intrados_lpm $(FLOW_BUILD)/signoff/lpm_channel/report.json \
	  --name intrados_lpm=lpm_channel > $(ECO1_FAILS)/ir_name.log 2>&1; then \
	  echo "ir_sum took lpm_channel as a name of the top"; exit 1; fi
	grep -q "expected LEVEL=LEVEL_ecoN" $(ECO1_FAILS)/ir_name.log

	sed 's|src/rtl/top/ring_node.sv|src/rtl/top/ring_node_absent.sv|' $(ECO1_DESIGN) > $(ECO1_FAILS)/no_ring_node.json
	! cmp -s $(ECO1_DESIGN) $(ECO1_FAILS)/no_ring_node.json
	if scripts/four_state/run.sh --design $(ECO1_FAILS)/no_ring_node.json $(ECO1_FAILS)/four_state \
	  > $(ECO1_FAILS)/four_state.log; then \
	  echo "four-state passed without ring_node"; exit 1; fi
	grep -q "ring_node_absent.sv" $(ECO1_FAILS)/four_state/compile.log
	grep -q "^FOUR-STATE FAIL: compile errors" $(ECO1_FAILS)/four_state.log
	if $(STORM) -design $(ECO1_FAILS)/no_ring_node.json -work $(ECO1_FAILS)/storm -top_netlist $(ECO1_FINAL_TOP)/final.v \
	  -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v -seeds 1 > $(ECO1_FAILS)/storm.log; then \
	  echo "the storm passed without ring_node"; exit 1; fi
	grep -q "^STORM FAIL: missing input .*/ring_node_absent.sv$$" $(ECO1_FAILS)/storm.log
	if $(IDLE_POWER) -design $(ECO1_FAILS)/no_ring_node.json -level intrados_lpm -work $(ECO1_FAILS)/idle_power \
	  -db $(ECO1_FINAL_TOP)/final.odb -netlist $(ECO1_FINAL_TOP)/final.v \
	  -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v > $(ECO1_FAILS)/idle_power.log; then \
	  echo "idle_power passed without ring_node"; exit 1; fi
	grep -q "^IDLE POWER FAIL: missing input .*/ring_node_absent.sv$$" $(ECO1_FAILS)/idle_power.log
	if $(BLOCK_POWER) -design $(ECO1_FAILS)/no_ring_node.json -work $(ECO1_FAILS)/block_power \
	  -top_netlist $(ECO1_FINAL_TOP)/final.v -channel_netlist $(ECO1_FINAL_CHANNEL)/final.v \
	  -top_spef $(ECO1_FINAL_TOP)/final_CORNER.spef -channel_spef $(ECO1_FINAL_CHANNEL)/final_CORNER.spef \
	  -sdc $(BLOCK_SDC) -corners typ > $(ECO1_FAILS)/block_power.log; then \
	  echo "block_power passed without ring_node"; exit 1; fi
	grep -q "^BLOCK POWER FAIL: missing input .*/ring_node_absent.sv$$" $(ECO1_FAILS)/block_power.log

	ln -s $(abspath $(ECO1_VIEWS_OUT))/intrados_lpm/intrados_lpm* $(ECO1_FAILS)/views/intrados_lpm/
	if flow/views/manifest.sh --level intrados_lpm --views $(ECO1_FAILS)/views --source $(abspath $(ECO1_SOURCE)) \
	  --run $(ECO1_RUN) --stamps $(ECO1_FAILS)/no_stamps > $(ECO1_FAILS)/manifest.log; then \
	  echo "the manifest passed without stage stamps"; exit 1; fi
	grep -q "^MANIFEST FAIL: .*/no_stamps holds no stage stamp" $(ECO1_FAILS)/manifest.log

	tail -q -n 1 $(ECO1_FAILS)/ir_released.log $(ECO1_FAILS)/ir_renamed.log $(ECO1_FAILS)/ir_name.log \
	  $(ECO1_FAILS)/four_state.log $(ECO1_FAILS)/storm.log $(ECO1_FAILS)/idle_power.log \
	  $(ECO1_FAILS)/block_power.log $(ECO1_FAILS)/manifest.log

# -- STATUS stop request unit testbench -----------------------------------------

ECO1_STATUS_EDGES = $(CHECKS)/status_edges_$(ECO1_RUN)

.PHONY: eco1-status-edges eco1-status-edges-fails

eco1-status-edges: eco1-src
	tests/eco1/status_edges.sh --rtl $(ECO1_SRC)/rtl --work $(ECO1_STATUS_EDGES)/patched

# The bench must fail on a copy that registers stop_request once more before
# STATUS, and on one with the bits of channels 1 and 2 swapped
eco1-status-edges-fails: eco1-src
	rm -rf $(ECO1_STATUS_EDGES)/late $(ECO1_STATUS_EDGES)/swapped
	mkdir -p $(ECO1_STATUS_EDGES)/late $(ECO1_STATUS_EDGES)/swapped
	cp -r $(ECO1_SRC)/rtl $(ECO1_STATUS_EDGES)/late/
	patch -d $(ECO1_STATUS_EDGES)/late -p1 --no-backup-if-mismatch -s < tests/eco1/status_late.patch
	if tests/eco1/status_edges.sh --rtl $(ECO1_STATUS_EDGES)/late/rtl --work $(ECO1_STATUS_EDGES)/late/work \
	  > $(ECO1_STATUS_EDGES)/late.log; then \
	  echo "the bench passed a STATUS that shows stop_request one edge late"; exit 1; fi
	tail -n 1 $(ECO1_STATUS_EDGES)/late.log | grep -q "^STATUS EDGES FAIL: .*, first: channel 0 read at rise+1, others clear$$"

	cp -r $(ECO1_SRC)/rtl $(ECO1_STATUS_EDGES)/swapped/
	sed -i 's/stop_request, occupancy/stop_request[3], stop_request[1], stop_request[2], stop_request[0], occupancy/' \
	  $(ECO1_STATUS_EDGES)/swapped/rtl/top/ring_node.sv
	grep -q "stop_request\[1\], stop_request\[2\]" $(ECO1_STATUS_EDGES)/swapped/rtl/top/ring_node.sv
	if tests/eco1/status_edges.sh --rtl $(ECO1_STATUS_EDGES)/swapped/rtl --work $(ECO1_STATUS_EDGES)/swapped/work \
	  > $(ECO1_STATUS_EDGES)/swapped.log; then \
	  echo "the bench passed a STATUS with swapped stop request bits"; exit 1; fi
	tail -n 1 $(ECO1_STATUS_EDGES)/swapped.log | grep -q "^STATUS EDGES FAIL: .*, first: channel 1 read at rise+1, others clear$$"

	tail -q -n 1 $(ECO1_STATUS_EDGES)/late.log $(ECO1_STATUS_EDGES)/swapped.log

# ---------------------------------------------------------------------------
# checks.mk
# The project's own checks beside sign-off
# ---------------------------------------------------------------------------

# -- Scan shift and idle power ------------------------------------------------

# Both checks simulate each level's netlist, written from its database at
# NETLIST_STAGE, or final.v once NETLIST_STAGE is final. The top takes the
# channel's netlist for its four partitions. The power of final netlists
# uses the typical corner's SPEF with typical cells.
NETLIST_STAGE ?= place
SCAN_WORK     ?= $(FLOW_BUILD)/scan_shift
POWER_WORK    ?= $(FLOW_BUILD)/idle_power
SCAN_SHIFT     = tclsh scripts/scan_shift/scan_shift.tcl
IDLE_POWER     = tclsh scripts/idle_power/idle_power.tcl

ifeq ($(NETLIST_STAGE),final)
level_netlist = $(FLOW_BUILD)/$(1)/final.v
power_spef    = -spef $(FLOW_BUILD)/$(1)/final_typ.spef
else
level_netlist = $(SCAN_WORK)/$(1)/$(NETLIST_STAGE).v
power_spef    =

$(SCAN_WORK)/%/$(NETLIST_STAGE).v: $(FLOW_BUILD)/%/$(NETLIST_STAGE).odb
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(RUN_OPENROAD) -log $(@D)/write_netlist.log scripts/scan_shift/write_netlist.tcl
endif

.PHONY: lpm_channel-scan-shift intrados_lpm-scan-shift scan-shift-fails
lpm_channel-scan-shift: $(call level_netlist,lpm_channel)
	$(SCAN_SHIFT) -level lpm_channel -work $(SCAN_WORK)/lpm_channel -netlist $< \
	  -chains $(FLOW_BUILD)/lpm_channel/scan_chains.txt

intrados_lpm-scan-shift: $(call level_netlist,intrados_lpm) $(call level_netlist,lpm_channel)
	$(SCAN_SHIFT) -level intrados_lpm -work $(SCAN_WORK)/intrados_lpm -netlist $< \
	  -chains $(FLOW_BUILD)/intrados_lpm/scan_chains.txt -channel_netlist $(word 2,$^) \
	  -channel_chains $(FLOW_BUILD)/lpm_channel/scan_chains.txt

# The check must reject a channel with one chain cut, and one with the first
# registers of two chains swapped
scan-shift-fails: $(FLOW_BUILD)/lpm_channel/$(NETLIST_STAGE).odb
	for fault in cut swap; do \
	  mkdir -p $(SCAN_WORK)/bad_$$fault; \
	  NETLIST_DB=$< NETLIST_OUT=$(SCAN_WORK)/bad_$$fault/lpm_channel.v SCAN_FAULT=$$fault $(RUN_OPENROAD) \
	    -log $(SCAN_WORK)/bad_$$fault/break_chain.log scripts/scan_shift/break_chain.tcl || exit 1; \
	  if $(SCAN_SHIFT) -level lpm_channel -work $(SCAN_WORK)/bad_$$fault -netlist $(SCAN_WORK)/bad_$$fault/lpm_channel.v \
	    -chains $(FLOW_BUILD)/lpm_channel/scan_chains.txt > $(SCAN_WORK)/bad_$$fault/scan_shift.txt; then \
	    echo "scan_shift passed a channel with a $$fault fault"; exit 1; fi; \
	done
	grep -q "^SCAN SHIFT FAIL: 1 of 4 chains" $(SCAN_WORK)/bad_cut/scan_shift.txt
	grep -q "^1 .* FAIL$$" $(SCAN_WORK)/bad_cut/scan_shift.txt
	grep -q "^SCAN SHIFT FAIL: 2 of 4 chains" $(SCAN_WORK)/bad_swap/scan_shift.txt
	grep -q "^0 .* FAIL$$" $(SCAN_WORK)/bad_swap/scan_shift.txt
	grep -q "^1 .* FAIL$$" $(SCAN_WORK)/bad_swap/scan_shift.txt
	tail -n 1 $(SCAN_WORK)/bad_cut/scan_shift.txt $(SCAN_WORK)/bad_swap/scan_shift.txt

# -- Scan enable --------------------------------------------------------------

# The shift SDCs drop hold from one clock root into the functional D pins of
# another. That holds only while scan_en reaches every SCE through buffers.
SCAN_ENABLE = python3 -B scripts/scan_enable/scan_enable.py
SRAM_LEF    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: lpm_channel-scan-enable intrados_lpm-scan-enable scan-enable-fails
lpm_channel-scan-enable: $(call level_netlist,lpm_channel)
	$(SCAN_ENABLE) --netlist $< --top lpm_channel --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

intrados_lpm-scan-enable: $(call level_netlist,intrados_lpm) $(CHANNEL)/lpm_channel.lef
	$(SCAN_ENABLE) --netlist $< --top intrados_lpm --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(CHANNEL)/lpm_channel.lef

# The check must reject a channel with one SCE tied high, and one with it cut
scan-enable-fails: $(call level_netlist,lpm_channel)
	for fault in tied cut; do \
	  mkdir -p $(SCAN_WORK)/enable_$$fault; \
	  python3 -B scripts/scan_enable/break_enable.py --netlist $< --fault $$fault \
	    --out $(SCAN_WORK)/enable_$$fault/lpm_channel.v || exit 1; \
	  if $(SCAN_ENABLE) --netlist $(SCAN_WORK)/enable_$$fault/lpm_channel.v --top lpm_channel \
	    --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef > $(SCAN_WORK)/enable_$$fault/scan_enable.txt; then \
	    echo "scan_enable passed a channel with one SCE $$fault"; exit 1; fi; \
	  grep -q "^SCAN ENABLE FAIL: 1 of " $(SCAN_WORK)/enable_$$fault/scan_enable.txt || exit 1; \
	  grep -qF -f $(SCAN_WORK)/enable_$$fault/lpm_channel.v.pin $(SCAN_WORK)/enable_$$fault/scan_enable.txt || exit 1; \
	done
	tail -n 1 $(SCAN_WORK)/enable_tied/scan_enable.txt $(SCAN_WORK)/enable_cut/scan_enable.txt

.PHONY: lpm_channel-idle-power intrados_lpm-idle-power idle-power-fails
lpm_channel-idle-power: $(FLOW_BUILD)/lpm_channel/$(NETLIST_STAGE).odb $(call level_netlist,lpm_channel)
	$(IDLE_POWER) -level lpm_channel -work $(POWER_WORK)/lpm_channel -db $< -netlist $(word 2,$^) \
	  -flow_build $(FLOW_BUILD) $(call power_spef,lpm_channel)

# The top's verdict is on its own cells. The channels, measured in the same
# run, give the block's figure beside it.
intrados_lpm-idle-power: $(FLOW_BUILD)/intrados_lpm/$(NETLIST_STAGE).odb $(call level_netlist,intrados_lpm) \
                         $(FLOW_BUILD)/lpm_channel/$(NETLIST_STAGE).odb $(call level_netlist,lpm_channel) \
                         $(CHANNEL_VIEWS)
	$(IDLE_POWER) -level intrados_lpm -work $(POWER_WORK)/intrados_lpm -db $< -netlist $(word 2,$^) \
	  -channel_db $(word 3,$^) -channel_netlist $(word 4,$^) -flow_build $(FLOW_BUILD) \
	  $(call power_spef,intrados_lpm) $(subst -spef,-channel_spef,$(call power_spef,lpm_channel))

# The check must reject a channel whose root gate never closes
idle-power-fails: $(FLOW_BUILD)/lpm_channel/$(NETLIST_STAGE).odb
	mkdir -p $(POWER_WORK)/open_gates
	NETLIST_DB=$< BAD_DB=$(POWER_WORK)/open_gates/lpm_channel.odb NETLIST_OUT=$(POWER_WORK)/open_gates/lpm_channel.v \
	  $(RUN_OPENROAD) -log $(POWER_WORK)/open_gates/open_gates.log scripts/idle_power/open_gates.tcl
	if $(IDLE_POWER) -level lpm_channel -work $(POWER_WORK)/open_gates -db $(POWER_WORK)/open_gates/lpm_channel.odb \
	  -netlist $(POWER_WORK)/open_gates/lpm_channel.v -flow_build $(FLOW_BUILD) > $(POWER_WORK)/open_gates/idle_power.txt; then \
	  echo "idle_power passed a channel whose root gate never closes"; exit 1; fi
	grep -q "^IDLE POWER FAIL: the ratio is above" $(POWER_WORK)/open_gates/idle_power.txt
	tail -n 3 $(POWER_WORK)/open_gates/idle_power.txt

# -- Floorplan of the routed levels -------------------------------------------

# The floorplan check on each level's final.odb, or on ROUTED_DB: routed
# utilization within two points of the target, keep-outs, macro
# orientations, pin sides and routing layers. The placed design's check and
# its failing case are in flow/flow.mk.
ROUTED_DB ?=

# $(call routed_floorplan_check,LEVEL)
define routed_floorplan_check
.PHONY: $(1)-check-routed-floorplan
$(1)-check-routed-floorplan: $(if $(ROUTED_DB),$(ROUTED_DB),$(FLOW_BUILD)/$(1)/final.odb)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) CHECK_STAGE=routed CHECK_DB=$$< $(RUN_OPENROAD) \
	  -log $(FLOW_BUILD)/$(1)/check_routed_floorplan.log scripts/check_floorplan.tcl
endef

$(eval $(call routed_floorplan_check,lpm_channel))
$(eval $(call routed_floorplan_check,intrados_lpm))

# The check must reject a routed channel whose outline is a fifth wider
.PHONY: check-routed-floorplan-fails
check-routed-floorplan-fails: $(CHANNEL)/final.odb
	FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) BAD_DB=$(CHANNEL)/bad_outline.odb $(RUN_OPENROAD) \
	  -log $(CHANNEL)/bad_outline.log scripts/widen_outline.tcl
	if FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) CHECK_STAGE=routed CHECK_DB=$(CHANNEL)/bad_outline.odb \
	  $(RUN_OPENROAD) -log $(CHANNEL)/check_bad_outline.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a routed channel with a widened outline"; exit 1; fi
	grep -q "^FAIL  utilization .* is below .*, the outline is too large" $(CHANNEL)/check_bad_outline.log
	grep -q "^check_floorplan: 1 failures" $(CHANNEL)/check_bad_outline.log

# -- Checks across the levels -------------------------------------------------

# Flat timing, clock insertion and skew, and the sum of both levels' static
# IR drop, on the routed levels. Each session reads the SPEF of its own
# corner (final_slow.spef, final_fast.spef). Each -fails target feeds its
# check a bad input and must see it fail for that input.
CHECKS = $(FLOW_BUILD)/checks
VIEWS  = --views $(FLOW_BUILD)

.PHONY: level-checks flat-timing clock-insertion ir-sum
level-checks: flat-timing clock-insertion ir-sum

flat-timing:
	scripts/flat_timing/run_flat_timing.sh $(VIEWS) --out $(CHECKS)/flat_timing

clock-insertion:
	scripts/clock_tree/run_clock_insertion.sh $(VIEWS) --out $(CHECKS)/clock_insertion

ir-sum:
	scripts/ir_sum/ir_sum.py --reports $(FLOW_BUILD)/signoff

.PHONY: level-checks-fail flat-timing-fails clock-insertion-fails ir-sum-fails
level-checks-fail: flat-timing-fails clock-insertion-fails ir-sum-fails

flat-timing-fails:
	mkdir -p $(CHECKS)
	if scripts/flat_timing/run_flat_timing.sh $(VIEWS) --spef u_channel1=$(CHECKS)/absent.spef \
	  --modes func --corners slow --out $(CHECKS)/flat_absent_spef; then \
	  echo "flat timing passed without the SPEF of u_channel1"; exit 1; fi
	grep -q "FAIL: missing file .*absent.spef" $(CHECKS)/flat_absent_spef/func_slow/session.log
	FLAT_VIEWS=$(FLOW_BUILD) BAD_NETLIST=$(CHECKS)/slow_cell.v sta -no_init -no_splash -exit -threads 2 \
	  scripts/flat_timing/slow_cell.tcl > $(CHECKS)/slow_cell.log
	if scripts/flat_timing/run_flat_timing.sh $(VIEWS) --top-netlist $(CHECKS)/slow_cell.v \
	  --modes func --corners slow --out $(CHECKS)/flat_slow_cell; then \
	  echo "flat timing passed a top netlist with a delay cell"; exit 1; fi
	grep -qF -f $(CHECKS)/slow_cell.v.pin $(CHECKS)/flat_slow_cell/func_slow/setup_paths.rpt
	FLAT_VIEWS=$(FLOW_BUILD) BAD_NETLIST=$(CHECKS)/slow_port.v sta -no_init -no_splash -exit -threads 2 \
	  scripts/flat_timing/slow_port.tcl > $(CHECKS)/slow_port.log
	if scripts/flat_timing/run_flat_timing.sh $(VIEWS) --channel-netlist $(CHECKS)/slow_port.v \
	  --modes func --corners slow --out $(CHECKS)/flat_slow_port; then \
	  echo "flat timing passed a channel netlist with a delay cell on an output"; exit 1; fi
	grep "^FAIL  boundary .* under 0.150 ns" $(CHECKS)/flat_slow_port/func_slow/session.log \
	  | grep -qF -f $(CHECKS)/slow_port.v.path
	grep -qF -f $(CHECKS)/slow_port.v.pin $(CHECKS)/flat_slow_port/func_slow/boundary_paths.rpt

clock-insertion-fails:
	mkdir -p $(CHECKS)
	FLAT_VIEWS=$(FLOW_BUILD) BAD_SPEF=$(CHECKS)/slow_branch.spef sta -no_init -no_splash -exit -threads 2 \
	  scripts/clock_tree/slow_branch.tcl > $(CHECKS)/slow_branch.log
	if scripts/clock_tree/run_clock_insertion.sh $(VIEWS) --spef u_channel2=$(CHECKS)/slow_branch.spef \
	  --out $(CHECKS)/clock_slow_branch; then \
	  echo "clock insertion passed a slowed mclk2 branch"; exit 1; fi
	grep "^FAIL  mclk2 " $(CHECKS)/clock_slow_branch/session.log | grep -qF -f $(CHECKS)/slow_branch.spef.pins

ir-sum-fails:
	scripts/ir_sum/bad_reports.py --reports $(FLOW_BUILD)/signoff --out $(CHECKS)/ir_bad
	if scripts/ir_sum/ir_sum.py --reports $(CHECKS)/ir_bad/over > $(CHECKS)/ir_over.log; then \
	  echo "ir_sum passed a sum over the limit"; exit 1; fi
	grep -q "^IR DROP SUM FAIL: .* over " $(CHECKS)/ir_over.log
	if scripts/ir_sum/ir_sum.py --reports $(CHECKS)/ir_bad/missing > $(CHECKS)/ir_missing.log; then \
	  echo "ir_sum passed a report without ir_drop_pct"; exit 1; fi
	grep -q "^IR DROP SUM FAIL: no figure" $(CHECKS)/ir_missing.log

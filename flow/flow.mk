# ---------------------------------------------------------------------------
# flow.mk
# Physical flow targets for both levels
# ---------------------------------------------------------------------------

PROJECT_ROOT ?= $(CURDIR)
FLOW_BUILD   ?= build
FLOW_THREADS ?= 8
# Threads of each level's OpenROAD stages. A stage's result depends on its
# thread count, so each level's count is pinned to that of its recorded run
# (the channel of run 13 at 8, the top of run 16 at 6).
FLOW_THREADS_lpm_channel  ?= 8
FLOW_THREADS_intrados_lpm ?= 6
OPENROAD     ?= openroad

COMMON_RTL  := rtl/common/lpm_pkg.sv $(filter-out rtl/common/lpm_pkg.sv,$(wildcard rtl/common/*.sv))
CHANNEL_RTL ?= $(COMMON_RTL) $(wildcard rtl/channel/*.sv)
TOP_RTL     ?= $(COMMON_RTL) $(wildcard rtl/channel/*.sv) $(wildcard rtl/top/*.sv)

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            PROJECT_ROOT=$(abspath $(PROJECT_ROOT)) NUM_CORES=$(FLOW_THREADS)

RUN_OPENROAD = $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)

.PHONY: FORCE
FORCE:

# -- Content stamps ---------------------------------------------------------

# A stamp holds the hashes of a step's inputs and is rewritten only when one
# of them changes, so a step reruns on content and never on dates.
# $(call stamp,STAMP,INPUTS)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# -- Synthesis --------------------------------------------------------------

# $(call synthesis,LEVEL,RTL)
define synthesis
$(call stamp,$(FLOW_BUILD)/$(1)/synth.sha,$(2) flow/$(1).mk flow/synth.tcl constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.sha
	rm -rf $(FLOW_BUILD)/$(1)/orfs $$@
	# Two calls, since under make -j the flow's make runs both targets at once
	# and do-yosys then starts before the canonical RTLIL exists
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/$(1).mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
	  FLOW_RTL="$(abspath $(2))" do-yosys-canonicalize
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/$(1).mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
	  FLOW_RTL="$(abspath $(2))" do-yosys
	cp $(FLOW_BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth_stat.txt
	cp $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@

.PHONY: $(1)-synth
$(1)-synth: $(FLOW_BUILD)/$(1)/synth.v
endef

$(eval $(call synthesis,lpm_channel,$(CHANNEL_RTL)))
$(eval $(call synthesis,intrados_lpm,$(TOP_RTL)))

# -- OpenROAD stages --------------------------------------------------------

# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
$(call stamp,$(FLOW_BUILD)/$(1)/$(2).sha,$(3) $(4) flow/load.tcl flow/tracks.tcl flow/repair.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sha
	rm -f $$@
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	  -threads $(FLOW_THREADS_$(1)) -log $(FLOW_BUILD)/$(1)/$(2).log $(3)

.PHONY: $(1)-$(2)
$(1)-$(2): $(FLOW_BUILD)/$(1)/$(2).odb
endef

CHANNEL = $(FLOW_BUILD)/lpm_channel
TOP     = $(FLOW_BUILD)/intrados_lpm
CHANNEL_VIEWS = $(CHANNEL)/lpm_channel.lef $(CHANNEL)/lpm_channel_slow.lib $(CHANNEL)/lpm_channel_typ.lib \
                $(CHANNEL)/lpm_channel_fast.lib

$(eval $(call stage,lpm_channel,floorplan,flow/lpm_channel/floorplan.tcl,$(CHANNEL)/synth.v))
$(eval $(call stage,lpm_channel,scan,flow/scan.tcl,$(CHANNEL)/floorplan.odb))
$(eval $(call stage,lpm_channel,pdn,flow/lpm_channel/pdn.tcl,$(CHANNEL)/scan.odb))
$(eval $(call stage,lpm_channel,place,flow/place.tcl,$(CHANNEL)/pdn.odb flow/stitch.tcl flow/spares.tcl flow/port_registers.tcl))
$(eval $(call stage,lpm_channel,cts,flow/cts.tcl,$(CHANNEL)/place.odb flow/shift_hold.tcl constraints/lpm_channel.shift.sdc))
$(eval $(call stage,lpm_channel,groute,flow/groute.tcl,$(CHANNEL)/cts.odb flow/picture.tcl flow/diodes.tcl))
$(eval $(call stage,lpm_channel,route,flow/route.tcl,$(CHANNEL)/groute.odb))
# The channel's ECO runs in rounds too, as the top's does
$(eval $(call stage,lpm_channel,eco,flow/intrados_lpm/eco.tcl,$(CHANNEL)/route.odb flow/eco.tcl flow/intrados_lpm/eco_nets.tcl flow/lpm_channel/eco_settings.tcl flow/diodes.tcl flow/pin_antenna.tcl flow/pin_antenna.py))
$(eval $(call stage,lpm_channel,final,flow/final.tcl,$(CHANNEL)/eco.odb flow/diodes.tcl flow/pin_antenna.tcl flow/pin_antenna.py))

$(eval $(call stage,intrados_lpm,floorplan,flow/intrados_lpm/floorplan.tcl,$(TOP)/synth.v $(CHANNEL_VIEWS)))
$(eval $(call stage,intrados_lpm,scan,flow/scan.tcl,$(TOP)/floorplan.odb))
$(eval $(call stage,intrados_lpm,pdn,flow/intrados_lpm/pdn.tcl,$(TOP)/scan.odb))
$(eval $(call stage,intrados_lpm,place,flow/place.tcl,$(TOP)/pdn.odb flow/stitch.tcl flow/spares.tcl flow/port_registers.tcl $(CHANNEL_VIEWS)))
$(eval $(call stage,intrados_lpm,cts,flow/cts.tcl,$(TOP)/place.odb $(wildcard flow/intrados_lpm/cts_*.tcl) $(CHANNEL_VIEWS)))
$(eval $(call stage,intrados_lpm,groute,flow/intrados_lpm/groute.tcl,$(TOP)/cts.odb flow/picture.tcl flow/diodes.tcl))
$(eval $(call stage,intrados_lpm,route,flow/route.tcl,$(TOP)/groute.odb))
# The top's ECO runs the partition's ECO in rounds (flow/intrados_lpm/eco.tcl)
$(eval $(call stage,intrados_lpm,eco,flow/intrados_lpm/eco.tcl,$(TOP)/route.odb flow/eco.tcl flow/intrados_lpm/eco_nets.tcl flow/intrados_lpm/eco_settings.tcl flow/diodes.tcl flow/pin_antenna.tcl flow/pin_antenna.py))
$(eval $(call stage,intrados_lpm,final,flow/final.tcl,$(TOP)/eco.odb flow/diodes.tcl flow/pin_antenna.tcl flow/pin_antenna.py))

# -- GDS ----------------------------------------------------------------------

# The flow's own KLayout step streams each level: the final DEF goes where
# that step expects it, with the kit's cells and the macros' GDS merged in.
# $(call stream,LEVEL,RTL)
define stream
$(call stamp,$(FLOW_BUILD)/$(1)/gds.sha,$(FLOW_BUILD)/$(1)/final.odb flow/$(1).mk)

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/gds.sha
	rm -f $$@
	mkdir -p $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
	cp $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/6_final.def
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/$(1).mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
	  FLOW_RTL="$(abspath $(2))" CHANNEL_BUILD=$(abspath $(CHANNEL)) do-gds
	cp $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/6_final.gds $$@

.PHONY: $(1)-gds
$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds
endef

$(eval $(call stream,lpm_channel,$(CHANNEL_RTL)))
$(eval $(call stream,intrados_lpm,$(TOP_RTL)))
$(TOP)/final.gds: $(CHANNEL)/final.gds

# -- Channel views for the top ----------------------------------------------

# Each corner's timing view is written in a session of its own. With both
# corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
$(eval $(call stamp,$(CHANNEL)/abstract.sha,$(CHANNEL)/final.odb flow/abstract.tcl flow/pin_antenna.py flow/gating_arcs.tcl flow/load.tcl flow/lpm_channel/settings.tcl constraints/lpm_channel.func.sdc))

$(CHANNEL_VIEWS) &: $(CHANNEL)/abstract.sha
	rm -f $(CHANNEL_VIEWS)
	FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=slow $(RUN_OPENROAD) -log $(CHANNEL)/abstract_slow.log flow/abstract.tcl
	FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=typ $(RUN_OPENROAD) -log $(CHANNEL)/abstract_typ.log flow/abstract.tcl
	FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=fast $(RUN_OPENROAD) -log $(CHANNEL)/abstract_fast.log flow/abstract.tcl

.PHONY: lpm_channel-abstract
lpm_channel-abstract: $(CHANNEL_VIEWS)

# -- Floorplan and scan check -----------------------------------------------

# $(call floorplan_check,LEVEL)
define floorplan_check
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: $(FLOW_BUILD)/$(1)/place.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) CHECK_DB=$$< $(RUN_OPENROAD) -log $(FLOW_BUILD)/$(1)/check_floorplan.log \
	  scripts/check_floorplan.tcl
endef

$(eval $(call floorplan_check,lpm_channel))
$(eval $(call floorplan_check,intrados_lpm))

# The check must reject a placed channel whose u_ctx_key stands upright
.PHONY: check-floorplan-fails
check-floorplan-fails: $(CHANNEL)/place.odb
	FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) BAD_DB=$(CHANNEL)/bad_orientation.odb $(RUN_OPENROAD) \
	  -log $(CHANNEL)/bad_orientation.log scripts/turn_macro.tcl
	if FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) CHECK_DB=$(CHANNEL)/bad_orientation.odb $(RUN_OPENROAD) \
	  -log $(CHANNEL)/check_bad_orientation.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a wrongly turned macro"; exit 1; fi
	grep -q "orientation.*u_ctx_key" $(CHANNEL)/check_bad_orientation.log

# -- Level targets ----------------------------------------------------------

.PHONY: flow-channel flow-top
flow-channel: lpm_channel-gds lpm_channel-check-floorplan
flow-top: intrados_lpm-gds intrados_lpm-check-floorplan

# -- Pictures -----------------------------------------------------------------

.PHONY: lpm_channel-picture
lpm_channel-picture: $(CHANNEL)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=lpm_channel FLOW_BUILD=$(FLOW_BUILD) PICTURE_STAGE=final $(RUN_OPENROAD) \
	  -log $(CHANNEL)/final_picture.log flow/place_picture.tcl

.PHONY: intrados_lpm-picture
intrados_lpm-picture: $(TOP)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=intrados_lpm FLOW_BUILD=$(FLOW_BUILD) PICTURE_STAGE=final $(RUN_OPENROAD) \
	  -log $(TOP)/final_picture.log flow/place_picture.tcl

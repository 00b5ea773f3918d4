# ============================================================================
# model.mk
# Murphi check of the channel stop protocol
# ============================================================================

MODEL_SOURCE  := model/lpm_stop.m
MODEL_BUILD   := build/model
MODEL_RUMUR   := rumur --quiet --threads 2 --deadlock-detection off --pack-state off
MODEL_CC      := cc -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# model_pass: name, sed script giving the size
define model_pass
	sed -e '$(2)' $(MODEL_SOURCE) > $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	grep 'states, ' $(MODEL_BUILD)/$(1).log
endef

# model_fail: name, sed script that undoes one fix, expected message
# A mutant that times out or fails for another reason stops the build.
define model_fail
	sed -e '$(2)' $(MODEL_SOURCE) > $(MODEL_BUILD)/$(1).m
	! cmp -s $(MODEL_SOURCE) $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log
	grep -q '$(3)' $(MODEL_BUILD)/$(1).log
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model

model:
	command -v rumur > /dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_BUILD)

# two node writes, one lookup
	$(call model_pass,lpm_stop_writes,)

# two lookups, one node write
	$(call model_pass,lpm_stop_lookups,s/^  LOOKUPS      : 1;/  LOOKUPS      : 2;/;s/^  WRITES       : 2;/  WRITES       : 1;/)

# mutants
	$(call model_fail,mutant_withdrawn_stop,/^  & (!control.stop_req | control.ack_seen)$$/d,stale stop_ack)
	$(call model_fail,mutant_replay_in_flight,s/^    control.sequence := RESTARTING;$$/    forget_incomplete_writes();\n    control.sequence := RESTARTING;/,write done for a write never sent)
	$(call model_fail,mutant_done_in_flight,s/^  & channel_idle()$$/  \& channel_drained()/,a stopped channel holds no work)
	$(call model_fail,mutant_done_order,s/report_done(0);/report_done(engine.done_count - 1);/,a completed write is in every channel)
	$(call model_fail,mutant_restart_early,s/control.sequence = RESTARTING & !control.ack_seen &/control.sequence = RESTARTING \&/,stale stop_ack)
	$(call model_fail,mutant_reset_release_early,s/control.sequence = RESET_HOLD & !control.ack_seen/control.sequence = RESET_HOLD/,stale stop_ack)
	$(call model_fail,mutant_no_wake,s/^    !engine.reset_ungated & !engine.gate & engine.level_sync$$/    false/,violated)

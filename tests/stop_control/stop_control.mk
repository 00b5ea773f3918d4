# ---------------------------------------------------------------------------
# stop_control.mk
# Withdrawn stop unit testbench and its failing cases
# ---------------------------------------------------------------------------

FLOW_BUILD        ?= build
STOP_CONTROL      = tests/stop_control/stop_control.sh
STOP_CONTROL_WORK = $(FLOW_BUILD)/checks/stop_control

.PHONY: stop-control stop-control-fails
stop-control:
	$(STOP_CONTROL) --rtl rtl --work $(STOP_CONTROL_WORK)/rtl

# The bench must fail on a copy in which a rise in the same cycle wins over
# the withdrawal, and on one that drops stop_req when a stop is withdrawn
# before stop_ack (the planted fault of review row R27)
stop-control-fails:
	for fault in rise_first dropped; do \
	  rm -rf $(STOP_CONTROL_WORK)/$$fault; \
	  mkdir -p $(STOP_CONTROL_WORK)/$$fault; \
	  cp -r rtl $(STOP_CONTROL_WORK)/$$fault/ || exit 1; \
	done
	patch -d $(STOP_CONTROL_WORK)/rise_first -p1 --no-backup-if-mismatch -s < tests/stop_control/rise_over_withdrawal.patch
	patch -d $(STOP_CONTROL_WORK)/dropped -p1 --no-backup-if-mismatch -s < tests/faults/withdrawn_stop.patch

	if $(STOP_CONTROL) --rtl $(STOP_CONTROL_WORK)/rise_first/rtl --work $(STOP_CONTROL_WORK)/rise_first/work \
	  > $(STOP_CONTROL_WORK)/rise_first.log; then \
	  echo "the bench passed a stop_req that rises in the cycle of its withdrawal"; exit 1; fi
	tail -n 1 $(STOP_CONTROL_WORK)/rise_first.log \
	  | grep -q "^STOP CONTROL FAIL: .*, first: channel 0 withdrawn 1 cycle before the rise, early phase$$"

	if $(STOP_CONTROL) --rtl $(STOP_CONTROL_WORK)/dropped/rtl --work $(STOP_CONTROL_WORK)/dropped/work \
	  > $(STOP_CONTROL_WORK)/dropped.log; then \
	  echo "the bench passed a stop_req dropped before stop_ack"; exit 1; fi
	tail -n 1 $(STOP_CONTROL_WORK)/dropped.log \
	  | grep -q "^STOP CONTROL FAIL: .*, first: channel 0 withdrawn at the rise, early phase$$"

	tail -q -n 1 $(STOP_CONTROL_WORK)/rise_first.log $(STOP_CONTROL_WORK)/dropped.log

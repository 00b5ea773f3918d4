# ---------------------------------------------------------------------------
# status_edges.mk
# STATUS stop request unit testbench and its failing cases
# ---------------------------------------------------------------------------

STATUS_EDGES      = tests/status_edges/status_edges.sh
STATUS_EDGES_WORK = $(FLOW_BUILD)/checks/status_edges

.PHONY: status-edges status-edges-fails
status-edges:
	$(STATUS_EDGES) --rtl rtl --work $(STATUS_EDGES_WORK)/rtl

# The bench must fail on a copy that registers stop_request once more before
# STATUS, and on one with the bits of channels 1 and 2 swapped
status-edges-fails:
	for fault in late swapped; do \
	  rm -rf $(STATUS_EDGES_WORK)/$$fault; \
	  mkdir -p $(STATUS_EDGES_WORK)/$$fault; \
	  cp -r rtl $(STATUS_EDGES_WORK)/$$fault/ || exit 1; \
	done
	patch -d $(STATUS_EDGES_WORK)/late -p1 --no-backup-if-mismatch -s < tests/status_edges/status_late.patch
	patch -d $(STATUS_EDGES_WORK)/swapped -p1 --no-backup-if-mismatch -s < tests/faults/swapped_stop_request.patch

	if $(STATUS_EDGES) --rtl $(STATUS_EDGES_WORK)/late/rtl --work $(STATUS_EDGES_WORK)/late/work \
	  > $(STATUS_EDGES_WORK)/late.log; then \
	  echo "the bench passed a STATUS that shows stop_request one edge late"; exit 1; fi
	tail -n 1 $(STATUS_EDGES_WORK)/late.log | grep -q "^STATUS EDGES FAIL: .*, first: channel 0 read at rise+1, others clear$$"

	if $(STATUS_EDGES) --rtl $(STATUS_EDGES_WORK)/swapped/rtl --work $(STATUS_EDGES_WORK)/swapped/work \
	  > $(STATUS_EDGES_WORK)/swapped.log; then \
	  echo "the bench passed a STATUS with swapped stop request bits"; exit 1; fi
	tail -n 1 $(STATUS_EDGES_WORK)/swapped.log | grep -q "^STATUS EDGES FAIL: .*, first: channel 1 read at rise+1, others clear$$"

	tail -q -n 1 $(STATUS_EDGES_WORK)/late.log $(STATUS_EDGES_WORK)/swapped.log

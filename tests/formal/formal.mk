# ---------------------------------------------------------------------------
# formal.mk
# Formal check of the result FIFO's read register
# ---------------------------------------------------------------------------

FLOW_BUILD  ?= build
FORMAL_WORK ?= $(FLOW_BUILD)/formal
FORMAL_SBY  := tests/formal/async_fifo_read_register.sby
SBY         ?= sby

.PHONY: formal formal-fails

# Only a k-induction proof passes. A failed base case, an undecided
# induction, an unreached cover or a tool error fails the target.
formal:
	mkdir -p $(FORMAL_WORK)
	$(SBY) -f -d $(FORMAL_WORK)/prove $(FORMAL_SBY) prove
	grep -q "successful proof by k-induction" $(FORMAL_WORK)/prove/logfile.txt
	grep -q "DONE (PASS, rc=0)" $(FORMAL_WORK)/prove/logfile.txt
	$(SBY) -f -d $(FORMAL_WORK)/cover $(FORMAL_SBY) cover
	test "$$(grep -c 'summary: *reached cover statement' $(FORMAL_WORK)/cover/logfile.txt)" \
	  -eq "$$(grep -c ': cover (' tests/formal/async_fifo_read_register.sv)"
	grep -q "DONE (PASS, rc=0)" $(FORMAL_WORK)/cover/logfile.txt
	tail -n 1 $(FORMAL_WORK)/prove/logfile.txt $(FORMAL_WORK)/cover/logfile.txt

# The check must reject the FIFO with the read register's load enable tied
# high, and name the held-word property as the one that failed
formal-fails:
	mkdir -p $(FORMAL_WORK)/broken_rtl
	sed 's/if (rd_gray_next != wr_gray_synced) begin/if (1) begin/' rtl/channel/lpm_async_fifo.sv \
	  > $(FORMAL_WORK)/broken_rtl/lpm_async_fifo.sv
	test "$$(diff rtl/channel/lpm_async_fifo.sv $(FORMAL_WORK)/broken_rtl/lpm_async_fifo.sv | grep -c '^>')" -eq 1
	if FORMAL_BROKEN_FIFO=$(abspath $(FORMAL_WORK)/broken_rtl/lpm_async_fifo.sv) \
	  $(SBY) -f -d $(FORMAL_WORK)/broken $(FORMAL_SBY) broken; then \
	  echo "formal check passed a read register without its load enable"; exit 1; fi
	grep -q "DONE (FAIL, rc=2)" $(FORMAL_WORK)/broken/logfile.txt
	grep -q "failed assertion async_fifo_read_register.word_held_while_empty" $(FORMAL_WORK)/broken/logfile.txt
	tail -n 1 $(FORMAL_WORK)/broken/logfile.txt

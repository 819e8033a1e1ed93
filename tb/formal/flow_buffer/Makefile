ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/formal/flow_buffer
RTL   := $(ROOT)/rtl/host/ofs_flow_buffer.sv
BAD   := $(BUILD)/bad/ofs_flow_buffer.sv

.PHONY: all prove bad clean

all: prove bad

# sby returns 0 only for PASS, so a missing tool, an unknown result or a time-out fails here
prove:
	mkdir -p $(BUILD)
	sby -f -d $(BUILD)/prove flow_buffer.sby prove > $(BUILD)/prove.log 2>&1; status=$$?; \
	  grep -E "summary|DONE" $(BUILD)/prove.log; \
	  test $$status = 0 && grep -q "DONE (PASS" $(BUILD)/prove.log

# The bank for a new set may be the latched one here, which must give a counterexample
bad:
	mkdir -p $(BUILD)/bad
	sed "s/2'(b) != bank_read && //" $(RTL) > $(BAD)
	@! cmp -s $(RTL) $(BAD) || { echo "FAIL tb/formal/flow_buffer: the bad bank choice could not be applied"; exit 1; }
	sby -f -d $(BUILD)/bad_run flow_buffer.sby bad > $(BUILD)/bad.log 2>&1; \
	  grep -E "failed assertion|DONE" $(BUILD)/bad.log; \
	  grep -q "DONE (FAIL" $(BUILD)/bad.log && grep -q "failed assertion .*read_not_written" $(BUILD)/bad.log

clean:
	rm -rf $(BUILD)

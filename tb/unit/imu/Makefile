ROOT    := $(abspath ../../..)
OUT     ?= $(ROOT)/build/imu/unit
RTL     := $(ROOT)/rtl/host/ofs_imu.sv $(ROOT)/rtl/prim/ofs_sync.sv
PADS    := $(ROOT)/rtl/prim/ofs_out_reg.sv $(ROOT)/rtl/prim/ofs_in_reg.sv
CELLS   := /usr/local/share/yosys/ecp5/cells_bb.v
TB      := $(CURDIR)/tb_imu_slave.sv $(CURDIR)/tb_imu.sv
# The testbench's tasks are inlined at every call, so the C++ is built without optimisation,
# which takes minutes off the build and costs seconds in the run
VFLAGS  := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
           --x-assign unique --x-initial unique -CFLAGS -O0
GROUPS  := 15
INJECT  := 1 2 3 4 5 6 7 8 9 10 11

.PHONY: all lint sim inject clean

all:
	@mkdir -p $(OUT)
	@rm -f $(OUT)/results.txt
	@$(MAKE) --no-print-directory -k lint sim; \
	  passed=$$(grep -c '^PASS' $(OUT)/results.txt); \
	  failed=$$(grep -c '^FAIL' $(OUT)/results.txt); \
	  echo "IMU unit tests: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0 -a $$passed -eq $$(($(GROUPS) + 1))

# LINT
lint:
	@mkdir -p $(OUT)
	@if verilator --lint-only -Wall --top-module ofs_imu $(RTL) > $(OUT)/verilator.log 2>&1 && \
	    iverilog -g2012 -o /dev/null -s ofs_imu $(RTL) > $(OUT)/iverilog.log 2>&1 && \
	    ! test -s $(OUT)/iverilog.log && \
	    yosys -q -p "read_slang -v $(CELLS) $(RTL) --top ofs_imu; hierarchy -check -top ofs_imu" > $(OUT)/yosys.log 2>&1 && \
	    ! grep -qi warning $(OUT)/yosys.log; \
	  then echo "PASS lint ofs_imu" | tee -a $(OUT)/results.txt; \
	  else echo "FAIL lint ofs_imu (logs in $(OUT))" | tee -a $(OUT)/results.txt; exit 1; fi

# SIMULATION
# One run of every group, each printing its own PASS or FAIL line
$(OUT)/obj/tb: $(RTL) $(PADS) $(TB)
	@mkdir -p $(OUT)
	@verilator $(VFLAGS) --top-module tb_imu -Mdir $(OUT)/obj -o tb $(TB) $(RTL) $(PADS) > $(OUT)/build.log 2>&1 \
	  || (tail -20 $(OUT)/build.log; exit 1)

sim:
	@mkdir -p $(OUT)
	@if $(MAKE) --no-print-directory $(OUT)/obj/tb; then \
	  $(OUT)/obj/tb $(PLUSARGS) > $(OUT)/sim.log 2>&1; \
	  grep -E '^(PASS|FAIL) imu ' $(OUT)/sim.log | tee -a $(OUT)/results.txt; \
	  grep -E '^(tb_imu|SUMMARY)' $(OUT)/sim.log; \
	  grep -q '^SUMMARY tb_imu: .*: PASS$$' $(OUT)/sim.log || \
	    { echo "FAIL sim imu (log $(OUT)/sim.log)" | tee -a $(OUT)/results.txt; exit 1; }; \
	else echo "FAIL build imu (log $(OUT)/build.log)" | tee -a $(OUT)/results.txt; exit 1; fi

# FAULT INJECTION
# Every injected fault must make the testbench fail with an error of its own.
inject: $(OUT)/obj/tb
	@mkdir -p $(OUT)/inject
	@status=0; \
	for mode in $(INJECT); do \
	  $(OUT)/obj/tb +inject=$$mode > $(OUT)/inject/inject$$mode.log 2>&1; \
	  first=$$(grep -m1 -E '^ERROR|FATAL' $(OUT)/inject/inject$$mode.log); \
	  if grep -q '^SUMMARY tb_imu: .*: PASS$$' $(OUT)/inject/inject$$mode.log || test -z "$$first"; then \
	    echo "MISSED imu inject $$mode"; status=1; \
	  else echo "caught imu inject $$mode: $$first"; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(OUT)

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/flash
MODEL   := $(ROOT)/tb/common/tb_flash_model.sv
RTL     := $(ROOT)/rtl/prim/ofs_sync.sv $(addprefix $(ROOT)/rtl/host/,ofs_default_script.sv ofs_spi_slave.sv ofs_host_regs.sv ofs_flow_buffer.sv ofs_records.sv ofs_imu.sv ofs_flash.sv ofs_host.sv)
TB      := $(CURDIR)/tb_flash.sv
VFLAGS  := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign unique -I$(ROOT)
RUNARGS := +verilator+error+limit+100000 +verilator+rand+reset+2
IMAGE   := python3 $(ROOT)/scripts/flash_image.py
UPDATE  := python3 $(ROOT)/scripts/flash_update.py

# Short image for CI: 2 pages in each of the first 3 sectors of a small packed bitstream
PAGES   ?= 2
SECTORS ?= 3

# Full-length run: a packed 85k bitstream and the assumed typical program and erase times
FULL_BIT ?= $(ROOT)/build/full/ofs_top.bit

.PHONY: all selftest sim plant full clean

all: selftest sim

selftest: $(BUILD)/self/tb
	cd $(BUILD) && ./self/tb $(RUNARGS) > selftest.log 2>&1; status=$$?; \
	  grep "^SUMMARY\|^FAIL" selftest.log; \
	  grep -q "^SUMMARY tb_flash_selftest: .* 0 failures: PASS" selftest.log && [ $$status -eq 0 ]

$(BUILD)/self/tb: tb_flash_selftest.sv $(MODEL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_flash_selftest -Mdir $(BUILD)/self -o tb $(CURDIR)/tb_flash_selftest.sv $(MODEL) \
	  > $(BUILD)/build_self.log 2>&1 || (tail -20 $(BUILD)/build_self.log; exit 1)

# TEST INPUTS

$(BUILD)/tiny%.bit: $(ROOT)/tests/cases/flash_tiny.v
	mkdir -p $(BUILD)
	cd $(BUILD) && yosys -q -p "read_verilog $<; chparam -set STEP $* flash_tiny; synth_ecp5 -top flash_tiny -json tiny$*.json" \
	  && nextpnr-ecp5 --85k --package CABGA554 --json tiny$*.json --textcfg tiny$*.config -q > tiny$*.log 2>&1 \
	  && ecppack --compress tiny$*.config tiny$*.bit

# Old image at 0 and the golden image with its jump table, both from the STEP 3 design
$(BUILD)/preload.hex: $(BUILD)/tiny3.bit $(ROOT)/scripts/flash_image.py
	$(IMAGE) --update $< --golden $< -o $(BUILD)/preload.bin --hex $@

$(BUILD)/update.seq: $(BUILD)/tiny1.bit $(ROOT)/scripts/flash_update.py
	$(UPDATE) $< -o $@ --pages $(PAGES) --sectors $(SECTORS) --jedec-id EF4018 --contents $(BUILD)/contents.hex

# SIMULATION

$(BUILD)/obj/tb: $(RTL) $(TB) $(MODEL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_flash -Mdir $(BUILD)/obj -o tb $(TB) $(MODEL) $(RTL) > $(BUILD)/build.log 2>&1 \
	  || (tail -20 $(BUILD)/build.log; exit 1)

sim: $(BUILD)/obj/tb $(BUILD)/update.seq $(BUILD)/preload.hex
	cd $(BUILD) && ./obj/tb $(RUNARGS) $(PLUSARGS) +contents_bytes=$$(wc -l < contents.hex) > sim.log 2>&1; status=$$?; \
	  grep "^SUMMARY\|^FAIL\|^update:\|^status:\|^flash model:" sim.log; \
	  grep -q "^SUMMARY tb_flash: .* 0 failures: PASS" sim.log && [ $$status -eq 0 ]

# Planted fault: the testbench expects the golden region to be writable, and must fail
plant:
	! $(MAKE) --no-print-directory sim PLUSARGS=+plant_golden
	grep -q "^FAIL \[golden\] erase 0x400000: FL_STATUS" $(BUILD)/sim.log
	@echo "planted fault seen"

# FULL-LENGTH UPDATE

$(BUILD)/full/obj/tb: $(RTL) $(TB) $(MODEL)
	mkdir -p $(BUILD)/full
	verilator $(VFLAGS) -GFULL=1 -GT_PROGRAM=700000.0 -GT_ERASE=150000000.0 --top-module tb_flash \
	  -Mdir $(BUILD)/full/obj -o tb $(TB) $(MODEL) $(RTL) > $(BUILD)/full/build.log 2>&1 \
	  || (tail -20 $(BUILD)/full/build.log; exit 1)

full: $(BUILD)/full/obj/tb $(BUILD)/preload.hex
	@test -f $(FULL_BIT) || (echo "no packed bitstream $(FULL_BIT); run make bit and give FULL_BIT=<file>"; exit 1)
	$(UPDATE) $(FULL_BIT) -o $(BUILD)/full/update.seq --jedec-id EF4018 --contents $(BUILD)/full/contents.hex
	cd $(BUILD)/full && ./obj/tb $(RUNARGS) +sequence=update.seq +contents=contents.hex +preload=../preload.hex \
	  +contents_bytes=$$(wc -l < contents.hex) > sim.log 2>&1; status=$$?; \
	  grep "^SUMMARY\|^FAIL\|^full:\|^flash model:" sim.log; \
	  grep -q "^SUMMARY tb_flash full: .* 0 failures: PASS" sim.log && [ $$status -eq 0 ]

clean:
	rm -rf $(BUILD)

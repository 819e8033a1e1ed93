BUILD     ?= ../../../build/sdram/unit
VERILATOR ?= verilator
VFLAGS     = --binary --timing -O2 -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style
RTL        = ../../../rtl/prim/ofs_out_reg.sv ../../../rtl/prim/ofs_io_reg.sv ../../../rtl/prim/ofs_oddr.sv \
             ../../../rtl/sdram/ofs_sdram_ctrl.sv
STRICT_MODEL = ../../top/tb_sdram.sv
SOURCES    = tb_sdram_ctrl.sv tb_sdr_model.sv $(RTL)

# Bad inputs, each of which one check must catch
FAULTS = data order ack turn trcd trp turnaround light reset stale capture3 capture5 refresh init rowhold norefresh

.PHONY: all local strict local-full strict-full faults clean

all: local strict local-full strict-full

$(BUILD)/%/Vtb: $(SOURCES) $(STRICT_MODEL)
	@mkdir -p $(BUILD)/$*
	@echo building $@
	@$(VERILATOR) $(VFLAGS) --top-module tb_sdram_ctrl --Mdir $(BUILD)/$* $(SOURCES) $(STRICT_MODEL) \
	    $(GFLAGS) -o Vtb > $(BUILD)/$*/build.log 2>&1 || (cat $(BUILD)/$*/build.log; exit 1)

local: $(BUILD)/local/Vtb
	@$< > $(BUILD)/local.log 2>&1 || { tail -40 $(BUILD)/local.log; exit 1; }
	@grep '^tb_sdram_ctrl' $(BUILD)/local.log

strict: $(BUILD)/strict/Vtb
	@$< > $(BUILD)/strict.log 2>&1 || { tail -40 $(BUILD)/strict.log; exit 1; }
	@grep '^tb_sdram_ctrl\|^strict' $(BUILD)/strict.log

# The data sheet's 200 us power-up wait, so that a reset holds the controller for as long as in the design
local-full: $(BUILD)/local_full/Vtb
	@$< > $(BUILD)/local_full.log 2>&1 || { tail -40 $(BUILD)/local_full.log; exit 1; }
	@grep '^tb_sdram_ctrl' $(BUILD)/local_full.log

strict-full: $(BUILD)/strict_full/Vtb
	@$< > $(BUILD)/strict_full.log 2>&1 || { tail -40 $(BUILD)/strict_full.log; exit 1; }
	@grep '^tb_sdram_ctrl\|^strict' $(BUILD)/strict_full.log

$(BUILD)/strict/Vtb: GFLAGS = -GSTRICT=1
$(BUILD)/local_full/Vtb: GFLAGS = -GINIT_CYCLES=25000 -GMODEL_INIT=25000
$(BUILD)/strict_full/Vtb: GFLAGS = -GSTRICT=1 -GINIT_CYCLES=25000 -GMODEL_INIT=25000
$(BUILD)/capture3/Vtb: GFLAGS = -GREAD_CAPTURE=3
$(BUILD)/capture5/Vtb: GFLAGS = -GREAD_CAPTURE=5
$(BUILD)/refresh/Vtb: GFLAGS = -GREFRESH_PERIOD=2100
$(BUILD)/init/Vtb: GFLAGS = -GINIT_CYCLES=60

# Every fault run must fail; a fault that passes fails this target
faults: $(BUILD)/local/Vtb $(BUILD)/capture3/Vtb $(BUILD)/capture5/Vtb $(BUILD)/refresh/Vtb $(BUILD)/init/Vtb
	@set -e; for f in $(FAULTS); do \
	  case $$f in capture3|capture5|refresh|init) bin=$(BUILD)/$$f/Vtb; arg= ;; *) bin=$(BUILD)/local/Vtb; arg=+fault=$$f ;; esac; \
	  case $$f in rowhold) rule='ERROR tRAS_max' ;; norefresh) rule='ERROR tREF_gap' ;; *) rule='ERROR' ;; esac; \
	  if $$bin $$arg > $(BUILD)/fault_$$f.log 2>&1; then echo "fault $$f NOT DETECTED"; exit 1; fi; \
	  if ! grep -q "$$rule" $(BUILD)/fault_$$f.log; then echo "fault $$f NOT DETECTED by $$rule"; exit 1; fi; \
	  echo "fault $$f detected: $$(grep -m1 "$$rule" $(BUILD)/fault_$$f.log)"; \
	done

clean:
	rm -rf $(BUILD)

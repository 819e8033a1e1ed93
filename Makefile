# Build, test and implementation targets for the six-camera optic-flow sensor.

BUILD    ?= build
SEED     ?= 1
SEEDS    ?= 1 2 3 4
TOP      := ofs_top
DEVICE   := --85k --package CABGA554 --speed 7
LPF      := constraints/ofs.lpf
PYTHON   ?= python3
JOBS     ?= 2

RTL      := $(shell cat rtl/files.f)
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SYNTH_KEY := $(shell cat $(RTL) scripts/synth.tcl | sha1sum | cut -c1-12)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
NETLIST  := $(SYNTH_DIR)/$(TOP).json

.PHONY: check all lint test unit model-test pins release-checks top synth pnr pnr-seed timing bit ci ci-pack release clean

all: ci

# LINT
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) rtl/lint.vlt $(RTL)
	mkdir -p $(BUILD)/lint
	iverilog -g2012 -o $(BUILD)/lint/$(TOP).vvp -s $(TOP) $(RTL)
	yosys -q -p "read_slang -v $(ECP5_CELLS) $(RTL) --top $(TOP); hierarchy -check -top $(TOP)"

# TESTS
model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(PYTHON) -m model.accuracy --report $(BUILD)/accuracy.md

unit:
	$(MAKE) -C tb/unit/common
	$(MAKE) -C tb/unit/chain
	$(MAKE) -C tb/unit/delay
	$(MAKE) -C tb/unit/flow
	$(MAKE) -C tb/unit/host
	$(MAKE) -C tb/unit/health
	$(MAKE) -C tb/unit/sdram
	$(MAKE) -C tb/unit/flash
	$(MAKE) -C tb/unit/imu
	$(MAKE) -C tb/unit/derot
	$(MAKE) -C tb/top selftest

pins: $(BUILD)/ports/$(TOP).json
	$(PYTHON) scripts/check_pins.py --netlist $< --lpf $(LPF)
	$(PYTHON) scripts/check_pins_selftest.py --netlist $<

# Release scripts on fixtures: the diff from release 1.0 (needs the git history) and the
# crossing table. The two crossing cases are excerpts of seed 2 of synthesis key c9cbfaed4d70
# (RTL of 3ad0040, floorplan of e52e142), written by scripts/crossings.py --excerpt, the
# failing one with --relaunch 'cam_sof[3]=posedge $$glbnet$$cam_pclk[3]$$TRELLIS_IO_IN'.
release-checks:
	mkdir -p $(BUILD)/ports
	$(PYTHON) scripts/release_diff.py > $(BUILD)/ports/release_diff.txt
	! $(PYTHON) scripts/release_diff.py --replace constraints/ofs.lpf=tests/cases/release_nopins.lpf > /dev/null 2> $(BUILD)/ports/release_diff_nopins.txt
	grep -q "no LOCATE lines" $(BUILD)/ports/release_diff_nopins.txt
	! $(PYTHON) scripts/release_diff.py --expect-unchanged --replace constraints/ofs.lpf=tests/cases/pins_bad.lpf > $(BUILD)/ports/release_diff_moved.txt
	grep -qE "changed: pins(,|$$)" $(BUILD)/ports/release_diff_moved.txt
	$(PYTHON) scripts/crossings.py tests/cases/crossings_good > $(BUILD)/ports/crossings_good.txt
	! $(PYTHON) scripts/crossings.py tests/cases/crossings_sof_pclk > $(BUILD)/ports/crossings_sof_pclk.txt
	grep -q "cam_sof\[3\] is launched by posedge cam_pclk\[3\]" $(BUILD)/ports/crossings_sof_pclk.txt

$(BUILD)/ports/$(TOP).json: $(RTL)
	mkdir -p $(dir $@)
	yosys -q -p "read_slang -v $(ECP5_CELLS) $(RTL) --top $(TOP); hierarchy -top $(TOP); proc; write_json $@"

top:
	$(MAKE) -C tb/top selftest
	$(PYTHON) scripts/coverage.py --jobs $(JOBS)
	$(MAKE) -C tb/fourstate

test: model-test unit pins top

# IMPLEMENTATION
synth: $(NETLIST)

$(NETLIST): $(RTL) scripts/synth.tcl
	mkdir -p $(SYNTH_DIR)
	RTL="$(RTL)" ECP5_CELLS=$(ECP5_CELLS) OUT=$(SYNTH_DIR) yosys -l $(SYNTH_DIR)/synth.log -c scripts/synth.tcl > /dev/null

FLOORPLAN := scripts/floorplan.py
BLOCK_SITES ?= constraints/block_sites.txt
PNR_KEY  = $(shell (cat $(NETLIST) $(LPF) $(FLOORPLAN) $(BLOCK_SITES) 2>/dev/null; echo $(PNR_FLAGS)) | sha1sum | cut -c1-12)
PNR_DIR  = $(BUILD)/pnr/$(SYNTH_KEY)-$(PNR_KEY)/seed$(SEED)

pnr: $(NETLIST)
	$(MAKE) --no-print-directory pnr-seed SEED=$(SEED) SYNTH_KEY=$(SYNTH_KEY)

# A run that has not ended after PNR_TIMEOUT seconds is stopped and fails with exit code 124,
# since a placer that loops forever would otherwise hold every flow that waits for it.
# --foreground keeps nextpnr in the caller's process group, so an outer limit (CI's) stops it too.
PNR_TIMEOUT ?= 5400

# The detailed timing report carries the least arrival time of every register input, which
# the summary reads as the hold figure, because nextpnr logs hold only when it is violated.
pnr-seed:
	mkdir -p $(PNR_DIR)
	test -f $(PNR_DIR)/done || ( FLOORPLAN_REPORT=$(PNR_DIR)/floorplan.txt BLOCK_SITES=$(BLOCK_SITES) timeout --foreground $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) \
	    --json $(NETLIST) --lpf $(LPF) --pre-place $(FLOORPLAN) \
	    --placer static --seed $(SEED) $(PNR_FLAGS) \
	    --report $(PNR_DIR)/report.json --detailed-timing-report --textcfg $(PNR_DIR)/$(TOP).config \
	    --write $(PNR_DIR)/routed.json -l $(PNR_DIR)/pnr.log > /dev/null 2>&1; \
	  echo $$? > $(PNR_DIR)/exit_code; touch $(PNR_DIR)/done )
	$(PYTHON) scripts/pnr_summary.py $(PNR_DIR) || true
	test "$$(cat $(PNR_DIR)/exit_code)" = 0

# Sign-off reading of one seed: every clock met, no hold violation, nextpnr clean
timing: pnr
	$(PYTHON) scripts/pnr_summary.py --read-only tests/cases/pnr_good > /dev/null
	$(PYTHON) scripts/pnr_summary.py --read-only tests/cases/pnr_hold | grep -q "^FAIL: nextpnr reports 1 hold/min violations"
	$(PYTHON) scripts/pnr_summary.py --read-only tests/cases/pnr_missing_clock | grep -q "^FAIL: clock clk_mem: no routed Fmax line"
	$(PYTHON) scripts/pnr_summary.py $(PNR_DIR)

bit: pnr
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit

# CI packs with timing allowed to fail, the faster router2 and no timing-driven placement or
# routing, which together save about nine minutes against the release flow and give slower
# routes; sign-off is the release target below
ci-pack: PNR_FLAGS = --timing-allow-fail --router router2 --no-tmdriv
ci-pack: $(NETLIST)
	$(MAKE) --no-print-directory pnr-seed SEED=$(SEED) SYNTH_KEY=$(SYNTH_KEY) PNR_FLAGS="$(PNR_FLAGS)"
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit

check:
	scripts/check_all.sh

ci:
	.ci/run

# RELEASE: four seeds, the full-size runs, the flash update, the netlist smoke test, the
# crossings of the committed seed 1, the factory image on a rebuilt 1.0 golden image and the differences from
# 1.0, in a fresh clone of HEAD with an empty build folder
release:
	scripts/release.sh

clean:
	rm -rf $(BUILD)/*

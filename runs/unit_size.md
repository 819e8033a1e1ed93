# Solver and host unit sizes

Each unit was synthesized alone with the release flow (`read_slang` with the ECP5 cell
declarations, `synth_ecp5 -nowidelut`), by `python3 scripts/unit_size.py ofs_solver ofs_host
ofs_health`. A CCU2C carry cell holds two LUT4s, so the LUT figure that the upgrade's tenth is
measured against is LUT4 + 2 CCU2C. A TRELLIS_DPR16X4 would count as four LUT4s. Flip-flops are
listed but are not part of the allowance.

## Release 1.0 baseline

RTL of release 1.0 (commit 202200a), measured before any change of the upgrade.

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ofs_solver | 1588 | 287 | 2162 | 0 | 2163 | 0 | 8 |
| ofs_host | 3189 | 324 | 3837 | 0 | 3744 | 7 | 2 |
| ofs_health | 2188 | 400 | 2988 | 0 | 1194 | 0 | 0 |

The control region of the floorplan (scripts/floorplan.py) holds the cells of `u_host` and
`u_health`. The host unit is the SPI slave, the register file with the sensor script RAM, the
four-bank flow buffer and the flash engine with its page buffer. The health unit is the
per-camera loss detection, the recovery sequencers and the six I2C masters. All seven block RAMs
of the region belong to the host (four flow banks, two page-buffer blocks, one script RAM). Its
two multipliers are the flow buffer's products of the grid size (columns times rows and row times
columns), which yosys maps to MULT18X18D.

Allowance of the upgrade, a tenth of the baseline with no new block RAM or multiplier:

| Unit | LUT4 + 2 CCU2C | DP16KD | MULT18X18D |
|---|---|---|---|
| ofs_solver | 2378 | 0 | 8 |
| ofs_host | 4220 | 7 | 2 |

## With the field upgrade

RTL of commit d5c4df8, the same command.

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| ofs_solver | 1394 | 343 | 2080 | 25 | 2180 | 3593 | 0 | 8 |
| ofs_host | 4050 | 372 | 4794 | 8 | 4826 | 5060 | 7 | 2 |
| ofs_health | 2209 | 400 | 3009 | 0 | 3009 | 1218 | 0 | 0 |

| Unit | 1.0 | 2.0 | Growth | Allowance | Result |
|---|---|---|---|---|---|
| ofs_solver | 2162 | 2180 | +18 (+0.8%) | 2378 | met, no new RAM or multiplier |
| ofs_host | 3837 | 4826 | +989 (+25.8%) | 4220 | missed by 606, no new RAM or multiplier |

The solver's additions were budgeted at about 1,100 LUT equivalents for a direct design: the
formation with its selects and subtractions, each camera's settings snapshot, a rotation engine
with its operand selects and adders, and the longer divider, result stage and confidence. That
could not fit, so the solver was rebuilt around one interleaved divider instead of two (about
170 saved), serial threshold tests instead of the 72-bit threshold shifter (230 saved, 105 spent),
per-camera record flops combined by OR instead of a six-way multiplexer (285 saved), and no job
queue (194 saved). The rotation runs on one borrowed multiplier in a fixed 21-cycle schedule.
The 25 DPR16X4 hold the settings snapshots. Flip-flops went from 2,163 to 3,593.

The host's additions were budgeted at about 725 before the RTL, already twice the allowance. As
built, with each part synthesized alone:

| Part | LUT equivalents |
|---|---|
| IMU reader (ofs_imu) | +368: microsecond timers about 110, integration ring with one adder about 71, tick prescaler about 45, SPI engine and sequencer about 140 |
| register file (ofs_host_regs) | +355: read-back of the new registers about 195 from a LUT-memory copy (a plain multiplexer cost about 315), gyro capture 56, writes about 65, store arbitration about 27 |
| flow buffer (ofs_flow_buffer) | +226: per-patch camera check of the confidence bytes about 100, word selection of the interleaved blocks, one more pipeline stage and DEROTATED |

A redesign could recover roughly 300: each camera's confidence starting on a byte boundary,
so that a byte belongs to one camera (about 80); reading back only the active upgrade settings
or allowing a longer SPI read latency (about 140); a microsecond time base shared with the health
unit (about 40); and the IMU sequencing as a table in the store (about 50). That would still leave
the host near +18%. It is listed in the known issues.

## After the redesign

RTL of commit ae4265d, the same command for the unit (`python3 scripts/unit_size.py ofs_host`)
and for each part alone. The host's own logic was searched part by part. The largest consumer by
far was the register file's read-back of the camera blocks, which the release 1.0 design reduced
to three bytes per camera through sixteen-way multiplexers over the pending and sensor flops.
Synthesizing the register file without those multiplexers took 1,404 LUT4 off it.

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| ofs_host | 2957 | 372 | 3701 | 32 | 3829 | 4968 | 7 | 2 |

| Unit | 1.0 | 2.0 | Growth | Allowance | Result |
|---|---|---|---|---|---|
| ofs_host | 3837 | 3829 | -8 (-0.2%) | 4220 | met with 391 to spare, no new RAM or multiplier |

| Part | d5c4df8 | ae4265d | Change |
|---|---|---|---|
| register file (ofs_host_regs) | 2896 | 2024 | -872 |
| flow buffer (ofs_flow_buffer) | 707 | 603 | -104 |
| IMU reader (ofs_imu) | 376 | 376 | 0 |
| SPI slave (ofs_spi_slave) | 108 | 108 | 0 |
| flash engine (ofs_flash) | 691 | 691 | 0, byte-identical |
| rest of ofs_host, with optimization across the parts | 48 | 27 | -21 |

The changes, each measured after it was made:

- Camera read-back from LUT memory, -872 in the register file. Every byte of the pending
  settings (0x02 to 0x13) and sensor settings (0x20 to 0x2D) of a camera is written, masked to its
  field, to a 32-entry copy a cycle after its flop, like the IMU and upgrade registers. The six
  copies take 24 DPR16X4 (96 LUT equivalents), and the existing 64-cycle fill after a reset
  loads their reset values. Only CAM_CTRL, CAM_STATUS, FRAMES, FAULTS and OVERRUNS are still
  chosen from flops. The read still takes three cycles, so the SPI timing is that of release 1.0.
- Registered imu_hold and frame starts at the host's input, +12.
- Emptiness of the open set as one flop instead of a copy of its present mask, made for timing
  (see the out-of-context notes) and not measured alone.
- Flow RAM marked `no_rw_check`, -92 LUT4 and 52 flip-flops. A bank being read is never the bank
  being written, so the address compares and the bypass that synthesis added to give the old data
  on a collision were never used.

The redesign list of the upgrade was not needed to meet the allowance and was not built. Of its
items, camera-aligned confidence bytes would change the flow window that the host reads, and a
microsecond time base shared with the health unit would move a function out of the host, so
neither is open under the rule that the host's ports and registers stay as they are.

## Release 2.0

RTL of commit 659ca5e, the same as that of the release commit 4b0dbda, `python3 scripts/unit_size.py ofs_solver ofs_host`.
The solver is unchanged since 988b7a3. The host's flow buffer keeps the write stage's camera
state in four flops instead of a 6:1 select, and the IMU reader registers its timer restart,
which saves six LUTs.

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| ofs_solver | 1394 | 343 | 2080 | 25 | 2180 | 3593 | 0 | 8 |
| ofs_host | 2955 | 380 | 3715 | 32 | 3843 | 4967 | 7 | 2 |

| Unit | 1.0 | 2.0 | Growth | Allowance | Result |
|---|---|---|---|---|---|
| ofs_solver | 2162 | 2180 | +18 (+0.8%) | 2378 | met, no new RAM or multiplier |
| ofs_host | 3837 | 3843 | +6 (+0.2%) | 4220 | met, no new RAM or multiplier |

On 988b7a3, the first release run's RTL, the host was 3,849 LUT equivalents (2,961 LUT4, 4,968
flip-flops) and the health unit 2,999 (2,199 LUT4, 400 CCU2C, 1,236 flip-flops). The health
unit's registered compares bring it to 1,816 LUT4 and 1,272 flip-flops (runs/ooc_units.md).
The health unit has no allowance of its own.

## Release 2.1 baseline

RTL of commit 4b0dbda, the same as that of release 2.0, measured before any change of release
2.1. The host, the health unit and one camera chain were run by

```
python3 scripts/unit_size.py --out build/unit_size_20 ofs_host ofs_health ofs_chain
```

and the chain's units alone by

```
python3 scripts/unit_size.py --out build/unit_size_20 ofs_capture ofs_correct ofs_filter ofs_frame_delay ofs_patch_sums
```

The script synthesizes two units at a time (`--jobs`, default 2), which changes no figure. The
tables are the script's output as printed, which at this commit had no LUT-equivalent column.

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ofs_host | 2955 | 380 | 3715 | 32 | 4967 | 7 | 2 |
| ofs_health | 1816 | 400 | 2616 | 0 | 1272 | 0 | 0 |
| ofs_chain | 2936 | 693 | 4322 | 108 | 4479 | 18 | 16 |

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ofs_capture | 337 | 69 | 475 | 0 | 304 | 1 | 0 |
| ofs_correct | 641 | 144 | 929 | 108 | 464 | 1 | 1 |
| ofs_filter | 686 | 216 | 1118 | 0 | 1449 | 4 | 10 |
| ofs_frame_delay | 750 | 151 | 1052 | 0 | 1252 | 10 | 0 |
| ofs_patch_sums | 510 | 135 | 780 | 0 | 921 | 2 | 5 |

The host is the figure of the release 2.0 section above. The health unit matches its registered
compares (1,816 LUT4, 1,272 flip-flops). The five units alone add up to 2,924 LUT4 and 715
CCU2C, against 2,936 and 693 for the chain. The chain adds its own registers and selects and is
optimized as one flattened design, so the sums are not expected to match exactly. All 108
DPR16X4 of the chain are in the correction unit. Each figure is one chain, and the design has six.

## Distributed RAM at six LUT sites

The sections above count a TRELLIS_DPR16X4 as four LUT4s, the four LUTs that hold its 64 bits.
Placement takes more. A 16x4 RAM with one write port and one read port fills three slices: the
two slices in RAM mode, and the write-port slice whose two LUTs carry the write address and data
to them. Its true cost is six LUT sites, so `scripts/unit_size.py` now gives a LUT equivalent of
LUT4 + 2 CCU2C + 6 DPR16X4 and prints the rule under its table.

What the sources say:

- nextpnr-ecp5 packer (pack_dram in the ECP5 packer). Every TRELLIS_DPR16X4 becomes four
  TRELLIS_COMB cells in RAM mode, clustered in logic cells 0 to 3 of one tile (slices 0 and 1), a
  TRELLIS_RAMW cell placed in slice 2, and two RAMW_BLOCK cells that hold slice 2's two LUTs, a
  placement hint that these LUTs and the RAMW cell exclude each other. Its logic use before
  packing counts 4 RAM LUTs and 2 RAMW LUTs per DPR16X4.
- nextpnr 0.11.1 as installed, packing a single 16x4 RAM (`synth_ecp5`, then `nextpnr-ecp5
  --85k --package CABGA554 --pack-only`) reports:

  ```
  Info:     Total LUT4s:         6/83640     0%
  Info:           RAM LUTs:      4/10455     0%
  Info:          RAMW LUTs:      2/20910     0%
  Info: 	        TRELLIS_COMB:       7/  83640     0%
  Info: 	        TRELLIS_RAMW:       1/  10455     0%
  ```

  The packed netlist holds the four DPRAM and two RAMW_BLOCK cells and the packer's ground
  constant, which is the seventh TRELLIS_COMB.
- ECP5 and ECP5-5G Family Data Sheet, distributed RAM table (Architecture, PFU Blocks, Modes of
  Operation). No copy of this data sheet was found in the reference material that could be
  searched for this note, so its table was not read and the rule rests on the packer. The only
  Lattice data sheet found was that of the older LatticeECP/EC family (Architecture, Modes of
  Operation, RAM Mode), whose text pairs a read-write slice with a read-only companion slice for
  dual-port memories. Its table values were not in the stored text, and it is not the ECP5 data
  sheet, so it settles nothing here.

The release 1.0 baselines hold no DPR16X4, so they do not change. The 2.0 figures restated at
six, with the RTL of the release commit 4b0dbda:

| Unit | LUT4 + 2 CCU2C | DPR16X4 | LUT equivalent at six | 1.0 | Growth | Allowance | Result |
|---|---|---|---|---|---|---|---|
| ofs_solver | 1394 + 2 × 343 = 2080 | 25 | 2080 + 6 × 25 = 2230 | 2162 | +68 (+3.1%) | 2378 | met with 148 to spare |
| ofs_host | 2955 + 2 × 380 = 3715 | 32 | 3715 + 6 × 32 = 3907 | 3837 | +70 (+1.8%) | 4220 | met with 313 to spare |

Both units stay within their tenth of release 1.0, still with no new block RAM or multiplier.
The specification's size limit (LUT4 + 2 × CCU2C, a DPR16X4 counted as four) is unchanged by
this note, and both units meet it under either count.

The release 2.1 baseline with the new column, by `python3 scripts/unit_size.py --out
build/unit_size_six ofs_solver ofs_host ofs_health ofs_chain ofs_capture ofs_correct ofs_filter
ofs_frame_delay ofs_patch_sums` on the same RTL:

| Unit | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| ofs_solver | 1394 | 343 | 2080 | 25 | 2230 | 3593 | 0 | 8 |
| ofs_host | 2955 | 380 | 3715 | 32 | 3907 | 4967 | 7 | 2 |
| ofs_health | 1816 | 400 | 2616 | 0 | 2616 | 1272 | 0 | 0 |
| ofs_chain | 2936 | 693 | 4322 | 108 | 4970 | 4479 | 18 | 16 |
| ofs_capture | 337 | 69 | 475 | 0 | 475 | 304 | 1 | 0 |
| ofs_correct | 641 | 144 | 929 | 108 | 1577 | 464 | 1 | 1 |
| ofs_filter | 686 | 216 | 1118 | 0 | 1118 | 1449 | 4 | 10 |
| ofs_frame_delay | 750 | 151 | 1052 | 0 | 1052 | 1252 | 10 | 0 |
| ofs_patch_sums | 510 | 135 | 780 | 0 | 780 | 921 | 2 | 5 |

The whole design holds 705 DPR16X4 (108 in each of the six chains, 32 in the host and 25 in the
solver), which take 4,230 LUT sites where the four-LUT count gave 2,820.
## Health unit for release 2.1

`python3 scripts/unit_size.py ofs_health`, before on the release 2.0 RTL of 0d9659c (the health
unit is that of 1a03d42), after on the RTL with reads, run-time requests and SOFT_WAIT. The
allowance is a tenth of the 2.0 size, with no block RAM or multiplier.

| RTL | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 0d9659c, release 2.0 | 1816 | 400 | 2616 | 0 | 1272 | 0 | 0 |
| release 2.1 | 2541 | 160 | 2861 | 0 | 1597 | 0 | 0 |

| Unit | 2.0 | 2.1 | Growth | Allowance | Result |
|---|---|---|---|---|---|
| ofs_health | 2616 | 2861 | +245 (+9.4%) | 2877 | met with 16 to spare, no block RAM or multiplier |

Six masters and six sequencers make every per-camera LUT count six times. Each part below was
measured by taking it out of the 2.1 RTL alone, or by putting the 2.0 form back, so the figures
include what synthesis moved around it and do not add up exactly.

| Part | LUT4 + 2 CCU2C |
|---|---|
| read in the I2C master (repeated START, receive, acknowledge rules), six masters | +108 |
| SOFT_WAIT compare and step | +114 |
| read result (per-camera result flops, 6-way select, output register) | +93 |
| requests, order, busy and end flags, rewrite, operand fetch, equality compares | +174 |
| I2C master step counter as a 17-bit LFSR instead of a binary counter | -155 |
| sequencer attempt timer as a 13-bit LFSR instead of a binary counter | -89 |

Without the two LFSRs the unit would be 3,105 (+18.7%). Both counters are compared only with
constants, so each constant is turned into the LFSR state after that many steps at elaboration,
and the compare flags are those of release 2.0 cycle for cycle. The master with reads is 200
(184 LUT4, 8 CCU2C) against 210 in release 2.0. The step compares against RESET_WIDTH,
RESET_WAIT and SOFT_WAIT are equalities against the values taken at the attempt start, which
cost about as much as the two carry-chain compares they replace. An OR of six per-camera gated
result flops, without the output register, was 31 less (2,830) and was given up for the
registered output that the port calls for.
## Release 2.1

The same command, `python3 scripts/unit_size.py ofs_host`, first on the release 2.0 RTL (0d9659c)
and then on the RTL of this section. A DPR16X4 counts as six LUT sites, so the allowance is a
tenth of 3,715 + 6 x 32 = 3,907, which is 4,297.

| RTL | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 2.0 (0d9659c) | 2955 | 380 | 3715 | 32 | 3907 | 4967 | 7 | 2 |
| 2.1 | 3381 | 427 | 4235 | 40 | 4475 | 5732 | 8 | 2 |

| Unit | 2.0 | 2.1 | Growth | Allowance | Result |
|---|---|---|---|---|---|
| ofs_host | 3907 | 4475 | +568 (+14.5%) | 4297 | missed by 178, one new DP16KD, no new multiplier |

Each module synthesized alone (`python3 scripts/unit_size.py ofs_host_regs ofs_flow_buffer
ofs_records ofs_imu`), in LUT equivalents:

| Module | 2.0 | 2.1 | Change | Contents of the change |
|---|---|---|---|---|
| register file (ofs_host_regs) | 2088 | 2345 | +257 | camera registers of 2.1 and their write decode, acceptance and refusal, request sequencer with the script entries, EXP_STATUS and ACCESS_CTRL with their reads, exp_fresh counters, CLIP, SOFT_WAIT and EXP_FRAMES flops, VERSION |
| records (ofs_records) | - | 267 | +267 | records RAM write port and its OR of sources, post queue, set and CS_N time captures, window read path with the record address, reset values of the settings, EXPOSED and DEROTATED in six DPR16X4 |
| flow buffer (ofs_flow_buffer) | 582 | 543 | -39 | DEROTATED moved to the records, the latch hold and the exports added |
| IMU reader (ofs_imu) | 402 | 416 | +14 | IMU_TIMEOUT and IMU_RETRY compared as reached or passed |
| SPI slave, flash engine | 799 | 799 | 0 | unchanged |
| rest of ofs_host, with optimization across the modules | 36 | 105 | +69 | timer, CS_N fall, OR of the six chains' records, two more sources at the final read choice |

The cost of each part, measured by removing it from the whole unit at the final RTL. Removing
a part changes how ABC maps the rest, and parts of a few LUTs are within that noise (removing the
request sequencer gave -1), so these figures are only a guide:

| Part removed | LUT equivalents |
|---|---|
| status reads of EXP_STATUS and ACCESS_CTRL, with the access flags | 65 |
| exp_fresh counters | 68 |
| OR of the six chains' records (required at the host's input) | 64 |
| EXPOSED and DEROTATED storage and read | 61 |
| timer | 52 |
| settings write path into the RAM | 44 |
| record address and range in the window | 40 |
| time captures into the RAM (SET_TIME, CS_TIME) | 36 |
| post queue and record hand-over | 21 |
| reset values of the settings | 20 |
| IMU compare as reached or passed | 11 |

The RTL was built whole and then reduced. Each row is the unit measured after the change.

| Change | LUT equivalent |
|---|---|
| first complete version: EXPOSED and DEROTATED as flops per bank and camera, status bytes through per-camera AND-OR, ACCESS_RESULT in the camera read branch, a 32-bit incrementer, one flag and bank per camera for waiting records | 4660 |
| EXPOSED and DEROTATED in one LUT RAM per camera with an entry per bank, DEROTATED moved out of the flow buffer, status bytes through gated flops | 4634 |
| gated flops cleared by positive nets, which synthesis folds into the flop's reset, and the flag read gated by the present mask of the read bank | 4584 |
| bit-serial timer with an LFSR prescaler, records waiting in a LUT-RAM queue, ACCESS_RESULT copied into the RAM | 4535 |
| table of reset values with its don't-cares, ACCESS_RESULT read live at the host's final choice in place of the copy, flag write strobe taken from rec_sel, simpler exp_fresh pulse | 4491 |
| record address chosen by the window decode (kept for timing, no saving) | 4497 |
| host and sequencer script entries as registers that read 0 outside their write cycle, so one choice against the solver serves both | 4473 |
| registers added for timing (runs/ooc_units.md) | 4475 |

Before the RTL the additions were put at about 620 LUT equivalents, already well above the tenth
of 390. What the allowance could not hold:

- The write port of the records RAM takes the OR of the six chains' 33 bits, 64 LUTs the
  interface asks for, and with the time captures and the settings as the other sources each bit
  needs three LUT4 in place of two.
- The six EXP_STATUS and ACCESS_CTRL bytes, ten status bits per camera, need a six-way choice
  that the existing camera read path does not give for free.
- Six 3-bit exp_fresh counters with load, decrement and clear cost about seven LUTs each.

Tried and not kept: copying ACCESS_RESULT into the RAM, which cost more than the live read.
Considered and not built: EXP_SET and GAIN_SET as the written-flag bits of EXPOSURE and GAIN in
the RAM, because a read of EXP_STATUS would need two bytes, and a layout with each setting in
lanes 0 and 1 of its own word, which would save about 16 LUTs in the OR but needs a refill of
96 cycles.

## Release 2.1 after the timing fixes (931e24e)

`python3 scripts/unit_size.py ofs_health ofs_chain` on the RTL of 931e24e, which registers the
script word in the health unit and gives the filter its own `width_last`
(runs/pnr_21_closure.md). The host's RTL is unchanged, so its figure stands.

| Unit | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D | Before the fixes |
|---|---|---|---|---|---|---|---|---|
| ofs_health | 2,497 | 160 | 0 | 2,817 | 1,663 | 0 | 0 | 2,861 |
| ofs_chain | 2,979 | 741 | 108 | 5,109 | 5,076 | 18 | 16 | 5,124 |

The health unit falls by 44 LUT equivalents: with the script word in one register, each
camera's operand registers load from a flop, and synthesis builds their load choice with fewer
LUTs. It stays within its allowance of 2,877 with 60 to spare. The chain falls by 15 and grows
by 139 over its 2.0 figure of 4,970.

## Release 2.2 (c81c505)

`python3 scripts/unit_size.py ofs_solver ofs_host ofs_health` on the RTL of the release 2.2
layout, which mends the frame-set rules, the SPI framing after PROC_RESET, the flash and access
status, the script ends and the SCL period. The solver's RTL is unchanged; the chain's RTL is
unchanged, so its figure of 931e24e stands.

| Unit | LUT4 | CCU2C | DPR16X4 | LUT equivalent | FF | DP16KD | MULT18X18D | Release 2.1 |
|---|---|---|---|---|---|---|---|---|
| ofs_solver | 1,394 | 343 | 25 | 2,230 | 3,593 | 0 | 8 | 2,230 |
| ofs_host | 3,448 | 438 | 40 | 4,564 | 5,826 | 8 | 2 | 4,475 |
| ofs_health | 2,548 | 136 | 0 | 2,820 | 1,669 | 0 | 0 | 2,817 |

The host grows by 89. Synthesized alone, the flow buffer goes from 543 to 618 LUT equivalents,
about 37 of them the wave-age counter (a line prescaler and a line count against FRAME_LINES),
the rest the drop mask and the new close term. The SPI slave's drop flag and the flash engine's
status change take 29 LUT4 off the host when the host is synthesized without the flow buffer's
change. The host misses its allowance of 4,297 by 267. The health unit stays within its 2,877.

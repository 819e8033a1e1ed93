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

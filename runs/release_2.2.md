# Release 2.2

Release 2.2 is commit 7fa8912. It mends ten faults found at the pins of release 2.1 (the table
in the design review, "Faults found at the pins of release 2.1") in one new layout on the pins,
clocks, rectangles and block sites of 2.1. `make release` (scripts/release.sh) ran on it in a
fresh clone with an empty build folder from 18:14, beside CI on a clean checkout of 8c7d1b6
from 18:30. The sign-off list below comes from that run unless another run is named.

No ECO or metal-change script exists for this design: every layout, 2.2's included, is placed
and routed from the RTL.

## Runs that failed first

| Run | Result | Cause | Fix |
|---|---|---|---|
| 6c416bf, seeds 1 and 3 (synthesis key 3a60fdc00d49), a check of the merged RTL | clk_mem 122.77 and 123.55 MHz, missed; clk_proc 111.12 and 108.15 MHz | the SDRAM controller's new `warm` flag, cleared by the whole-device reset, was placed beside that reset's synchronizer at the PLL corner, across the die from controller 0, and fed its start logic through a carry chain (4.83 ns of routing on seed 1) | c81c505: the start reads `warm_local`, a copy that sits with its loads |
| release run of c81c505, stopped | seed 3 clk_mem 111.97 MHz, missed; seeds 1, 2 and 4 stopped while routing | synthesis recoded the controller's phase one-hot, and the S_START bit, a pure function of the clk_mem reset, was merged between the two controllers: one flop at (82,20) drove controller 0's start logic at (4,30) (4.35 ns of routing, 8.93 ns in all) | 7fa8912: `phase` is kept binary (`fsm_encoding = "none"`); the synthesized netlist then holds no flop of one controller that drives the other, the two reset synchronizers apart |

The placements' own estimates of clk_mem rose from 87 to 90 MHz on 6c416bf to 100 to 114 MHz on
7fa8912, as on 2.1.

## Differences from release 1.0

`scripts/release_diff.py --expect-unchanged --changed-ok flash 202200a HEAD`:

```
== pin and I/O standard lines of constraints/ofs.lpf: unchanged
== PLL parameters: unchanged
== region rectangles of scripts/floorplan.py: unchanged
== flash engine rtl/host/ofs_flash.sv: CHANGED
@@ -241,0 +242 @@
+  assign ending       = state == S_GAP && gap_count == 8'd1 && finish;
@@ -424 +423 @@
-      if (ev_done && crc_result) fl_crc <= ~crc;
+      if (ending && crc_result) fl_crc <= ~crc;
@@ -448 +449 @@
-      st_done         <= (st_done & ~clear[1]) | ev_done;
+      st_done         <= (st_done & ~clear[1]) | ending;
(the state step to S_IDLE is rewritten on "ending" with the same effect, and a comment added)
== region contents of scripts/floorplan.py: CHANGED, the line of 2.1
release_diff 202200a HEAD: 460 pin lines, 49 PLL parameters, 8 rectangles, 510 flash engine lines; changed: flash
allowed to change: flash
```

The flash engine's line changes for one reason: DONE, and FL_CRC with it, are now set in the
clock in which the engine leaves BUSY, so no FL_STATUS read shows an ended command with BUSY and
DONE both clear. The commands, their flash transfers and the status bits are those of 1.0. The
region contents differ from 1.0 as in 2.1 (runs/release_2.1.md).

## Place and route

Synthesis key eed837b45f4a, `scripts/floorplan.py` with constraints/block_sites.txt,
`nextpnr-ecp5 --placer static`, no `--timing-allow-fail`, seeds side by side, read by
`make timing`.

| Seed | clk_proc (MHz) | margin | clk_mem (MHz) | margin | Hold | nextpnr exit |
|---|---|---|---|---|---|---|
| 1 (committed) | 112.46 | 12.5% | 142.39 | 13.9% | no violation | 0 |
| 2 | 113.65 | 13.7% | 136.99 | 9.6% | no violation | 0 |
| 3 | 109.90 | 9.9% | **117.30** | **-6.2%** | no violation | 1, clk_mem missed |
| 4 | 110.35 | 10.3% | 147.47 | 18.0% | no violation | 0 |

```
clk_proc          100.00    112.46 MHz    +1.108 ns (+12.5%)   (seed 1)
clk_mem           125.00    142.39 MHz    +0.977 ns (+13.9%)
clk_cam            50.00    122.93 MHz   +11.865 ns (+145.9%)
spi_sck            25.00    183.76 MHz   +34.558 ns (+635.0%)
cam_pclk[4]        50.00     79.94 MHz    +7.491 ns (+59.9%)    (slowest pixel clock)
hold: nextpnr reports no hold/min violation after routing
```

Seed 2 finished routing within its hour this time. Seed 3 misses clk_mem on the read FIFO of
camera 3's frame-delay port: the Gray-to-binary decode of the synchronized pointer is a chain of
eight LUTs, placed over eight tiles (2.12 ns logic, 6.40 ns routing). The FIFO is that of 2.0;
its decode was not changed here and is listed in the known issues. The worst clk_proc path of
seed 1 runs from the frame-delay port's `high_addr` of camera 1 to its reference RAM (2.12 ns
logic, 6.77 ns routing).

Resources on seed 1: 116 DP16KD, 106 MULT18X18D, 230 I/O, 11 DCCA, as in 2.1.
runs/placement_2.2.png is seed 1.

## Clock crossings

Seed 1, `scripts/crossings.py`: `crossings: PASS`. Every clock pair is within its bound, the
largest again clk_proc to cam_pclk[4] at 9.47 ns against 20 ns. The two reset crossings that
2.2 adds are not named by the check. The clk_proc reset reaches the SPI drop flag and hand-over
in the clk_proc to spi_sck pair, whose worst path is `rst_proc` to the hand-over register at
2.98 ns against 40 ns. The whole-device reset's new synchronizer on clk_mem sits beside that of
the clk_mem reset, and the worst clk_proc to clk_mem path is 2.80 ns against 8 ns.
The named crossings:

| crossing | worst routed delay (ns) | bound (ns) |
|---|---|---|
| imu_int pin to clk_proc | 2.28 | 10.0 |
| imu_miso input register to the IMU reader | 2.78 | 10.0 |
| frame starts into the angle store | 4.64 | 10.0 |
| CS_N pin to its clk_proc synchronizer | 3.28 | 10.0 |
| frame starts into the frame records | 5.71 | 10.0 |
| time base into the frame records | 2.08 | 10.0 |
| record requests from the host to the chains | 1.39 | 10.0 |
| record words from the chains to the host | 2.75 | 10.0 |

## Simulations

| Run | Result | Figures |
|---|---|---|
| fullsize_records_exposure | PASS, 157 checks, 4 record reads exact | interrupt 760.3 µs and end of the 2,340-byte read 2.2 µs before the last camera's final active line |
| fullsize_recovery_access | PASS, 129 checks | camera 3 back 34.00 ms after a 1 ms loss began, against 39.8 ms; the other five exact |
| fullsize_derot | PASS, 150 checks, 5 reads exact, 4 derotated | read end 38.8 µs before the final active line |
| tb_full | PASS, 98 checks | exact, 50.30 sets per second, first set with all six cameras 44.64 ms after the reset release |
| fullsize_phase | PASS, 122 checks | exact |
| fullsize_recovery_1ms | PASS, 127 checks | camera 3 back 33.06 ms after the loss ended |
| fullsize_recovery_12ms | PASS, 127 checks | camera 3 back 22.06 ms after the loss ended |
| fullsize_powerup | PASS, 95 checks | first set, with all six cameras, 44.27 ms after the reset release |
| netlist smoke test, basic scenario | PASS, 100 checks | flow exact |
| netlist run reading the records (reported, not decisive) | PASS, 100 checks | records read, not compared |
| full-length flash update, seed 1's own bitstream | PASS, 5,279 checks | 1,330,365 bytes, 21 sector erases, 5,197 page programs, every sector CRC matches, 8.14 s simulated at 25 MHz with the assumed typical times, 0 flash-model errors |

The first set now holds all six cameras at power-up, 44.27 ms after the reset release against
64.15 ms in 2.1, because cameras whose first posts fall within half a frame period join one
set. The recoveries take about 0.17 ms longer than in 2.1 (33.06 against 32.89 ms after a 1 ms
loss) and stay within 39.8 ms. The SDRAM models saw no tRAS or refresh-gap violation in any run.

## Factory flash image

The release 1.0 bitstream rebuilt from 202200a with `make bit SEED=2` in a clone of its own is
1,253,950 bytes, as in the 2.1 run. With the 2.2 bitstream of seed 1 as the update:

```
flash_image: update 1330365 bytes at 0x000000, golden 1253950 bytes at 0x400000, jump table at 0xFFFF00
flash_image: .../build/release/7fa8912/factory.bin: layout good
```

The run ended `release 7fa8912: PASS` at 19:12, 58 minutes after it started.

## Unit sizes

`python3 scripts/unit_size.py ofs_solver ofs_host ofs_health` (runs/unit_size.md): host 4,564
LUT equivalents against an allowance of 4,297, **missed by 267** (4,475 in 2.1); health 2,820
against 2,877, met; solver unchanged at 2,230. No unit takes a new block RAM or multiplier.
Out of context the units were not run again.

## Other sign-off checks

- CI on a clean checkout of 8c7d1b6, beside this run: 30 passed, 0 failed in 29 min 13 s; 48
  short-frame scenarios exact with 96.1% line coverage, the four-state run, the planted-bug check
  (7 caught, 0 missed, 1 equivalent) and the netlist compile check (runs/ci_clean_checkout.md).
- The health unit's 45 mutants are caught on the 2.2 health RTL.

## What failed and what was not run

- Seed 3 misses clk_mem at 117.30 MHz on a frame-delay FIFO path of 2.0; the release passes on
  the committed seed 1 with seeds 2 and 4.
- The host unit misses its size allowance by 267 LUT equivalents.
- CI on a clean checkout takes 29 minutes, over the twenty-minute aim.
- The out-of-context unit runs were not repeated on the 2.2 RTL.
- The fallback boot of the golden image cannot be simulated, and no board was built.

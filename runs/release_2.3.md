# Release 2.3

Release 2.3 is commit ed400b6. It mends the fault of the design review's table "Faults found at
the pins of release 2.2" (Q1): the I2C master counts every SCL period from the clock edge at
which its input register samples the rise, also when the rise is seen in the first cycle
possible, so a sensor that ends a clock stretch just after the master's release no longer gets
a period under 2.5 µs. The change is in rtl/health/ofs_i2c_master.sv only. It was laid out anew
on the pins, clocks, rectangles, region contents and block sites of 2.2, because every layout of
this design is placed and routed from the RTL. No ECO or metal-change script exists.

`make release` (scripts/release.sh) ran on ed400b6 in a fresh clone with an empty build folder
from 23:17 to 01:00 (103 minutes), beside five top-level scenarios, the health unit's mutants
and a unit-size synthesis. The sign-off list below comes from that run unless another run is
named. The run ended `release ed400b6: PASS`.

## Differences from release 1.0

`scripts/release_diff.py --expect-unchanged --changed-ok flash 202200a HEAD`: pins, I/O
standards, PLL parameters and rectangles unchanged; the flash engine and the region contents
differ from 1.0 exactly as in 2.2 (runs/release_2.2.md).

```
release_diff 202200a HEAD: 460 pin lines, 49 PLL parameters, 8 rectangles, 510 flash engine lines; changed: flash
allowed to change: flash
```

## Place and route

Synthesis key 6bbcd3a79e89, `scripts/floorplan.py` with constraints/block_sites.txt,
`nextpnr-ecp5 --placer static`, no `--timing-allow-fail`, seeds side by side, read by
`make timing`.

| Seed | clk_proc (MHz) | margin | clk_mem (MHz) | margin | Hold | nextpnr exit |
|---|---|---|---|---|---|---|
| 1 (committed) | 112.26 | 12.3% | 140.51 | 12.4% | no violation | 0 |
| 2 | 115.29 | 15.3% | 127.71 | 2.2% | no violation | 0 |
| 3 | not routed | | | | | 124, stopped at its hour in router1 (83,222 overused wires left) |
| 4 | 114.31 | 14.3% | **123.55** | **-1.2%** | no violation | 1, clk_mem missed |

```
clk_proc          100.00    112.26 MHz    +1.092 ns (+12.3%)   (seed 1)
clk_mem           125.00    140.51 MHz    +0.883 ns (+12.4%)
clk_cam            50.00    121.54 MHz   +11.772 ns (+143.1%)
spi_sck            25.00    166.06 MHz   +33.978 ns (+564.2%)
cam_pclk[2]        50.00     81.41 MHz    +7.716 ns (+62.8%)    (slowest pixel clock)
hold: nextpnr reports no hold/min violation after routing
```

The worst clk_mem path of seeds 1, 2 and 4 is the one that missed on seed 3 of 2.2: the
Gray-to-binary decode of the synchronized pointer in camera 3's frame-delay read FIFO, seven
LUTs in a row (2.12 ns logic, and 4.99, 5.71 and 5.97 ns routing). It misses on seed 4 and
leaves seed 2 with 2.2% margin. The decode was not changed here, and the known issues keep it.
The worst clk_proc path of seed 1 runs from the host flow buffer's `behind` count to its line
counter reset (2.27 ns logic, 6.64 ns routing).

Resources on seed 1: 44,527 of 83,640 LUT-and-carry cells (TRELLIS_COMB), 42,214 flip-flops,
116 DP16KD, 106 MULT18X18D, 230 I/O, 11 DCCA. runs/placement_2.3.png is seed 1.

## Clock crossings

Seed 1, `scripts/crossings.py`: `crossings: PASS`. The largest clock-pair path is clk_proc to
cam_pclk[4] at 8.89 ns against 20 ns; clk_proc to clk_mem 2.69 ns against 8 ns.

| crossing | worst routed delay (ns) | bound (ns) |
|---|---|---|
| imu_int pin to clk_proc | 2.88 | 10.0 |
| imu_miso input register to the IMU reader | 3.01 | 10.0 |
| frame starts into the angle store | 4.58 | 10.0 |
| CS_N pin to its clk_proc synchronizer | 3.70 | 10.0 |
| frame starts into the frame records | 5.63 | 10.0 |
| time base into the frame records | 2.74 | 10.0 |
| record requests from the host to the chains | 1.55 | 10.0 |
| record words from the chains to the host | 2.35 | 10.0 |

## Simulations

| Run | Result | Figures |
|---|---|---|
| fullsize_records_exposure | PASS, 157 checks, 4 record reads exact | interrupt 760.3 µs and end of the 2,340-byte read 2.2 µs before the last camera's final active line |
| fullsize_recovery_access | PASS, 129 checks | camera 3 back 33.99 ms after a 1 ms loss began, against 39.8 ms; the other five exact |
| fullsize_derot | PASS, 150 checks, 5 reads exact, 4 derotated | read end 38.8 µs before the final active line |
| tb_full | PASS, 98 checks | exact, 50.30 sets per second |
| fullsize_phase | PASS, 122 checks | exact |
| fullsize_recovery_1ms | PASS, 127 checks | camera 3 back 33.04 ms after the loss ended |
| fullsize_recovery_12ms | PASS, 127 checks | camera 3 back 22.04 ms after the loss ended |
| fullsize_powerup | PASS, 95 checks | first set, with all six cameras, 44.28 ms after the reset release |
| netlist smoke test, basic scenario | PASS, 100 checks | flow exact |
| netlist run reading the records (reported, not decisive) | PASS, 100 checks | records read, not compared |
| full-length flash update, seed 1's own bitstream | PASS, 5,280 checks | 1,330,593 bytes, 21 sector erases, 5,198 page programs, 8.14 s simulated at 25 MHz with the assumed typical times, 0 flash-model errors |

The recoveries end 0.02 ms sooner than in 2.2 (33.04 against 33.06 ms after a 1 ms loss),
although each I2C write takes 0.45 µs longer. The return follows the sensor's first full frame
after the restart write, so it does not track the write times alone; the 0.02 ms was not traced
further.

## Factory flash image

```
flash_image: update 1330593 bytes at 0x000000, golden 1253950 bytes at 0x400000, jump table at 0xFFFF00
flash_image: .../build/release/ed400b6/factory.bin: layout good
```

The golden image is the release 1.0 bitstream rebuilt from 202200a, 1,253,950 bytes as before.

## Other checks on ed400b6

- Health unit testbench: 301 checks, 0 failures, with the stretch ends 0 to 10 ns after the
  master's release (runs/faults_22.md). The 45 mutants of `make -C tb/unit/health mutants` are
  all caught and the unbroken unit passes.
- Health unit size (`python3 scripts/unit_size.py ofs_health`): 2,801 LUT equivalents (2,529
  LUT4, 136 CCU2C), 1,669 flip-flops, against 2,877 (2,820 on 2.2).
- The four-state run is in CI, which passed 30 of 30 checks on a clean checkout of 50d87fb
  after its pack check was changed to race seeds 1 and 2 (runs/ci_clean_checkout.md). The
  release packed seed 1's bitstream itself.

## What failed and what was not run

- Seed 4 misses clk_mem at 123.55 MHz and seed 3 did not finish routing within its hour. The
  release passes on the committed seed 1 with seed 2.
- The host unit's size and the other open items of 2.2 are unchanged; the host RTL is that of
  2.2.
- The out-of-context unit runs were not repeated.
- The fallback boot of the golden image cannot be simulated, and no board was built.

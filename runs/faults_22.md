# Test of the fault found at the pins of release 2.2

Row Q1 of the design review: a sensor that ends a clock stretch less than one clk_proc cycle
after the I2C master releases SCL. The health unit testbench got eleven stretch ends, 0 to 10 ns
after the master's release (1.320 to 1.330 µs of low after a fall at a clock edge), each with
five writes and six reads under the SCL monitor. The testbench was run once with the master of
release 2.2 (rtl/health/ofs_i2c_master.sv of 7fa8912) and once with the mend of ed400b6.

| Stretch end after the release | On 2.2 | On ed400b6 |
|---|---|---|
| 0 ns | pass, shortest period 2.500 µs | pass, 2.510 µs |
| 1 to 9 ns | fail, 2.499 down to 2.491 µs | pass, 2.509 down to 2.501 µs |
| 10 ns | fail, 2.490 µs | pass, 2.500 µs |
| whole run | 301 checks, 21 failures | 301 checks, 0 failures |

At 10 ns the sensor's release and the sampling clock edge fall on the same simulation time,
and the input register took the new level, so the rise was sampled one cycle after the
master's. The first run also showed that the sensor model kept only 64 reads, which the added
reads overran ("STOP after 2 data bytes" from read 65 on). The model keeps 256 since, and the
failures above are those of the run after that change.

Excerpt of the run on 2.2:

```
75322.415 us SCL 0: period 2499.0 ns
75903.155 us FAIL camera 0: 225 SCL periods of 2.499 us at least, lows 1.320 us and highs 1.179 us at least
88417.415 us SCL 0: period 2490.0 ns
89860.325 us FAIL camera 0: 330 SCL periods of 2.490 us at least, lows 1.320 us and highs 1.170 us at least
90420.916 us FAIL camera 0: SCL period, low and high within fast mode in all 272 transactions of the run
SUMMARY tb_health: 301 checks, 21 failures: FAIL
```

With the mend every unstretched period is 2.510 µs and the high time 1.190 µs. In the same
testbench the 32-write sequence of camera 0 with 10 µs RESET_N, 10 µs wait and 1 ms SOFT_WAIT
takes 4.9997 ms (4.983 ms on 2.2) against the 5.0 ms bound, and a write from START to START
117.00 µs (116.52 µs), of which 115.56 µs from START to STOP (115.11 µs).

The top-level scenarios tb_recovery, tb_recovery_persist, tb_soft_wait, tb_access and
tb_exposure_recovery passed on ed400b6 (camera 3 of tb_recovery_persist back 4.716 ms after its
fault ended, within 14.624 ms).

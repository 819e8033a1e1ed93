# Tests of the faults found at the pins of release 2.1

Each fault of the design review's table "Faults found at the pins of release 2.1" got a test that
was run once on the RTL of release 2.1 (af0c6f1, the RTL of 921684f) and failed, and that passes
on the RTL of release 2.2. The lines below are excerpts of those runs. The tests were written
from the fault descriptions and the documents, apart from the RTL changes.

| ID | Test | On 2.1 | On 2.2 |
|---|---|---|---|
| P1 | top-level tb_set_restart_together | 30 failures | 395 checks, 0 failures |
| P2 | top-level tb_set_fault_last_result | 19 failures | 338 checks, 0 failures |
| P3 | top-level tb_set_run_grid | 16 failures | 157 checks, 0 failures |
| P4 | top-level tb_set_clocks_stop | 10 failures | 307 checks, 0 failures |
| P1 to P4 | host unit groups together, in-flight, all-leave, run-clear, empty | each failed | pass |
| P5 | host unit group reset-tail | 24 failures, 65 to 70 wrong release points per SCK rate | 0 wrong at every rate |
| P6 | SDRAM unit local-full and strict-full, top-level tb_reset_mem_open_row | 5 model errors (tRAS max 2, refresh gap 2, refresh 1); tRAS, refresh-gap, MEM_ERROR and OVERRUNS failures (13 with the reset at line 95) | 0 errors; 178 checks, 0 failures with the reset at line 80 |
| P7 | flash unit group status, host unit groups flash-end and access-end | one 0x00 read per accepted command | none |
| P8 | health unit SCRIPT_LEN cases | 14 of 33 cases fail | 33 pass |
| P9 | IMU unit group script-len | 6 of 9 cases fail | pass |
| P10 | health unit stretch cases with the SCL monitor | 15 failures, shortest period 1.99 µs | every period 2.500 µs or more |

Excerpts of the failures on 2.1:

```
set 4 frames started within 100 us of each other (756 us, SET_PRESENT 3f)
set 7 (SET_PRESENT 3e) interrupt 537.6 us after the last present camera's final active line
camera 2 joined (CAM_HEALTH 04) only after a frame that follows its restart write (left at 5209.4 us, restart write 4339.2 us)
set 4 SET_PRESENT 07 holds cameras 3f
set 3 (SET_PRESENT 06) interrupt 521.4 us after the last present camera's final active line
FAIL [reset-tail] 1.0 MHz, device reset length, release in byte 3, half period 14 (SCK high): IRQ_MASK 0x3d, CONTROL 0x01, ID 0x5a, 1 writes, 0 reads, 0 resets and 0 requests after the reset
ERROR sdram0 tRAS_max: bank 0 open for 12501 clocks
FAIL camera 0 OVERRUNS 1
FAIL [status] READ of 242 bytes, polls 220 ns after the write: poll 48 read 0x00, BUSY and DONE clear
FAIL camera 2: SCRIPT_LEN 14 set to 2 while script entry 7 is on the bus, entries started 8: writes S 0 1 2 3 4 5 6 7, expected S, 8 entries, R
ERROR ... IMU_SCRIPT_LEN 19 set to 5 while entry 6 is written, entries started 7: writes 0 1 2 … 31 0 1 … 31 0 1 2 3 4, expected entries 0 to 6
FAIL camera 0: 225 SCL periods of 2.070 us at least, lows 1.320 us and highs 0.750 us at least
```

Two existing scenarios changed with the frame-set rules. tb_cs_pulse's first held read now
latches before any set has closed, and the testbench checks such a read against the absent bank.
tb_records_spread's held records read moved from camera 0's frame 1 to frame 2, because the
records post-check does not model a read of the absent bank (known issues). tb_reset_mem and
tb_reset_mem_open_row run with the controllers' real 25,000-cycle power-up wait, without which
the released RTL passed tb_reset_mem.

Not covered at the top level: the early-post rule (a camera that would be two sets ahead leaves
alone), which the host unit testbench and the top-level set model cover, and an SCL stretch that
ends within one clk_proc cycle of the master's release, which still gives a period up to 10 ns
short (known issues).

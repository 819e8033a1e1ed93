Known issues
============

This is the one list of missed targets, failing tests, unbuilt parts and known weaknesses.
Each entry gives its reason. Figures name the run that made them.

Missed targets
--------------

No target of the specification is missed. The last one missed, CI within twenty minutes on a
clean checkout, is met on the release 2.0 commit 4b0dbda with 17 min 2 s
(runs/ci_clean_checkout.md).

Unbuilt parts
-------------

Every part of release 2.0 is built.

Tests not run or failing
------------------------

- The filter blanking fault (capture fault 8) is run at the top level only with all six
  cameras faulting (``tb_fault_blanking``, a geometry one line below the filter's need), so no
  other camera is seen to run on exact beside it. A single camera cannot shorten its own
  blanking at the pins without the capture's frame-period or first-line check (fault 4 or 1)
  firing first. That was read from the capture RTL and not run.
- The fallback boot of the golden image is a device feature and cannot be simulated. The flash
  tests show that an update cut at any point leaves 0xFF at address 0.
- The netlist smoke test runs in ``make release`` only (about 18 minutes with synthesis). It
  passed on 4b0dbda with the IMU model (basic scenario, 110 checks). Its flash model is held
  idle, because the netlist has no net for the clock inside USRMCLK.
- The top-level flash scenario uses a short image and program and erase times cut to 20 µs and
  100 µs. The full-length update with the assumed typical times runs in the flash unit
  testbench (``make -C tb/unit/flash full``).
- NACK handling of the I2C master is tested in the health unit test only.
- In the full-size recovery runs the 12 ms loss ends before the first attempt releases the
  chain, so no retry with the longest reset wait is run at full size. The retry itself is run at
  short frames (tb_recovery_persist).
- The IMU unit test's fault-injection target (``make -C tb/unit/imu inject``) fails. It ran in
  one piece on the release RTL in 104 minutes, and every injected fault was caught except mode 4
  (MISO one cycle late), which stays inside the reader's sampling margin and is no fault of this
  design. Mode 8 alone took 79 minutes.
- The event log of the top-level testbench has no reset event. The testbench starts a new log at
  every clk_proc reset and the post-check replays each log alone.
- Scripted testbench events run one after another in script order, because Verilator gave
  every process forked in a loop the last loop index. A scenario with overlapping events must
  allow for this.

Weaknesses
----------

- The derotation scenarios take the instants of ticks, frame starts and upgrade commits from the
  RTL's own strobes. The post-check recomputes every angle, rotation, flow and confidence from
  them and the IMU model's samples, while the timing rules themselves (one tick waiting at most,
  holds below 400 cycles, ticks on the prescaler's grid) are testbench assertions.
- The rotation term loses precision as 1/F in the cut of S to 18 bits. At F = 512 the worst term
  error is 0.047 pixel and at F = 300 0.056 pixel, against 1/16 pixel; shorter lenses were not run
  and may miss the bar (runs/accuracy_derotation.md).
- The derotation accuracy run has no gyro noise, bias or scale error, no lens distortion and no
  translation with the rotation. The IMU part, its register map, default script and timing are
  assumed and not checked against a data sheet.
- IMU_TIMEOUT and IMU_RETRY are compared for equality with a running microsecond count, so a value
  written below the count reached takes effect only after the count wraps (65.5 ms).
- A gyro sample that arrives while a tick waits is held back until the tick is applied, up to
  about 405 cycles.
- nextpnr 0.11 logs hold only when it is violated and gives no hold slack. The sign-off reading
  reports the least register arrival time instead, which is a margin before hold time and skew,
  not a slack. Paths between unrelated clocks are not hold-checked by nextpnr, and every
  crossing is bounded by its routed delay in the clock plan instead.
- The SDRAM read capture has 0.83 ns of slack in the I/O budget, and the budget rests on assumed
  board and clock-skew figures, marked there.
- The flash MISO budget uses an assumed delay through USRMCLK and an assumed flash output time.
  The routed delay of the MCLK path is not reported by nextpnr.
- The golden image's address rule (64 KiB alignment) rests on what ``ecpmulti`` writes, because
  the dual-boot section of the ECP5 sysCONFIG usage guide could not be reached. The update image
  is packed without the multi-boot bit (bit 20 of control register 0) and without a boot
  address, from what the Trellis source says about the two (doc/flash.rst). Whether the fallback
  from a bad image at address 0 to the golden image needs that bit in the image at 0 is not known
  and must be tried on a board. ``ecpmulti`` was also seen to crash with one input and a golden image, and to write a
  jump-table address that differs from the image's place for an unaligned golden address, so
  the image builder writes the jump table itself and compares it with ``ecpmulti`` only for
  aligned addresses.
- The flash model finishes an erase or program that it has started when the FPGA resets, so a
  power loss inside the flash is not modelled.
- The accuracy bar averages both flow components, so a bias of one output step on one component
  (1/8 pixel on x only) gives 0.076 to 0.079 pixel and passes. Patches valid in only one model
  are left out of the figure (10 of 8,085 on the low-contrast scene). Both models read 34 to 44%
  high on the fine-texture scene against the true shift, which is the method's own error and not
  judged by the bar. Only pure translation, the default filter, 1024×768 and noise up to 3 LSB
  were run (runs/accuracy.md).
- The default sensor script, RESTART_VALUE and the reset timing (100 µs low, 3 ms wait) are for
  an assumed sensor class and are not checked against a data sheet. There is no wait after the
  soft reset, so a sensor that needs one would miss its first script writes and the attempt
  would fail on a NACK.
- yosys merges identical flip-flops even with ``keep``, so the per-unit reset copies in
  ``ofs_chain`` are probably merged back into one net per chain.
- The proof of the flow RAM's ``no_rw_check`` premise (``tb/formal/flow_buffer``) assumes that
  every result names a camera from 0 to 5. The solver's arbiter counts cameras modulo 6, but the
  flow buffer itself does not guard against camera 6 or 7.
- After CS_N rises, the latched read bank follows the newest set one clk_proc cycle late. A
  read whose first data byte came in that cycle would be served from the set it had latched
  before. The SPI framing puts 32 SCK periods between the two, so this was judged unreachable by
  reading the RTL and was not simulated.
- The frame-delay port's vertical-blanking need (4 lines at full size, 5 at 256 of 320 clocks)
  rests for its worst case on the SDRAM controller's burst and refresh times. The testbench
  cannot put five bursts ahead of both the last write and the first read of one camera, so the
  209 cycles added for it were not measured (runs/delay_blanking.md). Line totals between 320
  and 323 clocks, other line lengths and 3 lines at full size were not run.
- The read stream FIFOs run at 486 to 508 of 512 words in the full-size in-phase run. They are
  held near full by design, because a read is requested whenever the FIFO has room for it and one
  more burst, and no overrun was counted.
- CI packs the design with router2 and without timing-driven placement and routing
  (``--no-tmdriv``), so CI's timing figures are not sign-off figures (clk_proc 87.0 MHz on the
  netlist of c16cd92). The pack check shows that the design places, routes and packs. The
  release runs use router1 with timing-driven placement and routing.
- In the testbench the camera model holds back its first frame after the power-up start by its
  phase (within the health unit's 1 ms), to keep the scenarios' phase spread. A real sensor
  starts at once.
- nextpnr places a few bound flip-flops (8 of about 14,600) one to six tiles outside their
  region without a message. The floorplan check does not fail on them.
- The health unit and the host's flow buffer and IMU reader were changed for timing after the
  scenario list had run on them. Lockstep testbenches ran the old and new units side by side on
  random stimulus with no difference at any output (runs/ooc_units.md). They are not part of
  the repository, and the health unit sees a change of SCRIPT_LEN one clk_proc cycle later
  than before, which the interface notes state.
- A fault 8 resets the chain inside the filter's self-timed rows, so the last two filtered rows
  of the frame before it (139 pixels in ``tb_fault_blanking``) are cut although capture counted
  that frame good. No patch of that scenario's grid uses them. A grid whose last patch row
  reaches ACT_H - 1 was not run with the fault.
- The capture unit test checks the FIFO write gate by the FIFO's read-side level, a signal
  inside the unit, because reads stop before a pixel written at the fault point could reach the
  output. At every check the FIFO was empty, so no fault with a backlog still in the FIFO is
  run.

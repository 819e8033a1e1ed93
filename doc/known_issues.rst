Known issues
============

This is the one list of missed targets, failing tests, unbuilt parts and known weaknesses.
Each entry gives its reason. Figures name the run that made them. The release 2.1 run records
name commits of the development branch, whose history was not kept. Its content landed as
1892d6c to 4f0bb3a, and the RTL of those records differs from 3ad0040 wherever a record says
that a later fix followed.

Missed targets
--------------

- The host unit grows by more than the tenth that release 2.1 allows. It is 4,564 LUT
  equivalents on the RTL of release 2.2, which 2.3 keeps (4,475 at release 2.1) against 3,907 in release 2.0 and
  an allowance of 4,297, so it misses by 267 (+16.8%), with one new DP16KD and no new
  multiplier. The frame-set mends of 2.2 add about 70 of the growth since 2.1, most of it the
  wave-age counter. The parts that do not fit and what was tried are in runs/unit_size.md.
- Out of context the host meets 133 MHz on seeds 1 and 3 and misses by 0.4 MHz on seed 2, on a
  path of release 2.0 (runs/ooc_units.md). The chain out of context reaches 119.7, 131.9 and
  132.6 MHz against 133 on a frame-delay path that also misses at release 2.0 (129.4, 132.5 and
  146.0 MHz). These runs predate the last RTL of 2.1 and were not repeated on 2.2 or 2.3.
- CI on a clean checkout takes more than twenty minutes. On 50d87fb, the RTL of release 2.3, it
  passed all 30 checks in 32 min 34 s on an otherwise idle machine, the top-level scenarios
  taking 30 minutes and packing 26 after synthesis (runs/ci_clean_checkout.md). The CI
  service's own run of the landing at 34b6a76 (release 2.2) passed in 1,062 s, within the aim,
  on a machine whose figures are not otherwise known. On 2.1 packing alone took about 50
  minutes, because router2 does not converge on the 2.1 placement and router1 runs without
  timing-driven placement and routing.
- Seed 4 of release 2.3 misses clk_mem at 123.55 MHz, and seed 3 of 2.2 missed it at 117.30 MHz
  (runs/release_2.3.md, runs/release_2.2.md). The path is the Gray-to-binary decode of the
  synchronized pointer in camera 3's frame-delay read FIFO, a chain of seven to eight LUTs
  spread over as many tiles, unchanged since 2.0. On 2.3 it is the worst clk_mem path of every
  routed seed and leaves seed 2 only 2.2%. A decode in fewer levels or a register after it would
  remove it; neither has been built. Release 2.3 passes on seeds 1 and 2.
- Seed 3 of release 2.3 did not finish routing within its hour (router1 with 83,222 overused
  wires left after 2,437 s of routing).
- Seed 2 of the 2.1 netlist did not finish routing: in the release run of a07664a, router1 went
  from about 3 s to 400 s per 1,000 iterations after 22 minutes. The cause inside the router was
  not found. Seed 2 of releases 2.2 and 2.3 finished within its hour. The committed seed stays 1.

The frame record of release 2.1 grows each chain by more than 120 LUT equivalents.
``python3 scripts/unit_size.py ofs_chain`` gives 4,970 at release 2.0 and 5,109 with the record
on 931e24e (5,124 before the filter kept its own ``width_last``), so the chain grows by 139, and
the record's parts synthesized unit by unit add up to 146. The
statistics with their clip flag, the part that the specification's allowance of 120 names, are
89 and within it. The time fields and the hand-over make up the rest. The carry chains (43 CCU2C
for the sum, the two counts and the interval) and the 32 LUT4 that merge the four words of the
hand-over are 118 on their own. The structures tried are in Frame record in the chain, Size.
The figure of 931e24e is in runs/unit_size.md; the earlier ones are not.

Unbuilt parts
-------------

Every part of releases 2.0 and 2.1 is built.

Tests not run or failing
------------------------

- The filter blanking fault (capture fault 8) is run at the top level only with all six
  cameras faulting (``tb_fault_blanking``, a geometry one line below the filter's need), so no
  other camera is seen to run on exact beside it. A single camera cannot shorten its own
  blanking at the pins without the capture's frame-period or first-line check (fault 4 or 1)
  firing first. That was read from the capture RTL and not run.
- The fallback boot of the golden image is a device feature and cannot be simulated. The flash
  tests show that an update cut at any point leaves 0xFF at address 0.
- The netlist smoke test runs in ``make release`` only (about 50 minutes on a shared machine).
  On release 2.3 it passes the basic scenario (100 checks, flow exact) with the IMU model, after
  the DP16KD model was extended to the mixed widths of the records RAM. Its flash model is held
  idle, because the netlist has no net for the clock inside USRMCLK. A second netlist run reads
  the records in every set (``extra_netlist_records``), but only its flow is checked: the records
  post-check replays an event log that the testbench takes from RTL nets, which the netlist
  lacks, so the records read from the netlist are not compared with the model. That run passed on
  ed400b6 (100 checks, flow exact).
- The top-level flash scenario uses a short image and program and erase times cut to 20 µs and
  100 µs. The full-length update with the assumed typical times runs in the flash unit
  testbench (``make -C tb/unit/flash full``).
- CI on a clean checkout of 8c7d1b6 passed 30 of 30 checks beside the release run, with 48
  short-frame scenarios and 96.1% line coverage (runs/ci_clean_checkout.md).
- The health unit's 45 mutants (``make -C tb/unit/health mutants``) were run again on the health
  RTL of release 2.3: the unbroken unit passes and all 45 are caught. None of them breaks the
  rules that 2.2 and 2.3 added to the script end and the SCL period, which the testbench checks
  directly.
- The eight full-size runs of release 2.3 ran in the release flow (runs/release_2.3.md).
- A CS_N fall beside SET_READY is checked in the host unit testbench only (the time-race group,
  a fall one cycle before, in and one cycle after the SET_READY cycle, each across a microsecond
  step). It failed on the first records RTL, where the two times shared one capture register,
  and passes since each has its own (48a6815). The top-level testbench does not aim at it.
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

- The flow buffer drops the results of a camera from its ``cam_leave`` until its chain leaves
  reset. This covers a result that the shared solver delivers after the leave only because a
  chain reset always lasts far longer than the solver's latency (at least an I2C write against
  tens of cycles). The RTL does not enforce it.
- The early-post rule (a camera that would be two sets ahead leaves alone) is run in the host
  unit testbench and in the top-level testbench's set model, but no top-level scenario makes a
  camera post early. A join that falls within one line of half a frame period after a wave
  start may go either way, and the top-level testbench only prints a note for it.
- The RUN-clear scenario (tb_set_run_grid) changes the grid but not the active geometry, and
  checks the flow after the change by the set rules, not against the model.
- The records post-check does not model a records read that latches the absent bank before the
  first set after a reset closes. tb_records_spread therefore holds its read in camera 0's
  third frame, when under the wave-age join rule the first set of its spread phases has closed.
- A PLL lock loss is a whole-device reset, after which the SDRAM controllers wait out the
  200 µs power-up time. A row open at the loss stays open through that wait. A MEM_RESET, which
  keeps the clocks, closes it within about 1 µs.

- The top-level testbench logs an EXP_FRAMES change at its own write, not at the register's
  cycle, so the scenarios keep such writes away from transfer ends. An exposure or gain
  transfer cut by a loss is not aimed at by any scenario, and the model follows the event log
  there, so whether it marks frames is not checked independently. The exposure rewrite in
  ``tb_exposure_recovery`` ends about 10 µs into the frame it is predicted for, so a change of
  health-unit timing would move it a frame and fail the step check.
- The planted-record run of the top-level testbench (``--plant-records``) was made on
  ``tb_records_inphase`` and caught. It was not made on ``tb_records_spread`` and
  ``tb_saturation``.
- The chain's finished copy of a record takes START, INTERVAL and EXPOSED from the capture copy
  when the frame's last patch record is queued, so that event must come before the next frame
  start. A legal origin ends the grid at least 8 rows above the frame end, and the host refuses
  other origins at COMMIT, but the chain itself does not check it.
- INTERVAL counts ticks of ``time_us`` and is exact only while ticks are at least two clk_proc
  cycles apart. The host's prescaler gives 100.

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
- The per-unit reset copies in ``ofs_chain`` (``rst_correct``, ``rst_filter``, ``rst_delay``,
  ``rst_sums``) are merged by synthesis, although the comment in the RTL says they are kept
  apart. ``keep`` on the wires keeps their names but does not stop yosys from merging the four
  identical flip-flops. In the netlist of 4b0dbda (synthesis key 6fedf47a2e1f, the release's)
  the four names of each chain are one net driven by one TRELLIS_FF (``rst_sums_TRELLIS_FF_Q``)
  with a fanout of 349: 250 loads in the filter, 43 in the frame delay, 42 in the correction
  and 14 in the patch sums, 332 of them flip-flop LSR inputs. This is the same in all six
  chains, and each chain keeps its own flop, so the chains stay apart from each other but the
  units within a chain share one reset flop. Release 2.0 met timing with it. Read after
  ``make synth`` by ``python3 scripts/net_fanout.py --depth 3
  build/synth/6fedf47a2e1f/ofs_top.json 'g_cam[*].u_chain.rst_*'``, which lists every matching
  net with its driver, fanout and the split of the fanout by instance.
- The default sensor script, RESTART_VALUE and the reset timing (100 µs low, 3 ms wait, 1 ms
  SOFT_WAIT after the soft reset) are for an assumed sensor class and are not checked against a
  data sheet.
- A read cut by a loss after its repeated START ends up to 51.1 µs after the loss, against 26 µs
  for a cut write, because the master must read and refuse the high data byte before the slave
  releases SDA for the STOP. It still ends inside the 100 µs RESET_N pulse of the reset values.
  With a RESET_WIDTH below 52 µs RESET_N rises while the master still clocks the read, and
  the soft reset waits for its STOP.
- The I2C master reads the device address for the repeated START live from SENSOR_ADDR, so a
  change of the camera's I2C address during a read would read from the new address. The host
  does not refuse such a write.
- The health unit is within 60 LUT equivalents of its release 2.1 allowance (2,817 of 2,877 on
  931e24e, runs/unit_size.md).
- The proof of the flow RAM's ``no_rw_check`` premise (``tb/formal/flow_buffer``) assumes that
  every result names a camera from 0 to 5. The solver's arbiter counts cameras modulo 6, but the
  flow buffer itself does not guard against camera 6 or 7.
- A read that latches while the newest set's records, flags or set time are still being written
  takes the previous set. That is up to 40 cycles after SET_READY (35 seen with six cameras in
  phase), in place of the rule of release 2.0 that the newest set is latched from the cycle after
  its close. A host that reads on the interrupt is not affected. The hold is what keeps those
  writes out of the latched bank, which the records RAM's ``no_rw_check`` needs.
- The low byte of a two-byte register of release 2.1 is held in one register for all camera
  blocks. A low byte written to another register or camera before the high byte replaces it.
- The wrap of ``time_us`` at 2^32 us was not simulated. Verilator's ``force`` cannot set the
  counter's flops to a value near the wrap, and the 4,295 s it takes are out of reach. Every
  bit of the count goes through the same serial ring, and the unit testbench checks the count
  against the cycle counter in every cycle up to about 3 ms.
- The CS_N capture was seen 2 cycles after the pin in every transfer of the unit testbench. The
  3-cycle case of a fall just before a clock edge was not produced.
- After CS_N rises, the latched read bank follows the newest set one clk_proc cycle late. A
  read whose first data byte came in that cycle would be served from the set it had latched
  before. The SPI framing puts 32 SCK periods between the two, so this was judged unreachable by
  reading the RTL and was not simulated.
- The frame-delay port's worst case (five bursts ahead of both the last write and the first
  read, and a refresh) was measured only in the unit testbench ``tb_delay_worst``, for a port
  that is camera 2 of its device and at two geometries. It adds 195 clk_proc cycles to the
  in-phase figure against the 209 derived and is in time at 4 lines at both geometries
  (runs/delay_blanking.md). The top-level testbench cannot build it. Its in-phase figure (204) is 30 cycles above the unit
  one (174) for a reason not traced, which is more than the 10 cycles the unit worst case has to
  spare at 4 lines of 256 of 320 clocks, so the fifth line stays in the need. Ports that are
  camera 0 or 1, line totals between 320 and 323 clocks, other line lengths and 3 lines at full
  size in the top-level testbench were not run.
- The read stream FIFOs run at 486 to 508 of 512 words in the full-size in-phase run. They are
  held near full by design, because a read is requested whenever the FIFO has room for it and one
  more burst, and no overrun was counted.
- CI packs the design without timing-driven placement and routing (``--no-tmdriv``, router1
  from release 2.1, router2 before), so CI's timing figures are not sign-off figures. The pack
  check shows that the design places, routes and packs on seed 1 or seed 2, whichever packs
  first, because on 2.3 seed 1 did not route within 90 minutes while seed 2 routed in 15. Why
  router1 spends up to 15 minutes on single batches of 1,000 arcs was not traced. The release
  runs use router1 with timing-driven placement and routing.
- The block RAMs and multipliers are fixed to the sites of one earlier run
  (constraints/block_sites.txt), so the seeds vary the logic placement only. The annealer defect
  that the fixed sites avoid is in nextpnr and is avoided, not fixed: a netlist that renames a
  block needs a run with ``BLOCK_SITES=none`` to make a new file, and that run can stall.
- The refining annealer may still move logic bound to a region outside it, since it does not
  test the displaced cell's region; logic has a site in every tile, so this does not stall, and
  ``scripts/pnr_summary.py`` lists each region's cells inside and outside.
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

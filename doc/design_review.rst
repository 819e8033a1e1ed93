Design review
=============

The plan was reviewed against the requirements before design work. Each finding below was
worked through as a concrete case and has a fix, or the reason for none, and a test or run that
covers it. Rows A to D were found while reading the plan, and rows E to K while the pin, clock
and I/O timing plans were made. Rows M to S were worked through when the flash engine, the
power-up start and the worst-case scenarios were added. Rows U1 to U5 come from a review of the
field upgrade against the requirements, in ordinary operation, at limits and mode changes and
against the budgets, and rows T and V to Y were found while the upgrade was specified. Row Z was found after release
2.0 while the frame-delay port's blanking need was derived. Rows FC1 to FC5 come from a review of
the flight-controller integration of release 2.1 (time base and frame records, exposure
statistics, sensor access and three fixes) in the same way, before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Cameras start their frames 0, 3, 6, 9, 12 and 15 ms apart, as any recovery allows. With one filling bank, set n closes when camera 5 posts, by which time camera 0 has written eight patch rows of frame n + 1 into the same bank, so the set mixes two frames. Any spread above about 3.6 ms tears sets.
     - high
     - Each camera keeps its own set index and writes into its set's bank. Four banks: read-latched, newest, oldest open and the next.
     - top-level test tb_phases_spread (phases over most of a frame, every set compared); host unit test with phases spread over 0.8 of a frame
   * - R2
     - Grid origin (8, 8). Reference rows 0..7 are fetched in vertical blanking while the read side still points at frame N - 1, so f4 of rows 8..15 pairs frame N - 1 with frame N.
     - medium
     - The read side swaps at frame end, after the last row is written. The write side swaps at frame start.
     - top-level test tb_origin8 (origin (8, 8), 3 x 2 grid, motion in x and y)
   * - R3
     - LV low for one line at row 300, or a hidden FV rise. Lines still carry 1,024 pixels, rows count one late and patch rows 5..10 report 8 eighth-pixels of false y flow as valid. The fault shows only at FV fall, and recovery then overruns two frames.
     - high
     - Exact timing checks in pixel clocks (LV every 1,268, FV every 784 lines, 768 lines, no LV outside FV), a fault seen within one line, and a grid posted only if every line so far passed.
     - top-level tests tb_fault_drop_line, tb_fault_extra_line, tb_fault_hidden_fv and tb_fault_lv_outside (camera flagged 4.8 us after the fault, its bytes 0x80, the other five exact); capture unit test with fourteen fault kinds and the FIFO level after each fault at the pins
   * - R4
     - After RESET_N the sensor streams its longer default frame until the next frame start, so the first correct frame arrives about 53 ms after the fault.
     - high
     - Every recovery ends with the sensor's frame restart. Budget of at most 29 ms from the end of the fault.
     - top-level tests tb_recovery (pixel clock lost for 1 ms) and tb_recovery_persist (lost for 12 ms, three attempts 5 ms apart), both with the camera model restarting in its default geometry until the frame-restart write, the other five exact; health unit test of the sequence and its 4 ms step
   * - R5
     - Golden image at flash address 0. Master-SPI boot always starts at address 0, so the update never runs, and no pin reaches PROGRAMN.
     - high
     - Update image at address 0, golden image and fallback pointer above it in a protected region. The first sector is erased first and programmed last after read-back. Reconfiguration by PROGRAMN from the host or a power cycle.
     - flash unit test and top-level test tb_flash (complete update, cuts after the first erase, in mid-program and before the last program, refused erase and program in the golden region); the fallback boot itself cannot be simulated
   * - R6
     - clk_mem reset mid-line with a write FIFO at write 45, read 20. The read pointer clears, the write side keeps 45, 20 stale words go out first and every later line lands 80 pixels late, marked valid. A clk_proc reset does the same to the read FIFOs.
     - high
     - Every stream FIFO is reset as a unit from either side by handshake. In-flight reads are dropped, and the stream restarts at its camera's next frame start.
     - top-level tests tb_reset_mem and tb_reset_proc (register read right after each reset, exact flow from the second frame after); frame-delay and FIFO unit tests with resets of either side in mid-traffic
   * - R7
     - clk_mem reset while camera 0 writes row 400 of frame n. Frame n is marked invalid, but its buffer, still holding old rows from 400 on, becomes the reference of frame n + 1, and 15 patches are wrong but valid.
     - medium
     - Any lost write (refused write, full write FIFO, clk_mem reset during the frame) makes the buffer invalid as a reference.
     - top-level test tb_reset_mem (frame in flight and the next invalid, the one after exact)
   * - R8
     - CS_N through a reset synchronizer on SCK releases after two SCK edges, so bits 7 and 6 of the command are lost. On clk_proc the release takes 20 to 30 ns, and a 25 MHz host's first edge can come 20 ns after CS_N.
     - high
     - CS_N clears the bit counter and shift register directly, with asynchronous assertion and release. The host's minimum CS_N-to-SCK time is in the SPI budget.
     - top-level test tb_spi (first SCK 20 ns after CS_N at 25 MHz, transfers cut after 0 to 7 bits); host unit test at 1 to 33 MHz
   * - R9
     - Write data on clk_mem and read capture on a shifted clock in one IOLOGIC. An ECP5 I/O cell has one clock, so packing fails on all 64 DQ pins, and fabric capture adds placement-dependent delay to an 8 ns window.
     - high
     - Every SDRAM IOLOGIC register on clk_mem, no separate capture clock.
     - full place-and-route run, every SDRAM register packed in an I/O cell (runs/pnr_full_first.md)
   * - R10
     - Commands and the forwarded clock leave on clk_mem in phase and reach the SDRAM within about 0.3 ns of each other, so command hold margin is about -0.8 ns.
     - high
     - Each SDRAM CLK pin driven from clk_mem_fwd at about half a cycle. Read data captured in a fixed clk_mem cycle.
     - I/O timing budget (SDRAM section); the top-level SDRAM model samples commands and drives read data with pad delays and checks setup and hold
   * - R11
     - One confidence byte per patch adds 990 bytes per set, and neither the host unit's RAMs nor the 1 ms read would hold it.
     - medium
     - A 4-bit confidence (495 bytes per set). Flow and confidence read in 0.79 ms. One more block RAM for the upgrade.
     - replaced by row Y before the upgrade's review
   * - A
     - A camera that comes back joins the open set O, so O waits for its first post, which can come almost a frame later because the camera restarted at a random phase. Meanwhile the other cameras move on to O + 1 and O + 2, and after repeated recoveries the four banks run out and a set is overwritten.
     - high
     - A returning camera joins the set after the oldest open one and drops its results of the joining frame. The oldest open set does not wait for it.
     - host unit test with the three-camera recovery cascade (never more than two sets open); model unit test of the join rule
   * - B
     - After a change of filter, black level or gain, the first frame's reference was processed with the old settings, and the frame difference reports false flow as valid.
     - high
     - The first frame after a commit, and the first after a chain stop, is marked fresh, so its flow is the invalid code.
     - top-level test tb_commit (one invalid frame after the commit, then exact)
   * - C
     - A camera posts at row 735 while its last patch records are still queued at the solver. Its set index advances, and the last results go into the next set.
     - high
     - A camera posts only when the solver writes its last patch result (result with last).
     - solver unit test with six patch rows completing together (longest wait 57 cycles, no queue overflow); every top-level scenario compares whole sets
   * - D
     - A frame start falls between the bytes of a multi-byte host write (for example CV0..CV4), so the frame runs with half old and half new coefficients.
     - medium
     - Per-camera COMMIT bit. All pending values of a camera are copied together at its first frame start after COMMIT.
     - top-level test tb_commit_split; host unit test with a frame start inside a multi-byte write
   * - E
     - The host reads the flow window, raises CS_N for 8 ns and starts the next flow read. The clk_proc side samples CS_N through two flip-flops every 10 ns and misses the pulse, so the bank of the first read stays latched and the second read returns the old set.
     - low
     - Each byte crossing from the SPI side carries a first-of-transfer flag. A command byte with the flag ends the previous transfer in clk_proc, releases its bank and latches the newest set, whatever the CS_N synchronizer saw. The SPI budget also assumes a CS_N high time of at least 50 ns.
     - top-level test tb_cs_pulse (CS_N high for 8 ns and for 50 ns between two flow reads, each read latches the new set)
   * - F
     - A transfer writes PROC_RESET and one more byte, so the SPI byte toggle ends at 1. The clk_proc reset clears the clk_proc copy of the toggle to 0, and on release the synchronizer shows a change, so a stale byte is taken as a new one.
     - medium
     - On reset release the clk_proc side loads the synchronized toggle as its reference and ignores bytes until the next first-of-transfer byte. Bytes arriving during the reset are dropped and MISO drives 0.
     - top-level tests tb_reset_proc (PROC_RESET written over SPI, read in the first transfer after) and tb_cs_pulse (PROC_RESET in a transfer of five bytes)
   * - G
     - The flash engine drives the flash in user mode, but of its pins only MCLK has a primitive (USRMCLK). SI, SO and CS# are bank 8 PIOs that need top-level ports, which the 225-port list lacks, so the upgrade would change the pinout.
     - medium
     - Add flash_cs_n (AA2), flash_mosi (AE2), flash_miso (AD2), flash_wp_n (AF2) and flash_hold_n (AE1) to the top now. scripts/gen_pins.py places them and the pin check accepts only these in bank 8.
     - pin check on the top with the flash ports; release place and route with the flash engine on these pins and USRMCLK
   * - H
     - Forwarded clock at 180 degrees. The read data window at the IOLOGIC register is p + 26.55 to p + 30.62 ns, so read setup at the capture edge has 0.67 ns of slack, the smallest of the interface, and the planned DELAYG on DQ would move the data later and cut it further.
     - medium
     - Forwarded clock at 168.75 degrees (FWD_PHASE_DEG = 169), capture four cycles after the READ edge, no input delay on DQ. Smallest slack 0.83 ns.
     - I/O timing budget (SDRAM section); SDRAM model with the budget's delays at the chosen phase
   * - I
     - Cameras 2 and 5 use GR_PCLK pins because each side bank has only two PCLKT pins. nextpnr routes a GR_PCLK pin to the global network over general routing (0.63 and 0.68 ns on the stub against 0.25 ns), so insertion delay changes with placement and eats camera hold slack.
     - low
     - None needed: hold allows an insertion delay up to 9.84 ns against about 5 ns. The route is reported on every routed run.
     - scripts/report_clock_routes.py on the routed release design (0.921 and 0.675 ns for cameras 2 and 5 against 0.25 ns, hold slack at least 4.17 ns), compared with the camera budget
   * - J
     - DRIVE on the 1.8 V camera outputs (XCLK, RESET_N, I2C) is ignored by Trellis with only a warning, so a drive setting in the constraints would silently not be built.
     - low
     - No DRIVE on 1.8 V pins. The pin check fails DRIVE on any standard other than LVCMOS33. XCLK edge rate is set by SLEWRATE and the board's series resistor.
     - pin check self-test (scripts/check_pins_selftest.py) and a warning-free stub place-and-route
   * - K
     - The register map allows geometry writes whenever RUN = 0, while the capture unit assumes that geometry changes only while its chain is in reset. If RUN = 0 leaves the pixel-clock line checks running, a write lands during a comparison (ACT_W from 1024 to 896, written low byte first, passes through 1152) and every camera is declared lost and recovered.
     - low
     - RUN = 0 holds the pixel-clock logic of every chain in reset, so geometry is quasi-static wherever it is read. Bound: geometry bit delay below the reset release latency (60 ns).
     - by construction (RUN = 0 resets every chain, pixel-clock side included); every top-level scenario writes geometry with RUN = 0 and sees no fault
   * - L
     - A clk_mem soft reset is asserted out of step with clk_mem. The SDRAM pin registers took their reset values asynchronously, so a pin could change 0.3 ns after an SDRAM clock edge (tIH is 0.8 ns) and the device could sample a malformed command. The top-level SDRAM model reported it once in three runs.
     - medium
     - The reset of every output pin register is synchronous, so a pad changes only on a clk_mem edge.
     - top-level test tb_reset_mem with the SDRAM model's setup and hold checks
   * - M
     - All six cameras in phase. Every frame-delay port asks for its write and read bursts in the same line, so each SDRAM controller sees six streams at once, 300 MB/s within the line against 350 MB/s usable, and the solver queue receives six patch records in the same cycle at the end of each patch row. Every earlier scenario spread the phases and never reached this peak.
     - medium
     - None needed in the plan, which sizes the stream FIFOs for two bursts and the solver for six queues. The case is run rather than argued, and the FIFO high-water marks are recorded.
     - top-level test tb_in_phase (six cameras in phase with drift, every set exact); full-size run fullsize_phase with the SDRAM load and FIFO high-water marks
   * - N
     - A read command that starts at 0x7FF0 and runs into the flow window did not latch a bank. A set that closed after its first flow byte gave the host the rest of the new set, so the 1,980 bytes mixed two frame sets.
     - medium
     - Every read command latches the newest complete set at its first data byte, whatever its start address.
     - top-level test tb_below_window; host unit test with a set closing during the first 12 bytes of such a read
   * - O
     - A frame whose vertical blanking is shorter than 4 ACT_W + 4 clk_proc cycles. The filter's two self-timed rows after the last line still run when the next frame's first pixels arrive, so the two meet in the line buffers and rows of both frames can be wrong while marked valid.
     - medium
     - A frame start inside the self-timed rows is capture fault 8, so the camera is lost and recovered. The minimum blanking in lines is given in the specification.
     - chain unit tests tb_correct_filter (at the limit and one cycle inside it) and tb_blanking (capture, correction and filter from a camera model); top-level test tb_fault_blanking (geometry one line below the need, fault 8 at every camera's second frame after a restart, counted in FAULTS, flagged and recovered, no set reported). A single camera's short blanking trips the capture's frame period or first-line check first, so the top-level test shortens the geometry of all six
   * - P
     - A sensor that needs 150,000 clocks (3 ms) after RESET_N before its first I2C access. The recovery step left about 17 µs for the pulse and the wait, so the soft reset is NACKed, every attempt fails and the camera never returns.
     - high
     - RESET_WIDTH and RESET_WAIT are separate 16-bit registers in microseconds, 100 µs and 3 ms by default (assumed sensor figures). The recovery budget becomes 32.1 ms against 39.8 ms, and RESET_WAIT may reach 10.7 ms with a 32-write script.
     - health unit test measuring both at the pins; full-size recovery runs after 1 ms and 12 ms clock losses with a 32-write script
   * - Q
     - An update cut while sector 0 is programmed. With pages programmed upward, page 0 holds the preamble as soon as it is written, so a cut in the middle of sector 0 leaves a valid preamble in front of a truncated image, and the fallback then rests on the device rejecting the image's CRC.
     - medium
     - Sector 0 is erased first and programmed last, from its last page down to page 0, so the preamble appears only with the final page program.
     - flash unit test and top-level test tb_flash with cuts after the first erase, in mid-program and before the last program, each leaving 0xFF at address 0
   * - R
     - A host script error that erases or programs at or above 0x400000. The golden image or the jump table in the last 256 bytes is destroyed, and the next failed update leaves nothing to fall back to.
     - high
     - The engine refuses any erase or program that touches the protected region from FL_GOLDEN (a build parameter, not a register) to the end of the flash, sends nothing to the flash and sets GOLDEN and REFUSED.
     - flash unit test (refused erase and program, flash contents unchanged); top-level test tb_flash
   * - S
     - Power-up with no host writes. No sensor was configured until the host wrote CAM_RESTART, and the first set closed empty, so a flight controller that waited for SET_READY read a set with no camera.
     - medium
     - Every camera is started at the clk_proc reset release with the default script held in the image, and a set that closes with no camera present is dropped without an interrupt.
     - top-level test tb_powerup; health and host unit tests; full-size run fullsize_powerup (time from reset release to the first set)
   * - U1
     - A turn entry at 500 °/s². Each line is captured 25.4 µs after the one above, so patch row j sees the rotation θ(t_N + t_j) − θ(t_N−1 + t_j), not the frame-start difference. The bottom patch row (centre line 703.5, 17.8 ms after frame start) is 3.1 mrad off, 1.6 pixels at the centre column, against the 1/16 pixel target. Scenes warped as a whole never show it.
     - high
     - Patch row j uses Δθ_N + (t_j / T)(Δθ_N − Δθ_N−1), exact for constant angular acceleration. SHUTTER gives t_j / T from the row's centre line and is 0 for a global shutter. A camera is derotated only after two regular frame intervals.
     - the derotation accuracy run, 40 scenes warped row by row at constant rate and under a 500 °/s² ramp, all within both bars (runs/accuracy_derotation.md); top-level tb_derot_ramp_spread, exact against the model
   * - U2
     - The IMU's MISO line cracks open. Data-ready still comes and every burst reads 0x0000 through the pull-down, never full scale, so a 30 °/s yaw leaves 5.3 pixels of rotational flow in the centre patches while the header says derotated.
     - medium
     - Every sample burst also reads INT_STATUS, a register of known content, whose DATA_RDY bit must be set and bit 7 clear (IMU_CHECK_MASK 0x88, IMU_CHECK_VALUE 0x08). A mismatch counts as lost, so the flow goes raw and IMU_FAULT is raised. Stuck low and stuck high both fail the check.
     - top-level tb_imu_miso_stuck (stuck low, then stuck high, derotation resumes after each); IMU unit test groups miso-low, miso-high and check-byte
   * - U3
     - The IMU at rest with derotation on. A raw result at the clamp (+64) becomes invalid once derotated, even with zero rotation, and 0x7FFE reads 0x3F, so the 1.0 scenarios fail. A 1.0 host that derotates with its own gyro would subtract the rotation twice after the update.
     - medium
     - DEROT_EN is 0 after reset, and with it off 2.0 gives exactly the 1.0 flow and header. Scenarios with derotation on take their expected results from the model.
     - the 21 release 1.0 scenarios run unchanged against 2.0, exact; tb_derot_rest, where raw results at the clamp turn invalid
   * - U4
     - Cameras 0 and 3 half a frame apart. A 33 LSB yaw bias change committed at camera 0's frame start leaves camera 3 integrating 9.9 ms under each value, 0.35 mrad off, while marked derotated.
     - low
     - The reader integrates without bias. Each camera subtracts its own latched bias times its own measured interval when its rotation is formed, so a change applies to whole intervals.
     - top-level tb_derot_bias_spread, exact against the model; derotation unit test with bias and interval varied per camera
   * - U5
     - A tenth of the host unit allows no new multiplier, yet the plan put per-sample products, three wide integrators, the per-camera angle store with its permutation and a second SPI master there. One 16 × 14 LUT multiplier alone costs about 220 LUTs.
     - medium
     - Baselines from out-of-context synthesis of each unit on 1.0 (solver 2,162, host 3,837 LUT equivalents). The host integrates by accumulation on a clk_proc tick, with no multiplier. Angle differences, bias, permutation, row term and rotational field are in the solver, on its existing multipliers, and the per-camera angles and rotations sit in the spare entries of the script RAM, with each camera's settings snapshot in LUT RAM. Every addition is budgeted before its RTL is written.
     - runs/unit_size.md: the solver grows by 0.8%, within the tenth; the host grows by 25.8% and misses it (known issues)
   * - T
     - The divider needs 9 restoring steps for the three fraction bits, 9 × 2 + 2 = 20 cycles per patch against 14 in 1.0. Six cameras in phase deliver six patches every 128 cycles for a whole patch row, 21.3 cycles per patch, so any derotation step added after the divider, or a divider stall while the multipliers form the rotational term, overflows the two-deep patch queues.
     - medium
     - The per-patch derotation work runs on the multipliers while the divider runs and adds no cycle per patch. The 1.0 value is the same quotient with the fraction bits dropped, so the raw path is unchanged.
     - top-level tb_derot_in_phase with the queue-overflow assertion; derotation unit test, 20.00 cycles per patch with six queues full and no overflow on in-phase bursts
   * - V
     - A confidence byte packs four patches, which sit in four flow words. From one 18-bit RAM port that is four reads per byte, and the flow window's read latency, fixed by the one-byte-ahead SPI fetch, would grow.
     - medium
     - Word p of a bank sits in block p mod 4 at address {bank, p >> 2}. A flow byte is read from one block and a confidence byte from all four in the same cycle, so the latency is that of 1.0.
     - host unit test (confidence bytes and DEROTATED in every set read); every top-level derotation scenario compares the confidence bytes with the model; tb_conf_across_close
   * - W
     - The IMU script and the solver's store live in the script RAM, which has one write and one read port. If the solver or the IMU reader took the read port in a fetch cycle of the health unit, whose data comes one clock after its address without an arbiter, a sensor would be written a wrong script entry.
     - medium
     - The health unit marks its fetch cycles with ``script_read`` and keeps priority. The solver is next, granted by ``store_rd_ack`` with its data one cycle later, and the IMU reader is last. Host script writes take the write port first and the solver waits for ``store_wr_ack``. The health unit reads at most six cycles in a row and host bytes are more than 30 cycles apart, so a solver access waits at most six cycles.
     - health unit test (a wrong ``script_read`` returns a marker and fails); derotation unit test with random store stalls; top-level tb_powerup and the derotation scenarios with recoveries
   * - X
     - A tick or an upgrade commit applied between a camera's frame start and its formation makes its snapshot differ from the state at its frame start, and cameras that start in nearby cycles would disagree. Deferring the tick has its own limit: ticks are at least 512 cycles apart, and a frame start in the cycle in which ``imu_hold`` drops joins two holds, so a joined run of 512 cycles lets a second tick fall due.
     - medium
     - Ticks and the upgrade copy are applied only in a cycle with ``imu_hold`` low and no frame start, and angles and tick count move together. The solver forms six rotations back to back within 400 cycles, which keeps every joined run below 512 cycles, so at most one tick waits.
     - testbench assertions in every top-level scenario that ``imu_hold`` stays below 400 cycles and at most one tick waits; tb_derot_in_phase and tb_derot_ramp_spread; IMU unit test ticks group with random holds
   * - Y
     - R11's four-bit confidence needs a new block RAM, but a tenth of the host unit's seven blocks is less than one. Four bits per patch in four banks need 15,840 bits, and the flow RAM's four blocks have 10,368 spare.
     - medium
     - Two bits per patch, the number of three thresholds that floor(log2(det)) reaches, in the two spare bits of each flow word. 248 bytes per set, and header, flow and confidence read in 715.5 µs at 25 MHz.
     - runs/unit_size.md (seven DP16KD in the host, as in 1.0); full-size run fullsize_derot, the 2,232-byte read ends before the last camera's final active line
   * - Z
     - A sensor with 2 lines of vertical blanking at 1024 of 1268 clocks, which the filter's need allows. The frame-delay port copies rows 0..7 of the reference into its buffer at one word every 5 cycles, 102 µs, and the next frame's first pixel reaches the port 65 µs after the last one, so every frame starts without its reference.
     - medium
     - No RTL change, because the shipped geometry has 16 lines. The need, FRAME_LINES − ACT_H ≥ ⌈(8 ACT_W + 209) / LINE_TOTAL⌉ − 3 lines (4 at full size), is in the specification. A late frame gives flow 0x80 and counts in OVERRUNS, and nothing stalls.
     - top-level tb_delay_blanking at the derived limit and extra_delay_late one line below it, fullsize_delay_blanking at 4 lines (runs/delay_blanking.md), and a testbench check at every frame start of every scenario
   * - FC1
     - A patch at mean level 116 with a brightness slope of 0.5 level per pixel and a texture RMS of 0.5. A 5% exposure step raises it by 5.8 levels, which the method reads as 5.8 × 0.5 / (0.5² + 0.5²) ≈ 5.8 pixels of flow, inside the clamp and with the determinant and confidence unchanged, so the step passes as valid motion. A new exposure also moves the exposure centre that the derotation timing takes as fixed.
     - high
     - When an exposure or gain transfer ends on the bus, the camera's next EXP_FRAMES frame starts (2 by default) are made fresh through the commit path, so their flow is 0x80, and the header's EXPOSED byte gives the reason per camera. The solver does not change.
     - top-level tb_exposure_step (exposure and gain steps on one camera, the marked frames invalid with their EXPOSED bits, the statistics following the brighter frames, the other five exact, an exposure write and a COMMIT in one frame); full-size run fullsize_records_exposure with an exposure step on one camera
   * - FC2
     - A 22 ms exposure against a 19.88 ms frame. The sensor stretches its frame, the frame-valid rise is missing and the camera is declared lost, and a host that writes the exposure again at CAM_BACK repeats the loss every 64 ms. Keeping a 19 ms exposure in the script instead delays the first frame after a restart by one integration time, 42.5 ms against 39.8 ms.
     - high
     - Dedicated EXPOSURE and GAIN registers with the sensor's registers as settings. An exposure above EXPOSURE_MAX (783 lines, assumed) is refused and flagged. The script keeps its own exposure, and once the camera is back the health unit writes the last accepted exposure and gain again, those frames invalid as in FC1.
     - top-level tb_exposure_step (an exposure above EXPOSURE_MAX refused, the camera stays joined) and tb_exposure_recovery (exposure and gain set before a loss, rewritten after the return, the return within the budget, the frames after the rewrite invalid)
   * - FC3
     - Two 32-bit start times, a 28-bit intensity sum (675,840 pixels × 255) and two 20-bit counts are 132 bits against the 128 of a 16-byte record.
     - medium
     - START 32 bits, INTERVAL 16 bits saturating at 0xFFFF, SUM 32 bits and two counts of 24 bits, 16 bytes. The read of a set from 0x7FF0 is 2,340 bytes, 750.1 µs at 25 MHz.
     - the records checked field by field against the model in every top-level scenario that reads them (tb_records_inphase, tb_records_spread, tb_exposure_step, tb_saturation); full-size run fullsize_records_exposure with the read's end against the last camera's final active line
   * - FC4
     - Resetting every new register to the behaviour of 2.0 makes SOFT_WAIT zero. A host written for 2.0 never sets it, so a sensor that NACKs after its soft reset fails the script on every attempt and never returns. A non-zero default changes the recovery timing, which was not budgeted.
     - medium
     - SOFT_WAIT resets to 1000 µs (assumed) as the one stated exception to the compatibility rule. The recovery budget becomes 32.1 ms + SOFT_WAIT, and writes above 7600 µs are refused, so the worst recovery with the wait and a cut access stays within 39.8 ms.
     - top-level tb_soft_wait (a camera model that NACKs every write inside its post-reset time, recovered with the default SOFT_WAIT); full-size run fullsize_recovery_access (a loss with a sensor access under way and the default SOFT_WAIT, back within 39.8 ms, the other five exact)
   * - FC5
     - Black level 42 at unity gain turns a clipped 1023 into 981 and, after the cut, 245, so a count at 255 misses a blown-out centre. With a corner gain of 1.3 a raw 830 already reaches 255.
     - medium
     - CLIPPED counts the grid pixels whose raw 10-bit value is at or above a per-camera CLIP (1023 by default), and DARK counts those at 0 after the cut.
     - top-level tb_saturation (part of the grid saturated at the sensor, CLIPPED and DARK exact against the model)

Faults found at the pins of release 2.1
---------------------------------------

These were found by running release 2.1 at the pins of ``ofs_top`` in simulation. Each was
mended in the RTL and has a test that failed on 2.1 and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Six cameras started by one CAM_RESTART, first frames 12 µs apart. The first camera joins set 1, set 0 closes at once, and the others join set 2, so every set waits a frame period for camera 0. A legal ORIGIN_Y commit that moves one camera's post ahead of camera 0 then closes a set without camera 0, which misses two sets.
     - high
     - A joining camera takes the set of the posts nearest its own: O if no joined camera is ahead and the last wave started less than LINE_TOTAL × FRAME_LINES cycles (half a frame period) ago, otherwise O + 1. An early post drops only the camera that posted early.
     - top-level tb_set_restart_together; host unit groups together, early, rejoin, phases
   * - P2
     - A fault whose line meets a camera's last grid row. The shared solver delivers the last result 30 cycles after ``cam_leave``, the flow buffer takes it as a joining post, and the camera is back while it is recovered.
     - high
     - Every result and post of a camera is dropped from its ``cam_leave`` until its chain leaves reset again. A camera whose chain is in reset (recovery, STOP, RUN clear) is out of the sets.
     - top-level tb_set_fault_last_result; host unit group in-flight
   * - P3
     - RUN cleared while a set is half posted, the grid changed and RUN set. The set closes after the change with flow of the old grid marked present.
     - medium
     - A RUN clear unjoins every camera and drops the open sets without SET_READY. The newest set stays readable.
     - top-level tb_set_run_grid; host unit group run-clear
   * - P4
     - Every pixel clock stops after some cameras posted into the oldest open set. The set waits until a camera rejoins, 33 ms with the reset values.
     - medium
     - The oldest open set also closes when no camera is joined and it holds a post.
     - top-level tb_set_clocks_stop; host unit group all-leave
   * - P5
     - A transfer that writes PROC_RESET and goes on with CS_N low. The clk_proc reset re-arms the command framing, so the next byte is decoded as a command, at 25 MHz at a bit offset.
     - high
     - A flag on SCK, set by the clk_proc reset and cleared only by the first SCK edge after CS_N has been high, holds the byte hand-over for the rest of the transfer.
     - host unit group reset-tail at six SCK rates and 65 release points each
   * - P6
     - MEM_RESET with a row open. The controller waits 200 µs in NOP with the row open and no refresh, the streams restart before it is ready, and every camera counts an overrun and raises MEM_ERROR.
     - high
     - After the first initialisation a clk_mem reset precharges, refreshes and loads the mode within about 1 µs, and the ports stay in reset until their controller is ready.
     - SDRAM unit local-full and strict-full with tRAS and refresh-gap checks through resets; top-level tb_reset_mem_open_row and tb_reset_mem with OVERRUNS and MEM_ERROR checked
   * - P7
     - FL_STATUS polled back to back reads 0x00 in the clock in which a command ends. ACCESS_CTRL has the same gap.
     - medium
     - DONE is set in the clock in which BUSY clears, in both.
     - flash unit group status; host unit groups flash-end and access-end
   * - P8
     - SCRIPT_LEN lowered below the count while a script write is on the bus. The end of that write is taken for the end of the restart write, and the chain is released without it.
     - high
     - The decision that a write is the restart write is taken once, when the write is issued.
     - health unit SCRIPT_LEN cases (33 points)
   * - P9
     - IMU_SCRIPT_LEN lowered below the entries written. The reader writes on through entry 63 and wraps.
     - medium
     - The script ends at or past IMU_SCRIPT_LEN.
     - IMU unit group script-len
   * - P10
     - A sensor stretches one SCL low for 1.4 to 2.0 µs. The next SCL period is 2.04 to 2.35 µs.
     - medium
     - Every period and high time is counted from the SCL rise that the master sees.
     - health unit stretch cases with an SCL timing monitor on every bus

Faults found at the pins of release 2.2
---------------------------------------

This was found by reasoning about release 2.2 at the I2C pins, and then shown in the health
unit testbench. It was mended in the RTL and has a test that failed on 2.2 and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A sensor ends a clock stretch 1 to 10 ns after the master releases SCL. The rise is sampled in the same cycle as the master's own and taken for it, and the next SCL period is 2.490 to 2.499 µs.
     - medium
     - Every period and high time is counted from the clock edge at which the input register samples the rise, also for a rise seen in the first cycle possible. An unstretched period is 2.51 µs.
     - health unit stretch cases ending 0 to 10 ns after the master's release

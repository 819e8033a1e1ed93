Camera health and sensor control
================================

The health unit, ``ofs_health`` in ``rtl/health``, watches the six capture units and brings a
lost camera back without touching the other five. It holds one sequencer and one I2C master per
camera, so cameras recover side by side and each I2C bus has its own pins. Everything runs on
clk_proc.

A camera is lost at its first timing fault or when its pixel clock stops for 2 µs, both
reported by the capture unit as a ``fault`` pulse. The unit then holds the chain in reset,
pulses RESET_N, writes the sensor's soft reset, the host's sensor script and the sensor's frame
restart over I2C, and releases the chain. The camera is back when capture reports a full
correct frame.

The same attempt starts every camera when the clk_proc reset is released, at power-up and
after PROC_RESET, so a board that receives no host write streams flow at the default
geometry with the default script.

Recovery sequence
-----------------

======================== ================================================================================
State                    Action
======================== ================================================================================
healthy                  Chain running. A fault or a CAM_RESTART request starts an attempt and pulses
                         ``cam_leave``
reset pulse              RESET_N low for RESET_WIDTH microseconds. Every camera enters it at the
                         clk_proc reset release
reset wait               RESET_N high for RESET_WAIT microseconds before the first START
soft reset               One write of SOFT_VALUE to SOFT_REG
script                   SCRIPT_LEN writes from the script memory, entry 0 first
restart                  One write of RESTART_VALUE to RESTART_REG
released                 Chain out of reset, ``cam_recovering`` high. A correct frame ends the recovery
                         and pulses ``cam_back``
failed                   Chain held. The next attempt starts 5 ms after the start of the failed one,
                         or at once if that time has passed
======================== ================================================================================

- An attempt fails on a NACK at any byte, on a stuck bus, on a fault or a stopped pixel clock
  after the release, and when no frame starts within 1 ms of the release. The NACK flag of
  CAM_STATUS shows whether the last attempt ended on the bus.
- RESET_WIDTH and RESET_WAIT are taken when an attempt starts, so a host write to them takes
  effect at the next attempt. RESET_N stays low for RESET_WIDTH to RESET_WIDTH + 1 µs, and the
  first START follows the rising edge by RESET_WAIT to RESET_WAIT + 1.1 µs. Both take every
  16-bit value.
- The retry period of 5 ms runs from the start of an attempt. A failed attempt waits for the rest
  of it, and one that fails after it has run out is followed at once. With the reset values only
  a failure on the bus comes early (at about 3.1 ms, the first write), so a clock or sync fault
  that persists gives back-to-back attempts of 7.07 ms, each with its own RESET_N pulse.
- CAM_RESTART starts a new attempt at once in every state. In the reset pulse it restarts the
  pulse, which then ends RESET_WIDTH after the request. In the wait and during the writes RESET_N
  falls on the next clock, and the attempt starts again from the pulse. Only the first
  request after a healthy or released state pulses ``cam_leave``.
- At the clk_proc reset release no ``cam_leave`` is pulsed, so the power-up start raises no
  CAM_FAULT interrupt. CAM_STATUS reads lost during the reset and the writes and recovering
  after the release, as in any attempt. With the reset values and the 8-entry default script the
  chain is released 4.27 ms after the reset, and the first correct frame ends about 24 ms after it.
- The chain is released at the end of the bus-free time after the restart write, about 1.4 µs
  after its STOP, and capture waits for the next FV rise. A sensor that raised FV within that
  time plus three pixel clocks would lose its first frame and one frame period. The camera
  model starts the restarted frame with its vertical blanking (0.1 ms in the short geometry,
  0.41 ms at full size).

Transfer cut by a restart
~~~~~~~~~~~~~~~~~~~~~~~~~

A write under way when CAM_RESTART arrives is not stopped inside a byte, because a STOP there
breaks the byte framing the sensor expects and the sensor may be driving SDA for an acknowledge.
The master finishes the byte under way and its acknowledge slot, then sends STOP and keeps the
bus-free time. A transfer that has not sent its START yet is dropped with the bus untouched.

- Without clock stretching the cut transfer ends at most 9 SCL periods plus the STOP slot and
  the bus-free time after the request, 26 µs. With the reset value of RESET_WIDTH (100 µs) it
  has ended before RESET_N rises, so the sensor comes out of reset on an idle bus.
- The new attempt's first write waits until the cut transfer has ended, so a RESET_WIDTH and
  RESET_WAIT shorter than the rest of the transfer delay the soft reset but never overlap it.
- The cut write is incomplete at the sensor, which the RESET_N pulse that follows makes harmless.
- A clk_proc reset stops a transfer at once and releases both lines, which can leave a sensor
  in the middle of a byte. The power-up start that follows pulses RESET_N before its first
  START, which clears the sensor's bus state.

Vertical blanking
-----------------

The filter produces the last two rows of a frame itself after the frame's last pixel, one
event every two cycles, which takes 4 × ACT_W + 4 clk_proc cycles. A frame whose first pixel
reaches the filter earlier would take the slots of those events and overwrite their line
buffers. The filter reports it, and capture turns the report into fault code 8, which the
unit treats like any other timing fault: the camera is lost and recovered.

At the pins the last active pixel of a frame and the first of the next are
(FRAME_LINES − ACT_H) × LINE_TOTAL + (LINE_TOTAL − ACT_W) + 1 pixel clocks apart, two
clk_proc cycles each. We allow 8 cycles for the capture FIFO, whose backlog at the end of a
line can delay the last pixel against the first pixel of the next frame. The sensor must
therefore keep

  (FRAME_LINES − ACT_H) × LINE_TOTAL ≥ 3 × ACT_W − LINE_TOTAL + 6 pixel clocks,

that is FRAME_LINES − ACT_H ≥ ⌈(3 × ACT_W + 6) / LINE_TOTAL⌉ − 1 lines. Both the full-size
geometry (1024 of 1268 clocks) and the short test geometry (256 of 320) need 2 lines and have
16. The frame-delay port copies the first reference rows in the same blanking and needs
FRAME_LINES − ACT_H ≥ ⌈(8 × ACT_W + 209) / LINE_TOTAL⌉ − 3 lines (frame delay notes, Vertical
blanking), so the whole chain needs 4 lines at full size and 5 at the short geometry.

The chain testbenches in ``tb/unit/chain`` check the limit from both sides:

- ``tb_correct_filter`` sends a pair of frames with the same geometry and different filter
  settings exactly 4 × ACT_W + 5 cycles apart, and checks every output pixel of both. It then
  starts frames 4 × ACT_W + 5, 4 × ACT_W + 4, 2 × ACT_W + 2 and 2 cycles after the last pixel.
  Only the last three are reported, each once and one cycle after the frame start.
- ``tb_blanking`` runs capture, correction and filter from a camera model at 256 active
  pixels. With 320 clocks, 2 lines of blanking pass and 1 line gives fault 8. With 1 line,
  387 clocks leave 8 cycles to spare and pass (1,037 cycles measured against 1,029), and 383
  clocks are 7 cycles short and give fault 8 once.

Capture checks the frame-valid period and the offset of the first line against the geometry
registers, so a single camera cannot shorten its own blanking without fault 4 or fault 1
coming first. At the top level the need is missed through the geometry itself. The scenario
``tb_fault_blanking`` programs 161 frame lines at 160 active lines of 256 pixels and 320 clocks,
one line below the need, so a frame starts 385 clocks after the last pixel of the one before
against the 519 needed. On every camera the first frame after a restart passes and the second
is fault 8. The scenario checks the code and the FAULTS count of every loss, CAM_FAULT within
25 µs of the fault at the pins, one whole recovery attempt per loss, the filter output of every
passing frame, flow 0x80 for every posted frame, and that no set is reported, because no camera
posts twice between faults. The chain reset of each fault cuts the last 139 filter pixels of the
frame before it, which no patch of the scenario's grid uses.

=========== =====================================================================
Fault code  Meaning (``fault_code`` of the chain, 4 bits)
=========== =====================================================================
1           line-valid rise early, late or missing
2           line not exactly ACT_W pixels
3           frame not exactly ACT_H lines
4           frame-valid rise early, late or missing
5           line valid while frame valid is low
6           capture FIFO full
7           pixel clock stopped
8           frame start while the filter's self-timed rows still run
=========== =====================================================================

Sensor reset timing
-------------------

The sensor class is assumed, since the part is not fixed: a 1280×960 monochrome CMOS sensor with
16-bit registers on an onsemi-style map, 10-bit parallel output and a 50 MHz input clock. For it
we assume a RESET_N low time of at least 100 µs and 150,000 input clocks (3 ms at 50 MHz) from
the rising edge of RESET_N to the first I2C access. These figures are not taken from a data
sheet of the fitted part. They set the reset values of RESET_WIDTH and RESET_WAIT, and both
registers must be checked against the real part.

=========== ========= =============== ==========================================================
Register    Reset     Source          Meaning
=========== ========= =============== ==========================================================
RESET_WIDTH 100 µs    assumed         RESET_N low time
RESET_WAIT  3,000 µs  assumed         RESET_N rising edge to the first START
=========== ========= =============== ==========================================================

An attempt with the reset values and a 32-entry script releases the chain 7.06 ms after RESET_N
falls: 0.10 ms of pulse, 3.00 ms of wait and 34 writes of 116.5 µs each (45 SCL periods, START
hold, STOP slot and bus free), 3.96 ms. The recovery budget in the specification allows 7.06 ms
for this step. With a RESET_WIDTH of 100 µs and a 32-entry script, RESET_WAIT may grow to
10,700 µs before the recovery exceeds two frame periods.

Default sensor script
---------------------

The script memory starts with the same 8 entries for every camera, and SCRIPT_LEN resets to 8.
The entries are generated by ``scripts/gen_default_script.py`` into
``rtl/host/ofs_default_script.sv``, and ``--check`` fails when the two differ. The registers
are those of the assumed sensor class above, not of a data sheet of the fitted part. They set a
centred 1024×768 window and 1268×784 clocks.

======== ======== ======== ========================================================
Entry    Register Value    Meaning (assumed)
======== ======== ======== ========================================================
0        0x3002   96       first row
1        0x3004   128      first column
2        0x3006   863      last row
3        0x3008   1151     last column
4        0x300A   784      frame length in lines
5        0x300C   1268     line length in pixel clocks
6        0x3012   400      integration time in lines (8.1 ms)
7        0x31AC   0x0C0A   data format, 12-bit ADC read out on 10 parallel bits
======== ======== ======== ========================================================

The soft reset (0x301A = 0x0001) comes before entry 0 and the frame restart after the last entry,
both from their own registers. RESTART_VALUE resets to 0x10DE, which in this register map
sets the restart bit together with the streaming, parallel-output and pin-drive bits, so the
sensor streams after the restart.

I2C bus
-------

The master writes one 16-bit register per transfer: START, the 7-bit address with the write
bit, the register high and low bytes, the value high and low bytes, and STOP. It needs no read
transfers. The pins are open drain, driven low or released through ``ofs_io_reg``, and the pull-ups
are on the camera board. SCL and SDA are read through the input register of the I/O cell and a
two-flop synchronizer.

=================== ============== ====================== =====================================
Parameter           Set            At the pins            Fast-mode limit
=================== ============== ====================== =====================================
SCL period          250 cycles     2.50 µs, 400 kHz       2.5 µs at least
SCL low             132 cycles     1.32 µs                1.3 µs at least
SCL high            118 cycles     1.18 µs                0.6 µs at least
START hold          62 cycles      0.62 µs                0.6 µs at least
STOP setup          62 cycles      0.67 µs                0.6 µs at least
Bus free            132 cycles     1.36 µs                1.3 µs at least
SDA change          30 cycles      0.30 µs after SCL fall data hold 0, data setup 0.1 µs
=================== ============== ====================== =====================================

- The SCL period runs from the falling edge the master drives. A sensor that stretches the
  clock delays the rising edge, and the master then keeps SCL high for 0.62 µs at least.
- A clock stretched for more than 1 ms, or a bus that does not go idle before a START, ends the
  transfer like a NACK.
- SDA is sampled for the acknowledge at the end of the high time.

Script memory
-------------

The scripts of all six cameras are entries 0 to 191 of a block RAM of 512 entries of 36 bits,
value in bits 31..16 and register in bits 15..0. The same block holds the IMU script and the
solver's store (see the host interface notes), and the host writes the scripts through the
register port. The sequencers take the read port in turn, one clock each, so a fetch waits at
most seven clocks and needs no arbiter.

The read port is shared with the IMU reader and the solver, and the health unit keeps priority
on it. ``script_read`` is high in the cycle in which ``script_addr`` carries the entry of a
sequencer that is fetching, and in that cycle the host gives the port to the health unit alone.
The entry still arrives on ``script_data`` one clock after ``script_addr``, as in 1.0. In every
other cycle the port goes to the solver and then to the IMU reader. A sequencer fetches once per
I2C write (116.5 µs), so the unit reads at most six cycles in a row, one slot per camera, and
then leaves the port free until the next write of some camera.

Ports
-----

==================== ===== ===== ===========================================================
Port                 Width Dir   Meaning
==================== ===== ===== ===========================================================
clk, rst             1     in    clk_proc and its reset
fault                6     in    pulse, timing fault or stopped pixel clock of camera k
pclk_alive           6     in    level, pixel clock running, forced high during a chain reset
frame_start          6     in    pulse, first pixel of a frame leaves capture
frame_good           6     in    pulse, a frame passed every check
restart              6     in    pulse, CAM_RESTART of camera k
sensor_addr          42    in    7-bit device address per camera
script_len           36    in    script writes per camera, 6 bits, above 32 taken as 32, a change counts one clock late
reset_width          96    in    RESET_N low time in microseconds, 16 bits per camera
reset_wait           96    in    RESET_N high to the first START in microseconds, 16 bits per camera
soft_reg, soft_value 96    in    soft-reset register and value, 16 bits per camera
restart_reg,         96    in    frame-restart register and value, 16 bits per camera
restart_value
script_addr          8     out   script entry read, camera in bits 7:5, entry in bits 4:0
script_read          1     out   ``script_addr`` is needed in this cycle, the read port is the unit's
script_data          32    in    entry, one clock after ``script_addr``
sensor_reset_n       6     out   registered RESET_N of camera k, high outside a pulse
scl_low, sda_low     6, 6  out   registered, 1 drives the pin low
scl_in, sda_in       6, 6  in    pin levels from the input registers
chain_hold           6     out   chain k held in reset
cam_leave, cam_back  6, 6  out   pulses at the loss and at the end of the first correct frame
cam_lost             6     out   level, chain held
cam_recovering       6     out   level, chain released, first frame under way
cam_nack             6     out   level, the last attempt ended on a NACK or a stuck bus
==================== ===== ===== ===========================================================

Verification
------------

The unit testbench in ``tb/unit/health`` runs the unit with the pad registers of the top level
against one I2C sensor model per bus, which checks every fast-mode limit of the table above at
the pins. It covers:

- the power-up start of all six cameras with six different RESET_WIDTH, RESET_WAIT and script
  lengths (camera 0 with the reset values), RESET_N low time and the wait to the first START
  measured at the pins, and the write order,
- a 32-write script with its order and total time, NACKs with their retries, a fault that
  persists after the release, a release without a frame start, clock stretching, a host restart
  and the isolation of the other cameras,
- CAM_RESTART in the reset pulse, in the wait and in the middle of the fourth write, with the
  STOP of the cut write, the bus-free time and the order of the new attempt, and a restart just
  after a START with a pulse and wait shorter than the cut byte.

The run ends with ``SUMMARY tb_health: 91 checks, 0 failures: PASS``. ``make mutants`` there
breaks one rule at a time (30 of them, among them no power-up start, a restart ignored during
an attempt, a STOP inside a byte and a soft reset that does not wait for the cut transfer) and
expects the testbench to fail.

The top-level scenarios ``tb_recovery`` and ``tb_recovery_persist`` stop one camera's pixel
clock for 1 ms and 12 ms. Their camera model streams a longer default geometry after RESET_N
or the soft reset until the restart write. They check the write order of every attempt, the
retry interval, the sequence time, CAM_BACK within the budget and exact flow of the recovered
camera from its second frame, while the other five cameras are checked as in every scenario.
Their budget is scaled to the short frame: the specification's 32.1 ms less one full frame of
19.5 ms plus one short frame, 13.624 ms from the end of the fault, with the sequence time and
retry limit taken from RESET_WIDTH, RESET_WAIT and 116.5 µs per write. Both pass, as do the
full-size runs of a 1 ms and a 12 ms loss with a 32-write script and RESET_WAIT of 10.7 ms
(camera back 32.89 and 21.89 ms after the fault ended, runs/release_1.0.md). The scenario
``tb_powerup`` starts with no sensor writes from the host and sees the first SET_READY carry a
camera, and the full-size power-up run gives its first set 43.3 ms after the reset release.

Camera health and sensor control
================================

The health unit, ``ofs_health`` in ``rtl/health``, watches the six capture units and brings a
lost camera back without touching the other five. It holds one sequencer and one I2C master per
camera, so cameras recover side by side and each I2C bus has its own pins. Everything runs on
clk_proc.

A camera is lost at its first timing fault or when its pixel clock stops for 2 µs, both
reported by the capture unit as a ``fault`` pulse. The unit then holds the chain in reset,
pulses RESET_N, writes the sensor's soft reset, waits SOFT_WAIT, writes the host's sensor script
and the sensor's frame restart over I2C, and releases the chain. The camera is back when capture
reports a full correct frame.

While a camera runs, the same sequencer and master write its exposure and gain and perform the
host's general register writes and reads (Run-time transfers). After a return they write the
last accepted exposure and gain again.

The same attempt starts every camera when the clk_proc reset is released, at power-up and
after PROC_RESET, so a board that receives no host write streams flow at the default
geometry with the default script.

Recovery sequence
-----------------

======================== ================================================================================
State                    Action
======================== ================================================================================
healthy                  Chain running, run-time transfers served. A fault or a CAM_RESTART request
                         starts an attempt, pulses ``cam_leave`` and cuts a transfer under way
reset pulse              RESET_N low for RESET_WIDTH microseconds. Every camera enters it at the
                         clk_proc reset release
reset wait               RESET_N high for RESET_WAIT microseconds before the first START
soft reset               One write of SOFT_VALUE to SOFT_REG
soft wait                SOFT_WAIT microseconds after the soft-reset write, before the next write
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
- SCRIPT_LEN is compared before every write of the attempt, and the script ends once the
  script writes made reach it. A length written at or below that count during a script
  write ends the script after that write, and the restart write follows. A length raised during
  the restart write adds no write.
- RESET_WIDTH, RESET_WAIT and SOFT_WAIT are taken when an attempt starts, so a host write to
  them takes effect at the next attempt. All three take every 16-bit value. RESET_N stays low
  for RESET_WIDTH to RESET_WIDTH + 1 µs, and the first START follows the rising edge by
  RESET_WAIT to RESET_WAIT + 1.1 µs. The next START follows the end of the soft-reset write (the
  end of its bus-free time, 1.36 µs after its STOP) by SOFT_WAIT to SOFT_WAIT + 1.1 µs.
- Each wait ends on a tick of the unit's microsecond prescaler, so a SOFT_WAIT of 0 still waits
  up to 1 µs for the next tick. The soft wait also comes before the restart write when
  SCRIPT_LEN is 0, because the sensor refuses any write in its post-reset time.
- The retry period of 5 ms runs from the start of an attempt. A failed attempt waits for the rest
  of it, and one that fails after it has run out is followed at once. With the reset values only
  a failure on the bus comes early (at about 3.1 ms for the soft-reset write and 4.2 ms for the
  first script write). The chain is released 5.27 ms after the attempt starts with the default
  script and 8.08 ms with a 32-entry script, both past the period, so a clock or sync fault that
  persists gives back-to-back attempts, each with its own RESET_N pulse. In 2.0, without the soft
  wait, these were 5 ms apart with the default script and 7.07 ms with a 32-entry script.
- CAM_RESTART starts a new attempt at once in every state. In the reset pulse it restarts the
  pulse, which then ends RESET_WIDTH after the request. In the wait and during the writes RESET_N
  falls on the next clock, and the attempt starts again from the pulse. The request reaches the
  unit a few clk_proc cycles after the last SCK edge of its byte, so a request whose byte ends
  just before the pulse would end may let RESET_N rise for a few clocks before the new pulse. Only the first
  request after a healthy or released state pulses ``cam_leave``.
- The chains sit across the die, so the unit registers their fault, frame start, frame good and
  pixel-clock status before its sequencers. ``cam_leave``, and with it CAM_FAULT, follows a
  fault pulse by two clk_proc cycles, one more than in 2.0, and ``cam_back`` follows a good frame
  one cycle later than in 2.0.
- At the clk_proc reset release no ``cam_leave`` is pulsed, so the power-up start raises no
  CAM_FAULT interrupt. CAM_STATUS reads lost during the reset and the writes and recovering
  after the release, as in any attempt. With the reset values and the 8-entry default script the
  chain is released 5.27 ms after the reset (4.27 ms in 2.0), and the first correct frame ends
  about 25 ms after the reset.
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
bus-free time. A transfer that has not sent its START yet is dropped with the bus untouched. A
loss cuts a run-time transfer (exposure, gain or access) in the same way.

- Without clock stretching a cut write ends at most 9 SCL periods plus the STOP slot and the
  bus-free time after the request, 26 µs. With the reset value of RESET_WIDTH (100 µs) it has
  ended before RESET_N rises, so the sensor comes out of reset on an idle bus.
- A read cut before the acknowledge slot of its register low byte has ended stops like a write,
  after the register byte under way. From then on the repeated START is due, and the sensor
  will acknowledge the read address and then drive SDA until the master refuses a data byte.
  The master therefore goes on through the read address and the data high byte, answers that
  byte with NACK instead of ACK and then sends STOP. A read cut during the data high byte is
  answered in the same way, and one cut after the master has acknowledged the data high byte
  ends after the data low byte as usual. The longest case, a cut just after the acknowledge of
  the register low byte, ends 51.1 µs after the request (repeated START 2.61 µs, 18 SCL periods,
  STOP slot and bus free), also before RESET_N rises with the reset value of RESET_WIDTH.
- The new attempt's first write waits until the cut transfer has ended, so a RESET_WIDTH and
  RESET_WAIT shorter than the rest of the transfer delay the soft reset but never overlap it.
- The cut write is incomplete at the sensor, which the RESET_N pulse that follows makes harmless.
- A clk_proc reset stops a transfer at once and releases both lines, which can leave a sensor
  in the middle of a byte. The power-up start that follows pulses RESET_N before its first
  START, which clears the sensor's bus state.

Run-time transfers
------------------

While a camera is healthy, its sequencer serves three kinds of request from the host: an
exposure write, a gain write and a general access, which writes or reads any sensor register.
The host writes the operand entry 224 + 4k + j of the script memory (j = 0 exposure, 1 gain,
2 access) and then pulses the request. The sequencer fetches the entry through its script slot
when the transfer starts, so a later request of the same kind finds the newest operands, and
gives it to the camera's I2C master as one transfer to the device at SENSOR_ADDR. A write takes
116.9 µs and a read 142.1 µs, bus-free time included.

- When several requests of a camera wait, the exposure goes first, then the gain, then the
  access. A transfer on the bus is never interrupted by another request, only by a loss or
  CAM_RESTART.
- An exposure or gain request that arrives while one of its kind is pending stays one pending
  transfer, and one that arrives while its transfer is on the bus makes one more transfer after
  it. Values in between may be skipped, and the sensor ends with the last one.
- ``exp_busy`` and ``gain_busy`` are high from the cycle after the request until no transfer of
  their kind is pending or on the bus, and ``acc_busy`` from the cycle after the request to
  ``acc_end``.
- ``xfer_end`` pulses at the end of the bus-free time of every exposure or gain transfer, refused
  or not, and ``xfer_nack`` then holds whether the sensor refused it or the bus was stuck. A
  refused transfer does not start a recovery. The host marks frames from ``xfer_end``.
- ``acc_end`` pulses once per access with ``acc_nack`` and ``acc_aborted``. A read that completes
  without NACK replaces the camera's result, which the host selects with a one-hot
  ``acc_result_sel`` and finds on ``acc_result``, a register, one cycle later (0 if no camera
  is selected). A NACKed or aborted read and a general write leave the result as it was.

Only a camera that stays healthy in the cycle is served. A fault or CAM_RESTART of the camera,
and every state other than healthy, drop the exposure and gain requests that wait or are on the
bus, so their busy levels fall in the next cycle and they give no ``xfer_end``. That includes a
transfer whose end falls in the cycle of the loss. The transfer on the bus is cut at the next
byte boundary as in a recovery, and the attempt's first write waits for its STOP. An access ends
as aborted at once if it has no transfer on the bus, and otherwise when its cut transfer has
ended. A request that arrives in the cycle of the loss, during the attempt or while the camera
recovers is handled in the same way. Its busy level is high for one cycle, an access then ends
aborted, and no run-time transfer reaches the bus between a loss and ``cam_back``.

The sequencer keeps one flag for the exposure and one for the gain, set by their first request
after the clk_proc reset. In the cycle of ``cam_back`` it requests the flagged ones again, so
from the next cycle their busy levels are high, and the exposure and then the gain are written
with the entries' values, which are the last accepted ones. The two writes take 233 µs, and
their ends pulse ``xfer_end`` like any other. A clk_proc reset clears both flags, so the
power-up start writes neither. ``cam_joined`` is not used, because the host refuses requests of
a camera that is not joined and the unit serves them by its own state.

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

Capture checks the frame-valid period against the geometry registers and the offset of the
first line against that of the first frame after a start, so a single camera cannot shorten its own blanking without fault 4 or fault 1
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
we assume a RESET_N low time of at least 100 µs, 150,000 input clocks (3 ms at 50 MHz) from
the rising edge of RESET_N to the first I2C access, and NACKs for up to 1 ms after the soft
reset. These figures are not taken from a data sheet of the fitted part. They set the reset
values of RESET_WIDTH, RESET_WAIT and SOFT_WAIT, and all three registers must be checked
against the real part.

=========================== ============ ========= ==============================================
Item                        Value        Source    Meaning
=========================== ============ ========= ==============================================
RESET_WIDTH                 100 µs       assumed   RESET_N low time, reset value
RESET_WAIT                  3,000 µs     assumed   RESET_N rising edge to the first START, reset
                                                   value
SOFT_WAIT                   1,000 µs     assumed   end of the soft-reset write to the next START,
                                                   reset value
NACK time after soft reset  up to 1 ms   assumed   the sensor refuses writes after its soft reset
=========================== ============ ========= ==============================================

An attempt with the reset values and a 32-entry script releases the chain 8.08 ms after RESET_N
falls: 0.10 ms of pulse, 3.00 ms of wait, 1.00 ms of soft wait and 34 writes of 116.9 µs each
(45 SCL periods, START hold, STOP slot and bus free), 3.98 ms. That is 7.08 ms + SOFT_WAIT, which
is what the recovery budget of the specification allows for the step. A cut transfer ends inside
the RESET_N pulse and adds nothing. With a RESET_WIDTH of 100 µs and a 32-entry script,
RESET_WAIT + SOFT_WAIT may grow to 10,700 µs before the recovery exceeds two frame periods, so
RESET_WAIT may reach 9,700 µs with the reset value of SOFT_WAIT. The host's limit of 7,600 µs on
SOFT_WAIT holds with the reset value of RESET_WAIT.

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
bit, the register high and low bytes, the value high and low bytes, and STOP. A general read is
the one read transfer: START, the address with the write bit, the register high and low bytes,
a repeated START, the address with the read bit, the data high byte answered with ACK by the
master, the data low byte answered with NACK, and STOP. Its result is data high:low. The pins
are open drain, driven low or released through ``ofs_io_reg``, and the pull-ups are on the
camera board. SCL and SDA are read through the input register of the I/O cell and a two-flop
synchronizer.

====================== ============== ====================== =====================================
Parameter              Set            At the pins            Fast-mode limit
====================== ============== ====================== =====================================
SCL period             250 cycles     2.51 µs, 398.4 kHz     2.5 µs at least
SCL low                132 cycles     1.32 µs                1.3 µs at least
SCL high               118 cycles     1.19 µs                0.6 µs at least
START hold             62 cycles      0.62 µs                0.6 µs at least
Repeated START setup   62 cycles      0.67 µs                0.6 µs at least
STOP setup             62 cycles      0.67 µs                0.6 µs at least
Bus free               132 cycles     1.36 µs                1.3 µs at least
SDA change             30 cycles      0.30 µs after SCL fall data hold 0, data setup 0.1 µs
====================== ============== ====================== =====================================

- Each SCL period is counted from the clock edge at which the input register samples the rise
  of SCL. SCL falls 118 cycles and is released again 250 cycles after that edge. Without a
  stretch the edge comes one cycle after the master's release, so the period is 251 cycles and
  the high time 119 cycles at the pins.
- A sampled rise has reached the pin before the sampling edge, so the high time and the period
  are never counted from a point earlier than the rise. This holds for a rise seen in the
  first cycle possible, which may be the master's own or the end of a stretch up to one cycle
  after the master's release, because sampling at clk_proc cannot tell the two apart.
- A sensor that stretches the clock, or a slow rise of the pull-up, delays the sampled rise.
  The period from the real rise is then 2.50 to 2.51 µs, and the high time 1.18 to 1.19 µs.
- A clock stretched for more than 1 ms, or a bus that does not go idle before a START, ends the
  transfer like a NACK.
- SDA is sampled for the acknowledge at the end of the high time, and so is every data bit of a
  read, with SDA released by the master.
- The repeated START keeps SDA released through one SCL low time, raises SCL, and pulls SDA low
  after the setup time with SCL high. SCL falls after the START hold, and the read address
  follows with the usual period. The device address sent after it is read again from
  ``sensor_addr``, as it is at the first START.
- The step counter of each master runs as a 17-bit LFSR, because it is compared only with
  constants. Its period (131,071 cycles) is longer than any step, the 1 ms stretch limit
  included.

Without clock stretching a write takes 116.9 µs. That is 45 SCL periods (112.95 µs), the START
hold (0.62 µs), the STOP slot of one SCL low time and the STOP setup (1.99 µs) and the bus-free
time (1.36 µs). A read takes 142.1 µs, with 54 SCL periods (135.54 µs) and a repeated START of
one SCL low time, its setup and its hold (2.61 µs) besides the START hold, the STOP slot and the
bus-free time.

Script memory
-------------

The scripts of all six cameras are entries 0 to 191 of a block RAM of 512 entries of 36 bits,
value in bits 31..16 and register in bits 15..0. The same block holds the IMU script and the
solver's store (see the host interface notes), and the host writes the scripts through the
register port. Entries 224 + 4k + j hold the operands of camera k's run-time transfers in the
same format, and the sequencer addresses them as entries 4k + j of camera field 7
(``script_addr`` = {3'd7, 4k + j}), so the host's mapping of ``script_addr`` is that of 2.0. The
sequencers take the read port in turn, one clock each, so a fetch waits at most eight clocks
and needs no arbiter.

The read port is shared with the IMU reader and the solver, and the health unit keeps priority
on it. ``script_read`` is high in the cycle in which ``script_addr`` carries the entry of a
sequencer that is fetching, and in that cycle the host gives the port to the health unit alone.
The entry still arrives on ``script_data`` one clock after ``script_addr``, as in 1.0. From
release 2.1 the health unit registers it once (``script_q``) before it reaches the six
sequencers' operand registers, so a sequencer takes it two clocks after its slot; the block
RAM's 5 ns output delay and the route to all six had been the worst clk_proc path of the whole
device on two seeds (runs/pnr_21_closure.md). In every
other cycle the port goes to the solver and then to the IMU reader. A sequencer fetches once per
I2C transfer (at least 116.9 µs apart), so the unit reads at most six cycles in a row, one slot
per camera, and then leaves the port free until the next transfer of some camera.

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
soft_wait            96    in    SOFT_WAIT in microseconds, 16 bits per camera
exp_req, gain_req    6, 6  in    pulse, an EXPOSURE or GAIN value of camera k was accepted, its
                                 entry already written
acc_write_req        6     in    pulse, a general write of camera k was accepted, its entry
                                 already written
acc_read_req         6     in    pulse, a general read of camera k was accepted, its entry
                                 already written
cam_joined           6     in    the host's joined flags, not used
exp_busy, gain_busy  6, 6  out   level, an exposure or gain transfer of camera k is pending or
                                 under way, high from the cycle after the request
acc_busy             6     out   level, an access of camera k is pending or under way, high from
                                 the cycle after the request
xfer_end             6     out   pulse, an exposure or gain transfer of camera k ended on the
                                 bus (ACK or NACK), the rewrite after a return included
xfer_nack            6     out   level, the last exposure or gain transfer of camera k ended on a
                                 NACK or a stuck bus
acc_end              6     out   pulse, the access of camera k ended, completed, on a NACK or
                                 aborted
acc_nack             6     out   with ``acc_end``, the access ended on a NACK or a stuck bus
acc_aborted          6     out   with ``acc_end``, the access was cut or dropped by a recovery
acc_result_sel       6     in    one-hot from the host, registered there
acc_result           16    out   registered, the last read result of the camera selected one
                                 cycle earlier, 0 if none is selected
==================== ===== ===== ===========================================================

``script_addr`` keeps its format {camera, entry}. Camera field 7 addresses the run-time entries
224 + 4k + j. ``fault``, ``frame_start``, ``frame_good`` and ``pclk_alive`` are registered at the
unit's input (Recovery sequence).

Size
----

The unit is measured alone by ``python3 scripts/unit_size.py ofs_health`` as LUT4 + 2 CCU2C.
Release 2.1 may add a tenth of the release 2.0 size of 2,616, so the limit is 2,877 with no
block RAM or multiplier. The unit is 2,820 on the RTL of release 2.2 (runs/unit_size.md). Every per-camera LUT
counts six times, which shaped the design:

- The master's step counter and the sequencer's attempt timer run as LFSRs, because they are
  compared only with constants. Together they take 244 less than binary counters, which pays for
  the read in the six masters and for the SOFT_WAIT compare.
- The step compares are equalities against the times taken at the attempt start.
- The run-time operands come through the existing script slots, and one shared choice per slot
  forms the camera-7 address, so there are no operand buses.

Verification
------------

The unit testbench in ``tb/unit/health`` runs the unit with the pad registers of the top level
against one I2C sensor model per bus, which checks every fast-mode limit of the table above at
the pins. It covers:

- the power-up start of all six cameras with six different RESET_WIDTH, RESET_WAIT, SOFT_WAIT
  and script lengths (camera 0 with the reset values), RESET_N low time, the wait to the first
  START and the soft-reset STOP to the next START measured at the pins, and the write order,
- a 32-write script with its order and total time, NACKs with their retries, a fault that
  persists after the release, a release without a frame start, clock stretching, a host restart
  and the isolation of the other cameras,
- CAM_RESTART in the reset pulse, in the wait and in the middle of the fourth write, with the
  STOP of the cut write, the bus-free time and the order of the new attempt, and a restart just
  after a START with a pulse and wait shorter than the cut byte,
- exposure, gain and access requested in one cycle, and exposure and gain requested while an
  access is on the bus, with the order at the sensor, the busy levels from the cycle after the
  request and the ends,
- three exposures while the first is on the bus and two in consecutive cycles, with the sensor
  ending on the last value,
- reads with the value through the result select, a write read back, and refused exposures,
  reads and writes, none of which starts a recovery,
- a write cut by a fault in its second byte and a read cut just after its repeated START, each
  with its STOP after a whole byte, the bus-free time and the aborted end,
- requests in the cycle of a fault, during an attempt and while recovering, which never reach
  the bus, and the exposure and gain written again after the return, in that order and with
  the last values,
- a sensor that refuses every address for 900 µs after its soft reset: with SOFT_WAIT 0 the
  attempt fails, and a SOFT_WAIT of 1000 written during that attempt serves the next one,
- SCRIPT_LEN changed during an attempt: lowered while a script write, the soft-reset write or
  the last entry is on the bus, after a STOP, in the soft wait and in steps of 100 ns from a
  STOP to past the next START, and raised while the restart write is on the bus. Each attempt
  must write the soft reset, entries 0 to n − 1 with n the larger of the new length and the
  entries already started, and the restart write, and release the chain after it,
- five writes and six reads at each of 20 stretches of one SCL low, at clocks in the address,
  an acknowledge, the repeated START, the read data and the STOP slot. Nine stretches run from
  1.35 to 2.0 µs, and eleven end 0 to 10 ns after the master releases SCL, in steps of 1 ns,
  so their rises are sampled in the same cycle as the master's own,
- a clk_proc reset, after which no camera writes an exposure or gain.

The sensor model keeps the registers written to it and returns them to reads. For a read it
checks the repeated START's setup time, that the master acknowledges the high data byte,
refuses the low one and clocks nothing after refusing a byte. It can refuse a chosen byte of a
transfer and every address for a set time after RESET_N rises or after its soft-reset write,
and it can stretch the low after a chosen SCL rise of each transfer. Beside each model a
monitor checks every SCL period from rise to rise (2.5 µs), low time (1.3 µs) and high time
(0.6 µs) from each START to its STOP, across repeated STARTs, over the whole run.
The earlier cases run with SOFT_WAIT at its reset value except in the power-up start, so the
bound of the 32-write sequence is 5.0 ms instead of 4.0 ms. The sequence takes 4.9997 ms, because
every unstretched SCL period is one cycle over 2.5 µs. The soft wait before a restart
write (SCRIPT_LEN at 0) is measured with SOFT_WAIT at 0, and checked against a SOFT_WAIT of
20 µs when SCRIPT_LEN is lowered to 0 in the soft wait. A transfer that ends in the same
cycle as a loss and a change of SENSOR_ADDR during a read are not among the cases.

The run ends with ``SUMMARY tb_health: 301 checks, 0 failures: PASS``. ``make mutants`` there
breaks one rule at a time and expects the testbench to fail. Of the 45 rules, 30 are those of
release 2.0 (among them no power-up start, a restart ignored during an attempt, a STOP inside a
byte and a soft reset that does not wait for the cut transfer). The other 15 cover the read
(no acknowledge of the high byte, an acknowledge of the low byte, no repeated START, the master
driving the data bits, a cut read stopped after its address byte), the run-time requests (gain
before exposure, no rewrite, transfers while recovering, no aborted flag, busy kept through a
cut or raised a cycle late, a refused transfer not flagged, operands taken from the script) and
SOFT_WAIT (ignored, or read live instead of at the attempt start). On the RTL of release 2.2
the unbroken unit passes and all 45 mutants are caught. No mutant yet breaks the rules
that 2.2 added (the restart write decided at its issue, the SCL period from the seen rise).

The top-level scenarios ``tb_recovery`` and ``tb_recovery_persist`` stop one camera's pixel
clock for 1 ms and 12 ms. Their camera model streams a longer default geometry after RESET_N
or the soft reset until the restart write. They check the write order of every attempt, the
retry interval, the sequence time, CAM_BACK within the budget and exact flow of the recovered
camera from its second frame, while the other five cameras are checked as in every scenario.
Their budget is scaled to the short frame: the specification's 32.1 ms + SOFT_WAIT less one
full frame of 19.5 ms plus one short frame, 14.624 ms from the end of the fault with the reset
value of SOFT_WAIT (13.624 ms in 2.0), with the sequence time and retry limit taken from
RESET_WIDTH, RESET_WAIT, SOFT_WAIT and 116.9 µs per write. In release 2.0 both passed, as did
the full-size runs of a 1 ms and a 12 ms loss with a 32-write script and RESET_WAIT of 10.7 ms
(camera back 32.89 and 21.89 ms after the fault ended, runs/release_1.0.md). Those runs had no
soft wait, and with the reset value of SOFT_WAIT the same limit is reached at a RESET_WAIT of
9.7 ms. The scenario ``tb_powerup`` starts with no sensor writes from the host and sees the
first SET_READY carry a camera. The full-size power-up run of 2.0 gave its first set 43.3 ms
after the reset release, and SOFT_WAIT adds 1 ms to that.

The run-time transfers and the soft wait are covered at the top level:

- ``tb_soft_wait`` runs a camera model that NACKs every write inside its post-reset time and
  recovers it with the default SOFT_WAIT,
- ``tb_access`` makes general writes and reads, a read that is NACKed, a request refused while
  the camera recovers, an access aborted by a loss in mid-byte, and an access during and in the
  first cycle after PROC_RESET,
- ``tb_exposure_recovery`` sets exposure and gain before a loss and checks the rewrite after
  the return, the return within the budget and the invalid frames after the rewrite,
- the full-size run ``fullsize_recovery_access`` loses a camera with a sensor access under way,
  with the default SOFT_WAIT, and checks the return within 39.8 ms and the other five cameras
  exact.

On the RTL with all units of release 2.1, ``tb_soft_wait``, ``tb_access`` and
``tb_exposure_recovery`` pass with 211, 379 and 332 checks. ``tb_recovery``,
``tb_recovery_persist`` and ``tb_derot_recovery`` pass with SOFT_WAIT in their budgets, and
``tb_powerup`` and ``tb_fault_blanking`` pass as well. The full-size runs,
``fullsize_recovery_access`` among them, were not run on it.

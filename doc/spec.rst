Specification
=============

The sensor is one LFE5U-85F, speed grade 7, in the CABGA554 package. Six monochrome cameras, one
for each direction, feed six identical processing chains on a shared 100 MHz clock. Each chain
corrects its camera's 10-bit stream, smooths it with a programmable 5×5 filter and cuts it to 8 bits,
stores the frame in SDRAM and reads the previous frame back as the reference. Against four copies of
the reference shifted by 8 pixels it forms five products per pixel and sums them over 64×64
patches. One solver turns each patch's five sums into x and y flow in eighth pixels. The flight
controller reads the 1,980 flow bytes of a frame set over SPI after one interrupt per set.

The method is the image interpolation algorithm as described in "FPGA Implementation of an Optic
Flow Sensor using the Image Interpolation Algorithm" (Garratt, Lambert and Guillemette, ACRA 2009),
sections 3 and 4.1. Every width and rounding rule is fixed in the document "Data path arithmetic and
models", and the RTL follows the bit-exact model there exactly. Ports, registers and the SPI
protocol are in "Interface". Clocks, crossings and resets are in "Clock and reset plan".

Targets
-------

==================================  ====================================================
Item                                Target
==================================  ====================================================
Frame                               1024×768 active, 1268×784 pixel clocks, 50.3 frames/s
Pixel clock                         50 MHz, the camera clock returned at unknown phase
Grid                                15×11 patches of 64×64, origin (32, 32) by default
Flow                                x and y per patch, −64..+64 eighth pixels, 0x80 invalid
Flow per set                        1,980 bytes (6 × 165 × 2)
Set ready                           interrupt within 0.3 ms of the last camera's final active line
Host read                           all 1,980 bytes at 25 MHz end within 1 ms of that line
Accuracy                            bit-exact model within 1/8 pixel mean of the double model
Camera recovery                     back within two frame periods (39.8 ms), others untouched
Clocks                              100 MHz processing, 125 MHz memory, every clock met at grade 7
==================================  ====================================================

Data path
---------

Every chain carries one pixel per slot of two 100 MHz cycles. The pixel clock is the 50 MHz camera
clock returned, so the mean input rate equals the slot rate and the capture FIFO only absorbs phase
wander and drift within a line. Each line has 244 clocks of blanking in which it drains. No unit
stalls, and no unit needs a ready signal from the next.

Capture
~~~~~~~

D[9:0], LV and FV are registered in the I/O cells on the rising edge of the camera's pixel clock.
The unit checks the timing in pixel clocks against the geometry registers:

- the first line-valid rise of every frame at the same offset from the frame-valid rise as in the
  first frame after a start (fault 1 otherwise),
- a line-valid rise every LINE_TOTAL clocks within a frame,
- exactly ACT_W valid pixels per line and ACT_H lines per frame,
- a frame-valid rise every FRAME_LINES × LINE_TOTAL clocks,
- no line-valid outside frame-valid,
- a pixel clock that keeps running (a gap of 2 µs is a fault),
- enough vertical blanking for the filter and the frame-delay port (below).

No register holds the offset of the first line. Capture takes it from the first frame after a
start, which may begin its first line at any pixel clock from the frame-valid rise on, provided
that its ACT_H lines end while frame-valid is high and frame-valid falls before the next rise.
Any deviation is a fault, seen within one line (25 µs at full size). Pixels cross into clk_proc
through a dual-clock FIFO with Gray pointers. Capture starts at the first frame-valid rise after
reset. A faulty frame is never delivered short, because the fault resets the chain before the
next pixel is passed on.

A pixel is written into the FIFO only if the checks of its own pixel clock pass. After a fault
at the pins the read side of the FIFO therefore receives every pixel before the fault point and
none after it. The pixel on which the fault is seen is not written either, for example the extra
pixel of a long line, the first pixel of an early or extra line, or a pixel that comes with an
untimely frame-valid rise. A stopped pixel clock and short blanking are seen in clk_proc, where
reads stop once the fault is known.

Correction
~~~~~~~~~~

Black level is subtracted with a clamp at zero. Listed defective pixels are replaced by the mean of
their left and right neighbours in the same row, and a flat-field gain from a 33×25 grid at 32-pixel
pitch is applied by bilinear interpolation and one multiply. The defect list and the gain grid are
tables that can be written only while the chain is stopped. They keep their contents through every
reset, so a camera recovery does not lose them.

Filter and cut
~~~~~~~~~~~~~~

The 5×5 separable filter runs vertically and then horizontally with signed 8-bit coefficients.
Rows and columns outside the frame replicate the edge. The result is rounded, shifted right by
SHIFT and saturated to 0..255. The defaults (1, 4, 6, 4, 1 in both directions and a shift of 10)
give a binomial smoothing with unity gain from 10 to 8 bits. The output is two lines late, so the
filter produces the last two lines of a frame itself during vertical blanking, which takes
4 × ACT_W + 4 cycles after the frame's last pixel. A frame that starts earlier is a timing fault
of its camera. Allowing 8 cycles for the capture FIFO, the sensor must keep
FRAME_LINES − ACT_H ≥ ⌈(3 × ACT_W + 6) / LINE_TOTAL⌉ − 1 lines, which is 2 lines at full size
against the 16 the geometry has.

Frame delay and taps
~~~~~~~~~~~~~~~~~~~~

Each camera owns two frame buffers in SDRAM and uses them in ping-pong. The write side swaps at the
camera's frame start. The read side swaps at the frame's end, once the last row has been taken by
the controller, so the rows of the reference that are fetched during vertical blanking come from
the frame just written. One SDRAM row of 1 KiB holds one line, and line y of a buffer lies in bank
y mod 4.

The reference is read 8 lines ahead. Rows y−8..y+7 sit in a 16-line buffer and row y+8 arrives from
SDRAM while row y is processed. The taps are f0(x,y), f1 = f0(x+8,y), f2 = f0(x−8,y),
f3 = f0(x,y+8) and f4 = f0(x,y−8).

Each port talks to its SDRAM controller through one write and one read stream of 32-word bursts.
Every stream signal is registered on both sides of the boundary, because the ports sit with their
chains and the controllers sit at the SDRAM pins. The handshake rules and their cycle counts are in
"Frame-delay port".

A buffer is a valid reference only if its whole frame arrived with correct timing and every write
reached SDRAM. A refused write, a full write FIFO, an empty read FIFO when a tap is due, or a reset of
clk_mem or of the chain during the frame makes it invalid. The first frame after a settings commit,
a chain stop or any reset is marked fresh, and its flow is invalid, because its reference was
processed with other settings or was not captured at all.

Rows 0..7 of the reference are copied into the 16-line buffer in the vertical blanking, one word
every 5 cycles. A frame that starts before the copy is done has no reference and its flow is
invalid, counted as an overrun. The sensor must keep FRAME_LINES − ACT_H ≥
⌈(8 × ACT_W + 209) / LINE_TOTAL⌉ − 3 lines for the copy, which is 4 lines at full size and more
than the filter needs at every geometry with LINE_TOTAL up to 2.7 × ACT_W. The derivation is in
the frame delay notes (Vertical blanking).

Products and patch sums
~~~~~~~~~~~~~~~~~~~~~~~

For each pixel inside the grid, gx = f2 − f1, gy = f4 − f3 and gt = f − f0 are formed and the five
exact products gx², gx·gy, gt·gx, gy² and gt·gy are summed over the patch into A, B, C, D and E.
A and D take 28 bits unsigned, and B, C and E take 29 bits signed. No sum is truncated. A record
with the five sums leaves the unit when the patch's last pixel has been summed, so a row of patches
completes 128 cycles apart per patch.

Solver
~~~~~~

One solver serves the six chains round-robin. It forms det = AD − B², NX = CD − BE and NY = AE − BC
exactly and returns round(128·N/det), rounded half away from zero and clamped to ±64. A patch with
det below DET_MANT × 2^DET_EXP or equal to zero, a frame without a valid reference and a camera
that is not healthy all give 0x80 in both bytes. With the default origin the last patch row ends at
line 735, 32 lines before the final active line.

Frame sets
----------

Cameras run at arbitrary frame phase, because each one restarts its own timing after a recovery.
Each camera therefore keeps its own set index, and a camera that is joined is either in the
oldest open set O or in the set after it. The first post into a set starts a wave, and the age
of the last wave is measured against half a frame period, H = LINE_TOTAL × FRAME_LINES clk_proc
cycles.

- A camera that is joined writes each result into the bank of its set. When the solver writes the
  camera's last patch result of the frame, the camera posts: its present bit in that set is set and
  it moves on to the next set.
- A camera that is not joined (after power-up, a recovery, a stop, a RUN clear or an early post)
  has its results dropped. At its first post it joins the set after O if a joined camera has
  already posted into O, O itself if the last wave started less than H ago, and otherwise the set
  after O, starting a wave. Cameras whose first posts fall within H of each other are in one set,
  whatever their order, and a camera that comes back joins the set whose posts are nearest to its
  own.
- A camera leaves at its fault. From then on its results and posts are dropped until its chain
  has left reset again, so a frame cut by the fault posts nothing, even when the solver still
  delivers its last result.
- If a joined camera posts into the set after O while O is still open, that post is dropped and
  that camera alone leaves, to join again at its next post. This takes a camera whose post has
  moved ahead, for example by a settings commit, and only that camera loses frames.

O closes when no joined camera is still to post into it, and a camera is joined or O holds a
post. It then becomes the newest complete set, SET_SEQ advances, and SET_READY raises the
interrupt. A set whose cameras all leave therefore closes at once with the frames posted into
it. A set that closes with no camera present is dropped: it does not become the newest set,
SET_SEQ keeps its value and no interrupt is raised.

At power-up the wave age is saturated. The first camera to post joins set 1 and starts a wave,
set 0 closes empty and is dropped, and the other cameras whose first posts come within H join
set 1. When
RUN is cleared every chain is reset and every camera leaves. The open sets are dropped without
an interrupt, the newest set stays readable and the wave age saturates. When RUN is set again
the cameras join afresh as at power-up and the numbering continues. Geometry and grid are
written only while RUN is 0, so a set never holds flow of another grid.

The flow buffer has four banks: the bank that the host is reading, the newest complete set, the
oldest open set and the set after it. A bank is released when CS_N rises after the read. Bytes of a
camera that is absent from a set read 0x80.

We worked the repeated-recovery case through these rules. All cameras post together every 19.9 ms.
Camera 5 fails and comes back 0.2 ms before the others post set N. No camera has posted into N
and the last wave is 19.7 ms old, so camera 5 joins N+1 and starts a wave. It posts N+1 about
19.9 ms later, 0.2 ms before the others, and N+1 closes when the last of the others posts. If
camera 4 then comes back 0.2 ms before camera 5 posts, it joins in the same way. A camera that
comes back just after the others have posted finds a wave younger than H and joins N+1 with
them. The spread of posting times within one set stays below one frame period, so never more
than two sets are open and four banks are enough.

Latency
~~~~~~~

A set closes in the clock after its last camera posts or leaves, and the post is before that
camera's final active line (32 lines before it at the default origin). The interrupt therefore
comes before the 0.3 ms limit. A read of the whole set takes (4 + 1,980) × 8 × 40 ns = 635 µs at
25 MHz, so it ends within 1 ms of the final active line.

Settings
--------

Per-camera settings (black level, filter, shift, grid origin) are written to pending registers. The
host sets the camera's COMMIT bit, and all pending values are copied together at the next frame
start of that camera, never before. That frame is fresh, so its flow is invalid and the next
frame's flow is exact under the new settings. A commit with an illegal origin is refused. Geometry
registers can be written only while RUN is clear.

Resets
------

======================  ================================  =========================================
Domain                  Source                            Effect
======================  ================================  =========================================
Whole device            PLL lock lost                     every domain, asserted asynchronously and
                                                          released on its own clock
clk_proc                PROC_RESET bit                    chains, solver, registers to defaults,
                                                          flow banks empty, every stream FIFO reset,
                                                          IMU reader restarted at ID, derotation off
clk_mem                 MEM_RESET bit                     both SDRAMs precharged, refreshed and set
                                                          up again without the power-up wait, every
                                                          stream FIFO reset, frames in flight invalid
pclk[k]                 fault, CAM_RESTART, STOP          capture of camera k and its whole chain
spi_sck                 CS_N high                         shift logic only, a cut byte writes nothing
======================  ================================  =========================================

No port accepts a transfer while the logic behind it is in reset. A stream FIFO between clk_proc and
clk_mem is reset as a unit from either side by a handshake. The side that sees the reset first
holds its pointer at zero until the far side has acknowledged and let go, so stale words never
reach the far side. The ports of an SDRAM stay in reset until its controller is ready. Each stream
then restarts at its camera's next frame start, and that frame has no valid reference.

Only the whole-device reset makes the SDRAM controllers wait the 200 µs power-up time. After a
MEM_RESET the devices still have power, clock and mode, so the controllers close every open row
and refresh at once and are ready again about 1 µs after the write. The SDRAMs stay within their
data sheet through the reset, and the frames it cuts count no overrun and raise no MEM_ERROR.

Camera loss and recovery
------------------------

A camera is lost at its first timing fault, or when its pixel clock stops for 2 µs. The health logic
flags it (CAM_FAULT, CAM_HEALTH), holds its chain in reset and drains its streams. It then pulses
RESET_N, waits for the sensor to start, writes the sensor's soft reset, waits SOFT_WAIT for the
sensor to accept writes again, writes the host's sensor script over I2C and ends with a frame
restart, because a sensor fresh from reset streams its default geometry until the next frame
start. The camera is back when a full correct frame has been
captured. The same sequence starts every camera at the release of the clk_proc reset, so no host
write is needed for flow at the default geometry.

The RESET_N low time (100 µs), the wait before the first I2C access (3 ms, 150,000 clocks at
50 MHz) and the time after the soft reset in which the sensor NACKs writes (up to 1 ms, covered
by SOFT_WAIT) are assumed figures for the sensor class, not data-sheet values of the fitted part.

==========================================================  =========
Step                                                        Time
==========================================================  =========
Wait for the next attempt while the fault persists          ≤ 5 ms
Detection                                                   ≤ 25 µs
RESET_N low (RESET_WIDTH, assumed)                          0.10 ms
Wait after RESET_N (RESET_WAIT, assumed)                    3.00 ms
Soft reset, 32-write script, restart in fast mode           3.98 ms
Wait after the soft reset (SOFT_WAIT, assumed)              1.00 ms
First frame-valid after the restart                         ≤ 0.5 ms
One full frame (768 lines)                                  19.48 ms
Total                                                       ≤ 33.1 ms
==========================================================  =========

The total is 32.1 ms + SOFT_WAIT, 33.1 ms with the reset value. It stays within two frame periods
(39.8 ms) while SOFT_WAIT ≤ 39.8 − 32.1 = 7.7 ms, and SOFT_WAIT refuses writes above 7.6 ms, which
leaves 0.1 ms. An I2C write that the loss cuts ends within 26 µs and a cut read within 52 µs, both
inside the 100 µs RESET_N pulse, so neither adds anything. RESET_WAIT and SOFT_WAIT share the
headroom. With a 32-write script the recovery stays within 39.8 ms while RESET_WAIT + SOFT_WAIT ≤
10.7 ms, so RESET_WAIT may grow to 9.7 ms with the reset value of SOFT_WAIT, and the 7.6 ms limit
holds only with RESET_WAIT at its reset value. An attempt now lasts about 8.1 ms with a 32-write
script and 5.3 ms with the default script, longer than the 5 ms retry period. The period still runs
from the start of an attempt, and an attempt that fails after it has run out is followed at once,
so attempts never overlap and the wait for the next one stays within 5 ms. Only a failure on the
bus ends an attempt inside the period, and then the wait is under 2 ms. The camera's flow is valid
again from the frame after, which is the first with a valid reference. The other five chains, their
streams and the frame sets run on untouched.

Configuration flash and field update
------------------------------------

The device always starts master-SPI configuration at flash address 0, and its dual-boot fallback
loads the golden image when the image there fails. The update image therefore lives at address 0
and the golden image, with its fallback pointer, sits above it in a protected region. The flash
engine refuses any erase or program inside the golden region and flags it. An update erases the
first sector first and programs it last, after the read-back of the rest, so an update cut at any
point leaves no valid image at address 0 and the device boots the golden image. Reconfiguration is
by PROGRAMN from the host or a power cycle, outside the 225 user pins. The exact layout follows the
dual-boot section of "ECP5 and ECP5-5G sysCONFIG Usage Guide". The fallback itself cannot be
simulated.

Field upgrade
-------------

Release 2.0 removes the flow that the sensor's own rotation causes and adds a confidence to every
patch. An IMU reader in the host unit reads the gyro of a MEMS IMU on the five reserved IMU pins
and integrates the three rates on a fixed clk_proc tick into three angles. At each camera's frame
start the solver forms that camera's rotation over its last frame interval. For every patch it
subtracts the rotational flow of a pinhole camera, corrected for the rolling shutter, from the raw
flow before rounding, and grades the determinant into a two-bit confidence. The pins, clocks and
floorplan regions of 1.0 stay as they are. Derotation is off after reset, and then the flow and
header are exactly those of 1.0.

================================  ==========================================================
Item                              Target
================================  ==========================================================
Rotational term                   bit-exact term within 1/16 pixel of the exact pinhole field
                                  at every patch centre, rotational flow up to 4 pixels
Derotated flow                    bit-exact model within 1/8 pixel mean of the double model,
                                  pure rotation about each axis and all three, constant rate
                                  and rate ramp, scenes warped row by row
RTL                               exact against the bit-exact model with the IMU turning
Compatibility                     DEROT_EN = 0 gives exactly the 1.0 flow and header
Host read                         header, flow and confidence (2,232 bytes) in 715.5 µs at
                                  25 MHz
Solver throughput                 one patch per 20 cycles, six cameras in phase
Size                              solver and host units each at most 10% above 1.0 in
                                  LUT4 + 2 × CCU2C, no new DP16KD or MULT18X18D
Clocks                            every clock met at grade 7, as 1.0
================================  ==========================================================

The size baselines are the units synthesized alone with ``synth_ecp5 -nowidelut`` on 1.0: the
solver has 1,588 LUT4 and 287 CCU2C (2,162 LUT equivalents) and may reach 2,378, the host has
3,189 LUT4 and 324 CCU2C (3,837) and may reach 4,220. A TRELLIS_DPR16X4 takes six LUT sites (its
two RAM slices and the write-port slice), which is how the 2.0 figures are restated in the unit
size record. The
host gets no multiplier, so every product of the upgrade runs on the solver's eight existing
MULT18X18D, which the 990 patches of a set leave idle most of the time.

IMU reader
~~~~~~~~~~

The IMU is an assumed part class, not a fitted part: a 6-axis MEMS IMU with an ICM-42688-like
register map, SPI mode 0 at up to 10 MHz, a 16-bit gyro at ±2,000 °/s (16.4 LSB per °/s), an
output rate of 8 kHz and a data-ready pulse on ``imu_int``. The reader (``ofs_imu``) is an SPI
master at clk_proc / 10, most significant bit first. A register read sends 0x80 | register and
clocks in bytes with MOSI low while the IMU increments the address. A register write sends the
register with bit 7 clear and then the value.

======== =====================================================================================
State    Action
======== =====================================================================================
OFF      IMU_CTRL.EN = 0. SCK low, CS_N high, MOSI low
ID       One byte read from IMU_ID_REG. SCRIPT if it equals IMU_ID_VALUE, otherwise ABSENT
SCRIPT   IMU script entries 0 to IMU_SCRIPT_LEN − 1 written in order (values above 32 act as
         32), each followed by its wait in microseconds, counted from CS_N rising
RUN      One sample burst at every rising edge of the synchronized ``imu_int``
ABSENT   Wait IMU_RETRY microseconds, then ID
LOST     Wait IMU_RETRY microseconds, then ID
======== =====================================================================================

IMU_SCRIPT_LEN is read before every entry. A value written at or below the entries already
written ends the script after the entry under way and its wait.

EN resets to 1, so the reader starts at ID at every release of the clk_proc reset. Writing 1 to
IMU_CTRL.RETRY restarts it at ID from any state but OFF, and a transfer under way is cut with
CS_N high in the next cycle. Between transfers CS_N stays high for at least 500 ns.

A sample burst reads nine bytes from IMU_DATA_REG. Bytes 0 to 5 are the gyro X, Y and Z rates,
each 16-bit two's complement, high byte first. Bytes 6 and 7 are ignored and byte 8 is the
check byte. The sample is accepted if byte 8 AND IMU_CHECK_MASK equals IMU_CHECK_VALUE, and then
the three held rates are replaced together in one cycle. Otherwise the reader goes to LOST and
the held rates stay. With the assumed register map the burst runs from GYRO_DATA_X1 (0x25) to
INT_STATUS (0x2D), whose DATA_RDY bit 3 was set by the data-ready being answered and whose bit 7
reads 0. Mask 0x88 and value 0x08 therefore reject a data line stuck low (0x00) or high (0xFF).
The rate bytes alone would not, because they read as 0 or −1 LSB, a plausible rate.

- A data-ready edge that arrives during a burst is kept, one deep, and served after it.
- No data-ready edge for IMU_TIMEOUT microseconds, counted from entering RUN and restarted at
  every edge, is a loss. The reset value of 500 µs is four sample periods.
- A sample with any axis at −32768 or +32767 sets SATURATED and is held. The next accepted
  sample with no axis at full scale clears it, and so does leaving RUN.
- ``imu_ok`` is high in RUN once a sample has been accepted there, unless SATURATED is set.
- IMU_FAULT is raised when the reader enters ABSENT or LOST and when SATURATED rises, IMU_BACK
  when ``imu_ok`` rises.

A burst is ten bytes at 10 MHz, 8.1 µs with the CS_N lead and lag, so the bus is busy for 6.5%
of the 125 µs sample period. The default script below takes 46.0 ms, almost all of it in the
waits after the soft reset and after the gyro is turned on, so ``imu_ok`` rises about 46.1 ms
after the reset release. An IMU that is lost and answers again is back about 56 ms after the
loss is seen, 10 ms of retry wait and the same start.

Default IMU script (IMU_SCRIPT_LEN = 5), for the assumed register map. Its first write is the
IMU's soft reset, so a start after a cut transfer or an earlier configuration begins from a
known state.

===== ======== ====== ========== ==========================================================
Entry Register Value  Wait (µs)  Meaning (assumed part)
===== ======== ====== ========== ==========================================================
0     0x11     0x01   1,000      DEVICE_CONFIG, soft reset
1     0x4F     0x03   0          GYRO_CONFIG0, ±2,000 °/s, 8 kHz
2     0x14     0x03   0          INT_CONFIG, INT1 pulsed, push-pull, active high
3     0x65     0x08   0          INT_SOURCE0, data ready on INT1
4     0x4E     0x0C   45,000     PWR_MGMT0, gyro in low-noise mode, start-up wait
===== ======== ====== ========== ==========================================================

The assumed part answers WHO_AM_I (0x75) with 0x47, holds GYRO_DATA_X1 to GYRO_DATA_Z0 at 0x25
to 0x2A and a timestamp at 0x2B and 0x2C, and clears DATA_RDY when INT_STATUS is read.

Angle integration
~~~~~~~~~~~~~~~~~

The reader adds each held rate, sign-extended, to a 32-bit modular angle once per tick and
counts ticks in 16 bits. A tick is due every max(IMU_TICK, 512) clk_proc cycles from a
free-running prescaler. The angle is thus the integral of the held rate over our own clock, so
the IMU's rate tolerance does not enter and no multiplier is needed. The bias is not applied
here.

- With IMU_TICK = 1400 (14 µs) and 16.4 LSB per °/s one angle unit is 2^−26 rad to within
  0.014%. For another sensitivity S in LSB per °/s, IMU_TICK = round(2^−26 × S × 180/π × 10^8).
  The register also absorbs a scale error of the gyro that is common to the three axes.
- A regular interval has at most 4,095 ticks (57.3 ms at 1400, 21.0 ms at the 512 floor, both
  above the 19.9 ms frame period). At full scale an axis moves 1.3 × 10^8 units in it, far
  inside the ±2^31 that a 32-bit modular difference resolves.
- No tick is applied in a cycle with a frame start or while the solver holds the reader
  (``imu_hold``). A tick that falls due then is applied in the first cycle free of both that
  follows a cycle free of both. A hold,
  with any frame start that joins it to the next, stays below 512 cycles, and ticks are at least
  512 apart, so at most one tick waits. The angles and the tick count always move together.
- A sample that arrives while a tick waits or is being applied is held back until the tick is
  applied, so a tick always adds the rate held when it fell due.

Rotation of a camera
~~~~~~~~~~~~~~~~~~~~

At every frame start of camera k the solver takes a snapshot of the three angles, the tick
count and the active upgrade settings as they stand in that cycle, and of the camera's active
origin one cycle later. It holds the reader and the upgrade commit from the next cycle until the
rotation of every camera that started a frame has been formed, at most 400 cycles after the last
frame start. Cameras that start in the same or nearby cycles are formed in any order, each from
its own snapshot.

The interval that ends at this frame start is regular if the camera has had a frame start since
the solver was reset, its chain was not held in reset in any cycle of the interval, and it
spans T = 1 to 4,095 ticks (tick difference mod 2^16). The frame-start cycle itself is the last
cycle of the interval. For a regular interval and each body axis:

- the angle difference, less BIAS × T / 16 with BIAS the camera's latched bias in 1/16 LSB,
  gives the rotation in angle units,
- shifted right by 8 it is ρ in units of 2^−18 rad.

MOUNT_k maps (ρX, ρY, ρZ) to (a, b, c) about the camera's x, y and z axes by a signed axis
permutation. The interval is good if it is regular, ``imu_ok`` was high in every cycle of it and
a, b and c each lie within ±2^15 units (0.125 rad, 360 °/s at the full-size frame rate).

The frame is derotated if DEROT_EN was set at its frame start, this interval and the previous
one of the same camera are both good, and the change D of each angle between the two lies within
±2^15. Otherwise its flow is raw, as in 1.0. The record of the frame holds the derotated flag,
the rotation r0 = (a, b, c), D, the thresholds, the lens and shutter settings and the origin,
and serves every patch of that frame.

Because each camera subtracts its own latched bias times its own measured interval, a bias
change never splits an interval. The new value applies to the whole interval that ends at each
camera's next frame start, whatever the phases of the cameras.

The two-interval rule delays derotation after any break. After the solver reset, a camera
recovery or an IMU loss, the camera's flow stays raw until two good intervals in a row have
passed, and the frame that starts at the end of the second is the first derotated one. After a
recovery the first frame is invalid (no reference), the second is valid and raw, and the third
is derotated.

Default directions of the six cameras, with body axes X forward, Y left and Z up:

======== =========== ===== ===== ===== ==========================================
Camera   Faces       a     b     c     Image x right, y down
======== =========== ===== ===== ===== ==========================================
0        front       −Y    −Z    +X    right, down
1        right       −X    −Z    −Y    back, down
2        back        +Y    −Z    −X    left, down
3        left        +X    −Z    +Y    front, down
4        up          −Y    +X    +Z    right, front
5        down        −Y    −X    −Z    right, back
======== =========== ===== ===== ===== ==========================================

Rolling shutter
~~~~~~~~~~~~~~~

Patch row j of both frames is captured t_j after their frame starts, so the rotation that it
sees is θ(t_N + t_j) − θ(t_N−1 + t_j), not the frame-start difference. Patch row j uses
r0 + κ_j D, which is exact for constant angular acceleration and needs only the camera's
previous rotation. κ_j = t_j / T is the centre line of the patch row, OY + 64 j + 31.5, over
FRAME_LINES. SHUTTER = round(2^21 / FRAME_LINES) scales twice the centre line to κ in units of
2^−16. The host writes SHUTTER with the geometry (2675 for 784 lines) and 0 for a global-shutter
sensor. Without the row term, a turn entry at 500 °/s² would leave the bottom patch row
(line 703.5, 17.8 ms after frame start) 3.1 mrad off, 1.6 pixels at the centre column.

Rotational flow
~~~~~~~~~~~~~~~

Flow is the displacement of image content from the previous frame to the current one, x right
and y down, as in 1.0. A camera that rotates by (a, b, c) about its own axes (right-handed) in a
static scene moves a static point P by −ω × P, so content at (x, y) moves by

  u = (xy/F) a − (F + x²/F) b + y c

  v = (F + y²/F) a − (xy/F) b − x c

with x and y in pixels from the principal point and F the focal length in pixels. A pure
rotation maps the scene by K R K⁻¹ whatever its depth, so the model checks these signs against
a homography-warped scene.

- The patch centre is x = OX + 64 c + 31.5 − CX2 / 2 and y = OY + 64 j + 31.5 − CY2 / 2 for
  patch column c and row j, with the principal point CX2, CY2 in half pixels.
- F is FOCAL, and the host writes FOCAL_RECIP = round(2^23 / FOCAL), so the solver divides by
  nothing. The default lens is assumed: 90° horizontal field, F = 512, centre (511.5, 383.5).
- The term is formed in 1/64 pixel on the solver's existing multipliers, every product within
  18 × 18 bits. The fixed-point steps and widths are in "Data path arithmetic and models". A
  term outside its range (±512 pixels) is an overflow.

Result of a patch
~~~~~~~~~~~~~~~~~

The divider now returns three fraction bits below the 1.0 quotient, 9 restoring steps instead
of 6, which is the raw flow in 1/64 pixel. The rotational term is subtracted there, and the
difference is rounded to eighth pixels, half away from zero. The 1.0 value is the same quotient
with the fraction bits dropped, so the raw path is unchanged.

======================================================= ===================== ==============
Case                                                    Flow                  Confidence
======================================================= ===================== ==============
invalid as in 1.0 (reference, health, det)              0x80                  0
not derotated                                           1.0 value             from det
derotated, raw result at the clamp (rounds to ±64)      0x80                  0
derotated, rotational term overflow                     0x80                  0
derotated, result beyond ±64 eighth pixels              0x80                  0
derotated, otherwise                                    derotated value       from det
======================================================= ===================== ==============

A raw result at the clamp gives the invalid code once derotated, even with no rotation, because
it is no longer a measurement.

With six cameras in phase the solver receives six patches every 128 cycles for a whole patch row,
21.3 cycles per patch. The divider takes 9 steps of two cycles and two cycles more, 20 cycles per
patch, against 14 in 1.0. The per-patch derotation work overlaps the divider, and the two-deep
patch queues at the chains must never overflow.

Confidence
~~~~~~~~~~

The confidence counts how many of the thresholds CONF_T1, CONF_T2 and CONF_T3 (6 bits each,
36, 40 and 44 after reset) floor(log2(det)) reaches, so it is 0 to 3. With the default DET_MIN
of 2^32 every valid patch has floor(log2(det)) ≥ 32. An invalid patch has confidence 0. The
confidence is given whether or not the frame is derotated, with the thresholds that were active
at the frame's start.

It is stored in the two spare bits of each flow RAM word, so it needs no new block RAM. Four
bits would need 15,840 bits against the 10,368 spare bits of the four blocks, hence two. The
host reads it after the flow, four patches to a byte in patch order, from the same latched set.
Header, flow and confidence are 4 + 1,980 + 248 = 2,232 bytes, and with the command bytes the
read takes (4 + 2,232) × 8 × 40 ns = 715.5 µs at 25 MHz, within 1 ms of the last camera's final
active line. The layout is in "Interface".

Upgrade settings
~~~~~~~~~~~~~~~~

Derotation enable, thresholds, lens, shutter, bias and mounts are held as a pending copy that
the host writes and an active copy that drives the solver. Writing UPGRADE_COMMIT copies all of
them in one cycle, the first at or after the write in which no frame start and no rotation is
under way. Each camera sees the new values from its next frame start, never inside a frame. Because
only a commit copies, a multi-byte setting is never half active. An upgrade commit does not make
a frame fresh, so the flow stays valid through it.

Compatibility
~~~~~~~~~~~~~

DEROT_EN is 0 after reset. While it is 0 every frame is raw, whatever the IMU does, and the flow
bytes and the header at 0x7FFC to 0x7FFF are exactly those of 1.0, so the 1.0 scenario list runs
unchanged against 2.0. A host written for 1.0 gets the 1.0 flow after the update and does not
derotate twice. What such a host can tell apart is VERSION, the new registers (0 in 1.0), the
confidence bytes after the flow (0 in 1.0) and the running IMU pins. The longer divider delays
the last result of a set by about 36 cycles with six cameras in phase.

With derotation on and the sensor at rest, a raw result at the clamp becomes invalid, so
scenarios that run derotation take their expected results from the model.

VERSION reads 0x03 in 2.0 and 0x02 in 1.0. The register map, read format and power-up behaviour
of 1.0 are kept. The flash engine is unchanged, so the 1.0 image in the field writes the 2.0
update and 2.0 can write its successor. The factory flash holds the 1.0 bitstream, rebuilt from
its release commit, as the golden image.

Flight-controller integration
-----------------------------

Release 2.1 serves a flight controller that fuses the flow with its own state. Such a controller
must know when each camera's frames were taken, because the six cameras run at independent
phases up to a frame period apart, and it must be able to follow the light with each sensor's
exposure and gain while the cameras run. The release adds a microsecond time base, a record per
camera in every set with the frame's start time and exposure statistics, exposure and gain
control, and general access to each sensor's registers. It also adds a wait after the sensor's
soft reset and fixes the IMU time-out compare. The pins, PLL settings and floorplan rectangles of
1.0 stay as they are, and closure is that of 2.0.

================================  ==========================================================
Item                              Target
================================  ==========================================================
Time base                         32-bit microsecond count, captured at every frame start, set
                                  close and CS_N fall
Frame record                      16 bytes per camera and set, for the frame whose flow is in
                                  the set
Host read                         header, flow, confidence and records (2,340 bytes) in
                                  750.1 µs at 25 MHz
Exposure and gain                 written while the camera runs, the flow of every frame they
                                  can reach marked invalid
Sensor access                     one register write or read per request, in I2C fast mode
Camera recovery                   back within two frame periods (39.8 ms) with SOFT_WAIT and an
                                  access cut by the loss
Size                              host and health units each at most 10% above 2.0, statistics
                                  at most 120 LUT equivalents per chain, one new DP16KD in the
                                  host, no new MULT18X18D
Clocks                            every clock met at grade 7, as 2.0
================================  ==========================================================

The size baselines are the units of release 2.0 synthesized alone with ``synth_ecp5
-nowidelut``, counted as LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4. The host has 3,907 LUT
equivalents (3,715 from LUT4 and CCU2C and 32 DPR16X4) and may reach 4,297. The health unit has
2,616 (1,816 LUT4 and 400 CCU2C) and may reach 2,877. The statistics of a chain take no block RAM
and no multiplier. The sizes as built are in runs/unit_size.md and in the chain's frame record
notes (Size), and the allowances that are missed are in Known issues (Missed targets).

Time base
~~~~~~~~~

The host keeps a free-running 32-bit microsecond counter ``time_us`` in clk_proc. A prescaler
counts 0 to 99 from the first cycle after the release of the clk_proc reset. The counter is 0 in
that cycle and increments at the end of every cycle in which the prescaler is 99, so in cycle c
after the release (c = 0 is the first) it holds floor(c / 100) mod 2^32. It wraps after
71.6 minutes. The device reset and PROC_RESET restart it at 0.

Three events take the value of ``time_us`` in their own cycle, all 32 bits from that one cycle:

- the frame start of camera k, in the cycle of the ``cam_sof[k]`` pulse,
- the close of a set, in the cycle in which it becomes the newest set with SET_READY (a dropped
  set gets no time). The close does not wait for the set's records, so SET_READY follows the
  last post as in 2.0,
- the CS_N fall of an SPI transfer, in the clk_proc cycle in which the host's CS_N synchronizer
  first shows CS_N low, 2 to 3 cycles after the pin. This capture (CS_TIME) is held until the
  next fall and can be read within the same transfer.

A controller that reads CS_TIME in the transfer it timed relates its own clock to ``time_us``
to within 1 µs from one transfer, without a pin. A fall in the counter's carry cycle gives the
count of that cycle, never a mixture of two. A CS_N fall and a set close in the same or
neighbouring cycles each keep their own time.

Frame records
~~~~~~~~~~~~~

Every set carries a record of 16 bytes per camera. It holds the frame's start time, the
interval from the camera's previous frame start and three exposure statistics. The layout is in
"Interface".

The record of camera k in a set belongs to the frame whose flow camera k contributed to that
set. That holds whatever happens between the frame's last patch row and the set's close, such as
a frame start of the same camera, a recovery, a commit or an exposure write. The records of a
camera whose present bit is 0 read 0.

- START is the frame start time. INTERVAL is START less the camera's previous frame start
  (mod 2^32) in microseconds, saturating at 0xFFFF, and 0xFFFF if the camera had no frame start
  since its chain reset.
- A set that closes in the cycle of a frame start has a SET_TIME equal to that START, and that
  frame start belongs to the camera's next record.
- The records are double-buffered with the flow, one copy per bank, so a read latches them with
  the flow. The flow RAM's 34 spare words per bank are too few for 96 bytes, so the records take
  one new DP16KD in the host, the only new block RAM.
- The host copies a camera's record from its chain at the post and writes the set's SET_TIME
  after the close, so these writes can trail SET_READY by a few tens of cycles. A read never
  latches a set before they are done, and one that starts meanwhile gets the previous set
  (Interface, Flow window).

Exposure statistics
~~~~~~~~~~~~~~~~~~~

The statistics are taken over the grid pixels, the 64 GRID_COLS × 64 GRID_ROWS pixels from
(ORIGIN_X, ORIGIN_Y) with the frame's active origin and grid. These are exactly the pixels that
the patch sums use, at most 675,840 of them.

- SUM is the sum of the 8-bit intensity over the grid pixels. The intensity is the filtered and
  cut value that the patch sums use for the current frame. The sum stays below 2^28.
- CLIPPED counts the grid pixels whose raw 10-bit value, as captured at the pins before any
  correction, is at or above CLIP. CLIP is a per-camera register (reset 1023, 10 bits) latched at
  the frame start.
- DARK counts the grid pixels whose 8-bit intensity is 0.

Both counts stay below 2^20. The statistics are those of the frame whether its flow is valid or
not. Clipping is counted on the raw value because black level and gain move a clipped pixel
well below 255 after the cut. With a black level of 42 at unity gain a clipped 1023 becomes 981
and then 245, so a count at 255 would miss a blown-out centre.

Host read
~~~~~~~~~

A host written for 2.1 reads 16 + 1,980 + 248 + 96 = 2,340 data bytes from 0x7FF0. With the
command, address and dummy bytes that is 2,344 × 8 × 40 ns = 750.1 µs at 25 MHz. The last camera
posts about 32 lines (811 µs) before its final active line at the default origin, so the read
still ends within 1 ms of that line, and before it if the host begins within 60 µs of the
interrupt.

Exposure and gain
~~~~~~~~~~~~~~~~~

Each camera has an EXPOSURE and a GAIN register. A write requests one I2C write of the value to
the sensor register named by EXPOSURE_REG or GAIN_REG. The register defaults and units are
figures of the assumed sensor class. The exposure goes to the coarse integration time (0x3012,
assumed) in lines of 25.36 µs at full size, and the gain to the global gain (0x305E, assumed),
where code 16 is unity (assumed). A write that completes during frame N takes effect from frame
N + 1 (assumed).

A request is accepted only while the camera is joined, not lost and not recovering. An exposure
is also refused above EXPOSURE_MAX, whose reset value 783 (FRAME_LINES − 1, assumed) keeps the
sensor's frame length. On the assumed class a longer integration time stretches the frame,
capture then declares the camera lost, and a host that wrote the exposure again after the
return would lose the camera again at every attempt. A refused request sets REFUSED, leaves the
register as it was and sends nothing to the sensor. The last accepted value is the one the
sensor ends with, and values accepted in quick succession may skip the ones in between. The
rules at the registers are in "Interface" (Sensor requests).

A change of exposure or gain changes every pixel between two frames, and the method reads it as
motion. On a patch at level 116 with a slope of 0.5 level per pixel and a texture RMS of 0.5, a
5% step gives about 5.8 pixels of flow with an unchanged determinant. A new exposure also moves
the exposure centre, which the derotation timing takes as fixed. The flow of the frames that a
write can reach is therefore invalid:

- When an exposure or gain transfer ends on the bus, with ACK or NACK, the camera's next
  EXP_FRAMES frame starts (reset 2) are marked. Each marked frame is made fresh, with flow 0x80
  exactly as the first frame after a COMMIT, and its EXPOSED bit is set in the set that takes its
  flow. The cases at the edges (an end at a frame start, a new end, a loss) are in "Interface"
  (Sensor requests).
- The default of two frames covers a rolling shutter. The first rows of frame N + 1 start their
  integration during frame N, so frame N + 1 can be partly at the old exposure, and the flow of
  frame N + 2 is taken against it.
- A commit and an exposure write act independently. A frame can be fresh for both reasons, and
  EXPOSED is set only for the exposure marking.

A recovery drops the exposure and gain requests that are pending or under way, and keeps the
last accepted values. A transfer that ends in the cycle of the loss counts as dropped and marks
no frames. The sensor restarts with its script's own exposure, so a long exposure never delays
the first frame after a restart. Once the camera is back the health unit writes the last
accepted exposure and then the last accepted gain (about 0.24 ms for both), each only if one was
accepted since the clk_proc reset, and their ends mark frames as above. The recovery target is
still measured to the camera's return.

A general write can reach the sensor's timing registers and make the camera fault and recover,
and a general write of the exposure register marks no frames. Both are the host's
responsibility.

Sensor access
~~~~~~~~~~~~~

Each camera block holds a general access to its sensor, with a register address, a 16-bit
value, a control register (write and read requests, busy, done, NACK, refused, aborted) and the
result of the last read. The camera's own I2C master performs the access in fast mode, with SCL
at 398.4 kHz. A write takes 116.9 µs and a read 142.1 µs (health unit notes, I2C bus). An access is accepted under the same
conditions as an exposure write, and also needs no access of the camera to be busy and only one
request bit set.

When several requests of one camera wait, the health unit serves the exposure first, then the
gain, then the access, each as a whole transfer, and only a recovery cuts a transfer. A recovery
cuts an access under way at the next byte boundary, as it cuts a recovery write, and the access
ends aborted. A pending access ends aborted without a transfer (health unit notes, Run-time
transfers).

Soft-reset wait
~~~~~~~~~~~~~~~

A sensor that NACKs writes for some time after its soft reset fails the script on every
attempt and never returns. Each camera therefore has SOFT_WAIT, the time in microseconds between
the end of the soft-reset write and the next write of an attempt, the first script write or,
with SCRIPT_LEN at 0, the restart write. It is taken at the start of the attempt, like
RESET_WIDTH and RESET_WAIT. A SOFT_WAIT of 0 waits only for the next microsecond tick, at most
1 µs. SOFT_WAIT resets to 1000 µs, because the assumed class NACKs for up to 1 ms after its soft
reset, and a write above 7600 is refused. The budget behind the limit is in the recovery table
above.

SOFT_WAIT is the one new register whose reset value changes the behaviour of 2.0. Every recovery
and the power-up start take SOFT_WAIT longer. A zero default would keep 2.0 timing, but a host
written for 2.0 never writes the register and would keep the fault.

IMU time-out
~~~~~~~~~~~~

IMU_TIMEOUT and IMU_RETRY are compared with their running microsecond count as reached or passed
(count ≥ setting), so a value written below the count already reached takes effect at once. In
2.0 the compare was for equality, and such a value took effect only after the count wrapped.

Resets in 2.1
~~~~~~~~~~~~~

==================== ===========================================================================
Reset                Effect on the new state
==================== ===========================================================================
clk_proc             ``time_us`` restarts at 0 and CS_TIME reads 0. The banks are absent, so
                     records, SET_TIME and EXPOSED read 0. Every new register returns to its
                     reset value, requests and counts of marked frames are dropped, and EXP_SET and
                     GAIN_SET clear, so the power-up start rewrites no exposure or gain. A
                     transfer under way stops at once with both I2C lines released, as in 2.0
clk_mem              none
chain of camera k    A loss, STOP or RUN clear restarts the chain's statistics and INTERVAL, so
                     the first INTERVAL after it is 0xFFFF. The held record of the last posted
                     frame is kept, so the host still copies it after a loss that follows the
                     post. A loss also clears the camera's count of marked frames and ends or
                     drops its requests as described above
spi_sck (CS_N high)  shift logic only, as 2.0. A cut byte writes nothing, so a 2-byte register
                     whose high byte is cut keeps its value
==================== ===========================================================================

No port accepts an access while the logic behind it is in reset. A clk_proc reset makes the SPI
slave ignore every byte up to the end of the transfer under way, and the next transfer is
decoded from its first byte. A request for a camera that is lost, recovering or not joined is
refused, and after any clk_proc reset no camera is joined until its first post.

Compatibility with 2.0
~~~~~~~~~~~~~~~~~~~~~~

VERSION reads 0x04 in 2.1 (0x03 in 2.0). Every new register except SOFT_WAIT resets to the
behaviour of 2.0. No exposure or gain write reaches a sensor until the host requests one, and
the statistics and records are read-only additions. The new header bytes lie below 0x7FFC and
the records after the confidence, so a host written for 2.0 that reads from 0x7FFC gets exactly
the 2.0 bytes. Two timings differ from 2.0. Every recovery and the power-up start take SOFT_WAIT
longer, and CAM_FAULT and ``cam_leave`` come one clk_proc cycle later, because the health unit
registers the chains' status before its sequencers. The 2.0 scenarios carry the longer recovery
in their budgets.

The flash engine's RTL stays that of 1.0 up to release 2.1. Release 2.2 sets FL_STATUS DONE in
the clock in which BUSY clears and changes nothing else of the engine, so its commands and
flash transfers are those of 1.0. Every earlier image writes the 2.2 update, and the factory
flash keeps the 1.0 bitstream as its golden image.

I/O timing
==========

Every external interface of the sensor has a budget below. nextpnr does not time paths that
start or end at a pin, so these budgets are the only check of the pins, and every figure that
comes from a document rather than from the design is marked in the Source column. Delays in
the FPGA come from the Project Trellis timing database for speed grade 7 (cells IOLOGIC and
PIO), which is also the model nextpnr uses. Where the database gives a spread we use its
smallest value for minimum delays and its largest for maximum delays.

FPGA figures used by every budget:

================================================ ============== ====================================
Path                                             Delay (ns)     Source
================================================ ============== ====================================
IOLOGIC output register, clock to pad driver     1.109          Trellis timing database, IOLOGIC OREG
IOLOGIC tristate register, clock to pad driver   0.898          Trellis timing database, IOLOGIC TSREG
ODDRX1F, clock to pad driver                     0.861..0.865   Trellis timing database, IOLOGIC ODDRX1F
LVCMOS33 output buffer                           1.903..2.433   Trellis timing database, PIO LVCMOS33
LVCMOS33 output enable to pad                    2.158..2.783   Trellis timing database, PIO LVCMOS33
LVCMOS33 input buffer                            0.956..1.055   Trellis timing database, PIO LVCMOS33
LVCMOS18 input buffer                            1.228..1.352   Trellis timing database, PIO LVCMOS18
IOLOGIC input register setup / hold              0.378 / 0.285  Trellis timing database, IOLOGIC IREG
Skew and jitter between two PLL outputs at       +-0.4          assumed
IOLOGIC (clk_mem against clk_mem_fwd)
Ball to IOLOGIC clock through a PCLKT pin        2.5..5.0       assumed
================================================ ============== ====================================

The two assumed FPGA figures are not published in the documents we could reach, and nextpnr
gives the global network zero delay. The skew figure covers two primary clocks of one PLL on
identical global paths plus output jitter. On the routed stub top both PLL outputs reach their
DCC in 0.150 ns. The insertion figure covers the input buffer above, the dedicated PCLK route
and the global network, and the camera budget tolerates twice its upper end.

SDRAM
-----

Both devices are timed alike. Every SDRAM pin has its register in IOLOGIC on clk_mem, and the
SDRAM clock pin is driven by an ODDRX1F on clk_mem_fwd with D0 = 1 and D1 = 0, so the SDRAM
sees a copy of clk_mem_fwd delayed by the ODDRX1F and the output buffer. Time 0 is a rising
clk_mem edge at IOLOGIC and p is the clk_mem_fwd phase in nanoseconds (p = 4.0 at 180 degrees).

SDRAM and board figures:

================================ ============ ==========================================================
Figure                           Value (ns)   Source
================================ ============ ==========================================================
tIS command, address, DQ setup   1.5          AS4C4M32SA data sheet, Electrical Characteristics and Recommended A.C. Operating Conditions, grade -7
tIH hold                         0.8          same
tAC access from CLK, CL = 3      5.4 max      same
tOH output hold                  2.5 min      same
tHZ output high impedance        5.4 max      same
flight time per net              0.2..0.4     assumed (25 to 60 mm of trace)
clock to signal flight mismatch  +-0.1        assumed (length-matched group)
================================ ============ ==========================================================

The ISSI IS42S32400A data sheet (AC Electrical Characteristics, grade -7) gives the same tAC,
tOH, setup and hold for its 4M x 32 part, so either device fits the budget.

Derived launch times at the pins:

- command, address, DQM and write data: 3.012..3.542 after the clk_mem edge,
- first write word when the drivers turn on in the same cycle: 3.056..3.681,
- SDRAM clock: p + 2.764..p + 3.298.

Command and write data are sampled at the first SDRAM clock edge after they are launched.
With CL = 3 the first word of a READ sampled at SDRAM edge T0 is valid from tAC after T2 until
tOH after T3, which is how the data sheet's read diagram draws tAC and tOH. For a READ launched at
clk_mem edge 0 the word therefore reaches the IOLOGIC input register between p + 26.553 and
p + 30.620 (tAC, tOH, two flights and the input buffer). It is captured on clk_mem edge 4
(32 ns), so the capture cycle is four clk_mem cycles after the edge that launches the READ from
the IOLOGIC register (READ_CAPTURE = 4 in the controller). Each later word of the burst follows
one cycle later.

Slack at each phase in degrees, after the clock uncertainty and flight mismatch:

==================================== ====== ======== ======== ====== ======
Check (slack in ns)                  157.5  168.75   180      191.25 202.5
==================================== ====== ======== ======== ====== ======
command setup at SDRAM (p - 2.778)   0.72   0.97     1.22     1.47   1.72
command hold at SDRAM (6.414 - p)    2.91   2.66     2.41     2.16   1.91
first write word setup (p - 2.917)   0.58   **0.83** 1.08     1.33   1.58
read setup at edge 4 (4.669 - p)     1.17   0.92     **0.67** 0.42   0.17
read hold at edge 4 (p - 2.065)      1.44   1.69     1.94     2.19   2.44
smallest slack                       0.58   0.83     0.67     0.42   0.17
==================================== ====== ======== ======== ====== ======

- We recommend a forwarded-clock phase of 168.75 degrees (FWD_PHASE_DEG = 169, which the PLL
  rounds to 15 steps of 250 ps) and capture on edge 4. The smallest slack is then 0.83 ns,
  against 0.67 ns at 180 degrees, where read setup is the limit.
- With every assumed figure as stated, edge 4 capture works for any phase from 131 to 210
  degrees. The command-to-capture latency of the controller is four cycles over that range.
- Each PLL step moves command and write margins one way and read margins the other by 0.25 ns.
- No input delay is placed on DQ. DELAYG or DELAYF would move read data later and cut the
  read-setup slack, which is already the smallest read figure. A DELAYF remains the trim for
  board bring-up if the measured read hold turns out short (each tap is about 25 ps, assumed).
- Bus turnaround: with a READ launched at edge n, the last word of the burst of 8 is captured
  on edge n + 11. The SDRAM releases DQ at most tHZ after the clock edge that follows its last
  data edge, which is 80 ns after the edge that sampled the READ. At 168.75 degrees that is at
  most 93.3 ns after edge n at the FPGA ball, while the earliest driver turn-on at edge n + 12
  is at 99.1 ns. Write data may therefore be driven from edge n + 12, the edge after the last
  capture, and never from edge n + 11.
- The first-write-word row applies only if the DQ drivers turn on in the same cycle as the
  WRITE. Turning them on a cycle earlier gives the command figure instead.

The controller keeps the row and refresh limits through a MEM_RESET:

================================ ================= ==========================================
Figure                           Value             Source
================================ ================= ==========================================
power-up wait, NOP with CKE high 200 µs min        AS4C4M32SA data sheet
tRAS, ACTIVE to PRECHARGE        100 µs max        same
refresh                          4,096 in 64 ms    same
refreshes postponed              8 max             assumed
================================ ================= ==========================================

- An AUTO REFRESH falls due every 1,850 clk_mem cycles (14.8 µs), and REFRESH LATE is set if
  one is more than 1,953 cycles (15.6 µs) behind the last.
- After the device reset the controller waits 25,000 cycles (200 µs), then issues PRECHARGE
  ALL, 8 AUTO REFRESH and LOAD MODE.
- After a MEM_RESET it waits only 12 cycles, the time a WRITE with auto precharge cut by the
  reset still needs, and then runs the same sequence. A row left open by the reset is closed
  about 1 µs after the reset, and at most one refresh is postponed.
- A loss of PLL lock gives the device reset and therefore the power-up wait, so a row that the
  loss leaves open stays open through the wait.

Cameras
-------

The sensor launches D, LV and FV on the falling edge of PIXCLK. Each IOLOGIC input register
captures them on the next rising edge of the same clock, half a period later, after the clock has
passed the global network. Time 0 is a falling edge at the FPGA ball.

============================================= =============== ==================================================
Figure                                        Value (ns)      Source
============================================= =============== ==================================================
data valid after PIXCLK falling edge (tDV)    -0.1..2.5       IS4910/IS4911 user manual, Camera Bus Timings, Parallel Data Interface Timings (a typical parallel sensor, assumed for ours)
PIXCLK high and low time                      10 +- 0.5       same
PIXCLK to data skew on the flex and board     +-0.5           assumed
============================================= =============== ==================================================

- Data reach the input register between 4.352 (2.5 + 0.5 + 1.352) and the next change at
  20.628 (20 - 0.1 - 0.5 + 1.228).
- The capturing edge reaches the register at 9.5..10.5 plus the clock insertion delay t_ins.
- Setup slack is 4.77 + t_ins(min), so setup always holds.
- Hold slack is 9.84 - t_ins(max). With the assumed 5.0 ns for a PCLKT pin the slack is 4.84 ns.
- The bound to check is therefore t_ins(max) < 9.84 ns for every cam_pclk. Cameras 2 and 5 enter
  on GR_PCLK pins, whose route to the global network is general routing. nextpnr gives the
  global network zero delay, so ``scripts/report_clock_routes.py`` (run with
  ``nextpnr-ecp5 --post-route``) reports the route from each clock ball to its DCC, which is
  the part that varies between runs. On the stub top this route is 0.25 ns for the PCLKT pins
  and 0.63 and 0.68 ns for cameras 2 and 5. On the full design of the release commit 74cbc6c
  (seed 2, rerun with the script as ``--post-route`` and the same Fmax as the release run) it is
  0.25 ns for cameras 0, 1, 3 and 4 and 0.921 and 0.675 ns for cameras 2 and 5. Camera 2 therefore
  loses 0.67 ns of its 4.84 ns hold slack, which leaves 4.17 ns.
- XCLK leaves through an ODDRX1F on clk_cam, so its phase does not matter to capture, because
  the sensor returns its own PIXCLK with the data.

The sensor control pins are slow and timed by the health unit in microseconds, not by the
clock budget above. RESET_N of camera k is the AND of a clk_cam flop that holds every sensor in
reset until the camera clock runs and the registered RESET_N of the health unit. SCL and SDA
are open drain through the IOLOGIC tristate and input registers on clk_proc, and their fast-mode
figures are checked at the pins by the health testbench.

============================================= =============== ==================================================
Figure                                        Value           Source
============================================= =============== ==================================================
RESET_N low time                              100 µs min      assumed for the sensor class (RESET_WIDTH reset value)
RESET_N high to the first I2C START           3,000 µs min    assumed, 150,000 input clocks at 50 MHz (RESET_WAIT reset value)
============================================= =============== ==================================================

- The health unit holds RESET_N low for RESET_WIDTH to RESET_WIDTH + 1 µs and starts the first
  transfer RESET_WAIT to RESET_WAIT + 1.1 µs after the rising edge, so both assumed minimums are
  met with the reset values. Both figures must be checked against the data sheet of the fitted
  sensor, and the registers changed if it asks for more.
- XCLK runs from the release of the device reset, so it runs through every RESET_N pulse,
  including the one of the power-up start.

Host SPI
--------

Mode 0 at 25 MHz (40 ns). The host launches MOSI on the falling edge of SCK and samples MISO on
the rising edge. The FPGA samples MOSI on the rising edge and launches MISO on the falling edge
from a register on the inverted SCK. SCK enters on the dedicated clock pin PCLKT2_0.

================================================== ============== =====================================================
Figure                                             Value (ns)     Source
================================================== ============== =====================================================
host MISO setup tsu(MI) / hold th(MI)              5 / 5          STM32F103 data sheet, SPI characteristics (assumed for the flight controller)
host MOSI valid tv(MO) max / hold th(MO) min       5 / 2          same
SCK low and high time at 25 MHz                    18 min         assumed (45 % duty)
host CS_N low to first SCK rising edge             20 min         assumed (half an SCK period)
host CS_N high time between transfers              50 min         assumed
board flight each way                              0.5 max        assumed
================================================== ============== =====================================================

- MISO: the FPGA delay from the SCK ball to the MISO ball is t_ins + 1.109 + 1.903..2.433, at
  most 8.54 ns with the MISO register in IOLOGIC. The data reach the host at 9.54 after its
  falling edge, and the host samples 18 later, so the setup slack is 18 - 9.54 - 5 = 3.46 ns.
  Bound: SCK ball to MISO ball below 12.0 ns (18 - 5 - 2 x 0.5). A fabric register adds its
  routing, which the bound covers.
- MISO hold is met by more than 19 ns, because MISO changes only after the next falling edge.
- MOSI: data arrive at most 6.06 ns after the falling edge at the register, the capturing edge
  at least 20.5 ns after it, so setup slack is 14.06 ns. Hold slack is 15.7 ns (20.96 - 5.0 - 0.285).
- CS_N clears the bit counter and shift register directly. Its release must reach every one of
  these flip-flops before the first rising SCK edge does. Bound: the routed delay from the CS_N
  ball to the reset input of the SPI flip-flops, less the minimum SCK insertion delay (2.5 ns),
  must stay below 20 - 5 = 15 ns, keeping 5 ns for recovery and margin. Measured on the full
  design: 5.01 ns from the CS_N ball to the SPI flops (runs/pnr_full_final.md, seed 2).
- CS_TIME (release 2.1): the CS_N fall reaches the first flop of its two-flop clk_proc
  synchronizer 3.01 ns after the ball (921684f, seed 1), the second flop takes it one cycle later, and the cycle
  in which the second flop's output falls captures ``time_us``. The capture is therefore 2 or 3
  clk_proc cycles (20 to 30 ns) plus that route after the edge at the ball, well inside one
  microsecond of the count, and is taken from the same synchronizer that ends a transfer. The
  host's own time at its CS_N edge and CS_TIME thus differ by 0 or 1 µs of count plus the fixed
  offset between the two time bases.
- The read dummy byte leaves 7.5 SCK periods (300 ns) from the last address bit to the first
  data bit. The request crosses to clk_proc in at most 30 ns, the byte is fetched in at most
  30 ns and returns through a two-flop synchronizer on SCK in two SCK periods (80 ns), so the
  first byte is ready after at most 180 ns.

Camera I2C
----------

Each camera has its own bus in fast mode (SCL at 398.4 kHz), 1.8 V, open drain. The master drives SCL
and SDA low or releases them through ``ofs_io_reg`` on clk_proc, and reads both through the
input register of the I/O cell and a two-flop synchronizer, so the master sees a pin level
at most 30 ns after the pin. The pull-ups sit on the camera board. The master's own timing is
set in clk_proc cycles (health unit notes, I2C bus table), and nanosecond pad delays are small
against it, so the budget is set by the bus rise time.

===================================================== ============= ====================================================
Figure                                                Value         Source
===================================================== ============= ====================================================
pull-up resistance Rp                                 2.2 kOhm      assumed (camera board)
bus capacitance Cb, flex and sensor input             100 pF max    assumed
rise time 0.8473 Rp Cb (30 % to 70 %)                 186 ns        derived
fall time                                             20 ns max     assumed (open-drain driver into 100 pF)
data setup tSU;DAT / hold tHD;DAT at the sensor       100 / 0 ns    I2C-bus specification, fast mode
data valid tVD;DAT and tVD;ACK from the sensor        900 ns max    I2C-bus specification, fast mode
===================================================== ============= ====================================================

- Rise time 186 ns is within the fast-mode limit of 300 ns.
- Data setup: SDA changes 300 ns after the master pulls SCL low, so it is settled 300 + 186 ns
  after that edge, and SCL rises after the 1.32 µs low time. Slack 1,320 - 486 - 100 = 734 ns.
- Data hold: SDA changes 300 ns after SCL falls at the master. The sensor sees SCL fall at most
  20 ns later, so the hold time is at least 280 ns against 0 ns.
- Acknowledge and read data: the sensor drives SDA within 900 ns of SCL falling, and the master
  samples at the end of the high time, 1.32 + 1.19 = 2.51 µs after it. With the rise time of
  SCL and the 30 ns synchronizer the slack is 2,510 - 900 - 186 - 30 = 1,394 ns.
- The master counts the high time and the next period from the clock edge at which its input
  register samples the rise of SCL, which is never earlier than the rise. A stretched clock or a
  slow pull-up therefore shortens no interval below its limit.

IMU port
--------

The IMU reader runs SPI mode 0 at 10 MHz, SCK being clk_proc / 10 with five cycles high and five
low. SCK, CS_N and MOSI are flops in the reader, and each passes an IOLOGIC output register on
clk_proc one cycle later, so the three change together at the pins. MOSI changes with the
falling edge of SCK, CS_N falls at least five cycles before the first rising edge and rises at
least five cycles after the last falling edge, and it stays high for at least 50 cycles between
transfers. MISO is captured by an IOLOGIC input register two clk_proc edges after the edge on
which the SCK flop rises, which is one cycle after SCK rises at the pin, and the reader shifts it
in from that register one cycle later. Time 0 below is the
clk_proc edge at which the SCK flop falls, so SCK falls at the pin 10 ns + t_CO later.

================================================ ============== ====================================
Figure                                           Value (ns)     Source
================================================ ============== ====================================
output register to pad (t_CO)                    3.012..3.542   1.109 + LVCMOS33 output buffer
input buffer to the input register               0.956..1.055   LVCMOS33 input buffer
clk_proc skew between two IOLOGIC cells          +-0.5          assumed
board flight each way, and skew between traces   0.5 max        assumed
IMU SPI clock                                    10 MHz max     assumed (part class, mode 0 or 3)
IMU MISO valid after SCK falling (t_V)           40 max         assumed (part class)
IMU MISO held after SCK falling                  0 min          assumed (part class)
IMU MOSI setup / hold to SCK rising              10 / 10 min    assumed (part class)
IMU CS_N setup / hold to SCK rising              40 / 20 min    assumed (part class)
IMU CS_N high between transfers                  100 min        assumed (part class)
================================================ ============== ====================================

- The three outputs leave the same kind of register on the same clock edge, so at the IMU they
  differ by at most the t_CO spread, the clock skew and the trace skew, 0.53 + 0.5 + 0.5 =
  1.53 ns.
- MOSI setup and hold: MOSI changes 50 ns before and 50 ns after each rising edge, so both are
  at least 50 - 1.53 = 48.47 ns against 10 ns, a slack of 38.47 ns. The first bit needs the same
  margin, so it must be on MOSI by the time CS_N falls.
- CS_N falls at least 48.47 ns before the first rising edge (40 ns needed) and rises at least
  98.47 ns after the last one (20 ns needed). It stays high for 500 ns between transfers.
- MISO: the IMU sees SCK fall at most 10 + 3.542 + 0.5 = 14.04 ns after time 0. Its data reach
  the input register at most 14.04 + 40 + 0.5 + 1.055 = 55.60 ns after time 0. The register
  takes them at 70 ns, and with 0.5 ns of skew and 0.378 ns of setup the slack is
  70 - 0.5 - 0.378 - 55.60 = 13.52 ns. The IMU may take up to 53.5 ns from SCK falling.
- MISO hold: the next falling edge reaches the IMU no earlier than 110 + 3.012 ns, and its data
  reach the register no earlier than 113.97 ns, 43.2 ns after the capture edge plus skew and
  hold (70 + 0.5 + 0.285). The data therefore never change near the capture edge, and MISO
  needs no synchronizer.
- ``imu_int`` is asynchronous. It passes a two-flop synchronizer on clk_proc and a rising-edge
  detector, and a data-ready pulse is seen within 30 ns of its rise if it stays high and then
  low for at least 20 ns each. The assumed part's pulses last microseconds. A pulse that
  arrives during a burst is kept and served after it.

Every IMU check passes with the assumed figures. The figures of the part must be taken from its
data sheet once it is chosen.

As built, in the routed design of the release 2.0 run (4b0dbda, seed 2, runs/release_2.0.md),
the four IMU pins sit in their I/O cells with IOLOGIC registers (imu_sck, imu_cs_n and imu_mosi
in X126/Y41, imu_miso in X126/Y38), where the budget puts them. We read the detailed timing
report of that run:

================================================ ============== ====================================
Path                                             Routed (ns)    Clock at both ends
================================================ ============== ====================================
reader's SCK, CS_N and MOSI flops to TXDATA0 of  3.69..3.83     clk_proc, timed by nextpnr
their IOLOGIC output registers
IOLOGIC MISO register to the reader              4.02..4.19     clk_proc, timed by nextpnr
imu_int pad to the first synchronizer flop       2.54           pin is asynchronous
================================================ ============== ====================================

- The three outputs leave IOLOGIC output registers and MISO enters an IOLOGIC input register,
  so the pad side of every IMU path is the database figure of the table above and the budget
  holds as written. nextpnr does not time the pad side.
- The clock skew between the four I/O cells is still the assumed 0.5 ns, because nextpnr gives
  the global network zero delay.
- The crossing check of the clock plan found the data-ready pin reaching its synchronizer only,
  on the same run.

Configuration flash
-------------------

The flash engine runs SPI mode 0 at 25 MHz, SCK being clk_proc / 4 with 20 ns high and 20 ns
low. SCK leaves the engine's fabric flop through USRMCLK onto the dedicated configuration clock
pin. CS_N and MOSI leave from IOLOGIC output registers one clk_proc cycle after the engine sets
them, so MOSI changes 10 ns after SCK falls, in the middle of SCK low. MISO is captured by an
IOLOGIC input register 30 ns after SCK falls, 10 ns before the next falling edge, and the engine
takes it at the clock on which SCK falls. Time 0 below is the clk_proc edge at which the engine
lets SCK fall.

================================================ ============== ====================================
Figure                                           Value (ns)     Source
================================================ ============== ====================================
SCK flop to USRMCLK to the clock pin (t_SCK)     3.0..11.5      assumed (USRMCLK is not in the
                                                                timing database, route not measured)
output register to pad (t_CO)                    3.012..3.542   1.109 + LVCMOS33 output buffer
clk_proc skew, fabric flop against IOLOGIC       +-0.5          assumed
board flight each way, and skew between traces   0.5 max        assumed
flash MOSI setup / hold to SCK rising            2 / 5          assumed (part class)
flash SCK falling to MISO valid (t_V)            8 max          assumed (part class)
flash CS_N low to SCK rising, SCK to CS_N high   5 / 5 min      assumed (part class)
flash CS_N high time                             50 min         assumed (part class)
================================================ ============== ====================================

- MOSI setup at the flash: SCK rises at 20 + t_SCK and MOSI changes at 10 + t_CO, so the setup
  is 10 + 3.0 - 3.542 - 0.5 - 0.5 = 8.46 ns against 2 ns, a slack of 6.46 ns.
- MOSI hold: the next change comes at 50 + t_CO, so the hold is 30 + 3.012 - 11.5 - 1.0 = 20.5 ns
  against 5 ns, a slack of 15.5 ns.
- CS_N falls 10 ns + t_SCK - t_CO before the first rising edge, at least 8.46 ns against 5 ns.
  It rises 20 ns + t_CO - t_SCK after the last falling edge, so at least 40 + 3.012 - 11.5 - 1.0
  = 30.5 ns after the last rising edge. CS_N stays high for at least 170 ns between transfers.
- MISO: the flash launches at its falling edge, t_SCK + 0.5 after time 0, and the data reach the
  input register at t_SCK + 0.5 + 8 + 0.5 + 1.055 = 21.56 ns at most. The register takes them at
  30 ns less 0.5 of skew with 0.378 ns of setup, so the slack is 7.56 ns. Bound: t_SCK below
  19.0 ns.
- MISO hold is met by more than 13 ns, because MISO changes only after the next falling edge of
  SCK, 10 ns after the capture, plus t_SCK.

The MOSI setup bound is the tightest: t_CO - t_SCK must stay below 7 ns. The behavioural
flash model checks the same figures on the host unit alone, with zero pad and board delays.

The first part of t_SCK is now measured. In the routed design of d4b9fff (seed 2) the clock
edge to the USRMCLK input, through the engine's SCK flop and its route, takes 7.80 ns (the
clk_proc to asynchronous entry of the crossing listing). t_SCK is therefore at least 7.80 ns,
which meets the MOSI setup bound with room, and the MISO bound leaves 11.2 ns for USRMCLK to
the clock pin. That last delay is not in the timing database and remains unknown.

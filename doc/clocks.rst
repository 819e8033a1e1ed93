Clocks and resets
=================

One EHXPLLL (``rtl/prim/ofs_pll.sv``) makes every internal clock from the 50 MHz crystal. The
crystal enters on the dedicated reference ball of the upper-right PLL (C25, URC_GPLL0T_IN), and
nextpnr places the PLL at EHXPLL_UR. The six pixel clocks and the SPI clock come from pins.

PLL
---

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 16 10 10 14

   * - Output
     - Clock
     - Divider
     - Frequency
     - CPHASE
     - FPHASE
     - Phase
   * - reference (CLKI_DIV)
     - clk_xtal
     - 1
     - 50 MHz at the phase detector
     -
     -
     -
   * - feedback (CLKFB_DIV)
     - from CLKOP
     - 2
     -
     -
     -
     -
   * - CLKOP
     - clk_proc
     - 5
     - 100 MHz
     - 4
     - 0
     - 0
   * - CLKOS
     - clk_mem
     - 4
     - 125 MHz
     - 3
     - 0
     - 0
   * - CLKOS2
     - clk_cam
     - 10
     - 50 MHz
     - 9
     - 0
     - 0
   * - CLKOS3
     - clk_mem_fwd
     - 4
     - 125 MHz
     - 3 + s div 8
     - s mod 8
     - s x 11.25 degrees

- The VCO runs at 50 MHz x 2 x 5 = 500 MHz, inside the 400 to 800 MHz range of the device, and
  the phase detector at 50 MHz. Feedback is taken from CLKOP.
- CPHASE counts whole VCO periods (2 ns) and FPHASE eighths of one (250 ps). A zero-phase output
  has CPHASE = DIV - 1, the setting that Lattice's PLL generator writes. The ecppll tool of
  Project Trellis writes other CPHASE values and warns that newer Lattice tools reject them, so
  its output is not used. In the routed bitstream the dividers are stored as DIV - 1 and CPHASE
  as given, so CLKOS3 at 180 degrees shows CLKOS3_DIV 3 and CLKOS3_CPHASE 5.
- The forwarded-clock phase is the parameter FWD_PHASE_DEG. It is rounded to the nearest step
  s = round(FWD_PHASE_DEG x 32 / 360) mod 32 of 11.25 degrees. The default is 180 degrees
  (s = 16, CPHASE 5, FPHASE 0). The I/O timing budget recommends 168.75 degrees
  (FWD_PHASE_DEG = 169, s = 15, CPHASE 4, FPHASE 7).
- The loop-filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
  MFG_GMCREF_SEL 2) are the values that ecppll writes, and they reach the bitstream.
- rst drives the PLL reset (PLLRST_ENA enabled), and lock is the PLL LOCK output.
- Without SYNTHESIS the wrapper is a behavioural model. Its outputs start on a crystal edge,
  clk_mem_fwd trails clk_mem by s x 250 ps, lock rises 250 crystal cycles (5 us) after the
  first edge and falls with rst or when the crystal stops for 100 ns. It runs in Icarus and in
  Verilator with --timing.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 50

   * - Clock
     - Frequency
     - Source
     - Drives
   * - clk_xtal
     - 50 MHz
     - crystal, ball C25
     - PLL reference only (no global)
   * - clk_proc
     - 100 MHz
     - CLKOP
     - six chains, solver, host registers, health, I2C and flash engines, IMU reader, read side of the capture FIFOs, clk_proc side of the stream FIFOs
   * - clk_mem
     - 125 MHz
     - CLKOS
     - both SDRAM controllers and every SDRAM IOLOGIC register, clk_mem side of the stream FIFOs
   * - clk_mem_fwd
     - 125 MHz, phase set at build
     - CLKOS3
     - the ODDRX1F of sd0_clk and sd1_clk only
   * - clk_cam
     - 50 MHz
     - CLKOS2
     - the six ODDRX1F of cam_xclk and the reset synchronizer of their reset
   * - cam_pclk[k]
     - 50 MHz, unknown phase
     - camera k, PCLKT or GR_PCLK ball
     - capture IOLOGIC registers, timing checks and write side of the capture FIFO of camera k
   * - spi_sck
     - up to 25 MHz
     - host, ball N21 (PCLKT2_0)
     - SPI shift registers and the MISO register

Eleven clocks use the global network, and the stub top used 11 of the 56 DCCA. clk_proc and
clk_mem come from one VCO, but nextpnr checks no path between two clock nets against a
constraint, so every path between them is a crossing below. The two ODDRX1F on clk_mem_fwd have constant inputs and a
reset tied low, so clk_mem_fwd has no crossing. The reset of the XCLK outputs is the only
signal in the clk_cam domain. Besides the XCLK outputs it reaches only the reset synchronizer on
clk_mem that gives the SDRAM controllers the whole-device reset (Resets). ``imu_sck`` is not a
clock of the FPGA. The IMU reader makes it as data in clk_proc, at clk_proc / 10, and it leaves
through an output register like ``imu_cs_n`` and ``imu_mosi``.

Timing sign-off
---------------

``make timing`` reads one routed run with ``scripts/pnr_summary.py`` and fails when nextpnr did
not exit cleanly, when any clock of the table above has no Fmax line after routing or misses
its frequency, when a hold figure is missing, or on any hold violation. The script reports the
worst setup slack of each clock as its period less the worst routed path (1000/target less
1000/achieved, in ns), and ``make timing`` first shows it failing on two committed bad reports
(``tests/cases/pnr_hold``, a hold violation logged as a warning with exit code 0, and
``tests/cases/pnr_missing_clock``, the clk_mem line removed) and passing on
``tests/cases/pnr_good``. The bad reports are excerpts of a real log with lines edited in.

nextpnr 0.11 analyses hold after routing on every path within one clock and between related
clocks, and logs only the violations (``N Hold/min time violations``, then one ``Hold/min time
violation for clock`` block each, as errors or, with ``--timing-allow-fail``, as warnings). A
clean run therefore has no hold line, and neither the log nor the report gives a hold slack.
To have a figure that can be missing, ``make pnr`` asks for the detailed timing report, which
lists the least and greatest arrival time at every register input. The script reports the
least arrival at an input of each clock from a register of the same clock. It is the margin
before that input's hold time and clock skew, which the report does not give, so it is a
figure to watch and not a slack. The pass decision on hold is nextpnr's own check, and the
script fails when the least arrival is not above zero as well. Paths between clocks that are
not related (every crossing below) are not checked for hold by nextpnr.

Clock-domain crossings
----------------------

nextpnr ignores set_false_path and only reports paths between domains, so each crossing has a
bound on its routed delay, checked against the routed timing report. nextpnr gives the worst path
of each pair of clocks, so the measured column holds that pair's worst routed delay, which bounds
every crossing of the pair (runs/pnr_closure_3.md, RTL of commit 0b9663c with the floorplan of
commit a393d42, seed 2, listed by scripts/crossings.py). The same listing of the release run
(74cbc6c, seed 2) is in runs/release_1.0.md, and that of release 2.0 (4b0dbda, seed 2) in
runs/release_2.0.md. Every pair stays within its bound in both.

The upgrade's crossings are checked by name as well. ``scripts/crossings.py`` takes a run
folder (or its ``pnr.log``, ``report.json`` or ``routed.json``), lists the clock pairs from the
log and then picks the nets of each named crossing from the detailed timing report, which
gives every routed net delay with the clock edge of its driver and of each sink. It fails when
a named crossing matches no net, when a net is launched or captured on another edge than the
table says, when the data-ready pin reaches anything but the first synchronizer flop, when a
delay exceeds its bound, and when any other net into or out of the IMU reader, the derotation
unit, the host's records unit or a chain's statistics changes clock edge. ``make
release-checks`` shows it passing on ``tests/cases/crossings_good`` and failing on
``tests/cases/crossings_sof_pclk``, in which the frame start of camera 3 was given cam_pclk[3]
as its launching edge. Both are excerpts of seed 2 of synthesis key c9cbfaed4d70 (RTL of
3ad0040), written by ``scripts/crossings.py --excerpt``, the failing one with ``--relaunch``.
``make release`` runs it on the committed seed and fails on any FAIL.

Release 2.1 adds no clock and no new crossing between clocks. The CS_N capture of the time base
reuses the CS_N synchronizer of release 1.0, and the frame records, the time base and the
record hand-over between the chains and the host are paths within clk_proc. The check names
them all, so a later change that put one of them on another clock would fail it.

On the release 2.0 routing (659ca5e, seed 2, runs/release_2.0.md) every clock pair stays
within its bound, the largest being clk_proc to cam_pclk[4] at 10.38 ns against 20 ns. On the
release 2.1 routing (921684f, seed 1, the committed seed, runs/release_2.1.md) every pair stays
within its bound as well, the largest again clk_proc to cam_pclk[4] at 9.72 ns against 20 ns,
and the named crossings measure as in the table below (release 2.0 figures where no 2.1 figure
is given). On the release 2.2 routing (7fa8912, seed 1, runs/release_2.2.md) every pair and
every named crossing stays within its bound, the largest pair clk_proc to cam_pclk[4] at
9.47 ns, and on the release 2.3 routing (ed400b6, seed 1, runs/release_2.3.md) at 8.89 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Crossing
     - Synchronizer
     - Bound on routed delay
     - Measured
   * - capture FIFO write pointer, cam_pclk[k] to clk_proc
     - Gray-coded pointer, two flip-flops in clk_proc
     - skew between pointer bits and largest bit delay below one clk_proc period (10 ns)
     - 1.45 ns (cam_pclk to clk_proc)
   * - capture FIFO read pointer, clk_proc to cam_pclk[k]
     - Gray-coded pointer, two flip-flops in cam_pclk[k]
     - skew and largest bit delay below one pixel-clock period (20 ns)
     - 9.18 ns (clk_proc to cam_pclk)
   * - capture FIFO data
     - block RAM written in the cycle before the pointer moves
     - write path timed in cam_pclk[k], read path in clk_proc, the pointer bound keeps data ahead of the pointer
     - timed by nextpnr
   * - pixel-clock activity, cam_pclk[k] to clk_proc
     - toggle in cam_pclk[k], two flip-flops and edge detect in clk_proc
     - single bit below 10 ns
     - 1.45 ns (cam_pclk to clk_proc)
   * - capture events (fault, frame good), cam_pclk[k] to clk_proc
     - one toggle per event, two flip-flops and edge detect, fault code held until the toggle is seen
     - single bits below 10 ns, code bits below the synchronizer latency (20 ns)
     - 1.45 ns (cam_pclk to clk_proc)
   * - run, clk_proc to cam_pclk[k]
     - two flip-flops in cam_pclk[k]
     - single bit below 20 ns
     - 9.18 ns (clk_proc to cam_pclk)
   * - geometry registers (ACT_W, ACT_H, LINE_TOTAL, FRAME_LINES) to cam_pclk[k]
     - none, quasi-static: written only while RUN = 0, which holds the pixel-clock logic in reset
     - largest bit delay below the reset release latency, three pixel-clock periods (60 ns)
     - 9.18 ns (clk_proc to cam_pclk)
   * - stream FIFO pointers, clk_proc to clk_mem and back (24 FIFOs)
     - Gray-coded pointers, two flip-flops on the far side
     - skew and largest bit delay below the destination period (8 ns towards clk_mem, 10 ns towards clk_proc)
     - 2.76 ns towards clk_mem, 1.91 ns towards clk_proc
   * - stream FIFO reset handshake
     - request and acknowledge toggles, two flip-flops each way
     - single bits below the destination period
     - 2.76 ns towards clk_mem, 1.91 ns towards clk_proc
   * - stream overflow and underrun flags, clk_mem to clk_proc
     - toggle, two flip-flops and edge detect
     - single bits below 10 ns
     - 1.91 ns (clk_mem to clk_proc)
   * - SDRAM status (ready, refresh late), clk_mem to clk_proc
     - two flip-flops (levels)
     - single bits below 10 ns
     - 1.91 ns (clk_mem to clk_proc)
   * - whole-device reset into the SDRAM controllers, clk_proc to clk_mem
     - reset synchronizer on clk_mem (``u_rst_mem_cold``) from the lock detect, beside that of the clk_mem reset, asserted asynchronously
     - none for the assertion, release below one clk_mem period (8 ns). The flop it clears in each controller is 0 from the assertion until 200 µs after the release
     - not named by the check; the worst clk_proc to clk_mem path of 7fa8912, seed 1, is 2.80 ns
   * - SPI write byte, spi_sck to clk_proc
     - byte register loaded on the 8th rising edge and held for 8 SCK periods, toggle, two flip-flops and edge detect in clk_proc
     - data delay minus toggle delay below 10 ns
     - 4.64 ns (spi_sck to clk_proc)
   * - SPI read byte, clk_proc to spi_sck
     - one-byte read register in clk_proc, fetched one byte ahead and sampled directly by the SCK edge that loads the shift register, with no synchronizer on SCK
     - byte ready within 90 ns of the SCK edge that starts its fetch, against the eight SCK periods (320 ns at 25 MHz) before the loading edge (interface notes, SPI timing)
     - 2.81 ns (clk_proc to spi_sck rising), 2.77 ns (falling)
   * - CS_N to SPI logic
     - asynchronous clear of the bit counter and shift register, asserted and released by the pin
     - CS_N ball to clear input, less the minimum SCK insertion delay, below 15 ns (I/O timing notes)
     - 3.92 ns (ball to SPI flops)
   * - clk_proc reset to SPI logic
     - the reset asynchronously sets a drop flag on spi_sck and clears the byte hand-over, and the flag holds the hand-over until the first SCK edge after CS_N has been high. The release meets an SCK edge only while the hand-over holds, so it cannot upset it
     - none, assertion is asynchronous and the release has no timing requirement against SCK, given t_RST (Host interface, SPI protocol)
     - not named by the check; the worst clk_proc to spi_sck path of 7fa8912, seed 1, is 2.98 ns, from ``rst_proc`` to the hand-over register
   * - CS_N to clk_proc (transfer end, bank release)
     - two flip-flops in clk_proc
     - single bit below 10 ns
     - 2.38 ns (pad to clk_proc)
   * - I2C SCL and SDA inputs
     - two flip-flops in clk_proc
     - single bits below 10 ns
     - 2.38 ns (pad to clk_proc)
   * - imu_int, asynchronous pin to clk_proc
     - two flip-flops in clk_proc (``ofs_sync``) and a rising-edge detector, the pin reaching only the first flop
     - single bit below 10 ns
     - 2.54 ns, pad to the first flop (4b0dbda, seed 2)
   * - imu_miso capture
     - none. The IOLOGIC input register on clk_proc captures the pin one cycle after SCK rises there. The IMU launches MISO on a falling edge of our own SCK, which clk_proc makes, so the pin is synchronous to clk_proc with a bounded delay
     - pin to input register: the MISO setup and hold of the I/O budget (I/O timing notes, IMU port). Input register to the reader: one clk_proc period
     - pin side by the I/O budget only. 4.19 ns from the input register to the reader, timed by nextpnr (4b0dbda, seed 2)
   * - frame starts into the angle store
     - none. ``cam_sof`` is formed in clk_proc from the read side of the capture FIFO, after the capture crossing, and the angles, tick count and upgrade settings are clk_proc registers that hold still while it is handled
     - none, within clk_proc. The check fails if a ``cam_sof`` net is launched by a pixel clock
     - 4.62 ns, launched and captured on clk_proc for all six cameras (4b0dbda, seed 2)
   * - CS_N capture of the time base (2.1), CS_N pin to clk_proc
     - the two flip-flops of the transfer-end row above (``cs_sync``); the cycle in which the second flop falls takes ``time_us`` into CS_TIME
     - single bit below 10 ns
     - 3.01 ns, pad to the first flop (921684f, seed 1)
   * - frame starts into the frame records (2.1)
     - none. ``cam_sof`` is made in clk_proc after the capture FIFO, and the record takes ``time_us`` and the clip level in the same cycle
     - none, within clk_proc. The check fails if a ``cam_sof`` net is launched by a pixel clock
     - 5.19 ns, launched and captured on clk_proc for all six cameras (921684f, seed 1)
   * - time base into the chains' frame records (2.1)
     - none, host and chains both in clk_proc
     - none, within clk_proc, timed by nextpnr
     - 2.27 ns (921684f, seed 1)
   * - record requests, host to chains, and record words, chains to host (2.1)
     - none, within clk_proc; a chain's word is 0 unless it was selected, and the host ORs the six
     - none, within clk_proc, timed by nextpnr
     - 1.86 ns host to chains, 2.73 ns chains to host (921684f, seed 1)
   * - PLL lock
     - reset synchronizer of each domain
     - none, assertion is asynchronous and release is timed in each domain
     - timed by nextpnr

Resets
------

Every reset is asserted asynchronously and released synchronously by a three-stage reset
synchronizer on the clock of its domain (``ofs_reset_sync``). The release paths are ordinary
synchronous paths and are timed by nextpnr.

.. list-table::
   :header-rows: 1
   :widths: 12 26 32 30

   * - Domain
     - Source
     - Synchronizer
     - Effect
   * - whole device
     - PLL lock low, after configuration and whenever lock is lost
     - lock low asserts every domain reset below, and each releases on its own clock after lock returns
     - every domain held until lock, then released domain by domain
   * - clk_proc
     - PROC_RESET (CONTROL bit 7) or whole device
     - reset synchronizer on clk_proc, pulse stretched by a counter in the reset unit that is outside the clk_proc reset
     - chains, solver and registers to defaults, flow banks invalid, every stream FIFO reset by handshake, IMU reader restarted
   * - clk_mem
     - MEM_RESET (CONTROL bit 6) or whole device
     - reset synchronizer on clk_mem
     - SDRAM rows closed and refreshed, stream ports held until their controller is ready, stream FIFOs reset by handshake, frames in flight lose their reference
   * - cam_pclk[k]
     - health sequencer, CAM_RESTART bit k, RUN = 0 or whole device
     - asserted asynchronously because the clock may be gone, released after the pixel clock has run for three edges
     - capture of camera k and both sides of its capture FIFO, with its clk_proc chain and stream FIFOs reset at the same time
   * - clk_cam
     - whole device
     - reset synchronizer on clk_cam
     - the six XCLK outputs held low, so the sensors stop until lock returns
   * - spi_sck
     - CS_N high, and the clk_proc reset for the drop flag
     - none, direct asynchronous clear or set
     - bit counter and shift register on CS_N high, so a cut byte is never written. The clk_proc reset sets the drop flag, so no further byte of the transfer under way reaches clk_proc

The SDRAM controllers also take the whole-device reset alone, through a reset synchronizer of its
own on clk_mem in the reset unit, because only that reset needs the 200 µs power-up wait. After a MEM_RESET the
devices have kept power, clock and mode, and the controllers precharge, refresh and load the mode
again within about 100 clk_mem cycles. The clk_mem reset of the three stream ports of each SDRAM
is a flop on clk_mem, set with the clk_mem reset and cleared one cycle after the controller's
``ready``, so it adds no crossing.

The IMU reader is reset with clk_proc:

- While the reset is asserted, the output registers hold ``imu_cs_n`` high and ``imu_sck`` and
  ``imu_mosi`` low, so a transfer under way is cut at once.
- The reader leaves reset in ID, because EN resets to 1, with held rates, angles, tick count
  and flags at 0. The IMU and upgrade registers take their reset values, so derotation is off
  until the host enables and commits it again. The script memory keeps its contents, like the
  other tables.
- The ID read starts only after CS_N has been high for 500 ns. A PROC_RESET lasts about 35
  cycles, so the reader counts the rest after the release.
- The ``imu_int`` synchronizer and its edge detector have no reset and keep running through a
  clk_proc reset. Data-ready edges are used only in RUN, so an edge seen at the release, or an
  ``imu_int`` that is high then, does no harm.
- The MISO input register has no reset either. The reader shifts it in only in the high phase
  of its own SCK, so a value left from before the reset is never used.
- The IMU has no reset pin. The default IMU script writes its soft reset first, so every start
  begins from a known IMU state, however the last transfer ended.
- The solver reset clears every camera's last frame start, and each camera's flow is raw until
  two good intervals have passed. The derotation store is not cleared, and the cleared
  per-camera flags keep its stale entries from being used.
- A clk_mem reset does not touch the reader. A camera recovery holds that camera's chain in
  reset, which breaks its interval, and the other cameras' rotations are unaffected.

Rules that verification checks:

- No port accepts a transfer while the logic behind it is in reset. A stream port in reset never
  raises ws_req or rs_req, a controller in reset or before init never pulses ws_take, rs_ack or
  rs_valid, and an asynchronous FIFO side in reset reports full or empty and drops its inputs.
- The stream ports of an SDRAM stay in reset until its controller is ready.
- Any reset of either side of an asynchronous FIFO empties both sides through the handshake, and
  neither side accepts data until both have left reset.
- A clk_proc reset drops every SPI byte from its start to the end of the transfer under way,
  at any SCK rate and wherever the release falls, and MISO drives 0 until CS_N rises. After
  the release, the clk_proc side takes the present value of the SPI toggle as its reference, so
  no byte is seen for the release itself. The next transfer is decoded from its first byte.
- Each reset is tested alone, in mid-traffic, and with an access in the first cycle after it
  ends.

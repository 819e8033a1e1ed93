Pins and banks
==============

The sensor uses 225 of the 259 user pins of the LFE5U-85F in CABGA554. Pin counts, banks, die
positions and pin functions on this page come from the Project Trellis I/O database of the
device (package pin list and PIO metadata). The constraints file ``constraints/ofs.lpf`` is
generated from the same database by ``scripts/gen_pins.py`` and is the authority for every
ball. The pin counts and the port table below are printed by
``scripts/gen_pins.py --summary --table``.

Banks
-----

The cameras run at 1.8 V on the left and right edges and the SDRAMs at 3.3 V, mostly on the
top edge. No bank carries both voltages, because VCCIO is set per bank by what is placed in it.
Die positions are tile rows (R) and columns (C) of the 127 x 96 tile grid, with R0 at the top.

==== ============ ================= ===== ==== ===== ====== =================================================
Bank Side         Die position      Pins  Used Spare VCCIO  Contents
==== ============ ================= ===== ==== ===== ====== =================================================
0    top left     R0, C4..C65       32    32   0     3.3 V  SDRAM A data (DQ 0..31)
7    left upper   C0, R11..R44      32    24   8     3.3 V  SDRAM A clock, command, bank, address, DQM
1    top right    R0, C69..C121     40    36   4     3.3 V  SDRAM B data and DQM
2    right upper  C126, R11..R44    32    31   1     3.3 V  SDRAM B clock, command, bank and address, host
                                                            SPI and IRQ, IMU port, crystal
6    left lower   C0, R47..R92      48    48   0     1.8 V  cameras 0 and 1, camera 2 without I2C and RESET_N
3    right lower  C126, R47..R92    48    48   0     1.8 V  cameras 3 and 4, camera 5 without I2C and RESET_N
4    bottom right R95, C107..C121   14    6    8     1.8 V  I2C and RESET_N of cameras 2 and 5
8    bottom left  R95, C4..C18      13    0    13    3.3 V  configuration flash only (VCCIO8 is the flash
                                                            supply, 3.3 V assumed)
==== ============ ================= ===== ==== ===== ====== =================================================

The pin counts per bank in CABGA554 agree with the plan, so the plan needed no change.

Bank arithmetic
---------------

- Six cameras need 6 x 17 = 102 pins at 1.8 V. Two SDRAMs need 2 x 56 = 112 pins at 3.3 V, and
  the host, IMU port and crystal need 11 more at 3.3 V.
- If all four side banks (6, 7, 2, 3: 160 pins) went to the cameras, the 3.3 V side would keep
  banks 0, 1, 4 and 8 (99 pins), fewer than 123.
- Banks 7 and 2 therefore go to 3.3 V. Banks 0, 7, 1 and 2 give 136 pins for 123 signals.
- Banks 6 and 3 (96 pins) then hold 6 x 14 = 84 fast camera pins and 12 of the slow ones. The
  remaining 6 slow pins (I2C and RESET_N of cameras 2 and 5) go to bank 4, which becomes a
  1.8 V bank. Bank 8 stays with the configuration flash.
- A camera's fast pins (D[9:0], LV, FV, PIXCLK, XCLK) always share one bank, so one camera's
  capture never spans two I/O voltage regions or two edges of the die. Only its slow I2C lines and
  its RESET_N move.
- 34 pins stay free: 8 in bank 7, 4 in bank 1, 1 in bank 2, 8 in bank 4 and the 13 of bank 8.
  Banks 0, 3 and 6 are full.

Placement inside the banks
--------------------------

- SDRAM A: the 32 DQ fill bank 0 from the top-left corner (C4) towards the centre. DQM, clock,
  command, bank and address follow in that order in bank 7 from the same corner (R11)
  downwards, so the whole device sits around the top-left corner where its controller is placed.
- SDRAM B: bank 1 holds the four byte lanes from the top-right corner (C121) towards the centre,
  each lane as DQ[8n..8n+7] followed by its DQM. Clock, command, bank and address take bank 2
  from R11 downwards. The four free pins of bank 1 are the centre pins C69 and C71.
- The crystal complement ball (C26, URC_GPLL0C_IN) is left unused so that no switching output
  sits next to the PLL reference.
- Host SPI, IRQ and the IMU port fill bank 2 from its lower end (R44) upwards.
- Cameras fill banks 6 and 3 from the top (R47) downwards in the order camera 0 (3), then 1 (4),
  then 2 (5). All clock-capable inputs of a side bank sit at R47..R50, so the data of cameras 1
  and 2 lie further down than their pixel clocks. Inside the die this has no effect, because the
  data go straight into IOLOGIC registers clocked from the global network. On the board, the
  pixel clock and data of one camera must be length-matched at the connector.

I/O settings
------------

==================================== ========== ===================================================
Signals                              IO_TYPE    Settings
==================================== ========== ===================================================
SDRAM outputs and DQ                 LVCMOS33   DRIVE=8 SLEWRATE=FAST
crystal, spi_mosi                    LVCMOS33   input
spi_sck                              LVCMOS33   PULLMODE=DOWN (mode 0 idles low)
spi_cs_n                             LVCMOS33   PULLMODE=UP (port idle without a host)
spi_miso                             LVCMOS33   DRIVE=8 SLEWRATE=FAST
irq, imu_sck, imu_cs_n, imu_mosi     LVCMOS33   DRIVE=4 SLEWRATE=SLOW
imu_miso, imu_int                    LVCMOS33   PULLMODE=DOWN
cam_d, cam_lv, cam_fv, cam_pclk      LVCMOS18   input
cam_xclk                             LVCMOS18   SLEWRATE=FAST
cam_reset_n                          LVCMOS18   SLEWRATE=SLOW
cam_scl, cam_sda                     LVCMOS18   SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=UP
==================================== ========== ===================================================

- Trellis sets DRIVE only on 3.3 V pins and nextpnr warns that it is ignored elsewhere, so the
  1.8 V outputs keep the default drive. The pin check rejects DRIVE on any other standard.
- The internal pull-up of the I2C lines only keeps them high while the FPGA is unconfigured or a
  camera is unplugged. Fast mode needs the board pull-ups of the I2C specification.
- The PLL output frequencies are derived by nextpnr from the EHXPLLL dividers, so only the
  three pin clocks carry FREQUENCY constraints.

Clock pins
----------

================ ===== ===== =============== ===================================================
Signal           Ball  Bank  Function        Route to the clock network
================ ===== ===== =============== ===================================================
clk_xtal         C25   2     URC_GPLL0T_IN   dedicated to CLKI of the upper-right PLL (EHXPLL_UR)
spi_sck          N21   2     PCLKT2_0        dedicated primary clock input
cam_pclk[0]      H2    6     PCLKT6_0        dedicated primary clock input
cam_pclk[1]      H3    6     PCLKT6_1        dedicated primary clock input
cam_pclk[2]      K2    6     GR_PCLK6_0      general routing to a quadrant clock entry
cam_pclk[3]      H25   3     PCLKT3_0        dedicated primary clock input
cam_pclk[4]      H24   3     PCLKT3_1        dedicated primary clock input
cam_pclk[5]      K25   3     GR_PCLK3_0      general routing to a quadrant clock entry
================ ===== ===== =============== ===================================================

- Each side bank has two true PCLK inputs (PCLKT) and two GR_PCLK inputs. Three cameras per bank
  therefore need one GR_PCLK pin, and cameras 2 and 5 take it.
- We checked the routes in nextpnr on a stub top. PCLKT pins reach their DCC over the dedicated
  PCLK wire, while GR_PCLK pins pass several general-routing pips to a quadrant clock entry, as
  an ordinary pin would. Their insertion delay therefore depends on placement and is read from
  the routed design (see the I/O timing notes).
- The complement pins (PCLKC) have no single-ended clock path and are not accepted by the pin
  check as pixel-clock inputs.
- The crystal ball feeds the upper-right PLL through its reference-clock mux (REFCLK1). nextpnr
  placed the EHXPLLL at X125/Y4 (EHXPLL_UR) and routed clk_xtal without general routing.

IMU port
--------

The IMU port keeps the balls, bank and I/O settings it had in release 1.0. There the outputs
were tied off (CS_N high, SCK and MOSI low) and the inputs were unused. With the upgrade the IMU
reader of the host unit drives the port.

============ ===== ============ ========= ====================================================
Signal       Ball  Die position Direction Register
============ ===== ============ ========= ====================================================
imu_sck      J23   R41C126B     output    IOLOGIC output register on clk_proc
imu_cs_n     M21   R41C126C     output    IOLOGIC output register on clk_proc, set in reset
imu_mosi     M23   R41C126D     output    IOLOGIC output register on clk_proc
imu_miso     H23   R38C126C     input     IOLOGIC input register on clk_proc
imu_int      L22   R38C126D     input     two-flop synchronizer on clk_proc in the fabric
============ ===== ============ ========= ====================================================

- SCK is made as data in clk_proc, so its ball needs no clock function. M21 is the GR_PCLK2_0
  ball of bank 2, used here as an ordinary output.
- In the routed design of d4b9fff (seed 2) the three output registers and the MISO register
  sit in the I/O cells of their balls, so the outputs change together on one clk_proc edge. The
  budget is in the I/O timing notes (IMU port).
- The pull-downs keep MISO and the data-ready line low with no IMU fitted, and the reader then
  reports ABSENT.
- ``scripts/release_diff.py`` compares every LOCATE and IOBUF line with release 1.0 and finds
  them unchanged between 202200a and 611db5b, and again between 202200a and 7d6c76c, the
  release 2.1 run (runs/release_2.1.md): release 2.1 adds no pin and changes no I/O setting.

Configuration pins
------------------

Bank 8 holds the configuration pins only. The flash engine uses them in user mode after
configuration, so they are outside the 225 pins of the sensor's port list but still need ports
on the top level, because only the flash clock has a primitive of its own.

============ ===== ========================== ===========================================
Flash signal Ball  Function                   Use in user mode
============ ===== ========================== ===========================================
MCLK         --    dedicated CCLK/MCLK ball   USRMCLK primitive (USRMCLKI, USRMCLKTS)
SI           AE2   D0/MOSI/IO0                top-level output flash_mosi
SO           AD2   D1/MISO/IO1                top-level input flash_miso
CS#          AA2   HOLDN/DI/BUSY/CSSPIN/CEN   top-level output flash_cs_n
WP#          AF2   D2/IO2                     top-level output flash_wp_n, held high
HOLD#        AE1   D3/IO3                     top-level output flash_hold_n, held high
============ ===== ========================== ===========================================

- The MCLK ball is not a PIO and is not in the Trellis package list, so its ball is taken from
  the board schematic.
- ``scripts/gen_pins.py --flash`` adds the five ports to the constraints, and the pin check
  accepts a port in bank 8 only if it is one of these and sits on its function's ball. A stub
  top with USRMCLK and these ports was placed, routed and packed without errors.
- The remaining 8 pins of bank 8 stay unused.

Ports and balls
---------------

Balls are listed from bit 0 upwards.

========================  =======  ===============================================================================================================================
Port                      Bank     Balls (bit 0 first)
========================  =======  ===============================================================================================================================
clk_xtal                  2        C25
sd0_a[0..11]              7        F2 F1 E4 F3 F5 F4 H5 H6 J6 K6 H4 L5
sd0_ba[0..1]              7        E3 D1
sd0_cas_n                 7        D2
sd0_cke                   7        D3
sd0_clk                   7        D4
sd0_cs_n                  7        B1
sd0_dq[0..31]             0        A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11 D11 A12 A13
sd0_dqm[0..3]             7        C2 C1 C4 C3
sd0_ras_n                 7        B3
sd0_we_n                  7        E1
sd1_a[0..11]              2        E24 D26 F25 F26 E23 F24 F22 F23 H22 H21 J21 K21
sd1_ba[0..1]              2        D25 E26
sd1_cas_n                 2        B26
sd1_cke                   2        C24
sd1_clk                   2        C23
sd1_cs_n                  2        D23
sd1_dq[0..31]             1        A24 A25 A23 B23 C22 D22 D21 E21 C21 A21 A22 A18 A19 C19 B19 E19 C18 D18 D17 E17 B17 C17 A16 A17 C16 D16 E16 A14 A15 B13 B14 C13
sd1_dqm[0..3]             1        B21 D19 B16 C14
sd1_ras_n                 2        D24
sd1_we_n                  2        B24
irq                       2        K22
spi_cs_n                  2        K23
spi_miso                  2        N22
spi_mosi                  2        L23
spi_sck                   2        N21
imu_cs_n                  2        M21
imu_int                   2        L22
imu_miso                  2        H23
imu_mosi                  2        M23
imu_sck                   2        J23
cam_d[0..9] (camera 0)    6        J3 H1 J1 K3 L3 L2 M1 K1 L1 N1
cam_d[10..19] (camera 1)  6        N4 R4 T5 R6 T4 V4 U5 U6 U4 W4
cam_d[20..29] (camera 2)  6        P3 P2 P1 T2 R1 V1 U2 U1 T1 V3
cam_d[30..39] (camera 3)  3        J24 H26 J26 K24 L24 L25 M26 K26 L26 N26
cam_d[40..49] (camera 4)  3        N23 R23 T22 R21 T23 V23 U22 U21 U23 W23
cam_d[50..59] (camera 5)  3        P24 P25 P26 T25 R26 V26 U25 U26 T26 V24
cam_fv[0..5]              3, 6     N3 W5 W2 N24 W22 W25
cam_lv[0..5]              3, 6     N2 V6 W1 N25 V21 W26
cam_pclk[0..5]            3, 6     H2 H3 K2 H25 H24 K25
cam_reset_n[0..5]         3, 4, 6  P6 R3 AB24 P21 R24 AA25
cam_scl[0..5]             3, 4, 6  P4 T3 AA22 P23 T24 AA24
cam_sda[0..5]             3, 4, 6  P5 U3 AA23 P22 U24 AB25
cam_xclk[0..5]            3, 6     M3 W6 W3 M24 W21 W24
========================  =======  ===============================================================================================================================

Pin check
---------

``scripts/check_pins.py --netlist <top.json> --lpf constraints/ofs.lpf`` reads the ports of the
top from the yosys JSON netlist and fails (exit 1, one line per failure) when:

- a port bit has no LOCATE, more than one, or no IO_TYPE,
- a LOCATE, IOBUF or FREQUENCY names something that is not a port bit,
- a ball is used twice or is not a ball of CABGA554,
- a bank mixes VCCIO levels, or DRIVE is set on a standard other than LVCMOS33,
- a cam_pclk bit is not on a PCLKT or GR_PCLK pin, clk_xtal is not on a GPLL true input, or
  the top has no cam_pclk or clk_xtal port to check,
- a clock port has no FREQUENCY or one that differs from its clock (clk_xtal and cam_pclk
  50 MHz, spi_sck 25 MHz),
- a camera's fast pins span two banks, or a port other than the flash ports sits in bank 8.

It exits 2 when the netlist, constraints or database cannot be read or parsed.
``scripts/check_pins_selftest.py --netlist <top.json>`` runs the check on the plan, which must
pass, and on ``tests/cases/pins_bad.lpf``, which must give exactly three failures: cam_pclk[1]
on an ordinary pin, spi_mosi (3.3 V) in the 1.8 V bank 4, and no LOCATE for imu_int.

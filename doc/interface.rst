Host interface
==============

The host reaches the sensor through one SPI slave port and one interrupt line. Behind the port
sit a register file in clk_proc, a flow buffer of four banks and the engine that updates the
configuration flash. The host writes settings, waits for the interrupt that announces a complete
frame set, and reads the set's 1,980 flow bytes, its confidence and a frame record per camera in
one transfer. The SPI shift logic runs on SCK and hands whole bytes to clk_proc with toggles.
Everything else in the host unit runs on clk_proc.

We keep the host unit in one module, ``ofs_host`` in ``rtl/host``. It contains ``ofs_spi_slave``
(shift logic, byte hand-over and command framing), ``ofs_host_regs`` (registers, commits, table
port, sensor requests and interrupt), ``ofs_flow_buffer`` (frame sets and flow banks),
``ofs_records`` (frame records, set and CS_N times and the camera settings of release 2.1 in one
block RAM), ``ofs_flash`` (page buffer, flash command sequencer and SPI master) and ``ofs_imu``
(IMU reader and angle integration). The microsecond timer sits in ``ofs_host`` itself.

Device pins
-----------

Every user pin of the device is listed below. Sites are given in bit order, bit 0 first, and
follow ``constraints/ofs.lpf``. Camera k uses bit k of every 6-bit camera port and bits 10k+9
to 10k of ``cam_d``.

=================== ===== ===== =========== ============ ==========================================================================================================
Port                Width Dir   Standard    Bank         Sites (bit 0 first)
=================== ===== ===== =========== ============ ==========================================================================================================
clk_xtal            1     in    LVCMOS33    2            C25
cam_xclk            6     out   LVCMOS18    6, 6, 6, 3,  M3 W6 W3 M24 W21 W24
                                            3, 3
cam_pclk            6     in    LVCMOS18    6, 6, 6, 3,  H2 H3 K2 H25 H24 K25
                                            3, 3
cam_fv              6     in    LVCMOS18    6, 6, 6, 3,  N3 W5 W2 N24 W22 W25
                                            3, 3
cam_lv              6     in    LVCMOS18    6, 6, 6, 3,  N2 V6 W1 N25 V21 W26
                                            3, 3
cam_d[9:0]          10    in    LVCMOS18    6            J3 H1 J1 K3 L3 L2 M1 K1 L1 N1
cam_d[19:10]        10    in    LVCMOS18    6            N4 R4 T5 R6 T4 V4 U5 U6 U4 W4
cam_d[29:20]        10    in    LVCMOS18    6            P3 P2 P1 T2 R1 V1 U2 U1 T1 V3
cam_d[39:30]        10    in    LVCMOS18    3            J24 H26 J26 K24 L24 L25 M26 K26 L26 N26
cam_d[49:40]        10    in    LVCMOS18    3            N23 R23 T22 R21 T23 V23 U22 U21 U23 W23
cam_d[59:50]        10    in    LVCMOS18    3            P24 P25 P26 T25 R26 V26 U25 U26 T26 V24
cam_scl             6     inout LVCMOS18    6, 6, 4, 3,  P4 T3 AA22 P23 T24 AA24
                                            3, 4
cam_sda             6     inout LVCMOS18    6, 6, 4, 3,  P5 U3 AA23 P22 U24 AB25
                                            3, 4
cam_reset_n         6     out   LVCMOS18    6, 6, 4, 3,  P6 R3 AB24 P21 R24 AA25
                                            3, 4
sd0_clk             1     out   LVCMOS33    7            D4
sd0_cke             1     out   LVCMOS33    7            D3
sd0_cs_n            1     out   LVCMOS33    7            B1
sd0_ras_n           1     out   LVCMOS33    7            B3
sd0_cas_n           1     out   LVCMOS33    7            D2
sd0_we_n            1     out   LVCMOS33    7            E1
sd0_ba              2     out   LVCMOS33    7            E3 D1
sd0_a               12    out   LVCMOS33    7            F2 F1 E4 F3 F5 F4 H5 H6 J6 K6 H4 L5
sd0_dqm             4     out   LVCMOS33    7            C2 C1 C4 C3
sd0_dq              32    inout LVCMOS33    0            A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11 D11 A12 A13
sd1_clk             1     out   LVCMOS33    2            C23
sd1_cke             1     out   LVCMOS33    2            C24
sd1_cs_n            1     out   LVCMOS33    2            D23
sd1_ras_n           1     out   LVCMOS33    2            D24
sd1_cas_n           1     out   LVCMOS33    2            B26
sd1_we_n            1     out   LVCMOS33    2            B24
sd1_ba              2     out   LVCMOS33    2            D25 E26
sd1_a               12    out   LVCMOS33    2            E24 D26 F25 F26 E23 F24 F22 F23 H22 H21 J21 K21
sd1_dqm             4     out   LVCMOS33    1            B21 D19 B16 C14
sd1_dq              32    inout LVCMOS33    1            A24 A25 A23 B23 C22 D22 D21 E21 C21 A21 A22 A18 A19 C19 B19 E19 C18 D18 D17 E17 B17 C17 A16 A17 C16 D16 E16 A14 A15 B13 B14 C13
spi_sck             1     in    LVCMOS33    2            N21
spi_cs_n            1     in    LVCMOS33    2            K23
spi_mosi            1     in    LVCMOS33    2            L23
spi_miso            1     out   LVCMOS33    2            N22
irq                 1     out   LVCMOS33    2            K22
imu_sck             1     out   LVCMOS33    2            J23
imu_cs_n            1     out   LVCMOS33    2            M21
imu_mosi            1     out   LVCMOS33    2            M23
imu_miso            1     in    LVCMOS33    2            H23
imu_int             1     in    LVCMOS33    2            L22
flash_cs_n          1     out   LVCMOS33    8            AA2
flash_mosi          1     out   LVCMOS33    8            AE2
flash_miso          1     in    LVCMOS33    8            AD2
flash_wp_n          1     out   LVCMOS33    8            AF2
flash_hold_n        1     out   LVCMOS33    8            AE1
=================== ===== ===== =========== ============ ==========================================================================================================

The count is 6 x 17 camera pins, 2 x 56 SDRAM pins, 5 host pins, 5 IMU pins and the crystal,
225 in all, plus the five dual-purpose configuration-flash pins of bank 8. The flash engine
drives them in user mode. ``flash_cs_n`` and ``flash_mosi`` leave from I/O output registers,
``flash_miso`` is captured in an I/O input register, and ``flash_wp_n`` and ``flash_hold_n`` are
held high from output registers. The flash clock has no port. It leaves the engine's SCK flop
through the USRMCLK primitive (``ofs_usrmclk``, instance ``u_flash_mclk``) onto the dedicated
configuration clock pin. Between commands ``flash_cs_n`` is high and SCK is low.
``spi_miso`` is high impedance while ``spi_cs_n`` is high. The IMU reader drives ``imu_sck``,
``imu_cs_n`` and ``imu_mosi`` through I/O output registers and takes ``imu_miso`` from an I/O
input register, all on clk_proc. ``imu_int`` enters a two-flop synchronizer without an input
register. While the reader is off or between transfers ``imu_sck`` is low, ``imu_cs_n`` high
and ``imu_mosi`` low.

Host unit ports
---------------

All ports except the SPI pins and ``imu_int`` belong to clk_proc. The flash and IMU output ports
are flops, ahead of the I/O registers of ``ofs_top``. Per-camera vectors hold camera k in slice k,
so ``cv[40k+39:40k]`` is camera k and within it tap 0 is in the low byte.

==================== ===== ===== =============================================================================
Port                 Width Dir   Meaning
==================== ===== ===== =============================================================================
clk                  1     in    clk_proc, 100 MHz
rst                  1     in    clk_proc reset, asserted asynchronously, released on clk
spi_sck              1     in    SPI clock pin
spi_cs_n             1     in    SPI chip select pin, active low
spi_mosi             1     in    SPI data in
spi_miso             1     out   SPI data out, launched on the falling edge of SCK
spi_miso_oe          1     out   output enable of the MISO pad, the inverse of ``spi_cs_n``
irq                  1     out   interrupt, active high level, registered
flow_valid           1     in    flow result strobe, one result per cycle at most
flow_cam             3     in    camera of the result
flow_col, flow_row   4, 4  in    patch column and row
flow_last            1     in    last patch of the camera's grid
flow_x, flow_y       8, 8  in    flow, two's complement, 0x80 is the invalid code
cam_leave            6     in    one-cycle pulse, camera k has faulted
chain_reset          6     in    level, chain k is held in reset (``~run | stop[k] | chain_hold[k]``, registered
                                 in ``ofs_top``)
cam_sof              6     in    one-cycle pulse at the frame start of camera k
commit_applied       6     out   one-cycle pulse, settings of camera k were copied to the active set
cam_joined           6     out   level, camera k belongs to the frame sets
black                60    out   active black level, 10 bits per camera
cv, ch               240   out   active vertical and horizontal taps, 5 x 8 bits per camera
shift                30    out   active filter shift, 5 bits per camera
origin_x, origin_y   60    out   active grid origin, 10 bits per camera
stop                 6     out   level, chain k is to be held stopped
run                  1     out   level, chains enabled
act_w                11    out   active pixels per line
act_h                10    out   active lines per frame
line_total           11    out   pixel clocks per line
frame_lines          10    out   lines per frame
grid_cols, grid_rows 4, 4  out   patch grid size
det_mant, det_exp    8, 6  out   determinant threshold, DET_MIN = DET_MANT << DET_EXP
mem_reset_req        1     out   one-cycle pulse, request a clk_mem domain reset
proc_reset_req       1     out   one-cycle pulse, request a clk_proc domain reset
cam_restart          6     out   one-cycle pulse, force a recovery of camera k
tbl_we               6     out   one-cycle write strobe of camera k's table, at most one bit set
tbl_sel              1     out   table written, 0 for the defect list and 1 for the gain grid
tbl_addr             11    out   byte offset within the table
tbl_data             8     out   byte written
sensor_addr          42    out   I2C device address, 7 bits per camera
script_len           36    out   sensor script writes, 6 bits per camera
reset_width          96    out   RESET_N pulse width in microseconds, 16 bits per camera
reset_wait           96    out   RESET_N high to the first START in microseconds, 16 bits per camera
soft_reg, soft_value 96    out   soft-reset register and value, 16 bits each per camera
restart_reg,         96    out   frame-restart register and value, 16 bits each per camera
restart_value
script_addr          8     in    script memory entry, camera in bits 7:5, entry in bits 4:0
script_data          32    out   script entry one clock after ``script_addr``, value in bits 31:16
cam_lost             6     in    level, camera k is lost
cam_recovering       6     in    level, camera k is being recovered
cam_nack             6     in    level, the last recovery attempt of camera k ended on a NACK
cam_frames           96    in    frames ended without a fault, 16 bits per camera
cam_faults           48    in    timing faults, 8 bits per camera
cam_overruns         48    in    overruns as counted in OVERRUNS, 8 bits per camera
mem_status           4     in    sd0 ready, sd1 ready, sd0 refresh late, sd1 refresh late
mem_error            1     in    one-cycle pulse, an overrun of any camera as counted in OVERRUNS
flash_sck            1     out   flash SCK, to ``ofs_usrmclk``, low when idle
flash_cs_n           1     out   flash chip select, high when idle
flash_mosi           1     out   flash IO0, changes with the falling edge of ``flash_sck``
flash_miso           1     in    flash IO1, taken at the clock on which ``flash_sck`` falls
flash_wp_n           1     out   held high
flash_hold_n         1     out   held high
imu_sck              1     out   IMU SCK, 10 MHz during a transfer, low when idle
imu_cs_n             1     out   IMU chip select, high when idle
imu_mosi             1     out   IMU data out, changes with the falling edge of ``imu_sck``
imu_miso             1     in    IMU data in, from the input register of ``ofs_top``
imu_int              1     in    IMU data-ready pin, asynchronous, synchronized inside
imu_theta            96    out   angles {z, y, x}, 32 bits each, modular
imu_ticks            16    out   ticks applied, modular
imu_ok               1     out   level, reader in RUN with a sample accepted and SATURATED clear
imu_hold             1     in    level, no tick and no upgrade commit is applied while high
imu_acc              1     out   one-cycle pulse, a tick is applied (testbench only)
imu_rate             48    out   held rates {gz, gy, gx}, the values a tick adds (testbench only)
upg_commit           1     out   one-cycle pulse, the upgrade settings were copied to the active copy
upg_derot_en         1     out   active DEROT_EN
upg_conf_t           18    out   active thresholds {T3, T2, T1}, 6 bits each
upg_focal            11    out   active FOCAL
upg_focal_recip      17    out   active FOCAL_RECIP
upg_cx2              12    out   active CX2
upg_cy2              12    out   active CY2
upg_shutter          16    out   active SHUTTER
upg_bias             48    out   active bias {z, y, x}, signed, 1/16 LSB
upg_mount            54    out   active MOUNT, camera k in bits 9k+8 to 9k
store_wr_req         1     in    solver store write request
store_wr_addr        9     in    store entry, 256 to 511
store_wr_data        36    in    entry written
store_wr_ack         1     out   write granted in this cycle, made at the clock edge that ends it
store_rd_req         1     in    solver store read request
store_rd_addr        9     in    store entry, 256 to 511
store_rd_ack         1     out   read granted in this cycle
store_rd_valid       1     out   ``store_rd_data`` valid, the cycle after ``store_rd_ack``
store_rd_data        36    out   entry read
script_read          1     in    the health unit needs ``script_addr`` read in this cycle
flow_conf            2     in    confidence of the result, with ``flow_valid``
flow_derot           1     in    the result's frame is derotated, with ``flow_valid``
time_us              32    out   microsecond count, the counter's own register (Time base)
clip_level           60    out   CLIP, 10 bits per camera, a level
exp_fresh            6     out   one-cycle pulse one cycle after ``cam_sof[k]``, in the cycle of ``commit_applied``,
                                 for a frame marked after an exposure or gain transfer
rec_sel              6     out   registered, one-hot, selects the record of chain k
rec_word             2     out   registered, word of the record, shared by the six chains
rec_data             198   in    ``rec_data`` of the chains, camera k in bits 33k+32 to 33k, 0 unless selected,
                                 ORed inside the host
soft_wait            96    out   SOFT_WAIT in microseconds, 16 bits per camera
exp_req, gain_req    6, 6  out   one-cycle pulse, an EXPOSURE or GAIN value of camera k was accepted, its entry
                                 already written
acc_write_req,       6, 6  out   one-cycle pulse, a general write or read of camera k was accepted, its entry
acc_read_req                     already written
acc_result_sel       6     out   registered, one-hot, camera whose read result ``acc_result`` returns
exp_busy, gain_busy, 6     in    levels of the health unit, 6 bits each, from the cycle after the request pulse
acc_busy
xfer_end             6     in    one-cycle pulse, an exposure or gain transfer of camera k ended on the bus
xfer_nack            6     in    level, the last exposure or gain transfer of camera k ended on a NACK or stuck bus
acc_end              6     in    one-cycle pulse, the access of camera k ended
acc_nack,            6, 6  in    qualifiers of ``acc_end``, the access ended on a NACK or stuck bus, or it was
acc_aborted                      cut or dropped by a recovery
acc_result           16    in    read result of the camera selected by ``acc_result_sel`` one cycle earlier, 0 for
                                 none
==================== ===== ===== =============================================================================

The health unit's side of the request ports is specified in the health unit notes (Ports).

Two parameters of ``ofs_host`` set the poll time-outs of the flash engine in clk_proc cycles,
``FLASH_ERASE_LIMIT`` (400,000,000, 4 s) and ``FLASH_PROGRAM_LIMIT`` (1,000,000, 10 ms). A
testbench may shorten them. The top level keeps the defaults.

The active settings change one clock after the ``cam_sof`` pulse, in the cycle in which
``commit_applied`` is high. A unit that latches its settings at a frame start must therefore
see that frame start at least one cycle after ``cam_sof``. The geometry outputs change only
while ``run`` is low.

The table port carries single bytes in the order the host writes them. A defect entry is 4
bytes at offset 4n, little-endian, holding the pixel's column x in bits 9..0 and its line y in
bits 19..10 (upper bits ignored). A gain entry is 2 bytes at offset 2n with n = j*33 + i.

The upgrade outputs ``upg_*`` take new values only at the end of a cycle with the
``upg_commit`` pulse. That cycle is the first after an UPGRADE_COMMIT write in which no bit of
``cam_sof`` is set and in which neither ``imu_hold`` nor any bit of ``cam_sof`` was set in the
cycle before. The host registers ``imu_hold`` at its input, so its hold ends one cycle after
``imu_hold`` falls. Ticks obey the same rule: ``imu_theta`` and ``imu_ticks`` change only at the
end of a cycle with an ``imu_acc`` pulse, and that cycle meets the same condition. Angles, tick
count and upgrade settings therefore hold still from a frame start until the cycle after
``imu_hold`` drops.

The script memory and the solver's store share one block RAM of 512 entries of 36 bits with one
write port and one read port:

============ ============================================================================
Entries      Content
============ ============================================================================
0..191       sensor scripts, camera k at 32k to 32k + 31
192..223     IMU script
224..247     operands of the run-time transfers, entry 224 + 4k + j of camera k
248..255     unused
256..511     the solver's store, laid out by the solver and not visible to the host (256 to 342 in use)
============ ============================================================================

Entry 224 + 4k + j holds the operands of a run-time transfer of camera k, the value in bits 31:16
and the sensor register in bits 15:0. It is the exposure for j = 0, the gain for j = 1 and the
general access for j = 2, whose value a read ignores. Entry j = 3 is unused. The request
sequencer writes the entry through the host's script write path and pulses the request in a
later cycle (Sensor requests). The two writers never meet, because SPI bytes are far apart. The
health unit reads these entries as script entries of camera field 7 (``script_addr`` = {3'd7,
4k + j}), so the host maps ``script_addr`` to RAM entries as in 2.0. The entries are not in the
register map.

Host script writes take the write port first, and the solver writes when ``store_wr_ack`` is
high in the cycle of its request. The read port goes first to the health unit in a cycle with
``script_read`` high, then to the solver (``store_rd_ack``) and then to the IMU reader. The
health unit's data arrives one clock after ``script_addr`` as before, and a granted solver read
returns its entry with ``store_rd_valid`` one clock after ``store_rd_ack``. A request that is
not granted is held and asked again. The health unit reads at most six cycles in a row (one
slot per camera), and host script writes are more than 30 cycles apart, so a solver request
waits at most six cycles for a read and one for a write.

The top-level testbench reads these nets of ``ofs_top`` by hierarchical name, so they stay at
its top level under these names: ``imu_acc``, ``imu_rate``, ``imu_theta``, ``imu_ticks``,
``imu_ok``, ``imu_hold``, ``upg_commit``, ``cam_sof``, ``chain_reset`` (bit k is the chain
reset of camera k), ``commit_applied``, ``origin_x``, ``origin_y``, the nine active upgrade
settings ``upg_derot_en`` to ``upg_mount``, and from release 2.1 ``clip_level``, ``xfer_end``
and ``cam_leave``. It also reads these nets inside the host unit: ``u_host.records.rec_we``,
``rec_addr_q``, ``set_write`` and ``set_bank``, and ``u_host.flow.read_locked``, ``bank_read``,
``set_ready`` and ``set_seq``.

Solver unit ports
-----------------

The solver, ``ofs_solver`` in ``rtl/flow``, keeps every 1.0 port, ``flow_det`` included, and
adds the ports below. The formation at frame start and the per-patch derotation are in
``ofs_derotate``, inside the solver.

==================== ===== ===== =============================================================================
Port                 Width Dir   Meaning
==================== ===== ===== =============================================================================
cam_sof              6     in    one-cycle pulse at the frame start of camera k, the same as the host's
chain_reset          6     in    level, chain k held in reset
imu_theta            96    in    angles {z, y, x}
imu_ticks            16    in    tick count
imu_ok               1     in    level, IMU samples good
imu_hold             1     out   high from the cycle after a ``cam_sof`` bit until every pending rotation is
                                 formed, within 400 cycles of the last frame start
upg_derot_en         1     in    active DEROT_EN
upg_conf_t           18    in    active thresholds {T3, T2, T1}
upg_focal            11    in    active FOCAL
upg_focal_recip      17    in    active FOCAL_RECIP
upg_cx2              12    in    active CX2
upg_cy2              12    in    active CY2
upg_shutter          16    in    active SHUTTER
upg_bias             48    in    active bias {z, y, x}
upg_mount            54    in    active MOUNT, camera k in bits 9k+8 to 9k
origin_x, origin_y   60    in    active grid origin as the chains get it, 10 bits per camera
store_wr_req         1     out   store write request, held until ``store_wr_ack``
store_wr_addr        9     out   store entry, 256 to 511
store_wr_data        36    out   entry written
store_wr_ack         1     in    write granted and made at the end of this cycle
store_rd_req         1     out   store read request, held until ``store_rd_ack``
store_rd_addr        9     out   store entry, 256 to 511
store_rd_ack         1     in    read granted in this cycle
store_rd_valid       1     in    ``store_rd_data`` valid
store_rd_data        36    in    entry read
flow_conf            2     out   confidence of the result, with ``flow_valid``
flow_derot           1     out   the result's frame is derotated, with ``flow_valid``
==================== ===== ===== =============================================================================

A frame's snapshot is taken from the inputs in its ``cam_sof`` cycle, except the origin, which
is taken one cycle later, after the per-camera commit copy. ``imu_hold`` never stays high for
more than 400 cycles in a row. A frame start in the cycle in which it drops joins two such runs
without a free cycle between them, so the run that must stay below 512 cycles, to keep a second
tick from falling due, is the joined one. Six rotations formed back to back within 400 cycles
keep it there, and the top-level testbench asserts that at most one tick ever waits.
``flow_derot`` is the same for every result of a frame.

SPI protocol
------------

The port is an SPI mode 0 slave (CPOL 0, CPHA 0), most significant bit first. The host
samples MISO on the rising edge of SCK, and the unit launches MISO on the falling edge while
CS_N is low. Every transfer starts with a command byte and a 16-bit byte address, high byte
first. The address increments after every data byte and wraps from 0xFFFF to 0x0000.

============ ======================================================== ==================================
Command      Bytes from the host                                      MISO
============ ======================================================== ==================================
0x02 write   0x02, address high, address low, data 0, data 1, ...     0 throughout
0x03 read    0x03, address high, address low, dummy, any, any, ...    data 0 from the fifth byte on
other        command, then anything                                   0 throughout, nothing is written
============ ======================================================== ==================================

A written byte takes effect when its eighth bit has been received, within 70 ns of that SCK
rising edge. A transfer cut inside a byte writes nothing of that byte, because CS_N high
clears the bit counter and the shift register at once. Bytes completed before the cut are
written.

We fetch read data one byte ahead. The value of data byte n is sampled in clk_proc just after
byte n + 2 of the transfer has been received (the address low byte for data 0). It therefore
reflects the register about one byte period before it appears on MISO. Reads have no side
effects except the FRAMES and GYRO captures described below and the bank latch of the flow
window, which every read command takes at its first data byte.

The timing below is at the device pins. The figures marked as budgets are checked against
routed delays in the Host SPI section of the I/O timing notes.

============ ================================================== ====== ====== =============================
Symbol       Parameter                                          Min    Max    Note
============ ================================================== ====== ====== =============================
t_SCK        SCK period                                         40 ns
t_CH, t_CL   SCK high time, SCK low time                        18 ns
t_LEAD       CS_N falling to first SCK rising                   20 ns         budget, see below
t_SU         MOSI setup to SCK rising                           5 ns
t_H          MOSI hold after SCK rising                         5 ns
t_V          SCK falling to MISO valid                                 12 ns  budget
t_LAG        last SCK falling to CS_N rising                    0 ns
t_CSH        CS_N high time between transfers                   50 ns
t_DIS        CS_N rising to MISO high impedance                        10 ns  assumed pad figure
t_RST        CS_N rising after a PROC_RESET write to next CS_N  1 us
             falling
============ ================================================== ====== ====== =============================

- t_LEAD covers the release of the asynchronous clear. The release must reach the SPI
  flip-flops before the first rising SCK edge does, which the I/O budget bounds at 15 ns of
  routed delay. The logic itself needs no clk_proc cycle at the start of a transfer, because
  the first byte is handed over only after eight SCK edges. The testbench runs with t_LEAD of
  15 ns at 33 MHz and 20 ns at 25 MHz.
- t_CSH lets clk_proc see CS_N high through its two-flop synchronizer (three clocks at most).
  That releases the flow bank latch and drops any read still in flight.
- t_RST covers the clk_proc reset, which ends within 0.5 us of the eighth SCK edge of the
  PROC_RESET byte. A transfer that begins while the reset is asserted is ignored whole.
- Data byte n is loaded into the shift register by the SCK edge that ends byte n + 3, eight
  SCK periods (320 ns at 25 MHz, 240 ns at 33 MHz) after the edge that starts its fetch. The
  fetch crosses to clk_proc in at most 30 ns. The read itself takes four clk_proc cycles, three
  in the register file, flow buffer and flash window and one for the registered choice between
  them, and the byte is ready in a register 60 ns after the crossing, 90 ns after the starting
  edge at most. That register is sampled directly by the loading edge, and it changes only
  after clk_proc has seen that edge, so it is stable around every sampling edge. The dummy byte
  provides these eight periods for data 0. The host testbench measures the margins at 33 MHz
  over ten clock phases: the byte is ready at least 160 ns before its loading edge and stays
  at least 51 ns after it.
- The protocol works from DC to well above 25 MHz. The out-of-context timing of the SCK domain
  passes at 33 MHz, and the pad timing limits the rate to 25 MHz.

Register map
------------

Registers are 8 bits wide. A multi-byte field is little-endian at consecutive addresses.
Addresses not listed read 0 and ignore writes, and so do bits above a field's width. A write
to a read-only register is ignored and not flagged.

Global block
~~~~~~~~~~~~

======== ============ ====== ======= =========================================================================
Address  Name         Access Reset   Fields and effect
======== ============ ====== ======= =========================================================================
0x0000   ID           RO     0x5A
0x0001   VERSION      RO     0x04    0x03 in release 2.0, 0x02 in release 1.0
0x0002   CONTROL      RW     0x01    bit 0 RUN, chains enabled. Clearing RUN drops the open frame sets.
                                     Bit 6 MEM_RESET and bit 7 PROC_RESET, writing 1 sends a one-cycle
                                     request to the reset unit. Bits 6 and 7 read 0
0x0004   IRQ_STATUS   W1C    0x00    bit 0 SET_READY, bit 1 CAM_FAULT, bit 2 CAM_BACK, bit 3 REFUSED,
                                     bit 4 FLASH_DONE, bit 5 MEM_ERROR, bit 6 IMU_FAULT, bit 7 IMU_BACK.
                                     Writing 1 clears a bit
0x0005   IRQ_MASK     RW     0x01    bits 7..0, the irq pin is the OR of IRQ_STATUS AND IRQ_MASK
0x0006   SET_SEQ      RO     0x00    sequence number of the newest complete set, mod 256
0x0007   SET_PRESENT  RO     0x00    bit k, camera k contributed to the newest complete set
0x0008   CAM_HEALTH   RO     0x00    bit k, camera k is joined
0x0009   CAM_RESTART  W1     0x00    writing 1 to bit k sends a one-cycle recovery request for camera k,
                                     reads 0
0x000A   DET_MANT     RW     0x01    8 bits
0x000B   DET_EXP      RW     0x20    6 bits
0x0010   ACT_W        RW*    1024    2 bytes stored, bits 10..0 drive the chains
0x0012   ACT_H        RW*    768     2 bytes stored, bits 9..0 drive the chains
0x0014   LINE_TOTAL   RW*    1268    2 bytes stored, bits 10..0 drive the chains
0x0016   FRAME_LINES  RW*    784     2 bytes stored, bits 9..0 drive the chains
0x0018   GRID_COLS    RW*    15      8 bits stored, bits 3..0 drive the chains
0x0019   GRID_ROWS    RW*    11      8 bits stored, bits 3..0 drive the chains
0x0020   MEM_STATUS   RO             bit 0 sd0 ready, bit 1 sd1 ready, bit 2 sd0 refresh late, bit 3 sd1
                                     refresh late. 0x0021 reads 0
======== ============ ====== ======= =========================================================================

RUN is set from reset, so the chains stream at the default full-size geometry without any
host write. The registers marked RW* are writable only while RUN is 0. A write while RUN is 1 is refused,
the register keeps its value and REFUSED is set. Within one transfer the bytes are written in
address order, so a transfer that sets RUN at 0x0002 and continues into the geometry has its
geometry bytes refused. The unit does not check the geometry itself. The host keeps ACT_W a
multiple of 128 in 128..1024, ACT_H in 64..768, and LINE_TOTAL at least ACT_W + 40. Forty
clocks are the least horizontal blanking that the top-level testbench runs (128 active pixels of
168 clocks). The chain's own need for horizontal blanking has not been derived, and shorter
lines are outside this specification.

Every other global register takes effect when its byte is written.

IMU block
~~~~~~~~~

======== ================ ====== ======= ========================================================================
Address  Name             Access Reset   Fields and effect
======== ================ ====== ======= ========================================================================
0x0040   IMU_CTRL         RW     0x01    bit 0 EN, reader running. Bit 1 RETRY, writing 1 restarts the reader at
                                         ID, reads 0
0x0041   IMU_STATUS       RO     0x20    bit 0 OK (``imu_ok``), bit 1 ABSENT, bit 2 LOST, bit 3 SATURATED, bit 4
                                         RUN, bit 5 STARTING (state ID or SCRIPT)
0x0042   IMU_ID_REG       RW     0x75    7 bits, IMU register read at ID
0x0043   IMU_ID_VALUE     RW     0x47    value that register must return
0x0044   IMU_DATA_REG     RW     0x25    7 bits, first register of the 9-byte sample burst
0x0045   IMU_CHECK_MASK   RW     0x88    bits of the check byte (burst byte 8) that are compared
0x0046   IMU_CHECK_VALUE  RW     0x08    value they must have
0x0047   IMU_SCRIPT_LEN   RW     5       6 bits, IMU script writes at each start, values above 32 act as 32
0x0048   IMU_TICK         RW     1400    2 bytes, clk_proc cycles per tick, values below 512 act as 512
0x004A   IMU_TIMEOUT      RW     500     2 bytes, microseconds without a data-ready edge in RUN before LOST
0x004C   IMU_RETRY        RW     10000   2 bytes, microseconds in ABSENT or LOST before the next ID read
0x0050   GYRO_X           RO     0       2 bytes, held rate of axis X, signed LSB
0x0052   GYRO_Y           RO     0       2 bytes, held rate of axis Y
0x0054   GYRO_Z           RO     0       2 bytes, held rate of axis Z
======== ================ ====== ======= ========================================================================

The IMU block is not double-buffered, and the reader uses a value when it next needs it.
IMU_SCRIPT_LEN is compared before every script entry, so a value at or below the entries
already written ends the script after the entry under way and its wait, and RUN follows.
IMU_TICK sets the scale of the angles and of the bias, so the host changes it only while
DEROT_EN is 0. Writing 0 to EN stops the reader at once, cutting a transfer, with the pins
idle and ``imu_ok`` low. Writing 1 to EN again starts it at ID. After the reset release the
reader is in ID, so IMU_STATUS reads 0x20 until the script has run.

IMU_TIMEOUT and IMU_RETRY count as reached once the running microsecond count is at or past
them, so a value written below the count already reached takes effect at once. A new IMU_TICK
applies from the next tick.

The IMU and upgrade blocks are read from a copy in LUT memory that is refilled with the reset
values in the 65 cycles after a clk_proc reset. The settings of release 2.1 in the records RAM
are cleared in the same 64 cycles. The SPI port cannot reach them sooner, because a transfer
after a PROC_RESET starts at least t_RST later and its first access comes three bytes after its
CS_N fall.

Reading GYRO_X low byte (0x0050) captures all six bytes 0x0050 to 0x0055, and later reads of
0x0051 to 0x0055 return the captured values, so one transfer that reads the six bytes gives
three rates of one sample. The captured bytes are not reset. After a clk_proc reset a read
that starts at 0x0050 gives 0, while a read of 0x0051 to 0x0055 alone returns the bytes of the
last capture before the reset. Addresses 0x004E, 0x004F and 0x0056 to 0x005F read 0.

Upgrade settings block
~~~~~~~~~~~~~~~~~~~~~~

The settings of derotation and confidence are held twice, as a pending copy that the host
writes and reads, and an active copy that drives the solver and cannot be read.

======== ================ ======= ================================================================================
Address  Name             Reset   Fields and effect
======== ================ ======= ================================================================================
0x0060   DEROT_CTRL       0x00    bit 0 DEROT_EN (pending). Bit 7 UPGRADE_COMMIT, writing 1 requests the copy,
                                  reads 1 until it has happened
0x0061   CONF_T1          36      6 bits, first confidence threshold on floor(log2(det))
0x0062   CONF_T2          40      6 bits
0x0063   CONF_T3          44      6 bits
0x0064   FOCAL            512     2 bytes, 11 bits, focal length in pixels, kept in 128..2047 by the host
0x0066   FOCAL_RECIP      16384   3 bytes, 17 bits, round(2^23 / FOCAL), written by the host
0x006A   CX2              1023    2 bytes, 12 bits, principal point x in half pixels
0x006C   CY2              767     2 bytes, 12 bits, principal point y in half pixels
0x006E   SHUTTER          2675    2 bytes, round(2^21 / FRAME_LINES) for a rolling shutter, 0 for a global one
0x0070   BIAS_X           0       2 bytes, signed, gyro bias of axis X in 1/16 LSB
0x0072   BIAS_Y           0       2 bytes, as BIAS_X
0x0074   BIAS_Z           0       2 bytes, as BIAS_X
0x0080   MOUNT_0..MOUNT_5 below   2 bytes each at 0x0080 + 2k, 9 bits, axes of camera k
======== ================ ======= ================================================================================

All registers of the block are RW. Addresses 0x0069, 0x0076 to 0x007F and 0x008C to 0x008F read
0. Writing 1 to UPGRADE_COMMIT copies every pending value of the block to the active copy in one
clock, and ``upg_commit`` pulses in that clock. The copy is made in the first cycle after the
write in which no frame start and no rotation is being handled, in that cycle or the one before
(``imu_hold`` low and no ``cam_sof`` in the cycle before, no ``cam_sof`` in the cycle itself), so
it waits at most for the rotations under way, which the solver forms within 400
cycles of the last frame start. Writing 0 to bit 7 has no effect, so a requested copy cannot be
withdrawn. A frame start in the cycle of the write does not see the new values, and each camera
sees them from its next frame start. The copy marks no frame fresh. The host keeps SHUTTER in
step with FRAME_LINES.

MOUNT_k gives the source axis and sign of each camera-axis angle: bits 1..0 the body axis of a
(0 X, 1 Y, 2 Z, 3 acts as 0) and bit 2 its negation, bits 4..3 and 5 the same for b, bits 7..6
and 8 for c. The reset values are the six directions of the housing in the specification.

======== ========== ===== ===== ===== ======
Camera   Faces      a     b     c     MOUNT
======== ========== ===== ===== ===== ======
0        front      −Y    −Z    +X    0x035
1        right      −X    −Z    −Y    0x174
2        back       +Y    −Z    −X    0x131
3        left       +X    −Z    +Y    0x070
4        up         −Y    +X    +Z    0x085
5        down       −Y    −X    −Z    0x1A5
======== ========== ===== ===== ===== ======

Camera blocks
~~~~~~~~~~~~~

The block of camera k starts at 0x0100 + 0x40k. The settings are held twice, as a pending copy
that the host writes and reads, and as the active copy that drives the chain. The active copy
cannot be read.

======= ============== ============ ============= =======================================================================
Offset  Name           Access       Reset         Fields and effect
======= ============== ============ ============= =======================================================================
+0x00   CAM_CTRL       RW           0x00          bit 0 COMMIT, reads 1 while a commit is pending. Bit 1 STOP, takes
                                                  effect at once
+0x01   CAM_STATUS     RO           0x00          bit 0 joined, bit 1 lost, bit 2 recovering, bit 3 commit pending,
                                                  bit 4 refused write, bit 5 last recovery attempt ended on a NACK
+0x02   BLACK          RW pending   0             2 bytes, 10 bits
+0x04   CV0..CV4       RW pending   1, 4, 6, 4, 1 signed 8 bits each
+0x09   CH0..CH4       RW pending   1, 4, 6, 4, 1 signed 8 bits each
+0x0E   SHIFT          RW pending   10            5 bits
+0x10   ORIGIN_X       RW pending   32            2 bytes, all 16 bits stored and checked, 10 bits drive the chain
+0x12   ORIGIN_Y       RW pending   32            2 bytes, as ORIGIN_X
+0x14   EXPOSURE       RW request   0             2 bytes, exposure in sensor units (lines, assumed). Writing requests a
                                                  write of the value to EXPOSURE_REG of the sensor. Reads the last
                                                  accepted value, 0 if none was accepted since the clk_proc reset
+0x16   GAIN           RW request   0             2 bytes, gain code (16 is unity, assumed). Writing requests a write of
                                                  the value to GAIN_REG. Reads the last accepted value
+0x18   FRAMES         RO           0             2 bytes, frames that ended without a fault, mod 65536
+0x1A   FAULTS         RO           0             timing faults, saturating
+0x1B   OVERRUNS       RO           0             stream FIFO overflows and underruns, patch-sum queue overflows and frames started before their reference rows, saturating.
                                                  A clk_mem reset counts none
+0x1C   CLIP           RW           1023          2 bytes, 10 bits, clip level of CLIPPED, taken at the camera's next frame
                                                  start
+0x1E   EXP_FRAMES     RW           2             3 bits, frame starts after the end of an exposure or gain transfer whose
                                                  flow is made invalid
+0x1F   EXP_STATUS     RO           0x00          bit 0 EXP_BUSY, an exposure request pending or under way. Bit 1
                                                  GAIN_BUSY. Bit 2 NACK, the last exposure or gain transfer ended on a
                                                  NACK or stuck bus. Bit 3 EXP_SET, an exposure was accepted since the
                                                  clk_proc reset. Bit 4 GAIN_SET
+0x20   SENSOR_ADDR    RW           0x10          I2C device address of the sensor, 7 bits
+0x21   SCRIPT_LEN     RW           see below     script writes of a recovery, 6 bits, values above 32 act as 32
+0x22   RESET_WIDTH    RW           100           2 bytes, RESET_N low time in microseconds
+0x24   SOFT_REG       RW           0x301A        2 bytes, register of the sensor's soft reset
+0x26   SOFT_VALUE     RW           0x0001        2 bytes, value written for the soft reset
+0x28   RESTART_REG    RW           0x301A        2 bytes, register of the sensor's frame restart
+0x2A   RESTART_VALUE  RW           0x10DE        2 bytes, value written for the frame restart
+0x2C   RESET_WAIT     RW           3000          2 bytes, RESET_N high to the first I2C START, in microseconds
+0x2E   SOFT_WAIT      RW           1000          2 bytes, end of the soft-reset write to the first script write, in
                                                  microseconds, 0 for none. A write above 7600 is refused
+0x30   EXPOSURE_REG   RW           0x3012        2 bytes, sensor register of the exposure (assumed: coarse integration
                                                  time in lines)
+0x32   GAIN_REG       RW           0x305E        2 bytes, sensor register of the gain (assumed: global gain)
+0x34   EXPOSURE_MAX   RW           783           2 bytes, largest accepted EXPOSURE (assumed: the sensor keeps its frame
                                                  length up to FRAME_LINES - 1 lines of integration)
+0x36   ACCESS_REG     RW           0             2 bytes, sensor register of a general access
+0x38   ACCESS_VALUE   RW           0             2 bytes, value of a general write
+0x3A   ACCESS_CTRL    RW request   0x00          write: bit 0 WRITE and bit 1 READ request an access. Read: bit 2 BUSY,
                                                  bit 3 DONE, bit 4 NACK, bit 5 REFUSED, bit 6 ABORTED, bits 0 and 1 read 0
+0x3C   ACCESS_RESULT  RO           0             2 bytes, value returned by the last read that ended without NACK or
                                                  ABORTED
======= ============== ============ ============= =======================================================================

Writing 1 to COMMIT marks a commit pending. At the first frame start of camera k after that,
all pending values of the camera are copied to the active copy in one clock, COMMIT clears and
``commit_applied[k]`` pulses, so the chain marks that frame fresh and its flow invalid. A frame
start in the same cycle as the COMMIT write does not count. Writing 0 to COMMIT has no effect,
so a pending commit cannot be withdrawn. Pending writes before the commit, including those
that straddle a frame start, never reach the active copy until the copy.

A commit is refused if the pending origin is illegal for the current geometry and grid, that
is unless OX >= 8, OX + 64 GRID_COLS + 8 <= ACT_W, OY >= 8 and OY + 64 GRID_ROWS + 8 <= ACT_H.
The check is made when COMMIT is written and again when the copy is due. A refusal at the
write leaves COMMIT as it was. A refusal at the copy drops the commit and copies nothing. Both
set REFUSED in IRQ_STATUS and the refused bit in CAM_STATUS.

Reading the low byte of FRAMES captures the high byte, and a later read of the high byte
returns the captured value. Reading both bytes in one transfer gives a consistent pair.

The refused bit of CAM_STATUS clears when the host clears REFUSED in IRQ_STATUS.

The sensor registers from +0x20 are not double-buffered. A recovery reads them when it needs
them, so a value written during a recovery takes effect at the next write of that recovery.
The health unit compares SCRIPT_LEN through a register, so a new length counts from the
clk_proc cycle after it is written, one cycle later than the other sensor registers. A length at
or below the script writes already made ends the script after the write under way, and the
restart write follows. Once the restart write has begun, a new length adds no write.
They keep their values through a recovery and are reset only with clk_proc. The recovery itself
is described in the health unit notes. RESET_WIDTH, RESET_WAIT and SOFT_WAIT are taken when an
attempt starts.

EXPOSURE, GAIN, CLIP, SOFT_WAIT, EXPOSURE_REG, GAIN_REG, EXPOSURE_MAX, ACCESS_REG and
ACCESS_VALUE are not double-buffered and are written when their high byte arrives. The low byte
is taken from one holding register for all camera blocks, loaded by every write of an even
offset from +0x14 up in any camera block, and is not visible to a read until then. A burst that
covers both bytes in ascending order therefore writes such a register in one piece, and one whose
high byte is not written keeps its value. RESET_WIDTH, SOFT_REG, SOFT_VALUE, RESTART_REG,
RESTART_VALUE and RESET_WAIT take each byte as it arrives, and a write of their low byte still
loads the holding register. CLIP, SOFT_WAIT and EXP_FRAMES drive their ports from flops. Every other setting of
release 2.1 is held only in the records RAM, which is also the read-back of all of them.
+0x3B, +0x3E and +0x3F read 0, and writes to the read-only registers are ignored.

Sensor requests
~~~~~~~~~~~~~~~

Writing the high byte of EXPOSURE or GAIN, or a request bit to ACCESS_CTRL, requests a transfer
of the sensor. A request of camera k is accepted only if, as seen in the cycle in which the byte
arrives on the bus (the cycle before the register file acts on it):

- camera k is joined (CAM_HEALTH bit k) and neither lost nor recovering (CAM_STATUS bits 1 and 2),
- for EXPOSURE, the value is at most EXPOSURE_MAX,
- for ACCESS_CTRL, BUSY is 0 and only one of WRITE and READ is written as 1.

A refused request sets REFUSED in IRQ_STATUS and the refused bit of CAM_STATUS, keeps the
register's value and sends nothing to the sensor. A refused access also sets REFUSED in
ACCESS_CTRL. A write of SOFT_WAIT above 7600 is refused in the same way and SOFT_WAIT keeps its
value. Writing ACCESS_CTRL with both request bits 0 has no effect.

An accepted request is handled by a small sequencer in the register file. It reads the
request's operands from the records RAM, writes script entry 224 + 4k + j = {value, register}
(EXPOSURE with EXPOSURE_REG, GAIN with GAIN_REG, ACCESS_VALUE with ACCESS_REG) and then pulses
the request to the health unit, within 24 clk_proc cycles of the byte. An EXPOSURE is compared
with EXPOSURE_MAX by the same sequencer, so its refusal flags rise within those cycles too. The
entry holds the values at the acceptance, and a later write of EXPOSURE_REG, GAIN_REG,
ACCESS_REG or ACCESS_VALUE serves only the next request. SPI bytes are at least 32 cycles apart,
so the sequencer is idle whenever a request byte arrives.

- An accepted EXPOSURE or GAIN becomes the last accepted value, which the register reads, and
  sets EXP_SET or GAIN_SET. EXP_BUSY, GAIN_BUSY and the NACK bit of EXP_STATUS are the health
  unit's ``exp_busy``, ``gain_busy`` and ``xfer_nack``. A value accepted while an earlier one is
  pending or under way replaces it, and the sensor ends with the last accepted value (health
  unit notes, Run-time transfers).
- An accepted access clears DONE, NACK, REFUSED and ABORTED in the cycle after the acceptance,
  which also wins over an end of the access before. BUSY is the health unit's ``acc_busy``
  registered once, so it reads 1 from the second cycle after the request pulse and 0 before
  then, in cycles that no read transfer can reach. When the access ends, BUSY clears in the
  cycle in which DONE is set, whether the access completed, ended on a NACK or was aborted, and
  NACK and ABORTED say which. A refused request sets REFUSED and leaves the other bits as they
  were.
- ACCESS_RESULT is read from the health unit, which keeps the value of the last read that ended
  without NACK or abort. Its two bytes change together when such a read ends, so the host reads
  it after DONE.

When an exposure or gain transfer ends on the bus (``xfer_end``), with ACK or NACK, the host
loads the camera's count of marked frames from EXP_FRAMES. At each following frame start of the
camera while the count is not 0, ``exp_fresh[k]`` pulses in the cycle of ``commit_applied`` and
the count steps down. The chain makes that frame fresh, exactly as after a COMMIT, and sets the
EXPOSED flag of its record. An end in the same cycle as a ``cam_sof`` of the camera does not
count that frame start. A new end reloads the count, a camera loss (``cam_leave``) clears it,
and EXP_FRAMES of 0 marks nothing.

A recovery (loss or CAM_RESTART) ends the camera's requests as the health unit notes describe
(Run-time transfers). At the registers:

- An access under way ends ABORTED once its cut transfer is over, and a pending one at once.
- Pending or cut exposure and gain requests are dropped, and their busy bits clear. They give
  no transfer end and mark no frames, and neither does a transfer that ends in the cycle of the
  loss.
- The last accepted values and EXP_SET and GAIN_SET stay. Once the camera is back the health
  unit writes the last accepted exposure and then the last accepted gain, each only if its flag
  is set, from the entries of their last acceptance. Their ends mark frames as above.

STOP and RUN do not reach the health unit, so a transfer under way when either changes runs to
its end. A general write to the sensor's timing registers can make the camera fault and
recover, and a general write of the exposure register marks no frames. Both are left to the
host.

Tables
~~~~~~

========================== ====== ==================================================================
Range                      Access Content
========================== ====== ==================================================================
0x1000 + 0x200k .. +0x1FF  WO     defect list of camera k, 128 entries of 4 bytes
0x2000 + 0x800k .. +0x671  WO     gain grid of camera k, 825 entries of 2 bytes, entry j*33 + i
0x6000 + 0x100k .. +0x7F   WO     I2C sensor script of camera k, 32 entries of 4 bytes
0x6600 .. 0x667F           WO     IMU script, 32 entries of 4 bytes
0x7000 .. 0x71FF           RW     flash engine, see Configuration flash
========================== ====== ==================================================================

A table byte is written only while the camera's STOP bit is set. Otherwise it is refused, it
does not reach the table port, and REFUSED and the camera's refused bit are set. Tables read 0.
Bytes 0x672..0x7FF of a gain block are ignored without a flag.

The sensor script is the exception. It is written at any time and never refused, because the
chain does not read it. Entry n of camera k is at 0x6000 + 0x100k + 4n, with the 16-bit sensor
register in bytes 0 and 1 and the 16-bit value in bytes 2 and 3, both little-endian. A recovery
writes entries 0 to SCRIPT_LEN - 1 in order. Bytes 0x80..0xFF of a script block are ignored.

Configuration loads the default sensor script into the 32 entries of every camera, and
SCRIPT_LEN resets to the number of its entries (8 at present). The entries come from
``rtl/host/ofs_default_script.sv``, which ``scripts/gen_default_script.py`` generates from the
list in the health unit notes. The host may overwrite them at any time.

The IMU script follows the same rules. Entry n is at 0x6600 + 4n, with the IMU register in bits
6..0 of byte 0, the value in byte 1 and the wait after the write in microseconds in bytes 2 and
3, little-endian. It is written when byte 3 arrives, at any time, and never refused. Bytes
0x6680..0x66FF are ignored. Configuration loads the default IMU script of the specification,
and IMU_SCRIPT_LEN resets to its 5 entries. The reader reads the script only in its SCRIPT
state, so a script written while it runs takes effect at the next start, which a write of
RETRY brings about at once.

The lower bytes of an entry are held, and the entry is written when its top byte arrives (byte
3 of a defect or script entry, byte 1 of a gain entry), so an entry is written in one piece by a burst that
covers it in ascending order. A defect entry holds column x in bits 9..0 and line y in bits
19..10, and the chain compares {line, column}. The list must be sorted in ascending order of that
20-bit value and ends at the first entry 0xFFFFF or after 128 entries. An entry outside the active area replaces no pixel.
Tables keep their contents through every reset, so a recovery or a PROC_RESET does not lose them.

Flow window
~~~~~~~~~~~

========================== =========================================================================
Address                    Content
========================== =========================================================================
0x7FF0-0x7FF3              SET_TIME, set-close time of the latched set
0x7FF4-0x7FF7              CS_TIME, CS_N capture of this transfer, not banked
0x7FF8                     EXPOSED of the latched set, bit k set if camera k's flow in it is invalid
                           because of an exposure or gain write
0x7FF9-0x7FFB              reserved, read 0
0x7FFC                     SET_SEQ of the latched bank
0x7FFD                     SET_PRESENT of the latched bank
0x7FFE                     DEROTATED of the latched set, bit k set if camera k's flow in it is
                           derotated
0x7FFF                     reserved, reads 0
0x8000 + b                 flow byte b of the latched set
0x8000 + F + i             confidence byte i of the latched set, F = 12 C R
0x8000 + F + G + 16k + i   record byte i of camera k of the latched set, G = ceil(6 C R / 4)
========================== =========================================================================

Byte b = c (2 C R) + 2 (q C + p) + e holds the flow of camera c, patch column p and row q, with
e = 0 for x and e = 1 for y, C = GRID_COLS and R = GRID_ROWS. The set has 12 C R bytes, 1,980
at the full 15 x 11 grid. Bytes of a camera whose present bit is 0 read 0x80. The flow is in
eighth pixels, two's complement, clamped to -64..64, and 0x80 marks an invalid patch. The
window lays every bank out by the grid registers of the moment. The grid changes only while
RUN is 0, and clearing RUN drops the open sets (Frame sets), so a set that closes after a grid
change holds flow of that grid only. The newest set of before the change is laid out by the new
grid and should not be read after it.

The patch with index m = c C R + q C + p has flow bytes 2m and 2m + 1. Confidence byte i holds
patches 4i to 4i + 3, patch 4i + n in bits 2n + 1..2n, for i below G. Patches of a camera whose
present bit is 0 and patches from 6 C R on read 0. At the full grid the confidence is 248 bytes
from 0x87BC to 0x88B3. Bit k of DEROTATED is the derotated flag of the frame that camera k
contributed, and 0 if camera k is not present.

The six records of 16 bytes follow the confidence, camera 0 first. At the full grid they are 96
bytes from 0x88B4 to 0x8913. Each is the record of the frame whose flow camera k contributed to
the set, with little-endian fields:

======== ========= ======================================================================
Bytes    Field     Content (defined in the specification, Frame records)
======== ========= ======================================================================
0-3      START     frame start time
4-5      INTERVAL  microseconds since the camera's previous frame start, saturating
6-9      SUM       sum of the 8-bit intensity over the grid pixels
10-12    CLIPPED   grid pixels whose raw 10-bit value is at or above CLIP
13-15    DARK      grid pixels whose 8-bit intensity is 0
======== ========= ======================================================================

The records of a camera whose present bit is 0 read 0, and so do bit k of EXPOSED and the bytes
beyond the records. SET_TIME and CS_TIME are little-endian. SET_TIME reads 0 while the latched
bank is absent.

Every read command latches a bank at its first data byte, whatever its start address, and
every banked byte of the transfer (SET_TIME, EXPOSED, header, flow, confidence and records)
comes from that bank until CS_N rises. The bank latched is that of the newest set whose records,
flags and set time are all written (latch hold, see Frame sets). These writes end at most 40
cycles after SET_READY, and a read that latches before then takes the previous set, which is
whole. A host that reads on the interrupt always gets the newest set, because the latch comes
after the command and address bytes, which alone take 96 cycles at 25 MHz.

A host written for 2.1 starts at 0x7FF0 and reads 16 + 12 C R + G + 96 data bytes, so it gets
the set-close time, the CS_N capture, the exposure mask, the sequence number, the present and
derotated masks, the flow, the confidence and the records of one set together. At the full grid
that is 16 + 1,980 + 248 + 96 = 2,340 bytes, or 2,344 bytes with the command, address and dummy
bytes, which take 750.1 us at 25 MHz. A host written for 2.0 reads 4 + 12 C R + G bytes from
0x7FFC (2,232 bytes at the full grid, 715.5 us) and gets exactly the 2.0 bytes. A host written
for 1.0 reads 4 + 12 C R bytes and gets exactly what 1.0 gave while DEROT_EN is 0. A read that
starts lower and runs into the window gets the set latched at its first byte, even if sets
close before the transfer reaches 0x7FF0.

CS_TIME is the capture of the specification (Time base), taken 2 to 3 cycles after the pin. It
is held until the next CS_N fall, so every read of it within a transfer returns that transfer's
capture, and its four bytes come from one cycle. A CS_N high time below t_CSH can be missed by
the synchronizer, and the transfer that follows then reads the CS_TIME of the one before.

The flow RAM holds 4,096 words of 18 bits in four DP16KD, 1,024 words per bank. Word m of a
bank holds {confidence, y, x} of patch m. It sits in block m mod 4 at address {bank, m >> 2},
so a flow byte comes from one block and the four words of a confidence byte come from the four
blocks in the same cycle. The read latency is that of 1.0. The records, the set times and the
settings of release 2.1 sit in one more DP16KD (Frame sets), and a byte from it is read with the
same latency.

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash engine updates the configuration flash from the host port while the sensor runs. The
host writes up to a page into the page buffer, sets the arguments and writes a command code to
FL_CMD. The engine runs the command on the flash pins and sets DONE and FLASH_DONE when it ends.
We assume a 128 Mbit (16 MiB) SPI NOR part with 24-bit addresses, 256-byte pages, 64 KiB
sectors erased by 0xD8, a status register with WIP in bit 0 and WEL in bit 1, a page program of
0.7 ms typical and 3 ms maximum and a sector erase of 150 ms typical and 2 s maximum. The part
and its figures are assumed, no part has been chosen. The engine runs SPI mode 0 with SCK at
clk_proc / 4, 25 MHz. The page buffer has its own read port for the host and for the engine. The
host writes it only while the engine is idle and the engine only while a command runs, so the
two share one write port, and synthesis builds the buffer from two DP16KD blocks, one per read
port, because yosys does not map a true dual-port RAM with two write ports to one block.

============= ========== ============ ======= ============================================================
Address       Name       Access       Reset   Fields and effect
============= ========== ============ ======= ============================================================
0x7000-0x70FF FL_BUF     RW           none    page buffer, 256 bytes, undefined after a clk_proc reset
0x7100        FL_CMD     RW           0x00    writing a code starts its command, reads the running code
                                              and 0 when idle
0x7101        FL_STATUS  RO, W1C      0x00    bit 0 BUSY (RO), bit 1 DONE, bit 2 GOLDEN, bit 3
                                              REFUSED_BUSY, bit 4 TIMEOUT, bit 5 BAD_ARG
0x7102        FL_ADDR    RW           0       3 bytes, 24-bit flash byte address
0x7105        FL_LEN     RW           0       bytes minus one of a PROGRAM or READ
0x7106        FL_COUNT   RW           0       3 bytes, bytes of a CRC
0x710C        FL_CRC     RO           0       4 bytes, CRC-32 of the last CRC command
0x7110        FL_ID      RO           0       3 bytes, JEDEC ID of the last READ_ID, manufacturer first
0x7113        FL_SR      RO           0       flash status register of the last status read, polls included
0x7114        FL_GOLDEN  RO           0x40    first protected 64 KiB sector, a parameter of ``ofs_flash``
============= ========== ============ ======= ============================================================

Addresses 0x7109-0x710B and 0x7115-0x71FF read 0. The FL_STATUS bits other than BUSY stay set
until the host writes 1 to them. A new event wins over a clear in the same clock. When a command
ends, BUSY clears, DONE is set, FL_CMD returns to 0 and FL_CRC takes its result in the same
clock, so no read shows an ended command with BUSY and DONE both clear. FLASH_DONE in
IRQ_STATUS follows one clock later.

====== ============ =========================================================================
Code   Name         Flash transfers after the first status polls
====== ============ =========================================================================
0x01   READ_ID      0x9F and 3 bytes into FL_ID
0x02   READ_STATUS  0x05 and 1 byte into FL_SR
0x03   WRITE_ENABLE 0x06
0x04   ERASE        0x06, then 0xD8 with the address of the 64 KiB sector holding FL_ADDR, then
                    polls until WIP = 0
0x05   PROGRAM      0x06, then 0x02 with FL_ADDR and FL_BUF[0..FL_LEN] to FL_ADDR + 0 ..
                    FL_ADDR + FL_LEN, then polls until WIP = 0
0x06   READ         0x03 with FL_ADDR, FL_LEN + 1 bytes into FL_BUF[0..FL_LEN]
0x07   CRC          0x03 with FL_ADDR, FL_COUNT bytes into the CRC, which goes to FL_CRC
====== ============ =========================================================================

Every command first polls the flash status register until WIP is 0, so a program or erase cut
by a clk_proc reset is waited for. A poll is one 0x05 transfer of two bytes. A poll that finds
WIP set is followed by CS_N high for 1.29 us (128 clocks) before the next poll. Between other
transfers, including the one after the poll that finds WIP clear, CS_N stays high for 170 ns
(17 clocks). The CRC is the one of Python's ``zlib.crc32``, and a FL_COUNT of 0 gives
0x00000000 without a read transfer. READ and CRC wrap at the end of the flash as the flash does.

A command is refused, and nothing reaches the flash, in these cases:

- ERASE of a sector at or above FL_GOLDEN, or PROGRAM with FL_ADDR at or above FL_GOLDEN x
  64 KiB, sets GOLDEN. READ and CRC of the protected region are allowed.
- An unknown code, 0 included, or a PROGRAM with FL_ADDR[7:0] + FL_LEN above 255 sets BAD_ARG.
  A PROGRAM that is both gets both bits.
- A write to FL_CMD, FL_BUF, FL_ADDR, FL_LEN or FL_COUNT while BUSY is ignored and sets
  REFUSED_BUSY. The running command continues.

Each refusal sets REFUSED in IRQ_STATUS and no DONE. The final polls of an ERASE time out 4 s
after the first of them, those of a PROGRAM after 10 ms. The first polls of any command time
out after 4 s, because a flash cut in an erase needs at most 2 s and a missing flash returns
WIP = 1 from its pulled-up MISO. A time-out sets TIMEOUT, leaves CS_N high and ends the command
with DONE, and a command whose first polls timed out sends nothing else. A command that ends
sets DONE and FLASH_DONE.

With FL_GOLDEN at 0x40 the protected region is 0x400000-0xFFFFFF. It holds the golden image at
0x400000 and the dual-boot jump table in the last 256 bytes at 0xFFFF00. The update image goes to
0x000000-0x3FFFFF.

The pin timing follows from the clock. SCK leaves the engine's flop through USRMCLK, while MOSI
and CS_N leave from I/O registers one clock later, and MISO is captured in an I/O register and
used one clock later. At the pins, with t_SCK the delay from the SCK flop through USRMCLK to
the pin and t_CO the clock-to-pad time of an output register:

=========================== ================================ =====================================
Parameter                   Value at the pins                Note
=========================== ================================ =====================================
SCK period, high, low       40 ns, 20 ns, 20 ns
MOSI valid before SCK rises 10 ns + t_SCK - t_CO             changes 10 ns after SCK falls
MOSI held after SCK rises   30 ns + t_CO - t_SCK
CS_N low before SCK rises   10 ns + t_SCK - t_CO
CS_N high after SCK falls   20 ns + t_CO - t_SCK             after the last falling edge
MISO capture                three clocks (30 ns) after the   budget t_SCK + t_V + board + setup
                            clock edge that makes SCK fall   <= 30 ns
=========================== ================================ =====================================

With t_V of 8 ns (an assumed figure of the part class) the MISO budget leaves about 20 ns for
t_SCK and the board. Neither t_SCK nor t_CO of these pins has been taken from a routed
design, so these margins are unchecked.

The host testbench runs every command against a simple flash responder at the ports of
``ofs_host``. It checks the results, the refusals, a poll time-out, the wait for a flash left
busy and a reset in mid-command, and it measures an SCK half period of 20 ns, CS_N high for
170 ns between transfers and 1.29 us between polls. The engine has not been run through the
I/O registers of ``ofs_top`` against a flash model, nor against a real part.

Time base
---------

``time_us`` counts microseconds as the specification defines it (Flight-controller integration,
Time base). The prescaler is a 7-bit LFSR with a period of 100 states. The next count is formed
bit-serially during the first 32 cycles of each period and taken over in its last cycle, so the
``time_us`` port is the counter's own register and changes only then. Its value in a cycle is
the time of that cycle, so the frame start time of camera k is ``time_us`` in the cycle of
``cam_sof[k]``, and the chain compensates the flops it adds (Frame record in the chain). SET_TIME
is ``time_us`` in the cycle of SET_READY and CS_TIME in the cycle in which the CS_N synchronizer
first shows CS_N low. Each is held in its own register until the records RAM takes it, so a set
close and a CS_N fall in neighbouring cycles keep their own times.

Frame sets
----------

Each camera posts its grid once per frame, with the result that carries ``flow_last``. Cameras
run at independent phases, so the unit keeps per camera a joined flag and the set it is
filling, and numbers sets mod 256. The oldest set still open is O. A joined camera is either in
O (behind) or in O + 1 (ahead). A wave starts with the first post into a set, and the unit
keeps the age of the last wave against H = LINE_TOTAL × FRAME_LINES clk_proc cycles, half a
frame period. The age is counted in lines of LINE_TOTAL cycles and saturates at FRAME_LINES.

- A result of a joined camera is written to the bank of its set. A result of a camera that is
  not joined, or that is gone (below), is dropped.
- A post of a camera that is behind marks it present in O and makes it ahead. If no joined
  camera was ahead, the post starts a wave.
- A post of a camera that is not joined (first frame after reset, a recovery or an early post)
  joins it, and its flow of that frame is dropped. It joins O + 1 if a joined camera is ahead,
  O if the last wave started less than H ago, and otherwise O + 1, starting a wave. Cameras whose
  first posts fall within H of each other are therefore in one set, whatever their order.
- A ``cam_leave`` pulse removes the camera at once, and the camera is gone until its
  ``chain_reset`` has been high and falls again. Every result and post of a gone camera is
  dropped, including those that the solver delivers after the leave. A camera whose chain is
  held in reset (STOP, RUN clear) is gone too and leaves the sets.
- A post of a camera that is ahead while O stays open is dropped, and that camera alone leaves
  without a fault. It joins again at its next post. The cameras in O are untouched.
- Set O closes when no joined camera is behind, and a camera is joined or O holds a post. The
  set becomes the newest, SET_SEQ and SET_PRESENT follow it, SET_READY is raised and O
  advances. At most one set closes per clock, in the clock after its last camera posts or
  leaves. A set whose cameras all leave closes at once with the frames posted into it.
- A set that closes with no camera present is dropped. O advances, but the set does not become
  the newest, SET_SEQ and SET_PRESENT keep their values and SET_READY is not raised. Its bank
  opens the next set. The host therefore sees a gap in SET_SEQ after a dropped set.
- While RUN is 0 no post is taken and no set closes. The present mask of O is cleared and the
  wave age saturates, so the open sets are dropped without SET_READY. The newest set stays
  readable, and numbering continues when RUN is set again.

No joined camera is ever more than one set ahead of O, so at most two sets are open. Set O + 1
never holds a post while O is open, because a camera in O + 1 posts into it only in the clock
in which O closes.

We use four banks, for the latched set, the newest set, O and O + 1. When O closes, the bank
for the new O + 1 is one that holds none of the other three, so neither the set being read nor
the newest set is ever written. Present masks are cleared when a bank is taken for a new set.
The flow RAM is not cleared, because the present mask decides what is read.

Because the latched and newest banks are never written, the flow RAM blocks are marked
``no_rw_check`` and synthesis adds no address compare or bypass between the read and the write
port. We prove this premise with SymbiYosys (``make -C tb/formal/flow_buffer``) on the RTL of
``ofs_flow_buffer`` read with SYNTHESIS defined, as synthesis reads it, from reset and by
k-induction of depth 2. The proof shows that the RAM is never written in the bank that its read
port addresses, and that the registered copies of the writing camera's state (write enable,
joined, joined and ahead, write bank) always equal the set state they copy. It rests on two
assumptions:

- The first cycle is a reset. ``rst`` is free after it.
- A result with ``flow_valid`` names a camera from 0 to 5. Without this, a result of camera 6
  or 7 reads the joined and ahead flags out of range and the copies can differ.

Every other input is free, so the proof covers any order of posts, ``cam_leave`` pulses, chain
resets, RUN changes and host reads. The induction adds invariants of its own. O and O + 1 are
different banks, neither the newest nor the read bank is one of them, a valid result in the
pipeline carries a camera below 6, the registered behind, joined and ahead summaries equal the
masks they are formed from, and no post is taken while the unit clears after RUN falls. The
present masks are outside the proof. Simulation checks in ``ofs_flow_buffer`` assert in every
cycle that O + 1 holds no post and that the registered emptiness of O matches its mask. The
same target runs a copy of the flow buffer whose free bank may be the latched one, and it
passes only when that copy gives a counterexample.

The records, SET_TIME, EXPOSED and DEROTATED are held in ``ofs_records``. A post of a joined
camera queues {camera, bank of its set, DEROTATED}, and a joining post queues nothing, because
its flow is dropped. The queue holds eight posts and writes one record at a time. It selects the
chain with ``rec_sel`` and ``rec_word`` and writes each 32-bit word a cycle after the chain
returns it, 5 cycles a record, so six cameras posting back to back are written within 36 cycles
of the last post. EXPOSED, bit 32 of the first word, and DEROTATED of the post go with the first
word into a small LUT memory per camera with one entry per bank. SET_TIME is written to the bank
that became newest within three cycles of SET_READY, and a dropped set writes none. The close
itself does not wait for these writes, so the interrupt follows the last post of a set by at
most 80 ns, as in 2.0.

The latched bank follows a new set only once no record, flag or set time is still to be written
(latch hold). A record, a flag or a set time is therefore never written to the bank a read may
hold. The top-level testbench asserts this in every cycle, and the flow buffer proof shows it
for any order of posts, closes and reads, with a write pending from its post or close until any
later cycle and the records unit's hold assumed meanwhile. A copy of the flow buffer without the
hold gives a counterexample. The records RAM is marked ``no_rw_check``. Window reads see only the
latched bank and CS_TIME, which is written within a few cycles of its capture, three bytes before
a read can reach it, and the settings are written after their own SPI byte, never in a cycle of
a read of the same byte.

After reset SET_SEQ and SET_PRESENT read 0 and the latched bank reads as absent, and the wave
age is saturated. The first camera to post joins set 1 and starts a wave, set 0 closes at once
with no camera present and is dropped, and the cameras that post within H after it join set 1
as well. The first set the host is told of is set 1. In the same way the first set after a RUN
clear, and after a loss of every camera followed by a join more than H after the last wave,
closes empty and is dropped.

Interrupt
---------

Eight events set bits in IRQ_STATUS. They stay set until the host writes 1 to them.

============ ==================================================================================
Bit          Set by
============ ==================================================================================
SET_READY    a set closes
CAM_FAULT    a ``cam_leave`` pulse of any camera
CAM_BACK     a camera joins the frame sets, at its first post after reset, a RUN clear, a STOP, a
             recovery or an early post
REFUSED      a refused write, commit or sensor request, or a flash command or write that the engine refuses
FLASH_DONE   a flash command ends, time-outs included
MEM_ERROR    a ``mem_error`` pulse
IMU_FAULT    the IMU reader enters ABSENT or LOST, or SATURATED rises
IMU_BACK     ``imu_ok`` rises, including the first time after reset
============ ==================================================================================

IMU_FAULT and IMU_BACK are masked after reset. An IMU that is absent raises IMU_FAULT again at
every failed retry, once per IMU_RETRY period and ID read.

The ``irq`` pin is high while any bit is set in both IRQ_STATUS and IRQ_MASK. It is
registered, one clock after the status. An event in the same clock as a clear of its bit
leaves the bit set. The usual loop reads IRQ_STATUS, handles the events and writes back the
bits it has seen.

Resets
------

============== ========================== ========================================================================
Domain         Source                     Effect at the host port
============== ========================== ========================================================================
clk_proc       PROC_RESET, or the device  All registers return to their reset values and all pulses stay low.
               reset                      Every camera leaves, the banks read as absent and SET_SEQ is 0.
                                          The SPI slave ignores every byte from the start of the reset to the
                                          end of the transfer under way, so the transfer that wrote PROC_RESET
                                          ends with that byte at any SCK rate. The next transfer is decoded
                                          from its first byte.
                                          A flash command ends at once with CS_N high, the flash registers
                                          clear and FL_BUF is undefined. The IMU reader cuts a transfer
                                          with CS_N high, then starts at ID with angles, tick count and held
                                          rates at 0. The upgrade settings return to their reset values, so
                                          derotation is off, and the solver forgets every camera's last
                                          frame start. The captured GYRO bytes are kept (IMU block).
                                          ``time_us`` restarts at 0 and CS_TIME reads 0. Records, SET_TIME
                                          and EXPOSED read 0 with the banks absent. The 2.1 registers return
                                          to their reset values, requests and counts of marked frames are
                                          dropped, and EXP_SET and GAIN_SET clear, so no exposure or gain is
                                          written after the power-up start. An I2C transfer under way stops
                                          at once with both lines released.
clk_mem        MEM_RESET, or the device   No effect on the host unit, the 2.1 state included. MEM_STATUS shows
               reset                      the controllers not ready until they have set up their SDRAMs, about
                                          1 µs after a MEM_RESET and 200 µs after the device reset. The chains
                                          mark the frames that the reset cuts and the frames after them
                                          invalid. No overrun is counted and MEM_ERROR is not raised.
camera k       health sequencer or        The camera leaves the sets by ``cam_leave``, its results are dropped
               CAM_RESTART                while its chain is in reset, and it rejoins with its first post after
                                          recovery. Its settings are kept, the last accepted
                                          exposure and gain included. Its requests end as in Sensor requests,
                                          its count of marked frames clears, and its chain restarts the
                                          record's counts and INTERVAL but keeps the held record.
chain k        STOP or RUN clear          The camera leaves the frame sets without CAM_FAULT and rejoins with
                                          its first post after the chain is released. A RUN clear also drops
                                          the open sets. The chain restarts the record's counts and INTERVAL.
                                          Requests already accepted run on.
spi_sck        CS_N high                  Bit counter and shift register only. A byte cut part way is dropped,
                                          so a 2-byte register whose high byte is cut keeps its value.
============== ========================== ========================================================================

Out-of-context timing
---------------------

The whole host unit, flash engine included, is synthesized alone with ``synth_ecp5 -nowidelut``
and placed and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--placer static --freq 133``, clk at 133 MHz and spi_sck at 33 MHz (``make -C tb/unit/host
timing``, seeds 1 and 2 side by side). Figures are post-route Fmax in MHz.

============================================== ================ ================ ==============
Version                                        clk, seed 1      clk, seed 2      spi_sck
============================================== ================ ================ ==============
Before the flash engine                        129.4            139.5            179.7, 170.0
With the flash engine, first build             78.5             78.2             186.2, 159.8
Final                                          142.3            146.8            171.5, 176.5
Release 2.1                                    137.6            132.6            165.4, 183.7
============================================== ================ ================ ==============

Release 2.1 was also run on seed 3, with clk at 133.4 MHz and spi_sck at 183.1 MHz. Seed 2
misses 133 MHz by 0.4 MHz on a path of release 2.0, the SPI command through the next bus address
into the camera copy's read select. The steps that brought the 2.1 unit there are in
runs/ooc_units.md.

The first build held the page buffer in flops, because yosys maps no true dual-port RAM with
two write ports to a DP16KD. Once that was fixed, the worst paths were the registered bus
address and the frame-set close. Synthesis merged every flop that registers ``bus_addr``
without an enable, in the register file, the flow buffer and the engine, into one, and that
flop drove all read multiplexers and write decoders of the unit across its region. The read
offsets and the engine's write copy now have enables of their own, which keeps them apart.
The close of a set now starts from registered masks of the joined cameras still in O and
already in O + 1, and a post goes to the bank of its camera's set without waiting for the
close. The flash register read, like the global and camera reads, is reduced per group of
bytes before the group is chosen. The clock and routing of SCK through USRMCLK to its pin are
not part of these runs.

On the whole device (``make pnr SEED=2`` on the real pins) the design with the engine meets
every clock, clk_proc at 103.1 MHz and clk_mem at 127.4 MHz, with no hold violation. nextpnr
places the USRMCLK cell, sets the configuration clock pin to user mode and puts the flash
output and input registers in their I/O cells, with no warning. Only seed 2 was run. With the
units of release 2.1 the whole device meets every clock on all four seeds of the release run
(runs/release_2.1.md).

Where requests meet
-------------------

================================================ ===============================================================
Case                                             Outcome
================================================ ===============================================================
Host read in progress when a set closes          The read stays on its latched bank to the end of the transfer.
                                                 The closed set is newest and the next read gets it.
Read latching in the clock a set closes          The read latches the previous newest set, which stays whole.
Table write while the chain runs (STOP = 0)      Refused and flagged, the table port stays idle.
Table write while STOP = 1                       Passed to the table port. The chain is held stopped by
                                                 ``stop[k]``, so it never reads the table meanwhile.
Two cameras posting in the same cycle            Cannot occur at the port, because the solver delivers one
                                                 result per clock. Results that meet in the solver arrive in
                                                 consecutive clocks and are handled in that order.
Post in the clock in which O closes              The close is done first and the post counts against the new O.
                                                 A joining post then finds no camera ahead and joins by the
                                                 wave age alone.
Fault of camera j in the clock camera k posts    Both take effect. If j = k the fault wins and the post is
                                                 dropped.
Result or post of camera k after its fault       Dropped until k's chain has left reset again, also when the
                                                 solver delivers it after the chain reset began. The frame
                                                 posts nothing and its record is not copied.
Fault of camera j in the clock camera k joins    The join counts j as gone, so it is not taken as a camera
                                                 ahead.
Every joined camera faults while O holds posts   O closes in the next clock with the posts it holds, and
                                                 SET_READY is raised.
Post of a camera already in O + 1 while O is     The post is dropped and that camera alone leaves, without
open                                             CAM_FAULT. It joins again at its next post, with CAM_BACK.
RUN cleared while sets are open                  The open sets are dropped without SET_READY, every camera
                                                 leaves and the newest set stays readable. No set holds flow
                                                 of the grid of before the clear.
Flash command while the engine is busy           Refused and flagged as REFUSED. The running command continues.
Flow read while a flash command runs             Served as usual. The engine has its own port into the page
                                                 buffer and shares no path with the flow banks.
Set close while a flash command runs             As usual, with SET_READY. The engine never delays a close.
Register write while a flash command runs        Taken, except writes to FL_CMD, FL_BUF, FL_ADDR, FL_LEN and
                                                 FL_COUNT, which are refused.
Write to FL_BUF, FL_ADDR, FL_LEN or FL_COUNT     Ignored, REFUSED_BUSY and REFUSED are set and the running
while BUSY                                       command continues. FL_STATUS bits may be cleared meanwhile.
Read of FL_BUF while a READ runs                 Returns the buffer as it is, bytes already read from the
                                                 flash and older bytes beyond them.
PROC_RESET while a flash command runs            The command ends at once with CS_N high, part way through a
                                                 flash transfer if need be. A program or erase the flash had
                                                 already taken runs on inside the flash, and the next command
                                                 waits for it with its first status polls.
Pending write in the clock of the frame-start    The copy takes the value from before the write. The new value
copy                                             stays pending for the next commit. For ORIGIN_X and ORIGIN_Y
                                                 the copy takes the value of one clock earlier, the one its
                                                 legality was checked on.
COMMIT while a commit is pending                 No further effect, one copy serves both. A COMMIT written in the
                                                 clock of the copy makes a new commit for the next frame start.
COMMIT with an illegal origin while one is       Refused and flagged. The pending commit stays and its origin is
pending                                          checked again at the copy.
Read and write of one register in one transfer   Cannot occur, a transfer either reads or writes. Transfers are
                                                 served in CS_N order.
W1C clear in the clock of a new event            The event wins and its bit stays set.
Geometry write while RUN = 1                     Refused and flagged, the register keeps its value.
SDRAM streams on one bank                        The controller serves one burst at a time, round-robin over its
                                                 streams. The order between streams is free and each stream's
                                                 bursts stay in order.
UPGRADE_COMMIT in the clock of a frame start     The frame start is handled with the old active values. The copy
                                                 follows once that rotation is formed, and every camera sees the
                                                 new values from its next frame start.
Upgrade write in the clock of the copy           The copy takes the value from before the write. The new value
                                                 stays pending for the next UPGRADE_COMMIT.
UPGRADE_COMMIT written in the clock of the copy  The copy is made with the values from before the write, and
                                                 the write makes a new request, so a second copy follows in the
                                                 next clock without a hold. DEROT_EN of that write reaches the
                                                 solver with the second copy.
UPGRADE_COMMIT while rotations are being formed  The copy waits until the cycle after ``imu_hold`` drops, and
                                                 UPGRADE_COMMIT reads 1 meanwhile. Each pending rotation uses
                                                 the settings of its own frame start. A second UPGRADE_COMMIT
                                                 before the copy adds nothing, one copy takes every pending
                                                 value.
IMU sample in the clock of a frame start         Order free. The snapshot holds angles and tick count, which a
                                                 sample does not change. The new rate enters the angles from the
                                                 next tick, after ``imu_hold`` drops.
IMU sample while a tick waits or is applied      The sample is held back until the tick is applied, at most the
                                                 hold plus four clocks, so the tick adds the rate held when it fell
                                                 due. The new rate is added from the next tick.
Tick due at a frame start or during imu_hold     The tick waits and is applied in the first clock with
                                                 no frame start that follows a clock with ``imu_hold`` low
                                                 and no frame start. It counts in the interval
                                                 after the frame start, in angle and tick count alike, so the
                                                 rotation of each interval stays consistent with its length.
IMU loss inside a frame interval                 Every camera whose interval contains a clock with ``imu_ok`` low,
                                                 its closing frame-start clock included, gets a frame that is not
                                                 derotated, and so does its next frame. A fall of ``imu_ok`` in
                                                 the clock after a frame start belongs to the next interval. The
                                                 angles go on adding the last held rate.
Read of the confidence region across a set close The read latched its bank at its first data byte, so the
                                                 header, flow and confidence of one transfer come from one set,
                                                 wherever the transfer started. The closed set is newest for the
                                                 next read.
PROC_RESET inside an IMU transfer                CS_N goes high and SCK and MOSI low with the reset, so the IMU
                                                 sees a cut transfer. From the first clock after the reset the
                                                 reader is in ID, IMU_STATUS reads 0x20, a GYRO read from
                                                 0x0050 gives 0 and the upgrade settings are at their reset
                                                 values. The ID read waits until CS_N has been high for 500 ns,
                                                 which the reset alone (about 35 clocks) does not give. The default script writes the IMU's
                                                 soft reset first, which clears whatever the cut transfer left.
Host script write and store write in one clock   The host write is made. ``store_wr_ack`` stays low and the
                                                 solver's write is made in a later clock, at the latest the next.
Host script write and a read in one clock        Both are served, the RAM has a write and a read port. A read of
                                                 the entry being written returns the entry as it was before the
                                                 write.
RETRY during an IMU transfer                     CS_N goes high in the next clock and the transfer is cut. The
                                                 reader waits until CS_N has been high for 500 ns and starts at
                                                 ID. ``imu_ok`` drops at once, without IMU_FAULT, and IMU_BACK
                                                 follows when a sample is accepted again.
RETRY while the reader is OFF                    No effect.
Request in the clock of a loss or attempt start  Acceptance uses the status of the byte's clock, so the request
                                                 may be accepted. Its pulse reaches the health unit up to 24
                                                 clocks later, which handles it as pending at the loss, with its
                                                 busy level high for one clock. An access ends ABORTED, and an
                                                 exposure or gain stays the last accepted value and is written
                                                 after the return.
Request while lost, recovering or not joined     Refused and flagged, the register keeps its value and nothing
                                                 reaches the sensor.
ACCESS_CTRL request while BUSY                   Refused, with REFUSED in ACCESS_CTRL. The access under way
                                                 continues and its DONE, NACK and ABORTED follow it.
Request while the request sequencer runs         Cannot occur. A request is handled within 24 clocks of its
                                                 byte, and SPI bytes are at least 32 clocks apart.
Exposure write and COMMIT in one frame           Independent. The commit makes its frame fresh, and the exposure
                                                 marks EXP_FRAMES frames after its transfer ends. A frame may be
                                                 both (``exp_fresh`` and ``commit_applied`` in one clock), and
                                                 EXPOSED is set only for the exposure marking.
Access and exposure write on one camera          The exposure goes first, then the gain, then the access, each as
                                                 a whole transfer. Only a recovery cuts a transfer.
Two EXPOSURE or GAIN writes back to back         The transfer under way finishes, then one more transfer writes
                                                 the latest value. Values in between may be skipped, and the
                                                 sensor ends with the last accepted value. Every transfer end
                                                 reloads the count of marked frames.
Exposure or gain transfer end at a frame start   An end in the clock of a ``cam_sof`` of the camera does not
                                                 count that frame start, and the first marked frame is the next
                                                 one.
Exposure or gain transfer end in the clock of a  No ``xfer_end``, so no frame is marked. The value stays the last
loss                                             accepted one and is written again after the return.
Loss during the rewrite after a return           The rewrite is cut or dropped like any exposure or gain
                                                 transfer, and the last accepted values are written again after
                                                 the next return.
PROC_RESET while a request is handled            The request is dropped and no request pulse follows the reset.
                                                 Every camera is then not joined, so a request after it is
                                                 refused.
PROC_RESET during a sensor transfer              The transfer stops at once with both lines released, and every
                                                 2.1 register returns to its reset value. The power-up start
                                                 pulses RESET_N before its first START, which clears the
                                                 sensor's bus state.
CLIP write in the clock of a frame start         The frame keeps the old level, and the new one counts from the
                                                 camera's next frame start.
CS_N fall in the timer's carry clock             CS_TIME takes the count of that clock, all 32 bits from the same
                                                 clock.
CS_N fall within a few clocks of SET_READY       Both times are exact, because each has its own capture until
                                                 the records RAM takes it. The host unit testbench (``time-race``)
                                                 runs the fall a clock after SET_READY, in its clock and a clock
                                                 before, across a microsecond step with a record word due.
Set close in the clock of a frame start          SET_TIME equals that frame's START, and the frame start belongs
                                                 to the camera's next record.
Read latching while the newest set's records,    The previous set is latched. The writes end at most 40 clocks
flags or set time are still written              after SET_READY.
Posts of six cameras back to back                The records wait in a queue of eight and are written within 36
                                                 clocks of the last post.
Read of the records across a set close           The records come from the bank latched at the first data byte,
                                                 like the flow, and the closed set is newest for the next read.
================================================ ===============================================================

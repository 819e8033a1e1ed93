# rambutan-ofs

FPGA image of a six-camera optic-flow sensor for small drones, on a Lattice LFE5U-85F, speed
grade 7, in the CABGA554 package. Six monochrome cameras, one per direction, stream 10-bit
1024×768 frames at 50.3 frames per second. Each chain corrects its stream (black level, defect
list, flat-field gain), smooths it with a programmable 5×5 filter, cuts it to 8 bits, keeps the
previous frame in SDRAM and sums the five image-interpolation products over 64×64 patches. One
solver turns each patch into x and y flow in eighth pixels. The flight controller reads the
1,980 flow bytes of each frame set over SPI after one interrupt. A camera that loses its pixel
clock or sync is reset over I2C and brought back while the other five run on.

The field upgrade adds gyro derotation and a per-patch confidence on the same pins, clocks and
floorplan. An IMU on the reserved port is read and integrated in the host unit, and the solver
subtracts each camera's rotational flow, with a rolling-shutter row term, before it rounds the
flow. Each patch also gets two bits of confidence from its determinant, read after the flow.
Derotation is off after reset, so a host written for release 1.0 reads exactly the 1.0 flow.

Release 2.1, on the same pins, clocks and floorplan, serves a flight controller that fuses the
flow with its own state. A free-running microsecond time base stamps every camera's frame start,
every set close and the CS_N fall of every SPI transfer, and each set carries a 16-byte record
per camera with the frame's start time, its interval and three exposure statistics (intensity
sum, clipped and dark pixel counts over the patch grid). Each sensor's exposure and gain can be
written while its camera runs, with the flow of the frames they reach marked invalid, and any
sensor register can be written or read over the camera's I2C bus. A host written for 2.0 reads
exactly the 2.0 bytes.

The design is written in SystemVerilog and built with yosys (read_slang), nextpnr-ecp5 and
ecppack. The documents are in doc/:

| Document | Content |
|---|---|
| doc/spec.rst | specification: data path, frame sets, resets, recovery, field update |
| doc/model.rst | data path arithmetic, the bit-exact and double-precision models, dump formats |
| doc/interface.rst | ports, SPI protocol, registers, flow format, outcomes of colliding requests |
| doc/health.rst | camera loss, recovery sequence, power-up start and I2C master |
| doc/flash.rst | configuration-flash layout, update sequence and what is simulated |
| doc/frame_delay.rst | frame-delay port and its stream interface to the SDRAM controllers |
| doc/frame_record.rst | each chain's frame record: fields, clip flag, copies, hand-over, size |
| doc/clocks.rst | clock and reset plan with every crossing |
| doc/io_timing.rst | I/O timing budgets, assumed figures marked |
| doc/pins.rst | pin and bank plan |
| doc/floorplan.rst | floorplan |
| doc/design_review.rst | design review table |
| doc/known_issues.rst | the one list of missed targets, failing tests and unbuilt parts |

## Build and test

The tools are yosys 0.69 with read_slang, nextpnr-ecp5 0.11 with the Trellis database,
ecppack, Verilator 5.046, Icarus Verilog 13, SymbiYosys 0.68 with Yices 2.7 and Python 3.11
with numpy.

```
make check           # every check, ending with "N passed, N failed"; this is what .ci/run calls
make lint            # Verilator, Icarus and yosys read_slang on the whole top
make synth           # synth_ecp5 of the whole design
make pnr SEED=1      # nextpnr-ecp5 on the real pins, one seed (1 is the committed seed from 2.1, 2 before)
make timing SEED=1   # the same run read for sign-off: every clock met, no hold violation
make bit             # ecppack
make release         # every sign-off stage in a fresh clone of HEAD (about two hours)
```

`make check` runs lint, the model tests and the accuracy test, every unit testbench (the flash
engine with its flash model, the IMU reader with its own IMU model and the solver's derotation
against the model included), the model self-tests, the pin check, the 48 top-level scenarios on
short frames with line coverage, the four-state run, the flow buffer's bank proof in
SymbiYosys, the planted-bug check and, side by side with them, synthesis, place and route and
packing of the whole design and a Verilator check of the top-level testbench against the
synthesized netlist. CI packs with `--timing-allow-fail` and `--no-tmdriv` (no timing-driven
placement or routing), so its timing figures are not sign-off figures. It runs seeds 1 and 2
side by side and passes with the first that packs (scripts/ci_pack.sh), because router1's run
time varies by seed more than threefold; router2, used up to release 2.0, does not converge on
the 2.1 and 2.3 placements. Every check has a
time limit (50 minutes, 90 for packing) after which it fails, and every nextpnr run one of its
own.
Every generated file goes to `build/`, and stages are keyed by the content of their inputs.

`make release` (scripts/release.sh) clones HEAD into `build/release/<commit>` with an empty
build folder. It compares the pin and I/O standard lines, the PLL parameters and the floorplan
rectangles with release 1.0 and lists the flash engine's RTL beside 1.0's, which may differ
from release 2.2 on (scripts/release_diff.py `--changed-ok flash`), synthesizes,
places and routes seeds 1, 2, 3 and 4 side by side without `--timing-allow-fail` (90 minutes for
the committed seed 1, an hour for each other), and runs the eight full-size simulations (`make
-C tb/top full`), the netlist smoke test, a second netlist run that reads the frame records
(reported, not decisive) and the full-length flash update of seed 1's own bitstream. It rebuilds
the release 1.0 bitstream from 202200a in a second clone, builds the factory flash image from
the two and checks its layout, and lists the clock crossings of seed 1's routing
(scripts/crossings.py). It exits non-zero unless seed 1 and at least one other seed meet every
clock with no hold violation and every other stage passes.
`make release-checks` runs the self-tests of the release comparison and the crossing table,
which need the git history.

The model's command line and dump formats are in doc/model.rst. The derotation accuracy run is
`python3 -m model.accuracy --derotation --report <file>` (about 40 s, not in CI). The top-level
scenarios are tests/cases/tb_*.json, run by `python3 tb/top/run.py [names]`. The derotation
scenarios are checked after the simulation by tb/top/post_check.py, which replays the event log
through the bit-exact model. `python3 scripts/unit_size.py ofs_solver ofs_host` gives the unit
sizes. The flash images and update
sequences are made by scripts/flash_image.py and scripts/flash_update.py (doc/flash.rst).

## Status

Release 2.3 is commit ed400b6. It mends one fault found at the pins of release 2.2: a sensor
that ended a clock stretch less than one clk_proc cycle after the I2C master released SCL got a
next SCL period of 2.490 to 2.499 µs, below the fast-mode 2.5 µs. The master now counts every
period from the edge at which its input register samples the rise, so an unstretched period is
2.51 µs (398.4 kHz) and a write takes 116.9 µs (doc/health.rst, design review row Q1). The RTL
change is in the I2C master only, laid out anew on the pins, clocks, rectangles, region contents
and block sites of 2.2. Its sign-off run is runs/release_2.3.md, made by `make release` in a
fresh clone of that commit with an empty build folder, and the figures below come from that run
unless another run is named. The commits after ed400b6 change the CI pack check, records and
documents only, none of which the release flow reads. There is no ECO or metal-change script: every layout is placed
and routed from the RTL.

Met in release 2.3:

- Pins, I/O standards, PLL parameters and floorplan rectangles are those of release 1.0, and the
  flash engine and region contents differ from 1.0 as in 2.2 (`scripts/release_diff.py`).
- Timing: every clock met with no hold violation, without `--timing-allow-fail`, on the
  committed seed 1 and on seed 2: clk_proc 112.26 MHz (+12.3%) and 115.29 MHz, clk_mem 140.51
  and 127.71 MHz.
- Crossings on seed 1 within their bounds, the largest clk_proc to cam_pclk[4] at 8.89 ns
  against 20 ns (doc/clocks.rst).
- Full size, all eight runs exact in the release flow: the records read ending 2.2 µs and the
  interrupt 760.3 µs before the last camera's final active line, 50.30 sets per second; camera 3
  back 33.99 ms after a loss with a general read under way, 33.04 and 22.04 ms after 1 ms and
  12 ms losses ended (limit 39.8 ms); first set with all six cameras 44.28 ms after the reset
  release.
- Netlist smoke test (100 checks, flow exact) and the records netlist run. The full-length update
  of the 2.3 bitstream (1,330,593 bytes) is read back exact by CRC, 5,280 checks, 8.14 s
  simulated, and the factory image with the rebuilt 1.0 golden image passes its layout check.
- The health unit testbench passes 301 checks with stretch ends 0 to 10 ns after the master's
  release, 20 of which failed on 2.2 (runs/faults_22.md); all 45 health mutants are caught;
  health 2,801 LUT equivalents against 2,877.
- CI on a clean checkout of 50d87fb (the RTL of ed400b6) on an otherwise idle machine: 30 of 30
  checks passed in 32 min 34 s, among them all 48 short-frame scenarios exact with 96.1% line
  coverage, the four-state run, packing (seed 2) and the planted-bug check (7 caught, 0 missed,
  1 equivalent) (runs/ci_clean_checkout.md).

Open in release 2.3 (details and reasons in doc/known_issues.rst):

- **Seed 4 misses clk_mem** at 123.55 MHz and seed 3 does not finish routing within its hour.
  The frame-delay FIFO decode that missed on seed 3 of 2.2 is the worst clk_mem path of every
  routed seed; the release passes on seeds 1 and 2.
- **CI takes 33 minutes** on this machine, over the twenty-minute aim: the top-level scenarios
  take 30 minutes and packing 26 after synthesis. The CI service passed the landing of 2.2 in
  1,062 s. CI's first run on 2.3 failed: the pack check's seed 1 did not route within 90
  minutes, so CI now packs seeds 1 and 2 side by side (scripts/ci_pack.sh).
- **Host size missed by 267**, as in 2.2 (host RTL unchanged).
- The frame record's growth of each chain, the out-of-context figures of 2.1, the netlist
  records run that checks the flow only, and the board-level items stay as in 2.2.

Release 2.2 is commit 7fa8912. It mends ten faults found at the pins of release 2.1 (frame
sets, a fault meeting its camera's last result, PROC_RESET framing, MEM_RESET, flash and access
status, two script ends and the SCL period after a clock stretch; doc/design_review.rst) in one
new layout on the pins, clocks, rectangles and block sites of 2.1. Its sign-off run is
runs/release_2.2.md, made by `make release` in a fresh clone of that commit with an empty build
folder, and the figures below come from that run unless another run is named. The commits after
7fa8912 change the release-checks test, records and documents only, none of which the release
flow reads. There is no ECO or metal-change script: every layout is placed and routed from the
RTL.

Met in release 2.2:

- Pins, I/O standards, PLL parameters and floorplan rectangles are those of release 1.0
  (`scripts/release_diff.py`), and the region contents and block sites those of 2.1. The flash
  engine's RTL differs from 1.0 in one respect, with its reason in the release record: DONE is set
  in the clock in which BUSY clears.
- Timing (runs/release_2.2.md): every clock met with no hold violation, without
  `--timing-allow-fail`, on the committed seed 1 and on seeds 2 and 4: clk_proc 112.46 MHz
  (+12.5%), 113.65 and 110.35 MHz, clk_mem 142.39, 136.99 and 147.47 MHz. Two clk_mem misses of
  the first 2.2 layouts were mended in the SDRAM controller (runs/release_2.2.md).
- Crossings on seed 1 within their bounds, the largest clk_proc to cam_pclk[4] at 9.47 ns
  against 20 ns (doc/clocks.rst).
- Full size, all eight runs exact in the release flow: the records read ending 2.2 µs and the
  interrupt 760.3 µs before the last camera's final active line, 50.30 sets per second; camera 3
  back 34.00 ms after a loss with a general read under way, 33.06 and 22.06 ms after 1 ms and
  12 ms losses ended (limit 39.8 ms); every set holds all six cameras from the first, 44.27 ms
  after the reset release (64.15 ms in 2.1).
- Netlist smoke test (100 checks, flow exact), four-state run and packing. The full-length update
  of the 2.2 bitstream (1,330,365 bytes) through the host port at 25 MHz is read back exact by
  CRC, 5,279 checks, 8.14 s simulated, and the factory image with the rebuilt 1.0 golden image
  passes its layout check.
- Short frames: all 48 scenarios exact against the bit-exact model, the four frame-set scenarios
  and the MEM_RESET scenario with a row open among them; line coverage 96.1% (CI on a clean
  checkout of 8c7d1b6, 30 of 30 checks passed in 29 min 13 s, runs/ci_clean_checkout.md). Each of
  the ten faults has a test that failed on 2.1 and passes now (doc/design_review.rst).
- Unit sizes (runs/unit_size.md): health 2,820 against 2,877; solver unchanged.

Open in release 2.2 (details and reasons in doc/known_issues.rst):

- **Host size missed by 267**: 4,564 LUT equivalents against an allowance of 4,297 (4,475 in
  2.1); the frame-set mends add about 70 of it.
- **Seed 3 misses clk_mem** at 117.30 MHz on the Gray-pointer decode of a frame-delay FIFO, a
  path of 2.0; the release passes on seeds 1, 2 and 4.
- **CI takes 29 minutes**, over the twenty-minute aim, beside the release run.
- The frame record's growth of each chain (139 against the statistics' 120), the out-of-context
  figures of 2.1 (not run again), the netlist records run that checks the flow only, and the
  board-level items stay as in 2.1.

Release 2.1 is commit 921684f. Its sign-off run is runs/release_2.1.md, made by `make release`
in a fresh clone of that commit with an empty build folder, and the figures below come from
that run unless another run is named. The commits after 921684f change records and documents only,
none of which the release flow reads. The run records of 2.1 before
1892d6c name commits of a development branch whose history was not kept (doc/known_issues.rst).

Met in release 2.1:

- Pins, I/O standards, PLL parameters, floorplan rectangles and the flash engine's RTL are those
  of release 1.0 (`scripts/release_diff.py --expect-unchanged 202200a HEAD`: 460 pin lines, 49
  PLL parameters, 8 rectangles, 510 flash engine lines unchanged). The region contents change:
  the control rectangle binds the host's logic only, and every block RAM and multiplier is
  fixed to a site in its region (constraints/block_sites.txt), because nextpnr's refining
  annealer stalled with the blocks only bound (runs/pnr_21_closure.md, doc/floorplan.rst).
- Timing on those pins and rectangles (runs/release_2.1.md): every clock met with no hold
  violation, without `--timing-allow-fail`, on the committed seed 1 and on seeds 3 and 4:
  clk_proc 111.79 MHz (+11.8%), 112.98 and 105.17 MHz, clk_mem 139.59, 151.52 and 148.43 MHz, so
  the 5% clk_proc aim is kept on every routed seed. **Seed 2 does not finish routing** within its
  hour (router1 slows down about a hundredfold after 22 minutes; runs/pnr_21_closure.md), so the
  committed seed moved from 2 to 1. Two worst paths of the first 2.1 runs were cut in the RTL:
  the health unit registers the script word, and the filter keeps its own copy of the active
  width.
- Crossings on the 2.1 routing (seed 1), each within its bound: the CS_N pin reaches its
  synchronizer, which also times the CS_N capture, in 3.01 ns; the frame starts into the frame
  records (5.19 ns), the time base into the records (2.27 ns) and the record hand-over (1.86 and
  2.73 ns) are within clk_proc; the 2.0 crossings hold (doc/clocks.rst).
- Field update: the flash engine's RTL is that of release 1.0. The full-length update of the 2.1
  bitstream (1,330,502 bytes) through the host port at 25 MHz is read back exact by CRC, 5,280 checks, 8.14 s of simulated time with the assumed typical program and erase times. The factory image with
  the 1.0 bitstream rebuilt from 202200a (1,253,950 bytes, clk_proc 101.73 MHz as in 1.0) as the
  golden image and the 2.1 bitstream as the update passes its layout check.
- Full size, all eight runs exact in the release flow: six cameras at spread phases with every
  set read from 0x7FF0 with the records and an exposure step, the 2,340-byte read ending 2.2 µs
  and the interrupt 760.3 µs before the last camera's final active line, 50.30 sets per second;
  a recovery with a general read cut by a 1 ms loss, camera 3 back 33.89 ms after the fault
  (limit 39.8 ms) with the default SOFT_WAIT, the other five exact; 1 ms and 12 ms losses back in
  32.89 and 21.89 ms; derotation over five sets; first set with all six cameras 64.15 ms after
  the reset release (1 ms later than 2.0, by SOFT_WAIT).
- Netlist smoke test on the synthesized 2.1 netlist: the basic scenario passes with 110 checks
  after the DP16KD model took the records RAM's mixed widths; four-state run and packing pass.
- Short frames: all 43 scenarios of releases 1.0, 2.0 and 2.1 run exact against the bit-exact
  model, among them records in phase and spread with a read across a set close, the CS_N
  capture read in its own transfer, an exposure step (FC1), an exposure above the maximum and a
  recovery with the rewrite (FC2), saturation (FC5), a sensor that NACKs after reset with the
  default SOFT_WAIT (FC4), general access with NACK, refusal, a loss in mid-byte and PROC_RESET,
  and IMU_TIMEOUT below the running count. Line coverage 95.9% (CI on a clean checkout of 921684f, 30 of 30 checks passed,
  runs/ci_clean_checkout.md).
- Unit sizes (runs/unit_size.md): the health unit grows from 2,616 to 2,817 LUT equivalents
  against an allowance of 2,877, each chain's statistics take 89 of their 120, the solver's RTL
  is unchanged, and no unit takes a new multiplier; the host takes its one new DP16KD.
- Out of context at 133 MHz (runs/ooc_units.md): health 152.2, 157.0 and 164.5 MHz.

Open in release 2.1 (details and reasons in doc/known_issues.rst):

- **Host size missed by 178**: the host grows from 3,907 to 4,475 LUT equivalents against an
  allowance of 4,297 (+14.5% against +10%), after eight reductions (runs/unit_size.md).
- **The frame record grows each chain by 139** LUT equivalents (4,970 to 5,109), of which the
  statistics named by the allowance of 120 are 89; the time fields and the hand-over are the rest.
- **Out of context** the host reaches 137.6, 132.6 and 133.4 MHz (seed 2 short by 0.4 MHz on a
  2.0 path) and the chain 119.7, 131.9 and 132.6 MHz, short on a frame-delay path that also
  misses at 2.0. The whole device meets every clock regardless.
- **CI takes longer than twenty minutes** on 2.1: on a clean checkout of 921684f it passed 30
  of 30 checks in 58 min 51 s beside the release run, the top-level scenarios in 34 minutes, but
  packing the 2.1 netlist with router1 took about 50 minutes there, because router2 no longer
  converges (runs/ci_clean_checkout.md). An idle-machine figure was not measured.
- **Seed 2 does not finish routing** (above); the release counts it as missed and passes on the
  committed seed 1 with seeds 3 and 4.
- The netlist smoke test checks the flow only; the records that its second run reads are not
  compared, because the records post-check replays an event log taken from RTL nets.
- Board-level items as in 2.0: the golden-image fallback boot cannot be simulated, and every
  assumed sensor and IMU figure is marked as assumed in the documents.

Release 2.0 is commit 4b0dbda. Its sign-off run is runs/release_2.0.md, made by `make release`
in a fresh clone of that commit, and the figures below come from that run unless another run is
named. The run on 4b0dbda gave the same reports, bitstream and factory image byte for byte as
the earlier run on 659ca5e, which has the same RTL, constraints and release flow. The top-level
testbench's blanking scenario, added after 4b0dbda, broke the release's netlist smoke stage
until the netlist shell exposed the chains' fault net (runs/release_2.0.md). Release 1.0 is
commit 202200a (runs/release_1.0.md), and the 1.0 image in the field installs 2.0 and 2.1
through its own flash engine.

Met in release 2.0:

- Timing on release 1.0's pins, PLL settings and floorplan rectangles, which
  `scripts/release_diff.py` finds unchanged (460 pin lines, 49 PLL parameters, 8 rectangles):
  every clock met with no hold violation, without `--timing-allow-fail`, on all four seeds.
  clk_proc 106.94 MHz (+6.9%) on the committed seed 2 and 111.47, 109.91 and 110.68 MHz on
  seeds 1, 3 and 4, clk_mem 142.0 to 150.7 MHz. The 5%
  clk_proc margin aimed at for the upgrade is kept on every seed (6.9% to 11.5%).
- Crossings on the 2.0 routing, each within its bound, among them the IMU data-ready pin (2.54 ns
  to its synchronizer), the MISO input register (4.19 ns) and the frame starts into the angle
  store (4.62 ns, all in clk_proc).
- Field update: the flash engine's RTL is that of release 1.0. The full-length update of the 2.0
  bitstream through the host port at 25 MHz is read back exact by CRC (7.78 s of simulated
  time with the assumed typical program and erase times). The factory
  flash image, with the 1.0 bitstream rebuilt from 202200a as the golden image and the 2.0
  bitstream as the update, passes its layout check.
- Derotation and confidence: the RTL matches the bit-exact model exactly in 12 short-frame
  scenarios with the IMU turning at constant rate and ramping, cameras in phase and spread, at
  rest, IMU absent, lost, stuck MISO low and high, saturated, a bias change, settings changed in
  mid-run, a recovery while derotating, PROC_RESET in an IMU transfer and a confidence read
  across a set close. The 21 release 1.0 scenarios run unchanged and exact with derotation off.
- Full size: six cameras in phase at 1024×768 with the IMU ramping and derotation on are exact
  over five sets, four of them with derotated flow. The interrupt comes 760.3 µs and the end of
  the 2,232-byte read of header, flow and confidence at 25 MHz 39.8 µs before the last camera's
  final active line. The five release 1.0 full-size runs are exact again with their 1.0
  figures: 50.30 sets per second, SDRAM load 0.475 (237.3 MB/s per device), recovery 32.89 ms
  after a 1 ms loss and 21.89 ms after a 12 ms loss against 39.8 ms, first set with all six
  cameras 63.15 ms after power-up.
- Accuracy: on 40 rotating-camera scenes warped row by row (four textures, rotation about each
  axis and all three, constant rate and a 500 °/s² ramp, rolling and global shutter, up to 4
  pixels of rotational flow), the bit-exact derotated flow is within 0.030 to 0.039 pixel mean
  of the double-precision derotated flow against 1/8, and the bit-exact rotational term within
  0.047 pixel of the exact field at every patch against 1/16 (runs/accuracy_derotation.md,
  0b705af). The translation accuracy of release 1.0 holds: 0.029 to 0.035 pixel against 1/8
  (runs/accuracy.md).
- Unit sizes against release 1.0 (runs/unit_size.md): with a distributed RAM counted at the six
  LUT sites it occupies, the solver grows by 3.1% (2,162 to 2,230 LUT equivalents) and the host
  by 1.8% (3,837 to 3,907), each within its tenth, with no new block RAM or multiplier. Counted
  at four LUTs, as the 2.0 records did, the growth is 0.8% and 0.2%.
- Out of context at 133 MHz (runs/ooc_units.md): solver 135.2, 134.6 and 148.7 MHz on seeds 1
  to 3 (d5c4df8, the same solver RTL); host 141.6, 138.1 and 143.4 MHz, spi_sck 167.0, 168.9 and
  159.9 MHz against 33 (b73375d, the release's host RTL).
- Netlist smoke test with the IMU model, four-state run and bitstream packing pass. CI on a
  clean checkout of 4b0dbda passed all 26 checks in 17 min 2 s, within twenty minutes, and its
  33 short-frame scenarios cover 95.1% of the RTL lines (runs/ci_clean_checkout.md). CI on
  cd74674, with the two blanking scenarios and the flow buffer proof added after the release,
  passed 28 of 28 in 16 min 37 s with 95.3% line coverage.

Open, none of it a missed target (details and reasons in doc/known_issues.rst):

- The filter blanking fault is run at the top level only with all six cameras faulting
  (tb_fault_blanking, added after the release commit), because one camera cannot shorten its
  own blanking without an earlier capture check firing.
- The fallback boot of the golden image cannot be simulated, and whether it needs the
  multi-boot bit in the update image must be tried on a board (doc/flash.rst).

Release 1.0 (202200a) met every clock on all four seeds with clk_proc 101.7 MHz (1.7%) on the
committed seed 2, ran the full-size and recovery runs above, wrote a full-length bitstream
through the flash engine in 7.70 s of simulated time, and passed CI on a clean checkout in
19 min 32 s with 97.2% line coverage (runs/release_1.0.md, runs/ci_clean_checkout.md).

## Integration on the flight controller

The sensor is an SPI mode 0 slave at up to 25 MHz with one active-high interrupt line. Every
transfer is a command byte (0x02 write, 0x03 read), a 16-bit address and data; a read has one
dummy byte before its data. doc/interface.rst has the full register map and timing.

- **Power-up.** After configuration the sensor starts every camera by itself with the sensor
  script held in the image, and RUN is set, so flow streams with no host write. The first
  interrupt comes with the first set that holds a camera. Read ID (0x0000, 0x5A) and VERSION
  (0x0001) to check the link.
- **Reading a set.** Enable SET_READY in IRQ_MASK (0x0005, the reset value). On the
  interrupt, write 1 to SET_READY in IRQ_STATUS (0x0004), then read 4 + 1,980 bytes from
  0x7FFC: SET_SEQ, SET_PRESENT, two reserved bytes and the flow. Every read is served from the
  newest complete set latched at its first data byte, so a set that closes during the read
  does not tear it. Byte b = c (2 C R) + 2 (q C + p) + e holds camera c, patch column p, row q,
  x (e = 0) or y (e = 1) in eighth pixels, and 0x80 marks an invalid patch.
- **Settings.** Per-camera settings (black level, filter taps and shift, grid origin) are
  written to the camera's block at 0x0100 + 0x40 k and take effect together at that camera's
  next frame start after COMMIT is written. The first frame after a commit carries invalid
  flow. Geometry is written only while RUN is 0, and another sensor's vertical blanking must
  be at least ⌈(8 ACT_W + 209) / LINE_TOTAL⌉ − 3 lines (4 at full size), or its frames carry
  invalid flow (doc/frame_delay.rst). Defect list and gain grid are written only
  while the camera's STOP bit is set.
- **Camera health.** CAM_HEALTH (0x0008) shows which cameras are in the sets, and the CAM_FAULT
  and CAM_BACK interrupts, once enabled in IRQ_MASK, announce a loss and a return. A lost
  camera is reset over I2C and brought back without host action, and CAM_RESTART (0x0009)
  forces it. The sensor's reset timing (RESET_WIDTH, RESET_WAIT) and its script are per-camera
  registers and tables.
- **Derotation.** Set the lens (FOCAL and FOCAL_RECIP = round(2^23 / FOCAL), principal point
  CX2 and CY2 in half pixels), SHUTTER (round(2^21 / FRAME_LINES) for a rolling shutter, 0 for a
  global one), the gyro bias (BIAS_X/Y/Z in 1/16 LSB) and, if the housing differs from the
  default six directions, MOUNT_0..5, then write DEROT_EN with UPGRADE_COMMIT (0x0060 = 0x81).
  Each camera takes the settings from its next frame start, and a camera is derotated once its
  last two frame intervals were regular with the IMU healthy. Header byte 0x7FFE (DEROTATED) has
  one bit per camera saying its flow in the set is derotated, so a raw camera can be derotated
  by the host with its own gyro. A raw result at the clamp, or a derotated one beyond ±64,
  reads as invalid.
- **Confidence.** Read 4 + 1,980 + 248 bytes from 0x7FFC instead of 4 + 1,980. The 248 bytes
  after the flow hold two bits per patch in the flow's patch order, four patches a byte with the
  first in the low bits: how many of CONF_T1 < CONF_T2 < CONF_T3 floor(log2 det) reaches, 0 for
  an invalid patch. The read takes 715.5 µs at 25 MHz.
- **IMU health.** The reader starts by itself at reset release with the default IMU script (an
  assumed ICM-42688-class part; the script at 0x6600 can be rewritten, then IMU_CTRL RETRY).
  IMU_STATUS (0x0041) shows OK, ABSENT, LOST and SATURATED, the IMU_FAULT and IMU_BACK interrupts
  (IRQ_STATUS bits 6 and 7) announce changes, and GYRO_X/Y/Z (0x0050) give the held rates for bias
  calibration at rest. IMU_TICK scales the angles to the gyro's sensitivity (1400 for 16.4 LSB
  per °/s).
- **Field update.** Pack the new image with ecppack, turn it into an SPI command sequence with
  `scripts/flash_update.py`, and send it through the flash window at 0x7000 (doc/flash.rst).
  The update is written at flash address 0 while the golden image above 4 MiB stays
  protected. Sector 0 is erased first and programmed last, after the rest has been checked by
  CRC, so an update cut at any point leaves the device booting the golden image. Flow keeps
  streaming during the update. Pulse PROGRAMN or cycle power to load the new image.
- **From release 1.0 to 2.0.** The flash engine is the same in both, so a 1.0 sensor in the
  field writes the 2.0 image in this way. Read VERSION first (0x02 in 1.0, 0x03 in 2.0). After
  the update the flow and header are exactly those of 1.0 until DEROT_EN is set, so the host can
  move to the derotated flow and the confidence region at its own pace. New sensors leave the
  factory with the 2.0 image at address 0 and the 1.0 image as the golden image
  (`scripts/flash_image.py`).
- **Time base (2.1).** The sensor counts microseconds from the release of its clk_proc reset
  (32 bits, wrapping after 71.6 minutes). Read from 0x7FF0 instead of 0x7FFC to get SET_TIME (the
  set's close, 0x7FF0), CS_TIME (the CS_N fall of this very transfer, 0x7FF4) and EXPOSED
  (0x7FF8) ahead of the 2.0 header. To relate the count to the controller's clock, note the
  controller's own time at the CS_N fall of the read: CS_TIME was taken 20 to 30 ns after that
  edge, so the two differ by a fixed offset to within 1 µs from a single transfer. Track the
  offset over many transfers to follow the drift between the sensor's crystal and the
  controller's clock.
- **Frame records (2.1).** After the confidence come 16 bytes per camera, camera 0 first, for the
  frame whose flow is in the set: START (frame start time, 4 bytes), INTERVAL (µs since the
  camera's previous frame start, 2 bytes, 0xFFFF when saturated or unknown), SUM (sum of the 8-bit
  intensity over the patch grid, 4 bytes), CLIPPED (grid pixels whose raw 10-bit value is at or
  above the camera's CLIP, 3 bytes) and DARK (grid pixels at 0 after the cut, 3 bytes), all
  little-endian. At the full grid the read from 0x7FF0 is 2,340 data bytes, 750.1 µs at 25 MHz.
  Records of a camera that is not present read 0. A controller that derotates a raw camera with
  its own gyro takes each camera's exposure time from START and INTERVAL.
- **Exposure and gain (2.1).** Write EXPOSURE (+0x14) or GAIN (+0x16) of a camera block, low byte
  first; the high byte makes the request, and the camera's own I2C master writes the value to the
  sensor register named by EXPOSURE_REG or GAIN_REG in about 120 µs. A write is refused (REFUSED
  in IRQ_STATUS) while the camera is not joined, lost or recovering, and an exposure above
  EXPOSURE_MAX (783 lines for the assumed sensor class) is refused because a longer exposure
  stretches the sensor's frame and the camera would be declared lost. The flow of the next
  EXP_FRAMES frame starts (2 by default) after the write reaches the sensor is invalid and its
  camera's bit in EXPOSED is set, because a brightness step reads as motion. The values survive
  a recovery and are written again once the camera is back. Use CLIPPED and DARK against the
  grid size to steer the exposure.
- **Sensor access (2.1).** Set ACCESS_REG (+0x36) and ACCESS_VALUE (+0x38), then write 1 to WRITE
  or READ in ACCESS_CTRL (+0x3A) and poll it until DONE; NACK or ABORTED tell why it failed, and a
  read's value is in ACCESS_RESULT (+0x3C). An access is refused while the camera is not joined
  or recovering, and a loss cuts it at the next byte boundary. A write to the sensor's timing
  registers makes the camera fault and recover, and a direct write of its exposure register
  marks no frame invalid, so both are the host's responsibility.
- **SOFT_WAIT (2.1).** Each recovery, and the power-up start, now waits SOFT_WAIT (+0x2E, 1,000 µs
  after reset, at most 7,600) after the sensor's soft reset before the script, because the
  assumed sensor class refuses writes for up to 1 ms after it. This is the one reset value of 2.1
  that changes 2.0 behaviour: every recovery and the first set after power-up come 1 ms later,
  and RESET_WAIT + SOFT_WAIT must stay within 10.7 ms to keep the two-frame recovery with a
  32-write script (doc/spec.rst, Camera loss and recovery).
- **From release 2.0 to 2.1.** The flash engine is that of 1.0, so a 2.0 sensor writes the 2.1
  image exactly as it wrote 2.0. Read VERSION (0x04 in 2.1). A host written for 2.0 that reads
  from 0x7FFC gets the 2.0 bytes unchanged, and no new register acts until it is written, except
  SOFT_WAIT above. IMU_TIMEOUT and IMU_RETRY now take effect at once when written below the
  running count.

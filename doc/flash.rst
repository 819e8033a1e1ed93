Configuration flash and field update
====================================

The FPGA configures itself in master SPI mode from the configuration flash, always starting at
address 0. The flash holds two images. The update image at address 0 is the one the device
normally loads, and the host replaces it through the flash engine of the host unit while the
sensor runs. The golden image and the dual-boot jump table sit in the upper 12 MiB, which the
engine refuses to erase or program. When the image at address 0 fails to configure, the device
follows the jump table to the golden image. An update erases sector 0 first and programs page 0
last, so an update cut before its final page program leaves 0xFF at address 0 and no preamble.

The registers and commands of the engine are in the interface notes (Configuration flash) and the
pin budget in the I/O timing notes (Configuration flash).

Flash part class
----------------

No part has been chosen. The engine, the scripts and the model assume this class of 128 Mbit SPI
NOR flash, and every figure in the table is assumed.

============================== ===================================================
Property                       Assumed value
============================== ===================================================
size                           128 Mbit (16 MiB), 24-bit addresses
page, sector                   256 bytes, 64 KiB (erased by 0xD8)
commands used                  0x9F JEDEC ID, 0x05 status, 0x06 write enable,
                               0x02 page program, 0x03 read, all in SPI mode 0
status register                bit 0 WIP, bit 1 WEL
page program time              0.7 ms typical, 3 ms maximum
64 KiB sector erase time       150 ms typical, 2 s maximum
read clock (0x03)              50 MHz maximum
MOSI setup / hold              2 ns / 5 ns
SCK falling to MISO valid      8 ns maximum
CS_N high time                 50 ns minimum
JEDEC ID in the model          EF 40 18
============================== ===================================================

Layout
------

The sizes come from bitstreams packed by ecppack for the LFE5U-85F. An uncompressed bitstream
is 13,294 configuration frames of 145 bytes (1,927,725 bytes with its header), plus 2,318 bytes
for every block RAM in use. With all 208 blocks in use that is 2,409,869 bytes (37 sectors).
The design flow packs with ``--compress``. The routed design with the flash engine (seed 2,
timing met) uses 115 blocks, and its bitstream is 1,272,063 bytes compressed (20 sectors) and
2,194,295 bytes uncompressed. Either fits the update region with room to spare, and so does the
largest possible uncompressed image.

=========== ========== ========= ======================================================
Address     End        Size      Content
=========== ========== ========= ======================================================
0x000000    0x3FFFFF   4 MiB     update image, as packed by ecppack, erased beyond it
0x400000    0xFFFEFF   12 MiB    golden image from 0x400000, erased beyond it
0xFFFF00    0xFFFFFF   256 bytes dual-boot jump table to 0x400000
=========== ========== ========= ======================================================

Everything from 0x400000 up is protected (FL_GOLDEN = 0x40). The golden image is written once
in production, with the jump table, by a flash programmer. The engine can never change it.

Each image is the .bit file exactly as ecppack writes it, starting with its comment header
(0xFF 0x00, the part name, 0x00 0xFF) and then the preamble 0xFFFFBDB3. The packed file ends
with the DONE command (0x5E000000) and four 0xFF bytes, which is how the layout check finds the
end of an image. The jump table is 16 bytes of 0xFF, the preamble, a dummy word, a cleared
control register 0 (0x22 with four zero bytes), and the jump 0x7E000000 followed by an SPI read
command 0x03 and the golden address, big-endian. The rest of the 256 bytes is 0xFF.

The golden address must sit on a 64 KiB boundary. ecpmulti keeps only bits 23:16 of an image
address, and with an unaligned ``--goldenaddr`` it places the image at the rounded-down address
while its jump table still points at the unaligned one (tried with 0x412345). The dual-boot
section of "ECP5 and ECP5-5G sysCONFIG Usage Guide" could not be read through the reference
search, which returns only pointers to it, so the rule rests on the tool and not on the guide.
The bitstream structure follows "Project Trellis Documentation", Bitstream format.

Multi-boot bit and bitstream options
------------------------------------

The update image is ecppack's output with ``--compress`` and no other option. We looked at
whether it needs the multi-boot bit, or another option of ecppack or ecpmulti, for the layout
above (update at 0, golden image at 0x400000, jump table at 0xFFFF00).

What we read:

- ``ecppack --help`` and ``ecpmulti --help`` of the installed Project Trellis tools (version
  1.4-12-ge821bcb). No Trellis source and no Lattice document is installed on the build machine.
- The Project Trellis source, read through a public source index: the bitstream writer of libtrellis
  (``serialise_chip``, ``generate_jump``) and the tools ecppack and ecpmulti. The stored ecpmulti
  is older than the installed one and has no golden option. The golden option and the jump
  table came with a later Project Trellis change, of which we read the description only.
- Of "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature"
  only the Introduction could be read. "ECP5 and ECP5-5G sysCONFIG Usage Guide" could not be
  read at all.

What they say:

- Every bitstream writes control register 0 right after VERIFY_ID (command 0x22). The multi-boot
  bit is bit 20 (0x00100000). ecppack writes 0x40000000, which we found in the packed seed-2
  bitstream of d4b9fff, and sets bit 20 only with ``--bootaddr``. That option also writes the
  8-bit BOOTADDR word (address bits 23..16, so 64 KiB aligned) into the EFB1_PICB1 tile.
- ecpmulti repacks every input with bit 20 set and writes into each image's BOOTADDR the
  address of the next image, the last one pointing back to the first. This is the multiple-boot
  chain, in which each PROGRAMN loads the next image of the chain.
- The jump table is a bitstream of its own: the preamble, control register 0 written with 0, and
  the jump 0x7E with the read command 0x03 and the 24-bit golden address. It has no multi-boot
  bit, and nothing in the Trellis source ties the jump table to bit 20 of the image at 0.
- ``--spimode`` puts an SPI_MODE command (0x49 fast read, 0x51 dual, 0x59 quad) ahead of the
  rest of the image, which the device then reads with that command. ``--freq`` sets the master
  clock in bits 5..0 of control register 0, and ``--background`` enables background
  reconfiguration. None of them is about dual boot.

What we do:

- The update image carries no multi-boot bit and no BOOTADDR. With them, PROGRAMN or a refresh
  would load the image at BOOTADDR instead of address 0. ecpmulti's chain for our two images
  would make a PROGRAMN, while the update runs, load the golden image instead of a newly written
  update, which is the opposite of what the update procedure needs. ``--bootaddr 0`` would set
  bit 20 with a chain that returns to 0. We expect that to act like no multi-boot, but nothing we read says so.
- ``--spimode`` is not used. The jump table reads with 0x03 as well, and the assumed flash
  class reads with 0x03 up to 50 MHz.

Still unknown:

- whether the fallback from an erased or corrupt image at 0 to the jump table needs bit 20 in
  the image at 0. ecpmulti sets it in every image, and the dual-boot section of the dual and multiple boot note, which
  would say, could not be read,
- whether PROGRAMN retries address 0 once the golden image is running,
- the master clock rate during the fallback,
- whether a golden image without bit 20, as ecppack packs release 1.0, behaves differently from
  one repacked by ecpmulti.

These must be settled on a board before production. The factory image is to be booted with
sector 0 erased, then with sector 0 holding a bitstream cut after its preamble, each from power-up
and from PROGRAMN, and once more with the update repacked by ecpmulti. Until then the fallback
rests on the tools and not on the device.

Image builder
-------------

``scripts/flash_image.py --update U.bit --golden G.bit -o image.bin`` writes the flat 16 MiB
image for a flash programmer (``--hex`` adds a ``$readmemh`` file without the erased pages).
``scripts/flash_image.py --check image.bin`` checks an image and exits with 1 and one line per
problem:

- a preamble within the first 1 KiB of 0x000000 and of 0x400000, followed by the device ID of
  the LFE5U-85F (0x41113043),
- each image ends with DONE before the next region (0x400000 and 0xFFFF00) and only 0xFF
  follows it there, so nothing overlaps,
- the last 256 bytes are a jump table and it points at 0x400000, the golden image,
- the golden image starts on a 64 KiB boundary inside the protected region.

The release run (``make release``) builds the factory image for production. It rebuilds the
release 1.0 bitstream from commit 202200a in a clone of its own with ``make bit SEED=2`` as the
golden image, takes the release's own seed-2 bitstream as the update, writes the flat image
with ``scripts/flash_image.py`` and checks the written file with ``--check``. A failure of the
rebuild, the builder or the check fails the release.

The two stages were tried alone ahead of the release run. The golden stage ran as a dry run
(``make -n``) in its clone at 202200a, which gives the synthesis key b6206c94f2f4 of the release
1.0 run. A separate rebuild of 202200a with ``make bit SEED=2`` gave a golden bitstream of
1,253,950 bytes with clk_proc at 101.73 MHz, as in the release 1.0 run. With it as the golden
image and the seed-2 bitstream of d4b9fff (1,294,834 bytes, packed with ``--compress``) as the
update, the image stage wrote the image and the check found its layout good. The check failed, as it must, with
a golden bitstream cut to 600,000 bytes, and the builder refused a 5,000,000-byte update.

ecpmulti writes the same image differently. It unpacks every bitstream and packs it again
uncompressed, with the multi-boot bits set, and puts 256 bytes of 0xFF in front of each image.
It also stops with an exception when given one ``--input`` and a ``--golden``, so the test calls
it with a second input placed above the golden image and compares only the jump table, which is
byte for byte the same.

Update procedure
----------------

``scripts/flash_update.py update.bit -o update.seq`` turns a packed update bitstream into a
command-sequence file, the SPI transfers a host sends to the sensor port, one per line:

====================================== ==============================================================
Line                                   Meaning
====================================== ==============================================================
``W <addr> <byte> ...``                one register write transfer (command 0x02), hex address and bytes
``R <addr> <n> [<byte> ...]``          one read transfer of n bytes, compared when bytes are given
``P <addr> <mask> <value>``            repeat one-byte reads until (byte AND mask) = value
``M <label>``                          marker, no transfer
``# ...``                              comment
====================================== ==============================================================

The sequence is:

1. Clear FL_STATUS, READ_ID and compare FL_ID when ``--jedec-id`` is given.
2. ``M erase0``: erase sector 0. From here on address 0 reads 0xFF.
3. ``M erase``: erase the other sectors the image covers.
4. ``M program``: program every page of sectors 1 to n that is not all 0xFF.
5. ``M verify``: CRC of each of sectors 1 to n up to its last byte that is not 0xFF, compared
   with ``zlib.crc32`` of the image.
6. ``M program0``: program sector 0 from its last page down to page 0.
7. ``M verify0``: CRC of sector 0.
8. ``M done``: clear FLASH_DONE in IRQ_STATUS.

Every command is four lines: the command write, ``P 7101 03 02`` (BUSY low and DONE high),
``R 7101 1 02`` (no error bit) and ``W 7101 3E`` (clear). A host may as well poll until BUSY
clears and then check DONE, because DONE is set in the clock in which BUSY clears. A page is
its FL_BUF write, an FL_ADDR and FL_LEN write, and the command. The host must stop at the first
mismatch, because a failed CRC means the update has to start again from ``erase0``. A host that
never reaches ``program0`` leaves an erased sector 0, and the device boots the golden image.

Options: ``--flash-base`` moves the image (sector aligned), ``--reg-base`` moves the register
window, ``--pages N --sectors M`` cut the image to the first N pages of the first M sectors for
CI, and ``--contents`` writes the expected flash contents, one hex byte a line.

For the design's compressed image of 1,272,063 bytes the sequence has 20 erases and 4,969 page
programs. At the typical times that is 3.0 s of erase and 3.5 s of program, plus the SPI
transfers, 7.8 s in all in simulation. At the maximum times the flash alone needs 40 s and
14.9 s.

Verification
------------

Simulated, with the commands and results of the run on the merged host unit:

================================================ ==========================================================
Command                                          Result
================================================ ==========================================================
``python3 -m unittest tests.test_flash_image``   8 tests pass: round trip, jump table against ecpmulti,
                                                 seven layouts of ``tests/cases/flash_layouts.json`` (six
                                                 must fail with their message), long update refused,
                                                 sequence order and contents on an engine stub, CRCs,
                                                 short image
``make -C tb/unit/flash``                        model self-test (34 checks) and ``tb_flash`` (562
                                                 checks), 0 failures, 0 flash protocol errors
``make -C tb/unit/flash plant``                  the testbench expects the golden region to be writable
                                                 and fails with 10 failures, as it must
``make -C tb/unit/flash full``                   the design's image written and read back by CRC in
                                                 7.769 s of simulated time, 5,048 checks, 0 failures
================================================ ==========================================================

``tb_flash`` drives ``ofs_host`` through its SPI port at 25 MHz with the flash model on the flash
pins, a program time of 20 us and an erase time of 100 us. The flash starts with an old image at 0
and the golden image with its jump table. The update image is a small design packed by ecppack,
cut to 2 pages in each of 3 sectors. It checks:

- READ_ID and READ_STATUS, FL_GOLDEN, the addresses that read 0,
- a complete update replayed from the sequence file, every compare and CRC matching, and the
  update region then equal to the expected contents byte for byte,
- ERASE and PROGRAM in the protected region refused with GOLDEN, IRQ REFUSED, no DONE and no
  flash transfer, while the last sector and page below it and reads and CRCs above it work,
- writes to FL_CMD, FL_BUF, FL_ADDR, FL_LEN and FL_COUNT while BUSY ignored with REFUSED_BUSY,
- BAD_ARG for codes 0x08 and 0xFF and for a program that crosses its page,
- a clk_proc reset during a page program, after which a READ waits for WIP before its transfer,
- a page program of 10.6 ms ending with TIMEOUT, DONE and CS_N high, the next command waiting
  for WIP,
- three cuts of the sequence, each followed by a clk_proc reset: right after the ``erase``
  marker, inside the page data of a program (the flash model sees the transfer end inside a
  byte), and before the last program. Each leaves 0xFF at address 0 and no preamble in the first
  1 KiB, and the sequence then runs again to a complete update,
- a 1,984-byte flow read with a frame set closing, and a register read, during a 3 ms erase,
- on every run: no protocol error in the model, CS_N high at least 100 ns, SCK period 40 ns,
  and the protected region unchanged.

The full-length run (``make -C tb/unit/flash full``) takes the design's compressed bitstream
from ``build/full/ofs_top.bit`` (another can be given with ``FULL_BIT=``). We packed it with
``make bit SEED=2`` on the RTL with the flash engine, 1,272,063 bytes with ``ecppack --compress``
as the design flow packs it. The model uses the typical times, 0.7 ms per page and 150 ms per
sector. The sequence has 20 erases, 4,969 page programs and 20,000 write transfers. All 20
sector CRCs match, the update region equals the image byte for byte and the protected region is
unchanged. The update takes 7.769 s of simulated time, of which 3.0 s is erase and 3.48 s page
program in the flash, and the rest is SPI traffic on both sides. The host model polls FL_STATUS
back to back (4.3 million polls), which a real host need not do. The run took 761 s on one core.
An earlier run on the compressed bitstream of commit 601356e, which predates the engine
(1,248,281 bytes, 4,877 programs), took 7.680 s.

A cut stops the replay at the first line after the N-th W line that follows the named marker, N
being 0 for a cut at the marker. The flash model finishes an erase or program it has started,
as a flash does when only the FPGA is reset.

The model (``tb/common/tb_flash_model.sv``) flags with ``$error`` and counts in ``errors``: a
program or erase without WEL, any command but 0x05 while WIP, a program that wraps inside its
page, a program of a 0 bit to 1, an unknown command, and violations of the SCK period and high
and low times, MOSI setup and hold, CS_N setup, hold and high time, mode 0 and WP_N and HOLD_N.
A transfer cut inside a byte is counted in ``cuts`` and not executed, as on the part. The
memory is ``mem``, readable by hierarchy, with ``peek``, ``dump`` and ``load`` and an
``INIT_FILE`` parameter for ``$readmemh``. The self-test sees each check fire once.

Not simulated:

- the fallback itself. Whether the device boots the golden image from a sector 0 of 0xFF, how it
  treats the jump table and the configuration reads at power-up are in the configuration logic,
  which no model here covers,
- USRMCLK, the pads and the board. The testbench runs the host unit alone with ideal wires, so
  the pin budget rests on the figures of the I/O timing notes,
- a power loss inside the flash, which can leave a page or sector partly written. The update
  order keeps address 0 erased until the final program, so only a loss during that last page
  program can leave a partial first page,
- the flash's own block protection bits, which the engine does not use.

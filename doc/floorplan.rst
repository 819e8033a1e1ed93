Floorplan
=========

The floorplan follows the pins. SDRAM A and its controller sit at the top left, SDRAM B and its
controller at the top right, each with the three frame-delay ports it serves. Chains 0 to 2 fill
the left half and chains 3 to 5 the right half, each with its capture next to the camera bank of
its side (6 or 3). The solver sits at the bottom centre where the six chains meet, and the host
and health units share the middle above it. Coordinates are tile columns (x) and rows (y) of the LFE5U-85F grid as nextpnr numbers
them (x 0 to 126, y 0 to 95, y 0 at the top).

Die landmarks
-------------

================================ ================================ ==================================
Item                             Position                         Used by
================================ ================================ ==================================
bank 0                           y 0, x 4..65                     SDRAM A data
bank 7                           x 0, y 11..44                    SDRAM A clock, command, address
bank 1                           y 0, x 69..121                   SDRAM B data and DQM
bank 2                           x 126, y 11..44                  SDRAM B command, host, IMU, crystal
bank 6                           x 0, y 47..92                    cameras 0 to 2
bank 3                           x 126, y 47..92                  cameras 3 to 5
bank 4                           y 95, x 107..121                 I2C and RESET_N of cameras 2 and 5
bank 8                           y 95, x 4..18                    configuration flash
PLL EHXPLL_UR                    x 125, y 4                       all internal clocks
block RAM rows (DP16KD, 208)     y 22, 46, 70, 82, 52 per row     every unit
DSP rows (MULT18X18D, 156)       y 10, 34, 58, 52 per row         correction, filter, products, solver
================================ ================================ ==================================

Each half of a block RAM or DSP row holds 26 or 27 blocks. The rows were read from the device
database by the pre-place script.

Regions
-------

``scripts/floorplan.py`` runs before placement (``nextpnr-ecp5 --pre-place``), creates one
rectangle per region with ``ctx.createRectangularRegion`` and binds cells to it with
``ctx.constrainCellToRegion``. Cells are matched by the start of their hierarchical name, and the
first matching region wins, so a frame-delay port goes to its SDRAM side before the chain
patterns see it. Every pattern names a whole unit instance (``u_host.``, ``u_solver.``,
``g_cam[k].u_chain.u_delay.``), so a unit that grows or gains submodules stays in its region
without a change to the script.

.. list-table::
   :header-rows: 1
   :widths: 11 13 10 30 36

   * - Region
     - x, y
     - Logic
     - Units
     - Reason
   * - mem_a
     - 1..50, 1..47
     - free
     - SDRAM controller A (``u_mem0``), frame-delay ports of cameras 0 to 2 with their stream FIFOs
     - The controller's registers feed I/O cells on the top and left edges, and the ports talk
       to it at 125 MHz. The stream FIFO RAMs must sit next to the port, because one route across
       the die takes 5 ns.
   * - mem_b
     - 76..125, 1..47
     - free
     - SDRAM controller B (``u_mem1``), frame-delay ports of cameras 3 to 5
     - Mirror of mem_a on the bank 1 and bank 2 pins.
   * - capture_l, capture_r
     - 1..14 and 112..125, 44..94
     - free
     - captures of cameras 0 to 2 and 3 to 5
     - Keeps the capture FIFO RAM next to the camera pins.
   * - solver
     - 46..80, 52..94
     - bound
     - ``u_solver``
     - Centre of the patch records of both halves, with the DSP row at y 58.
   * - control
     - 50..96, 24..60
     - bound (host), free (health)
     - ``u_host`` (registers, flow buffer, SPI) and ``u_health`` (sequencers, I2C masters)
     - Between the solver, the six chains' settings and the SPI pins on bank 2 (y 38..44). The
       health unit's I2C shifters load from the host's script RAM. From release 2.1 the health
       unit's logic is left free in the same rectangle (below).
   * - chains_l, chains_r
     - 1..62 and 64..125, 1..94
     - free
     - everything else of chains 0 to 2 and 3 to 5
     - Each chain needs 16 multipliers, so a side's three chains need the DSP rows at y 10, 34
       and 58 together.

Block RAMs and multipliers belong to every region. Up to release 2.0 they were bound to its
rectangle; from release 2.1 each is fixed to a site inside it (Block sites, below). Logic cells
are bound only where the table says so. The static placer legalises the hard blocks first and then spreads the logic
around them, which pulls a unit with many blocks (a chain, a frame-delay port with its ten
RAMs) into its region by itself. A unit with few blocks does not follow: the solver has 8
multipliers against 4,200 logic cells and was placed in the bottom right corner with only its
multipliers bound, so the logic of the solver, the host and the health unit is bound as well.

Binding logic that the unconstrained solution spreads far from its region stalls the placer.
The strict legaliser searches outward from that solution until it meets the region, and with
the logic of every region bound it had not finished after 13 minutes (``--placer heap`` had not
passed its first spreading step after 5). Binding the frame-delay ports' logic together with a
health region at the bottom (x 60..100, y 60..94), far from the I2C masters on the left and
right edges, stalled it in the same way for more than 8 minutes on all four seeds, so the
ports' logic is left free. The regions overlap only where a free region contains a bound one.

Fill
----

The table counts the cells that the script assigns to each region against the bels inside the
rectangle (netlist of commit 0b9663c, floorplan of commit a393d42). Other cells may be placed in
a rectangle as well, and the routed fill is in the run records.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 14 14

   * - Region
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - mem_a
     - 3,685 of 16,464 (22%)
     - 4,162 of 16,464 (25%)
     - 30 of 42
     - 0 of 44
   * - mem_b
     - 3,666 of 16,464 (22%)
     - 4,162 of 16,464 (25%)
     - 30 of 40
     - 0 of 40
   * - capture_l
     - 1,418 of 4,784 (30%)
     - 849 of 4,784 (18%)
     - 3 of 15
     - 0 of 6
   * - capture_r
     - 1,492 of 4,784 (31%)
     - 849 of 4,784 (18%)
     - 3 of 12
     - 0 of 4
   * - solver
     - 2,142 of 10,920 (20%)
     - 2,101 of 10,920 (19%)
     - 0 of 30
     - 8 of 14
   * - control
     - 6,069 of 12,784 (47%)
     - 4,265 of 12,784 (33%)
     - 5 of 20
     - 2 of 40
   * - chains_l
     - 10,110 of 41,480 (24%)
     - 8,467 of 41,480 (20%)
     - 21 of 108
     - 48 of 81
   * - chains_r
     - 10,119 of 41,480 (24%)
     - 8,466 of 41,480 (20%)
     - 21 of 100
     - 48 of 72

Room for growth was sized as follows:

- The control region must take the flash engine (about 1,000 LUTs) and then a tenth more for
  the upgrade: 6,069 + 1,000 = 7,069, times 1.1 gives 7,780 of 12,784 LUTs (61%). Its five block
  RAMs and two multipliers leave 15 RAMs and 38 multipliers free, enough for a flash page buffer.
- With the flash engine of main (commit 7fb6e57) merged, the control region holds 6,923 of
  12,784 LUTs (54%) and 7 of 20 block RAMs, and a tenth more gives 7,615 LUTs (60%).
- The solver grown by a tenth needs 2,360 of 10,920 LUTs (22%) and 9 of 14 multipliers.
- The SDRAM regions keep 12 and 10 block RAMs free and three quarters of their LUTs.
- A side's three chains use 48 of its 72 or 81 multipliers, so the DSP rows are the scarcest
  resource of the chain regions.

Fill with the upgrade
---------------------

The upgrade is placed with the same rectangles, which ``scripts/release_diff.py`` finds
unchanged against release 1.0. The table is the script's ``floorplan.txt`` of seed 2 of the
release 2.0 run (commit 4b0dbda, runs/release_2.0.md), counted as in the table above.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 14 14

   * - Region
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - mem_a
     - 3,698 of 16,464 (22%)
     - 4,174 of 16,464 (25%)
     - 30 of 42
     - 0 of 44
   * - mem_b
     - 3,712 of 16,464 (23%)
     - 4,174 of 16,464 (25%)
     - 30 of 40
     - 0 of 40
   * - capture_l
     - 1,382 of 4,784 (29%)
     - 849 of 4,784 (18%)
     - 3 of 15
     - 0 of 6
   * - capture_r
     - 1,390 of 4,784 (29%)
     - 849 of 4,784 (18%)
     - 3 of 12
     - 0 of 4
   * - solver
     - 2,084 of 10,920 (19%)
     - 3,415 of 10,920 (31%)
     - 0 of 30
     - 8 of 14
   * - control
     - 6,861 of 12,784 (54%)
     - 6,239 of 12,784 (49%)
     - 7 of 20
     - 2 of 40
   * - chains_l
     - 10,166 of 41,480 (25%)
     - 8,803 of 41,480 (21%)
     - 21 of 108
     - 48 of 81
   * - chains_r
     - 10,138 of 41,480 (24%)
     - 8,802 of 41,480 (21%)
     - 21 of 100
     - 48 of 72

- The control region holds the IMU reader and the larger register file in 6,861 LUTs, within
  the 7,615 sized above for a tenth of growth. The host grows by 0.2% (runs/unit_size.md). The
  region keeps 46% of its LUTs and 13 block RAMs free.
- The solver region counts 2,084 LUT cells with the derotation, against 2,142 in the table
  above (netlist of 0b9663c), and 1,314 more flip-flops. The unit size estimate of the solver
  grows by 0.8% (runs/unit_size.md). It uses no new block RAM or multiplier.
- The bound regions keep their own logic inside: 5,496 of 5,499 cells for the solver and
  13,095 of 13,100 for the control region, as ``scripts/pnr_summary.py`` lists them for that run.
- runs/placement_2.0.png is the placement of seed 2.

Fill with release 2.1
---------------------

The table is ``floorplan.txt`` of the release 2.1 run (commit 921684f, runs/release_2.1.md),
counted as above; the script writes the same table for every seed. The control region counts the host's and the health
unit's cells together; only the host's are bound.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 14 14

   * - Region
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - mem_a
     - 3,658 of 16,464 (22%)
     - 4,192 of 16,464 (25%)
     - 30 of 42
     - 0 of 44
   * - mem_b
     - 3,666 of 16,464 (22%)
     - 4,192 of 16,464 (25%)
     - 30 of 40
     - 0 of 40
   * - capture_l
     - 1,386 of 4,784 (29%)
     - 849 of 4,784 (18%)
     - 3 of 15
     - 0 of 6
   * - capture_r
     - 1,396 of 4,784 (29%)
     - 849 of 4,784 (18%)
     - 3 of 12
     - 0 of 4
   * - solver
     - 2,079 of 10,920 (19%)
     - 3,415 of 10,920 (31%)
     - 0 of 30
     - 8 of 14
   * - control
     - 7,743 of 12,784 (61%)
     - 7,388 of 12,784 (58%)
     - 8 of 20
     - 2 of 40
   * - chains_l
     - 10,522 of 41,480 (25%)
     - 10,483 of 41,480 (25%)
     - 21 of 108
     - 48 of 81
   * - chains_r
     - 10,536 of 41,480 (25%)
     - 10,515 of 41,480 (25%)
     - 21 of 100
     - 48 of 72

- The control region holds 7,743 LUT cells, 61% of the rectangle, against the 7,615 sized for a
  tenth of growth over the host with the flash engine: the host grew by 14.5% and the health
  unit by 7.7% (runs/unit_size.md). Its one new block RAM is the records RAM.
- The block sites came from a run in which the annealer had left three blocks outside their
  regions; the script traded each back, and ``floorplan.txt`` lists the three trades. In the
  routed seeds of run C of runs/pnr_21_closure.md every one of the 222 blocks lies inside its
  rectangle.
- runs/placement_2.1.png is the placement of seed 1, the committed seed, of the release run.

How the regions are checked
---------------------------

``make pnr`` writes the script's table to ``floorplan.txt`` in the run folder.
``scripts/pnr_summary.py`` draws the placement (``placement.png``, region outlines in white,
cameras 0 to 2 in greens, 3 to 5 in purples and pinks, SDRAM controller A red and B blue, solver
white, host yellow, everything else grey) and lists for each region the share of its own logic
cells placed inside the rectangle. Bound regions show 100% but for a few flip-flops (8 of about
14,600 on run 3, seed 2, synchronizer and pipeline flops) that nextpnr placed one to six tiles
outside their rectangle without a message. The script does not fail on them.

Results and limits
------------------

With these regions (runs/pnr_closure_3.md) every clock is met on seeds 2, 1, 3 and 4:
clk_proc 105.3, 103.2, 104.8 and 104.4 MHz, clk_mem 144.5 to 149.5 MHz. On the release commit
74cbc6c, with the flash engine in the control region, every clock is met on all four seeds again:
clk_proc 101.7, 105.0, 105.2 and 107.1 MHz, clk_mem 142.0 to 150.9 MHz (runs/release_1.0.md). The
control region is 54% full on that run and the solver region 20%, so each has room for the
upgrade's tenth. runs/placement.png is seed 2 of the release run. Before them the
solver sat in the bottom right corner and the host spread between the chains, and clk_mem
depended on where the placer put the stream FIFO RAMs.

Release 2.1 (921684f, runs/release_2.1.md), with the blocks fixed to their sites, meets every
clock on seeds 1, 3 and 4: clk_proc 111.79, 112.98 and 105.17 MHz, clk_mem 139.59 to 151.52 MHz.
Seed 2 places but does not finish routing within its hour, so the committed seed is 1 from this
release on. Its worst clk_proc paths are the host's flow buffer through its row-base multiplier
(seed 1), a camera's grid origin from the host into the patch sums (seed 3) and the derotation
unit through the host's IMU hold (seed 4).

Release 2.2 (7fa8912, runs/release_2.2.md) keeps the rectangles, region contents and block
sites of 2.1 and meets every clock on seeds 1, 2 and 4: clk_proc 112.46, 113.65 and 110.35 MHz,
clk_mem 142.39, 136.99 and 147.47 MHz. Seed 3 misses clk_mem at 117.30 MHz on a frame-delay
FIFO's pointer decode laid over eight tiles. Logic that no region binds can still be pulled
across the die by a net it shares with the reset unit, which is how the first 2.2 layouts lost
clk_mem through the SDRAM controller's start logic. runs/placement_2.2.png is seed 1.

Release 2.3 (ed400b6, runs/release_2.3.md) changes only the I2C master's SCL slot count and is
laid out anew on the same rectangles, region contents and block sites. It meets every clock on
seeds 1 and 2: clk_proc 112.26 and 115.29 MHz, clk_mem 140.51 and 127.71 MHz. Seed 4 misses
clk_mem at 123.55 MHz on the same frame-delay FIFO decode, which is the worst clk_mem path of
every routed seed, and seed 3 does not finish routing within its hour. The control region is
61% full. runs/placement_2.3.png is seed 1.

Release 2.1 leaves the health unit's logic free. Its final RTL registers the chains' status
at the health unit's input, and with the health logic bound the strict legaliser stalled on
every seed and HeAP found no legal place for a host cell (runs/pnr_21_stall.md). With the host
alone bound, placement ends in about 8 minutes. The control entry of ``REGIONS`` names the
prefixes whose logic is bound (``u_host.``), so the rectangles are those of release 1.0 and only
the region contents line of ``scripts/release_diff.py`` changes.

Block sites
-----------

From release 2.1 every DP16KD and MULT18X18D is fixed to the bel that
``constraints/block_sites.txt`` gives, which ``floorplan.py`` sets as the cell's ``BEL``
attribute, so both placers leave the blocks alone. The file is generated by
``scripts/block_sites.py`` from a routed run and names it in its header.

Binding the blocks to their rectangles alone is not safe with nextpnr 0.11. After the static
placer, a simulated-annealing pass refines the placement. It tests the region of the cell it
moves but not that of the cell it displaces, so a swap can leave a block outside its region,
and a later move of that block searches a window of a few tiles around the nearest point of its
region for a site of its type without limit. Block rows are 12 to 24 rows apart, so the window
can hold none. On the 2.1 netlist seed 3 stopped at annealing iteration 5 twice, and the routed
seeds 2 and 4 each had blocks outside their rectangles (runs/pnr_21_closure.md). This was read
in nextpnr's source and in the routed placements, not traced in the running process.

A block that the source run left outside its region is traded with the nearest block of its type
that sits inside that region and whose own region holds the outside site, or else fixed to the
nearest free site in the region, and ``floorplan.txt`` lists each such move. The script stops
when a block of the netlist has no site in the file, when the file names a cell that is not a
block of the netlist, and when a site is of the wrong type. A change of the RTL that renames a
block RAM or multiplier therefore needs a new file, made from a run of the new netlist with
``BLOCK_SITES=none``, which binds the blocks to their rectangles as before and may stall.

Release 2.0 (659ca5e, runs/release_2.0.md) meets every clock on all four seeds with the same
rectangles: clk_proc 106.9, 111.5, 109.9 and 110.7 MHz on seeds 2, 1, 3 and 4, clk_mem 142.0 to
150.7 MHz. Its worst clk_proc paths are a frame-delay register into the filter of the same
chain (seed 2), the host's script RAM output into a health unit operand (seeds 1 and 3) and the
solver's derotation product into its overflow flag (seed 4). The rest of this section is the
state of release 1.0.

In release 1.0 the clk_proc margin is below 5% on seeds 1, 3 and 4. The remaining long paths
cross from the middle to a chain or from a pin to the middle:

- the frame-delay port's reference pop decision (seeds 1, 3 and 4 of run 3),
- reset copies running combinationally through the patch handshake into the solver,
- the table write data ``entry_data`` from one register in the middle to the correction RAMs
  of all six chains (runs/pnr_closure_5.md),
- the health unit's I2C masters, whose counters and shifters end up far apart even inside one
  region.

The first two are shortened in commit 5ec5752 (reverted, runs/pnr_closure_4.md), and the last
two need register stages in the top level and the health unit. Growing the host by a tenth
will lengthen the table write and settings routes from the middle, so the flash engine should
add no logic between the host registers and the chains.

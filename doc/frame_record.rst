Frame record in the chain
=========================

Every chain forms the 16-byte record of each of its frames in ``ofs_stats``, inside
``ofs_chain``, and holds it until the host has copied it at the camera's post. The record carries
the frame's start time, the interval from the previous start, the sum of the 8-bit intensity
over the grid pixels, the counts of grid pixels clipped at the sensor and dark after the cut,
and the EXPOSED flag. The host copies the record into the bank of the camera's set and returns
it in its flow window (Host interface, Flow window).

Fields
------

The record's byte layout is that of the flow window (Host interface, Flow window), and the
fields are defined in the specification (Frame records, Exposure statistics). The chain forms
them as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Formed from
     - Kept
   * - START
     - ``time_us`` in the cycle of the chain's ``sof``
     - 32 bits
   * - INTERVAL
     - ticks of ``time_us`` since the previous ``sof``, 0xFFFF at or above 0xFFFF and for the
       first frame after a chain reset
     - 17-bit count, bit 16 sticks
   * - SUM
     - tap intensity ``tap_f`` of every grid pixel
     - 28 bits, upper 4 bits of the field 0
   * - CLIPPED
     - grid pixels whose raw value was at or above CLIP taken at ``sof``
     - 20 bits, upper 4 bits 0
   * - DARK
     - grid pixels with ``tap_f`` = 0
     - 20 bits, upper 4 bits 0
   * - EXPOSED (bit 32 of ``rec_data``)
     - ``exp_fresh`` in the cycle after ``sof``
     - 1 bit

Word w of the record is bytes 4w to 4w+3 with the lowest byte in bits 7:0. The sizes hold at
the largest grid, 675,840 pixels, whose sum is below 2^28 and whose counts are below 2^20.

Grid pixels and the clip flag
-----------------------------

The grid test is the one patch sums already make at the taps, exported as ``grid_valid``, so the
record covers exactly the pixels of the flow with the frame's own origin and grid.

The clip test needs the raw value of that same pixel. We compare the raw value once at the chain
input, against the CLIP copy loaded at the frame start, and carry the result with the pixel:

- through the correction pipeline, where the flag stays with its own pixel whether the defect
  list replaces the value or not,
- through the filter, in a spare bit of each line buffer (the block RAMs are 1024 x 18, so no RAM
  is added), then with the centre tap and the centre of the horizontal window, which is the
  output pixel,
- through the frame delay's tap pipeline beside ``tap_f``.

A second grid test at the raw stage would need its own position counters, four bound compares
and a copy of the frame's origin and grid, several times the logic of the carried flag. The flag
costs 5 CCU2C for the compare at the chain input, 7 LUT4 in the filter (centre select and window
loads) and flip-flops.

Copies of the record
--------------------

A record passes through three copies:

- The capture copy (START, INTERVAL, EXPOSED) is loaded at ``sof``.
- The finished copy takes the capture copy and the three sums when patch sums queue the frame's
  last record (``frame_done``). The sums restart in the same cycle, or at a chain reset.
- The held record takes the finished copy when the last patch record is accepted
  (``patch_valid & patch_ready & patch_last``), so it is complete from the next cycle until the
  same handshake of the next frame.

The finished copy reads the capture copy of the same frame only if the last record is queued
before the next frame start. A legal origin ends the grid at least 8 rows above the frame end,
the taps trail the pins by about two rows, and the host refuses any other origin at COMMIT, so
this holds with rows to spare. The held record is not cleared by a chain reset, because the host
may copy it after a loss that follows the post.

A frame cut by a chain reset has no record. If a reset falls after a frame's last record is
queued but before it is accepted, the patch queue is cleared, that frame gets no post, and the
held record stays that of the frame before. If the solver has already accepted the last record,
the held record is that frame's, but the host drops the frame's post, because its camera left
at the fault (Host interface, Frame sets). The record is therefore not copied, and the next
post after the recovery is a joining post that copies none either.

Interval
--------

``time_us`` is registered at the chain, its ticks are counted, and the count is read and cleared
in the cycle after the frame start. A tick in that clearing cycle is held and counted one cycle
later. This is exact as long as ticks are at least two cycles apart, which the host's prescaler
(100 cycles) gives. The difference is taken modulo 2^32, so a wrap of ``time_us`` between two
frame starts gives the right interval.

Ports
-----

``ofs_chain`` has these ports for the record, wired to the host in ``ofs_top``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - time_us
     - in
     - 32
     - the host's ``time_us``, registered on arrival. START is taken from the registered copy a
       cycle after ``sof`` and equals ``time_us`` in the cycle of ``sof``, which ``ofs_top``
       passes to the host unchanged as ``cam_sof``
   * - clip_level
     - in
     - 10
     - CLIP of this camera, a level, taken at ``sof``
   * - exp_fresh
     - in
     - 1
     - pulse in the cycle in which ``commit_applied`` would be (one after ``sof``). The frame is
       made fresh, as by ``commit_applied``, and its record's EXPOSED flag is set
   * - rec_sel
     - in
     - 1
     - the host selects this chain's record, registered in the host
   * - rec_word
     - in
     - 2
     - word of the record, registered in the host and shared by all chains
   * - rec_data
     - out
     - 33
     - one cycle after ``rec_sel``: bits 31:0 word ``rec_word`` of the held record, bit 32
       EXPOSED; 0 in every other cycle

Each of the four words has its own 32-bit register, cleared synchronously in every cycle in
which it is not the selected word. ``rec_data`` is the OR of the four, one LUT4 per bit after
the gated flops, so the host may OR the six chains as well. The EXPOSED bit comes straight from
its gated flop.

Size
----

``python3 scripts/unit_size.py`` (``synth_ecp5 -nowidelut``), LUT equivalents counted as
LUT4 + 2 CCU2C + 6 DPR16X4.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - FF
   * - ``ofs_chain`` at release 2.0
     - 2,936
     - 693
     - 108
     - 4,970
     - 4,479
   * - ``ofs_chain`` with the record
     - 2,994
     - 741
     - 108
     - 5,124
     - 5,065
   * - ``ofs_stats`` alone
     - 46
     - 43
     - 0
     - 132
     - 533

Neither has a new block RAM or multiplier. ``ofs_stats`` splits as follows:

- statistics (SUM, CLIPPED, DARK and their restart), 34 CCU2C and 4 LUT4, 72,
- time fields (START, INTERVAL), 9 CCU2C and 4 LUT4, 22,
- hand-over (32 OR gates, 4 word selects, the EXPOSED gate and the handshake), 38 LUT4.

The clip flag adds 5 CCU2C in the chain and 7 LUT4 in the filter, so the statistics logic with
its flag is 89. Synthesized alone, correction, frame delay and patch sums move by -4, +2 and -1
LUT4, and the record's parts add up to 146. The whole chain grows by 154. That figure moves by
about 20 LUT4 with changes elsewhere in the chain: dropping one redundant flag flop from the
correction unit made the unit 3 LUT4 smaller and the chain 22 LUT4 larger (2,972 before). The
statistics logic with its flag (89) is within the allowance of 120 LUT equivalents that the
specification gives the statistics. The record as a whole, 146 by its parts and 154 by the
chain's growth, is above 120 (Known issues, Missed targets).

The 43 CCU2C of the sums, counts and interval are 86 LUT equivalents, one per bit, and the
hand-over needs one LUT4 per bit to merge four words. These two alone are 118. We kept the
cheaper form wherever there was a choice:

- The word registers are cleared by their synchronous reset and ORed. A registered 4:1
  multiplexer instead gives the unit 94 LUT4 in place of 46.
- The counts are 20 bits and the sum 28, with the upper field bits tied to 0.
- The interval is a 17-bit tick counter, where a 32-bit difference of start times with a
  saturation test takes 16 CCU2C and more.
- The clip flag rides with the pixel instead of a second grid test.
- The count enables are folded into the adders' increments, so the clip count needs no gate.

Verification
------------

``tb_stats`` in the chain unit testbench drives ``ofs_chain`` from a camera model at 256 x 160
with 50 lines of blanking, and computes every field from the pixels it sends (black level 40,
unity gain, taps 1 4 6 4 1 on both axes, SHIFT 9). Each frame has random texture, two dark
blocks, two saturated blocks and single hot and dead pixels. The testbench:

- checks the answer to every ``rec_sel`` and ``rec_word`` in the next cycle, zero when not
  selected, and takes a record as current from the cycle after its last patch record is
  accepted, so every cycle of every availability window is checked,
- changes CLIP at random (within frames and on frame starts) among 0, 1, 300, 512, 983, 1000,
  1022, 1023 and random levels,
- runs ``time_us`` at the host's rate across its 32-bit wrap, with ticks two or three cycles
  apart, with set tick counts of 65,534 to 65,537, and every two cycles on frames of 900 lines
  (288,000 ticks, past the 17-bit count),
- pulses ``exp_fresh`` and ``commit_applied`` at random and checks the EXPOSED flag and that the
  frame leaves the filter fresh,
- moves the origin with commits, resets the chain in the middle of the grid and while a last
  record waits, changes the grid in those resets, and holds a last record until after the next
  frame start.

The run takes about 20 s of Verilator and passes on seeds 1 to 6 with 29 records and 5.7 million
checked hand-over cycles. Two wrong expectations (a grid one column narrower, an answer one cycle
late) make it fail. Of the chain unit's 29 mutants, 14 plant errors in the record unit, the clip
flag and the ``exp_fresh`` path, and every one is caught. The frame delay and patch sums
testbenches check the flag of every tap pixel and the grid flag of every pixel. The testbench
has no SDRAM behind the frame delay, so none of its frames has a reference, and the invalid flow
of a frame made fresh by ``exp_fresh`` is checked only at the top level.

At the top level the post-check recomputes every record read from the records model. On the RTL
with all units of release 2.1, ``tb_records_inphase``, ``tb_records_spread``,
``tb_exposure_step``, ``tb_exposure_recovery`` and ``tb_saturation`` pass with 4, 9, 6, 9 and 5
record reads, all exact. The full-size run ``fullsize_records_exposure`` was not run.

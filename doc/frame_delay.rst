Frame delay
===========

Each camera has one ``ofs_frame_delay``. It writes the filtered frame into SDRAM, reads the
previous frame back 8 lines ahead of the current row, and presents the tap stream with a fixed
latency of 6 clk_proc cycles from the input pixel. Taps that fall outside the frame are given as 0.
The unit uses 10 block RAMs (8 for the reference buffer, one per stream FIFO).

Write stream
------------

Four pixels are packed into a word (pixel x in byte lane x mod 4) and 32 words form a burst.
Only whole bursts enter the write FIFO, because room for 32 words is checked at the first word of
each burst. The first word of a burst carries four flag bits in the FIFO (frame start, last burst of
the line, last burst of the frame, buffer). The clk_mem side derives the SDRAM address from these
flags and its own line and burst counters, so the FIFO is 36 bits wide and fits one block RAM.

- The write buffer toggles at every frame start.
- A full FIFO at the first word of a burst is an overflow. The rest of the frame is not written, so
  the next frame has no reference.
- The clk_mem side holds two words of the write FIFO in registers and pops the FIFO whenever
  the second of them is free, so the FIFO's pop comes from a flop and never from the take. A
  burst is armed only when the FIFO and the two registers together hold its 32 words, and its
  flags are read from the first register. The word count is sampled into flops and compared
  with constants one cycle later, so that no adder and compare share a clk_mem cycle, and only
  a sample taken while the side is idle and out of reset arms a burst. A burst therefore starts
  about two cycles after its last word reaches the FIFO.
- ``ws_req`` rises one cycle after a burst's flags are registered.
- A burst starts with a take driven in a cycle where ``ws_req`` is high. A burst cut by a reset
  after its first take is still counted to its 32nd take without popping the FIFO, and one cut
  before its first take is dropped.

Stream interface timing
-----------------------

The ports of one SDRAM device sit in the chains' regions and its controller sits at the pins, so
the route between them is long. Every stream signal therefore leaves its unit from a register and
is registered again on arrival, and no logic is placed on either side of the long route. A signal
driven by the controller in cycle n reaches the port's input register in n+1, and the port's
answer leaves its output register in n+2 and reaches the controller's input register in n+3.

+-------------------+-----------+---------------------------------------------------------------+
| signal            | direction | meaning                                                       |
+===================+===========+===============================================================+
| ``ws_req``        | to ctrl   | level, a complete burst and its address are queued            |
+-------------------+-----------+---------------------------------------------------------------+
| ``ws_addr[21:0]`` | to ctrl   | address of the head burst, valid while ``ws_req`` is high     |
+-------------------+-----------+---------------------------------------------------------------+
| ``ws_take``       | to port   | one-cycle pulse, the controller takes one word                |
+-------------------+-----------+---------------------------------------------------------------+
| ``ws_data[31:0]`` | to ctrl   | word of the take driven two cycles earlier                    |
+-------------------+-----------+---------------------------------------------------------------+
| ``rs_req``        | to ctrl   | level, a read of 32 words at ``rs_addr`` is wanted            |
+-------------------+-----------+---------------------------------------------------------------+
| ``rs_addr[21:0]`` | to ctrl   | address of the head request, valid while ``rs_req`` is high   |
+-------------------+-----------+---------------------------------------------------------------+
| ``rs_ack``        | to port   | one-cycle pulse, the head request is accepted                 |
+-------------------+-----------+---------------------------------------------------------------+
| ``rs_valid``      | to port   | one word of read data on ``rs_data[31:0]`` in the same cycle  |
+-------------------+-----------+---------------------------------------------------------------+

The rules below count cycles at the unit boundary.

- The word of a take driven in cycle n is shown on ``ws_data`` in cycle n+2, and the controller
  captures it at the end of that cycle. ``ws_data`` has no meaning in other cycles.
- ``ws_req`` stays high, with ``ws_addr`` unchanged, until the port has seen the 32nd take. If that
  take is driven in cycle n, ``ws_req`` is low in cycle n+2, and the controller uses the stream's
  request again only from its input register in cycle n+3.
- Once raised, ``rs_req`` stays high with ``rs_addr`` unchanged until the port has seen the ack. If
  ``rs_ack`` is high in cycle a, ``rs_req`` is low in cycle a+2 and the next request is shown from
  a+3 at the earliest. The controller uses the stream's request again only from its input register
  in cycle a+3.
- The controller still takes exactly 32 words per burst, returns 32 words per accepted request in
  order of acceptance and serves the streams round-robin.
- ``ws_req`` and ``rs_req`` are cleared asynchronously by ``rst_mem`` and drop two cycles after a
  stream FIFO enters its reset handshake, so a controller can grant a request in the first cycles
  of that handshake. Every ``rs_ack`` counts as an accepted request for this reason.

Read stream
-----------

The read pass of a buffer starts when the controller has taken the last word of that frame's last
burst. Requests follow in row order, 32 words each. A request is shown only when the read FIFO has
room for its words and one more burst on top of the words in flight, because the registered room
check does not yet count an ack of the same cycle. It stays shown until it is acknowledged. The first
word of a pass carries a start tag and the buffer bit in the FIFO. Every ``rs_ack`` counts as an
accepted request. After a reset of the stream, returning words are dropped until no request is in
flight, and no new request is shown before that.

On the clk_proc side a pass is expected only after a frame whose every burst was queued. Rows 0..7
are written into the reference buffer during vertical blanking, starting at the tagged word. Words
that are not expected are drained, so an underrun or a pass cut by a reset never shifts the next pass.

Reference buffer and taps
-------------------------

The 16-line buffer is split into two RAMs by bit 3 of the line, and each RAM has one read port and
one write port (8 block RAMs of 16,384 bits at a line length of 1,024). While row y is processed:

+--------------------+---------------------------+---------------------------------+
| cycle of the slot  | RAM holding row y         | other RAM                       |
+====================+===========================+=================================+
| first              | read f1 = f0(x+8, y)      | read f4 = f0(x, y-8)            |
+--------------------+---------------------------+---------------------------------+
| second             | read f0 = f0(x, y)        | write f0(x, y+8) over row y-8   |
+--------------------+---------------------------+---------------------------------+

f3 comes from the read FIFO word of row y+8, and f2 is f0 delayed by 8 pixels in registers.

Validity
--------

``tap_ref_valid`` is qualified by ``tap_sof``. It is 1 when the previous frame was written whole,
no reset of either stream side happened since, rows 0..7 arrived before the frame start and the
frame is not fresh. A loss found later in the frame (underrun, overflow, reset of the stream) is
signalled by ``tap_ref_lost``, which is qualified by ``tap_valid`` and stays set on every tap of the
frame from the first affected one. The products unit treats a frame as valid only if
``tap_ref_valid`` was 1 at its start and no tap carried ``tap_ref_lost``.

+----------------------------+---------------------+----------------------+-----------------+
| event in frame n           | frame n             | frame n+1            | ``overrun``     |
+============================+=====================+======================+=================+
| rows 0..7 late at sof      | invalid             | valid                | pulse           |
+----------------------------+---------------------+----------------------+-----------------+
| read FIFO empty at a tap   | lost                | valid                | pulse           |
+----------------------------+---------------------+----------------------+-----------------+
| write FIFO full            | lost                | invalid              | pulse           |
+----------------------------+---------------------+----------------------+-----------------+
| clk_mem or chain reset     | lost or cut         | invalid              | none            |
+----------------------------+---------------------+----------------------+-----------------+

The port's ``rst_mem`` is asserted with the clk_mem reset and held until the port's SDRAM
controller is ready, so a stream never restarts while its controller sets up the SDRAM, and the
write FIFO cannot fill in that time. The frame in which a clk_mem reset falls is lost, and the write
stream restarts at the first frame start after the release. A write or read lost to the reset
counts no overrun.

``act_w``, ``act_h`` and ``cam_local`` are used in the clk_mem domain through a synchronizer and
must change only while the chain is in reset.

Vertical blanking
-----------------

Rows 0..7 of the reference must be in the buffer when the next frame's first pixel reaches the
port. Three steps fill the blanking between the two frames:

- The frame's last burst is queued and written, because the read pass starts only when the
  controller has taken its last word.
- The first burst of the pass is read and crosses the read FIFO.
- Rows 0..7 are copied from the read FIFO into the reference buffer. The copy takes a word in
  one cycle and writes its four pixels in the next four, so it moves one word every 5 clk_proc
  cycles and takes 10 × ACT_W cycles in all.

The copy is the long step, 2,560 cycles at 256 pixels and 10,240 at 1,024. The SDRAM keeps
ahead of it. Three cameras that read rows of one bank in turn each receive a burst every
3 × 38 clk_mem cycles, about 35 Mword/s against the 20 Mword/s of the copy, and the read FIFO
holds the difference. Two other cameras in the middle of a frame take 50 Mword/s of the
device's 100 or more, so the copy keeps its rate then too.

We call D the time from the frame's last pixel at the port to the first word of the copy. The
top-level testbench measures at most 68 clk_proc cycles with the cameras' phases spread and 204
with the three cameras of a device in phase. In phase, the last camera's final write burst waits
for the final bursts of the other two in the same bank (39 clk_mem cycles each), and its first
read burst waits for their first read bursts (38 each). In the worst case each of the two
bursts has five others ahead of it: the one under way, the one already granted and one from each
of three more streams in round-robin order. Only the four streams of the other two cameras can be
among them, since the port's own other stream is idle in the blanking. One refresh (every 1,850
clk_mem cycles) can fall in the same time and costs at most 25 clk_mem cycles. The worst case
therefore adds 10 × 39 + 25 − 154 = 261 clk_mem cycles to the in-phase figure, 209 clk_proc
cycles. This errs on the safe side, since the in-phase figure may already hold a refresh. We
allow 8 cycles more for the capture FIFO, as for the filter, which gives D ≤ 421 cycles (4.2 µs).

The unit testbench ``tb_delay_worst`` builds this worst case on the controller and the strict
SDRAM model, with both bursts behind five bursts of the other two cameras in one bank and a
refresh falling due while the write waits. D is then 369 cycles, against 174 with the in-phase
pattern built the same way, so the worst case adds 195 cycles and not 209. A read burst costs 38
cycles, at most three of the five bursts ahead are writes, the port's own grant and activate hide
behind the last burst ahead, and the refresh adds only its 8 cycles of tRFC because the precharge
and activate around it are already counted in the bursts.

At the port the last pixel of a frame and the first of the next are

  2 × (FRAME_LINES − ACT_H) × LINE_TOTAL + 6 × LINE_TOTAL − 6 × ACT_W + 3 clk_proc cycles

apart. The filter sends the last two rows of a frame without horizontal blanking and the first
row of the next only with input row 2, which accounts for the last two terms. The rows are in
time when this gap is at least 10 × ACT_W + D, so the sensor must keep

  FRAME_LINES − ACT_H ≥ ⌈(8 × ACT_W + 209) / LINE_TOTAL⌉ − 3 lines.

The figures hold for the 100 MHz clk_proc, the 125 MHz clk_mem and a pixel clock of half
clk_proc.

+-------------------------+--------+------------------+------------------+------------------+-----------------+
| geometry                | copy   | need of the port | worst case in    | need of the      | chain minimum   |
|                         |        |                  | the unit         | filter (Camera   |                 |
|                         |        |                  | testbench        | health notes)    |                 |
+=========================+========+==================+==================+==================+=================+
| 1024 of 1268 clocks     | 102 µs | 4 lines          | 4 lines, 994     | 2 lines          | 4 lines         |
|                         |        |                  | cycles to spare  |                  |                 |
+-------------------------+--------+------------------+------------------+------------------+-----------------+
| 256 of 320 clocks       | 26 µs  | 5 lines          | 4 lines, 10      | 2 lines          | 5 lines         |
|                         |        |                  | cycles to spare  |                  |                 |
+-------------------------+--------+------------------+------------------+------------------+-----------------+

The port's need is the larger of the two unless LINE_TOTAL exceeds 2.7 × ACT_W, and there the
filter needs one line and the port none. In the unit testbench, with the next frame's first pixel
8 cycles early for the capture FIFO, the worst case is in time at 4 lines at both geometries and
late at 3. The fifth line at 256 of 320 clocks is therefore margin there, but it stays in the need,
because the 10 cycles to spare are fewer than the 30 by which the top-level in-phase figure (204)
exceeds that of the unit testbench (174), a difference that has not been traced. With the cameras
in phase the top-level testbench has 183 cycles to spare at 4 lines, and 3 lines are late.

A frame whose first pixel arrives before rows 0..7 starts without a reference, as in the table of
the Validity section. Its flow is 0x80 on every patch, and ``overrun`` pulses, which counts in
OVERRUNS and raises MEM_ERROR. Nothing stalls and no fault is raised. The rest of the pass is
drained, and the next pass starts at the end of this frame. A geometry below the need therefore
gives flow 0x80 on every frame.

The scenario ``tb_delay_blanking`` runs six cameras in phase at 256 active pixels of 323 clocks
with 4 lines of blanking, where the formula gives exactly 4 lines with 8 cycles to spare, and
checks that every frame start finds rows 0..7 in the buffer and every set is exact. The
scenario ``extra_delay_late`` runs the same geometry with 3 lines and checks that every frame
start after a camera's first is late and every flow is 0x80. CI leaves it out, and
``python3 tb/top/run.py extra_delay_late`` runs it. ``make -C tb/unit/delay`` runs
``tb_delay_worst`` at 256 of 320 clocks and ``make -C tb/unit/delay worst-full`` at full size. The
figures of these runs and of the full-size top-level run at 4 lines are in the run notes on the
frame-delay blanking.

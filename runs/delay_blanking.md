# Frame-delay vertical blanking

The frame-delay port must have rows 0..7 of the reference in its buffer before the next frame's
first pixel arrives. The read pass that brings them starts only once the controller has taken
the last word of the frame, and the copy into the buffer moves one word every 5 clk_proc cycles,
10 × ACT_W cycles in all. The need was derived in the frame delay notes (Vertical blanking) as
FRAME_LINES − ACT_H ≥ ⌈(8 × ACT_W + 209) / LINE_TOTAL⌉ − 3 lines, 4 at full size and 5 at
256 of 320 clocks. These runs check it from both sides.

The top-level testbench now times every pass at the port in clk_proc cycles from the frame's last
pixel: the first word taken, the rows ready and the next frame's first pixel. Outside a clk_mem
reset it fails on any frame start that finds the rows missing. With `delay_late` it instead
expects every start after a camera's first to be late and every flow to be 0x80.

Every run used the testbench of commit 40d53ac, whose one comment edit came after them, with
`python3 tb/top/run.py --jobs 3` or `--jobs 2` and six cameras in phase unless noted.

| Run | Geometry | Blanking | Result | First word | Rows ready | Gap to next frame | Spare |
|---|---|---|---|---|---|---|---|
| tb_in_phase | 256 of 320 | 16 lines | pass, 166 checks | 204 | 2,764 | 10,627 | 7,863 |
| tb_phases_spread | 256 of 320 | 16 lines | pass, 176 checks, phases spread | 68 | 2,628 | 10,626 | 7,999 |
| 320 clocks, 4 lines | 256 of 320 | 4 lines | pass, 166 checks | 204 | 2,764 | 2,947 | 183 |
| 320 clocks, 3 lines | 256 of 320 | 3 lines | pass with `delay_late`, 171 checks | 204 | late | 2,307 | late |
| tb_delay_blanking | 256 of 323 | 4 lines | pass, 166 checks, 164 s | 202 | 2,762 | 2,989 | 227 |
| extra_delay_late | 256 of 323 | 3 lines | pass, 171 checks, 159 s | 208 | late | 2,343 | late |
| fullsize_delay_blanking | 1024 of 1268 | 4 lines | pass, 90 checks, 1,080 s | 196 | 10,436 | 11,611 | 1,175 |

Figures are clk_proc cycles, the largest first word and rows ready and the smallest gap and
spare over all passes of the run (30 in the short runs, 18 in the full-size run of 3 frames).
The gap matches 2 × (FRAME_LINES − ACT_H) × LINE_TOTAL + 6 × LINE_TOTAL − 6 × ACT_W + 3 in every
run, and rows ready is the first word plus the 10 × ACT_W cycles of the copy (2,560 and 10,240).
The two runs at 320 clocks used the scenario files of the 323-clock rows with only the line
total changed, and they are not kept. The full-size run was
`python3 tb/top/run.py --jobs 1 fullsize_delay_blanking`.

At 3 lines every camera starts 5 of its 6 frames late. Each of those frames posts flow 0x80 on
every patch and raises MEM_ERROR, no fault is raised and the camera streams on:

```
PASS camera 0 rows 0..7 late at 5 of 6 frame starts, every start after the first
PASS set 3 camera 0 frame 2 flow (reference expected 0)
PASS MEM_ERROR raised only where expected
```

No frame with late rows carried a valid flow.

At 4 lines of 320 clocks the port has 183 cycles to spare in phase. The derivation adds 217
cycles to the in-phase figure for the worst case (five bursts ahead of both the last write and
the first read, a refresh and the capture FIFO), which is why the derived need at that geometry
is 5 lines. The test geometry of 323 clocks puts the derived need at exactly 4 lines. At full
size 4 lines leave 1,175 cycles in phase, well above the 217. With 3 lines the full-size gap
would be 9,075 cycles against the 10,436 needed, and that case was not run.

The full-size run had both SDRAMs at a load of 0.375 and no timing error, and its two sets were
exact at 51.08 sets per second:

```
tb_top: rows 0..7 of 18 passes: first word at most 196 and rows ready at most 10436 clk_proc cycles after the last pixel at the port, next frame at least 11611 cycles after it, 1175 cycles to spare
PASS tb_fullsize_delay_blanking: tb_top: 90 checks, 0 failures (9 s model, 1080 s total)
```

Both new checks were seen to fail on a bad input. Three lines at 323 clocks without `delay_late`
gave 78 failures, among them `FAIL camera 0 rows 0..7 in the buffer at every frame start (5
late)`, and 4 lines with `delay_late` gave 73, among them `FAIL camera 0 rows 0..7 late at 0 of
6 frame starts`.

After the comment edit the testbench was rebuilt and the default list was run with
`python3 tb/top/run.py --quiet --jobs 3`. All 35 scenarios passed with the new check in 39 min
43 s, tb_delay_blanking again with 227 cycles to spare in 111 s. The largest first word seen in
any scenario was 208 cycles, against the 421 allowed.

Not run: the worst case itself. The testbench cannot place five bursts ahead of both the last
write and the first read of one camera, so the 209 cycles added to the in-phase figure rest on
the controller's timing (39 clk_mem cycles per burst in one bank, 25 for a refresh) and are not
measured. Geometries between 320 and 323 clocks and the other ACT_W values were not run.

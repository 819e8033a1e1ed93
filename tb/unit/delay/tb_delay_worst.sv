// Frame-delay port on the SDRAM controller with its last write and first read queued behind other streams.
`timescale 1ns / 1ps

module tb_delay_worst #(
  parameter int ACT_W         = 256,
  parameter int ACT_H         = 160,
  parameter int LINE_TOTAL    = 320,
  parameter int DERIVED_LINES = 5         // the port's need by the formula of the frame delay notes
);

  localparam int CAM           = 2;       // the port is the controller's last stream
  localparam int TRIALS        = 6;
  localparam int FRAMES        = TRIALS + 1;
  localparam int LAST_ROWS     = 12;      // rows sent of the last frame
  localparam int CAPTURE_SLACK = 8;       // clk_proc cycles the capture FIFO may take off the gap
  localparam int WIDE_LINES    = DERIVED_LINES + 3;

  // Figures of the derivation (clk_mem cycles unless named otherwise)
  localparam int BURST_COST    = 39;
  localparam int REFRESH_COST  = 25;
  localparam int IN_PHASE_COST = 154;
  localparam int ADDED_PROC    = 209;     // clk_proc cycles added to the in-phase figure
  localparam int D_BUDGET      = 421 - CAPTURE_SLACK;

  localparam int REFRESH_TO_DUE = 1849;   // REF to refresh_due at the REFRESH_PERIOD of 1850
  localparam int REFRESH_STEP   = 1850;   // REF to REF on an idle controller

  typedef enum int {ALONE, IN_PHASE, WORST} pattern_t;
  pattern_t pattern    [TRIALS] = '{ALONE, IN_PHASE, WORST, WORST, WORST, WORST};
  bit       refresh_in [TRIALS] = '{0, 0, 0, 1, 1, 1};
  string    trial_name [TRIALS] = '{"alone", "in phase", "worst, no refresh", "worst with refresh",
                                    "worst at the measured need", "worst one line below"};
  int       blanking   [TRIALS];
  bit       expect_late[TRIALS];

  string bad = "";
  bit    debug = 0;

  // CLOCKS AND RESETS
  logic clk = 0, clk_mem = 0, clk_mem_fwd = 0;
  always #5.0 clk = ~clk;
  always #4.0 clk_mem = ~clk_mem;
  always @(clk_mem) clk_mem_fwd <= #4.0 clk_mem;

  logic rst = 1, rst_mem = 1;
  longint proc_cycle = 0, mem_cycle = 0;

  // clk_proc edge p is at 5 + 10 (p - 1) ns and clk_mem edge m at 4 + 8 (m - 1) ns
  function automatic real proc_time(longint p);
    return 5.0 + 10.0 * real'(p - 1);
  endfunction

  function automatic longint mem_edge_after(real t);
    return longint'($floor((t - 4.0) / 8.0)) + 2;
  endfunction

  // PORT
  logic        pix_valid = 0, pix_sof = 0, pix_eol = 0, pix_eof = 0;
  logic [7:0]  pix_data = 0;
  logic        tap_valid, tap_sof, tap_eol, tap_eof, tap_ref_valid, tap_ref_lost, overrun;
  logic [7:0]  tap_f, tap_f0, tap_f1, tap_f2, tap_f3, tap_f4;
  logic        port_ws_req, port_rs_req;
  logic [21:0] port_ws_addr, port_rs_addr;
  logic [31:0] port_ws_data, rs_data;

  logic [2:0]  ws_req, ws_take, rs_req, rs_ack, rs_valid;
  logic [65:0] ws_addr, rs_addr;
  logic [95:0] ws_data;

  ofs_frame_delay u_port (
    .clk(clk), .rst(rst), .cam_local(2'(CAM)), .act_w(11'(ACT_W)), .act_h(10'(ACT_H)),
    .pix_valid(pix_valid), .pix_sof(pix_sof), .pix_eol(pix_eol), .pix_eof(pix_eof), .pix_fresh(1'b0),
    .pix_data(pix_data),
    .tap_valid(tap_valid), .tap_sof(tap_sof), .tap_eol(tap_eol), .tap_eof(tap_eof), .tap_f(tap_f),
    .tap_f0(tap_f0), .tap_f1(tap_f1), .tap_f2(tap_f2), .tap_f3(tap_f3), .tap_f4(tap_f4),
    .tap_ref_valid(tap_ref_valid), .tap_ref_lost(tap_ref_lost), .overrun(overrun),
    .clk_mem(clk_mem), .rst_mem(rst_mem),
    .ws_req(port_ws_req), .ws_addr(port_ws_addr), .ws_take(ws_take[CAM]), .ws_data(port_ws_data),
    .rs_req(port_rs_req), .rs_addr(port_rs_addr), .rs_ack(rs_ack[CAM]), .rs_valid(rs_valid[CAM]),
    .rs_data(rs_data));

  // OTHER STREAMS AND CONTROLLER
  logic [1:0]  bench_ws_req = '0, bench_rs_req = '0;
  logic [21:0] bench_ws_addr [2], bench_rs_addr [2];
  logic [31:0] bench_ws_data [2];

  assign ws_req  = {port_ws_req, bench_ws_req};
  assign ws_addr = {port_ws_addr, bench_ws_addr[1], bench_ws_addr[0]};
  assign ws_data = {port_ws_data, bench_ws_data[1], bench_ws_data[0]};
  assign rs_req  = {port_rs_req, bench_rs_req};
  assign rs_addr = {port_rs_addr, bench_rs_addr[1], bench_rs_addr[0]};

  logic        mem_ready, refresh_late;
  logic [31:0] busy_count;
  wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [11:0] sd_a;
  wire  [3:0]  sd_dqm;
  wire  [31:0] sd_dq;

  ofs_sdram_ctrl #(.INIT_CYCLES(100)) u_ctrl (
    .clk(clk_mem), .clk_fwd(clk_mem_fwd), .rst(rst_mem), .rst_cold(rst_mem), .ready(mem_ready), .refresh_late(refresh_late),
    .ws_req(ws_req), .ws_addr(ws_addr), .ws_take(ws_take), .ws_data(ws_data),
    .rs_req(rs_req), .rs_addr(rs_addr), .rs_ack(rs_ack), .rs_valid(rs_valid), .rs_data(rs_data),
    .busy_count(busy_count),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm), .sd_dq(sd_dq));

  // Pad and board delays as in the top-level testbench
  tb_sdram #(.NAME("sdram"), .INIT_WAIT(100), .CLOCK_DELAY_NS(3.3), .INPUT_DELAY_NS(3.6),
             .OUTPUT_DELAY_NS(2.5)) u_sdram (
    .clk_pin(sd_clk), .cke_pin(sd_cke), .cs_n_pin(sd_cs_n), .ras_n_pin(sd_ras_n), .cas_n_pin(sd_cas_n),
    .we_n_pin(sd_we_n), .ba_pin(sd_ba), .a_pin(sd_a), .dqm_pin(sd_dqm), .dq(sd_dq));

  // CHECK ACCOUNTING
  int checks = 0, failures = 0;

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s", text);
    end else begin
      $display("PASS %s", text);
    end
  endfunction

  function automatic void fail(string text);
    checks++;
    failures++;
    if (failures <= 30) $display("FAIL %0t: %s", $time, text);
  endfunction

  // ======================================================================
  // PIXEL SOURCE
  // ======================================================================
  // Rows 0 to ACT_H-3 leave the filter one line period apart, and rows ACT_H-2 and ACT_H-1 follow
  // without blanking. The next frame's first pixel comes the documented gap after the last one,
  // less the capture FIFO's 8 cycles. Rows after the first are sent one cycle early so that the
  // self-timed rows keep a pixel every two cycles, which leaves the first and last pixel in place.
  localparam longint FRAME_SPAN = 2 * LINE_TOTAL * (ACT_H - 3) + 6 * ACT_W - 3;

  longint frame_first [FRAMES];
  longint frame_last  [FRAMES];
  bit     frame_planned [FRAMES];

  function automatic longint port_gap(int lines);
    return 2 * lines * LINE_TOTAL + 6 * LINE_TOTAL - 6 * ACT_W + 3;
  endfunction

  function automatic longint pixel_at(int n, int x, int y);
    if (y < ACT_H - 2) return frame_first[n] + 2 * LINE_TOTAL * y + 2 * x - (y > 0 ? 1 : 0);
    return frame_last[n] - 2 * (2 * ACT_W - 1 - ((y - (ACT_H - 2)) * ACT_W + x));
  endfunction

  function automatic logic [7:0] pixel(int n, int x, int y);
    logic [31:0] h;
    h = 32'(n) * 32'h9e37_79b1 ^ 32'(x) * 32'h85eb_ca6b ^ 32'(y) * 32'hc2b2_ae35;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    return h[23:16];
  endfunction

  int     drive_n = 0, drive_x = 0, drive_y = 0;
  longint drive_next = -1;
  bit     driving = 0;

  // PROC MONITOR
  int     eof_frame = -1;                   // trial whose pass is being timed
  longint eof_at [TRIALS], first_word [TRIALS], rows_ready [TRIALS], next_sof [TRIALS];
  int     late_starts [TRIALS];
  int     overruns [FRAMES];
  int     frame_in = -1;
  bit     was_prefetched = 0;

  always @(posedge clk) begin
    proc_cycle++;

    // timing at the port, sampled as the port registers its input
    if (pix_valid && pix_sof) begin
      frame_in++;
      if (frame_in > 0 && frame_in <= TRIALS) next_sof[frame_in - 1] = proc_cycle;
    end
    if (pix_valid && pix_eof && frame_in < TRIALS) begin
      eof_frame = frame_in;
      eof_at[frame_in] = proc_cycle;
      if (proc_cycle != frame_last[frame_in]) fail($sformatf("frame %0d last pixel at %0d, planned %0d",
                                                             frame_in, proc_cycle, frame_last[frame_in]));
    end
    if (eof_frame >= 0) begin
      if (u_port.pf_take && u_port.seeking && first_word[eof_frame] < 0) first_word[eof_frame] = proc_cycle;
      if (u_port.prefetched && !was_prefetched && rows_ready[eof_frame] < 0) rows_ready[eof_frame] = proc_cycle;
      if (u_port.prefetch_late) late_starts[eof_frame]++;
    end
    was_prefetched = u_port.prefetched;
    if (overrun && frame_in >= 0) overruns[frame_in]++;

    // next pixel
    pix_valid <= 1'b0;
    pix_sof   <= 1'b0;
    pix_eol   <= 1'b0;
    pix_eof   <= 1'b0;
    if (driving && drive_next == proc_cycle + 1) begin
      pix_valid <= 1'b1;
      pix_sof   <= drive_x == 0 && drive_y == 0;
      pix_eol   <= drive_x == ACT_W - 1;
      pix_eof   <= drive_x == ACT_W - 1 && drive_y == ACT_H - 1;
      pix_data  <= pixel(drive_n, drive_x, drive_y);
      if (drive_x < ACT_W - 1) begin
        drive_x++;
      end else begin
        drive_x = 0;
        drive_y++;
      end
      if (drive_y == ACT_H || (drive_n == FRAMES - 1 && drive_y == LAST_ROWS)) begin
        drive_n++;
        drive_x = 0;
        drive_y = 0;
        if (drive_n == FRAMES) begin
          driving = 0;
        end else begin
          frame_first[drive_n] = frame_last[drive_n - 1] + port_gap(blanking[drive_n - 1]) - CAPTURE_SLACK;
          frame_last[drive_n]  = frame_first[drive_n] + FRAME_SPAN;
          frame_planned[drive_n] = 1;
        end
      end
      if (driving) drive_next = pixel_at(drive_n, drive_x, drive_y);
    end
  end

  // ======================================================================
  // TAP MONITOR
  // ======================================================================
  int tx = 0, ty = 0, tframe = -1;
  bit expect_ref [FRAMES];
  int ref_seen [FRAMES], lost_seen [FRAMES], compared [FRAMES], tap_errors [FRAMES];

  function automatic int ref_at(int n, int x, int y);
    if (x >= 0 && x < ACT_W && y >= 0 && y < ACT_H) return int'(pixel(n - 1, x, y));
    return 0;
  endfunction

  always @(posedge clk) begin
    if (tap_valid) begin
      int expected [6];
      int got [6];
      if (tap_sof) begin
        tframe++;
        tx = 0;
        ty = 0;
        ref_seen[tframe] = tap_ref_valid;
        expect_ref[tframe] = tframe > 0 && rows_ready[tframe - 1] >= 0 && late_starts[tframe - 1] == 0;
      end
      if (tframe >= 0) begin
        if (tap_ref_lost) lost_seen[tframe] = 1;
        if (expect_ref[tframe]) begin
          // one call per statement, because Verilator 5.046 drops all but the first call of a pattern
          expected[0] = int'(pixel(tframe, tx, ty));
          expected[1] = ref_at(tframe, tx, ty);
          expected[2] = ref_at(tframe, tx + 8, ty);
          expected[3] = ref_at(tframe, tx - 8, ty);
          expected[4] = ref_at(tframe, tx, ty + 8);
          expected[5] = ref_at(tframe, tx, ty - 8);
          got = '{tap_f, tap_f0, tap_f1, tap_f2, tap_f3, tap_f4};
          for (int i = 0; i < 6; i++)
            if (got[i] != expected[i]) begin
              tap_errors[tframe]++;
              if (tap_errors[tframe] <= 3)
                $display("frame %0d (%0d,%0d) tap %0d = %0d, expected %0d", tframe, tx, ty, i, got[i], expected[i]);
            end
          compared[tframe]++;
        end
      end
      if (tap_eol) begin
        tx = 0;
        ty++;
      end else begin
        tx++;
      end
    end
  end

  // ======================================================================
  // CLK_MEM: EVENTS, OTHER STREAMS AND REFRESH STEERING
  // ======================================================================
  // Events seen at the controller boundary, as edge lists: first and 32nd take of a write
  // burst and the ack of a read, per controller stream.
  // Arrays of queues are avoided here, because Verilator 5.046 pushes into the wrong queue when
  // the index is a variable. Fixed rings with counts are used instead.
  localparam int EV_WSTART = 0, EV_WDONE = 3, EV_RACK = 6, EVENTS = 9, RING = 4096;
  longint event_at [EVENTS][RING];
  int     event_count [EVENTS];
  int     takes [3];

  // Trial records (clk_mem edges)
  longint w_elig [TRIALS], w_grant [TRIALS], w_start [TRIALS], w_done [TRIALS];
  longint r_elig [TRIALS], r_ack [TRIALS], r_read [TRIALS], r_data [TRIALS];
  logic [21:0] w_last_addr [TRIALS];
  int     window_refs [TRIALS];
  longint first_ref [TRIALS];
  longint c_predicted [TRIALS];
  string  grants_seen [TRIALS];

  typedef struct { longint at; int stream; bit write; } start_t;
  start_t starts [TRIALS][256];
  int     start_count [TRIALS];

  int mem_trial = -1;                       // trial of the port's last write, from its eof
  int eof_seen_mem = -1;

  // STREAM JOBS
  typedef struct {
    logic [21:0] addr;
    longint      earliest;
    int          event_index;    // -1 for none
    int          event_number;   // released only once this many such events have been seen
    int          offset;         // edges after that event
  } job_t;

  job_t   write_jobs [2][RING], read_jobs [2][RING];
  int     write_head [2], write_tail [2], read_head [2], read_tail [2];
  bit     w_busy [2], r_busy [2], w_take_q [2], r_ack_q [2];
  int     w_count [2];
  longint w_free_at [2], r_free_at [2];
  int     r_words [2], r_accepted [2];

  function automatic logic [21:0] address(int bank, int row, int column);
    return {bank[1:0], row[11:0], column[2:0], 5'd0};
  endfunction

  // Rows of cameras 0 and 1 lie at 0..383 and 384..767, so the other streams never touch the port's
  function automatic int row_of(int camera, int offset);
    return camera * 384 + offset;
  endfunction

  function automatic job_t job(int bank, int row, longint earliest, int event_index = -1, int event_number = 0,
                               int offset = 0);
    job_t j;
    j.addr = address(bank, row, 0);
    j.earliest = earliest;
    j.event_index = event_index;
    j.event_number = event_number;
    j.offset = offset;
    return j;
  endfunction

  function automatic bit job_ready(job_t j);
    if (mem_cycle < j.earliest) return 0;
    if (j.event_index < 0) return 1;
    if (event_count[j.event_index] < j.event_number) return 0;
    return mem_cycle >= event_at[j.event_index][(j.event_number - 1) % RING] + j.offset;
  endfunction

  function automatic void add_write(int stream, job_t j);
    write_jobs[stream][write_tail[stream] % RING] = j;
    write_tail[stream]++;
  endfunction

  function automatic void add_read(int stream, job_t j);
    read_jobs[stream][read_tail[stream] % RING] = j;
    read_tail[stream]++;
  endfunction

  function automatic void note_event(int e);
    event_at[e][event_count[e] % RING] = mem_cycle;
    event_count[e]++;
  endfunction

  // REFRESH STEERING
  // The controller refreshes 1,850 cycles after its last refresh unless a burst is under way. To
  // move a refresh into (or out of) a trial's window, the bench starts a burst of its own just
  // before a refresh falls due, which holds that refresh back by up to 65 cycles. The last due
  // before the window is moved to 20 cycles into it. Delays are applied as late as the remaining
  // dues allow, keeping 40 cycles for each, because the port's own bursts hold refreshes back as
  // well and nothing can bring a refresh forward.
  longint target_lo = -1;
  longint next_due = -1;
  int     steer_bursts = 0;
  longint last_ref = -1;
  bit     due_q = 0;
  int     due_errors = 0;

  task automatic steer(longint ref_edge);
    longint d, goal, needed, first_start;
    int dues, delay;
    next_due = ref_edge + REFRESH_TO_DUE;
    goal = target_lo + 20;
    if (target_lo < 0 || next_due >= goal) return;
    d = next_due;
    dues = 0;
    while (d + REFRESH_STEP < goal) begin
      d += REFRESH_STEP;
      dues++;
    end
    if (dues == 0) return;
    needed = goal - d;
    // A due just short of the goal would be pushed past the window by the port's bursts, so an
    // earlier one is moved a whole period instead while there are dues enough.
    if (dues >= 2 && needed < 40 * (dues - 1) && needed + REFRESH_STEP <= 60 * (dues - 1)) begin
      d -= REFRESH_STEP;
      dues--;
      needed += REFRESH_STEP;
    end
    delay = int'(needed - 40 * (dues - 1));
    if (delay > 65) delay = 65;
    if (delay < 3) return;
    // One write burst started 36 - delay cycles before the due holds the refresh back by about
    // delay. For more, a second burst in another bank follows it back to back.
    if (delay <= 33) begin
      add_write(0, job(1, row_of(0, 100), next_due - (36 - delay) - 9));
    end else begin
      first_start = next_due - (68 - delay);
      add_write(0, job(1, row_of(0, 100), first_start - 9));
      add_write(1, job(2, row_of(1, 100), first_start - 7));
    end
    steer_bursts++;
    if (debug) $display("%0d: steer, due %0d, last due before the window %0d (%0d dues), delay %0d for %0d",
                        mem_cycle, next_due, d, dues, delay, needed);
  endtask

  // CONSTRUCTIONS
  // c is the edge at which the port's last write burst becomes eligible at the arbiter.
  //
  // In phase, the other two cameras' final bursts in the same bank are just ahead of it: camera 0's
  // starts as the request arrives and camera 1's is granted next. Each camera asks for its first
  // read two edges after its 32nd take is seen, as the port does.
  //
  // Worst, camera 1's write (X) starts as the port's request arrives and camera 0's read (Y) is
  // granted next, so the pointer stands after Y and the port's write also waits for camera 1's read,
  // camera 0's write and camera 1's write, all five in the bank of the frame's last row. Camera 0's
  // next read (bank 0) is asked for 28 edges after the port's last burst starts, so that it is
  // granted alone and starts just as the port's read request arrives. The arbiter then picks camera
  // 0's write, because camera 1's read is held back and the port's request is not yet in the pick,
  // which moves the pointer to camera 1's write. The port's first read waits for that read, camera
  // 0's write, camera 1's write, camera 0's read and camera 1's read, all in bank 0. Either request
  // one edge later and the queue holds a single burst, which the bad input "construction" shows.
  int write_early = 8;                    // edges before c at which X is asked for
  int read_offset = 28;                   // edges after the port's last burst starts at which camera 0's read in bank 0 is asked for
  int refresh_at  = 20;                   // edges after c at which the window's refresh falls due
  int clock_phase = 0;                    // clk_proc cycles added to the first frame's start, 0 to 3

  task automatic construct(int k, longint c);
    int last_bank = (ACT_H - 1) % 4;
    case (pattern[k])
      IN_PHASE: begin
        add_write(0, job(last_bank, row_of(0, 39), c - 8));
        add_write(1, job(last_bank, row_of(1, 39), c - 5));
        add_read(0, job(0, row_of(0, 200), 0, EV_WDONE + 0, event_count[EV_WDONE + 0] + 1, 2));
        add_read(1, job(0, row_of(1, 200), 0, EV_WDONE + 1, event_count[EV_WDONE + 1] + 1, 2));
      end
      WORST: begin
        add_write(1, job(last_bank, row_of(1, 39), c - write_early));
        add_read(0, job(last_bank, row_of(0, 240), c - 5));
        add_read(1, job(last_bank, row_of(1, 240), c - 4));
        add_write(0, job(last_bank, row_of(0, 39), c - 4));
        add_write(1, job(last_bank, row_of(1, 41), 0));
        add_read(0, job(0, row_of(0, 200), 0, EV_WSTART + CAM, event_count[EV_WSTART + CAM] + 1, read_offset));
        add_write(0, job(0, row_of(0, 1), 0, EV_WSTART + CAM, event_count[EV_WSTART + CAM] + 1, read_offset + 2));
        add_write(1, job(0, row_of(1, 1), 0, EV_WSTART + CAM, event_count[EV_WSTART + CAM] + 1, read_offset + 2));
        add_read(0, job(0, row_of(0, 201), 0));
        add_read(1, job(0, row_of(1, 200), 0, EV_WSTART + 0, event_count[EV_WSTART + 0] + 2, 0));
        // mid-frame load of both cameras (a burst per stream every 320 cycles) during the copy
        for (int i = 0; i < (10 * ACT_W * 5 / 4) / 320 + 2; i++) begin
          int count = event_count[EV_RACK + CAM] + 1;
          add_write(0, job(i % 4, row_of(0, 120 + i / 4), 0, EV_RACK + CAM, count, 40 + 320 * i));
          add_write(1, job((i + 1) % 4, row_of(1, 120 + i / 4), 0, EV_RACK + CAM, count, 120 + 320 * i));
          add_read(0, job((i + 2) % 4, row_of(0, 160 + i / 4), 0, EV_RACK + CAM, count, 200 + 320 * i));
          add_read(1, job((i + 3) % 4, row_of(1, 160 + i / 4), 0, EV_RACK + CAM, count, 280 + 320 * i));
        end
      end
      default: ;
    endcase
  endtask

  // MEM PROCESS
  always @(posedge clk_mem) begin
    mem_cycle++;

    // controller events, sampled at the boundary once the controller is out of reset
    for (int s = 0; s < 3 && mem_ready; s++) begin
      if (ws_take[s]) begin
        if (takes[s] == 0) note_event(EV_WSTART + s);
        takes[s]++;
        if (takes[s] == 32) begin
          note_event(EV_WDONE + s);
          takes[s] = 0;
        end
      end
      if (rs_ack[s]) note_event(EV_RACK + s);
    end

    // trial of the port's last burst, from the eof seen in clk_proc
    if (eof_frame != eof_seen_mem) begin
      eof_seen_mem = eof_frame;
      mem_trial = eof_frame;
    end

    if (mem_trial >= 0) begin
      int k;
      k = mem_trial;
      if (w_elig[k] < 0 && u_ctrl.eligible[CAM]) w_elig[k] = mem_cycle;
      if (w_elig[k] >= 0 && w_grant[k] < 0 && u_ctrl.grant && u_ctrl.grant_index == 3'(CAM)) w_grant[k] = mem_cycle;
      if (w_grant[k] >= 0 && w_start[k] < 0 && ws_take[CAM]) begin
        w_start[k] = mem_cycle;
        w_last_addr[k] = port_ws_addr;
      end
      if (w_start[k] >= 0 && w_done[k] < 0 && takes[CAM] == 0 && ws_take[CAM]) w_done[k] = mem_cycle;
      if (w_done[k] >= 0 && r_elig[k] < 0 && u_ctrl.eligible[CAM + 3]) r_elig[k] = mem_cycle;
      if (r_elig[k] >= 0 && r_ack[k] < 0 && rs_ack[CAM]) r_ack[k] = mem_cycle;
      if (r_ack[k] >= 0 && r_read[k] < 0 && u_ctrl.cmd_a == 4'b0101 && u_ctrl.stream_a == 2'(CAM))
        r_read[k] = mem_cycle;
      if (r_ack[k] >= 0 && r_data[k] < 0 && rs_valid[CAM]) r_data[k] = mem_cycle;

      if (w_elig[k] >= 0 && r_read[k] < 0) begin
        if (u_ctrl.grant) grants_seen[k] = {grants_seen[k], $sformatf(" %s%0d",
                                            u_ctrl.grant_index < 3 ? "W" : "R", u_ctrl.grant_index % 3)};
      end
      if (r_read[k] < 0 && u_ctrl.start_burst)
        if (start_count[k] < 256) begin
          starts[k][start_count[k]].at = mem_cycle;
          starts[k][start_count[k]].stream = int'(u_ctrl.next_stream);
          starts[k][start_count[k]].write = u_ctrl.next_write;
          start_count[k]++;
        end
      if (u_ctrl.cmd_a == 4'b0001 && u_ctrl.ready && c_predicted[k] >= 0 &&
          mem_cycle >= c_predicted[k] - 40 && r_read[k] < 0) begin
        window_refs[k]++;
        if (first_ref[k] < 0) first_ref[k] = mem_cycle;
      end
    end

    // refresh: steering at every REF, and a check of the due that was predicted from it
    if (u_ctrl.cmd_a == 4'b0001 && u_ctrl.ready) begin
      last_ref = mem_cycle;
      steer(mem_cycle);
    end
    if (u_ctrl.refresh_due && !due_q && last_ref >= 0 && mem_cycle != last_ref + REFRESH_TO_DUE) begin
      due_errors++;
      if (due_errors <= 3) $display("refresh due at %0d, %0d after the REF at %0d", mem_cycle, mem_cycle - last_ref, last_ref);
    end
    due_q = u_ctrl.refresh_due;

    // other streams, with the port's register timing: a take or ack is seen a cycle after it is
    // driven, the request drops in the next cycle and a new one is shown a cycle later
    for (int s = 0; s < 2; s++) begin
      if (w_take_q[s]) begin
        if (!w_busy[s]) fail($sformatf("stream %0d taken without a burst", s));
        bench_ws_data[s] <= $urandom;
        w_count[s]++;
        if (w_count[s] == 32) begin
          bench_ws_req[s] <= 1'b0;
          w_busy[s] = 0;
          w_free_at[s] = mem_cycle + 1;
        end
      end else if (!w_busy[s] && write_head[s] != write_tail[s] && mem_cycle >= w_free_at[s] &&
                   job_ready(write_jobs[s][write_head[s] % RING])) begin
        bench_ws_req[s]  <= 1'b1;
        bench_ws_addr[s] <= write_jobs[s][write_head[s] % RING].addr;
        if (debug) $display("%0d: W%0d released %h", mem_cycle, s, write_jobs[s][write_head[s] % RING].addr);
        write_head[s]++;
        w_busy[s] = 1;
        w_count[s] = 0;
      end
      w_take_q[s] = ws_take[s];

      if (r_ack_q[s]) begin
        if (!r_busy[s]) fail($sformatf("read stream %0d acknowledged without a request", s));
        bench_rs_req[s] <= 1'b0;
        r_busy[s] = 0;
        r_accepted[s]++;
        r_free_at[s] = mem_cycle + 1;
      end else if (!r_busy[s] && read_head[s] != read_tail[s] && mem_cycle >= r_free_at[s] &&
                   job_ready(read_jobs[s][read_head[s] % RING])) begin
        bench_rs_req[s]  <= 1'b1;
        bench_rs_addr[s] <= read_jobs[s][read_head[s] % RING].addr;
        if (debug) $display("%0d: R%0d released %h", mem_cycle, s, read_jobs[s][read_head[s] % RING].addr);
        read_head[s]++;
        r_busy[s] = 1;
      end
      r_ack_q[s] = rs_ack[s];
      if (rs_valid[s]) r_words[s]++;
    end
  end

  // ======================================================================
  // SEQUENCE
  // ======================================================================
  longint delta_edges = 12;                 // last pixel to the port's write request at the arbiter
  int     need_lines = -1;
  int     derived = DERIVED_LINES;
  int     added_budget = ADDED_PROC;

  int     ahead_w [TRIALS], ahead_r [TRIALS];
  bit     in_time [TRIALS];

  // The construction is placed from the predicted edge of the port's request. The refresh is
  // steered to fall due while the write waits, or well after the first read.
  task automatic set_target(int k);
    longint c;
    wait (frame_planned[k]);
    c = mem_edge_after(proc_time(frame_last[k])) + delta_edges;
    c_predicted[k] = c;
    target_lo = refresh_in[k] ? c + refresh_at - 20 : c + 700;
  endtask

  function automatic string timeliness(bit ok);
    if (ok) return "in time";
    return "late";
  endfunction

  function automatic int bursts_ahead(int k, longint from, longint stop);
    int n = 0;
    for (int i = 0; i < start_count[k]; i++)
      if (starts[k][i].at >= from - 38 && starts[k][i].at < stop && starts[k][i].stream != CAM) n++;
    return n;
  endfunction

  // start of the first burst of another stream that was ahead of a request, from the request
  function automatic longint first_ahead(int k, longint from, longint stop);
    for (int i = 0; i < start_count[k]; i++)
      if (starts[k][i].at >= from - 38 && starts[k][i].at < stop && starts[k][i].stream != CAM)
        return starts[k][i].at - from;
    return 0;
  endfunction

  function automatic string stream_list(int k, longint from, longint stop);
    string s = "";
    for (int i = 0; i < start_count[k]; i++)
      if (starts[k][i].at >= from - 38 && starts[k][i].at < stop && starts[k][i].stream != CAM)
        s = {s, $sformatf(" %s%0d", starts[k][i].write ? "W" : "R", starts[k][i].stream)};
    return s;
  endfunction

  initial begin
    // knobs for exploring the construction, and the bad inputs
    debug = $test$plusargs("debug");
    void'($value$plusargs("write_early=%d", write_early));
    void'($value$plusargs("read_offset=%d", read_offset));
    void'($value$plusargs("refresh_at=%d", refresh_at));
    void'($value$plusargs("clock_phase=%d", clock_phase));
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (bad == "construction") write_early = 7;
    if (bad == "derived") derived = DERIVED_LINES - 2;
    if (bad == "budget") added_budget = ADDED_PROC - 40;

    for (int k = 0; k < TRIALS; k++) begin
      blanking[k] = WIDE_LINES;
      w_elig[k] = -1; w_grant[k] = -1; w_start[k] = -1; w_done[k] = -1;
      r_elig[k] = -1; r_ack[k] = -1; r_read[k] = -1; r_data[k] = -1;
      first_word[k] = -1; rows_ready[k] = -1; next_sof[k] = -1; eof_at[k] = -1;
      c_predicted[k] = -1; first_ref[k] = -1; grants_seen[k] = "";
      expect_late[k] = k == TRIALS - 1;
    end
    for (int s = 0; s < 2; s++) begin
      w_free_at[s] = 0;
      r_free_at[s] = 0;
      bench_ws_addr[s] = '0;
      bench_rs_addr[s] = '0;
      bench_ws_data[s] = '0;
    end

    repeat (10) @(posedge clk);
    rst <= 0;
    @(posedge clk_mem);
    rst_mem <= 0;
    wait (mem_ready);
    repeat (100) @(posedge clk);

    // Frames start four clk_proc cycles apart, where the two clocks repeat their phase, so every
    // trial meets the port with the phase of the calibration.
    frame_first[0] = ((proc_cycle + 20) / 4) * 4 + 1 + clock_phase;
    frame_last[0]  = frame_first[0] + FRAME_SPAN;
    frame_planned[0] = 1;
    drive_next = frame_first[0];
    driving = 1;

    set_target(0);
    for (int k = 0; k < TRIALS; k++) begin
      wait (mem_cycle >= c_predicted[k] - 100);
      construct(k, c_predicted[k]);

      // the next trial's refresh is steered from the end of this trial's window
      wait (r_data[k] >= 0 && mem_cycle >= r_data[k] + 600);
      if (k == 0) delta_edges = w_elig[0] - mem_edge_after(proc_time(eof_at[0]));
      if (k + 1 < TRIALS) set_target(k + 1);
      else                target_lo = -1;

      wait (next_sof[k] >= 0 && (rows_ready[k] >= 0 || late_starts[k] > 0));
      repeat (200) @(posedge clk);

      in_time[k] = rows_ready[k] >= 0 && rows_ready[k] < next_sof[k] && late_starts[k] == 0;
      ahead_w[k] = bursts_ahead(k, w_elig[k], w_start[k]);
      ahead_r[k] = bursts_ahead(k, r_elig[k], r_read[k]);

      $display("trial %0d, %s, %0d lines: last write eligible %0d edges after the last pixel (%0d predicted), waited %0d clk_mem behind %0d bursts (%s ), first read waited %0d behind %0d (%s ), data %0d after its request, refreshes in the window %0d%s",
               k, trial_name[k], blanking[k], w_elig[k] - mem_edge_after(proc_time(eof_at[k])),
               c_predicted[k] - mem_edge_after(proc_time(eof_at[k])), w_start[k] - w_elig[k], ahead_w[k],
               stream_list(k, w_elig[k], w_start[k]), r_read[k] - r_elig[k], ahead_r[k],
               stream_list(k, r_elig[k], r_read[k]), r_data[k] - r_elig[k], window_refs[k],
               window_refs[k] > 0 ? $sformatf(" (REF %0d edges after the request)", first_ref[k] - w_elig[k]) : "");
      $display("trial %0d: grants%s; the first burst ahead started %0d edges after the write request and %0d after the read request",
               k, grants_seen[k], first_ahead(k, w_elig[k], w_start[k]), first_ahead(k, r_elig[k], r_read[k]));
      $display("trial %0d: first word %0d, rows ready %0s, next frame %0d, spare %0s clk_proc cycles after the last pixel: %s",
               k, first_word[k] - eof_at[k], rows_ready[k] >= 0 ? $sformatf("%0d", rows_ready[k] - eof_at[k]) : "never",
               next_sof[k] - eof_at[k],
               rows_ready[k] >= 0 ? $sformatf("%0d", next_sof[k] - rows_ready[k]) : "-",
               timeliness(in_time[k]));

      if (k == 3) begin
        // smallest blanking at which the rows of this pass would have been in time
        longint ready;
        ready = rows_ready[3] - eof_at[3];
        need_lines = 0;
        while (port_gap(need_lines) - CAPTURE_SLACK <= ready + 1) need_lines++;
        blanking[4] = bad == "blanking" ? need_lines - 1 : need_lines;
        blanking[5] = need_lines - 1;
      end
    end

    wait (!driving);
    repeat (2000) @(posedge clk);
    finish_checks();
  end

  // ======================================================================
  // CHECKS
  // ======================================================================
  task automatic finish_checks();
    longint d_alone, d_phase, d_worst, d_worst_refresh;
    longint w_alone, w_phase, w_worst, r_alone, r_phase, r_worst;
    int added, refresh_cost;

    $display("");
    u_sdram.report();
    check(u_sdram.errors == 0, "SDRAM timing rules");
    check(!refresh_late, "no refresh late");
    check(due_errors == 0, "every refresh fell due 1849 cycles after the one before");
    $display("steering bursts: %0d", steer_bursts);

    // constructions
    for (int k = 0; k < TRIALS; k++) begin
      int want = pattern[k] == WORST ? 5 : (pattern[k] == IN_PHASE ? 2 : 0);
      check(w_last_addr[k][7:5] == 3'(ACT_W / 128 - 1) && w_last_addr[k][21:20] == 2'((ACT_H - 1) % 4),
            $sformatf("trial %0d: the timed write is the frame's last burst (address %h)", k, w_last_addr[k]));
      if (k > 0)
        check(w_elig[k] == c_predicted[k], $sformatf("trial %0d: the port's last write eligible at the predicted edge (%0d off)",
                                                     k, w_elig[k] - c_predicted[k]));
      check(ahead_w[k] == want, $sformatf("trial %0d: %0d bursts of other streams ahead of the last write, %0d constructed",
                                          k, ahead_w[k], want));
      check(ahead_r[k] == want, $sformatf("trial %0d: %0d bursts of other streams ahead of the first read, %0d constructed",
                                          k, ahead_r[k], want));
      check((window_refs[k] > 0) == refresh_in[k], $sformatf("trial %0d: %0d refreshes in the window, %0s wanted", k,
                                                             window_refs[k], refresh_in[k] ? "one" : "no"));
      check(in_time[k] == !expect_late[k], $sformatf("trial %0d at %0d lines: rows 0..7 %s, %s expected", k, blanking[k],
                                                     timeliness(in_time[k]), timeliness(!expect_late[k])));
      check(late_starts[k] == (expect_late[k] ? 1 : 0), $sformatf("trial %0d: %0d late frame starts", k, late_starts[k]));
    end

    // frames at the port
    for (int n = 0; n < FRAMES; n++) begin
      int want_overruns = n > 0 && !expect_ref[n] ? 1 : 0;
      if (expect_ref[n])
        check(ref_seen[n] == 1 && !lost_seen[n] && tap_errors[n] == 0 && compared[n] == ACT_W * (n == FRAMES - 1 ? LAST_ROWS : ACT_H),
              $sformatf("frame %0d: valid reference, %0d taps compared, %0d wrong", n, compared[n], tap_errors[n]));
      else
        check(ref_seen[n] == 0, $sformatf("frame %0d: reference flagged invalid", n));
      check(overruns[n] == want_overruns, $sformatf("frame %0d: %0d overrun pulses", n, overruns[n]));
    end

    for (int s = 0; s < 2; s++)
      check(r_words[s] == 32 * r_accepted[s], $sformatf("read stream %0d: %0d words for %0d accepted requests", s,
                                                        r_words[s], r_accepted[s]));

    // figures against the derivation
    d_alone = first_word[0] - eof_at[0];
    d_phase = first_word[1] - eof_at[1];
    d_worst = first_word[2] - eof_at[2];
    d_worst_refresh = first_word[3] - eof_at[3];
    w_alone = w_start[0] - w_elig[0];
    w_phase = w_start[1] - w_elig[1];
    w_worst = w_start[2] - w_elig[2];
    r_alone = r_read[0] - r_elig[0];
    r_phase = r_read[1] - r_elig[1];
    r_worst = r_read[2] - r_elig[2];
    refresh_cost = int'((r_read[3] - w_elig[3]) - (r_read[2] - w_elig[2]));
    added = int'(d_worst_refresh - d_phase);

    $display("");
    $display("term                                  derived  measured (clk_mem cycles)");
    $display("last write, in-phase queue            %7d  %8d", 2 * BURST_COST, w_phase - w_alone);
    $display("last write, five bursts ahead         %7d  %8d", 5 * BURST_COST, w_worst - w_alone);
    $display("first read, in-phase queue            %7d  %8d", IN_PHASE_COST - 2 * BURST_COST, r_phase - r_alone);
    $display("first read, five bursts ahead         %7d  %8d", 5 * BURST_COST, r_worst - r_alone);
    $display("refresh                               %7d  %8d", REFRESH_COST, refresh_cost);
    $display("worst over in phase                   %7d  %8d",
             10 * BURST_COST + REFRESH_COST - IN_PHASE_COST,
             (r_read[3] - w_elig[3]) - (r_read[1] - w_elig[1]));
    $display("");
    $display("first word after the last pixel (clk_proc): alone %0d, in phase %0d, worst %0d, worst with refresh %0d",
             d_alone, d_phase, d_worst, d_worst_refresh);
    $display("worst with refresh over in phase: %0d clk_proc cycles, derived %0d", added, ADDED_PROC);
    $display("rows ready, worst with refresh: %0d clk_proc cycles, copy %0d", rows_ready[3] - eof_at[3],
             rows_ready[3] - first_word[3]);
    $display("blanking needed: %0d lines measured, %0d derived", need_lines, DERIVED_LINES);

    check(d_worst_refresh <= D_BUDGET, $sformatf("first word at most %0d clk_proc cycles after the last pixel (%0d)",
                                                 D_BUDGET, d_worst_refresh));
    check(added <= added_budget, $sformatf("worst case adds at most %0d clk_proc cycles to the in-phase figure (%0d)",
                                           added_budget, added));
    check(rows_ready[3] - first_word[3] <= 10 * ACT_W + 4,
          $sformatf("copy of rows 0..7 at one word in 5 cycles under load (%0d cycles)", rows_ready[3] - first_word[3]));
    check(need_lines > 0 && need_lines <= derived, $sformatf("measured need of %0d lines within the derived %0d",
                                                             need_lines, derived));

    $display("SUMMARY tb_delay_worst: %0dx%0d of %0d clocks, need %0d lines, %0d checks, %0d failures: %s",
             ACT_W, ACT_H, LINE_TOTAL, need_lines, checks, failures, failures == 0 ? "PASS" : "FAIL");
    if (failures != 0) $fatal(1);
    $finish;
  endtask

  // time-out
  initial begin
    #(real'(FRAMES + 2) * real'(2 * LINE_TOTAL * (ACT_H + WIDE_LINES)) * 10.0 + 2.0e6);
    $display("SUMMARY tb_delay_worst: time-out after %0d checks, %0d failures: FAIL", checks, failures);
    $fatal(1);
  end

endmodule

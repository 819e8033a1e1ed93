// Capture testbench with a camera model, pixel-clock phase wander and injected timing faults.
`timescale 1ns / 1ps

module tb_capture;

  localparam int ACT_W       = 256;
  localparam int ACT_H       = 160;
  localparam int LINE_TOTAL  = 320;
  localparam int FRAME_LINES = 176;
  localparam int LV_START    = 24;   // clock of the line-valid rise within a line period
  localparam real LINE_NS    = LINE_TOTAL * 20.0;

  // FAULT KINDS
  localparam int NONE       = 0;
  localparam int DROP       = 1;   // line-valid missing for one line
  localparam int EXTRA      = 2;   // one more line after the last, frame valid still high
  localparam int SHORT      = 3;   // line one pixel short
  localparam int LONG       = 4;   // line one pixel long
  localparam int HIDDEN_FV  = 5;   // frame valid stays high over the frame boundary
  localparam int OUTSIDE    = 6;   // line-valid pulse in vertical blanking
  localparam int LATE       = 7;   // line-valid rise one clock late
  localparam int FIRST_DROP = 8;   // first line of the frame missing
  localparam int EARLY_FV   = 9;   // frame-valid rise one line early
  localparam int STOP       = 10;  // pixel clock stopped for 3 us
  localparam int BLANKING   = 11;  // the filter reports a frame start inside its self-timed rows
  localparam int EARLY      = 12;  // line-valid rise one clock early
  localparam int FIRST_EARLY = 13;  // first line of the frame one clock early
  localparam int FV_WITH_LV = 14;  // frame valid rises with line valid in vertical blanking
  localparam int KINDS      = 15;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;
  logic rst_pix = 1'b1;
  logic run = 1'b0;
  logic [9:0] pix_d = '0;
  logic pix_fv = 1'b0;
  logic pix_lv = 1'b0;

  logic       out_valid, out_sof, out_eol, out_eof, out_fresh;
  logic [9:0] out_data;
  logic       fault, frame_good, pclk_alive;
  logic [3:0] fault_code;
  logic       blanking_short = 1'b0;

  ofs_capture u_dut (
    .clk_pix(pclk), .rst_pix(rst_pix), .pix_d(pix_d), .pix_fv(pix_fv), .pix_lv(pix_lv),
    .clk(clk), .rst(rst),
    .act_w(11'(ACT_W)), .act_h(10'(ACT_H)), .line_total(11'(LINE_TOTAL)),
    .frame_lines(10'(FRAME_LINES)), .run(run), .blanking_short(blanking_short),
    .out_valid(out_valid), .out_data(out_data), .out_sof(out_sof), .out_eol(out_eol),
    .out_eof(out_eof), .out_fresh(out_fresh),
    .fault(fault), .fault_code(fault_code), .frame_good(frame_good), .pclk_alive(pclk_alive)
  );

  // CLOCKS
  // The pixel clock period moves by up to 0.5 ns per cycle with its phase kept within 3 ns.
  bit  clock_stop = 1'b0;
  real stop_ns = 3000.0;
  real phase = 0.0;

  always #5 clk = ~clk;

  initial begin
    real step;
    forever begin
      step = (real'($urandom % 21) - 10.0) * 0.05;
      if (phase + step > 3.0 || phase + step < -3.0) step = -step;
      phase += step;
      #(10.0 + step / 2.0) pclk = 1'b1;
      #(10.0 + step / 2.0) pclk = 1'b0;
      if (clock_stop) begin
        #(stop_ns);
        clock_stop = 1'b0;
      end
    end
  end

  // SCOREBOARD
  // The camera queues every pixel that must be delivered; nothing after a fault point is queued.
  localparam int QUEUE = 1 << 20;
  logic [12:0] queue [QUEUE];
  int  queue_head = 0, queue_tail = 0;
  int  errors = 0, pixels_checked = 0, goods_expected = 0, goods_seen = 0, faults_seen = 0;
  int  expected_code = 0, fault_pending = 0;
  real fault_time = 0.0, latency_max = 0.0;
  bit  fresh_expected = 1'b1;
  int  last_valid_cycle = -10, cycle = 0;
  int  eofs_seen = 0;
  string bad = "";
  int  spacing_min = 2;
  real latency_bound = LINE_NS;

  function automatic int pixel_value(input int frame, input int x, input int y);
    return (frame * 97 + x * 13 + y * 29 + ((x * y) >> 3)) & 1023;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // Outputs are checked from the second clock on, once the synchronous reset has acted.
  always @(posedge clk) if (cycle > 1) begin
    if (rst && (out_valid || fault || frame_good))
      fail("output during reset");
    if (out_valid) begin
      if (cycle - last_valid_cycle < spacing_min) fail("strobes less than two cycles apart");
      last_valid_cycle = cycle;
      if (queue_head == queue_tail) begin
        fail($sformatf("pixel %03x delivered that was never queued", out_data));
      end else begin
        logic [12:0] want;
        want = queue[queue_head % QUEUE];
        queue_head++;
        pixels_checked++;
        if ({out_sof, out_eol, out_eof, out_data} != want)
          fail($sformatf("pixel got sof %b eol %b eof %b %03x, expected sof %b eol %b eof %b %03x",
                         out_sof, out_eol, out_eof, out_data, want[12], want[11], want[10], want[9:0]));
        if (out_sof) begin
          if (out_fresh != fresh_expected) fail($sformatf("fresh %b at sof", out_fresh));
          fresh_expected = 1'b0;
        end
        if (out_eof) eofs_seen++;
      end
    end
    if (frame_good) begin
      goods_seen++;
      if (goods_seen > eofs_seen) fail("frame_good before the frame's last pixel");
    end
    if (fault) begin
      faults_seen++;
      if (fault_pending == 0) begin
        fail($sformatf("unexpected fault code %0d", fault_code));
      end else begin
        if (int'(fault_code) != expected_code)
          fail($sformatf("fault code %0d, expected %0d", fault_code, expected_code));
        $display("fault code %0d seen %0.0f ns after its point", fault_code, $realtime - fault_time);
        if ($realtime - fault_time > latency_max) latency_max = $realtime - fault_time;
        if ($realtime - fault_time > latency_bound)
          fail($sformatf("fault seen %0.0f ns after its point", $realtime - fault_time));
        fault_pending = 0;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // FIFO AFTER A FAULT
  // Reads halt before a pixel written at the fault point could reach the output, so the level
  // at the FIFO's read side is checked instead. It must equal the queued pixels not yet delivered.
  int fifo_checks = 0;

  task automatic check_fifo_level(input int code);
    int held, waiting;
    held    = int'(u_dut.rd_level);
    waiting = queue_tail - queue_head + ((bad == "held") ? 1 : 0);
    if (held != waiting)
      fail($sformatf("FIFO holds %0d pixels after fault code %0d, expected %0d", held, code, waiting));
    $display("fault code %0d leaves %0d pixels in the FIFO", code, held);
    fifo_checks++;
  endtask

  // FILTER REPORT
  // One clk-domain pulse, as the filter gives it
  bit blanking_pending = 1'b0;

  always @(posedge clk) begin
    blanking_short <= blanking_pending;
    blanking_pending = 1'b0;
  end

  // CAMERA
  int  frame = 0, line = 0, position = 0;
  bit  capture_expected = 1'b0, armed = 1'b0, corrupt = 1'b0;
  int  fault_kind = NONE, fault_line = 0;
  bit  hide_next_rise = 1'b0;

  function automatic int fault_code_of(input int kind);
    case (kind)
      DROP, LATE, FIRST_DROP, EARLY, FIRST_EARLY: return 1;
      SHORT, LONG:                                return 2;
      EXTRA:                                      return 3;
      HIDDEN_FV, EARLY_FV, FV_WITH_LV:            return 4;
      OUTSIDE:                                    return 5;
      STOP:                                       return 7;
      BLANKING:                                   return 8;
      default:                                    return 0;
    endcase
  endfunction

  task automatic mark_fault();
    if (!corrupt && capture_expected) begin
      corrupt       = 1'b1;
      fault_time    = $realtime;
      expected_code = fault_code_of(fault_kind);
      fault_pending = (bad == "silent" && fault_kind == DROP) ? 0 : 1;
      if (bad == "code" && fault_kind == DROP) expected_code++;
    end
  endtask

  // One pixel clock of the camera, driven on the falling edge.
  task automatic camera_clock(input bit fv, input bit lv, input int x, input int y, input bit last_of_line);
    @(negedge pclk);
    pix_fv <= fv;
    pix_lv <= lv;
    pix_d  <= lv ? 10'(pixel_value(frame, x, y)) : 10'($urandom);
    if (bad == "early" && fault_kind == SHORT && y == fault_line && x == ACT_W - 2) corrupt = 1'b1;
    if (lv && capture_expected && !corrupt && x < ACT_W && y < ACT_H) begin
      queue[queue_tail % QUEUE] = {x == 0 && y == 0, last_of_line, last_of_line && y == ACT_H - 1,
                                   10'(pixel_value(frame, x, y))};
      if (bad == "pixel" && queue_tail == 1000) queue[queue_tail % QUEUE][0] ^= 1'b1;
      if (bad == "marker" && queue_tail == 300) queue[queue_tail % QUEUE][11] ^= 1'b1;
      queue_tail++;
    end
  endtask

  task automatic camera_frame();
    int  lines_in_frame, fv_first, fv_last;
    bit  fv, lv;
    int  x, y, lv_start, width;
    fv_first = 0;
    fv_last  = ACT_H + 1;
    lines_in_frame = FRAME_LINES;
    for (line = 0; line < lines_in_frame; line++) begin
      for (position = 0; position < LINE_TOTAL; position++) begin
        // frame valid covers lines 0 .. ACT_H+1, line valid lines 1 .. ACT_H
        fv = (line >= fv_first && line <= fv_last) || hide_next_rise;
        if (line == 0 && position == 0) begin
          if (hide_next_rise) begin
            hide_next_rise = 1'b0;
            mark_fault();
          end
          if (armed) begin
            capture_expected = 1'b1;
            armed = 1'b0;
          end
        end
        y        = line - 1;
        lv_start = LV_START;
        width    = ACT_W;
        if (fault_kind == LATE && y == fault_line) lv_start = LV_START + 1;
        if ((fault_kind == EARLY && y == fault_line) || (fault_kind == FIRST_EARLY && y == 0))
          lv_start = LV_START - 1;
        if (fault_kind == SHORT && y == fault_line) width = ACT_W - 1;
        if (fault_kind == LONG && y == fault_line) width = ACT_W + 1;
        x  = position - lv_start;
        lv = (y >= 0 && y < ACT_H) && x >= 0 && x < width;
        if ((fault_kind == DROP && y == fault_line) || (fault_kind == FIRST_DROP && y == 0)) begin
          if (position == LV_START) mark_fault();
          lv = 1'b0;
        end
        if (fault_kind == LATE && y == fault_line && position == LV_START) mark_fault();
        if (lv_start == LV_START - 1 && x == 0) mark_fault();
        if (fault_kind == SHORT && y == fault_line && x == width) mark_fault();
        if (fault_kind == LONG && y == fault_line && x == ACT_W) mark_fault();
        if (fault_kind == EXTRA && line == ACT_H + 1) begin
          lv = x >= 0 && x < ACT_W;
          if (x == 0) mark_fault();
        end
        if (fault_kind == OUTSIDE && line == ACT_H + 5) begin
          lv = x >= 0 && x < 8;
          if (x == 0) mark_fault();
        end
        if (fault_kind == STOP && y == fault_line && x == 100) begin
          mark_fault();
          clock_stop = 1'b1;
        end
        if (fault_kind == BLANKING && y == fault_line && x == 100) begin
          mark_fault();
          blanking_pending = 1'b1;
        end
        if (fault_kind == FV_WITH_LV && line == FRAME_LINES - 1) begin
          fv = x >= 0;
          lv = x >= 0 && x < 8;
          if (x == 0) mark_fault();
        end
        if (fault_kind == EARLY_FV && line == FRAME_LINES - 1) begin
          fv = 1'b1;
          if (position == 0) mark_fault();
        end
        if (fault_kind == HIDDEN_FV && line > fv_last) begin
          fv = 1'b1;
          hide_next_rise = 1'b1;
        end
        camera_clock(fv, lv, x, y, x == ACT_W - 1);
        if (line == fv_last + 1 && position == 0 && !fv && capture_expected && !corrupt) goods_expected++;
      end
    end
    frame++;
  endtask

  // CHAIN RESET
  task automatic chain_reset();
    @(posedge clk);
    rst     <= 1'b1;
    rst_pix <= 1'b1;
    capture_expected = 1'b0;
    repeat (30) @(posedge clk);
    // the queue drops whatever the reset flushed
    queue_head = queue_tail;
    @(posedge pclk);
    rst_pix <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    corrupt        = 1'b0;
    fresh_expected = (bad != "fresh");
    armed          = 1'b1;
  endtask

  // SCHEDULE
  int kinds_run = 0;

  initial begin
    int plan [KINDS];
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (bad == "spacing") spacing_min = 3;
    if (bad == "latency") latency_bound = 100.0;
    plan = '{NONE, DROP, EXTRA, SHORT, LONG, HIDDEN_FV, OUTSIDE, LATE, FIRST_DROP, EARLY_FV, STOP, BLANKING,
             EARLY, FIRST_EARLY, FV_WITH_LV};

    fork
      forever camera_frame();
    join_none

    // release the reset in the middle of frame 0 with run clear, then set run in the middle
    // of frame 1, so that capture starts with frame 2
    wait (frame == 0 && line == 50);
    chain_reset();
    armed = 1'b0;
    wait (frame == 1 && line == 80);
    run   = 1'b1;
    armed = 1'b1;
    wait (frame == 4);

    for (int k = 1; k < KINDS; k++) begin
      // a clean frame after each reset, then the faulty one
      fault_kind = NONE;
      wait (line == 0);
      wait (line == 1);
      wait (line == 0);
      fault_kind = plan[k];
      fault_line = (plan[k] == STOP) ? 77 : 40 + 9 * k;
      wait (line == 1);
      wait (fault_pending == 0 && corrupt);
      fault_kind = NONE;

      // A stopped clock and short blanking are seen in clk_proc, and the write side runs on.
      if (fault_code_of(plan[k]) < 7) begin
        repeat (40) @(posedge clk);
        check_fifo_level(fault_code_of(plan[k]));
      end

      if (line > ACT_H + 2) wait (line == 2);
      wait (line == ACT_H + 4);
      if (plan[k] == HIDDEN_FV || plan[k] == EARLY_FV || plan[k] == FV_WITH_LV) wait (line == ACT_H + 8);
      repeat (600) @(posedge pclk);
      chain_reset();
      kinds_run++;
    end
    // A fault flag left in the pixel domain must not be reported after a chain reset taken
    // while the pixel clock is stopped; the stopped clock is reported instead.
    fault_kind = NONE;
    wait (line == 0);
    wait (line == 1);
    wait (line == 0);
    fault_kind = DROP;
    fault_line = 30;
    wait (line == 1);
    wait (fault_pending == 0 && corrupt);
    fault_kind = NONE;
    stop_ns    = 12000.0;
    clock_stop = 1'b1;
    @(negedge pclk);
    #100;
    rst     <= 1'b1;
    rst_pix <= 1'b1;
    capture_expected = 1'b0;
    #1000;
    queue_head = queue_tail;
    rst <= 1'b0;
    fault_time    = $realtime;
    expected_code = 7;
    fault_pending = 1;
    wait (!clock_stop);
    @(posedge pclk);
    rst_pix <= 1'b0;
    stop_ns = 3000.0;
    wait (line == ACT_H + 4);
    chain_reset();

    fault_kind = NONE;
    wait (line == 0);
    wait (line == 1);
    wait (line == 0);
    wait (line == 1);
    wait (line == 0);
    wait (line == ACT_H + 5);
    repeat (200) @(posedge clk);

    if (bad == "goods") goods_expected++;
    if (faults_seen != KINDS + 1) fail($sformatf("%0d faults seen, %0d injected", faults_seen, KINDS + 1));
    if (goods_seen != goods_expected) fail($sformatf("%0d good frames reported, %0d expected", goods_seen, goods_expected));
    if (pixels_checked < 10 * ACT_W * ACT_H) fail($sformatf("only %0d pixels delivered", pixels_checked));
    if (!pclk_alive) fail("pixel clock reported dead");
    if (errors == 0)
      $display("PASS tb_capture: %0d pixels, %0d good frames, %0d faults, FIFO checked after %0d, worst fault latency %0.0f ns",
               pixels_checked, goods_seen, faults_seen, fifo_checks, latency_max);
    else
      $display("FAIL tb_capture: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_capture: timeout");
    $finish;
  end

endmodule

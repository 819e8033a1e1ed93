// Frame delay of one camera: SDRAM write and read streams, 16-line reference buffer and taps.
module ofs_frame_delay #(
  parameter int WIDTH_LOG2 = 10          // reference buffer line length 2**WIDTH_LOG2 pixels
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  cam_local,
  input  logic [10:0] act_w,
  input  logic [9:0]  act_h,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic        pix_fresh,
  input  logic [7:0]  pix_data,
  input  logic        pix_clip,

  output logic        tap_valid,
  output logic        tap_sof,
  output logic        tap_eol,
  output logic        tap_eof,
  output logic [7:0]  tap_f,
  output logic        tap_clip,       // pix_clip of the tap_f pixel
  output logic [7:0]  tap_f0,
  output logic [7:0]  tap_f1,
  output logic [7:0]  tap_f2,
  output logic [7:0]  tap_f3,
  output logic [7:0]  tap_f4,
  output logic        tap_ref_valid,
  output logic        tap_ref_lost,
  output logic        overrun,

  input  logic        clk_mem,
  input  logic        rst_mem,

  output logic        ws_req,
  output logic [21:0] ws_addr,
  input  logic        ws_take,
  output logic [31:0] ws_data,

  output logic        rs_req,
  output logic [21:0] rs_addr,
  input  logic        rs_ack,
  input  logic        rs_valid,
  input  logic [31:0] rs_data
);

  localparam int FIFO_LOG2  = 9;
  localparam int RAM_AW     = WIDTH_LOG2 + 4;
  localparam int WRITE_ROOM = 2**FIFO_LOG2 - 34;   // margin for the registered check and the push stage
  localparam int READ_ROOM  = 2**FIFO_LOG2 - 36;   // margin for the registered level's lag behind writes

  // STREAM FIFOS
  // Write words carry {sof, eol, eof, buffer} of their burst on the first word of each burst.
  // Read words carry {pass start, buffer} on the first word of each reference pass.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 wf_wr_full, wf_rd_empty, rf_wr_full;
  logic [FIFO_LOG2:0]   rf_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 wf_wr_en, wf_wr_in_reset;
  logic [35:0]          wf_wr_data, wf_rd_data;
  logic [FIFO_LOG2:0]   wf_wr_level, wf_rd_level;
  logic                 wf_rd_en, wf_rd_in_reset;

  logic                 rf_wr_en, rf_wr_in_reset;
  logic [33:0]          rf_wr_data, rf_rd_data;
  logic [FIFO_LOG2:0]   rf_wr_level;
  logic                 rf_rd_en, rf_rd_empty, rf_rd_in_reset;

  ofs_async_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_LOG2), .RAM_OUTREG(1'b1)) u_write_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_en(wf_wr_en), .wr_data(wf_wr_data),
    .wr_full(wf_wr_full), .wr_level(wf_wr_level), .wr_in_reset(wf_wr_in_reset),
    .rd_clk(clk_mem), .rd_rst(rst_mem), .rd_en(wf_rd_en), .rd_data(wf_rd_data),
    .rd_empty(wf_rd_empty), .rd_level(wf_rd_level), .rd_in_reset(wf_rd_in_reset));

  ofs_async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_LOG2), .RAM_OUTREG(1'b1)) u_read_fifo (
    .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_en(rf_wr_en), .wr_data(rf_wr_data),
    .wr_full(rf_wr_full), .wr_level(rf_wr_level), .wr_in_reset(rf_wr_in_reset),
    .rd_clk(clk), .rd_rst(rst), .rd_en(rf_rd_en), .rd_data(rf_rd_data),
    .rd_empty(rf_rd_empty), .rd_level(rf_rd_level), .rd_in_reset(rf_rd_in_reset));

  // ======================================================================
  // CLK_PROC DOMAIN
  // ======================================================================

  logic stream_reset;
  logic s1_valid, s2_valid, s3_valid, s4_valid;
  // The FIFOs ignore pushes and pops while held, so the port may see their hold one clock
  // late. Registering it keeps the FIFOs' handshake flops, placed with the RAMs, out of the
  // port's own decision logic.
  always_ff @(posedge clk) stream_reset <= wf_wr_in_reset | rf_rd_in_reset;

  // INPUT REGISTER
  logic       p_valid, p_sof, p_eol, p_eof, p_fresh, p_clip;
  logic [7:0] p_data;

  always_ff @(posedge clk) begin
    p_valid <= pix_valid & ~rst;
    p_sof   <= pix_sof;
    p_eol   <= pix_eol;
    p_eof   <= pix_eof;
    p_fresh <= pix_fresh;
    p_data  <= pix_data;
    p_clip  <= pix_clip;
  end

  // PIXEL POSITION
  // The position is resolved against sof as the pixel is registered. The counters are ready in
  // time because pixels are at least two cycles apart.
  logic [9:0]  x_count, y_count;             // position of the next pixel
  logic [9:0]  x_pos, y_pos;
  logic [3:0]  last_burst;
  logic        row_ahead, row_behind, col_ahead, col_behind;
  logic        start_now, word_first, word_done, burst_first;
  logic [10:0] last_x, ahead_x;
  logic [9:0]  last_y, ahead_y;

  always_ff @(posedge clk) begin
    last_burst <= act_w[10:7] - 4'd1;
    last_x     <= act_w - 11'd1;
    ahead_x    <= act_w - 11'd8;
    last_y     <= act_h - 10'd1;
    ahead_y    <= act_h - 10'd8;
  end

  always_ff @(posedge clk) begin
    x_pos      <= pix_sof ? '0 : x_count;
    y_pos      <= pix_sof ? '0 : y_count;
    row_ahead  <= pix_sof | (y_count < ahead_y);
    row_behind <= ~pix_sof & (y_count[9:3] != '0);
  end

  // The word decisions are decoded from the counters as the pixel is registered, because the
  // head pop and the push would otherwise start at x_pos, which is placed with the chain.
  always_ff @(posedge clk) begin
    start_now   <= pix_valid & ~rst & pix_sof;
    word_first  <= pix_valid & ~rst & (pix_sof | ((y_count < ahead_y) & (x_count[1:0] == 2'd0)));
    word_done   <= pix_valid & ~rst & ~pix_sof & (x_count[1:0] == 2'd3);
    burst_first <= ~pix_sof & (x_count[6:0] == 7'd3);
  end

  assign col_ahead  = {1'b0, x_pos} < ahead_x;
  assign col_behind = x_pos[9:3] != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_count <= '0;
      y_count <= '0;
    end else if (p_valid) begin
      x_count <= p_eol ? '0 : x_pos + 10'd1;
      y_count <= p_eof ? '0 : (p_eol ? y_pos + 10'd1 : y_pos);
    end
  end

  // WRITE PACKING
  logic        writing, whole, wrote_any, write_buffer;
  logic        writing_now, whole_now, buffer_now;
  logic [23:0] pack;
  logic        write_room, overflow, write_word, write_lost;
  logic        flag_sof, flag_eol, flag_eof;

  assign writing_now  = start_now | writing;
  assign whole_now    = start_now | whole;
  assign buffer_now   = start_now ^ write_buffer;
  always_ff @(posedge clk) write_room <= wf_wr_level <= (FIFO_LOG2+1)'(WRITE_ROOM);
  assign overflow     = word_done & writing_now & burst_first & ~write_room & ~stream_reset;
  assign write_word   = word_done & writing_now & ~overflow;
  assign write_lost   = stream_reset & ((wrote_any & ~start_now) | write_word);

  assign flag_sof = burst_first & (y_pos == '0) & (x_pos[9:7] == '0);
  assign flag_eol = burst_first & ({1'b0, x_pos[9:7]} == last_burst);
  assign flag_eof = flag_eol & (y_pos == last_y);

  // The push into the write FIFO is registered, so the FIFO's RAM and pointers see a flop
  // and not the packing and overflow logic, which sits with the chain far from the RAM.
  always_ff @(posedge clk) begin
    wf_wr_en   <= ~rst & write_word;
    wf_wr_data <= {flag_sof, flag_eol, flag_eof, buffer_now & burst_first, p_data, pack};
  end

  always_ff @(posedge clk) begin
    if (p_valid && x_pos[1:0] != 2'd3) pack[8*x_pos[1:0] +: 8] <= p_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing      <= 1'b0;
      whole        <= 1'b0;
      wrote_any    <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      writing      <= writing_now & ~overflow & ~write_lost & ~(p_valid & p_eof);
      whole        <= whole_now & ~overflow & ~write_lost;
      wrote_any    <= (wrote_any & ~start_now) | write_word;
      write_buffer <= buffer_now;
    end
  end

  // REFERENCE CONSUMER
  // A pass is expected (armed) only after a frame whose every burst was queued, because only the
  // last burst's completion starts the pass in the clk_mem domain. Words that are not expected are
  // drained, and a pass is picked up at its tagged first word.
  logic        armed, arm_next, pass_buffer, seeking, prefetched, hold_full, ref_ok, ref_valid_frame, lost;
  logic [2:0]  pf_row;
  logic [9:0]  pf_x;
  logic [31:0] hold;
  logic        head_start, head_buffer;
  logic [31:0] head_word;
  logic        ref_ok_now, ref_valid_now, prefetch_late;
  logic        need_word, underrun, pixel_pop, drain_pop;
  logic        pf_take, pf_restart, pf_write, port_b_free;
  logic        event_lost;

  logic        head_valid, next_valid, consume, fill, head_load;
  logic [33:0] next_word;

  // HEAD REGISTERS
  // Two words from the read FIFO are held in registers, so that the FIFO's pop depends on a
  // register alone and its block RAM output never reaches the pop decision. The head word's
  // data input is chosen by registers only, so the pop decision reaches it as a clock enable.
  assign rf_rd_en  = ~next_valid;
  assign fill      = ~next_valid & ~rf_rd_empty;
  assign head_load = consume | (fill & ~head_valid);

  always_ff @(posedge clk) begin
    if (rst || stream_reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (consume) begin
        head_valid <= next_valid | (fill & head_valid);
        next_valid <= 1'b0;
      end else if (fill) begin
        head_valid <= 1'b1;
        next_valid <= head_valid;
      end
    end

    if (head_load)          {head_start, head_buffer, head_word} <= next_valid ? next_word : rf_rd_data;
    if (fill && head_valid) next_word <= rf_rd_data;
  end

  assign prefetch_late = start_now & armed & ~prefetched & ~stream_reset;
  assign ref_ok_now    = start_now ? (armed & prefetched & ~stream_reset) : ref_ok;
  assign ref_valid_now = start_now ? (armed & prefetched & ~stream_reset & ~p_fresh) : ref_valid_frame;

  assign need_word  = word_first & ref_ok_now;
  assign underrun   = need_word & (~head_valid | head_start);
  assign pixel_pop  = need_word & ~underrun;
  assign drain_pop  = ~armed & ~arm_next & ~ref_ok & head_valid;

  assign port_b_free = ~p_valid & ~s1_valid;
  assign pf_take     = armed & ~prefetched & ~hold_full & head_valid & ~start_now &
                       (seeking ? (head_start & (head_buffer == pass_buffer)) : ~head_start);
  assign pf_restart  = armed & ~prefetched & ~hold_full & head_valid & ~seeking & head_start;
  assign pf_write    = armed & ~prefetched & hold_full & port_b_free;

  // A prefetch word is taken or skipped whenever it is seeking or the word is not a pass start.
  assign consume    = pixel_pop | drain_pop |
                      (armed & ~prefetched & ~hold_full & head_valid & ~start_now & (seeking | ~head_start));
  assign event_lost = underrun | overflow | stream_reset;

  always_ff @(posedge clk) begin
    if (pixel_pop || pf_take) hold <= head_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed           <= 1'b0;
      pass_buffer     <= 1'b0;
      seeking         <= 1'b1;
      prefetched      <= 1'b0;
      hold_full       <= 1'b0;
      pf_row          <= '0;
      pf_x            <= '0;
      ref_ok          <= 1'b0;
      arm_next        <= 1'b0;
      ref_valid_frame <= 1'b0;
      lost            <= 1'b0;
      overrun         <= 1'b0;
    end else begin
      overrun <= overflow | underrun | prefetch_late;

      // frame state
      if (start_now) begin
        ref_valid_frame <= ref_valid_now;
        lost            <= event_lost;
      end else if (event_lost) begin
        lost <= 1'b1;
      end
      ref_ok <= ref_ok_now & ~event_lost & ~(p_valid & p_eof);

      // prefetch of reference rows 0..7
      if (pf_restart) begin
        seeking <= 1'b1;
        pf_row  <= '0;
        pf_x    <= '0;
      end
      if (pf_take) begin
        hold_full <= 1'b1;
        seeking   <= 1'b0;
      end
      if (pf_write) begin
        pf_x <= pf_x + 10'd1;
        if (pf_x[1:0] == 2'd3) hold_full <= 1'b0;
        if ({1'b0, pf_x} == last_x) begin
          pf_x   <= '0;
          pf_row <= pf_row + 3'd1;
          if (pf_row == 3'd7) prefetched <= 1'b1;
        end
      end

      // arming after the frame end, disarming at the frame start
      arm_next <= p_valid & p_eof & whole_now & ~overflow & ~write_lost & ~stream_reset;
      if (arm_next && !stream_reset) begin
        armed       <= 1'b1;
        pass_buffer <= write_buffer;
        seeking     <= 1'b1;
        prefetched  <= 1'b0;
        hold_full   <= 1'b0;
        pf_row      <= '0;
        pf_x        <= '0;
      end else if (start_now || stream_reset) begin
        armed      <= 1'b0;
        prefetched <= 1'b0;
        hold_full  <= 1'b0;
      end
    end
  end

  // REFERENCE BUFFER
  // Slots 0..7 and 8..15 are held in separate RAMs. While row y is processed, the RAM that holds
  // row y reads f1 at (x+8, y) and then f0 at (x, y), and the other RAM reads f4 at (x, y-8) while
  // its write port stores row y+8 into the same place in the next cycle. Each RAM thus needs one
  // read port and one write port.
  logic [7:0]          ram_low  [2**(RAM_AW-1)];
  logic [7:0]          ram_high [2**(RAM_AW-1)];
  logic [RAM_AW-2:0]   low_addr, high_addr, b_addr;
  logic [7:0]          low_q, high_q, low_out, high_out, b_wdata;
  logic                low_we, high_we;

  always_ff @(posedge clk) low_q  <= ram_low[low_addr];
  always_ff @(posedge clk) high_q <= ram_high[high_addr];

  // The block RAM output is registered once more before any logic, since its clock-to-output
  // delay takes most of the clk period.
  always_ff @(posedge clk) begin
    low_out  <= low_q;
    high_out <= high_q;
  end

  always_ff @(posedge clk) if (low_we)  ram_low[b_addr]  <= b_wdata;
  always_ff @(posedge clk) if (high_we) ram_high[b_addr] <= b_wdata;

  // TAP PIPELINE
  logic [3:0] s1_row;
  logic       s2_high, s3_high, s4_high;
  logic [9:0] s1_x;
  logic [7:0] s1_f3, s2_f3, s3_f3, s4_f3;
  logic [7:0] s1_f, s2_f, s3_f, s4_f;
  logic       s1_clip, s2_clip, s3_clip, s4_clip;
  logic [3:0] s1_flags, s2_flags;                // sof, eol, eof, f3 written
  logic [2:0] s3_flags, s4_flags;
  logic [3:0] s1_inside, s2_inside, s3_inside, s4_inside;   // f1, f2, f3, f4 inside the frame
  logic [1:0] s1_ref, s2_ref, s3_ref, s4_ref;               // ref_valid, ref_lost
  logic [7:0] f1_q, f4_q;
  logic [7:0] delay_line [8];
  logic       pf_we;
  logic [7:0] pf_data;
  logic [7:0] head_lane;

  assign head_lane = hold[8*x_pos[1:0] +: 8];

  always_ff @(posedge clk) begin
    if (p_valid) begin
      low_addr  <= {y_pos[2:0], x_pos[WIDTH_LOG2-1:0] + (y_pos[3] ? WIDTH_LOG2'(0) : WIDTH_LOG2'(8))};
      high_addr <= {y_pos[2:0], x_pos[WIDTH_LOG2-1:0] + (y_pos[3] ? WIDTH_LOG2'(8) : WIDTH_LOG2'(0))};
      b_addr    <= {y_pos[2:0], x_pos[WIDTH_LOG2-1:0]};
    end else begin
      if (s1_valid && !s1_row[3]) low_addr  <= {s1_row[2:0], s1_x[WIDTH_LOG2-1:0]};
      if (s1_valid &&  s1_row[3]) high_addr <= {s1_row[2:0], s1_x[WIDTH_LOG2-1:0]};
      if (pf_write)               b_addr    <= {pf_row, pf_x[WIDTH_LOG2-1:0]};
    end
    pf_data <= hold[8*pf_x[1:0] +: 8];

    s1_row    <= y_pos[3:0];
    s1_x      <= x_pos;
    s1_f      <= p_data;
    s1_clip   <= p_clip;
    s1_f3     <= (x_pos[1:0] == 2'd0) ? head_word[7:0] : head_lane;
    s1_flags  <= {p_sof, p_eol, p_eof, ref_ok_now & ~event_lost & row_ahead};
    s1_inside <= {col_ahead, col_behind, row_ahead, row_behind};
    s1_ref    <= {ref_valid_now, start_now ? event_lost : (lost | event_lost)};

    s2_f3 <= s1_f3;  s2_f <= s1_f;  s2_flags <= s1_flags;  s2_inside <= s1_inside;  s2_ref <= s1_ref;
    s3_f3 <= s2_f3;  s3_f <= s2_f;  s3_flags <= s2_flags[3:1];  s3_inside <= s2_inside;  s3_ref <= s2_ref;
    s4_f3 <= s3_f3;  s4_f <= s3_f;  s4_flags <= s3_flags;       s4_inside <= s3_inside;  s4_ref <= s3_ref;
    s2_clip <= s1_clip;  s3_clip <= s2_clip;  s4_clip <= s3_clip;

    s2_high <= s1_row[3];
    s3_high <= s2_high;
    s4_high <= s3_high;
    if (s3_valid) begin
      f1_q <= s3_high ? high_out : low_out;
      f4_q <= s3_high ? low_out : high_out;
    end
  end

  assign low_we  = (s2_valid & s2_flags[0] & s2_high) | pf_we;
  assign high_we = s2_valid & s2_flags[0] & ~s2_high;
  assign b_wdata = s2_valid ? s2_f3 : pf_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      pf_we    <= 1'b0;
    end else begin
      s1_valid <= p_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      pf_we    <= pf_write;
    end
  end

  // TAP OUTPUT
  logic [7:0] f0_q;
  assign f0_q = s4_high ? high_out : low_out;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      delay_line[0] <= f0_q;
      for (int i = 1; i < 8; i++) delay_line[i] <= delay_line[i-1];
    end

    tap_sof       <= s4_flags[2];
    tap_eol       <= s4_flags[1];
    tap_eof       <= s4_flags[0];
    tap_f         <= s4_f;
    tap_clip      <= s4_clip;
    tap_f0        <= f0_q;
    tap_f1        <= s4_inside[3] ? f1_q : '0;
    tap_f2        <= s4_inside[2] ? delay_line[7] : '0;
    tap_f3        <= s4_inside[1] ? s4_f3 : '0;
    tap_f4        <= s4_inside[0] ? f4_q : '0;
    tap_ref_valid <= s4_ref[1];
    tap_ref_lost  <= s4_ref[0];
  end

  always_ff @(posedge clk) begin
    if (rst) tap_valid <= 1'b0;
    else     tap_valid <= s4_valid;
  end

  // ======================================================================
  // CLK_MEM DOMAIN
  // ======================================================================

  // QUASI-STATIC SETTINGS
  logic [1:0]  cam_m;
  logic [3:0]  bursts_m;
  logic [9:0]  height_m;
  logic [11:0] base_row0, base_row1;
  logic [3:0]  last_col_m;
  logic [9:0]  last_row_m;
  logic        mem_reset;

  ofs_sync #(.WIDTH(16)) u_sync_settings (
    .clk(clk_mem), .d({cam_local, act_w[10:7], act_h}), .q({cam_m, bursts_m, height_m}));

  always_ff @(posedge clk_mem) begin
    base_row0 <= {3'd0, cam_m, 1'b0, 6'd0} + {2'd0, cam_m, 1'b0, 7'd0};
    base_row1 <= {3'd0, cam_m, 1'b1, 6'd0} + {2'd0, cam_m, 1'b1, 7'd0};
    last_col_m <= bursts_m - 4'd1;
    last_row_m <= height_m - 10'd1;
  end

  // STREAM RESET
  // The far side's reset reaches the stream state one cycle late, which the FIFOs cover because
  // they ignore pops and pushes while held. The request registers follow the registered hold, so
  // they drop two cycles after a FIFO enters its reset handshake, and at once on rst_mem through
  // their asynchronous reset.
  logic mem_hold;

  // rst_mem sets the hold flop instead of entering the logic, so the shared reset net ends
  // at a flop here and no gate is shared with the other ports.
  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) mem_hold <= 1'b1;
    else         mem_hold <= wf_rd_in_reset | rf_wr_in_reset;

  assign mem_reset = mem_hold;

  // INPUT REGISTERS
  // Every signal from the controller is registered on arrival, and every signal to it leaves
  // from a register, because the controller sits far from the port.
  logic        take_q, ack_q, valid_q, req_prev;
  logic [31:0] data_q;

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) begin
      take_q   <= 1'b0;
      ack_q    <= 1'b0;
      valid_q  <= 1'b0;
      req_prev <= 1'b0;
    end else begin
      take_q   <= ws_take;
      ack_q    <= rs_ack;
      valid_q  <= rs_valid;
      req_prev <= ws_req;
    end
  end

  always_ff @(posedge clk_mem) data_q <= rs_data;

  // WRITE STREAM
  // A burst starts with a take that was driven in a cycle where ws_req was high, which the port
  // sees a clock later. A burst cut by a reset after its first take is still counted to its 32nd
  // take, since the controller completes every burst it has started, but the remaining takes no
  // longer pop the FIFO. A burst cut before its first take is dropped at once. The word of each
  // take is shown on ws_data two clocks after the take.
  logic       w_busy, w_started, w_abort, w_eol, w_eof, w_buffer, w_start, w_last;
  logic [4:0] w_count;
  logic [9:0] w_y, w_cur_y, w_start_y;
  logic [2:0] w_col, w_cur_col, w_start_col;
  logic       head_sof, head_eol, head_eof, head_wbuf, w_arm;
  logic       pass_trigger, take, w_pop, w_consume;

  assign w_start_y   = head_sof ? '0 : w_y;
  assign w_start_col = head_sof ? '0 : w_col;

  assign take     = take_q & w_busy & (w_started | req_prev);
  assign w_consume = take & w_pop;

  // WRITE WORD PREFETCH
  // Two words of the write FIFO are held here, and the FIFO pops whenever the second slot is
  // free. Its pop then comes from a flop, and the take decision stays inside the port, which sits
  // far from the FIFO's read side. A burst is started only when the FIFO and these two slots
  // together hold its 32 words.
  logic        h0_valid, h1_valid, w_fill;
  logic [35:0] h0_word, h1_word;

  assign wf_rd_en = ~h1_valid;
  assign w_fill   = ~h1_valid & ~wf_rd_empty;

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) begin
      h0_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else if (mem_reset) begin
      h0_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      case ({w_consume, w_fill})
        2'b10: begin
          h0_valid <= h1_valid;
          h1_valid <= 1'b0;
        end
        2'b01: begin
          if (!h0_valid) h0_valid <= 1'b1;
          else           h1_valid <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_mem) begin
    case ({w_consume, w_fill})
      2'b10:   h0_word <= h1_word;
      2'b01:   if (!h0_valid) h0_word <= wf_rd_data;
               else           h1_word <= wf_rd_data;
      2'b11:   h0_word <= wf_rd_data;
      default: ;
    endcase
  end
  // BURST ARMING
  // The words held (FIFO level plus both slots) are sampled into flops and compared a cycle
  // later with constants, so no adder chain sits in front of w_arm. Only a sample taken while
  // the port was idle and out of reset counts, because a take in the sampled cycle would
  // leave it one word high. While idle the count can only grow.
  logic [FIFO_LOG2:0] held_level;
  logic [1:0]         held_slots;
  logic               held_idle, held_enough;

  always_ff @(posedge clk_mem) begin
    held_level <= wf_rd_level;
    held_slots <= {h1_valid, h0_valid};
    held_idle  <= ~w_busy & ~mem_reset;
  end

  // At least 32, 31 or 30 words in the FIFO, written out so that no carry chain is mapped
  logic fifo_32, fifo_31, fifo_30;

  assign fifo_32 = |held_level[FIFO_LOG2:5];
  assign fifo_31 = fifo_32 | (&held_level[4:0]);
  assign fifo_30 = fifo_32 | (&held_level[4:1]);

  always_comb begin
    case (held_slots)
      2'b11:   held_enough = fifo_30;
      2'b01:   held_enough = fifo_31;
      default: held_enough = 1'b0;
    endcase
  end

  assign w_start  = ~w_busy & w_arm & ~mem_reset;
  assign w_last   = take & (w_count == 5'd31);

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) ws_req <= 1'b0;
    else         ws_req <= w_start | (ws_req & ~w_last & ~mem_reset);
  end

  always_ff @(posedge clk_mem) if (w_consume) ws_data <= h0_word[31:0];

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) begin
      ws_addr      <= '0;
      w_cur_y      <= '0;
      w_cur_col    <= '0;
      w_eol        <= 1'b0;
      w_eof        <= 1'b0;
      w_buffer     <= 1'b0;
      {head_sof, head_eol, head_eof, head_wbuf} <= '0;
      w_busy       <= 1'b0;
      w_started    <= 1'b0;
      w_abort      <= 1'b0;
      w_pop        <= 1'b0;
      w_count      <= '0;
      w_y          <= '0;
      w_col        <= '0;
      w_arm        <= 1'b0;
      pass_trigger <= 1'b0;
    end else begin
      pass_trigger <= 1'b0;

      if (w_busy) begin
        if (mem_reset) begin
          w_abort <= 1'b1;
          w_pop   <= 1'b0;
        end
        if (take) begin
          w_count   <= w_count + 5'd1;
          w_started <= 1'b1;
          if (w_last) begin
            w_busy       <= 1'b0;
            w_started    <= 1'b0;
            w_abort      <= 1'b0;
            w_pop        <= 1'b0;
            w_y          <= w_eol ? w_cur_y + 10'd1 : w_cur_y;
            w_col        <= w_eol ? 3'd0 : w_cur_col + 3'd1;
            pass_trigger <= w_eof & ~w_abort & ~mem_reset;
          end
        end else if (mem_reset && !w_started) begin
          w_busy  <= 1'b0;
          w_abort <= 1'b0;
        end
      end else if (!w_arm) begin
        w_arm <= ~mem_reset & held_idle & held_enough;
        {head_sof, head_eol, head_eof, head_wbuf} <= h0_word[35:32];
      end else if (w_start) begin
        w_arm     <= 1'b0;
        w_busy    <= 1'b1;
        w_pop     <= 1'b1;
        w_count   <= '0;
        w_cur_y   <= w_start_y;
        w_cur_col <= w_start_col;
        w_eol     <= head_eol;
        w_eof     <= head_eof;
        w_buffer  <= head_wbuf;
        ws_addr   <= {w_start_y[1:0], (head_wbuf ? base_row1 : base_row0) + 12'(w_start_y[9:2]),
                      w_start_col, 5'd0};
      end

      if (mem_reset && !w_busy) begin
        w_arm <= 1'b0;
        w_y   <= '0;
        w_col <= '0;
      end
    end
  end

  // READ STREAM
  // In-flight words are counted so that data for requests accepted before a reset of the stream
  // is dropped, and so that the first word of a new pass can be tagged when it returns. Every
  // rs_ack counts as an accepted request, even one that meets a request blocked by a reset.
  // rs_req falls in the cycle after the registered ack and the next request is shown a cycle later.
  logic        r_active, r_first, r_buffer, tag_pending, tag_buffer, request_next, read_room;
  logic [9:0]  r_y;
  logic [2:0]  r_col;
  logic [10:0] inflight, inflight_next, tag_skip;
  logic        discarding;
  logic        tag_now, keep_word;
  logic [FIFO_LOG2:0] read_level;

  // The room check is registered and keeps one burst in reserve, because an ack that arrives
  // in the cycle it is computed is not yet counted in flight.
  always_ff @(posedge clk_mem) begin
    read_level <= rf_wr_level;
    read_room  <= {1'b0, read_level} + inflight <= 11'(READ_ROOM - 32);
  end

  assign inflight_next = inflight + (ack_q ? 11'd32 : 11'd0) - (valid_q ? 11'd1 : 11'd0);
  assign tag_now       = tag_pending & (tag_skip == '0);
  assign keep_word     = valid_q & ~discarding & ~mem_reset;

  assign rf_wr_en   = keep_word;
  assign rf_wr_data = {tag_now, tag_buffer, data_q};

  assign request_next = ~ack_q & ~rs_req & r_active & ~discarding & ~pass_trigger & ~(r_first & tag_pending) &
                        read_room;

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) rs_req <= 1'b0;
    else         rs_req <= ~mem_reset & (request_next | (rs_req & ~ack_q & ~pass_trigger));
  end

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) begin
      rs_addr     <= '0;
      r_active    <= 1'b0;
      r_first     <= 1'b0;
      r_buffer    <= 1'b0;
      r_y         <= '0;
      r_col       <= '0;
      inflight    <= '0;
      discarding  <= 1'b0;
      tag_pending <= 1'b0;
      tag_skip    <= '0;
      tag_buffer  <= 1'b0;
    end else begin
      inflight <= inflight_next;

      // words in flight at a reset are dropped, and requests wait until they have returned
      if (mem_reset)            discarding <= 1'b1;
      else if (inflight == '0)  discarding <= 1'b0;

      // pass start tag
      if (valid_q && tag_pending) begin
        if (tag_skip == '0) tag_pending <= 1'b0;
        else                tag_skip    <= tag_skip - 11'd1;
      end

      // requests
      if (ack_q) begin
        if (r_first) begin
          r_first     <= 1'b0;
          tag_pending <= 1'b1;
          tag_skip    <= inflight - (valid_q ? 11'd1 : 11'd0);
          tag_buffer  <= r_buffer;
        end
        if ({1'b0, r_col} == last_col_m) begin
          r_col <= '0;
          r_y   <= r_y + 10'd1;
          if (r_y == last_row_m) r_active <= 1'b0;
        end else begin
          r_col <= r_col + 3'd1;
        end
      end else if (!rs_req) begin
        rs_addr <= {r_y[1:0], (r_buffer ? base_row1 : base_row0) + 12'(r_y[9:2]), r_col, 5'd0};
      end

      if (pass_trigger) begin
        r_active <= 1'b1;
        r_first  <= 1'b1;
        r_buffer <= w_buffer;
        r_y      <= '0;
        r_col    <= '0;
      end

      if (mem_reset) begin
        r_active    <= 1'b0;
        tag_pending <= 1'b0;
      end
    end
  end

endmodule

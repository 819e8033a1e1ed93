// Four-bank flow buffer with per-camera frame-set tracking.
module ofs_flow_buffer (
  input  logic        clk,
  input  logic        rst,

  // Flow results
  input  logic        flow_valid,
  input  logic [2:0]  flow_cam,
  input  logic [3:0]  flow_col,
  input  logic [3:0]  flow_row,
  input  logic        flow_last,
  input  logic [7:0]  flow_x,
  input  logic [7:0]  flow_y,
  input  logic [1:0]  flow_conf,
  input  logic        flow_derot,
  input  logic [5:0]  cam_leave,
  input  logic [5:0]  chain_reset,      // level, chain k held in reset

  input  logic        run,
  input  logic [3:0]  grid_cols,
  input  logic [3:0]  grid_rows,
  input  logic [10:0] line_total,
  input  logic [9:0]  frame_lines,

  // Host reads, addresses 0x7FFC and up
  input  logic        bus_read,
  input  logic        bus_read_first,
  input  logic [15:0] bus_addr,
  input  logic        bus_idle,
  output logic [7:0]  bus_rdata,        // three cycles after bus_read

  output logic [5:0]  joined,
  output logic [7:0]  set_seq,
  output logic [5:0]  set_present,
  output logic        set_ready,
  output logic        cam_back,

  // Records of release 2.1
  output logic        rec_post,         // post of a joined camera, into rec_bank
  output logic [2:0]  rec_cam,
  output logic        rec_derot,
  output logic [1:0]  rec_bank,
  output logic [1:0]  bank_newest,
  output logic [1:0]  bank_read,
  output logic [5:0]  read_present,     // present mask of the bank read in the previous cycle
  output logic [5:0]  present_now,      // present mask of the bank read in this cycle
  output logic [9:0]  patches,          // 6 C R
  input  logic        latch_hold        // a record or set time is still to be written
);

  // GRID BASES

  // The grid size is registered here before the products, which it changes only while RUN is 0
  logic [3:0] cols, rows;
  logic [7:0] cells;
  logic [6:0][9:0] base;                    // word index of camera k, base[6] is the end

  always_ff @(posedge clk) begin
    cols    <= grid_cols;
    rows    <= grid_rows;
    cells   <= cols * rows;
    base[0] <= '0;
    base[1] <= 10'(cells);
    base[2] <= 10'({cells, 1'b0});
    base[3] <= 10'(cells) + 10'({cells, 1'b0});
    base[4] <= 10'({cells, 2'b00});
    base[5] <= 10'({cells, 2'b00}) + 10'(cells);
    base[6] <= 10'({cells, 2'b00}) + 10'({cells, 1'b0});
  end

  // RESULT PIPELINE
  // Camera k is gone from its cam_leave until its chain has left reset again, which covers
  // results that the solver delivers after the leave. The leave comes a cycle or two ahead of
  // the chain reset, so it is held until the reset is seen. The gone mask travels with the
  // results, so a result that came in before the leave is still taken.
  logic [5:0] leave_wait;
  logic [5:0] gone;

  always_ff @(posedge clk) begin
    if (rst) leave_wait <= '0;
    else     leave_wait <= (leave_wait | cam_leave) & ~chain_reset;
  end

  assign gone = cam_leave | leave_wait | chain_reset;

  logic       res_valid, res_last;
  logic [2:0] res_cam;
  logic [3:0] res_col, res_row;
  logic [17:0] res_word;                  // {conf, y, x}
  logic       res_derot;
  logic [5:0] res_gone;

  logic       mid_valid, mid_last;
  logic [2:0] mid_cam;
  logic [7:0] mid_row_base;               // row * grid_cols
  logic [3:0] mid_col;
  logic [17:0] mid_word;
  logic       mid_derot;
  logic [5:0] mid_gone;

  logic       wr_valid, wr_post;
  logic [2:0] wr_cam;
  logic [5:0] wr_onehot;
  logic [9:0] wr_word;
  logic [17:0] wr_data;
  logic       wr_derot;
  logic [5:0] wr_gone;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_gone  <= '0;
      mid_valid <= 1'b0;
      mid_gone  <= '0;
      wr_valid  <= 1'b0;
      wr_post   <= 1'b0;
      wr_gone   <= '0;
    end else begin
      res_valid <= flow_valid;
      res_gone  <= gone;
      mid_valid <= res_valid;
      mid_gone  <= res_gone;
      wr_valid  <= mid_valid;
      wr_post   <= mid_valid && mid_last && !mid_gone[mid_cam] && run;
      wr_gone   <= mid_gone;
    end
    res_last <= flow_last;
    res_cam  <= flow_cam;
    res_col  <= flow_col;
    res_row  <= flow_row;
    res_word <= {flow_conf, flow_y, flow_x};
    res_derot <= flow_derot;

    mid_last     <= res_last;
    mid_cam      <= res_cam;
    mid_row_base <= res_row * cols;
    mid_col      <= res_col;
    mid_word     <= res_word;
    mid_derot    <= res_derot;

    wr_cam    <= mid_cam;
    wr_onehot <= 6'(1) << mid_cam;
    wr_word   <= base[mid_cam] + 10'(mid_row_base) + 10'(mid_col);
    wr_data   <= mid_word;
    wr_derot  <= mid_derot;
  end

  // WAVE AGE
  // A wave starts with the first post into a set. young is set for H = LINE_TOTAL x FRAME_LINES
  // cycles after it, counted in lines of LINE_TOTAL cycles. The first line after a wave is one
  // cycle short, to make up for the registered line end, so young falls exactly H cycles after
  // the wave.
  logic        wave;
  logic        young;
  logic        clearing;                   // RUN low in the previous cycle
  logic [10:0] line_count;
  logic        line_end;
  logic [9:0]  lines;

  always_ff @(posedge clk) begin
    if (rst || wave)   line_count <= 11'd3;
    else if (line_end) line_count <= 11'd2;
    else               line_count <= line_count + 11'd1;
    line_end <= !rst && !wave && line_count == line_total;

    if (wave)          lines <= 10'd1;
    else if (line_end) lines <= lines + 10'd1;

    if (rst) begin
      young    <= 1'b0;
      clearing <= 1'b1;
    end else begin
      clearing <= !run;
      if (clearing)                              young <= 1'b0;
      else if (wave)                             young <= 1'b1;
      else if (line_end && lines == frame_lines) young <= 1'b0;
    end
  end

  // SET STATE

  // Camera k fills set O while ahead[k] is 0 and set O+1 while it is 1. A
  // joined camera is never further on.
  logic [5:0] ahead;
  logic [7:0] set_open;                    // O
  logic [7:0] set_after;                   // O + 2, the number of the next set to open
  logic [1:0] bank_open, bank_next;
  logic       read_locked;
  logic [5:0] present [4];
  logic [7:0] seq     [4];

  logic       post;                        // post taken, early posts excluded
  logic       mark;                        // post of a joined camera, present in its set
  logic       early;                       // post of a camera in O + 1 while O stays open
  logic [5:0] behind;                      // joined and still in O, registered
  logic       any_joined;                  // registered, 0 from the cycle after RUN falls
  logic       any_ahead;                   // a joined camera in O + 1 that does not leave, registered
  logic       ahead_before;
  logic       join_ahead;
  logic       close_set;
  logic       advance;
  logic       open_empty;                  // present[bank_open] is 0, registered
  logic       publish;
  logic [1:0] bank_free;
  logic [1:0] bank_take;
  logic [5:0] joined_n;
  logic [5:0] ahead_n;
  logic [1:0] bank_newest_n;
  logic       join_now;
  logic       lock_now;

  // Camera wr_cam's part of the set state, registered a cycle early from mid_cam
  logic       wr_joined;                   // joined[wr_cam]
  logic       wr_joined_ahead;             // joined and in O + 1
  logic       write_now;                   // joined and not gone, with wr_valid
  logic [1:0] write_bank;                  // bank of its set
  logic       mid_joined_n, mid_ahead_n;
  logic [1:0] write_bank_n;

  always @(*) begin
    close_set = behind == 6'd0 && (any_joined || !open_empty);
    advance   = close_set;

    // A set that closes with no camera present is dropped, and its bank opens the next set
    publish    = advance && !open_empty;

    bank_free = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (2'(b) != bank_read && 2'(b) != bank_open && 2'(b) != bank_next)
        bank_free = 2'(b);
    bank_take = open_empty ? bank_open : bank_free;

    // Posts are taken against the state after a close in the same clock
    ahead_before = any_ahead && !advance;
    early        = wr_post && wr_joined_ahead && !advance;
    post         = wr_post && !early;
    mark         = post && wr_joined;
    join_now     = post && !wr_joined;
    join_ahead   = ahead_before || !young;
    wave         = post && !ahead_before && (wr_joined || !young);

    joined_n      = joined;
    ahead_n       = advance ? 6'd0 : ahead;
    bank_newest_n = publish ? bank_open : bank_newest;
    if (post) begin
      joined_n = joined_n | wr_onehot;
      ahead_n  = (wr_joined || join_ahead) ? (ahead_n | wr_onehot) : (ahead_n & ~wr_onehot);
    end
    if (early)
      joined_n = joined_n & ~wr_onehot;
    joined_n = joined_n & ~wr_gone;

    // The camera's bits are selected from the next state by mid_cam, which is wr_cam in the
    // next cycle. Selecting them by wr_cam would put a 6:1 select between the set state and the
    // close, the present masks and the RAM write address.
    mid_joined_n = joined_n[mid_cam];
    mid_ahead_n  = ahead_n[mid_cam];
    if (advance) write_bank_n = mid_ahead_n ? bank_take : bank_next;
    else         write_bank_n = mid_ahead_n ? bank_next : bank_open;

    lock_now = bus_read && bus_read_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      joined      <= '0;
      ahead       <= '0;
      behind      <= '0;
      any_joined  <= 1'b0;
      any_ahead   <= 1'b0;
      wr_joined   <= 1'b0;
      wr_joined_ahead <= 1'b0;
      write_now   <= 1'b0;
      set_open    <= 8'd0;
      set_after   <= 8'd2;
      open_empty  <= 1'b1;
      bank_open   <= 2'd0;
      bank_next   <= 2'd1;
      write_bank  <= 2'd0;
      bank_newest <= 2'd2;
      bank_read   <= 2'd2;
      read_locked <= 1'b0;
      set_ready   <= 1'b0;
      cam_back    <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        present[b] <= '0;
        seq[b]     <= 8'd0;
      end
      seq[1]      <= 8'd1;
    end else begin
      set_ready   <= publish;
      cam_back    <= join_now;
      joined      <= joined_n;
      ahead       <= ahead_n;
      behind      <= joined_n & ~ahead_n;
      any_joined  <= joined_n != 6'd0 && run;
      any_ahead   <= (joined_n & ahead_n & ~mid_gone) != 6'd0;
      bank_newest <= bank_newest_n;
      wr_joined   <= mid_joined_n;
      wr_joined_ahead <= mid_joined_n && mid_ahead_n;
      write_now   <= mid_valid && mid_joined_n && !mid_gone[mid_cam];
      write_bank  <= write_bank_n;

      if (advance) begin
        set_open           <= set_open + 8'd1;
        set_after          <= set_after + 8'd1;
        bank_open          <= bank_next;
        bank_next          <= bank_take;
        present[bank_take] <= '0;
        seq[bank_take]     <= set_after;
      end

      // A post that meets a close comes from a camera in O + 1, so it goes to the new O, and
      // any other post goes to O. Either way it is the bank of the camera's set.
      if (mark)
        present[write_bank] <= present[write_bank] | wr_onehot;

      // While RUN is 0 the open sets lose their posts. Set O + 1 never holds one.
      if (clearing)
        present[bank_open] <= '0;

      // Only the emptiness of the open set is kept, to keep the present masks off the bank choice.
      // The next set never holds a post, so a close always leaves the new O empty but for a mark.
      open_empty <= !run || (!mark && (advance || open_empty));

      // The latched bank is held until CS_N rises, otherwise it follows newest. A new set is
      // followed only once its records and set time are written, so a read that latches
      // before then takes the previous set.
      if (lock_now)
        read_locked <= 1'b1;
      else if (bus_idle)
        read_locked <= 1'b0;
      if (!(read_locked || lock_now || publish || set_ready || latch_hold))
        bank_read <= bank_newest_n;
    end
  end

  assign set_seq     = seq[bank_newest];
  assign set_present = present[bank_newest];
  assign rec_post    = mark;
  assign rec_cam     = wr_cam;
  assign rec_derot   = wr_derot;
  assign rec_bank    = write_bank;
  assign patches     = base[6];

  // FLOW RAM
  // Word p of a bank sits in block p mod 4 at {bank, p / 4}, so the four patches of a
  // confidence byte are read in one cycle. A flow byte read clears the outputs of the three
  // other blocks, with the block RAM's own output reset, so the word is chosen by an OR.
  // The banks read (latched and newest) are never the banks written (O and O + 1), so the RAM
  // is marked no_rw_check, which keeps synthesis from adding address compares and a bypass for
  // a read of the word being written.
  logic [3:0][17:0] ram_q;
  logic [9:0]       wr_ram_addr, rd_ram_addr;
  logic [3:0]       rd_block;

  assign wr_ram_addr = {write_bank, wr_word[9:2]};

  for (genvar j = 0; j < 4; j++) begin : g_block
    (* no_rw_check *) logic [17:0] mem [1024];

    always_ff @(posedge clk) begin
      if (write_now && wr_word[1:0] == 2'(j))
        mem[wr_ram_addr] <= wr_data;
      if (!rd_block[j]) ram_q[j] <= '0;
      else              ram_q[j] <= mem[rd_ram_addr];
    end
  end

`ifndef SYNTHESIS
  // Simulation checks of the premise of no_rw_check above, of the early copies of wr_cam's state
  // and of the present masks that the close does not read
  always_ff @(posedge clk) begin
    if (!rst && write_now && bank_read == write_bank)
      $error("ofs_flow_buffer: bank %0d read and written in one cycle", write_bank);
    if (!rst && write_now != (wr_valid && joined[wr_cam] && !wr_gone[wr_cam]))
      $error("ofs_flow_buffer: early write enable differs from the set state");
    if (!rst && wr_valid && {wr_joined, wr_joined_ahead, write_bank} !=
        {joined[wr_cam], joined[wr_cam] && ahead[wr_cam], ahead[wr_cam] ? bank_next : bank_open})
      $error("ofs_flow_buffer: early state of camera %0d differs from the set state", wr_cam);
    if (!rst && present[bank_next] != 6'd0)
      $error("ofs_flow_buffer: set O + 1 holds a post while O is open");
    if (!rst && !clearing && open_empty != (present[bank_open] == 6'd0))
      $error("ofs_flow_buffer: open_empty differs from the present mask of O");
  end
`endif

  // READ PATH
  // The window holds SET_SEQ and SET_PRESENT, then 12CR flow bytes from 0x8000 and the confidence
  // bytes after them. DEROTATED at 0x7FFE and everything of release 2.1 come from the records.
  logic [10:0] flow_bytes;
  logic [11:0] rd_offset;
  logic [12:0] rd_conf;                    // offset less the flow bytes, negative in the flow
  logic        rd_window, rd_in_flow;
  logic [7:0]  rd_index;
  logic [1:0]  rd_bank;

  always_ff @(posedge clk) flow_bytes <= {base[6], 1'b0};

  always @(*) begin
    rd_offset   = bus_addr[11:0];
    rd_window   = bus_addr[15] && bus_addr[14:12] == 3'd0;
    rd_conf     = {1'b0, rd_offset} - {2'b00, flow_bytes};
    rd_in_flow  = rd_conf[12];
    rd_index    = rd_in_flow ? rd_offset[10:3] : rd_conf[7:0];
    rd_bank     = bank_read;
    rd_ram_addr = {rd_bank, rd_index};
    rd_block    = rd_in_flow ? 4'b0001 << rd_offset[2:1] : 4'hF;
  end

  // The RAM output is registered once more before the byte is chosen. A patch is live when its
  // camera is present in the set, found by comparing the group with each camera's first word.
  logic        q_flow, q_conf, q_high, q_regs;
  logic [1:0]  q_word;
  logic [7:0]  q_index;
  logic [5:0]  q_present;
  logic [7:0]  q_regs_data;
  logic [3:0]  live;
  logic [3:0][17:0] ram_q2;
  logic        q2_regs, q2_flow, q2_conf, q2_high, q2_live;
  logic [3:0]  q2_conf_live;
  logic [7:0]  q2_regs_data;
  logic [15:0] word;
  logic [7:0]  conf_byte;

  logic [6:0][3:0] at_or_after;            // patch n of the group is at or after camera k's first
  logic [6:0]      word_after;               // the same for the word of a flow byte
  logic            word_live;

  assign at_or_after[0] = 4'hF;
  assign word_after[0]  = 1'b1;

  for (genvar k = 1; k < 7; k++) begin : g_first
    logic [7:0] first_group;
    logic [1:0] first_word;

    assign first_group = base[k][9:2];
    assign first_word  = base[k][1:0];
    assign at_or_after[k] = q_index > first_group ? 4'hF : q_index == first_group ? 4'hF << first_word : 4'h0;
    assign word_after[k]  = q_index > first_group || (q_index == first_group && q_word >= first_word);
  end

  always @(*) begin
    live      = 4'h0;
    word_live = 1'b0;
    for (int k = 0; k < 6; k++) begin
      live      = live | (at_or_after[k] & ~at_or_after[k + 1] & {4{q_present[k]}});
      word_live = word_live | (word_after[k] && !word_after[k + 1] && q_present[k]);
    end

    word = ram_q2[0][15:0] | ram_q2[1][15:0] | ram_q2[2][15:0] | ram_q2[3][15:0];
    conf_byte = {ram_q2[3][17:16], ram_q2[2][17:16], ram_q2[1][17:16], ram_q2[0][17:16]} &
                {{2{q2_conf_live[3]}}, {2{q2_conf_live[2]}}, {2{q2_conf_live[1]}}, {2{q2_conf_live[0]}}};
  end

  always_ff @(posedge clk) begin
    q_flow    <= rd_window && rd_in_flow;
    q_conf    <= rd_window && !rd_in_flow && rd_conf[11:8] == 4'd0;
    q_high    <= rd_offset[0];
    q_word    <= rd_offset[2:1];
    q_index   <= rd_index;
    q_present <= present[rd_bank];
    q_regs    <= !bus_addr[15];
    case (bus_addr[1:0])
      2'd0:    q_regs_data <= seq[rd_bank];
      2'd1:    q_regs_data <= {2'd0, present[rd_bank]};
      default: q_regs_data <= 8'h00;
    endcase

    ram_q2       <= ram_q;
    q2_regs      <= q_regs;
    q2_flow      <= q_flow;
    q2_conf      <= q_conf;
    q2_high      <= q_high;
    q2_live      <= word_live;
    q2_conf_live <= live;
    q2_regs_data <= q_regs_data;

    if (q2_regs)                 bus_rdata <= q2_regs_data;
    else if (q2_flow && q2_live) bus_rdata <= q2_high ? word[15:8] : word[7:0];
    else if (q2_flow)            bus_rdata <= 8'h80;
    else if (q2_conf)            bus_rdata <= conf_byte;
    else                         bus_rdata <= 8'h00;
  end

  assign read_present = q_present;
  assign present_now  = present[rd_bank];

endmodule

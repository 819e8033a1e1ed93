// SDR SDRAM controller serving the write and read streams of three cameras round-robin.
module ofs_sdram_ctrl #(
  parameter int INIT_CYCLES    = 25000,  // 200 us of NOP with CKE high
  parameter int READ_CAPTURE   = 4,      // READ at the pins to first word in the DQ input register
  parameter int REFRESH_PERIOD = 1850    // clocks from one AUTO REFRESH to the next request
) (
  input  logic        clk,
  input  logic        clk_fwd,
  input  logic        rst,
  input  logic        rst_cold,                        // whole-device reset, asserted with rst
  output logic        ready,
  output logic        refresh_late,

  input  logic [2:0]  ws_req,
  input  logic [65:0] ws_addr,
  output logic [2:0]  ws_take,
  input  logic [95:0] ws_data,

  input  logic [2:0]  rs_req,
  input  logic [65:0] rs_addr,
  output logic [2:0]  rs_ack,
  output logic [2:0]  rs_valid,
  output logic [31:0] rs_data,

  output logic [31:0] busy_count,

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // DEVICE TIMING (clocks)
  localparam int CL          = 3;
  localparam int BL          = 8;
  localparam int T_RCD       = 3;
  localparam int T_RP        = 3;
  localparam int T_RRD       = 2;
  localparam int T_WR        = 2;
  localparam int T_RFC       = 8;
  localparam int T_MRD       = 2;
  localparam int REFRESH_MAX = 1953;
  localparam int INIT_REFRESHES = 8;

  // Gaps between commands, counted from the first command to the earliest second one
  localparam int READ_TO_ACT   = BL + T_RP;              // READ with auto precharge, same bank
  localparam int WRITE_TO_ACT  = BL - 1 + T_WR + T_RP;   // WRITE with auto precharge, same bank
  localparam int READ_TO_WRITE = CL + BL + 1;            // one idle bus clock for turnaround

  // A reset can cut the controller right after a WRITE with auto precharge. A warm start leaves
  // the banks alone for as long as that write needs before its PRECHARGE ALL, which also covers
  // tRAS, tRFC and tMRD of any other command cut by the reset.
  localparam int SETTLE_CYCLES = WRITE_TO_ACT;

  localparam logic [11:0] MODE_WORD = 12'h033;           // burst write, CL 3, sequential, BL 8

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP   = 4'b0111;
  localparam logic [3:0] CMD_ACT   = 4'b0011;
  localparam logic [3:0] CMD_READ  = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE   = 4'b0010;
  localparam logic [3:0] CMD_REF   = 4'b0001;
  localparam logic [3:0] CMD_MODE  = 4'b0000;

  // Stream port turnaround: a controller output register, the port's input register and the
  // port's output register, so a port answers a take or an ack in the controller's input
  // register 3 clocks after it is driven.
  localparam int PORT_TURN    = 3;
  localparam int TAKE_TO_WORD = 3;                       // take to the word in the capture register
  localparam int CMD_STAGES   = TAKE_TO_WORD + 1;        // command register stages after stage a
  localparam int PIPE         = READ_CAPTURE + CMD_STAGES + 1;
  localparam int WAIT_BITS = $clog2(INIT_CYCLES + 1) < 4 ? 4 : $clog2(INIT_CYCLES + 1);

  // INITIALISATION
  typedef enum logic [2:0] {S_START, S_WAIT, S_PRECHARGE, S_REFRESH, S_MODE, S_RUN} phase_t;

  // Kept binary. Recoded one-hot, the S_START bit is a pure function of the reset, and
  // synthesis merged it between the two controllers, across the die.
  (* fsm_encoding = "none" *) phase_t phase;
  logic        warm;                                   // initialised since the last cold reset
  logic        warm_local;                             // warm, one clock later
  logic [WAIT_BITS-1:0] wait_count;
  logic        wait_done;                              // wait_count is zero
  logic [3:0]  init_refreshes;

  // SCHEDULER STATE
  logic        next_valid, next_active, next_write;
  logic [1:0]  next_stream;
  logic [1:0]  next_bank;
  logic [11:0] next_row;
  logic [2:0]  next_column;
  logic [1:0]  rcd_wait;

  logic        burst_valid, burst_write;
  logic [1:0]  burst_stream;
  logic [1:0]  burst_bank;
  logic [2:0]  burst_column;
  logic [4:0]  burst_count;

  logic [3:0]  bank_open;
  logic [3:0]  bank_wait [4];
  logic [3:0]  bank_free;                              // closed and precharged: ACTIVE allowed
  logic        rrd_wait;
  logic [2:0]  column_wait;
  logic [3:0]  turn_wait;
  logic        rcd_idle, column_idle, turn_idle;       // the wait counters are zero

  logic [2:0]  rr_pointer;
  logic [2:0]  write_busy;
  logic [1:0]  write_stream;
  logic [4:0]  takes_left;
  logic [1:0]  tail_stream;
  logic [1:0]  take_tail;

  logic [11:0] refresh_count;
  logic        refresh_due;

  // COMMAND STAGES
  logic [3:0]  cmd_a;
  logic [1:0]  stream_a;
  logic [1:0]  ba_a;
  logic [11:0] a_a;
  logic        take_a;
  logic        dqm_b;
  logic [3:0]  cmd_line [CMD_STAGES];
  logic [1:0]  ba_line  [CMD_STAGES];
  logic [11:0] a_line   [CMD_STAGES];
  logic [CMD_STAGES-1:0] oe_line;
  logic [1:0]  word_line [TAKE_TO_WORD];                 // stream of each take on its way to the data
  logic [31:0] wdata_b;
  logic [31:0] dq_in;

  // READ RETURN
  logic [PIPE-1:0] read_pipe;
  logic [1:0]      read_pipe_stream [PIPE];
  logic [2:0]      words_left;
  logic [1:0]      word_stream;
  logic            word_valid;
  logic [1:0]      word_stream_now;

  // ARBITER
  // The round-robin choice is registered ahead of the grant and checked again when it is used.
  logic [5:0] eligible;
  logic       pick_valid, grant;
  logic [2:0] candidate, pick_index, grant_index;
  logic [5:0] pick_select;                                // pick_index decoded

  // INPUT REGISTERS
  // Every stream signal is registered on arrival, because the ports sit far from the controller.
  logic [2:0]  ws_req_q, rs_req_q, read_busy;
  logic [16:0] ws_target_q [3];
  logic [16:0] rs_target_q [3];
  logic [95:0] ws_data_q;
  logic [1:0]  read_wait [3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ws_req_q <= '0;
      rs_req_q <= '0;
    end else begin
      ws_req_q <= ws_req;
      rs_req_q <= rs_req;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      ws_target_q[k] <= ws_addr[22*k+5 +: 17];
      rs_target_q[k] <= rs_addr[22*k+5 +: 17];
    end
    ws_data_q <= ws_data;
  end

  for (genvar k = 0; k < 3; k++) begin : g_read_busy
    assign read_busy[k] = read_wait[k] != 2'd0;
  end

  assign eligible = {rs_req_q & ~read_busy, ws_req_q & ~write_busy};

  // first eligible stream at or after the pointer, else the first one from index 0
  logic [5:0] after_pointer, search, search_q, first;

  assign after_pointer = eligible & (6'b111111 << rr_pointer);
  assign search        = (after_pointer != 6'b0) ? after_pointer : eligible;
  assign first         = search_q & (~search_q + 6'd1);

  always_comb begin
    candidate = 3'd0;
    for (int index = 0; index < 6; index++)
      if (first[index]) candidate = 3'(index);
  end

  // The search is registered once more before the pick, so a pick can be two clocks old. It is
  // checked against the eligible streams again at the grant.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      search_q    <= '0;
      pick_valid  <= 1'b0;
      pick_index  <= '0;
      pick_select <= '0;
    end else begin
      search_q    <= search;
      pick_valid  <= search_q != 6'b0;
      pick_index  <= candidate;
      pick_select <= first;
    end
  end

  assign grant       = phase == S_RUN && !next_valid && pick_valid && (eligible & pick_select) != 6'b0;
  assign grant_index = pick_index;

  logic [16:0] grant_target;                                  // bank, row and burst column
  logic [1:0]  grant_stream;
  logic        grant_write;

  assign grant_write   = grant_index < 3'd3;
  assign grant_stream  = grant_write ? grant_index[1:0] : 2'(grant_index - 3'd3);
  // The target is an AND-OR of the six registered addresses, which keeps the select short.
  always_comb begin
    grant_target = '0;
    for (int k = 0; k < 3; k++)
      grant_target = grant_target | (ws_target_q[k] & {17{pick_select[k]}}) |
                                    (rs_target_q[k] & {17{pick_select[k+3]}});
  end

  // Column bits 4:0 of a burst address are zero and are not used
  logic unused_columns;
  assign unused_columns = &{1'b0, ws_addr[4:0], ws_addr[26:22], ws_addr[48:44],
                                  rs_addr[4:0], rs_addr[26:22], rs_addr[48:44]};

  // COMMAND CHOICE
  logic column_due, start_ok, activate_ok, refresh_ok, banks_idle;

  assign column_due = burst_valid && burst_count[2:0] == 3'd0;

  assign banks_idle = bank_free == 4'b1111;

  always_comb begin
    start_ok    = next_valid && next_active && rcd_idle && !burst_valid &&
                  column_idle && (!next_write || turn_idle);
    activate_ok = next_valid && !next_active && bank_free[next_bank] &&
                  !rrd_wait && !refresh_due && !column_due;
    refresh_ok  = refresh_due && !burst_valid && !(next_valid && next_active) && banks_idle;
  end

  logic       issue_column, issue_last, issue_write;
  logic [1:0] issue_bank, issue_stream;
  logic [7:0] issue_col_address;

  always_comb begin
    issue_column = phase == S_RUN && (column_due || start_ok);
    issue_write  = column_due ? burst_write : next_write;
    issue_bank   = column_due ? burst_bank : next_bank;
    issue_stream = column_due ? burst_stream : next_stream;
    issue_last   = column_due && burst_count == 5'd24;
  end

  assign issue_col_address = column_due ? {burst_column, burst_count[4:3], 3'b000}
                                        : {next_column, 2'b00, 3'b000};

  // SCHEDULER
  logic start_burst;

  assign start_burst = phase == S_RUN && start_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase          <= S_START;
      wait_count     <= WAIT_BITS'(INIT_CYCLES);
      wait_done      <= INIT_CYCLES == 0;
      init_refreshes <= '0;
      ready          <= 1'b0;
      next_valid     <= 1'b0;
      next_active    <= 1'b0;
      next_write     <= 1'b0;
      next_stream    <= '0;
      next_bank      <= '0;
      next_row       <= '0;
      next_column    <= '0;
      rcd_wait       <= '0;
      rcd_idle       <= 1'b1;
      burst_valid    <= 1'b0;
      burst_write    <= 1'b0;
      burst_stream   <= '0;
      burst_bank     <= '0;
      burst_column   <= '0;
      burst_count    <= '0;
      bank_open      <= '0;
      bank_free      <= '1;
      for (int b = 0; b < 4; b++) bank_wait[b] <= '0;
      rrd_wait       <= 1'b0;
      column_wait    <= '0;
      turn_wait      <= '0;
      column_idle    <= 1'b1;
      turn_idle      <= 1'b1;
      rr_pointer     <= '0;
      rs_ack         <= '0;
      for (int k = 0; k < 3; k++) read_wait[k] <= '0;
      refresh_count  <= '0;
      refresh_due    <= 1'b0;
      refresh_late   <= 1'b0;
      cmd_a          <= CMD_NOP;
      stream_a       <= '0;
      ba_a           <= '0;
      a_a            <= '0;
    end else begin
      cmd_a  <= CMD_NOP;
      rs_ack <= '0;
      for (int k = 0; k < 3; k++) if (read_wait[k] != 2'd0) read_wait[k] <= read_wait[k] - 2'd1;

      // wait counters
      for (int b = 0; b < 4; b++) begin
        if (bank_wait[b] != 4'd0) bank_wait[b] <= bank_wait[b] - 4'd1;
        bank_free[b] <= !bank_open[b] && bank_wait[b] <= 4'd1;
      end
      rrd_wait <= 1'b0;
      if (rcd_wait != 2'd0) rcd_wait <= rcd_wait - 2'd1;
      if (column_wait != 3'd0) column_wait <= column_wait - 3'd1;
      if (turn_wait != 4'd0) turn_wait <= turn_wait - 4'd1;
      rcd_idle    <= rcd_wait <= 2'd1;
      column_idle <= column_wait <= 3'd1;
      turn_idle   <= turn_wait <= 4'd1;
      if (!wait_done) wait_count <= wait_count - WAIT_BITS'(1);
      wait_done <= wait_count <= WAIT_BITS'(1);

      // refresh interval
      if (refresh_count != 12'hfff) refresh_count <= refresh_count + 12'd1;
      if (refresh_count >= 12'(REFRESH_PERIOD - 1)) refresh_due <= 1'b1;
      if (phase == S_RUN && refresh_count > 12'(REFRESH_MAX)) refresh_late <= 1'b1;

      case (phase)
        // The devices keep power and clock through a clk_mem reset, so a warm start skips the
        // power-up wait. The rest of the sequence closes any row left open and makes up the
        // refreshes owed within about 100 clocks.
        S_START: begin
          if (warm_local) begin
            wait_count <= WAIT_BITS'(SETTLE_CYCLES);
            wait_done  <= 1'b0;
          end
          phase <= S_WAIT;
        end

        S_WAIT:
          if (wait_done) begin
            cmd_a      <= CMD_PRE;
            a_a        <= 12'h400;
            wait_count <= WAIT_BITS'(T_RP - 1);
            wait_done  <= T_RP == 1;
            phase      <= S_PRECHARGE;
          end

        S_PRECHARGE, S_REFRESH:
          if (wait_done) begin
            if (init_refreshes == 4'(INIT_REFRESHES)) begin
              cmd_a      <= CMD_MODE;
              ba_a       <= 2'b00;
              a_a        <= MODE_WORD;
              wait_count <= WAIT_BITS'(T_MRD - 1);
              wait_done  <= T_MRD == 1;
              phase      <= S_MODE;
            end else begin
              cmd_a          <= CMD_REF;
              init_refreshes <= init_refreshes + 4'd1;
              refresh_count  <= 12'd1;
              refresh_due    <= 1'b0;
              wait_count     <= WAIT_BITS'(T_RFC - 1);
              wait_done      <= T_RFC == 1;
              phase          <= S_REFRESH;
            end
          end

        S_MODE:
          if (wait_done) begin
            phase <= S_RUN;
            ready <= 1'b1;
          end

        default: begin
          // grant
          if (grant) begin
            next_valid  <= 1'b1;
            next_active <= 1'b0;
            next_write  <= grant_write;
            next_stream <= grant_stream;
            next_bank   <= grant_target[16:15];
            next_row    <= grant_target[14:3];
            next_column <= grant_target[2:0];
            rr_pointer  <= (grant_index == 3'd5) ? 3'd0 : grant_index + 3'd1;
            if (!grant_write) begin
              rs_ack[grant_stream]    <= 1'b1;
              read_wait[grant_stream] <= 2'(PORT_TURN);
            end
          end

          // column commands
          if (issue_column) begin
            cmd_a       <= issue_write ? CMD_WRITE : CMD_READ;
            stream_a    <= issue_stream;
            ba_a        <= issue_bank;
            a_a         <= {1'b0, issue_last, 2'b00, issue_col_address};
            column_wait <= 3'(BL - 1);
            column_idle <= BL == 1;
            if (!issue_write) begin
              turn_wait <= 4'(READ_TO_WRITE - 1);
              turn_idle <= READ_TO_WRITE == 1;
            end
            if (issue_last) begin
              bank_open[issue_bank] <= 1'b0;
              bank_free[issue_bank] <= 1'b0;
              bank_wait[issue_bank] <= 4'(issue_write ? WRITE_TO_ACT - 1 : READ_TO_ACT - 1);
            end
          end

          if (burst_valid) begin
            burst_count <= burst_count + 5'd1;
            if (issue_last) burst_valid <= 1'b0;
          end

          if (start_ok) begin
            burst_valid  <= 1'b1;
            burst_write  <= next_write;
            burst_stream <= next_stream;
            burst_bank   <= next_bank;
            burst_column <= next_column;
            burst_count  <= 5'd1;
            next_valid   <= 1'b0;
          end else if (activate_ok) begin
            cmd_a       <= CMD_ACT;
            ba_a        <= next_bank;
            a_a         <= next_row;
            next_active <= 1'b1;
            rcd_wait    <= 2'(T_RCD - 1);
            rcd_idle    <= T_RCD == 1;
            rrd_wait    <= T_RRD > 1;
            bank_open[next_bank] <= 1'b1;
            bank_free[next_bank] <= 1'b0;
          end else if (refresh_ok) begin
            cmd_a         <= CMD_REF;
            refresh_count <= 12'd1;
            refresh_due   <= 1'b0;
            bank_free     <= '0;
            for (int b = 0; b < 4; b++) bank_wait[b] <= 4'(T_RFC - 1);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst_cold)
    if (rst_cold)   warm <= 1'b0;
    else if (ready) warm <= 1'b1;

  // The cold reset net pulls warm towards the reset unit, across the die from the controller, so
  // the start reads a copy that sits with its loads. Both resets last many clocks, so the copy is
  // settled before the start.
  always_ff @(posedge clk) warm_local <= warm;

  // WRITE DATA TAKES
  // A stream stays out of the arbitration until its port's answer to the 32nd take can have
  // reached the input register. A read stream is held out in the same way after its ack.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_busy   <= '0;
      write_stream <= '0;
      takes_left   <= '0;
      take_a       <= 1'b0;
      ws_take      <= '0;
      tail_stream  <= '0;
      take_tail    <= '0;
    end else begin
      ws_take <= '0;
      take_a  <= 1'b0;

      if (grant && grant_write) write_busy[grant_stream] <= 1'b1;

      if (start_burst && next_write) begin
        write_stream <= next_stream;
        takes_left   <= 5'd31;
        take_a       <= 1'b1;
        ws_take[next_stream] <= 1'b1;
      end else if (takes_left != 5'd0) begin
        takes_left <= takes_left - 5'd1;
        take_a     <= 1'b1;
        ws_take[write_stream] <= 1'b1;
        if (takes_left == 5'd1) begin
          tail_stream <= write_stream;
          take_tail   <= 2'(PORT_TURN);
        end
      end

      if (take_tail != 2'd0) begin
        take_tail <= take_tail - 2'd1;
        if (take_tail == 2'd1) write_busy[tail_stream] <= 1'b0;
      end
    end
  end

  // OUTPUT STAGE
  // A port shows the word of a take TAKE_TO_WORD clocks later, where it is captured, so the
  // commands and the DQ enable pass through as many register stages as the write data.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < CMD_STAGES; i++) cmd_line[i] <= CMD_NOP;
      oe_line <= '0;
      dqm_b   <= 1'b1;
    end else begin
      cmd_line[0] <= cmd_a;
      for (int i = 1; i < CMD_STAGES; i++) cmd_line[i] <= cmd_line[i-1];
      oe_line <= {oe_line[CMD_STAGES-2:0], take_a};
      dqm_b   <= !ready;
    end
  end

  always_ff @(posedge clk) begin
    ba_line[0]   <= ba_a;
    a_line[0]    <= a_a;
    word_line[0] <= write_stream;
    for (int i = 1; i < CMD_STAGES; i++) begin
      ba_line[i] <= ba_line[i-1];
      a_line[i]  <= a_line[i-1];
    end
    for (int i = 1; i < TAKE_TO_WORD; i++) word_line[i] <= word_line[i-1];
    case (word_line[TAKE_TO_WORD-1])
      2'd0:    wdata_b <= ws_data_q[31:0];
      2'd1:    wdata_b <= ws_data_q[63:32];
      default: wdata_b <= ws_data_q[95:64];
    endcase
  end

  // READ RETURN
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pipe   <= '0;
      for (int i = 0; i < PIPE; i++) read_pipe_stream[i] <= '0;
      words_left  <= '0;
      word_stream <= '0;
      rs_valid    <= '0;
      busy_count  <= '0;
    end else begin
      read_pipe[0]        <= cmd_a == CMD_READ;
      read_pipe_stream[0] <= stream_a;
      for (int i = 1; i < PIPE; i++) begin
        read_pipe[i]        <= read_pipe[i-1];
        read_pipe_stream[i] <= read_pipe_stream[i-1];
      end

      if (read_pipe[PIPE-1]) begin
        words_left  <= 3'(BL - 1);
        word_stream <= read_pipe_stream[PIPE-1];
      end else if (words_left != 3'd0) begin
        words_left <= words_left - 3'd1;
      end

      rs_valid <= '0;
      if (word_valid) rs_valid[word_stream_now] <= 1'b1;

      busy_count <= busy_count + 32'(take_a) + 32'(word_valid);
    end
  end

  assign word_valid      = read_pipe[PIPE-1] || words_left != 3'd0;
  assign word_stream_now = read_pipe[PIPE-1] ? read_pipe_stream[PIPE-1] : word_stream;

  always_ff @(posedge clk) rs_data <= dq_in;

  // PINS
  ofs_out_reg #(
    .WIDTH(23),
    .INIT ({1'b1, CMD_NOP | 4'b1000, 2'b00, 12'h000, 4'hf})
  ) u_command (
    .clk (clk),
    .rst (rst),
    .d   ({1'b1, cmd_line[CMD_STAGES-1], ba_line[CMD_STAGES-1], a_line[CMD_STAGES-1], {4{dqm_b}}}),
    .pad ({sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm})
  );

  ofs_io_reg #(.WIDTH(32)) u_dq (
    .clk (clk),
    .d   (wdata_b),
    .oe  (oe_line[CMD_STAGES-1]),
    .q   (dq_in),
    .pad (sd_dq)
  );

  // The SDRAM clock keeps running through reset
  ofs_oddr u_clock (
    .clk (clk_fwd),
    .rst (1'b0),
    .d0  (1'b1),
    .d1  (1'b0),
    .pad (sd_clk)
  );

endmodule

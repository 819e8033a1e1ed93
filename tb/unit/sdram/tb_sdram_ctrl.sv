// Self-checking testbench of the SDRAM controller with six random streams, full-load runs and a reset in mid-traffic.
`timescale 1ns / 1ps

module tb_sdram_ctrl;

  parameter int INIT_CYCLES    = 100;
  parameter int MODEL_INIT     = 100;
  parameter int READ_CAPTURE   = 4;
  parameter int REFRESH_PERIOD = 1850;
  parameter bit STRICT         = 0;     // run against the top-level SDRAM model instead of the local one

  localparam real PERIOD         = 8.0;
  localparam real PHASE          = 4.0;   // clk_mem_fwd at 180 degrees
  localparam real CLOCK_DELAY    = 3.3;   // forwarded clock pad and flight, assumed as in the top-level testbench
  localparam real INPUT_DELAY    = 3.6;   // command, address and write data pad and flight, assumed
  localparam real RETURN_DELAY   = 2.5;   // read data flight and input buffer, assumed
  localparam real MIN_EFFICIENCY = 0.70;
  localparam int  LINES          = 32;    // lines per frame buffer in the line pattern
  localparam int  LINE_BURSTS    = 2;     // 32-word bursts per line (256 pixels)

  // CLOCKS AND DUT
  logic clk = 1'b0, clk_fwd = 1'b0, rst = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;
  always @(clk) clk_fwd <= #(PHASE) clk;

  logic        ready, refresh_late;
  logic        rst_cold = 1'b1;            // power-up reset; rst alone is a MEM_RESET
  logic [2:0]  ws_req = '0, ws_take, rs_req = '0, rs_ack, rs_valid;
  logic [65:0] ws_addr = '0, rs_addr = '0;
  logic [95:0] ws_data = '0;
  logic [31:0] rs_data, busy_count;
  wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [11:0] sd_a;
  wire  [3:0]  sd_dqm;
  wire  [31:0] sd_dq;

  ofs_sdram_ctrl #(
    .INIT_CYCLES   (INIT_CYCLES),
    .READ_CAPTURE  (READ_CAPTURE),
    .REFRESH_PERIOD(REFRESH_PERIOD)
  ) dut (.*);

  // BOARD
  // The pads have no delay in simulation, so the board and pad delays are applied between the pins and the model.
  logic        m_clk = 1'b0, m_cke = 1'b0, m_cs_n = 1'b1, m_ras_n = 1'b1, m_cas_n = 1'b1, m_we_n = 1'b1;
  logic [1:0]  m_ba = '0;
  logic [11:0] m_a = '0;
  logic [3:0]  m_dqm = '0;
  logic        m_oe = 1'b0;
  logic [31:0] m_wdata = '0;
  logic        model_drive;                // SDRAM drives DQ at the FPGA pins
  int          model_errors, refresh_gap_max;
  bit          row_open = 0;               // a bank active at the device with no auto precharge due
  bit          hide_commands = 0;          // the local model sees NOP only
  bit          report_now = 0;

  always @(sd_clk) m_clk <= #(CLOCK_DELAY) sd_clk;
  always @(sd_cke or sd_cs_n or sd_ras_n or sd_cas_n or sd_we_n or sd_ba or sd_a or sd_dqm or hide_commands)
    {m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} <=
      #(INPUT_DELAY) {sd_cke, sd_cs_n | hide_commands, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm};
  always @(dut.u_dq.oe_q) m_oe <= #(INPUT_DELAY) dut.u_dq.oe_q;
  always @(dut.u_dq.out_q) m_wdata <= #(INPUT_DELAY) dut.u_dq.out_q;

  generate
    if (STRICT) begin : g_strict
      tb_sdram #(
        .NAME("strict"), .INIT_WAIT(MODEL_INIT), .CLOCK_DELAY_NS(CLOCK_DELAY),
        .INPUT_DELAY_NS(INPUT_DELAY), .OUTPUT_DELAY_NS(RETURN_DELAY)
      ) u_model (
        .clk_pin(sd_clk), .cke_pin(sd_cke), .cs_n_pin(sd_cs_n), .ras_n_pin(sd_ras_n), .cas_n_pin(sd_cas_n),
        .we_n_pin(sd_we_n), .ba_pin(sd_ba), .a_pin(sd_a), .dqm_pin(sd_dqm), .dq(sd_dq));

      assign model_drive = |u_model.dq_oe;
      assign model_errors = u_model.errors;
      assign refresh_gap_max = int'(u_model.refresh_gap_max / PERIOD);
      always @(posedge report_now) u_model.report();
      always @(posedge clk) begin
        row_open = 0;
        for (int b = 0; b < 4; b++) if (u_model.bank_active[b] && !u_model.bank_ap[b]) row_open = 1;
      end
    end else begin : g_local
      logic [31:0] model_dq, pad_data = '0;
      logic        sdram_drive;

      tb_sdr_model #(.INIT_CYCLES(MODEL_INIT)) u_model (
        .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
        .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq_in(m_oe ? m_wdata : 32'hf10a_7ed0),
        .dq_out(model_dq), .dq_drive(sdram_drive));

      always @(model_dq) pad_data <= #(RETURN_DELAY) model_dq;
      always @(sdram_drive) model_drive <= #(RETURN_DELAY) sdram_drive;
      assign sd_dq = model_drive ? pad_data : 'z;

      always @(m_oe or sdram_drive)
        if (m_oe && sdram_drive) fail("contention", "FPGA and SDRAM drive DQ at the SDRAM pins");

      assign model_errors = u_model.errors;
      assign refresh_gap_max = u_model.refresh_gap_max;
      always @(posedge rst) if (cycle > 0) u_model.restart();
      always @(posedge clk) begin
        row_open = 0;
        for (int b = 0; b < 4; b++) if (u_model.open_bank[b] && !u_model.auto_pre[b]) row_open = 1;
      end
    end
  endgenerate

  // CHECK ACCOUNTING
  int    errors = 0;
  string fault = "";
  string phase_name = "reset";

  function automatic void fail(string check, string text);
    errors++;
    if (errors <= 20) $display("%0.1f ns ERROR %s (%s): %s", $realtime, check, phase_name, text);
  endfunction

  always @(dut.u_dq.oe_q or model_drive)
    if (dut.u_dq.oe_q && model_drive) fail("contention", "FPGA and SDRAM drive DQ at the FPGA pins");

  // SCOREBOARD
  bit [31:0] memory [bit [21:0]];
  bit        known  [bit [21:0]];
  int        pool   [3][64];           // last written bursts per camera
  int        pool_size[3];
  int        pool_next[3];
  int        written_words = 0, read_words = 0, checked_words = 0;

  // STREAM DRIVERS
  typedef enum int {PATTERN_LINES, PATTERN_RANDOM, PATTERN_SAME_BANK} pattern_t;

  pattern_t  pattern = PATTERN_LINES;
  bit        full_load = 0;
  bit        traffic = 0;
  int        write_gap = 40, read_gap = 40;

  bit        w_have [3];
  int        w_addr [3];
  bit [31:0] w_words[3][32];
  int        w_index[3];
  int        w_line [3];
  int        w_frame[3];
  int        w_done_addr[3];
  longint    w_done_at[3];
  int        w_wait [3];

  bit [2:0]  take_q = '0, ack_q = '0;   // port input registers
  bit [31:0] show_word [3];
  bit        show_valid [3];

  // Request numbers shown on rs_req in the last two cycles (-1 for none): an ack must answer
  // the request shown two cycles before it, which no earlier ack has answered.
  int        r_id [3], r_shown [3][2], r_acked [3];

  bit        r_have [3];
  int        r_addr [3];
  int        r_wait [3];

  // Words of accepted reads, in order of acceptance
  int        exp_stream[$];
  bit        exp_check[$];
  bit [31:0] exp_word [$];

  longint    cycle = 0;
  longint    ready_at = -1;

  function automatic int burst_address(int bank, int row, int burst);
    return (bank << 20) | (row << 8) | (burst << 5);
  endfunction

  function automatic int next_write_address(int c);
    int y, b;
    case (pattern)
      PATTERN_RANDOM:    return burst_address($urandom_range(0, 3), $urandom_range(0, 4095), $urandom_range(0, 7));
      PATTERN_SAME_BANK: return burst_address(0, $urandom_range(0, 4095), $urandom_range(0, 7));
      default: begin
        y = w_line[c] / LINE_BURSTS;
        b = w_frame[c] % 2;
        return burst_address(y % 4, (2 * c + b) * 192 + y / 4, w_line[c] % LINE_BURSTS);
      end
    endcase
  endfunction

  function automatic void new_write(int c);
    w_addr[c] = next_write_address(c);
    for (int i = 0; i < 32; i++) w_words[c][i] = $urandom;
    w_index[c] = 0;
    w_have[c] = 1;
    w_line[c]++;
    if (w_line[c] == LINES * LINE_BURSTS) begin
      w_line[c] = 0;
      w_frame[c]++;
    end
  endfunction

  function automatic bit new_read(int c);
    int source = (pattern == PATTERN_LINES) ? c : $urandom_range(0, 2);
    if (pool_size[source] == 0) return 0;
    r_addr[c] = pool[source][$urandom_range(0, pool_size[source] - 1)];
    if (pattern == PATTERN_SAME_BANK) r_addr[c] = r_addr[c] & 22'h0fffff;
    r_have[c] = 1;
    r_id[c]++;
    return 1;
  endfunction

  function automatic void forget_burst(int address);
    for (int i = 0; i < 32; i++) known[22'(address + i)] = 0;
  endfunction

  // Writes and reads still in the controller when it is reset leave their bursts unknown.
  function automatic void drop_streams();
    for (int c = 0; c < 3; c++) begin
      if (w_have[c] && w_index[c] > 0) forget_burst(w_addr[c]);
      if (cycle - w_done_at[c] < 12) forget_burst(w_done_addr[c]);
      w_have[c] = 0;
      w_index[c] = 0;
      w_wait[c] = 0;
      r_have[c] = 0;
      r_wait[c] = 0;
    end
    exp_stream.delete();
    exp_check.delete();
    exp_word.delete();
  endfunction

  bit        reset_seen = 0;

  always @(posedge rst) if (cycle > 0) begin
    drop_streams();
    reset_seen = 1;
  end

  always @(posedge clk) begin
    cycle++;
    if (ready && ready_at < 0) ready_at = cycle;

    // handshake outputs held low in reset and before initialisation
    if ((rst || !ready) && (ws_take != 0 || rs_ack != 0 || rs_valid != 0))
      fail("reset", $sformatf("take %b ack %b valid %b in reset or before ready", ws_take, rs_ack, rs_valid));
    if (rst && ready) fail("reset", "ready in reset");

    if (!rst) begin
      // write streams, with the take registered in the port as in the frame-delay port
      for (int c = 0; c < 3; c++)
        if (ws_take[c] && !ws_req[c]) fail("take", $sformatf("stream %0d taken without a request", c));
      for (int c = 0; c < 3; c++) begin
        show_valid[c] = 0;
        if (take_q[c]) begin
          if (!w_have[c]) fail("take", $sformatf("stream %0d taken without a burst", c));
          else begin
            if (w_index[c] == 0) begin
              for (int i = 0; i < 32; i++) begin
                memory[22'(w_addr[c] + i)] = w_words[c][i];
                known[22'(w_addr[c] + i)] = 1;
              end
              written_words += 32;
            end
            show_valid[c] = 1;
            show_word[c] = w_words[c][w_index[c]] ^ ((fault == "data" && w_index[c] == 5) ? 32'h1 : 32'h0);
            w_index[c]++;
            if (w_index[c] == 32) begin
              w_have[c] = 0;
              w_done_addr[c] = w_addr[c];
              w_done_at[c] = cycle;
              pool[c][pool_next[c]] = w_addr[c];
              pool_next[c] = (pool_next[c] + 1) % 64;
              if (pool_size[c] < 64) pool_size[c]++;
              w_wait[c] = full_load ? 0 : $urandom_range(0, write_gap);
            end
          end
        end
      end

      // read streams, acks registered in the port
      for (int c = 0; c < 3; c++) if (rs_ack[c]) begin
        if (r_shown[c][1] < 0 || r_shown[c][1] == r_acked[c])
          fail("turn", $sformatf("stream %0d acknowledged with no fresh request two cycles before", c));
        r_acked[c] = r_shown[c][1];
      end
      for (int c = 0; c < 3; c++) begin
        if (ack_q[c]) begin
          if (!r_have[c]) fail("ack", $sformatf("stream %0d acknowledged without a request", c));
          else begin
            for (int i = 0; i < 32; i++) begin
              automatic bit [21:0] k = 22'(r_addr[c] + i);
              automatic bit ok = known.exists(k) && known[k];
              exp_stream.push_back(c);
              exp_check.push_back(ok);
              exp_word.push_back(ok ? memory[k] : 32'h0);
            end
            r_have[c] = 0;
            r_wait[c] = full_load ? 0 : $urandom_range(0, read_gap);
          end
        end
      end

      // read data in order of acceptance
      if ($countones(rs_valid) > 1) fail("order", $sformatf("rs_valid %b", rs_valid));
      for (int c = 0; c < 3; c++) if (rs_valid[c]) begin
        read_words++;
        if (exp_stream.size() == 0)
          fail("order", $sformatf("stream %0d data with no request outstanding", c));
        else begin
          automatic int head = exp_stream.pop_front();
          automatic bit check = exp_check.pop_front();
          automatic bit [31:0] word = exp_word.pop_front();
          if (head != c) fail("order", $sformatf("stream %0d data while stream %0d is due", c, head));
          if (check) begin
            checked_words++;
            if (rs_data !== word) fail("data", $sformatf("stream %0d read %h, expected %h", c, rs_data, word));
          end
        end
      end
    end

    // new requests, also while the controller is in reset
    for (int c = 0; c < 3; c++) begin
      if (!w_have[c] && traffic) begin
        if (w_wait[c] > 0) w_wait[c]--;
        else new_write(c);
      end
      if (!r_have[c] && traffic) begin
        if (r_wait[c] > 0) r_wait[c]--;
        else void'(new_read(c));
      end
    end

    // port signals for the next cycle: a taken word is shown two clocks after its take
    for (int c = 0; c < 3; c++) begin
      ws_req[c] <= w_have[c];
      ws_addr[22*c +: 22] <= 22'(w_addr[c]);
      if (show_valid[c])
        ws_data[32*c +: 32] <= show_word[c];
      else
        ws_data[32*c +: 32] <= $urandom;
      rs_req[c] <= r_have[c];
      rs_addr[22*c +: 22] <= 22'(r_addr[c]);
    end
    for (int c = 0; c < 3; c++) begin
      r_shown[c][1] = r_shown[c][0];
      r_shown[c][0] = r_have[c] ? r_id[c] : -1;
    end
    take_q <= rst ? 3'b0 : ws_take;
    ack_q  <= rst ? 3'b0 : rs_ack;
  end

  // Asynchronous assertion between clock edges
  always @(negedge clk)
    if (rst && (ws_take != 0 || rs_ack != 0 || rs_valid != 0))
      fail("reset", "handshake output high while reset is asserted");

  // PHASES
  string title = "tb_sdram_ctrl";
  string verdict;
  real  efficiency [3];
  string pattern_name [3] = '{"lines", "random", "same bank"};

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic measure(pattern_t p, int index);
    longint start_count, start_cycle;
    phase_name = {"full load, ", pattern_name[index]};
    pattern = p;
    full_load = 1;
    if (fault == "light") begin
      full_load = 0;
      write_gap = 600;
      read_gap = 600;
    end
    run(3000);
    start_count = busy_count;
    start_cycle = cycle;
    run(12000);
    efficiency[index] = real'(busy_count - start_count) / real'(cycle - start_cycle);
    full_load = 0;
  endtask

  task automatic inject_fault();
    case (fault)
      "trcd":       force dut.rcd_wait = 2'd0;
      "turn":       begin
                      // the arbiter keeps seeing stream 0's request after its ack
                      force dut.read_busy = 3'b000;
                      force dut.rs_req_q[0] = 1'b1;
                      run(200);
                      release dut.rs_req_q[0];
                      release dut.read_busy;
                    end
      "turnaround": force dut.turn_wait = 4'd0;
      "trp":        begin
                      force dut.bank_wait[0] = 4'd0;
                      force dut.bank_wait[1] = 4'd0;
                      force dut.bank_wait[2] = 4'd0;
                      force dut.bank_wait[3] = 4'd0;
                    end
      "order":      begin
                      @(posedge rs_valid[0]);
                      force dut.word_stream_now = 2'd1;
                      run(2);
                      release dut.word_stream_now;
                    end
      "rowhold":    begin
                      // a row opened and then nothing for longer than tRAS max
                      wait (row_open);
                      hide_commands = 1;
                      run(13000);
                      hide_commands = 0;
                    end
      "norefresh":  begin
                      force dut.refresh_due = 1'b0;
                      run(20000);
                      release dut.refresh_due;
                    end
      "ack":        begin
                      wait (ready && rs_req[1] == 1'b0);
                      force dut.rs_ack = 3'b010;
                      @(posedge clk);
                      release dut.rs_ack;
                    end
      default: ;
    endcase
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    for (int c = 0; c < 3; c++) begin
      w_have[c] = 0; w_index[c] = 0; w_line[c] = 8 * c; w_frame[c] = 0; w_wait[c] = 0;
      w_done_addr[c] = 0; w_done_at[c] = -100; r_have[c] = 0; r_wait[c] = 0;
      pool_size[c] = 0; pool_next[c] = 0;
      r_id[c] = 0; r_acked[c] = -1; r_shown[c] = '{-1, -1};
    end

    run(10);
    @(posedge clk) begin
      rst <= 1'b0;
      rst_cold <= 1'b0;
    end
    wait (ready);
    phase_name = "random traffic";
    traffic = 1;
    fork inject_fault(); join_none
    run(25000);

    measure(PATTERN_RANDOM, 1);
    measure(PATTERN_LINES, 0);
    measure(PATTERN_SAME_BANK, 2);

    // reset in mid-traffic with a row open, released with requests already waiting in the first
    // cycle after it
    phase_name = "reset";
    pattern = PATTERN_LINES;
    run(1234);
    for (int i = 0; i < 5000 && !row_open; i++) @(posedge clk);
    if (!row_open) fail("coverage", "no row open for the reset");
    #(1.3) rst = 1'b1;
    if (fault == "reset") force dut.ws_take = 3'b001;
    run(5);
    release dut.ws_take;
    @(posedge clk) rst <= 1'b0;
    @(posedge clk);
    if (ws_req == 3'b0 || rs_req == 3'b0) fail("coverage", "no request in the first cycle after reset");
    if (fault == "stale") begin
      @(posedge clk);
      force dut.words_left = 3'd7;
      @(posedge clk);
      release dut.words_left;
    end

    // second reset at the first AUTO REFRESH after the first
    for (int i = 0; i < 2 * INIT_CYCLES + 1000 && !ready && {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} != 4'b0001; i++)
      @(negedge clk);
    if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} != 4'b0001)
      fail("coverage", $sformatf("no AUTO REFRESH before ready after the reset (ready %b)", ready));
    #(2.1) rst = 1'b1;
    run(3);
    @(posedge clk) rst <= 1'b0;
    wait (ready);
    phase_name = "after reset";
    run(8000);

    // drain
    phase_name = "drain";
    traffic = 0;
    run(400);
    for (int c = 0; c < 3; c++) begin
      if (w_have[c]) fail("drain", $sformatf("write stream %0d still waiting", c));
      if (r_have[c]) fail("drain", $sformatf("read stream %0d not served", c));
    end
    if (exp_stream.size() != 0) fail("drain", $sformatf("%0d read words missing", exp_stream.size()));
    if (refresh_late) fail("refresh", "refresh_late set");
    for (int i = 0; i < 3; i++)
      if (efficiency[i] < MIN_EFFICIENCY)
        fail("efficiency", $sformatf("%s pattern %.3f below %.2f", pattern_name[i], efficiency[i], MIN_EFFICIENCY));
    if (checked_words < 10000) fail("coverage", $sformatf("only %0d words checked", checked_words));
    if (!reset_seen) fail("coverage", "no reset applied");

    report_now = 1;
    #1;

    verdict = (errors == 0 && model_errors == 0) ? "PASS" : "FAIL";
    if (STRICT) title = {title, " strict"};
    if (fault != "") title = {title, " fault ", fault};
    $display("%s: %s, %0d errors, %0d SDRAM model errors, %0d words written, %0d read, %0d checked, efficiency lines %.3f random %.3f same bank %.3f, longest refresh gap %0d clocks",
             title, verdict, errors, model_errors,
             written_words, read_words, checked_words, efficiency[0], efficiency[1], efficiency[2], refresh_gap_max);
    if (errors != 0 || model_errors != 0) $fatal(1, "tb_sdram_ctrl failed");
    $finish;
  end

endmodule

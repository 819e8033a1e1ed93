// Self-checking testbench of the host unit's flash engine with an SPI host and the flash model.
`timescale 1ns / 1ps

module tb_flash;

  parameter real T_PROGRAM = 20_000.0;
  parameter real T_ERASE   = 100_000.0;
  parameter bit  FULL      = 1'b0;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst;
  logic spi_cs_n;

  initial begin
    rst = 1'b0;
    spi_cs_n = 1'b0;
    #1;
    rst = 1'b1;
    spi_cs_n = 1'b1;
  end

  always #5 clk = ~clk;

  // DUT

  logic        spi_sck = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        spi_miso, spi_miso_oe, irq;

  logic        flow_valid = 1'b0;
  logic [2:0]  flow_cam = '0;
  logic [3:0]  flow_col = '0;
  logic [3:0]  flow_row = '0;
  logic        flow_last = 1'b0;
  logic [7:0]  flow_x = '0;
  logic [7:0]  flow_y = '0;
  logic [5:0]  cam_leave = '0;
  logic [5:0]  chain_reset = '0;
  logic [5:0]  cam_sof = '0;
  logic [5:0]  commit_applied, cam_joined;

  logic [59:0]  black;
  logic [239:0] cv, ch;
  logic [29:0]  shift;
  logic [59:0]  origin_x, origin_y;
  logic [5:0]   stop;
  logic         run;
  logic [10:0]  act_w, line_total;
  logic [9:0]   act_h, frame_lines;
  logic [3:0]   grid_cols, grid_rows;
  logic [7:0]   det_mant;
  logic [5:0]   det_exp;
  logic         mem_reset_req, proc_reset_req;
  logic [5:0]   cam_restart;
  logic [5:0]   tbl_we;
  logic         tbl_sel;
  logic [10:0]  tbl_addr;
  logic [7:0]   tbl_data;
  logic [41:0]  sensor_addr;
  logic [35:0]  script_len;
  logic [95:0]  reset_width, reset_wait;
  logic [95:0]  soft_reg, soft_value, restart_reg, restart_value;
  logic [7:0]   script_addr = '0;
  logic         script_read = 1'b1;
  logic [31:0]  script_data;

  // Upgrade ports, idle
  logic [1:0]   flow_conf = '0;
  logic         flow_derot = 1'b0;
  logic         store_wr_req = 1'b0, store_rd_req = 1'b0;
  logic [8:0]   store_wr_addr = '0, store_rd_addr = '0;
  logic [35:0]  store_wr_data = '0;
  logic         store_wr_ack, store_rd_ack, store_rd_valid;
  logic [35:0]  store_rd_data;
  logic [95:0]  imu_theta;
  logic [15:0]  imu_ticks;
  logic         imu_ok, imu_acc, upg_commit;
  logic         imu_hold = 1'b0;
  logic [47:0]  imu_rate;
  logic         upg_derot_en;
  logic [17:0]  upg_conf_t;
  logic [10:0]  upg_focal;
  logic [16:0]  upg_focal_recip;
  logic [11:0]  upg_cx2, upg_cy2;
  logic [15:0]  upg_shutter;
  logic [47:0]  upg_bias;
  logic [53:0]  upg_mount;
  logic         imu_sck, imu_cs_n, imu_mosi;
  logic         imu_miso = 1'b0, imu_int = 1'b0;

  logic [5:0]   cam_lost = '0;
  logic [5:0]   cam_recovering = '0;
  logic [5:0]   cam_nack = '0;
  logic [95:0]  cam_frames = '0;
  logic [47:0]  cam_faults = '0;
  logic [47:0]  cam_overruns = '0;
  logic [3:0]   mem_status = '0;
  logic         mem_error = 1'b0;

  logic         flash_sck, flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

  // Release 2.1 ports, idle
  logic [31:0]  time_us;
  logic [59:0]  clip_level;
  logic [5:0]   exp_fresh, rec_sel;
  logic [1:0]   rec_word;
  logic [197:0] rec_data = '0;
  logic [95:0]  soft_wait;
  logic [5:0]   exp_req, gain_req, acc_write_req, acc_read_req, acc_result_sel;
  logic [5:0]   exp_busy = '0, gain_busy = '0, acc_busy = '0;
  logic [5:0]   xfer_end = '0, xfer_nack = '0, acc_end = '0, acc_nack = '0, acc_aborted = '0;
  logic [15:0]  acc_result = '0;

  ofs_host dut (.*);

  tb_flash_model #(.T_PROGRAM(T_PROGRAM), .T_ERASE(T_ERASE)) flash (
    .sck    (flash_sck),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n)
  );

  // CHECK BOOKKEEPING

  int checks = 0;
  int failures = 0;
  string group = "";

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 60) $display("FAIL [%s] %s at %0t", group, what, $time);
    end
  endtask

  task automatic check_eq(input longint got, input longint want, input string what);
    check(got == want, $sformatf("%s: got 0x%0h, want 0x%0h", what, got, want));
  endtask

  // Planted fault: expects the golden region to be writable, so the refusal tests must fail
  bit plant_golden = 1'b0;
  initial plant_golden = $test$plusargs("plant_golden");

  // SPI HOST MODEL

  real sck_half = 20.0;                   // 25 MHz
  real t_lead   = 20.0;
  real t_lag    = 20.0;
  real t_idle   = 100.0;

  logic [7:0] tx_buf [0:4095];
  logic [7:0] rx_buf [0:4095];
  int         spi_bytes = 0;

  task automatic spi_transfer(input int nbytes);
    logic [7:0] rx;
    spi_mosi = tx_buf[0][7];
    spi_cs_n = 1'b0;
    #(t_lead);
    for (int i = 0; i < nbytes; i++) begin
      rx = '0;
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = tx_buf[i][b];
        if (!(i == 0 && b == 7)) #(sck_half);
        spi_sck = 1'b1;
        rx[b] = spi_miso;
        #(sck_half);
        spi_sck = 1'b0;
      end
      rx_buf[i] = rx;
    end
    #(t_lag);
    spi_cs_n = 1'b1;
    #(t_idle);
    spi_bytes += nbytes;
  endtask

  task automatic reg_write(input int addr, input int n);
    tx_buf[0] = 8'h02;
    tx_buf[1] = 8'(addr >> 8);
    tx_buf[2] = 8'(addr);
    spi_transfer(3 + n);
  endtask

  task automatic reg_write1(input int addr, input int value);
    tx_buf[3] = 8'(value);
    reg_write(addr, 1);
  endtask

  task automatic reg_write3(input int addr, input int value);
    tx_buf[3] = 8'(value);
    tx_buf[4] = 8'(value >> 8);
    tx_buf[5] = 8'(value >> 16);
    reg_write(addr, 3);
  endtask

  // Result in rx_buf[4..]
  task automatic reg_read(input int addr, input int n);
    tx_buf[0] = 8'h03;
    tx_buf[1] = 8'(addr >> 8);
    tx_buf[2] = 8'(addr);
    for (int i = 3; i < 4 + n; i++) tx_buf[i] = 8'h00;
    spi_transfer(4 + n);
  endtask

  function automatic logic [7:0] rd(input int i);
    return rx_buf[4 + i];
  endfunction

  task automatic reg_read1(input int addr, output logic [7:0] value);
    reg_read(addr, 1);
    value = rx_buf[4];
  endtask

  // With no IMU on the pins the reader raises IMU_FAULT at every ID read, so IRQ_STATUS is
  // compared on its six release 1.0 bits
  task automatic expect_reg(input int addr, input int want, input string name);
    logic [7:0] v;
    reg_read1(addr, v);
    if (addr == 16'h0004) v = v & 8'h3F;
    check_eq(v, want, name);
  endtask

  // REGISTERS

  localparam int FL_BUF = 16'h7000, FL_CMD = 16'h7100, FL_STATUS = 16'h7101, FL_ADDR = 16'h7102;
  localparam int FL_LEN = 16'h7105, FL_COUNT = 16'h7106, FL_CRC = 16'h710C, FL_ID = 16'h7110;
  localparam int FL_SR = 16'h7113, FL_GOLDEN = 16'h7114, IRQ_STATUS = 16'h0004;
  localparam int BUSY = 1, DONE = 2, GOLDEN = 4, REFUSED_BUSY = 8, TIMEOUT = 16, BAD_ARG = 32;
  localparam int IRQ_REFUSED = 8, IRQ_FLASH_DONE = 16;

  task automatic clear_status();
    reg_write1(FL_STATUS, 8'h3E);
    reg_write1(IRQ_STATUS, 8'h3F);
  endtask

  // Polls FL_STATUS until BUSY is low and DONE high, or the limit passes
  task automatic wait_done(input realtime limit, output logic [7:0] status);
    realtime start;
    start = $realtime;
    do begin
      reg_read1(FL_STATUS, status);
    end while ((status & 8'h03) != DONE && $realtime - start < limit);
    check((status & 8'h03) == DONE, $sformatf("command done within %0.0f us, status 0x%02h", limit / 1000.0, status));
  endtask

  task automatic run_command(input int code, output logic [7:0] status);
    reg_write1(FL_CMD, code);
    wait_done(20.0 * (flash.t_erase + flash.t_program) + 1e6, status);
  endtask

  task automatic proc_reset();
    @(posedge clk);
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // Flash activity seen on the pins, counted by CS_N falling edges
  int flash_selects = 0;
  always @(negedge flash_cs_n) if (!rst) flash_selects++;

  // Engine-side CS_N high time between transfers
  realtime cs_rise = -1e9;
  realtime cs_high_min = 1e9;
  always @(posedge flash_cs_n) cs_rise = $realtime;
  always @(negedge flash_cs_n) if ($realtime - cs_rise < cs_high_min) cs_high_min = $realtime - cs_rise;

  // SCK edges against clk_proc: SCK must run at clk_proc / 4
  realtime sck_last = 0;
  realtime sck_period_min = 1e9;
  always @(posedge flash_sck) begin
    if (sck_last > 0 && $realtime - sck_last < sck_period_min) sck_period_min = $realtime - sck_last;
    sck_last = $realtime;
  end
  always @(posedge flash_cs_n) sck_last = 0;

  // EXPECTED CONTENTS

  localparam int REGION = 4 * 1024 * 1024;
  logic [7:0] expect_update [0:REGION-1];
  int         contents_bytes;
  string      sequence_file, contents_file, preload_file;
  string      bench = "tb_flash";

  task automatic load_files();
    if (!$value$plusargs("sequence=%s", sequence_file)) sequence_file = "update.seq";
    if (!$value$plusargs("contents=%s", contents_file)) contents_file = "contents.hex";
    if (!$value$plusargs("preload=%s", preload_file)) preload_file = "preload.hex";
    if (!$value$plusargs("contents_bytes=%d", contents_bytes)) contents_bytes = 0;
    for (int i = 0; i < REGION; i++) expect_update[i] = 8'hFF;
    $readmemh(contents_file, expect_update);
  endtask

  // Flash back to its preloaded state: old image at 0, golden image and jump table
  task automatic flash_preload();
    for (int i = 0; i < FLASH_SIZE; i++) flash.mem[i] = 8'hFF;
    flash.load(preload_file);
  endtask

  localparam int FLASH_SIZE = 16 * 1024 * 1024;
  localparam int PROTECTED  = 24'h400000;
  logic [7:0] preload_copy [0:FLASH_SIZE-1];
  int         update_end;                  // end of the sectors the update erases

  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // SEQUENCE REPLAY

  int seq_writes, seq_reads, seq_polls, seq_mismatches;
  int cut_marker_writes;                   // W lines since the cut marker, -1 before it
  bit seq_ended_by_cut;

  // Replays a command-sequence file; with cut_label set it stops at the first line after the
  // cut_writes-th W line that follows marker cut_label (0: right after the marker)
  task automatic replay(input string file, input string cut_label, input int cut_writes);
    int fd, n;
    string line, tokens[$];
    seq_writes = 0; seq_reads = 0; seq_polls = 0; seq_mismatches = 0;
    cut_marker_writes = -1;
    seq_ended_by_cut = 0;
    fd = $fopen(file, "r");
    check(fd != 0, {"open ", file});
    if (fd == 0) return;
    while (!$feof(fd)) begin
      line = "";
      n = $fgets(line, fd);
      if (n == 0) break;
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0][0] == "#") continue;
      if (cut_marker_writes >= 0 && cut_marker_writes == cut_writes) begin
        seq_ended_by_cut = 1;
        break;
      end
      case (tokens[0])
        "M": begin
          check(tokens.size() == 2, {"marker line: ", line});
          if (cut_label != "" && tokens[1] == cut_label && cut_marker_writes < 0) cut_marker_writes = 0;
        end
        "W": begin
          for (int i = 2; i < tokens.size(); i++) tx_buf[1 + i] = 8'(tokens[i].atohex());
          reg_write(tokens[1].atohex(), tokens.size() - 2);
          seq_writes++;
          if (cut_marker_writes >= 0) cut_marker_writes++;
        end
        "R": begin
          int count;
          count = tokens[2].atoi();
          reg_read(tokens[1].atohex(), count);
          seq_reads++;
          if (tokens.size() > 3) begin
            check(tokens.size() == 3 + count, {"read line: ", line});
            for (int i = 0; i < count; i++)
              if (rd(i) != 8'(tokens[3 + i].atohex())) begin
                seq_mismatches++;
                check(0, $sformatf("line '%s': byte %0d read 0x%02h", line.substr(0, line.len() - 2), i, rd(i)));
              end
          end
        end
        "P": begin
          logic [7:0] v, mask, value;
          realtime start;
          mask  = 8'(tokens[2].atohex());
          value = 8'(tokens[3].atohex());
          start = $realtime;
          do begin
            reg_read1(tokens[1].atohex(), v);
            seq_polls++;
          end while ((v & mask) != value && $realtime - start < 20.0 * (flash.t_erase + flash.t_program) + 1e6);
          if ((v & mask) != value) begin
            check(0, $sformatf("poll '%s' ended at 0x%02h", line.substr(0, line.len() - 2), v));
            break;
          end
        end
        default: check(0, {"unparsed line: ", line});
      endcase
    end
    $fclose(fd);
  endtask

  function automatic void split(input string line, output string tokens[$]);
    string word;
    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0) tokens.push_back(word);
  endfunction

  // W lines after a marker up to the next marker
  function automatic int writes_after(input string file, input string label);
    int fd, n, count;
    bit in_section;
    string line, tokens[$];
    count = 0;
    in_section = 0;
    fd = $fopen(file, "r");
    while (fd != 0 && !$feof(fd)) begin
      line = "";
      n = $fgets(line, fd);
      if (n == 0) break;
      split(line, tokens);
      if (tokens.size() == 0) continue;
      if (tokens[0] == "M") begin
        if (in_section) break;
        in_section = tokens[1] == label;
      end else if (in_section && tokens[0] == "W") begin
        count++;
      end
    end
    if (fd != 0) $fclose(fd);
    return count;
  endfunction

  // CHECKS OF THE FLASH CONTENTS

  task automatic check_update_exact(input string what);
    int wrong;
    wrong = 0;
    for (int i = 0; i < REGION; i++) begin
      logic [7:0] want;
      want = i < update_end ? expect_update[i] : preload_copy[i];
      if (flash.mem[i] != want) begin
        if (wrong < 5) check(0, $sformatf("%s: flash 0x%06h holds 0x%02h, want 0x%02h", what, i, flash.mem[i], want));
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d bytes differ in the update region", what, wrong));
  endtask

  task automatic check_no_preamble(input string what);
    bit found;
    found = 0;
    for (int i = 0; i < 1024; i++)
      if ({flash.mem[i], flash.mem[i + 1], flash.mem[i + 2], flash.mem[i + 3]} == 32'hFFFFBDB3) found = 1;
    check(flash.mem[0] == 8'hFF, $sformatf("%s: address 0 reads 0x%02h, want 0xFF", what, flash.mem[0]));
    check(!found, $sformatf("%s: no preamble in the first 1 KiB", what));
  endtask

  task automatic check_golden_untouched(input string what);
    int wrong;
    wrong = 0;
    for (int i = PROTECTED; i < FLASH_SIZE; i++) if (flash.mem[i] != preload_copy[i]) wrong++;
    check(wrong == 0, $sformatf("%s: %0d bytes changed in the protected region", what, wrong));
  endtask

  task automatic wait_flash_idle();
    while (flash.wip) #1000;
  endtask

  // TESTS

  task automatic test_identify();
    logic [7:0] status;
    group = "identify";
    clear_status();
    expect_reg(FL_CMD, 8'h00, "FL_CMD idle");
    expect_reg(FL_GOLDEN, 8'h40, "FL_GOLDEN");
    run_command(8'h01, status);
    check_eq(status, DONE, "READ_ID status");
    expect_reg(FL_CMD, 8'h00, "FL_CMD idle after READ_ID");
    reg_read(FL_ID, 3);
    check_eq({rd(0), rd(1), rd(2)}, 24'hEF4018, "FL_ID");
    expect_reg(IRQ_STATUS, IRQ_FLASH_DONE, "IRQ FLASH_DONE after READ_ID");
    clear_status();
    run_command(8'h02, status);
    check_eq(status, DONE, "READ_STATUS status");
    expect_reg(FL_SR, 8'h00, "FL_SR idle flash");
    clear_status();
    expect_reg(FL_STATUS, 8'h00, "DONE cleared by W1C");
    reg_read(16'h7109, 3);
    check(rd(0) == 0 && rd(1) == 0 && rd(2) == 0, "0x7109..0x710B read 0");
    reg_read(16'h7115, 4);
    check(rd(0) == 0 && rd(1) == 0 && rd(2) == 0 && rd(3) == 0, "0x7115.. read 0");
  endtask

  task automatic test_update();
    group = "update";
    flash_preload();
    clear_status();
    replay(sequence_file, "", 0);
    check_eq(seq_mismatches, 0, "sequence read mismatches");
    check(seq_writes > 0 && seq_polls > 0, "sequence replayed");
    check_update_exact("complete update");
    check_golden_untouched("complete update");
    $display("update: %0d writes, %0d reads, %0d polls, %0d SPI bytes, ended at %0.3f ms",
             seq_writes, seq_reads, seq_polls, spi_bytes, $realtime / 1e6);
  endtask

  task automatic refused(input int code, input int address, input int want_bits, input string what);
    logic [7:0] status;
    int selects;
    clear_status();
    reg_write3(FL_ADDR, address);
    selects = flash_selects;
    reg_write1(FL_CMD, code);
    repeat (400) @(posedge clk);
    reg_read1(FL_STATUS, status);
    if (plant_golden && want_bits == GOLDEN) want_bits = 0;
    check_eq(status & 8'h3F, want_bits, {what, ": FL_STATUS"});
    expect_reg(IRQ_STATUS, want_bits != 0 ? IRQ_REFUSED : 0, {what, ": IRQ_STATUS REFUSED only"});
    check_eq(flash_selects - selects, 0, {what, ": no flash transfer"});
    expect_reg(FL_CMD, 8'h00, {what, ": FL_CMD idle"});
  endtask

  task automatic test_golden();
    logic [7:0] status;
    group = "golden";
    flash_preload();
    for (int i = 0; i < 256; i++) tx_buf[3 + i] = 8'h00;
    reg_write(FL_BUF, 256);
    reg_write1(FL_LEN, 8'hFF);
    refused(8'h04, 24'h400000, GOLDEN, "erase 0x400000");
    refused(8'h04, 24'h7A5A5A, GOLDEN, "erase 0x7A5A5A");
    refused(8'h04, 24'hFFFFFF, GOLDEN, "erase 0xFFFFFF");
    refused(8'h05, 24'h400000, GOLDEN, "program 0x400000");
    refused(8'h05, 24'hFFFF00, GOLDEN, "program 0xFFFF00");
    check_golden_untouched("refused commands");

    // Last update sector and page are allowed
    clear_status();
    reg_write3(FL_ADDR, 24'h3FFF00);
    run_command(8'h05, status);
    check_eq(status, DONE, "program 0x3FFF00 allowed");
    check(flash.mem[24'h3FFF00] == 8'h00 && flash.mem[24'h3FFFFF] == 8'h00, "page 0x3FFF00 programmed");
    clear_status();
    run_command(8'h04, status);
    check_eq(status, DONE, "erase of sector 0x3F allowed");
    check(flash.mem[24'h3FFF00] == 8'hFF, "sector 0x3F erased");

    // Reads of the protected region are allowed
    clear_status();
    reg_write3(FL_ADDR, 24'h400000);
    reg_write1(FL_LEN, 8'h0F);
    run_command(8'h06, status);
    check_eq(status, DONE, "read of 0x400000 allowed");
    reg_read(FL_BUF, 16);
    for (int i = 0; i < 16; i++) check_eq(rd(i), flash.mem[24'h400000 + i], $sformatf("FL_BUF %0d after READ", i));
    clear_status();
    reg_write3(FL_ADDR, 24'hFFFF00);
    reg_write3(FL_COUNT, 256);
    run_command(8'h07, status);
    check_eq(status, DONE, "CRC of the jump table allowed");
    begin
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 24'hFFFF00; i < FLASH_SIZE; i++) crc = crc32_update(crc, flash.mem[i]);
      crc = ~crc;
      reg_read(FL_CRC, 4);
      check_eq({rd(3), rd(2), rd(1), rd(0)}, crc, "FL_CRC of the jump table");
    end
    clear_status();
    reg_write3(FL_COUNT, 0);
    run_command(8'h07, status);
    reg_read(FL_CRC, 4);
    check_eq({rd(3), rd(2), rd(1), rd(0)}, 32'h0, "CRC of nothing");
    clear_status();
  endtask

  task automatic test_bad_arg();
    logic [7:0] status;
    group = "bad_arg";
    reg_write1(FL_LEN, 8'h80);
    refused(8'h05, 24'h000080, BAD_ARG, "program 0x80 + 129 bytes crosses the page");
    refused(8'h08, 24'h000000, BAD_ARG, "code 0x08");
    refused(8'hFF, 24'h000000, BAD_ARG, "code 0xFF");
    reg_write1(FL_LEN, 8'h7F);
    for (int i = 0; i < 128; i++) tx_buf[3 + i] = 8'(i);
    reg_write(FL_BUF, 128);
    clear_status();
    reg_write3(FL_ADDR, 24'h3F0080);
    run_command(8'h05, status);
    check_eq(status, DONE, "program 0x80 + 128 bytes fits the page");
    check(flash.mem[24'h3F0080] == 8'd0 && flash.mem[24'h3F00FF] == 8'd127 && flash.mem[24'h3F007F] == 8'hFF,
          "bytes 0x80..0xFF of the page programmed");
    clear_status();
  endtask

  task automatic test_busy();
    logic [7:0] status, value;
    int selects;
    group = "busy";
    flash.t_erase = 200_000.0;
    clear_status();
    reg_write3(FL_ADDR, 24'h020000);
    reg_write1(FL_LEN, 8'h10);
    reg_write3(FL_COUNT, 24'h000123);
    reg_write1(FL_CMD, 8'h04);
    repeat (20) @(posedge clk);
    expect_reg(FL_STATUS, BUSY, "BUSY during erase");
    expect_reg(FL_CMD, 8'h04, "FL_CMD reads the running code");
    reg_write3(FL_ADDR, 24'h050000);
    reg_write1(FL_LEN, 8'h22);
    reg_write3(FL_COUNT, 24'h000777);
    tx_buf[3] = 8'h5A;
    reg_write(FL_BUF + 3, 1);
    reg_write1(FL_CMD, 8'h01);
    reg_read1(FL_STATUS, status);
    check_eq(status, BUSY | REFUSED_BUSY, "REFUSED_BUSY while BUSY");
    expect_reg(IRQ_STATUS, IRQ_REFUSED, "IRQ REFUSED while BUSY");
    reg_read(FL_ADDR, 7);
    check_eq({rd(2), rd(1), rd(0)}, 24'h020000, "FL_ADDR kept");
    check_eq(rd(3), 8'h10, "FL_LEN kept");
    check_eq({rd(6), rd(5), rd(4)}, 24'h000123, "FL_COUNT kept");
    expect_reg(FL_CMD, 8'h04, "running command kept");
    wait_done(10.0 * flash.t_erase, status);
    check_eq(status, DONE | REFUSED_BUSY, "erase ended with DONE");
    check(flash.erases > 0 && flash.mem[24'h020000] == 8'hFF, "erase went to its own sector");
    reg_read(FL_BUF + 3, 1);
    check(rd(0) != 8'h5A, "FL_BUF write while BUSY ignored");
    clear_status();
    flash.t_erase = T_ERASE;
  endtask

  task automatic test_reset_mid_program();
    logic [7:0] status;
    int errors;
    group = "reset";
    flash.t_program = 400_000.0;
    clear_status();
    for (int i = 0; i < 256; i++) tx_buf[3 + i] = 8'(255 - i);
    reg_write(FL_BUF, 256);
    reg_write3(FL_ADDR, 24'h030000);
    reg_write1(FL_LEN, 8'hFF);
    run_command(8'h04, status);
    clear_status();
    reg_write1(FL_CMD, 8'h05);
    wait (flash.wip === 1'b1);
    #(50_000);
    errors = flash.errors;
    proc_reset();
    expect_reg(FL_STATUS, 8'h00, "registers cleared by the reset");
    expect_reg(FL_CMD, 8'h00, "FL_CMD cleared by the reset");
    check(flash.wip, "flash still programming after the reset");
    reg_write3(FL_ADDR, 24'h030000);
    reg_write1(FL_LEN, 8'h07);
    reg_write1(FL_CMD, 8'h06);
    wait_done(4.0 * flash.t_program, status);
    check_eq(status, DONE, "read after the reset");
    check_eq(flash.errors - errors, 0, "no command reached the flash while WIP");
    reg_read(FL_BUF, 8);
    for (int i = 0; i < 8; i++) check_eq(rd(i), 255 - i, $sformatf("read-back byte %0d", i));
    clear_status();
    flash.t_program = T_PROGRAM;
  endtask

  // A program that outlasts the 10 ms poll limit ends with TIMEOUT and DONE
  task automatic test_timeout();
    logic [7:0] status;
    int errors;
    group = "timeout";
    flash.t_program = 10_600_000.0;
    clear_status();
    reg_write3(FL_ADDR, 24'h3F0000);
    reg_write1(FL_LEN, 8'h00);
    run_command(8'h05, status);
    check_eq(status, DONE | TIMEOUT, "program past 10 ms times out");
    check(flash.wip, "flash still busy at the time-out");
    check(flash_cs_n, "CS_N high after the time-out");
    expect_reg(IRQ_STATUS, IRQ_FLASH_DONE, "FLASH_DONE after the time-out");
    clear_status();
    errors = flash.errors;
    run_command(8'h02, status);
    check_eq(status, DONE, "next command waits for WIP");
    check_eq(flash.errors - errors, 0, "no command reached the flash while WIP");
    clear_status();
    flash.t_program = T_PROGRAM;
  endtask

  task automatic cut_case(input string label, input int writes, input bit wait_transfer, input string what);
    int cuts;
    group = {"cut ", what};
    flash_preload();
    clear_status();
    replay(sequence_file, label, writes);
    check(seq_ended_by_cut, "sequence stopped at the cut");
    cuts = flash.cuts;
    if (wait_transfer) wait (flash.selected && flash.opcode == 8'h02 && flash.bytes > 100 && flash.bits == 3);
    proc_reset();
    if (wait_transfer) check_eq(flash.cuts - cuts, 1, "reset cut the page-program transfer inside a byte");
    wait_flash_idle();
    check_no_preamble(what);
    check_golden_untouched(what);
  endtask

  task automatic test_cuts();
    int program_writes, program0_writes;
    program_writes  = writes_after(sequence_file, "program");
    program0_writes = writes_after(sequence_file, "program0");
    cut_case("erase", 0, 0, "after the first erase");
    // Each page is four W lines: buffer, address, command, status clear
    cut_case("program", 4 * (program_writes / 8) + 3, 1, "in mid-program");
    cut_case("program0", program0_writes - 4, 0, "before the last program");
    check(program0_writes >= 4, "sector 0 has pages to program");

    // The update repeated after a cut completes
    group = "retry";
    clear_status();
    replay(sequence_file, "", 0);
    check_eq(seq_mismatches, 0, "retried sequence read mismatches");
    check_update_exact("retried update");
  endtask

  // Flow reads while an erase runs

  task automatic post_frame(input int frame);
    for (int i = 0; i < 165; i++) begin
      @(negedge clk);
      flow_valid = 1'b1;
      flow_cam   = 3'd0;
      flow_col   = 4'(i % 15);
      flow_row   = 4'(i / 15);
      flow_last  = i == 164;
      flow_x     = 8'(frame);
      flow_y     = 8'(i);
    end
    @(negedge clk);
    flow_valid = 1'b0;
    flow_last  = 1'b0;
  endtask

  task automatic test_flow_during_erase();
    logic [7:0] status;
    group = "flow";
    flash.t_erase = 3_000_000.0;
    clear_status();
    reg_write3(FL_ADDR, 24'h040000);
    reg_write1(FL_CMD, 8'h04);
    repeat (50) @(posedge clk);
    expect_reg(FL_STATUS, BUSY, "erase running");
    post_frame(7);
    post_frame(8);
    expect_reg(16'h0000, 8'h5A, "ID register during the erase");
    reg_read(16'h7FFC, 4 + 1980);
    check_eq(rd(1), 8'h01, "SET_PRESENT");
    for (int i = 0; i < 165; i++) begin
      check_eq(rd(4 + 2 * i), 8, $sformatf("flow x of patch %0d", i));
      check_eq(rd(5 + 2 * i), i, $sformatf("flow y of patch %0d", i));
    end
    check_eq(rd(4 + 330), 8'h80, "absent camera reads 0x80");
    expect_reg(FL_STATUS, BUSY, "erase still running after the flow read");
    wait_done(10.0 * flash.t_erase, status);
    check_eq(status, DONE, "erase done after the flow read");
    clear_status();
    flash.t_erase = T_ERASE;
  endtask

  // FL_STATUS POLLED BACK TO BACK

  // A poll of FL_STATUS takes 167 clocks at 25 MHz with CS_N high for 50 ns. The polls start one
  // clock later in each run, over one poll period, so one of them samples the register in each
  // clock around the end of the command. Every read must show BUSY or DONE.
  localparam int POLL_CLOCKS = 167;

  int status_polls, status_wrong;

  task automatic poll_sweep(input int code, input string what, input int want_end);
    int wrong, wrong_end;
    wrong = 0;
    wrong_end = 0;
    for (int step = 0; step <= POLL_CLOCKS; step++) begin
      logic [7:0] status;
      int n;
      clear_status();
      @(posedge clk);
      #3.0;
      reg_write1(FL_CMD, code);
      #(10.0 * step);
      n = 0;
      do begin
        reg_read1(FL_STATUS, status);
        n++;
        status_polls++;
        if ((status & (BUSY | DONE)) == 0) begin
          wrong++;
          if (wrong <= 3)
            check(0, $sformatf("%s, polls %0d ns after the write: poll %0d read 0x%02h, BUSY and DONE clear",
                               what, 10 * step, n, status));
        end
      end while ((status & BUSY) != 0 && n < 2000);
      reg_read1(FL_STATUS, status);
      if (status != want_end) wrong_end++;
    end
    status_wrong += wrong;
    check_eq(wrong, 0, {what, ": reads with BUSY and DONE clear"});
    check_eq(wrong_end, 0, {what, ": runs not ending with the expected FL_STATUS"});
  endtask

  // A refused command starts nothing and sets no DONE, so every poll shows the refusal alone
  task automatic poll_refused(input int code, input int address, input int want, input string what);
    int wrong;
    wrong = 0;
    reg_write3(FL_ADDR, address);
    for (int step = 0; step < 10; step++) begin
      logic [7:0] status;
      clear_status();
      @(posedge clk);
      #3.0;
      reg_write1(FL_CMD, code);
      #(10.0 * step);
      for (int n = 0; n < 4; n++) begin
        reg_read1(FL_STATUS, status);
        status_polls++;
        if (status != want) begin
          wrong++;
          if (wrong <= 3) check(0, $sformatf("%s, poll %0d read 0x%02h, want 0x%02h", what, n, status, want));
        end
      end
    end
    check_eq(wrong, 0, {what, ": polls not reading the refusal"});
  endtask

  task automatic test_status_polls();
    group = "status";
    flash.t_erase = 30_000.0;
    flash.t_program = 10_000.0;
    t_idle = 50.0;
    status_polls = 0;
    status_wrong = 0;
    clear_status();
    reg_write3(FL_ADDR, 24'h001000);
    reg_write1(FL_LEN, 241);
    poll_sweep(8'h06, "READ of 242 bytes", DONE);
    poll_sweep(8'h01, "READ_ID", DONE);
    poll_sweep(8'h02, "READ_STATUS", DONE);
    poll_sweep(8'h03, "WRITE_ENABLE", DONE);
    reg_write3(FL_COUNT, 100);
    poll_sweep(8'h07, "CRC of 100 bytes", DONE);
    reg_write3(FL_COUNT, 0);
    poll_sweep(8'h07, "CRC of nothing", DONE);
    reg_write3(FL_ADDR, 24'h3E0000);
    poll_sweep(8'h04, "ERASE", DONE);
    for (int i = 0; i < 256; i++) tx_buf[3 + i] = 8'h00;
    reg_write(FL_BUF, 256);
    reg_write3(FL_ADDR, 24'h3E0007);
    reg_write1(FL_LEN, 241);
    poll_sweep(8'h05, "PROGRAM of 242 bytes", DONE);
    check(flash.mem[24'h3E0007] == 8'h00 && flash.mem[24'h3E00F8] == 8'h00 && flash.mem[24'h3E00F9] == 8'hFF,
          "PROGRAM wrote FL_BUF[0..FL_LEN]");

    poll_refused(8'h00, 24'h000000, BAD_ARG, "code 0");
    poll_refused(8'h09, 24'h000000, BAD_ARG, "code 0x09");
    poll_refused(8'h04, 24'h400000, GOLDEN, "ERASE of 0x400000");
    poll_refused(8'h05, 24'h4000F0, GOLDEN | BAD_ARG, "PROGRAM of 0x4000F0 across a page");
    reg_write1(FL_LEN, 8'h00);
    poll_refused(8'h05, 24'hFFFF00, GOLDEN, "PROGRAM of 0xFFFF00");

    $display("status: %0d polls of FL_STATUS at 25 MHz, %0d with BUSY and DONE clear", status_polls, status_wrong);
    clear_status();
    t_idle = 100.0;
    flash.t_erase = T_ERASE;
    flash.t_program = T_PROGRAM;
  endtask

  // FULL-LENGTH UPDATE

  task automatic test_full();
    realtime start;
    group = "full";
    flash_preload();
    clear_status();
    start = $realtime;
    replay(sequence_file, "", 0);
    check_eq(seq_mismatches, 0, "sequence read mismatches (CRC read-back included)");
    check(seq_writes > 0, "sequence replayed");
    check_update_exact("full update");
    check_golden_untouched("full update");
    $display("full: %0d bytes, %0d writes, %0d polls, %0d SPI bytes, %0d erases, %0d programs",
             contents_bytes, seq_writes, seq_polls, spi_bytes, flash.erases, flash.programs);
    $display("full: simulated update time %0.3f s", ($realtime - start) / 1e9);
  endtask

  // A hung engine or model ends the run as a failure
  initial begin
    #((FULL ? 60.0 : 1.0) * 1e9);
    failures++;
    $display("FAIL [%s] watchdog at %0t", group, $time);
    $display("SUMMARY %s: %0d checks, %0d failures: FAIL", bench, checks, failures);
    $finish;
  end

  // MAIN

  initial begin
    load_files();
    if (FULL) bench = "tb_flash full";
    repeat (20) @(posedge clk);
    rst = 1'b0;
    repeat (20) @(posedge clk);
    flash_preload();
    for (int i = 0; i < FLASH_SIZE; i++) preload_copy[i] = flash.mem[i];
    update_end = (contents_bytes + 65535) / 65536 * 65536;
    check(contents_bytes > 0, "expected contents loaded");
    check(flash.mem[24'h400000] != 8'hFF || flash.mem[24'h400001] != 8'hFF, "golden image preloaded");

    if (FULL) begin
      test_full();
    end else begin
      test_identify();
      test_update();
      test_golden();
      test_bad_arg();
      test_busy();
      test_reset_mid_program();
      test_timeout();
      test_cuts();
      test_flow_during_erase();
      test_status_polls();
    end

    group = "pins";
    check(flash.errors == 0, $sformatf("%0d flash protocol errors", flash.errors));
    check(cs_high_min >= 100.0, $sformatf("flash CS_N high at least 100 ns, shortest %0.1f", cs_high_min));
    check(sck_period_min >= 40.0 - 0.01, $sformatf("flash SCK period %0.1f ns", sck_period_min));
    $display("flash model: %0d transfers, %0d erases, %0d programs, %0d cut transfers, %0d errors",
             flash.transfers, flash.erases, flash.programs, flash.cuts, flash.errors);
    $display("SUMMARY %s: %0d checks, %0d failures: %s", bench, checks, failures,
             failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

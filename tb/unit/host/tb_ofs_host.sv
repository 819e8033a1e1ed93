// Self-checking testbench of the host unit with an SPI host model.
`timescale 1ns / 1ps

module tb_ofs_host;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst;
  logic spi_cs_n;

  // Rising edges just after time 0, so that the edge-triggered models of the
  // asynchronous clears act as the level-sensitive flops do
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

  // Upgrade ports, idle: no derotated flow, no store traffic and no IMU on the pins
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
  logic         imu_miso, imu_int = 1'b0;

  logic [5:0]   cam_lost = '0;
  logic [5:0]   cam_recovering = '0;
  logic [5:0]   cam_nack = '0;
  logic [95:0]  cam_frames = '0;
  logic [47:0]  cam_faults = '0;
  logic [47:0]  cam_overruns = '0;
  logic [3:0]   mem_status = '0;
  logic         mem_error = 1'b0;
  logic         flash_sck, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  logic         flash_miso = 1'b0;

  // Release 2.1 ports: chain records and the health unit's request side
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

  // Chain resets as the top level forms them: RUN clear, STOP, and a recovery that follows every
  // cam_leave, here 100 cycles long unless a test holds it
  logic [5:0]   chain_reset;
  logic [5:0]   chain_held = '0;
  bit           auto_recovery = 1;
  int           recovery_left [6];

  initial foreach (recovery_left[k]) recovery_left[k] = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (cam_leave[k])              recovery_left[k] = 100;
      else if (recovery_left[k] > 0) recovery_left[k]--;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) chain_reset <= '1;
    else
      for (int k = 0; k < 6; k++)
        chain_reset[k] <= !run || stop[k] || chain_held[k] || (auto_recovery && (cam_leave[k] || recovery_left[k] > 0));
  end

  // Short poll time-outs, 200 us for an erase and 50 us for a program
  ofs_host #(.FLASH_ERASE_LIMIT(20000), .FLASH_PROGRAM_LIMIT(5000)) dut (.*);

  import ofs_default_script::*;

  // IMU model on the pins, behind the pad registers, connected for the IMU group only
  logic pin_sck, pin_cs_n, pin_mosi, pin_miso, imu_miso_q;
  bit   imu_connected = 1'b0;

  ofs_out_reg #(.WIDTH(3), .INIT(3'b010)) u_imu_out (
    .clk(clk), .rst(rst), .d({imu_mosi, imu_cs_n, imu_sck}), .pad({pin_mosi, pin_cs_n, pin_sck}));
  ofs_in_reg u_imu_in (.clk(clk), .pad(pin_miso), .q(imu_miso_q));
  tb_imu_slave imu_model (.sck(pin_sck), .cs_n(pin_cs_n), .mosi(pin_mosi), .miso(pin_miso));

  assign imu_miso = imu_connected && imu_miso_q;

  // CHECK BOOKKEEPING

  int checks = 0;
  int failures = 0;
  string group = "";

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL [%s] %s at %0t", group, what, $time);

      // A broken unit can keep the later groups waiting on the bus, so the run stops here
      if (failures == 40) begin
        $display("SUMMARY tb_ofs_host: %0d checks, stopped at %0d failures: FAIL", checks, failures);
        $fatal(1, "tb_ofs_host failed");
      end
    end
  endtask

  task automatic check_eq(input longint got, input longint want, input string what);
    check(got == want, $sformatf("%s: got 0x%0h, want 0x%0h", what, got, want));
  endtask

  // SPI HOST MODEL

  real sck_half = 20.0;                   // 25 MHz
  real t_lead   = 20.0;                   // CS_N low to first SCK rise
  real t_lag    = 20.0;                   // last SCK fall to CS_N high
  real t_idle   = 100.0;                  // CS_N high time

  logic [7:0] tx_buf [0:4095];
  logic [7:0] rx_buf [0:4095];
  bit         miso_undriven;

  // nbytes whole bytes, then cut_bits bits of one more byte
  task automatic spi_transfer(input int nbytes, input int cut_bits);
    int total;
    logic [7:0] rx;
    total = nbytes + (cut_bits > 0 ? 1 : 0);
    miso_undriven = 1'b0;
    spi_mosi = tx_buf[0][7];
    spi_cs_n = 1'b0;
    #(t_lead);
    for (int i = 0; i < total; i++) begin
      rx = '0;
      for (int b = 7; b >= 0; b--) begin
        if (i == nbytes && (7 - b) == cut_bits) break;
        spi_mosi = tx_buf[i][b];
        if (!(i == 0 && b == 7)) #(sck_half);
        spi_sck = 1'b1;
        if (spi_miso_oe !== 1'b1 || spi_miso === 1'bx || spi_miso === 1'bz) miso_undriven = 1'b1;
        rx[b] = spi_miso;
        #(sck_half);
        spi_sck = 1'b0;
      end
      rx_buf[i] = rx;
    end
    #(t_lag);
    spi_cs_n = 1'b1;
    #(t_idle);
  endtask

  task automatic reg_write(input int addr, input int n);
    // data already in tx_buf[3..]
    tx_buf[0] = 8'h02;
    tx_buf[1] = addr[15:8];
    tx_buf[2] = addr[7:0];
    spi_transfer(3 + n, 0);
  endtask

  task automatic reg_write1(input int addr, input int value);
    tx_buf[3] = value[7:0];
    reg_write(addr, 1);
  endtask

  // Result lands in rx_buf[4..]
  task automatic reg_read(input int addr, input int n);
    tx_buf[0] = 8'h03;
    tx_buf[1] = addr[15:8];
    tx_buf[2] = addr[7:0];
    spi_transfer(4 + n, 0);
    check(!miso_undriven, $sformatf("MISO driven during read of 0x%04h", addr));
  endtask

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

  // TABLE PORT MONITOR

  int         tbl_count = 0;
  logic [2:0] tbl_last_cam;
  logic       tbl_last_sel;
  logic [10:0] tbl_last_addr;
  logic [7:0] tbl_last_data;

  always @(posedge clk) begin
    if (!rst && tbl_we != 6'd0) begin
      tbl_count++;
      for (int k = 0; k < 6; k++) if (tbl_we[k]) tbl_last_cam = 3'(k);
      tbl_last_sel  = tbl_sel;
      tbl_last_addr = tbl_addr;
      tbl_last_data = tbl_data;
      if ($countones(tbl_we) != 1) check(0, "tbl_we one-hot");
    end
  end

  // RELEASE 2.1 MODELS

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // time_us is floor(c / 100) in cycle c after the reset release, checked in every cycle
  longint since_release = 0;
  int     time_errors = 0;
  longint time_checked = 0;

  // The cycle count samples rst at the clock edge, as the unit does
  bit released = 1'b0;

  always @(posedge clk) begin
    released      <= !rst;
    since_release <= rst ? 0 : since_release + 1;
  end

  always @(negedge clk) begin
    if (released) begin
      time_checked++;
      if (time_us !== 32'(since_release / 100)) begin
        time_errors++;
        if (time_errors <= 5)
          $display("time_us %0d in cycle %0d after the reset release", time_us, since_release);
      end
    end
  end

  // CS_TIME is time_us in the first cycle in which the CS_N synchronizer shows CS_N low, and
  // SET_TIME is time_us in the cycle of SET_READY
  logic [31:0] cs_time_model = '0;
  logic [31:0] set_time_model [256];
  longint      pin_fall_cycle = 0, cs_capture_cycle = 0, pin_fall_since = 0;
  int          cs_carry_captures = 0;
  logic        idle_prev = 1'b1;

  always @(negedge spi_cs_n) begin
    pin_fall_cycle = cycle;
    pin_fall_since = since_release;
  end

  always @(negedge clk) begin
    if (!rst && idle_prev && !dut.bus_idle) begin
      cs_time_model    = time_us;
      cs_capture_cycle = cycle;
      if (dut.period_end) cs_carry_captures++;
    end
    idle_prev = dut.bus_idle;
    if (!rst && dut.set_ready) set_time_model[dut.set_seq] = time_us;
  end

  // CHAIN STUB
  // Each chain holds the record of the frame whose last result it delivered, and answers a
  // select with one word a cycle later, 0 otherwise
  function automatic logic [127:0] record_of(input int k, input int frame);
    logic [127:0] r;
    for (int i = 0; i < 16; i++) r[8*i +: 8] = 8'(16 * k + i + 29 * frame + (i * frame) % 7);
    return r;
  endfunction

  function automatic logic exposed_of(input int k, input int frame);
    return (frame + 2 * k) % 3 == 1;
  endfunction

  int stub_frame [6];

  initial for (int k = 0; k < 6; k++) stub_frame[k] = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      logic [127:0] r;
      r = record_of(k, stub_frame[k]);
      rec_data[33*k +: 33] <= rec_sel[k] ? {exposed_of(k, stub_frame[k]), r[32*rec_word +: 32]} : 33'd0;
    end
    if (flow_valid && flow_last) stub_frame[flow_cam] <= flow_x;
  end

  // Every record is written within 100 cycles of its post, and never into the latched bank
  longint post_cycle [6];
  int     record_latency_max = 0, records_written = 0, record_late = 0, record_bank_errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.flow.rec_post) post_cycle[dut.flow.rec_cam] = cycle;
      if (dut.records.rec_we && dut.records.rec_addr_q[8:7] == 2'b10) begin
        if (dut.records.rec_addr_q[6:5] == dut.flow.bank_read) record_bank_errors++;
        if (dut.records.rec_addr_q[1:0] == 2'd3) begin
          int k;
          k = dut.records.rec_addr_q[4:2];
          records_written++;
          if (cycle - post_cycle[k] > record_latency_max) record_latency_max = cycle - post_cycle[k];
          if (cycle - post_cycle[k] > 100) record_late++;
        end
      end
    end
  end

  // SET_TIME and the flags are never written into the latched bank either, and the latch follows
  // a new set within 40 cycles of SET_READY
  int     hold_max = 0;
  longint ready_cycle = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.records.set_write && dut.records.set_bank == dut.flow.bank_read) record_bank_errors++;
      if (dut.records.first_we != 6'd0 && dut.records.rec_addr_q[6:5] == dut.flow.bank_read) record_bank_errors++;
      if (dut.flow.set_ready) ready_cycle = cycle;
      if (ready_cycle >= 0 && !dut.flow.publish && !dut.flow.set_ready && !dut.flow.latch_hold) begin
        if (cycle - ready_cycle > hold_max) hold_max = cycle - ready_cycle;
        ready_cycle = -1;
      end
    end else begin
      ready_cycle = -1;
    end
  end

  // Cycles from the SPI byte to its request pulse
  longint last_write_cycle = 0;
  int     request_latency_max = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.bus_write) last_write_cycle = cycle;
      if ((exp_req | gain_req | acc_write_req | acc_read_req) != 6'd0 && cycle - last_write_cycle > request_latency_max)
        request_latency_max = cycle - last_write_cycle;
    end
  end

  // HEALTH UNIT STUB
  // One transfer at a time per camera, exposure first, then gain, then the access, each lasting
  // hs_cycles. The entry of each request is taken from the script RAM in the cycle of its pulse.
  bit          hs_enable = 1'b0;
  int          hs_cycles = 60;
  bit          hs_nack [6];
  bit          hs_abort [6];
  logic [15:0] hs_read_value [6];
  logic [15:0] hs_result [6];
  logic [31:0] hs_entry [6][3];
  int          hs_pulses [6][4];              // exposure, gain, write, read
  bit          hs_exp [6], hs_gain [6], hs_acc [6], hs_read [6];
  int          hs_left [6], hs_job [6];

  task automatic hs_reset();
    for (int k = 0; k < 6; k++) begin
      hs_nack[k] = 0; hs_abort[k] = 0; hs_read_value[k] = 16'h0000; hs_result[k] = 16'h0000;
      hs_exp[k] = 0; hs_gain[k] = 0; hs_acc[k] = 0; hs_read[k] = 0; hs_left[k] = 0; hs_job[k] = -1;
      for (int j = 0; j < 4; j++) hs_pulses[k][j] = 0;
      for (int j = 0; j < 3; j++) hs_entry[k][j] = 'x;
    end
  endtask

  initial hs_reset();

  always @(posedge clk) begin
    logic [5:0] end_x, nack_x, end_a, nack_a, abort_a;
    logic [15:0] result;
    end_x = '0; nack_x = xfer_nack; end_a = '0; nack_a = '0; abort_a = '0;
    if (hs_enable && !rst) begin
      for (int k = 0; k < 6; k++) begin
        if (exp_req[k])       begin hs_exp[k] = 1;  hs_pulses[k][0]++; hs_entry[k][0] = dut.regs.store_ram[224 + 4 * k][31:0]; end
        if (gain_req[k])      begin hs_gain[k] = 1; hs_pulses[k][1]++; hs_entry[k][1] = dut.regs.store_ram[225 + 4 * k][31:0]; end
        if (acc_write_req[k]) begin hs_acc[k] = 1;  hs_read[k] = 0; hs_pulses[k][2]++; hs_entry[k][2] = dut.regs.store_ram[226 + 4 * k][31:0]; end
        if (acc_read_req[k])  begin hs_acc[k] = 1;  hs_read[k] = 1; hs_pulses[k][3]++; hs_entry[k][2] = dut.regs.store_ram[226 + 4 * k][31:0]; end
        if (hs_left[k] > 0) begin
          hs_left[k]--;
          if (hs_left[k] == 0) begin
            if (hs_job[k] < 2) begin
              end_x[k]  = 1'b1;
              nack_x[k] = hs_nack[k];
            end else begin
              end_a[k]   = 1'b1;
              nack_a[k]  = hs_nack[k] && !hs_abort[k];
              abort_a[k] = hs_abort[k];
              if (hs_read[k] && !hs_nack[k] && !hs_abort[k]) hs_result[k] = hs_read_value[k];
            end
            hs_job[k] = -1;
          end
        end else if (hs_exp[k] || hs_gain[k] || hs_acc[k]) begin
          hs_job[k]  = hs_exp[k] ? 0 : hs_gain[k] ? 1 : 2;
          hs_left[k] = hs_cycles;
          if (hs_job[k] == 0) hs_exp[k] = 0; else if (hs_job[k] == 1) hs_gain[k] = 0; else hs_acc[k] = 0;
        end
      end
      for (int k = 0; k < 6; k++) begin
        exp_busy[k]  <= hs_exp[k] || hs_job[k] == 0;
        gain_busy[k] <= hs_gain[k] || hs_job[k] == 1;
        acc_busy[k]  <= hs_acc[k] || hs_job[k] == 2;
      end
      xfer_end    <= end_x;
      xfer_nack   <= nack_x;
      acc_end     <= end_a;
      acc_nack    <= nack_a;
      acc_aborted <= abort_a;
    end
    result = '0;
    for (int k = 0; k < 6; k++) if (acc_result_sel[k]) result = result | hs_result[k];
    acc_result <= result;
  end

  // COMMIT MONITOR

  // Active settings of a camera may change only in the cycle commit_applied
  // shows, and commit_applied only follows a frame start of that camera.
  function automatic logic [114:0] active_of(input int k);
    return {black[10*k +: 10], cv[40*k +: 40], ch[40*k +: 40], shift[5*k +: 5],
            origin_x[10*k +: 10], origin_y[10*k +: 10]};
  endfunction

  logic [114:0] active_prev [6];
  logic [5:0]   sof_prev = '0;
  int           applied_count [6];
  int           stray_changes = 0;
  int           stray_applies = 0;

  initial for (int k = 0; k < 6; k++) applied_count[k] = 0;

  always @(posedge clk) begin
    sof_prev = cam_sof;
    #1;
    if (!rst) begin
      for (int k = 0; k < 6; k++) begin
        if (active_of(k) !== active_prev[k] && !commit_applied[k]) stray_changes++;
        if (commit_applied[k]) begin
          applied_count[k]++;
          if (!sof_prev[k]) stray_applies++;
        end
      end
    end
    for (int k = 0; k < 6; k++) active_prev[k] = active_of(k);
  end

  task automatic pulse_sof(input logic [5:0] mask);
    @(negedge clk);
    cam_sof = mask;
    @(negedge clk);
    cam_sof = '0;
  endtask

  // FLOW SOURCE

  // Results are queued per camera and sent one per cycle, oldest first
  // across cameras, as the shared solver delivers them.
  typedef struct packed {
    logic [2:0] cam;
    logic [3:0] col;
    logic [3:0] row;
    logic       last;
    logic [7:0] x;
    logic [7:0] y;
    logic [1:0] conf;
    logic       derot;
  } result_t;

  logic [$bits(result_t)-1:0] result_queue [$];

  always @(posedge clk) begin
    #2;
    if (result_queue.size() > 0) begin
      result_t r;
      r = result_queue.pop_front();
      flow_valid = 1'b1;
      flow_cam   = r.cam;
      flow_col   = r.col;
      flow_row   = r.row;
      flow_last  = r.last;
      flow_x     = r.x;
      flow_y     = r.y;
      flow_conf  = r.conf;
      flow_derot = r.derot;
    end else begin
      flow_valid = 1'b0;
    end
  end

  // REFERENCE MODEL OF THE FRAME SETS

  int     m_o;
  bit     m_joined [6];
  int     m_set    [6];
  bit     m_present [256][6];             // by sequence number
  int     m_frame   [256][6];
  bit     m_done    [256];
  int     m_closed [$];                   // sequence numbers in close order
  int     m_published [$];                // closes with a camera present
  bit     m_dropped [256];
  int     max_open;
  longint m_wave;                         // cycle of the last wave start
  bit     m_wave_valid;
  longint m_half = 20000;                 // LINE_TOTAL x FRAME_LINES written by flow_setup
  int     m_early;

  task automatic model_close();
    bit empty;
    empty = 1;
    for (int k = 0; k < 6; k++) if (m_present[m_o & 255][k]) empty = 0;
    m_done[m_o & 255] = 1;
    m_dropped[m_o & 255] = empty;
    m_closed.push_back(m_o & 255);
    if (!empty) m_published.push_back(m_o & 255);
    m_o++;
    for (int k = 0; k < 6; k++) m_present[m_o + 1 & 255][k] = 0;
    m_done[m_o + 1 & 255] = 0;
    m_dropped[m_o + 1 & 255] = 0;
  endtask

  task automatic model_reset();
    m_o = 0;
    max_open = 0;
    m_wave_valid = 0;
    m_early = 0;
    for (int k = 0; k < 6; k++) begin
      m_joined[k] = 0;
      m_set[k] = 0;
    end
    for (int s = 0; s < 256; s++) begin
      m_done[s] = 0;
      m_dropped[s] = 0;
      for (int k = 0; k < 6; k++) m_present[s][k] = 0;
    end
    m_closed.delete();
    m_published.delete();
  endtask

  // O closes when no joined camera is in it, and a camera is joined or O holds a post
  task automatic model_close_check();
    bit any, behind, posted;
    any = 0;
    behind = 0;
    posted = 0;
    for (int k = 0; k < 6; k++) begin
      if (m_joined[k]) any = 1;
      if (m_joined[k] && m_set[k] == m_o) behind = 1;
      if (m_present[m_o & 255][k]) posted = 1;
    end
    if (!behind && (any || posted)) model_close();
  endtask

  task automatic model_post(input int k, input int frame);
    int open;
    bit ahead_before, young;
    model_close_check();
    ahead_before = 0;
    for (int j = 0; j < 6; j++) if (m_joined[j] && m_set[j] == m_o + 1) ahead_before = 1;
    young = m_wave_valid && longint'(cycle) - m_wave < m_half;
    if (m_joined[k] && m_set[k] == m_o + 1) begin
      // Early post: dropped, and the camera alone leaves
      m_joined[k] = 0;
      m_early++;
    end else if (m_joined[k]) begin
      m_present[m_set[k] & 255][k] = 1;
      m_frame[m_set[k] & 255][k] = frame;
      m_set[k]++;
      if (!ahead_before) begin
        m_wave = cycle;
        m_wave_valid = 1;
      end
    end else begin
      m_joined[k] = 1;
      if (ahead_before) begin
        m_set[k] = m_o + 1;
      end else if (young) begin
        m_set[k] = m_o;
      end else begin
        m_set[k] = m_o + 1;
        m_wave = cycle;
        m_wave_valid = 1;
      end
    end
    model_close_check();
    open = 0;
    for (int k2 = 0; k2 < 6; k2++) if (m_joined[k2] && m_set[k2] - m_o + 1 > open) open = m_set[k2] - m_o + 1;
    if (open > max_open) max_open = open;
  endtask

  task automatic model_leave(input int k);
    m_joined[k] = 0;
    model_close_check();
  endtask

  // CAMERA TIMELINES

  int cols = 3;
  int rows = 2;
  longint frame_cycles = 40000;          // 400 us frame, scaled from 19.9 ms
  longint next_post [6];
  bit     cam_on [6];
  int     cam_frame [6];

  // Row q of a frame completes (rows-1-q) thirds of a frame before the post
  logic [$bits(result_t)-1:0] staged [$];

  // Confidence of each patch and the derotated flag of each frame, as the solver would tag them
  function automatic logic [1:0] patch_conf(input int k, input int i, input int frame);
    return 2'(frame + k + 3 * i);
  endfunction

  function automatic logic frame_derot(input int k, input int frame);
    return 1'((frame + k) & 1);
  endfunction

  task automatic emit_row(input int k, input int q, input int frame);
    for (int p = 0; p < cols; p++) begin
      result_t r;
      r.cam  = 3'(k);
      r.col  = 4'(p);
      r.row  = 4'(q);
      r.last = (q == rows - 1) && (p == cols - 1);
      r.x    = 8'(frame);
      r.y    = {3'(k), 5'(q * cols + p)};
      r.conf  = patch_conf(k, q * cols + p, frame);
      r.derot = frame_derot(k, frame);
      staged.push_back(r);
    end
  endtask

  bit cameras_running = 0;

  // Last results of one cycle go behind the others, so posts meet back to back
  always @(negedge clk) begin
    if (cameras_running) begin
      staged.delete();
      for (int k = 0; k < 6; k++) begin
        if (cam_on[k]) begin
          for (int q = 0; q < rows; q++) begin
            if (cycle == next_post[k] - longint'(rows - 1 - q) * (frame_cycles / 3))
              emit_row(k, q, cam_frame[k]);
          end
          if (cycle == next_post[k]) begin
            model_post(k, cam_frame[k]);
            cam_frame[k]++;
            next_post[k] += frame_cycles;
          end
        end
      end
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < staged.size(); i++) begin
          result_t r;
          r = staged[i];
          if (r.last == (pass == 1)) result_queue.push_back(r);
        end
    end
  end

  task automatic camera_fail(input int k);
    @(negedge clk);
    cam_on[k] = 0;
    cam_leave[k] = 1'b1;
    model_leave(k);
    @(negedge clk);
    cam_leave[k] = 1'b0;
  endtask

  task automatic camera_back(input int k, input longint first_post);
    cam_on[k] = 1;
    next_post[k] = first_post;
  endtask

  // SET READER

  int  sets_read = 0;
  int  last_seq_read = -1;
  bit  seq_gaps_allowed = 0;
  int  set_errors = 0;

  // A read may start below the window. From 0x7FF0 it gets SET_TIME, CS_TIME and EXPOSED, below
  // that 0. It runs through the records to two bytes beyond them.
  task automatic read_set(input int start = 16'h7FFC);
    int seq, pres, n, lead, want, conf_bytes, conf_base, rec_first;
    logic [5:0] want_derot, want_exposed;
    logic [31:0] want_set_time;
    bit present_ok;
    lead = 16'h7FFC - start;
    conf_bytes = (6 * cols * rows + 3) / 4;
    n = lead + 4 + 12 * cols * rows + conf_bytes + 96 + 2;
    reg_read(start, n);
    for (int i = 0; i < lead - 12; i++) check_eq(rx_buf[4 + i], 0, $sformatf("byte 0x%04h before the window", start + i));
    seq  = rx_buf[4 + lead];
    pres = rx_buf[5 + lead];
    check(rx_buf[7 + lead] == 8'h00, "reserved byte 0x7FFF reads 0");
    if (!seq_gaps_allowed && last_seq_read >= 0) begin
      want = (last_seq_read + 1) & 255;
      while (want != seq && m_dropped[want]) want = (want + 1) & 255;
      check_eq(seq, want, "sets read in sequence, dropped sets skipped");
    end
    last_seq_read = seq;
    sets_read++;
    present_ok = m_done[seq] && !m_dropped[seq];
    check(present_ok, $sformatf("set %0d closed with a camera present in the model", seq));
    conf_base  = 8 + lead + 12 * cols * rows;
    rec_first  = conf_base + conf_bytes;
    want_derot = '0;
    want_exposed = '0;
    for (int k = 0; k < 6; k++) begin
      bit want_present;
      logic [127:0] record;
      want_present = present_ok && m_present[seq][k];
      want_derot[k] = want_present && frame_derot(k, m_frame[seq][k]);
      want_exposed[k] = want_present && exposed_of(k, m_frame[seq][k] & 255);
      for (int i = 0; i < cols * rows; i++) begin
        int p;
        p = k * cols * rows + i;
        check_eq(rx_buf[conf_base + p / 4][2 * (p % 4) +: 2],
                 want_present ? patch_conf(k, i, m_frame[seq][k]) : 2'd0,
                 $sformatf("set %0d cam %0d patch %0d confidence", seq, k, i));
      end
      check_eq(pres[k], want_present, $sformatf("set %0d present bit %0d", seq, k));
      for (int i = 0; i < cols * rows; i++) begin
        logic [7:0] x, y;
        x = rx_buf[8 + lead + k * 2 * cols * rows + 2 * i];
        y = rx_buf[8 + lead + k * 2 * cols * rows + 2 * i + 1];
        if (want_present) begin
          check_eq(x, m_frame[seq][k] & 255, $sformatf("set %0d cam %0d patch %0d frame", seq, k, i));
          check_eq(y, {3'(k), 5'(i)}, $sformatf("set %0d cam %0d patch %0d tag", seq, k, i));
        end else begin
          check(x == 8'h80 && y == 8'h80, $sformatf("set %0d cam %0d absent reads 0x80", seq, k));
        end
      end
      record = want_present ? record_of(k, m_frame[seq][k] & 255) : 128'd0;
      for (int i = 0; i < 16; i++)
        check_eq(rx_buf[rec_first + 16 * k + i], record[8*i +: 8], $sformatf("set %0d cam %0d record byte %0d", seq, k, i));
    end
    check_eq(rx_buf[6 + lead], want_derot, $sformatf("set %0d DEROTATED", seq));
    for (int p = 6 * cols * rows; p < 4 * conf_bytes; p++)
      check_eq(rx_buf[conf_base + p / 4][2 * (p % 4) +: 2], 0, "confidence after the last patch reads 0");
    check(rx_buf[rec_first + 96] == 8'h00 && rx_buf[rec_first + 97] == 8'h00, "bytes after the records read 0");
    if (lead >= 12) begin
      int h;
      h = 4 + lead - 12;
      want_set_time = present_ok ? set_time_model[seq] : 32'd0;
      check_eq({rx_buf[h + 3], rx_buf[h + 2], rx_buf[h + 1], rx_buf[h]}, want_set_time, $sformatf("set %0d SET_TIME", seq));
      check_eq({rx_buf[h + 7], rx_buf[h + 6], rx_buf[h + 5], rx_buf[h + 4]}, cs_time_model, "CS_TIME of this transfer");
      check_eq(rx_buf[h + 8], want_exposed, $sformatf("set %0d EXPOSED", seq));
      check(rx_buf[h + 9] == 0 && rx_buf[h + 10] == 0 && rx_buf[h + 11] == 0, "0x7FF9 to 0x7FFB read 0");
    end
  endtask

  // Read each set when SET_READY raises irq, then clear it
  bit reader_on = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (reader_on && irq) begin
        read_set(16'h7FF0);
        reg_write1(16'h0004, 8'h01);
      end
    end
  end

  // FLOW BUFFER COVERAGE AND BANK INVARIANTS

  int  n_close, n_early, n_close_locked, n_post_close, n_back_to_back, n_leave_post, n_join, n_publish;
  int  bank_violations = 0;
  bit  post_prev = 0;
  logic [5:0] leave_q1 = '0, leave_q2 = '0, leave_q3 = '0;   // cam_leave in step with the post

  always @(posedge clk) begin
    leave_q1 <= cam_leave;
    leave_q2 <= leave_q1;
    leave_q3 <= leave_q2;
  end

  task automatic coverage_reset();
    n_close = 0; n_early = 0; n_close_locked = 0; n_post_close = 0;
    n_back_to_back = 0; n_leave_post = 0; n_join = 0; n_publish = 0;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.flow.advance)                          n_close++;
      if (dut.flow.set_ready)                        n_publish++;
      if (dut.flow.early)                            n_early++;
      if (dut.flow.advance && dut.flow.read_locked)  n_close_locked++;
      if (dut.flow.post && dut.flow.close_set)       n_post_close++;
      if (dut.flow.post && post_prev)                n_back_to_back++;
      if (dut.flow.post && leave_q3 != 0)            n_leave_post++;
      if (dut.flow.join_now)                         n_join++;
      // A result never lands in the newest or the latched bank
      if (dut.flow.write_now && (dut.flow.write_bank == dut.flow.bank_newest ||
                                 dut.flow.write_bank == dut.flow.bank_read))
        bank_violations++;
      if (dut.flow.bank_open == dut.flow.bank_next || dut.flow.bank_open == dut.flow.bank_newest ||
          dut.flow.bank_next == dut.flow.bank_newest || dut.flow.bank_open == dut.flow.bank_read ||
          dut.flow.bank_next == dut.flow.bank_read)
        bank_violations++;
      post_prev = dut.flow.post;
    end
  end

  // LINE_TOTAL 200 and FRAME_LINES 100, so that H is half of the 40,000-cycle frame
  task automatic write_half_frame();
    tx_buf[3] = 8'd200; tx_buf[4] = 8'd0;
    tx_buf[5] = 8'd100; tx_buf[6] = 8'd0;
    reg_write(16'h0014, 4);
  endtask

  task automatic flow_setup(input int c, input int r);
    rst = 1'b1;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    cols = c;
    rows = r;
    reg_write1(16'h0002, 8'h00);            // RUN resets to 1
    reg_write1(16'h0018, c);
    reg_write1(16'h0019, r);
    write_half_frame();
    reg_write1(16'h0002, 8'h01);
    model_reset();
    result_queue.delete();
    last_seq_read = -1;
    sets_read = 0;
    coverage_reset();
    for (int k = 0; k < 6; k++) begin
      cam_on[k] = 0;
      cam_frame[k] = 0;
    end
  endtask

  task automatic run_cycles(input longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_reader_idle();
    // let a read in progress finish
    run_cycles(100);
    wait (spi_cs_n === 1'b1);
    run_cycles(100);
  endtask

  // TESTS

  task automatic test_reset_values();
    group = "reset";
    expect_reg(16'h0000, 8'h5A, "ID");
    expect_reg(16'h0001, 8'h04, "VERSION");
    expect_reg(16'h0002, 8'h01, "CONTROL, RUN set");
    expect_reg(16'h0004, 8'h00, "IRQ_STATUS");
    expect_reg(16'h0005, 8'h01, "IRQ_MASK");
    expect_reg(16'h0006, 8'h00, "SET_SEQ");
    expect_reg(16'h0007, 8'h00, "SET_PRESENT");
    expect_reg(16'h0008, 8'h00, "CAM_HEALTH");
    expect_reg(16'h0009, 8'h00, "CAM_RESTART");
    expect_reg(16'h000A, 8'h01, "DET_MANT");
    expect_reg(16'h000B, 8'h20, "DET_EXP");
    reg_read(16'h0010, 10);
    check_eq({rx_buf[5], rx_buf[4]}, 1024, "ACT_W");
    check_eq({rx_buf[7], rx_buf[6]}, 768, "ACT_H");
    check_eq({rx_buf[9], rx_buf[8]}, 1268, "LINE_TOTAL");
    check_eq({rx_buf[11], rx_buf[10]}, 784, "FRAME_LINES");
    check_eq(rx_buf[12], 15, "GRID_COLS");
    check_eq(rx_buf[13], 11, "GRID_ROWS");
    check_eq(act_w, 1024, "act_w port");
    check_eq(act_h, 768, "act_h port");
    check_eq(line_total, 1268, "line_total port");
    check_eq(frame_lines, 784, "frame_lines port");
    check_eq(grid_cols, 15, "grid_cols port");
    check_eq(grid_rows, 11, "grid_rows port");
    check_eq(det_mant, 1, "det_mant port");
    check_eq(det_exp, 32, "det_exp port");
    check_eq(run, 1, "run port");
    check_eq(irq, 0, "irq pin");
    for (int k = 0; k < 6; k++) begin
      int base;
      base = 16'h0100 + 16'h40 * k;
      reg_read(base, 28);
      check_eq(rx_buf[4], 0, $sformatf("CAM_CTRL %0d", k));
      check_eq(rx_buf[5], 0, $sformatf("CAM_STATUS %0d", k));
      check_eq({rx_buf[7], rx_buf[6]}, 0, $sformatf("BLACK %0d", k));
      check_eq({rx_buf[12], rx_buf[11], rx_buf[10], rx_buf[9], rx_buf[8]}, 40'h0104060401, $sformatf("CV %0d", k));
      check_eq({rx_buf[17], rx_buf[16], rx_buf[15], rx_buf[14], rx_buf[13]}, 40'h0104060401, $sformatf("CH %0d", k));
      check_eq(rx_buf[18], 10, $sformatf("SHIFT %0d", k));
      check_eq({rx_buf[21], rx_buf[20]}, 32, $sformatf("ORIGIN_X %0d", k));
      check_eq({rx_buf[23], rx_buf[22]}, 32, $sformatf("ORIGIN_Y %0d", k));
      check_eq({rx_buf[29], rx_buf[28]}, 0, $sformatf("FRAMES %0d", k));
      check_eq(rx_buf[30], 0, $sformatf("FAULTS %0d", k));
      check_eq(rx_buf[31], 0, $sformatf("OVERRUNS %0d", k));
      check_eq(black[10*k +: 10], 0, "black port");
      check(cv[40*k +: 40] == 40'h0104060401 && ch[40*k +: 40] == 40'h0104060401, "cv, ch ports");
      check_eq(shift[5*k +: 5], 10, "shift port");
      check_eq(origin_x[10*k +: 10], 32, "origin_x port");
      check_eq(origin_y[10*k +: 10], 32, "origin_y port");
      check_eq(stop[k], 0, "stop port");
    end
  endtask

  task automatic test_read_write();
    logic [7:0] v;
    group = "readwrite";
    reg_write1(16'h0002, 8'h00);

    // Global read/write registers
    reg_write1(16'h0005, 8'h3F);  expect_reg(16'h0005, 8'h3F, "IRQ_MASK");
    reg_write1(16'h0005, 8'hFF);  expect_reg(16'h0005, 8'hFF, "IRQ_MASK width");
    reg_write1(16'h0005, 8'h01);
    reg_write1(16'h000A, 8'hC3);  expect_reg(16'h000A, 8'hC3, "DET_MANT");
    check_eq(det_mant, 8'hC3, "det_mant port");
    reg_write1(16'h000B, 8'hFF);  expect_reg(16'h000B, 8'h3F, "DET_EXP");
    check_eq(det_exp, 6'h3F, "det_exp port");
    reg_write1(16'h000A, 8'h01);
    reg_write1(16'h000B, 8'h20);

    // Geometry as one multi-byte write
    tx_buf[3] = 8'h00; tx_buf[4] = 8'h01;
    tx_buf[5] = 8'hA0; tx_buf[6] = 8'h00;
    tx_buf[7] = 8'h40; tx_buf[8] = 8'h01;
    tx_buf[9] = 8'hB0; tx_buf[10] = 8'h00;
    tx_buf[11] = 8'h03; tx_buf[12] = 8'h01;
    reg_write(16'h0010, 10);
    reg_read(16'h0010, 10);
    for (int i = 0; i < 10; i++) check_eq(rx_buf[4 + i], tx_buf[3 + i], $sformatf("geometry byte %0d", i));
    check_eq(act_w, 256, "act_w port");
    check_eq(act_h, 160, "act_h port");
    check_eq(line_total, 320, "line_total port");
    check_eq(frame_lines, 176, "frame_lines port");
    check_eq(grid_cols, 3, "grid_cols port");
    check_eq(grid_rows, 1, "grid_rows port");

    // CONTROL
    reg_write1(16'h0002, 8'h01);
    expect_reg(16'h0002, 8'h01, "CONTROL RUN");
    check_eq(run, 1, "run port");
    reg_write1(16'h0002, 8'h00);
    check_eq(run, 0, "run port cleared");

    // Read-only registers ignore writes
    reg_write1(16'h0000, 8'h00);  expect_reg(16'h0000, 8'h5A, "ID after write");
    reg_write1(16'h0001, 8'h00);  expect_reg(16'h0001, 8'h04, "VERSION after write");
    reg_write1(16'h0006, 8'h55);  expect_reg(16'h0006, 8'h00, "SET_SEQ after write");

    // Status inputs
    mem_status = 4'b1011;
    expect_reg(16'h0020, 8'h0B, "MEM_STATUS");
    expect_reg(16'h0021, 8'h00, "MEM_STATUS high");
    for (int k = 0; k < 6; k++) begin
      cam_frames[16*k +: 16] = 16'h1234 + 16'h1111 * k;
      cam_faults[8*k +: 8]   = 8'h10 + 8'(k);
      cam_overruns[8*k +: 8] = 8'h20 + 8'(k);
    end
    cam_lost = 6'b000101;
    cam_recovering = 6'b000100;
    for (int k = 0; k < 6; k++) begin
      int base;
      base = 16'h0100 + 16'h40 * k;
      reg_read(base + 16'h18, 4);
      check_eq({rx_buf[5], rx_buf[4]}, 16'h1234 + 16'h1111 * k, $sformatf("FRAMES %0d", k));
      check_eq(rx_buf[6], 8'h10 + k, $sformatf("FAULTS %0d", k));
      check_eq(rx_buf[7], 8'h20 + k, $sformatf("OVERRUNS %0d", k));
      expect_reg(base + 1, 4 * cam_recovering[k] + 2 * cam_lost[k], $sformatf("CAM_STATUS %0d", k));
    end

    // FRAMES high byte is captured with the low byte
    reg_read(16'h0100 + 16'h18, 1);
    cam_frames[15:0] = 16'hABCD;
    expect_reg(16'h0100 + 16'h19, 8'h12, "FRAMES high captured");
    cam_lost = '0;
    cam_recovering = '0;

    // Every per-camera pending register
    for (int k = 0; k < 6; k++) begin
      int base;
      base = 16'h0100 + 16'h40 * k;
      for (int i = 0; i < 18; i++) tx_buf[3 + i] = 8'(8'h31 * (i + 1) + 8'(k));
      reg_write(base + 2, 18);
      reg_read(base + 2, 18);
      for (int i = 0; i < 18; i++) begin
        int want;
        want = tx_buf[3 + i];
        if (i == 1) want = want & 8'h03;
        if (i == 12) want = want & 8'h1F;
        if (i == 13) want = 0;
        check_eq(rx_buf[4 + i], want, $sformatf("camera %0d offset 0x%0h", k, i + 2));
      end
      check_eq(black[10*k +: 10], 0, "active black unchanged by pending write");
      reg_write1(base, 8'h02);
      expect_reg(base, 8'h02, "STOP");
      check_eq(stop[k], 1, "stop port");
      reg_write1(base, 8'h00);
      check_eq(stop[k], 0, "stop port cleared");
    end

    // Unmapped addresses read 0 and ignore writes
    expect_reg(16'h0003, 8'h00, "gap 0x0003");
    expect_reg(16'h0030, 8'h00, "gap 0x0030");
    expect_reg(16'h0300, 8'h00, "gap 0x0300");
    expect_reg(16'h7109, 8'h00, "flash window gap 0x7109");
    expect_reg(16'h7115, 8'h00, "flash window gap 0x7115");
    expect_reg(16'h71FF, 8'h00, "flash window end");
    expect_reg(16'h7200, 8'h00, "above the flash window");

    // Auto-increment across the global block
    reg_read(16'h0000, 3);
    check(rx_buf[4] == 8'h5A && rx_buf[5] == 8'h04 && rx_buf[6] == 8'h00, "auto-increment read");

    // CAM_RESTART is a one-cycle pulse
    fork
      reg_write1(16'h0009, 8'h21);
      begin
        do @(posedge clk); while (cam_restart == 0);
        check_eq(cam_restart, 6'h21, "cam_restart pulse");
        @(posedge clk);
        #1 check_eq(cam_restart, 0, "cam_restart one cycle");
      end
    join
    expect_reg(16'h0009, 8'h00, "CAM_RESTART reads 0");

    // Soft resets are one-cycle pulses and read back 0
    fork
      reg_write1(16'h0002, 8'hC0);
      begin
        do @(posedge clk); while (!mem_reset_req);
        check(proc_reset_req, "proc and mem reset pulses together");
        @(posedge clk);
        #1 check(!mem_reset_req && !proc_reset_req, "reset pulses one cycle");
      end
    join
    expect_reg(16'h0002, 8'h00, "reset bits self-clearing");
  endtask

  task automatic test_refused();
    int base;
    group = "refused";
    reg_write1(16'h0002, 8'h00);

    // Short geometry, 256 x 160 with a 3 x 1 grid
    tx_buf[3] = 8'h00; tx_buf[4] = 8'h01;
    tx_buf[5] = 8'hA0; tx_buf[6] = 8'h00;
    reg_write(16'h0010, 4);
    reg_write1(16'h0018, 8'd3);
    reg_write1(16'h0019, 8'd1);

    // Geometry while RUN
    reg_write1(16'h0002, 8'h01);
    reg_write1(16'h0018, 8'h07);
    expect_reg(16'h0018, 8'h03, "GRID_COLS kept while RUN");
    expect_reg(16'h0004, 8'h08, "REFUSED after geometry write");
    reg_write1(16'h0004, 8'h08);
    expect_reg(16'h0004, 8'h00, "REFUSED cleared");
    reg_write1(16'h0002, 8'h00);

    // Table writes while not stopped
    tbl_count = 0;
    tx_buf[3] = 8'h11; tx_buf[4] = 8'h22;
    reg_write(16'h1000 + 16'h200 * 2 + 16'h10, 2);
    check_eq(tbl_count, 0, "defect write refused");
    expect_reg(16'h0004, 8'h08, "REFUSED after table write");
    expect_reg(16'h0100 + 16'h40 * 2 + 1, 8'h10, "CAM_STATUS refused bit");
    expect_reg(16'h0100 + 16'h40 * 3 + 1, 8'h00, "other camera not flagged");
    reg_write1(16'h0004, 8'h08);
    expect_reg(16'h0100 + 16'h40 * 2 + 1, 8'h00, "CAM_STATUS refused cleared");

    // Table writes while stopped
    reg_write1(16'h0100 + 16'h40 * 2, 8'h02);
    reg_write(16'h1000 + 16'h200 * 2 + 16'h1FE, 2);
    check_eq(tbl_count, 2, "defect write accepted");
    check(tbl_last_cam == 2 && tbl_last_sel == 0 && tbl_last_addr == 11'h1FF && tbl_last_data == 8'h22,
          "defect port fields");
    reg_write1(16'h0100 + 16'h40 * 2, 8'h00);
    reg_write1(16'h0100 + 16'h40 * 5, 8'h02);
    tx_buf[3] = 8'h33; tx_buf[4] = 8'h44;
    reg_write(16'h2000 + 16'h800 * 5 + 16'h670, 2);
    check_eq(tbl_count, 4, "gain write accepted");
    check(tbl_last_cam == 5 && tbl_last_sel == 1 && tbl_last_addr == 11'h671 && tbl_last_data == 8'h44,
          "gain port fields");
    reg_write1(16'h2000 + 16'h800 * 5 + 16'h672, 8'h55);
    check_eq(tbl_count, 4, "write past the gain grid ignored");
    expect_reg(16'h0004, 8'h00, "no refusal while stopped");
    reg_write1(16'h0100 + 16'h40 * 5, 8'h00);

    // COMMIT with an illegal origin (geometry is 256 x 160, grid 3 x 1)
    base = 16'h0100 + 16'h40 * 1;
    reg_write1(16'h0004, 8'h3F);
    reg_write1(base + 16'h10, 8'd72);    // 72 + 192 + 8 > 256
    reg_write1(base + 16'h11, 8'd0);
    reg_write1(base, 8'h01);
    expect_reg(base, 8'h00, "illegal origin: no commit pending");
    expect_reg(base + 1, 8'h10, "illegal origin: CAM_STATUS refused");
    expect_reg(16'h0004, 8'h08, "illegal origin: REFUSED");
    reg_write1(base + 16'h10, 8'd4);     // below 8
    reg_write1(16'h0004, 8'h08);
    reg_write1(base, 8'h01);
    expect_reg(base, 8'h00, "origin below 8 refused");
    reg_write1(base + 16'h11, 8'd1);     // 260
    reg_write1(base + 16'h10, 8'd4);
    reg_write1(base, 8'h01);
    expect_reg(base, 8'h00, "origin with high byte refused");
    reg_write1(base + 16'h10, 8'd56);    // 56 + 192 + 8 = 256, legal
    reg_write1(base + 16'h11, 8'd0);
    reg_write1(base + 16'h12, 8'd8);
    reg_write1(base + 16'h13, 8'd0);
    reg_write1(16'h0004, 8'h08);
    reg_write1(base, 8'h01);
    expect_reg(base, 8'h01, "legal origin: commit pending");
    expect_reg(base + 1, 8'h08, "CAM_STATUS commit pending");
    expect_reg(16'h0004, 8'h00, "legal origin: not refused");

    // Origin made illegal after COMMIT: the copy is refused at the frame start
    reg_write1(base + 16'h10, 8'd100);
    pulse_sof(6'b000010);
    run_cycles(3);
    check_eq(origin_x[10*1 +: 10], 32, "illegal origin never applied");
    expect_reg(base, 8'h00, "refused commit dropped");
    expect_reg(16'h0004, 8'h08, "refused at frame start");
    reg_write1(16'h0004, 8'h08);
  endtask

  task automatic test_commit();
    int base;
    logic [7:0] vals [18];
    group = "commit";
    reg_write1(16'h0002, 8'h00);
    base = 16'h0100 + 16'h40 * 3;
    applied_count[3] = 0;

    // Geometry back to full size so any origin below 952 fits
    reg_write1(16'h0011, 8'h04);
    reg_write1(16'h0010, 8'h00);
    reg_write1(16'h0013, 8'h03);
    reg_write1(16'h0012, 8'h00);
    reg_write1(16'h0018, 8'd3);
    reg_write1(16'h0019, 8'd2);

    // Pending values: BLACK 0x155, CV, CH, SHIFT, ORIGIN (40, 48)
    vals = '{8'h55, 8'h01, 8'hF0, 8'h11, 8'h22, 8'h33, 8'h44,
             8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h07, 8'h00, 8'd40, 8'd0, 8'd48, 8'd0};

    // A frame start in the middle of the multi-byte write, before COMMIT
    fork
      begin
        for (int i = 0; i < 18; i++) tx_buf[3 + i] = vals[i];
        reg_write(base + 2, 18);
      end
      begin
        #(3000);
        pulse_sof(6'b001000);
        #(1000);
        pulse_sof(6'b111111);
      end
    join
    run_cycles(5);
    check_eq(applied_count[3], 0, "no copy without COMMIT");
    check_eq(black[30 +: 10], 0, "black unchanged before COMMIT");
    check_eq(origin_x[30 +: 10], 32, "origin unchanged before COMMIT");

    // COMMIT, then no frame start: nothing changes
    reg_write1(base, 8'h01);
    expect_reg(base, 8'h01, "COMMIT pending");
    run_cycles(200);
    check_eq(applied_count[3], 0, "no copy before frame start");
    check_eq(black[30 +: 10], 0, "black unchanged before frame start");

    // A second COMMIT while pending changes nothing, other cameras' starts neither
    reg_write1(base, 8'h01);
    pulse_sof(6'b110111);
    run_cycles(3);
    check_eq(applied_count[3], 0, "other cameras' frame start");

    // Frame start of camera 3: everything at once
    pulse_sof(6'b001000);
    run_cycles(3);
    check_eq(applied_count[3], 1, "commit_applied once");
    check_eq(black[30 +: 10], 10'h155, "black applied");
    check_eq(cv[120 +: 40], 40'h4433_2211_F0, "cv applied");
    check_eq(ch[120 +: 40], 40'h0E0D_0C0B_0A, "ch applied");
    check_eq(shift[15 +: 5], 7, "shift applied");
    check_eq(origin_x[30 +: 10], 40, "origin_x applied");
    check_eq(origin_y[30 +: 10], 48, "origin_y applied");
    check_eq(black[0 +: 10], 0, "camera 0 untouched");
    expect_reg(base, 8'h00, "COMMIT self-cleared");
    pulse_sof(6'b001000);
    run_cycles(3);
    check_eq(applied_count[3], 1, "no second copy");

    // COMMIT written in the same cycle as the frame start applies at the next one
    reg_write1(base + 2, 8'h22);
    fork
      reg_write1(base, 8'h01);
      begin
        @(posedge dut.regs.wr_en);
        cam_sof = 6'b001000;
        @(posedge clk);
        #1 cam_sof = '0;
      end
    join
    run_cycles(3);
    check_eq(black[30 +: 10], 10'h155, "commit in the frame-start cycle waits");
    pulse_sof(6'b001000);
    run_cycles(3);
    check_eq(black[30 +: 10], 10'h122, "applied at the following frame start");

    // Pending write in the frame-start cycle: the copy takes the older value
    reg_write1(base, 8'h01);
    fork
      reg_write1(base + 2, 8'h33);
      begin
        @(posedge dut.regs.wr_en);
        cam_sof = 6'b001000;
        @(posedge clk);
        #1 cam_sof = '0;
      end
    join
    run_cycles(3);
    check_eq(black[30 +: 10], 10'h122, "write in the copy cycle not taken");

    check_eq(stray_changes, 0, "active settings changed only with commit_applied");
    check_eq(stray_applies, 0, "commit_applied only after a frame start");
  endtask

  task automatic test_irq();
    group = "irq";
    reg_write1(16'h0004, 8'h3F);
    reg_write1(16'h0005, 8'h00);
    mem_error = 1'b1; @(posedge clk); #1 mem_error = 1'b0;
    flash_command(8'h03);                 // WRITE_ENABLE
    reg_write1(16'h7101, 8'h3E);
    cam_leave = 6'b000100; @(posedge clk); #1 cam_leave = '0;
    run_cycles(5);
    expect_reg(16'h0004, 8'h32, "status set by events");
    check_eq(irq, 0, "masked events keep irq low");
    reg_write1(16'h0005, 8'h10);
    run_cycles(3);
    check_eq(irq, 1, "irq follows mask");
    reg_write1(16'h0004, 8'h10);
    run_cycles(3);
    check_eq(irq, 0, "irq low after W1C");
    expect_reg(16'h0004, 8'h22, "W1C clears only written bits");
    reg_write1(16'h0005, 8'h20);
    run_cycles(3);
    check_eq(irq, 1, "irq from MEM_ERROR");
    // Event in the same cycle as the clear: the event stays
    fork
      reg_write1(16'h0004, 8'h20);
      begin
        @(posedge dut.regs.wr_en);
        mem_error = 1'b1;
        @(posedge clk);
        #1 mem_error = 1'b0;
      end
    join
    expect_reg(16'h0004, 8'h22, "event wins over a clear in the same cycle");
    reg_write1(16'h0004, 8'h3F);
    reg_write1(16'h0005, 8'h01);
  endtask

  task automatic test_cut();
    group = "cut";
    reg_write1(16'h000A, 8'h01);
    reg_write1(16'h000B, 8'h20);

    // Cut in the second data byte
    tx_buf[0] = 8'h02; tx_buf[1] = 8'h00; tx_buf[2] = 8'h0A;
    tx_buf[3] = 8'h77; tx_buf[4] = 8'h15;
    for (int cut = 1; cut < 8; cut++) begin
      reg_write1(16'h000A, 8'h01);
      reg_write1(16'h000B, 8'h20);
      tx_buf[0] = 8'h02; tx_buf[1] = 8'h00; tx_buf[2] = 8'h0A;
      tx_buf[3] = 8'h77; tx_buf[4] = 8'h15;
      spi_transfer(4, cut);
      expect_reg(16'h000A, 8'h77, $sformatf("whole byte written, cut at %0d", cut));
      expect_reg(16'h000B, 8'h20, $sformatf("cut byte not written, cut at %0d", cut));
    end

    // Cut in the command and address bytes, then a normal transfer
    for (int cut = 1; cut < 8; cut++) begin
      tx_buf[0] = 8'h02; tx_buf[1] = 8'h00; tx_buf[2] = 8'h0A; tx_buf[3] = 8'h99;
      spi_transfer(0, cut);
      spi_transfer(2, cut);
      expect_reg(16'h000A, 8'h77, $sformatf("cut header writes nothing, cut at %0d", cut));
    end

    // Unknown command: rest ignored, MISO 0
    tx_buf[0] = 8'h0B; tx_buf[1] = 8'h00; tx_buf[2] = 8'h00; tx_buf[3] = 8'h00;
    tx_buf[4] = 8'hFF; tx_buf[5] = 8'hFF;
    spi_transfer(6, 0);
    check(rx_buf[1] == 0 && rx_buf[2] == 0 && rx_buf[3] == 0 && rx_buf[4] == 0 && rx_buf[5] == 0,
          "unknown command reads 0");
    expect_reg(16'h0000, 8'h5A, "ID after unknown command");
    reg_write1(16'h000A, 8'h01);

    // MISO released while CS_N is high
    check(spi_miso_oe === 1'b0, "MISO output enable low while CS_N high");
  endtask

  task automatic test_speeds();
    group = "speed";
    for (int s = 0; s < 4; s++) begin
      case (s)
        0: begin sck_half = 15.0; t_lead = 15.0; t_lag = 15.0; end     // 33 MHz
        1: begin sck_half = 20.0; t_lead = 20.0; t_lag = 20.0; end     // 25 MHz
        2: begin sck_half = 50.0; t_lead = 20.0; t_lag = 20.0; end     // 10 MHz
        default: begin sck_half = 500.0; t_lead = 20.0; t_lag = 20.0; end  // 1 MHz
      endcase
      for (int phase = 0; phase < 10; phase++) begin
        #(phase * 1.1 + 0.37);
        tx_buf[3] = 8'(8'h40 + s * 16 + phase);
        reg_write(16'h000A, 1);
        reg_read(16'h0000, 12);
        check(rx_buf[4] == 8'h5A && rx_buf[5] == 8'h04 && rx_buf[14] == 8'(8'h40 + s * 16 + phase)
              && rx_buf[15] == 8'h20,
              $sformatf("register read at half period %0.1f ns, phase %0d", sck_half, phase));
      end
    end
    sck_half = 20.0; t_lead = 20.0; t_lag = 20.0;
    reg_write1(16'h000A, 8'h01);
  endtask

  // FLOW SCENARIOS

  longint first [6];

  task automatic start_cameras();
    for (int k = 0; k < 6; k++) begin
      cam_on[k] = 1;
      next_post[k] = cycle + first[k];
    end
    cameras_running = 1;
  endtask

  task automatic finish_flow(input string name);
    cameras_running = 0;
    run_cycles(frame_cycles / 2);
    wait_reader_idle();
    reader_on = 0;
    check(m_closed.size() > 0, {name, ": sets closed"});
    check(max_open <= 2, {name, ": at most two sets open"});
    check_eq(dut.flow.set_open, m_o & 255, {name, ": oldest open set"});
    check_eq(bank_violations, 0, {name, ": no write into the newest or latched bank"});
    check_eq(n_close, m_closed.size(), {name, ": closes match the model"});
    check_eq(n_publish, m_published.size(), {name, ": published sets match the model"});
    check(records_written > 0, {name, ": records written"});
    check_eq(record_late, 0, $sformatf("%s: records written within 100 cycles of their post, at most %0d", name,
                                       record_latency_max));
    check_eq(record_bank_errors, 0, {name, ": no record, flag or set time written into the latched bank"});
    check(hold_max <= 40, $sformatf("%s: latch follows a new set %0d cycles after SET_READY", name, hold_max));
    check_eq(time_errors, 0, {name, ": time_us exact against the cycle count"});
    check_eq(n_early, m_early, {name, ": early posts match the model"});
    $display("%s: %0d sets closed, %0d read, at most %0d open, %0d joins, %0d early posts, %0d records, at most %0d cycles after the post, latch held %0d cycles after SET_READY",
             name, n_close, sets_read, max_open, n_join, n_early, records_written, record_latency_max, hold_max);
  endtask

  task automatic test_flow_phases();
    group = "phases";
    flow_setup(3, 2);
    // Phases spread over 0.8 of a frame
    for (int k = 0; k < 6; k++) first[k] = 1000 + k * frame_cycles * 16 / 100;
    reader_on = 1;
    start_cameras();
    run_cycles(frame_cycles * 12);
    finish_flow("phases");
    check(sets_read >= 10, "phases: sets read");
  endtask

  task automatic test_flow_same_cycle();
    group = "same-cycle";
    flow_setup(3, 2);
    // Pairs of cameras whose results and posts meet in the same cycle
    first[0] = 1000;  first[1] = 1000;
    first[2] = 9000;  first[3] = 9000;
    first[4] = 20000; first[5] = 20000;
    reader_on = 1;
    start_cameras();
    run_cycles(frame_cycles * 6);
    // A leave in the cycle another camera posts
    do begin
      @(posedge clk);
      #3;
    end while (!(flow_valid && flow_last && flow_cam == 3'd1));
    cam_on[0] = 0;
    cam_leave[0] = 1'b1;
    model_leave(0);
    @(posedge clk);
    #1 cam_leave[0] = 1'b0;
    run_cycles(10);
    check(!cam_joined[0], "same-cycle: camera 0 leaves at its fault");
    run_cycles(frame_cycles * 3);
    finish_flow("same-cycle");
    check(sets_read >= 7, "same-cycle: sets read");
    check(n_back_to_back > 0, "same-cycle: posts in consecutive cycles");
    check(n_post_close > 0, "same-cycle: post in the cycle a set closes");
    check(n_leave_post > 0, "same-cycle: leave in the cycle of a post");
  endtask

  task automatic test_flow_slow_read();
    group = "slow-read";
    flow_setup(3, 2);
    for (int k = 0; k < 6; k++) first[k] = 1000 + k * 3000;
    start_cameras();
    run_cycles(frame_cycles * 3);
    // A 500 kHz read lasts about 2.5 frames, several sets close meanwhile
    sck_half = 1000.0;
    seq_gaps_allowed = 1;
    begin
      int closed_before;
      closed_before = m_closed.size();
      read_set();
      check(m_closed.size() >= closed_before + 2, "slow-read: sets closed during the read");
    end
    sck_half = 20.0;
    read_set();
    check_eq(rx_buf[4], m_published[m_published.size() - 1], "slow-read: next read takes the newest set");
    seq_gaps_allowed = 0;
    finish_flow("slow-read");
    check(n_close_locked >= 2, "slow-read: sets closed while a bank was latched");
  endtask

  task automatic test_flow_rejoin();
    group = "rejoin";
    flow_setup(3, 2);
    for (int k = 0; k < 6; k++) first[k] = 1000 + k * 4500;
    reader_on = 1;
    start_cameras();
    run_cycles(frame_cycles * 4);
    camera_fail(2);
    run_cycles(10);
    check(!cam_joined[2], "rejoin: camera 2 leaves at its fault");
    run_cycles(frame_cycles * 2);
    // Camera 2 comes back with a new phase, just after camera 5 posts
    camera_back(2, next_post[5] + 200);
    run_cycles(frame_cycles * 5);
    finish_flow("rejoin");
    check(m_joined[2] && cam_joined[2], "rejoin: camera 2 joined again");
    check(n_join == 7, "rejoin: six joins and one rejoin");
  endtask

  task automatic test_flow_cascade();
    longint early;
    group = "cascade";
    flow_setup(3, 2);
    early = frame_cycles / 100;          // 0.2 ms of a 19.9 ms frame
    for (int k = 0; k < 6; k++) first[k] = 2000;
    reader_on = 1;
    start_cameras();
    run_cycles(frame_cycles * 3);
    // Camera 5 comes back shortly before the others post
    camera_fail(5);
    run_cycles(frame_cycles);
    camera_back(5, next_post[0] + frame_cycles - early);
    run_cycles(frame_cycles * 2);
    // Camera 4 comes back shortly before camera 5 posts
    camera_fail(4);
    run_cycles(frame_cycles);
    camera_back(4, next_post[5] + frame_cycles - early);
    run_cycles(frame_cycles * 2);
    // Camera 3 comes back shortly before camera 4 posts
    camera_fail(3);
    run_cycles(frame_cycles);
    camera_back(3, next_post[4] + frame_cycles - early);
    run_cycles(frame_cycles * 5);
    finish_flow("cascade");
    for (int k = 0; k < 6; k++) check(cam_joined[k], $sformatf("cascade: camera %0d joined", k));
  endtask

  // A camera whose post moves ahead of the open set leaves alone and joins again
  task automatic test_flow_early();
    group = "early";
    flow_setup(3, 2);
    for (int k = 0; k < 6; k++) first[k] = 1000 + k * 3500;
    reader_on = 1;
    start_cameras();
    run_cycles(frame_cycles * 3);
    // Camera 3 posts again before camera 5 closes the set it has posted into
    wait (cycle == next_post[3]);
    run_cycles(10);
    next_post[3] -= frame_cycles * 7 / 8;
    run_cycles(frame_cycles * 6);
    finish_flow("early");
    check(n_early == 1, "early: one early post");
    check(m_joined[3] && cam_joined[3], "early: camera 3 joined again");
    for (int k = 0; k < 6; k++) if (k != 3) check(m_joined[k] && cam_joined[k], $sformatf("early: camera %0d stayed", k));
  endtask

  // HOLD
  // The host registers imu_hold, so its hold is the model below, which covers every cycle of
  // imu_hold or cam_sof as long as imu_hold rises only in the cycle after a frame start, as the
  // solver makes it. Ticks and upgrade commits are checked against that effective hold.
  logic imu_hold_prev = 1'b0;
  logic sof_any_prev = 1'b0;
  logic hold_ref;
  int   hold_errors = 0;
  int   commits_seen = 0;
  int   commits_held = 0;
  int   ticks_seen = 0;
  int   ticks_held = 0;

  assign hold_ref = imu_hold_prev || sof_any_prev || cam_sof != '0;

  task automatic hold_error(input string what);
    hold_errors++;
    if (hold_errors <= 10) check(1'b0, what);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if ((imu_hold || cam_sof != '0) && (upg_commit || imu_acc))
        hold_error($sformatf("upg_commit %0d, imu_acc %0d with imu_hold %0d and cam_sof %b", upg_commit, imu_acc,
                             imu_hold, cam_sof));
      if (dut.hold !== hold_ref)
        hold_error($sformatf("host hold %0d, effective hold %0d", dut.hold, hold_ref));
      if (upg_commit !== (dut.regs.commit_req && !hold_ref))
        hold_error($sformatf("upg_commit %0d with a commit %0s and effective hold %0d", upg_commit,
                             dut.regs.commit_req ? "pending" : "not pending", hold_ref));
      if (imu_acc !== (dut.imu.due && !hold_ref))
        hold_error($sformatf("imu_acc %0d with a tick %0s and effective hold %0d", imu_acc,
                             dut.imu.due ? "due" : "not due", hold_ref));
      if (upg_commit) commits_seen++;
      if (imu_acc) ticks_seen++;
      if (dut.regs.commit_req && hold_ref) commits_held++;
      if (dut.imu.due && hold_ref) ticks_held++;
    end
    imu_hold_prev = imu_hold;
    sof_any_prev  = cam_sof != '0;
  end

  // Frame starts at random, each followed from the next cycle by a hold of 1 to 400 cycles
  bit hold_traffic = 1'b0;
  int hold_left = 0;

  always @(negedge clk) begin
    if (hold_traffic) begin
      if (cam_sof != '0 && hold_left == 0) hold_left = 1 + $urandom % 400;
      cam_sof  = '0;
      imu_hold = hold_left > 0;
      if (hold_left > 0) hold_left--;
      if ($urandom % 150 == 0) cam_sof = 6'(1 << ($urandom % 6));
    end
  end

  task automatic test_hold();
    int start_commits, start_ticks;
    group = "hold";
    start_commits = commits_seen;
    start_ticks   = ticks_seen;
    hold_traffic  = 1'b1;
    for (int n = 0; n < 60; n++) begin
      int waited;
      tx_buf[3] = 8'(n * 7);
      tx_buf[4] = 8'(n % 8);
      reg_write(16'h0064, 2);
      reg_write1(16'h0060, 8'h80);
      waited = 0;
      while (dut.regs.commit_req && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      check(!dut.regs.commit_req, $sformatf("hold: commit %0d applied", n));
      check_eq(upg_focal, {3'(n % 8), 8'(n * 7)}, $sformatf("hold: focal of commit %0d", n));
      run_cycles($urandom % 600);
    end
    hold_traffic = 1'b0;
    @(negedge clk);
    cam_sof  = '0;
    imu_hold = 1'b0;
    hold_left = 0;
    run_cycles(2);
    check_eq(commits_seen - start_commits, 60, "hold: one upg_commit pulse for each UPGRADE_COMMIT");
    check(ticks_seen - start_ticks > 20, $sformatf("hold: %0d ticks applied", ticks_seen - start_ticks));
    check(commits_held > 10 && ticks_held > 10,
          $sformatf("hold: %0d commit and %0d tick cycles held", commits_held, ticks_held));
    check_eq(hold_errors, 0, "hold: ticks and commits follow the effective hold");
    $display("hold: %0d commits and %0d ticks, %0d commit and %0d tick cycles held", commits_seen - start_commits,
             ticks_seen - start_ticks, commits_held, ticks_held);
    reg_write1(16'h0064, 8'h00);
    reg_write1(16'h0065, 8'h02);
    reg_write1(16'h0060, 8'h80);
    run_cycles(4);
    check_eq(upg_focal, 512, "hold: focal back at its reset value");
  endtask

  // CAMERA BLOCK MAP
  // Every byte of a camera block is written and the whole block read back, then a reset must
  // bring back the reset values, gaps included

  function automatic logic [7:0] block_mask(input int offset);
    case (offset)
      'h03:                     return 8'h03;
      'h0E:                     return 8'h1F;
      'h20:                     return 8'h7F;
      'h21:                     return 8'h3F;
      'h0F, 'h18, 'h19, 'h1A, 'h1B, 'h1F, 'h3B, 'h3C, 'h3D, 'h3E, 'h3F:
                                return 8'h00;
      'h1D:                     return 8'h03;
      'h1E:                     return 8'h07;
      default:                  return offset >= 'h02 && offset <= 'h3A ? 8'hFF : 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] block_reset(input int offset);
    logic [511:0] image;
    image = '0;
    image[8*'h04 +: 40] = 40'h0104060401;
    image[8*'h09 +: 40] = 40'h0104060401;
    image[8*'h0E +: 8]  = 8'd10;
    image[8*'h10 +: 16] = 16'd32;
    image[8*'h12 +: 16] = 16'd32;
    image[8*'h1C +: 16] = 16'd1023;
    image[8*'h1E +: 8]  = 8'd2;
    image[8*'h20 +: 8]  = 8'h10;
    image[8*'h21 +: 8]  = 8'(DEFAULT_SCRIPT_LEN);
    image[8*'h22 +: 16] = 16'd100;
    image[8*'h24 +: 16] = 16'h301A;
    image[8*'h26 +: 16] = 16'h0001;
    image[8*'h28 +: 16] = 16'h301A;
    image[8*'h2A +: 16] = 16'h10DE;
    image[8*'h2C +: 16] = 16'd3000;
    image[8*'h2E +: 16] = 16'd1000;
    image[8*'h30 +: 16] = 16'h3012;
    image[8*'h32 +: 16] = 16'h305E;
    image[8*'h34 +: 16] = 16'd783;
    return image[8*offset +: 8];
  endfunction

  function automatic logic [7:0] burst_byte(input int k, input int offset);
    return 8'(8'hA7 + 8'h3B * offset + 8'(k));
  endfunction

  // The burst of test_block_map: requests are refused (no camera is joined), a SOFT_WAIT above
  // 7600 is refused and ACCESS_CTRL then shows REFUSED if a request bit was written
  function automatic logic [7:0] block_written(input int k, input int offset);
    logic [15:0] soft_value;
    soft_value = {burst_byte(k, 'h2F), burst_byte(k, 'h2E)};
    case (offset)
      'h14, 'h15, 'h16, 'h17: return 8'h00;
      'h2E, 'h2F:             return soft_value <= 16'd7600 ? burst_byte(k, offset) : block_reset(offset);
      'h3A:                   return burst_byte(k, 'h3A) & 8'h03 ? 8'h20 : 8'h00;
      default:                return burst_byte(k, offset) & block_mask(offset);
    endcase
  endfunction

  task automatic check_block(input int k, input bit written, input string what);
    int base;
    logic [7:0] want;
    base = 16'h0100 + 16'h40 * k;
    reg_read(base, 64);
    for (int i = 0; i < 64; i++) begin
      if (i < 2 || (i >= 'h18 && i <= 'h1B)) continue;
      want = written ? block_written(k, i) : block_reset(i);
      check_eq(rx_buf[4 + i], want, $sformatf("%s: camera %0d offset 0x%02h", what, k, i));
    end
    check_eq(rx_buf[4], 0, $sformatf("%s: CAM_CTRL %0d", what, k));
  endtask

  task automatic test_block_map();
    group = "block-map";
    for (int k = 0; k < 6; k++) begin
      for (int i = 2; i < 64; i++) tx_buf[3 + i - 2] = 8'(8'hA7 + 8'h3B * i + 8'(k));
      reg_write(16'h0100 + 16'h40 * k + 2, 62);
    end
    for (int k = 0; k < 6; k++) check_block(k, 1, "written");
    check_eq(sensor_addr[7*5 +: 7], 7'(8'hA7 + 8'h3B * 'h20 + 8'd5), "sensor_addr port after the burst");
    check_eq(reset_wait[16*5 +: 16], {8'(8'hA7 + 8'h3B * 'h2D + 8'd5), 8'(8'hA7 + 8'h3B * 'h2C + 8'd5)},
             "reset_wait port after the burst");
    rst = 1'b1;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    for (int k = 0; k < 6; k++) check_block(k, 0, "after reset");
  endtask

  // Reset in the middle of SPI and flow traffic
  task automatic test_reset_mid();
    group = "reset-mid";
    fork
      begin
        tx_buf[0] = 8'h03; tx_buf[1] = 8'h00; tx_buf[2] = 8'h00;
        spi_transfer(12, 3);
      end
      begin
        #(1500);
        rst = 1'b1;
        repeat (10) @(posedge clk);
        rst = 1'b0;
      end
    join
    check_eq(cam_joined, 0, "reset clears joined");
    expect_reg(16'h0000, 8'h5A, "first transfer after reset");
    expect_reg(16'h0005, 8'h01, "IRQ_MASK reset");
  endtask

  // Sensor registers of the camera blocks and the I2C script memory
  function automatic logic [31:0] script_entry(input int k, input int n);
    return {16'(16'hC000 + 16'h0100 * k + n), 16'(16'h3000 + 16'h0010 * k + 2 * n)};
  endfunction

  task automatic script_fetch(input int k, input int n, output logic [31:0] value);
    @(posedge clk);
    #1 script_addr = 8'(32 * k + n);
    @(posedge clk);
    #1 value = script_data;
  endtask

  task automatic test_sensor();
    logic [31:0] value;
    int base;
    group = "sensor";
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 32; n++) begin
        script_fetch(k, n, value);
        check_eq(value, DEFAULT_SCRIPT[32 * n +: 32], $sformatf("default script camera %0d entry %0d", k, n));
      end
    check(DEFAULT_SCRIPT_LEN > 0, "default script has entries");
    for (int k = 0; k < 6; k++) begin
      base = 16'h0100 + 16'h40 * k;
      reg_read(base + 16'h20, 16);
      check(rx_buf[4] == 8'h10 && rx_buf[5] == 8'(DEFAULT_SCRIPT_LEN) && rx_buf[6] == 8'd100 && rx_buf[7] == 8'h00 &&
            {rx_buf[9], rx_buf[8]} == 16'h301A && {rx_buf[11], rx_buf[10]} == 16'h0001 &&
            {rx_buf[13], rx_buf[12]} == 16'h301A && {rx_buf[15], rx_buf[14]} == 16'h10DE &&
            {rx_buf[17], rx_buf[16]} == 16'd3000 && {rx_buf[19], rx_buf[18]} == 16'd1000,
            $sformatf("camera %0d sensor registers at their reset values", k));
      check(sensor_addr[7*k +: 7] == 7'h10 && script_len[6*k +: 6] == 6'(DEFAULT_SCRIPT_LEN) && reset_width[16*k +: 16] == 100 && reset_wait[16*k +: 16] == 3000 &&
            soft_reg[16*k +: 16] == 16'h301A && soft_value[16*k +: 16] == 16'h0001 &&
            restart_reg[16*k +: 16] == 16'h301A && restart_value[16*k +: 16] == 16'h10DE,
            $sformatf("camera %0d sensor ports at their reset values", k));
    end

    // every sensor register, written in one burst and read back, with field widths
    for (int k = 0; k < 6; k++) begin
      base = 16'h0100 + 16'h40 * k;
      tx_buf[3] = 8'hB6 + 8'(k);
      tx_buf[4] = 8'hE0 + 8'(k);
      tx_buf[5] = 8'd20 + 8'(k);
      tx_buf[6] = 8'hFF;
      for (int i = 0; i < 8; i++) tx_buf[7 + i] = 8'(8'h11 * (i + 1) + k);
      reg_write(base + 16'h20, 12);
    end
    for (int k = 0; k < 6; k++) begin
      base = 16'h0100 + 16'h40 * k;
      reg_read(base + 16'h20, 12);
      check_eq(rx_buf[4], 8'h36 + k, $sformatf("SENSOR_ADDR %0d, 7 bits", k));
      check_eq(rx_buf[5], 8'h20 + k, $sformatf("SCRIPT_LEN %0d, 6 bits", k));
      check_eq(rx_buf[6], 8'd20 + k, $sformatf("RESET_WIDTH %0d", k));
      check_eq(rx_buf[7], 8'hFF, $sformatf("RESET_WIDTH high byte %0d", k));
      for (int i = 0; i < 8; i++)
        check_eq(rx_buf[8 + i], 8'(8'h11 * (i + 1) + k), $sformatf("camera %0d sensor byte 0x%0h", k, 16'h24 + i));
      check(sensor_addr[7*k +: 7] == 7'(8'h36 + k) && script_len[6*k +: 6] == 6'(8'h20 + k) &&
            reset_width[16*k +: 16] == {8'hFF, 8'(20 + k)} &&
            soft_reg[16*k +: 16] == {8'(8'h22 + k), 8'(8'h11 + k)} && soft_value[16*k +: 16] == {8'(8'h44 + k), 8'(8'h33 + k)} &&
            restart_reg[16*k +: 16] == {8'(8'h66 + k), 8'(8'h55 + k)} && restart_value[16*k +: 16] == {8'(8'h88 + k), 8'(8'h77 + k)},
            $sformatf("camera %0d sensor ports follow the registers", k));
    end

    // NACK status
    cam_nack = 6'b100010;
    for (int k = 0; k < 6; k++)
      expect_reg(16'h0101 + 16'h40 * k, cam_nack[k] ? 8'h20 : 8'h00, $sformatf("CAM_STATUS %0d NACK bit", k));
    cam_nack = '0;

    // script entries, written whole when their top byte arrives, never refused, never a table write
    reg_write1(16'h0004, 8'hFF);
    tbl_count = 0;
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < 32; n++) begin
        value = script_entry(k, n);
        tx_buf[3 + 4 * n] = value[7:0];
        tx_buf[4 + 4 * n] = value[15:8];
        tx_buf[5 + 4 * n] = value[23:16];
        tx_buf[6 + 4 * n] = value[31:24];
      end
      reg_write(16'h6000 + 16'h100 * k, 128);
    end
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 32; n++) begin
        script_fetch(k, n, value);
        check_eq(value, script_entry(k, n), $sformatf("script camera %0d entry %0d", k, n));
      end
    expect_reg(16'h0004, 8'h00, "script writes raise no REFUSED");
    check_eq(tbl_count, 0, "script writes reach no table");
    expect_reg(16'h6000, 8'h00, "script window reads 0");

    tx_buf[3] = 8'h01; tx_buf[4] = 8'h02; tx_buf[5] = 8'h03;
    reg_write(16'h6204, 3);
    script_fetch(2, 1, value);
    check_eq(value, script_entry(2, 1), "entry unchanged until its top byte");
    reg_write1(16'h6207, 8'h04);
    script_fetch(2, 1, value);
    check_eq(value, 32'h04030201, "entry written with its top byte");

    for (int i = 0; i < 128; i++) tx_buf[3 + i] = 8'hEE;
    reg_write(16'h6080, 128);
    reg_write(16'h6680, 128);
    reg_write(16'h6780, 128);
    script_fetch(0, 0, value);
    check_eq(value, script_entry(0, 0), "offsets 0x80 to 0xFF of a script block ignored");
    script_fetch(1, 0, value);
    check_eq(value, script_entry(1, 0), "next camera's script untouched");
    script_fetch(5, 31, value);
    check_eq(value, script_entry(5, 31), "addresses above camera 5's block ignored");
  endtask

  // FLASH RESPONDER
  // SPI NOR behaviour for the engine's own tests: JEDEC ID, status, write enable, sector erase,
  // page program and read, WIP for a few status reads after a program or an erase, and checks
  // of the protocol and the pin timing.
  localparam logic [23:0] FM_ID = 24'h1840EF;  // EF 40 18, manufacturer first

  logic [7:0] fm_mem [1 << 20];              // the flash modulo 1 MiB

  initial for (int i = 0; i < (1 << 20); i++) fm_mem[i] = 8'hFF;
  logic [7:0] fm_cmd = '0, fm_in = '0, fm_out = '0;
  int         fm_bits = 0, fm_bytes = 0;
  logic [23:0] fm_addr = '0;
  bit         fm_wel = 0, fm_stuck = 0, fm_last_busy = 0;
  bit         fm_stick_program = 0;          // a program leaves WIP set for good
  int         fm_busy = 0;
  int         fm_errors = 0, fm_transfers = 0, fm_busy_polls = 0;
  realtime    fm_cs_fall = 0, fm_cs_rise = 0, fm_sck_rise = 0, fm_sck_edge = 0, fm_mosi_change = 0;
  realtime    fm_min_gap = 1e9, fm_min_poll_gap = 1e9, fm_min_half = 1e9, fm_min_setup = 1e9;
  bit         fm_first_edge = 0;

  // Pin changes are checked from the first reset release on, outside resets
  bit fm_armed = 0;

  always @(negedge rst) fm_armed = 1;

  task automatic fm_error(input string what);
    if (!fm_armed || rst) return;
    fm_errors++;
    if (fm_errors <= 10) $display("flash responder: %s at %0t", what, $time);
  endtask

  function automatic logic [7:0] fm_read(input logic [23:0] a);
    return fm_mem[a[19:0]];
  endfunction

  function automatic logic [7:0] fm_status();
    return {6'd0, fm_wel, fm_busy != 0 || fm_stuck};
  endfunction

  function automatic realtime rmin(input realtime a, input realtime b);
    return a < b ? a : b;
  endfunction

  task automatic fm_byte(input logic [7:0] b);
    if (fm_bytes == 0) begin
      fm_cmd = b;
      if ((fm_busy != 0 || fm_stuck) && b != 8'h05) fm_error("command while WIP");
      case (b)
        8'h9F: fm_out = FM_ID[7:0];
        8'h05: fm_out = fm_status();
        8'h06: fm_wel = 1;
        8'h02, 8'hD8: if (!fm_wel) fm_error("program or erase without WEL");
        8'h03: ;
        default: fm_error($sformatf("unknown command 0x%02h", b));
      endcase
    end else begin
      case (fm_cmd)
        8'h9F: fm_out = fm_bytes < 3 ? FM_ID[8 * fm_bytes +: 8] : 8'h00;
        8'h05: fm_out = fm_status();
        8'h03, 8'h02, 8'hD8: begin
          if (fm_bytes <= 3) fm_addr = {fm_addr[15:0], b};
          if (fm_cmd == 8'h03 && fm_bytes >= 3) begin
            fm_out = fm_read(fm_addr);
            fm_addr++;
          end
          if (fm_cmd == 8'h02 && fm_bytes >= 4) begin
            if ((b & ~fm_read(fm_addr)) != 0) fm_error("program of a 0 bit to 1");
            fm_mem[fm_addr[19:0]] = fm_read(fm_addr) & b;
            fm_addr[7:0]++;
          end
        end
        default: ;
      endcase
    end
  endtask

  always @(negedge flash_cs_n) begin
    fm_cs_fall = $realtime;
    if (fm_last_busy) fm_min_poll_gap = rmin(fm_min_poll_gap, $realtime - fm_cs_rise);
    else              fm_min_gap      = rmin(fm_min_gap, $realtime - fm_cs_rise);
    fm_bits = 0;
    fm_bytes = 0;
    fm_out = 8'h00;
    fm_first_edge = 1;
    if (flash_sck !== 1'b0) fm_error("CS_N falls while SCK is high");
  end

  always @(posedge flash_cs_n) begin
    if ($realtime - fm_sck_rise < 15.0) fm_error("CS_N rises within 15 ns of SCK rising");
    if (fm_bits != 0) fm_error("transfer ends inside a byte");
    fm_cs_rise = $realtime;
    fm_transfers++;
    fm_last_busy = fm_cmd == 8'h05 && (fm_busy != 0 || fm_stuck);
    if (fm_last_busy) fm_busy_polls++;
    if (fm_cmd == 8'h05 && fm_busy != 0) fm_busy--;
    if (fm_cmd == 8'h02 && fm_wel && fm_bytes >= 5) begin
      fm_busy = 3;
      fm_wel = 0;
      if (fm_stick_program) fm_stuck = 1;
    end
    if (fm_cmd == 8'hD8 && fm_wel && fm_bytes == 4) begin
      for (int i = 0; i < 65536; i++) fm_mem[{fm_addr[19:16], 16'(i)}] = 8'hFF;
      fm_busy = 5;
      fm_wel = 0;
    end
  end

  always @(posedge flash_sck) begin
    if (!flash_cs_n) begin
      if (fm_first_edge && $realtime - fm_cs_fall < 15.0) fm_error("SCK rises within 15 ns of CS_N falling");
      if (!fm_first_edge) fm_min_half = rmin(fm_min_half, $realtime - fm_sck_edge);
      fm_min_setup = rmin(fm_min_setup, $realtime - fm_mosi_change);
      fm_first_edge = 0;
      fm_sck_rise = $realtime;
      fm_sck_edge = $realtime;
      fm_in = {fm_in[6:0], flash_mosi};
      fm_bits++;
      if (fm_bits == 8) begin
        fm_bits = 0;
        fm_byte(fm_in);
        fm_bytes++;
      end
    end
  end

  always @(negedge flash_sck) begin
    if (!flash_cs_n) begin
      fm_min_half = rmin(fm_min_half, $realtime - fm_sck_edge);
      fm_sck_edge = $realtime;
      flash_miso <= fm_out[7 - fm_bits];
    end
  end

  // MOSI may change only while SCK is low, at least 15 ns after the rising edge
  always @(flash_mosi) begin
    fm_mosi_change = $realtime;
    if (!flash_cs_n && (flash_sck === 1'b1 || $realtime - fm_sck_rise < 15.0)) fm_error("MOSI changes while SCK is high");
  end

  function automatic logic [31:0] crc32_byte(input logic [31:0] c, input logic [7:0] b);
    c = c ^ {24'd0, b};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  task automatic flash_command(input logic [7:0] code);
    logic [7:0] st;
    int polls;
    reg_write1(16'h7100, code);
    polls = 0;
    do begin
      reg_read1(16'h7101, st);
      polls++;
    end while (st[0] && polls < 20000);
    check(!st[0], $sformatf("flash command 0x%02h ends", code));
  endtask

  task automatic flash_args(input int addr, input int len, input int count);
    tx_buf[3] = addr[7:0];  tx_buf[4] = addr[15:8];  tx_buf[5] = addr[23:16];
    tx_buf[6] = len[7:0];
    tx_buf[7] = count[7:0]; tx_buf[8] = count[15:8]; tx_buf[9] = count[23:16];
    reg_write(16'h7102, 7);
  endtask

  task automatic expect_refusal(input logic [7:0] code, input logic [7:0] bits, input string what);
    int transfers_before;
    transfers_before = fm_transfers;
    reg_write1(16'h0004, 8'h3F);
    reg_write1(16'h7101, 8'h3E);
    reg_write1(16'h7100, code);
    run_cycles(200);
    expect_reg(16'h7101, bits, {what, ": FL_STATUS"});
    expect_reg(16'h0004, 8'h08, {what, ": REFUSED without FLASH_DONE"});
    expect_reg(16'h7100, 8'h00, {what, ": nothing runs"});
    check_eq(fm_transfers, transfers_before, {what, ": no flash transfer"});
  endtask

  task automatic test_flash();
    logic [7:0]  pattern [256];
    logic [31:0] crc;
    logic [7:0]  v;
    realtime     began;
    group = "flash";

    // Reference CRC of "123456789"
    crc = '1;
    for (int i = 0; i < 9; i++) crc = crc32_byte(crc, 8'(8'h31 + i));
    crc = ~crc;
    check_eq(crc, 32'hCBF43926, "testbench CRC-32 check value");

    // Register reset values
    rst = 1'b1;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    check(flash_cs_n === 1'b1 && flash_sck === 1'b0 && flash_wp_n === 1'b1 && flash_hold_n === 1'b1,
          "flash pins idle after reset");
    reg_read(16'h7100, 21);
    for (int i = 0; i < 20; i++) check_eq(rx_buf[4 + i], 0, $sformatf("flash register 0x%04h reset", 16'h7100 + i));
    check_eq(rx_buf[24], 8'h40, "FL_GOLDEN");
    reg_write1(16'h7114, 8'h10);
    expect_reg(16'h7114, 8'h40, "FL_GOLDEN not writable");

    // READ_ID
    flash_command(8'h01);
    reg_read(16'h7110, 3);
    check(rx_buf[4] == 8'hEF && rx_buf[5] == 8'h40 && rx_buf[6] == 8'h18, "FL_ID, manufacturer first");
    expect_reg(16'h7101, 8'h02, "DONE after READ_ID");
    expect_reg(16'h0004, 8'h10, "FLASH_DONE in IRQ_STATUS");
    reg_write1(16'h7101, 8'h02);
    expect_reg(16'h7101, 8'h00, "DONE cleared by W1C");
    reg_write1(16'h0004, 8'h10);

    // WRITE_ENABLE, then READ_STATUS shows WEL
    flash_command(8'h03);
    flash_command(8'h02);
    expect_reg(16'h7113, 8'h02, "FL_SR shows WEL");

    // Page buffer through the host port
    for (int i = 0; i < 256; i++) begin
      pattern[i] = 8'(i * 37 + 11);
      tx_buf[3 + i] = pattern[i];
    end
    reg_write(16'h7000, 256);
    reg_read(16'h7000, 256);
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 256; i++) if (rx_buf[4 + i] != pattern[i]) bad++;
      check_eq(bad, 0, "page buffer read back");
    end

    // PROGRAM 16 bytes up to the end of a page
    fm_busy_polls = 0;
    flash_args(24'h0123F0, 15, 0);
    flash_command(8'h05);
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 16; i++) if (fm_read(24'h0123F0 + 24'(i)) != pattern[i]) bad++;
      check_eq(bad, 0, "PROGRAM wrote the buffer to the flash");
      check_eq(fm_read(24'h012400), 8'hFF, "PROGRAM stopped at the page end");
    end
    check(fm_busy_polls >= 2, "PROGRAM polled while the flash was busy");
    expect_reg(16'h7101, 8'h02, "DONE after PROGRAM");

    // READ into a cleared buffer
    for (int i = 0; i < 32; i++) tx_buf[3 + i] = 8'h00;
    reg_write(16'h7000, 32);
    flash_args(24'h0123F0, 15, 0);
    flash_command(8'h06);
    reg_read(16'h7000, 17);
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 16; i++) if (rx_buf[4 + i] != pattern[i]) bad++;
      check_eq(bad, 0, "READ filled FL_BUF[0..FL_LEN]");
      check_eq(rx_buf[20], 0, "READ left FL_BUF[FL_LEN + 1]");
    end

    // CRC of the programmed bytes, of nothing and of erased flash
    crc = '1;
    for (int i = 0; i < 16; i++) crc = crc32_byte(crc, pattern[i]);
    flash_args(24'h0123F0, 0, 16);
    flash_command(8'h07);
    reg_read(16'h710C, 4);
    check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, 32'(~crc), "CRC of the programmed bytes");
    flash_args(24'h0123F0, 0, 0);
    flash_command(8'h07);
    reg_read(16'h710C, 4);
    check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, 0, "CRC of nothing");
    crc = '1;
    for (int i = 0; i < 300; i++) crc = crc32_byte(crc, 8'hFF);
    flash_args(24'h02FF80, 0, 300);
    flash_command(8'h07);
    reg_read(16'h710C, 4);
    check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, 32'(~crc), "CRC of 300 erased bytes across a sector");

    // ERASE of the sector holding FL_ADDR
    flash_args(24'h01ABCD, 0, 0);
    flash_command(8'h04);
    check_eq(fm_read(24'h0123F0), 8'hFF, "ERASE cleared the sector");
    expect_reg(16'h7101, 8'h02, "DONE after ERASE");

    // Refusals that start nothing
    flash_args(24'h400000, 0, 0);
    expect_refusal(8'h04, 8'h04, "ERASE of the golden region");
    flash_args(24'hFFFF00, 0, 0);
    expect_refusal(8'h04, 8'h04, "ERASE of the jump table sector");
    reg_write1(16'h7101, 8'h3E);
    flash_args(24'h3FFFFF, 0, 0);
    flash_command(8'h06);
    expect_reg(16'h7101, 8'h02, "READ below the golden region allowed");
    flash_args(24'h4000F0, 0, 0);
    expect_refusal(8'h05, 8'h04, "PROGRAM in the golden region");
    flash_args(24'h0010F0, 8'h10, 0);
    expect_refusal(8'h05, 8'h20, "PROGRAM across a page");
    flash_args(24'h0010F0, 8'h0F, 0);
    expect_refusal(8'h08, 8'h20, "unknown code 0x08");
    expect_refusal(8'h00, 8'h20, "code 0");
    reg_write1(16'h7101, 8'h3E);

    // Writes while BUSY are refused and the command runs on
    reg_read1(16'h7000, v);
    flash_args(24'h000000, 8'h05, 4000);
    reg_write1(16'h0004, 8'h3F);
    reg_write1(16'h7100, 8'h07);
    expect_reg(16'h7100, 8'h07, "FL_CMD reads the running code");
    expect_reg(16'h7101, 8'h01, "BUSY");
    reg_write1(16'h7102, 8'h55);
    reg_write1(16'h7105, 8'h66);
    reg_write1(16'h7108, 8'h01);
    reg_write1(16'h7000, 8'h77);
    reg_write1(16'h7100, 8'h01);
    expect_reg(16'h7101, 8'h09, "REFUSED_BUSY");
    expect_reg(16'h0004, 8'h08, "REFUSED while busy");
    reg_read(16'h7102, 7);
    check(rx_buf[4] == 8'h00 && rx_buf[7] == 8'h05 && rx_buf[10] == 8'h00, "arguments kept while busy");
    expect_reg(16'h7000, v, "FL_BUF kept while busy");
    expect_reg(16'h7100, 8'h07, "command runs on");
    reg_write1(16'h7101, 8'h08);
    expect_reg(16'h7101, 8'h01, "W1C while busy");
    flash_command(8'h07);
    crc = '1;
    for (int i = 0; i < 4000; i++) crc = crc32_byte(crc, 8'hFF);
    reg_read(16'h710C, 4);
    check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, 32'(~crc), "CRC of 4000 bytes after refused writes");

    // Poll time-out of an erase, from the short limit of this testbench
    reg_write1(16'h7101, 8'h3E);
    reg_write1(16'h0004, 8'h3F);
    flash_args(24'h020000, 0, 0);
    fm_stuck = 1;
    began = $realtime;
    flash_command(8'h04);
    check($realtime - began >= 200_000.0, "time-out not before the erase limit");
    expect_reg(16'h7101, 8'h12, "TIMEOUT and DONE");
    expect_reg(16'h0004, 8'h10, "FLASH_DONE after a time-out");
    check(flash_cs_n === 1'b1, "CS_N high after the time-out");

    // A command waits for a flash left busy
    fork
      flash_command(8'h01);
      begin
        run_cycles(10000);
        check(dut.flash.fl_cmd == 8'h01 && dut.flash.step == 2'd0, "READ_ID waits for WIP = 0");
        fm_stuck = 0;
      end
    join
    expect_reg(16'h7101, 8'h12, "READ_ID done after the wait");

    // Reset in the middle of a command
    flash_args(24'h000000, 0, 100000);
    reg_write1(16'h7100, 8'h07);
    run_cycles(3000);
    check(flash_cs_n === 1'b0, "CRC transfer running");
    @(negedge clk);
    rst = 1'b1;
    @(posedge clk);
    #1 check(flash_cs_n === 1'b1, "reset raises CS_N at once");
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    reg_read(16'h7100, 9);
    check(rx_buf[4] == 0 && rx_buf[5] == 0 && rx_buf[10] == 0 && rx_buf[12] == 0, "registers cleared by the reset");

    check_eq(fm_errors, 0, "flash protocol and pin timing");
    check(fm_min_half >= 20.0, $sformatf("SCK half period %0.1f ns", fm_min_half));
    check(fm_min_setup >= 15.0, $sformatf("MOSI setup %0.1f ns", fm_min_setup));
    check(fm_min_gap >= 100.0, $sformatf("CS_N high %0.1f ns between transfers", fm_min_gap));
    check(fm_min_poll_gap >= 1000.0, $sformatf("CS_N high %0.1f ns between polls", fm_min_poll_gap));
    $display("flash: %0d transfers, SCK half period %0.1f ns, CS_N high %0.1f ns, between polls %0.1f ns",
             fm_transfers, fm_min_half, fm_min_gap, fm_min_poll_gap);
  endtask

  // EMPTY SETS

  task automatic post_grid(input int k, input int frame);
    for (int q = 0; q < rows; q++) emit_row(k, q, frame);
    foreach (staged[i]) result_queue.push_back(staged[i]);
    staged.delete();
    run_cycles(cols * rows + 20);
  endtask

  task automatic test_empty_set();
    group = "empty";
    flow_setup(3, 2);
    staged.delete();

    // The first post joins camera 2, and set 0 closes with no camera present
    post_grid(2, 5);
    check_eq(dut.flow.set_open, 1, "empty: set 0 closed at the first join");
    expect_reg(16'h0006, 8'h00, "empty: SET_SEQ stays 0");
    expect_reg(16'h0004, 8'h04, "empty: CAM_BACK without SET_READY");
    reg_read(16'h7FFC, 4);
    check(rx_buf[4] == 0 && rx_buf[5] == 0, "empty: window still reads set 0 absent");

    // The next post closes set 1 with camera 2 present
    reg_write1(16'h0004, 8'h3F);
    post_grid(2, 6);
    expect_reg(16'h0006, 8'h01, "empty: SET_SEQ 1");
    expect_reg(16'h0007, 8'h04, "empty: SET_PRESENT camera 2");
    expect_reg(16'h0004, 8'h01, "empty: SET_READY");
    reg_write1(16'h0004, 8'h3F);

    // Camera 2 leaves before it posts into set 2. Set 2 holds no post and stays open, and the
    // rejoin within H of the last wave takes set 2 again.
    camera_fail(2);
    run_cycles(120);
    check_eq(dut.flow.set_open, 2, "empty: set 2 stays open without a camera");
    post_grid(2, 7);
    check_eq(dut.flow.set_open, 2, "empty: the rejoin within H joins set 2");
    expect_reg(16'h0006, 8'h01, "empty: SET_SEQ stays 1");
    expect_reg(16'h0004, 8'h06, "empty: CAM_FAULT and CAM_BACK without SET_READY");
    reg_write1(16'h0004, 8'h3F);
    post_grid(2, 8);
    expect_reg(16'h0006, 8'h02, "empty: SET_SEQ 2");
    expect_reg(16'h0004, 8'h01, "empty: SET_READY for set 2");
    reg_write1(16'h0004, 8'h3F);

    // A leave and a rejoin more than H after the wave: set 3 closes empty and is dropped
    camera_fail(2);
    run_cycles(m_half + 100);
    post_grid(2, 9);
    check_eq(dut.flow.set_open, 4, "empty: set 3 closed at the rejoin");
    expect_reg(16'h0006, 8'h02, "empty: SET_SEQ does not advance for a dropped set");
    expect_reg(16'h0004, 8'h06, "empty: CAM_FAULT and CAM_BACK without SET_READY after H");
    reg_read(16'h7FFC, 4 + 12 * cols * rows);
    check(rx_buf[4] == 2 && rx_buf[5] == 8'h04 && rx_buf[8 + 2 * 2 * cols * rows] == 8'd8,
          "empty: newest set still set 2 with its flow");
    reg_write1(16'h0004, 8'h3F);
    post_grid(2, 10);
    expect_reg(16'h0006, 8'h04, "empty: SET_SEQ 4 after the dropped set 3");
    expect_reg(16'h0004, 8'h01, "empty: SET_READY for set 4");
    check_eq(bank_violations, 0, "empty: no write into the newest or latched bank");
  endtask

  // Six joining posts a few cycles apart, then each camera's next post
  task automatic join_together(input int frame);
    for (int k = 0; k < 6; k++) post_grid(k, frame);
    for (int k = 0; k < 6; k++) post_grid(k, frame + 1);
  endtask

  // Cameras that start together share their sets
  task automatic test_together();
    group = "together";
    flow_setup(3, 2);
    staged.delete();
    join_together(1);
    expect_reg(16'h0006, 8'h01, "together: set 1 closed");
    expect_reg(16'h0007, 8'h3F, "together: every camera in set 1");
    check_eq(dut.flow.set_open, 2, "together: no set closed before the six posts");
    check_eq(bank_violations, 0, "together: no write into the newest or latched bank");
  endtask

  // Results of a camera that are delivered after its leave, while its chain is in reset, are
  // dropped, and the others' set closes with their last post
  task automatic test_in_flight();
    group = "in-flight";
    flow_setup(3, 2);
    staged.delete();
    join_together(1);
    reg_write1(16'h0004, 8'h3F);
    for (int k = 0; k < 6; k++) if (k != 2) post_grid(k, 3);
    @(negedge clk);
    cam_leave[2] = 1'b1;
    @(negedge clk);
    cam_leave[2] = 1'b0;
    run_cycles(28);
    post_grid(2, 3);
    check(!cam_joined[2], "in-flight: camera 2 stays out after its last result");
    expect_reg(16'h0004, 8'h03, "in-flight: CAM_FAULT and SET_READY without CAM_BACK");
    expect_reg(16'h0006, 8'h02, "in-flight: set 2 closed");
    expect_reg(16'h0007, 8'h3B, "in-flight: set 2 without camera 2");
    reg_write1(16'h0004, 8'h3F);

    // A leave two cycles ahead of the chain reset, with the last result in the cycle after it
    auto_recovery = 0;
    emit_row(4, rows - 1, 4);
    @(negedge clk);
    cam_leave[4] = 1'b1;
    result_queue.push_back(staged[staged.size() - 1]);
    staged.delete();
    @(negedge clk);
    cam_leave[4] = 1'b0;
    chain_held[4] = 1'b1;
    run_cycles(100);
    check(!cam_joined[4], "in-flight: camera 4 stays out after a result between its leave and its chain reset");
    post_grid(4, 4);
    check(!cam_joined[4], "in-flight: camera 4 out while its chain is held");
    chain_held[4] = 1'b0;
    auto_recovery = 1;
    run_cycles(5);
    for (int k = 0; k < 6; k++) if (k != 2 && k != 4) post_grid(k, 4);
    expect_reg(16'h0004, 8'h03, "in-flight: second set without CAM_BACK");
    expect_reg(16'h0007, 8'h2B, "in-flight: set 3 without cameras 2 and 4");
    reg_write1(16'h0004, 8'h3F);

    // Both join again at their next posts after the chain reset
    run_cycles(100);
    post_grid(2, 5);
    post_grid(4, 5);
    check(cam_joined[2] && cam_joined[4], "in-flight: cameras 2 and 4 joined again");
    expect_reg(16'h0004, 8'h04, "in-flight: CAM_BACK at the rejoin");
    check_eq(bank_violations, 0, "in-flight: no write into the newest or latched bank");
  endtask

  // When every joined camera leaves, the open set closes with the frames posted into it
  task automatic test_all_leave();
    group = "all-leave";
    flow_setup(3, 2);
    staged.delete();
    join_together(1);
    reg_write1(16'h0004, 8'h3F);
    for (int k = 0; k < 3; k++) post_grid(k, 3);
    @(negedge clk);
    cam_leave = 6'h3F;
    @(negedge clk);
    cam_leave = '0;
    run_cycles(10);
    check_eq(cam_joined, 0, "all-leave: every camera left");
    expect_reg(16'h0004, 8'h03, "all-leave: SET_READY with CAM_FAULT");
    expect_reg(16'h0006, 8'h02, "all-leave: set 2 closed");
    expect_reg(16'h0007, 8'h07, "all-leave: set 2 holds cameras 0 to 2");
    check_eq(dut.flow.set_open, 3, "all-leave: set 3 open and empty");
  endtask

  // A RUN clear drops the open sets, and no flow of the old grid is marked present
  task automatic test_run_clear();
    int seq;
    group = "run-clear";
    flow_setup(3, 2);
    staged.delete();
    join_together(1);
    reg_write1(16'h0004, 8'h3F);
    for (int k = 0; k < 3; k++) post_grid(k, 3);
    reg_write1(16'h0002, 8'h00);
    run_cycles(10);
    check_eq(cam_joined, 0, "run-clear: every camera leaves");
    reg_write1(16'h0018, 8'd2);
    reg_write1(16'h0019, 8'd1);
    cols = 2;
    rows = 1;
    reg_write1(16'h0002, 8'h01);
    run_cycles(10);
    expect_reg(16'h0004, 8'h00, "run-clear: no event from the dropped sets");
    expect_reg(16'h0006, 8'h01, "run-clear: SET_SEQ keeps the newest set");

    // The cameras join afresh, cameras 3 to 5 first
    for (int k = 3; k < 6; k++) post_grid(k, 10);
    for (int k = 0; k < 3; k++) post_grid(k, 10);
    expect_reg(16'h0004, 8'h04, "run-clear: CAM_BACK without SET_READY");
    reg_write1(16'h0004, 8'h3F);
    for (int k = 0; k < 6; k++) post_grid(k, 11);
    expect_reg(16'h0004, 8'h01, "run-clear: SET_READY");
    reg_read(16'h7FFC, 4 + 12 * cols * rows);
    seq = rx_buf[4];
    check_eq(seq, 3, "run-clear: set 3 after the dropped set 2");
    check_eq(rx_buf[5], 8'h3F, "run-clear: every camera present");
    for (int k = 0; k < 6; k++)
      for (int i = 0; i < cols * rows; i++) begin
        check_eq(rx_buf[8 + k * 2 * cols * rows + 2 * i], 8'd11, $sformatf("run-clear: camera %0d patch %0d frame", k, i));
        check_eq(rx_buf[9 + k * 2 * cols * rows + 2 * i], {3'(k), 5'(i)}, $sformatf("run-clear: camera %0d patch %0d tag", k, i));
      end
    check_eq(bank_violations, 0, "run-clear: no write into the newest or latched bank");
  endtask

  // READ LATCH FOR EVERY START ADDRESS

  // A read latches the newest set, or the one before while the newest set's records and set time
  // are still being written, which takes at most 40 cycles after SET_READY here
  int     latch_seq = -1, latch_prev = -1, newest_prev = -1, seq_q = 0;
  bit     latch_recent;
  int     publish_at_latch, publish_at_window;
  int     publish_total = 0;
  longint publish_cycle = -1000;
  int     latch_late = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.flow.set_ready) begin
        publish_total++;
        publish_cycle = cycle;
        newest_prev = seq_q;
      end
      if (dut.bus_read && dut.bus_read_first) begin
        latch_seq = dut.set_seq;
        latch_prev = newest_prev;
        latch_recent = cycle - publish_cycle <= 40;
        publish_at_latch = publish_total;
        if (dut.flow.bank_read != dut.flow.bank_newest && !latch_recent) latch_late++;
      end
      if (dut.bus_read && dut.bus_addr == 16'h7FFC) publish_at_window = publish_total;
    end
    seq_q = dut.set_seq;
  end

  function automatic bit latched_ok(input int got);
    return got == latch_seq || (latch_recent && got == latch_prev);
  endfunction

  task automatic test_latch_low_start();
    group = "latch";
    flow_setup(3, 2);
    for (int k = 0; k < 6; k++) first[k] = 1000 + k * 3000;
    start_cameras();
    run_cycles(frame_cycles * 2);
    // Twelve bytes below the window at 200 kHz last longer than a frame
    sck_half = 2500.0;
    seq_gaps_allowed = 1;
    read_set(16'h7FF0);
    check(publish_at_window > publish_at_latch, "latch: a set closed between the first byte and 0x7FFC");
    check(latched_ok(rx_buf[4 + 12]), "latch: the window gives the set newest at the first byte");
    sck_half = 20.0;
    read_set(16'h0000 + 16'h7FF8);
    check(latched_ok(rx_buf[4 + 4]), "latch: next read takes the newest set");
    check_eq(latch_late, 0, "latch: a read never latches an older set outside the record hold");
    seq_gaps_allowed = 0;
    finish_flow("latch");
  endtask

  // READ RETURN PIPELINE
  // Every read returns four cycles after its bus_read, and the prefetched byte must be stable
  // around the SCK edge that loads it.
  logic [3:0] read_history = '0;
  int         latency_errors = 0;
  int         reads_seen = 0;
  realtime    tx_next_change = 0, tx_load_edge = 0;
  realtime    min_before_load = 1e9, min_after_load = 1e9;
  bit         load_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      read_history = '0;
    end else begin
      if (dut.bus_rvalid !== read_history[3]) latency_errors++;
      if (dut.bus_read) reads_seen++;
      read_history = {read_history[2:0], dut.bus_read};
    end
  end

  always @(dut.spi.tx_next) begin
    tx_next_change = $realtime;
    if (load_seen) min_after_load = rmin(min_after_load, $realtime - tx_load_edge);
    load_seen = 0;
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && dut.spi.bit_count == 3'd7 && !dut.spi.first_byte && dut.spi.accept_read) begin
      min_before_load = rmin(min_before_load, $realtime - tx_next_change);
      tx_load_edge = $realtime;
      load_seen = 1;
    end
  end

  task automatic test_pipeline();
    group = "pipeline";
    check_eq(latency_errors, 0, "pipeline: every read so far returned after four cycles");
    min_before_load = 1e9;
    min_after_load = 1e9;
    sck_half = 15.0; t_lead = 15.0; t_lag = 15.0;           // 33 MHz
    for (int phase = 0; phase < 10; phase++) begin
      #(phase * 1.3 + 0.21);
      reg_read(16'h0100, 64);
      check(rx_buf[4] == 8'h00 && rx_buf[8] == 8'h01 && rx_buf[9] == 8'h04 && rx_buf[10] == 8'h06,
            $sformatf("pipeline: camera block read at 33 MHz, phase %0d", phase));
      reg_read(16'h7FFC, 40);
      check(rx_buf[6] == 0 && rx_buf[7] == 0, $sformatf("pipeline: window read at 33 MHz, phase %0d", phase));
    end
    sck_half = 20.0; t_lead = 20.0; t_lag = 20.0;
    check_eq(latency_errors, 0, "pipeline: bus_rvalid four cycles after bus_read");
    check(reads_seen > 1000, "pipeline: reads seen");
    check(min_before_load >= 60.0, $sformatf("pipeline: prefetched byte ready %0.1f ns before its load edge", min_before_load));
    check(min_after_load >= 30.0, $sformatf("pipeline: prefetched byte held %0.1f ns after its load edge", min_after_load));
    $display("pipeline: at 33 MHz the byte is ready %0.1f ns before its load edge and held %0.1f ns after it",
             min_before_load, min_after_load);
  endtask

  // RELEASE 2.1 REGISTERS

  task automatic reset_unit();
    rst = 1'b1;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (80) @(posedge clk);             // the copies are refilled after a reset
  endtask

  // A request is sent to the health unit about 20 cycles after its byte
  task automatic write16(input int addr, input int value);
    tx_buf[3] = value[7:0];
    tx_buf[4] = value[15:8];
    reg_write(addr, 2);
    run_cycles(40);
  endtask

  task automatic request(input int addr, input logic [7:0] value);
    reg_write1(addr, value);
    run_cycles(40);
  endtask

  task automatic read16(input int addr, output int value);
    reg_read(addr, 2);
    value = {rx_buf[5], rx_buf[4]};
  endtask

  task automatic expect16(input int addr, input int want, input string what);
    int v;
    read16(addr, v);
    check_eq(v, want, what);
  endtask

  function automatic int cam_base(input int k);
    return 16'h0100 + 16'h40 * k;
  endfunction

  task automatic test_regs21();
    int base, pulses;
    group = "regs21";
    reset_unit();
    for (int k = 0; k < 6; k++) begin
      reg_read(cam_base(k) + 'h14, 44);
      for (int i = 'h14; i < 'h40; i++)
        if (i < 'h18 || i > 'h1B)
          check_eq(rx_buf[4 + i - 'h14], block_reset(i), $sformatf("camera %0d offset 0x%02h reset value", k, i));
      check_eq(clip_level[10*k +: 10], 1023, $sformatf("clip_level %0d at reset", k));
      check_eq(soft_wait[16*k +: 16], 1000, $sformatf("soft_wait %0d at reset", k));
    end
    check_eq(exp_fresh, 0, "exp_fresh low");

    // A two-byte register changes when its high byte arrives
    base = cam_base(2);
    reg_write1(base + 'h30, 8'h34);
    expect16(base + 'h30, 16'h3012, "EXPOSURE_REG kept until its high byte");
    reg_write1(base + 'h31, 8'h56);
    expect16(base + 'h30, 16'h5634, "EXPOSURE_REG written with its high byte");
    tx_buf[3] = 8'h78; tx_buf[4] = 8'h9A; tx_buf[5] = 8'hBC; tx_buf[6] = 8'h01;
    reg_write(base + 'h32, 4);
    expect16(base + 'h32, 16'h9A78, "GAIN_REG in a burst");
    expect16(base + 'h34, 16'h01BC, "EXPOSURE_MAX in a burst");
    // The held low byte is the last one written at an even offset of any camera block
    reg_write1(base + 'h36, 8'h11);
    reg_write1(base + 'h39, 8'h22);
    expect16(base + 'h38, 16'h2211, "ACCESS_VALUE takes the last held low byte");
    expect16(base + 'h36, 16'h0000, "ACCESS_REG unchanged by its low byte alone");

    // Field widths and the ports
    reg_write1(base + 'h1C, 8'hAB);
    reg_write1(base + 'h1D, 8'hFF);
    expect16(base + 'h1C, 16'h03AB, "CLIP, 10 bits");
    check_eq(clip_level[20 +: 10], 10'h3AB, "clip_level port of camera 2");
    check_eq(clip_level[30 +: 10], 1023, "clip_level port of camera 3 untouched");
    reg_write1(base + 'h1E, 8'hFD);
    expect_reg(base + 'h1E, 8'h05, "EXP_FRAMES, 3 bits");

    // SOFT_WAIT above 7600 is refused
    reg_write1(16'h0004, 8'hFF);
    write16(base + 'h2E, 7601);
    expect16(base + 'h2E, 1000, "SOFT_WAIT 7601 refused, value kept");
    check_eq(soft_wait[32 +: 16], 1000, "soft_wait port kept");
    expect_reg(16'h0004, 8'h08, "REFUSED for SOFT_WAIT 7601");
    expect_reg(base + 1, 8'h10, "CAM_STATUS refused bit for SOFT_WAIT 7601");
    reg_write1(16'h0004, 8'hFF);
    write16(base + 'h2E, 7600);
    expect16(base + 'h2E, 7600, "SOFT_WAIT 7600 accepted");
    check_eq(soft_wait[32 +: 16], 7600, "soft_wait port 7600");
    write16(base + 'h2E, 0);
    expect16(base + 'h2E, 0, "SOFT_WAIT 0 accepted");
    expect_reg(16'h0004, 8'h00, "no refusal for SOFT_WAIT 7600 and 0");

    // Read-only and reserved bytes ignore writes
    for (int i = 0; i < 6; i++) tx_buf[3 + i] = 8'hFF;
    reg_write(base + 'h3A + 1, 5);
    reg_write1(base + 'h1F, 8'hFF);
    reg_read(base + 'h3A, 6);
    for (int i = 0; i < 6; i++) check_eq(rx_buf[4 + i], 0, $sformatf("offset 0x%02h reads 0", 'h3A + i));
    expect_reg(base + 'h1F, 8'h00, "EXP_STATUS ignores writes");

    // Requests are refused while the camera is not joined, nothing reaches the health unit
    hs_reset();
    hs_enable = 1'b1;
    reg_write1(16'h0004, 8'hFF);
    write16(base + 'h14, 16'h0010);
    expect16(base + 'h14, 0, "EXPOSURE refused while not joined");
    expect_reg(16'h0004, 8'h08, "REFUSED for EXPOSURE");
    expect_reg(base + 1, 8'h10, "CAM_STATUS refused bit for EXPOSURE");
    reg_write1(16'h0004, 8'hFF);
    write16(base + 'h16, 16'h0020);
    expect16(base + 'h16, 0, "GAIN refused while not joined");
    expect_reg(16'h0004, 8'h08, "REFUSED for GAIN");
    reg_write1(16'h0004, 8'hFF);
    reg_write1(base + 'h3A, 8'h01);
    expect_reg(base + 'h3A, 8'h20, "ACCESS_CTRL REFUSED while not joined");
    expect_reg(16'h0004, 8'h08, "REFUSED for an access");
    reg_write1(16'h0004, 8'hFF);
    reg_write1(base + 'h3A, 8'h00);
    expect_reg(16'h0004, 8'h00, "ACCESS_CTRL 0 requests nothing");
    expect_reg(base + 'h1F, 8'h00, "EXP_STATUS after refusals");
    run_cycles(100);
    pulses = 0;
    for (int k = 0; k < 6; k++) for (int j = 0; j < 4; j++) pulses += hs_pulses[k][j];
    check_eq(pulses, 0, "no request pulse for refused requests");
    hs_enable = 1'b0;
    reg_write1(16'h0004, 8'hFF);
  endtask

  // REQUESTS AGAINST THE HEALTH UNIT STUB

  task automatic wait_health_idle();
    int waited;
    waited = 0;
    while ((exp_busy | gain_busy | acc_busy) != 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    run_cycles(20);
    check((exp_busy | gain_busy | acc_busy) == 0, "health stub idle");
  endtask

  task automatic join_all();
    flow_setup(3, 2);
    staged.delete();
    for (int k = 0; k < 6; k++) post_grid(k, 1);
    check_eq(cam_joined, 6'h3F, "every camera joined");
    reg_write1(16'h0004, 8'hFF);
  endtask

  task automatic test_requests();
    int base;
    group = "requests";
    join_all();
    hs_reset();
    hs_enable = 1'b1;
    hs_cycles = 3000;
    base = cam_base(1);

    // EXPOSURE against EXPOSURE_MAX
    write16(base + 'h30, 16'h1234);
    write16(base + 'h34, 500);
    write16(base + 'h14, 501);
    run_cycles(100);
    expect16(base + 'h14, 0, "EXPOSURE above EXPOSURE_MAX refused, value kept");
    expect_reg(16'h0004, 8'h08, "REFUSED for EXPOSURE above EXPOSURE_MAX");
    expect_reg(base + 1, 8'h11, "CAM_STATUS refused bit, camera joined");
    check_eq(hs_pulses[1][0], 0, "no exposure request above EXPOSURE_MAX");
    reg_write1(16'h0004, 8'hFF);
    write16(base + 'h14, 500);
    expect16(base + 'h14, 500, "EXPOSURE at EXPOSURE_MAX accepted");
    check_eq(hs_pulses[1][0], 1, "one exposure request");
    check_eq(hs_entry[1][0], {16'd500, 16'h1234}, "entry 228 = {EXPOSURE, EXPOSURE_REG} at the request pulse");
    expect_reg(base + 'h1F, 8'h09, "EXP_STATUS EXP_SET and EXP_BUSY");
    expect_reg(16'h0004, 8'h00, "no refusal for an accepted exposure");

    // A value accepted while the transfer is under way gives one more request
    write16(base + 'h14, 200);
    check_eq(hs_pulses[1][0], 2, "second exposure request");
    check_eq(hs_entry[1][0], {16'd200, 16'h1234}, "entry 228 with the second value");

    // GAIN
    write16(base + 'h32, 16'h3055);
    write16(base + 'h16, 16'h0020);
    check_eq(hs_pulses[1][1], 1, "one gain request");
    check_eq(hs_entry[1][1], {16'h0020, 16'h3055}, "entry 229 = {GAIN, GAIN_REG} at the request pulse");
    expect16(base + 'h16, 16'h0020, "GAIN read back");
    expect_reg(base + 'h1F, 8'h1B, "EXP_STATUS EXP_SET, GAIN_SET, EXP_BUSY and GAIN_BUSY");
    wait_health_idle();
    expect_reg(base + 'h1F, 8'h18, "EXP_STATUS after the transfers");

    // NACK of an exposure transfer
    hs_nack[1] = 1;
    write16(base + 'h14, 100);
    wait_health_idle();
    expect_reg(base + 'h1F, 8'h1C, "EXP_STATUS NACK");
    hs_nack[1] = 0;

    // A general write, refused while busy
    write16(base + 'h36, 16'h3070);
    write16(base + 'h38, 16'hBEEF);
    request(base + 'h3A, 8'h01);
    check_eq(hs_pulses[1][2], 1, "one write request");
    check_eq(hs_entry[1][2], {16'hBEEF, 16'h3070}, "entry 230 = {ACCESS_VALUE, ACCESS_REG} at the request pulse");
    expect_reg(base + 'h3A, 8'h04, "ACCESS_CTRL BUSY");
    request(base + 'h3A, 8'h02);
    expect_reg(base + 'h3A, 8'h24, "ACCESS_CTRL BUSY and REFUSED for a request while busy");
    expect_reg(16'h0004, 8'h08, "REFUSED for an access while busy");
    check_eq(hs_pulses[1][3], 0, "no read request while busy");
    wait_health_idle();
    expect_reg(base + 'h3A, 8'h28, "ACCESS_CTRL DONE, REFUSED kept");

    // A read clears the status and returns its result
    hs_read_value[1] = 16'hCAFE;
    request(base + 'h3A, 8'h02);
    check_eq(hs_pulses[1][3], 1, "one read request");
    expect_reg(base + 'h3A, 8'h04, "ACCESS_CTRL cleared by an accepted request");
    wait_health_idle();
    expect_reg(base + 'h3A, 8'h08, "ACCESS_CTRL DONE after the read");
    expect16(base + 'h3C, 16'hCAFE, "ACCESS_RESULT");
    request(base + 'h3A, 8'h03);
    expect_reg(base + 'h3A, 8'h28, "both request bits refused, DONE kept");

    // A read ending on a NACK keeps the result, an aborted access sets ABORTED
    hs_nack[1] = 1;
    hs_read_value[1] = 16'h1111;
    request(base + 'h3A, 8'h02);
    wait_health_idle();
    expect_reg(base + 'h3A, 8'h18, "ACCESS_CTRL DONE and NACK");
    expect16(base + 'h3C, 16'hCAFE, "ACCESS_RESULT kept after a NACK");
    hs_nack[1] = 0;
    hs_abort[1] = 1;
    request(base + 'h3A, 8'h01);
    wait_health_idle();
    expect_reg(base + 'h3A, 8'h48, "ACCESS_CTRL DONE and ABORTED");
    hs_abort[1] = 0;

    // Another camera's entries
    write16(cam_base(4) + 'h14, 16'h0123);
    check_eq(hs_entry[4][0], {16'h0123, 16'h3012}, "entry 240 with the default EXPOSURE_REG");
    write16(cam_base(5) + 'h38, 16'h5A5A);
    request(cam_base(5) + 'h3A, 8'h01);
    check_eq(hs_entry[5][2], {16'h5A5A, 16'h0000}, "entry 246 with the default ACCESS_REG");
    wait_health_idle();

    // Refused while lost or recovering
    reg_write1(16'h0004, 8'hFF);
    cam_lost[4] = 1'b1;
    write16(cam_base(4) + 'h14, 16'h0055);
    expect16(cam_base(4) + 'h14, 16'h0123, "EXPOSURE refused while lost");
    cam_lost[4] = 1'b0;
    cam_recovering[4] = 1'b1;
    write16(cam_base(4) + 'h16, 16'h0055);
    request(cam_base(4) + 'h3A, 8'h01);
    expect16(cam_base(4) + 'h16, 0, "GAIN refused while recovering");
    expect_reg(cam_base(4) + 'h3A, 8'h20, "access refused while recovering");
    cam_recovering[4] = 1'b0;
    check_eq(hs_pulses[4][0] + hs_pulses[4][1] + hs_pulses[4][2], 1, "no request of camera 4 while lost or recovering");
    expect_reg(16'h0004, 8'h08, "REFUSED while lost or recovering");
    reg_write1(16'h0004, 8'hFF);
    check(request_latency_max <= 24, $sformatf("request pulses at most %0d cycles after their byte", request_latency_max));
    $display("requests: request pulses at most %0d cycles after their byte", request_latency_max);
    hs_enable = 1'b0;
  endtask

  // FRAMES AFTER AN EXPOSURE OR GAIN TRANSFER

  int   fresh_count [6];
  int   fresh_stray = 0, fresh_with_commit = 0;
  logic [5:0] fresh_sof_prev = '0;

  always @(posedge clk) begin
    if (!rst)
      for (int k = 0; k < 6; k++) begin
        if (exp_fresh[k]) begin
          fresh_count[k]++;
          if (!fresh_sof_prev[k]) fresh_stray++;
          if (commit_applied[k]) fresh_with_commit++;
        end
      end
    fresh_sof_prev = cam_sof;
  end

  task automatic pulse_end(input logic [5:0] ends, input logic [5:0] sofs);
    @(negedge clk);
    xfer_end = ends;
    cam_sof  = sofs;
    @(negedge clk);
    xfer_end = '0;
    cam_sof  = '0;
    run_cycles(20);
  endtask

  task automatic sofs(input logic [5:0] mask, input int n);
    for (int i = 0; i < n; i++) begin
      pulse_sof(mask);
      run_cycles(20);
    end
  endtask

  task automatic test_fresh();
    int base;
    group = "fresh";
    hs_enable = 1'b0;
    reset_unit();
    base = cam_base(3);
    for (int k = 0; k < 6; k++) fresh_count[k] = 0;
    reg_write1(base + 'h1E, 8'd3);

    pulse_end(6'b001000, 6'd0);
    sofs(6'b001000, 5);
    check_eq(fresh_count[3], 3, "EXP_FRAMES 3: three frame starts marked");

    // An end in the cycle of a frame start does not count that start, also with frames left
    pulse_end(6'b001000, 6'd0);
    sofs(6'b001000, 1);
    check_eq(fresh_count[3], 4, "one of three marked");
    pulse_end(6'b001000, 6'b001000);
    check_eq(fresh_count[3], 4, "the frame start in the cycle of the end not marked");
    sofs(6'b001000, 4);
    check_eq(fresh_count[3], 7, "three more after the end");

    // A new end reloads the count
    pulse_end(6'b001000, 6'd0);
    sofs(6'b001000, 1);
    pulse_end(6'b001000, 6'd0);
    sofs(6'b001000, 4);
    check_eq(fresh_count[3], 11, "a new end reloads the count");

    // A camera loss clears it
    pulse_end(6'b001000, 6'd0);
    @(negedge clk);
    cam_leave = 6'b001000;
    @(negedge clk);
    cam_leave = '0;
    sofs(6'b001000, 3);
    check_eq(fresh_count[3], 11, "a loss clears the count");

    // EXP_FRAMES 0 marks nothing, the default 2 on another camera, no crosstalk
    reg_write1(base + 'h1E, 8'd0);
    pulse_end(6'b001000, 6'd0);
    sofs(6'b001000, 2);
    check_eq(fresh_count[3], 11, "EXP_FRAMES 0 marks nothing");
    pulse_end(6'b000001, 6'd0);
    sofs(6'b111111, 4);
    check_eq(fresh_count[0], 2, "camera 0 with the default EXP_FRAMES 2");
    check_eq(fresh_count[3], 11, "camera 3 untouched by camera 0's end");
    for (int k = 1; k < 6; k++) if (k != 3) check_eq(fresh_count[k], 0, $sformatf("camera %0d not marked", k));

    // The marked frame start of a commit gives both pulses in the same cycle
    reg_write1(16'h0002, 8'h00);
    reg_write1(cam_base(0), 8'h01);
    pulse_end(6'b000001, 6'd0);
    fresh_with_commit = 0;
    sofs(6'b000001, 1);
    check_eq(fresh_with_commit, 1, "exp_fresh and commit_applied in the same cycle");

    // A clk_proc reset drops the count
    pulse_end(6'b000001, 6'd0);
    reset_unit();
    sofs(6'b000001, 2);
    check_eq(fresh_count[0], 3, "a reset drops the count");
    check_eq(fresh_stray, 0, "exp_fresh only in the cycle after the camera's frame start");
  endtask

  // CS_N CAPTURE

  task automatic test_cs_time();
    int carry_before;
    longint delay_min, delay_max;
    group = "cs-time";
    delay_min = 100;
    delay_max = 0;
    carry_before = cs_carry_captures;
    for (int d = 0; d < 120; d++) begin
      if (d % 20 < 8) begin
        // Transfers that start a few cycles before a carry of the timer
        do @(negedge clk); while (!dut.period_end);
        run_cycles(93 + d % 20);
        #(3.1 * (d % 3));
      end else begin
        #(d * 7.3 + 0.4);
      end
      reg_read(16'h7FF4, 4);
      check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, cs_time_model, "CS_TIME read in the transfer it timed");
      check(cs_time_model - 32'(pin_fall_since / 100) <= 1, "CS_TIME within a microsecond of the pin");
      if (cs_capture_cycle - pin_fall_cycle < delay_min) delay_min = cs_capture_cycle - pin_fall_cycle;
      if (cs_capture_cycle - pin_fall_cycle > delay_max) delay_max = cs_capture_cycle - pin_fall_cycle;
    end
    check(delay_min >= 1 && delay_max <= 4, $sformatf("capture %0d to %0d cycles after the pin", delay_min, delay_max));
    check(cs_carry_captures > carry_before, "CS_N falls captured in the timer's carry cycle");
    $display("cs-time: capture %0d to %0d cycles after the pin, %0d captures in a carry cycle", delay_min, delay_max,
             cs_carry_captures - carry_before);
  endtask

  // SET_TIME AND CS_TIME IN NEIGHBOURING CYCLES

  // Cycles after the reset release of the last SET_READY, CS_N fall and time grants
  longint ready_at = -1, fall_at = -1, set_grant_at = -1, cs_grant_at = -1;
  int     ready_seq = -1;
  logic   race_idle_prev = 1'b1;

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.set_ready) begin
        ready_at  = since_release;
        ready_seq = dut.set_seq;
      end
      if (race_idle_prev && !dut.bus_idle) fall_at = since_release;
      if (dut.records.grant_time && dut.records.set_wait)  set_grant_at = since_release;
      if (dut.records.grant_time && !dut.records.set_wait) cs_grant_at  = since_release;
    end
    race_idle_prev = dut.bus_idle;
  end

  task automatic wait_since(input longint s);
    do @(negedge clk); while (since_release < s);
  endtask

  // Last results of both cameras at the back, so the two posts come in consecutive cycles and
  // the first camera's record holds the write port when the set closes
  task automatic queue_pair(input int a, input int b, input int frame);
    staged.delete();
    for (int q = 0; q < rows; q++) begin
      emit_row(a, q, frame);
      emit_row(b, q, frame);
    end
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < staged.size(); i++) begin
        result_t r;
        r = staged[i];
        if (r.last == (pass == 1)) result_queue.push_back(r);
      end
    staged.delete();
  endtask

  task automatic test_time_race();
    longint ready_lag, early, plan_ready, plan_fall;
    string  name;
    group = "time-race";
    flow_setup(3, 2);

    // Cameras 1 and 4 join together and close a few sets
    for (int frame = 0; frame < 4; frame++) begin
      queue_pair(1, 4, frame);
      run_cycles(300);
    end

    // Cycles from the queued results to SET_READY
    wait_since(since_release + 1);
    early = since_release;
    ready_at = -1;
    queue_pair(1, 4, 4);
    run_cycles(300);
    ready_lag = ready_at - early;
    check(ready_at > early && ready_lag < 60, $sformatf("SET_READY %0d cycles after the results are queued", ready_lag));
    check_eq(dut.set_present, 6'b010010, "sets close with cameras 1 and 4 present");

    // The CS_N fall comes one cycle after SET_READY, in its cycle and one cycle before it. The
    // earlier of the two is the last cycle of a microsecond, so a time taken in the wrong cycle
    // reads 1 us high. The pin falls two cycles ahead of the synchronizer output.
    for (int offset = 1; offset >= -1; offset--) begin
      name = offset > 0 ? "CS_N fall after SET_READY" : offset == 0 ? "CS_N fall with SET_READY"
                                                      : "CS_N fall before SET_READY";
      early      = (since_release / 100 + 3) * 100 + 99;
      plan_ready = offset < 0 ? early + 1 : early;
      plan_fall  = offset > 0 ? early + 1 : early;
      ready_at = -1;
      fall_at = -1;
      set_grant_at = -1;
      cs_grant_at = -1;
      fork
        begin
          wait_since(plan_ready - ready_lag);
          queue_pair(1, 4, 6 - offset);
        end
        begin
          wait_since(plan_fall - 2);
          reg_read(16'h7FF0, 16);
        end
      join
      check(ready_at == plan_ready && fall_at == plan_fall,
            $sformatf("%s: SET_READY in cycle %0d and the fall in cycle %0d, planned %0d and %0d", name, ready_at,
                      fall_at, plan_ready, plan_fall));
      if (offset > 0) check(set_grant_at > fall_at, {name, ": SET_TIME waits for the write port past the fall"});
      if (offset < 0) check(cs_grant_at > ready_at, {name, ": CS_TIME waits for the write port past SET_READY"});
      check_eq(rx_buf[16], ready_seq, {name, ": the set read is the one just closed"});
      check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, plan_ready / 100, {name, ": SET_TIME of its own cycle"});
      check_eq({rx_buf[11], rx_buf[10], rx_buf[9], rx_buf[8]}, plan_fall / 100, {name, ": CS_TIME of its own cycle"});
      $display("time-race: %s, SET_READY in cycle %0d, fall in %0d, set time granted in %0d, CS time in %0d",
               name, ready_at, fall_at, set_grant_at, cs_grant_at);
    end
  endtask

  // TIMER

  task automatic test_timer();
    longint checked_before;
    group = "timer";
    checked_before = time_checked;
    reset_unit();
    run_cycles(250_000);
    // A reset in the middle of a microsecond restarts the count at 0
    run_cycles(37);
    reset_unit();
    run_cycles(50_000);
    check_eq(time_errors, 0, "time_us exact against the cycle count");
    check(time_checked - checked_before > 300_000, "time_us checked in every cycle");
    check(time_us >= 500, "time_us counts");
  endtask

  // IMU TIME-OUT

  task automatic test_imu_timeout();
    int waited;
    group = "imu-timeout";
    reset_unit();
    imu_connected = 1'b1;
    reg_write1(16'h0047, 8'd0);
    reg_write1(16'h0040, 8'h03);
    waited = 0;
    while (!dut.imu_status[4] && waited < 200_000) begin
      @(posedge clk);
      waited++;
    end
    check(dut.imu_status[4], "IMU reader in RUN");
    run_cycles(30_000);
    check(dut.imu_status[4], "IMU reader still in RUN 300 us after its start, IMU_TIMEOUT 500");
    write16(16'h004A, 100);
    waited = 0;
    while (dut.regs.imu_timeout != 100) @(posedge clk);
    while (!dut.imu_status[2] && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    check(dut.imu_status[2] && waited <= 4, $sformatf("LOST %0d cycles after IMU_TIMEOUT 100 was written below the count", waited));
    run_cycles(5_000);
    check(dut.imu_status[2], "IMU reader in LOST");
    write16(16'h004C, 10);
    waited = 0;
    while (dut.regs.imu_retry_us != 10) @(posedge clk);
    while (dut.imu_status[2] && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    check(!dut.imu_status[2] && waited <= 4, $sformatf("ID read %0d cycles after IMU_RETRY 10 was written below the count", waited));
    imu_connected = 1'b0;
    reset_unit();
  endtask

  // PROC_RESET IN MID-TRAFFIC
  // The reset is applied as the reset unit applies it, 35 cycles. The SPI framing restarts with
  // the reset, so a register access in the first cycle after it is put on the register file's and
  // the records' bus inputs directly. Address and data are then held, as the SPI slave holds them
  // until its next byte, for longer than the 64-cycle refill that a setting waits for.

  logic [15:0] forced_addr;
  logic [7:0]  forced_data;

  task automatic bus_access_after_reset(input int addr, input logic [7:0] data);
    forced_addr = 16'(addr);
    forced_data = data;
    @(negedge clk);
    rst = 1'b1;
    repeat (35) @(negedge clk);
    rst = 1'b0;
    force dut.regs.bus_write    = 1'b1;
    force dut.regs.bus_addr     = forced_addr;
    force dut.regs.bus_wdata    = forced_data;
    force dut.records.bus_addr  = forced_addr;
    @(negedge clk);
    release dut.regs.bus_write;
    repeat (100) @(negedge clk);
    release dut.regs.bus_addr;
    release dut.regs.bus_wdata;
    release dut.records.bus_addr;
  endtask

  task automatic test_proc_reset();
    int base, pulses_before;
    group = "proc-reset";
    flow_setup(3, 2);
    for (int k = 0; k < 6; k++) first[k] = 1000 + k * 2500;
    start_cameras();
    run_cycles(frame_cycles * 2 + 500);
    hs_reset();
    hs_enable = 1'b1;
    hs_cycles = 20_000;
    base = cam_base(0);
    write16(base + 'h14, 16'h0042);
    check_eq(hs_pulses[0][0], 1, "exposure under way before the reset");
    reg_write1(cam_base(2) + 'h1E, 8'd5);

    // Reset while a slow read of the window is under way and the cameras post
    sck_half = 500.0;
    fork
      begin
        tx_buf[0] = 8'h03; tx_buf[1] = 8'h7F; tx_buf[2] = 8'hF0;
        spi_transfer(40, 0);
      end
      begin
        run_cycles(2_000);
        @(negedge clk);
        rst = 1'b1;
        cameras_running = 0;
        result_queue.delete();
        repeat (35) @(negedge clk);
        rst = 1'b0;
      end
    join
    sck_half = 20.0;
    hs_reset();
    model_reset();
    run_cycles(100);
    check_eq(cam_joined, 0, "no camera joined after the reset");
    expect16(base + 'h14, 0, "EXPOSURE back at 0");
    expect_reg(base + 'h1F, 8'h00, "EXP_STATUS back at 0, EXP_SET cleared");
    expect_reg(cam_base(2) + 'h1E, 8'd2, "EXP_FRAMES back at 2");
    reg_read(16'h7FF0, 12 + 4);
    check_eq({rx_buf[7], rx_buf[6], rx_buf[5], rx_buf[4]}, 0, "SET_TIME 0 with the banks absent");
    check_eq({rx_buf[11], rx_buf[10], rx_buf[9], rx_buf[8]}, cs_time_model, "CS_TIME of the first transfer after the reset");
    check(cs_time_model < 1000, "CS_TIME counts from the reset");
    check(rx_buf[12] == 0 && rx_buf[16] == 0 && rx_buf[17] == 0, "EXPOSED, SET_SEQ and SET_PRESENT 0 after the reset");
    reg_read(16'h88B4, 96);
    begin
      int nonzero;
      nonzero = 0;
      for (int i = 0; i < 96; i++) if (rx_buf[4 + i] != 0) nonzero++;
      check_eq(nonzero, 0, "records read 0 after the reset");
    end
    check_eq(hs_pulses[0][0], 0, "no request pulse after the reset");

    // A request in the first cycle after a reset is refused, a setting is taken
    reg_write1(16'h0004, 8'hFF);
    pulses_before = hs_pulses[0][0];
    hs_enable = 1'b1;
    bus_access_after_reset(base + 'h15, 8'h01);
    run_cycles(200);
    expect16(base + 'h14, 0, "EXPOSURE in the first cycle after the reset refused");
    expect_reg(16'h0004, 8'h08, "REFUSED for the request in the first cycle after the reset");
    check_eq(hs_pulses[0][0], pulses_before, "no request from the first cycle after the reset");
    bus_access_after_reset(base + 'h35, 8'h02);
    run_cycles(200);
    expect16(base + 'h34, 16'h0200, "EXPOSURE_MAX written in the first cycle after the reset, after the refill");
    expect16(base + 'h30, 16'h3012, "EXPOSURE_REG at its reset value");
    hs_enable = 1'b0;
    reset_unit();
  endtask

  // FL_STATUS AT THE END OF A TIMED-OUT COMMAND

  // The polls start one clock later in each run, over one poll period of 167 clocks, so one of
  // them samples FL_STATUS in each clock around the end of the command
  task automatic test_flash_end();
    logic [7:0] status;
    int polls, wrong, wrong_end;
    group = "flash-end";
    reset_unit();
    fm_stuck = 0;
    tx_buf[3] = 8'h00;
    reg_write(16'h7000, 1);
    flash_args(24'h005000, 0, 0);
    t_idle = 50.0;
    fm_stick_program = 1;
    polls = 0;
    wrong = 0;
    wrong_end = 0;
    for (int step = 0; step < 168; step++) begin
      int n;
      reg_write1(16'h7101, 8'h3E);
      @(posedge clk);
      #3.0;
      reg_write1(16'h7100, 8'h05);
      #(10.0 * step);
      n = 0;
      do begin
        reg_read1(16'h7101, status);
        n++;
        polls++;
        if (status[1:0] == 2'b00) begin
          wrong++;
          if (wrong <= 3)
            check(0, $sformatf("PROGRAM time-out, polls %0d ns after the write: poll %0d read 0x%02h, BUSY and DONE clear",
                               10 * step, n, status));
        end
      end while (status[0] && n < 200);
      reg_read1(16'h7101, status);
      if (status != 8'h12) wrong_end++;
      fm_stuck = 0;
    end
    check_eq(wrong, 0, "PROGRAM time-out: reads with BUSY and DONE clear");
    check_eq(wrong_end, 0, "PROGRAM time-out: runs not ending with TIMEOUT and DONE");
    $display("flash-end: 168 timed-out programs, %0d polls, %0d with BUSY and DONE clear", polls, wrong);
    fm_stick_program = 0;
    t_idle = 100.0;
    check_eq(fm_errors, 0, "flash protocol during the time-outs");
  endtask

  // ACCESS_CTRL AT THE END OF AN ACCESS

  // The same sweep as for FL_STATUS, on the ACCESS_CTRL of camera 1 with the health unit stub
  // ending each access after 300 cycles. Every read must show BUSY or DONE.
  task automatic access_sweep(input logic [7:0] request_bits, input bit nack, input logic [7:0] want_end,
                              input string what);
    int base, polls, wrong, wrong_end;
    logic [7:0] value;
    base = cam_base(1);
    hs_nack[1] = nack;
    polls = 0;
    wrong = 0;
    wrong_end = 0;
    for (int step = 0; step < 168; step++) begin
      int n;
      @(posedge clk);
      #3.0;
      reg_write1(base + 'h3A, request_bits);
      #(10.0 * step);
      n = 0;
      do begin
        reg_read1(base + 'h3A, value);
        n++;
        polls++;
        if ((value & 8'h0C) == 8'h00) begin
          wrong++;
          if (wrong <= 3)
            check(0, $sformatf("%s, polls %0d ns after the request: poll %0d read 0x%02h, BUSY and DONE clear",
                               what, 10 * step, n, value));
        end
      end while (value[2] && n < 200);
      reg_read1(base + 'h3A, value);
      if (value != want_end) wrong_end++;
    end
    hs_nack[1] = 0;
    check_eq(wrong, 0, {what, ": reads with BUSY and DONE clear"});
    check_eq(wrong_end, 0, {what, ": runs not ending with the expected ACCESS_CTRL"});
    check_eq(hs_pulses[1][request_bits == 8'h01 ? 2 : 3], 168, {what, ": one request a run"});
    $display("access-end: %s, 168 accesses, %0d polls, %0d with BUSY and DONE clear", what, polls, wrong);
  endtask

  task automatic test_access_end();
    group = "access-end";
    join_all();
    hs_reset();
    hs_enable = 1'b1;
    hs_cycles = 300;
    t_idle = 50.0;
    access_sweep(8'h01, 1'b0, 8'h08, "write access");
    access_sweep(8'h02, 1'b1, 8'h18, "read access ending on a NACK");
    t_idle = 100.0;
    wait_health_idle();
    hs_enable = 1'b0;
    hs_cycles = 60;
  endtask

  // PROC_RESET INSIDE A TRANSFER

  // Clock unit model: rst rises one clock after a PROC_RESET request and is held for 35 clocks,
  // as in the device. With reset_release set it is held instead up to the first clock at or
  // after that time, which places the release anywhere in a transfer.
  bit      reset_model = 1'b0;
  realtime reset_release = 0.0;
  realtime reset_fall = 0.0;
  int      soft_resets = 0;

  always @(posedge clk) begin
    if (reset_model && proc_reset_req && !rst) begin
      int hold;
      #1;
      rst = 1'b1;
      soft_resets++;
      hold = 35;
      if (reset_release > 0.0) hold = int'($ceil((reset_release - $realtime) / 10.0));
      if (hold < 1) hold = 1;
      repeat (hold) @(posedge clk);
      #1;
      rst = 1'b0;
      reset_fall = $realtime;
    end
  end

  realtime spi_first_rise = 0.0;
  bit      spi_rise_pending = 1'b0;

  always @(negedge spi_cs_n) spi_rise_pending = 1'b1;
  always @(posedge spi_sck) if (spi_rise_pending) begin
    spi_first_rise   = $realtime;
    spi_rise_pending = 1'b0;
  end

  // Accesses and requests from the reset on
  bit watch_tail = 1'b0;
  int tail_writes, tail_reads, tail_requests;

  always @(posedge clk) begin
    if (watch_tail && soft_resets > 0 && !rst) begin
      if (dut.bus_write) tail_writes++;
      if (dut.bus_read) tail_reads++;
      if (mem_reset_req || cam_restart != 6'd0 || tbl_we != 6'd0 || !flash_cs_n) tail_requests++;
    end
  end

  task automatic test_reset_tail();
    real half [6] = '{1000.0, 500.0, 125.0, 50.0, 30.0, 20.0};
    group = "reset-tail";
    reset_unit();
    reset_model = 1'b1;
    t_lead = 20.0;
    t_lag  = 20.0;
    foreach (half[r]) begin
      real        target [$];
      real        mhz;
      int         wrong, first_byte, last_byte;
      bit  [15:0] seen;
      string      device_at;
      sck_half = half[r];
      mhz = 500.0 / half[r];

      // Releases in half SCK periods from the first rising edge, byte j starting at 16 j: the
      // device's length at five clock phases, every half period of bytes 4 and 5, and the
      // edges of bytes 6 and 7
      for (int i = 0; i < 5; i++) target.push_back(-1.0);
      for (int h = 0; h < 16; h++) target.push_back(64.0 + h + 0.5);
      for (int h = 0; h < 16; h++) begin
        target.push_back(80.0 + h + 0.1);
        target.push_back(80.0 + h + 0.9);
      end
      target.push_back(96.1);  target.push_back(96.9);  target.push_back(97.5);
      target.push_back(110.5); target.push_back(111.1); target.push_back(111.9);
      target.push_back(112.1); target.push_back(112.9); target.push_back(113.5);
      target.push_back(125.5); target.push_back(126.1); target.push_back(126.9);

      wrong = 0;
      first_byte = 99;
      last_byte = -1;
      seen = '0;
      device_at = "";
      foreach (target[i]) begin
        real position, first_position;
        int  nbytes;

        // The transfer as written, then one whose bits from the first SCK edge after the release
        // on are a write of 0x3D to IRQ_MASK, so that a byte taken at any bit offset is seen
        for (int aligned = 0; aligned < 2; aligned++) begin
          logic [7:0] tail [16];
          realtime    first_rise;
          int         at_byte, at_half, start_bit;
          bit         miso_zero, ok;
          string      where;

          tx_buf[0] = 8'h02; tx_buf[1] = 8'h00; tx_buf[2] = 8'h02; tx_buf[3] = 8'h81;
          if (!aligned) begin
            tx_buf[4] = 8'h02; tx_buf[5] = 8'h00; tx_buf[6] = 8'h05; tx_buf[7] = 8'h3D;
            nbytes = 8;
          end else begin
            logic [31:0] write_mask;
            write_mask = 32'h0200053D;
            start_bit = int'($floor(first_position / 2.0)) + 1;
            if (start_bit < 32) start_bit = 32;
            nbytes = (start_bit + 32 + 7) / 8;
            for (int b = 4; b < nbytes; b++) tx_buf[b] = 8'h00;
            for (int n = 0; n < 32; n++) tx_buf[(start_bit + n) / 8][7 - (start_bit + n) % 8] = write_mask[31 - n];
          end

          @(posedge clk);
          #(0.7 + 1.9 * (i % 5));
          reset_release = target[i] < 0.0 ? 0.0 : $realtime + t_lead + target[i] * sck_half;
          soft_resets   = 0;
          tail_writes   = 0;
          tail_reads    = 0;
          tail_requests = 0;
          watch_tail    = 1'b1;
          spi_transfer(nbytes, 0);
          first_rise = spi_first_rise;
          for (int b = 0; b < nbytes; b++) tail[b] = rx_buf[b];
          wait (!rst);
          #(1000.0);
          watch_tail = 1'b0;

          // The next transfer, from its first byte
          reg_read(16'h0000, 6);

          position = (reset_fall - first_rise) / sck_half;
          at_byte  = int'($floor(position / 16.0));
          at_half  = int'($floor(position)) % 16;
          where    = $sformatf("release in byte %0d, half period %0d", at_byte, at_half);
          where    = {where, at_half % 2 == 0 ? " (SCK high)" : " (SCK low)"};
          if (aligned) where = {"aligned tail, ", where};
          if (target[i] < 0.0) where = {"device reset length, ", where};
          if (!aligned) begin
            first_position = position;
            if (target[i] < 0.0 && device_at == "") device_at = $sformatf("byte %0d, half period %0d", at_byte, at_half);
            if (at_byte >= 4 && at_byte <= 7) seen[at_half] = 1'b1;
            if (at_byte < first_byte) first_byte = at_byte;
            if (at_byte > last_byte) last_byte = at_byte;
          end else begin
            check(position - first_position < 0.01 && first_position - position < 0.01,
                  $sformatf("%0.1f MHz, %s: same release as the transfer as written", mhz, where));
          end

          miso_zero = 1'b1;
          for (int b = 0; b < nbytes; b++) if (tail[b] != 8'h00) miso_zero = 1'b0;
          ok = soft_resets == 1 && tail_writes == 0 && tail_reads == 0 && tail_requests == 0 && miso_zero
               && rx_buf[4] == 8'h5A && rx_buf[6] == 8'h01 && rx_buf[9] == 8'h01;
          if (!ok) begin
            wrong++;
            if (wrong <= 3) begin
              string seen_after;
              seen_after = $sformatf("%0d writes, %0d reads, %0d resets and %0d requests after the reset",
                                     tail_writes, tail_reads, soft_resets - 1, tail_requests);
              if (!miso_zero) seen_after = {seen_after, ", MISO driven"};
              check(0, $sformatf("%0.1f MHz, %s: IRQ_MASK 0x%02h, CONTROL 0x%02h, ID 0x%02h, %s", mhz, where,
                                 rx_buf[9], rx_buf[6], rx_buf[4], seen_after));
            end
          end
        end
      end
      check_eq(wrong, 0, $sformatf("%0.1f MHz: transfers with a byte taken after the PROC_RESET byte", mhz));
      check(seen == 16'hFFFF, $sformatf("%0.1f MHz: releases in every half period of a byte, seen 0x%04h", mhz, seen));
      $display("reset-tail: %0.1f MHz, %0d releases of two transfers each, in bytes %0d to %0d, device length in %s, %0d wrong",
               mhz, target.size(), first_byte, last_byte, device_at, wrong);
    end
    reset_model = 1'b0;
    reset_release = 0.0;
    sck_half = 20.0;
    reset_unit();
  endtask

  string only;

  initial begin
    model_reset();
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    if (!$value$plusargs("only=%s", only)) only = "";
    if (only == "" || only == "reset")      test_reset_values();
    if (only == "" || only == "readwrite")  test_read_write();
    if (only == "" || only == "sensor")     test_sensor();
    if (only == "" || only == "refused")    test_refused();
    if (only == "" || only == "commit")     test_commit();
    if (only == "" || only == "irq")        test_irq();
    if (only == "" || only == "cut")        test_cut();
    if (only == "" || only == "speed")      test_speeds();
    if (only == "" || only == "reset-mid")  test_reset_mid();
    if (only == "" || only == "phases")     test_flow_phases();
    if (only == "" || only == "same-cycle") test_flow_same_cycle();
    if (only == "" || only == "slow-read")  test_flow_slow_read();
    if (only == "" || only == "rejoin")     test_flow_rejoin();
    if (only == "" || only == "cascade")    test_flow_cascade();
    if (only == "" || only == "early")      test_flow_early();
    if (only == "" || only == "empty")      test_empty_set();
    if (only == "" || only == "together")   test_together();
    if (only == "" || only == "in-flight")  test_in_flight();
    if (only == "" || only == "all-leave")  test_all_leave();
    if (only == "" || only == "run-clear")  test_run_clear();
    if (only == "" || only == "latch")      test_latch_low_start();
    if (only == "" || only == "flash")      test_flash();
    if (only == "" || only == "hold")       test_hold();
    if (only == "" || only == "block-map")  test_block_map();
    if (only == "" || only == "pipeline")   test_pipeline();
    if (only == "" || only == "regs21")     test_regs21();
    if (only == "" || only == "requests")   test_requests();
    if (only == "" || only == "fresh")      test_fresh();
    if (only == "" || only == "cs-time")    test_cs_time();
    if (only == "" || only == "time-race")  test_time_race();
    if (only == "" || only == "timer")      test_timer();
    if (only == "" || only == "imu-timeout") test_imu_timeout();
    if (only == "" || only == "proc-reset") test_proc_reset();
    if (only == "" || only == "flash-end")  test_flash_end();
    if (only == "" || only == "access-end") test_access_end();
    if (only == "" || only == "reset-tail") test_reset_tail();

    $display("SUMMARY tb_ofs_host: %0d checks, %0d failures: %s", checks, failures,
             failures == 0 ? "PASS" : "FAIL");
    if (failures != 0) $fatal(1, "tb_ofs_host failed");
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $display("SUMMARY tb_ofs_host: timeout after %0d checks, %0d failures: FAIL", checks, failures);
    $fatal(1, "timeout");
  end

endmodule

`timescale 1ns / 1ps

// Probes of the host: record and SET_TIME writes into the records RAM with their banks, the bank
// a read holds latched, and the first cycle of a newly closed set with its SET_SEQ.
`define OFS_RECORD_WRITE   dut.u_host.records.rec_we
`define OFS_RECORD_BANK    dut.u_host.records.rec_addr_q[6:5]
`define OFS_SET_TIME_WRITE dut.u_host.records.set_write
`define OFS_SET_TIME_BANK  dut.u_host.records.set_bank
`define OFS_READ_LOCKED    dut.u_host.flow.read_locked
`define OFS_READ_BANK      dut.u_host.flow.bank_read
`define OFS_SET_READY      dut.u_host.flow.set_ready
`define OFS_SET_SEQ        dut.u_host.flow.set_seq

module tb_top;

  localparam int CAMERAS = 6;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PATCHES = 165;
  localparam int MAX_EVENTS = 32;
  localparam int WINDOW_BYTES = 2 * CAMERAS * MAX_PATCHES;
  localparam int VERSION = 8'h04;
  localparam int CONTROL_RESET = 8'h01;
  localparam int DEFAULT_SCRIPT_LEN = 8;

  // Expectation of a frame's reference
  localparam int REF_INVALID = 0;
  localparam int REF_VALID = 1;
  localparam int REF_EITHER = 2;

  // CLOCK AND PINS
  logic clk_xtal = 0;
  always #10 clk_xtal = ~clk_xtal;

  wire  [5:0]  cam_xclk, cam_pclk, cam_fv, cam_lv, cam_reset_n;
  wire  [59:0] cam_d;
  wire  [5:0]  cam_scl, cam_sda;
  wire         sd0_clk, sd0_cke, sd0_cs_n, sd0_ras_n, sd0_cas_n, sd0_we_n;
  wire  [1:0]  sd0_ba;
  wire  [11:0] sd0_a;
  wire  [3:0]  sd0_dqm;
  wire  [31:0] sd0_dq;
  wire         sd1_clk, sd1_cke, sd1_cs_n, sd1_ras_n, sd1_cas_n, sd1_we_n;
  wire  [1:0]  sd1_ba;
  wire  [11:0] sd1_a;
  wire  [3:0]  sd1_dqm;
  wire  [31:0] sd1_dq;
  wire         spi_sck, spi_cs_n, spi_mosi, spi_miso, irq;
  wire         imu_sck, imu_cs_n, imu_mosi, imu_miso, imu_int;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_pullup
    pullup (cam_scl[k]);
    pullup (cam_sda[k]);
  end

  ofs_top dut (
    .clk_xtal(clk_xtal),
    .cam_xclk(cam_xclk), .cam_pclk(cam_pclk), .cam_fv(cam_fv), .cam_lv(cam_lv), .cam_d(cam_d),
    .cam_scl(cam_scl), .cam_sda(cam_sda), .cam_reset_n(cam_reset_n),
    .sd0_clk(sd0_clk), .sd0_cke(sd0_cke), .sd0_cs_n(sd0_cs_n), .sd0_ras_n(sd0_ras_n), .sd0_cas_n(sd0_cas_n),
    .sd0_we_n(sd0_we_n), .sd0_ba(sd0_ba), .sd0_a(sd0_a), .sd0_dqm(sd0_dqm), .sd0_dq(sd0_dq),
    .sd1_clk(sd1_clk), .sd1_cke(sd1_cke), .sd1_cs_n(sd1_cs_n), .sd1_ras_n(sd1_ras_n), .sd1_cas_n(sd1_cas_n),
    .sd1_we_n(sd1_we_n), .sd1_ba(sd1_ba), .sd1_a(sd1_a), .sd1_dqm(sd1_dqm), .sd1_dq(sd1_dq),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq(irq),
    .imu_sck(imu_sck), .imu_cs_n(imu_cs_n), .imu_mosi(imu_mosi), .imu_miso(imu_miso), .imu_int(imu_int),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .flash_wp_n(flash_wp_n),
    .flash_hold_n(flash_hold_n)
  );

  // CONFIGURATION FLASH
  // Program and erase times are cut to 20 us and 100 us so that an update fits a short scenario.
  wire flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  // The netlist has no net for the clock inside USRMCLK, so its smoke test leaves the flash idle
  wire flash_sck;
`ifndef OFS_NETLIST
  assign flash_sck = dut.u_flash_mclk.mclk;
`else
  assign flash_sck = 1'b0;
`endif
  tb_flash_model #(.T_PROGRAM(20_000.0), .T_ERASE(100_000.0)) u_flash (
    .sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso), .wp_n(flash_wp_n),
    .hold_n(flash_hold_n));

  for (genvar k = 0; k < CAMERAS; k++) begin : g_camera
    tb_camera #(.INDEX(k)) u_camera (
      .xclk(cam_xclk[k]), .reset_n(cam_reset_n[k]), .scl(cam_scl[k]), .sda(cam_sda[k]), .pclk(cam_pclk[k]),
      .d(cam_d[10*k +: 10]), .lv(cam_lv[k]), .fv(cam_fv[k]));
  end

  // SDRAM PINS
  // Pad and board delays that the design's behavioural pads leave out (assumed: ODDRX1F and output
  // buffer 3.0 ns, input buffer 2.2 ns, flight 0.3 ns each way).
  localparam real CLOCK_DELAY_NS = 3.3;
  localparam real INPUT_DELAY_NS = 3.6;
  localparam real OUTPUT_DELAY_NS = 2.5;

  tb_sdram #(.NAME("sdram0"), .INIT_WAIT(25000), .CLOCK_DELAY_NS(CLOCK_DELAY_NS), .INPUT_DELAY_NS(INPUT_DELAY_NS),
             .OUTPUT_DELAY_NS(OUTPUT_DELAY_NS)) u_sdram0 (
    .clk_pin(sd0_clk), .cke_pin(sd0_cke), .cs_n_pin(sd0_cs_n), .ras_n_pin(sd0_ras_n), .cas_n_pin(sd0_cas_n),
    .we_n_pin(sd0_we_n), .ba_pin(sd0_ba), .a_pin(sd0_a), .dqm_pin(sd0_dqm), .dq(sd0_dq));

  tb_sdram #(.NAME("sdram1"), .INIT_WAIT(25000), .CLOCK_DELAY_NS(CLOCK_DELAY_NS), .INPUT_DELAY_NS(INPUT_DELAY_NS),
             .OUTPUT_DELAY_NS(OUTPUT_DELAY_NS)) u_sdram1 (
    .clk_pin(sd1_clk), .cke_pin(sd1_cke), .cs_n_pin(sd1_cs_n), .ras_n_pin(sd1_ras_n), .cas_n_pin(sd1_cas_n),
    .we_n_pin(sd1_we_n), .ba_pin(sd1_ba), .a_pin(sd1_a), .dqm_pin(sd1_dqm), .dq(sd1_dq));

  tb_spi_host u_spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // IMU
  pullup (imu_miso);
  tb_imu_model u_imu (.sck(imu_sck), .cs_n(imu_cs_n), .mosi(imu_mosi), .miso(imu_miso), .int1(imu_int));

  // CHECK ACCOUNTING
  int checks = 0;
  int failures = 0;
  int quiet_passes = 0;

  function automatic void check(bit ok, string text, bit verbose = 1);
    checks++;
    if (!ok) begin
      failures++;
      $display("%t FAIL %s", $realtime, text);
    end else if (verbose) begin
      $display("%t PASS %s", $realtime, text);
    end else begin
      quiet_passes++;
    end
  endfunction

  // SCENARIO
  string case_dir;
  string after_dir;
  int    frames = 4;
  int    run_frames = -1;                   // frames the cameras run, the model's frames if -1
  int    act_w = 256, act_h = 160, line_total = 320, frame_lines = 176;
  int    grid_cols = 3, grid_rows = 1;
  int    det_mant = 1, det_exp = 32;
  int    expect_sets = 1;
  real   timeout_ms = 50.0;
  bit    check_f8 = 1;
  bit    short_blanking = 0;                // frames may start inside the filter's blanking need
  int    black [CAMERAS];
  int    shift [CAMERAS];
  int    cv [CAMERAS][5];
  int    ch [CAMERAS][5];
  int    origin_x [CAMERAS];
  int    origin_y [CAMERAS];
  int    switch_frame [CAMERAS];          // first frame with the settings of after_dir
  bit    camera_enabled [CAMERAS];

  // scripted events
  string event_kind [MAX_EVENTS];
  int    event_camera [MAX_EVENTS];
  int    event_frame [MAX_EVENTS];
  int    event_line [MAX_EVENTS];
  int    event_value [MAX_EVENTS];
  int    event_count = 0;
  int    new_black [CAMERAS];
  int    new_shift [CAMERAS];
  int    new_cv [CAMERAS][5];
  int    new_ch [CAMERAS][5];
  int    fault_camera [MAX_EVENTS];
  int    fault_frame [MAX_EVENTS];
  int    fault_count = 0;
  bit    spi_checks = 0;
  bit    spi_stress = 0;
  int    powerup = 0;                       // 1: the host writes only the geometry, 2: no host write at all                    // every host transfer at its own SCK rate and byte pauses
  bit    tables_set [CAMERAS];              // defect list and gain grid written from the model's dumps
  real   recovery_budget_ms = 0.0;           // from the end of the fault to CAM_BACK

  // sensor settings written to the camera blocks; the defaults are the register reset values
  bit    sensor_set [CAMERAS];
  int    sensor_address [CAMERAS];
  int    sensor_length [CAMERAS];
  int    sensor_reset_us [CAMERAS];
  int    sensor_soft_reg [CAMERAS];
  int    sensor_soft_value [CAMERAS];
  int    sensor_restart_reg [CAMERAS];
  int    sensor_restart_value [CAMERAS];
  int    sensor_wait_us [CAMERAS];          // -1 leaves RESET_WAIT at its reset value
  int    reset_width_us [CAMERAS];          // RESET_WIDTH and RESET_WAIT as read back
  int    reset_wait_us [CAMERAS];

  function automatic logic [15:0] script_reg(int k, int n);
    return 16'h3000 + 16'(k * 16'h100) + 16'(2 * n);
  endfunction

  function automatic logic [15:0] script_value(int k, int n);
    return 16'(16'h5A00 ^ (k << 12) ^ (n * 37));
  endfunction

  function automatic int get_int(int handle);
    int value;
    int code;
    code = $fscanf(handle, "%d", value);
    if (code != 1) begin
      $display("FAIL scenario script: number expected");
      $fatal(1);
    end
    return value;
  endfunction

  task automatic read_script(string path);
    int handle;
    string word;
    int code;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL scenario script %s missing", path);
      $fatal(1);
    end
    while (!$feof(handle)) begin
      code = $fscanf(handle, "%s", word);
      if (code != 1) break;
      case (word)
        "geometry": begin
          act_w = get_int(handle);
          act_h = get_int(handle);
          line_total = get_int(handle);
          frame_lines = get_int(handle);
        end
        "grid": begin
          grid_cols = get_int(handle);
          grid_rows = get_int(handle);
        end
        "det": begin
          det_mant = get_int(handle);
          det_exp = get_int(handle);
        end
        "frames": frames = get_int(handle);
        "run_frames": run_frames = get_int(handle);
        "rules": begin
          rules_on = 1;
          rules_spread_us = get_int(handle);
          rules_mask = get_int(handle);
        end
        "expect_sets": expect_sets = get_int(handle);
        "timeout_us": timeout_ms = get_int(handle) / 1000.0;
        "check_f8": check_f8 = get_int(handle) != 0;
        "short_blanking": short_blanking = 1;
        "delay_late": delay_late = 1;
        "spi_checks": spi_checks = 1;
        "spi_stress": spi_stress = 1;
        "powerup": powerup = get_int(handle);
        "fault_code": expected_fault_code = get_int(handle);
        "load_window": begin
          load_first = get_int(handle);
          load_last = get_int(handle);
        end
        "tables": tables_set[get_int(handle)] = 1;
        "camera": begin
          int k;
          k = get_int(handle);
          camera_enabled[k] = 1;
          black[k] = get_int(handle);
          shift[k] = get_int(handle);
          for (int i = 0; i < 5; i++) cv[k][i] = get_int(handle);
          for (int i = 0; i < 5; i++) ch[k][i] = get_int(handle);
          origin_x[k] = get_int(handle);
          origin_y[k] = get_int(handle);
          camera_offset[k] = get_int(handle);
          camera_phase_ps[k] = get_int(handle);
          camera_drift_ps[k] = get_int(handle);
          camera_drift_limit_ps[k] = get_int(handle);
        end
        "after": begin
          int k;
          k = get_int(handle);
          new_black[k] = get_int(handle);
          new_shift[k] = get_int(handle);
          for (int i = 0; i < 5; i++) new_cv[k][i] = get_int(handle);
          for (int i = 0; i < 5; i++) new_ch[k][i] = get_int(handle);
        end
        "fault": begin
          int k, kind, frame, line, duration_us;
          k = get_int(handle);
          kind = get_int(handle);
          frame = get_int(handle);
          line = get_int(handle);
          duration_us = get_int(handle);
          fault_kind[fault_count] = kind;
          fault_line[fault_count] = line;
          fault_duration_us[fault_count] = duration_us;
          fault_camera[fault_count] = k;
          fault_frame[fault_count] = frame;
          fault_count++;
        end
        "mem_reset", "proc_reset", "proc_reset_odd", "commit", "split_write", "hold_read", "cs_pulse",
        "below_window", "flash_update", "flash_golden", "upgrade", "imu_retry", "imu_expect", "proc_reset_imu",
        "conf_held", "imu_off", "gyro_read", "restart_all", "origin_commit", "run_change", "clocks_stop": begin
          event_kind[event_count] = word;
          event_camera[event_count] = get_int(handle);
          event_frame[event_count] = get_int(handle);
          event_line[event_count] = get_int(handle);
          event_value[event_count] = get_int(handle);
          event_count++;
        end
        "recovery_budget_us": recovery_budget_ms = get_int(handle) / 1000.0;
        "sensor": begin
          int k;
          k = get_int(handle);
          sensor_set[k] = 1;
          sensor_address[k] = get_int(handle);
          sensor_length[k] = get_int(handle);
          sensor_reset_us[k] = get_int(handle);
          sensor_soft_reg[k] = get_int(handle);
          sensor_soft_value[k] = get_int(handle);
          sensor_restart_reg[k] = get_int(handle);
          sensor_restart_value[k] = get_int(handle);
          sensor_wait_us[k] = get_int(handle);
        end
        default: begin
          bit known;
          read_release21_word(handle, word, known);
          if (!known) read_upgrade_word(handle, word);
        end
      endcase
    end
    $fclose(handle);
  endtask

  // camera timing and faults from the script, applied after it is read
  longint camera_offset [CAMERAS];
  int     camera_phase_ps [CAMERAS];
  int     camera_drift_ps [CAMERAS];
  int     camera_drift_limit_ps [CAMERAS];
  int     fault_kind [MAX_EVENTS];
  int     fault_line [MAX_EVENTS];
  int     fault_duration_us [MAX_EVENTS];

  // EXPECTED DATA
  int     patches;
  logic [7:0] expected_flow [2][CAMERAS][MAX_FRAMES][2 * MAX_PATCHES];
  longint expected_sums [2][CAMERAS][MAX_FRAMES][MAX_PATCHES][5];
  bit     model_ref [2][CAMERAS][MAX_FRAMES];
  bit     model_has [2][CAMERAS][MAX_FRAMES];
  logic [7:0] expected_f8 [CAMERAS][1024 * 768];
  int     f8_frame [CAMERAS];

  function automatic longint sign29(longint value);
    return (value >= (64'sd1 <<< 28)) ? value - (64'sd1 <<< 29) : value;
  endfunction

  task automatic load_expected(int set, string folder);
    int handle;
    int code;
    longint a, b, c, d, e;
    int ref_valid, x, y;
    string name;
    for (int k = 0; k < CAMERAS; k++) begin
      if (!camera_enabled[k]) continue;
      for (int n = 0; n < frames && n < MAX_FRAMES; n++) begin
        model_has[set][k][n] = 0;
        name = $sformatf("%s/cam%0d_frame%0d.sums.hex", folder, k, n);
        handle = $fopen(name, "r");
        if (handle == 0) begin
          check(0, $sformatf("expected file %s present", name));
          continue;
        end
        for (int p = 0; p < patches; p++) begin
          code = $fscanf(handle, "%h %h %h %h %h %h", a, b, c, d, e, ref_valid);
          expected_sums[set][k][n][p][0] = a;
          expected_sums[set][k][n][p][1] = sign29(b);
          expected_sums[set][k][n][p][2] = sign29(c);
          expected_sums[set][k][n][p][3] = d;
          expected_sums[set][k][n][p][4] = sign29(e);
          model_ref[set][k][n] = ref_valid != 0;
        end
        $fclose(handle);
        name = $sformatf("%s/cam%0d_frame%0d.flow.hex", folder, k, n);
        handle = $fopen(name, "r");
        if (handle == 0) begin
          check(0, $sformatf("expected file %s present", name));
          continue;
        end
        for (int p = 0; p < patches; p++) begin
          code = $fscanf(handle, "%h %h", x, y);
          expected_flow[set][k][n][2 * p] = 8'(x);
          expected_flow[set][k][n][2 * p + 1] = 8'(y);
        end
        $fclose(handle);
        model_has[set][k][n] = 1;
      end
    end
  endtask

  function automatic int folder_of(int k, int frame);
    return (switch_frame[k] >= 0 && frame >= switch_frame[k]) ? 1 : 0;
  endfunction

  // EVENT RECORD FOR REFERENCE VALIDITY
  real mem_reset_time [8];
  int  mem_resets = 0;
  real proc_run_time = 0.0;               // RUN written after the last clk_proc reset
  int  fresh_frame [CAMERAS];             // frame marked fresh by the last commit
  bit  posted_frame [CAMERAS][MAX_FRAMES];
  real frame_post_time [CAMERAS][MAX_FRAMES];    // solver result with last
  real frame_fault_time [CAMERAS][MAX_FRAMES];   // first fault at the pins in the frame
  int  frame_expectation [CAMERAS][MAX_FRAMES];  // fixed when the frame's first result leaves the solver
  real fault_seen_time [CAMERAS];

  // Reference of frame n of camera k, from what the testbench did to the design.
  function automatic int expected_reference(int k, int n);
    int result;
    real previous_start, this_end, margin;
    if (n <= 0 || n >= MAX_FRAMES || delay_late) return REF_INVALID;
    result = REF_VALID;
    margin = 10.0 * line_total * 20.0;
    previous_start = camera_start(k, n - 1);
    this_end = camera_end(k, n);
    if (this_end < 0.0) this_end = $realtime;
    if (camera_faulty(k, n - 1) || !posted_frame[k][n - 1]) result = REF_INVALID;
    if (fresh_frame[k] == n) result = REF_INVALID;
    for (int i = 0; i < mem_resets; i++) begin
      if (mem_reset_time[i] > previous_start + margin && mem_reset_time[i] < this_end - margin)
        result = REF_INVALID;
      else if (mem_reset_time[i] > previous_start - margin && mem_reset_time[i] < this_end + margin &&
               result == REF_VALID)
        result = REF_EITHER;
    end
    if (previous_start < proc_run_time + margin && result == REF_VALID) result = REF_EITHER;
    if (previous_start < proc_run_time - margin) result = REF_INVALID;
    if (fault_seen_time[k] > previous_start - margin && fault_seen_time[k] < this_end + margin && result == REF_VALID)
      result = REF_EITHER;
    return result;
  endfunction

  // camera observations
  function automatic real camera_start(int k, int n);
    case (k)
      0: return g_camera[0].u_camera.frame_start_time[n];
      1: return g_camera[1].u_camera.frame_start_time[n];
      2: return g_camera[2].u_camera.frame_start_time[n];
      3: return g_camera[3].u_camera.frame_start_time[n];
      4: return g_camera[4].u_camera.frame_start_time[n];
      default: return g_camera[5].u_camera.frame_start_time[n];
    endcase
  endfunction

  function automatic real camera_end(int k, int n);
    case (k)
      0: return g_camera[0].u_camera.frame_end_time[n];
      1: return g_camera[1].u_camera.frame_end_time[n];
      2: return g_camera[2].u_camera.frame_end_time[n];
      3: return g_camera[3].u_camera.frame_end_time[n];
      4: return g_camera[4].u_camera.frame_end_time[n];
      default: return g_camera[5].u_camera.frame_end_time[n];
    endcase
  endfunction

  // End of the final active line, predicted from the frame start while the line is still to come.
  function automatic real final_line_time(int k, int n);
    if (camera_end(k, n) > 0.0) return camera_end(k, n);
    return camera_start(k, n) + 20.0 * (g_camera[0].u_camera.fv_lead + (act_h - 1) * line_total + act_w);
  endfunction

  function automatic bit camera_faulty(int k, int n);
    case (k)
      0: return g_camera[0].u_camera.frame_faulty[n];
      1: return g_camera[1].u_camera.frame_faulty[n];
      2: return g_camera[2].u_camera.frame_faulty[n];
      3: return g_camera[3].u_camera.frame_faulty[n];
      4: return g_camera[4].u_camera.frame_faulty[n];
      default: return g_camera[5].u_camera.frame_faulty[n];
    endcase
  endfunction

  int camera_frame [CAMERAS];
  int camera_line [CAMERAS];
  real camera_fault_time [CAMERAS];
  for (genvar k = 0; k < CAMERAS; k++) begin : g_observe
    always @(g_camera[k].u_camera.frame_index or g_camera[k].u_camera.line_now) begin
      camera_frame[k] = g_camera[k].u_camera.frame_index;
      camera_line[k] = g_camera[k].u_camera.line_now;
    end
    always @(g_camera[k].u_camera.fault_time) camera_fault_time[k] = g_camera[k].u_camera.fault_time;
  end

  // PROBES: PATCH SUMS
  int  sums_frame [CAMERAS];
  int  sums_errors [CAMERAS][MAX_FRAMES];
  int  sums_count [CAMERAS][MAX_FRAMES];
  int  sums_ref [CAMERAS][MAX_FRAMES];

  task automatic sums_record(int k, int col, int row, bit last, bit ref_valid,
                             longint a, longint b, longint c, longint d, longint e);
    int n, p, expectation, set;
    if (col == 0 && row == 0) sums_frame[k] = camera_frame[k];
    n = sums_frame[k];
    if (n < 0 || n >= frames || n >= MAX_FRAMES) return;
    p = row * grid_cols + col;
    set = folder_of(k, n);
    if (!model_has[set][k][n]) begin
      check(0, $sformatf("camera %0d frame %0d: patch record without model data", k, n));
      return;
    end
    sums_count[k][n]++;
    expectation = model_ref[set][k][n] ? expected_reference(k, n) : REF_INVALID;
    if (col == 0 && row == 0) sums_ref[k][n] = ref_valid;
    if (expectation != REF_EITHER && ref_valid != (expectation == REF_VALID)) sums_errors[k][n]++;
    if (ref_valid && model_ref[set][k][n] &&
        (a != expected_sums[set][k][n][p][0] || b != expected_sums[set][k][n][p][1] ||
         c != expected_sums[set][k][n][p][2] || d != expected_sums[set][k][n][p][3] ||
         e != expected_sums[set][k][n][p][4])) begin
      if (sums_errors[k][n] < 3)
        $display("%t camera %0d frame %0d patch %0d: sums %0d %0d %0d %0d %0d, model %0d %0d %0d %0d %0d", $realtime,
                 k, n, p, a, b, c, d, e, expected_sums[set][k][n][p][0], expected_sums[set][k][n][p][1],
                 expected_sums[set][k][n][p][2], expected_sums[set][k][n][p][3], expected_sums[set][k][n][p][4]);
      sums_errors[k][n]++;
    end
    if (last) begin
      check(sums_errors[k][n] == 0 && sums_count[k][n] == patches,
            $sformatf("camera %0d frame %0d patch sums (%0d records, reference %0d, expected %0d)",
                      k, n, sums_count[k][n], ref_valid, expectation));
    end
  endtask

`ifndef OFS_NETLIST
  for (genvar k = 0; k < CAMERAS; k++) begin : g_sums_probe
    always @(posedge dut.clk_proc) begin
      if (dut.g_cam[k].u_chain.patch_valid && dut.g_cam[k].u_chain.patch_ready)
        sums_record(k, int'(dut.g_cam[k].u_chain.patch_col), int'(dut.g_cam[k].u_chain.patch_row),
                    dut.g_cam[k].u_chain.patch_last, dut.g_cam[k].u_chain.patch_ref_valid,
                    longint'(dut.g_cam[k].u_chain.patch_a), longint'($signed(dut.g_cam[k].u_chain.patch_b)),
                    longint'($signed(dut.g_cam[k].u_chain.patch_c)), longint'(dut.g_cam[k].u_chain.patch_d),
                    longint'($signed(dut.g_cam[k].u_chain.patch_e)));
    end
  end
`endif

  // PROBES: FILTER OUTPUT
  int f8_index [CAMERAS];
  int f8_errors [CAMERAS];

  task automatic f8_start(int k);
    string name;
    int n, handle;
    if (f8_frame[k] >= 0 && f8_frame[k] < frames && f8_index[k] == act_w * act_h)
      check(f8_errors[k] == 0 && f8_index[k] == act_w * act_h,
            $sformatf("camera %0d frame %0d filter output (%0d pixels, %0d wrong)", k, f8_frame[k],
                      f8_index[k], f8_errors[k]), 0);
    n = camera_frame[k];
    f8_frame[k] = -1;
    f8_index[k] = 0;
    f8_errors[k] = 0;
    if (!check_f8 || n < 0 || n >= frames) return;
    name = $sformatf("%s/cam%0d_frame%0d.f8.hex", folder_of(k, n) ? after_dir : case_dir, k, n);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      check(0, $sformatf("expected file %s present", name));
      return;
    end
    $fclose(handle);
    $readmemh(name, expected_f8[k], 0, act_w * act_h - 1);
    f8_frame[k] = n;
  endtask

  for (genvar k = 0; k < CAMERAS; k++) begin : g_f8_probe
    always @(posedge dut.clk_proc) begin
      if (dut.g_cam[k].u_chain.f8_valid) begin
        if (dut.g_cam[k].u_chain.f8_sof) f8_start(k);
        if (f8_frame[k] >= 0) begin
          if (f8_index[k] < act_w * act_h && dut.g_cam[k].u_chain.f8_data !== expected_f8[k][f8_index[k]]) begin
            if (f8_errors[k] < 3)
              $display("%t camera %0d frame %0d pixel %0d: filter %h, model %h", $realtime, k, f8_frame[k],
                       f8_index[k], dut.g_cam[k].u_chain.f8_data, expected_f8[k][f8_index[k]]);
            f8_errors[k]++;
          end
          f8_index[k]++;
        end
      end
      if (short_blanking && dut.g_cam[k].u_chain.fault) f8_cut(k);
    end
  end

  // The chain reset of a blanking fault cuts the self-timed rows of the frame before it, so the
  // filter output of that frame is compared up to the fault.
  task automatic f8_cut(int k);
    if (f8_frame[k] < 0) return;
    check(f8_errors[k] == 0 && f8_index[k] >= act_w * (act_h - 2),
          $sformatf("camera %0d frame %0d filter output exact up to the fault (%0d of %0d pixels, %0d wrong)", k,
                    f8_frame[k], f8_index[k], act_w * act_h, f8_errors[k]));
    f8_frame[k] = -1;
  endtask

  // PROBES: SOLVER AND SET TRACKING
  // The testbench keeps its own copy of the frame-set rules, driven by the posts seen at the solver,
  // and so predicts which frame of each camera lands in which set.
  localparam int SETS = 256;
  int  oldest = 0;
  bit  joined [CAMERAS];
  int  cam_set [CAMERAS];
  int  set_frame [SETS][CAMERAS];
  bit  set_present [SETS][CAMERAS];
  bit  set_closed [SETS];
  real set_close_time [SETS];
  int  set_seq [SETS];                  // SET_SEQ of the set, its number mod 256
  int  set_abs [SETS];                  // number of the set since the last reset
  int  newest_seq = 0;                  // SET_SEQ of the newest complete set
  int  newest_abs = -1;                 // its number since the last reset
  bit  drop_empty_sets = 1;             // a set closing with no camera present is not reported
  int  solver_frame [CAMERAS];
  int  solver_errors [CAMERAS];
  int  sets_closed = 0;
  real wave_time = -1.0;                // last wave start, -1 while the age is saturated
  real blocked_until [CAMERAS];         // posts of frames started before this are dropped
  int  early_posts = 0;
  int  blocked_posts = 0;

  function automatic void tracker_reset();
    oldest = 0;
    newest_seq = 0;
    newest_abs = -1;
    health_seen = 0;
    wave_time = -1.0;
    for (int k = 0; k < CAMERAS; k++) begin
      joined[k] = 0;
      cam_set[k] = 0;
      blocked_until[k] = $realtime;
    end
    for (int s = 0; s < SETS; s++) begin
      set_closed[s] = 0;
      for (int k = 0; k < CAMERAS; k++) begin
        set_frame[s][k] = -1;
        set_present[s][k] = 0;
      end
    end
  endfunction

  function automatic void close_oldest();
    bit any;
    any = 0;
    for (int k = 0; k < CAMERAS; k++) any |= set_present[oldest % SETS][k];
    if (any || !drop_empty_sets) begin
      set_closed[oldest % SETS] = 1;
      set_close_time[oldest % SETS] = $realtime;
      set_seq[oldest % SETS] = oldest % 256;
      set_abs[oldest % SETS] = oldest;
      newest_seq = oldest % 256;
      newest_abs = oldest;
      sets_closed++;
    end
    oldest++;
    for (int k = 0; k < CAMERAS; k++) begin
      set_frame[(oldest + 1) % SETS][k] = -1;
      set_present[(oldest + 1) % SETS][k] = 0;
    end
    set_closed[(oldest + 1) % SETS] = 0;
  endfunction

  // O closes once no joined camera is still in it, if a camera is joined or O holds a post
  function automatic void close_ready();
    bit any, behind, posted;
    forever begin
      any = 0;
      behind = 0;
      posted = 0;
      for (int k = 0; k < CAMERAS; k++) begin
        if (joined[k]) any = 1;
        if (joined[k] && cam_set[k] == oldest) behind = 1;
        if (set_present[oldest % SETS][k]) posted = 1;
      end
      if (behind || !(any || posted)) break;
      close_oldest();
    end
  endfunction

  function automatic bit any_ahead();
    for (int j = 0; j < CAMERAS; j++) if (joined[j] && cam_set[j] == oldest + 1) return 1;
    return 0;
  endfunction

  // Wave age below LINE_TOTAL x FRAME_LINES clk_proc cycles, half a frame period
  function automatic bit wave_young(int k);
    real age, half;
    if (wave_time < 0.0) return 0;
    age = $realtime - wave_time;
    half = 10.0 * line_total * frame_lines;
    if (age > half - 20.0 * line_total && age < half + 20.0 * line_total)
      $display("%t camera %0d joins %.1f us after the wave start, within two lines of half a frame period",
               $realtime, k, age / 1000.0);
    return age < half;
  endfunction

  // A leave, or a chain reset for the camera's own reasons (RUN clear)
  function automatic void tracker_leave(int k);
    joined[k] = 0;
    if ($realtime > blocked_until[k]) blocked_until[k] = $realtime;
    close_ready();
  endfunction

  function automatic bit post_blocked(int k, int frame);
    if (blocked_until[k] <= 0.0) return 0;
    if (frame < 0 || frame >= MAX_FRAMES) return 1;
    return camera_start(k, frame) <= blocked_until[k];
  endfunction

  function automatic void tracker_post(int k, int frame);
    if (post_blocked(k, frame)) begin
      blocked_posts++;
      $display("%t camera %0d frame %0d post dropped, its chain was reset after the frame began", $realtime, k, frame);
      return;
    end
    if (!joined[k]) begin
      if (any_ahead()) begin
        cam_set[k] = oldest + 1;
      end else if (wave_young(k)) begin
        cam_set[k] = oldest;
      end else begin
        cam_set[k] = oldest + 1;
        wave_time = $realtime;
      end
      joined[k] = 1;
      $display("%t camera %0d frame %0d joins set %0d (oldest open set %0d)", $realtime, k, frame, cam_set[k] % 256,
               oldest % 256);
    end else if (cam_set[k] == oldest + 1) begin
      // early post: only this camera leaves, with its post
      joined[k] = 0;
      early_posts++;
      $display("%t camera %0d frame %0d posts while set %0d is open, leaves the sets", $realtime, k, frame, oldest % 256);
    end else begin
      if (!any_ahead()) wave_time = $realtime;
      set_frame[cam_set[k] % SETS][k] = frame;
      set_present[cam_set[k] % SETS][k] = 1;
      cam_set[k]++;
    end
    close_ready();
  endfunction

  // RUN falling drops the open sets without a close and saturates the wave age
  function automatic void tracker_run_clear();
    wave_time = -1.0;
    for (int k = 0; k < CAMERAS; k++) begin
      joined[k] = 0;
      blocked_until[k] = $realtime;
      set_frame[oldest % SETS][k] = -1;
      set_present[oldest % SETS][k] = 0;
      set_frame[(oldest + 1) % SETS][k] = -1;
      set_present[(oldest + 1) % SETS][k] = 0;
    end
  endfunction

  // Frames started before RUN rises were never seen by the chains
  function automatic void tracker_run_set();
    for (int k = 0; k < CAMERAS; k++) blocked_until[k] = $realtime;
  endfunction

  int derotated_patches = 0;

  task automatic solver_record(int k, int col, int row, logic [7:0] x, logic [7:0] y, bit derotated);
    int n, p, set, expectation;
    bit last;
    if (col == 0 && row == 0) begin
      solver_frame[k] = camera_frame[k];
      solver_errors[k] = 0;
      if (solver_frame[k] >= 0 && solver_frame[k] < frames && solver_frame[k] < MAX_FRAMES)
        frame_expectation[k][solver_frame[k]] =
          model_ref[folder_of(k, solver_frame[k])][k][solver_frame[k]] ? expected_reference(k, solver_frame[k]) : REF_INVALID;
    end
    n = solver_frame[k];
    p = row * grid_cols + col;
    last = (col == grid_cols - 1 && row == grid_rows - 1);
    if (n >= 0 && n < frames && n < MAX_FRAMES) begin
      set = folder_of(k, n);
      expectation = frame_expectation[k][n];
      if (derotated) derotated_patches++;
      if (!model_has[set][k][n]) solver_errors[k]++;
      else if (derotated) ;
      else if (expectation == REF_VALID &&
               (x != expected_flow[set][k][n][2 * p] || y != expected_flow[set][k][n][2 * p + 1]))
        solver_errors[k]++;
      else if (expectation == REF_INVALID && (x != 8'h80 || y != 8'h80))
        solver_errors[k]++;
      if (last)
        check(solver_errors[k] == 0, $sformatf("camera %0d frame %0d solver flow (reference expected %0d)",
                                               k, n, expectation), 0);
    end
    if (last) begin
      if (n >= 0 && n < MAX_FRAMES) begin
        posted_frame[k][n] = 1;
        frame_post_time[k][n] = $realtime;
      end
      tracker_post(k, n);
    end
  endtask

  always @(posedge dut.clk_proc) begin
    if (dut.u_solver.flow_valid)
      solver_record(int'(dut.u_solver.flow_cam), int'(dut.u_solver.flow_col), int'(dut.u_solver.flow_row),
                    dut.u_solver.flow_x, dut.u_solver.flow_y,
`ifndef OFS_NETLIST
                    dut.u_solver.flow_derot
`else
                    1'b0
`endif
                    );
  end

  // Chain fault codes, for the log and the expected code of a scenario
  int expected_fault_code = 0;
  int fault_code_seen [CAMERAS];
  int fault_code_errors = 0;
  int chain_faults [CAMERAS];
  int chain_faults_expected [CAMERAS];    // with the scenario's expected code
`ifndef OFS_NETLIST
  for (genvar k = 0; k < CAMERAS; k++) begin : g_fault_probe
    initial begin
      fault_code_seen[k] = 0;
      chain_faults[k] = 0;
      chain_faults_expected[k] = 0;
    end
    always @(posedge dut.clk_proc) if (dut.g_cam[k].u_chain.fault) begin
      $display("%t camera %0d chain fault code %0d", $realtime, k, dut.g_cam[k].u_chain.fault_code);
      if (fault_code_seen[k] == 0) fault_code_seen[k] = int'(dut.g_cam[k].u_chain.fault_code);
      chain_faults[k]++;
      if (int'(dut.g_cam[k].u_chain.fault_code) == expected_fault_code) chain_faults_expected[k]++;
    end
  end
`endif

  // PROBES: REFERENCE ROWS 0..7
  // Times at the frame-delay port from the last pixel of a frame: first word of the read pass
  // taken, rows 0..7 in the buffer and the next frame's first pixel. A late start counts a frame
  // whose rows were not all in the buffer at its first pixel.
  bit  delay_late = 0;                    // every frame's rows 0..7 are expected late
  real pass_first_max = -1.0;
  real rows_ready_max = -1.0;
  real port_gap_min = 1.0e12;
  real rows_slack_min = 1.0e12;
  int  rows_timed = 0;
  int  late_starts [CAMERAS];
  int  delay_starts [CAMERAS];
`ifndef OFS_NETLIST
  for (genvar k = 0; k < CAMERAS; k++) begin : g_rows_probe
    real eof_time, first_time, ready_time;
    bit  was_prefetched;
    initial begin
      late_starts[k] = 0;
      delay_starts[k] = 0;
      eof_time = -1.0;
    end
    always @(posedge dut.clk_proc) begin
      if (dut.g_cam[k].u_chain.u_delay.rst) begin
        eof_time = -1.0;
      end else begin
        if (dut.g_cam[k].u_chain.u_delay.pix_valid && dut.g_cam[k].u_chain.u_delay.pix_eof) begin
          eof_time = $realtime;
          first_time = -1.0;
          ready_time = -1.0;
        end
        if (dut.g_cam[k].u_chain.u_delay.pf_take && dut.g_cam[k].u_chain.u_delay.seeking && first_time < 0.0)
          first_time = $realtime;
        if (dut.g_cam[k].u_chain.u_delay.prefetched && !was_prefetched) ready_time = $realtime;
        if (dut.g_cam[k].u_chain.u_delay.prefetch_late) late_starts[k]++;
        if (dut.g_cam[k].u_chain.u_delay.start_now) begin
          delay_starts[k]++;
          if (eof_time > 0.0 && dut.g_cam[k].u_chain.u_delay.armed) begin
            if ($realtime - eof_time < port_gap_min) port_gap_min = $realtime - eof_time;
            if (first_time > 0.0 && first_time - eof_time > pass_first_max) pass_first_max = first_time - eof_time;
            if (ready_time > 0.0) begin
              rows_timed++;
              if (ready_time - eof_time > rows_ready_max) rows_ready_max = ready_time - eof_time;
              if ($realtime - ready_time < rows_slack_min) rows_slack_min = $realtime - ready_time;
            end
          end
        end
      end
      was_prefetched = dut.g_cam[k].u_chain.u_delay.prefetched;
    end
  end
`endif

  // Cameras leave the set tracker when their fault reaches the pins.
  for (genvar k = 0; k < CAMERAS; k++) begin : g_leave
    always @(camera_fault_time[k]) if (camera_fault_time[k] > 0.0) begin
      fault_seen_time[k] = camera_fault_time[k];
      if (camera_frame[k] >= 0 && camera_frame[k] < MAX_FRAMES && frame_fault_time[k][camera_frame[k]] <= 0.0)
        frame_fault_time[k][camera_frame[k]] = camera_fault_time[k];
      tracker_leave(k);
      if (rules_on && clocks_stop_time < 0.0 && camera_frame[k] >= 0 && camera_frame[k] < MAX_FRAMES &&
          camera_start(k, camera_frame[k]) > rules_from)
        rules_from = camera_start(k, camera_frame[k]);
    end
  end

  // HOST SERVICE
  int  sets_compared = 0;
  int  sets_read = 0;
  int  last_seq = -1;
  int  last_abs = -1;
  real fault_flag_time [CAMERAS];
  real back_time [CAMERAS];
  real irq_rise_time = 0.0;
  real irq_latency_max = -1.0e9;
  real read_end_latency_max = -1.0e9;
  bit  host_enabled = 0;
  bit  expect_refused = 0;
  bit  refused_seen = 0;
  int  health = 8'h3f;
  int  window_bytes;
  real first_set_time = -1.0;
  real last_set_time = -1.0;
  int  set_interrupts = 0;

  always @(posedge irq) irq_rise_time = $realtime;

  // Under spi_stress every transfer of the running testbench draws its SCK period (25 MHz to
  // 1 MHz) and a pause after each byte (none, or up to 2 us).
  int unsigned stress_state = 32'h1234_5678;
  real stress_periods [6] = '{40.0, 50.0, 100.0, 200.0, 400.0, 1000.0};

  function automatic int unsigned stress_next();
    stress_state = stress_state * 32'd1664525 + 32'd1013904223;
    return stress_state >> 8;
  endfunction

  always @(negedge spi_cs_n) if (spi_stress && host_enabled) begin
    u_spi.period_ns = stress_periods[stress_next() % 6];
    u_spi.byte_gap_ns = (stress_next() % 3 == 0) ? 0.0 : real'(stress_next() % 2000);
  end
  always @(irq) if ($test$plusargs("trace_irq")) $display("%t irq %b", $realtime, irq);

  task automatic spi_write(int address, int value);
    u_spi.write_byte(address, 8'(value));
  endtask

  task automatic spi_read(int address, output int value);
    logic [7:0] byte_value;
    u_spi.read_byte(address, byte_value);
    value = int'(byte_value);
  endtask

  task automatic compare_set(real irq_time);
    int register_seq, register_present;
    longint fall;
    u_spi.read(16'h0006, 2);
    register_seq = int'(u_spi.rx[0]);
    register_present = int'(u_spi.rx[1]);
    // Records reads run from 0x7FF0 and are moved down by 12 bytes after their own checks, so the
    // rest of the service sees SET_SEQ first as in 2.0.
    if (records_case) begin
      bit on_edge, closed;
      window_read(-1, fall, on_edge, closed);
`ifndef OFS_NETLIST
      if (reset_releases == service_releases) check_full_read(fall, on_edge, "");
`endif
      for (int b = 0; b < full_read_bytes() - 12; b++) u_spi.rx[b] = u_spi.rx[b + 12];
    end else if (derot_case) u_spi.read(16'h7ffc, 4 + window_bytes + confidence_bytes());
    else if (rules_on) u_spi.read(16'h7ffc, 4 + window_bytes + confidence_bytes() + CAMERAS * RULE_RECORD_BYTES);
    else u_spi.read_window(window_bytes);
    // A PROC_RESET event may have taken the bus between the transfers of this service.
    if (reset_releases != service_releases) begin
      $display("%t set read across a clk_proc reset not compared", $realtime);
      return;
    end
    check(register_seq == int'(u_spi.rx[0]) && register_present == int'(u_spi.rx[1]),
          $sformatf("SET_SEQ %0d and SET_PRESENT %02h registers match the window", register_seq, register_present), 0);
    begin
      int s, skipped;
      s = closed_set(int'(u_spi.rx[0]));
      skipped = 0;
      if (s >= 0 && last_abs >= 0)
        for (int i = 0; i < SETS; i++)
          if (set_closed[i] && set_abs[i] > last_abs && set_abs[i] < set_abs[s]) skipped++;
      if (last_seq >= 0)
        check(s >= 0 && skipped == 0, $sformatf("SET_SEQ %0d follows %0d, no reported set missed", u_spi.rx[0],
                                                last_seq), 0);
      if (s >= 0) last_abs = set_abs[s];
      if (first_set_time_any < 0.0) begin
        first_set_time_any = irq_time;
        check(u_spi.rx[1] != 8'h00, $sformatf("first SET_READY (set %0d, %.3f ms after the reset release) carries a camera (SET_PRESENT %02h)",
                                              u_spi.rx[0], (irq_time - release_time) / 1.0e6, u_spi.rx[1]));
      end
      if (first_set_time_all < 0.0 && u_spi.rx[1] == 8'h3f) first_set_time_all = irq_time;
    end
    last_seq = int'(u_spi.rx[0]);
    sets_read++;
    check_window(0, irq_time, 1, "");
    if (rules_on) rule_checks(irq_time);
    if (derot_case) write_read(0, "");
  endtask

  // SET RULES AT THE PINS
  // Checks of the frame-set rules that rest only on the pins and the camera models, not on the
  // testbench's copy of the rules. The service read runs on into the records, and each present
  // camera's frame is found by its START. Sets count from rules_from, the last restart, RUN rise,
  // fault or clock stop of the scenario.
  localparam int RULE_RECORD_BYTES = 16;
  bit  rules_on = 0;
  int  rules_spread_us = 0;             // frames of one set start within this, 0 unchecked
  int  rules_mask = 0;                  // cameras every set from rules_from holds
  real rules_from = 0.0;
  bit  rules_split = 0;                 // no set holds frames from both sides of rules_from
  real run_rise_time = -1.0;            // RUN set again after a clear
  real clocks_stop_time = -1.0;
  int  clocks_stop_posted = 0;          // cameras posted into the open set at the stop
  int  clocks_stop_sets = 0;            // sets read that hold them, closed in time
  int  rule_sets = 0;
  real host_restart_time [CAMERAS];
  int  host_restarts [CAMERAS];

  // Frame of camera k whose start is start_us after the reset release, -1 if none
  function automatic int frame_at(int k, int start_us);
    real start;
    for (int n = 0; n < MAX_FRAMES && n <= camera_frame[k]; n++) begin
      start = (camera_start(k, n) - release_time) / 1000.0;
      if (camera_start(k, n) > 0.0 && start > start_us - 4.0 && start < start_us + 4.0) return n;
    end
    return -1;
  endfunction

  task automatic rule_checks(real irq_time);
    int present, first, starts [CAMERAS], frame [CAMERAS];
    int earliest, latest, old_frames, new_frames;
    real last_line, line_time;
    bit ok;
    present = int'(u_spi.rx[1]);
    first = 4 + window_bytes + confidence_bytes();
    earliest = 32'h7fffffff;
    latest = -1;
    old_frames = 0;
    new_frames = 0;
    last_line = -1.0;
    ok = 1;
    for (int k = 0; k < CAMERAS; k++) begin
      frame[k] = -1;
      if (!((present >> k) & 1)) continue;
      starts[k] = {u_spi.rx[first + 16 * k + 3], u_spi.rx[first + 16 * k + 2], u_spi.rx[first + 16 * k + 1],
                   u_spi.rx[first + 16 * k]};
      frame[k] = frame_at(k, starts[k]);
      if (frame[k] < 0) begin
        ok = 0;
        continue;
      end
      if (starts[k] < earliest) earliest = starts[k];
      if (starts[k] > latest) latest = starts[k];
      // a frame cut by a fault ends with the fault
      line_time = final_line_time(k, frame[k]);
      if (frame_fault_time[k][frame[k]] > 0.0 && frame_fault_time[k][frame[k]] < line_time)
        line_time = frame_fault_time[k][frame[k]];
      if (line_time > last_line) last_line = line_time;
      if (camera_start(k, frame[k]) < rules_from) old_frames |= 1 << k;
      else new_frames |= 1 << k;
      check(frame_fault_time[k][frame[k]] <= 0.0 || frame_fault_time[k][frame[k]] > frame_post_time[k][frame[k]],
            $sformatf("set %0d camera %0d frame %0d (START %0d us) posted before any fault of the frame", u_spi.rx[0], k,
                      frame[k], starts[k]));
    end
    rule_sets++;
    check(ok, $sformatf("set %0d SET_PRESENT %02h: every present camera's record START is a frame start of that camera",
                        u_spi.rx[0], present));
    if (latest < 0) return;
    check(irq_time - last_line <= 300000.0,
          $sformatf("set %0d (SET_PRESENT %02h) interrupt %.1f us after the last present camera's final active line",
                    u_spi.rx[0], present, (irq_time - last_line) / 1000.0));
    if (rules_split) check(old_frames == 0 || new_frames == 0,
          $sformatf("set %0d holds no frames from both sides of %.1f us (before %02h, after %02h)", u_spi.rx[0],
                    rules_from / 1000.0, old_frames, new_frames));
    if (run_rise_time > 0.0 && irq_time > run_rise_time)
      check(old_frames == 0, $sformatf("set %0d closed after RUN rose holds no frame from before (cameras %02h)",
                                   u_spi.rx[0], old_frames));
    if (clocks_stop_time > 0.0 && irq_time >= clocks_stop_time && present == clocks_stop_posted &&
        irq_time - clocks_stop_time <= 300000.0)
      clocks_stop_sets++;

    // cameras started together after the event
    if (new_frames == 0 || rules_from <= 0.0) return;
    if (rules_spread_us > 0)
      check(latest - earliest <= rules_spread_us,
            $sformatf("set %0d frames started within %0d us of each other (%0d us, SET_PRESENT %02h)", u_spi.rx[0],
                      rules_spread_us, latest - earliest, present));
    check((present & rules_mask) == rules_mask,
          $sformatf("set %0d SET_PRESENT %02h holds cameras %02h", u_spi.rx[0], present, rules_mask));
  endtask

  // A camera that left is not joined again before a frame that started after its restart write
  function automatic void rule_health(int value);
    real left, restart;
    for (int k = 0; k < CAMERAS; k++) begin
      left = camera_fault_time[k] > host_restart_time[k] ? camera_fault_time[k] : host_restart_time[k];
      if (left <= 0.0 || !((value >> k) & 1)) continue;
      restart = camera_restart_time(k);
      check(restart > left && last_start(k) > restart,
            $sformatf("camera %0d joined (CAM_HEALTH %02h) only after a frame that follows its restart write (left at %.1f us, restart write %.1f us)",
                      k, value, left / 1000.0, restart / 1000.0));
    end
  endfunction

  function automatic real last_start(int k);
    if (camera_frame[k] < 0 || camera_frame[k] >= MAX_FRAMES) return -1.0;
    return camera_start(k, camera_frame[k]);
  endfunction

  // Closed set of the testbench's rules with sequence number seq, the latest one if several.
  function automatic int closed_set(int seq);
    int s;
    s = -1;
    for (int i = 0; i < SETS; i++)
      if (set_closed[i] && set_seq[i] == seq && (s < 0 || set_close_time[i] > set_close_time[s])) s = i;
    return s;
  endfunction

  // Expected byte i of the flow window (SET_SEQ first) for closed set s, -1 where either the flow
  // or 0x80 is right, -2 where the frame is beyond the model.
  function automatic int window_byte(int s, int i);
    int k, n, set;
    if (i == 0) return set_seq[s];
    if (i == 1) begin
      int mask;
      mask = 0;
      for (int j = 0; j < CAMERAS; j++) if (set_present[s][j]) mask |= 1 << j;
      return mask;
    end
    if (i < 4) return 0;
    k = (i - 4) / (2 * patches);
    if (k >= CAMERAS) return 0;
    if (!set_present[s][k]) return 8'h80;
    n = set_frame[s][k];
    if (n < 0 || n >= frames || n >= MAX_FRAMES) return -2;
    set = folder_of(k, n);
    case (frame_expectation[k][n])
      REF_VALID: return model_has[set][k][n] ? int'(expected_flow[set][k][n][(i - 4) % (2 * patches)]) : -2;
      REF_INVALID: return 8'h80;
      default: return -1;
    endcase
  endfunction

  // Checks the window bytes in u_spi.rx from index base (SET_SEQ) against the set rules and the
  // model. A read that is part of the interrupt service also times the set.
  task automatic check_window(int base, real irq_time, bit service_read, string label);
    int seq, present, s, expected_present, n, set, expectation;
    bit ok, as_valid, as_invalid, known;
    real last_line;
    seq = int'(u_spi.rx[base]);
    present = int'(u_spi.rx[base + 1]);
    s = closed_set(seq);
    if (s < 0 && seq == 0 && absent_latched) begin
      ok = present == 0;
      for (int i = 4; i < 4 + window_bytes; i++) if (u_spi.rx[base + i] != 8'h80) ok = 0;
      check(ok, $sformatf("%sno set closed since the reset, the absent bank read (SET_PRESENT %02h, flow 0x80)", label,
                          present));
      return;
    end
    if (s < 0) begin
      check(0, $sformatf("%sset %0d read over SPI was never closed by the testbench's set rules", label, seq));
      return;
    end
    expected_present = 0;
    for (int k = 0; k < CAMERAS; k++) if (set_present[s][k]) expected_present |= 1 << k;
    check(present == expected_present,
          $sformatf("%sset %0d present %02h, expected %02h (frames %0d %0d %0d %0d %0d %0d)", label, seq, present,
                    expected_present, set_frame[s][0], set_frame[s][1], set_frame[s][2], set_frame[s][3],
                    set_frame[s][4], set_frame[s][5]));
    if (derot_case)
      check((u_spi.rx[base + 2] & ~8'(present)) == 8'h00 && u_spi.rx[base + 3] == 8'h00,
            $sformatf("%sset %0d DEROTATED %02h within SET_PRESENT, byte 0x7fff reads 0", label, seq, u_spi.rx[base + 2]), 0);
    else
      check(u_spi.rx[base + 2] == 8'h00 && u_spi.rx[base + 3] == 8'h00,
            $sformatf("%sset %0d DEROTATED and byte 0x7fff read 0", label, seq), 0);

    // flow bytes per camera
    known = 1;
    last_line = -1.0;
    for (int k = 0; k < CAMERAS; k++) begin
      int first;
      first = base + 4 + k * 2 * patches;
      n = set_frame[s][k];
      ok = 1;
      if (!((present >> k) & 1)) begin
        for (int i = 0; i < 2 * patches; i++) if (u_spi.rx[first + i] != 8'h80) ok = 0;
        check(ok, $sformatf("%sset %0d camera %0d absent, bytes read 0x80", label, seq, k), 0);
        continue;
      end
      // frames beyond the model's still time the interrupt, since a recovered camera runs late
      if (n >= 0 && n < MAX_FRAMES && final_line_time(k, n) > last_line) last_line = final_line_time(k, n);
      if (n < 0 || n >= frames) begin
        known = 0;
        continue;
      end
      // derotated flow is left to the post-simulation check
      if (derot_case && ((u_spi.rx[base + 2] >> k) & 1)) continue;
      set = folder_of(k, n);
      expectation = frame_expectation[k][n];
      as_valid = model_has[set][k][n];
      as_invalid = 1;
      for (int i = 0; i < 2 * patches; i++) begin
        if (u_spi.rx[first + i] != expected_flow[set][k][n][i]) as_valid = 0;
        if (u_spi.rx[first + i] != 8'h80) as_invalid = 0;
      end
      case (expectation)
        REF_VALID: ok = as_valid;
        REF_INVALID: ok = as_invalid;
        default: ok = as_valid || as_invalid;
      endcase
      check(ok, $sformatf("%sset %0d camera %0d frame %0d flow (reference expected %0d)", label, seq, k, n, expectation));
      if (!ok) begin
        string read_text, model_text;
        read_text = "";
        model_text = "";
        for (int i = 0; i < 2 * patches && i < 24; i++) begin
          read_text = {read_text, $sformatf(" %02h", u_spi.rx[first + i])};
          model_text = {model_text, $sformatf(" %02h", expected_flow[set][k][n][i])};
        end
        $display("   read: %s", read_text);
        $display("   model:%s", model_text);
      end
    end
    if (!service_read) return;
    if (known) sets_compared++;

    // timing against the last camera's final active line; the read end only for a 25 MHz read
    if (last_line > 0.0) begin
      bit full_rate;
      full_rate = u_spi.period_ns == 40.0 && u_spi.byte_gap_ns == 0.0;
      if (irq_time - last_line > irq_latency_max) irq_latency_max = irq_time - last_line;
      if (full_rate && u_spi.end_time - last_line > read_end_latency_max) read_end_latency_max = u_spi.end_time - last_line;
      check(irq_time - last_line <= 300000.0 && (!full_rate || u_spi.end_time - last_line <= 1000000.0),
            $sformatf("set %0d interrupt %.1f us and read end %.1f us after the final active line%s", seq,
                      (irq_time - last_line) / 1000.0, (u_spi.end_time - last_line) / 1000.0,
                      full_rate ? "" : " (slow read, end not timed)"));
    end
  endtask

  int service_releases = 0;

  // CAM_HEALTH as read at every CAM_FAULT and CAM_BACK, from no camera joined at reset. Under
  // short blanking every loss is timed against the camera's latest fault at the pins.
  int  health_seen = 0;
  int  losses_seen [CAMERAS];
  int  joins_seen [CAMERAS];

  function automatic void note_health(int value, real irq_time);
    real flagged;
    for (int k = 0; k < CAMERAS; k++) begin
      if (((health_seen >> k) & 1) && !((value >> k) & 1)) begin
        losses_seen[k]++;
        if (short_blanking) begin
          flagged = irq_time > camera_fault_time[k] ? irq_time : $realtime;
          check(camera_fault_time[k] > 0.0 && flagged - camera_fault_time[k] <= 25000.0,
                $sformatf("camera %0d loss %0d flagged %.1f us after its fault (CAM_FAULT, CAM_HEALTH %02h)", k,
                          losses_seen[k], (flagged - camera_fault_time[k]) / 1000.0, value));
        end
      end
      if (!((health_seen >> k) & 1) && ((value >> k) & 1)) joins_seen[k]++;
    end
    health_seen = value;
    if (rules_on) rule_health(value);
  endfunction

  task automatic service(real irq_time);
    int status, value;
    service_releases = reset_releases;
    spi_read(16'h0004, status);
    if ($test$plusargs("trace_irq")) $display("%t IRQ_STATUS %02h, interrupt rose at %t", $realtime, status, irq_time);
    if (status == 0) return;
    spi_write(16'h0004, status);
    if (status & 8'h02) begin
      spi_read(16'h0008, value);
      note_health(value, irq_time);
      health = value;
      for (int k = 0; k < CAMERAS; k++)
        if (!((value >> k) & 1) && camera_enabled[k] && camera_fault_time[k] > 0.0 && fault_flag_time[k] < 0.0) begin
          fault_flag_time[k] = irq_time > camera_fault_time[k] ? irq_time : $realtime;
          check(fault_flag_time[k] - camera_fault_time[k] <= 25000.0,
                $sformatf("camera %0d flagged %.1f us after its fault (CAM_FAULT, CAM_HEALTH %02h)", k,
                          (fault_flag_time[k] - camera_fault_time[k]) / 1000.0, value));
        end
    end
    if (status & 8'h04) begin
      spi_read(16'h0008, value);
      note_health(value, irq_time);
      for (int k = 0; k < CAMERAS; k++)
        if (((value >> k) & 1) && !((health >> k) & 1)) begin
          back_time[k] = $realtime;
          $display("%t camera %0d back (CAM_BACK, CAM_HEALTH %02h)", $realtime, k, value);
        end
      health = value;
    end
    if (status & 8'h08) begin
      refused_seen = 1;
      check(expect_refused, "REFUSED raised only where expected");
    end
    if (status & 8'h20) check(delay_late, "MEM_ERROR raised only where expected");
    if (status & 8'hc0) imu_irq(status);
    if (status & 8'h01) begin
      if (first_set_time < 0.0) first_set_time = irq_time;
      last_set_time = irq_time;
      set_interrupts++;
      compare_set(irq_time);
    end
  endtask

  initial begin
    wait (host_enabled);
    forever begin
      real irq_time;
      if (irq === 1'b1) begin
        irq_time = irq_rise_time;
      end else begin
        wait (irq === 1'b1 || !host_enabled);
        irq_time = $realtime;
      end
      if (host_enabled) service(irq_time);
      else wait (host_enabled);
    end
  end

  // CONFIGURATION
  task automatic configure_camera(int k, bit after);
    int b, s;
    b = after ? new_black[k] : black[k];
    s = after ? new_shift[k] : shift[k];
    u_spi.tx[0] = 8'(b);
    u_spi.tx[1] = 8'(b >> 8);
    for (int i = 0; i < 5; i++) u_spi.tx[2 + i] = 8'(after ? new_cv[k][i] : cv[k][i]);
    for (int i = 0; i < 5; i++) u_spi.tx[7 + i] = 8'(after ? new_ch[k][i] : ch[k][i]);
    u_spi.tx[12] = 8'(s);
    u_spi.write(16'h0102 + 16'h40 * k, 13);
    if (!after) begin
      u_spi.tx[0] = 8'(origin_x[k]);
      u_spi.tx[1] = 8'(origin_x[k] >> 8);
      u_spi.tx[2] = 8'(origin_y[k]);
      u_spi.tx[3] = 8'(origin_y[k] >> 8);
      u_spi.write(16'h0110 + 16'h40 * k, 4);
      if (sensor_set[k]) configure_sensor(k);
      if (tables_set[k]) write_tables(k);
    end
    spi_write(16'h0100 + 16'h40 * k, 8'h01);
  endtask

  // Defect list and gain grid from the model's dumps, written with STOP set. A gain entry of 0
  // written after STOP is cleared must be refused, or the flow of the camera goes wrong.
  task automatic write_tables(int k);
    logic [19:0] defects [128];
    logic [15:0] gains [825];
    string name;
    int handle, count, status, value;
    name = $sformatf("%s/cam%0d.defects.hex", case_dir, k);
    handle = $fopen(name, "r");
    check(handle != 0, $sformatf("defect dump %s present", name));
    if (handle == 0) return;
    $fclose(handle);
    $readmemh(name, defects);
    name = $sformatf("%s/cam%0d.gains.hex", case_dir, k);
    handle = $fopen(name, "r");
    check(handle != 0, $sformatf("gain dump %s present", name));
    if (handle == 0) return;
    $fclose(handle);
    $readmemh(name, gains);

    spi_write(16'h0100 + 16'h40 * k, 8'h02);
    tracker_leave(k);
    count = 0;
    for (int n = 0; n < 128; n++) begin
      u_spi.tx[4 * n] = defects[n][7:0];
      u_spi.tx[4 * n + 1] = defects[n][15:8];
      u_spi.tx[4 * n + 2] = 8'(defects[n][19:16]);
      u_spi.tx[4 * n + 3] = 8'h00;
      if (defects[n] != 20'hfffff) count++;
    end
    u_spi.write(16'h1000 + 16'h200 * k, 512);
    for (int n = 0; n < 825; n++) begin
      u_spi.tx[2 * n] = gains[n][7:0];
      u_spi.tx[2 * n + 1] = gains[n][15:8];
    end
    u_spi.write(16'h2000 + 16'h800 * k, 1650);
    spi_write(16'h0100 + 16'h40 * k, 8'h00);
    blocked_until[k] = $realtime;
    $display("%t camera %0d: %0d defects and the gain grid (entry 0 %0d) written with STOP set", $realtime, k, count,
             gains[0]);

    spi_write(16'h0004, 8'h08);
    u_spi.tx[0] = 8'h00;
    u_spi.tx[1] = 8'h00;
    u_spi.write(16'h2000 + 16'h800 * k, 2);
    spi_read(16'h0101 + 16'h40 * k, status);
    spi_read(16'h0004, value);
    check((status & 8'h10) != 0 && (value & 8'h08) != 0,
          $sformatf("camera %0d gain write with STOP clear refused (CAM_STATUS %02h, IRQ_STATUS %02h)", k, status, value));
    spi_write(16'h0004, 8'h08);
    spi_read(16'h0101 + 16'h40 * k, status);
    check((status & 8'h10) == 0, $sformatf("camera %0d refused bit cleared with REFUSED (CAM_STATUS %02h)", k, status));
  endtask

  task automatic configure_sensor(int k);
    bit ok;
    u_spi.tx[0] = 8'(sensor_address[k]);
    u_spi.tx[1] = 8'(sensor_length[k]);
    u_spi.tx[2] = 8'(sensor_reset_us[k]);
    u_spi.tx[3] = 8'(sensor_reset_us[k] >> 8);
    u_spi.tx[4] = 8'(sensor_soft_reg[k]);
    u_spi.tx[5] = 8'(sensor_soft_reg[k] >> 8);
    u_spi.tx[6] = 8'(sensor_soft_value[k]);
    u_spi.tx[7] = 8'(sensor_soft_value[k] >> 8);
    u_spi.tx[8] = 8'(sensor_restart_reg[k]);
    u_spi.tx[9] = 8'(sensor_restart_reg[k] >> 8);
    u_spi.tx[10] = 8'(sensor_restart_value[k]);
    u_spi.tx[11] = 8'(sensor_restart_value[k] >> 8);
    u_spi.write(16'h0120 + 16'h40 * k, 12);
    for (int n = 0; n < sensor_length[k]; n++) begin
      u_spi.tx[4 * n] = script_reg(k, n)[7:0];
      u_spi.tx[4 * n + 1] = script_reg(k, n)[15:8];
      u_spi.tx[4 * n + 2] = script_value(k, n)[7:0];
      u_spi.tx[4 * n + 3] = script_value(k, n)[15:8];
    end
    if (sensor_length[k] > 0) u_spi.write(16'h6000 + 16'h100 * k, 4 * sensor_length[k]);
    if (sensor_wait_us[k] >= 0) begin
      u_spi.tx[0] = 8'(sensor_wait_us[k]);
      u_spi.tx[1] = 8'(sensor_wait_us[k] >> 8);
      u_spi.write(16'h012c + 16'h40 * k, 2);
    end
    u_spi.read(16'h0120 + 16'h40 * k, 14);
    ok = u_spi.rx[0] == 8'(sensor_address[k]) && u_spi.rx[1] == 8'(sensor_length[k]) &&
         {u_spi.rx[3], u_spi.rx[2]} == 16'(sensor_reset_us[k]) && {u_spi.rx[5], u_spi.rx[4]} == 16'(sensor_soft_reg[k]) &&
         (sensor_wait_us[k] < 0 || {u_spi.rx[13], u_spi.rx[12]} == 16'(sensor_wait_us[k])) &&
         {u_spi.rx[7], u_spi.rx[6]} == 16'(sensor_soft_value[k]) && {u_spi.rx[9], u_spi.rx[8]} == 16'(sensor_restart_reg[k]) &&
         {u_spi.rx[11], u_spi.rx[10]} == 16'(sensor_restart_value[k]);
    check(ok, $sformatf("camera %0d sensor registers read back (address %02h, %0d script writes, RESET_WAIT %0d us)", k,
                        sensor_address[k], sensor_length[k], {u_spi.rx[13], u_spi.rx[12]}));
  endtask

  task automatic configure();
    int value;
    spi_write(16'h0002, 8'h00);
    tracker_run_clear();
    u_spi.tx[0] = 8'(act_w);
    u_spi.tx[1] = 8'(act_w >> 8);
    u_spi.tx[2] = 8'(act_h);
    u_spi.tx[3] = 8'(act_h >> 8);
    u_spi.tx[4] = 8'(line_total);
    u_spi.tx[5] = 8'(line_total >> 8);
    u_spi.tx[6] = 8'(frame_lines);
    u_spi.tx[7] = 8'(frame_lines >> 8);
    u_spi.tx[8] = 8'(grid_cols);
    u_spi.tx[9] = 8'(grid_rows);
    u_spi.write(16'h0010, 10);
    spi_write(16'h000a, det_mant);
    spi_write(16'h000b, det_exp);
    spi_write(16'h0005, irq_mask);
    if (reset_value_checks) new_register_checks("at configuration");
    for (int k = 0; k < CAMERAS; k++) configure_camera(k, 0);
    write_camera_settings();
    for (int k = 0; k < CAMERAS; k++) begin
      u_spi.read(16'h0122 + 16'h40 * k, 12);
      reset_width_us[k] = {u_spi.rx[1], u_spi.rx[0]};
      reset_wait_us[k] = {u_spi.rx[11], u_spi.rx[10]};
    end
    u_spi.read(16'h0010, 10);
    check(u_spi.rx[0] == 8'(act_w) && u_spi.rx[1] == 8'(act_w >> 8) && u_spi.rx[2] == 8'(act_h) &&
          u_spi.rx[4] == 8'(line_total) && u_spi.rx[6] == 8'(frame_lines) && u_spi.rx[8] == 8'(grid_cols) &&
          u_spi.rx[9] == 8'(grid_rows), "geometry registers read back");
`ifndef OFS_NETLIST
    upgrade_shadow_reset();
    configure_imu();
    write_upgrade(0);
`endif
    spi_write(16'h0004, 8'hff);
    spi_write(16'h0002, 8'h01);
    tracker_run_set();
    proc_run_time = $realtime;
  endtask

  task automatic wait_memory_ready();
    int value;
    real start;
    start = $realtime;
    value = 0;
    while ((value & 3) != 3 && $realtime - start < 2.0e6) spi_read(16'h0020, value);
    check((value & 3) == 3, $sformatf("MEM_STATUS %02h shows both SDRAMs ready", value));
  endtask

  // Banks active at either SDRAM with no auto precharge under way, sdram1 in bits 7:4
  function automatic int rows_open();
    int open;
    open = 0;
    for (int b = 0; b < 4; b++) begin
      if (u_sdram0.bank_active[b] && !u_sdram0.bank_ap[b]) open |= 1 << b;
      if (u_sdram1.bank_active[b] && !u_sdram1.bank_ap[b]) open |= 1 << (b + 4);
    end
    return open;
  endfunction

  // EVENTS
  task automatic wait_camera(int k, int frame, int line);
    wait (camera_frame[k] > frame || (camera_frame[k] == frame && camera_line[k] >= line));
  endtask

  bit reconfigure_pending = 0;

  // Events run one after the other in script order, each from its trigger on. Processes forked
  // in a loop all saw the last loop index under Verilator, and a process per event slot made the
  // model ten times larger.

  task automatic run_event(int i);
    int k, value;
    k = event_camera[i];
    wait_camera(k, event_frame[i], event_line[i]);
    $display("%t event %s at camera %0d frame %0d line %0d", $realtime, event_kind[i], k, event_frame[i], event_line[i]);
    for (int j = 0; j < CAMERAS; j++)
      $display("   camera %0d in frame %0d line %0d", j, camera_frame[j], camera_line[j]);
    case (event_kind[i])
      "mem_reset": begin
        u_spi.wait_turn();
        u_spi.header(8'h02, 16'h0002);
        u_spi.shift(8'h41, u_spi.rx[0]);
        u_spi.deselect();
        mem_reset_time[mem_resets] = $realtime;
        mem_resets++;
        if (!dut.rst_mem) @(posedge dut.rst_mem);
        // a value of 1 asks for a row left open by the reset
        value = rows_open();
        if (event_value[i] != 0)
          check(value != 0, $sformatf("a row open at the clk_mem reset (sdram1 and sdram0 banks %b)", 8'(value)));
        @(negedge dut.rst_mem);
        // access in the first cycle after the reset ends
        u_spi.header(8'h03, 16'h0000);
        u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.shift(8'h00, u_spi.rx[1]);
        u_spi.shift(8'h00, u_spi.rx[2]);
        u_spi.deselect();
        u_spi.finish_turn();
        check(u_spi.rx[0] == 8'h5a && u_spi.rx[1] == 8'(VERSION) && u_spi.rx[2] == 8'h01,
              $sformatf("register read right after the clk_mem reset (ID %02h VERSION %02h CONTROL %02h)",
                        u_spi.rx[0], u_spi.rx[1], u_spi.rx[2]));
        wait_memory_ready();
      end
      "proc_reset", "proc_reset_odd": begin
        // The odd case writes one byte more, so the transfer carries an odd number of bytes.
        // The reset can come and go during the extra byte, so its release is counted, not awaited.
        int releases;
        u_spi.wait_turn();
        host_enabled = 0;
        releases = reset_releases;
        u_spi.header(8'h02, 16'h0002);
        u_spi.shift(8'h81, u_spi.rx[0]);
        if (event_kind[i] == "proc_reset_odd") u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.deselect();
        wait (dut.rst_proc === 1'b1 || reset_releases > releases);
        tracker_reset();
        last_seq = -1;
        last_abs = -1;
        wait (reset_releases > releases);
        u_spi.header(8'h03, 16'h0000);
        u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.shift(8'h00, u_spi.rx[1]);
        u_spi.shift(8'h00, u_spi.rx[2]);
        u_spi.deselect();
        u_spi.finish_turn();
        check(u_spi.rx[0] == 8'h5a && u_spi.rx[1] == 8'(VERSION) && u_spi.rx[2] == 8'(CONTROL_RESET),
              $sformatf("register read right after the clk_proc reset (ID %02h VERSION %02h CONTROL %02h)",
                        u_spi.rx[0], u_spi.rx[1], u_spi.rx[2]));
        u_spi.read(16'h0010, 2);
        check(u_spi.rx[0] == 8'h00 && u_spi.rx[1] == 8'h04, "ACT_W back to its reset value 1024");
        reconfigure_pending = 1;
      end
      "hold_read", "cs_pulse", "below_window": held_read(i);
`ifndef OFS_NETLIST
      "flash_update": flash_update(event_value[i]);
      "flash_golden": flash_golden();
`endif
      "upgrade", "imu_retry", "imu_expect", "imu_fault", "proc_reset_imu", "conf_held", "imu_off", "gyro_read":
        upgrade_event(i);
      "commit": begin
        configure_camera(k, 1);
        spi_read(16'h0101 + 16'h40 * k, value);
        fresh_frame[k] = camera_frame[k] + 1;
        check((value & 8'h08) != 0, $sformatf("camera %0d CAM_STATUS %02h shows the commit pending", k, value));
        wait (camera_frame[k] == fresh_frame[k]);
        #(20.0 * line_total * 20.0);
        spi_read(16'h0100 + 16'h40 * k, value);
        check((value & 8'h01) == 0, $sformatf("camera %0d COMMIT cleared once applied (CAM_CTRL %02h)", k, value));
      end
      "split_write": begin
        // first half in the last blanking line before the frame start, second half after it, no COMMIT
        for (int j = 0; j < 3; j++) u_spi.tx[j] = 8'(new_cv[k][j]);
        u_spi.write(16'h0104 + 16'h40 * k, 3);
        wait (camera_frame[k] == event_frame[i] + 1);
        for (int j = 3; j < 5; j++) u_spi.tx[j - 3] = 8'(new_cv[k][j]);
        for (int j = 0; j < 5; j++) u_spi.tx[2 + j] = 8'(new_ch[k][j]);
        u_spi.tx[7] = 8'(new_shift[k]);
        u_spi.write(16'h0107 + 16'h40 * k, 8);
        u_spi.tx[0] = 8'(new_black[k]);
        u_spi.tx[1] = 8'(new_black[k] >> 8);
        u_spi.write(16'h0102 + 16'h40 * k, 2);
        wait_camera(k, event_frame[i] + 2, 100);
        spi_write(16'h0100 + 16'h40 * k, 8'h01);
        fresh_frame[k] = camera_frame[k] + 1;
      end
      "restart_all": restart_all(event_value[i]);
      "origin_commit": begin
        origin_y[k] = event_value[i];
        u_spi.tx[0] = 8'(origin_y[k]);
        u_spi.tx[1] = 8'(origin_y[k] >> 8);
        u_spi.write(16'h0112 + 16'h40 * k, 2);
        spi_write(16'h0100 + 16'h40 * k, 8'h01);
        fresh_frame[k] = camera_frame[k] + 1;
        $display("%t camera %0d ORIGIN_Y %0d committed", $realtime, k, origin_y[k]);
      end
      "run_change": run_change(event_value[i] >> 4, event_value[i] & 15);
      "clocks_stop": begin
        clocks_stop_posted = 0;
        for (int j = 0; j < CAMERAS; j++) if (set_present[oldest % SETS][j]) clocks_stop_posted |= 1 << j;
        clocks_stop_time = $realtime;
        rules_from = $realtime;
        $display("%t every pixel clock stops for %0d us, cameras %02h posted into the open set", $realtime,
                 event_value[i], clocks_stop_posted);
        for (int j = 0; j < CAMERAS; j++) camera_stop_clock(j, 1000.0 * event_value[i]);
      end
      default: release21_event(i);
    endcase
    // A clk_proc reset of any kind is followed by the configuration, which is called from here
    // alone because every call site gets a copy of it.
    if (reconfigure_pending) begin
      reconfigure_pending = 0;
      configure();
      host_enabled = 1;
    end
  endtask

  // SET RULE EVENTS
  // One CAM_RESTART write of every camera. Each sensor holds its first frame back by its index
  // times spread_us, so the first frames arrive that far apart.
  task automatic restart_all(int spread_us);
    for (int k = 0; k < CAMERAS; k++) camera_restart_delay(k, 1000.0 * spread_us * k);
    spi_write(16'h0009, 8'h3f);
    rules_from = $realtime;
    rules_split = 1;
    for (int k = 0; k < CAMERAS; k++) begin
      host_restart_time[k] = $realtime;
      host_restarts[k]++;
      fault_seen_time[k] = $realtime;
      tracker_leave(k);
    end
    $display("%t CAM_RESTART of every camera, first frames %0d us apart", $realtime, spread_us);
  endtask

  task automatic camera_restart_delay(int k, real delay_ns);
    case (k)
      0: g_camera[0].u_camera.restart_delay_once_ns = delay_ns;
      1: g_camera[1].u_camera.restart_delay_once_ns = delay_ns;
      2: g_camera[2].u_camera.restart_delay_once_ns = delay_ns;
      3: g_camera[3].u_camera.restart_delay_once_ns = delay_ns;
      4: g_camera[4].u_camera.restart_delay_once_ns = delay_ns;
      default: g_camera[5].u_camera.restart_delay_once_ns = delay_ns;
    endcase
  endtask

  // RUN cleared, the grid changed with a commit of the same origins on every camera, and RUN set
  // again one and a half frame periods later. The model's frames end before the change.
  task automatic run_change(int cols, int rows);
    int value;
    spi_write(16'h0002, 8'h00);
    tracker_run_clear();
    $display("%t RUN cleared, grid %0d x %0d follows", $realtime, cols, rows);
    grid_cols = cols;
    grid_rows = rows;
    patches = grid_cols * grid_rows;
    window_bytes = 2 * CAMERAS * patches;
    u_spi.tx[0] = 8'(act_w);
    u_spi.tx[1] = 8'(act_w >> 8);
    u_spi.tx[2] = 8'(act_h);
    u_spi.tx[3] = 8'(act_h >> 8);
    u_spi.tx[4] = 8'(line_total);
    u_spi.tx[5] = 8'(line_total >> 8);
    u_spi.tx[6] = 8'(frame_lines);
    u_spi.tx[7] = 8'(frame_lines >> 8);
    u_spi.tx[8] = 8'(grid_cols);
    u_spi.tx[9] = 8'(grid_rows);
    u_spi.write(16'h0010, 10);
    for (int k = 0; k < CAMERAS; k++) begin
      u_spi.tx[0] = 8'(origin_x[k]);
      u_spi.tx[1] = 8'(origin_x[k] >> 8);
      u_spi.tx[2] = 8'(origin_y[k]);
      u_spi.tx[3] = 8'(origin_y[k] >> 8);
      u_spi.write(16'h0110 + 16'h40 * k, 4);
      spi_write(16'h0100 + 16'h40 * k, 8'h01);
    end
    u_spi.read(16'h0018, 2);
    check(u_spi.rx[0] == 8'(cols) && u_spi.rx[1] == 8'(rows), $sformatf("grid %0d x %0d written while RUN is 0", cols, rows));
    #(30.0 * line_total * frame_lines);
    spi_write(16'h0002, 8'h01);
    tracker_run_set();
    proc_run_time = $realtime;
    run_rise_time = $realtime;
    rules_from = $realtime;
    rules_split = 1;
    $display("%t RUN set", $realtime);
  endtask

  // FLASH UPDATE
  // Replays the command sequence of scripts/flash_update.py from the scenario folder. Cut 0 runs
  // it whole and compares the flash with the image. The cuts stop at the first line after the
  // N-th W line that follows a marker: cut 1 after the three writes of the first erase (marker
  // erase0), cut 2 half way through the W lines after marker program, cut 3 just before the last
  // PROGRAM command. After a cut the engine is left to finish its command, and address 0 must not
  // hold a valid preamble.
  localparam int FLASH_LINES = 4096;
  logic [7:0] contents [0:262143];
  string flash_line [FLASH_LINES];
  int    flash_count = 0;

  task automatic flash_load();
    int handle;
    string text;
    handle = $fopen({case_dir, "/flash_update.txt"}, "r");
    check(handle != 0, "flash command sequence present");
    if (handle == 0) return;
    flash_count = 0;
    while (!$feof(handle) && flash_count < FLASH_LINES) begin
      text = "";
      if ($fgets(text, handle) == 0) break;
      if (text.len() > 0 && text[text.len() - 1] == "\n") text = text.substr(0, text.len() - 2);
      if (text.len() > 0 && text[0] != "#") begin
        flash_line[flash_count] = text;
        flash_count++;
      end
    end
    $fclose(handle);
  endtask

  function automatic int flash_stop(int cut);
    int marker, writes, target, last_program;
    string label;
    if (cut == 0) return flash_count;
    label = cut == 1 ? "M erase0" : (cut == 2 ? "M program" : "M program0");
    marker = -1;
    for (int n = 0; n < flash_count && marker < 0; n++) if (flash_line[n] == label) marker = n;
    if (marker < 0) return -1;
    if (cut == 1) target = 3;
    else if (cut == 2) begin
      writes = 0;
      for (int n = marker + 1; n < flash_count && flash_line[n] != "M verify"; n++) if (flash_line[n][0] == "W") writes++;
      target = writes / 2;
    end else begin
      last_program = -1;
      for (int n = marker + 1; n < flash_count; n++) if (flash_line[n] == "W 7100 05") last_program = n;
      if (last_program < 0) return -1;
      target = 0;
      for (int n = marker + 1; n < last_program; n++) if (flash_line[n][0] == "W") target++;
    end
    writes = 0;
    for (int n = marker + 1; n < flash_count; n++)
      if (flash_line[n][0] == "W") begin
        writes++;
        if (writes == target) return n + 1;
      end
    return -1;
  endfunction

  // One line of the sequence; returns 0 on a failed compare.
  task automatic flash_step(string text, output bit ok);
    string kind, rest;
    int address, count, value, mask, code, offset, tries;
    ok = 1;
    kind = text.substr(0, 0);
    if (kind == "M") return;
    code = $sscanf(text.substr(2, text.len() - 1), "%h", address);
    rest = text.substr(7, text.len() - 1);
    if (kind == "W") begin
      count = 0;
      offset = 0;
      while (offset + 1 < rest.len()) begin
        code = $sscanf(rest.substr(offset, offset + 1), "%h", value);
        u_spi.tx[count] = 8'(value);
        count++;
        offset += 3;
      end
      u_spi.write(address, count);
    end else if (kind == "R") begin
      code = $sscanf(rest, "%d", count);
      u_spi.read(address, count);
      offset = 0;
      while (offset < rest.len() && rest[offset] != " ") offset++;
      for (int b = 0; b < count && offset + 2 < rest.len(); b++) begin
        code = $sscanf(rest.substr(offset + 1, offset + 2), "%h", value);
        if (u_spi.rx[b] != 8'(value)) ok = 0;
        offset += 3;
      end
    end else if (kind == "P") begin
      code = $sscanf(rest, "%h %h", mask, value);
      tries = 0;
      do begin
        u_spi.read(address, 1);
        tries++;
      end while ((u_spi.rx[0] & mask) != value && tries < 3000);
      if ((u_spi.rx[0] & mask) != value) ok = 0;
    end else begin
      ok = 0;
    end
  endtask

  function automatic bit flash_preamble_at_start();
    for (int a = 0; a < 1024; a++)
      if (u_flash.peek(a) == 8'hff && u_flash.peek(a + 1) == 8'hff && u_flash.peek(a + 2) == 8'hbd &&
          u_flash.peek(a + 3) == 8'hb3) return 1;
    return 0;
  endfunction

  task automatic flash_update(int cut);
    int stop, failed_line, mismatches, length, status;
    bit ok;
    real began;
    if (flash_count == 0) flash_load();
    stop = flash_stop(cut);
    check(stop >= 0, $sformatf("flash cut %0d found in the sequence of %0d lines", cut, flash_count));
    if (stop < 0) return;
    began = $realtime;
    failed_line = -1;
    for (int n = 0; n < stop; n++) begin
      flash_step(flash_line[n], ok);
      if ($test$plusargs("trace_flash") && flash_line[n][0] == "W") begin
        u_spi.read(16'h7101, 5);
        $display("%t flash FL_STATUS %02h FL_ADDR %02h %02h %02h FL_LEN %02h", $realtime, u_spi.rx[0], u_spi.rx[1],
                 u_spi.rx[2], u_spi.rx[3], u_spi.rx[4]);
      end
      if ($test$plusargs("trace_flash"))
        $display("%t flash line %0d %s: %s, read %02h %02h %02h", $realtime, n, ok ? "ok" : "mismatch",
                 flash_line[n].substr(0, flash_line[n].len() > 40 ? 39 : flash_line[n].len() - 1),
                 u_spi.rx[0], u_spi.rx[1], u_spi.rx[2]);
      if (!ok && failed_line < 0) failed_line = n;
      if (!ok) break;
    end
    check(failed_line < 0, $sformatf("flash update%s: %0d lines replayed in %.3f ms%s", cut == 0 ? "" :
                                     $sformatf(" cut %0d", cut), stop, ($realtime - began) / 1.0e6,
                                     failed_line < 0 ? "" : {", first mismatch at: ", flash_line[failed_line]}));
    do begin
      u_spi.read(16'h7101, 1);
    end while (u_spi.rx[0][0]);
    check(u_flash.errors == 0, $sformatf("flash model saw no protocol error (%0d)", u_flash.errors));
    if (cut == 0) begin
      // The simulator has no X, so the image length is counted from the lines of the file.
      begin
        int handle, value;
        length = 0;
        handle = $fopen({case_dir, "/flash_contents.hex"}, "r");
        while (handle != 0 && length < 262144 && $fscanf(handle, "%h", value) == 1) begin
          contents[length] = 8'(value);
          length++;
        end
        if (handle != 0) $fclose(handle);
      end
      mismatches = 0;
      for (int a = 0; a < length; a++) if (u_flash.peek(a) != contents[a]) mismatches++;
      check(length > 0 && mismatches == 0 && flash_preamble_at_start(),
            $sformatf("flash holds the %0d image bytes with %0d mismatches and a preamble at the start", length,
                      mismatches));
    end else begin
      check(!flash_preamble_at_start(), $sformatf("flash update cut %0d leaves no valid preamble in the first 1 KiB", cut));
    end
  endtask

  // An erase and a program into the golden region are refused and never reach the flash.
  task automatic flash_golden();
    int erases, programs, status;
    erases = u_flash.erases;
    programs = u_flash.programs;
    expect_refused = 1;
    spi_write(16'h7101, 8'h3e);
    u_spi.tx[0] = 8'h00;
    u_spi.tx[1] = 8'h00;
    u_spi.tx[2] = 8'h40;
    u_spi.write(16'h7102, 3);
    spi_write(16'h7100, 8'h04);
    #2000;
    spi_read(16'h7101, status);
    check((status & 8'h04) != 0 && (status & 8'h02) == 0,
          $sformatf("erase of the golden sector 0x400000 refused (FL_STATUS %02h)", status));
    spi_write(16'h7101, 8'h3e);
    u_spi.tx[0] = 8'h00;
    u_spi.tx[1] = 8'h01;
    u_spi.tx[2] = 8'h40;
    u_spi.tx[3] = 8'h00;
    u_spi.write(16'h7102, 4);
    spi_write(16'h7100, 8'h05);
    #2000;
    spi_read(16'h7101, status);
    check((status & 8'h04) != 0 && (status & 8'h02) == 0,
          $sformatf("program at 0x400100 refused (FL_STATUS %02h)", status));
    spi_write(16'h7101, 8'h3e);
    #200000;
    check(refused_seen, "golden refusals raised REFUSED");
    check(u_flash.erases == erases && u_flash.programs == programs && u_flash.peek(32'h400000) == 8'hff,
          $sformatf("nothing reached the flash (%0d erases, %0d programs)", u_flash.erases - erases,
                    u_flash.programs - programs));
    expect_refused = 0;
  endtask

  // HELD READS
  // A flow read that pauses after its first data bytes until the testbench's set rules close a
  // set, then runs to its end. Every byte must come from the bank latched at the first data byte.
  // cs_pulse follows it with CS_N high for event_value ns and a second read, which must latch the
  // set that closed meanwhile. below_window starts the read 12 bytes below the window, at SET_TIME,
  // CS_TIME, EXPOSED and three reserved bytes.
  // A read that latches before the first set since the reset gets the absent bank
  bit absent_latched = 0;

  function automatic int latched_byte(int s, int i);
    if (s >= 0) return window_byte(s, i);
    return i < 4 ? 0 : 8'h80;
  endfunction

  task automatic held_read(int i);
    int start, lead, held, closes, seq_before, first_seq, newest, s, s_next;
    real hold_start, saved_cs_high;
    bit differs, ok, on_edge;
    longint fall;
    logic [7:0] ignored;
    start = event_kind[i] == "below_window" ? 16'h7ff0 : 16'h7ffc;
    absent_latched = newest_abs < 0;
    lead = 16'h7ffc - start;
    held = event_kind[i] == "below_window" ? 1 : lead + 4 + patches;
    u_spi.wait_turn();
    closes = sets_closed;
    seq_before = newest_seq;
    u_spi.header(8'h03, start);
    fall = cs_fall_cycle;
    on_edge = cs_fall_on_edge;
    u_spi.shift(8'h00, ignored);
    for (int b = 0; b < held; b++) u_spi.shift(8'h00, u_spi.rx[b]);
    hold_start = $realtime;
    wait (sets_closed > closes || $realtime - hold_start > 3.0 * frame_lines * line_total * 20.0);
    check(sets_closed > closes, $sformatf("%s: a set closed while the read was held (%.1f us)", event_kind[i],
                                          ($realtime - hold_start) / 1000.0));
    #5000;
    for (int b = held; b < lead + 4 + window_bytes; b++) u_spi.shift(8'h00, u_spi.rx[b]);
    if (event_kind[i] == "cs_pulse") begin
      saved_cs_high = u_spi.cs_high_ns;
      u_spi.cs_high_ns = 0.0;
    end
    u_spi.deselect();
    if (lead > 0) begin
      check_cs_time({u_spi.rx[7], u_spi.rx[6], u_spi.rx[5], u_spi.rx[4]}, fall, on_edge, {event_kind[i], ": "});
      check((u_spi.rx[8] & ~u_spi.rx[lead + 1]) == 8'h00 && u_spi.rx[9] == 8'h00 && u_spi.rx[10] == 8'h00 &&
            u_spi.rx[11] == 8'h00,
            $sformatf("%s: EXPOSED %02h within SET_PRESENT %02h, 0x7ff9..0x7ffb read 0", event_kind[i], u_spi.rx[8],
                      u_spi.rx[lead + 1]));
    end
    first_seq = int'(u_spi.rx[lead]);
    check(first_seq == (seq_before & 8'hff),
          $sformatf("%s: read latched set %0d, the newest at its first data byte was %0d", event_kind[i], first_seq,
                    seq_before & 8'hff));
    check_window(lead, 0.0, 0, {event_kind[i], ": "});

    // The bytes after the pause must tell the latched set from the one that closed during it.
    s = closed_set(first_seq);
    s_next = absent_latched ? closed_set(newest_seq) : closed_set((first_seq + 1) & 8'hff);
    differs = 0;
    if ((s >= 0 || absent_latched) && s_next >= 0 && first_seq == (seq_before & 8'hff))
      for (int b = held; b < lead + 4 + window_bytes; b++)
        if (latched_byte(s, b - lead) >= 0 && window_byte(s_next, b - lead) >= 0 &&
            latched_byte(s, b - lead) != window_byte(s_next, b - lead)) differs = 1;
    absent_latched = 0;
    if (first_seq == (seq_before & 8'hff))
      check(differs, $sformatf("%s: sets %0d and %0d differ in the bytes read after the pause", event_kind[i], first_seq,
                               s_next >= 0 ? set_seq[s_next] : (first_seq + 1) & 8'hff));

    if (event_kind[i] == "cs_pulse") begin
      #(event_value[i]);
      newest = newest_seq;
      u_spi.header(8'h03, 16'h7ffc);
      u_spi.shift(8'h00, ignored);
      for (int b = 0; b < 4 + window_bytes; b++) u_spi.shift(8'h00, u_spi.rx[b]);
      u_spi.cs_high_ns = saved_cs_high;
      u_spi.deselect();
      check(int'(u_spi.rx[0]) == (newest & 8'hff),
            $sformatf("cs_pulse: read after CS_N high for %0d ns latched set %0d, newest %0d", event_value[i],
                      u_spi.rx[0], newest & 8'hff));
      check_window(0, 0.0, 0, "cs_pulse second read: ");
    end
    u_spi.finish_turn();
  endtask

  // SPI CHECKS
  task automatic spi_register_checks();
    int value;
    spi_write(16'h000a, 8'h37);
    spi_read(16'h000a, value);
    check(value == 8'h37, $sformatf("DET_MANT written and read back at 25 MHz, first SCK 20 ns after CS_N (%02h)", value));
    for (int bits = 0; bits < 8; bits++) begin
      u_spi.cut_write(16'h000a, 8'hc8, bits);
      spi_read(16'h000a, value);
      check(value == 8'h37, $sformatf("write cut after %0d bits of the data byte writes nothing (%02h)", bits, value));
    end
    u_spi.tx[0] = 8'h11;
    u_spi.tx[1] = 8'h22;
    u_spi.write(16'h000a, 1);
    u_spi.wait_turn();
    u_spi.header(8'h02, 16'h000a);
    u_spi.shift(8'h44, u_spi.rx[0]);
    u_spi.shift(8'h66, u_spi.rx[0], 4);
    u_spi.deselect();
    u_spi.finish_turn();
    spi_read(16'h000a, value);
    check(value == 8'h44, $sformatf("complete first byte written, cut second byte not (%02h)", value));
    spi_read(16'h000b, value);
    check(value == det_exp, $sformatf("byte after a cut write left alone (DET_EXP %02h)", value));
    u_spi.wait_turn();
    u_spi.header(8'h5a, 16'h000a);
    u_spi.shift(8'h00, u_spi.rx[0]);
    u_spi.shift(8'h00, u_spi.rx[1]);
    u_spi.deselect();
    u_spi.finish_turn();
    check(u_spi.rx[0] == 8'h00 && u_spi.rx[1] == 8'h00, "unknown command drives MISO 0");
    spi_write(16'h0000, 8'h00);
    spi_read(16'h0000, value);
    check(value == 8'h5a, "ID is read-only");
    spi_write(16'h000a, det_mant);
  endtask

  task automatic spi_refused_check();
    int value;
    #200000;
    expect_refused = 1;
    spi_write(16'h0010, 8'h80);
    spi_read(16'h0010, value);
    check(value == (act_w & 8'hff), $sformatf("ACT_W written while RUN = 1 keeps its value (%02h)", value));
    #20000;
    check(refused_seen, "ACT_W write while RUN = 1 raised REFUSED");
    expect_refused = 0;
  endtask

  // UPGRADE SCENARIO SETTINGS
  localparam int MAX_WRITES = 64;
  localparam int IMU_SCRIPT_ENTRIES = 32;
  bit    derot_case = 0;                    // flow and confidence reads go to reads.txt for the post-check
  int    imu_tick = 1400;                   // IMU_TICK as written, for the tick check
  int    upg_write_set [MAX_WRITES];        // 0: configuration, n: upgrade event with value n
  int    upg_write_addr [MAX_WRITES];
  int    upg_write_bytes [MAX_WRITES];
  longint upg_write_value [MAX_WRITES];
  int    upg_writes = 0;
  int    imu_reg_addr [MAX_WRITES];
  int    imu_reg_bytes [MAX_WRITES];
  int    imu_reg_value [MAX_WRITES];
  int    imu_regs = 0;
  int    imu_script_reg [IMU_SCRIPT_ENTRIES];
  int    imu_script_value [IMU_SCRIPT_ENTRIES];
  int    imu_script_wait [IMU_SCRIPT_ENTRIES];
  int    imu_script_entries = 0;
  bit    imu_restart = 0;                   // RETRY at the end of the configuration
  int    irq_mask = 8'h2f;
  int    expect_imu_faults = 0;             // IMU_FAULT interrupts at least
  int    expect_imu_backs = 0;              // IMU_BACK interrupts at least
  int    expect_accepted = 0;               // IMU samples accepted at least
  int    expect_cut_imu = 0;                // IMU transfers cut at least
  int    event_extra [MAX_EVENTS];
  int    imu_start_kind [4];
  int    imu_start_duration_us [4];
  int    imu_start_faults = 0;

  function automatic void read_upgrade_word(int handle, string word);
    case (word)
      "derot": derot_case = 1;
      "irq_mask": irq_mask = get_int(handle);
      "imu_model": begin
        int error_ppm, startup_us, soft_reset_us, id;
        error_ppm = get_int(handle);
        startup_us = get_int(handle);
        soft_reset_us = get_int(handle);
        id = get_int(handle);
`ifndef OFS_NETLIST
        u_imu.odr_error = error_ppm * 1.0e-6;
        u_imu.startup_ns = startup_us * 1000.0;
        u_imu.soft_reset_ns = soft_reset_us * 1000.0;
        u_imu.who_am_i = 8'(id);
`endif
      end
      "imu_point": begin
        int axis, time_us, rate_mdps, ramp;
        axis = get_int(handle);
        time_us = get_int(handle);
        rate_mdps = get_int(handle);
        ramp = get_int(handle);
`ifndef OFS_NETLIST
        u_imu.add_point(axis, time_us * 1000.0, rate_mdps / 1000.0, ramp != 0);
`endif
      end
      "imu_start_fault": begin
        imu_start_kind[imu_start_faults] = get_int(handle);
        imu_start_duration_us[imu_start_faults] = get_int(handle);
        imu_start_faults++;
      end
      "imu_reg": begin
        imu_reg_addr[imu_regs] = get_int(handle);
        imu_reg_bytes[imu_regs] = get_int(handle);
        imu_reg_value[imu_regs] = get_int(handle);
        if (imu_reg_addr[imu_regs] == 16'h0048) imu_tick = imu_reg_value[imu_regs] < 512 ? 512 : imu_reg_value[imu_regs];
        imu_regs++;
      end
      "imu_script": begin
        imu_script_reg[imu_script_entries] = get_int(handle);
        imu_script_value[imu_script_entries] = get_int(handle);
        imu_script_wait[imu_script_entries] = get_int(handle);
        imu_script_entries++;
      end
      "imu_restart": imu_restart = 1;
      "upg": begin
        upg_write_set[upg_writes] = get_int(handle);
        upg_write_addr[upg_writes] = get_int(handle);
        upg_write_bytes[upg_writes] = get_int(handle);
        upg_write_value[upg_writes] = get_int(handle);
        upg_writes++;
      end
      "expect_imu": begin
        expect_accepted = get_int(handle);
        expect_imu_faults = get_int(handle);
        expect_imu_backs = get_int(handle);
        expect_cut_imu = get_int(handle);
      end
      "imu_fault": begin
        event_kind[event_count] = word;
        event_camera[event_count] = get_int(handle);
        event_frame[event_count] = get_int(handle);
        event_line[event_count] = get_int(handle);
        event_value[event_count] = get_int(handle);
        event_extra[event_count] = get_int(handle);
        event_count++;
      end
      default: begin
        $display("FAIL scenario script: unknown keyword %s", word);
        $fatal(1);
      end
    endcase
  endfunction

  // Pending upgrade settings as written, 0x0060 to 0x008B, from their reset values on
  logic [7:0] upg_shadow [44];

  function automatic void upgrade_shadow_reset();
    logic [8:0] mounts [CAMERAS] = '{9'h035, 9'h174, 9'h131, 9'h070, 9'h085, 9'h1A5};
    for (int i = 0; i < 44; i++) upg_shadow[i] = 8'h00;
    upg_shadow[1] = 36;
    upg_shadow[2] = 40;
    upg_shadow[3] = 44;
    {upg_shadow[5], upg_shadow[4]} = 16'd512;
    {upg_shadow[8], upg_shadow[7], upg_shadow[6]} = 24'd16384;
    {upg_shadow[11], upg_shadow[10]} = 16'd1023;
    {upg_shadow[13], upg_shadow[12]} = 16'd767;
    {upg_shadow[15], upg_shadow[14]} = 16'd2675;
    for (int k = 0; k < CAMERAS; k++) {upg_shadow[33 + 2 * k], upg_shadow[32 + 2 * k]} = 16'(mounts[k]);
  endfunction

`ifndef OFS_NETLIST
  // The active copy after a commit must equal the pending registers as written.
  function automatic bit active_matches_pending();
    logic [53:0] mount;
    for (int k = 0; k < CAMERAS; k++) mount[9 * k +: 9] = {upg_shadow[33 + 2 * k][0], upg_shadow[32 + 2 * k]};
    return dut.upg_derot_en == upg_shadow[0][0] &&
           dut.upg_conf_t == {upg_shadow[3][5:0], upg_shadow[2][5:0], upg_shadow[1][5:0]} &&
           dut.upg_focal == {upg_shadow[5][2:0], upg_shadow[4]} &&
           dut.upg_focal_recip == {upg_shadow[8][0], upg_shadow[7], upg_shadow[6]} &&
           dut.upg_cx2 == {upg_shadow[11][3:0], upg_shadow[10]} && dut.upg_cy2 == {upg_shadow[13][3:0], upg_shadow[12]} &&
           dut.upg_shutter == {upg_shadow[15], upg_shadow[14]} &&
           dut.upg_bias == {upg_shadow[21], upg_shadow[20], upg_shadow[19], upg_shadow[18], upg_shadow[17], upg_shadow[16]} &&
           dut.upg_mount == mount;
  endfunction
`endif

  // Upgrade settings of set n, then UPGRADE_COMMIT, which must be taken within a frame.
  task automatic write_upgrade(int set);
    int value, count;
    real began;
    count = 0;
    for (int i = 0; i < upg_writes; i++)
      if (upg_write_set[i] == set) begin
        for (int b = 0; b < upg_write_bytes[i]; b++) begin
          u_spi.tx[b] = 8'(upg_write_value[i] >> (8 * b));
          if (upg_write_addr[i] - 16'h0060 + b < 44) upg_shadow[upg_write_addr[i] - 16'h0060 + b] = u_spi.tx[b];
        end
        u_spi.write(upg_write_addr[i], upg_write_bytes[i]);
        count++;
      end
    if (count == 0) return;
    for (int i = 0; i < upg_writes; i++)
      if (upg_write_set[i] == set && upg_write_addr[i] != 16'h0060) begin
        longint read_value;
        u_spi.read(upg_write_addr[i], upg_write_bytes[i]);
        read_value = 0;
        for (int b = 0; b < upg_write_bytes[i]; b++) read_value |= longint'(u_spi.rx[b]) << (8 * b);
        check(read_value == upg_write_value[i], $sformatf("upgrade setting %04h reads back %0d (written %0d)",
                                                          upg_write_addr[i], read_value, upg_write_value[i]), 0);
      end
    spi_read(16'h0060, value);
    check(value == 32'(upg_shadow[0] & 8'h01), $sformatf("DEROT_CTRL reads %02h before the commit", value), 0);
    spi_write(16'h0060, (value & 8'h01) | 8'h80);
    began = $realtime;
    do spi_read(16'h0060, value);
    while ((value & 8'h80) != 0 && $realtime - began < 2.0e6);
    check((value & 8'h80) == 0, $sformatf("upgrade set %0d: %0d writes, UPGRADE_COMMIT taken after %.1f us (DEROT_CTRL %02h)",
                                          set, count, ($realtime - began) / 1000.0, value));
`ifndef OFS_NETLIST
    check(active_matches_pending(), $sformatf("upgrade set %0d: active settings equal the pending registers after the commit",
                                              set));
`endif
  endtask

  // IMU registers and script, then RETRY so that the reader starts over with them.
  task automatic configure_imu();
    int value;
    for (int i = 0; i < imu_regs; i++) begin
      for (int b = 0; b < imu_reg_bytes[i]; b++) u_spi.tx[b] = 8'(imu_reg_value[i] >> (8 * b));
      u_spi.write(imu_reg_addr[i], imu_reg_bytes[i]);
`ifndef OFS_NETLIST
      if (imu_reg_addr[i] == 16'h0048) tick_locked = 0;
`endif
    end
    for (int n = 0; n < imu_script_entries; n++) begin
      u_spi.tx[4 * n] = 8'(imu_script_reg[n]);
      u_spi.tx[4 * n + 1] = 8'(imu_script_value[n]);
      u_spi.tx[4 * n + 2] = 8'(imu_script_wait[n]);
      u_spi.tx[4 * n + 3] = 8'(imu_script_wait[n] >> 8);
    end
    if (imu_script_entries > 0) begin
      u_spi.write(16'h6600, 4 * imu_script_entries);
      if (imu_script_time > 1.0e29) imu_script_time = $realtime;
    end
    if (imu_restart) begin
      spi_write(16'h0040, 8'h03);
      spi_read(16'h0040, value);
      check(value == 8'h01, $sformatf("IMU_CTRL reads %02h after RETRY (RETRY reads 0)", value));
    end
  endtask

  // IMU SCRIPT RECORD
  // Every run of writes the IMU model saw is a prefix of the script in the store when it began
  // (the default script until the testbench first writes its own, which a clk_proc reset keeps), in order, each write at least
  // its predecessor's wait after it, and the first burst after a whole run comes after the last wait.
  localparam int DEFAULT_IMU_SCRIPT [5][3] = '{'{8'h11, 8'h01, 1000}, '{8'h4F, 8'h03, 0}, '{8'h14, 8'h03, 0},
                                               '{8'h65, 8'h08, 0}, '{8'h4E, 8'h0C, 45000}};
  real imu_script_time = 1.0e30;

  function automatic void script_entry(bit own, int n, output int register, output int value, output int wait_us);
    register = own ? imu_script_reg[n] & 8'h7f : DEFAULT_IMU_SCRIPT[n][0];
    value = own ? imu_script_value[n] : DEFAULT_IMU_SCRIPT[n][1];
    wait_us = own ? imu_script_wait[n] : DEFAULT_IMU_SCRIPT[n][2];
  endfunction

`ifndef OFS_NETLIST
  task automatic imu_script_checks();
    int w, n, runs, whole, errors, length, register, value, wait_us, previous_wait, last_wait;
    bit own;
    real began, last_time;
    w = 0;
    runs = 0;
    whole = 0;
    errors = 0;
    while (w < u_imu.writes && w < u_imu.MAX_RECORDS) begin
      began = u_imu.write_time[w];
      own = began > imu_script_time;
      length = own ? imu_script_entries : 5;
      n = 0;
      previous_wait = 0;
      while (w < u_imu.writes && w < u_imu.MAX_RECORDS && n < length) begin
        script_entry(own, n, register, value, wait_us);
        if (u_imu.write_reg[w] != 7'(register) || u_imu.write_value[w] != 8'(value)) break;
        if (n > 0 && u_imu.write_time[w] - u_imu.write_time[w - 1] < previous_wait * 1000.0) begin
          errors++;
          $display("%t FAIL IMU script entry %0d written %.1f us after entry %0d, wait %0d us", u_imu.write_time[w], n,
                   (u_imu.write_time[w] - u_imu.write_time[w - 1]) / 1000.0, n - 1, previous_wait);
        end
        previous_wait = wait_us;
        last_time = u_imu.write_time[w];
        w++;
        n++;
      end
      if (n == 0) begin
        errors++;
        $display("%t FAIL IMU write %02h = %02h outside a script run", u_imu.write_time[w], u_imu.write_reg[w],
                 u_imu.write_value[w]);
        w++;
        continue;
      end
      runs++;
      if (n == length) begin
        whole++;
        for (int b = 0; b < u_imu.bursts && b < u_imu.MAX_RECORDS; b++)
          if (u_imu.burst_time[b] > last_time) begin
            if (u_imu.burst_time[b] - last_time < previous_wait * 1000.0) begin
              errors++;
              $display("%t FAIL first IMU burst %.1f us after the last script write, wait %0d us", u_imu.burst_time[b],
                       (u_imu.burst_time[b] - last_time) / 1000.0, previous_wait);
            end
            break;
          end
      end
    end
    check(errors == 0, $sformatf("IMU script: %0d runs (%0d whole) in order with their waits", runs, whole));
  endtask
`endif

  // IMU SERVICE RECORD
  int  imu_fault_irqs = 0;
  int  imu_back_irqs = 0;
  real imu_fault_irq_time = -1.0;
  real imu_back_irq_time = -1.0;

  task automatic imu_irq(int status);
    int value;
    spi_read(16'h0041, value);
    if (status & 8'h40) begin
      imu_fault_irqs++;
      imu_fault_irq_time = $realtime;
    end
    if (status & 8'h80) begin
      imu_back_irqs++;
      imu_back_irq_time = $realtime;
    end
    $display("%t IMU interrupt%s%s, IMU_STATUS %02h", $realtime, (status & 8'h40) ? " IMU_FAULT" : "",
             (status & 8'h80) ? " IMU_BACK" : "", value);
  endtask

  // UPGRADE EVENTS
  task automatic upgrade_event(int i);
    int value, cuts, releases;
    case (event_kind[i])
      "upgrade": write_upgrade(event_value[i]);
      "imu_retry": begin
        spi_write(16'h0040, 8'h03);
        spi_read(16'h0041, value);
        check((value & 8'h20) != 0, $sformatf("IMU_STATUS %02h shows STARTING right after RETRY", value));
      end
      "imu_expect": begin
        spi_read(16'h0041, value);
        check(value == event_value[i], $sformatf("IMU_STATUS %02h, expected %02h", value, event_value[i]));
      end
`ifndef OFS_NETLIST
      "imu_fault": u_imu.start_fault(event_value[i], event_extra[i] < 0 ? -1.0 : event_extra[i] * 1000.0);
      "proc_reset_imu": begin
        // PROC_RESET lands about 1.3 us into a 9-byte burst of 8 us.
        u_spi.wait_turn();
        host_enabled = 0;
        wait (imu_cs_n === 1'b1);
        wait (imu_cs_n === 1'b0);
        cuts = u_imu.cut_transfers;
        releases = reset_releases;
        u_spi.header(8'h02, 16'h0002);
        u_spi.shift(8'h81, u_spi.rx[0]);
        u_spi.deselect();
        wait (dut.rst_proc === 1'b1 || reset_releases > releases);
        repeat (2) @(posedge dut.clk_proc);
        check(imu_cs_n === 1'b1, "IMU CS_N high two cycles into the clk_proc reset");
        tracker_reset();
        last_seq = -1;
        last_abs = -1;
        wait (reset_releases > releases);
        // access in the first cycle after the reset ends
        u_spi.header(8'h03, 16'h0040);
        u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.shift(8'h00, u_spi.rx[0]);
        u_spi.shift(8'h00, u_spi.rx[1]);
        u_spi.deselect();
        u_spi.finish_turn();
        check(u_spi.rx[0] == 8'h01 && (u_spi.rx[1] & 8'h3f) == 8'h20,
              $sformatf("IMU_CTRL %02h and IMU_STATUS %02h right after the clk_proc reset (EN, STARTING)", u_spi.rx[0],
                        u_spi.rx[1]));
        check(u_imu.cut_transfers > cuts, $sformatf("the IMU transfer was cut by the reset (%0d cut transfers)",
                                                    u_imu.cut_transfers));
        check(dut.imu_ticks == 16'd0 || dut.imu_ticks == 16'd1,
              $sformatf("tick count %0d right after the reset release", dut.imu_ticks));
        u_spi.read(16'h0000, 2);
        check(u_spi.rx[0] == 8'h5a && u_spi.rx[1] == 8'(VERSION), "ID and VERSION after the reset");
        reconfigure_pending = 1;
      end
      "conf_held": conf_held_read();
      "imu_off": begin
        // EN = 0 stops the reader with its pins idle; EN = 1 starts it again at ID
        spi_write(16'h0040, 8'h00);
        #2000;
        spi_read(16'h0041, value);
        check(value == 0 && imu_cs_n === 1'b1 && imu_sck === 1'b0 && imu_mosi === 1'b0 && !dut.imu_ok,
              $sformatf("IMU_CTRL EN = 0: IMU_STATUS %02h, pins idle, imu_ok low", value));
        cuts = u_imu.transfers;
        #(event_value[i] * 1000.0);
        check(u_imu.transfers == cuts, $sformatf("no IMU transfer in %0d us with EN = 0", event_value[i]));
        spi_write(16'h0040, 8'h01);
        spi_read(16'h0041, value);
        check((value & 8'h20) != 0, $sformatf("IMU_STATUS %02h shows STARTING after EN = 1", value));
      end
      "gyro_read": begin
        // Reading 0x0050 captures all six bytes; later single reads return the captured values.
        logic [47:0] before_read, captured, later;
        u_spi.wait_turn();
        before_read = dut.imu_rate;
        u_spi.header(8'h03, 16'h0050);
        u_spi.shift(8'h00, u_spi.rx[0]);
        for (int b = 0; b < 6; b++) u_spi.shift(8'h00, u_spi.rx[b]);
        u_spi.deselect();
        u_spi.finish_turn();
        captured = {u_spi.rx[5], u_spi.rx[4], u_spi.rx[3], u_spi.rx[2], u_spi.rx[1], u_spi.rx[0]};
        check(captured == before_read || captured == dut.imu_rate,
              $sformatf("GYRO_X..Z read %0d %0d %0d, held rates %0d %0d %0d", signed16(captured[15:0]),
                        signed16(captured[31:16]), signed16(captured[47:32]), signed16(dut.imu_rate[15:0]),
                        signed16(dut.imu_rate[31:16]), signed16(dut.imu_rate[47:32])));
        wait (dut.imu_rate != captured || $realtime > start_time + timeout_ms * 1.0e6);
        for (int b = 1; b < 6; b++) begin
          spi_read(16'h0050 + b, value);
          later[8 * b +: 8] = 8'(value);
        end
        later[7:0] = captured[7:0];
        check(later == captured && dut.imu_rate != captured,
              "GYRO bytes 0x0051..0x0055 read after the held rates changed keep the captured values");
      end
`endif
      default: ;
    endcase
  endtask

  // EVENT LOG
  // Lines of a cycle are written one cycle late, because a commit and an origin change show
  // their new values in the cycle after the strobe.
  int     events_file = 0;
  int     event_segment = 0;
  longint proc_cycle = 0;
  bit     log_started = 0;
  bit     previous_acc, previous_commit, previous_imu_ok, previous_close;
  logic [7:0]  previous_seq;
  logic [59:0] previous_clip, logged_clip;
  logic [5:0]  previous_xfer, previous_leave;
  logic [47:0] previous_rate;
  logic [5:0]  previous_applied, previous_sof, previous_chain_reset, logged_chain_reset;
  logic        logged_imu_ok;
  int     previous_frame [CAMERAS];

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

`ifndef OFS_NETLIST
  function automatic string commit_line();
    string text;
    text = $sformatf("commit %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", dut.upg_derot_en, dut.upg_conf_t[5:0],
                     dut.upg_conf_t[11:6], dut.upg_conf_t[17:12], dut.upg_focal, dut.upg_focal_recip, dut.upg_cx2,
                     dut.upg_cy2, dut.upg_shutter, signed16(dut.upg_bias[15:0]), signed16(dut.upg_bias[31:16]),
                     signed16(dut.upg_bias[47:32]));
    for (int k = 0; k < CAMERAS; k++) text = {text, $sformatf(" %0d", 9'(dut.upg_mount >> (9 * k)))};
    return text;
  endfunction

  function automatic void open_segment();
    string name;
    if (events_file != 0) $fclose(events_file);
    name = event_segment == 0 ? {case_dir, "/events.txt"} : $sformatf("%s/events_%0d.txt", case_dir, event_segment);
    events_file = $fopen(name, "w");
    if (events_file == 0) begin
      $display("FAIL cannot write %s", name);
      $fatal(1);
    end
    $fdisplay(events_file, "%0d %s", event_segment == 0 ? 0 : proc_cycle, commit_line());
    for (int k = 0; k < CAMERAS; k++)
      $fdisplay(events_file, "%0d origin %0d %0d %0d", event_segment == 0 ? 0 : proc_cycle, k,
                10'(dut.origin_x >> (10 * k)), 10'(dut.origin_y >> (10 * k)));
    for (int k = 0; k < CAMERAS; k++)
      $fdisplay(events_file, "%0d break %0d %0d", event_segment == 0 ? 0 : proc_cycle, k, dut.chain_reset[k]);
    $fdisplay(events_file, "%0d imuok %0d", event_segment == 0 ? 0 : proc_cycle, dut.imu_ok);
    for (int k = 0; k < CAMERAS; k++)
      $fdisplay(events_file, "%0d clip %0d %0d", event_segment == 0 ? 0 : proc_cycle, k, 10'(dut.clip_level >> (10 * k)));
    $fdisplay(events_file, "%0d release", proc_cycle);
    release_cycle = proc_cycle;
    logged_chain_reset = dut.chain_reset;
    logged_imu_ok = dut.imu_ok;
    logged_clip = dut.clip_level;
  endfunction

  // A clk_proc reset clears the reader and the solver without an event of the log, so every
  // stretch between resets gets a file of its own (events.txt, then events_1.txt and on).
  bit reset_seen = 0;

  always @(posedge dut.clk_proc) begin
    if (dut.rst_proc === 1'b1) reset_seen = 1;
    if (dut.rst_proc !== 1'b0) begin
      if (log_started && events_file != 0) begin
        $fclose(events_file);
        events_file = 0;
        event_segment++;
      end
      log_started = 0;
    end else if (!log_started) begin
      if (case_dir != "" && reset_seen) begin
        open_segment();
        log_started = 1;
        previous_acc = 0;
        previous_commit = 0;
        previous_applied = 0;
        previous_sof = 0;
        previous_xfer = 0;
        previous_leave = 0;
        previous_close = 0;
      end
    end else begin
      longint cycle;
      cycle = proc_cycle - 1;
      if (previous_acc)
        $fdisplay(events_file, "%0d acc %0d %0d %0d", cycle, signed16(previous_rate[15:0]), signed16(previous_rate[31:16]),
                  signed16(previous_rate[47:32]));
      if (previous_commit) $fdisplay(events_file, "%0d %s", cycle, commit_line());
      for (int k = 0; k < CAMERAS; k++)
        if (previous_applied[k])
          $fdisplay(events_file, "%0d origin %0d %0d %0d", cycle, k, 10'(dut.origin_x >> (10 * k)),
                    10'(dut.origin_y >> (10 * k)));
      for (int k = 0; k < CAMERAS; k++)
        if (previous_chain_reset[k] != logged_chain_reset[k]) begin
          $fdisplay(events_file, "%0d break %0d %0d", cycle, k, previous_chain_reset[k]);
          logged_chain_reset[k] = previous_chain_reset[k];
        end
      if (previous_imu_ok != logged_imu_ok) begin
        $fdisplay(events_file, "%0d imuok %0d", cycle, previous_imu_ok);
        logged_imu_ok = previous_imu_ok;
      end
      for (int k = 0; k < CAMERAS; k++)
        if (previous_sof[k]) $fdisplay(events_file, "%0d sof %0d %0d", cycle, k, previous_frame[k]);
      for (int k = 0; k < CAMERAS; k++) begin
        if (previous_clip[10 * k +: 10] != logged_clip[10 * k +: 10]) begin
          $fdisplay(events_file, "%0d clip %0d %0d", cycle, k, previous_clip[10 * k +: 10]);
          logged_clip[10 * k +: 10] = previous_clip[10 * k +: 10];
        end
        if (previous_xfer[k]) $fdisplay(events_file, "%0d xfer %0d", cycle, k);
        if (previous_leave[k]) $fdisplay(events_file, "%0d leave %0d", cycle, k);
      end
      if (previous_close) $fdisplay(events_file, "%0d close %0d", cycle, previous_seq);
    end
    previous_acc = dut.imu_acc;
    previous_rate = dut.imu_rate;
    previous_commit = dut.upg_commit;
    previous_applied = dut.commit_applied;
    previous_chain_reset = dut.chain_reset;
    previous_imu_ok = dut.imu_ok;
    previous_sof = dut.cam_sof;
    previous_clip = dut.clip_level;
    previous_xfer = dut.xfer_end;
    previous_leave = dut.cam_leave;
    previous_close = `OFS_SET_READY;
    previous_seq = `OFS_SET_SEQ;
    for (int k = 0; k < CAMERAS; k++) previous_frame[k] = camera_default_mode(k) ? -1 : camera_frame[k];
    // a CS_N fall in this time step belongs to the cycle that begins at this edge
    if (cs_fall_time == $realtime) begin
      cs_fall_cycle = proc_cycle + 1;
      cs_fall_on_edge = 1;
    end
    proc_edge_time = $realtime;
    proc_cycle++;
  end

  // IMU ASSERTIONS
  // imu_hold at most 400 cycles, ticks due every max(IMU_TICK, 512) cycles and each applied in
  // the first cycle without hold, so never two due at once. The prescaler phase is taken from the
  // first tick applied after a cycle without hold. The host registers imu_hold, so its hold
  // covers a frame start and the cycle after a frame start or imu_hold, and ends one cycle after
  // imu_hold falls. The checks use that effective hold.
  int  hold_run = 0;
  int  hold_longest = 0;
  int  hold_errors = 0;
  int  tick_errors = 0;
  bit  tick_locked = 0;
  longint tick_next = 0;
  int  ticks_due = 0;
  longint ticks_applied = 0;
  bit  hold_before = 1;
  bit  hold_inputs_before = 0;
  int  overflow_errors = 0;

  function automatic void tick_error(string text);
    tick_errors++;
    if (tick_errors <= 5) $display("%t FAIL tick check: %s", $realtime, text);
  endfunction

  always @(posedge dut.clk_proc) begin
    bit hold_now;
    hold_now = hold_inputs_before | (|dut.cam_sof);
    if (dut.rst_proc) begin
      hold_run = 0;
      tick_locked = 0;
      hold_before = 1;
    end else begin
      if (dut.imu_hold) begin
        hold_run++;
        if (hold_run > hold_longest) hold_longest = hold_run;
        if (hold_run == 401) begin
          hold_errors++;
          $display("%t FAIL imu_hold high for more than 400 cycles", $realtime);
        end
      end else hold_run = 0;
      if (dut.imu_acc) ticks_applied++;
      if (!tick_locked) begin
        if (dut.imu_acc && !hold_before) begin
          tick_locked = 1;
          tick_next = proc_cycle + imu_tick;
          ticks_due = 0;
        end
      end else begin
        if (proc_cycle == tick_next) begin
          ticks_due++;
          tick_next += imu_tick;
          if (ticks_due > 1) tick_error($sformatf("two ticks due and unapplied at cycle %0d", proc_cycle));
        end
        if (dut.imu_acc) begin
          if (ticks_due == 0) tick_error($sformatf("tick applied at cycle %0d with none due", proc_cycle));
          else ticks_due--;
          if (hold_now || dut.imu_hold) tick_error($sformatf("tick applied at cycle %0d during hold", proc_cycle));
        end else if (ticks_due > 0 && !hold_now) begin
          tick_error($sformatf("due tick not applied at cycle %0d without hold", proc_cycle));
          ticks_due = 0;
        end
      end
      hold_before = hold_now;
    end
    hold_inputs_before = dut.imu_hold | (|dut.cam_sof);
  end

  for (genvar k = 0; k < CAMERAS; k++) begin : g_overflow_probe
    always @(posedge dut.clk_proc) if (dut.g_cam[k].u_chain.sums_overflow) begin
      overflow_errors++;
      if (overflow_errors <= 3) $display("%t FAIL camera %0d patch queue overflow", $realtime, k);
    end
  end

  // Every burst the IMU model serves is taken by the reader (held rates equal to the served values
  // 1 us after CS_N rises) when its check byte passes, and leaves the held rates alone otherwise.
  // The held rates change at no other time, but at a clk_proc reset.
  logic [47:0] rate_at_select;
  bit  in_burst = 0;
  int  accepted = 0;
  int  rejected = 0;
  int  sample_errors = 0;

  function automatic void sample_error(string text);
    sample_errors++;
    if (sample_errors <= 5) $display("%t FAIL IMU sample: %s", $realtime, text);
  endfunction

  always @(negedge imu_cs_n) begin
    rate_at_select = dut.imu_rate;
    in_burst = 1;
  end

  initial begin
    int seen, releases;
    logic [47:0] served;
    logic [7:0] check_byte;
    seen = 0;
    forever begin
      wait (u_imu.bursts > seen || (imu_cs_n === 1'b1 && in_burst));
      if (u_imu.bursts > seen) begin
        seen = u_imu.bursts;
        served = {u_imu.last_rate[2], u_imu.last_rate[1], u_imu.last_rate[0]};
        check_byte = u_imu.last_check;
        releases = reset_releases;
        #1000;
        if (reset_releases == releases && !dut.rst_proc) begin
          if ((check_byte & 8'h88) == 8'h08) begin
            accepted++;
            if (dut.imu_rate != served)
              sample_error($sformatf("held rates %0d %0d %0d, served %0d %0d %0d", signed16(dut.imu_rate[15:0]),
                                     signed16(dut.imu_rate[31:16]), signed16(dut.imu_rate[47:32]),
                                     signed16(served[15:0]), signed16(served[31:16]), signed16(served[47:32])));
          end else begin
            rejected++;
            if (dut.imu_rate != rate_at_select) sample_error($sformatf("sample with check byte %02h taken", check_byte));
          end
        end
      end else #1000;
      if (imu_cs_n === 1'b1) in_burst = 0;
    end
  end

  real last_release = 0.0;
  always @(negedge dut.rst_proc) last_release = $realtime;
  always @(dut.imu_rate) if (!in_burst && dut.rst_proc === 1'b0 && $realtime - last_release > 100.0 && reset_seen)
    sample_error("held rates changed outside a burst");

  task automatic upgrade_checks();
    check(hold_errors == 0, $sformatf("imu_hold high at most 400 cycles (longest %0d)", hold_longest));
    check(tick_errors == 0, $sformatf("every tick applied in the first cycle without hold, never two due (%0d applied, IMU_TICK %0d)",
                                      ticks_applied, imu_tick));
    check(sample_errors == 0, $sformatf("every IMU burst taken as served: %0d accepted, %0d rejected", accepted, rejected));
    check(overflow_errors == 0, "no patch queue overflow");
    // The model keeps 1e12 ns as the least CS_N high time until a second transfer starts
    if (u_imu.cs_high_least < 1.0e12)
      check(u_imu.timing_errors == 0, $sformatf("IMU SPI timing (CS_N high at least %.0f ns, least seen %.0f ns)",
                                                u_imu.cs_high_min_ns, u_imu.cs_high_least));
    else
      check(u_imu.timing_errors == 0, $sformatf("IMU SPI timing (CS_N high at least %.0f ns, least seen not measured)",
                                                u_imu.cs_high_min_ns));
    check(u_imu.early_accesses == 0, $sformatf("no IMU access inside the soft-reset wait (%0d)", u_imu.early_accesses));
    if (expect_accepted > 0)
      check(accepted >= expect_accepted, $sformatf("at least %0d IMU samples accepted (%0d)", expect_accepted, accepted));
    if (expect_imu_faults > 0 || expect_imu_backs > 0)
      check(imu_fault_irqs >= expect_imu_faults && imu_back_irqs >= expect_imu_backs,
            $sformatf("IMU_FAULT %0d and IMU_BACK %0d interrupts, at least %0d and %0d expected", imu_fault_irqs,
                      imu_back_irqs, expect_imu_faults, expect_imu_backs));
    if (expect_cut_imu > 0)
      check(u_imu.cut_transfers >= expect_cut_imu, $sformatf("%0d IMU transfers cut", u_imu.cut_transfers));
    imu_script_checks();
    $display("tb_top: IMU %0d transfers, %0d bursts, %0d data-ready pulses, %0d register writes, %0d soft resets",
             u_imu.transfers, u_imu.bursts, u_imu.pulses, u_imu.writes, u_imu.soft_resets);
  endtask
`endif

  // READS FOR THE POST-SIMULATION CHECK
  // reads.txt has the set as read; read_sets.txt has what the testbench knows of the set: the log
  // segment, each camera's frame and expected reference, and the model folder of the frame.
  int reads_file = 0;
  int read_sets_file = 0;
  int reads_written = 0;

  function automatic int confidence_bytes();
    return (6 * patches + 3) / 4;
  endfunction

  function automatic void write_read(int base, string label);
    string text;
    int s;
    if (reads_file == 0) begin
      reads_file = $fopen({case_dir, "/reads.txt"}, "w");
      read_sets_file = $fopen({case_dir, "/read_sets.txt"}, "w");
    end
    text = $sformatf("%0d %0d %0d", u_spi.rx[base], u_spi.rx[base + 1], u_spi.rx[base + 2]);
    for (int i = 0; i < window_bytes; i++) text = {text, $sformatf(" %02h", u_spi.rx[base + 4 + i])};
    for (int i = 0; i < confidence_bytes(); i++) text = {text, $sformatf(" %02h", u_spi.rx[base + 4 + window_bytes + i])};
    $fdisplay(reads_file, "%s", text);
    s = closed_set(int'(u_spi.rx[base]));
    text = $sformatf("%0d %0d %s", event_segment, u_spi.rx[base], label == "" ? "service" : label.substr(0, label.len() - 3));
    for (int k = 0; k < CAMERAS; k++) begin
      int n;
      n = s >= 0 && set_present[s][k] ? set_frame[s][k] : -1;
      text = {text, $sformatf(" %0d %0d %0d", n, n >= 0 && n < MAX_FRAMES ? frame_expectation[k][n] : 0,
                              n >= 0 ? folder_of(k, n) : 0)};
    end
    $fdisplay(read_sets_file, "%s", text);
    $fflush(reads_file);
    $fflush(read_sets_file);
    reads_written++;
  endfunction

  // A read of flow and confidence held at the first confidence byte until a set closes, then
  // a second read of the set that closed meanwhile. The post-check compares both exactly, and
  // here the two must differ after the pause, or the hold could not show a torn read.
  task automatic conf_held_read();
    int held, closes, seq_before, differs;
    real hold_start;
    logic [7:0] ignored;
    logic [7:0] first_read [4096];
    held = 4 + window_bytes;
    u_spi.wait_turn();
    closes = sets_closed;
    seq_before = newest_seq;
    u_spi.header(8'h03, 16'h7ffc);
    u_spi.shift(8'h00, ignored);
    for (int b = 0; b < held; b++) u_spi.shift(8'h00, u_spi.rx[b]);
    hold_start = $realtime;
    wait (sets_closed > closes || $realtime - hold_start > 3.0 * frame_lines * line_total * 20.0);
    check(sets_closed > closes, $sformatf("conf_held: a set closed while the read was held at the first confidence byte (%.1f us)",
                                          ($realtime - hold_start) / 1000.0));
    #5000;
    for (int b = held; b < held + confidence_bytes(); b++) u_spi.shift(8'h00, u_spi.rx[b]);
    u_spi.deselect();
    check(int'(u_spi.rx[0]) == (seq_before & 8'hff), $sformatf("conf_held: read latched set %0d, the newest at its first data byte was %0d",
                                                           u_spi.rx[0], seq_before & 8'hff));
    check_window(0, 0.0, 0, "conf_held: ");
    write_read(0, "conf_held: ");
    for (int b = 0; b < held + confidence_bytes(); b++) first_read[b] = u_spi.rx[b];
    u_spi.header(8'h03, 16'h7ffc);
    u_spi.shift(8'h00, ignored);
    for (int b = 0; b < held + confidence_bytes(); b++) u_spi.shift(8'h00, u_spi.rx[b]);
    u_spi.deselect();
    u_spi.finish_turn();
    check_window(0, 0.0, 0, "conf_held second read: ");
    write_read(0, "conf_next: ");
    differs = 0;
    for (int b = held; b < held + confidence_bytes(); b++) if (first_read[b] != u_spi.rx[b]) differs++;
    check(u_spi.rx[0] != first_read[0] && differs > 0,
          $sformatf("conf_held: sets %0d and %0d differ in %0d confidence bytes read after the pause", first_read[0],
                    u_spi.rx[0], differs));
  endtask

  // RELEASE 2.1 SETTINGS
  localparam int RECORD_BYTES = 16;
  localparam int HEADER_BYTES = 16;                // 0x7FF0 to 0x7FFF
  localparam int MAX_REQUESTS = 32;
  localparam int MAX_SETTINGS = 32;
  bit  records_case = 0;                           // the service reads from 0x7FF0, records included
  bit  reset_value_checks = 0;
  int  soft_wait_us [CAMERAS];                     // SOFT_WAIT as read back
  int  exposure_reg_of [CAMERAS];                  // EXPOSURE_REG and GAIN_REG as written
  int  gain_reg_of [CAMERAS];
  int  setting_cam [MAX_SETTINGS];                 // camera registers written by configure()
  int  setting_offset [MAX_SETTINGS];
  int  setting_bytes [MAX_SETTINGS];
  int  setting_value [MAX_SETTINGS];
  int  settings_listed = 0;

  // camera model of the scenario
  int  model_exposure_reset [CAMERAS];
  int  model_nack_reg [CAMERAS];
  int  model_nack_reset_us [CAMERAS];
  int  model_nack_soft_us [CAMERAS];
  bit  model_image [CAMERAS];                      // frames from the .sensor.hex files, scaled by the model
  int  region_cam [16];
  int  region_box [16][5];
  int  regions_listed = 0;
  int  step_cam [MAX_SETTINGS];                    // exposure and gain of each frame from its step on
  int  step_frame [MAX_SETTINGS];
  int  step_exposure [MAX_SETTINGS];
  int  step_gain [MAX_SETTINGS];
  int  steps_listed = 0;

  // requests the design accepted, in order
  int  exposure_accepted [CAMERAS][MAX_REQUESTS];
  real exposure_time [CAMERAS][MAX_REQUESTS];
  int  exposures [CAMERAS];
  int  gain_accepted [CAMERAS][MAX_REQUESTS];
  real gain_time [CAMERAS][MAX_REQUESTS];
  int  gains [CAMERAS];
  real requests_since = 0.0;                       // release of the last clk_proc reset
  int  access_register [CAMERAS][MAX_REQUESTS];
  int  access_value [CAMERAS][MAX_REQUESTS];
  int  accesses [CAMERAS];                         // general writes that must reach the sensor
  int  event_a [MAX_EVENTS];
  int  event_b [MAX_EVENTS];
  int  event_c [MAX_EVENTS];

  function automatic void read_release21_word(int handle, string word, output bit known);
    int k;
    known = 1;
    case (word)
      "records": records_case = 1;
      "reset_values": reset_value_checks = 1;
      "camreg": begin
        setting_cam[settings_listed] = get_int(handle);
        setting_offset[settings_listed] = get_int(handle);
        setting_bytes[settings_listed] = get_int(handle);
        setting_value[settings_listed] = get_int(handle);
        settings_listed++;
      end
      "sensor_model": begin
        k = get_int(handle);
        model_exposure_reset[k] = get_int(handle);
        model_nack_reg[k] = get_int(handle);
        model_nack_reset_us[k] = get_int(handle);
        model_nack_soft_us[k] = get_int(handle);
      end
      "sensor_image": model_image[get_int(handle)] = 1;
      "region": begin
        region_cam[regions_listed] = get_int(handle);
        for (int i = 0; i < 5; i++) region_box[regions_listed][i] = get_int(handle);
        regions_listed++;
      end
      "exposure_step": begin
        step_cam[steps_listed] = get_int(handle);
        step_frame[steps_listed] = get_int(handle);
        step_exposure[steps_listed] = get_int(handle);
        step_gain[steps_listed] = get_int(handle);
        steps_listed++;
      end
      "exposure", "gain", "cam_write", "access_write", "access_read", "access_loss", "proc_reset_access",
      "imu_timeout_now", "imu_retry_now", "cs_carry", "records_held", "records_race": begin
        event_kind[event_count] = word;
        event_camera[event_count] = get_int(handle);
        event_frame[event_count] = get_int(handle);
        event_line[event_count] = get_int(handle);
        event_value[event_count] = get_int(handle);
        event_a[event_count] = get_int(handle);
        event_b[event_count] = get_int(handle);
        event_c[event_count] = get_int(handle);
        event_count++;
      end
      default: known = 0;
    endcase
  endfunction

  function automatic int camera_base(int k);
    return 16'h0100 + 16'h40 * k;
  endfunction

  task automatic write_le(int address, int bytes, int value);
    for (int b = 0; b < bytes; b++) u_spi.tx[b] = 8'(value >> (8 * b));
    u_spi.write(address, bytes);
  endtask

  task automatic read_le(int address, int bytes, output int value);
    u_spi.read(address, bytes);
    value = 0;
    for (int b = 0; b < bytes; b++) value |= int'(u_spi.rx[b]) << (8 * b);
  endtask

  // Expected exposure and gain of frame n of camera k, from the scenario's steps
  function automatic void step_settings(int k, int n, output int exposure, output int gain);
    exposure = model_exposure_reset[k];
    gain = 16;
    for (int i = 0; i < steps_listed; i++)
      if (step_cam[i] == k && step_frame[i] <= n) begin
        exposure = step_exposure[i];
        gain = step_gain[i];
      end
  endfunction

  // RESET VALUES OF THE NEW CAMERA REGISTERS
  // +0x14 to +0x17 and +0x1C to +0x1F, then +0x2E to +0x3F; FRAMES, FAULTS and OVERRUNS between
  // them count.
  int reset_access_camera = -1;                  // its request in the first cycle after PROC_RESET
  int reset_access_register = 0;

  task automatic new_register_checks(string when);
    int value;
    bit ok;
    for (int k = 0; k < CAMERAS; k++) begin
      int access_reg, access_ctrl;
      ok = 1;
      u_spi.read(camera_base(k) + 16'h14, 4);
      for (int b = 0; b < 4; b++) if (u_spi.rx[b] != 8'h00) ok = 0;
      u_spi.read(camera_base(k) + 16'h1C, 4);
      ok &= {u_spi.rx[1], u_spi.rx[0]} == 16'd1023 && u_spi.rx[2] == 8'd2 && u_spi.rx[3] == 8'h00;
      u_spi.read(camera_base(k) + 16'h2E, 18);
      ok &= {u_spi.rx[1], u_spi.rx[0]} == 16'd1000 && {u_spi.rx[3], u_spi.rx[2]} == 16'h3012 &&
            {u_spi.rx[5], u_spi.rx[4]} == 16'h305E && {u_spi.rx[7], u_spi.rx[6]} == 16'd783;
      // the refused request after PROC_RESET wrote ACCESS_REG and left REFUSED in ACCESS_CTRL
      access_reg = k == reset_access_camera ? reset_access_register : 0;
      access_ctrl = k == reset_access_camera ? 8'h20 : 8'h00;
      ok &= {u_spi.rx[9], u_spi.rx[8]} == 16'(access_reg) && u_spi.rx[12] == 8'(access_ctrl);
      for (int b = 10; b < 18; b++) if (b != 12 && u_spi.rx[b] != 8'h00) ok = 0;
      check(ok, $sformatf("camera %0d: new registers at their reset values %s (CLIP 1023, EXP_FRAMES 2, SOFT_WAIT 1000, EXPOSURE_REG 0x3012, GAIN_REG 0x305E, EXPOSURE_MAX 783, others 0)",
                          k, when));
    end
    u_spi.read(16'h7ff0, 12);
    ok = 1;
    for (int b = 0; b < 12; b++) if (u_spi.rx[b] != 8'h00 && (b < 4 || b > 7)) ok = 0;
    check(ok, $sformatf("SET_TIME, EXPOSED and reserved bytes read 0 with no set %s", when));
    spi_read(16'h0001, value);
    check(value == VERSION, $sformatf("VERSION %02h %s", value, when));
  endtask

  // Camera registers of the scenario, written with RUN = 0 and read back.
  task automatic write_camera_settings();
    int value;
    for (int k = 0; k < CAMERAS; k++) begin
      exposure_reg_of[k] = 16'h3012;
      gain_reg_of[k] = 16'h305E;
    end
    for (int i = 0; i < settings_listed; i++) begin
      write_le(camera_base(setting_cam[i]) + setting_offset[i], setting_bytes[i], setting_value[i]);
      read_le(camera_base(setting_cam[i]) + setting_offset[i], setting_bytes[i], value);
      check(value == setting_value[i], $sformatf("camera %0d register +0x%02h written %0d, reads %0d", setting_cam[i],
                                                 setting_offset[i], setting_value[i], value), 0);
      if (setting_offset[i] == 16'h30) exposure_reg_of[setting_cam[i]] = setting_value[i];
      if (setting_offset[i] == 16'h32) gain_reg_of[setting_cam[i]] = setting_value[i];
`ifndef OFS_NETLIST
      if (setting_offset[i] == 16'h1E) log_expframes(setting_cam[i], setting_value[i]);
`endif
    end
    for (int k = 0; k < CAMERAS; k++) begin
      read_le(camera_base(k) + 16'h2E, 2, value);
      soft_wait_us[k] = value;
    end
  endtask

  // REFUSALS
  // The REFUSED interrupt is masked around a request, so that the service routine cannot clear
  // REFUSED and the camera's refused bit before they are read.
  task automatic refusal_begin();
    spi_write(16'h0005, irq_mask & ~8'h08);
    spi_write(16'h0004, 8'h08);
  endtask

  task automatic refusal_end(int k, bit expected, string what);
    int irq_status, status;
    spi_read(16'h0004, irq_status);
    spi_read(camera_base(k) + 16'h01, status);
    check(((irq_status >> 3) & 1) == int'(expected) && ((status >> 4) & 1) == int'(expected),
          $sformatf("camera %0d %s %s (IRQ_STATUS %02h, CAM_STATUS %02h)", k, what, expected ? "refused" : "accepted",
                    irq_status, status));
    spi_write(16'h0004, 8'h08);
    spi_write(16'h0005, irq_mask);
  endtask

  // EXPOSURE, GAIN AND CAMERA REGISTERS
  // value is written at offset a (b bytes); c = 1 expects a refusal, after which the register
  // must keep its value and the camera stay joined.
  task automatic camera_write(int k, string kind, int offset, int bytes, int value, bit refused);
    int earlier, after, status, health, busy_bit, set_bit;
    read_le(camera_base(k) + offset, bytes, earlier);
    refusal_begin();
    write_le(camera_base(k) + offset, bytes, value);
    spi_read(camera_base(k) + 16'h1F, status);
    refusal_end(k, refused, $sformatf("%s %0d", kind, value));
    read_le(camera_base(k) + offset, bytes, after);
    spi_read(16'h0008, health);
    busy_bit = kind == "gain" ? 2 : 1;
    set_bit = kind == "gain" ? 16 : 8;
    if (refused) begin
      check(after == earlier && ((health >> k) & 1),
            $sformatf("camera %0d %s keeps %0d after the refused %0d and stays joined (CAM_HEALTH %02h)", k, kind, after,
                      value, health));
    end else begin
      check(after == value, $sformatf("camera %0d %s reads %0d after writing %0d", k, kind, after, value));
      if (kind == "exposure" || kind == "gain")
        check((status & busy_bit) != 0 && (status & set_bit) != 0,
              $sformatf("camera %0d EXP_STATUS %02h right after the %s request: busy and set", k, status, kind));
    end
    if (refused) return;
    if (kind == "exposure" && exposures[k] < MAX_REQUESTS) begin
      exposure_accepted[k][exposures[k]] = value;
      exposure_time[k][exposures[k]] = $realtime;
      exposures[k]++;
    end
    if (kind == "gain" && gains[k] < MAX_REQUESTS) begin
      gain_accepted[k][gains[k]] = value;
      gain_time[k][gains[k]] = $realtime;
      gains[k]++;
    end
    if (offset == 16'h30) exposure_reg_of[k] = value;
    if (offset == 16'h32) gain_reg_of[k] = value;
    if (offset == 16'h2E) soft_wait_us[k] = value;
`ifndef OFS_NETLIST
    if (offset == 16'h1E) log_expframes(k, value);
`endif
  endtask

  // GENERAL ACCESS
  // ACCESS_REG, ACCESS_VALUE and ACCESS_CTRL in one transfer, then ACCESS_CTRL polled until BUSY
  // clears. expectation 0: done, 1: NACK, 2: refused.
  localparam int ACCESS_DONE = 0, ACCESS_NACK = 1, ACCESS_REFUSED = 2;

  task automatic access_request(int k, bit read, int register, int value);
    u_spi.tx[0] = 8'(register);
    u_spi.tx[1] = 8'(register >> 8);
    u_spi.tx[2] = 8'(value);
    u_spi.tx[3] = 8'(value >> 8);
    u_spi.tx[4] = read ? 8'h02 : 8'h01;
    u_spi.write(camera_base(k) + 16'h36, 5);
  endtask

  task automatic access_wait(int k, real limit_ns, output int control);
    real began;
    began = $realtime;
    do spi_read(camera_base(k) + 16'h3A, control);
    while ((control & 8'h04) != 0 && $realtime - began < limit_ns);
  endtask

  task automatic access(int k, bit read, int register, int value, int expectation);
    int control, result, reads, writes, nacks;
    string what;
    what = read ? $sformatf("read of %04h", register) : $sformatf("write of %04h = %04h", register, value);
    reads = camera_reads(k);
    writes = camera_writes(k);
    nacks = camera_register_nacks(k);
    refusal_begin();
    access_request(k, read, register, value);
    access_wait(k, 1.0e6, control);
    refusal_end(k, expectation == ACCESS_REFUSED, $sformatf("access %s", what));
    read_le(camera_base(k) + 16'h3C, 2, result);
    case (expectation)
      ACCESS_DONE: begin
        check((control & 8'h7f) == 8'h08, $sformatf("camera %0d %s ends DONE (ACCESS_CTRL %02h)", k, what, control));
        if (read)
          check(camera_reads(k) == reads + 1 && camera_read_reg(k, reads) == register &&
                result == camera_read_value(k, reads),
                $sformatf("camera %0d ACCESS_RESULT %04h, the sensor returned %04h", k, result,
                          camera_read_value(k, reads)));
        else begin
          check(camera_writes(k) == writes + 1 && camera_write_reg(k, writes) == register &&
                camera_write_value(k, writes) == value && camera_register(k, register) == value,
                $sformatf("camera %0d sensor register %04h written %04h", k, register, value));
          if (accesses[k] < MAX_REQUESTS) begin
            access_register[k][accesses[k]] = register;
            access_value[k][accesses[k]] = value;
            accesses[k]++;
          end
        end
      end
      ACCESS_NACK: begin
        check((control & 8'h7f) == 8'h18 && camera_register_nacks(k) == nacks + 1,
              $sformatf("camera %0d %s ends DONE with NACK (ACCESS_CTRL %02h)", k, what, control));
        check(camera_register(k, register) != value || read, $sformatf("camera %0d sensor register %04h unchanged", k, register));
      end
      default: begin
        bit reached;
        check((control & 8'h24) == 8'h20, $sformatf("camera %0d %s refused (ACCESS_CTRL %02h)", k, what, control));
        // a recovery may write the sensor meanwhile, but never this register
        #300000;
        reached = 0;
        for (int w = writes; w < camera_writes(k) && w < 512; w++) if (camera_write_reg(k, w) == register) reached = 1;
        for (int r = reads; r < camera_reads(k) && r < 512; r++) if (camera_read_reg(k, r) == register) reached = 1;
        check(!reached, $sformatf("camera %0d refused access never reached the sensor", k));
      end
    endcase
  endtask

  // An access read cut by a loss in the middle of a byte: the pixel clock stops while the
  // sensor shifts bit 3 of byte `byte`. The master must finish the byte and its acknowledge
  // slot, send STOP within 26 us of the loss, and end the access ABORTED.
  task automatic access_loss(int k, int register, int byte_number, int stop_us);
    int control, cuts, mid;
    real lost_at;
    cuts = camera_cut_transfers(k);
    mid = camera_mid_byte_stops(k);
    access_request(k, 1, register, 0);
    do @(cam_scl);
    while (!(camera_in_transfer(k) && camera_byte_index(k) == byte_number && camera_bit_index(k) == 3));
    camera_stop_clock(k, stop_us * 1000.0);
    lost_at = $realtime;
    access_wait(k, 1.0e6, control);
    check((control & 8'h7f) == 8'h48, $sformatf("camera %0d access cut by the loss ends DONE and ABORTED (ACCESS_CTRL %02h)",
                                                k, control));
    check(camera_cut_transfers(k) == cuts + 1 && camera_mid_byte_stops(k) == mid &&
          camera_cut_time(k) - lost_at <= 2000.0 + 26000.0,
          $sformatf("camera %0d transfer stopped at a byte boundary %.1f us after the pixel clock stopped", k,
                    (camera_cut_time(k) - lost_at) / 1000.0));
  endtask

  // CS_N CAPTURE
  // The capture cycle is 2 or 3 clk_proc cycles after the one in which CS_N falls, and any of
  // 1 to 3 if CS_N falls at a clock edge.
  longint cs_fall_cycle = -1;
  bit     cs_fall_on_edge = 0;
  real    cs_fall_time = -1.0;
  real    proc_edge_time = -1.0;
  longint release_cycle = 0;
  int     cs_checks = 0;

  function automatic int time_us(longint cycle);
    return int'(((cycle - release_cycle) / 100) & 64'hFFFFFFFF);
  endfunction

  always @(negedge spi_cs_n) begin
    cs_fall_time = $realtime;
    cs_fall_cycle = proc_cycle;
    cs_fall_on_edge = $realtime == proc_edge_time;
  end

  function automatic void check_cs_time(int value, longint fall, bit on_edge, string label);
    bit ok;
    ok = 0;
    for (longint c = fall + (on_edge ? 1 : 2); c <= fall + 3; c++) if (value == time_us(c)) ok = 1;
    cs_checks++;
    check(ok, $sformatf("%sCS_TIME %0d for a CS_N fall in cycle %0d after the release (%0d to %0d expected)", label, value,
                        fall - release_cycle, time_us(fall + (on_edge ? 1 : 2)), time_us(fall + 3)), 0);
  endfunction

  // RECORD READS FOR THE POST-SIMULATION CHECK
  // records.txt has the bytes of each read from its first address; record_sets.txt the log
  // segment, the CS_N fall and the sets it may have latched, each with the frame and dump folder
  // of every camera.
  int records_file = 0;
  int record_sets_file = 0;
  int record_reads = 0;

  function automatic int record_base();
    return 16'h8000 + 12 * patches + confidence_bytes();
  endfunction

  function automatic string set_text(int s);
    string text;
    text = $sformatf(" %0d", s >= 0 ? set_seq[s] : -1);
    for (int k = 0; k < CAMERAS; k++) begin
      int n;
      n = s >= 0 && set_present[s][k] ? set_frame[s][k] : -1;
      text = {text, $sformatf(" %0d %0d", n, n >= 0 ? folder_of(k, n) : 0)};
    end
    return text;
  endfunction

  function automatic void write_records(string label, int address, int count, longint fall, int s_first, int s_second);
    string text;
    if (records_file == 0) begin
      records_file = $fopen({case_dir, "/records.txt"}, "w");
      record_sets_file = $fopen({case_dir, "/record_sets.txt"}, "w");
    end
    text = $sformatf("%0d %0d", address, count);
    for (int i = 0; i < count; i++) text = {text, $sformatf(" %02h", u_spi.rx[i])};
    $fdisplay(records_file, "%s", text);
    text = $sformatf("%0d %s %0d %0d", event_segment, label, fall, s_second >= 0 ? 2 : 1);
    text = {text, set_text(s_first)};
    if (s_second >= 0) text = {text, set_text(s_second)};
    $fdisplay(record_sets_file, "%s", text);
    $fflush(records_file);
    $fflush(record_sets_file);
    record_reads++;
  endfunction

  // Header, flow, confidence, records and 4 bytes beyond them, from 0x7FF0.
  function automatic int full_read_bytes();
    return HEADER_BYTES + window_bytes + confidence_bytes() + CAMERAS * RECORD_BYTES + 4;
  endfunction

  // A read of the whole window from 0x7FF0, held before byte `held` until a set closes if held
  // is positive. Returns the CS_N fall cycle.
  task automatic window_read(int held, output longint fall, output bit on_edge, output bit closed);
    int closes;
    real hold_start;
    logic [7:0] ignored;
    u_spi.wait_turn();
    closes = sets_closed;
    u_spi.header(8'h03, 16'h7ff0);
    fall = cs_fall_cycle;
    on_edge = cs_fall_on_edge;
    u_spi.shift(8'h00, ignored);
    for (int b = 0; b < full_read_bytes(); b++) begin
      if (b == held) begin
        hold_start = $realtime;
        wait (sets_closed > closes || $realtime - hold_start > 3.0 * frame_lines * line_total * 20.0);
        #5000;
      end
      u_spi.shift(8'h00, u_spi.rx[b]);
    end
    u_spi.deselect();
    u_spi.finish_turn();
    closed = sets_closed > closes;
  endtask

  // Checks of one read from 0x7FF0 made here; the records, SET_TIME and EXPOSED go to the
  // post-simulation check.
  task automatic check_full_read(longint fall, bit on_edge, string label);
    int cs_time, s;
    bit zeros;
    cs_time = {u_spi.rx[7], u_spi.rx[6], u_spi.rx[5], u_spi.rx[4]};
    check_cs_time(cs_time, fall, on_edge, label);
    zeros = u_spi.rx[9] == 0 && u_spi.rx[10] == 0 && u_spi.rx[11] == 0;
    for (int b = full_read_bytes() - 4; b < full_read_bytes(); b++) if (u_spi.rx[b] != 0) zeros = 0;
    check(zeros, $sformatf("%s0x7FF9..0x7FFB and the bytes after the records read 0", label), 0);
    s = closed_set(int'(u_spi.rx[12]));
    write_records(label == "" ? "service" : label.substr(0, label.len() - 3), 16'h7ff0, full_read_bytes(), fall, s, -1);
  endtask

  // The two reads of a carry: CS_N falls so that a capture `latency` cycles later lands in the
  // cycle in which time_us goes from 256 m + 255 to 256 (m + 1), so all four bytes of a torn
  // value would differ from both neighbours.
  task automatic cs_carry(int latency);
    longint target, fall;
    bit on_edge;
    logic [7:0] ignored;
    u_spi.wait_turn();
    target = release_cycle + ((proc_cycle - release_cycle + 400) / 25600 + 1) * 25600 - 1;
    wait (proc_cycle == target - latency);
    #1;
    u_spi.header(8'h03, 16'h7ff0);
    fall = cs_fall_cycle;
    on_edge = cs_fall_on_edge;
    u_spi.shift(8'h00, ignored);
    for (int b = 0; b < 8; b++) u_spi.shift(8'h00, u_spi.rx[b]);
    u_spi.deselect();
    u_spi.finish_turn();
    check_cs_time({u_spi.rx[7], u_spi.rx[6], u_spi.rx[5], u_spi.rx[4]}, fall, on_edge,
                  $sformatf("carry read, capture %0d cycles after the fall: ", latency));
    $display("%t cs_carry: CS_N fell %0d cycles before the carry to %0d, CS_TIME %0d", $realtime, latency,
             time_us(target + 1), {u_spi.rx[7], u_spi.rx[6], u_spi.rx[5], u_spi.rx[4]});
  endtask

  // A read of the records alone, started `delay` ns after the last patch handshake of the
  // camera whose post will close the oldest set, so that it latches close to the close.
  bit  closing_handshake = 0;
  int  closing_set = -1;
  int  closing_newest = -1;

  task automatic records_race(int delay_ns);
    int s_new, s_old, newest;
    longint fall;
    real hold_start;
    logic [7:0] ignored;
    closing_handshake = 0;
    wait (closing_handshake);
    s_new = closing_set;
    newest = closing_newest;
    #(delay_ns);
    u_spi.wait_turn();
    u_spi.header(8'h03, record_base());
    fall = cs_fall_cycle;
    u_spi.shift(8'h00, ignored);
    for (int b = 0; b < CAMERAS * RECORD_BYTES + 4; b++) u_spi.shift(8'h00, u_spi.rx[b]);
    u_spi.deselect();
    u_spi.finish_turn();
    // wait for the tracker to close the set whose post was still to come
    hold_start = $realtime;
    while (!(set_closed[s_new % SETS] && set_abs[s_new % SETS] == s_new) &&
           $realtime - hold_start < 2.0 * frame_lines * line_total * 20.0) #1000;
    s_old = -1;
    for (int i = 0; i < SETS; i++) if (set_closed[i] && set_abs[i] == newest) s_old = i;
    write_records($sformatf("race_%0dns", delay_ns), record_base(), CAMERAS * RECORD_BYTES + 4, fall,
                  set_closed[s_new % SETS] && set_abs[s_new % SETS] == s_new ? s_new % SETS : -1, s_old);
  endtask

`ifndef OFS_NETLIST
  // PROBES: FRAME RECORDS
  // Every post of camera k follows its chain's last patch handshake of that frame, and the chain
  // holds the record for at least 100 cycles after the post, the time the host has to write it.
  // A clk_proc reset drops what is pending.
  longint handshake_cycle [CAMERAS];
  longint post_cycle [CAMERAS];
  bit     handshake_pending [CAMERAS];
  int     record_errors = 0;
  int     posts_checked = 0;

  function automatic void record_error(string text);
    record_errors++;
    if (record_errors <= 5) $display("%t FAIL record hand-over: %s", $realtime, text);
  endfunction

  for (genvar k = 0; k < CAMERAS; k++) begin : g_record_probe
    initial begin
      handshake_pending[k] = 0;
      post_cycle[k] = -1000;
    end
    always @(posedge dut.clk_proc) begin
      if (dut.rst_proc) begin
        handshake_pending[k] = 0;
        post_cycle[k] = -1000;
      end else if (dut.g_cam[k].u_chain.patch_valid && dut.g_cam[k].u_chain.patch_ready &&
                   dut.g_cam[k].u_chain.patch_last) begin
        if (handshake_pending[k]) record_error($sformatf("camera %0d record replaced before the post of its frame", k));
        if (proc_cycle - post_cycle[k] <= 100)
          record_error($sformatf("camera %0d record replaced %0d cycles after its post", k, proc_cycle - post_cycle[k]));
        handshake_pending[k] = 1;
        handshake_cycle[k] = proc_cycle;
        note_closing_handshake(k);
      end
    end
  end

  always @(posedge dut.clk_proc) begin
    if (!dut.rst_proc && dut.u_solver.flow_valid && dut.u_solver.flow_last) begin
      int k;
      k = int'(dut.u_solver.flow_cam);
      if (!handshake_pending[k]) record_error($sformatf("camera %0d post without its chain's last patch handshake", k));
      handshake_pending[k] = 0;
      post_cycle[k] = proc_cycle;
      posts_checked++;
    end
  end

  // A handshake of the only joined camera still in the oldest set closes that set at its post.
  function automatic void note_closing_handshake(int k);
    bit alone;
    alone = joined[k] && cam_set[k] == oldest;
    for (int j = 0; j < CAMERAS; j++) if (j != k && joined[j] && cam_set[j] == oldest) alone = 0;
    if (!alone || closing_handshake) return;
    closing_set = oldest;
    closing_newest = newest_abs;
    closing_handshake = 1;
  endfunction

  // The records RAM is never written in the bank that a read holds latched, neither by a record
  // nor by a set-close time.
  int bank_errors = 0;
  int record_writes = 0;
  always @(posedge dut.clk_proc) begin
    if (!dut.rst_proc && `OFS_RECORD_WRITE) begin
      record_writes++;
      if (`OFS_READ_LOCKED && `OFS_RECORD_BANK == `OFS_READ_BANK) begin
        bank_errors++;
        if (bank_errors <= 5) $display("%t FAIL record write into the latched bank %0d", $realtime, `OFS_READ_BANK);
      end
    end
    if (!dut.rst_proc && `OFS_SET_TIME_WRITE && `OFS_READ_LOCKED && `OFS_SET_TIME_BANK == `OFS_READ_BANK) begin
      bank_errors++;
      if (bank_errors <= 5) $display("%t FAIL SET_TIME write into the latched bank %0d", $realtime, `OFS_READ_BANK);
    end
  end

  function automatic void log_expframes(int k, int value);
    if (events_file != 0) $fdisplay(events_file, "%0d expframes %0d %0d", proc_cycle, k, value & 7);
  endfunction
`endif

  // RELEASE 2.1 EVENTS
  task automatic release21_event(int i);
    int k, value, offset, bytes;
    bit refused;
    k = event_camera[i];
    value = event_value[i];
    // one call site per task, since each call site gets a copy of the task
    case (event_kind[i])
      "exposure", "gain", "cam_write": begin
        offset = event_kind[i] == "exposure" ? 16'h14 : (event_kind[i] == "gain" ? 16'h16 : event_a[i]);
        bytes = event_kind[i] == "cam_write" ? event_b[i] : 2;
        refused = event_kind[i] == "cam_write" ? event_c[i] != 0 : event_a[i] != 0;
        camera_write(k, event_kind[i] == "cam_write" ? "register" : event_kind[i], offset, bytes, value, refused);
      end
      "access_write", "access_read": access(k, event_kind[i] == "access_read", event_a[i], value, event_b[i]);
`ifndef OFS_NETLIST
      "access_loss": access_loss(k, event_a[i], event_b[i], value);
      "proc_reset_access": proc_reset_access(k, event_a[i]);
      "imu_timeout_now", "imu_retry_now":
        imu_now(event_kind[i] == "imu_timeout_now" ? 16'h004A : 16'h004C,
                event_kind[i] == "imu_timeout_now" ? 8'h04 : 8'h20, value, event_a[i]);
      "cs_carry": cs_carry(value);
      "records_held": begin
        longint fall;
        bit on_edge, closed;
        window_read(HEADER_BYTES + window_bytes + confidence_bytes() + value, fall, on_edge, closed);
        check(closed, "records_held: a set closed while the read was held in the records", 1);
        check_window(12, 0.0, 0, "records_held: ");
        check_full_read(fall, on_edge, "records_held: ");
      end
      "records_race": records_race(value);
`endif
      default: ;
    endcase
  endtask

  function automatic bit soft_write(int k, int w);
    return camera_write_reg(k, w) == (sensor_set[k] ? sensor_soft_reg[k] : 16'h301A) &&
           camera_write_value(k, w) == (sensor_set[k] ? sensor_soft_value[k] : 16'h0001);
  endfunction

  function automatic bit restart_write(int k, int w);
    return camera_write_reg(k, w) == (sensor_set[k] ? sensor_restart_reg[k] : 16'h301A) &&
           camera_write_value(k, w) == (sensor_set[k] ? sensor_restart_value[k] : 16'h10DE);
  endfunction

  // Writes of the recovery attempts (soft reset to restart), all of them since the start.
  function automatic int attempt_writes(int k);
    int count;
    bit in_attempt;
    count = 0;
    in_attempt = 0;
    for (int w = 0; w < camera_writes(k) && w < 512; w++) begin
      if (soft_write(k, w)) in_attempt = 1;
      if (in_attempt) count++;
      if (in_attempt && restart_write(k, w)) in_attempt = 0;
    end
    return count;
  endfunction

`ifndef OFS_NETLIST
  // An IMU_TIMEOUT or IMU_RETRY below the running count acts within a few microseconds, seen as
  // LOST or STARTING in IMU_STATUS; the register then gets back its earlier value.
  task automatic imu_now(int address, int bit_mask, int value, int restore);
    int status;
    real written;
    spi_read(16'h0041, status);
    check((status & bit_mask) == 0, $sformatf("IMU_STATUS %02h before writing %04h", status, address));
    write_le(address, 2, value);
    written = $realtime;
    do spi_read(16'h0041, status);
    while ((status & bit_mask) == 0 && $realtime - written < 200000.0);
    check((status & bit_mask) != 0 && $realtime - written <= 20000.0,
          $sformatf("register %04h written %0d below the running count: IMU_STATUS %02h %.1f us later", address, value,
                    status, ($realtime - written) / 1000.0));
    write_le(address, 2, restore);
  endtask

  // An access read under way when PROC_RESET comes stops at once with both lines released. A
  // request written in the first cycle after the reset is refused (no camera is joined), and
  // the new registers are back at their reset values.
  task automatic proc_reset_access(int k, int register);
    int releases, control, status, irq_status;
    access_request(k, 1, register, 0);
    do @(cam_scl);
    while (!(camera_in_transfer(k) && camera_byte_index(k) == 2));
    u_spi.wait_turn();
    host_enabled = 0;
    releases = reset_releases;
    u_spi.header(8'h02, 16'h0002);
    u_spi.shift(8'h81, u_spi.rx[0]);
    u_spi.deselect();
    wait (dut.rst_proc === 1'b1 || reset_releases > releases);
    repeat (3) @(posedge dut.clk_proc);
    check(cam_scl[k] !== 1'b0 && cam_sda[k] !== 1'b0, $sformatf("camera %0d SCL and SDA released in the clk_proc reset", k));
    tracker_reset();
    last_seq = -1;
    last_abs = -1;
    wait (reset_releases > releases);
    u_spi.header(8'h02, camera_base(k) + 16'h36);
    u_spi.shift(8'(register), u_spi.rx[0]);
    u_spi.shift(8'(register >> 8), u_spi.rx[0]);
    u_spi.shift(8'h00, u_spi.rx[0]);
    u_spi.shift(8'h00, u_spi.rx[0]);
    u_spi.shift(8'h02, u_spi.rx[0]);
    u_spi.deselect();
    u_spi.finish_turn();
    spi_read(camera_base(k) + 16'h3A, control);
    spi_read(camera_base(k) + 16'h01, status);
    spi_read(16'h0004, irq_status);
    check(control == 8'h20 && (status & 8'h10) != 0 && (irq_status & 8'h08) != 0,
          $sformatf("camera %0d access written in the first cycle after PROC_RESET refused (ACCESS_CTRL %02h, CAM_STATUS %02h, IRQ_STATUS %02h)",
                    k, control, status, irq_status));
    reset_access_camera = k;
    reset_access_register = register;
    spi_write(16'h0004, 8'h08);
    new_register_checks("after PROC_RESET");
    requests_since = $realtime;
    for (int j = 0; j < CAMERAS; j++) begin
      exposures[j] = 0;
      gains[j] = 0;
      accesses[j] = 0;
    end
    reconfigure_pending = 1;
  endtask

  // END CHECKS OF THE SENSOR REQUESTS
  // Writes outside the recovery attempts are the design's requests: exposure and gain values it
  // accepted, in order, and the general writes. After every return the exposure and then the gain
  // last accepted before it are written again. The frames of the camera model carry the
  // scenario's steps. Writes before the last clk_proc reset are left out.
  function automatic int last_before(int k, bit gain, real time_ns);
    int value;
    value = -1;
    if (gain) begin
      for (int i = 0; i < gains[k]; i++) if (gain_time[k][i] < time_ns) value = gain_accepted[k][i];
    end else begin
      for (int i = 0; i < exposures[k]; i++) if (exposure_time[k][i] < time_ns) value = exposure_accepted[k][i];
    end
    return value;
  endfunction

  task automatic sensor_request_checks();
    for (int k = 0; k < CAMERAS; k++) begin
      int e, g, a, last_exposure, last_gain, stray, rewrites, returns, rewrite_exposure, rewrite_gain;
      bit in_attempt, steps_ok;
      if (!camera_enabled[k]) continue;
      e = 0;
      g = 0;
      a = 0;
      stray = 0;
      rewrites = 0;
      returns = 0;
      last_exposure = -1;
      last_gain = -1;
      rewrite_exposure = -1;
      rewrite_gain = -1;
      in_attempt = 0;
      for (int w = 0; w < camera_writes(k) && w < 512; w++) begin
        int register, value;
        if (camera_write_time(k, w) < requests_since) continue;
        register = camera_write_reg(k, w);
        value = camera_write_value(k, w);
        if (soft_write(k, w)) in_attempt = 1;
        if (in_attempt) begin
          if (restart_write(k, w)) begin
            in_attempt = 0;
            rewrite_exposure = last_before(k, 0, camera_write_time(k, w));
            rewrite_gain = last_before(k, 1, camera_write_time(k, w));
            if (rewrite_exposure >= 0 || rewrite_gain >= 0) returns++;
          end
          continue;
        end
        if (rewrite_exposure >= 0 || rewrite_gain >= 0) begin
          if (rewrite_exposure >= 0 ? register == exposure_reg_of[k] && value == rewrite_exposure
                                    : register == gain_reg_of[k] && value == rewrite_gain) begin
            if (rewrite_exposure >= 0) begin
              last_exposure = value;
              rewrite_exposure = -1;
            end else begin
              last_gain = value;
              rewrite_gain = -1;
            end
            if (rewrite_exposure < 0 && rewrite_gain < 0) rewrites++;
            continue;
          end
          $display("camera %0d: write %04h = %04h where the rewrite after the return was due", k, register, value);
          rewrite_exposure = -1;
          rewrite_gain = -1;
        end
        if (register == exposure_reg_of[k]) begin
          while (e < exposures[k] && exposure_accepted[k][e] != value) e++;
          if (e >= exposures[k]) stray++;
          last_exposure = value;
        end else if (register == gain_reg_of[k]) begin
          while (g < gains[k] && gain_accepted[k][g] != value) g++;
          if (g >= gains[k]) stray++;
          last_gain = value;
        end else if (a < accesses[k] && register == access_register[k][a] && value == access_value[k][a]) begin
          a++;
        end else begin
          stray++;
          $display("camera %0d: sensor write %04h = %04h outside the recovery attempts not requested", k, register, value);
        end
      end
      if (exposures[k] > 0 || gains[k] > 0 || accesses[k] > 0 || stray > 0)
        check(stray == 0 && a == accesses[k] &&
              (exposures[k] == 0 || last_exposure == exposure_accepted[k][exposures[k] - 1]) &&
              (gains[k] == 0 || last_gain == gain_accepted[k][gains[k] - 1]) && rewrites == returns,
              $sformatf("camera %0d: sensor writes outside the recovery attempts are the %0d exposure, %0d gain and %0d general requests, the last accepted values last, rewritten after %0d of %0d returns (%0d stray)",
                        k, exposures[k], gains[k], accesses[k], rewrites, returns, stray));
      steps_ok = 1;
      for (int n = 0; n < frames && n < MAX_FRAMES; n++) begin
        int exposure, gain;
        if (camera_start(k, n) <= 0.0) continue;
        step_settings(k, n, exposure, gain);
        if (camera_frame_exposure(k, n) != exposure || camera_frame_gain(k, n) != gain) begin
          if (steps_ok)
            $display("camera %0d frame %0d taken with exposure %0d and gain %0d, the scenario expects %0d and %0d", k, n,
                     camera_frame_exposure(k, n), camera_frame_gain(k, n), exposure, gain);
          steps_ok = 0;
        end
      end
      check(steps_ok && camera_lengthened(k) == 0,
            $sformatf("camera %0d: every frame with the exposure and gain of the scenario, none lengthened", k), 0);
      if (model_nack_reset_us[k] > 0 || model_nack_soft_us[k] > 0)
        check(camera_window_nacks(k) == 0,
              $sformatf("camera %0d: no transfer inside the sensor's NACK windows (%0d us after RESET_N, %0d us after the soft reset), %0d refused",
                        k, model_nack_reset_us[k], model_nack_soft_us[k], camera_window_nacks(k)));
    end
    check(record_errors == 0 && posts_checked > 0,
          $sformatf("every post after its chain's last patch handshake, records held 100 cycles after it (%0d posts)",
                    posts_checked));
    check(bank_errors == 0 && (record_writes > 0 || !records_case),
          $sformatf("no record write into a latched bank (%0d record writes)", record_writes));
    if (records_case) check(cs_checks > 0, $sformatf("%0d CS_TIME captures within 2 to 3 cycles of the CS_N fall", cs_checks));
    if (records_file != 0) $fclose(records_file);
    if (record_sets_file != 0) $fclose(record_sets_file);
  endtask
`endif

  // MAIN
  bit  timed_out = 0;
  real start_time;

  initial begin
    string script;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $display("FAIL no +case_dir");
      $fatal(1);
    end
    if (!$value$plusargs("after_dir=%s", after_dir)) after_dir = "";
    for (int k = 0; k < CAMERAS; k++) begin
      camera_enabled[k] = 0;
      sensor_set[k] = 0;
      switch_frame[k] = -1;
      fresh_frame[k] = -1;
      fault_seen_time[k] = -1.0;
      host_restart_time[k] = -1.0;
      host_restarts[k] = 0;
      fault_flag_time[k] = -1.0;
      back_time[k] = -1.0;
      f8_frame[k] = -1;
      solver_frame[k] = -1;
      sums_frame[k] = -1;
      camera_fault_time[k] = -1.0;
      model_exposure_reset[k] = 400;
      model_nack_reg[k] = -1;
      model_nack_reset_us[k] = 0;
      model_nack_soft_us[k] = 0;
      model_image[k] = 0;
      soft_wait_us[k] = 1000;
      exposure_reg_of[k] = 16'h3012;
      gain_reg_of[k] = 16'h305E;
      exposures[k] = 0;
      gains[k] = 0;
      accesses[k] = 0;
      for (int n = 0; n < MAX_FRAMES; n++) begin
        posted_frame[k][n] = 0;
        frame_fault_time[k][n] = -1.0;
        frame_post_time[k][n] = -1.0;
        frame_expectation[k][n] = REF_INVALID;
        sums_errors[k][n] = 0;
        sums_count[k][n] = 0;
      end
    end
    tracker_reset();
    read_script({case_dir, "/tb_script.txt"});
    patches = grid_cols * grid_rows;
    window_bytes = 2 * CAMERAS * patches;

    // settings switch for commit cases
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == "commit") switch_frame[event_camera[i]] = event_frame[i] + 1;
      else if (event_kind[i] == "split_write") switch_frame[event_camera[i]] = event_frame[i] + 3;
    load_expected(0, case_dir);
    if (after_dir != "") load_expected(1, after_dir);

    // cameras
    for (int k = 0; k < CAMERAS; k++) begin
      string prefix;
      prefix = $sformatf("%s/cam%0d_frame", case_dir, k);
      case (k)
        0: setup_camera0(prefix);
        1: setup_camera1(prefix);
        2: setup_camera2(prefix);
        3: setup_camera3(prefix);
        4: setup_camera4(prefix);
        default: setup_camera5(prefix);
      endcase
    end

    start_time = $realtime;
`ifndef OFS_NETLIST
    for (int i = 0; i < imu_start_faults; i++)
      u_imu.start_fault(imu_start_kind[i], imu_start_duration_us[i] < 0 ? -1.0 : imu_start_duration_us[i] * 1000.0);
`endif
    fork
      begin
        #(timeout_ms * 1.0e6);
        timed_out = 1;
      end
    join_none

    // bring-up
    #1;
    wait (dut.rst_proc === 1'b1);
    wait (dut.rst_proc === 1'b0);
    release_time = $realtime;
    if (powerup != 0) begin
      powerup_start();
    end else begin
    #1000;
    begin
      int id, version;
      spi_read(16'h0000, id);
      spi_read(16'h0001, version);
      check(id == 8'h5a && version == VERSION, $sformatf("ID %02h and VERSION %02h", id, version));
    end
    wait_memory_ready();
    if (spi_checks) spi_register_checks();
    configure();
    #1000;
    host_enabled = 1;
    end

    if (spi_checks) fork
      spi_refused_check();
    join_none

    fork
      for (int i = 0; i < event_count; i++) run_event(i);
    join_none

    if (load_first >= 0) fork
      load_window_run();
    join_none

    // run until every camera has passed its last model frame
    if (run_frames < frames) run_frames = frames;
    while (!timed_out && !all_cameras_past(run_frames - 1, act_h + 8)) #1000;
    #(20.0 * line_total * 20.0);
    host_enabled = 0;
    host_off_time = $realtime;
    u_spi.wait_turn();
    u_spi.finish_turn();
    finish();
  end

  // STEADY-STATE LOAD
  // SDRAM data clocks per device and stream FIFO high-water marks, counted from the moment every
  // camera has started frame load_first to the moment every camera has started frame load_last + 1.
  int  load_first = -1;
  int  load_last = -1;
  bit  load_counting = 0;
`ifndef OFS_NETLIST
  int  write_fifo_high [CAMERAS];
  int  read_fifo_high [CAMERAS];
  for (genvar k = 0; k < CAMERAS; k++) begin : g_fifo_probe
    always @(posedge dut.clk_proc)
      if (load_counting && int'(dut.g_cam[k].u_chain.u_delay.wf_wr_level) > write_fifo_high[k])
        write_fifo_high[k] = int'(dut.g_cam[k].u_chain.u_delay.wf_wr_level);
    always @(posedge dut.clk_mem)
      if (load_counting && int'(dut.g_cam[k].u_chain.u_delay.rf_wr_level) > read_fifo_high[k])
        read_fifo_high[k] = int'(dut.g_cam[k].u_chain.u_delay.rf_wr_level);
  end
`endif

  task automatic load_window_run();
    longint data0 [2], data1 [2], cycle0 [2], cycle1 [2];
    real t0, t1;
    wait (all_cameras_past(load_first, 0));
    data0[0] = u_sdram0.data_cycles;
    data0[1] = u_sdram1.data_cycles;
    cycle0[0] = u_sdram0.cycle;
    cycle0[1] = u_sdram1.cycle;
    t0 = $realtime;
`ifndef OFS_NETLIST
    for (int k = 0; k < CAMERAS; k++) begin
      write_fifo_high[k] = 0;
      read_fifo_high[k] = 0;
    end
`endif
    load_counting = 1;
    wait (all_cameras_past(load_last + 1, 0));
    load_counting = 0;
    data1[0] = u_sdram0.data_cycles;
    data1[1] = u_sdram1.data_cycles;
    cycle1[0] = u_sdram0.cycle;
    cycle1[1] = u_sdram1.cycle;
    t1 = $realtime;
    for (int d = 0; d < 2; d++)
      if (t1 > t0 && cycle1[d] > cycle0[d])
        $display("tb_top: sdram%0d frames %0d to %0d of every camera (%.3f ms): %0d data clocks of %0d, load %.3f, %.1f MB/s",
                 d, load_first, load_last, (t1 - t0) / 1.0e6, data1[d] - data0[d], cycle1[d] - cycle0[d],
                 real'(data1[d] - data0[d]) / real'(cycle1[d] - cycle0[d]), 4.0e3 * real'(data1[d] - data0[d]) / (t1 - t0));
      else
        $display("tb_top: sdram%0d frames %0d to %0d of every camera: load not measured", d, load_first, load_last);
`ifndef OFS_NETLIST
    for (int k = 0; k < CAMERAS; k++)
      $display("tb_top: camera %0d stream FIFO high-water marks over the same frames: write %0d, read %0d of 512 words",
               k, write_fifo_high[k], read_fifo_high[k]);
`endif
    check(t1 > t0, $sformatf("load window of frames %0d to %0d measured", load_first, load_last));
  endtask

  // POWER-UP START
  // The cameras are armed at the reset release, so their frames count from the first one after
  // the power-up restart. With powerup 1 the host writes RUN = 0, the ten geometry bytes and
  // RUN = 1 in three transfers well inside the 3.1 ms before the first sensor write. With
  // powerup 2 it writes nothing and only reads.
  real release_time = 0.0;
  real first_set_time_any = -1.0;
  real first_set_time_all = -1.0;

  task automatic powerup_start();
    proc_run_time = release_time;
    if (powerup == 1) begin
      spi_write(16'h0002, 8'h00);
      tracker_run_clear();
      u_spi.tx[0] = 8'(act_w);
      u_spi.tx[1] = 8'(act_w >> 8);
      u_spi.tx[2] = 8'(act_h);
      u_spi.tx[3] = 8'(act_h >> 8);
      u_spi.tx[4] = 8'(line_total);
      u_spi.tx[5] = 8'(line_total >> 8);
      u_spi.tx[6] = 8'(frame_lines);
      u_spi.tx[7] = 8'(frame_lines >> 8);
      u_spi.tx[8] = 8'(grid_cols);
      u_spi.tx[9] = 8'(grid_rows);
      u_spi.write(16'h0010, 10);
      spi_write(16'h0002, 8'h01);
      tracker_run_set();
      proc_run_time = $realtime;
      $display("%t power-up: geometry written with RUN = 0 in %.1f us after the reset release", $realtime,
               ($realtime - release_time) / 1000.0);
    end
    for (int k = 0; k < CAMERAS; k++) begin
      reset_width_us[k] = 100;
      reset_wait_us[k] = 3000;
      soft_wait_us[k] = 1000;
      exposure_reg_of[k] = 16'h3012;
      gain_reg_of[k] = 16'h305E;
    end
    host_enabled = 1;
  endtask

  function automatic bit all_cameras_past(int frame, int line);
    for (int k = 0; k < CAMERAS; k++)
      if (camera_enabled[k] && (camera_frame[k] < frame || camera_frame[k] == frame && camera_line[k] < line))
        return 0;
    return 1;
  endfunction

  task automatic arm_cameras();
    g_camera[0].u_camera.arm();
    g_camera[1].u_camera.arm();
    g_camera[2].u_camera.arm();
    g_camera[3].u_camera.arm();
    g_camera[4].u_camera.arm();
    g_camera[5].u_camera.arm();
  endtask

  // The power-up start restarts every camera at nearly the same time. The camera model holds its
  // first restarted frame back by its phase, scaled so that the frame still starts 0.1 ms inside
  // the 1 ms the health unit allows after the release (fv_lead 20 and fv_tail 6 of the model).
  function automatic real restart_delay_ns(longint offset);
    longint period;
    real phase, span, blanking;
    period = longint'(frame_lines) * line_total;
    phase = real'((period - offset % period) % period) / real'(period);
    blanking = 20.0 * (period - (20 + (act_h - 1) * line_total + act_w + 6));
    span = (20.0 * period < 1.0e6 ? 20.0 * period : 1.0e6) - blanking - 1.0e5;
    return phase * span;
  endfunction

`define SETUP_CAMERA(K) \
  task automatic setup_camera``K(string prefix); \
    g_camera[K].u_camera.act_w = act_w; \
    g_camera[K].u_camera.act_h = act_h; \
    g_camera[K].u_camera.line_total = line_total; \
    g_camera[K].u_camera.frame_lines = frame_lines; \
    g_camera[K].u_camera.default_w = act_w + 128 > 1024 ? 1024 : act_w + 128; \
    g_camera[K].u_camera.default_h = act_h + 40; \
    g_camera[K].u_camera.default_line_total = line_total + 160; \
    g_camera[K].u_camera.default_frame_lines = frame_lines + 48; \
    g_camera[K].u_camera.start_offset = camera_offset[K]; \
    g_camera[K].u_camera.first_restart_delay_ns = restart_delay_ns(camera_offset[K]); \
    g_camera[K].u_camera.arm_on_restart = 1; \
    g_camera[K].u_camera.phase_ns = camera_phase_ps[K] / 1000.0; \
    g_camera[K].u_camera.drift_ns_per_line = camera_drift_ps[K] / 1000.0; \
    g_camera[K].u_camera.drift_limit_ns = camera_drift_limit_ps[K] / 1000.0; \
    g_camera[K].u_camera.frame_prefix = prefix; \
    g_camera[K].u_camera.frames_available = frames; \
    g_camera[K].u_camera.blanking_need = short_blanking ? 2 * act_w + 7 : 0; \
    g_camera[K].u_camera.i2c_address = 7'(sensor_set[K] ? sensor_address[K] : 8'h10); \
    g_camera[K].u_camera.soft_reset_reg = 16'(sensor_set[K] ? sensor_soft_reg[K] : 16'h301A); \
    g_camera[K].u_camera.soft_reset_value = 16'(sensor_set[K] ? sensor_soft_value[K] : 16'h0001); \
    g_camera[K].u_camera.restart_reg = 16'(sensor_set[K] ? sensor_restart_reg[K] : 16'h301A); \
    g_camera[K].u_camera.restart_value = 16'(sensor_set[K] ? sensor_restart_value[K] : 16'h10DE); \
    for (int i = 0; i < fault_count; i++) \
      if (fault_camera[i] == K) \
        g_camera[K].u_camera.schedule_fault(fault_kind[i], fault_frame[i], fault_line[i], fault_duration_us[i] * 1000.0); \
    g_camera[K].u_camera.exposure_reset = model_exposure_reset[K]; \
    g_camera[K].u_camera.nack_reg = model_nack_reg[K]; \
    g_camera[K].u_camera.nack_after_reset_ns = 1000.0 * model_nack_reset_us[K]; \
    g_camera[K].u_camera.nack_after_soft_ns = 1000.0 * model_nack_soft_us[K]; \
    if (model_image[K]) g_camera[K].u_camera.frame_suffix = ".sensor.hex"; \
    for (int i = 0; i < regions_listed; i++) \
      if (region_cam[i] == K) \
        g_camera[K].u_camera.add_region(region_box[i][0], region_box[i][1], region_box[i][2], region_box[i][3], \
                                        region_box[i][4]); \
  endtask

  `SETUP_CAMERA(0)
  `SETUP_CAMERA(1)
  `SETUP_CAMERA(2)
  `SETUP_CAMERA(3)
  `SETUP_CAMERA(4)
  `SETUP_CAMERA(5)

  // SENSOR RECORD
  `define CAMERA_FIELD(FUNCTION, TYPE, FIELD) \
  function automatic TYPE FUNCTION(int k, int n = 0); \
    case (k) \
      0: return g_camera[0].u_camera.FIELD; \
      1: return g_camera[1].u_camera.FIELD; \
      2: return g_camera[2].u_camera.FIELD; \
      3: return g_camera[3].u_camera.FIELD; \
      4: return g_camera[4].u_camera.FIELD; \
      default: return g_camera[5].u_camera.FIELD; \
    endcase \
  endfunction

  `CAMERA_FIELD(camera_resets, int, reset_pulses)
  `CAMERA_FIELD(camera_reset_time, real, reset_fall_time[n])
  `CAMERA_FIELD(camera_writes, int, i2c_writes)
  `CAMERA_FIELD(camera_write_reg, int, i2c_reg[n])
  `CAMERA_FIELD(camera_write_value, int, i2c_value[n])
  `CAMERA_FIELD(camera_write_time, real, i2c_time[n])
  `CAMERA_FIELD(camera_restart_time, real, restart_time)
  `CAMERA_FIELD(camera_default_mode, bit, default_mode)
  `CAMERA_FIELD(camera_blanking_faults, int, blanking_faults)
  `CAMERA_FIELD(camera_blanking_time, real, blanking_fault_time[n])

  // CAMERA MODEL ACCESS
  `CAMERA_FIELD(camera_reads, int, i2c_reads)
  `CAMERA_FIELD(camera_read_reg, int, read_reg[n])
  `CAMERA_FIELD(camera_read_value, int, read_value[n])
  `CAMERA_FIELD(camera_register_nacks, int, register_nacks)
  `CAMERA_FIELD(camera_window_nacks, int, window_nacks)
  `CAMERA_FIELD(camera_cut_transfers, int, cut_transfers)
  `CAMERA_FIELD(camera_mid_byte_stops, int, mid_byte_stops)
  `CAMERA_FIELD(camera_cut_time, real, cut_time)
  `CAMERA_FIELD(camera_in_transfer, bit, in_transfer)
  `CAMERA_FIELD(camera_byte_index, int, byte_index)
  `CAMERA_FIELD(camera_bit_index, int, bit_index)
  `CAMERA_FIELD(camera_frame_exposure, int, exposure_of_frame[n])
  `CAMERA_FIELD(camera_frame_gain, int, gain_of_frame[n])
  `CAMERA_FIELD(camera_lengthened, int, lengthened_frames)

  function automatic int camera_register(int k, int register);
    case (k)
      0: return int'(g_camera[0].u_camera.register_value(16'(register)));
      1: return int'(g_camera[1].u_camera.register_value(16'(register)));
      2: return int'(g_camera[2].u_camera.register_value(16'(register)));
      3: return int'(g_camera[3].u_camera.register_value(16'(register)));
      4: return int'(g_camera[4].u_camera.register_value(16'(register)));
      default: return int'(g_camera[5].u_camera.register_value(16'(register)));
    endcase
  endfunction

  task automatic camera_stop_clock(int k, real duration_ns);
    case (k)
      0: fork g_camera[0].u_camera.stop_clock(duration_ns); join_none
      1: fork g_camera[1].u_camera.stop_clock(duration_ns); join_none
      2: fork g_camera[2].u_camera.stop_clock(duration_ns); join_none
      3: fork g_camera[3].u_camera.stop_clock(duration_ns); join_none
      4: fork g_camera[4].u_camera.stop_clock(duration_ns); join_none
      default: fork g_camera[5].u_camera.stop_clock(duration_ns); join_none
    endcase
  endtask


  // clk_proc reset releases, each of which starts every camera
  int reset_releases = 0;
  always @(negedge dut.rst_proc) if ($realtime > 0.0) reset_releases++;

  // RESET_N rises, for the pulse width and the wait before the first write
  real reset_rise_time [CAMERAS][32];
  int  reset_rises [CAMERAS];
  for (genvar k = 0; k < CAMERAS; k++) begin : g_reset_pin
    initial reset_rises[k] = 0;
    always @(posedge cam_reset_n[k]) if ($realtime > 0.0 && reset_rises[k] < 32) begin
      reset_rise_time[k][reset_rises[k]] = $realtime;
      reset_rises[k]++;
    end
  end

  // RESET_WIDTH, RESET_WAIT, SOFT_WAIT and 116.9 us per write (health unit notes)
  function automatic real sequence_time_expected(int k, int length);
    return 1000.0 * (reset_width_us[k] + reset_wait_us[k] + soft_wait_us[k]) + (length + 2) * 116900.0;
  endfunction

  function automatic real retry_limit(int k, int length);
    real after_release;
    after_release = 1.01 * sequence_time_expected(k, length) + 1.05e6;
    return after_release > 5.0e6 ? after_release : 5.0e6;
  endfunction

  // Every attempt writes soft reset, script and restart in order, attempts follow each other
  // within the retry time, and the camera's flow is exact from the frame after its first frame.
  task automatic recovery_checks(int k);
    int attempts, writes, length, w, first_frame, first_attempt, first_write, last_write;
    bit order_ok, interval_ok;
    real interval, longest, sequence_time;
    int expected_reg, expected_value;
    // attempts and writes before the fault belong to the power-up start
    first_attempt = 0;
    while (first_attempt < camera_resets(k) && camera_reset_time(k, first_attempt) < camera_fault_time[k]) first_attempt++;
    first_write = 0;
    while (first_write < camera_writes(k) && camera_write_time(k, first_write) < camera_fault_time[k]) first_write++;
    // requests written after the return are checked with the sensor requests
    last_write = first_write;
    while (last_write < camera_writes(k) && camera_write_time(k, last_write) <= camera_restart_time(k)) last_write++;
    attempts = camera_resets(k) - first_attempt;
    writes = last_write - first_write;
    length = sensor_set[k] ? sensor_length[k] : DEFAULT_SCRIPT_LEN;
    order_ok = writes == attempts * (length + 2) && attempts > 0 && sensor_set[k];
    w = first_write;
    for (int a = first_attempt; a < camera_resets(k) && order_ok; a++)
      for (int n = 0; n < length + 2; n++) begin
        if (n == 0) begin
          expected_reg = sensor_set[k] ? sensor_soft_reg[k] : 16'h301A;
          expected_value = sensor_set[k] ? sensor_soft_value[k] : 16'h0001;
        end else if (n == length + 1) begin
          expected_reg = sensor_set[k] ? sensor_restart_reg[k] : 16'h301A;
          expected_value = sensor_set[k] ? sensor_restart_value[k] : 16'h10DE;
        end else begin
          expected_reg = script_reg(k, n - 1);
          expected_value = script_value(k, n - 1);
        end
        if (camera_write_reg(k, w) != expected_reg || camera_write_value(k, w) != expected_value ||
            camera_write_time(k, w) < camera_reset_time(k, a) ||
            (a + 1 < camera_resets(k) && camera_write_time(k, w) > camera_reset_time(k, a + 1)))
          order_ok = 0;
        w++;
      end
    check(order_ok, $sformatf("camera %0d: %0d attempts, %0d I2C writes, each soft reset, %0d script writes and restart in order",
                              k, attempts, writes, length));
    // An attempt longer than the 5 ms retry time is followed at once, once its release has failed
    // (a stopped pixel clock, or no frame start within 1 ms).
    interval_ok = 1;
    longest = 0.0;
    for (int a = first_attempt + 1; a < camera_resets(k); a++) begin
      interval = camera_reset_time(k, a) - camera_reset_time(k, a - 1);
      if (interval > longest) longest = interval;
      if (interval > retry_limit(k, length)) interval_ok = 0;
    end
    check(interval_ok, $sformatf("camera %0d: retries every %.3f ms at most while the fault persists (limit %.3f ms)", k,
                                 longest / 1.0e6, retry_limit(k, length) / 1.0e6));
    if (attempts > 0 && writes > 0) begin
      real low_time, wait_time, expected;
      int last_first;
      sequence_time = camera_write_time(k, last_write - 1) - camera_reset_time(k, camera_resets(k) - 1);
      expected = sequence_time_expected(k, length);
      last_first = last_write - (length + 2);
      low_time = reset_rise_time[k][reset_rises[k] - 1] - camera_reset_time(k, camera_resets(k) - 1);
      wait_time = camera_write_time(k, last_first) - reset_rise_time[k][reset_rises[k] - 1];
      if (first_start_after(k, camera_restart_time(k)) > 0.0)
        $display("camera %0d: last attempt from RESET_N to the restart write %.3f ms (expected %.3f ms), first FV %.3f ms later",
                 k, sequence_time / 1.0e6, expected / 1.0e6,
                 (first_start_after(k, camera_restart_time(k)) - camera_restart_time(k)) / 1.0e6);
      else
        $display("camera %0d: last attempt from RESET_N to the restart write %.3f ms (expected %.3f ms), first FV not measured",
                 k, sequence_time / 1.0e6, expected / 1.0e6);
      check(low_time >= 1000.0 * reset_width_us[k] && wait_time >= 1000.0 * reset_wait_us[k],
            $sformatf("camera %0d: RESET_N low %.1f us (RESET_WIDTH %0d), first write %.1f us after its rise (RESET_WAIT %0d)",
                      k, low_time / 1000.0, reset_width_us[k], wait_time / 1000.0, reset_wait_us[k]));
      check(sequence_time <= 1.01 * expected,
            $sformatf("camera %0d: RESET_N, soft reset, script and restart in %.3f ms, at most 1%% over %.3f ms", k,
                      sequence_time / 1.0e6, expected / 1.0e6));
      // SOFT_WAIT from the STOP of the soft reset to the START of the next write, which takes
      // more than its 45 SCL periods (112.95 us) to its STOP
      if (length > 0) begin
        real gap;
        gap = camera_write_time(k, last_first + 1) - camera_write_time(k, last_first);
        check(gap >= 1000.0 * soft_wait_us[k] + 112950.0 && gap <= 1000.0 * soft_wait_us[k] + 125000.0,
              $sformatf("camera %0d: first script write %.1f us after the soft reset (SOFT_WAIT %0d us)", k, gap / 1000.0,
                        soft_wait_us[k]));
      end
    end
    first_frame = -1;
    for (int n = 0; n < frames && n < MAX_FRAMES; n++)
      if (first_frame < 0 && camera_start(k, n) > camera_restart_time(k) && camera_restart_time(k) > 0.0) first_frame = n;
    if (first_frame >= 0 && first_frame + 1 < frames)
      check(posted_frame[k][first_frame] && frame_expectation[k][first_frame] == REF_INVALID &&
            posted_frame[k][first_frame + 1] && frame_expectation[k][first_frame + 1] == REF_VALID,
            $sformatf("camera %0d: frame %0d after the restart invalid, frame %0d exact", k, first_frame, first_frame + 1));
    else
      check(0, $sformatf("camera %0d: two frames after the restart within the %0d model frames", k, frames));
  endtask

  function automatic real first_start_after(int k, real time_ns);
    for (int n = 0; n < frames && n < MAX_FRAMES; n++)
      if (camera_start(k, n) > time_ns) return camera_start(k, n);
    return -1.0;
  endfunction

  // SHORT BLANKING
  // Every frame start inside the filter's need is a loss with code 8, counted in FAULTS, flagged by
  // CAM_FAULT and followed by a whole recovery attempt. A fault in the last microseconds of the run
  // may not have reached the chain, the counter or the host yet, so counts are taken in a window.
  // The camera model takes the specification's need of 2 ACT_W + 7 clocks, which holds 8 cycles for
  // the capture FIFO, so a geometry within a few clocks of it may pass where a fault is predicted.
  real host_off_time = 0.0;

  function automatic int blanking_faults_before(int k, real time_ns);
    int count;
    count = 0;
    for (int i = 0; i < camera_blanking_faults(k); i++) if (camera_blanking_time(k, i) < time_ns) count++;
    return count;
  endfunction

  function automatic real first_rise_after(int k, real time_ns);
    for (int i = 0; i < reset_rises[k]; i++) if (reset_rise_time[k][i] > time_ns) return reset_rise_time[k][i];
    return -1.0;
  endfunction

  task automatic blanking_checks();
    int value, predicted, length, first_attempt, first_write, attempts, writes, complete, a, n, expected_reg, expected_value;
    real read_time, fall, rise, sequence_time;
    bit start_ok, order_ok;
    for (int k = 0; k < CAMERAS; k++) begin
      if (!camera_enabled[k]) continue;
      predicted = camera_blanking_faults(k);
      check(predicted > 0, $sformatf("camera %0d: %0d frames start inside the blanking need of %0d clocks", k, predicted,
                                     2 * act_w + 7));
      if (predicted == 0) continue;
`ifndef OFS_NETLIST
      check(chain_faults[k] == chain_faults_expected[k] && chain_faults[k] <= predicted &&
            chain_faults[k] >= blanking_faults_before(k, $realtime - 5000.0),
            $sformatf("camera %0d: %0d chain faults, all of code %0d, for %0d predicted", k, chain_faults[k],
                      expected_fault_code, predicted));
`endif
      read_time = $realtime;
      spi_read(16'h011a + 16'h40 * k, value);
      check(value >= blanking_faults_before(k, read_time - 5000.0) && value <= blanking_faults_before(k, $realtime),
            $sformatf("camera %0d FAULTS reads %0d for %0d predicted", k, value, predicted));
      check(losses_seen[k] >= blanking_faults_before(k, host_off_time - 30000.0) && losses_seen[k] <= predicted &&
            joins_seen[k] >= losses_seen[k] && joins_seen[k] <= losses_seen[k] + 1,
            $sformatf("camera %0d: %0d losses and %0d joins in CAM_HEALTH for %0d faults", k, losses_seen[k],
                      joins_seen[k], predicted));

      // one attempt per fault, RESET_N low within 5 us of it
      first_attempt = 0;
      while (first_attempt < camera_resets(k) && camera_reset_time(k, first_attempt) < camera_blanking_time(k, 0))
        first_attempt++;
      attempts = camera_resets(k) - first_attempt;
      start_ok = attempts <= predicted && attempts >= blanking_faults_before(k, $realtime - 5000.0);
      for (int i = 0; i < attempts && i < predicted; i++)
        if (camera_reset_time(k, first_attempt + i) - camera_blanking_time(k, i) > 5000.0) start_ok = 0;
      check(start_ok, $sformatf("camera %0d: %0d attempts for %0d faults, each RESET_N pulse within 5 us of its fault", k,
                                attempts, predicted));

      // soft reset, script and restart in order, the last attempt possibly still running
      length = sensor_set[k] ? sensor_length[k] : DEFAULT_SCRIPT_LEN;
      first_write = 0;
      while (first_write < camera_writes(k) && camera_write_time(k, first_write) < camera_blanking_time(k, 0)) first_write++;
      writes = camera_writes(k) - first_write;
      complete = writes / (length + 2);
      order_ok = attempts > 0 && (complete == attempts ||
                 (complete == attempts - 1 && $realtime - camera_reset_time(k, camera_resets(k) - 1) <
                                              1.01 * sequence_time_expected(k, length)));
      for (int j = 0; j < writes && order_ok; j++) begin
        a = first_attempt + j / (length + 2);
        n = j % (length + 2);
        if (n == 0) begin
          expected_reg = sensor_set[k] ? sensor_soft_reg[k] : 16'h301A;
          expected_value = sensor_set[k] ? sensor_soft_value[k] : 16'h0001;
        end else if (n == length + 1) begin
          expected_reg = sensor_set[k] ? sensor_restart_reg[k] : 16'h301A;
          expected_value = sensor_set[k] ? sensor_restart_value[k] : 16'h10DE;
        end else begin
          expected_reg = script_reg(k, n - 1);
          expected_value = script_value(k, n - 1);
        end
        if (a >= camera_resets(k) || camera_write_reg(k, first_write + j) != expected_reg ||
            camera_write_value(k, first_write + j) != expected_value ||
            camera_write_time(k, first_write + j) < camera_reset_time(k, a) ||
            (a + 1 < camera_resets(k) && camera_write_time(k, first_write + j) > camera_reset_time(k, a + 1)))
          order_ok = 0;
      end
      check(order_ok, $sformatf("camera %0d: %0d I2C writes after the first fault, %0d whole attempts of soft reset, %0d script writes and restart in order",
                                k, writes, complete, length));

      // pulse, wait and sequence time of the last whole attempt
      if (complete > 0) begin
        a = first_attempt + complete - 1;
        fall = camera_reset_time(k, a);
        rise = first_rise_after(k, fall);
        sequence_time = camera_write_time(k, first_write + complete * (length + 2) - 1) - fall;
        check(rise > 0.0 && rise - fall >= 1000.0 * reset_width_us[k] &&
              camera_write_time(k, first_write + (complete - 1) * (length + 2)) - rise >= 1000.0 * reset_wait_us[k] &&
              sequence_time <= 1.01 * sequence_time_expected(k, length),
              $sformatf("camera %0d: last whole attempt with RESET_N low %.1f us (RESET_WIDTH %0d), restart write %.3f ms after the pulse began (%.3f ms expected)",
                        k, (rise - fall) / 1000.0, reset_width_us[k], sequence_time / 1.0e6,
                        sequence_time_expected(k, length) / 1.0e6));
      end
    end

    // A camera joins with its first frame after a restart and faults at its second, so it never
    // posts twice and every set closes empty.
    spi_read(16'h0006, value);
    check(set_interrupts == 0 && sets_closed == 0 && value == 0,
          $sformatf("no set reported (%0d SET_READY, %0d sets closed by the testbench rules, SET_SEQ %0d)", set_interrupts,
                    sets_closed, value));
  endtask

  // Without a clk_mem reset every frame start finds rows 0..7 in the buffer. Under delay_late
  // every start after a camera's first is late.
  task automatic rows_checks();
    if (rows_timed > 0)
      $display("tb_top: rows 0..7 of %0d passes: first word at most %.0f and rows ready at most %.0f clk_proc cycles after the last pixel at the port, next frame at least %.0f cycles after it, %.0f cycles to spare",
               rows_timed, pass_first_max / 10.0, rows_ready_max / 10.0, port_gap_min / 10.0, rows_slack_min / 10.0);
    else if (port_gap_min < 1.0e12)
      $display("tb_top: rows 0..7 ready at no frame start, first word at most %.0f clk_proc cycles after the last pixel at the port, next frame at least %.0f cycles after it",
               pass_first_max / 10.0, port_gap_min / 10.0);
    for (int k = 0; k < CAMERAS; k++) begin
      if (!camera_enabled[k]) continue;
      if (delay_late)
        check(late_starts[k] > 0 && late_starts[k] == delay_starts[k] - 1,
              $sformatf("camera %0d rows 0..7 late at %0d of %0d frame starts, every start after the first", k,
                        late_starts[k], delay_starts[k]));
      else if (mem_resets == 0)
        check(late_starts[k] == 0, $sformatf("camera %0d rows 0..7 in the buffer at every frame start (%0d late)", k,
                                             late_starts[k]), 0);
    end
  endtask

  // SUMMARY
  function automatic real fault_end_time(int k);
    real duration;
    duration = 0.0;
    for (int i = 0; i < fault_count; i++)
      if (fault_camera[i] == k && fault_kind[i] == 5) duration = fault_duration_us[i] * 1000.0;
    return camera_fault_time[k] + duration;
  endfunction

  task automatic finish();
    int errors;
    real elapsed;
    elapsed = $realtime - start_time;
    check(!timed_out, $sformatf("finished within the %.1f ms timeout", timeout_ms));
    check(sets_compared >= expect_sets, $sformatf("%0d complete sets compared, at least %0d expected", sets_compared, expect_sets));
    for (int k = 0; k < CAMERAS; k++) begin
      case (k)
        0: errors = g_camera[0].u_camera.file_errors;
        1: errors = g_camera[1].u_camera.file_errors;
        2: errors = g_camera[2].u_camera.file_errors;
        3: errors = g_camera[3].u_camera.file_errors;
        4: errors = g_camera[4].u_camera.file_errors;
        default: errors = g_camera[5].u_camera.file_errors;
      endcase
      check(errors == 0, $sformatf("camera %0d frame files present", k), 0);
    end
`ifndef OFS_NETLIST
    if (expected_fault_code != 0)
      for (int k = 0; k < CAMERAS; k++)
        if (camera_fault_time[k] > 0.0)
          check(fault_code_seen[k] == expected_fault_code, $sformatf("camera %0d first chain fault code %0d, expected %0d",
                                                                     k, fault_code_seen[k], expected_fault_code));
`endif
    for (int k = 0; k < CAMERAS; k++)
      if (camera_fault_time[k] > 0.0 && fault_flag_time[k] < 0.0)
        check(0, $sformatf("camera %0d fault at %.1f us was never flagged by CAM_FAULT", k, camera_fault_time[k] / 1000.0));
    for (int k = 0; k < CAMERAS; k++)
      if (camera_fault_time[k] > 0.0 && recovery_budget_ms > 0.0) begin
        if (back_time[k] > camera_fault_time[k])
          $display("camera %0d back %.3f ms after its fault began, %.3f ms after it ended", k,
                   (back_time[k] - camera_fault_time[k]) / 1.0e6, (back_time[k] - fault_end_time(k)) / 1.0e6);
        check(back_time[k] > camera_fault_time[k] && back_time[k] - fault_end_time(k) <= recovery_budget_ms * 1.0e6,
              $sformatf("camera %0d back (CAM_BACK) within %.3f ms of the end of its fault", k, recovery_budget_ms));
        recovery_checks(k);
      end
    if (short_blanking) blanking_checks();
`ifndef OFS_NETLIST
    rows_checks();
`endif
    for (int k = 0; k < CAMERAS; k++)
      if (camera_enabled[k] && camera_fault_time[k] < 0.0 && host_restarts[k] > 0)
        check(camera_resets(k) == reset_releases + host_restarts[k] &&
              attempt_writes(k) == (reset_releases + host_restarts[k]) *
                                   ((sensor_set[k] ? sensor_length[k] : DEFAULT_SCRIPT_LEN) + 2),
              $sformatf("camera %0d: %0d RESET_N pulses and %0d I2C writes for %0d clk_proc reset releases and %0d CAM_RESTART",
                        k, camera_resets(k), camera_writes(k), reset_releases, host_restarts[k]), 0);
      else if (camera_enabled[k] && camera_fault_time[k] < 0.0)
        check(camera_resets(k) == reset_releases &&
              attempt_writes(k) == reset_releases * ((sensor_set[k] ? sensor_length[k] : DEFAULT_SCRIPT_LEN) + 2),
              $sformatf("camera %0d untouched but for the power-up start: %0d RESET_N pulses and %0d I2C writes for %0d clk_proc reset releases",
                        k, camera_resets(k), camera_writes(k), reset_releases), 0);
    if (first_set_time_any > 0.0 && first_set_time_all > 0.0)
      $display("tb_top: first set %.3f ms after the reset release, first set with all six cameras %.3f ms after it",
               (first_set_time_any - release_time) / 1.0e6, (first_set_time_all - release_time) / 1.0e6);
    else if (first_set_time_any > 0.0)
      $display("tb_top: first set %.3f ms after the reset release, first set with all six cameras not measured",
               (first_set_time_any - release_time) / 1.0e6);
    if (mem_resets > 0 && !delay_late)
      for (int k = 0; k < CAMERAS; k++)
        if (camera_enabled[k]) begin
          int overruns;
          spi_read(camera_base(k) + 16'h1B, overruns);
          check(overruns == 0, $sformatf("camera %0d OVERRUNS %0d after the clk_mem reset", k, overruns));
        end
    for (int i = 0; i < event_count; i++) begin
      int k, f;
      k = event_camera[i];
      f = event_frame[i];
      if (event_kind[i] == "mem_reset" && f + 2 < frames)
        check(posted_frame[k][f + 2] && frame_expectation[k][f] == REF_INVALID &&
              frame_expectation[k][f + 1] == REF_INVALID && frame_expectation[k][f + 2] == REF_VALID,
              $sformatf("camera %0d frames %0d and %0d invalid after the clk_mem reset, frame %0d exact", k, f, f + 1, f + 2));
      if (event_kind[i] == "commit" && fresh_frame[k] >= 0 && fresh_frame[k] + 1 < frames)
        check(posted_frame[k][fresh_frame[k]] && posted_frame[k][fresh_frame[k] + 1] &&
              frame_expectation[k][fresh_frame[k]] == REF_INVALID &&
              (frame_expectation[k][fresh_frame[k] + 1] == REF_VALID ||
               !model_ref[folder_of(k, fresh_frame[k] + 1)][k][fresh_frame[k] + 1]),
              $sformatf("camera %0d frame %0d invalid after COMMIT, frame %0d exact with the new settings unless an exposure write made it invalid",
                        k, fresh_frame[k], fresh_frame[k] + 1));
      if (event_kind[i] == "split_write" && f + 4 < frames)
        check(posted_frame[k][f + 1] && posted_frame[k][f + 2] && frame_expectation[k][f + 1] == REF_VALID &&
              frame_expectation[k][f + 2] == REF_VALID && frame_expectation[k][f + 3] == REF_INVALID &&
              posted_frame[k][f + 4] && frame_expectation[k][f + 4] == REF_VALID,
              $sformatf("camera %0d unchanged across the split write, new settings from frame %0d", k, f + 3));
    end
`ifndef OFS_NETLIST
    upgrade_checks();
    sensor_request_checks();
`endif
    if (rules_on) begin
      check(rule_sets > 0, $sformatf("%0d sets checked against the set rules at the pins", rule_sets));
      $display("tb_top: %0d early posts and %0d posts of reset chains dropped by the testbench rules", early_posts,
               blocked_posts);
    end
    if (clocks_stop_time > 0.0)
      check(clocks_stop_posted != 0 && clocks_stop_posted != 8'h3f && clocks_stop_sets == 1,
            $sformatf("the set that cameras %02h had posted into when every pixel clock stopped closed with them within 0.3 ms (%0d such sets read)",
                      clocks_stop_posted, clocks_stop_sets));
    if (derot_case) begin
      check(reads_written >= expect_sets, $sformatf("%0d reads of flow and confidence written for the post-check", reads_written));
      $display("tb_top: %0d patches derotated at the solver output, %0d reads written for the post-check",
               derotated_patches, reads_written);
      if (reads_file != 0) $fclose(reads_file);
      if (read_sets_file != 0) $fclose(read_sets_file);
    end
    if (events_file != 0) $fclose(events_file);
    u_sdram0.report();
    u_sdram1.report();
    check(u_sdram0.errors == 0, "sdram0 timing rules", 1);
    check(u_sdram1.errors == 0, "sdram1 timing rules", 1);
    $display("tb_top: %0d sets read, %0d compared, %0d closed by the testbench rules", sets_read, sets_compared, sets_closed);
    if (read_end_latency_max > -1.0e8)
      $display("tb_top: interrupt at most %.1f us and read end at most %.1f us after the final active line",
               irq_latency_max / 1000.0, read_end_latency_max / 1000.0);
    else if (irq_latency_max > -1.0e8)
      $display("tb_top: interrupt at most %.1f us after the final active line, read end not measured (no set read at 25 MHz without pauses)",
               irq_latency_max / 1000.0);
    else
      $display("tb_top: interrupt and read end after the final active line not measured (no set timed)");
    if (set_interrupts > 1 && last_set_time > first_set_time)
      $display("tb_top: %0d SET_READY interrupts, mean interval %.3f ms (%.2f sets per second)", set_interrupts,
               (last_set_time - first_set_time) / (set_interrupts - 1) / 1.0e6,
               1.0e9 * (set_interrupts - 1) / (last_set_time - first_set_time));
    else
      $display("tb_top: %0d SET_READY interrupts, mean interval not measured", set_interrupts);
    $display("tb_top: %.3f ms simulated, %0d checks passed quietly", elapsed / 1.0e6, quiet_passes);
    $display("tb_top: %0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "tb_top: FAIL");
    $display("tb_top: PASS");
    $finish;
  endtask

endmodule

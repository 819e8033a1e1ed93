// Six-camera optic-flow sensor top level.
module ofs_top #(
  parameter int SDRAM_INIT_CYCLES = 25000,
  parameter int FWD_PHASE_DEG     = 169
) (
  input  logic        clk_xtal,

  // CAMERAS
  output logic [5:0]  cam_xclk,
  input  logic [5:0]  cam_pclk,
  input  logic [5:0]  cam_fv,
  input  logic [5:0]  cam_lv,
  input  logic [59:0] cam_d,
  inout  wire  [5:0]  cam_scl,
  inout  wire  [5:0]  cam_sda,
  output logic [5:0]  cam_reset_n,

  // SDRAM A, CAMERAS 0 TO 2
  output logic        sd0_clk,
  output logic        sd0_cke,
  output logic        sd0_cs_n,
  output logic        sd0_ras_n,
  output logic        sd0_cas_n,
  output logic        sd0_we_n,
  output logic [1:0]  sd0_ba,
  output logic [11:0] sd0_a,
  output logic [3:0]  sd0_dqm,
  inout  wire  [31:0] sd0_dq,

  // SDRAM B, CAMERAS 3 TO 5
  output logic        sd1_clk,
  output logic        sd1_cke,
  output logic        sd1_cs_n,
  output logic        sd1_ras_n,
  output logic        sd1_cas_n,
  output logic        sd1_we_n,
  output logic [1:0]  sd1_ba,
  output logic [11:0] sd1_a,
  output logic [3:0]  sd1_dqm,
  inout  wire  [31:0] sd1_dq,

  // HOST
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // CONFIGURATION FLASH, CLOCK THROUGH USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  // IMU
  output logic        imu_sck,
  output logic        imu_cs_n,
  output logic        imu_mosi,
  input  logic        imu_miso,
  input  logic        imu_int
);

  // CLOCKS AND RESETS
  logic clk_proc, clk_mem, clk_mem_fwd, clk_cam;
  logic rst_proc, rst_mem, rst_mem_cold, rst_cam;
  logic proc_reset_req, mem_reset_req;

  ofs_clocks #(.FWD_PHASE_DEG(FWD_PHASE_DEG)) u_clocks (
    .clk_xtal       (clk_xtal),
    .soft_reset_proc(proc_reset_req),
    .soft_reset_mem (mem_reset_req),
    .clk_proc       (clk_proc),
    .clk_mem        (clk_mem),
    .clk_mem_fwd    (clk_mem_fwd),
    .clk_cam        (clk_cam),
    .rst_proc       (rst_proc),
    .rst_mem        (rst_mem),
    .rst_mem_cold   (rst_mem_cold),
    .rst_cam        (rst_cam)
  );

  // SETTINGS FROM THE HOST UNIT
  logic         run;
  logic [10:0]  act_w, line_total;
  logic [9:0]   act_h, frame_lines;
  logic [3:0]   grid_cols, grid_rows;
  logic [7:0]   det_mant;
  logic [5:0]   det_exp;
  logic [59:0]  black, origin_x, origin_y;
  logic [239:0] cv, ch;
  logic [29:0]  shift;
  logic [5:0]   stop, cam_restart, commit_applied, cam_joined;

  // TIME BASE, FRAME RECORDS AND SENSOR REQUESTS
  logic [31:0]  time_us;
  logic [59:0]  clip_level;
  logic [5:0]   exp_fresh, rec_sel;
  logic [1:0]   rec_word;
  logic [197:0] rec_data;
  logic [95:0]  soft_wait;
  logic [5:0]   exp_req, gain_req, acc_write_req, acc_read_req, acc_result_sel;
  logic [5:0]   exp_busy, gain_busy, acc_busy, xfer_end, xfer_nack;
  logic [5:0]   acc_end, acc_nack, acc_aborted;
  logic [15:0]  acc_result;

  // CAMERA HEALTH AND SENSOR CONTROL
  logic [5:0]  fault, frame_good, pclk_alive, overrun, cam_sof;
  logic [5:0]  chain_hold, cam_leave, cam_back, cam_lost, cam_recovering, cam_nack;
  logic [3:0]  fault_code [6];
  logic [41:0] sensor_addr;
  logic [35:0] script_len;
  logic [95:0] reset_width, reset_wait;
  logic [95:0] soft_reg, soft_value, restart_reg, restart_value;
  logic [7:0]  script_addr;
  logic        script_read;
  logic [31:0] script_data;
  logic [5:0]  sensor_reset_n, scl_low, sda_low, scl_in, sda_in;

  ofs_health u_health (
    .clk           (clk_proc),
    .rst           (rst_proc),
    .fault         (fault),
    .pclk_alive    (pclk_alive),
    .frame_start   (cam_sof),
    .frame_good    (frame_good),
    .restart       (cam_restart),
    .sensor_addr   (sensor_addr),
    .script_len    (script_len),
    .reset_width   (reset_width),
    .reset_wait    (reset_wait),
    .soft_reg      (soft_reg),
    .soft_value    (soft_value),
    .restart_reg   (restart_reg),
    .restart_value (restart_value),
    .soft_wait     (soft_wait),
    .exp_req       (exp_req),
    .gain_req      (gain_req),
    .acc_write_req (acc_write_req),
    .acc_read_req  (acc_read_req),
    .cam_joined    (cam_joined),
    .exp_busy      (exp_busy),
    .gain_busy     (gain_busy),
    .acc_busy      (acc_busy),
    .xfer_end      (xfer_end),
    .xfer_nack     (xfer_nack),
    .acc_end       (acc_end),
    .acc_nack      (acc_nack),
    .acc_aborted   (acc_aborted),
    .acc_result_sel(acc_result_sel),
    .acc_result    (acc_result),
    .script_addr   (script_addr),
    .script_read   (script_read),
    .script_data   (script_data),
    .sensor_reset_n(sensor_reset_n),
    .scl_low       (scl_low),
    .sda_low       (sda_low),
    .scl_in        (scl_in),
    .sda_in        (sda_in),
    .chain_hold    (chain_hold),
    .cam_leave     (cam_leave),
    .cam_back      (cam_back),
    .cam_lost      (cam_lost),
    .cam_recovering(cam_recovering),
    .cam_nack      (cam_nack)
  );

  // CAMERA COUNTERS
  logic [95:0] cam_frames;
  logic [47:0] cam_faults, cam_overruns;

  for (genvar k = 0; k < 6; k++) begin : g_count
    always_ff @(posedge clk_proc) begin
      if (rst_proc) begin
        cam_frames[16*k +: 16]  <= '0;
        cam_faults[8*k +: 8]    <= '0;
        cam_overruns[8*k +: 8]  <= '0;
      end else begin
        if (frame_good[k])                          cam_frames[16*k +: 16] <= cam_frames[16*k +: 16] + 1'b1;
        if (fault[k] && cam_faults[8*k +: 8] != '1)  cam_faults[8*k +: 8]   <= cam_faults[8*k +: 8] + 1'b1;
        if (overrun[k] && cam_overruns[8*k +: 8] != '1) cam_overruns[8*k +: 8] <= cam_overruns[8*k +: 8] + 1'b1;
      end
    end
  end

  // CAMERA CLOCKS AND CONTROL PINS
  // The sensors are held in reset until the camera clock runs, and the health unit
  // pulses RESET_N during a recovery. SCL and SDA are open drain, driven low or released.
  logic reset_n_q;

  always_ff @(posedge clk_cam or posedge rst_cam)
    if (rst_cam) reset_n_q <= 1'b0;
    else         reset_n_q <= 1'b1;

  for (genvar k = 0; k < 6; k++) begin : g_pins
    ofs_oddr u_xclk (.clk(clk_cam), .rst(rst_cam), .d0(1'b1), .d1(1'b0), .pad(cam_xclk[k]));
    ofs_io_reg u_scl (.clk(clk_proc), .d(1'b0), .oe(scl_low[k]), .q(scl_in[k]), .pad(cam_scl[k]));
    ofs_io_reg u_sda (.clk(clk_proc), .d(1'b0), .oe(sda_low[k]), .q(sda_in[k]), .pad(cam_sda[k]));
    assign cam_reset_n[k] = reset_n_q & sensor_reset_n[k];
  end

  // TABLE ENTRY ASSEMBLY
  // The host writes tables a byte at a time. Lower bytes are held, and the entry is
  // written when its top byte arrives (byte 3 of a defect entry, byte 1 of a gain).
  logic [5:0]  tbl_we;
  logic        tbl_sel;
  logic [10:0] tbl_addr;
  logic [7:0]  tbl_data;
  logic [19:0] entry_low;
  logic [5:0]  entry_we;
  logic        entry_sel;
  logic [9:0]  entry_addr;
  logic [19:0] entry_data;

  always_ff @(posedge clk_proc) begin
    entry_we <= '0;
    if (rst_proc) begin
      entry_low <= '0;
    end else if (|tbl_we) begin
      if (!tbl_sel) begin
        case (tbl_addr[1:0])
          2'd0: entry_low[7:0]   <= tbl_data;
          2'd1: entry_low[15:8]  <= tbl_data;
          2'd2: entry_low[19:16] <= tbl_data[3:0];
          2'd3: entry_we         <= tbl_we;
        endcase
        entry_addr <= {3'd0, tbl_addr[8:2]};
        entry_data <= entry_low;
      end else begin
        if (tbl_addr[0]) entry_we <= tbl_we;
        else             entry_low[7:0] <= tbl_data;
        entry_addr <= tbl_addr[10:1];
        entry_data <= {4'd0, tbl_data, entry_low[7:0]};
      end
      entry_sel <= tbl_sel;
    end
  end

  // CAMERA CHAINS
  logic [5:0]   patch_valid, patch_ready, patch_last, patch_ref_valid;
  logic [23:0]  patch_col, patch_row;
  logic [167:0] patch_a, patch_d;
  logic [173:0] patch_b, patch_c, patch_e;

  logic [5:0]   ws_req, ws_take, rs_req, rs_ack;
  logic [131:0] ws_addr, rs_addr;
  logic [191:0] ws_data;
  logic [5:0]   rs_valid;
  logic [31:0]  rs_data [2];
  logic [1:0]   rst_ports;                   // clk_mem reset of the three ports of each SDRAM

  logic [5:0]   chain_reset;

  for (genvar k = 0; k < 6; k++) begin : g_cam
    logic chain_rst;

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc) chain_rst <= 1'b1;
      else          chain_rst <= ~run | stop[k] | chain_hold[k];

    assign chain_reset[k] = chain_rst;

    ofs_chain u_chain (
      .clk            (clk_proc),
      .rst            (chain_rst),
      .clk_pix        (cam_pclk[k]),
      .pad_d          (cam_d[10*k +: 10]),
      .pad_fv         (cam_fv[k]),
      .pad_lv         (cam_lv[k]),
      .cam_local      (2'(k % 3)),
      .act_w_in       (act_w),
      .act_h_in       (act_h),
      .line_total_in  (line_total),
      .frame_lines_in (frame_lines),
      .grid_cols_in   (grid_cols),
      .grid_rows_in   (grid_rows),
      .black          (black[10*k +: 10]),
      .cv             (cv[40*k +: 40]),
      .ch             (ch[40*k +: 40]),
      .shift          (shift[5*k +: 5]),
      .origin_x       (origin_x[10*k +: 10]),
      .origin_y       (origin_y[10*k +: 10]),
      .commit_applied (commit_applied[k]),
      .time_us        (time_us),
      .clip_level     (clip_level[10*k +: 10]),
      .exp_fresh      (exp_fresh[k]),
      .rec_sel        (rec_sel[k]),
      .rec_word       (rec_word),
      .rec_data       (rec_data[33*k +: 33]),
      .tbl_we         (entry_we[k]),
      .tbl_sel        (entry_sel),
      .tbl_addr       (entry_addr),
      .tbl_data       (entry_data),
      .sof            (cam_sof[k]),
      .fault          (fault[k]),
      .fault_code     (fault_code[k]),
      .frame_good     (frame_good[k]),
      .pclk_alive     (pclk_alive[k]),
      .overrun        (overrun[k]),
      .patch_valid    (patch_valid[k]),
      .patch_ready    (patch_ready[k]),
      .patch_col      (patch_col[4*k +: 4]),
      .patch_row      (patch_row[4*k +: 4]),
      .patch_last     (patch_last[k]),
      .patch_ref_valid(patch_ref_valid[k]),
      .patch_a        (patch_a[28*k +: 28]),
      .patch_b        (patch_b[29*k +: 29]),
      .patch_c        (patch_c[29*k +: 29]),
      .patch_d        (patch_d[28*k +: 28]),
      .patch_e        (patch_e[29*k +: 29]),
      .clk_mem        (clk_mem),
      .rst_mem        (rst_ports[k / 3]),
      .ws_req         (ws_req[k]),
      .ws_addr        (ws_addr[22*k +: 22]),
      .ws_take        (ws_take[k]),
      .ws_data        (ws_data[32*k +: 32]),
      .rs_req         (rs_req[k]),
      .rs_addr        (rs_addr[22*k +: 22]),
      .rs_ack         (rs_ack[k]),
      .rs_valid       (rs_valid[k]),
      .rs_data        (rs_data[k / 3])
    );
  end

  // IMU ANGLES, UPGRADE SETTINGS AND SHARED STORE
  logic         imu_ok, imu_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         imu_acc, upg_commit;   // for the testbench's event log
  logic [47:0]  imu_rate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [95:0]  imu_theta;
  logic [15:0]  imu_ticks;
  logic         upg_derot_en;
  logic [17:0]  upg_conf_t;
  logic [10:0]  upg_focal;
  logic [16:0]  upg_focal_recip;
  logic [11:0]  upg_cx2, upg_cy2;
  logic [15:0]  upg_shutter;
  logic [47:0]  upg_bias;
  logic [53:0]  upg_mount;
  logic         store_wr_req, store_wr_ack, store_rd_req, store_rd_ack, store_rd_valid;
  logic [8:0]   store_wr_addr, store_rd_addr;
  logic [35:0]  store_wr_data, store_rd_data;

  // SOLVER
  logic        flow_valid, flow_last;
  logic [2:0]  flow_cam;
  logic [3:0]  flow_col, flow_row;
  logic [7:0]  flow_x, flow_y;
  logic [57:0] flow_det;
  logic [1:0]  flow_conf;
  logic        flow_derot;

  ofs_solver u_solver (
    .clk            (clk_proc),
    .rst            (rst_proc),
    .patch_valid    (patch_valid),
    .patch_ready    (patch_ready),
    .patch_col      (patch_col),
    .patch_row      (patch_row),
    .patch_last     (patch_last),
    .patch_ref_valid(patch_ref_valid),
    .patch_a        (patch_a),
    .patch_b        (patch_b),
    .patch_c        (patch_c),
    .patch_d        (patch_d),
    .patch_e        (patch_e),
    .cam_ok         (~cam_lost),
    .det_mant       (det_mant),
    .det_exp        (det_exp),
    .flow_valid     (flow_valid),
    .flow_cam       (flow_cam),
    .flow_col       (flow_col),
    .flow_row       (flow_row),
    .flow_last      (flow_last),
    .flow_x         (flow_x),
    .flow_y         (flow_y),
    .flow_det       (flow_det),
    .cam_sof        (cam_sof),
    .chain_reset    (chain_reset),
    .imu_theta      (imu_theta),
    .imu_ticks      (imu_ticks),
    .imu_ok         (imu_ok),
    .imu_hold       (imu_hold),
    .upg_derot_en   (upg_derot_en),
    .upg_conf_t     (upg_conf_t),
    .upg_focal      (upg_focal),
    .upg_focal_recip(upg_focal_recip),
    .upg_cx2        (upg_cx2),
    .upg_cy2        (upg_cy2),
    .upg_shutter    (upg_shutter),
    .upg_bias       (upg_bias),
    .upg_mount      (upg_mount),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .store_wr_req   (store_wr_req),
    .store_wr_addr  (store_wr_addr),
    .store_wr_data  (store_wr_data),
    .store_wr_ack   (store_wr_ack),
    .store_rd_req   (store_rd_req),
    .store_rd_addr  (store_rd_addr),
    .store_rd_ack   (store_rd_ack),
    .store_rd_valid (store_rd_valid),
    .store_rd_data  (store_rd_data),
    .flow_conf      (flow_conf),
    .flow_derot     (flow_derot)
  );

  // SDRAM CONTROLLERS
  logic [1:0]  mem_ready, refresh_late;
  logic [31:0] busy_count [2];

  // The ports of each SDRAM stay in reset until its controller is ready, so that no stream
  // restarts while the controller initialises.
  for (genvar d = 0; d < 2; d++) begin : g_port_reset
    always_ff @(posedge clk_mem or posedge rst_mem)
      if (rst_mem) rst_ports[d] <= 1'b1;
      else         rst_ports[d] <= ~mem_ready[d];
  end

  ofs_sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) u_mem0 (
    .clk         (clk_mem),
    .clk_fwd     (clk_mem_fwd),
    .rst         (rst_mem),
    .rst_cold    (rst_mem_cold),
    .ready       (mem_ready[0]),
    .refresh_late(refresh_late[0]),
    .ws_req      (ws_req[2:0]),
    .ws_addr     (ws_addr[65:0]),
    .ws_take     (ws_take[2:0]),
    .ws_data     (ws_data[95:0]),
    .rs_req      (rs_req[2:0]),
    .rs_addr     (rs_addr[65:0]),
    .rs_ack      (rs_ack[2:0]),
    .rs_valid    (rs_valid[2:0]),
    .rs_data     (rs_data[0]),
    .busy_count  (busy_count[0]),
    .sd_clk      (sd0_clk),
    .sd_cke      (sd0_cke),
    .sd_cs_n     (sd0_cs_n),
    .sd_ras_n    (sd0_ras_n),
    .sd_cas_n    (sd0_cas_n),
    .sd_we_n     (sd0_we_n),
    .sd_ba       (sd0_ba),
    .sd_a        (sd0_a),
    .sd_dqm      (sd0_dqm),
    .sd_dq       (sd0_dq)
  );

  ofs_sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) u_mem1 (
    .clk         (clk_mem),
    .clk_fwd     (clk_mem_fwd),
    .rst         (rst_mem),
    .rst_cold    (rst_mem_cold),
    .ready       (mem_ready[1]),
    .refresh_late(refresh_late[1]),
    .ws_req      (ws_req[5:3]),
    .ws_addr     (ws_addr[131:66]),
    .ws_take     (ws_take[5:3]),
    .ws_data     (ws_data[191:96]),
    .rs_req      (rs_req[5:3]),
    .rs_addr     (rs_addr[131:66]),
    .rs_ack      (rs_ack[5:3]),
    .rs_valid    (rs_valid[5:3]),
    .rs_data     (rs_data[1]),
    .busy_count  (busy_count[1]),
    .sd_clk      (sd1_clk),
    .sd_cke      (sd1_cke),
    .sd_cs_n     (sd1_cs_n),
    .sd_ras_n    (sd1_ras_n),
    .sd_cas_n    (sd1_cas_n),
    .sd_we_n     (sd1_we_n),
    .sd_ba       (sd1_ba),
    .sd_a        (sd1_a),
    .sd_dqm      (sd1_dqm),
    .sd_dq       (sd1_dq)
  );

  // MEMORY STATUS INTO CLK_PROC
  // Levels only, each bit on its own synchronizer: ready and the sticky late flags change rarely.
  logic [3:0] mem_status;
  logic       mem_error;

  ofs_sync #(.WIDTH(4)) u_mem_status (.clk(clk_proc), .d({refresh_late, mem_ready}), .q(mem_status));

  always_ff @(posedge clk_proc)
    mem_error <= |overrun;

  // HOST PORT
  logic spi_miso_out, spi_miso_oe;
  logic flash_sck, flash_cs_n_d, flash_mosi_d, flash_miso_q, flash_wp_n_d, flash_hold_n_d;
  logic imu_sck_d, imu_cs_n_d, imu_mosi_d, imu_miso_q;

  ofs_host u_host (
    .clk           (clk_proc),
    .rst           (rst_proc),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso_out),
    .spi_miso_oe   (spi_miso_oe),
    .irq           (irq),
    .flow_valid    (flow_valid),
    .flow_cam      (flow_cam),
    .flow_col      (flow_col),
    .flow_row      (flow_row),
    .flow_last     (flow_last),
    .flow_x        (flow_x),
    .flow_y        (flow_y),
    .flow_conf     (flow_conf),
    .flow_derot    (flow_derot),
    .cam_leave     (cam_leave),
    .chain_reset   (chain_reset),
    .cam_sof       (cam_sof),
    .commit_applied(commit_applied),
    .cam_joined    (cam_joined),
    .time_us       (time_us),
    .clip_level    (clip_level),
    .exp_fresh     (exp_fresh),
    .rec_sel       (rec_sel),
    .rec_word      (rec_word),
    .rec_data      (rec_data),
    .black         (black),
    .cv            (cv),
    .ch            (ch),
    .shift         (shift),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .stop          (stop),
    .run           (run),
    .act_w         (act_w),
    .act_h         (act_h),
    .line_total    (line_total),
    .frame_lines   (frame_lines),
    .grid_cols     (grid_cols),
    .grid_rows     (grid_rows),
    .det_mant      (det_mant),
    .det_exp       (det_exp),
    .mem_reset_req (mem_reset_req),
    .proc_reset_req(proc_reset_req),
    .cam_restart   (cam_restart),
    .tbl_we        (tbl_we),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .sensor_addr   (sensor_addr),
    .script_len    (script_len),
    .reset_width   (reset_width),
    .reset_wait    (reset_wait),
    .soft_reg      (soft_reg),
    .soft_value    (soft_value),
    .restart_reg   (restart_reg),
    .restart_value (restart_value),
    .soft_wait     (soft_wait),
    .exp_req       (exp_req),
    .gain_req      (gain_req),
    .acc_write_req (acc_write_req),
    .acc_read_req  (acc_read_req),
    .acc_result_sel(acc_result_sel),
    .exp_busy      (exp_busy),
    .gain_busy     (gain_busy),
    .acc_busy      (acc_busy),
    .xfer_end      (xfer_end),
    .xfer_nack     (xfer_nack),
    .acc_end       (acc_end),
    .acc_nack      (acc_nack),
    .acc_aborted   (acc_aborted),
    .acc_result    (acc_result),
    .script_addr   (script_addr),
    .script_read   (script_read),
    .script_data   (script_data),
    .store_wr_req  (store_wr_req),
    .store_wr_addr (store_wr_addr),
    .store_wr_data (store_wr_data),
    .store_wr_ack  (store_wr_ack),
    .store_rd_req  (store_rd_req),
    .store_rd_addr (store_rd_addr),
    .store_rd_ack  (store_rd_ack),
    .store_rd_valid(store_rd_valid),
    .store_rd_data (store_rd_data),
    .imu_theta     (imu_theta),
    .imu_ticks     (imu_ticks),
    .imu_ok        (imu_ok),
    .imu_hold      (imu_hold),
    .imu_acc       (imu_acc),
    .imu_rate      (imu_rate),
    .upg_commit    (upg_commit),
    .upg_derot_en  (upg_derot_en),
    .upg_conf_t    (upg_conf_t),
    .upg_focal     (upg_focal),
    .upg_focal_recip(upg_focal_recip),
    .upg_cx2       (upg_cx2),
    .upg_cy2       (upg_cy2),
    .upg_shutter   (upg_shutter),
    .upg_bias      (upg_bias),
    .upg_mount     (upg_mount),
    .cam_lost      (cam_lost),
    .cam_recovering(cam_recovering),
    .cam_nack      (cam_nack),
    .cam_frames    (cam_frames),
    .cam_faults    (cam_faults),
    .cam_overruns  (cam_overruns),
    .mem_status    (mem_status),
    .mem_error     (mem_error),
    .flash_sck     (flash_sck),
    .flash_cs_n    (flash_cs_n_d),
    .flash_mosi    (flash_mosi_d),
    .flash_miso    (flash_miso_q),
    .flash_wp_n    (flash_wp_n_d),
    .flash_hold_n  (flash_hold_n_d),
    .imu_sck       (imu_sck_d),
    .imu_cs_n      (imu_cs_n_d),
    .imu_mosi      (imu_mosi_d),
    .imu_miso      (imu_miso_q),
    .imu_int       (imu_int)
  );

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

  // CONFIGURATION FLASH
  // CS_N, MOSI, WP_N and HOLD_N leave from I/O registers and MISO is captured in one, while SCK
  // goes from the engine's flop to USRMCLK a clock earlier. MOSI therefore changes in the middle
  // of SCK low, and MISO is captured in the clock before SCK falls.
  ofs_out_reg #(.WIDTH(4), .INIT(4'b1101)) u_flash_out (
    .clk (clk_proc),
    .rst (rst_proc),
    .d   ({flash_hold_n_d, flash_wp_n_d, flash_mosi_d, flash_cs_n_d}),
    .pad ({flash_hold_n, flash_wp_n, flash_mosi, flash_cs_n})
  );

  ofs_in_reg u_flash_in (.clk(clk_proc), .pad(flash_miso), .q(flash_miso_q));

  ofs_usrmclk u_flash_mclk (.sck(flash_sck));

  // IMU
  // SCK, CS_N and MOSI leave from I/O registers and MISO is captured in one. The data-ready
  // line is synchronized in the IMU reader.
  ofs_out_reg #(.WIDTH(3), .INIT(3'b010)) u_imu_out (
    .clk (clk_proc),
    .rst (rst_proc),
    .d   ({imu_mosi_d, imu_cs_n_d, imu_sck_d}),
    .pad ({imu_mosi, imu_cs_n, imu_sck})
  );

  ofs_in_reg u_imu_in (.clk(clk_proc), .pad(imu_miso), .q(imu_miso_q));

endmodule

// Host port: SPI slave, register file, flow buffer, IMU reader and configuration-flash engine.
module ofs_host #(
  parameter int unsigned FLASH_ERASE_LIMIT   = 400_000_000,   // clocks, 4 s
  parameter int unsigned FLASH_PROGRAM_LIMIT = 1_000_000      // clocks, 10 ms
) (
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst,             // also clears the SPI byte hand-over

  // SPI pins
  input  logic         spi_sck,
  input  logic         spi_cs_n,        // clears the SPI shift logic, and is synchronized into clk
  /* verilator lint_on SYNCASYNCNET */
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         spi_miso_oe,
  output logic         irq,

  // Flow results and camera events
  input  logic         flow_valid,
  input  logic [2:0]   flow_cam,
  input  logic [3:0]   flow_col,
  input  logic [3:0]   flow_row,
  input  logic         flow_last,
  input  logic [7:0]   flow_x,
  input  logic [7:0]   flow_y,
  input  logic [1:0]   flow_conf,
  input  logic         flow_derot,
  input  logic [5:0]   cam_leave,
  input  logic [5:0]   chain_reset,     // level, chain k held in reset
  input  logic [5:0]   cam_sof,
  output logic [5:0]   commit_applied,
  output logic [5:0]   cam_joined,

  // Active per-camera settings
  output logic [59:0]  black,
  output logic [239:0] cv,
  output logic [239:0] ch,
  output logic [29:0]  shift,
  output logic [59:0]  origin_x,
  output logic [59:0]  origin_y,
  output logic [5:0]   stop,

  // Global settings
  output logic         run,
  output logic [10:0]  act_w,
  output logic [9:0]   act_h,
  output logic [10:0]  line_total,
  output logic [9:0]   frame_lines,
  output logic [3:0]   grid_cols,
  output logic [3:0]   grid_rows,
  output logic [7:0]   det_mant,
  output logic [5:0]   det_exp,
  output logic         mem_reset_req,
  output logic         proc_reset_req,
  output logic [5:0]   cam_restart,

  // Table write port
  output logic [5:0]   tbl_we,
  output logic         tbl_sel,
  output logic [10:0]  tbl_addr,
  output logic [7:0]   tbl_data,

  // Sensor settings and script memory
  output logic [41:0]  sensor_addr,
  output logic [35:0]  script_len,
  output logic [95:0]  reset_width,
  output logic [95:0]  reset_wait,
  output logic [95:0]  soft_reg,
  output logic [95:0]  soft_value,
  output logic [95:0]  restart_reg,
  output logic [95:0]  restart_value,
  input  logic [7:0]   script_addr,
  input  logic         script_read,
  output logic [31:0]  script_data,

  // Shared store, solver side
  input  logic         store_wr_req,
  input  logic [8:0]   store_wr_addr,
  input  logic [35:0]  store_wr_data,
  output logic         store_wr_ack,
  input  logic         store_rd_req,
  input  logic [8:0]   store_rd_addr,
  output logic         store_rd_ack,
  output logic         store_rd_valid,
  output logic [35:0]  store_rd_data,

  // IMU angles and upgrade settings for the solver
  output logic [95:0]  imu_theta,
  output logic [15:0]  imu_ticks,
  output logic         imu_ok,
  input  logic         imu_hold,
  output logic         imu_acc,
  output logic [47:0]  imu_rate,
  output logic         upg_commit,
  output logic         upg_derot_en,
  output logic [17:0]  upg_conf_t,
  output logic [10:0]  upg_focal,
  output logic [16:0]  upg_focal_recip,
  output logic [11:0]  upg_cx2,
  output logic [11:0]  upg_cy2,
  output logic [15:0]  upg_shutter,
  output logic [47:0]  upg_bias,
  output logic [53:0]  upg_mount,

  // Status
  input  logic [5:0]   cam_lost,
  input  logic [5:0]   cam_recovering,
  input  logic [5:0]   cam_nack,
  input  logic [95:0]  cam_frames,
  input  logic [47:0]  cam_faults,
  input  logic [47:0]  cam_overruns,
  input  logic [3:0]   mem_status,
  input  logic         mem_error,

  // Configuration flash, ahead of the I/O registers
  output logic         flash_sck,
  output logic         flash_cs_n,
  output logic         flash_mosi,
  input  logic         flash_miso,
  output logic         flash_wp_n,
  output logic         flash_hold_n,

  // IMU, ahead of the I/O registers except imu_int
  output logic         imu_sck,
  output logic         imu_cs_n,
  output logic         imu_mosi,
  input  logic         imu_miso,
  input  logic         imu_int,

  // Time base, frame records and exposure (release 2.1)
  output logic [31:0]  time_us,
  output logic [59:0]  clip_level,
  output logic [5:0]   exp_fresh,
  output logic [5:0]   rec_sel,
  output logic [1:0]   rec_word,
  input  logic [197:0] rec_data,        // camera k in bits 33k+32 to 33k

  // Exposure, gain and access requests to the health unit
  output logic [95:0]  soft_wait,
  output logic [5:0]   exp_req,
  output logic [5:0]   gain_req,
  output logic [5:0]   acc_write_req,
  output logic [5:0]   acc_read_req,
  output logic [5:0]   acc_result_sel,
  input  logic [5:0]   exp_busy,
  input  logic [5:0]   gain_busy,
  input  logic [5:0]   acc_busy,
  input  logic [5:0]   xfer_end,
  input  logic [5:0]   xfer_nack,
  input  logic [5:0]   acc_end,
  input  logic [5:0]   acc_nack,
  input  logic [5:0]   acc_aborted,
  input  logic [15:0]  acc_result
);

  logic        bus_write, bus_read, bus_read_first, bus_idle;
  logic [15:0] bus_addr;
  logic [7:0]  bus_wdata;
  logic        bus_rvalid;
  logic [7:0]  bus_rdata;
  logic [7:0]  regs_rdata, flow_rdata, flash_rdata, records_rdata, flags_rdata;
  logic        flash_done, flash_refused;

  logic [7:0]  set_seq;
  logic [5:0]  set_present;
  logic        set_ready, cam_back;

  logic        rec_post, rec_derot, latch_hold;
  logic [2:0]  rec_cam;
  logic [1:0]  rec_bank, bank_newest, bank_read;
  logic [5:0]  read_present, present_now;
  logic [9:0]  patches;
  logic        filling, set_we, set_busy, seq_read, result_high;
  logic [5:0]  fill_entry, seq_offset;
  logic [3:0]  set_lanes;
  logic [15:0] set_value;

  logic        hold;
  logic        imu_enable, imu_retry;
  logic [6:0]  imu_id_reg, imu_data_reg;
  logic [7:0]  imu_id_value, imu_check_mask, imu_check_value;
  logic [5:0]  imu_script_len, imu_status;
  logic [15:0] imu_tick, imu_timeout, imu_retry_us;
  logic        imu_script_req, imu_script_grant;
  logic [4:0]  imu_script_entry;
  logic        imu_fault, imu_back;

  // Ticks and commits wait while the solver forms a frame start. imu_hold comes from the
  // solver's region, so it is registered before any logic, and the frame starts are registered
  // beside it. The solver raises imu_hold only in the cycle after a frame start, so a rising
  // imu_hold is covered by sof_q and a lasting one by imu_hold_q. The hold therefore covers
  // every cycle of imu_hold or cam_sof and ends one cycle after imu_hold falls.
  logic       imu_hold_q;
  logic [5:0] sof_q;

  always_ff @(posedge clk) begin
    imu_hold_q <= imu_hold;
    sof_q      <= cam_sof;
  end

  assign hold = imu_hold_q || sof_q != 6'd0 || cam_sof != 6'd0;

  // TIME BASE
  // time_us is floor(c / 100) in cycle c after the reset release. The prescaler is a 7-bit LFSR
  // reloaded after 100 states. The next count is formed bit by bit in a ring during the first 32
  // cycles of each period and taken over in its last cycle, which costs a few LUTs in place of a
  // 32-bit incrementer.
  localparam logic [6:0] PHASE_0  = 7'h01;
  localparam logic [6:0] PHASE_31 = 7'h0B;
  localparam logic [6:0] PHASE_99 = 7'h5D;

  logic [6:0]  phase;
  logic        period_end, ring_on, carry;
  logic [31:0] time_next;

  assign period_end = phase == PHASE_99;

  always_ff @(posedge clk) begin
    if (rst || period_end) begin
      phase   <= PHASE_0;
      ring_on <= 1'b1;
      carry   <= 1'b1;
    end else begin
      phase <= {phase[5:0], phase[6] ^ phase[5]};
      if (phase == PHASE_31) ring_on <= 1'b0;
      if (ring_on)           carry   <= carry && time_next[0];
    end
    if (rst) begin
      time_next <= '0;
      time_us   <= '0;
    end else begin
      if (ring_on)    time_next <= {time_next[0] ^ carry, time_next[31:1]};
      if (period_end) time_us   <= time_next;
    end
  end

  // A transfer starts in the first cycle in which the CS_N synchronizer shows CS_N low
  logic idle_q, cs_fall;

  always_ff @(posedge clk) idle_q <= bus_idle;

  assign cs_fall = idle_q && !bus_idle && !rst;

  // SPI SLAVE

  ofs_spi_slave spi (
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_miso_oe    (spi_miso_oe),
    .clk            (clk),
    .rst            (rst),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_read_first (bus_read_first),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rvalid     (bus_rvalid),
    .bus_rdata      (bus_rdata),
    .bus_idle       (bus_idle)
  );

  // REGISTERS

  ofs_host_regs regs (
    .clk            (clk),
    .rst            (rst),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (regs_rdata),
    .cam_sof        (cam_sof),
    .commit_applied (commit_applied),
    .black          (black),
    .cv             (cv),
    .ch             (ch),
    .shift          (shift),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .stop           (stop),
    .run            (run),
    .act_w          (act_w),
    .act_h          (act_h),
    .line_total     (line_total),
    .frame_lines    (frame_lines),
    .grid_cols      (grid_cols),
    .grid_rows      (grid_rows),
    .det_mant       (det_mant),
    .det_exp        (det_exp),
    .mem_reset_req  (mem_reset_req),
    .proc_reset_req (proc_reset_req),
    .cam_restart    (cam_restart),
    .tbl_we         (tbl_we),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_data       (tbl_data),
    .sensor_addr    (sensor_addr),
    .script_len     (script_len),
    .reset_width    (reset_width),
    .reset_wait     (reset_wait),
    .soft_reg       (soft_reg),
    .soft_value     (soft_value),
    .restart_reg    (restart_reg),
    .restart_value  (restart_value),
    .script_addr    (script_addr),
    .script_read    (script_read),
    .script_data    (script_data),
    .store_wr_req   (store_wr_req),
    .store_wr_addr  (store_wr_addr),
    .store_wr_data  (store_wr_data),
    .store_wr_ack   (store_wr_ack),
    .store_rd_req   (store_rd_req),
    .store_rd_addr  (store_rd_addr),
    .store_rd_ack   (store_rd_ack),
    .store_rd_valid (store_rd_valid),
    .store_rd_data  (store_rd_data),
    .imu_enable     (imu_enable),
    .imu_retry      (imu_retry),
    .imu_id_reg     (imu_id_reg),
    .imu_id_value   (imu_id_value),
    .imu_data_reg   (imu_data_reg),
    .imu_check_mask (imu_check_mask),
    .imu_check_value(imu_check_value),
    .imu_script_len (imu_script_len),
    .imu_tick       (imu_tick),
    .imu_timeout    (imu_timeout),
    .imu_retry_us   (imu_retry_us),
    .imu_script_req (imu_script_req),
    .imu_script_entry(imu_script_entry),
    .imu_script_grant(imu_script_grant),
    .imu_status     (imu_status),
    .imu_rate       (imu_rate),
    .hold           (hold),
    .upg_commit     (upg_commit),
    .upg_derot_en   (upg_derot_en),
    .upg_conf_t     (upg_conf_t),
    .upg_focal      (upg_focal),
    .upg_focal_recip(upg_focal_recip),
    .upg_cx2        (upg_cx2),
    .upg_cy2        (upg_cy2),
    .upg_shutter    (upg_shutter),
    .upg_bias       (upg_bias),
    .upg_mount      (upg_mount),
    .cam_joined     (cam_joined),
    .cam_lost       (cam_lost),
    .cam_recovering (cam_recovering),
    .cam_nack       (cam_nack),
    .cam_frames     (cam_frames),
    .cam_faults     (cam_faults),
    .cam_overruns   (cam_overruns),
    .mem_status     (mem_status),
    .set_seq        (set_seq),
    .set_present    (set_present),
    .cam_leave      (cam_leave),
    .clip_level     (clip_level),
    .soft_wait      (soft_wait),
    .exp_fresh      (exp_fresh),
    .exp_req        (exp_req),
    .gain_req       (gain_req),
    .acc_write_req  (acc_write_req),
    .acc_read_req   (acc_read_req),
    .acc_result_sel (acc_result_sel),
    .result_high    (result_high),
    .exp_busy       (exp_busy),
    .gain_busy      (gain_busy),
    .acc_busy       (acc_busy),
    .xfer_end       (xfer_end),
    .xfer_nack      (xfer_nack),
    .acc_end        (acc_end),
    .acc_nack       (acc_nack),
    .acc_aborted    (acc_aborted),
    .filling        (filling),
    .fill_entry     (fill_entry),
    .set_we         (set_we),
    .set_lanes      (set_lanes),
    .set_value      (set_value),
    .set_busy       (set_busy),
    .seq_read       (seq_read),
    .seq_offset     (seq_offset),
    .set_rdata      (records_rdata),
    .ev_set_ready   (set_ready),
    .ev_cam_fault   (|cam_leave),
    .ev_cam_back    (cam_back),
    .ev_flash_done  (flash_done),
    .ev_flash_refused(flash_refused),
    .ev_mem_error   (mem_error),
    .ev_imu_fault   (imu_fault),
    .ev_imu_back    (imu_back),
    .irq            (irq)
  );

  // IMU READER

  ofs_imu imu (
    .clk            (clk),
    .rst            (rst),
    .enable         (imu_enable),
    .retry          (imu_retry),
    .id_reg         (imu_id_reg),
    .id_value       (imu_id_value),
    .data_reg       (imu_data_reg),
    .check_mask     (imu_check_mask),
    .check_value    (imu_check_value),
    .script_len     (imu_script_len),
    .tick_cycles    (imu_tick),
    .timeout_us     (imu_timeout),
    .retry_us       (imu_retry_us),
    .script_req     (imu_script_req),
    .script_entry   (imu_script_entry),
    .script_grant   (imu_script_grant),
    .script_data    (script_data),
    .imu_sck        (imu_sck),
    .imu_cs_n       (imu_cs_n),
    .imu_mosi       (imu_mosi),
    .imu_miso       (imu_miso),
    .imu_int        (imu_int),
    .hold           (hold),
    .imu_theta      (imu_theta),
    .imu_ticks      (imu_ticks),
    .imu_ok         (imu_ok),
    .imu_acc        (imu_acc),
    .imu_rate       (imu_rate),
    .status         (imu_status),
    .ev_fault       (imu_fault),
    .ev_back        (imu_back)
  );

  // FLOW BUFFER

  ofs_flow_buffer flow (
    .clk            (clk),
    .rst            (rst),
    .flow_valid     (flow_valid),
    .flow_cam       (flow_cam),
    .flow_col       (flow_col),
    .flow_row       (flow_row),
    .flow_last      (flow_last),
    .flow_x         (flow_x),
    .flow_y         (flow_y),
    .flow_conf      (flow_conf),
    .flow_derot     (flow_derot),
    .cam_leave      (cam_leave),
    .chain_reset    (chain_reset),
    .run            (run),
    .grid_cols      (grid_cols),
    .grid_rows      (grid_rows),
    .line_total     (line_total),
    .frame_lines    (frame_lines),
    .bus_read       (bus_read),
    .bus_read_first (bus_read_first),
    .bus_addr       (bus_addr),
    .bus_idle       (bus_idle),
    .bus_rdata      (flow_rdata),
    .joined         (cam_joined),
    .set_seq        (set_seq),
    .set_present    (set_present),
    .set_ready      (set_ready),
    .cam_back       (cam_back),
    .rec_post       (rec_post),
    .rec_cam        (rec_cam),
    .rec_derot      (rec_derot),
    .rec_bank       (rec_bank),
    .bank_newest    (bank_newest),
    .bank_read      (bank_read),
    .read_present   (read_present),
    .present_now    (present_now),
    .patches        (patches),
    .latch_hold     (latch_hold)
  );

  // RECORDS

  // Each chain's rec_data is 0 unless it was selected, so the records are ORed
  logic [32:0] rec_any;

  always @(*) begin
    rec_any = '0;
    for (int k = 0; k < 6; k++) rec_any = rec_any | rec_data[33*k +: 33];
  end

  ofs_records records (
    .clk            (clk),
    .rst            (rst),
    .time_us        (time_us),
    .cs_fall        (cs_fall),
    .post           (rec_post),
    .post_cam       (rec_cam),
    .post_bank      (rec_bank),
    .post_derot     (rec_derot),
    .set_ready      (set_ready),
    .bank_newest    (bank_newest),
    .bank_read      (bank_read),
    .read_present   (read_present),
    .present_now    (present_now),
    .patches        (patches),
    .latch_hold     (latch_hold),
    .rec_sel        (rec_sel),
    .rec_word       (rec_word),
    .rec_data       (rec_any),

    .bus_read       (bus_read),
    .bus_addr       (bus_addr),
    .bus_rdata      (records_rdata),
    .flags_rdata    (flags_rdata),
    .fill           (filling),
    .fill_entry     (fill_entry),
    .set_we         (set_we),
    .set_lanes      (set_lanes),
    .set_value      (set_value),
    .set_busy       (set_busy),
    .seq_read       (seq_read),
    .seq_offset     (seq_offset)
  );

  // FLASH ENGINE

  ofs_flash #(
    .ERASE_LIMIT    (FLASH_ERASE_LIMIT),
    .PROGRAM_LIMIT  (FLASH_PROGRAM_LIMIT)
  ) flash (
    .clk            (clk),
    .rst            (rst),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (flash_rdata),
    .ev_done        (flash_done),
    .ev_refused     (flash_refused),
    .flash_sck      (flash_sck),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso)
  );

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // READ RETURN

  // The four sources answer three cycles after bus_read, and their choice is registered once
  // more, so a byte reaches the SPI slave four cycles after its bus_read. The register file, the
  // flash engine and the records read 0 outside their windows, and the flow buffer is chosen by
  // address.
  logic [3:0] read_pipe;
  logic [2:0] flow_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      flow_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], bus_read};
      flow_pipe <= {flow_pipe[1:0], bus_addr >= 16'h7FFC};
    end
    bus_rdata <= (flow_pipe[2] ? flow_rdata : regs_rdata) | flash_rdata | records_rdata | flags_rdata |
                 (result_high ? acc_result[15:8] : acc_result[7:0]);
  end

  assign bus_rvalid = read_pipe[3];

endmodule

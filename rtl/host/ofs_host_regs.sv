// Host register file with double-buffered per-camera settings.
module ofs_host_regs (
  input  logic         clk,
  input  logic         rst,

  // Register bus
  input  logic         bus_write,
  input  logic         bus_read,
  input  logic [15:0]  bus_addr,
  input  logic [7:0]   bus_wdata,
  output logic [7:0]   bus_rdata,       // three cycles after bus_read

  // Frame starts and commits
  input  logic [5:0]   cam_sof,
  output logic [5:0]   commit_applied,

  // Active per-camera settings, camera k in slice k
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
  output logic         tbl_sel,         // 0 defect list, 1 gain grid
  output logic [10:0]  tbl_addr,        // byte offset in the table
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
  input  logic [7:0]   script_addr,     // camera and entry
  input  logic         script_read,     // script_addr is needed this cycle
  output logic [31:0]  script_data,     // one cycle after script_addr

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

  // IMU reader
  output logic         imu_enable,
  output logic         imu_retry,
  output logic [6:0]   imu_id_reg,
  output logic [7:0]   imu_id_value,
  output logic [6:0]   imu_data_reg,
  output logic [7:0]   imu_check_mask,
  output logic [7:0]   imu_check_value,
  output logic [5:0]   imu_script_len,
  output logic [15:0]  imu_tick,
  output logic [15:0]  imu_timeout,
  output logic [15:0]  imu_retry_us,
  input  logic         imu_script_req,
  input  logic [4:0]   imu_script_entry,
  output logic         imu_script_grant,
  input  logic [5:0]   imu_status,
  input  logic [47:0]  imu_rate,

  // Upgrade settings, active copy
  input  logic         hold,            // imu_hold or a frame start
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
  input  logic [5:0]   cam_joined,
  input  logic [5:0]   cam_lost,
  input  logic [5:0]   cam_recovering,
  input  logic [5:0]   cam_nack,
  input  logic [95:0]  cam_frames,
  input  logic [47:0]  cam_faults,
  input  logic [47:0]  cam_overruns,
  input  logic [3:0]   mem_status,
  input  logic [7:0]   set_seq,
  input  logic [5:0]   set_present,

  // Exposure, gain and sensor access (release 2.1)
  input  logic [5:0]   cam_leave,
  output logic [59:0]  clip_level,
  output logic [95:0]  soft_wait,
  output logic [5:0]   exp_fresh,
  output logic [5:0]   exp_req,
  output logic [5:0]   gain_req,
  output logic [5:0]   acc_write_req,
  output logic [5:0]   acc_read_req,
  output logic [5:0]   acc_result_sel,  // two cycles after the read of ACCESS_RESULT
  output logic         result_high,     // the high byte is read, with acc_result
  input  logic [5:0]   exp_busy,
  input  logic [5:0]   gain_busy,
  input  logic [5:0]   acc_busy,
  input  logic [5:0]   xfer_end,
  input  logic [5:0]   xfer_nack,
  input  logic [5:0]   acc_end,
  input  logic [5:0]   acc_nack,
  input  logic [5:0]   acc_aborted,

  // Settings in the records RAM
  output logic         filling,
  output logic [5:0]   fill_entry,
  output logic         set_we,
  output logic [3:0]   set_lanes,
  output logic [15:0]  set_value,
  input  logic         set_busy,
  output logic         seq_read,
  output logic [5:0]   seq_offset,
  input  logic [7:0]   set_rdata,       // three cycles after seq_read

  // Interrupt events
  input  logic         ev_set_ready,
  input  logic         ev_cam_fault,
  input  logic         ev_cam_back,
  input  logic         ev_flash_done,
  input  logic         ev_flash_refused,
  input  logic         ev_mem_error,
  input  logic         ev_imu_fault,
  input  logic         ev_imu_back,
  output logic         irq
);

  localparam logic [7:0] ID_VALUE      = 8'h5A;
  localparam logic [7:0] VERSION_VALUE = 8'h04;
  localparam logic [39:0] TAPS_DEFAULT = 40'h01_04_06_04_01;
  localparam logic [53:0] MOUNT_DEFAULT = {9'h1A5, 9'h085, 9'h070, 9'h131, 9'h174, 9'h035};

  // IMU and upgrade reset values
  localparam logic [6:0]  IMU_ID_REG_RESET    = 7'h75;
  localparam logic [7:0]  IMU_ID_VALUE_RESET  = 8'h47;
  localparam logic [6:0]  IMU_DATA_REG_RESET  = 7'h25;
  localparam logic [7:0]  IMU_MASK_RESET      = 8'h88;
  localparam logic [7:0]  IMU_VALUE_RESET     = 8'h08;
  localparam logic [15:0] IMU_TICK_RESET      = 16'd1400;
  localparam logic [15:0] IMU_TIMEOUT_RESET   = 16'd500;
  localparam logic [15:0] IMU_RETRY_RESET     = 16'd10000;
  localparam logic [17:0] CONF_T_RESET        = {6'd44, 6'd40, 6'd36};
  localparam logic [10:0] FOCAL_RESET         = 11'd512;
  localparam logic [16:0] FOCAL_RECIP_RESET   = 17'd16384;
  localparam logic [11:0] CX2_RESET           = 12'd1023;
  localparam logic [11:0] CY2_RESET           = 12'd767;
  localparam logic [15:0] SHUTTER_RESET       = 16'd2675;

  import ofs_default_script::*;

  // ADDRESS DECODE

  logic       addr_global;
  logic       addr_camera;
  logic [2:0] addr_cam;
  logic [5:0] addr_block;                  // bit k, the address is in camera k's block
  logic [5:0] addr_offset;
  // The offset is registered once for the global block and once for each camera block, each
  // copy enabled by a read of its own block. Copies without enables would be merged by
  // synthesis with every other registered bus address, and that one flop would drive all read
  // multiplexers and write decoders of the host unit.
  logic [5:0] read_offset;
  logic       read_camera;                 // the address is in a camera block, registered
  logic [2:0] read_cam;                    // its camera, registered

  always @(*) begin
    addr_global = bus_addr[15:6] == 10'd0;
    addr_offset = bus_addr[5:0];
    addr_cam    = 3'(bus_addr[8:6] - 3'd4);
    addr_camera = bus_addr[15:10] == 6'd0 && bus_addr[9:6] >= 4'd4 && bus_addr[9:6] <= 4'd9;
    for (int k = 0; k < 6; k++)
      addr_block[k] = bus_addr[15:6] == 10'(4 + k);
  end

  // Writes take effect one cycle after the bus strobe, from registered and
  // partly decoded copies, to keep decoding off the write paths. The table and
  // script decodes are registered from the bus address with it.
  logic        wr_en;
  logic [15:0] wr_addr;
  logic [7:0]  wr_data;
  logic [5:0]  wr_select;                  // camera block written
  logic        wr_global, wr_camera, wr_defect, wr_gain, wr_script;
  logic        wr_new;                     // a camera block at 0x14 and above
  logic [2:0]  wr_cam, tbl_cam;
  logic [5:0]  wr_offset;
  logic        tbl_in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en     <= 1'b0;
      wr_select <= '0;
      wr_new    <= 1'b0;
    end else begin
      wr_en     <= bus_write;
      wr_new    <= bus_write && addr_camera && addr_offset >= 6'h14;
      for (int k = 0; k < 6; k++)
        wr_select[k] <= bus_write && addr_block[k];
    end
    wr_addr <= bus_addr;
    wr_data <= bus_wdata;
    wr_defect    <= bus_addr[15:12] == 4'h1 && bus_addr[11:9] <= 3'd5;
    wr_gain      <= bus_addr[15:11] >= 5'd4 && bus_addr[15:11] <= 5'd9;
    tbl_cam      <= bus_addr[15:12] == 4'h1 && bus_addr[11:9] <= 3'd5 ? bus_addr[11:9] : 3'(bus_addr[13:11] - 3'd4);
    tbl_in_range <= (bus_addr[15:12] == 4'h1 && bus_addr[11:9] <= 3'd5) ||
                    (bus_addr[15:11] >= 5'd4 && bus_addr[15:11] <= 5'd9 && bus_addr[10:0] <= 11'h671);
    wr_script    <= bus_addr[15:11] == 5'h0C && bus_addr[10:8] <= 3'd6 && !bus_addr[7];
  end

  always @(*) begin
    wr_global    = wr_addr[15:6] == 10'd0;
    wr_offset    = wr_addr[5:0];
    wr_cam       = 3'(wr_addr[8:6] - 3'd4);
    wr_camera    = wr_select != 6'd0;
  end

  // GLOBAL REGISTERS

  logic [7:0]  irq_status;
  logic [7:0]  irq_mask;
  logic [15:0] act_w_reg, act_h_reg, line_total_reg, frame_lines_reg;
  logic [7:0]  grid_cols_reg, grid_rows_reg;

  // PER-CAMERA REGISTERS

  logic [5:0]      cam_commit;
  logic [5:0]      cam_refused;
  logic [5:0]      origin_legal;
  logic [5:0][7:0] camera_status;          // status and counter bytes of the camera block

  // Largest legal origin for the current geometry
  logic signed [17:0] limit_x, limit_y;

  always_ff @(posedge clk) begin
    limit_x <= $signed({2'b00, act_w_reg}) - $signed({4'd0, grid_cols_reg, 6'd0}) - 18'sd8;
    limit_y <= $signed({2'b00, act_h_reg}) - $signed({4'd0, grid_rows_reg, 6'd0}) - 18'sd8;
  end

  // Refusals of release 2.1, by camera, registered before they reach REFUSED
  logic       req_refused;
  logic       seq_refused;
  logic [2:0] seq_cam;
  logic [5:0] refused_sel;

  // WRITE AND EVENT HANDLING

  logic       write_global;
  logic       write_camera;
  logic       write_table;
  logic       refused_now;
  logic [5:0] refused_cam_now;
  logic [7:0] status_set;
  logic [7:0] status_clear;

  assign write_global = wr_en && wr_global;
  assign write_camera = wr_en && wr_camera;
  assign write_table  = wr_en && tbl_in_range;

  always @(*) begin
    refused_now     = ev_flash_refused;
    refused_cam_now = '0;

    if (write_global && wr_offset >= 6'h10 && wr_offset <= 6'h19 && run)
      refused_now = 1'b1;
    if (write_camera && wr_offset == 6'h00 && wr_data[0] && !origin_legal[wr_cam]) begin
      refused_now               = 1'b1;
      refused_cam_now[wr_cam] = 1'b1;
    end
    if (write_table && !stop[tbl_cam]) begin
      refused_now              = 1'b1;
      refused_cam_now[tbl_cam] = 1'b1;
    end

    if (refused_sel != 6'd0) begin
      refused_now     = 1'b1;
      refused_cam_now = refused_cam_now | refused_sel;
    end

    // The origin is checked again when the copy is due, since the pending
    // origin and the geometry may have changed after COMMIT was written
    if (|(cam_sof & cam_commit & ~origin_legal)) begin
      refused_now     = 1'b1;
      refused_cam_now = refused_cam_now | (cam_sof & cam_commit & ~origin_legal);
    end

    status_set   = {ev_imu_back, ev_imu_fault, ev_mem_error, ev_flash_done, refused_now, ev_cam_back,
                    ev_cam_fault, ev_set_ready};
    status_clear = (write_global && wr_offset == 6'h04) ? wr_data : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run             <= 1'b1;
      irq_status      <= '0;
      irq_mask        <= 8'h01;
      det_mant        <= 8'h01;
      det_exp         <= 6'h20;
      act_w_reg       <= 16'd1024;
      act_h_reg       <= 16'd768;
      line_total_reg  <= 16'd1268;
      frame_lines_reg <= 16'd784;
      grid_cols_reg   <= 8'd15;
      grid_rows_reg   <= 8'd11;
      mem_reset_req   <= 1'b0;
      proc_reset_req  <= 1'b0;
      cam_restart     <= '0;
      irq             <= 1'b0;
    end else begin
      mem_reset_req  <= 1'b0;
      proc_reset_req <= 1'b0;
      cam_restart    <= '0;

      // A new event wins over a clear in the same cycle
      irq_status <= (irq_status & ~status_clear) | status_set;
      irq        <= |(irq_status & irq_mask);

      if (write_global) begin
        case (wr_offset)
          6'h02: begin
            run            <= wr_data[0];
            mem_reset_req  <= wr_data[6];
            proc_reset_req <= wr_data[7];
          end
          6'h05: irq_mask    <= wr_data;
          6'h09: cam_restart <= wr_data[5:0];
          6'h0A: det_mant    <= wr_data;
          6'h0B: det_exp     <= wr_data[5:0];
          default: ;
        endcase
        if (!run) begin
          case (wr_offset)
            6'h10: act_w_reg[7:0]        <= wr_data;
            6'h11: act_w_reg[15:8]       <= wr_data;
            6'h12: act_h_reg[7:0]        <= wr_data;
            6'h13: act_h_reg[15:8]       <= wr_data;
            6'h14: line_total_reg[7:0]   <= wr_data;
            6'h15: line_total_reg[15:8]  <= wr_data;
            6'h16: frame_lines_reg[7:0]  <= wr_data;
            6'h17: frame_lines_reg[15:8] <= wr_data;
            6'h18: grid_cols_reg         <= wr_data;
            6'h19: grid_rows_reg         <= wr_data;
            default: ;
          endcase
        end
      end
    end
  end

  assign act_w       = act_w_reg[10:0];
  assign act_h       = act_h_reg[9:0];
  assign line_total  = line_total_reg[10:0];
  assign frame_lines = frame_lines_reg[9:0];
  assign grid_cols   = grid_cols_reg[3:0];
  assign grid_rows   = grid_rows_reg[3:0];

  always_ff @(posedge clk) begin
    if (rst) cam_refused <= '0;
    else     cam_refused <= (cam_refused & ~{6{status_clear[3]}}) | refused_cam_now;
  end

  for (genvar k = 0; k < 6; k++) begin : camera
    logic [9:0]  pend_black;
    logic [39:0] pend_cv, pend_ch;
    logic [4:0]  pend_shift;
    logic [15:0] pend_ox, pend_oy;
    logic [9:0]  act_black;
    logic [39:0] act_cv, act_ch;
    logic [4:0]  act_shift;
    logic [9:0]  act_ox, act_oy;
    logic        commit, stopped, applied;
    logic [7:0]  frames_high;              // captured with the low byte
    logic        selected;

    assign selected = wr_select[k];

    // Legality is registered from the pending origin, and the copy takes
    // the origin from the same clock, so the two always agree. The origin
    // copied is therefore one clock older than the other fields.
    logic [9:0]  checked_ox, checked_oy;
    logic        origin_ok;

    always_ff @(posedge clk) begin
      checked_ox <= pend_ox[9:0];
      checked_oy <= pend_oy[9:0];
      origin_ok  <= pend_ox >= 16'd8 && pend_oy >= 16'd8 &&
                    $signed({2'b00, pend_ox}) <= limit_x && $signed({2'b00, pend_oy}) <= limit_y;
    end

    assign origin_legal[k] = origin_ok;

    always_ff @(posedge clk) begin
      if (rst) begin
        commit     <= 1'b0;
        stopped    <= 1'b0;
        applied    <= 1'b0;
        pend_black <= '0;
        pend_cv    <= TAPS_DEFAULT;
        pend_ch    <= TAPS_DEFAULT;
        pend_shift <= 5'd10;
        pend_ox    <= 16'd32;
        pend_oy    <= 16'd32;
        act_black  <= '0;
        act_cv     <= TAPS_DEFAULT;
        act_ch     <= TAPS_DEFAULT;
        act_shift  <= 5'd10;
        act_ox     <= 10'd32;
        act_oy     <= 10'd32;
      end else begin
        applied <= 1'b0;

        // Copy at frame start, taking the values from before any write of
        // this same cycle
        if (cam_sof[k] && commit) begin
          commit <= 1'b0;
          if (origin_legal[k]) begin
            applied   <= 1'b1;
            act_black <= pend_black;
            act_cv    <= pend_cv;
            act_ch    <= pend_ch;
            act_shift <= pend_shift;
            act_ox    <= checked_ox;
            act_oy    <= checked_oy;
          end
        end

        if (selected) begin
          case (wr_offset)
            6'h00: begin
              stopped <= wr_data[1];
              if (wr_data[0] && origin_legal[k])
                commit <= 1'b1;
            end
            6'h02: pend_black[7:0]  <= wr_data;
            6'h03: pend_black[9:8]  <= wr_data[1:0];
            6'h04: pend_cv[7:0]     <= wr_data;
            6'h05: pend_cv[15:8]    <= wr_data;
            6'h06: pend_cv[23:16]   <= wr_data;
            6'h07: pend_cv[31:24]   <= wr_data;
            6'h08: pend_cv[39:32]   <= wr_data;
            6'h09: pend_ch[7:0]     <= wr_data;
            6'h0A: pend_ch[15:8]    <= wr_data;
            6'h0B: pend_ch[23:16]   <= wr_data;
            6'h0C: pend_ch[31:24]   <= wr_data;
            6'h0D: pend_ch[39:32]   <= wr_data;
            6'h0E: pend_shift       <= wr_data[4:0];
            6'h10: pend_ox[7:0]     <= wr_data;
            6'h11: pend_ox[15:8]    <= wr_data;
            6'h12: pend_oy[7:0]     <= wr_data;
            6'h13: pend_oy[15:8]    <= wr_data;
            default: ;
          endcase
        end
      end
    end

    // Sensor settings take effect at the next I2C write of a recovery
    logic [6:0]  sens_addr;
    logic [5:0]  sens_len;
    logic [15:0] sens_width, sens_wait;
    logic [15:0] sens_soft_reg, sens_soft_value, sens_restart_reg, sens_restart_value;

    always_ff @(posedge clk) begin
      if (rst) begin
        sens_addr          <= 7'h10;
        sens_len           <= 6'(DEFAULT_SCRIPT_LEN);
        sens_width         <= 16'd100;
        sens_wait          <= 16'd3000;
        sens_soft_reg      <= 16'h301A;
        sens_soft_value    <= 16'h0001;
        sens_restart_reg   <= 16'h301A;
        sens_restart_value <= 16'h10DE;
      end else if (selected) begin
        case (wr_offset)
          6'h20: sens_addr                <= wr_data[6:0];
          6'h21: sens_len                 <= wr_data[5:0];
          6'h22: sens_width[7:0]          <= wr_data;
          6'h23: sens_width[15:8]         <= wr_data;
          6'h24: sens_soft_reg[7:0]       <= wr_data;
          6'h25: sens_soft_reg[15:8]      <= wr_data;
          6'h26: sens_soft_value[7:0]     <= wr_data;
          6'h27: sens_soft_value[15:8]    <= wr_data;
          6'h28: sens_restart_reg[7:0]    <= wr_data;
          6'h29: sens_restart_reg[15:8]   <= wr_data;
          6'h2A: sens_restart_value[7:0]  <= wr_data;
          6'h2B: sens_restart_value[15:8] <= wr_data;
          6'h2C: sens_wait[7:0]           <= wr_data;
          6'h2D: sens_wait[15:8]          <= wr_data;
          default: ;
        endcase
      end
    end

    assign sensor_addr[7*k +: 7]      = sens_addr;
    assign script_len[6*k +: 6]       = sens_len;
    assign reset_width[16*k +: 16]    = sens_width;
    assign reset_wait[16*k +: 16]     = sens_wait;
    assign soft_reg[16*k +: 16]       = sens_soft_reg;
    assign soft_value[16*k +: 16]     = sens_soft_value;
    assign restart_reg[16*k +: 16]    = sens_restart_reg;
    assign restart_value[16*k +: 16]  = sens_restart_value;

    always_ff @(posedge clk) begin
      if (rst)
        frames_high <= '0;
      else if (bus_read && addr_block[k] && addr_offset == 6'h18)
        frames_high <= cam_frames[16*k + 8 +: 8];
    end

    assign cam_commit[k]          = commit;
    assign stop[k]                = stopped;
    assign commit_applied[k]      = applied;
    assign black[10*k +: 10]      = act_black;
    assign cv[40*k +: 40]         = act_cv;
    assign ch[40*k +: 40]         = act_ch;
    assign shift[5*k +: 5]        = act_shift;
    assign origin_x[10*k +: 10]   = act_ox;
    assign origin_y[10*k +: 10]   = act_oy;

    // Status and counters of the block, the settings come from the camera copy
    logic [5:0] cam_offset;

    always_ff @(posedge clk)
      if (bus_read && addr_block[k]) cam_offset <= addr_offset;

    always @(*) begin
      case (cam_offset)
        6'h00:   camera_status[k] = {6'd0, stopped, commit};
        6'h01:   camera_status[k] = {2'd0, cam_nack[k], cam_refused[k], commit, cam_recovering[k], cam_lost[k], cam_joined[k]};
        6'h18:   camera_status[k] = cam_frames[16*k +: 8];
        6'h19:   camera_status[k] = frames_high;
        6'h1A:   camera_status[k] = cam_faults[8*k +: 8];
        6'h1B:   camera_status[k] = cam_overruns[8*k +: 8];
        default: camera_status[k] = 8'h00;
      endcase
    end
  end


  // EXPOSURE, GAIN AND SENSOR ACCESS
  // Two-byte registers are written when their high byte arrives, with the low byte held from
  // the last even offset written at 0x14 and above of any camera block. EXPOSURE, GAIN,
  // EXPOSURE_REG, GAIN_REG, EXPOSURE_MAX, ACCESS_REG and ACCESS_VALUE live only in the records
  // RAM. CLIP, EXP_FRAMES and SOFT_WAIT are kept in flops as well, for the chains and the
  // health unit.
  logic [7:0]  low_held;
  logic [15:0] new_value;
  logic        write_new, write_high, write_frames;
  logic        write_exposure, write_gain, write_access, write_clip, write_soft;
  logic        cam_ok, cam_acc_busy, soft_ok;
  logic [5:0]  healthy;

  assign new_value = {wr_data, low_held};

  // The SOFT_WAIT limit is compared a cycle ahead, from the bus byte that wr_data takes
  always_ff @(posedge clk) soft_ok <= {bus_wdata, low_held} <= 16'd7600;

  // The status of a camera is taken in the cycle in which its byte arrives on the bus, and
  // registered with the byte, so that acceptance starts from flops
  logic [5:0] acc_busy_w;

  always_ff @(posedge clk) begin
    healthy    <= cam_joined & ~cam_lost & ~cam_recovering;
    acc_busy_w <= acc_busy;
  end

  always @(*) begin
    write_new      = wr_new;
    write_high     = write_new && (wr_offset == 6'h1D || wr_offset == 6'h2F || wr_offset == 6'h31 ||
                     wr_offset == 6'h33 || wr_offset == 6'h35 || wr_offset == 6'h37 || wr_offset == 6'h39);
    write_exposure = write_new && wr_offset == 6'h15;
    write_gain     = write_new && wr_offset == 6'h17;
    write_clip     = write_new && wr_offset == 6'h1D;
    write_frames   = write_new && wr_offset == 6'h1E;
    write_soft     = write_new && wr_offset == 6'h2F;
    write_access   = write_new && wr_offset == 6'h3A && wr_data[1:0] != 2'd0;
    cam_ok         = (wr_select & healthy) != 6'd0;
    cam_acc_busy   = (wr_select & acc_busy_w) != 6'd0;
  end

  // Requests and their refusal in the cycle of the write
  logic start_exposure, start_gain, start_access;

  always @(*) begin
    start_exposure = write_exposure && cam_ok;
    start_gain     = write_gain && cam_ok;
    start_access   = write_access && cam_ok && !cam_acc_busy && wr_data[1:0] != 2'd3;
    req_refused    = ((write_exposure || write_gain || write_access) && !cam_ok) ||
                     (write_access && (cam_acc_busy || wr_data[1:0] == 2'd3)) ||
                     (write_soft && !soft_ok);
  end

  logic [5:0]      exp_set, gain_set;
  logic [5:0]      accept_sel;

  // Formed per camera from the one-hot select, without the choice of start_access
  always_ff @(posedge clk)
    if (rst) accept_sel <= '0;
    else     accept_sel <= wr_select & healthy & ~acc_busy_w & {6{write_access && wr_data[1:0] != 2'd3}};

  logic [5:0]      acc_done, acc_nack_q, acc_aborted_q, acc_refused;
  logic [5:0][2:0] exp_frames;
  logic [5:0][2:0] fresh_left;
  logic [5:0][9:0] clip;
  logic [5:0][15:0] soft_us;

  always_ff @(posedge clk) begin
    if (rst) low_held <= '0;
    else if (write_new && !wr_offset[0]) low_held <= wr_data;
  end

  for (genvar k = 0; k < 6; k++) begin : g_request
    always_ff @(posedge clk) begin
      if (rst) begin
        clip[k]       <= 10'd1023;
        soft_us[k]    <= 16'd1000;
        exp_frames[k] <= 3'd2;
      end else if (wr_select[k]) begin
        if (write_clip)             clip[k]       <= new_value[9:0];
        if (write_soft && soft_ok)  soft_us[k]    <= new_value;
        if (write_frames)           exp_frames[k] <= wr_data[2:0];
      end
    end

    // ACCESS_CTRL status. An acceptance clears it in the next cycle, also after an end in
    // its own cycle or in that one, which belongs to the access before.
    always_ff @(posedge clk) begin
      if (rst || accept_sel[k]) begin
        acc_done[k]      <= 1'b0;
        acc_nack_q[k]    <= 1'b0;
        acc_aborted_q[k] <= 1'b0;
        acc_refused[k]   <= 1'b0;
      end else begin
        if (acc_end[k]) begin
          acc_done[k]      <= 1'b1;
          acc_nack_q[k]    <= acc_nack[k];
          acc_aborted_q[k] <= acc_aborted[k];
        end
        if (write_access && wr_select[k]) acc_refused[k] <= 1'b1;
      end
    end

    // Frames after an exposure or gain transfer. An end in the cycle of a frame start does not
    // count that start, and a camera loss clears the count.
    always_ff @(posedge clk) begin
      if (rst || cam_leave[k])            fresh_left[k] <= '0;
      else if (xfer_end[k])               fresh_left[k] <= exp_frames[k];
      else if (cam_sof[k] && fresh_left[k] != 3'd0) fresh_left[k] <= fresh_left[k] - 3'd1;
      if (rst) exp_fresh[k] <= 1'b0;
      else     exp_fresh[k] <= cam_sof[k] && fresh_left[k] != 3'd0 && !xfer_end[k];
    end

    assign clip_level[10*k +: 10] = clip[k];
    assign soft_wait[16*k +: 16]  = soft_us[k];
  end

  // REQUEST SEQUENCER
  // An accepted request reads its operands from the records RAM and writes the script entry
  // 224 + 4k + j = {value, register} before its request pulse. EXPOSURE first reads
  // EXPOSURE_MAX and is refused above it. An accepted EXPOSURE or GAIN value is written to the
  // RAM, which is then the read-back, and read again as the value of the entry. A job ends
  // within 24 cycles, before the next SPI byte can arrive.
  typedef enum logic [2:0] {Q_IDLE, Q_MAX, Q_CHECK, Q_WRITE, Q_WAIT, Q_READ, Q_STORE, Q_REQUEST} seq_state_t;
  seq_state_t  seq_state;
  logic [1:0]  seq_job;                    // 0 exposure, 1 gain, 2 access
  logic        seq_is_read;
  logic [5:0]  seq_select;
  logic [1:0]  seq_count;
  logic [2:0]  seq_pipe;                   // reads on their way back
  logic [31:0] seq_entry;
  logic        seq_store;

  always @(*) begin
    case ({seq_state == Q_MAX, seq_job, seq_count[1]})
      4'b1_00_0: seq_offset = 6'h34;
      4'b0_00_0: seq_offset = 6'h30;
      4'b0_00_1: seq_offset = 6'h14;
      4'b0_01_0: seq_offset = 6'h32;
      4'b0_01_1: seq_offset = 6'h16;
      4'b0_10_0: seq_offset = 6'h36;
      default:   seq_offset = 6'h38;
    endcase
    seq_offset[0] = seq_count[0];
    seq_read  = seq_state == Q_MAX || seq_state == Q_READ;
    seq_store = seq_state == Q_STORE && seq_pipe == 3'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state   <= Q_IDLE;
      seq_pipe    <= '0;
      seq_refused <= 1'b0;
      refused_sel <= '0;
      set_we      <= 1'b0;
      set_lanes   <= '0;
      exp_set     <= '0;
      gain_set    <= '0;
      exp_req       <= '0;
      gain_req      <= '0;
      acc_write_req <= '0;
      acc_read_req  <= '0;
    end else begin
      seq_refused   <= 1'b0;
      refused_sel   <= (req_refused ? wr_select : 6'd0) | (seq_refused ? seq_select : 6'd0);
      exp_req       <= '0;
      gain_req      <= '0;
      acc_write_req <= '0;
      acc_read_req  <= '0;
      seq_pipe      <= {seq_pipe[1:0], seq_read};
      // A setting is written to the RAM from the cycle after, when low_held holds the byte
      // of EXP_FRAMES as well
      set_we        <= (write_high && (!write_soft || soft_ok)) || write_frames;
      if (write_high || write_frames)
        set_lanes <= write_frames ? 4'b0100 : wr_offset[1] ? 4'b1100 : 4'b0011;

      case (seq_state)
        Q_IDLE: begin
          seq_count <= 2'd0;
          if (start_exposure)    seq_state <= Q_MAX;
          else if (start_gain)   seq_state <= Q_WRITE;
          else if (start_access) seq_state <= Q_READ;
        end
        Q_MAX: begin
          seq_count <= seq_count + 2'd1;
          if (seq_count[0]) seq_state <= Q_CHECK;
        end
        Q_CHECK: if (seq_pipe == 3'd0) begin
          seq_count <= 2'd0;
          if (new_value <= seq_entry[31:16]) begin
            seq_state <= Q_WRITE;
          end else begin
            seq_state   <= Q_IDLE;
            seq_refused <= 1'b1;
          end
        end
        Q_WRITE: begin
          set_we    <= 1'b1;
          set_lanes <= seq_job[0] ? 4'b1100 : 4'b0011;
          seq_state <= Q_WAIT;
          if (seq_job == 2'd0) exp_set  <= exp_set | seq_select;
          else                 gain_set <= gain_set | seq_select;
        end
        Q_WAIT: if (!set_busy && !set_we) seq_state <= Q_READ;
        Q_READ: begin
          seq_count <= seq_count + 2'd1;
          if (seq_count == 2'd3) seq_state <= Q_STORE;
        end
        Q_STORE: if (seq_pipe == 3'd0) seq_state <= Q_REQUEST;
        default: begin
          seq_state <= Q_IDLE;
          case (seq_job)
            2'd0:    exp_req <= seq_select;
            2'd1:    gain_req <= seq_select;
            default: if (seq_is_read) acc_read_req <= seq_select; else acc_write_req <= seq_select;
          endcase
        end
      endcase
    end

    if (seq_state == Q_IDLE) begin
      seq_job     <= start_exposure ? 2'd0 : start_gain ? 2'd1 : 2'd2;
      seq_is_read <= wr_data[1];
      seq_select  <= wr_select;
      seq_cam     <= wr_cam;
    end
    if (seq_pipe[2]) seq_entry <= {set_rdata, seq_entry[31:8]};
  end

  // The written value is held in low_held and the bus data until the next SPI byte
  assign set_value = new_value;

  // Table port
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_we   <= '0;
      tbl_sel  <= 1'b0;
      tbl_addr <= '0;
      tbl_data <= '0;
    end else begin
      tbl_we <= '0;
      if (write_table && stop[tbl_cam]) begin
        tbl_we[tbl_cam] <= 1'b1;
        tbl_sel         <= wr_gain;
        tbl_addr        <= wr_defect ? {2'b00, wr_addr[8:0]} : wr_addr[10:0];
        tbl_data        <= wr_data;
      end
    end
  end

  // SHARED STORE
  // Sensor scripts in entries 0 to 191, the IMU script in 192 to 223 and the solver's entries
  // from 256. Host script writes come first at the write port. At the read port the health
  // unit comes first, then the solver, then the IMU reader. Configuration loads the default
  // scripts. Entries are assembled like table entries and written whole when their top byte
  // arrives.
  logic [35:0] store_ram [512];

  initial begin
    for (int n = 0; n < 512; n++)
      store_ram[n] = '0;
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 32; n++)
        store_ram[32 * k + n] = {4'd0, DEFAULT_SCRIPT[32 * n +: 32]};
    for (int n = 0; n < 32; n++)
      store_ram[192 + n] = {4'd0, DEFAULT_IMU_SCRIPT[32 * n +: 32]};
  end

  logic [23:0] script_low;
  logic        script_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      script_low <= '0;
      script_we  <= 1'b0;
    end else begin
      script_we <= wr_en && wr_script && wr_addr[1:0] == 2'd3;
      if (wr_en && wr_script) begin
        case (wr_addr[1:0])
          2'd0: script_low[7:0]   <= wr_data;
          2'd1: script_low[15:8]  <= wr_data;
          2'd2: script_low[23:16] <= wr_data;
          default: ;
        endcase
      end
    end
  end

  // The host's script entry and the request sequencer's entry 224 + 4k + j are each held in
  // registers that read 0 outside their write cycle, so one choice against the solver's write
  // serves both. The two never write in the same cycle, because SPI bytes are far apart.
  logic [31:0] host_entry, seq_entry_q;
  logic [7:0]  host_entry_addr, seq_entry_addr;
  logic        seq_we;

  always_ff @(posedge clk) begin
    if (wr_en && wr_script && wr_addr[1:0] == 2'd3) begin
      host_entry      <= {wr_data, script_low};
      host_entry_addr <= {wr_addr[10:8], wr_addr[6:2]};
    end else begin
      host_entry      <= '0;
      host_entry_addr <= '0;
    end
    if (seq_store) begin
      seq_entry_q    <= seq_entry;
      seq_entry_addr <= {3'd7, seq_cam, seq_job};
    end else begin
      seq_entry_q    <= '0;
      seq_entry_addr <= '0;
    end
    if (rst) seq_we <= 1'b0;
    else     seq_we <= seq_store;
  end

  logic        store_we, entry_we;
  logic [8:0]  store_waddr, store_raddr;
  logic [35:0] store_wdata, store_q;

  always @(*) begin
    entry_we         = script_we || seq_we;
    store_wr_ack     = store_wr_req && !entry_we;
    store_rd_ack     = store_rd_req && !script_read;
    imu_script_grant = imu_script_req && !script_read && !store_rd_req;
    store_we         = entry_we || store_wr_req;
    store_waddr      = entry_we ? {1'b0, host_entry_addr | seq_entry_addr} : store_wr_addr;
    store_wdata      = entry_we ? {4'd0, host_entry | seq_entry_q} : store_wr_data;
    if (script_read)       store_raddr = {1'b0, script_addr};
    else if (store_rd_req) store_raddr = store_rd_addr;
    else                   store_raddr = {4'b0110, imu_script_entry};
  end

  always_ff @(posedge clk) begin
    if (store_we) store_ram[store_waddr] <= store_wdata;
    store_q <= store_ram[store_raddr];
  end

  always_ff @(posedge clk) begin
    if (rst) store_rd_valid <= 1'b0;
    else     store_rd_valid <= store_rd_ack;
  end

  assign script_data   = store_q[31:0];
  assign store_rd_data = store_q;

  // IMU AND UPGRADE REGISTERS
  // Offsets 0x40 to 0x8F of the first page. The upgrade settings are written to a pending copy,
  // which a commit copies whole to the active copy in the first cycle without a hold.
  logic        write_upper;
  logic        commit_req;
  logic        pend_derot_en;
  logic [17:0] pend_conf_t;
  logic [10:0] pend_focal;
  logic [16:0] pend_recip;
  logic [11:0] pend_cx2, pend_cy2;
  logic [15:0] pend_shutter;
  logic [47:0] pend_bias;
  logic [53:0] pend_mount;

  assign write_upper = wr_en && wr_addr[15:8] == 8'd0;
  assign upg_commit  = commit_req && !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      imu_enable      <= 1'b1;
      imu_retry       <= 1'b0;
      imu_id_reg      <= IMU_ID_REG_RESET;
      imu_id_value    <= IMU_ID_VALUE_RESET;
      imu_data_reg    <= IMU_DATA_REG_RESET;
      imu_check_mask  <= IMU_MASK_RESET;
      imu_check_value <= IMU_VALUE_RESET;
      imu_script_len  <= 6'(DEFAULT_IMU_SCRIPT_LEN);
      imu_tick        <= IMU_TICK_RESET;
      imu_timeout     <= IMU_TIMEOUT_RESET;
      imu_retry_us    <= IMU_RETRY_RESET;
      commit_req      <= 1'b0;
      pend_derot_en   <= 1'b0;
      pend_conf_t     <= CONF_T_RESET;
      pend_focal      <= FOCAL_RESET;
      pend_recip      <= FOCAL_RECIP_RESET;
      pend_cx2        <= CX2_RESET;
      pend_cy2        <= CY2_RESET;
      pend_shutter    <= SHUTTER_RESET;
      pend_bias       <= '0;
      pend_mount      <= MOUNT_DEFAULT;
      upg_derot_en    <= 1'b0;
      upg_conf_t      <= CONF_T_RESET;
      upg_focal       <= FOCAL_RESET;
      upg_focal_recip <= FOCAL_RECIP_RESET;
      upg_cx2         <= CX2_RESET;
      upg_cy2         <= CY2_RESET;
      upg_shutter     <= SHUTTER_RESET;
      upg_bias        <= '0;
      upg_mount       <= MOUNT_DEFAULT;
    end else begin
      imu_retry <= 1'b0;

      // The copy takes the pending values from before any write of this same cycle
      if (upg_commit) begin
        commit_req      <= 1'b0;
        upg_derot_en    <= pend_derot_en;
        upg_conf_t      <= pend_conf_t;
        upg_focal       <= pend_focal;
        upg_focal_recip <= pend_recip;
        upg_cx2         <= pend_cx2;
        upg_cy2         <= pend_cy2;
        upg_shutter     <= pend_shutter;
        upg_bias        <= pend_bias;
        upg_mount       <= pend_mount;
      end

      if (write_upper) begin
        case (wr_addr[7:0])
          8'h40: begin
            imu_enable <= wr_data[0];
            imu_retry  <= wr_data[1];
          end
          8'h42: imu_id_reg          <= wr_data[6:0];
          8'h43: imu_id_value        <= wr_data;
          8'h44: imu_data_reg        <= wr_data[6:0];
          8'h45: imu_check_mask      <= wr_data;
          8'h46: imu_check_value     <= wr_data;
          8'h47: imu_script_len      <= wr_data[5:0];
          8'h48: imu_tick[7:0]       <= wr_data;
          8'h49: imu_tick[15:8]      <= wr_data;
          8'h4A: imu_timeout[7:0]    <= wr_data;
          8'h4B: imu_timeout[15:8]   <= wr_data;
          8'h4C: imu_retry_us[7:0]   <= wr_data;
          8'h4D: imu_retry_us[15:8]  <= wr_data;
          8'h60: begin
            pend_derot_en <= wr_data[0];
            if (wr_data[7]) commit_req <= 1'b1;
          end
          8'h61: pend_conf_t[5:0]    <= wr_data[5:0];
          8'h62: pend_conf_t[11:6]   <= wr_data[5:0];
          8'h63: pend_conf_t[17:12]  <= wr_data[5:0];
          8'h64: pend_focal[7:0]     <= wr_data;
          8'h65: pend_focal[10:8]    <= wr_data[2:0];
          8'h66: pend_recip[7:0]     <= wr_data;
          8'h67: pend_recip[15:8]    <= wr_data;
          8'h68: pend_recip[16]      <= wr_data[0];
          8'h6A: pend_cx2[7:0]       <= wr_data;
          8'h6B: pend_cx2[11:8]      <= wr_data[3:0];
          8'h6C: pend_cy2[7:0]       <= wr_data;
          8'h6D: pend_cy2[11:8]      <= wr_data[3:0];
          8'h6E: pend_shutter[7:0]   <= wr_data;
          8'h6F: pend_shutter[15:8]  <= wr_data;
          8'h70: pend_bias[7:0]      <= wr_data;
          8'h71: pend_bias[15:8]     <= wr_data;
          8'h72: pend_bias[23:16]    <= wr_data;
          8'h73: pend_bias[31:24]    <= wr_data;
          8'h74: pend_bias[39:32]    <= wr_data;
          8'h75: pend_bias[47:40]    <= wr_data;
          8'h80: pend_mount[7:0]     <= wr_data;
          8'h81: pend_mount[8]       <= wr_data[0];
          8'h82: pend_mount[16:9]    <= wr_data;
          8'h83: pend_mount[17]      <= wr_data[0];
          8'h84: pend_mount[25:18]   <= wr_data;
          8'h85: pend_mount[26]      <= wr_data[0];
          8'h86: pend_mount[34:27]   <= wr_data;
          8'h87: pend_mount[35]      <= wr_data[0];
          8'h88: pend_mount[43:36]   <= wr_data;
          8'h89: pend_mount[44]      <= wr_data[0];
          8'h8A: pend_mount[52:45]   <= wr_data;
          8'h8B: pend_mount[53]      <= wr_data[0];
          default: ;
        endcase
      end
    end
  end

  // REGISTER COPY
  // The IMU and upgrade registers are read from a copy of every byte written, held in LUT
  // memory, instead of a multiplexer over their flops. Bytes are masked to their fields on the
  // way in and written a cycle after the flops. After a reset the copy is filled with the reset
  // values, one entry a cycle. No host write can come in those 64 cycles. The SPI slave drops the
  // rest of the transfer under way at the reset, and a transfer that begins after the release
  // needs 32 SCK periods (1.28 us at 25 MHz) to its first data byte.
  function automatic logic [7:0] field_mask(input logic [5:0] entry);
    case (entry)
      6'h00, 6'h10, 6'h18, 6'h31, 6'h33, 6'h35, 6'h37, 6'h39, 6'h3B: return 8'h01;
      6'h02, 6'h04:                                                   return 8'h7F;
      6'h03, 6'h05, 6'h06, 6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D: return 8'hFF;
      6'h07, 6'h11, 6'h12, 6'h13:                                     return 8'h3F;
      6'h14, 6'h16, 6'h17, 6'h1A, 6'h1C, 6'h1E, 6'h1F:                return 8'hFF;
      6'h15:                                                          return 8'h07;
      6'h1B, 6'h1D:                                                   return 8'h0F;
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25:                       return 8'hFF;
      6'h30, 6'h32, 6'h34, 6'h36, 6'h38, 6'h3A:                       return 8'hFF;
      default:                                                        return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] reset_byte(input logic [5:0] entry);
    case (entry)
      6'h00:   return 8'h01;
      6'h02:   return {1'b0, IMU_ID_REG_RESET};
      6'h03:   return IMU_ID_VALUE_RESET;
      6'h04:   return {1'b0, IMU_DATA_REG_RESET};
      6'h05:   return IMU_MASK_RESET;
      6'h06:   return IMU_VALUE_RESET;
      6'h07:   return 8'(DEFAULT_IMU_SCRIPT_LEN);
      6'h08:   return IMU_TICK_RESET[7:0];
      6'h09:   return IMU_TICK_RESET[15:8];
      6'h0A:   return IMU_TIMEOUT_RESET[7:0];
      6'h0B:   return IMU_TIMEOUT_RESET[15:8];
      6'h0C:   return IMU_RETRY_RESET[7:0];
      6'h0D:   return IMU_RETRY_RESET[15:8];
      6'h11:   return {2'd0, CONF_T_RESET[5:0]};
      6'h12:   return {2'd0, CONF_T_RESET[11:6]};
      6'h13:   return {2'd0, CONF_T_RESET[17:12]};
      6'h14:   return FOCAL_RESET[7:0];
      6'h15:   return {5'd0, FOCAL_RESET[10:8]};
      6'h16:   return FOCAL_RECIP_RESET[7:0];
      6'h17:   return FOCAL_RECIP_RESET[15:8];
      6'h18:   return {7'd0, FOCAL_RECIP_RESET[16]};
      6'h1A:   return CX2_RESET[7:0];
      6'h1B:   return {4'd0, CX2_RESET[11:8]};
      6'h1C:   return CY2_RESET[7:0];
      6'h1D:   return {4'd0, CY2_RESET[11:8]};
      6'h1E:   return SHUTTER_RESET[7:0];
      6'h1F:   return SHUTTER_RESET[15:8];
      6'h30:   return MOUNT_DEFAULT[7:0];
      6'h31:   return {7'd0, MOUNT_DEFAULT[8]};
      6'h32:   return MOUNT_DEFAULT[16:9];
      6'h33:   return {7'd0, MOUNT_DEFAULT[17]};
      6'h34:   return MOUNT_DEFAULT[25:18];
      6'h35:   return {7'd0, MOUNT_DEFAULT[26]};
      6'h36:   return MOUNT_DEFAULT[34:27];
      6'h37:   return {7'd0, MOUNT_DEFAULT[35]};
      6'h38:   return MOUNT_DEFAULT[43:36];
      6'h39:   return {7'd0, MOUNT_DEFAULT[44]};
      6'h3A:   return MOUNT_DEFAULT[52:45];
      6'h3B:   return {7'd0, MOUNT_DEFAULT[53]};
      default: return 8'h00;
    endcase
  endfunction

  // Entry {group, offset}, groups 0x40, 0x60, 0x70 and 0x80
  logic            copy_write;
  logic [1:0]      copy_group;
  logic [5:0]      copy_entry;
  logic [7:0]      copy_data;
  logic            copy_we;
  logic [3:0][7:0] copy_q;

  always @(*) begin
    case (wr_addr[7:4])
      4'h4:    copy_group = 2'd0;
      4'h6:    copy_group = 2'd1;
      4'h7:    copy_group = 2'd2;
      default: copy_group = 2'd3;
    endcase
    copy_write = write_upper && (wr_addr[7:4] == 4'h4 || wr_addr[7:5] == 3'd3 || wr_addr[7:4] == 4'h8);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling    <= 1'b1;
      fill_entry <= '0;
      copy_we    <= 1'b0;
    end else begin
      if (filling) begin
        filling    <= fill_entry != 6'd63;
        fill_entry <= fill_entry + 6'd1;
      end
      copy_we <= filling || copy_write;
    end
    copy_entry <= filling ? fill_entry : {copy_group, wr_addr[3:0]};
    copy_data  <= filling ? reset_byte(fill_entry) : wr_data & field_mask({copy_group, wr_addr[3:0]});
  end

  for (genvar g = 0; g < 4; g++) begin : g_copy
    logic [7:0] copy_ram [16];

    always_ff @(posedge clk)
      if (copy_we && copy_entry[5:4] == 2'(g)) copy_ram[copy_entry[3:0]] <= copy_data;

    assign copy_q[g] = copy_ram[read_offset[3:0]];
  end

  // CAMERA COPY
  // The pending and sensor settings of the camera blocks are read from a copy as well, 32
  // entries for each camera, filled by the same reset sequence. Entry {offset[5], offset[3:0]}
  // holds the settings at 0x02 to 0x0E and 0x20 to 0x2D. ORIGIN_X takes the free entries 0 and
  // 1, ORIGIN_Y 30 and 31.
  function automatic logic [4:0] camera_entry(input logic [5:0] offset);
    if (offset[5:4] == 2'd1) return {offset[1], {3{offset[1]}}, offset[0]};
    return {offset[5], offset[3:0]};
  endfunction

  function automatic logic [7:0] camera_mask(input logic [5:0] offset);
    case (offset)
      6'h03:                                           return 8'h03;
      6'h0E:                                           return 8'h1F;
      6'h20:                                           return 8'h7F;
      6'h21:                                           return 8'h3F;
      6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09,
      6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h10, 6'h11, 6'h12,
      6'h13, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27,
      6'h28, 6'h29, 6'h2A, 6'h2B, 6'h2C, 6'h2D:        return 8'hFF;
      default:                                         return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] camera_reset(input logic [4:0] entry);
    case (entry)
      5'd0, 5'd30: return 8'd32;
      5'd4, 5'd9:  return TAPS_DEFAULT[7:0];
      5'd5, 5'd10: return TAPS_DEFAULT[15:8];
      5'd6, 5'd11: return TAPS_DEFAULT[23:16];
      5'd7, 5'd12: return TAPS_DEFAULT[31:24];
      5'd8, 5'd13: return TAPS_DEFAULT[39:32];
      5'd14:       return 8'd10;
      5'd16:       return 8'h10;
      5'd17:       return 8'(6'(DEFAULT_SCRIPT_LEN));
      5'd18:       return 8'd100;
      5'd20, 5'd24: return 8'h1A;
      5'd21, 5'd25: return 8'h30;
      5'd22:       return 8'h01;
      5'd26:       return 8'hDE;
      5'd27:       return 8'h10;
      5'd28:       return 8'hB8;                  // RESET_WAIT 3000
      5'd29:       return 8'h0B;
      default:     return 8'h00;
    endcase
  endfunction

  logic [5:0]      camera_we;
  logic [4:0]      camera_wentry;
  logic [7:0]      camera_wdata;
  logic [4:0]      read_entry;
  logic            read_copy;
  logic [5:0][7:0] camera_q;

  always_ff @(posedge clk) begin
    if (rst) camera_we <= '0;
    else     camera_we <= {6{filling}} | (wr_select & {6{camera_mask(wr_offset) != 8'h00}});
    camera_wentry <= filling ? fill_entry[4:0] : camera_entry(wr_offset);
    camera_wdata  <= filling ? camera_reset(fill_entry[4:0]) : wr_data & camera_mask(wr_offset);
    if (bus_read) begin
      read_entry <= camera_entry(addr_offset);
      read_copy  <= camera_mask(addr_offset) != 8'h00;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_camera_copy
    (* ram_style = "distributed" *) logic [7:0] camera_ram [32];

    always_ff @(posedge clk) begin
      if (camera_we[k]) camera_ram[camera_wentry] <= camera_wdata;
      camera_q[k] <= camera_status[k] | (read_copy ? camera_ram[read_entry] : 8'h00);
    end
  end

  // EXP_STATUS and ACCESS_CTRL
  // Each camera's status bits are gated into flops of their own by the camera's select, which is
  // their synchronous clear, and the byte is their OR. The selects come from the registered read
  // address, a cycle after bus_read, and follow the bus address between reads, when the byte is
  // not used.
  logic       read_status, read_access;
  logic [5:0] read_status_n, read_access_n;
  logic [5:0] exp_busy_q, gain_busy_q, xfer_nack_q, exp_set_q, gain_set_q;
  logic [5:0] acc_busy_q, acc_done_q2, acc_nack_q2, acc_refused_q2, acc_aborted_q2;
  logic [7:0] status_byte;

  assign read_status = read_camera && read_offset == 6'h1F;
  assign read_access = read_camera && read_offset == 6'h3A;

  always @(*) begin
    for (int k = 0; k < 6; k++) begin
      read_status_n[k] = !(read_status && read_cam == 3'(k));
      read_access_n[k] = !(read_access && read_cam == 3'(k));
    end
  end

  // ACCESS_RESULT is taken from the health unit, which returns the selected camera's last read
  // result a cycle after the select, 0 for none. The select is made two cycles after bus_read,
  // so that the result arrives with the other sources' bytes at the host's final choice.
  always_ff @(posedge clk)
    for (int k = 0; k < 6; k++)
      acc_result_sel[k] <= read_camera && read_offset[5:1] == 5'h1E && read_cam == 3'(k);

  assign result_high = read_offset[0];

  // ACCESS_CTRL BUSY is taken from the registered acc_busy. DONE is set a cycle after acc_busy
  // falls, so BUSY clears in the same cycle and no read shows both clear for an ended access.
  for (genvar k = 0; k < 6; k++) begin : g_status
    always_ff @(posedge clk) begin
      if (read_status_n[k]) begin
        exp_busy_q[k]  <= 1'b0;
        gain_busy_q[k] <= 1'b0;
        xfer_nack_q[k] <= 1'b0;
        exp_set_q[k]   <= 1'b0;
        gain_set_q[k]  <= 1'b0;
      end else begin
        exp_busy_q[k]  <= exp_busy[k];
        gain_busy_q[k] <= gain_busy[k];
        xfer_nack_q[k] <= xfer_nack[k];
        exp_set_q[k]   <= exp_set[k];
        gain_set_q[k]  <= gain_set[k];
      end
      if (read_access_n[k]) begin
        acc_busy_q[k]     <= 1'b0;
        acc_done_q2[k]    <= 1'b0;
        acc_nack_q2[k]    <= 1'b0;
        acc_refused_q2[k] <= 1'b0;
        acc_aborted_q2[k] <= 1'b0;
      end else begin
        acc_busy_q[k]     <= acc_busy_w[k];
        acc_done_q2[k]    <= acc_done[k];
        acc_nack_q2[k]    <= acc_nack_q[k];
        acc_refused_q2[k] <= acc_refused[k];
        acc_aborted_q2[k] <= acc_aborted_q[k];
      end
    end
  end

  always @(*) begin
    status_byte = {1'b0, |acc_aborted_q2, |acc_refused_q2, |gain_set_q | |acc_nack_q2,
                   |exp_set_q | |acc_done_q2, |xfer_nack_q | |acc_busy_q, |gain_busy_q, |exp_busy_q};
  end

  // READ PATH

  // Each sixteen-byte group of the global block, like each camera block, is reduced to one
  // byte before the group is chosen
  logic [2:0][7:0] global_data;
  logic            read_global;
  logic            read_global_q, read_camera_q;
  logic [2:0]      read_cam_q;
  logic [2:0][7:0] global_q;
  logic [1:0]      read_half_q;              // offset bits 5 and 4
  logic [4:0]      read_upper, read_upper_q;  // sixteen-byte groups 0x40 to 0x8F
  logic [4:0][7:0] upper_data, upper_q;
  logic [47:0]     gyro_capture;
  logic [7:0]      upper_byte;

  always @(*) begin
    case (read_offset[3:0])
      4'h0:    global_data[0] = ID_VALUE;
      4'h1:    global_data[0] = VERSION_VALUE;
      4'h2:    global_data[0] = {7'd0, run};
      4'h4:    global_data[0] = irq_status;
      4'h5:    global_data[0] = irq_mask;
      4'h6:    global_data[0] = set_seq;
      4'h7:    global_data[0] = {2'd0, set_present};
      4'h8:    global_data[0] = {2'd0, cam_joined};
      4'hA:    global_data[0] = det_mant;
      4'hB:    global_data[0] = {2'd0, det_exp};
      default: global_data[0] = 8'h00;
    endcase
    case (read_offset[3:0])
      4'h0:    global_data[1] = act_w_reg[7:0];
      4'h1:    global_data[1] = act_w_reg[15:8];
      4'h2:    global_data[1] = act_h_reg[7:0];
      4'h3:    global_data[1] = act_h_reg[15:8];
      4'h4:    global_data[1] = line_total_reg[7:0];
      4'h5:    global_data[1] = line_total_reg[15:8];
      4'h6:    global_data[1] = frame_lines_reg[7:0];
      4'h7:    global_data[1] = frame_lines_reg[15:8];
      4'h8:    global_data[1] = grid_cols_reg;
      4'h9:    global_data[1] = grid_rows_reg;
      default: global_data[1] = 8'h00;
    endcase
    global_data[2] = read_offset[3:0] == 4'h0 ? {4'd0, mem_status} : 8'h00;

    upper_data[0] = copy_q[0] | (read_offset[3:0] == 4'h1 ? {2'd0, imu_status} : 8'h00);
    case (read_offset[3:0])
      4'h0:    upper_data[1] = gyro_capture[7:0];
      4'h1:    upper_data[1] = gyro_capture[15:8];
      4'h2:    upper_data[1] = gyro_capture[23:16];
      4'h3:    upper_data[1] = gyro_capture[31:24];
      4'h4:    upper_data[1] = gyro_capture[39:32];
      4'h5:    upper_data[1] = gyro_capture[47:40];
      default: upper_data[1] = 8'h00;
    endcase
    upper_data[2] = copy_q[1] | (read_offset[3:0] == 4'h0 ? {commit_req, 7'd0} : 8'h00);
    upper_data[3] = copy_q[2];
    upper_data[4] = copy_q[3];

    upper_byte = 8'h00;
    for (int g = 0; g < 5; g++)
      if (read_upper_q[g]) upper_byte = upper_byte | upper_q[g];
  end

  always_ff @(posedge clk) begin
    if (bus_read) read_offset <= addr_offset;
    read_global   <= addr_global;
    read_camera   <= addr_camera;
    read_cam      <= addr_cam;
    read_global_q <= read_global;
    read_camera_q <= read_camera;
    read_cam_q    <= read_cam;
    global_q      <= global_data;
    read_half_q   <= read_offset[5:4];
    for (int g = 0; g < 5; g++)
      read_upper[g] <= bus_addr[15:4] == 12'(4 + g);
    read_upper_q  <= read_upper;
    upper_q       <= upper_data;
    if (bus_read && bus_addr == 16'h0050) gyro_capture <= imu_rate;
    if (read_global_q && read_half_q != 2'd3)      bus_rdata <= global_q[read_half_q];
    else if (read_camera_q)                        bus_rdata <= camera_q[read_cam_q] | status_byte;
    else                                           bus_rdata <= upper_byte;
  end

endmodule

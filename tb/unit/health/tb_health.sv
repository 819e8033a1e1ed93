`timescale 1ns / 1ps

module tb_health;

  localparam int CAMERAS = 6;
  localparam int MAX_EDGES = 64;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = ~clk;

  // CHECK ACCOUNTING
  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) failures++;
    $display("%t %s %s", $realtime, ok ? "PASS" : "FAIL", text);
  endfunction

  // DUT
  logic [5:0]  fault = '0, frame_start = '0, frame_good = '0, restart = '0, pclk_alive = '1;
  logic [41:0] sensor_addr;
  logic [35:0] script_len;
  logic [95:0] reset_width, reset_wait;
  logic [95:0] soft_reg, soft_value, restart_reg, restart_value;
  logic [7:0]  script_addr;
  logic [31:0] script_data;
  logic        script_read;
  logic [5:0]  sensor_reset_n, scl_low, sda_low, scl_in, sda_in;
  logic [5:0]  chain_hold, cam_leave, cam_back, cam_lost, cam_recovering, cam_nack;
  logic [95:0] soft_wait;
  logic [5:0]  exp_req = '0, gain_req = '0, acc_write_req = '0, acc_read_req = '0, acc_result_sel = '0;
  logic [5:0]  exp_busy, gain_busy, acc_busy, xfer_end, xfer_nack, acc_end, acc_nack, acc_aborted;
  logic [15:0] acc_result;

  ofs_health u_dut (
    .clk(clk), .rst(rst), .fault(fault), .pclk_alive(pclk_alive), .frame_start(frame_start), .frame_good(frame_good), .restart(restart),
    .sensor_addr(sensor_addr), .script_len(script_len), .reset_width(reset_width), .reset_wait(reset_wait),
    .soft_reg(soft_reg), .soft_value(soft_value), .restart_reg(restart_reg), .restart_value(restart_value),
    .script_addr(script_addr), .script_read(script_read), .script_data(script_data),
    .sensor_reset_n(sensor_reset_n), .scl_low(scl_low), .sda_low(sda_low), .scl_in(scl_in), .sda_in(sda_in),
    .chain_hold(chain_hold), .cam_leave(cam_leave), .cam_back(cam_back), .cam_lost(cam_lost),
    .cam_recovering(cam_recovering), .cam_nack(cam_nack),
    .soft_wait(soft_wait), .exp_req(exp_req), .gain_req(gain_req), .acc_write_req(acc_write_req),
    .acc_read_req(acc_read_req), .cam_joined(6'h3F), .exp_busy(exp_busy), .gain_busy(gain_busy),
    .acc_busy(acc_busy), .xfer_end(xfer_end), .xfer_nack(xfer_nack), .acc_end(acc_end), .acc_nack(acc_nack),
    .acc_aborted(acc_aborted), .acc_result_sel(acc_result_sel), .acc_result(acc_result));

  // SCRIPT MEMORY, as in the host unit
  // The read port is shared, so an address without script_read returns another requester's
  // entry, modelled as a marker value. Entries 224 + 4k + j hold the run-time operands.
  logic [31:0] script_mem [256];

  always_ff @(posedge clk) script_data <= script_read ? script_mem[script_addr] : 32'hDEAD_BEEF;

  function automatic logic [15:0] script_reg(int k, int n);
    return 16'h3000 + 16'(k * 16'h100) + 16'(2 * n);
  endfunction

  function automatic logic [15:0] script_value(int k, int n);
    return 16'(16'hA500 ^ (k << 8) ^ (n * 37));
  endfunction

  // PADS AND SENSORS
  wire [5:0] scl, sda;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_bus
    pullup (scl[k]);
    pullup (sda[k]);
    ofs_io_reg u_scl (.clk(clk), .d(1'b0), .oe(scl_low[k]), .q(scl_in[k]), .pad(scl[k]));
    ofs_io_reg u_sda (.clk(clk), .d(1'b0), .oe(sda_low[k]), .q(sda_in[k]), .pad(sda[k]));
    tb_i2c_slave #(.INDEX(k), .MAX_WRITES(1024), .MAX_READS(256)) u_slave (.scl(scl[k]), .sda(sda[k]), .reset_n(sensor_reset_n[k]));
    tb_scl_monitor #(.INDEX(k)) u_monitor (.scl(scl[k]), .sda(sda[k]), .clear(rst));
  end

  // RESET_N, RELEASE AND EVENT RECORD
  real reset_fall [CAMERAS][MAX_EDGES];
  real reset_rise [CAMERAS][MAX_EDGES];
  real release_time [CAMERAS][MAX_EDGES];
  int  resets [CAMERAS];
  int  releases [CAMERAS];
  int  leaves [CAMERAS];
  int  backs [CAMERAS];
  real back_time [CAMERAS];
  real leave_time [CAMERAS];
  int  xfer_ends [CAMERAS];
  int  xfer_end_nacks [CAMERAS];
  int  acc_ends [CAMERAS];
  bit  acc_end_nack [CAMERAS];
  bit  acc_end_aborted [CAMERAS];
  real acc_end_time [CAMERAS];

  for (genvar k = 0; k < CAMERAS; k++) begin : g_record
    always @(negedge sensor_reset_n[k]) if (!rst && resets[k] < MAX_EDGES) reset_fall[k][resets[k]] = $realtime;
    always @(posedge sensor_reset_n[k]) if (!rst && resets[k] < MAX_EDGES) begin
      reset_rise[k][resets[k]] = $realtime;
      resets[k]++;
    end
    always @(negedge chain_hold[k]) if (!rst && releases[k] < MAX_EDGES) begin
      release_time[k][releases[k]] = $realtime;
      releases[k]++;
    end
    always @(posedge clk) begin
      if (!rst && cam_leave[k]) begin
        leaves[k]++;
        leave_time[k] = $realtime;
      end
      if (!rst && cam_back[k]) begin
        backs[k]++;
        back_time[k] = $realtime;
      end
      if (!rst && xfer_end[k]) begin
        xfer_ends[k]++;
        if (xfer_nack[k]) xfer_end_nacks[k]++;
      end
      if (!rst && acc_end[k]) begin
        acc_ends[k]++;
        acc_end_nack[k] = acc_nack[k];
        acc_end_aborted[k] = acc_aborted[k];
        acc_end_time[k] = $realtime;
      end
    end
  end

  // SLAVE ACCESS
  `define SLAVE(K, FIELD) g_bus[K].u_slave.FIELD

  function automatic int slave_writes(int k);
    case (k)
      0: return `SLAVE(0, writes);
      1: return `SLAVE(1, writes);
      2: return `SLAVE(2, writes);
      3: return `SLAVE(3, writes);
      4: return `SLAVE(4, writes);
      default: return `SLAVE(5, writes);
    endcase
  endfunction

  function automatic int slave_transfers(int k);
    case (k)
      0: return `SLAVE(0, transfers);
      1: return `SLAVE(1, transfers);
      2: return `SLAVE(2, transfers);
      3: return `SLAVE(3, transfers);
      4: return `SLAVE(4, transfers);
      default: return `SLAVE(5, transfers);
    endcase
  endfunction

  function automatic int slave_violations(int k);
    case (k)
      0: return `SLAVE(0, violations);
      1: return `SLAVE(1, violations);
      2: return `SLAVE(2, violations);
      3: return `SLAVE(3, violations);
      4: return `SLAVE(4, violations);
      default: return `SLAVE(5, violations);
    endcase
  endfunction

  function automatic logic [31:0] slave_write(int k, int n);
    case (k)
      0: return {`SLAVE(0, write_reg[n]), `SLAVE(0, write_value[n])};
      1: return {`SLAVE(1, write_reg[n]), `SLAVE(1, write_value[n])};
      2: return {`SLAVE(2, write_reg[n]), `SLAVE(2, write_value[n])};
      3: return {`SLAVE(3, write_reg[n]), `SLAVE(3, write_value[n])};
      4: return {`SLAVE(4, write_reg[n]), `SLAVE(4, write_value[n])};
      default: return {`SLAVE(5, write_reg[n]), `SLAVE(5, write_value[n])};
    endcase
  endfunction

  function automatic real slave_stop(int k, int n);
    case (k)
      0: return `SLAVE(0, write_stop[n]);
      1: return `SLAVE(1, write_stop[n]);
      2: return `SLAVE(2, write_stop[n]);
      3: return `SLAVE(3, write_stop[n]);
      4: return `SLAVE(4, write_stop[n]);
      default: return `SLAVE(5, write_stop[n]);
    endcase
  endfunction

  function automatic real slave_first_start(int k);
    case (k)
      0: return `SLAVE(0, first_start);
      1: return `SLAVE(1, first_start);
      2: return `SLAVE(2, first_start);
      3: return `SLAVE(3, first_start);
      4: return `SLAVE(4, first_start);
      default: return `SLAVE(5, first_start);
    endcase
  endfunction

  function automatic real slave_write_start(int k, int n);
    case (k)
      0: return `SLAVE(0, write_start[n]);
      1: return `SLAVE(1, write_start[n]);
      2: return `SLAVE(2, write_start[n]);
      3: return `SLAVE(3, write_start[n]);
      4: return `SLAVE(4, write_start[n]);
      default: return `SLAVE(5, write_start[n]);
    endcase
  endfunction

  function automatic real slave_last_stop(int k);
    case (k)
      0: return `SLAVE(0, last_stop);
      1: return `SLAVE(1, last_stop);
      2: return `SLAVE(2, last_stop);
      3: return `SLAVE(3, last_stop);
      4: return `SLAVE(4, last_stop);
      default: return `SLAVE(5, last_stop);
    endcase
  endfunction

  function automatic bit slave_busy(int k);
    case (k)
      0: return `SLAVE(0, in_transfer);
      1: return `SLAVE(1, in_transfer);
      2: return `SLAVE(2, in_transfer);
      3: return `SLAVE(3, in_transfer);
      4: return `SLAVE(4, in_transfer);
      default: return `SLAVE(5, in_transfer);
    endcase
  endfunction

  function automatic void slave_forget(int k);
    case (k)
      0: `SLAVE(0, forget());
      1: `SLAVE(1, forget());
      2: `SLAVE(2, forget());
      3: `SLAVE(3, forget());
      4: `SLAVE(4, forget());
      default: `SLAVE(5, forget());
    endcase
  endfunction

  // Further fields, through one case per camera like the functions above
  `define SLAVE_GET(NAME, TYPE, FIELD) \
    function automatic TYPE NAME(int k); \
      case (k) \
        0: return `SLAVE(0, FIELD); \
        1: return `SLAVE(1, FIELD); \
        2: return `SLAVE(2, FIELD); \
        3: return `SLAVE(3, FIELD); \
        4: return `SLAVE(4, FIELD); \
        default: return `SLAVE(5, FIELD); \
      endcase \
    endfunction

  `define SLAVE_GET_AT(NAME, TYPE, FIELD) \
    function automatic TYPE NAME(int k, int n); \
      case (k) \
        0: return `SLAVE(0, FIELD[n]); \
        1: return `SLAVE(1, FIELD[n]); \
        2: return `SLAVE(2, FIELD[n]); \
        3: return `SLAVE(3, FIELD[n]); \
        4: return `SLAVE(4, FIELD[n]); \
        default: return `SLAVE(5, FIELD[n]); \
      endcase \
    endfunction

  `define SLAVE_SET(NAME, TYPE, FIELD) \
    function automatic void NAME(int k, TYPE v); \
      case (k) \
        0: `SLAVE(0, FIELD) = v; \
        1: `SLAVE(1, FIELD) = v; \
        2: `SLAVE(2, FIELD) = v; \
        3: `SLAVE(3, FIELD) = v; \
        4: `SLAVE(4, FIELD) = v; \
        default: `SLAVE(5, FIELD) = v; \
      endcase \
    endfunction

  `SLAVE_GET(slave_reads, int, reads)
  `SLAVE_GET(slave_cut_reads, int, cut_reads)
  `SLAVE_GET(slave_read_errors, int, read_errors)
  `SLAVE_GET(slave_restarts, int, restarts)
  `SLAVE_GET(slave_refusals, int, refusals)
  `SLAVE_GET(slave_window_refusals, int, window_refusals)
  `SLAVE_GET(slave_restart_setup, real, min_restart_setup)
  `SLAVE_GET_AT(slave_read_reg, logic [15:0], read_reg)
  `SLAVE_GET_AT(slave_read_value, logic [15:0], read_value)
  `SLAVE_GET_AT(slave_read_start, real, read_start)
  `SLAVE_GET_AT(slave_read_stop, real, read_stop)
  `SLAVE_GET(slave_stretches, int, stretches)
  `SLAVE_SET(slave_stretch_clock, int, stretch_clock)
  `SLAVE_SET(slave_stretch_clock_ns, real, stretch_clock_ns)
  `SLAVE_SET(slave_refuse_next, int, refuse_next)
  `SLAVE_SET(slave_refuse_byte, int, refuse_byte)
  `SLAVE_SET(slave_soft_register, logic [15:0], soft_register)
  `SLAVE_SET(slave_soft_window, real, soft_window_ns)

  // SCL MONITORS
  `define MONITOR(K, FIELD) g_bus[K].u_monitor.FIELD

  `define MONITOR_GET(NAME, TYPE, FIELD) \
    function automatic TYPE NAME(int k); \
      case (k) \
        0: return `MONITOR(0, FIELD); \
        1: return `MONITOR(1, FIELD); \
        2: return `MONITOR(2, FIELD); \
        3: return `MONITOR(3, FIELD); \
        4: return `MONITOR(4, FIELD); \
        default: return `MONITOR(5, FIELD); \
      endcase \
    endfunction

  `MONITOR_GET(monitor_transactions, int, transactions)
  `MONITOR_GET(monitor_violations, int, violations)
  `MONITOR_GET(monitor_section_violations, int, section_violations)
  `MONITOR_GET(monitor_periods, int, periods)
  `MONITOR_GET(monitor_min_period, real, min_period)
  `MONITOR_GET(monitor_min_low, real, min_low)
  `MONITOR_GET(monitor_min_high, real, min_high)
  `MONITOR_GET(monitor_max_low, real, max_low)

  function automatic void monitor_new_section(int k);
    case (k)
      0: `MONITOR(0, new_section());
      1: `MONITOR(1, new_section());
      2: `MONITOR(2, new_section());
      3: `MONITOR(3, new_section());
      4: `MONITOR(4, new_section());
      default: `MONITOR(5, new_section());
    endcase
  endfunction

  function automatic logic [15:0] slave_register(int k, logic [15:0] r);
    case (k)
      0: return `SLAVE(0, register_value(r));
      1: return `SLAVE(1, register_value(r));
      2: return `SLAVE(2, register_value(r));
      3: return `SLAVE(3, register_value(r));
      4: return `SLAVE(4, register_value(r));
      default: return `SLAVE(5, register_value(r));
    endcase
  endfunction

  function automatic void slave_preset(int k, logic [15:0] r, logic [15:0] v);
    case (k)
      0: `SLAVE(0, regs[r]) = v;
      1: `SLAVE(1, regs[r]) = v;
      2: `SLAVE(2, regs[r]) = v;
      3: `SLAVE(3, regs[r]) = v;
      4: `SLAVE(4, regs[r]) = v;
      default: `SLAVE(5, regs[r]) = v;
    endcase
  endfunction

  // SETTINGS
  // RESET_WAIT follows RESET_WIDTH unless it is given. SOFT_WAIT has its reset value unless
  // it is given.
  task automatic set_sensor(int k, int address, int length, int width, int wait_time = -1, int soft_time = 1000);
    sensor_addr[7*k +: 7] = 7'(address);
    script_len[6*k +: 6] = 6'(length);
    reset_width[16*k +: 16] = 16'(width);
    reset_wait[16*k +: 16] = 16'(wait_time < 0 ? width : wait_time);
    soft_wait[16*k +: 16] = 16'(soft_time);
    soft_reg[16*k +: 16] = 16'h0103 + 16'(k);
    soft_value[16*k +: 16] = 16'h0001;
    restart_reg[16*k +: 16] = 16'h0100 + 16'(k);
    restart_value[16*k +: 16] = 16'h0081;
    slave_soft_register(k, 16'h0103 + 16'(k));
    case (k)
      0: `SLAVE(0, address) = 7'(address);
      1: `SLAVE(1, address) = 7'(address);
      2: `SLAVE(2, address) = 7'(address);
      3: `SLAVE(3, address) = 7'(address);
      4: `SLAVE(4, address) = 7'(address);
      default: `SLAVE(5, address) = 7'(address);
    endcase
  endtask

  localparam int FAULT = 0;
  localparam int START = 1;
  localparam int GOOD = 2;
  localparam int RESTART = 3;

  task automatic pulse(int which, int k);
    @(posedge clk);
    #1;
    case (which)
      FAULT: fault[k] = 1'b1;
      START: frame_start[k] = 1'b1;
      GOOD: frame_good[k] = 1'b1;
      default: restart[k] = 1'b1;
    endcase
    @(posedge clk);
    #1;
    case (which)
      FAULT: fault[k] = 1'b0;
      START: frame_start[k] = 1'b0;
      GOOD: frame_good[k] = 1'b0;
      default: restart[k] = 1'b0;
    endcase
  endtask

  // Writes first .. first + count - 1 of camera k form one attempt: soft reset, script, restart.
  function automatic bit attempt_in_order(int k, int first, int length, int count);
    bit ok;
    ok = count == length + 2;
    if (slave_write(k, first) != {soft_reg[16*k +: 16], soft_value[16*k +: 16]}) ok = 0;
    for (int n = 0; n < length && n + 1 < count; n++)
      if (slave_write(k, first + 1 + n) != {script_reg(k, n), script_value(k, n)}) ok = 0;
    if (count == length + 2 &&
        slave_write(k, first + length + 1) != {restart_reg[16*k +: 16], restart_value[16*k +: 16]}) ok = 0;
    return ok;
  endfunction

  function automatic bit prefix_in_order(int k, int first, int count);
    bit ok;
    ok = slave_write(k, first) == {soft_reg[16*k +: 16], soft_value[16*k +: 16]};
    for (int n = 0; n + 1 < count; n++)
      if (slave_write(k, first + 1 + n) != {script_reg(k, n), script_value(k, n)}) ok = 0;
    return ok;
  endfunction

  // TESTS

  // Camera 0: full 32-write script, bit timing and sequence time
  task automatic test_sequence();
    int k;
    real total, began;
    k = 0;
    set_sensor(k, 7'h36, 32, 10);
    began = $realtime;
    pulse(FAULT, k);
    wait (releases[k] == 1);
    total = release_time[k][0] - reset_fall[k][0];
    check(leaves[k] == 1 && resets[k] == 1, $sformatf("camera %0d left once and RESET_N pulsed once", k));
    check(reset_fall[k][0] - began < 100.0, $sformatf("RESET_N falls %.0f ns after the fault", reset_fall[k][0] - began));
    check(reset_rise[k][0] - reset_fall[k][0] >= 10000.0 && reset_rise[k][0] - reset_fall[k][0] <= 11000.0,
          $sformatf("RESET_N low %.2f us for a width of 10 us", (reset_rise[k][0] - reset_fall[k][0]) / 1000.0));
    check(slave_first_start(k) - reset_rise[k][0] >= 10000.0,
          $sformatf("first START %.2f us after RESET_N rises", (slave_first_start(k) - reset_rise[k][0]) / 1000.0));
    check(attempt_in_order(k, 0, 32, slave_writes(k)),
          $sformatf("%0d writes in order: soft reset, 32 script entries, frame restart", slave_writes(k)));
    check(slave_transfers(k) == 34, $sformatf("%0d transfers on the bus", slave_transfers(k)));
    check(slave_violations(k) == 0, $sformatf("bit timing (period %.1f to %.1f ns, %.1f kHz at most, low %.1f, high %.1f, START hold %.1f, STOP setup %.1f, bus free %.1f, data setup %.1f, data hold %.1f ns)",
          `SLAVE(0, min_period), `SLAVE(0, max_period), 1.0e6 / `SLAVE(0, min_period), `SLAVE(0, min_low),
          `SLAVE(0, min_high), `SLAVE(0, min_start_hold), `SLAVE(0, min_stop_setup), `SLAVE(0, min_free),
          `SLAVE(0, min_setup), `SLAVE(0, min_hold)));
    check(`SLAVE(0, periods) > 34 * 44 && `SLAVE(0, min_period) >= 2500.0 && `SLAVE(0, max_period) <= 2600.0,
          $sformatf("SCL in fast mode (%0d periods of %.1f to %.1f ns)", `SLAVE(0, periods), `SLAVE(0, min_period),
                    `SLAVE(0, max_period)));
    check(release_time[k][0] >= slave_stop(k, 33) && release_time[k][0] - slave_stop(k, 33) <= 2000.0,
          $sformatf("chain released %.2f us after the restart write", (release_time[k][0] - slave_stop(k, 33)) / 1000.0));
    check(slave_write_start(k, 1) - slave_stop(k, 0) >= 1.0e6 && slave_write_start(k, 1) - slave_stop(k, 0) <= 1.003e6,
          $sformatf("soft-reset STOP to the first script START %.3f us (SOFT_WAIT 1000 us)",
                    (slave_write_start(k, 1) - slave_stop(k, 0)) / 1000.0));
    check(total <= 5.0e6, $sformatf("RESET_N, soft reset, SOFT_WAIT, 32 script writes and restart in %.3f ms", total / 1.0e6));
    check(cam_recovering[k] && !cam_lost[k] && !cam_nack[k], "recovering after the release");
    #20000;
    pulse(START, k);
    #100000;
    check(backs[k] == 0 && cam_recovering[k], "still recovering during the first frame");
    pulse(GOOD, k);
    #100;
    check(backs[k] == 1 && !cam_recovering[k] && !chain_hold[k], "back after the first correct frame");
  endtask

  // Camera 1: NACK in the script twice, then accepted
  task automatic test_nack();
    int k, first;
    k = 1;
    set_sensor(k, 7'h10, 8, 10);
    `SLAVE(1, nack_write) = 5;
    `SLAVE(1, nack_byte) = 3;
    `SLAVE(1, nack_count) = 2;
    pulse(FAULT, k);
    wait (releases[k] == 1);
    check(resets[k] == 3, $sformatf("camera %0d: %0d attempts for two refusals", k, resets[k]));
    check(slave_transfers(k) == 6 + 6 + 10 && slave_writes(k) == 5 + 5 + 10,
          $sformatf("a NACK ends its attempt (%0d transfers, %0d writes)", slave_transfers(k), slave_writes(k)));
    check(prefix_in_order(k, 0, 5) && prefix_in_order(k, 5, 5) && attempt_in_order(k, 10, 8, 10),
          "each attempt restarts at the soft reset, the last one is complete");
    for (int i = 1; i < resets[k]; i++)
      check(reset_fall[k][i] - reset_fall[k][i - 1] <= 5.0e6 && reset_fall[k][i] - reset_fall[k][i - 1] >= 4.9e6,
            $sformatf("retry %0d after %.3f ms", i, (reset_fall[k][i] - reset_fall[k][i - 1]) / 1.0e6));
    check(leaves[k] == 1 && release_time[k][0] > reset_fall[k][2], "chain held through the failed attempts");
    check(slave_violations(k) == 0, "bit timing with NACK");
    check(!cam_nack[k], "NACK flag clear after a complete attempt");
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(backs[k] == 1, "back");
  endtask

  // Camera 2: the fault persists after the release
  task automatic test_persisting();
    int k;
    k = 2;
    set_sensor(k, 7'h10, 0, 10);
    pulse(FAULT, k);
    for (int i = 0; i < 3; i++) begin
      wait (releases[k] == i + 1);
      #2000;
      if (i < 2) begin
        pulse(START, k);
        #2000;
        pulse(FAULT, k);
        #20;
        check(chain_hold[k] && cam_lost[k] && !cam_recovering[k], $sformatf("camera %0d held again at once after the fault in its first frame", k));
      end
    end
    check(resets[k] == 3 && leaves[k] == 3, $sformatf("camera %0d: %0d attempts, %0d leaves", k, resets[k], leaves[k]));
    for (int i = 1; i < resets[k]; i++)
      check(reset_fall[k][i] - reset_fall[k][i - 1] <= 5.0e6 && reset_fall[k][i] - reset_fall[k][i - 1] >= 4.9e6,
            $sformatf("retry %0d after %.3f ms while the fault persists", i, (reset_fall[k][i] - reset_fall[k][i - 1]) / 1.0e6));
    check(slave_writes(k) == 6 && attempt_in_order(k, 4, 0, 2), "each attempt writes soft reset and restart");
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(backs[k] == 1 && !chain_hold[k], "back");
  endtask

  // Camera 3: released, but no frame starts
  task automatic test_no_frame();
    int k;
    k = 3;
    set_sensor(k, 7'h10, 1, 10);
    pulse(FAULT, k);
    wait (releases[k] == 2);
    check(resets[k] == 2 && reset_fall[k][1] - reset_fall[k][0] <= 5.0e6,
          $sformatf("camera %0d: retry %.3f ms after the first attempt when no frame starts", k,
                    (reset_fall[k][1] - reset_fall[k][0]) / 1.0e6));
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(backs[k] == 1 && !chain_hold[k], "back");
  endtask

  // Camera 4: the sensor stretches one clock of every write
  task automatic test_stretch();
    int k;
    k = 4;
    set_sensor(k, 7'h10, 3, 10);
    `SLAVE(4, stretch_bit) = 12;
    `SLAVE(4, stretch_ns) = 3000.0;
    pulse(RESTART, k);
    wait (releases[k] == 1);
    check(attempt_in_order(k, 0, 3, slave_writes(k)), $sformatf("camera %0d: writes complete with a stretched clock", k));
    check(slave_violations(k) == 0 && `SLAVE(4, max_period) >= 3000.0 + 600.0,
          $sformatf("stretched period %.1f ns, high time %.1f ns at least", `SLAVE(4, max_period), `SLAVE(4, min_high)));
    check(leaves[k] == 1, "host restart starts a recovery");
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(backs[k] == 1, "back");
  endtask

  // All cameras: the power-up start at the reset release, with RESET_WIDTH and RESET_WAIT
  // measured at the pins. Camera 0 has the reset values of the host unit.
  int  power_width [CAMERAS] = '{100, 10, 3, 17, 40, 1};
  int  power_wait [CAMERAS] = '{3000, 20, 5, 33, 60, 250};
  int  power_length [CAMERAS] = '{8, 0, 1, 32, 3, 2};
  int  power_soft [CAMERAS] = '{1000, 0, 3, 25, 200, 60};
  real reset_release;

  task automatic test_power_up();
    real low, gap;
    logic [5:0] waiting;
    // Each camera gets its frame start as soon as it is released, since the cameras finish
    // their attempts at different times and each has only 1 ms for it.
    waiting = '1;
    while (waiting != '0) begin
      @(posedge clk);
      #1 frame_start = cam_recovering & waiting;
      waiting = waiting & ~cam_recovering;
    end
    @(posedge clk);
    #1 frame_start = '0;
    for (int k = 0; k < CAMERAS; k++) begin
      low = reset_rise[k][0] - reset_fall[k][0];
      gap = slave_first_start(k) - reset_rise[k][0];
      check(resets[k] == 1 && reset_fall[k][0] - reset_release <= 30.0,
            $sformatf("camera %0d: RESET_N falls %.0f ns after rst is released, with no host write", k,
                      reset_fall[k][0] - reset_release));
      check(low >= 1000.0 * power_width[k] && low <= 1000.0 * power_width[k] + 1100.0,
            $sformatf("camera %0d: RESET_N low %.3f us for RESET_WIDTH %0d us", k, low / 1000.0, power_width[k]));
      check(gap >= 1000.0 * power_wait[k] && gap <= 1000.0 * power_wait[k] + 1200.0,
            $sformatf("camera %0d: first START %.3f us after RESET_N rises for RESET_WAIT %0d us", k, gap / 1000.0,
                      power_wait[k]));
      check(attempt_in_order(k, 0, power_length[k], slave_writes(k)) && slave_transfers(k) == power_length[k] + 2,
            $sformatf("camera %0d: soft reset, %0d script writes and frame restart in order", k, power_length[k]));
      gap = slave_write_start(k, 1) - slave_stop(k, 0);
      check(gap >= 1000.0 * power_soft[k] && gap <= 1000.0 * power_soft[k] + 3000.0,
            $sformatf("camera %0d: soft-reset STOP to the next START %.3f us for SOFT_WAIT %0d us", k, gap / 1000.0,
                      power_soft[k]));
      check(leaves[k] == 0 && cam_recovering[k] && !cam_lost[k] && !cam_nack[k],
            $sformatf("camera %0d: released and recovering, no leave pulse at power-up", k));
    end
    // all six at once (a task call in a loop here trips a Verilator fork bug)
    @(posedge clk);
    #1 frame_good = '1;
    @(posedge clk);
    #1 frame_good = '0;
    #100;
    for (int k = 0; k < CAMERAS; k++)
      check(backs[k] == 1 && !chain_hold[k] && !cam_recovering[k] && slave_violations(k) == 0,
            $sformatf("camera %0d: back after its first correct frame", k));

    // the later tests count from here
    for (int k = 0; k < CAMERAS; k++) begin
      resets[k] = 0;
      releases[k] = 0;
      leaves[k] = 0;
      backs[k] = 0;
      slave_forget(k);
    end
  endtask

  // Camera 5: CAM_RESTART in the reset pulse, in the wait and in the middle of a script write
  task automatic test_abort();
    int k;
    real restart_time, cut_stop, low;
    k = 5;
    set_sensor(k, 7'h10, 8, 50, 40);

    // In the pulse: RESET_N stays low and runs the full width again from the restart.
    pulse(RESTART, k);
    #20000;
    restart_time = $realtime;
    pulse(RESTART, k);
    wait (resets[k] == 1);
    low = reset_rise[k][0] - restart_time;
    check(low >= 50000.0 && low <= 51200.0,
          $sformatf("camera %0d: restart in the pulse, RESET_N rises %.3f us after it (width 50 us), low %.3f us in all",
                    k, low / 1000.0, (reset_rise[k][0] - reset_fall[k][0]) / 1000.0));

    // In the wait: RESET_N falls at once, and the new attempt keeps its own width and wait.
    #20000;
    check(slave_transfers(k) == 0 && sensor_reset_n[k], "in the wait, no START yet");
    restart_time = $realtime;
    pulse(RESTART, k);
    wait (resets[k] == 2);
    low = reset_rise[k][1] - reset_fall[k][1];
    check(reset_fall[k][1] - restart_time <= 40.0 && low >= 50000.0 && low <= 51100.0,
          $sformatf("restart in the wait: RESET_N falls %.0f ns after it and stays low %.3f us",
                    reset_fall[k][1] - restart_time, low / 1000.0));
    while (!(slave_transfers(k) >= 1)) @(posedge clk);
    check(slave_first_start(k) - reset_rise[k][1] >= 40000.0 && slave_first_start(k) - reset_rise[k][1] <= 41200.0,
          $sformatf("first START %.3f us after RESET_N rises (wait 40 us)", (slave_first_start(k) - reset_rise[k][1]) / 1000.0));

    // In a write: the fourth transfer is cut in its second byte. It ends after that byte's
    // acknowledge slot with a STOP, and the next attempt starts with the soft reset.
    while (!(slave_transfers(k) == 4)) @(posedge clk);
    #30000;
    check(slave_busy(k) && slave_writes(k) == 3, "restart lands inside the fourth write");
    restart_time = $realtime;
    pulse(RESTART, k);
    while (!(slave_busy(k) == 0)) @(posedge clk);
    cut_stop = slave_last_stop(k);
    wait (resets[k] == 3);
    check(reset_fall[k][2] - restart_time <= 40.0,
          $sformatf("restart in a write: RESET_N falls %.0f ns after it", reset_fall[k][2] - restart_time));
    check(cut_stop > restart_time && cut_stop - restart_time <= 25000.0 && cut_stop < reset_rise[k][2],
          $sformatf("cut write ends with a STOP %.3f us after the restart, while RESET_N is low",
                    (cut_stop - restart_time) / 1000.0));
    wait (releases[k] == 1);
    check(slave_writes(k) == 3 + 10 && attempt_in_order(k, 3, 8, 10),
          $sformatf("cut write dropped, then soft reset, 8 script writes and restart in order (%0d writes)", slave_writes(k)));
    check(slave_transfers(k) == 4 + 10, $sformatf("%0d transfers, the cut one included", slave_transfers(k)));
    check(slave_violations(k) == 0, "no STOP or START inside a byte, bit timing and bus free kept");
    check(slave_write_start(k, 3) - reset_rise[k][2] >= 40000.0,
          $sformatf("first START of the new attempt %.3f us after RESET_N rises",
                    (slave_write_start(k, 3) - reset_rise[k][2]) / 1000.0));
    check(leaves[k] == 1 && resets[k] == 3 && chain_hold[k] == 0 && cam_recovering[k],
          "one leave for three restarts, released once");
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(backs[k] == 1 && !chain_hold[k], "back");
  endtask

  // Camera 4: a restart just after a START with a reset pulse and wait shorter than the byte.
  // The cut transfer finishes its address byte, and the soft reset waits for its STOP.
  task automatic test_abort_short();
    int k, first;
    real restart_time, cut_stop;
    k = 4;
    `SLAVE(4, stretch_bit) = -1;
    `SLAVE(4, stretch_ns) = 0.0;
    set_sensor(k, 7'h10, 2, 2, 2);
    first = slave_writes(k);
    pulse(RESTART, k);
    while (!(slave_transfers(k) == slave_writes(k) + 1)) @(posedge clk);
    #1000;
    restart_time = $realtime;
    pulse(RESTART, k);
    while (!(slave_busy(k) == 0)) @(posedge clk);
    cut_stop = slave_last_stop(k);
    check(cut_stop - restart_time >= 20000.0 && cut_stop - restart_time <= 30000.0,
          $sformatf("camera %0d: cut address byte ends with a STOP %.3f us after the restart", k,
                    (cut_stop - restart_time) / 1000.0));
    wait (releases[k] == 2);
    check(attempt_in_order(k, first, 2, slave_writes(k) - first) && slave_violations(k) == 0,
          "cut write dropped, new attempt complete and in order");
    check(slave_write_start(k, first) - cut_stop >= 1300.0 && slave_write_start(k, first) - cut_stop <= 3000.0,
          $sformatf("soft reset START %.3f us after the cut STOP, RESET_N and wait already over",
                    (slave_write_start(k, first) - cut_stop) / 1000.0));
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(backs[k] == 2 && !chain_hold[k], "back");
  endtask

  // RUN-TIME TRANSFERS
  localparam int EXPOSURE = 0;
  localparam int GAIN = 1;
  localparam int ACCESS = 2;

  localparam int REQ_EXPOSURE = 1;
  localparam int REQ_GAIN = 2;
  localparam int REQ_WRITE = 4;
  localparam int REQ_READ = 8;

  function automatic void set_entry(int k, int j, logic [15:0] register, logic [15:0] value);
    script_mem[224 + 4 * k + j] = {value, register};
  endfunction

  // The requests of mask in one cycle, with a fault of the same camera if asked for. Entries
  // are written before the call, as the host writes them before its pulse.
  task automatic request(int k, int mask, bit with_fault = 0);
    @(posedge clk);
    #1;
    exp_req[k] = mask[0];
    gain_req[k] = mask[1];
    acc_write_req[k] = mask[2];
    acc_read_req[k] = mask[3];
    fault[k] = with_fault;
    @(posedge clk);
    #1;
    exp_req[k] = 1'b0;
    gain_req[k] = 1'b0;
    acc_write_req[k] = 1'b0;
    acc_read_req[k] = 1'b0;
    fault[k] = 1'b0;
  endtask

  // The result of camera k through the select, one cycle after it
  task automatic read_result(int k, output logic [15:0] value, output logic [15:0] idle);
    @(posedge clk);
    #1 acc_result_sel = 6'(k < 0 ? 0 : 1 << k);
    @(posedge clk);
    #1 acc_result_sel = '0;
    value = acc_result;
    @(posedge clk);
    #1 idle = acc_result;
  endtask

  task automatic wait_until_idle(int k, int limit_us);
    int cycles;
    cycles = 0;
    while ((exp_busy[k] || gain_busy[k] || acc_busy[k] || slave_busy(k)) && cycles < 100 * limit_us) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic bring_back(int k, int release_count);
    wait (releases[k] == release_count);
    #2000;
    pulse(START, k);
    pulse(GOOD, k);
    #100;
  endtask

  // Camera 0: exposure, gain and access requested in one cycle, then an exposure and a gain
  // requested while an access is on the bus
  task automatic test_order();
    int k, first, transfers, left;
    bit busy_next;
    real gap;
    k = 0;
    left = leaves[k];
    slave_forget(k);
    first = slave_writes(k);
    transfers = slave_transfers(k);
    set_entry(k, EXPOSURE, 16'h3012, 16'd400);
    set_entry(k, GAIN, 16'h305E, 16'd16);
    set_entry(k, ACCESS, 16'h3070, 16'h0002);
    request(k, REQ_GAIN | REQ_WRITE | REQ_EXPOSURE);
    busy_next = exp_busy[k] && gain_busy[k] && acc_busy[k];
    wait_until_idle(k, 1000);
    check(busy_next, "camera 0: exposure, gain and access busy from the cycle after their requests");
    check(slave_writes(k) == first + 3 && slave_write(k, first) == {16'h3012, 16'd400} &&
          slave_write(k, first + 1) == {16'h305E, 16'd16} && slave_write(k, first + 2) == {16'h3070, 16'h0002},
          "requests of one cycle reach the sensor as exposure, gain, access");
    check(xfer_ends[k] == 2 && xfer_end_nacks[k] == 0 && !xfer_nack[k] && acc_ends[k] == 1 && !acc_end_nack[k] &&
          !acc_end_aborted[k], $sformatf("%0d exposure and gain ends, %0d access end, no NACK, not aborted",
                                         xfer_ends[k], acc_ends[k]));
    gap = slave_write_start(k, first + 2) - slave_stop(k, first + 1);
    check(slave_stop(k, first) - slave_write_start(k, first) <= 116000.0 && gap <= 2500.0,
          $sformatf("each write %.1f us, next START %.2f us after a STOP",
                    (slave_stop(k, first) - slave_write_start(k, first)) / 1000.0, gap / 1000.0));
    check(!exp_busy[k] && !gain_busy[k] && !acc_busy[k] && leaves[k] == left && chain_hold == '0 && sensor_reset_n == '1,
          "busy levels low at the end, no camera left");

    // The access is on the bus when gain and then exposure are requested
    first = slave_writes(k);
    set_entry(k, ACCESS, 16'h3072, 16'h0007);
    request(k, REQ_WRITE);
    while (!slave_busy(k)) @(posedge clk);
    #5000;
    set_entry(k, GAIN, 16'h305E, 16'd20);
    request(k, REQ_GAIN);
    #3000;
    set_entry(k, EXPOSURE, 16'h3012, 16'd410);
    request(k, REQ_EXPOSURE);
    wait_until_idle(k, 1000);
    check(slave_writes(k) == first + 3 && slave_write(k, first) == {16'h3072, 16'h0007} &&
          slave_write(k, first + 1) == {16'h3012, 16'd410} && slave_write(k, first + 2) == {16'h305E, 16'd20},
          "access finished first, then exposure before the gain requested earlier");
    check(xfer_ends[k] == 4 && acc_ends[k] == 2 && slave_transfers(k) == transfers + 6 && slave_violations(k) == 0,
          $sformatf("%0d transfers, bit timing kept", slave_transfers(k) - transfers));
  endtask

  // Camera 1: exposures requested while one is on the bus, and two in consecutive cycles
  int busy_falls [CAMERAS];

  for (genvar k = 0; k < CAMERAS; k++) begin : g_busy
    always @(negedge exp_busy[k]) if (!rst) busy_falls[k]++;
  end

  task automatic test_back_to_back();
    int k, first, ends;
    k = 1;
    first = slave_writes(k);
    ends = xfer_ends[k];
    busy_falls[k] = 0;
    set_entry(k, EXPOSURE, 16'h3012, 16'd100);
    request(k, REQ_EXPOSURE);
    while (!slave_busy(k)) @(posedge clk);
    #20000;
    set_entry(k, EXPOSURE, 16'h3012, 16'd200);
    request(k, REQ_EXPOSURE);
    #10000;
    set_entry(k, EXPOSURE, 16'h3012, 16'd300);
    request(k, REQ_EXPOSURE);
    wait_until_idle(k, 1000);
    check(slave_writes(k) == first + 2 && slave_write(k, first) == {16'h3012, 16'd100} &&
          slave_write(k, first + 1) == {16'h3012, 16'd300},
          $sformatf("camera 1: three exposures, %0d writes, 100 then 300, the one between skipped", slave_writes(k) - first));
    check(slave_register(k, 16'h3012) == 16'd300 && xfer_ends[k] == ends + 2 && busy_falls[k] == 1,
          $sformatf("sensor ends with the last value, %0d ends, busy without a gap", xfer_ends[k] - ends));

    first = slave_writes(k);
    @(posedge clk);
    #1;
    set_entry(k, EXPOSURE, 16'h3012, 16'd310);
    exp_req[k] = 1'b1;
    @(posedge clk);
    #1 set_entry(k, EXPOSURE, 16'h3012, 16'd320);
    @(posedge clk);
    #1 exp_req[k] = 1'b0;
    repeat (5) @(posedge clk);
    wait_until_idle(k, 1000);
    check(slave_writes(k) - first >= 1 && slave_writes(k) - first <= 2 && slave_write(k, slave_writes(k) - 1) == {16'h3012, 16'd320} &&
          slave_register(k, 16'h3012) == 16'd320,
          $sformatf("two exposures in consecutive cycles: %0d writes, the sensor ends with 320", slave_writes(k) - first));
  endtask

  // Camera 2: reads, with the value through the result select
  task automatic test_read();
    int k, reads;
    logic [15:0] value, idle;
    real took;
    k = 2;
    reads = slave_reads(k);
    slave_preset(k, 16'h3000, 16'h2406);
    set_entry(k, ACCESS, 16'h3000, 16'hFFFF);
    request(k, REQ_READ);
    check(acc_busy[k], "camera 2: read busy from the cycle after its request");
    wait_until_idle(k, 1000);
    took = slave_read_stop(k, reads) - slave_read_start(k, reads);
    check(slave_reads(k) == reads + 1 && slave_read_reg(k, reads) == 16'h3000 && slave_restarts(k) == 1 &&
          slave_read_errors(k) == 0,
          $sformatf("read of 0x3000 with a repeated START, high byte acknowledged, low byte refused, in %.1f us", took / 1000.0));
    check(acc_ends[k] == 1 && !acc_end_nack[k] && !acc_end_aborted[k] && slave_violations(k) == 0 &&
          slave_restart_setup(k) >= 600.0,
          $sformatf("read ends without NACK, bit timing kept, repeated START setup %.1f ns", slave_restart_setup(k)));
    read_result(k, value, idle);
    check(value == 16'h2406 && idle == 16'h0000, $sformatf("result 0x%04h through the select, 0x%04h without it", value, idle));
    read_result(0, value, idle);
    check(value == 16'h0000, $sformatf("camera 0 never read: result 0x%04h", value));

    // written by an access, read back
    set_entry(k, ACCESS, 16'h3074, 16'hBEEF);
    request(k, REQ_WRITE);
    wait_until_idle(k, 1000);
    set_entry(k, ACCESS, 16'h3074, 16'h0000);
    request(k, REQ_READ);
    wait_until_idle(k, 1000);
    read_result(k, value, idle);
    check(value == 16'hBEEF && slave_reads(k) == reads + 2 && slave_read_value(k, reads + 1) == 16'hBEEF &&
          slave_read_errors(k) == 0, $sformatf("write of 0xBEEF to 0x3074 read back as 0x%04h", value));
  endtask

  // Camera 3: refused transfers
  task automatic test_transfer_nack();
    int k, first, ends, left;
    logic [15:0] value, idle;
    k = 3;
    left = leaves[k];
    first = slave_writes(k);
    ends = xfer_ends[k];
    slave_refuse_byte(k, 2);
    slave_refuse_next(k, 1);
    set_entry(k, EXPOSURE, 16'h3012, 16'd500);
    request(k, REQ_EXPOSURE);
    wait_until_idle(k, 1000);
    check(xfer_ends[k] == ends + 1 && xfer_nack[k] && !exp_busy[k] && slave_writes(k) == first && slave_violations(k) == 0,
          "camera 3: exposure refused at the register low byte ends with its NACK flag, STOP after the byte");
    check(leaves[k] == left && !chain_hold[k] && !cam_nack[k], "a refused exposure leaves the camera running");
    request(k, REQ_EXPOSURE);
    wait_until_idle(k, 1000);
    check(xfer_ends[k] == ends + 2 && !xfer_nack[k] && slave_register(k, 16'h3012) == 16'd500,
          "the next exposure is written and clears the NACK flag");

    slave_preset(k, 16'h3000, 16'h1234);
    slave_preset(k, 16'h3002, 16'h5678);
    set_entry(k, ACCESS, 16'h3000, 16'h0000);
    request(k, REQ_READ);
    wait_until_idle(k, 1000);
    slave_refuse_byte(k, 3);
    slave_refuse_next(k, 1);
    set_entry(k, ACCESS, 16'h3002, 16'h0000);
    request(k, REQ_READ);
    wait_until_idle(k, 1000);
    read_result(k, value, idle);
    check(acc_ends[k] == 2 && acc_end_nack[k] && !acc_end_aborted[k] && slave_restarts(k) == 2 && value == 16'h1234,
          $sformatf("read refused at the read address ends with NACK, result stays 0x%04h of the read before", value));
    slave_refuse_byte(k, 0);
    slave_refuse_next(k, 1);
    set_entry(k, ACCESS, 16'h3076, 16'h0001);
    request(k, REQ_WRITE);
    wait_until_idle(k, 1000);
    check(acc_ends[k] == 3 && acc_end_nack[k] && !acc_end_aborted[k] && slave_violations(k) == 0,
          "write refused at the address ends with NACK");
  endtask

  // Camera 4: accesses cut by a loss, a write in its second byte and a read after its repeated START
  task automatic test_cut_access();
    int k, first, transfers;
    real loss, cut_stop;
    k = 4;
    set_sensor(k, 7'h10, 2, 10, 10, 50);
    first = slave_writes(k);
    transfers = slave_transfers(k);
    set_entry(k, ACCESS, 16'h3078, 16'h00FF);
    request(k, REQ_WRITE);
    while (!slave_busy(k)) @(posedge clk);
    #30000;
    loss = $realtime;
    pulse(FAULT, k);
    while (!(acc_ends[k] == 1)) @(posedge clk);
    cut_stop = slave_last_stop(k);
    check(acc_end_aborted[k] && !acc_end_nack[k] && acc_end_time[k] >= cut_stop && cut_stop - loss <= 26000.0,
          $sformatf("camera 4: write cut by a loss, STOP %.2f us after it, then the access ends aborted",
                    (cut_stop - loss) / 1000.0));
    check(slave_writes(k) == first && slave_violations(k) == 0 && reset_fall[k][resets[k]] - loss <= 40.0,
          "cut write not complete at the sensor, no STOP inside a byte, bus free kept, RESET_N falls at the loss");
    bring_back(k, releases[k] + 1);
    check(slave_transfers(k) == transfers + 5 && attempt_in_order(k, first, 2, slave_writes(k) - first) && backs[k] == 3,
          "recovery after the cut access in order, camera back");
    #300000;
    check(slave_writes(k) == first + 4, "no exposure or gain rewrite for a camera never given one");

    // read cut in its read address byte: the master reads the high byte and refuses it
    first = slave_writes(k);
    slave_preset(k, 16'h3000, 16'h2406);
    set_entry(k, ACCESS, 16'h3000, 16'h0000);
    request(k, REQ_READ);
    while (!(slave_restarts(k) == 1)) @(posedge clk);
    #5000;
    loss = $realtime;
    pulse(FAULT, k);
    while (!(acc_ends[k] == 2)) @(posedge clk);
    cut_stop = slave_last_stop(k);
    check(acc_end_aborted[k] && slave_cut_reads(k) == 1 && slave_read_errors(k) == 0 && slave_violations(k) == 0 &&
          cut_stop - loss <= 50000.0,
          $sformatf("read cut after its repeated START: high byte read and refused, STOP %.2f us after the loss",
                    (cut_stop - loss) / 1000.0));
    bring_back(k, releases[k] + 1);
    check(attempt_in_order(k, first, 2, slave_writes(k) - first) && backs[k] == 4 && slave_violations(k) == 0,
          "recovery after the cut read in order, camera back");
  endtask

  // Camera 5: requests at the loss, during the attempt and while recovering, then the rewrite
  task automatic test_request_at_loss();
    int k, first, transfers, ends;
    k = 5;
    set_sensor(k, 7'h10, 1, 10, 10, 50);
    first = slave_writes(k);
    transfers = slave_transfers(k);
    ends = xfer_ends[k];
    set_entry(k, EXPOSURE, 16'h3012, 16'd500);
    set_entry(k, ACCESS, 16'h3078, 16'h0003);
    request(k, REQ_EXPOSURE | REQ_WRITE, 1);
    repeat (2) @(posedge clk);
    #1;
    check(acc_ends[k] == 1 && acc_end_aborted[k] && !exp_busy[k] && !acc_busy[k] && leaves[k] == 2,
          "camera 5: exposure and access in the cycle of a fault: access aborted, exposure dropped at once");

    #15000;
    set_entry(k, GAIN, 16'h305E, 16'd24);
    request(k, REQ_GAIN);
    @(posedge clk);
    #1;
    check(!gain_busy[k] && chain_hold[k], "gain requested during the attempt dropped");
    wait (releases[k] == 2);
    set_entry(k, ACCESS, 16'h3078, 16'h0004);
    request(k, REQ_WRITE);
    repeat (2) @(posedge clk);
    #1;
    check(acc_ends[k] == 2 && acc_end_aborted[k] && cam_recovering[k], "access requested while recovering aborted");
    #20000;
    check(slave_writes(k) == first + 3 && slave_transfers(k) == transfers + 3 && attempt_in_order(k, first, 1, 3),
          "no transfer but the attempt's until the camera is back");
    pulse(START, k);
    pulse(GOOD, k);
    repeat (5) @(posedge clk);
    wait_until_idle(k, 1000);
    check(slave_writes(k) == first + 5 && slave_write(k, first + 3) == {16'h3012, 16'd500} &&
          slave_write(k, first + 4) == {16'h305E, 16'd24} && xfer_ends[k] == ends + 2 &&
          slave_write_start(k, first + 3) - back_time[k] <= 3000.0,
          $sformatf("after the return: exposure 500, then gain 24, first START %.2f us after cam_back",
                    (slave_write_start(k, first + 3) - back_time[k]) / 1000.0));
  endtask

  // Camera 1: an exposure cut by a restart, then the last exposure and gain rewritten
  task automatic test_rewrite();
    int k, first, ends;
    real loss;
    k = 1;
    set_sensor(k, 7'h10, 2, 10, 10, 50);
    set_entry(k, GAIN, 16'h305E, 16'd32);
    request(k, REQ_GAIN);
    wait_until_idle(k, 1000);
    first = slave_writes(k);
    ends = xfer_ends[k];
    set_entry(k, EXPOSURE, 16'h3012, 16'd360);
    request(k, REQ_EXPOSURE);
    while (!slave_busy(k)) @(posedge clk);
    #40000;
    loss = $realtime;
    pulse(RESTART, k);
    @(posedge clk);
    #1;
    check(!exp_busy[k] && leaves[k] == 2, "camera 1: exposure on the bus at a restart, busy clears at once");
    bring_back(k, releases[k] + 1);
    wait_until_idle(k, 1000);
    check(xfer_ends[k] == ends + 2 && slave_writes(k) == first + 6 && attempt_in_order(k, first, 2, 4),
          $sformatf("cut exposure gives no end, recovery in order, %0d ends after the return", xfer_ends[k] - ends));
    check(slave_write(k, first + 4) == {16'h3012, 16'd360} && slave_write(k, first + 5) == {16'h305E, 16'd32} &&
          slave_register(k, 16'h3012) == 16'd360 && slave_register(k, 16'h305E) == 16'd32 && !xfer_nack[k],
          "after the return: the last exposure 360, then the last gain 32");
  endtask

  // Camera 3: a sensor that refuses every address for 900 us after its soft reset. With
  // SOFT_WAIT 0 the attempt fails, a SOFT_WAIT of 1000 written during it serves the next one.
  task automatic test_soft_window();
    int k, first, refused, attempts, released, back;
    real gap;
    k = 3;
    attempts = resets[k];
    released = releases[k];
    back = backs[k];
    set_sensor(k, 7'h10, 3, 10, 10, 0);
    slave_soft_window(k, 900000.0);
    first = slave_writes(k);
    refused = slave_window_refusals(k);
    pulse(RESTART, k);
    #5000;
    soft_wait[16*k +: 16] = 16'd1000;
    wait (resets[k] == attempts + 2);
    check(slave_window_refusals(k) == refused + 1 && slave_writes(k) == first + 1 && cam_nack[k] && releases[k] == released,
          "camera 3: first script write inside the soft-reset window refused, attempt failed");
    bring_back(k, released + 1);
    gap = slave_write_start(k, first + 2) - slave_stop(k, first + 1);
    check(slave_window_refusals(k) == refused + 1 && attempt_in_order(k, first + 1, 3, slave_writes(k) - first - 1) &&
          !cam_nack[k] && backs[k] == back + 1,
          "SOFT_WAIT written during the attempt takes effect at the next one, which completes");
    check(gap >= 1.0e6 && gap <= 1.003e6, $sformatf("soft-reset STOP to the first script START %.3f us", gap / 1000.0));
    slave_soft_window(k, 0.0);
  endtask

  // All cameras: a clk_proc reset forgets every accepted exposure and gain
  task automatic test_reset();
    int writes [CAMERAS];
    for (int k = 0; k < CAMERAS; k++) begin
      set_sensor(k, k == 0 ? 7'h36 : 7'h10, 0, 10, 10, 5);
      releases[k] = 0;
      backs[k] = 0;
    end
    @(posedge clk);
    #1 rst = 1'b1;
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    for (int k = 0; k < CAMERAS; k++) writes[k] = slave_writes(k);
    wait (releases[0] == 1 && releases[1] == 1 && releases[2] == 1 && releases[3] == 1 && releases[4] == 1 &&
          releases[5] == 1);
    @(posedge clk);
    #1 frame_start = '1;
    @(posedge clk);
    #1 frame_start = '0;
    @(posedge clk);
    #1 frame_good = '1;
    @(posedge clk);
    #1 frame_good = '0;
    #300000;
    for (int k = 0; k < CAMERAS; k++)
      check(backs[k] == 1 && slave_writes(k) == writes[k] + 2 && !exp_busy[k] && !gain_busy[k] && !acc_busy[k],
            $sformatf("camera %0d: after a clk_proc reset back with no rewrite (%0d writes)", k, slave_writes(k) - writes[k]));
  endtask

  // SCRIPT_LEN CHANGED DURING A RECOVERY
  // The length seen at each decision is the one that counts, so once the writes under way are
  // done the script ends at the larger of the entries already started and the new length, and
  // the restart write follows it.
  localparam int ON_BUS = 0;               // while transfer t of the attempt is on the bus
  localparam int AFTER_STOP = 1;           // after the STOP of transfer t
  localparam real DECISION_NS = 500.0;     // a START this soon after the change may be the old decision

  // Writes first .. first + count - 1 of camera k as S (soft reset), entry numbers and R (restart)
  function automatic string attempt_text(int k, int first, int count);
    string text, item;
    logic [31:0] word;
    text = "";
    for (int n = 0; n < count; n++) begin
      word = slave_write(k, first + n);
      item = "?";
      if (word == {soft_reg[16*k +: 16], soft_value[16*k +: 16]}) item = "S";
      else if (word == {restart_reg[16*k +: 16], restart_value[16*k +: 16]}) item = "R";
      else for (int e = 0; e < 32; e++) if (word == {script_reg(k, e), script_value(k, e)}) item = $sformatf("%0d", e);
      text = n == 0 ? item : {text, " ", item};
    end
    return text;
  endfunction

  task automatic lower_script(int k, int length, int kind, int transfer, real delay, int lowered, string what);
    int first, first_transfer, attempts, released, started, count, expected, other, writes, cycles;
    bit in_order, other_order;
    real changed, last_stop, gap;
    string alternative;
    set_sensor(k, 7'h10, length, 10, 10, 20);
    first = slave_writes(k);
    first_transfer = slave_transfers(k);
    attempts = resets[k];
    released = releases[k];
    pulse(RESTART, k);
    if (kind == ON_BUS) begin
      while (slave_transfers(k) < first_transfer + transfer + 1) @(posedge clk);
    end else begin
      while (slave_writes(k) < first + transfer + 1) @(posedge clk);
    end
    #(delay);

    // Script entries started when the length changes, the restart write counted as the end
    started = slave_transfers(k) - first_transfer - 1;
    count = started < 0 ? 0 : started;
    changed = $realtime;
    script_len[6*k +: 6] = 6'(lowered);
    if (started > length) expected = length;
    else expected = count > (lowered > 32 ? 32 : lowered) ? count : (lowered > 32 ? 32 : lowered);
    other = expected;

    cycles = 0;
    while (releases[k] == released && cycles < 800000) begin
      @(posedge clk);
      cycles++;
    end
    #5000;
    writes = slave_writes(k) - first;
    if (started <= length && writes > count + 1 && slave_write_start(k, first + count + 1) - changed <= DECISION_NS)
      other = count + 1 > expected ? count + 1 : expected;
    alternative = other != expected ? $sformatf(" or %0d", other) : "";
    in_order = attempt_in_order(k, first, expected, writes);
    other_order = attempt_in_order(k, first, other, writes);
    last_stop = writes > 0 ? slave_stop(k, first + writes - 1) : 0.0;
    check((in_order || other_order) && releases[k] == released + 1 && resets[k] == attempts + 1 && !cam_nack[k] &&
          release_time[k][released] >= last_stop && release_time[k][released] - last_stop <= 2000.0,
          $sformatf("camera %0d: SCRIPT_LEN %0d set to %0d %s, entries started %0d: writes %s, expected S, %0d%s entries, R; released %.2f us after the last STOP, attempts %0d",
                    k, length, lowered, what, count, attempt_text(k, first, writes), expected, alternative,
                    (release_time[k][released] - last_stop) / 1000.0, resets[k] - attempts));
    if (expected == 0 && writes >= 2) begin
      gap = slave_write_start(k, first + 1) - slave_stop(k, first);
      check(gap >= 20000.0, $sformatf("restart write %.3f us after the soft-reset STOP (SOFT_WAIT 20 us)", gap / 1000.0));
    end

    // back before the next case, whatever the attempt did
    if (chain_hold[k]) begin
      cycles = 0;
      while (chain_hold[k] && cycles < 1000000) begin
        @(posedge clk);
        cycles++;
      end
    end
    #2000;
    pulse(START, k);
    pulse(GOOD, k);
    #100;
    check(!chain_hold[k] && !cam_recovering[k], $sformatf("camera %0d back after the case", k));
  endtask

  // Camera 2
  task automatic test_script_len();
    int k;
    k = 2;
    lower_script(k, 14, ON_BUS, 8, 30000.0, 2, "while script entry 7 is on the bus");
    lower_script(k, 14, AFTER_STOP, 7, 200.0, 2, "after the STOP of script entry 6");
    lower_script(k, 14, ON_BUS, 8, 30000.0, 7, "while script entry 7 is on the bus");
    lower_script(k, 14, ON_BUS, 8, 30000.0, 8, "while script entry 7 is on the bus");
    lower_script(k, 14, AFTER_STOP, 7, 200.0, 7, "after the STOP of script entry 6");
    lower_script(k, 14, ON_BUS, 8, 30000.0, 10, "while script entry 7 is on the bus");
    lower_script(k, 14, ON_BUS, 4, 60000.0, 0, "while script entry 3 is on the bus");
    lower_script(k, 14, ON_BUS, 4, 60000.0, 1, "while script entry 3 is on the bus");
    lower_script(k, 14, ON_BUS, 14, 90000.0, 2, "while the last script entry is on the bus");
    lower_script(k, 14, ON_BUS, 0, 30000.0, 1, "while the soft-reset write is on the bus");
    lower_script(k, 14, AFTER_STOP, 0, 5000.0, 0, "in the soft wait");
    lower_script(k, 3, ON_BUS, 4, 30000.0, 20, "while the restart write is on the bus");
    // From the STOP of a write to past the START of the next, in steps of 100 ns
    for (int step = 0; step <= 20; step++)
      lower_script(k, 3, AFTER_STOP, 1, 100.0 * step, 1, $sformatf("%.1f us after the STOP of script entry 0", 0.1 * step));
  endtask

  // SCL TIMING WITH ONE LOW STRETCHED
  // Every write and read of the case has one low stretched by the sensor, at the clock given.
  // The monitor checks every period, low and high time of the whole transaction.
  real stretch_values [9] = '{1350.0, 1400.0, 1500.0, 1600.0, 1750.0, 1800.0, 1850.0, 1900.0, 2000.0};
  int  write_clocks [5] = '{3, 8, 26, 44, 45};
  int  read_clocks [6] = '{12, 27, 31, 45, 54, 55};

  task automatic stretch_case(int k, bit read, real stretch);
    int transfers, stretched, ends, reads, count;
    bit ok;
    string kind;
    kind = read ? "reads" : "writes";
    monitor_new_section(k);
    transfers = slave_transfers(k);
    stretched = slave_stretches(k);
    ends = read ? acc_ends[k] : xfer_ends[k];
    reads = slave_reads(k);
    slave_stretch_clock_ns(k, stretch);
    count = read ? 6 : 5;
    ok = 1;
    for (int n = 0; n < count; n++) begin
      slave_stretch_clock(k, read ? read_clocks[n] : write_clocks[n]);
      if (read) begin
        slave_preset(k, 16'h3010 + 16'(n), 16'h5A00 + 16'(n));
        set_entry(k, ACCESS, 16'h3010 + 16'(n), 16'h0000);
        request(k, REQ_READ);
      end else begin
        set_entry(k, EXPOSURE, 16'h3012, 16'd100 + 16'(n));
        request(k, REQ_EXPOSURE);
      end
      wait_until_idle(k, 1000);
      if (read ? acc_end_nack[k] || slave_read_value(k, reads + n) != 16'h5A00 + 16'(n)
               : xfer_nack[k] || slave_register(k, 16'h3012) != 16'd100 + 16'(n)) ok = 0;
    end
    slave_stretch_clock(k, -1);
    slave_stretch_clock_ns(k, 0.0);
    check(ok && slave_transfers(k) == transfers + count && slave_stretches(k) == stretched + count &&
          (read ? acc_ends[k] : xfer_ends[k]) == ends + count && monitor_max_low(k) >= stretch - 1.0,
          $sformatf("camera %0d: %0d %s with one low stretched to %.3f us, each complete (longest low %.3f us)",
                    k, count, kind, stretch / 1000.0, monitor_max_low(k) / 1000.0));
    check(monitor_section_violations(k) == 0 && monitor_periods(k) >= count * 44,
          $sformatf("camera %0d: %0d SCL periods of %.3f us at least, lows %.3f us and highs %.3f us at least",
                    k, monitor_periods(k), monitor_min_period(k) / 1000.0, monitor_min_low(k) / 1000.0,
                    monitor_min_high(k) / 1000.0));
  endtask

  // Camera 0
  task automatic test_stretch_periods();
    for (int n = 0; n < 9; n++) begin
      stretch_case(0, 0, stretch_values[n]);
      stretch_case(0, 1, stretch_values[n]);
    end
  endtask

  // Stretches that end 0 to 10 ns after the master releases SCL at the end of its 1.32 us low,
  // so the rise is sampled in the same cycle as the master's own would be
  task automatic test_stretch_release();
    for (int n = 0; n <= 10; n++) begin
      stretch_case(0, 0, 1320.0 + n);
      stretch_case(0, 1, 1320.0 + n);
    end
  endtask

  // Every transaction on every bus so far
  task automatic check_monitors(string what);
    for (int k = 0; k < CAMERAS; k++)
      check(monitor_violations(k) == 0 && monitor_transactions(k) > 0,
            $sformatf("camera %0d: SCL period, low and high within fast mode in all %0d transactions %s", k,
                      monitor_transactions(k), what));
  endtask

  // The power-up test runs in its own process, because Verilator 5.046 mis-builds the fork
  // below when it is called from the same block.
  bit power_up_done = 0;

  initial begin
    wait (rst == 1'b0);
    test_power_up();
    power_up_done = 1;
  end

  // MAIN
  initial begin
    $timeformat(-6, 3, " us", 0);
    for (int k = 0; k < CAMERAS; k++) begin
      resets[k] = 0;
      releases[k] = 0;
      leaves[k] = 0;
      backs[k] = 0;
      set_sensor(k, 7'h10, power_length[k], power_width[k], power_wait[k], power_soft[k]);
      for (int n = 0; n < 32; n++) script_mem[32 * k + n] = {script_value(k, n), script_reg(k, n)};
    end
    for (int n = 192; n < 256; n++) script_mem[n] = 32'hBAD0_0000 | n;
    for (int k = 0; k < CAMERAS; k++) begin
    end
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    reset_release = $realtime;
    wait (power_up_done);
    for (int k = 0; k < CAMERAS; k++) set_sensor(k, 7'h10, 0, 10);
    repeat (10) @(posedge clk);

    test_sequence();
    check(resets[5] == 0 && slave_transfers(5) == 0 && chain_hold[5:1] == '0 && sensor_reset_n[5:1] == '1,
          "other cameras untouched");
    fork
      test_nack();
      test_persisting();
      test_no_frame();
      test_stretch();
    join
    check(slave_transfers(0) == 34 && backs[0] == 1 && chain_hold == '0, "camera 0 untouched while the others recover");
    check(resets[5] == 0 && slave_transfers(5) == 0, "camera 5 untouched");
    test_abort();
    test_abort_short();
    test_order();
    test_back_to_back();
    test_read();
    test_transfer_nack();
    test_cut_access();
    test_request_at_loss();
    test_rewrite();
    test_soft_window();
    check_monitors("up to here");
    test_script_len();
    test_stretch_periods();
    test_stretch_release();
    test_reset();
    check_monitors("of the run");
    $display("SUMMARY tb_health: %0d checks, %0d failures: %s", checks, failures, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("SUMMARY tb_health: timeout after %0d checks, %0d failures: FAIL", checks, failures);
    $finish;
  end

endmodule

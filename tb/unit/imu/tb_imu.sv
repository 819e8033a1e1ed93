// Self-checking testbench of the IMU reader with an IMU model on its pins.
`timescale 1ns / 1ps

module tb_imu;

  localparam int US = 100;                 // clk_proc cycles per microsecond
  localparam int HOLD_LIMIT = 400;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // SETTINGS
  // Driven as the register file drives them, with the reset values of the register map

  logic        en = 1'b1;
  logic        retry = 1'b0;
  logic [6:0]  id_reg = 7'h75;
  logic [7:0]  id_value = 8'h47;
  logic [6:0]  data_reg = 7'h25;
  logic [7:0]  check_mask = 8'h88;
  logic [7:0]  check_value = 8'h08;
  logic [5:0]  script_len = 6'd5;
  logic [15:0] tick = 16'd1400;
  logic [15:0] timeout = 16'd500;
  logic [15:0] retry_wait = 16'd10000;
  logic [31:0] script [0:31];

  // DUT

  logic        imu_sck, imu_cs_n, imu_mosi, imu_miso;
  logic        pin_sck, pin_cs_n, pin_mosi, pin_miso, pin_int;
  logic        imu_hold = 1'b0;
  logic [5:0]  cam_sof = '0;
  logic [95:0] imu_theta;
  logic [15:0] imu_ticks;
  logic        imu_ok, imu_acc;
  logic [47:0] imu_rate;
  logic [5:0]  imu_status;               // {starting, run, saturated, lost, absent, ok}
  logic        imu_fault, imu_back;
  logic        dut_sck, dut_cs_n;
  logic        sck_fault = 1'b0;
  logic        cs_fault = 1'b0;
  logic        script_req;
  logic [4:0]  script_entry;
  logic        script_grant;
  logic [31:0] script_data = '0;

  ofs_imu dut (
    .clk         (clk),
    .rst         (rst),
    .enable      (en),
    .retry       (retry),
    .id_reg      (id_reg),
    .id_value    (id_value),
    .data_reg    (data_reg),
    .check_mask  (check_mask),
    .check_value (check_value),
    .script_len  (script_len),
    .tick_cycles (tick),
    .timeout_us  (timeout),
    .retry_us    (retry_wait),
    .script_req  (script_req),
    .script_entry(script_entry),
    .script_grant(script_grant),
    .script_data (script_data),
    .imu_sck     (dut_sck),
    .imu_cs_n    (dut_cs_n),
    .imu_mosi    (imu_mosi),
    .imu_miso    (imu_miso),
    .imu_int     (pin_int),
    .hold        (imu_hold || (cam_sof != '0 && inject != 11)),
    .imu_theta   (imu_theta),
    .imu_ticks   (imu_ticks),
    .imu_ok      (imu_ok),
    .imu_acc     (imu_acc),
    .imu_rate    (imu_rate),
    .status      (imu_status),
    .ev_fault    (imu_fault),
    .ev_back     (imu_back)
  );

  assign imu_sck  = dut_sck || sck_fault;
  assign imu_cs_n = dut_cs_n && !cs_fault;

  logic st_ok, st_absent, st_lost, st_saturated, st_run, st_starting;
  assign {st_starting, st_run, st_saturated, st_lost, st_absent, st_ok} = imu_status;

  // PADS AND IMU
  ofs_out_reg #(.WIDTH(3), .INIT(3'b010)) u_out (
    .clk(clk), .rst(rst), .d({imu_mosi, imu_cs_n, imu_sck}), .pad({pin_mosi, pin_cs_n, pin_sck}));
  logic miso_q, miso_late;

  ofs_in_reg u_in (.clk(clk), .pad(pin_miso), .q(miso_q));

  always @(posedge clk)
    miso_late <= miso_q;

  assign imu_miso = inject == 4 ? miso_late : miso_q;
  logic pin_drive = 1'b0;

  tb_imu_slave imu (.sck(pin_sck), .cs_n(pin_cs_n), .mosi(pin_mosi), .miso(pin_miso));
  assign pin_int = pin_drive;

  // SCRIPT STORE
  // The IMU reader has the lowest priority on the store's read port, so grants stall at
  // random. Entry data, {wait, value, register}, follows the cycle after the grant and is
  // random in every other cycle.
  int          store_stall = 1;
  logic [31:0] entry_data, entry_late;
  logic rd_stall = 1'b0;

  assign script_grant = script_req && !rd_stall;

  always @(posedge clk) begin
    if (script_req && script_grant)
      entry_data = script[script_entry] ^ (inject == 7 && script_entry == 5'd2 ? 32'h100 : 32'h0);
    else
      entry_data = $urandom;
    script_data <= inject == 8 ? entry_late : entry_data;
    entry_late  <= entry_data;
    rd_stall <= store_stall != 0 && $urandom % 3 == 0;
  end

  // CHECK BOOKKEEPING

  int     inject = 0;
  int     checks = 0;
  int     failures = 0;
  int     group_failures = 0;
  string  group = "";
  string  group_first = "";
  string  only = "";
  longint cycle = 0;
  int     groups_passed = 0;
  int     groups_failed = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      group_failures++;
      if (group_first == "")
        group_first = what;
      if (group_failures <= 10)
        $display("ERROR %0d [%s] %s", cycle, group, what);
    end
  endtask

  // Counted at the falling edge, so that every block at the rising edge sees the same value
  always @(negedge clk)
    cycle++;

  task automatic tick_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // SPI TIMING
  // Checked on the reader's flip-flop outputs, which the pads only delay by one clock
  logic   sck_q = 1'b0, cs_n_q = 1'b1, mosi_q = 1'b0;
  int     sck_run = 0;
  int     cs_run = 0;
  int     lead = 0;
  int     edges = 0;
  longint last_fall = 0;
  longint cs_rise = -1000;
  bit     cut_allowed = 1'b0;
  bit     cs_fell = 1'b0;
  int     spi_errors = 0;
  int     transfers = 0;

  task automatic spi_error(input string what);
    spi_errors++;
    if (spi_errors <= 10)
      check(1'b0, what);
  endtask

  always @(posedge clk) begin : spi_timing
    if (!cs_n_q && imu_cs_n && cs_fell)
      cs_rise = cycle;
    if (!rst) begin
      // CS_N
      if (cs_n_q && !imu_cs_n) begin
        cs_fell = 1'b1;
        checks++;
        if (cycle - cs_rise < 50)
          spi_error($sformatf("CS_N high for %0d cycles between transfers", cycle - cs_rise));
        lead  = 0;
        edges = 0;
      end
      if (!cs_n_q && imu_cs_n) begin
        transfers++;
        checks++;
        if (edges % 8 != 0 && !cut_allowed)
          spi_error($sformatf("transfer ends after %0d SCK edges", edges));
        if (edges != 0 && cycle - last_fall < 5 && !cut_allowed)
          spi_error($sformatf("CS_N rises %0d cycles after the last SCK fall", cycle - last_fall));
      end
      if (!imu_cs_n)
        lead++;

      // SCK
      if (imu_sck && imu_cs_n)
        spi_error("SCK high while CS_N is high");
      if (!sck_q && imu_sck) begin
        edges++;
        if (edges == 1 && lead < 5 + 1)
          spi_error($sformatf("first SCK rise %0d cycles after CS_N fall", lead - 1));
        if (edges > 1 && sck_run != 5)
          spi_error($sformatf("SCK low for %0d cycles", sck_run));
        sck_run = 0;
      end else if (sck_q && !imu_sck) begin
        if (sck_run != 5)
          spi_error($sformatf("SCK high for %0d cycles", sck_run));
        sck_run   = 0;
        last_fall = cycle;
      end
      sck_run++;

      // MOSI
      if (mosi_q != imu_mosi && imu_sck)
        spi_error("MOSI changes while SCK is high");
    end
    sck_q  = imu_sck;
    cs_n_q = imu_cs_n;
    mosi_q = imu_mosi;
  end

  // INTEGRATION REFERENCE
  // Tick due times follow from the phase seen at the first tick after a reset or a change of
  // IMU_TICK, during which the background traffic keeps hold_eff low.
  logic [47:0] rate_ref = '0;
  logic [95:0] theta_ref = '0;
  logic [15:0] ticks_ref = '0;
  bit          learning = 1'b1;
  longint      next_due = 0;
  int          pending = 0;
  int          applied = 0;
  int          deferred = 0;
  int          update_with_tick = 0;
  longint      last_acc = -1;
  logic        hold_before = 1'b0;
  bit          rate_expected = 1'b0;
  logic [47:0] rate_next = '0;
  int          period;
  logic        hold_eff;
  int          integration_errors = 0;

  assign period   = tick < 16'd512 ? 512 : int'(tick);
  assign hold_eff = imu_hold || cam_sof != '0;

  task automatic integration_error(input string what);
    integration_errors++;
    if (integration_errors <= 10)
      check(1'b0, $sformatf("%s (IMU_TICK %0d, next due %0d, last applied %0d)", what, tick, next_due, last_acc));
  endtask

  function automatic logic [95:0] add_rates(input logic [95:0] theta, input logic [47:0] rate);
    for (int i = 0; i < 3; i++)
      add_rates[32*i +: 32] = theta[32*i +: 32] + 32'(signed'(rate[16*i +: 16]));
  endfunction

  always @(posedge clk) begin : integration
    if (rst) begin
      rate_ref  = '0;
      theta_ref = '0;
      ticks_ref = '0;
      learning  = 1'b1;
      pending   = 0;
    end else begin
      checks++;
      if (imu_theta !== theta_ref || imu_ticks !== ticks_ref)
        integration_error($sformatf("theta %h ticks %0d, expected %h ticks %0d", imu_theta, imu_ticks,
                                    theta_ref, ticks_ref));
      if (imu_rate !== rate_ref)
        integration_error($sformatf("held rate %h, expected %h", imu_rate, rate_ref));

      // Tick timing
      // A tick applied right after a hold may have been due earlier, so it teaches no phase
      if (learning) begin
        if (imu_acc && !hold_before) begin
          learning = 1'b0;
          next_due = cycle + period;
          pending  = 0;
          if (hold_eff)
            integration_error("first tick applied while hold_eff is high");
        end
      end else begin
        if (cycle == next_due) begin
          pending++;
          next_due += period;
          if (pending > 1)
            integration_error("two ticks due and unapplied");
        end
        if (imu_acc != (pending > 0 && !hold_eff))
          integration_error($sformatf("imu_acc %0d, expected %0d (%0d due, hold_eff %0d)", imu_acc,
                                      pending > 0 && !hold_eff, pending, hold_eff));
        if (pending > 0 && hold_eff)
          deferred++;
        if (imu_acc && pending > 0)
          pending--;
      end

      hold_before = hold_eff;

      // Application with the rate held in this cycle
      if (imu_acc) begin
        applied++;
        last_acc = cycle;
        theta_ref = add_rates(theta_ref, imu_rate);
        ticks_ref = ticks_ref + 16'd1;
      end
    end
  end

  // SAMPLE UPDATES
  // A rate change is legal only as the sample of the burst in flight, in one clock and only
  // with a passing check byte. A burst whose sample passes must be applied once it has ended,
  // within the longest hold of a due tick.
  int     sample_updates = 0;
  longint last_update = -1;
  logic   acc_now = 1'b0;

  always @(posedge clk) begin : samples
    logic [47:0] next_rate;
    acc_now = imu_acc;
    #0.1;
    next_rate = imu_rate;
    if (rst) begin
      imu.burst_open = 1'b0;
      imu.prior_open = 1'b0;
    end else if (next_rate !== rate_ref) begin
      checks++;
      // A sample held back past the start of the next burst is applied during that burst
      if (imu.prior_open && next_rate === imu.prior_rate) begin
        imu.prior_open = 1'b0;
      end else begin
        if (!imu.burst_open)
          integration_error($sformatf("held rate changes to %h outside a burst", next_rate));
        else if ((imu.burst_check & check_mask) != check_value)
          integration_error($sformatf("held rate changes to %h on a failed check byte", next_rate));
        else if (next_rate !== imu.burst_rate)
          integration_error($sformatf("held rate changes to %h, burst holds %h", next_rate, imu.burst_rate));
        imu.burst_open = 1'b0;
        imu.prior_open = 1'b0;
      end
      sample_updates++;
      last_update = cycle;
      if (acc_now)
        update_with_tick++;
      rate_ref = next_rate;
    end
  end

  always @(posedge clk) begin : burst_close
    int index;
    index = imu.burst_index;
    if (!rst && imu.burst_open && index >= 0 && imu.log_count > index &&
        longint'($time) - imu.log_end[index % imu.LOG] > (HOLD_LIMIT + 30) * 10) begin
      checks++;
      if (imu.log_bits[index % imu.LOG] == 80 && (imu.burst_check & check_mask) == check_value &&
          imu.burst_rate !== rate_ref && st_run)
        integration_error($sformatf("sample %h of transfer %0d not applied", imu.burst_rate, index));
      imu.burst_open = 1'b0;
    end
  end

  // BACKGROUND HOLD
  // Random imu_hold runs of up to 400 cycles and frame-start pulses, paused while the tick
  // phase is learnt
  bit hold_traffic = 1'b0;
  bit manual_hold = 1'b0;
  int hold_run = 0;

  // A frame start is followed by a hold from the next cycle, as the solver makes it, and every
  // run of hold_eff ends with at least one free cycle.
  int hold_length = 0;

  always @(posedge clk) begin : hold_traffic_gen
    #1;
    cam_sof = '0;
    if (manual_hold) begin
      hold_run = imu_hold ? hold_run + 1 : 0;
    end else if (!hold_traffic || learning || rst) begin
      imu_hold = 1'b0;
      hold_run = 0;
    end else if (imu_hold) begin
      hold_run++;
      if (hold_run >= hold_length) begin
        imu_hold = 1'b0;
        hold_run = 0;
      end
    end else if (hold_length < 0) begin
      imu_hold    = 1'b1;
      hold_run    = 1;
      hold_length = 1 + $urandom % (HOLD_LIMIT - 1);
    end else if ($urandom % 300 == 0) begin
      cam_sof     = 6'(1 << ($urandom % 6));
      hold_length = $urandom % 4 == 0 ? 0 : -1;
    end else if ($urandom % 600 == 0) begin
      imu_hold    = 1'b1;
      hold_run    = 1;
      hold_length = 1 + $urandom % HOLD_LIMIT;
    end else begin
      hold_length = 0;
    end
  end

  always @(posedge clk) begin : hold_limit
    checks++;
    if (hold_run > HOLD_LIMIT)
      check(1'b0, "testbench holds imu_hold for more than 400 cycles");
  end

  // STATE HELPERS

  task automatic set_sample(input int gx, input int gy, input int gz);
    imu.set_sample(16'(gx), 16'(gy), 16'(gz), 8'h08 | 8'($urandom & 8'h77));
  endtask

  // Data-ready pulses of 200 ns, raised at once
  int pulse_left = 0;

  int pulses = 0;

  task automatic pulse_int;
    pulses++;
    if (inject == 5 && pulses == 40)
      return;
    pulse_left = 20;
    pin_drive  = 1'b1;
  endtask

  always @(posedge clk) begin
    #1.5;
    if (pulse_left > 0) begin
      pulse_left--;
      pin_drive = pulse_left != 0;
    end
  end

  // Wait for RUN, STARTING or CS_N low
  localparam int RUN = 0, STARTING = 1, TRANSFER = 2;

  function automatic bit reached(input int what);
    case (what)
      RUN:      reached = st_run === 1'b1;
      STARTING: reached = st_starting === 1'b1;
      default:  reached = imu_cs_n === 1'b0;
    endcase
  endfunction

  task automatic wait_until(input string what, input int limit, input int condition);
    int waited;
    waited = 0;
    while (!reached(condition) && waited < limit) begin
      tick_cycles(1);
      waited++;
    end
    check(reached(condition), $sformatf("%s within %0d cycles", what, limit));
  endtask

  // Index of the next transfer in the IMU model's log
  int next_transfer = 0;

  task automatic wait_transfer(input int limit, output int index);
    int waited;
    waited = 0;
    while (imu.log_count <= next_transfer && waited < limit) begin
      tick_cycles(1);
      waited++;
    end
    index = next_transfer;
    if (imu.log_count <= next_transfer) begin
      check(1'b0, $sformatf("no transfer within %0d cycles", limit));
      index = -1;
    end else begin
      next_transfer++;
    end
  endtask

  task automatic expect_read(input int limit, input logic [6:0] register, input int count,
                             output int index);
    wait_transfer(limit, index);
    if (index >= 0) begin
      check(imu.log_kind[index % imu.LOG] == 0 && imu.log_register[index % imu.LOG] == register &&
            imu.log_bits[index % imu.LOG] == 8 * (count + 1),
            $sformatf("transfer %0d: kind %0d register %h bits %0d, expected read of %0d bytes at %h",
                      index, imu.log_kind[index % imu.LOG], imu.log_register[index % imu.LOG],
                      imu.log_bits[index % imu.LOG], count, register));
      check(!imu.log_mosi_high[index % imu.LOG], $sformatf("transfer %0d: MOSI high during read data", index));
    end
  endtask

  task automatic expect_write(input int limit, input logic [6:0] register, input logic [7:0] value,
                              output int index);
    wait_transfer(limit, index);
    if (index >= 0)
      check(imu.log_kind[index % imu.LOG] == 1 && imu.log_register[index % imu.LOG] == register &&
            imu.log_bits[index % imu.LOG] == 16 && imu.log_data[index % imu.LOG][7:0] == value,
            $sformatf("transfer %0d: kind %0d register %h value %h bits %0d, expected write %h to %h",
                      index, imu.log_kind[index % imu.LOG], imu.log_register[index % imu.LOG],
                      imu.log_data[index % imu.LOG][7:0], imu.log_bits[index % imu.LOG], value, register));
  endtask

  function automatic longint gap_after(input int index);
    // cycles from CS_N rising at the end of a transfer to CS_N falling of the next one
    gap_after = (imu.log_start[(index + 1) % imu.LOG] - imu.log_end[index % imu.LOG]) / 10;
  endfunction

  task automatic check_gap(input int index, input longint least, input longint most, input string what);
    longint gap;
    if (index < 0 || imu.log_count <= index + 1)
      return;
    gap = gap_after(index);
    check(gap >= least && gap <= most, $sformatf("%s: %0d cycles, expected %0d to %0d", what, gap, least, most));
  endtask

  task automatic skip_transfers;
    next_transfer = imu.log_count;
  endtask

  // Restart from a clk_proc reset with the given settings
  // EN is dropped first, so the transfer cut by the reset has its 50 cycles of CS_N high
  task automatic restart;
    bit enabled;
    enabled = en;
    cut_allowed = 1'b1;
    en = 1'b0;
    tick_cycles(60);
    en = enabled;
    rst = 1'b1;
    tick_cycles(4);
    cut_allowed = 1'b0;
    imu.stuck = 0;
    imu.regs[7'h75] = 8'h47;
    rst = 1'b0;
    tick_cycles(1);
    skip_transfers();
  endtask

  task automatic load_script(input int length, input int wait_scale);
    for (int n = 0; n < 32; n++)
      script[n] = {16'(n % 3 == 0 ? ((n * 7 + 3) % 11) * wait_scale : 0), 8'(8'h30 + 8'(n * 11)), 1'b0, 7'(7'h10 + 7'(n))};
    script_len = 6'(length);
  endtask

  // Walk from ID through the script into RUN, checking every transfer and wait
  task automatic expect_start(input int length);
    int index;
    expect_read(2000 + 60 * US, id_reg, 1, index);
    expect_script(length, index);
  endtask

  task automatic expect_script(input int length, input int id_index);
    int  index, previous, wait_us, writes;
    longint least;
    check(st_starting, "STARTING after the ID read");
    previous = id_index;
    writes = length > 32 ? 32 : length;
    for (int n = 0; n < writes; n++) begin
      wait_us = n == 0 ? 0 : int'(script[n - 1][31:16]);
      expect_write(wait_us * US + 3000, script[n][6:0], script[n][15:8], index);
      if (n == 0)
        check_gap(previous, 50, 50 + 400, "ID read to first write");
      else begin
        wait_us = int'(script[n - 1][31:16]);
        least = wait_us * US > 50 ? wait_us * US : 50;
        check_gap(previous, least, least + 400, $sformatf("wait after script entry %0d", n - 1));
      end
      check(st_starting || n == writes - 1, $sformatf("STARTING during script entry %0d", n));
      previous = index;
    end
    wait_us = writes == 0 ? 0 : int'(script[writes - 1][31:16]);
    wait_until("RUN after the script", wait_us * US + 3000, RUN);
    check(!st_starting && !imu_ok && !st_absent && !st_lost, "status on entering RUN");
  endtask

  // One accepted sample: data-ready, a 9-byte burst from IMU_DATA_REG, the update and imu_ok
  task automatic sample(input int gx, input int gy, input int gz);
    int index;
    set_sample(gx, gy, gz);
    pulse_int();
    expect_read(3000, data_reg, 9, index);
    tick_cycles(30);
  endtask

  // Data-ready pulse at a chosen cycle offset, and the cycle of the pin's rising edge
  longint pulse_cycle = -1;

  task automatic pulse_at(input int delay);
    tick_cycles(delay);
    pulse_cycle = cycle;
    pulse_int();
  endtask

  task automatic expect_state(input string what, input int limit, input bit absent, input bit lost);
    int waited;
    waited = 0;
    while (!(st_absent == absent && st_lost == lost && !st_run && !st_starting) && waited < limit) begin
      tick_cycles(1);
      waited++;
    end
    check(st_absent == absent && st_lost == lost && !st_run && !st_starting && !imu_ok && !st_saturated,
          $sformatf("%s within %0d cycles: status %b", what, limit, imu_status));
  endtask

  task automatic quick_settings;
    timeout     = 16'd60;
    retry_wait  = 16'd150;
    tick        = 16'd1400;
    check_mask  = 8'h88;
    check_value = 8'h08;
    id_reg      = 7'h75;
    id_value    = 8'h47;
    data_reg    = 7'h25;
    imu.burst_register = 7'h25;
    en          = 1'b1;
    load_script(4, 1);
  endtask

  // Reset, then ID, script and RUN with the quick settings
  task automatic quick_start;
    quick_settings();
    restart();
    expect_start(int'(script_len));
  endtask

  // Last transfer in the IMU model's log, and the cycle of the DUT's CS_N rise at its end
  function automatic longint transfer_end(input int index);
    transfer_end = imu.log_end[index % imu.LOG] / 10;
  endfunction

  // GROUPS

  task automatic group_reset_values;
    // The default IMU script of the register map with its full waits
    script[0] = {16'd1000,  8'h01, 8'h11};
    script[1] = {16'd0,     8'h03, 8'h4F};
    script[2] = {16'd0,     8'h03, 8'h14};
    script[3] = {16'd0,     8'h08, 8'h65};
    script[4] = {16'd45000, 8'h0C, 8'h4E};
    script_len  = 6'd5;
    tick        = 16'd1400;
    timeout     = 16'd500;
    retry_wait  = 16'd10000;
    if (inject == 1)
      imu.regs[7'h75] = 8'h46;
    rst = 1'b1;
    tick_cycles(4);
    rst = 1'b0;
    tick_cycles(1);
    skip_transfers();
    check(st_starting && !st_run && !imu_ok, $sformatf("STARTING after the reset: status %b", imu_status));
    expect_start(5);
    for (int n = 0; n < 6; n++) begin
      sample(1000 * n - 2500, -n, 77 * n);
      check(imu_ok, $sformatf("imu_ok after sample %0d", n));
    end
  endtask

  task automatic group_script;
    quick_settings();
    for (int n = 0; n < 32; n++)
      if (n % 4 == 1)
        script[n][7] = 1'b1;                 // bit 7 of the register byte is not a read flag
    script_len = 6'd7;
    restart();
    expect_start(7);
    sample(1, 2, 3);
    check(imu_ok, "imu_ok after the first sample");

    // No script
    script_len = 6'd0;
    restart();
    expect_start(0);

    // A length above 32 acts as 32
    load_script(40, 0);
    restart();
    expect_start(40);
    tick_cycles(3000);
    check(imu.log_count == next_transfer, "no write after the 32nd script entry");
    sample(-4, 5, -6);
  endtask

  task automatic group_id;
    int index;
    quick_settings();
    restart();
    imu.regs[7'h75] = 8'h12;
    expect_read(3000, 7'h75, 1, index);
    expect_state("ABSENT after a wrong ID", 200, 1'b1, 1'b0);
    expect_read(int'(retry_wait) * US + 3000, 7'h75, 1, index);
    check_gap(index - 1, int'(retry_wait) * US, int'(retry_wait) * US + 400, "IMU_RETRY wait in ABSENT");
    expect_state("ABSENT after the second wrong ID", 200, 1'b1, 1'b0);

    // Another ID register and value
    id_reg   = 7'h10;
    id_value = 8'hC3;
    imu.regs[7'h10] = 8'hC3;
    expect_read(int'(retry_wait) * US + 3000, 7'h10, 1, index);
    wait_until("STARTING after the right ID", 200, STARTING);
    for (int n = 0; n < int'(script_len); n++)
      expect_write(20000, script[n][6:0], script[n][15:8], index);
    wait_until("RUN", 5000, RUN);
    sample(10, 20, 30);
    check(imu_ok, "imu_ok after the first sample");
  endtask

  task automatic group_samples;
    int gx, gy, gz;
    quick_start();
    check(!imu_ok, "imu_ok low in RUN before the first sample");
    for (int n = 0; n < 40; n++) begin
      if (n == 20 && (inject == 2 || inject == 3))
        imu.corrupt = inject - 1;
      if (n == 10 && inject == 9) begin
        fork
          begin
            wait_until("burst under way", 2000, TRANSFER);
            tick_cycles(23);
            sck_fault = 1'b1;
            tick_cycles(1);
            sck_fault = 1'b0;
          end
        join_none
      end
      gx = int'($urandom % 65534) - 32767 + 1;
      gy = int'($urandom % 65534) - 32767 + 1;
      gz = n % 5 == 0 ? 0 : int'($urandom % 200) - 100;
      sample(gx, gy, gz);
      check(imu_ok && st_run && !st_saturated, $sformatf("status after sample %0d: %b", n, imu_status));
      tick_cycles($urandom % 3000);
    end
    // Another burst register
    data_reg = 7'h1F;
    imu.burst_register = 7'h1F;
    for (int n = 0; n < 3; n++) begin
      imu.regs[7'h1F] = 8'(n); imu.regs[7'h20] = 8'h10; imu.regs[7'h21] = 8'hF0;
      imu.regs[7'h22] = 8'h01; imu.regs[7'h23] = 8'h00; imu.regs[7'h24] = 8'h02;
      imu.regs[7'h27] = 8'h08;
      pulse_int();
      begin
        int index;
        expect_read(3000, 7'h1F, 9, index);
      end
      tick_cycles(40);
      check(imu_rate == {8'h00, 8'h02, 8'hF0, 8'h01, 8'(n), 8'h10}, $sformatf("rate from register 0x1F: %h", imu_rate));
    end
    data_reg = 7'h25;
    imu.burst_register = 7'h25;
  endtask

  task automatic group_edge_during_burst;
    int index, count;
    quick_start();
    sample(5, 6, 7);
    for (int n = 0; n < 4; n++) begin
      set_sample(100 + n, 200, 300);
      pulse_int();
      wait_until("burst under way", 200, TRANSFER);
      tick_cycles(150 + 100 * n);
      pulse_int();                           // during the burst
      if (n % 2 == 1) begin
        tick_cycles(250);
        pulse_int();                         // a third edge is not kept
      end
      expect_read(3000, 7'h25, 9, index);
      set_sample(-100 - n, -200, -300);
      expect_read(2000, 7'h25, 9, index);
      check_gap(index - 1, 50, 200, "burst of the remembered edge");
      tick_cycles(3000);
      check(imu.log_count == next_transfer, $sformatf("one remembered edge only: %0d extra transfers",
                                                      imu.log_count - next_transfer));
      check(imu_rate == {16'(-300), 16'(-200), 16'(-100 - n)}, $sformatf("rate after the second burst: %h", imu_rate));
      skip_transfers();
    end
  endtask

  task automatic group_check_byte;
    int index;
    logic [47:0] held;
    quick_start();
    sample(11, 12, 13);
    held = imu_rate;
    for (int n = 0; n < 3; n++) begin
      imu.set_sample(16'(1000 + n), 16'd2000, 16'd3000, n == 0 ? 8'h00 : (n == 1 ? 8'h88 : 8'hF7));
      pulse_int();
      expect_read(3000, 7'h25, 9, index);
      expect_state("LOST after a failed check byte", 100, 1'b0, 1'b1);
      check(imu_rate == held, "held rate kept after a failed check byte");
      expect_read(int'(retry_wait) * US + 3000, 7'h75, 1, index);
      check_gap(index - 1, int'(retry_wait) * US, int'(retry_wait) * US + 400, "IMU_RETRY wait in LOST");
      expect_script(int'(script_len), index);
      sample(11, 12, 13 + n);
      held = imu_rate;
    end
    // Mask and value from the settings
    check_mask  = 8'h00;
    check_value = 8'h00;
    imu.set_sample(16'd7, 16'd8, 16'd9, 8'h00);
    pulse_int();
    expect_read(3000, 7'h25, 9, index);
    tick_cycles(40);
    check(st_run && imu_rate == {16'd9, 16'd8, 16'd7}, "check byte 0x00 accepted with mask 0x00");
    check_mask  = 8'hFF;
    check_value = 8'h5A;
    imu.set_sample(16'd1, 16'd1, 16'd1, 8'h5A);
    pulse_int();
    expect_read(3000, 7'h25, 9, index);
    tick_cycles(40);
    check(st_run && imu_rate == {16'd1, 16'd1, 16'd1}, "check byte 0x5A accepted with mask 0xFF");
  endtask

  task automatic group_timeout;
    int index;
    longint entered, lost_at;
    quick_start();
    entered = cycle;
    while (!st_lost && cycle - entered < int'(timeout) * US + 2000)
      tick_cycles(1);
    lost_at = cycle;
    check(st_lost && lost_at - entered >= int'(timeout) * US - 5 && lost_at - entered <= int'(timeout) * US + 300,
          $sformatf("LOST %0d cycles after entering RUN without data-ready, IMU_TIMEOUT %0d us", lost_at - entered, timeout));
    expect_read(int'(retry_wait) * US + 3000, 7'h75, 1, index);
    expect_script(int'(script_len), index);

    // Edges closer than the time-out keep it in RUN
    for (int n = 0; n < 12; n++) begin
      sample(n, n, n);
      tick_cycles(int'(timeout) * US - 1200);
      check(st_run && imu_ok, $sformatf("RUN with data-ready every %0d cycles", int'(timeout) * US - 900));
    end
    pulse_cycle = cycle;
    sample(1, 1, 1);
    entered = pulse_cycle;
    while (!st_lost && cycle - entered < int'(timeout) * US + 2000)
      tick_cycles(1);
    check(st_lost && cycle - entered >= int'(timeout) * US && cycle - entered <= int'(timeout) * US + 300,
          $sformatf("LOST %0d cycles after the last data-ready, IMU_TIMEOUT %0d us", cycle - entered, timeout));
  endtask

  task automatic group_stuck(input int mode);
    int index;
    quick_start();
    sample(1, 2, 3);
    imu.stuck = mode;
    set_sample(4, 5, 6);
    pulse_int();
    expect_read(3000, 7'h25, 9, index);
    expect_state($sformatf("LOST with MISO stuck %s", mode == 1 ? "low" : "high"), 100, 1'b0, 1'b1);
    check(imu_rate == {16'd3, 16'd2, 16'd1}, "held rate kept with MISO stuck");
    expect_read(int'(retry_wait) * US + 3000, 7'h75, 1, index);
    expect_state("ABSENT with MISO stuck", 100, 1'b1, 1'b0);
    imu.stuck = 0;
    expect_read(int'(retry_wait) * US + 3000, 7'h75, 1, index);
    expect_script(int'(script_len), index);
    sample(7, 8, 9);
    check(imu_ok, "imu_ok back after MISO recovers");
  endtask

  task automatic group_saturation;
    int index;
    quick_start();
    sample(1, 2, 3);
    check(imu_ok, "imu_ok before saturation");
    sample(32767, 0, 0);
    check(st_saturated && !imu_ok && st_run, $sformatf("SATURATED at +32767: status %b", imu_status));
    check(imu_rate == {16'd0, 16'd0, 16'd32767}, "saturated sample held");
    sample(0, -32768, 0);
    check(st_saturated && !imu_ok, "SATURATED at -32768");
    sample(0, 0, 32767);
    check(st_saturated && !imu_ok, "SATURATED at +32767 on z");
    sample(32766, -32767, 5);
    check(!st_saturated && imu_ok, $sformatf("SATURATED cleared below full scale: status %b", imu_status));
    sample(-32768, -32768, -32768);
    check(st_saturated, "SATURATED again");
    // A failed check byte leaves RUN and clears it
    imu.set_sample(16'd1, 16'd1, 16'd1, 8'h00);
    pulse_int();
    expect_read(3000, 7'h25, 9, index);
    expect_state("LOST", 100, 1'b0, 1'b1);
    check(!st_saturated, "SATURATED cleared on leaving RUN");
    expect_read(int'(retry_wait) * US + 3000, 7'h75, 1, index);
    expect_script(int'(script_len), index);
    check(!st_saturated, "SATURATED clear after the restart");
    sample(9, 9, 9);
    check(imu_ok, "imu_ok after the restart");
  endtask

  task automatic expect_idle(input int cycles_, input string what);
    bit idle;
    idle = 1'b1;
    tick_cycles(2);
    for (int n = 0; n < cycles_; n++) begin
      if (imu_sck !== 1'b0 || imu_cs_n !== 1'b1 || imu_mosi !== 1'b0 || imu_ok || imu_status != '0)
        idle = 1'b0;
      tick_cycles(1);
    end
    check(idle, $sformatf("%s: pins idle and status 0 in OFF", what));
  endtask

  task automatic group_enable;
    int index;
    quick_start();
    sample(1, 2, 3);
    // Off in the middle of a burst
    set_sample(4, 5, 6);
    pulse_int();
    wait_until("burst under way", 200, TRANSFER);
    tick_cycles(200);
    cut_allowed = 1'b1;
    en = 1'b0;
    tick_cycles(2);
    cut_allowed = 1'b0;
    expect_idle(3000, "EN off in a burst");
    pulse_int();
    retry = 1'b1;
    tick_cycles(1);
    retry = 1'b0;
    expect_idle(int'(timeout) * US + 2000, "EN off with data-ready and RETRY");
    skip_transfers();
    en = 1'b1;
    expect_read(3000, 7'h75, 1, index);
    expect_script(int'(script_len), index);
    sample(7, 8, 9);
    check(imu_ok, "imu_ok after EN on");

    // Off during a script wait and in ABSENT
    load_script(3, 20);
    restart();
    expect_read(3000, 7'h75, 1, index);
    expect_write(20000, script[0][6:0], script[0][15:8], index);
    tick_cycles(100);
    en = 1'b0;
    expect_idle(3000, "EN off in SCRIPT");
    en = 1'b1;
    skip_transfers();
    expect_read(3000, 7'h75, 1, index);
    imu.regs[7'h75] = 8'h00;
    quick_settings();
    restart();
    imu.regs[7'h75] = 8'h00;
    expect_read(3000, 7'h75, 1, index);
    expect_state("ABSENT", 200, 1'b1, 1'b0);
    en = 1'b0;
    expect_idle(int'(retry_wait) * US + 1000, "EN off in ABSENT");
    imu.regs[7'h75] = 8'h47;
    en = 1'b1;
    skip_transfers();
    expect_read(3000, 7'h75, 1, index);
    expect_script(int'(script_len), index);
  endtask

  task automatic strobe_retry(input string what);
    cut_allowed = 1'b1;
    retry = 1'b1;
    tick_cycles(1);
    retry = 1'b0;
    check(imu_cs_n === 1'b1, $sformatf("CS_N high the cycle after RETRY %s", what));
    tick_cycles(2);
    cut_allowed = 1'b0;
  endtask

  task automatic group_retry;
    int index;
    quick_start();
    sample(1, 2, 3);
    // In a burst
    set_sample(4, 5, 6);
    pulse_int();
    wait_until("burst under way", 200, TRANSFER);
    tick_cycles(333);
    strobe_retry("in a burst");
    check(!st_run && !imu_ok, "RUN left at RETRY");
    skip_transfers();
    expect_read(3000, 7'h75, 1, index);
    check_gap(index - 1, 50, 200, "ID read after RETRY");
    expect_script(int'(script_len), index);
    check(imu_rate == {16'd3, 16'd2, 16'd1}, "held rate kept through RETRY");
    sample(7, 8, 9);
    // In RUN between bursts
    tick_cycles(500);
    strobe_retry("in RUN");
    expect_read(3000, 7'h75, 1, index);
    // In SCRIPT, during a write and during a wait
    for (int n = 0; n < 2; n++) begin
      load_script(4, 30);
      skip_transfers();
      expect_write(20000, script[0][6:0], script[0][15:8], index);
      if (n == 0)
        wait_until("next write under way", 20000, TRANSFER);
      tick_cycles(40);
      strobe_retry(n == 0 ? "in a script write" : "in a script wait");
      skip_transfers();
      expect_read(3000, 7'h75, 1, index);
    end
    expect_script(int'(script_len), index);
    // In ABSENT and LOST
    imu.regs[7'h75] = 8'h00;
    strobe_retry("in RUN");
    expect_read(3000, 7'h75, 1, index);
    expect_state("ABSENT", 200, 1'b1, 1'b0);
    tick_cycles(500);
    imu.regs[7'h75] = 8'h47;
    strobe_retry("in ABSENT");
    expect_read(3000, 7'h75, 1, index);
    check_gap(index - 1, 50, 600, "ID read after RETRY in ABSENT");
    expect_script(int'(script_len), index);
    sample(1, 1, 1);
    imu.set_sample(16'd1, 16'd1, 16'd1, 8'h00);
    pulse_int();
    expect_read(3000, 7'h25, 9, index);
    expect_state("LOST", 100, 1'b0, 1'b1);
    tick_cycles(300);
    strobe_retry("in LOST");
    expect_read(3000, 7'h75, 1, index);
    expect_script(int'(script_len), index);
  endtask

  // Bursts whose sample is ready in the cycle of a tick application, first without and then
  // with a hold deferring the tick onto it. The latencies from data-ready to CS_N rising and
  // from there to the update are taken from a burst with no tick near it.
  task automatic coincide(input int count, input bit deferred_tick);
    longint to_end, to_update, target, start;
    int index, hits, placed;
    hold_traffic = 1'b0;
    while (learning || !imu_acc)
      tick_cycles(1);
    set_sample(321, -321, 123);
    start = cycle;
    pulse_int();
    expect_read(3000, 7'h25, 9, index);
    tick_cycles(40);
    to_end    = cs_rise - start;
    to_update = last_update - cs_rise;
    hits   = 0;
    placed = 0;
    for (int n = 0; n < count; n++) begin
      while (learning || next_due - cycle < to_end + to_update + 80)
        tick_cycles(1);
      target = next_due + (deferred_tick ? 60 : 0);
      tick_cycles(int'(target - to_update - to_end - cycle));
      set_sample(n * 13 - 100, n, -n);
      pulse_int();
      if (deferred_tick) begin
        manual_hold = 1'b1;
        while (cycle < next_due - 5)
          tick_cycles(1);
        imu_hold = 1'b1;
        while (cycle < target - 1)
          tick_cycles(1);
        imu_hold = 1'b0;
        manual_hold = 1'b0;
      end
      expect_read(3000, 7'h25, 9, index);
      tick_cycles(40);
      if (cs_rise + to_update == target)
        placed++;
      if (cs_rise + to_update == target && last_acc == target)
        hits++;
    end
    if (deferred_tick)
      $display("tb_imu: %0d of %0d samples ready in a deferred tick's application cycle, update %0d cycles after CS_N rises",
               hits, count, to_update);
    else
      $display("tb_imu: %0d of %0d samples ready in a tick's application cycle, update %0d cycles after CS_N rises",
               hits, count, to_update);
    check(hits >= count / 2 && placed >= count / 2,
          $sformatf("%0d of %0d samples ready in a tick application cycle%s", hits, count,
                    deferred_tick ? " after a hold" : ""));
  endtask

  task automatic group_ticks;
    int gx;
    quick_start();
    timeout = 16'd1000;
    if (inject == 6) begin
      tick_cycles(3000);
      manual_hold = 1'b1;
      imu_hold = 1'b1;
      tick_cycles(450);
      imu_hold = 1'b0;
      manual_hold = 1'b0;
    end
    hold_traffic = 1'b1;
    for (int n = 0; n < 60; n++) begin
      gx = int'($urandom % 60000) - 30000;
      sample(gx, -gx / 3, n * 100);
      tick_cycles($urandom % 2500);
    end
    // Every value of IMU_TICK below 512 acts as 512
    for (int m = 0; m < 4; m++) begin
      hold_traffic = 1'b0;
      tick = m == 0 ? 16'd100 : (m == 1 ? 16'd512 : (m == 2 ? 16'd513 : 16'd3000));
      learning = 1'b1;
      tick_cycles(2 * 3000 + 10);
      hold_traffic = 1'b1;
      for (int n = 0; n < 20; n++) begin
        sample(int'($urandom % 1000) - 500, 1000, -1000);
        tick_cycles($urandom % 1500);
      end
    end
    tick = 16'd1400;
    learning = 1'b1;
    tick_cycles(3000);
    coincide(6, 1'b0);
    coincide(6, 1'b1);
    hold_traffic = 1'b1;
    tick_cycles(20000);
    hold_traffic = 1'b0;
    check(deferred > 100, $sformatf("%0d cycles with a tick deferred by hold_eff", deferred));
  endtask

  task automatic group_reset_mid_transfer;
    int index;
    for (int variant = 0; variant < 4; variant++) begin
      quick_start();
      hold_traffic = 1'b1;
      sample(100, 200, 300);
      tick_cycles(3000);
      set_sample(4, 5, 6);
      pulse_int();
      wait_until("burst under way", 200, TRANSFER);
      tick_cycles(100 + 77 * variant);
      cut_allowed = 1'b1;
      rst = 1'b1;
      cs_fault = inject == 10;
      tick_cycles(1);
      cs_fault = 1'b0;
      check(imu_cs_n === 1'b1 && pin_cs_n === 1'b1, "CS_N high in the first cycle of the reset");
      check(imu_sck === 1'b0, "SCK low in the first cycle of the reset");
      tick_cycles(2);
      rst = 1'b0;
      // Access in the first cycle after the reset
      case (variant)
        0: en = 1'b0;
        1: begin retry = 1'b1; end
        2: pulse_int();
        default: ;
      endcase
      tick_cycles(1);
      retry = 1'b0;
      cut_allowed = 1'b0;
      check(imu_rate == '0 && imu_theta == '0 && imu_ticks == '0 && !imu_ok, "rates, angles and ticks 0 after the reset");
      skip_transfers();
      if (variant == 0) begin
        expect_idle(2000, "EN off in the first cycle after the reset");
        en = 1'b1;
      end
      expect_read(3000, 7'h75, 1, index);
      check(st_starting, "STARTING after the reset");
      expect_script(int'(script_len), index);
      check(index >= 0 && imu.log_count == next_transfer, "no transfer besides ID and script after the reset");
      sample(7, 8, 9);
      check(imu_ok, "imu_ok after the reset");
    end
    hold_traffic = 1'b0;
  endtask

  // IMU_SCRIPT_LEN changed while the script runs. The reader reads the length each time it
  // looks for the next entry, so the script ends at the larger of the entries already started
  // and the new length. Every entry waits 20 us after its write.
  localparam int ENTRY_WAIT = 20;

  function automatic int logged_entry(input int index);
    logged_entry = -1;
    for (int n = 0; n < 32; n++)
      if (imu.log_kind[index % imu.LOG] == 1 && imu.log_bits[index % imu.LOG] == 16 &&
          imu.log_register[index % imu.LOG] == script[n][6:0] && imu.log_data[index % imu.LOG][7:0] == script[n][15:8])
        logged_entry = n;
  endfunction

  task automatic script_len_case(input int lowered, input int written, input bit on_bus, input string what);
    int id_index, started, expected, writes, waited, entry;
    bit in_order;
    string text, reached_text;
    longint last_rise, entered;
    for (int n = 0; n < 32; n++)
      script[n] = {16'(ENTRY_WAIT), 8'(8'h40 + 8'(n * 5)), 1'b0, 7'(7'h10 + 7'(n))};
    script_len = 6'd19;
    strobe_retry("before the script");
    skip_transfers();
    expect_read(3000, id_reg, 1, id_index);

    // Change after the given number of entries, in the next write or in the wait before it
    waited = 0;
    while (imu.log_count < id_index + 1 + written && waited < 40 * ENTRY_WAIT * US) begin
      tick_cycles(1);
      waited++;
    end
    if (on_bus) begin
      while (!imu.active && waited < 80 * ENTRY_WAIT * US) begin
        tick_cycles(1);
        waited++;
      end
      tick_cycles(50);
    end else begin
      tick_cycles(5 * US);
    end
    started = imu.log_count - id_index - 1 + (imu.active ? 1 : 0);
    script_len = 6'(lowered);
    expected = started > (lowered > 32 ? 32 : lowered) ? started : (lowered > 32 ? 32 : lowered);

    // RUN, then the writes between the ID read and it
    waited = 0;
    while (!st_run && waited < 100 * (ENTRY_WAIT + 5) * US) begin
      tick_cycles(1);
      waited++;
    end
    entered = cycle;
    reached_text = st_run ? "reached" : "not reached";
    writes = imu.log_count - id_index - 1;
    last_rise = writes > 0 ? transfer_end(id_index + writes) : 0;
    in_order = writes == expected;
    text = "";
    for (int n = 0; n < writes; n++) begin
      entry = logged_entry(id_index + 1 + n);
      if (entry != n) in_order = 1'b0;
      text = n == 0 ? $sformatf("%0d", entry) : $sformatf("%s %0d", text, entry);
    end
    check(st_run && in_order && entered - last_rise >= ENTRY_WAIT * US && entered - last_rise <= ENTRY_WAIT * US + 400,
          $sformatf("IMU_SCRIPT_LEN 19 set to %0d %s, entries started %0d: writes %s, expected entries 0 to %0d; RUN %s %0d cycles after the last write",
                    lowered, what, started, text, expected - 1, reached_text, entered - last_rise));
    tick_cycles(3000);
    check(imu.log_count == id_index + 1 + writes, $sformatf("no transfer after RUN without data-ready (%0d)",
                                                           imu.log_count - id_index - 1 - writes));
    skip_transfers();
    sample(3, 2, 1);
    check(imu_ok, "imu_ok after the script");
  endtask

  task automatic group_script_len;
    quick_start();
    script_len_case(5, 6, 1'b1, "while entry 6 is written");
    script_len_case(5, 6, 1'b0, "in the wait after entry 5");
    script_len_case(6, 6, 1'b1, "while entry 6 is written");
    script_len_case(7, 6, 1'b1, "while entry 6 is written");
    script_len_case(6, 6, 1'b0, "in the wait after entry 5");
    script_len_case(0, 6, 1'b1, "while entry 6 is written");
    script_len_case(10, 6, 1'b1, "while entry 6 is written");
    script_len_case(5, 18, 1'b1, "while entry 18 is written");
    script_len_case(5, 19, 1'b0, "in the wait after entry 18");
  endtask

  task automatic begin_group(input string name);
    group = name;
    group_failures = 0;
    group_first = "";
    spi_errors = 0;
    integration_errors = 0;
  endtask

  task automatic end_group;
    if (group_failures == 0) begin
      groups_passed++;
      $display("PASS imu %s", group);
    end else begin
      groups_failed++;
      $display("FAIL imu %s: %0d errors, first: %s", group, group_failures, group_first);
    end
  endtask

  function automatic bit selected(input string name);
    selected = only == "" || only == name;
  endfunction

  task automatic run_group(input string name);
    if (!selected(name))
      return;
    begin_group(name);
    case (name)
      "reset-values":   group_reset_values();
      "script":         group_script();
      "id":             group_id();
      "samples":        group_samples();
      "edge-in-burst":  group_edge_during_burst();
      "check-byte":     group_check_byte();
      "timeout":        group_timeout();
      "miso-low":       group_stuck(1);
      "miso-high":      group_stuck(2);
      "saturation":     group_saturation();
      "enable":         group_enable();
      "retry":          group_retry();
      "ticks":          group_ticks();
      "reset":          group_reset_mid_transfer();
      "script-len":     group_script_len();
      default:          check(1'b0, $sformatf("unknown group %s", name));
    endcase
    hold_traffic = 1'b0;
    end_group();
  endtask

  initial begin
    if (!$value$plusargs("inject=%d", inject))
      inject = 0;
    if (!$value$plusargs("only=%s", only))
      only = "";
    load_script(5, 1);
    run_group("reset-values");
    run_group("script");
    run_group("id");
    run_group("samples");
    run_group("edge-in-burst");
    run_group("check-byte");
    run_group("timeout");
    run_group("miso-low");
    run_group("miso-high");
    run_group("saturation");
    run_group("enable");
    run_group("retry");
    run_group("ticks");
    run_group("reset");
    run_group("script-len");
    $display("tb_imu: %0d transfers, %0d sample updates, %0d ticks applied, %0d cycles of a tick deferred by hold_eff",
             transfers, sample_updates, applied, deferred);
    $display("SUMMARY tb_imu: %0d groups passed, %0d failed, %0d checks, %0d failures: %s",
             groups_passed, groups_failed, checks, failures,
             failures == 0 && groups_passed > 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #2s;
    $display("SUMMARY tb_imu: time-out in group %s: FAIL", group);
    $fatal(1, "tb_imu: timeout");
  end

endmodule

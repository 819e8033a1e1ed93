// Camera loss and recovery, and run-time sensor writes and reads over each camera's I2C bus.
module ofs_health #(
  parameter int US_CYCLES = 100,          // clk cycles per microsecond
  parameter int RETRY_US  = 5000,         // attempt start to the next attempt start
  parameter int START_US  = 1000          // chain release to the first frame start
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  fault,              // timing fault or stopped pixel clock, pulse
  input  logic [5:0]  pclk_alive,         // forced high while the chain is in reset
  input  logic [5:0]  frame_start,        // first pixel of a frame leaves capture, pulse
  input  logic [5:0]  frame_good,         // pulse at the end of a correct frame
  input  logic [5:0]  restart,            // host request, pulse

  // Sensor settings, camera k in slice k
  input  logic [41:0] sensor_addr,        // 7-bit I2C device address
  input  logic [35:0] script_len,         // script writes, 0 to 32
  input  logic [95:0] reset_width,        // RESET_N low time in microseconds
  input  logic [95:0] reset_wait,         // RESET_N high to the first START, in microseconds
  input  logic [95:0] soft_wait,          // soft-reset write to the next write, in microseconds
  input  logic [95:0] soft_reg,
  input  logic [95:0] soft_value,
  input  logic [95:0] restart_reg,
  input  logic [95:0] restart_value,

  // Script memory read port, data one cycle after the address
  output logic [7:0]  script_addr,        // camera and entry
  output logic        script_read,        // script_addr is needed this cycle
  input  logic [31:0] script_data,        // value in bits 31:16, register in bits 15:0

  // Sensor pins
  output logic [5:0]  sensor_reset_n,
  output logic [5:0]  scl_low,
  output logic [5:0]  sda_low,
  input  logic [5:0]  scl_in,
  input  logic [5:0]  sda_in,

  output logic [5:0]  chain_hold,         // chain held in reset
  output logic [5:0]  cam_leave,          // pulse when the chain is taken into reset
  output logic [5:0]  cam_back,           // pulse when the first correct frame after a loss ends
  output logic [5:0]  cam_lost,
  output logic [5:0]  cam_recovering,
  output logic [5:0]  cam_nack,           // the last attempt ended on a NACK or a stuck bus

  // Run-time transfers, operands in script entries 224 + 4k + j
  input  logic [5:0]  exp_req,            // pulse, entry 0 written
  input  logic [5:0]  gain_req,           // pulse, entry 1 written
  input  logic [5:0]  acc_write_req,      // pulse, entry 2 written
  input  logic [5:0]  acc_read_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  cam_joined,         // not used, requests depend on the unit's own state
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  exp_busy,
  output logic [5:0]  gain_busy,
  output logic [5:0]  acc_busy,
  output logic [5:0]  xfer_end,           // pulse, exposure or gain transfer ended on the bus
  output logic [5:0]  xfer_nack,
  output logic [5:0]  acc_end,            // pulse, with acc_nack and acc_aborted
  output logic [5:0]  acc_nack,
  output logic [5:0]  acc_aborted,
  input  logic [5:0]  acc_result_sel,     // one-hot
  output logic [15:0] acc_result          // read result of the selected camera, one cycle later
);

  localparam int PW = $clog2(US_CYCLES);
  localparam int SW = 17;                 // step time, one above the largest 16-bit setting

  // ATTEMPT TIMER CODE
  // The attempt time is only compared with RETRY_US, so it runs as a 13-bit LFSR (taps 13, 4,
  // 3 and 1, XNOR, period 8,191 from the all-zero state) instead of a binary counter.
  localparam int RW = 13;

  function automatic logic [RW-1:0] attempt_next(logic [RW-1:0] x);
    return {x[RW-2:0], ~(x[12] ^ x[3] ^ x[2] ^ x[0])};
  endfunction

  function automatic logic [RW-1:0] attempt_code(int microseconds);
    logic [RW-1:0] x;
    x = '0;
    for (int i = 0; i < microseconds; i++) x = attempt_next(x);
    return x;
  endfunction

  localparam logic [RW-1:0] RETRY_CODE = attempt_code(RETRY_US - 1);

  typedef enum logic [2:0] {
    HEALTHY, PULSE, SETTLE, ISSUE, FETCH, WRITE, RELEASED, FAILED
  } state_t;

  // MICROSECOND TICK
  logic [PW-1:0] prescale;
  logic          tick;

  always_ff @(posedge clk) begin
    if (rst || prescale == PW'(US_CYCLES - 1)) prescale <= '0;
    else                                       prescale <= prescale + 1'b1;
    tick <= !rst && prescale == PW'(US_CYCLES - 1);
  end

  // SCRIPT FETCH SLOTS
  // Cameras take turns at the script memory, one cycle each, so a fetch needs no arbiter. A
  // run-time transfer reads its operands as camera 7, entry 4k + j. The script word is
  // registered here (script_q) before it reaches the six cameras' operand registers, because
  // the block RAM's output delay and the route to all six do not fit in one clk_proc period
  // with margin, so an entry is ready two cycles after its slot.
  logic [2:0]  slot_cam, issue_cam, read_cam, data_cam;
  logic        issue_valid, read_valid, data_valid;
  logic [31:0] script_q;
  logic [5:0]  fetching, extra;
  logic [29:0] entry_flat;
  logic [11:0] job_flat;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cam    <= '0;
      issue_valid <= 1'b0;
      read_valid  <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      slot_cam    <= (slot_cam == 3'd5) ? 3'd0 : slot_cam + 1'b1;
      issue_valid <= fetching[slot_cam];
      read_valid  <= issue_valid;
      data_valid  <= read_valid;
    end
    if (extra[slot_cam]) script_addr <= {3'd7, slot_cam, job_flat[2*slot_cam +: 2]};
    else                 script_addr <= {slot_cam, entry_flat[5*slot_cam +: 5]};
    issue_cam   <= slot_cam;
    read_cam    <= issue_cam;
    data_cam    <= read_cam;
    script_q    <= script_data;
  end

  assign script_read = issue_valid;

  // READ RESULT
  logic [95:0] result_flat;
  logic [15:0] chosen;

  always_comb begin
    chosen = '0;
    for (int k = 0; k < 6; k++) chosen |= acc_result_sel[k] ? result_flat[16*k +: 16] : 16'd0;
  end

  always_ff @(posedge clk) acc_result <= chosen;

  // CHAIN STATUS INPUTS
  // The chains sit across the die, so their status is registered here before it reaches the
  // sequencers' next-state and clear logic. All four take the same stage, which keeps their order.
  logic [5:0] fault_q, frame_start_q, frame_good_q, pclk_alive_q;

  always_ff @(posedge clk) begin
    fault_q       <= rst ? 6'd0 : fault;
    frame_start_q <= frame_start;
    frame_good_q  <= rst ? 6'd0 : frame_good;
    pclk_alive_q  <= rst ? 6'h3F : pclk_alive;
  end

  // PER-CAMERA SEQUENCER
  for (genvar k = 0; k < 6; k++) begin : g_cam
    state_t      state;
    logic [RW-1:0] attempt_us;             // since the attempt began, saturating
    logic [SW-1:0] step_us;                // since the step began, stops at 2^16
    logic [5:0]  index;                    // 0 soft reset, 1 to length script, length + 1 restart
    logic        started, nack;
    logic        i2c_start, i2c_abort, i2c_busy, i2c_done, i2c_failed;
    logic [15:0] i2c_register, i2c_value;
    logic [15:0] width, wait_us, soft_us;  // taken at the start of each attempt
    logic        begin_attempt, give_up;
    logic        step_clear, index_step;
    logic        pulse_over, settle_over, soft_over, start_late, retry_due;
    logic        first_write, script_done;
    logic        last_write;               // the restart write is on the bus
    logic        i2c_read;
    logic [15:0] i2c_data;

    // Every state takes a host restart. One in an attempt, or a loss during a run-time
    // transfer, also cuts the transfer under way short.
    assign begin_attempt = restart[k] || (state == HEALTHY && fault_q[k]) || (state == FAILED && retry_due);
    // The cut reaches the master a cycle after the attempt starts, which keeps the attempt logic
    // off the master's byte and acknowledge decisions. A start issued in that cycle is dropped
    // before its START, as a cut transfer that has not begun.
    always_ff @(posedge clk) i2c_abort <= !rst && begin_attempt;

    // No frame start in time after the release fails the attempt
    assign give_up = (state == RELEASED) && !started && start_late;

    // The soft-reset write is followed by SETTLE again, timed by SOFT_WAIT
    assign step_clear = begin_attempt || (state == PULSE && pulse_over)
                     || (state == WRITE && i2c_done && !i2c_failed && (last_write || first_write));
    assign index_step = state == WRITE && i2c_done && !i2c_failed && !last_write;

    // TIMERS
    // step_us stops at 2^16 instead of saturating, which leaves every compare with a 16-bit
    // setting unchanged and keeps its enable to one bit.
    always_ff @(posedge clk) begin
      if (rst || begin_attempt)           attempt_us <= '0;
      else if (tick && !retry_due)        attempt_us <= attempt_next(attempt_us);

      if (rst || step_clear)              step_us <= '0;
      else if (tick && !step_us[SW-1])    step_us <= step_us + 1'b1;

      if (rst || begin_attempt)           index <= '0;
      else if (index_step)                index <= index + 1'b1;
    end

    // REGISTERED COMPARES
    // The step times are constant through an attempt and step_us passes every 16-bit value, so
    // an equality taken at the tick that ends the last whole microsecond is enough. Each flag
    // ends its step at once. start_late is loaded from the compare one below its bound.
    always_ff @(posedge clk) begin
      if (rst || step_clear) begin
        pulse_over  <= 1'b0;
        settle_over <= 1'b0;
        soft_over   <= 1'b0;
      end else if (tick) begin
        pulse_over  <= step_us == SW'(width);
        settle_over <= step_us == SW'(wait_us);
        soft_over   <= step_us == SW'(soft_us);
      end

      if (rst || step_clear)              start_late <= START_US == 0;
      else if (tick && !step_us[SW-1])    start_late <= step_us == SW'(START_US - 1);

      if (rst || begin_attempt)                        retry_due <= RETRY_US == 0;
      else if (tick && attempt_us == RETRY_CODE)       retry_due <= 1'b1;
    end

    // The script length comes live from the host and is compared one cycle ahead, so a change
    // of it reaches script_done one cycle late. Both bounds are compared instead of the clamped
    // length, which saves the clamp's carry chain. ISSUE decides whether the next write is the
    // restart write, and last_write holds that through the write, so a length changed while a
    // write is on the bus counts from the next ISSUE.
    always_ff @(posedge clk) begin
      if (state == ISSUE) last_write <= script_done;

      if (rst || begin_attempt) begin
        first_write <= 1'b1;
        script_done <= 1'b0;
      end else if (index_step) begin
        first_write <= 1'b0;
        script_done <= index >= script_len[6*k +: 6] || index >= 6'd32;
      end else begin
        script_done <= index > script_len[6*k +: 6] || index > 6'd32;
      end
    end

    // RUN-TIME TRANSFERS
    // Requests are served only while the camera stays healthy. Any other state drops waiting
    // exposure and gain requests, and ends an access as aborted once its own transfer, if it
    // has one on the bus, has finished its cut.
    logic       keep;                      // healthy, and no loss in this cycle
    logic       exp_pending, gain_pending, acc_pending, acc_is_read;
    logic       exp_set, gain_set;         // a value was accepted since the reset
    logic       job_fetch, job_run;
    logic [1:0] job;                       // 0 exposure, 1 gain, 2 access
    logic       job_start, job_done, acc_on_bus, acc_over;
    logic [15:0] result;

    assign keep       = state == HEALTHY && !fault_q[k] && !restart[k];
    assign job_start  = job_fetch && data_valid && data_cam == 3'(k);
    assign job_done   = job_run && i2c_done;
    assign acc_on_bus = job_run && job[1];
    assign acc_over   = acc_pending && (acc_on_bus ? (i2c_done || (!keep && !i2c_busy)) : !keep);
    assign i2c_read   = acc_on_bus && acc_is_read;

    always_ff @(posedge clk) begin
      xfer_end[k] <= 1'b0;
      acc_end[k]  <= 1'b0;

      if (rst) begin
        exp_pending  <= 1'b0;
        gain_pending <= 1'b0;
        acc_pending  <= 1'b0;
        exp_set      <= 1'b0;
        gain_set     <= 1'b0;
        job_fetch    <= 1'b0;
        job_run      <= 1'b0;
        xfer_nack[k] <= 1'b0;
      end else begin
        // Requests. A new exposure or gain value waits even while an older one is on the bus.
        if (exp_req[k])                               exp_pending <= 1'b1;
        else if (!keep || (job_start && job == 2'd0)) exp_pending <= 1'b0;
        else if (cam_back[k] && exp_set)              exp_pending <= 1'b1;

        if (gain_req[k])                              gain_pending <= 1'b1;
        else if (!keep || (job_start && job == 2'd1)) gain_pending <= 1'b0;
        else if (cam_back[k] && gain_set)             gain_pending <= 1'b1;

        if (exp_req[k])  exp_set  <= 1'b1;
        if (gain_req[k]) gain_set <= 1'b1;

        if (acc_write_req[k] || acc_read_req[k]) begin
          acc_pending <= 1'b1;
          acc_is_read <= acc_read_req[k];
        end else if (acc_over) begin
          acc_pending <= 1'b0;
        end

        // Exposure first, then gain, then the access
        if (!keep) begin
          job_fetch <= 1'b0;
        end else if (job_start) begin
          job_fetch <= 1'b0;
        end else if (!job_fetch && !job_run && !i2c_busy && (exp_pending || gain_pending || acc_pending)) begin
          job_fetch <= 1'b1;
          job       <= exp_pending ? 2'd0 : gain_pending ? 2'd1 : 2'd2;
        end

        if (keep && job_start)                                 job_run <= 1'b1;
        else if (i2c_done || (!keep && !(job[1] && i2c_busy))) job_run <= 1'b0;

        // Ends
        if (keep && job_done && !job[1]) begin
          xfer_end[k]  <= 1'b1;
          xfer_nack[k] <= i2c_failed;
        end
        if (acc_over) begin
          acc_end[k]     <= 1'b1;
          acc_nack[k]    <= keep && i2c_failed;
          acc_aborted[k] <= !keep;
        end
      end

      if (rst)                                               result <= '0;
      else if (keep && job_done && i2c_read && !i2c_failed) result <= i2c_data;
    end

    assign exp_busy[k]  = exp_pending || (job_run && job == 2'd0);
    assign gain_busy[k] = gain_pending || (job_run && job == 2'd1);
    assign acc_busy[k]  = acc_pending;
    assign extra[k]     = job_fetch;
    assign result_flat[16*k +: 16] = result;
    assign job_flat[2*k +: 2] = job;

    // SEQUENCE
    always_ff @(posedge clk) begin
      cam_leave[k] <= 1'b0;
      cam_back[k]  <= 1'b0;
      i2c_start    <= 1'b0;

      // The power-up start runs as a restart from the moment the reset is released.
      if (rst) begin
        state      <= PULSE;
        started    <= 1'b0;
        nack       <= 1'b0;
        width      <= reset_width[16*k +: 16];
        wait_us    <= reset_wait[16*k +: 16];
        soft_us    <= soft_wait[16*k +: 16];
      end else begin
        case (state)
          HEALTHY: begin
            if (fault_q[k] || restart[k]) cam_leave[k] <= 1'b1;
            if (keep && job_start)      i2c_start    <= 1'b1;
          end

          // SENSOR RESET
          PULSE: if (pulse_over) state <= SETTLE;

          // RESET_WAIT before the soft reset, SOFT_WAIT after it
          SETTLE: if (first_write ? settle_over : soft_over) state <= ISSUE;

          // I2C WRITES
          // A transfer cut by a restart may still be finishing its byte, so a write waits for it.
          ISSUE: if (!i2c_busy) begin
            if (first_write || script_done) begin
              i2c_start <= 1'b1;
              state     <= WRITE;
            end else begin
              state <= FETCH;
            end
          end

          FETCH: if (data_valid && data_cam == 3'(k)) begin
            i2c_start <= 1'b1;
            state     <= WRITE;
          end

          WRITE: if (i2c_done) begin
            if (i2c_failed) begin
              nack  <= 1'b1;
              state <= FAILED;
            end else if (last_write) begin
              nack    <= 1'b0;
              started <= 1'b0;
              state   <= RELEASED;
            end else if (first_write) begin
              state <= SETTLE;
            end else begin
              state <= ISSUE;
            end
          end

          // CHAIN RELEASED, FIRST FRAME UNDER WAY
          RELEASED: begin
            if (frame_start_q[k]) started <= 1'b1;
            if (restart[k]) begin
              cam_leave[k] <= 1'b1;
            end else if (fault_q[k] || !pclk_alive_q[k] || give_up) begin
              cam_leave[k] <= 1'b1;
              state        <= FAILED;
            end else if (frame_good_q[k]) begin
              cam_back[k] <= 1'b1;
              state       <= HEALTHY;
            end
          end

          // FAILED waits for the next attempt. An attempt that ran past the retry period is
          // followed at once.
          FAILED: ;

          default: state <= HEALTHY;
        endcase

        // NEW ATTEMPT
        if (begin_attempt) begin
          width     <= reset_width[16*k +: 16];
          wait_us   <= reset_wait[16*k +: 16];
          soft_us   <= soft_wait[16*k +: 16];
          i2c_start <= 1'b0;
          state     <= PULSE;
        end
      end
    end

    // WRITE OPERANDS
    // The master reads the operands only with i2c_start, so they are loaded in every ISSUE and
    // FETCH cycle and the last load is the one that goes with the start. Their enables then
    // depend on the state alone, without the script compare or the master's busy flag.
    always_ff @(posedge clk) begin
      if (state == ISSUE) begin
        i2c_register <= first_write ? soft_reg[16*k +: 16] : restart_reg[16*k +: 16];
        i2c_value    <= first_write ? soft_value[16*k +: 16] : restart_value[16*k +: 16];
      end else if (state == FETCH || job_fetch) begin
        i2c_register <= script_q[15:0];
        i2c_value    <= script_q[31:16];
      end
    end

    assign fetching[k]           = state == FETCH || job_fetch;
    assign entry_flat[5*k +: 5]  = 5'(index - 6'd1);
    assign chain_hold[k]         = state != HEALTHY && state != RELEASED;
    assign cam_lost[k]           = chain_hold[k];
    assign cam_recovering[k]     = state == RELEASED;
    assign cam_nack[k]           = nack;

    always_ff @(posedge clk) begin
      if (rst) sensor_reset_n[k] <= 1'b1;
      else     sensor_reset_n[k] <= state != PULSE;
    end

    ofs_i2c_master u_i2c (
      .clk     (clk),
      .rst     (rst),
      .start   (i2c_start),
      .read    (i2c_read),
      .abort   (i2c_abort),
      .busy    (i2c_busy),
      .device  (sensor_addr[7*k +: 7]),
      .register(i2c_register),
      .value   (i2c_value),
      .done    (i2c_done),
      .failed  (i2c_failed),
      .data    (i2c_data),
      .scl_low (scl_low[k]),
      .sda_low (sda_low[k]),
      .scl_in  (scl_in[k]),
      .sda_in  (sda_in[k])
    );
  end

endmodule

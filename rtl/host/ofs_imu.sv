// IMU reader: SPI master, start-up script, gyro sample bursts and angle integration.
module ofs_imu #(
  parameter int US_CYCLES = 100           // clk cycles per microsecond
) (
  input  logic         clk,
  input  logic         rst,

  // Settings
  input  logic         enable,
  input  logic         retry,             // pulse
  input  logic [6:0]   id_reg,
  input  logic [7:0]   id_value,
  input  logic [6:0]   data_reg,
  input  logic [7:0]   check_mask,
  input  logic [7:0]   check_value,
  input  logic [5:0]   script_len,
  input  logic [15:0]  tick_cycles,
  input  logic [15:0]  timeout_us,
  input  logic [15:0]  retry_us,

  // Script entries, data the cycle after the grant
  output logic         script_req,
  output logic [4:0]   script_entry,
  input  logic         script_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  script_data,       // wait in bits 31:16, value 15:8, register 6:0
  /* verilator lint_on UNUSEDSIGNAL */

  // Pins, ahead of the I/O registers
  output logic         imu_sck,
  output logic         imu_cs_n,
  output logic         imu_mosi,
  input  logic         imu_miso,
  input  logic         imu_int,           // raw pin

  // Integration
  input  logic         hold,              // imu_hold or a frame start
  output logic [95:0]  imu_theta,         // {z, y, x}
  output logic [15:0]  imu_ticks,
  output logic         imu_ok,
  output logic         imu_acc,
  output logic [47:0]  imu_rate,          // {z, y, x}

  output logic [5:0]   status,
  output logic         ev_fault,
  output logic         ev_back
);

  typedef enum logic [2:0] {E_IDLE, E_LEAD, E_HIGH, E_LOW, E_LAG, E_GAP} engine_t;
  typedef enum logic [2:0] {S_OFF, S_ID, S_SCRIPT, S_RUN, S_ABSENT, S_LOST} state_t;
  typedef enum logic [2:0] {P_FETCH, P_DATA, P_LOAD, P_XFER, P_WAIT} phase_t;

  // SPI ENGINE
  // SCK is high five cycles and low five. MOSI moves with SCK falling. MISO is shifted in three
  // edges after the one that raises the SCK flop, so the input register has taken the pin one
  // cycle after SCK rose there, which gives the IMU's slow clock-to-output its set-up time. CS_N leads and lags SCK by five cycles and then stays
  // high fifty, also after a cut, so a restart can never shorten the gap.
  engine_t     engine;
  logic [5:0]  timer;
  logic [2:0]  bit_count;
  logic [3:0]  byte_count;
  logic        burst;                     // ten-byte read, otherwise two bytes
  logic [14:0] tx;                        // bits after the one on MOSI
  logic [71:0] rx;
  logic        start, start_burst, abort, done;
  logic [15:0] start_tx;
  logic        last_byte;

  // Full scale is found as the bits come in: an axis is at full scale when its fifteen low
  // bits all differ from its sign. Bytes 1 to 6 of a burst are the three axes, high byte first.
  logic        axis_sign, axis_full, any_full;
  logic        axis_first, axis_last, axis_bit;

  assign last_byte  = burst ? byte_count == 4'd9 : byte_count == 4'd1;
  assign axis_bit   = byte_count >= 4'd1 && byte_count <= 4'd6;
  assign axis_first = axis_bit && byte_count[0] && bit_count == 3'd0;
  assign axis_last  = axis_bit && !byte_count[0] && bit_count == 3'd7;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst || abort) begin
      engine   <= E_GAP;
      timer    <= 6'd49;
      imu_sck  <= 1'b0;
      imu_cs_n <= 1'b1;
      imu_mosi <= 1'b0;
    end else begin
      if (timer != 6'd0) timer <= timer - 6'd1;
      case (engine)
        // The counters clear and the shift register loads in every idle cycle, so the start
        // decision does not reach them
        E_IDLE: begin
          bit_count  <= '0;
          byte_count <= '0;
          tx         <= start_tx[14:0];
          burst      <= start_burst;
          if (start) begin
            engine   <= E_LEAD;
            timer    <= 6'd4;
            imu_cs_n <= 1'b0;
            imu_mosi <= start_tx[15];
          end
        end
        E_LEAD, E_LOW: if (timer == 6'd0) begin
          engine  <= E_HIGH;
          timer   <= 6'd4;
          imu_sck <= 1'b1;
        end
        E_HIGH: if (timer == 6'd2) begin
          rx <= {rx[70:0], imu_miso};
        end else if (timer == 6'd0) begin
          engine    <= engine_t'((bit_count == 3'd7 && last_byte) ? E_LAG : E_LOW);
          timer     <= 6'd4;
          imu_sck   <= 1'b0;
          imu_mosi  <= tx[14];
          tx        <= {tx[13:0], 1'b0};
          bit_count <= bit_count + 3'd1;
          if (bit_count == 3'd7) byte_count <= byte_count + 4'd1;
        end
        E_LAG: if (timer == 6'd0) begin
          engine   <= E_GAP;
          timer    <= 6'd49;
          imu_cs_n <= 1'b1;
          done     <= 1'b1;
        end
        E_GAP: if (timer == 6'd0) engine <= E_IDLE;
        default: engine <= E_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine == E_IDLE) begin
      any_full <= 1'b0;
    end else if (engine == E_HIGH && timer == 6'd2) begin
      if (axis_first) begin
        axis_sign <= imu_miso;
        axis_full <= 1'b1;
      end else begin
        axis_full <= axis_full && imu_miso != axis_sign;
      end
      if (axis_last && axis_full && imu_miso != axis_sign) any_full <= 1'b1;
    end
  end

  // MICROSECOND TIMER
  // Restarted at CS_N rising after a script write, at every data-ready edge and on entering
  // ABSENT or LOST, so every wait is counted from its own start.
  // The restart is registered, and the timer reads as zero in the cycle after it, as if it had
  // been cleared. The restart decision then drives one flop instead of the timer's resets.
  logic [6:0]  us_div, div_now;
  logic [15:0] us_count, count_now;
  logic        restart_us, restart_q;

  assign div_now   = restart_q ? 7'd0 : us_div;
  assign count_now = restart_q ? 16'd0 : us_count;

  always_ff @(posedge clk) begin
    restart_q <= restart_us;
    if (rst) begin
      us_div   <= '0;
      us_count <= '0;
    end else if (div_now == 7'(US_CYCLES - 1)) begin
      us_div   <= '0;
      us_count <= count_now + 16'd1;
    end else begin
      us_div   <= div_now + 7'd1;
      us_count <= count_now;
    end
  end

  // DATA READY
  logic int_sync, int_q, drdy;

  ofs_sync u_int_sync (.clk(clk), .d(imu_int), .q(int_sync));

  always_ff @(posedge clk) int_q <= int_sync;

  assign drdy = int_sync && !int_q;

  // SEQUENCER
  state_t      state;
  phase_t      phase;
  logic [5:0]  entry;
  logic        script_over;               // entry at or past the script end
  logic [15:0] wait_us;
  logic [14:0] write_tx;                  // register and value of the entry
  logic        issued;                    // transfer of this step started
  logic        drdy_pending;
  logic        check_ok;
  logic [47:0] sample;                    // {z, y, x}
  logic        sample_new, sample_full;
  logic        got_sample, saturated;
  logic        tick_busy;
  logic        update;
  logic        cut, lose, absent, begin_run, written;
  logic        enter_fault;

  // A sample still held back when the next burst ends is replaced by that burst's, so the held
  // rates never step back to an older sample.
  // Compares registered a cycle ahead of their use. The received byte is complete five cycles
  // before CS_N rises, and a limit hit is dropped in the cycle after the timer restarts.
  // IMU_TIMEOUT and IMU_RETRY count as reached once the timer is at or past them, so a value
  // written below the running count acts at once.
  logic        id_match, check_match, wait_hit, timeout_hit, retry_hit;
  logic        wait_equal, timeout_reached, retry_reached;

  always_ff @(posedge clk) begin
    id_match        <= rx[7:0] == id_value;
    check_match     <= (rx[7:0] & check_mask) == check_value;
    wait_equal      <= count_now == wait_us;
    timeout_reached <= count_now >= timeout_us;
    retry_reached   <= count_now >= retry_us;
  end

  assign wait_hit    = wait_equal && !restart_q;
  assign timeout_hit = timeout_reached && !restart_q;
  assign retry_hit   = retry_reached && !restart_q;

  // At or past the end, so a length lowered below the entries written ends the script after the
  // entry under way
  assign script_over  = entry >= script_len || entry[5];
  assign script_req   = state == S_SCRIPT && phase == P_FETCH && !script_over && engine == E_IDLE;
  assign script_entry = entry[4:0];
  assign check_ok     = check_match;
  assign update       = sample_new && !tick_busy && !(state == S_RUN && done);

  assign cut        = !enable || (retry && state != S_OFF);
  assign absent     = state == S_ID && done && issued && !id_match;
  assign begin_run  = state == S_SCRIPT && phase == P_FETCH && script_over;
  assign written    = state == S_SCRIPT && phase == P_XFER && done;
  assign lose       = state == S_RUN && ((done && !check_ok) || (!drdy && timeout_hit));
  assign abort      = cut;
  assign restart_us = absent || lose || begin_run || written || (state == S_RUN && drdy);

  always @(*) begin
    start       = 1'b0;
    start_burst = 1'b0;
    start_tx    = {1'b1, id_reg, 8'h00};
    if (state == S_SCRIPT) begin
      start    = phase == P_LOAD;
      start_tx = {1'b0, write_tx};
    end else if (state == S_RUN) begin
      start       = drdy_pending && !issued && engine == E_IDLE;
      start_burst = 1'b1;
      start_tx    = {1'b1, data_reg, 8'h00};
    end else if (state == S_ID) begin
      start = !issued && engine == E_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= S_ID;
      phase        <= P_FETCH;
      entry        <= '0;
      issued       <= 1'b0;
      drdy_pending <= 1'b0;
      sample_new   <= 1'b0;
      got_sample   <= 1'b0;
      saturated    <= 1'b0;
      imu_rate     <= '0;
      enter_fault  <= 1'b0;
    end else begin
      enter_fault <= absent || lose;
      if (start) issued <= 1'b1;

      if (update) begin
        imu_rate   <= sample;
        saturated  <= sample_full;
        got_sample <= 1'b1;
        sample_new <= 1'b0;
      end

      case (state)
        // A burst still running when LOST was entered may end here, so only the ID read counts
        S_ID: if (done && issued) begin
          issued <= 1'b0;
          entry  <= '0;
          phase  <= P_FETCH;
          state  <= state_t'(absent ? S_ABSENT : S_SCRIPT);
        end

        S_SCRIPT: case (phase)
          P_FETCH: if (begin_run) begin
            state        <= S_RUN;
            issued       <= 1'b0;
            drdy_pending <= 1'b0;
            got_sample   <= 1'b0;
            sample_new   <= 1'b0;
          end else if (script_req && script_grant) begin
            phase <= P_DATA;
          end
          P_DATA: begin
            wait_us  <= script_data[31:16];
            write_tx <= {script_data[6:0], script_data[15:8]};
            phase    <= P_LOAD;
          end
          P_LOAD: phase <= P_XFER;
          P_XFER: if (done) phase <= P_WAIT;
          default: if (wait_hit) begin
            entry <= entry + 6'd1;
            phase <= P_FETCH;
          end
        endcase

        S_RUN: begin
          if (drdy)       drdy_pending <= 1'b1;
          else if (start) drdy_pending <= 1'b0;
          if (done) begin
            issued      <= 1'b0;
            sample      <= {rx[39:24], rx[55:40], rx[71:56]};
            sample_full <= any_full;
            sample_new  <= check_ok;
          end
          if (lose) begin
            state      <= S_LOST;
            saturated  <= 1'b0;
            sample_new <= 1'b0;
          end
        end

        S_ABSENT, S_LOST: if (retry_hit) begin
          state  <= S_ID;
          issued <= 1'b0;
        end

        default: state <= S_ID;
      endcase

      // A restart cuts whatever runs, and EN low keeps the pins idle
      if (cut) begin
        state       <= state_t'(enable ? S_ID : S_OFF);
        issued      <= 1'b0;
        saturated   <= 1'b0;
        sample_new  <= 1'b0;
        enter_fault <= 1'b0;
      end
    end
  end

  // TICKS AND INTEGRATION
  // The prescaler counts down from max(IMU_TICK, 512) and wraps at 1. One adder then forms the
  // three new angles and the new tick count in four cycles, in a ring that ends in its starting
  // order, and the tick is due. It is applied, everything at once, in the first cycle without a
  // hold. Sample updates wait while a tick is formed or due, so the rates applied are the rates
  // held.
  logic [15:0] tick_left;
  logic [15:0] tick_period;
  logic        tick_wrap;
  logic [3:0]  step;                      // one-hot while adding x, y, z and one to the count
  logic        due;
  logic [3:0][31:0] ring;                 // {count, z, y, x}, count in the low half
  logic [15:0] addend;
  logic [31:0] sum;

  assign tick_period = tick_cycles[15:9] == 7'd0 ? 16'd512 : tick_cycles;
  assign tick_wrap   = tick_left[15:1] == 15'd0;
  assign tick_busy   = step != 4'd0 || due;
  assign imu_acc     = due && !hold;

  always @(*) begin
    addend = ({16{step[0]}} & imu_rate[15:0]) | ({16{step[1]}} & imu_rate[31:16]) |
             ({16{step[2]}} & imu_rate[47:32]) | {15'd0, step[3]};
    sum    = ring[0] + {{16{addend[15]}}, addend};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_left <= tick_period;
      step      <= '0;
      due       <= 1'b0;
      ring      <= '0;
      imu_theta <= '0;
      imu_ticks <= '0;
    end else begin
      tick_left <= tick_wrap ? tick_period : tick_left - 16'd1;
      step      <= {step[2:0], tick_wrap && !due};

      if (step != 4'd0) ring <= {sum, ring[3:1]};

      if (step[3])      due <= 1'b1;
      else if (imu_acc) due <= 1'b0;

      if (imu_acc) begin
        imu_theta <= {ring[2], ring[1], ring[0]};
        imu_ticks <= ring[3][15:0];
      end
    end
  end

  // STATUS AND EVENTS
  logic ok_q, saturated_q;

  assign imu_ok = state == S_RUN && got_sample && !saturated;
  assign status = {state == S_ID || state == S_SCRIPT, state == S_RUN, saturated,
                   state == S_LOST, state == S_ABSENT, imu_ok};

  always_ff @(posedge clk) begin
    if (rst) begin
      ok_q        <= 1'b0;
      saturated_q <= 1'b0;
      ev_fault    <= 1'b0;
      ev_back     <= 1'b0;
    end else begin
      ok_q        <= imu_ok;
      saturated_q <= saturated;
      ev_fault    <= enter_fault || (saturated && !saturated_q);
      ev_back     <= imu_ok && !ok_q;
    end
  end

endmodule

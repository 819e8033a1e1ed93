// I2C master for writes and reads of 16-bit sensor registers, fast mode, open drain with clock stretching.
module ofs_i2c_master #(
  parameter int PERIOD_CYCLES   = 250,     // SCL period from the sampled rise, 2.5 us at 100 MHz
  parameter int LOW_CYCLES      = 132,     // SCL low time
  parameter int DATA_CYCLES     = 30,      // SDA change after SCL falls
  parameter int START_CYCLES    = 62,      // START hold and STOP setup
  parameter int FREE_CYCLES     = 132,     // bus free after STOP
  parameter int STRETCH_LIMIT   = 100000   // longest clock stretch, 1 ms
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,                // with start: read the register instead of writing it
  input  logic        abort,               // end the transfer at the next byte boundary
  output logic        busy,
  input  logic [6:0]  device,
  input  logic [15:0] register,
  input  logic [15:0] value,
  output logic        done,                // pulse at the end of the bus-free time
  output logic        failed,              // with done: NACK or stuck clock
  output logic [15:0] data,                // read result, held until the next start

  output logic        scl_low,
  output logic        sda_low,
  input  logic        scl_in,
  input  logic        sda_in
);

  // STEP COUNTER CODES
  // The step counter is only compared with constants, so it runs as a 17-bit LFSR (taps 17 and
  // 14, XNOR, period 131,071 from the all-zero state) instead of a binary counter with its carry
  // chain. Each constant is turned into the LFSR state reached after that many cycles.
  localparam int CW = 17;

  function automatic logic [CW-1:0] step_next(logic [CW-1:0] x);
    return {x[CW-2:0], ~(x[16] ^ x[13])};
  endfunction

  // Two nested loops keep each loop short enough for Verilator's constant evaluation
  function automatic logic [CW-1:0] step_code(int cycles);
    logic [CW-1:0] x;
    x = '0;
    for (int i = 0; i < cycles / 1024; i++)
      for (int j = 0; j < 1024; j++) x = step_next(x);
    for (int j = 0; j < cycles % 1024; j++) x = step_next(x);
    return x;
  endfunction

  localparam logic [CW-1:0] LIMIT_CODE = step_code(STRETCH_LIMIT - 1);
  localparam logic [CW-1:0] START_CODE = step_code(START_CYCLES - 2);
  localparam logic [CW-1:0] FREE_CODE  = step_code(FREE_CYCLES - 2);

  // Slot in which the master's own rise is first seen after its release: pad output and input
  // registers and two synchronizer flops
  localparam int SEEN_SLOT   = 4;
  localparam int FALL_SLOT   = PERIOD_CYCLES - LOW_CYCLES;

  typedef enum logic [2:0] {
    IDLE, START_WAIT, START_HOLD, BIT_LOW, BIT_RISE, BIT_HIGH, STOP_SETUP, BUS_FREE
  } state_t;

  state_t      state;
  logic [CW-1:0] count;                    // cycles in the current step
  logic [7:0]  slot;                       // cycles since the SCL period began
  logic [39:0] shifter;
  logic [2:0]  byte_count;
  logic [3:0]  bit_count;                  // 8 is the acknowledge slot
  logic        stopping, nack, cut;
  logic        reading, restarting;        // read transfer, repeated START due
  logic        second;                     // after the repeated START
  logic        receiving;                  // data byte from the slave
  logic        scl_seen, sda_seen;
  logic        count_clear;                // count restarts from 0 in the next cycle
  logic        at_limit, at_start, at_free;
  logic [7:0]  slot_next;
  logic        at_data, at_low_end, at_fall, at_rise;

  // INPUT SYNCHRONIZERS
  ofs_sync #(.WIDTH(2)) u_sync (.clk(clk), .d({scl_in, sda_in}), .q({scl_seen, sda_seen}));

  // COUNT COMPARES
  // The compares of the step counter are registered, so the state flops' enables start at flops
  always_comb begin
    count_clear = 1'b0;
    case (state)
      IDLE:       count_clear = start;
      START_WAIT: count_clear = !(abort || cut) && ((scl_seen && sda_seen) || at_limit);
      BIT_LOW:    count_clear = at_low_end;
      BIT_RISE:   count_clear = scl_seen || at_limit;
      STOP_SETUP: count_clear = at_start;
      default:    count_clear = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      at_limit  <= STRETCH_LIMIT == 0;
      at_start  <= START_CYCLES == 1;
      at_free   <= FREE_CYCLES == 1;
    end else begin
      at_limit  <= count == LIMIT_CODE;
      at_start  <= count == START_CODE;
      at_free   <= count == FREE_CODE;
    end
  end

  // SCL PERIOD SLOTS
  // A period begins when the master releases SCL, and SCL falls and is released again at fixed
  // slots of it. The slot holds at SEEN_SLOT until the rise is seen, also when it is seen in the
  // first cycle possible. A rise seen then may have come from a sensor that released SCL
  // up to one cycle after the master, so every period is counted from the input register's
  // sampling edge, one cycle after the master's own rise, and the high time and the period are
  // never shorter than their counts from the real rise.
  always_comb begin
    slot_next = slot + 1'b1;
    if (state == BIT_LOW && at_low_end)        slot_next = 8'd0;
    else if (state == BIT_RISE && at_rise)     slot_next = 8'(SEEN_SLOT);
    else if (state == START_HOLD && at_start)  slot_next = 8'(FALL_SLOT);
  end

  // Registered from the slot's next value like the count compares, so the SCL step decisions
  // start at flops
  always_ff @(posedge clk) begin
    if (rst) begin
      slot       <= '0;
      at_data    <= 1'b0;
      at_low_end <= 1'b0;
      at_fall    <= 1'b0;
      at_rise    <= 1'b0;
    end else begin
      slot       <= slot_next;
      at_data    <= slot_next == 8'(FALL_SLOT + DATA_CYCLES);
      at_low_end <= slot_next == 8'(PERIOD_CYCLES - 1);
      at_fall    <= slot_next == 8'(FALL_SLOT - 1);
      at_rise    <= slot_next == 8'(SEEN_SLOT);
    end
  end

  // SHIFTER
  // The device byte is loaded at the START and again at the repeated START through one select,
  // which keeps its bits at one LUT each.
  logic load, load_device, shift;

  assign load        = state == IDLE && start;
  assign load_device = load || (state == STOP_SETUP && at_start && restarting);
  assign shift       = state == BIT_HIGH && at_fall && bit_count != 8;

  always_ff @(posedge clk) begin
    if (load_device) shifter[39:32] <= {device, state != IDLE};
    else if (shift)  shifter[39:32] <= shifter[38:31];

    if (load)        shifter[31:0]  <= {register, value};
    else if (shift)  shifter[31:0]  <= {shifter[30:0], sda_seen};
  end

  // BIT ENGINE
  assign receiving = second && byte_count[2];

  always_ff @(posedge clk) begin
    done <= 1'b0;

    if (rst) begin
      state      <= IDLE;
      failed     <= 1'b0;
      scl_low    <= 1'b0;
      sda_low    <= 1'b0;
      count      <= '0;
      byte_count <= '0;
      bit_count  <= '0;
      stopping   <= 1'b0;
      nack       <= 1'b0;
      cut        <= 1'b0;
      reading    <= 1'b0;
      restarting <= 1'b0;
      second     <= 1'b0;
    end else begin
      count <= step_next(count);
      if (abort && state != IDLE) cut <= 1'b1;

      case (state)
        // A start refused by abort still loads the transfer registers, which are not read in
        // IDLE and are loaded again by the next start. Keeping abort off their enables keeps
        // the sequencer's state, which drives abort, off the shifter's reset.
        IDLE: begin
          scl_low <= 1'b0;
          sda_low <= 1'b0;
          if (start) begin
            nack       <= 1'b0;
            stopping   <= 1'b0;
            cut        <= 1'b0;
            reading    <= read;
            restarting <= 1'b0;
            second     <= 1'b0;
            byte_count <= '0;
            bit_count  <= '0;
            count      <= '0;
          end
          if (start && !abort) begin
            failed <= 1'b0;
            state  <= START_WAIT;
          end
        end

        // Both lines must be seen high before the START. The bus-free time of the
        // previous STOP has already passed. A cut before the START leaves the bus untouched.
        START_WAIT: begin
          if (abort || cut) begin
            failed <= 1'b1;
            state  <= IDLE;
          end else if (scl_seen && sda_seen) begin
            sda_low <= 1'b1;
            count   <= '0;
            state   <= START_HOLD;
          end else if (at_limit) begin
            nack  <= 1'b1;
            count <= '0;
            state <= BUS_FREE;
          end
        end

        START_HOLD: if (at_start) begin
          scl_low <= 1'b1;
          state   <= BIT_LOW;
        end

        // SDA changes well inside the low time, so hold and setup are both long. The master
        // acknowledges the high data byte and refuses the low one. A cut read refuses the high
        // byte, because only a refused byte makes the slave release SDA for the STOP.
        BIT_LOW: begin
          if (at_data) begin
            if (stopping)            sda_low <= 1'b1;
            else if (restarting)     sda_low <= 1'b0;
            else if (bit_count == 8) sda_low <= receiving && !byte_count[0] && !(cut || abort);
            else                     sda_low <= ~shifter[39] && !receiving;
          end
          if (at_low_end) begin
            scl_low <= 1'b0;
            count   <= '0;
            state   <= BIT_RISE;
          end
        end

        BIT_RISE: begin
          if (scl_seen) begin
            count <= '0;
            if (stopping || restarting) state <= STOP_SETUP;
            else                        state <= BIT_HIGH;
          end else if (at_limit) begin
            nack    <= 1'b1;
            sda_low <= 1'b0;
            count   <= '0;
            state   <= BUS_FREE;
          end
        end

        // A cut transfer stops after the acknowledge slot of its byte, never inside a byte. After
        // the repeated START the slave owns SDA until the master refuses a byte, so a cut read
        // goes on to the next refused byte.
        BIT_HIGH: if (at_fall) begin
          scl_low <= 1'b1;
          state   <= BIT_LOW;
          if (bit_count == 8) begin
            bit_count  <= '0;
            byte_count <= byte_count + 1'b1;
            if (receiving) begin
              if (!sda_low) stopping <= 1'b1;
            end else if (sda_seen) begin
              nack     <= 1'b1;
              stopping <= 1'b1;
            end else if (byte_count == 3'd4 || ((cut || abort) && !second)) begin
              stopping <= 1'b1;
            end else if (reading && byte_count == 3'd2) begin
              restarting <= 1'b1;
            end
          end else begin
            bit_count <= bit_count + 1'b1;
          end
        end

        // STOP, or the repeated START of a read with the same setup and hold as a START
        STOP_SETUP: if (at_start) begin
          count <= '0;
          if (restarting) begin
            sda_low         <= 1'b1;
            restarting      <= 1'b0;
            second          <= 1'b1;
            state           <= START_HOLD;
          end else begin
            sda_low <= 1'b0;
            state   <= BUS_FREE;
          end
        end

        BUS_FREE: begin
          scl_low <= 1'b0;
          sda_low <= 1'b0;
          if (at_free) begin
            done   <= 1'b1;
            failed <= nack;
            state  <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;
  assign data = shifter[15:0];

endmodule

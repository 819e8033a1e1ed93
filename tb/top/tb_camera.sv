`timescale 1ns / 1ps

module tb_camera #(
  parameter int INDEX = 0,
  parameter int MAX_PIXELS = 1024 * 768,
  parameter int MAX_FRAMES = 256,
  parameter int MAX_FAULTS = 8,
  parameter int MAX_WRITES = 512
) (
  input  wire       xclk,
  input  wire       reset_n,
  inout  wire       scl,
  inout  wire       sda,
  output logic      pclk,
  output logic [9:0] d,
  output logic      lv,
  output logic      fv
);

  // FAULT KINDS
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_DROP_LINE  = 1;
  localparam int FAULT_EXTRA_LINE = 2;
  localparam int FAULT_HIDDEN_FV  = 3;
  localparam int FAULT_LV_OUTSIDE = 4;
  localparam int FAULT_CLOCK_STOP = 5;
  localparam int FAULT_LATE_LINES = 6;  // active lines start `line` clocks late, FV period kept
  localparam int FAULT_LONG_LINE  = 7;  // line `line` carries ACT_W + 1 pixels

  // SETTINGS
  int    act_w = 256;
  int    act_h = 160;
  int    line_total = 320;
  int    frame_lines = 176;
  int    fv_lead = 20;                  // clocks from FV rise to the first LV rise
  int    fv_tail = 6;                   // clocks from the last LV fall to FV fall
  int    default_w = 1280;              // geometry after RESET_N until a frame restart
  int    default_h = 200;
  int    default_line_total = 1400;
  int    default_frame_lines = 220;
  real   phase_ns = 3.0;                // PIXCLK delay behind XCLK
  real   drift_ns_per_line = 0.0;
  real   drift_limit_ns = 0.0;
  real   clock_to_out_ns = 1.0;
  longint start_offset = 0;             // clocks into the frame timing at the first XCLK edge
  string frame_prefix = "";             // <prefix><n><suffix>
  string frame_suffix = ".raw.hex";
  int    frames_available = 0;
  int    blanking_need = 0;             // clocks from a frame's last pixel to the next frame's first, 0 unchecked

  // FAULT SCHEDULE
  int    fault_kind     [MAX_FAULTS];
  int    fault_frame    [MAX_FAULTS];
  int    fault_line     [MAX_FAULTS];
  real   fault_duration [MAX_FAULTS];
  int    faults_scheduled = 0;

  // OBSERVATIONS
  int     frame_index = -1;             // frame counted from the first FV rise after arm(), -1 before
  bit     armed = 0;
  int     line_now = 0;                 // line of the frame timing, blanking included
  real    frame_start_time [MAX_FRAMES];
  real    frame_end_time   [MAX_FRAMES]; // fall of LV on the final active line
  bit     frame_faulty     [MAX_FRAMES];
  real    fault_time = -1.0;            // when the last injected fault appeared on the pins
  int     fault_frame_seen = -1;
  int     faults_applied = 0;
  int     file_errors = 0;
  bit     default_mode = 0;
  int     default_frames = 0;
  real    restart_time = -1.0;
  real    first_restart_delay_ns = 0.0; // idle time before the blanking of the first restarted frame
  real    restart_delay_once_ns = -1.0; // the same for the next restart alone, -1 none
  int     restarts_taken = 0;
  bit     arm_on_restart = 0;           // frames count from the first restart on
  int     blanking_faults = 0;
  real    blanking_fault_time [MAX_FRAMES];

  // SENSOR IMAGE
  // The frame files hold the image at the reset exposure and gain. The signal above the pedestal
  // scales by exposure * gain over its reset product, rounded down and clamped to 10 bits, then
  // the regions overwrite their rectangles (x1, y1 exclusive).
  int    exposure_reset = 400;
  int    gain_reset = 16;
  int    pedestal = 48;
  int    frame_limit_lines = 784;       // an exposure of this or more lines lengthens the frame
  int    region_x0 [4];
  int    region_y0 [4];
  int    region_x1 [4];
  int    region_y1 [4];
  int    region_value [4];
  int    regions = 0;
  int    frame_exposure = 400;          // taken at every frame start
  int    frame_gain = 16;
  int    exposure_of_frame [MAX_FRAMES];
  int    gain_of_frame [MAX_FRAMES];
  int    lengthened_frames = 0;

  // SENSOR CONTROL
  logic [6:0]  i2c_address = 7'h10;
  logic [15:0] soft_reset_reg = 16'h301A;
  logic [15:0] soft_reset_value = 16'h0001;
  logic [15:0] restart_reg = 16'h301A;
  logic [15:0] restart_value = 16'h10DE;
  int    i2c_writes = 0;
  logic [15:0] i2c_reg [MAX_WRITES];
  logic [15:0] i2c_value [MAX_WRITES];
  real   i2c_time [MAX_WRITES];           // STOP of the write
  int    reset_pulses = 0;
  real   reset_fall_time [MAX_FAULTS * 4];
  int    soft_resets = 0;
  int    restarts = 0;
  bit    soft_reset_request = 0;
  logic [15:0] exposure_reg = 16'h3012;
  logic [15:0] gain_reg = 16'h305E;
  int    nack_reg = -1;                   // register whose write or read is refused at its low byte
  real   nack_after_reset_ns = 0.0;       // address NACKed this long after RESET_N rises
  real   nack_after_soft_ns = 0.0;        // and after the STOP of the soft-reset write
  real   nack_until = 0.0;
  int    window_nacks = 0;                // transfers to this sensor refused inside a window
  int    register_nacks = 0;
  int    i2c_reads = 0;
  logic [15:0] read_reg [MAX_WRITES];
  logic [15:0] read_value [MAX_WRITES];
  real   read_time [MAX_WRITES];
  int    cut_transfers = 0;               // ended by STOP after a byte that was not the last
  int    mid_byte_stops = 0;              // STOP inside a byte or its acknowledge slot
  real   cut_time = -1.0;
  logic [15:0] registers [logic [15:0]];

  logic [9:0] pixels [0:MAX_PIXELS - 1];

  // PIXEL CLOCK
  real  delay_now;
  real  drift_step;
  logic pclk_internal = 0;
  bit   clock_stopped = 0;

  initial delay_now = 3.0;

  always @(posedge xclk) begin
    drift_step = drift_ns_per_line / real'(line_total);
    if (drift_limit_ns > 0.0) begin
      delay_now = delay_now + drift_step;
      if (delay_now > phase_ns + drift_limit_ns) begin
        delay_now = phase_ns + drift_limit_ns;
        drift_ns_per_line = -drift_ns_per_line;
      end else if (delay_now < phase_ns - drift_limit_ns) begin
        delay_now = phase_ns - drift_limit_ns;
        drift_ns_per_line = -drift_ns_per_line;
      end
    end else begin
      delay_now = phase_ns;
    end
  end

  always @(xclk) pclk_internal <= #(delay_now) xclk;

  assign pclk = pclk_internal & !clock_stopped;

  // TIMING GENERATOR
  longint position = 0;                 // clock within the frame
  longint hold_clocks = 0;              // clocks left before the position moves on
  bit     started = 0;
  bit     in_reset = 0;
  bit     seen_reset_high = 0;
  bit     restart_request = 0;
  int     frame_fault;                  // fault kind on the current frame
  int     frame_fault_line;
  real    frame_fault_duration;
  int     current_w, current_h, current_line_total, current_frame_lines;
  logic   lv_next, fv_next;
  logic [9:0] d_next;
  logic   lv_previous = 0;
  int     last_line_seen;
  bit     late_previous = 0;
  int     lead_now = 20;
  int     late_gap = 0;
  int     idle_clocks = -1;             // clocks since the last pixel of the programmed geometry, -1 none

  function automatic void load_frame(int index);
    int file_index;
    string name;
    int handle;
    if (frames_available <= 0) return;
    file_index = (index < frames_available) ? index : frames_available - 1;
    name = $sformatf("%s%0d%s", frame_prefix, file_index, frame_suffix);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("ERROR tb_camera %0d: missing frame file %s", INDEX, name);
      file_errors++;
      return;
    end
    $fclose(handle);
    $readmemh(name, pixels, 0, act_w * act_h - 1);
    if (frame_exposure * frame_gain != exposure_reset * gain_reset)
      for (int i = 0; i < act_w * act_h; i++) pixels[i] = scaled(pixels[i]);
    for (int r = 0; r < regions; r++)
      for (int y = region_y0[r]; y < region_y1[r]; y++)
        for (int x = region_x0[r]; x < region_x1[r]; x++) pixels[y * act_w + x] = 10'(region_value[r]);
  endfunction

  function automatic logic [9:0] scaled(logic [9:0] value);
    longint product, numerator, denominator, quotient;
    numerator = longint'(frame_exposure) * frame_gain;
    denominator = longint'(exposure_reset) * gain_reset;
    product = (longint'(value) - pedestal) * numerator;
    quotient = product / denominator;
    if (product < 0 && quotient * denominator != product) quotient--;
    quotient += pedestal;
    return quotient < 0 ? 10'd0 : (quotient > 1023 ? 10'd1023 : 10'(quotient));
  endfunction

  function automatic logic [15:0] register_value(logic [15:0] register);
    if (registers.exists(register)) return registers[register];
    if (register == exposure_reg) return 16'(exposure_reset);
    if (register == gain_reg) return 16'(gain_reset);
    return register ^ 16'h5A5A;
  endfunction

  function automatic void begin_frame();
    current_w = default_mode ? default_w : act_w;
    current_h = default_mode ? default_h : act_h;
    current_line_total = default_mode ? default_line_total : line_total;
    current_frame_lines = default_mode ? default_frame_lines : frame_lines;
    frame_fault = FAULT_NONE;
    frame_exposure = int'(register_value(exposure_reg));
    frame_gain = int'(register_value(gain_reg));
    if (default_mode) begin
      default_frames++;
      return;
    end
    if (frame_exposure >= frame_limit_lines) begin
      current_frame_lines = frame_exposure + 1;
      lengthened_frames++;
    end
    if (armed) frame_index++;
    if (frame_index >= 0 && frame_index < MAX_FRAMES) begin
      frame_faulty[frame_index] = 0;
      frame_start_time[frame_index] = $realtime;
      frame_end_time[frame_index] = -1.0;
      exposure_of_frame[frame_index] = frame_exposure;
      gain_of_frame[frame_index] = frame_gain;
    end
    for (int i = 0; i < faults_scheduled; i++)
      if (fault_frame[i] == frame_index) begin
        frame_fault = fault_kind[i];
        frame_fault_line = fault_line[i];
        frame_fault_duration = fault_duration[i];
      end
    // Late lines leave the frame itself correct and shorten the blanking before the next one,
    // whose start is the fault.
    if (late_previous && frame_index >= 0 && frame_index < MAX_FRAMES) begin
      frame_faulty[frame_index] = 1;
      fault_time = $realtime + clock_to_out_ns;
      fault_frame_seen = frame_index;
      faults_applied++;
      $display("%t tb_camera %0d: frame %0d starts %0d clocks after the late last line of frame %0d", $realtime,
               INDEX, frame_index, late_gap, frame_index - 1);
    end
    late_previous = frame_fault == FAULT_LATE_LINES;
    lead_now = fv_lead + (late_previous ? frame_fault_line : 0);
    if (frame_fault != FAULT_NONE && frame_fault != FAULT_LATE_LINES && frame_index < MAX_FRAMES)
      frame_faulty[frame_index] = 1;
    load_frame(frame_index < 0 ? 0 : frame_index);
  endfunction

  function automatic void note_fault();
    fault_time = $realtime + clock_to_out_ns;
    fault_frame_seen = frame_index;
    faults_applied++;
    $display("%t tb_camera %0d: fault %0d in frame %0d", $realtime, INDEX, frame_fault, frame_index);
  endfunction

  always @(negedge pclk_internal) begin
    longint line_position;
    int line;
    int column;
    bit active;
    bit frame_valid;
    int fv_length;

    // reset pin
    if (reset_n === 1'b1) seen_reset_high = 1;
    if (seen_reset_high && reset_n !== 1'b1) begin
      in_reset = 1;
      lv_next = 0;
      fv_next = 0;
      d_next = '0;
    end else begin
      if (in_reset || soft_reset_request) begin
        in_reset = 0;
        soft_reset_request = 0;
        restart_request = 0;
        default_mode = 1;
        default_frames = 0;
        idle_clocks = -1;
        position = 0;
        begin_frame();
      end

      // first clock or frame restart
      if (!started) begin
        started = 1;
        current_w = act_w;
        current_h = act_h;
        current_line_total = line_total;
        current_frame_lines = frame_lines;
        frame_fault = FAULT_NONE;
        position = start_offset % (longint'(frame_lines) * line_total);
        if (position != 0) begin
          bit was_armed;
          was_armed = armed;
          armed = 0;
          begin_frame();
          armed = was_armed;
        end else begin
          begin_frame();
        end
      end else if (restart_request) begin
        // The programmed geometry starts with its vertical blanking, so FV rises one
        // blanking time after the restart write.
        restart_request = 0;
        default_mode = 0;
        restart_time = $realtime;
        if (restart_delay_once_ns >= 0.0) begin
          hold_clocks = longint'(restart_delay_once_ns / 20.0);
          restart_delay_once_ns = -1.0;
        end else if (restarts_taken == 0) begin
          hold_clocks = longint'(first_restart_delay_ns / 20.0);
        end
        if (arm_on_restart) armed = 1;
        late_previous = 0;
        lead_now = fv_lead;
        idle_clocks = -1;
        restarts_taken++;
        current_w = act_w;
        current_h = act_h;
        current_line_total = line_total;
        current_frame_lines = frame_lines;
        frame_fault = FAULT_NONE;
        position = fv_lead + (act_h - 1) * line_total + act_w + fv_tail;
      end else if (hold_clocks > 0) begin
        hold_clocks--;
      end else begin
        position++;
        // capture misses the frame-valid rise of a frame lengthened by its exposure
        if (!default_mode && current_frame_lines > frame_lines && position == longint'(frame_lines) * current_line_total)
          note_fault();
        if (position >= longint'(current_frame_lines) * current_line_total) begin
          position = 0;
          begin_frame();
        end
      end

      // line and frame strobes
      line_now = int'(position / current_line_total);
      line_position = position - (default_mode ? fv_lead : lead_now);
      line = (line_position < 0) ? -1 : int'(line_position / current_line_total);
      column = (line_position < 0) ? -1 : int'(line_position % current_line_total);
      active = line >= 0 && line < current_h && column < current_w;
      fv_length = (default_mode ? fv_lead : lead_now) + (current_h - 1) * current_line_total + current_w + fv_tail;
      if (late_previous) late_gap = int'(longint'(current_frame_lines) * current_line_total - fv_length + fv_tail + fv_lead);
      frame_valid = position < fv_length;

      case (frame_fault)
        FAULT_DROP_LINE: if (line == frame_fault_line) begin
          if (active && column == 0) note_fault();
          active = 0;
        end
        FAULT_EXTRA_LINE: if (line == current_h && column < current_w) begin
          if (column == 0) note_fault();
          active = 1;
          frame_valid = 1;
        end else if (position < fv_length + current_line_total) frame_valid = 1;
        FAULT_HIDDEN_FV: begin
          if (position == 0) note_fault();
          frame_valid = 0;
        end
        FAULT_LV_OUTSIDE: if (line == frame_fault_line && column < current_w) begin
          if (column == 0) note_fault();
          active = 1;
        end
        FAULT_LONG_LINE: if (line == frame_fault_line && column == current_w) begin
          note_fault();
          active = 1;
        end
        FAULT_CLOCK_STOP: if (line == frame_fault_line && column == 0 && !clock_stopped) begin
          note_fault();
          fork
            begin
              #(clock_to_out_ns);
              clock_stopped = 1;
              #(frame_fault_duration);
              clock_stopped = 0;
            end
          join_none
          frame_fault = FAULT_NONE;
        end
        default: ;
      endcase

      lv_next = active;
      fv_next = frame_valid;
      if (active) begin
        int source_line;
        int source_column;
        source_line = (line < act_h) ? line : act_h - 1;
        source_column = (column < act_w) ? column : act_w - 1;
        d_next = pixels[source_line * act_w + source_column];
        if (default_mode) d_next = 10'(line * 7 + column);
      end else begin
        d_next = '0;
      end

      // frame start inside the blanking need
      if (!default_mode && active) begin
        if (line == 0 && column == 0 && blanking_need > 0 && idle_clocks >= 0 && idle_clocks + 1 < blanking_need &&
            frame_index >= 0 && frame_index < MAX_FRAMES) begin
          frame_faulty[frame_index] = 1;
          fault_time = $realtime + clock_to_out_ns;
          fault_frame_seen = frame_index;
          faults_applied++;
          blanking_fault_time[blanking_faults] = fault_time;
          blanking_faults++;
          $display("%t tb_camera %0d: frame %0d starts %0d clocks after the last pixel of frame %0d, %0d needed",
                   $realtime, INDEX, frame_index, idle_clocks + 1, frame_index - 1, blanking_need);
        end
        idle_clocks = 0;
      end else if (idle_clocks >= 0 && !default_mode) begin
        idle_clocks++;
      end

      // final active line
      if (!default_mode && lv_previous && !active && line == act_h - 1 && frame_index >= 0 && frame_index < MAX_FRAMES)
        frame_end_time[frame_index] = $realtime + clock_to_out_ns;
      lv_previous = active;
    end

    #(clock_to_out_ns);
    lv = lv_next;
    fv = fv_next;
    d = d_next;
  end

  initial begin
    lv = 0;
    fv = 0;
    d = '0;
    for (int i = 0; i < MAX_FAULTS; i++) begin
      fault_kind[i] = FAULT_NONE;
      fault_frame[i] = -100;
    end
  end

  // CONTROL
  task automatic schedule_fault(input int kind, input int frame, input int line, input real duration_ns = 0.0);
    if (faults_scheduled < MAX_FAULTS) begin
      fault_kind[faults_scheduled] = kind;
      fault_frame[faults_scheduled] = frame;
      fault_line[faults_scheduled] = line;
      fault_duration[faults_scheduled] = duration_ns;
      faults_scheduled++;
    end
  endtask

  // Frames are numbered from the first FV rise after this call.
  task automatic arm();
    armed = 1;
  endtask

  // The sensor's frame restart over I2C: the programmed geometry starts with a new frame.
  task automatic frame_restart();
    restart_request = 1;
  endtask

  // A pixel clock stopped at once, for a loss at a moment the testbench chooses.
  task automatic stop_clock(input real duration_ns);
    if (frame_index >= 0 && frame_index < MAX_FRAMES) frame_faulty[frame_index] = 1;
    note_fault();
    #(clock_to_out_ns);
    clock_stopped = 1;
    #(duration_ns);
    clock_stopped = 0;
  endtask

  task automatic add_region(input int x0, input int y0, input int x1, input int y1, input int value);
    if (regions < 4) begin
      region_x0[regions] = x0;
      region_y0[regions] = y0;
      region_x1[regions] = x1;
      region_y1[regions] = y1;
      region_value[regions] = value;
      regions++;
    end
  endtask

  // I2C SLAVE
  // A 16-bit register sensor. A write is address, register high and low, value high and low. A
  // read writes the register and, after a repeated START, returns the value high byte and low
  // byte. Registers reset with RESET_N and with the soft reset. The sensor acknowledges nothing
  // while RESET_N is low or inside a NACK window, and refuses nack_reg at its low byte.
  logic sda_pull = 0;
  bit   in_transfer = 0;
  bit   selected = 0;
  bit   reading = 0;
  bit   refused = 0;                      // a byte of this transfer was not acknowledged
  bit   master_ack = 0;
  bit   clocked = 0;                      // SCL has risen since the START
  bit   pointer_valid = 0;
  int   bit_index = 0;
  int   byte_index = 0;
  int   bytes_sent = 0;
  logic [15:0] pointer;
  logic [15:0] outgoing;
  logic [7:0] shifter;
  logic [7:0] received [5];

  assign sda = sda_pull ? 1'b0 : 1'bz;

  // A pulse counts from any level other than low, even one that began before the pixel clock ran
  // or out of an undefined pin at power-up.
  logic reset_n_last = 1'bx;
  always @(reset_n) begin
    if (reset_n === 1'b0 && reset_n_last !== 1'b0 && reset_pulses < MAX_FAULTS * 4) begin
      reset_fall_time[reset_pulses] = $realtime;
      reset_pulses++;
    end
    if (reset_n === 1'b0) registers.delete();
    if (reset_n === 1'b1 && reset_n_last !== 1'b1 && $realtime + nack_after_reset_ns > nack_until)
      nack_until = $realtime + nack_after_reset_ns;
    reset_n_last = reset_n;
  end

  initial begin
    #1;
    if (reset_n === 1'b0 && reset_pulses == 0) begin
      reset_fall_time[0] = 0.0;
      reset_pulses = 1;
    end
  end

  function automatic void end_transfer();
    logic [15:0] register, value;
    register = {received[1], received[2]};
    value = {received[3], received[4]};
    if (selected && !reading && byte_index == 5 && bit_index == 0) begin
      if (i2c_writes < MAX_WRITES) begin
        i2c_reg[i2c_writes] = register;
        i2c_value[i2c_writes] = value;
        i2c_time[i2c_writes] = $realtime;
      end
      i2c_writes++;
      registers[register] = value;
      if (register == soft_reset_reg && value == soft_reset_value) begin
        soft_resets++;
        soft_reset_request = 1;
        registers.delete();
        nack_until = $realtime + nack_after_soft_ns;
      end else if (register == restart_reg && value == restart_value) begin
        restarts++;
        restart_request = 1;
      end
    end else if (selected && reading && bytes_sent >= 2 && bit_index == 0) begin
      if (i2c_reads < MAX_WRITES) begin
        read_reg[i2c_reads] = pointer;
        read_value[i2c_reads] = register_value(pointer);
        read_time[i2c_reads] = $realtime;
      end
      i2c_reads++;
    end else if (selected && !refused) begin
      cut_transfers++;
      cut_time = $realtime;
      if (bit_index != 0) mid_byte_stops++;
      $display("%t tb_camera %0d: transfer ended by STOP at byte %0d bit %0d", $realtime, INDEX, byte_index, bit_index);
    end
  endfunction

  always @(sda) begin
    if (scl === 1'b1 && sda === 1'b0) begin
      // a repeated START after a register address makes it the read pointer
      if (in_transfer && selected && !reading && byte_index == 3 && bit_index == 0) begin
        pointer = {received[1], received[2]};
        pointer_valid = 1;
      end else begin
        pointer_valid = 0;
      end
      in_transfer = 1;
      selected = 0;
      reading = 0;
      refused = 0;
      clocked = 0;
      bit_index = 0;
      byte_index = 0;
      bytes_sent = 0;
    end else if (scl === 1'b1 && sda === 1'b1 && in_transfer) begin
      in_transfer = 0;
      end_transfer();
      pointer_valid = 0;
    end
  end

  always @(posedge scl) if (in_transfer) begin
    clocked = 1;
    if (bit_index < 8) shifter = {shifter[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
    else if (reading) master_ack = sda === 1'b0;
  end

  always @(negedge scl) if (in_transfer && clocked) begin
    if (bit_index < 8) begin
      bit_index++;
      if (reading && selected) begin
        // next data bit, or SDA released for the master's acknowledge
        #300;
        sda_pull = bit_index < 8 ? !outgoing[15 - (8 * bytes_sent + bit_index) % 16] : 1'b0;
        if (bit_index == 8) bytes_sent++;
      end else if (bit_index == 8) begin
        if (byte_index < 5) received[byte_index] = shifter;
        if (byte_index == 0) begin
          selected = shifter[7:1] == i2c_address && reset_n === 1'b1 && $realtime >= nack_until;
          reading = selected && shifter[0];
          if (shifter[7:1] == i2c_address && reset_n === 1'b1 && !selected) window_nacks++;
          if (reading) outgoing = register_value(pointer_valid ? pointer : 16'h0000);
        end
        if (selected && byte_index == 2 && nack_reg >= 0 && {received[1], shifter} == 16'(nack_reg)) begin
          refused = 1;
          register_nacks++;
        end
        if (selected && !refused && byte_index < 5) begin
          #300;
          sda_pull = 1;
        end
      end
    end else begin
      bit_index = 0;
      byte_index++;
      #300;
      if (reading && selected && byte_index == 1) sda_pull = !outgoing[15];
      else if (reading && selected && master_ack && bytes_sent < 2) sda_pull = !outgoing[7];
      else sda_pull = 0;
    end
  end

endmodule

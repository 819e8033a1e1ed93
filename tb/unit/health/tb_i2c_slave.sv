`timescale 1ns / 1ps

module tb_i2c_slave #(
  parameter int INDEX = 0,
  parameter int MAX_WRITES = 256,
  parameter int MAX_READS = 32
) (
  inout wire scl,
  inout wire sda,
  input wire reset_n
);

  // SETTINGS
  logic [6:0] address = 7'h10;
  int    nack_write = -1;                 // write refused, counted from the previous refusal
  int    nack_byte = 0;                   // byte of that write left unacknowledged, 0 is the address
  int    nack_count = 0;                  // refusals left, -1 for all of them
  int    nack_base = 0;                   // writes before the last refusal
  int    stretch_bit = -1;                // bit of each write whose low time is stretched
  real   stretch_ns = 0.0;
  int    stretch_clock = -1;              // the low after this SCL rise of every transfer is stretched,
  real   stretch_clock_ns = 0.0;          // rises counted from the START through a repeated START
  real   hold_ns = 300.0;                 // ACK and read data driven this long after SCL falls
  int    refuse_next = 0;                 // transfers from the next START refused at refuse_byte
  int    refuse_byte = 0;                 // 0 address, 1 and 2 register, 3 value or read address
  logic [15:0] soft_register = 16'hFFFF;  // a write here starts the soft-reset window
  real   soft_window_ns = 0.0;            // transfers refused at the address this long after it
  real   reset_window_ns = 0.0;           // the same after RESET_N rises

  // REGISTERS, written by writes and returned by reads, 0 if never written
  logic [15:0] regs [logic [15:0]];

  // RECORD
  int    writes = 0;
  int    transfers = 0;                   // every START, refused ones included
  int    refusals = 0;
  logic [15:0] write_reg [MAX_WRITES];
  logic [15:0] write_value [MAX_WRITES];
  real   write_start [MAX_WRITES];
  real   write_stop [MAX_WRITES];
  real   first_start = -1.0;
  real   last_stop = -1.0;
  int    reads = 0;                       // complete reads: data high acknowledged, low refused
  logic [15:0] read_reg [MAX_READS];
  logic [15:0] read_value [MAX_READS];
  real   read_start [MAX_READS];
  real   read_stop [MAX_READS];
  int    cut_reads = 0;                   // reads the master ended after refusing the high byte
  int    read_errors = 0;                 // a read broken off or clocked on after a refusal
  int    restarts = 0;                    // repeated STARTs
  int    window_refusals = 0;             // addresses refused inside a reset or soft-reset window
  real   window_end = -1.0;
  int    stretches = 0;                   // lows stretched through stretch_clock

  // TIMING RECORD
  int    violations = 0;
  real   min_period = 1.0e9, min_low = 1.0e9, min_high = 1.0e9;
  real   min_start_hold = 1.0e9, min_stop_setup = 1.0e9, min_free = 1.0e9;
  real   min_setup = 1.0e9, min_hold = 1.0e9;
  real   min_restart_setup = 1.0e9;
  real   max_period = 0.0;
  int    periods = 0;

  // PIN DRIVE
  logic sda_pull = 0;
  logic scl_pull = 0;

  assign sda = sda_pull ? 1'b0 : 1'bz;
  assign scl = scl_pull ? 1'b0 : 1'bz;

  // BUS STATE
  bit    in_transfer = 0;
  int    bit_index = 0;                   // bits of the current byte, 8 is the ACK slot
  int    byte_index = 0;
  logic [7:0] shifter;
  logic [7:0] bytes [5];
  bit    selected = 0;
  bit    refused = 0;
  int    bits_in_write = 0;
  bit    repeated = 0;                    // after a repeated START
  bit    read_selected = 0;               // read address acknowledged
  bit    sending = 0;                     // the slave drives the data bits of this byte
  bit    master_ack = 0;                  // sampled in the master's acknowledge slot
  int    bytes_sent = 0;
  bit    refused_high = 0;                // the master refused the high data byte
  int    clocks = 0;                      // SCL rises since the START
  logic [15:0] pointer, out_word;

  real   scl_rise_time = -1.0, scl_fall_time = -1.0, sda_change_time = -1.0;
  real   start_time = -1.0, stop_time = -1.0, previous_rise = -1.0;
  real   transfer_start = -1.0;           // START of the transfer, not the repeated one

  // Starts a new record of writes and transfers; timing minima and violations are kept.
  function automatic void forget();
    writes = 0;
    transfers = 0;
    refusals = 0;
    nack_base = 0;
    first_start = -1.0;
    reads = 0;
    cut_reads = 0;
    restarts = 0;
    window_refusals = 0;
  endfunction

  function automatic logic [15:0] register_value(logic [15:0] r);
    return regs.exists(r) ? regs[r] : 16'h0000;
  endfunction

  function automatic void read_error(string text);
    read_errors++;
    $display("%t I2C %0d read: %s", $realtime, INDEX, text);
  endfunction

  always @(posedge reset_n) if (reset_window_ns > 0.0) window_end = $realtime + reset_window_ns;

  function automatic void violation(string text);
    violations++;
    if (violations <= 10) $display("%t I2C %0d timing: %s", $realtime, INDEX, text);
  endfunction

  function automatic bit refuse_now();
    return nack_count != 0 && nack_write == writes - nack_base && nack_byte == byte_index;
  endfunction

  // START AND STOP
  always @(sda) begin
    if (scl === 1'b1 && sda === 1'b0 && in_transfer) begin
      // repeated START: the register pointer of the write part is kept
      if ($realtime - scl_rise_time < min_restart_setup) min_restart_setup = $realtime - scl_rise_time;
      if ($realtime - scl_rise_time < 600.0) violation($sformatf("repeated START setup %.1f ns", $realtime - scl_rise_time));
      if (bit_index != 0) violation("START inside a byte");
      if (sending || bytes_sent > 0) read_error("repeated START inside a read");
      repeated = 1;
      pointer = {bytes[1], bytes[2]};
      read_selected = 0;
      bits_in_write = 0;
      start_time = $realtime;
      restarts++;
    end else if (scl === 1'b1 && sda === 1'b0) begin
      if (stop_time >= 0.0) begin
        if ($realtime - stop_time < min_free) min_free = $realtime - stop_time;
        if ($realtime - stop_time < 1300.0) violation($sformatf("bus free %.1f ns", $realtime - stop_time));
      end
      in_transfer = 1;
      bit_index = 0;
      byte_index = 0;
      selected = 0;
      refused = 0;
      bits_in_write = 0;
      repeated = 0;
      read_selected = 0;
      sending = 0;
      bytes_sent = 0;
      refused_high = 0;
      clocks = 0;
      start_time = $realtime;
      transfer_start = $realtime;
      transfers++;
      if (first_start < 0.0) first_start = $realtime;
    end else if (scl === 1'b1 && sda === 1'b1 && scl_rise_time >= 0.0) begin
      if ($realtime - scl_rise_time < min_stop_setup) min_stop_setup = $realtime - scl_rise_time;
      if ($realtime - scl_rise_time < 600.0) violation($sformatf("STOP setup %.1f ns", $realtime - scl_rise_time));
      if (in_transfer && bit_index != 0) violation("STOP inside a byte");
      if (in_transfer && selected && !refused && !repeated && byte_index == 5 && writes < MAX_WRITES) begin
        write_reg[writes] = {bytes[1], bytes[2]};
        write_value[writes] = {bytes[3], bytes[4]};
        write_start[writes] = start_time;
        write_stop[writes] = $realtime;
        writes++;
        regs[{bytes[1], bytes[2]}] = {bytes[3], bytes[4]};
        if ({bytes[1], bytes[2]} == soft_register && soft_window_ns > 0.0) window_end = $realtime + soft_window_ns;
      end
      if (in_transfer && read_selected) begin
        if (bytes_sent == 2 && !refused_high && !master_ack && reads < MAX_READS) begin
          read_reg[reads] = pointer;
          read_value[reads] = out_word;
          read_start[reads] = transfer_start;
          read_stop[reads] = $realtime;
          reads++;
        end else if (bytes_sent == 1 && refused_high) begin
          cut_reads++;
        end else begin
          read_error($sformatf("STOP after %0d data bytes", bytes_sent));
        end
      end
      in_transfer = 0;
      stop_time = $realtime;
      last_stop = $realtime;
    end else if (scl === 1'b0) begin
      // data may change only while SCL is low
      if ($realtime - scl_fall_time < min_hold) min_hold = $realtime - scl_fall_time;
      if ($realtime - scl_fall_time < 300.0) violation($sformatf("data hold %.1f ns", $realtime - scl_fall_time));
    end
    sda_change_time = $realtime;
  end

  // SDA drive, hold_ns after the SCL fall
  task automatic drive_bit(logic value);
    fork
      begin
        #(hold_ns);
        sda_pull = !value;
      end
    join_none
  endtask

  // CLOCK EDGES
  always @(posedge scl) begin
    scl_rise_time = $realtime;
    if (in_transfer) clocks++;
    if (scl_fall_time >= 0.0) begin
      if ($realtime - scl_fall_time < min_low) min_low = $realtime - scl_fall_time;
      if ($realtime - scl_fall_time < 1300.0) violation($sformatf("SCL low %.1f ns", $realtime - scl_fall_time));
    end
    if (in_transfer) begin
      if ($realtime - sda_change_time < min_setup) min_setup = $realtime - sda_change_time;
      if ($realtime - sda_change_time < 100.0) violation($sformatf("data setup %.1f ns", $realtime - sda_change_time));
      if (previous_rise >= 0.0 && bits_in_write > 0) begin
        periods++;
        if ($realtime - previous_rise < min_period) min_period = $realtime - previous_rise;
        if ($realtime - previous_rise > max_period) max_period = $realtime - previous_rise;
        if ($realtime - previous_rise < 2500.0) violation($sformatf("SCL period %.1f ns", $realtime - previous_rise));
      end
      previous_rise = $realtime;
      bits_in_write++;
      if (bit_index < 8) shifter = {shifter[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
      else if (read_selected && byte_index >= 4) master_ack = sda === 1'b0;
    end
  end

  always @(negedge scl) begin
    if (scl_rise_time >= 0.0) begin
      if ($realtime - scl_rise_time < min_high) min_high = $realtime - scl_rise_time;
      if ($realtime - scl_rise_time < 600.0) violation($sformatf("SCL high %.1f ns", $realtime - scl_rise_time));
    end
    if (in_transfer && bits_in_write == 0) begin
      if ($realtime - start_time < min_start_hold) min_start_hold = $realtime - start_time;
      if ($realtime - start_time < 600.0) violation($sformatf("START hold %.1f ns", $realtime - start_time));
    end
    scl_fall_time = $realtime;
    if (!in_transfer) begin
      previous_rise = -1.0;
    end else if (bits_in_write > 0) begin
      if (read_selected && !sending && byte_index >= 4 && bit_index < 8)
        read_error("clock after the master refused a data byte");
      if (bit_index < 8) begin
        bit_index++;
        if (sending && bit_index < 8) begin
          drive_bit(out_word[8 * (5 - byte_index) + 7 - bit_index]);
        end else if (sending) begin
          sending = 0;
          bytes_sent++;
          drive_bit(1'b1);
        end else if (bit_index == 8) begin
          if (byte_index < 5) bytes[byte_index] = shifter;
          if (byte_index == 0) begin
            selected = shifter[7:1] == address && !shifter[0];
            if (selected && $realtime < window_end) begin
              refused = 1;
              window_refusals++;
            end
          end
          if (repeated && byte_index == 3) begin
            read_selected = selected && !refused && shifter[7:1] == address && shifter[0];
            out_word = register_value(pointer);
          end
          if (selected && !refused && refuse_now()) begin
            refused = 1;
            refusals++;
            nack_base = writes;
            if (nack_count > 0) nack_count--;
          end
          if (selected && !refused && refuse_next != 0 && refuse_byte == byte_index) begin
            refused = 1;
            refusals++;
            if (refuse_next > 0) refuse_next--;
          end
          if (repeated && byte_index == 3) read_selected = read_selected && !refused;
          if (selected && !refused && (!repeated || read_selected)) drive_bit(1'b0);
        end
      end else begin
        // end of the acknowledge slot
        bit_index = 0;
        byte_index++;
        if (read_selected && byte_index == 4) begin
          sending = 1;
          drive_bit(out_word[15]);
        end else if (read_selected && byte_index == 5 && master_ack) begin
          sending = 1;
          drive_bit(out_word[7]);
        end else if (read_selected && byte_index == 5) begin
          refused_high = 1;
          drive_bit(1'b1);
        end else if (read_selected && byte_index > 5 && master_ack) begin
          read_error("the master acknowledged the low data byte");
          drive_bit(1'b1);
        end else begin
          drive_bit(1'b1);
        end
      end
      if (stretch_ns > 0.0 && bits_in_write == stretch_bit) fork
        begin
          scl_pull = 1;
          #(stretch_ns);
          scl_pull = 0;
        end
      join_none
      if (stretch_clock_ns > 0.0 && clocks == stretch_clock) begin
        stretches++;
        fork
          begin
            scl_pull = 1;
            #(stretch_clock_ns);
            scl_pull = 0;
          end
        join_none
      end
    end
  end

endmodule

// Fast-mode SCL limits at the pins, from each START to its STOP
module tb_scl_monitor #(
  parameter int  INDEX = 0,
  parameter real PERIOD_MIN = 2500.0,
  parameter real LOW_MIN = 1300.0,
  parameter real HIGH_MIN = 600.0
) (
  input wire scl,
  input wire sda,
  input wire clear                        // a clk_proc reset may cut a transfer anywhere
);

  // RECORD
  // The whole run counts transactions and violations. A test clears the rest for its own figures.
  int  transactions = 0;
  int  violations = 0;
  int  periods = 0, lows = 0, highs = 0;
  int  section_violations = 0;
  real min_period = 1.0e9, min_low = 1.0e9, min_high = 1.0e9;
  real max_low = 0.0;

  // TRANSACTION STATE
  bit  open = 0;
  real last_rise = -1.0, last_fall = -1.0;

  function automatic void violation(string text);
    violations++;
    section_violations++;
    if (section_violations <= 10) $display("%t SCL %0d: %s", $realtime, INDEX, text);
  endfunction

  function automatic void new_section();
    periods = 0;
    lows = 0;
    highs = 0;
    section_violations = 0;
    min_period = 1.0e9;
    min_low = 1.0e9;
    min_high = 1.0e9;
    max_low = 0.0;
  endfunction

  always @(posedge clear) begin
    open = 0;
    last_rise = -1.0;
    last_fall = -1.0;
  end

  // START, repeated START and STOP
  // A repeated START keeps the last rise, so the periods around it are checked too.
  always @(sda) if (scl === 1'b1 && !clear) begin
    if (sda === 1'b0 && !open) begin
      open = 1;
      transactions++;
      last_rise = -1.0;
      last_fall = -1.0;
    end else if (sda === 1'b1 && open) begin
      open = 0;
    end
  end

  always @(posedge scl) if (open && !clear) begin
    if (last_rise >= 0.0) begin
      periods++;
      if ($realtime - last_rise < min_period) min_period = $realtime - last_rise;
      if ($realtime - last_rise < PERIOD_MIN) violation($sformatf("period %.1f ns", $realtime - last_rise));
    end
    if (last_fall >= 0.0) begin
      lows++;
      if ($realtime - last_fall < min_low) min_low = $realtime - last_fall;
      if ($realtime - last_fall > max_low) max_low = $realtime - last_fall;
      if ($realtime - last_fall < LOW_MIN) violation($sformatf("low %.1f ns", $realtime - last_fall));
    end
    last_rise = $realtime;
  end

  always @(negedge scl) if (open && !clear) begin
    if (last_rise >= 0.0) begin
      highs++;
      if ($realtime - last_rise < min_high) min_high = $realtime - last_rise;
      if ($realtime - last_rise < HIGH_MIN) violation($sformatf("high %.1f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

endmodule

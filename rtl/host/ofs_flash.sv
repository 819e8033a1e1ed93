// Configuration-flash engine: page buffer, command sequencer and SPI master at clk / 4.
module ofs_flash #(
  parameter logic [7:0]  GOLDEN_SECTOR = 8'h40,         // first protected 64 KiB sector
  parameter int unsigned ERASE_LIMIT   = 400_000_000,   // poll time-out in clocks, 4 s
  parameter int unsigned PROGRAM_LIMIT = 1_000_000,     // 10 ms
  parameter int unsigned POLL_GAP      = 128,           // CS_N high between two polls, >= 1 us
  parameter int unsigned CS_GAP        = 16             // CS_N high after other transfers, >= 10
) (
  input  logic        clk,
  input  logic        rst,

  // Register bus
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_addr,
  input  logic [7:0]  bus_wdata,
  output logic [7:0]  bus_rdata,        // three cycles after bus_read, 0 outside 0x7000..0x71FF

  output logic        ev_done,
  output logic        ev_refused,

  // Flash pins, ahead of the I/O registers
  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam logic [7:0] CMD_READ_ID      = 8'h01;
  localparam logic [7:0] CMD_READ_STATUS  = 8'h02;
  localparam logic [7:0] CMD_WRITE_ENABLE = 8'h03;
  localparam logic [7:0] CMD_ERASE        = 8'h04;
  localparam logic [7:0] CMD_PROGRAM      = 8'h05;
  localparam logic [7:0] CMD_READ         = 8'h06;
  localparam logic [7:0] CMD_CRC          = 8'h07;

  localparam logic [7:0] OP_READ_ID  = 8'h9F;
  localparam logic [7:0] OP_STATUS   = 8'h05;
  localparam logic [7:0] OP_WREN     = 8'h06;
  localparam logic [7:0] OP_ERASE    = 8'hD8;
  localparam logic [7:0] OP_PROGRAM  = 8'h02;
  localparam logic [7:0] OP_READ     = 8'h03;

  localparam int unsigned TIMER_MAX = ERASE_LIMIT > PROGRAM_LIMIT ? ERASE_LIMIT : PROGRAM_LIMIT;
  localparam int TIMER_BITS = $clog2(TIMER_MAX + 1);

  // WRITE DECODE

  logic       wr_en;
  logic [8:0] wr_addr;
  logic [7:0] wr_data;

  // The enable keeps these flops apart from the register file's copies
  always_ff @(posedge clk) begin
    if (rst) wr_en <= 1'b0;
    else     wr_en <= bus_write && bus_addr[15:9] == 7'h38;
    if (bus_write && bus_addr[15:9] == 7'h38) begin
      wr_addr <= bus_addr[8:0];
      wr_data <= bus_wdata;
    end
  end

  logic       busy;
  logic [7:0] fl_cmd;                      // running command, 0 when idle
  logic [23:0] fl_addr, fl_count;
  logic [7:0] fl_len;
  logic       st_done, st_golden, st_refused_busy, st_timeout, st_bad_arg;

  logic wr_buf, wr_reg, wr_guarded, wr_cmd;
  logic code_known, page_cross, golden_hit;
  logic start, refuse_busy, refuse_cmd;

  always @(*) begin
    wr_buf      = wr_en && !wr_addr[8];
    wr_reg      = wr_en && wr_addr[8];
    wr_guarded  = wr_buf || (wr_reg && (wr_addr[7:0] == 8'h00 ||
                                        (wr_addr[7:0] >= 8'h02 && wr_addr[7:0] <= 8'h08)));
    wr_cmd      = wr_reg && wr_addr[7:0] == 8'h00 && !busy;
    code_known  = wr_data >= CMD_READ_ID && wr_data <= CMD_CRC;
    page_cross  = wr_data == CMD_PROGRAM && {1'b0, fl_addr[7:0]} + {1'b0, fl_len} > 9'd255;
    golden_hit  = (wr_data == CMD_ERASE || wr_data == CMD_PROGRAM) && fl_addr[23:16] >= GOLDEN_SECTOR;
    refuse_busy = wr_guarded && busy;
    refuse_cmd  = wr_cmd && (!code_known || page_cross || golden_hit);
    start       = wr_cmd && !refuse_cmd;
  end

  // The checked start is registered before the sequencer takes it. The next host byte is
  // at least eight SCK periods away, so nothing is lost in the clock between.
  logic       start_q;
  logic [7:0] start_code;

  always_ff @(posedge clk) begin
    if (rst) start_q <= 1'b0;
    else     start_q <= start;
    start_code <= wr_data;
  end

  // ARGUMENT REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      fl_addr  <= '0;
      fl_len   <= '0;
      fl_count <= '0;
    end else if (wr_reg && !busy) begin
      case (wr_addr[7:0])
        8'h02: fl_addr[7:0]    <= wr_data;
        8'h03: fl_addr[15:8]   <= wr_data;
        8'h04: fl_addr[23:16]  <= wr_data;
        8'h05: fl_len          <= wr_data;
        8'h06: fl_count[7:0]   <= wr_data;
        8'h07: fl_count[15:8]  <= wr_data;
        8'h08: fl_count[23:16] <= wr_data;
        default: ;
      endcase
    end
  end

  // PAGE BUFFER
  // The host writes only while the engine is idle and the engine only while it runs, so the
  // two share one write port. Each has its own read port.

  logic [7:0] page [256];
  logic [7:0] host_q, engine_q, engine_data;
  logic [7:0] engine_addr, engine_wdata;
  logic       engine_we;
  logic       page_we;
  logic [7:0] page_addr, page_wdata;

  always @(*) begin
    page_we    = engine_we || (wr_buf && !busy);
    page_addr  = busy ? engine_addr : wr_addr[7:0];
    page_wdata = busy ? engine_wdata : wr_data;
  end

  always_ff @(posedge clk) begin
    if (page_we) page[page_addr] <= page_wdata;
    host_q   <= page[bus_addr[7:0]];
    engine_q <= page[engine_addr];
  end

  // The block RAM output is slow, so it is registered before it reaches MOSI
  always_ff @(posedge clk) engine_data <= engine_q;

  // SEQUENCER

  typedef enum logic [2:0] {S_IDLE, S_LOAD, S_SHIFT, S_END, S_GAP} state_t;
  typedef enum logic [1:0] {P_WAIT, P_WREN, P_MAIN, P_POLL} step_t;
  typedef enum logic [1:0] {D_NONE, D_SR, D_ID, D_DATA} dest_t;

  state_t     state;
  step_t      step;
  logic       finish;                      // end the command after the gap
  logic [7:0] gap_count;
  logic [TIMER_BITS-1:0] timer;
  logic       timer_armed;                 // the time-out of the final poll is running

  // Transfer in progress
  logic [1:0]  phase;
  logic [2:0]  bit_count;
  logic [6:0]  tx_shift;                   // bits after the one on MOSI
  logic [6:0]  rx_shift;
  logic [23:0] addr_shift;
  logic [1:0]  header_left;
  logic [23:0] data_left;
  logic        in_data, data_out;
  dest_t       dest;
  logic        rx_valid;
  logic [7:0]  rx_byte;
  logic [7:0]  data_ptr;

  // Transfer set up by S_LOAD
  logic [7:0]  ld_op;
  logic [23:0] ld_addr;
  logic        ld_has_addr, ld_out;
  logic [23:0] ld_count;
  dest_t       ld_dest;

  always @(*) begin
    ld_op       = OP_STATUS;
    ld_addr     = fl_addr;
    ld_has_addr = 1'b0;
    ld_out      = 1'b0;
    ld_count    = 24'd1;
    ld_dest     = D_SR;
    case (step)
      P_WREN: begin
        ld_op    = OP_WREN;
        ld_count = '0;
        ld_dest  = D_NONE;
      end
      P_MAIN: begin
        case (fl_cmd)
          CMD_READ_ID: begin
            ld_op    = OP_READ_ID;
            ld_count = 24'd3;
            ld_dest  = D_ID;
          end
          CMD_WRITE_ENABLE: begin
            ld_op    = OP_WREN;
            ld_count = '0;
            ld_dest  = D_NONE;
          end
          CMD_ERASE: begin
            ld_op       = OP_ERASE;
            ld_addr     = {fl_addr[23:16], 16'h0000};
            ld_has_addr = 1'b1;
            ld_count    = '0;
            ld_dest     = D_NONE;
          end
          CMD_PROGRAM: begin
            ld_op       = OP_PROGRAM;
            ld_has_addr = 1'b1;
            ld_out      = 1'b1;
            ld_count    = 24'(fl_len) + 24'd1;
            ld_dest     = D_NONE;
          end
          CMD_READ: begin
            ld_op       = OP_READ;
            ld_has_addr = 1'b1;
            ld_count    = 24'(fl_len) + 24'd1;
            ld_dest     = D_DATA;
          end
          CMD_CRC: begin
            ld_op       = OP_READ;
            ld_has_addr = 1'b1;
            ld_count    = fl_count;
            ld_dest     = D_DATA;
          end
          CMD_READ_STATUS: ;
          default: ;
        endcase
      end
      default: ;                            // status polls
    endcase
  end

  logic writes_flash, ending;

  assign busy         = state != S_IDLE;
  assign writes_flash = fl_cmd == CMD_ERASE || fl_cmd == CMD_PROGRAM;
  assign ending       = state == S_GAP && gap_count == 8'd1 && finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      step        <= P_WAIT;
      finish      <= 1'b0;
      fl_cmd      <= '0;
      gap_count   <= '0;
      timer       <= '0;
      timer_armed <= 1'b0;
      flash_sck   <= 1'b0;
      flash_cs_n  <= 1'b1;
      flash_mosi  <= 1'b0;
      phase       <= '0;
      bit_count   <= '0;
      header_left <= '0;
      data_left   <= '0;
      in_data     <= 1'b0;
      data_out    <= 1'b0;
      dest        <= D_NONE;
      data_ptr    <= '0;
      rx_valid    <= 1'b0;
      ev_done     <= 1'b0;
    end else begin
      rx_valid <= 1'b0;
      ev_done  <= 1'b0;
      if (timer != '0) timer <= timer - 1'b1;

      case (state)
        S_IDLE: begin
          if (start_q) begin
            fl_cmd      <= start_code;
            step        <= P_WAIT;
            finish      <= 1'b0;
            timer       <= TIMER_BITS'(ERASE_LIMIT);
            timer_armed <= 1'b0;
            state       <= S_LOAD;
          end
        end

        S_LOAD: begin
          flash_cs_n  <= 1'b0;
          flash_mosi  <= ld_op[7];
          tx_shift    <= ld_op[6:0];
          addr_shift  <= ld_addr;
          header_left <= ld_has_addr ? 2'd3 : 2'd0;
          data_left   <= ld_count;
          data_out    <= ld_out;
          dest        <= ld_dest;
          in_data     <= 1'b0;
          data_ptr    <= '0;
          phase       <= '0;
          bit_count   <= '0;
          if (step == P_POLL && !timer_armed) begin
            timer       <= TIMER_BITS'(fl_cmd == CMD_ERASE ? ERASE_LIMIT : PROGRAM_LIMIT);
            timer_armed <= 1'b1;
          end
          state <= S_SHIFT;
        end

        // MISO is taken at the clock on which SCK falls, from the cycle before
        S_SHIFT: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1) flash_sck <= 1'b1;
          if (phase == 2'd3) begin
            flash_sck <= 1'b0;
            rx_shift  <= {rx_shift[5:0], flash_miso};
            bit_count <= bit_count + 3'd1;
            if (bit_count != 3'd7) begin
              flash_mosi <= tx_shift[6];
              tx_shift   <= {tx_shift[5:0], 1'b0};
            end else begin
              rx_valid <= in_data;
              rx_byte  <= {rx_shift, flash_miso};
              if (header_left != 2'd0) begin
                header_left <= header_left - 2'd1;
                tx_shift    <= addr_shift[22:16];
                flash_mosi  <= addr_shift[23];
                addr_shift  <= {addr_shift[15:0], 8'h00};
              end else if (data_left != '0) begin
                data_left  <= data_left - 24'd1;
                in_data    <= 1'b1;
                tx_shift   <= data_out ? engine_data[6:0] : 7'h00;
                flash_mosi <= data_out && engine_data[7];
                if (data_out) data_ptr <= data_ptr + 8'd1;
              end else begin
                flash_mosi <= 1'b0;
                state      <= S_END;
              end
            end
          end
        end

        // CS_N rises one clock after the last SCK fall
        S_END: begin
          flash_cs_n <= 1'b1;
          gap_count  <= 8'(CS_GAP);
          state      <= S_GAP;
          case (step)
            P_WAIT, P_POLL: begin
              if (rx_byte[0]) begin
                if (timer == '0) begin
                  finish <= 1'b1;
                end else begin
                  gap_count <= 8'(POLL_GAP);
                end
              end else if (step == P_POLL) begin
                finish <= 1'b1;
              end else if (writes_flash) begin
                step <= P_WREN;
              end else if (fl_cmd == CMD_CRC && fl_count == '0) begin
                finish <= 1'b1;
              end else begin
                step <= P_MAIN;
              end
            end
            P_WREN: step <= P_MAIN;
            default: begin
              if (writes_flash) step <= P_POLL;
              else              finish <= 1'b1;
            end
          endcase
        end

        default: begin                      // S_GAP
          gap_count <= gap_count - 8'd1;
          if (ending) begin
            state   <= S_IDLE;
            fl_cmd  <= '0;
            ev_done <= 1'b1;
          end else if (gap_count == 8'd1) begin
            state <= S_LOAD;
          end
        end
      endcase

      // Received data bytes
      if (rx_valid && dest == D_DATA && fl_cmd == CMD_READ)
        data_ptr <= data_ptr + 8'd1;
    end
  end

  assign engine_addr  = data_ptr;
  assign engine_we    = rx_valid && dest == D_DATA && fl_cmd == CMD_READ;
  assign engine_wdata = rx_byte;

  // RESULTS

  logic [31:0] crc, fl_crc;
  logic [7:0]  crc_byte;
  logic [3:0]  crc_bits;
  logic [23:0] fl_id;
  logic [7:0]  fl_sr;
  logic        crc_result;                 // the running command is a CRC

  always_ff @(posedge clk) begin
    if (rst) crc_result <= 1'b0;
    else if (start_q) crc_result <= start_code == CMD_CRC;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc      <= '1;
      crc_bits <= '0;
      fl_crc   <= '0;
      fl_id    <= '0;
      fl_sr    <= '0;
    end else begin
      if (start_q) crc <= '1;

      // Reflected CRC-32, one bit per clock, eight clocks per byte
      if (rx_valid && dest == D_DATA && fl_cmd == CMD_CRC) begin
        crc_byte <= rx_byte;
        crc_bits <= 4'd8;
      end else if (crc_bits != 4'd0) begin
        crc      <= {1'b0, crc[31:1]} ^ ((crc[0] ^ crc_byte[0]) ? 32'hEDB88320 : 32'h0);
        crc_byte <= {1'b0, crc_byte[7:1]};
        crc_bits <= crc_bits - 4'd1;
      end

      if (ending && crc_result) fl_crc <= ~crc;
      if (rx_valid && dest == D_ID) fl_id <= {rx_byte, fl_id[23:8]};
      if (rx_valid && dest == D_SR) fl_sr <= rx_byte;
    end
  end

  // STATUS AND EVENTS
  // DONE and FL_CRC are set in the clock in which BUSY clears, so no read sees an ended command
  // with both BUSY and DONE clear. FLASH_DONE follows a clock later.

  logic [5:1] clear;
  logic       timeout_now;

  assign timeout_now = state == S_END && (step == P_WAIT || step == P_POLL) && rx_byte[0] && timer == '0;

  assign clear = (wr_reg && wr_addr[7:0] == 8'h01) ? wr_data[5:1] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_done         <= 1'b0;
      st_golden       <= 1'b0;
      st_refused_busy <= 1'b0;
      st_timeout      <= 1'b0;
      st_bad_arg      <= 1'b0;
      ev_refused      <= 1'b0;
    end else begin
      st_done         <= (st_done & ~clear[1]) | ending;
      st_golden       <= (st_golden & ~clear[2]) | (wr_cmd && golden_hit);
      st_refused_busy <= (st_refused_busy & ~clear[3]) | refuse_busy;
      st_timeout      <= (st_timeout & ~clear[4]) | timeout_now;
      st_bad_arg      <= (st_bad_arg & ~clear[5]) | (wr_cmd && (!code_known || page_cross));
      ev_refused      <= refuse_busy || refuse_cmd;
    end
  end

  // READ PATH
  // The registers are reduced to one byte per group of eight before the group is chosen

  logic       rd_buf, rd_reg;
  logic [4:0] rd_offset;
  logic       q_buf, q_reg;
  logic [1:0] q_group;
  logic [7:0] q_ram;
  logic [2:0][7:0] reg_data, q_data;

  always @(*) begin
    case (rd_offset[2:0])
      3'd0:    reg_data[0] = fl_cmd;
      3'd1:    reg_data[0] = {2'd0, st_bad_arg, st_timeout, st_refused_busy, st_golden, st_done, busy};
      3'd2:    reg_data[0] = fl_addr[7:0];
      3'd3:    reg_data[0] = fl_addr[15:8];
      3'd4:    reg_data[0] = fl_addr[23:16];
      3'd5:    reg_data[0] = fl_len;
      3'd6:    reg_data[0] = fl_count[7:0];
      default: reg_data[0] = fl_count[15:8];
    endcase
    case (rd_offset[2:0])
      3'd0:    reg_data[1] = fl_count[23:16];
      3'd4:    reg_data[1] = fl_crc[7:0];
      3'd5:    reg_data[1] = fl_crc[15:8];
      3'd6:    reg_data[1] = fl_crc[23:16];
      3'd7:    reg_data[1] = fl_crc[31:24];
      default: reg_data[1] = 8'h00;
    endcase
    case (rd_offset[2:0])
      3'd0:    reg_data[2] = fl_id[7:0];
      3'd1:    reg_data[2] = fl_id[15:8];
      3'd2:    reg_data[2] = fl_id[23:16];
      3'd3:    reg_data[2] = fl_sr;
      3'd4:    reg_data[2] = GOLDEN_SECTOR;
      default: reg_data[2] = 8'h00;
    endcase
  end

  always_ff @(posedge clk) begin
    rd_buf    <= bus_read && bus_addr[15:9] == 7'h38 && !bus_addr[8];
    rd_reg    <= bus_read && bus_addr[15:9] == 7'h38 && bus_addr[8] && bus_addr[7:5] == 3'd0;
    if (bus_read && bus_addr[15:8] == 8'h71) rd_offset <= bus_addr[4:0];
    q_buf     <= rd_buf;
    q_reg     <= rd_reg && rd_offset[4:3] != 2'd3;
    q_group   <= rd_offset[4:3];
    q_ram     <= host_q;
    q_data    <= reg_data;
    if (q_buf)      bus_rdata <= q_ram;
    else if (q_reg) bus_rdata <= q_data[q_group];
    else            bus_rdata <= 8'h00;
  end

endmodule

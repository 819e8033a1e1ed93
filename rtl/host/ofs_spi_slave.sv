// SPI mode 0 slave with command, address and data framing into clk_proc.
module ofs_spi_slave (
  input  logic        spi_sck,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic        clk,
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */

  output logic        bus_write,
  output logic        bus_read,
  output logic        bus_read_first,   // first read of a read command
  output logic [15:0] bus_addr,
  output logic [7:0]  bus_wdata,
  input  logic        bus_rvalid,
  input  logic [7:0]  bus_rdata,
  output logic        bus_idle          // CS_N seen high in clk
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  // SCK DOMAIN

  // CS_N high clears the bit counter and shift registers directly. SCK idles
  // low in mode 0, so the asynchronous release never meets a clock edge. The
  // power-up values are those that configuration loads, so a simulation
  // starts where the device does.
  logic [2:0] bit_count;
  logic [6:0] rx_shift;
  logic       first_byte;
  logic [7:0] tx_shift;

  logic [7:0] rx_byte;
  logic       rx_first;
  logic       rx_toggle;
  logic [7:0] tx_next;

  initial begin
    bit_count  = '0;
    rx_shift   = '0;
    first_byte = 1'b1;
    tx_shift   = '0;
    spi_miso   = 1'b0;
  end

  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count  <= '0;
      rx_shift   <= '0;
      first_byte <= 1'b1;
      tx_shift   <= '0;
    end else begin
      bit_count <= bit_count + 3'd1;
      rx_shift  <= {rx_shift[5:0], spi_mosi};
      if (bit_count == 3'd7) begin
        first_byte <= 1'b0;
        tx_shift   <= tx_next;
      end
    end
  end

  // Transfer drop after a clk_proc reset
  // The reset sets drop at once, and it clears only on the first SCK edge after CS_N has been
  // high, so no byte of the transfer under way is handed over after the reset, at any SCK rate.
  // While drop is set the hand-over flops hold their value, so a reset released next to an SCK
  // edge cannot upset them.
  logic drop;

  initial drop = 1'b1;

  always_ff @(posedge spi_sck or posedge rst) begin
    if (rst)
      drop <= 1'b1;
    else if (first_byte && bit_count == 3'd0)
      drop <= 1'b0;
  end

  // Byte hand-over. These flops keep their value across CS_N so that the
  // clk side never sees a false toggle.
  always_ff @(posedge spi_sck or posedge rst) begin
    if (rst) begin
      rx_byte   <= '0;
      rx_first  <= 1'b0;
      rx_toggle <= 1'b0;
    end else if (!spi_cs_n && !drop && bit_count == 3'd7) begin
      rx_byte   <= {rx_shift, spi_mosi};
      rx_first  <= first_byte;
      rx_toggle <= ~rx_toggle;
    end
  end

  // MISO launch on the falling edge
  always_ff @(negedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) spi_miso <= 1'b0;
    else          spi_miso <= tx_shift[3'd7 - bit_count];
  end

  assign spi_miso_oe = ~spi_cs_n;

  // CLK DOMAIN

  logic [1:0] toggle_sync;
  logic       toggle_seen;
  logic [1:0] cs_sync;

  always_ff @(posedge clk) begin
    toggle_sync <= {toggle_sync[0], rx_toggle};
    cs_sync     <= {cs_sync[0], spi_cs_n};
  end

  // Track the synchronizer during reset instead of clearing, so a toggle
  // that is in flight when reset ends is not taken as a byte.
  logic byte_strobe;

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync[1];
  end

  assign byte_strobe = !rst && (toggle_sync[1] != toggle_seen);
  assign bus_idle    = cs_sync[1];

  // Framing
  typedef enum logic [1:0] {ST_COMMAND, ST_ADDR_HIGH, ST_ADDR_LOW, ST_DATA} state_t;
  state_t     state;
  logic [7:0] command;
  logic [15:0] address;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= ST_COMMAND;
      command        <= '0;
      address        <= '0;
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
      bus_read_first <= 1'b0;
      bus_addr       <= '0;
      bus_wdata      <= '0;
    end else begin
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
      bus_read_first <= 1'b0;

      if (byte_strobe) begin
        if (rx_first) begin
          command <= rx_byte;
          state   <= ST_ADDR_HIGH;
        end else begin
          case (state)
            ST_ADDR_HIGH: begin
              address[15:8] <= rx_byte;
              state         <= ST_ADDR_LOW;
            end
            ST_ADDR_LOW: begin
              address <= {address[15:8], rx_byte};
              state   <= ST_DATA;
              if (command == CMD_READ) begin
                bus_read       <= 1'b1;
                bus_read_first <= 1'b1;
                bus_addr       <= {address[15:8], rx_byte};
                address        <= {address[15:8], rx_byte} + 16'd1;
              end
            end
            ST_DATA: begin
              bus_addr <= address;
              address  <= address + 16'd1;
              if (command == CMD_WRITE) begin
                bus_write <= 1'b1;
                bus_wdata <= rx_byte;
              end else if (command == CMD_READ) begin
                bus_read <= 1'b1;
              end
            end
            default: ;
          endcase
        end
      end
    end
  end

  // Read data one byte ahead. tx_next is sampled on the SCK edge that ends a
  // byte; it changes only after that edge has been seen here, two bytes
  // before the one it belongs to, so it is stable around every sampling edge.
  // A read still in flight when CS_N rises is dropped, even if the next
  // transfer has already begun, so that a short CS_N high time cannot carry
  // stale data into it.
  logic accept_read;

  always_ff @(posedge clk) begin
    if (rst || bus_idle) begin
      tx_next     <= '0;
      accept_read <= 1'b0;
    end else if (byte_strobe && rx_first) begin
      tx_next     <= '0;
      accept_read <= 1'b1;
    end else if (bus_rvalid && accept_read) begin
      tx_next     <= bus_rdata;
    end
  end

endmodule

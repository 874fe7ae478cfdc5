// SPI mode 0 slave of the host register bus, sampled in the osc domain.
module kc_spi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bus_read,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata,
  output logic        bus_error
);

  localparam int HEADER_BITS = 16;
  localparam int DATA_START  = 24;       // header and turnaround bits before the read data
  localparam int WRITE_BITS  = 48;

  // PIN SYNCHRONIZERS
  // The pins are sampled through the reset, and the slave stays in reset for the two cycles
  // that a pin takes through the synchronizer. A chip select that falls after the last reset
  // cycle is then seen as a start, and one that fell before it is not, so a transaction under
  // way when the reset ends is ignored until the chip select next rises.
  logic sck, cs_n, mosi;
  logic sck_seen, cs_n_seen;
  logic [1:0] rst_hold;
  logic       held_rst;

  kc_sync #(.W(3)) pins (
    .clk, .rst(1'b0), .d({spi_sck, spi_cs_n, spi_mosi}), .q({sck, cs_n, mosi})
  );

  always_ff @(posedge clk) begin
    sck_seen  <= sck;
    cs_n_seen <= cs_n;
    rst_hold  <= {rst_hold[0], rst};
  end

  assign held_rst = rst || rst_hold != '0;

  logic start, stop, rise, fall;

  assign start = cs_n_seen && !cs_n;
  assign stop  = !cs_n_seen && cs_n;
  assign rise  = !sck_seen && sck;
  assign fall  = sck_seen && !sck;

  // BIT COUNT AND SHIFT IN
  logic        active;
  logic [5:0]  bits;                     // rising edges so far, saturates at 63
  logic [15:0] header;
  logic [31:0] data_in;
  logic        header_done;
  logic        reserved_set;

  assign header_done  = active && rise && bits == 6'(HEADER_BITS - 1);
  assign reserved_set = header[14:10] != '0;

  always_ff @(posedge clk) begin
    if (held_rst) begin
      active  <= 1'b0;
      bits    <= '0;
      header  <= '0;
      data_in <= '0;
    end else if (start) begin
      active <= 1'b1;
      bits   <= '0;
    end else if (stop) begin
      active <= 1'b0;
    end else if (active && rise) begin
      if (bits != '1) bits <= bits + 6'd1;
      if (bits < 6'(HEADER_BITS)) header  <= {header[14:0], mosi};
      else                        data_in <= {data_in[30:0], mosi};
    end
  end

  assign bus_wdata = data_in;

  // BUS STROBES
  // At the last header edge the header register still lacks its last bit, so the direction
  // is header[14], the reserved bits are header[13:9] and the address is {header[8:0], mosi}.
  logic header_ok;
  logic write_ok;

  assign header_ok = header[13:9] == '0;
  assign write_ok  = header[15] && !reserved_set && bits == 6'(WRITE_BITS);

  always_ff @(posedge clk) begin
    if (held_rst) begin
      bus_read  <= 1'b0;
      bus_write <= 1'b0;
      bus_error <= 1'b0;
      bus_addr  <= '0;
    end else begin
      bus_read  <= header_done && !header[14] && header_ok;
      bus_write <= active && stop && write_ok;
      bus_error <= active && stop && bits != '0
                   && (bits < 6'(HEADER_BITS) || reserved_set
                       || (header[15] && bits != 6'(WRITE_BITS)));
      if (header_done && header_ok) bus_addr <= {header[8:0], mosi};
    end
  end

  // READ DATA AND SHIFT OUT
  // Read data arrives within kc_pkg::REG_READ_CYCLES of the strobe, well before the falling
  // edge that presents its first bit. A late value is dropped and the read returns zeros.
  logic        waiting;
  logic [31:0] data_out;

  always_ff @(posedge clk) begin
    if (held_rst) begin
      waiting  <= 1'b0;
      data_out <= '0;
      spi_miso <= 1'b0;
    end else begin
      if (start) begin
        waiting  <= 1'b0;
        data_out <= '0;
        spi_miso <= 1'b0;
      end else if (stop) begin
        waiting  <= 1'b0;
        spi_miso <= 1'b0;
      end else begin
        if (bus_read) waiting <= 1'b1;
        else if (bus_rvalid) waiting <= 1'b0;

        if (waiting && bus_rvalid && bits < 6'(DATA_START)) data_out <= bus_rdata;

        if (active && fall && bits >= 6'(DATA_START)) begin
          spi_miso <= data_out[31];
          data_out <= {data_out[30:0], 1'b0};
        end
      end
    end
  end

endmodule

// SPI slave in mode 0 that hands each register transfer to the core through a toggle.
module spi_slave (
  input  logic        sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        arm,
  output logic        xfer_toggle,
  output logic        xfer_write,
  output logic [6:0]  xfer_addr,
  output logic [15:0] xfer_wdata,
  input  logic [15:0] read_data
);

  logic        shift_rst_n;
  logic [5:0]  bit_count;       // rising edges of the frame, stops at 32
  logic [22:0] shift_register;  // frame bits, later the read data
  logic        read_frame;
  logic        read_start;
  logic        write_done;
  logic        read_load;
  logic        read_phase;

  // SHIFT RESET
  // The shift logic is held idle outside a frame and until the core has seen cs_n high
  // after a chip reset, so the rest of a frame cut by rst_n is ignored.
  assign shift_rst_n = test_mode ? rst_n : (rst_n & ~cs_n & arm);

  // FRAME DECODE
  // By the 24th edge of a read frame, bit 22 holds read data, so the write decode excludes reads.
  assign read_start = (bit_count == 6'd7) & ~shift_register[6];
  assign write_done = (bit_count == 6'd23) & shift_register[22] & ~read_frame;
  assign read_load = read_frame & (bit_count == 6'd15);
  assign read_phase = read_frame & (bit_count[5:4] == 2'b01);

  // SHIFT LOGIC
  always_ff @(posedge sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      shift_register <= '0;
      read_frame <= 1'b0;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_register <= {shift_register[21:0], mosi};
      if (read_load) begin
        shift_register[15:0] <= read_data;
      end
      if (read_start) begin
        read_frame <= 1'b1;
      end
    end
  end

  // TRANSFER REGISTER
  // Reset by rst_n alone: cs_n may rise a few ns after the last edge and must not clear it.
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      xfer_toggle <= 1'b0;
      xfer_write <= 1'b0;
      xfer_addr <= '0;
      xfer_wdata <= '0;
    end else begin
      if (read_start || write_done) begin
        xfer_toggle <= ~xfer_toggle;
        xfer_write <= write_done;
        xfer_addr <= write_done ? shift_register[21:15] : {shift_register[5:0], mosi};
      end
      if (write_done) begin
        xfer_wdata <= {shift_register[14:0], mosi};
      end
    end
  end

  // READ DATA OUT
  always_ff @(negedge sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= read_phase & shift_register[15];
    end
  end

endmodule

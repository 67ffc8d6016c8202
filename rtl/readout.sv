// Host port readout: sends one record per finished line group from its bank of the line memories.
module readout
  import stanwood_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  reserve_valid,
  input  logic                                  reserve_bank,
  input  logic [15:0]                           header_line,
  input  logic [PIXELS_W-1:0]                   header_pixels,
  input  logic [31:0]                           header_period,
  input  logic [13:0]                           header_offset,
  input  logic                                  header_lock,
  input  logic [DETECTORS-1:0]                  bank_done,
  output logic                                  busy,
  output logic                                  read_valid,
  output logic                                  read_bank,
  output logic [PIXEL_W-1:0]                    read_addr,
  input  logic [DETECTORS-1:0][LINE_WORD_W-1:0] read_word,
  output logic [7:0]                            host_data,
  output logic                                  host_valid
);

  // The header and every pixel are twelve bytes, so one item register and one byte counter serve both.
  localparam int ITEM_BYTES = HEADER_BYTES;
  localparam int ITEM_W     = 8 * ITEM_BYTES;
  localparam int READ_BYTE  = ITEM_BYTES - 1 - READOUT_LATENCY;  // byte index at which the next pixel is read

  logic [ITEM_W-1:0]          header;
  logic [ITEM_W-1:0]          pixel;
  logic [ITEM_W-1:0]          item;
  logic                       item_clk;
  logic                       waiting;
  logic                       sending;
  logic                       start;
  logic                       item_end;
  logic [DETECTORS-1:0]       done;
  logic [DETECTORS-1:0]       done_seen;
  logic [3:0]                 byte_index;
  logic [PIXELS_W-1:0]        reads_left;
  logic [READOUT_LATENCY-1:0] read_delay;
  logic                       capture;

  // RECORD CONTROL
  // The record starts once every detector has written its last pixel after the reserve.
  assign waiting   = busy & ~sending & ~host_valid;
  assign done_seen = done | bank_done;
  assign start     = waiting & (&done_seen);
  assign item_end  = byte_index == 4'(ITEM_BYTES - 1);
  assign capture   = read_delay[READOUT_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sending <= 1'b0;
      done <= '0;
      byte_index <= '0;
    end else begin
      if (reserve_valid) begin
        busy <= 1'b1;
      end else if (host_valid & ~sending) begin
        busy <= 1'b0;
      end

      if (reserve_valid) begin
        done <= bank_done;
      end else if (waiting) begin
        done <= done_seen;
      end

      if (start) begin
        sending <= 1'b1;
      end else if (sending & item_end & ~capture) begin
        sending <= 1'b0;
      end

      if (sending) begin
        byte_index <= item_end ? 4'd0 : byte_index + 4'd1;
      end
    end
  end

  // A reserve only comes while the readout is idle, because the banks swap only then.
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve_valid && busy));

  // PIXEL READS
  // Pixel k+1 is read while pixel k is sent, so that its words are captured as the last byte of
  // pixel k is loaded into the output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_addr <= '0;
      reads_left <= '0;
      read_delay <= '0;
    end else begin
      read_valid <= sending & (byte_index == 4'(READ_BYTE - 1)) & (reads_left != '0);
      read_delay <= {read_delay[READOUT_LATENCY-2:0], read_valid};

      if (reserve_valid) begin
        read_bank <= reserve_bank;
        read_addr <= '0;
        reads_left <= header_pixels;
      end else if (read_valid) begin
        read_addr <= read_addr + 1'b1;
        reads_left <= reads_left - 1'b1;
      end
    end
  end

  // ITEM REGISTER
  assign header = {HEADER_MARKER, 7'd0, header_lock, header_line, 16'(header_pixels), header_period,
                   2'd0, header_offset};

  always_comb begin
    for (int detector = 0; detector < DETECTORS; detector++) begin
      pixel[ITEM_W-1 - LINE_WORD_W*detector -: LINE_WORD_W] = read_word[detector];
    end
  end

  clock_gate u_gate_item (
    .clk         (clk),
    .enable      (reserve_valid | capture),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item <= '0;
    end else begin
      item <= reserve_valid ? header : pixel;
    end
  end

  // HOST PORT
  logic [7:0] item_byte;

  always_comb begin
    item_byte = 8'd0;
    for (int index = 0; index < ITEM_BYTES; index++) begin
      if (byte_index == 4'(index)) begin
        item_byte = item[ITEM_W-1 - 8*index -: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data <= 8'd0;
      host_valid <= 1'b0;
    end else begin
      host_data <= sending ? item_byte : 8'd0;
      host_valid <= sending;
    end
  end

endmodule

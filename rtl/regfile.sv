// Register file behind the SPI port: configuration, status, interrupt and coefficient access.
module regfile
  import stanwood_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  spi_cs_n,
  output logic                                  spi_arm,
  input  logic                                  xfer_toggle,
  input  logic                                  xfer_write,
  input  logic [6:0]                            xfer_addr,
  input  logic [15:0]                           xfer_wdata,
  output logic [15:0]                           read_data,
  output logic                                  run,
  output logic                                  acq_reset,
  output logic [3:0][7:0]                       baseline_value,
  output logic [3:0]                            track_enable,
  output logic [3:0][7:0]                       track_level,
  output logic [8:0]                            cross_level,
  output logic [31:0]                           period_init,
  output logic [7:0]                            kp,
  output logic [7:0]                            ki,
  output logic [7:0]                            lock_window,
  output logic [7:0]                            lock_count,
  output logic [DETECTORS-1:0][9:0]             det_delay,
  output logic [DETECTORS-1:0][2:0][15:0]       threshold,
  output logic [PIXELS_W-1:0]                   pixels_cfg,
  output logic [15:0]                           dwell_cfg,
  output logic [15:0]                           turnaround_cfg,
  output logic [4:0]                            repeats_cfg,
  input  logic [PIXELS_W-1:0]                   pixels_active,
  input  logic [15:0]                           dwell_active,
  input  logic [15:0]                           turnaround_active,
  input  logic [4:0]                            repeats_active,
  output logic [2:0][15:0]                      dt_knee,
  output logic [3:0][7:0]                       dt_slope,
  output logic [2:0][15:0]                      dt_offset,
  output logic [DETECTORS-1:0]                  coef_req,
  output logic                                  coef_write,
  output logic [5:0]                            coef_addr,
  output logic [COEF_WORD_W-1:0]                coef_wdata,
  input  logic [DETECTORS-1:0]                  coef_ack,
  input  logic [DETECTORS-1:0][COEF_WORD_W-1:0] coef_rdata,
  input  logic                                  lock,
  input  logic [31:0]                           period_word,
  input  logic [9:0]                            phase_error,
  input  logic                                  overrun_pulse,
  input  logic                                  line_early_pulse,
  input  logic                                  queue_overflow_pulse,
  input  logic                                  readout_busy,
  input  logic                                  acq_bank,
  input  logic [15:0]                           line_number,
  output logic                                  irq,
  // memory test
  output logic                                  reg_write,
  input  logic                                  mbist_busy,
  input  logic [15:0]                           mbist_read
);

  // CONFIGURATION TABLE
  // Plain configuration registers, written only from SPI. Bits outside the mask are not stored.
  localparam int CONFIG_COUNT    = 41;
  localparam int CFG_BASELINE    = 0;
  localparam int CFG_TRACK_LEVEL = 4;
  localparam int CFG_CROSS_LEVEL = 8;
  localparam int CFG_PERIOD_INIT = 9;
  localparam int CFG_KP          = 11;
  localparam int CFG_KI          = 12;
  localparam int CFG_LOCK_WINDOW = 13;
  localparam int CFG_LOCK_COUNT  = 14;
  localparam int CFG_DELAY       = 15;
  localparam int CFG_THRESHOLD   = 18;
  localparam int CFG_PIXELS      = 27;
  localparam int CFG_DWELL       = 28;
  localparam int CFG_TURNAROUND  = 29;
  localparam int CFG_REPEATS     = 30;
  localparam int CFG_DT_KNEE     = 31;
  localparam int CFG_DT_SLOPE    = 34;
  localparam int CFG_DT_OFFSET   = 38;

  localparam logic [6:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    7'h04, 7'h05, 7'h06, 7'h07,                             // BASELINE0 to 3
    7'h08, 7'h09, 7'h0A, 7'h0B,                             // TRACK_LEVEL0 to 3
    7'h0C,                                                  // CROSS_LEVEL
    7'h10, 7'h11,                                           // PERIOD_INIT_LO, _HI
    7'h12, 7'h13, 7'h14, 7'h15,                             // KP, KI, LOCK_WINDOW, LOCK_COUNT
    7'h19, 7'h1A, 7'h1B,                                    // DELAY1 to 3
    7'h28, 7'h29, 7'h2A, 7'h2B, 7'h2C, 7'h2D, 7'h2E, 7'h2F, 7'h30,  // THRESHOLD
    7'h38, 7'h39, 7'h3A, 7'h3B,                             // PIXELS, DWELL, TURNAROUND, REPEATS
    7'h40, 7'h41, 7'h42,                                    // DT_KNEE1 to 3
    7'h43, 7'h44, 7'h45, 7'h46,                             // DT_SLOPE0 to 3
    7'h47, 7'h48, 7'h49                                     // DT_OFFSET1 to 3
  };

  localparam logic [15:0] CONFIG_MASK [CONFIG_COUNT] = '{
    16'h01FF, 16'h01FF, 16'h01FF, 16'h01FF,
    16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF,
    16'h01FF,
    16'hFFFF, 16'hFFFF,
    16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF,
    16'h03FF, 16'h03FF, 16'h03FF,
    16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
    16'((1 << PIXELS_W) - 1), 16'hFFFF, 16'hFFFF, 16'h001F,
    16'hFFFF, 16'hFFFF, 16'hFFFF,
    16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF,
    16'hFFFF, 16'hFFFF, 16'hFFFF
  };

  localparam logic [15:0] CONFIG_RESET [CONFIG_COUNT] = '{
    16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0040,
    16'h0000, 16'h0400,
    16'h0040, 16'h0010, 16'h0010, 16'h0008,
    16'h0000, 16'h0000, 16'h0000,
    16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF,
    16'(MAX_PIXELS), 16'h0010, 16'h0000, 16'h0001,
    16'hFFFF, 16'hFFFF, 16'hFFFF,
    16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000
  };

  logic [15:0] config_value [CONFIG_COUNT];

  // SPI HANDOVER
  logic toggle_sync;
  logic toggle_seen;
  logic xfer_strobe;
  logic write_strobe;
  logic read_strobe;
  logic cs_high;

  sync_bit #(.RESET_VALUE(1'b0)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_toggle),
    .q     (toggle_sync)
  );

  // Reset as low, so a cs_n already high counts only once it has passed both flops.
  sync_bit #(.RESET_VALUE(1'b0)) u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      spi_arm <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      if (cs_high) begin
        spi_arm <= 1'b1;
      end
    end
  end

  // The transfer fields changed with the toggle and have been stable since, so they are
  // used here without further synchronization.
  assign xfer_strobe = toggle_sync ^ toggle_seen;
  assign write_strobe = xfer_strobe & xfer_write;
  assign read_strobe = xfer_strobe & ~xfer_write;

  // CONFIGURATION REGISTERS
  for (genvar index = 0; index < CONFIG_COUNT; index++) begin : gen_config
    logic        write_enable;
    logic        gated_clk;
    logic [15:0] stored;

    assign write_enable = write_strobe & (xfer_addr == CONFIG_ADDRESS[index]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= CONFIG_RESET[index];
      end else begin
        stored <= xfer_wdata & CONFIG_MASK[index];
      end
    end

    assign config_value[index] = stored;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel_config
    assign baseline_value[channel] = config_value[CFG_BASELINE + channel][7:0];
    assign track_enable[channel] = config_value[CFG_BASELINE + channel][8];
    assign track_level[channel] = config_value[CFG_TRACK_LEVEL + channel][7:0];
  end

  assign cross_level = config_value[CFG_CROSS_LEVEL][8:0];
  assign period_init = {config_value[CFG_PERIOD_INIT + 1], config_value[CFG_PERIOD_INIT]};
  assign kp = config_value[CFG_KP][7:0];
  assign ki = config_value[CFG_KI][7:0];
  assign lock_window = config_value[CFG_LOCK_WINDOW][7:0];
  assign lock_count = config_value[CFG_LOCK_COUNT][7:0];

  for (genvar detector = 0; detector < DETECTORS; detector++) begin : gen_detector_config
    assign det_delay[detector] = config_value[CFG_DELAY + detector][9:0];
    for (genvar level = 0; level < 3; level++) begin : gen_threshold
      assign threshold[detector][level] = config_value[CFG_THRESHOLD + 3 * detector + level];
    end
  end

  assign pixels_cfg = config_value[CFG_PIXELS][PIXELS_W-1:0];
  assign dwell_cfg = config_value[CFG_DWELL];
  assign turnaround_cfg = config_value[CFG_TURNAROUND];
  assign repeats_cfg = config_value[CFG_REPEATS][4:0];

  for (genvar knee = 0; knee < 3; knee++) begin : gen_knee_config
    assign dt_knee[knee] = config_value[CFG_DT_KNEE + knee];
    assign dt_offset[knee] = config_value[CFG_DT_OFFSET + knee];
  end

  for (genvar segment = 0; segment < 4; segment++) begin : gen_slope_config
    assign dt_slope[segment] = config_value[CFG_DT_SLOPE + segment][7:0];
  end

  // CONTROL, STATUS AND INTERRUPT
  logic [3:1] sticky;       // QUEUE_OVERFLOW, LINE_EARLY, OVERRUN
  logic [3:1] sticky_next;
  logic [3:1] irq_enable;
  logic [3:1] irq_enable_next;
  logic       control_write;
  logic       status_write;
  logic       irq_enable_write;

  // During a memory test, CONTROL and COEF_CMD writes are ignored (the memory test flags them).
  assign control_write = write_strobe & (xfer_addr == REG_CONTROL) & ~mbist_busy;
  assign status_write = write_strobe & (xfer_addr == REG_STATUS);
  assign irq_enable_write = write_strobe & (xfer_addr == REG_IRQ_ENABLE);

  // A set in the same cycle as a clear leaves the bit set.
  assign sticky_next = (sticky & ~({3{status_write}} & xfer_wdata[3:1]))
                     | {queue_overflow_pulse, line_early_pulse, overrun_pulse};
  assign irq_enable_next = irq_enable_write ? xfer_wdata[3:1] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      acq_reset <= 1'b0;
      sticky <= '0;
      irq_enable <= 3'b111;
      irq <= 1'b0;
    end else begin
      if (control_write) begin
        run <= xfer_wdata[0];
        acq_reset <= xfer_wdata[1];
      end
      sticky <= sticky_next;
      irq_enable <= irq_enable_next;
      irq <= |(sticky_next & irq_enable_next);
    end
  end

  // COEFFICIENT PORT
  logic [5:0]                     coef_phase;
  logic [1:0]                     coef_detector;  // 3 selects none
  logic [3:0][15:0]               coef_data;
  logic                           coef_busy;
  logic                           coef_start;
  logic                           coef_read_done;
  logic [COEF_WORD_W-1:0]         coef_read_word;
  logic                           coef_address_enable;
  logic                           coef_address_clk;

  assign coef_busy = |coef_req;
  assign coef_addr = coef_phase;
  assign coef_wdata = coef_data;

  assign coef_start = write_strobe & (xfer_addr == REG_COEF_CMD) & ~coef_busy & ~mbist_busy
                    & (xfer_wdata[0] | xfer_wdata[1]) & (coef_detector != 2'd3);

  // Only the requested detector acknowledges.
  always_comb begin
    coef_read_word = '0;
    for (int detector = 0; detector < DETECTORS; detector++) begin
      coef_read_word = coef_read_word | (coef_rdata[detector] & {COEF_WORD_W{coef_ack[detector]}});
    end
  end

  assign coef_read_done = (|coef_ack) & ~coef_write;

  // A write command wins over a read command written in the same transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= '0;
      coef_write <= 1'b0;
    end else begin
      if (coef_start) begin
        for (int detector = 0; detector < DETECTORS; detector++) begin
          coef_req[detector] <= (coef_detector == detector[1:0]);
        end
        coef_write <= xfer_wdata[0];
      end else begin
        coef_req <= coef_req & ~coef_ack;
      end
    end
  end

  // Address and data are held while a request is pending, so host writes are ignored then.
  assign coef_address_enable = write_strobe & (xfer_addr == REG_COEF_ADDR) & ~coef_busy;

  clock_gate u_coef_address_gate (
    .clk         (clk),
    .enable      (coef_address_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_address_clk)
  );

  always_ff @(posedge coef_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_phase <= '0;
      coef_detector <= '0;
    end else begin
      coef_phase <= xfer_wdata[5:0];
      coef_detector <= xfer_wdata[9:8];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : gen_coef_data
    logic        host_write;
    logic        data_enable;
    logic        data_clk;
    logic [15:0] stored;

    assign host_write = write_strobe & (xfer_addr == REG_COEF_DATA0 + 7'(word)) & ~coef_busy;
    assign data_enable = host_write | coef_read_done;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= coef_read_done ? coef_read_word[16 * word +: 16] : xfer_wdata;
      end
    end

    assign coef_data[word] = stored;
  end

  // READBACK
  logic [15:0] config_read;
  logic [15:0] fixed_read;
  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    config_read = '0;
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      config_read = config_read | (config_value[index] & {16{xfer_addr == CONFIG_ADDRESS[index]}});
    end
  end

  always_comb begin
    unique case (xfer_addr)
      REG_ID:                fixed_read = CHIP_ID;
      REG_CONTROL:           fixed_read = {14'd0, acq_reset, run};
      REG_STATUS:            fixed_read = {10'd0, acq_bank, readout_busy, sticky, lock};
      REG_IRQ_ENABLE:        fixed_read = {12'd0, irq_enable, 1'b0};
      REG_PERIOD_LO:         fixed_read = period_word[15:0];
      REG_PERIOD_HI:         fixed_read = period_word[31:16];
      REG_PHASE_ERROR:       fixed_read = {{6{phase_error[9]}}, phase_error};
      REG_COEF_ADDR:         fixed_read = {6'd0, coef_detector, 2'd0, coef_phase};
      REG_COEF_DATA0:        fixed_read = coef_data[0];
      REG_COEF_DATA0 + 7'd1: fixed_read = coef_data[1];
      REG_COEF_DATA0 + 7'd2: fixed_read = coef_data[2];
      REG_COEF_DATA0 + 7'd3: fixed_read = coef_data[3];
      REG_COEF_CMD:          fixed_read = {coef_busy, 15'd0};
      REG_PIXELS_ACTIVE:     fixed_read = 16'(pixels_active);
      REG_PIXELS_ACTIVE + 7'd1: fixed_read = dwell_active;
      REG_PIXELS_ACTIVE + 7'd2: fixed_read = turnaround_active;
      REG_PIXELS_ACTIVE + 7'd3: fixed_read = {11'd0, repeats_active};
      REG_LINE_NUMBER:       fixed_read = line_number;
      default:               fixed_read = '0;
    endcase
  end

  assign read_value = config_read | fixed_read | mbist_read;
  assign reg_write  = write_strobe;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Held until the next read, the SPI side takes it eight SCK periods later.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule

// Core of the digitizer: front end, phase-locked timing, detector channels, line memories and control.
module stanwood_core
  import stanwood_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [7:0] adc_d0,
  input  logic [7:0] adc_d1,
  input  logic [7:0] adc_d2,
  input  logic [7:0] adc_d3,
  output logic [7:0] host_data,
  output logic       host_valid,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       line_sync,
  input  logic       frame_sync,
  output logic       status_lock,
  output logic       status_irq
);

  // RESETS AND CLOCKS
  logic core_rst_n;      // register file and control, released by core_clk
  logic acq_rst_n;       // acquisition datapath
  logic acq_reset;       // CONTROL.ACQ_RESET
  logic acq_rst_request_n;
  logic spi_clk;

  reset_sync u_reset_core (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  assign acq_rst_request_n = core_rst_n & ~acq_reset;

  reset_sync u_reset_acq (
    .clk        (clk),
    .rst_n_in   (acq_rst_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (acq_rst_n)
  );

  // In test mode the SPI domain runs on the core clock, so one scan clock reaches every flop.
  clock_mux u_spi_clock_mux (
    .clk0   (spi_sck),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

  // CONFIGURATION
  logic                          run;
  logic [3:0][7:0]               baseline_value;
  logic [3:0]                    track_enable;
  logic [3:0][7:0]               track_level;
  logic [8:0]                    cross_level;
  logic [31:0]                   period_init;
  logic [7:0]                    kp;
  logic [7:0]                    ki;
  logic [7:0]                    lock_window;
  logic [7:0]                    lock_count;
  logic [DETECTORS-1:0][9:0]     det_delay;
  logic [DETECTORS-1:0][2:0][15:0] threshold;
  logic [PIXELS_W-1:0]           pixels_cfg;
  logic [15:0]                   dwell_cfg;
  logic [15:0]                   turnaround_cfg;
  logic [4:0]                    repeats_cfg;
  logic [PIXELS_W-1:0]           pixels_active;
  logic [15:0]                   dwell_active;
  logic [15:0]                   turnaround_active;
  logic [4:0]                    repeats_active;
  logic [2:0][15:0]              dt_knee;
  logic [3:0][7:0]               dt_slope;
  logic [2:0][15:0]              dt_offset;

  // COEFFICIENT PORT
  logic [DETECTORS-1:0]          coef_req;
  logic                          coef_write;
  logic [5:0]                    coef_addr;
  logic [COEF_WORD_W-1:0]        coef_wdata;
  logic [DETECTORS-1:0]          coef_ack;
  logic [DETECTORS-1:0][COEF_WORD_W-1:0] coef_rdata;

  // SPI TRANSFER
  logic        spi_arm;
  logic        xfer_toggle;
  logic        xfer_write;
  logic [6:0]  xfer_addr;
  logic [15:0] xfer_wdata;
  logic [15:0] read_data;

  // STATUS
  logic        lock;
  logic [31:0] prediction;
  logic [31:0] period_word;
  logic [9:0]  phase_error;
  logic        overrun_pulse;
  logic        line_early_pulse;
  logic        queue_overflow_pulse;
  logic        strobe_overflow;
  logic        close_overflow;
  logic        readout_busy;
  logic        acq_bank;
  logic [15:0] line_number;

  // SAMPLES AND TIMING
  logic [3:0][SAMPLE_W-1:0]      sample;
  logic [7:0]                    sample_index;
  logic                          crossing_valid;
  logic [TIME_W-1:0]             crossing_time;
  logic                          event_valid;
  logic [TIME_W-1:0]             event_time;
  logic [TAG_W-1:0]              tag_now;
  logic [DETECTORS-1:0]          strobe_valid;
  logic [DETECTORS-1:0][PHASE_W-1:0] strobe_phase;
  logic [DETECTORS-1:0][TAG_W-1:0]   strobe_tag;
  logic [DETECTORS-1:0]          strobe_push;

  // DETECTOR CHANNELS
  logic [DETECTORS-1:0]          result_valid;
  logic [DETECTORS-1:0][FILTER_W-1:0] result_value;
  logic [DETECTORS-1:0][TAG_W-1:0]    result_tag;
  logic [DETECTORS-1:0]          class_valid;
  logic [DETECTORS-1:0][1:0]     class_value;
  logic [DETECTORS-1:0][TAG_W-1:0]    class_tag;

  // PIXEL CLOSE EVENTS
  logic [DETECTORS-1:0]          close_valid;
  logic [DETECTORS-1:0][PIXEL_W-1:0] close_pixel;
  logic [DETECTORS-1:0]          close_bank;
  logic [DETECTORS-1:0]          close_first;
  logic [DETECTORS-1:0]          close_discard;
  logic [DETECTORS-1:0]          close_last;
  logic [DETECTORS-1:0]          close_set;
  logic [DETECTORS-1:0]          close_empty;
  logic [DETECTORS-1:0][1:0]     close_held;
  logic [DETECTORS-1:0]          bank_done;

  // READOUT
  logic        reserve_valid;
  logic        reserve_bank;
  logic [15:0] header_line;
  logic [PIXELS_W-1:0] header_pixels;
  logic [31:0] header_period;
  logic [13:0] header_offset;
  logic        header_lock;
  logic        read_valid;
  logic        read_bank;
  logic [PIXEL_W-1:0] read_addr;
  logic [DETECTORS-1:0][LINE_WORD_W-1:0] read_word;

  // MEMORY TEST
  logic                          reg_write;
  logic                          mbist_busy;
  logic [15:0]                   mbist_read;
  logic                          bist_en;
  logic                          bist_hold;
  logic                          line_bist_men;
  logic                          line_bist_wen;
  logic                          line_bist_ren;
  logic [LINE_ADDR_W-1:0]        line_bist_addr;
  logic                          line_bist_din_even;
  logic                          line_bist_din_odd;
  logic                          line_bist_mask_lower;
  logic                          line_bist_mask_upper;
  logic                          line_bist_load;
  logic                          coef_bist_men;
  logic                          coef_bist_wen;
  logic                          coef_bist_ren;
  logic [PHASE_W-1:0]            coef_bist_addr;
  logic                          coef_bist_din_even;
  logic                          coef_bist_din_odd;
  logic                          coef_bist_load;
  logic [DETECTORS-1:0][1:0][LINE_MACRO_W-1:0] line_bist_word;

  // SPI AND REGISTERS
  spi_slave u_spi_slave (
    .sck         (spi_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .cs_n        (spi_cs_n),
    .mosi        (spi_mosi),
    .miso        (spi_miso),
    .arm         (spi_arm),
    .xfer_toggle (xfer_toggle),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .read_data   (read_data)
  );

  regfile u_regfile (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .spi_cs_n             (spi_cs_n),
    .spi_arm              (spi_arm),
    .xfer_toggle          (xfer_toggle),
    .xfer_write           (xfer_write),
    .xfer_addr            (xfer_addr),
    .xfer_wdata           (xfer_wdata),
    .read_data            (read_data),
    .run                  (run),
    .acq_reset            (acq_reset),
    .baseline_value       (baseline_value),
    .track_enable         (track_enable),
    .track_level          (track_level),
    .cross_level          (cross_level),
    .period_init          (period_init),
    .kp                   (kp),
    .ki                   (ki),
    .lock_window          (lock_window),
    .lock_count           (lock_count),
    .det_delay            (det_delay),
    .threshold            (threshold),
    .pixels_cfg           (pixels_cfg),
    .dwell_cfg            (dwell_cfg),
    .turnaround_cfg       (turnaround_cfg),
    .repeats_cfg          (repeats_cfg),
    .pixels_active        (pixels_active),
    .dwell_active         (dwell_active),
    .turnaround_active    (turnaround_active),
    .repeats_active       (repeats_active),
    .dt_knee              (dt_knee),
    .dt_slope             (dt_slope),
    .dt_offset            (dt_offset),
    .coef_req             (coef_req),
    .coef_write           (coef_write),
    .coef_addr            (coef_addr),
    .coef_wdata           (coef_wdata),
    .coef_ack             (coef_ack),
    .coef_rdata           (coef_rdata),
    .lock                 (lock),
    .period_word          (period_word),
    .phase_error          (phase_error),
    .overrun_pulse        (overrun_pulse),
    .line_early_pulse     (line_early_pulse),
    .queue_overflow_pulse (queue_overflow_pulse),
    .readout_busy         (readout_busy),
    .acq_bank             (acq_bank),
    .line_number          (line_number),
    .irq                  (status_irq),
    .reg_write            (reg_write),
    .mbist_busy           (mbist_busy),
    .mbist_read           (mbist_read)
  );

  // MEMORY TEST
  // Macros 0 to 5 are the line memories (detector d, bank b as 2 * (d - 1) + b), 6 to 8 the
  // coefficient memories.
  mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_addr        (xfer_addr),
    .reg_wdata       (xfer_wdata),
    .reg_rdata       (mbist_read),
    .run             (run),
    .acq_reset       (acq_reset),
    .readout_busy    (readout_busy),
    .coef_busy       (|coef_req),
    .busy            (mbist_busy),
    .bist_en         (bist_en),
    .func_hold       (bist_hold),
    .line_men        (line_bist_men),
    .line_wen        (line_bist_wen),
    .line_ren        (line_bist_ren),
    .line_addr       (line_bist_addr),
    .line_din_even   (line_bist_din_even),
    .line_din_odd    (line_bist_din_odd),
    .line_mask_lower (line_bist_mask_lower),
    .line_mask_upper (line_bist_mask_upper),
    .line_load       (line_bist_load),
    .coef_men        (coef_bist_men),
    .coef_wen        (coef_bist_wen),
    .coef_ren        (coef_bist_ren),
    .coef_addr       (coef_bist_addr),
    .coef_din_even   (coef_bist_din_even),
    .coef_din_odd    (coef_bist_din_odd),
    .coef_load       (coef_bist_load),
    .line_word       (line_bist_word),
    .coef_word       (coef_rdata)
  );

  // STATUS PIN
  // The lock pin comes from a register on the core clock, reset with the datapath, so it changes
  // only after a core edge, one cycle after STATUS.LOCK, and cannot pulse when RUN is cleared as
  // the PLL's lock is set.
  logic status_lock_pin;

  always_ff @(posedge clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      status_lock_pin <= 1'b0;
    end else begin
      status_lock_pin <= lock;
    end
  end

  assign status_lock = status_lock_pin;

  // INPUT CAPTURE
  adc_capture u_capture0 (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .adc_d          (adc_d0),
    .baseline_value (baseline_value[0]),
    .track_enable   (track_enable[0]),
    .track_level    (track_level[0]),
    .sample         (sample[0])
  );

  adc_capture u_capture1 (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .adc_d          (adc_d1),
    .baseline_value (baseline_value[1]),
    .track_enable   (track_enable[1]),
    .track_level    (track_level[1]),
    .sample         (sample[1])
  );

  adc_capture u_capture2 (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .adc_d          (adc_d2),
    .baseline_value (baseline_value[2]),
    .track_enable   (track_enable[2]),
    .track_level    (track_level[2]),
    .sample         (sample[2])
  );

  adc_capture u_capture3 (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .adc_d          (adc_d3),
    .baseline_value (baseline_value[3]),
    .track_enable   (track_enable[3]),
    .track_level    (track_level[3]),
    .sample         (sample[3])
  );

  // LASER TIMING
  crossing_detector u_crossing (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .sample         (sample[0]),
    .sample_index   (sample_index),
    .cross_level    (cross_level),
    .crossing_valid (crossing_valid),
    .crossing_time  (crossing_time)
  );

  dpll u_dpll (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .run            (run),
    .crossing_valid (crossing_valid),
    .crossing_time  (crossing_time),
    .period_init    (period_init),
    .kp             (kp),
    .ki             (ki),
    .lock_window    (lock_window),
    .lock_count     (lock_count),
    .sample_index   (sample_index),
    .event_valid    (event_valid),
    .event_time     (event_time),
    .prediction     (prediction),
    .period_word    (period_word),
    .phase_error    (phase_error),
    .lock           (lock)
  );

  pulse_timer u_pulse_timer (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .scan_en        (scan_en),
    .sample_index   (sample_index),
    .event_valid    (event_valid),
    .event_time     (event_time),
    .tag_now        (tag_now),
    .det_delay      (det_delay),
    .strobe_valid   (strobe_valid),
    .strobe_phase   (strobe_phase),
    .strobe_tag     (strobe_tag),
    .strobe_push    (strobe_push),
    .queue_overflow (strobe_overflow)
  );

  // A pixel that had to be closed before its strobes were classified counts as an overflow too.
  assign queue_overflow_pulse = strobe_overflow | close_overflow;

  // LINE TIMING
  line_timer u_line_timer (
    .clk               (clk),
    .rst_n             (acq_rst_n),
    .run               (run),
    .line_sync         (line_sync),
    .frame_sync        (frame_sync),
    .pixels_cfg        (pixels_cfg),
    .dwell_cfg         (dwell_cfg),
    .turnaround_cfg    (turnaround_cfg),
    .repeats_cfg       (repeats_cfg),
    .pixels_active     (pixels_active),
    .dwell_active      (dwell_active),
    .turnaround_active (turnaround_active),
    .repeats_active    (repeats_active),
    .strobe_push       (strobe_push),
    .strobe_retire     (result_valid),
    .prediction        (prediction),
    .period_word       (period_word),
    .lock              (lock),
    .sample_index      (sample_index),
    .tag_now           (tag_now),
    .close_valid       (close_valid),
    .close_pixel       (close_pixel),
    .close_bank        (close_bank),
    .close_first       (close_first),
    .close_discard     (close_discard),
    .close_last        (close_last),
    .close_set         (close_set),
    .close_empty       (close_empty),
    .close_overflow    (close_overflow),
    .close_held        (close_held),
    .acq_bank          (acq_bank),
    .readout_busy      (readout_busy),
    .reserve_valid     (reserve_valid),
    .reserve_bank      (reserve_bank),
    .header_line       (header_line),
    .header_pixels     (header_pixels),
    .header_period     (header_period),
    .header_offset     (header_offset),
    .header_lock       (header_lock),
    .line_number       (line_number),
    .overrun_pulse     (overrun_pulse),
    .line_early_pulse  (line_early_pulse)
  );

  // DETECTOR CHANNELS
  for (genvar detector = 0; detector < DETECTORS; detector++) begin : gen_detector
    matched_filter u_filter (
      .clk           (clk),
      .rst_n         (acq_rst_n),
      .reg_rst_n     (core_rst_n),
      .scan_en       (scan_en),
      .sample        (sample[detector + 1]),
      .strobe_valid  (strobe_valid[detector]),
      .strobe_phase  (strobe_phase[detector]),
      .strobe_tag    (strobe_tag[detector]),
      .coef_req      (coef_req[detector]),
      .coef_write    (coef_write),
      .coef_addr     (coef_addr),
      .coef_wdata    (coef_wdata),
      .coef_ack      (coef_ack[detector]),
      .coef_rdata    (coef_rdata[detector]),
      .result_valid  (result_valid[detector]),
      .result_value  (result_value[detector]),
      .result_tag    (result_tag[detector]),
      .bist_hold     (bist_hold),
      .bist_en       (bist_en),
      .bist_men      (coef_bist_men),
      .bist_wen      (coef_bist_wen),
      .bist_ren      (coef_bist_ren),
      .bist_addr     (coef_bist_addr),
      .bist_din_even (coef_bist_din_even),
      .bist_din_odd  (coef_bist_din_odd),
      .bist_load     (coef_bist_load)
    );

    classifier u_classifier (
      .clk          (clk),
      .rst_n        (acq_rst_n),
      .result_valid (result_valid[detector]),
      .result_value (result_value[detector]),
      .result_tag   (result_tag[detector]),
      .threshold    (threshold[detector]),
      .class_valid  (class_valid[detector]),
      .class_value  (class_value[detector]),
      .class_tag    (class_tag[detector])
    );

    // Detector 3's accumulator lies beyond the third row of line memories in the 2K, so its word
    // takes one more register on the way to the readout.
    pixel_accumulator #(
      .READ_HOP (LINE_2K && detector == DETECTORS - 1)
    ) u_accumulator (
      .clk             (clk),
      .rst_n           (acq_rst_n),
      .scan_en         (scan_en),
      .class_valid     (class_valid[detector]),
      .class_value     (class_value[detector]),
      .class_tag       (class_tag[detector]),
      .close_valid     (close_valid[detector]),
      .close_pixel     (close_pixel[detector]),
      .close_bank      (close_bank[detector]),
      .close_first     (close_first[detector]),
      .close_discard   (close_discard[detector]),
      .close_last      (close_last[detector]),
      .close_set       (close_set[detector]),
      .close_empty     (close_empty[detector]),
      .close_held      (close_held[detector]),
      .dt_knee         (dt_knee),
      .dt_slope        (dt_slope),
      .dt_offset       (dt_offset),
      .bank_done       (bank_done[detector]),
      .read_valid      (read_valid),
      .read_bank       (read_bank),
      .read_addr       (read_addr),
      .read_word       (read_word[detector]),
      .bist_hold       (bist_hold),
      .bist_en         (bist_en),
      .bist_men        (line_bist_men),
      .bist_wen        (line_bist_wen),
      .bist_ren        (line_bist_ren),
      .bist_addr       (line_bist_addr),
      .bist_din_even   (line_bist_din_even),
      .bist_din_odd    (line_bist_din_odd),
      .bist_mask_lower (line_bist_mask_lower),
      .bist_mask_upper (line_bist_mask_upper),
      .bist_load       (line_bist_load),
      .bist_word       (line_bist_word[detector])
    );
  end

  // READOUT
  readout u_readout (
    .clk           (clk),
    .rst_n         (acq_rst_n),
    .scan_en       (scan_en),
    .reserve_valid (reserve_valid),
    .reserve_bank  (reserve_bank),
    .header_line   (header_line),
    .header_pixels (header_pixels),
    .header_period (header_period),
    .header_offset (header_offset),
    .header_lock   (header_lock),
    .bank_done     (bank_done),
    .busy          (readout_busy),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .read_word     (read_word),
    .host_data     (host_data),
    .host_valid    (host_valid)
  );

endmodule

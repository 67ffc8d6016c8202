// Shared sizes, register addresses and reset values of the digitizer.
package stanwood_pkg;

  // CONFIGURATION
  // Stanwood-PCD 2K takes lines of up to 2048 pixels, two pixels to a line-macro word.
`ifdef STANWOOD_2K
  localparam bit LINE_2K = 1'b1;
`else
  localparam bit LINE_2K = 1'b0;
`endif

  // SIZES
  localparam int TAPS        = 8;   // matched-filter taps, 4 to 8
  localparam int DETECTORS   = 3;
  localparam int SAMPLE_W    = 9;   // baseline-subtracted sample, signed
  localparam int COEF_W      = 8;   // one tap coefficient, signed
  localparam int COEF_WORD_W = 64;  // coefficient macro word
  localparam int PHASE_W     = 6;   // 1/64 sample
  localparam int PIXEL_W     = LINE_2K ? 11 : 10;  // pixel index within a line
  localparam int PIXELS_W    = PIXEL_W + 1;        // PIXELS register and its shadow
  localparam int MAX_PIXELS  = 2 ** PIXEL_W;
  localparam int TAG_W       = 2;   // {active, counter set}
  localparam int TIME_W      = 14;  // Q8.6 time stamp, modulo 256 samples
  localparam int FILTER_W    = 20;  // matched-filter sum
  localparam int LINE_WORD_W = 32;  // {multi[11:0], photons[19:0]}
  localparam int LINE_ADDR_W = 10;  // line macro word address
  localparam int LINE_MACRO_W = LINE_2K ? 64 : 32;  // line macro word, pixel 2k in the lower half in the 2K
  localparam int QUEUE_DEPTH = 8;   // strobe queue per detector

  // LATENCIES
  localparam int READ_LATENCY      = 3;   // line-memory read request to read_word, two-cycle macro read
  localparam int READOUT_LATENCY   = READ_LATENCY + (LINE_2K ? 1 : 0);  // to the readout's capture, a hop for detector 3 in the 2K

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_CONTROL        = 7'h01;
  localparam logic [6:0] REG_STATUS         = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h03;
  localparam logic [6:0] REG_BASELINE0      = 7'h04;  // 0x04 to 0x07, one a channel
  localparam logic [6:0] REG_TRACK_LEVEL0   = 7'h08;  // 0x08 to 0x0B
  localparam logic [6:0] REG_CROSS_LEVEL    = 7'h0C;
  localparam logic [6:0] REG_PERIOD_INIT_LO = 7'h10;
  localparam logic [6:0] REG_PERIOD_INIT_HI = 7'h11;
  localparam logic [6:0] REG_KP             = 7'h12;
  localparam logic [6:0] REG_KI             = 7'h13;
  localparam logic [6:0] REG_LOCK_WINDOW    = 7'h14;
  localparam logic [6:0] REG_LOCK_COUNT     = 7'h15;
  localparam logic [6:0] REG_PERIOD_LO      = 7'h16;
  localparam logic [6:0] REG_PERIOD_HI      = 7'h17;
  localparam logic [6:0] REG_PHASE_ERROR    = 7'h18;
  localparam logic [6:0] REG_DELAY1         = 7'h19;  // 0x19 to 0x1B, detectors 1 to 3
  localparam logic [6:0] REG_COEF_ADDR      = 7'h20;
  localparam logic [6:0] REG_COEF_DATA0     = 7'h21;  // 0x21 to 0x24, word bits 15:0 upwards
  localparam logic [6:0] REG_COEF_CMD       = 7'h25;
  localparam logic [6:0] REG_THRESHOLD1     = 7'h28;  // 0x28 + 3 * (d - 1) + (k - 1)
  localparam logic [6:0] REG_PIXELS         = 7'h38;
  localparam logic [6:0] REG_DWELL          = 7'h39;
  localparam logic [6:0] REG_TURNAROUND     = 7'h3A;
  localparam logic [6:0] REG_REPEATS        = 7'h3B;
  localparam logic [6:0] REG_PIXELS_ACTIVE  = 7'h3C;  // 0x3C to 0x3F, shadow copies
  localparam logic [6:0] REG_DT_KNEE1       = 7'h40;  // 0x40 to 0x42
  localparam logic [6:0] REG_DT_SLOPE0      = 7'h43;  // 0x43 to 0x46
  localparam logic [6:0] REG_DT_OFFSET1     = 7'h47;  // 0x47 to 0x49
  localparam logic [6:0] REG_LINE_NUMBER    = 7'h4A;

  localparam logic [6:0] REG_MBIST_CONTROL   = 7'h50;  // memory test, 0x50 to 0x55
  localparam logic [6:0] REG_MBIST_INJECT    = 7'h51;
  localparam logic [6:0] REG_MBIST_STATUS    = 7'h52;
  localparam logic [6:0] REG_MBIST_FAIL_ADDR = 7'h53;
  localparam logic [6:0] REG_MBIST_FAIL_INFO = 7'h54;
  localparam logic [6:0] REG_MBIST_REASON    = 7'h55;

  localparam logic [15:0] CHIP_ID = LINE_2K ? 16'h534B : 16'h5350;
  localparam logic [7:0]  MBIST_KEY = 8'h4D;  // MBIST_CONTROL acts only with this upper byte

  // STATUS BITS
  localparam int STATUS_LOCK           = 0;
  localparam int STATUS_OVERRUN        = 1;
  localparam int STATUS_LINE_EARLY     = 2;
  localparam int STATUS_QUEUE_OVERFLOW = 3;
  localparam int STATUS_READOUT_BUSY   = 4;
  localparam int STATUS_ACQ_BANK       = 5;

  // HOST PORT
  localparam logic [7:0] HEADER_MARKER = 8'hA5;
  localparam int HEADER_BYTES = 12;
  localparam int PIXEL_BYTES  = 12;

endpackage

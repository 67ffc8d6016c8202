`timescale 1ns/1ps

module stanwood_tb;

  // REGISTER ADDRESSES
  localparam logic [6:0] ID             = 7'h00;
  localparam logic [6:0] CONTROL        = 7'h01;
  localparam logic [6:0] STATUS         = 7'h02;
  localparam logic [6:0] IRQ_ENABLE     = 7'h03;
  localparam logic [6:0] PERIOD_INIT_HI = 7'h11;
  localparam logic [6:0] KP             = 7'h12;
  localparam logic [6:0] KI             = 7'h13;
  localparam logic [6:0] LOCK_WINDOW    = 7'h14;
  localparam logic [6:0] LOCK_COUNT     = 7'h15;
  localparam logic [6:0] PHASE_ERROR    = 7'h18;
  localparam logic [6:0] DELAY1         = 7'h19;
  localparam logic [6:0] COEF_ADDR      = 7'h20;
  localparam logic [6:0] COEF_DATA0     = 7'h21;
  localparam logic [6:0] COEF_CMD       = 7'h25;
  localparam logic [6:0] THRESHOLD1_1   = 7'h28;
  localparam logic [6:0] PIXELS         = 7'h38;
  localparam logic [6:0] DWELL          = 7'h39;
  localparam logic [6:0] TURNAROUND     = 7'h3A;
  localparam logic [6:0] REPEATS        = 7'h3B;
  localparam logic [6:0] PIXELS_ACTIVE  = 7'h3C;
  localparam logic [6:0] DT_KNEE1       = 7'h40;
  localparam logic [6:0] DT_KNEE2       = 7'h41;
  localparam logic [6:0] DT_KNEE3       = 7'h42;
  localparam logic [6:0] LINE_NUMBER    = 7'h4A;

  localparam logic [15:0] RUN       = 16'h0001;
  localparam logic [15:0] ACQ_RESET = 16'h0002;

  // REGISTER KINDS
  localparam int UNLISTED   = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY  = 2;
  localparam int STICKY     = 3;
  localparam int COMMAND    = 4;

  // TIMING
  localparam real ADC_DRIVE_NS = 2.0;    // inside the ADC's 1.0 to 4.5 ns valid window
  localparam real SPI_HALF_NS  = 25.0;   // 20 MHz
  localparam real SPI_GAP_NS   = 50.0;   // minimum spi_cs_n high time
  localparam real SPI_EDGE_NS  = 5.0;    // MOSI hold after SCK rising
  localparam real SPI_SLACK_NS = 0.001;  // rounding of $realtime differences
  localparam real MISO_DRIVE_NS   = 6.3;  // spi_cs_n falling to spi_miso driven, at most
  localparam real MISO_RELEASE_NS = 3.7;  // spi_cs_n rising to spi_miso released, at most
  localparam real MISO_PULL_NS    = 1.0;  // the bench's pull moves a released line

  // ARRAY SIZES
  localparam int STREAM_MAX = 131072;
  localparam int BYTES_MAX  = 65536;
  localparam int SETUP_MAX  = 1024;
  localparam int WRITES_MAX = 1024;
  localparam int COEF_WORDS = 192;

  // CHIP
`ifdef STANWOOD_2K
  localparam logic [15:0] CHIP_ID    = 16'h534B;
  localparam int          PIXELS_MAX = 2048;
  localparam logic [15:0] LONG_PIXELS [0:5] = '{16'd2048, 16'd2049, 16'h0FFF, 16'hF7FF, 16'h1000, 16'd1535};    // PIXELS writes past the standard range
`else
  localparam logic [15:0] CHIP_ID    = 16'h5350;
  localparam int          PIXELS_MAX = 1024;
`endif

  // PINS
  logic       adc_clk = 1'b0;
  logic [7:0] adc_d0 = 8'h00;
  logic [7:0] adc_d1 = 8'h00;
  logic [7:0] adc_d2 = 8'h00;
  logic [7:0] adc_d3 = 8'h00;
  logic       line_sync = 1'b0;
  logic       frame_sync = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire  [7:0] host_data;
  wire        host_valid;
  wire        host_clk;
  wire        spi_miso;
  wire        status_lock;
  wire        status_irq;

  stanwood dut (
    .adc_clk     (adc_clk),
    .adc_d0      (adc_d0),
    .adc_d1      (adc_d1),
    .adc_d2      (adc_d2),
    .adc_d3      (adc_d3),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_clk    (host_clk),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .line_sync   (line_sync),
    .frame_sync  (frame_sync),
    .status_lock (status_lock),
    .status_irq  (status_irq),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // SHARED MISO LINE
  // Other devices share spi_miso, so the bench gives the line a weak pull whose level it sets: a
  // line that the chip releases follows the pull, and one that it drives does not. The pull rests
  // high, so that a released line reads 1 where the chip must drive it low, and swings low while
  // SCK is high, and in the second half of the gap between frames, to tell a driven line from a
  // released one whatever level it has. A second device, never selected here, keeps its output
  // at high impedance. Without a tri-state driver of its own on the line, Verilator resolves the
  // pull against a chip output that is not tri-state as two plain drivers, and the pull wins.
  logic miso_pull = 1'b1;
  assign (weak0, weak1) spi_miso = miso_pull;
  assign spi_miso = 1'bz;    // the other device on the line

  // CLOCK
  // The edge count is advanced by the generator before the edge, so a process woken by the edge sees it.
  real         period_ns = 10.0;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      adc_clk = 1'b1;
      #(period_ns / 2.0);
      adc_clk = 1'b0;
    end
  end

  // VERDICT
  int error_count = 0;
  bit judge = 1'b0;    // reset has acted, outputs are checked

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The caller is held, because the simulator still completes the time step after $finish.
  task automatic abort_run(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
    #1.0;
  endtask

  // CASE DATA
  // Every array is one bit wider than its words, and that bit marks an entry that the file did not fill.
  string       case_root = "tests/cases";
  string       case_name = "";
  logic [32:0] meta_word [0:15];
  logic [24:0] setup_word [0:SETUP_MAX-1];
  logic [64:0] coef_word [0:COEF_WORDS-1];
  logic [40:0] stream_word [0:STREAM_MAX-1];
  logic [56:0] write_word [0:WRITES_MAX-1];
  logic [8:0]  expected_byte [0:BYTES_MAX-1];
  int          setup_count = 0;
  int          stream_count = 0;
  int          expected_count = 0;
  int          write_count = 0;

`ifdef STANWOOD_2K
  // Stanwood-PCD 2K has cases of its own, and plays the standard chip's for the rest.
  string own_case_root = "tests/cases2k";

  function automatic bit own_case(input string name);
    return name inside {"workload", "early_sync", "full_line", "halves"};
  endfunction

`endif
  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_present(path)) abort_run($sformatf("case file %s is missing", path));
  endtask

  task automatic require_entries(input string file, input int count, input int filled);
    if (filled < count)
      abort_run($sformatf("case file %s/%s holds %0d entries, expected %0d", case_name, file, filled, count));
  endtask

  task automatic load_case(input string name);
    string folder;
    int    filled;
    case_name = name;
`ifdef STANWOOD_2K
    folder = {own_case(name) ? own_case_root : case_root, "/", name};
`else
    folder = {case_root, "/", name};
`endif
    $display("case %s", folder);

    foreach (meta_word[index]) meta_word[index] = {1'b1, 32'h0};
    foreach (setup_word[index]) setup_word[index] = {1'b1, 24'h0};
    foreach (coef_word[index]) coef_word[index] = {1'b1, 64'h0};
    foreach (write_word[index]) write_word[index] = {1'b1, 56'h0};
    for (int index = 0; index < STREAM_MAX; index++) stream_word[index] = {1'b1, 40'h0};
    for (int index = 0; index < BYTES_MAX; index++) expected_byte[index] = {1'b1, 8'h00};

    require_file({folder, "/meta.hex"});
    $readmemh({folder, "/meta.hex"}, meta_word);
    filled = 0;
    while (filled < 16 && !meta_word[filled][32]) filled++;
    require_entries("meta.hex", 11, filled);

    setup_count = int'(meta_word[0][31:0]);
    stream_count = int'(meta_word[1][31:0]);
    expected_count = int'(meta_word[2][31:0]);
    write_count = int'(meta_word[7][31:0]);
    if (setup_count < 1 || setup_count > SETUP_MAX || stream_count < 1 || stream_count > STREAM_MAX
        || expected_count > BYTES_MAX || write_count > WRITES_MAX)
      abort_run($sformatf("case %s: counts out of range (setup %0d, stream %0d, bytes %0d, writes %0d)",
                          name, setup_count, stream_count, expected_count, write_count));

    require_file({folder, "/setup.hex"});
    $readmemh({folder, "/setup.hex"}, setup_word);
    filled = 0;
    while (filled < SETUP_MAX && !setup_word[filled][24]) filled++;
    require_entries("setup.hex", setup_count, filled);
    if (setup_word[setup_count-1][22:16] != CONTROL || !setup_word[setup_count-1][0])
      abort_run($sformatf("case %s: the last setup write does not set CONTROL.RUN", name));

    require_file({folder, "/coef.hex"});
    $readmemh({folder, "/coef.hex"}, coef_word);
    filled = 0;
    while (filled < COEF_WORDS && !coef_word[filled][64]) filled++;
    require_entries("coef.hex", COEF_WORDS, filled);

    require_file({folder, "/stream.hex"});
    $readmemh({folder, "/stream.hex"}, stream_word);
    if (stream_word[stream_count-1][40])
      abort_run($sformatf("case file %s/stream.hex is shorter than %0d words", name, stream_count));

    require_file({folder, "/writes.hex"});
    $readmemh({folder, "/writes.hex"}, write_word);
    filled = 0;
    while (filled < WRITES_MAX && !write_word[filled][56]) filled++;
    require_entries("writes.hex", write_count, filled);

    require_file({folder, "/expect.hex"});
    $readmemh({folder, "/expect.hex"}, expected_byte);
    if (expected_count > 0 && expected_byte[expected_count-1][8])
      abort_run($sformatf("case file %s/expect.hex is shorter than %0d bytes", name, expected_count));

    $display("case %s: %0d setup writes, %0d stream cycles, %0d bytes in %0d records, %0d mid-stream writes, TAPS %0d",
             name, setup_count, stream_count, expected_count, meta_word[3][31:0], write_count, meta_word[10][31:0]);
  endtask

  // REGISTER TABLE
  function automatic void register_info(input logic [6:0] address, output int kind,
                                        output logic [15:0] reset_value, output logic [15:0] mask);
    kind = READ_WRITE;
    reset_value = 16'h0000;
    mask = 16'hFFFF;
    case (address)
      7'h00: begin kind = READ_ONLY; reset_value = CHIP_ID; end
      7'h01: mask = 16'h0003;
      7'h02: kind = STICKY;
      7'h03: begin reset_value = 16'h000E; mask = 16'h000E; end
      7'h04, 7'h05, 7'h06, 7'h07: mask = 16'h01FF;
      7'h08, 7'h09, 7'h0A, 7'h0B: mask = 16'h00FF;
      7'h0C: begin reset_value = 16'h0040; mask = 16'h01FF; end
      7'h10: ;
      7'h11: reset_value = 16'h0400;
      7'h12: begin reset_value = 16'h0040; mask = 16'h00FF; end
      7'h13: begin reset_value = 16'h0010; mask = 16'h00FF; end
      7'h14: begin reset_value = 16'h0010; mask = 16'h00FF; end
      7'h15: begin reset_value = 16'h0008; mask = 16'h00FF; end
      7'h16: kind = READ_ONLY;
      7'h17: begin kind = READ_ONLY; reset_value = 16'h0400; end
      7'h18: kind = READ_ONLY;
      7'h19, 7'h1A, 7'h1B: mask = 16'h03FF;
      7'h20: mask = 16'h033F;
      7'h21, 7'h22, 7'h23, 7'h24: ;
      7'h25: kind = COMMAND;
      7'h28, 7'h29, 7'h2A, 7'h2B, 7'h2C, 7'h2D, 7'h2E, 7'h2F, 7'h30: reset_value = 16'h7FFF;
`ifdef STANWOOD_2K
      7'h38: begin reset_value = 16'h0800; mask = 16'h0FFF; end
`else
      7'h38: begin reset_value = 16'h0400; mask = 16'h07FF; end
`endif
      7'h39: reset_value = 16'h0010;
      7'h3A: ;
      7'h3B: begin reset_value = 16'h0001; mask = 16'h001F; end
`ifdef STANWOOD_2K
      7'h3C: begin kind = READ_ONLY; reset_value = 16'h0800; end
`else
      7'h3C: begin kind = READ_ONLY; reset_value = 16'h0400; end
`endif
      7'h3D: begin kind = READ_ONLY; reset_value = 16'h0010; end
      7'h3E: kind = READ_ONLY;
      7'h3F: begin kind = READ_ONLY; reset_value = 16'h0001; end
      7'h40, 7'h41, 7'h42: reset_value = 16'hFFFF;
      7'h43, 7'h44, 7'h45, 7'h46: mask = 16'h00FF;
      7'h47, 7'h48, 7'h49: ;
      7'h4A: kind = READ_ONLY;
      default: begin kind = UNLISTED; mask = 16'h0000; end
    endcase
  endfunction

  // Shadow registers take the limited geometry.
  function automatic logic [15:0] limit_geometry(input logic [6:0] address, input logic [15:0] value);
    case (address)
`ifdef STANWOOD_2K
      PIXELS:  return (value[11:0] == 0 || value[11:0] > 2048) ? 16'd2048 : {4'b0, value[11:0]};
`else
      PIXELS:  return (value[10:0] == 0 || value[10:0] > 1024) ? 16'd1024 : {5'b0, value[10:0]};
`endif
      DWELL:   return (value < 16) ? 16'd16 : value;
      REPEATS: return (value[4:0] == 0) ? 16'd1 : (value[4:0] > 16) ? 16'd16 : {11'b0, value[4:0]};
      default: return value;
    endcase
  endfunction

  // SPI MASTER
  // MOSI moves to the next bit 5 ns after each rising SCK edge, the shortest hold the pins allow.
  // MISO is checked for change at each falling edge rather than in a step of its own, to keep the
  // number of time steps (the simulator's main cost) low. The MISO pull swings low in the step
  // that moves MOSI and back high at the falling edge, so the checks of a driven line take no
  // step of their own either.
  int  spi_rise_count = 0;    // rising edges of the frame in progress
  bit  spi_active = 1'b0;
  bit  miso_window = 1'b0;    // read data may be on spi_miso
  bit  miso_selected = 1'b0;  // spi_cs_n has been low for MISO_DRIVE_NS: the chip drives spi_miso
  int  reset_events = 0;

  // Between frames the line follows the pull: high and then low.
  task automatic check_miso_released(input string when);
    spi_miso_released_while_deselected: assert (!judge || spi_miso === miso_pull)
      else fail($sformatf("spi_miso is %b with the bench's pull %b %s: driven while spi_cs_n is high",
                          spi_miso, miso_pull, when));
  endtask

  task automatic spi_frame(input logic [63:0] bits, input int count, input bit is_read,
                           input real cs_rise_ns, output logic [63:0] sampled);
    int   resets_at_start;
    int   resets_at_swing;
    logic miso_at_rise;
    logic miso_before_swing;

    if (spi_active) fail("bench: two SPI frames overlap");
    spi_active = 1'b1;
    resets_at_start = reset_events;
    sampled = '0;
    spi_rise_count = 0;
    spi_mosi = bits[count-1];
    spi_cs_n = 1'b0;
    #(MISO_DRIVE_NS);
    miso_selected = 1'b1;

    // spi_cs_n falls 25 ns before the first rising edge, so spi_miso is driven from that edge on.
    for (int index = 0; index < count; index++) begin
      #(index == 0 ? SPI_HALF_NS - MISO_DRIVE_NS : SPI_HALF_NS);
      spi_sck = 1'b1;
      spi_rise_count = index + 1;
      if (is_read && index == 32) miso_window = 1'b0;
      miso_at_rise = spi_miso;
      sampled = {sampled[62:0], miso_at_rise};
      if (judge && !miso_window && miso_at_rise !== 1'b0)
        fail($sformatf("spi_miso is %b at rising edge %0d, outside the read data", miso_at_rise, index + 1));
      // The constraints time the pad's enable to the second rising edge, since the first carries
      // no data from the chip.
      if (index == 0)
        miso_idle_at_first_edge: assert (!judge || (!miso_window && miso_at_rise === 1'b0))
          else fail($sformatf("spi_miso is %b at the first rising edge of a frame, which carries no data", miso_at_rise));

      if (index == count - 1 && cs_rise_ns < SPI_HALF_NS) begin
        #(cs_rise_ns);
        miso_selected = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_HALF_NS - cs_rise_ns);
        spi_sck = 1'b0;
      end else begin
        #(SPI_EDGE_NS);
        if (index < count - 1) spi_mosi = bits[count-2-index];
        // The chip drives the line with spi_cs_n low, in reset too, so it holds its level
        // while the pull swings low. Only a reset inside the swing may change the level.
        miso_before_swing = spi_miso;
        resets_at_swing = reset_events;
        miso_pull = 1'b0;
        #(SPI_HALF_NS - SPI_EDGE_NS);
        spi_miso_driven_while_selected: assert (!judge || reset_events != resets_at_swing || spi_miso === miso_before_swing)
          else fail($sformatf("spi_miso followed the bench's pull from %b to %b while SCK was high after rising edge %0d: released while spi_cs_n is low",
                              miso_before_swing, spi_miso, index + 1));
        if (judge && reset_events == resets_at_start && spi_miso !== miso_at_rise)
          fail($sformatf("spi_miso changed while SCK was high after rising edge %0d", index + 1));
        miso_pull = 1'b1;
        spi_sck = 1'b0;
        if (is_read && index == 15 && reset_events == resets_at_start) miso_window = 1'b1;
      end
    end

    if (cs_rise_ns >= SPI_HALF_NS) begin
      #(cs_rise_ns - SPI_HALF_NS);
      miso_selected = 1'b0;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
    spi_rise_count = 0;
    #(SPI_GAP_NS / 2.0);
    miso_window = 1'b0;
    check_miso_released($sformatf("%0.0f ns after spi_cs_n rose", SPI_GAP_NS / 2.0));
    miso_pull = 1'b0;
    #(SPI_GAP_NS / 2.0);
    check_miso_released($sformatf("%0.0f ns after spi_cs_n rose", SPI_GAP_NS));
    miso_pull = 1'b1;
    spi_active = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [63:0] unused;
    spi_frame({40'h0, 1'b1, address, data}, 24, 1'b0, 2.0 * SPI_HALF_NS, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [63:0] sampled;
    spi_frame({32'h0, 1'b0, address, 8'h00, 16'h0000}, 32, 1'b1, 2.0 * SPI_HALF_NS, sampled);
    data = sampled[15:0];
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected,
                                input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h mismatch: expected 0x%04h, got 0x%04h (mask 0x%04h)",
                     address, expected & mask, value & mask, mask));
  endtask

  // Every address, or only the listed ones, against the values after reset.
  task automatic check_reset_values(input bit every_address);
    int          kind;
    logic [15:0] reset_value;
    logic [15:0] mask;
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (kind != UNLISTED || every_address) check_register(7'(address), reset_value);
    end
  endtask

  // HOST PORT MONITOR
  logic [7:0]  received_byte [0:BYTES_MAX-1];
  int          received_count = 0;
  bit          compare_on = 1'b0;
  int          compare_count = 0;     // bytes allowed; one more is an error
  int          mismatch_count = 0;
  int          first_mismatch = -1;
  int          extra_count = 0;
  int          record_position = 0;
  int          record_length = 0;
  logic [7:0]  record_pixels_high = 8'h00;
  int          records_seen = 0;
  int unsigned last_byte_cycle = 0;
  bit          record_cut_allowed = 1'b0;
  bit          acq_reset_held = 1'b0;

  task automatic monitor_restart(input bit compare, input int count);
    received_count = 0;
    compare_on = compare;
    compare_count = count;
    mismatch_count = 0;
    first_mismatch = -1;
    extra_count = 0;
    record_position = 0;
    records_seen = 0;
    last_byte_cycle = cycle;
  endtask

  function automatic void take_byte(input logic [7:0] value);
    int pixels;
    if (received_count < BYTES_MAX) received_byte[received_count] = value;
    if (compare_on) begin
      if (received_count >= compare_count) begin
        if (extra_count == 0)
          fail($sformatf("extra host byte %0d (0x%02h), only %0d expected", received_count, value, compare_count));
        extra_count++;
      end else if (value !== expected_byte[received_count][7:0]) begin
        mismatch_count++;
        if (first_mismatch < 0) first_mismatch = received_count;
        if (mismatch_count <= 8)
          fail($sformatf("host byte %0d mismatch: expected 0x%02h, got 0x%02h (record byte %0d)",
                         received_count, expected_byte[received_count][7:0], value, record_position));
      end
    end

    if (record_position == 0 && value != 8'hA5)
      fail($sformatf("record at host byte %0d starts with 0x%02h, expected 0xA5", received_count, value));
    if (record_position == 4) record_pixels_high = value;
    if (record_position == 5) begin
      pixels = int'({record_pixels_high, value});
      if (pixels == 0 || pixels > PIXELS_MAX) fail($sformatf("record pixel count %0d out of range", pixels));
      record_length = 12 + 12 * pixels;
    end
    record_position++;
    if (record_position >= 12 && record_position == record_length) begin
      record_position = 0;
      records_seen++;
    end
    received_count++;
    last_byte_cycle = cycle;
  endfunction

  always @(posedge host_clk) begin
    if (judge) begin
      if (adc_clk !== 1'b0) fail("host_clk rose while adc_clk was high");
      if (!rst_n || (record_cut_allowed && !host_valid)) record_position = 0;
      if (host_valid === 1'b1) take_byte(host_data);
      else if (host_data !== 8'h00) fail($sformatf("host_data is 0x%02h between records", host_data));
    end
  end

  // ASSERTIONS
  assert property (@(posedge host_clk) disable iff (!judge || !rst_n || record_cut_allowed)
                   record_position != 0 |-> host_valid)
    else fail("host_valid fell inside a record");

  assert property (@(posedge host_clk) disable iff (!judge) acq_reset_held |-> !host_valid && !status_lock)
    else fail("host_valid or status_lock high while CONTROL.ACQ_RESET is set");

  // Only while spi_cs_n is low: the chip releases the line between frames.
  assert property (@(posedge adc_clk) disable iff (!judge || miso_window || !miso_selected) !spi_miso)
    else fail("spi_miso high outside the read data phase");

  assert property (@(posedge adc_clk) disable iff (!judge) !rst_n |-> !host_valid && !status_lock && !status_irq)
    else fail("an output is active while rst_n is low");

  bit lock_forbidden = 1'b0;    // no crossing can have been paired since RUN rose

  assert property (@(posedge adc_clk) disable iff (!judge || !lock_forbidden) !status_lock)
    else fail("status_lock rose although no crossing could be paired");

  // The SPI constraints time the chip-select release against the first falling SCK edge of a
  // frame, which holds only while spi_cs_n falls with SCK low and every change of spi_cs_n keeps
  // 5 ns clear of the rising edges.
  realtime cs_change_time = -1.0e9;
  realtime sck_rise_time = -1.0e9;
  realtime cs_rise_time = -1.0e9;

  always @(spi_cs_n) begin
    cs_change_time = $realtime;
    if (spi_cs_n === 1'b0 && spi_sck !== 1'b0) fail("spi_cs_n fell while spi_sck was high");
    if ($realtime - sck_rise_time < 5.0) fail("spi_cs_n changed within 5 ns after a rising spi_sck edge");
  end

  always @(posedge spi_sck) begin
    sck_rise_time = $realtime;
    if (!spi_cs_n && $realtime - cs_change_time < 5.0) fail("spi_sck rose within 5 ns after spi_cs_n changed");
  end

  // The MISO flop's recovery check assumes that it leaves reset at least 30 ns (5 ns ahead of the
  // first rising edge plus half an SCK period) before the first falling edge of a frame.
  always @(negedge spi_sck) begin
    spi_cs_n_release_before_fall: assert (spi_cs_n !== 1'b0 || $realtime - cs_change_time >= 30.0)
      else fail("spi_sck fell within 30 ns after spi_cs_n fell");
  end

  // Rising SCK edges after spi_cs_n has fallen are checked above.
  always @(posedge spi_sck) begin
    spi_cs_n_rise_clear_of_sck: assert (spi_cs_n !== 1'b1 || $realtime - cs_rise_time >= SPI_EDGE_NS - SPI_SLACK_NS)
      else fail($sformatf("spi_sck rose %0.3f ns after spi_cs_n rose, less than 5 ns", $realtime - cs_rise_time));
  end

  always @(posedge spi_cs_n) cs_rise_time = $realtime;

  always @(negedge spi_cs_n) begin
    spi_cs_n_high_between_frames: assert ($realtime - cs_rise_time >= SPI_GAP_NS - SPI_SLACK_NS)
      else fail($sformatf("spi_cs_n was high for %0.3f ns between frames, less than 50 ns", $realtime - cs_rise_time));
  end

  // Between frames, whenever the line moves, it is the pull that moved it. spi_frame checks the
  // line at both levels of the pull after each frame.
  always @(spi_miso) begin
    if (judge && spi_cs_n === 1'b1 && $realtime - cs_rise_time >= MISO_RELEASE_NS)
      check_miso_released($sformatf("as the line moved, %0.1f ns after spi_cs_n rose", $realtime - cs_rise_time));
  end

  // COEFFICIENTS
  logic [15:0] coef_data_written [0:3];
  bit          coef_data_known = 1'b0;

  task automatic wait_coef_idle();
    logic [15:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      spi_read(COEF_CMD, value);
      if (value[14:0] != 0) fail($sformatf("COEF_CMD reads 0x%04h, only bit 15 may be set", value));
      if (!value[15]) return;
    end
    fail("COEF_CMD.BUSY still set after 50 polls");
  endtask

  task automatic write_coef_word(input int detector, input int phase, input logic [63:0] word);
    spi_write(COEF_ADDR, {6'b0, 2'(detector - 1), 2'b0, 6'(phase)});
    for (int part = 0; part < 4; part++) begin
      if (!coef_data_known || coef_data_written[part] != word[16*part +: 16])
        spi_write(COEF_DATA0 + 7'(part), word[16*part +: 16]);
      coef_data_written[part] = word[16*part +: 16];
    end
    coef_data_known = 1'b1;
    spi_write(COEF_CMD, 16'h0001);
  endtask

  // Without strobes a write is done long before the next frame, so BUSY is polled once a detector.
  task automatic load_coefficients();
    coef_data_known = 1'b0;
    for (int detector = 1; detector <= 3; detector++) begin
      for (int phase = 0; phase < 64; phase++)
        write_coef_word(detector, phase, coef_word[(detector - 1) * 64 + phase][63:0]);
      wait_coef_idle();
    end
  endtask

  // The filter may be reading the same memory, so the access waits for a free cycle.
  task automatic coef_readback(input int detector, input int phase);
    logic [63:0] word;
    logic [15:0] value;
    word = coef_word[(detector - 1) * 64 + phase][63:0];
    spi_write(COEF_ADDR, {6'b0, 2'(detector - 1), 2'b0, 6'(phase)});
    spi_write(COEF_CMD, 16'h0002);
    wait_coef_idle();
    for (int part = 0; part < 4; part++) begin
      spi_read(COEF_DATA0 + 7'(part), value);
      if (value != word[16*part +: 16])
        fail($sformatf("coefficient word %0d of detector %0d, COEF_DATA%0d mismatch: expected 0x%04h, got 0x%04h",
                       phase, detector, part, word[16*part +: 16], value));
      coef_data_written[part] = value;
    end
    coef_data_known = 1'b1;
    spi_write(COEF_CMD, 16'h0001);
    wait_coef_idle();
  endtask

  // SETUP
  logic [15:0] setup_value [0:127];
  bit          setup_written [0:127];

  // With hold_acq_reset set, every CONTROL write but the last keeps the datapath in reset.
  task automatic write_setup(input bit hold_acq_reset);
    logic [6:0]  address;
    logic [15:0] data;
    foreach (setup_written[index]) setup_written[index] = 1'b0;
    for (int index = 0; index < setup_count; index++) begin
      address = setup_word[index][22:16];
      data = setup_word[index][15:0];
      if (hold_acq_reset && address == CONTROL && index != setup_count - 1) data = data | ACQ_RESET;
      if (hold_acq_reset && index == setup_count - 1) begin
        fork
          spi_write(address, data);
          begin
            wait (spi_rise_count == 24);
            acq_reset_held = 1'b0;
          end
        join
      end else begin
        spi_write(address, data);
      end
      setup_value[address] = data;
      setup_written[address] = 1'b1;
    end
  endtask

  // ADC DRIVE
  logic [31:0] quiet_word = 32'h0;
  int          stream_cycle = -1;    // last stream word on the pins
  bit          stream_done = 1'b0;
  bit          stream_abort = 1'b0;
  logic        lock_at_stream_end = 1'b0;

  function automatic bit pins_hold(input logic [31:0] word, input logic line, input logic frame);
    return {adc_d3, adc_d2, adc_d1, adc_d0, line_sync, frame_sync} == {word, line, frame};
  endfunction

  task automatic drive_adc(input logic [31:0] word, input logic line, input logic frame);
    adc_d0 = word[7:0];
    adc_d1 = word[15:8];
    adc_d2 = word[23:16];
    adc_d3 = word[31:24];
    line_sync = line;
    frame_sync = frame;
  endtask

  task automatic drive_quiet();
    drive_adc(quiet_word, 1'b0, 1'b0);
  endtask

  // Word k is captured by the k-th rising edge after the stream starts. A word equal to the one on
  // the pins is not driven again, which saves a time step. The lock at the end of the stream is
  // STATUS.LOCK of the cycle that holds the last word, which the status_lock register shows from
  // the next edge on.
  task automatic play_stream();
    logic [39:0] word;
    stream_done = 1'b0;
    stream_abort = 1'b0;
    stream_cycle = -1;
    for (int index = 0; index < stream_count && !stream_abort; index++) begin
      @(posedge adc_clk);
      word = stream_word[index][39:0];
      if (!pins_hold(word[31:0], word[32], word[33])) begin
        #(ADC_DRIVE_NS);
        drive_adc(word[31:0], word[32], word[33]);
      end
      stream_cycle = index;
    end
    @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    drive_quiet();
    @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    lock_at_stream_end = status_lock;
    stream_done = 1'b1;
  endtask

  // Register writes at their stream cycles, with optional coefficient read-back in the gaps.
  localparam int READBACKS_MAX = 8;
  localparam int READBACK_CYCLES = 1500;    // one read-back with margin

  function automatic int write_cycle(input int index);
    return int'(write_word[index][55:24]);
  endfunction

  task automatic stream_register_writes(input int stop_cycle, input bit readback);
    int next_write = 0;
    int readbacks_done = 0;
    int readback_at;
    int readbacks;
    readbacks = (stream_count - stream_count / 8) / READBACK_CYCLES - 1;
    if (readbacks > READBACKS_MAX) readbacks = READBACKS_MAX;
    if (readbacks < 1) readbacks = 1;
    forever begin
      readback_at = stream_count / 8 + readbacks_done * ((stream_count - stream_count / 8) / (readbacks + 1));
      if (next_write < write_count && write_cycle(next_write) < stop_cycle && stream_cycle >= write_cycle(next_write)) begin
        spi_write(write_word[next_write][22:16], write_word[next_write][15:0]);
        next_write++;
      end else if (readback && readbacks_done < readbacks && stream_cycle >= readback_at
                   && stream_cycle + READBACK_CYCLES < stream_count
                   && (next_write >= write_count || write_cycle(next_write) > stream_cycle + READBACK_CYCLES)) begin
        coef_readback(1 + readbacks_done % 3, (readbacks_done * 23 + 5) % 64);
        readbacks_done++;
      end else if ((next_write >= write_count || write_cycle(next_write) >= stop_cycle)
                   && (!readback || readbacks_done >= readbacks || stream_cycle + READBACK_CYCLES >= stream_count
                       || stream_done)) begin
        break;
      end else begin
        @(posedge adc_clk);
      end
    end
    if (readback && readbacks_done < readbacks)
      fail($sformatf("only %0d of %0d coefficient read-backs fitted into the stream", readbacks_done, readbacks));
    if (readback) $display("%0d coefficient words read back during the stream", readbacks_done);
  endtask

  // RESETS
  // rst_n is low from the start, high until the reset synchronizers have released and the SPI has
  // armed, and then low again. The simulator resets an asynchronously reset flop only at an edge of
  // its reset, and only this second fall reaches every flop as one, whatever state the run starts
  // from. The SPI shift logic is also held in reset by spi_cs_n high, so an empty frame, opened
  // 100 ns after the release, is kept open across the fall to give that reset its edge as well.
  task automatic power_on_reset();
    drive_quiet();
    repeat (2) @(posedge adc_clk);
    #3.0;
    rst_n = 1'b1;
    #100.0;
    spi_cs_n = 1'b0;
    @(posedge adc_clk);
    #3.0;
    rst_n = 1'b0;
    #10.0;
    spi_cs_n = 1'b1;
    @(posedge adc_clk);
    judge = 1'b1;
    $asserton;
    repeat (2) @(posedge adc_clk);
    #3.0;
    rst_n = 1'b1;
    #100.0;
  endtask

  task automatic assert_chip_reset();
    rst_n = 1'b0;
    reset_events++;
    miso_window = 1'b0;
  endtask

  // The write that sets ACQ_RESET may still let bytes out until it takes effect, 60 ns after its last bit.
  task automatic enter_acq_reset(input logic [15:0] control_value);
    fork
      spi_write(CONTROL, control_value | ACQ_RESET);
      begin
        wait (spi_rise_count == 24);
        record_cut_allowed = 1'b1;
        #100.0;
        acq_reset_held = 1'b1;
        compare_count = received_count;
      end
    join
  endtask

  // CASE CHECKS
  // STATUS is read as soon as the stream ends, before the lock can time out on the quiet input.
  task automatic finish_case();
    int          tail = 0;
    logic [15:0] status_value;
    wait (stream_done);
    if (lock_at_stream_end !== meta_word[8][0])
      fail($sformatf("case %s: status_lock mismatch at the end of the stream: expected %0d, got %b",
                     case_name, meta_word[8][0], lock_at_stream_end));
    spi_read(STATUS, status_value);
    if (status_value !== meta_word[9][15:0])
      fail($sformatf("case %s: STATUS mismatch: expected 0x%04h, got 0x%04h", case_name, meta_word[9][15:0], status_value));

    while (tail < 20000) begin
      @(posedge adc_clk);
      tail++;
      if (received_count >= compare_count && tail >= 2000 && cycle - last_byte_cycle >= 2000) break;
    end

    $display("case %s: %0d of %0d bytes received, %0d mismatched, %0d extra, %0d records",
             case_name, received_count, compare_count, mismatch_count, extra_count, records_seen);
    if (received_count < compare_count)
      fail($sformatf("case %s: only %0d of %0d host bytes arrived", case_name, received_count, compare_count));
    if (first_mismatch >= 0)
      fail($sformatf("case %s: first mismatch at host byte %0d: expected 0x%02h, got 0x%02h", case_name,
                     first_mismatch, expected_byte[first_mismatch][7:0], received_byte[first_mismatch]));
  endtask

  // Photons are word bits 19:0, and a missing word counts as zero.
  function automatic int missed_pulses();
    int position = 0;
    int pixels;
    int offset;
    int expected_photons;
    int received_photons;
    int missed = 0;
    while (position + 12 <= expected_count) begin
      pixels = int'({expected_byte[position + 4][7:0], expected_byte[position + 5][7:0]});
      for (int word = 0; word < 3 * pixels; word++) begin
        offset = position + 12 + 4 * word;
        expected_photons = int'({expected_byte[offset + 1][3:0], expected_byte[offset + 2][7:0], expected_byte[offset + 3][7:0]});
        received_photons = 0;
        if (offset + 3 < received_count)
          received_photons = int'({received_byte[offset + 1][3:0], received_byte[offset + 2], received_byte[offset + 3]});
        if (expected_photons > received_photons) missed += expected_photons - received_photons;
      end
      position += 12 + 12 * pixels;
    end
    return missed;
  endfunction

  // MODEL CASES
  task automatic run_case(input string name, input bit readback);
    power_on_reset();
    load_case(name);
    quiet_word = stream_word[0][31:0];
    drive_quiet();
    load_coefficients();
    write_setup(1'b0);
    monitor_restart(1'b1, expected_count);
    fork
      play_stream();
      stream_register_writes(stream_count, readback);
    join
    finish_case();
  endtask

  task automatic test_workload();
    run_case("workload", 1'b1);
    $display("FIGURE missed_pulses %0d", missed_pulses());
    $display("FIGURE dwell_cycles %0d", meta_word[4][31:0]);
    $display("FIGURE laser_period_ps %0d", meta_word[5][31:0]);
    $display("FIGURE pulses %0d", meta_word[6][31:0]);
  endtask

  // SYNTHETIC STIMULUS
  // Channel 0 crosses CROSS_LEVEL on every sample n with n mod 4 = 2 (q = 18), so with PERIOD_INIT at
  // 4.0 samples the PLL issues its events in the cycles n with n mod 4 = 1, at P = 64 n + 18. A
  // line_sync first sampled at an edge m with m mod 4 = 1 then starts pixel 0 on a cycle c with
  // c mod 4 = 0, so a 16-cycle pixel holds exactly four events and the first-pulse offset is 82.
  // A spacing of 2 samples, with PERIOD_INIT at 2.0, puts a crossing on every even sample and keeps
  // the offset at 82.
  bit synthetic_on = 1'b0;
  int laser_spacing = 4;       // samples between channel-0 crossings
  int laser_dark_from = -1;    // channel 0 quiet from this sample on
  int probe_sample = -1;       // channel 0 sample that takes probe_code instead
  logic [7:0] probe_code = 8'd0;
  int frame_edge = -1;
  int line_edge = -1;
  int line_spacing = 0;
  int line_total = 0;
  bit sync_direct = 1'b0;      // line_sync and frame_sync are driven by the run itself

  task automatic synthetic_adc();
    int          sample;
    int          line_offset;
    logic [7:0]  level;
    logic [7:0]  laser;
    logic        line_level;
    logic        frame_level;
    while (synthetic_on) begin
      @(posedge adc_clk);
      sample = int'(cycle) + 1;
      level = (sample % laser_spacing == laser_spacing - 2) ? 8'd200 : 8'd10;
      laser = level;
      if (laser_dark_from >= 0 && sample >= laser_dark_from) laser = 8'd10;
      if (sample == probe_sample) laser = probe_code;
      line_offset = sample - line_edge;
      line_level = line_edge >= 0 && line_offset >= 0 && line_offset / line_spacing < line_total
                   && line_offset % line_spacing < 4;
      frame_level = frame_edge >= 0 && sample >= frame_edge && sample < frame_edge + 4;
      if (sync_direct) begin
        line_level = line_sync;
        frame_level = frame_sync;
      end
      if (!pins_hold({{3{level}}, laser}, line_level, frame_level)) begin
        #(ADC_DRIVE_NS);
        if (sync_direct) {adc_d3, adc_d2, adc_d1, adc_d0} = {{3{level}}, laser};
        else drive_adc({{3{level}}, laser}, line_level, frame_level);
      end
    end
    drive_quiet();
  endtask

  function automatic int next_line_edge(input int earliest);
    return earliest + ((1 - earliest) % 4 + 4) % 4;
  endfunction

  task automatic setup_synthetic(input int pixels, input int dwell, input int turnaround, input int repeats);
    for (int index = 0; index < 9; index++) spi_write(THRESHOLD1_1 + 7'(index), 16'h8000);
    spi_write(PIXELS, 16'(pixels));
    spi_write(DWELL, 16'(dwell));
    spi_write(TURNAROUND, 16'(turnaround));
    spi_write(REPEATS, 16'(repeats));
    spi_write(CONTROL, RUN);
  endtask

  // Every laser pulse of a pixel is class 3 on every detector, with thresholds at -32768. The pixel
  // counts saturate at 65535 and 4095 before the repeats are summed.
  task automatic expect_synthetic(input int records, input int pixels, input int events, input int repeats,
                                  input int first_line);
    int          position = 0;
    int          photons;
    int          multi;
    logic [31:0] word;
    photons = (3 * events > 65535) ? 65535 : 3 * events;
    multi = (events > 4095) ? 4095 : events;
    photons = repeats * photons;
    multi = repeats * multi;
    if (photons > 1048575) photons = 1048575;
    if (multi > 4095) multi = 4095;
    word = {12'(multi), 20'(photons)};
    for (int record = 0; record < records; record++) begin
      expected_byte[position + 0] = 9'h0A5;
      expected_byte[position + 1] = 9'h001;
      expected_byte[position + 2] = {1'b0, 8'((first_line + record) >> 8)};
      expected_byte[position + 3] = {1'b0, 8'(first_line + record)};
      expected_byte[position + 4] = {1'b0, 8'(pixels >> 8)};
      expected_byte[position + 5] = {1'b0, 8'(pixels)};
      expected_byte[position + 6] = {1'b0, 8'(laser_spacing)};
      expected_byte[position + 7] = 9'h000;
      expected_byte[position + 8] = 9'h000;
      expected_byte[position + 9] = 9'h000;
      expected_byte[position + 10] = 9'h000;
      expected_byte[position + 11] = 9'h052;
      position += 12;
      for (int index = 0; index < 3 * pixels; index++) begin
        for (int part = 0; part < 4; part++) expected_byte[position + part] = {1'b0, word[31 - 8 * part -: 8]};
        position += 4;
      end
    end
    expected_count = position;
  endtask

`ifdef STANWOOD_2K
  // HALF WORDS
  // With a dwell of 18, a pixel that starts in a cycle c with c mod 4 = 0 holds five events and one
  // that starts at c mod 4 = 2 holds four. Even and odd pixels, the halves of a line word, so get
  // different counts, and a line that starts 2 cycles later swaps them.
  function automatic int lattice_events(input int line, input int pixel, input int dwell, input int turnaround);
    int first;
    int events = 0;
    first = line_edge + line * line_spacing + 3 + turnaround + pixel * dwell;
    for (int index = first; index < first + dwell; index++)
      if (index % laser_spacing == 1) events++;
    return events;
  endfunction

  task automatic expect_lattice(input int records, input int pixels, input int dwell, input int turnaround,
                                input int repeats);
    int          position = 0;
    int          start;
    int          offset;
    int          events;
    logic [31:0] word;
    for (int record = 0; record < records; record++) begin
      start = line_edge + record * repeats * line_spacing + 3 + turnaround;
      offset = 64 * (((1 - start) % laser_spacing + laser_spacing) % laser_spacing) + 18;
      expected_byte[position + 0] = 9'h0A5;
      expected_byte[position + 1] = 9'h001;
      expected_byte[position + 2] = {1'b0, 8'(record >> 8)};
      expected_byte[position + 3] = {1'b0, 8'(record)};
      expected_byte[position + 4] = {1'b0, 8'(pixels >> 8)};
      expected_byte[position + 5] = {1'b0, 8'(pixels)};
      expected_byte[position + 6] = {1'b0, 8'(laser_spacing)};
      expected_byte[position + 7] = 9'h000;
      expected_byte[position + 8] = 9'h000;
      expected_byte[position + 9] = 9'h000;
      expected_byte[position + 10] = {1'b0, 8'(offset >> 8)};
      expected_byte[position + 11] = {1'b0, 8'(offset)};
      position += 12;
      for (int pixel = 0; pixel < pixels; pixel++) begin
        word = 32'h0;
        for (int repeat_index = 0; repeat_index < repeats; repeat_index++) begin
          events = lattice_events(record * repeats + repeat_index, pixel, dwell, turnaround);
          word += {12'(events), 20'(3 * events)};
        end
        for (int detector = 0; detector < 3; detector++) begin
          for (int part = 0; part < 4; part++) expected_byte[position + part] = {1'b0, word[31 - 8 * part -: 8]};
          position += 4;
        end
      end
    end
    expected_count = position;
  endtask

  // Lines come every line_spacing cycles, 2 mod 4, so that repeats alternate.
  task automatic lattice_acquisition(input int pixels, input int dwell, input int turnaround, input int repeats,
                                     input int records);
    line_geometry(16'(pixels), 16'(dwell), 16'(turnaround), 16'(repeats));
    frame_edge = int'(cycle) + 20;
    line_spacing = (turnaround + pixels * dwell + 40) / 4 * 4 + 2;
    line_total = records * repeats;
    line_edge = next_line_edge(int'(cycle) + 100);
    expect_lattice(records, pixels, dwell, turnaround, repeats);
    monitor_restart(1'b1, expected_count);
    wait (int'(cycle) > line_edge + line_total * line_spacing + 12 + 12 * pixels + 400);
    if (received_count != expected_count || first_mismatch >= 0)
      fail($sformatf("half words, %0d pixels, dwell %0d, %0d repeats: %0d of %0d host bytes, first mismatch at %0d",
                     pixels, dwell, repeats, received_count, expected_count, first_mismatch));
  endtask

`endif
  // STATUS_LOCK TIMING
  // The pin is a register that takes STATUS.LOCK at each rising edge, so a lock that changes in
  // cycle n reaches the pin at edge n + 1: the pin holds its old level until just before that edge
  // and has the new one just after it.
  task automatic expect_lock_edge(input int edge_number, input logic level, input string cause);
    if (int'(cycle) >= edge_number - 1) begin
      fail($sformatf("bench: status_lock edge %0d (%s) checked too late, at edge %0d", edge_number, cause, cycle));
      return;
    end
    wait (int'(cycle) == edge_number - 1);
    #(period_ns - 1.0);
    status_lock_not_before_edge: assert (status_lock === ~level)
      else fail($sformatf("status_lock is %b 1 ns before edge %0d, expected %b until that edge: %s",
                          status_lock, edge_number, ~level, cause));
    #(2.0);
    status_lock_at_edge: assert (status_lock === level)
      else fail($sformatf("status_lock is %b 1 ns after edge %0d, expected %b from that edge on: %s",
                          status_lock, edge_number, level, cause));
  endtask

  // On the exact lattice of the saturation run (spacing 2: a crossing on each even sample n with
  // C = E, its event issued in cycle n - 1, W exactly 2.0 samples), the lock is driven with crossings
  // whose samples the bench chooses. A crossing at sample n takes effect in cycle n + 9, the events
  // of cycles n + 9, n + 11, ... count towards the timeout, and the lock falls in the cycle after
  // the (LOCK_COUNT + 4)th of them. The channel stays dark but for the crossings named.
  function automatic int next_even_sample(input int earliest);
    return earliest + (earliest % 2);
  endfunction

  task automatic lock_timing();
    int last;
    int first;
    int second;

    // LOCK_COUNT 1: the lock, up, times out after the 5th event from the last lit crossing.
    spi_write(LOCK_COUNT, 16'h0001);
    last = next_even_sample(int'(cycle) + 4);
    laser_dark_from = last + 1;
    expect_lock_edge(last + 9 + 2 * 4 + 2, 1'b0,
                     $sformatf("STATUS.LOCK cleared in cycle %0d by the 5th event after the crossing at sample %0d (LOCK_COUNT 1)",
                               last + 9 + 2 * 4 + 1, last));

    // LOCK_COUNT 0: one crossing on the lattice (error 0) sets the lock, and 4 events clear it.
    spi_write(LOCK_COUNT, 16'h0000);
    probe_code = 8'd200;
    first = next_even_sample(int'(cycle) + 4);
    probe_sample = first;
    expect_lock_edge(first + 10, 1'b1,
                     $sformatf("STATUS.LOCK set in cycle %0d by the lone crossing at sample %0d (LOCK_COUNT 0)", first + 9, first));
    expect_lock_edge(first + 9 + 2 * 3 + 2, 1'b0,
                     $sformatf("STATUS.LOCK cleared in cycle %0d by the 4th event after the crossing at sample %0d (LOCK_COUNT 0)",
                               first + 9 + 2 * 3 + 1, first));

    // LOCK_COUNT 2: the first of two crossings leaves the lock down, the second sets it, and
    // 6 events clear it.
    spi_write(LOCK_COUNT, 16'h0002);
    first = next_even_sample(int'(cycle) + 4);
    second = first + 4;
    probe_sample = first;
    wait (int'(cycle) == first);
    probe_sample = second;
    expect_lock_edge(second + 10, 1'b1,
                     $sformatf("STATUS.LOCK set in cycle %0d by the crossings at samples %0d and %0d (LOCK_COUNT 2)",
                               second + 9, first, second));
    expect_lock_edge(second + 9 + 2 * 5 + 2, 1'b0,
                     $sformatf("STATUS.LOCK cleared in cycle %0d by the 6th event after the crossing at sample %0d (LOCK_COUNT 2)",
                               second + 9 + 2 * 5 + 1, second));

    probe_sample = -1;
    laser_dark_from = -1;
    spi_write(LOCK_COUNT, 16'h0008);
  endtask

  // SATURATION
  // With a pulse every 2 samples, the 32767 or more class-3 pulses of a 65535-cycle pixel saturate both
  // pixel counts, and 16 repeats give 1048560 photons.
  task automatic test_saturation();
    case_name = "saturation";
    power_on_reset();
    quiet_word = {4{8'd10}};
    laser_spacing = 2;
    synthetic_on = 1'b1;
    fork
      synthetic_adc();
    join_none
    spi_write(PERIOD_INIT_HI, 16'h0200);
    setup_synthetic(1, 65535, 0, 16);
    expect_synthetic(1, 1, 32767, 16, 0);
    monitor_restart(1'b1, expected_count);
    frame_edge = int'(cycle) + 20;
    line_spacing = 65540;
    line_total = 16;
    line_edge = next_line_edge(int'(cycle) + 400);
    wait (int'(cycle) > line_edge + 16 * line_spacing);
    repeat (4000) @(posedge adc_clk);
    if (received_count != expected_count || first_mismatch >= 0)
      fail($sformatf("saturation record: %0d of %0d bytes, first mismatch at %0d", received_count, expected_count, first_mismatch));
    if (status_lock !== 1'b1) fail("status_lock low with the laser running");
    check_register(STATUS, 16'h0021);
    check_register(7'h16, 16'h0000);
    check_register(7'h17, 16'h0200);
    check_register(PHASE_ERROR, 16'h0000);
    check_register(LINE_NUMBER, 16'h0001);
    check_register(PIXELS_ACTIVE + 7'd3, 16'h0010);
    lock_timing();

    // phase detector at half a period and at the PHASE_ERROR limits
    // A pulse 128 early lies as far from its own event as from the one before, and goes to the older.
    phase_probe(4, -2, 8'd200, 16'h0080);
    phase_probe(4, -2, 8'd141, 16'hFF88);
    phase_probe(20, -9, 8'd200, 16'hFE00);
    phase_probe(20, 9, 8'd200, 16'h01FF);
`ifdef STANWOOD_2K
    pairing_probe();
`endif
    synthetic_on = 1'b0;
    repeat (4) @(posedge adc_clk);
  endtask

  // The loop restarts with PERIOD_INIT at the spacing, so it seeds again and runs exactly on the
  // lattice once locked. Then one channel-0 crossing moves by shift samples, taking the probe code
  // (141 after a quiet sample gives q = 26), and the channel stays dark so that PHASE_ERROR keeps the
  // error of that one crossing.
  task automatic phase_probe(input int spacing, input int shift, input logic [7:0] code,
                             input logic [15:0] expected);
    int crossing;
    spi_write(CONTROL, 16'h0000);
    laser_spacing = spacing;
    spi_write(PERIOD_INIT_HI, 16'(spacing << 8));
    spi_write(CONTROL, RUN);
    wait (status_lock === 1'b1);
    repeat (20) @(posedge adc_clk);

    crossing = int'(cycle) + 2 * spacing;
    crossing += ((spacing - 2 - crossing) % spacing + spacing) % spacing;
    probe_code = code;
    probe_sample = crossing + shift;
    laser_dark_from = (shift < 0) ? probe_sample : crossing;
    expect_lock_edge(probe_sample + 10, 1'b0,
                     $sformatf("STATUS.LOCK cleared in cycle %0d by the crossing at sample %0d with error 0x%04h",
                               probe_sample + 9, probe_sample, expected));
    wait (int'(cycle) > crossing + 20 && int'(cycle) > probe_sample + 20);
    if (status_lock !== 1'b0) fail($sformatf("status_lock high after a crossing with error 0x%04h", expected));
    check_register(PHASE_ERROR, expected);
    laser_dark_from = -1;
    probe_sample = -1;
  endtask

`ifdef STANWOOD_2K
  // On the lattice of spacing 2 the event of a crossing at sample n is the third newest of the
  // history. Crossings at samples n - 10 and n take code 255 (q = 14), 4/64 of a sample before
  // their events. The first one's error moves P back by 1/64 from cycle n - 1, so the second
  // lies 3/64 before its event, while the event before that one would give -4 after the wrap.
  // KI is 0 to keep W at exactly 2.0.
  task automatic pairing_probe();
    int first;
    spi_write(CONTROL, 16'h0000);
    laser_spacing = 2;
    spi_write(PERIOD_INIT_HI, 16'h0200);
    spi_write(KI, 16'h0000);
    spi_write(CONTROL, RUN);
    wait (status_lock === 1'b1);
    repeat (20) @(posedge adc_clk);

    first = next_even_sample(int'(cycle) + 20);
    probe_code = 8'd255;
    probe_sample = first;
    wait (int'(cycle) == first);
    probe_sample = first + 10;
    laser_dark_from = first + 11;
    wait (int'(cycle) > first + 40);
    check_register(PHASE_ERROR, 16'hFFFD);
    laser_dark_from = -1;
    probe_sample = -1;
    spi_write(KI, 16'h0010);
  endtask

`endif
  // SPI
  int line_rise_cycle = 0;    // edge just before the last line_sync rise

  task automatic pulse_sync(input bit frame);
    @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    if (frame) begin
      frame_sync = 1'b1;
    end else begin
      line_sync = 1'b1;
      line_rise_cycle = int'(cycle);
    end
    repeat (4) @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    frame_sync = 1'b0;
    line_sync = 1'b0;
    repeat (4) @(posedge adc_clk);
  endtask

  task automatic check_irq(input logic expected);
    repeat (4) @(posedge adc_clk);
    if (status_irq !== expected) fail($sformatf("status_irq is %b, expected %b", status_irq, expected));
  endtask

  task automatic write_every(input logic [15:0] pattern);
    int          kind;
    logic [15:0] reset_value;
    logic [15:0] mask;
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (kind == READ_WRITE && 7'(address) != CONTROL) spi_write(7'(address), pattern);
    end
    spi_write(CONTROL, pattern);
  endtask

  // Read/write registers against the pattern, the period word against PERIOD_INIT (RUN is 0 or the
  // datapath is held), the rest against their reset values. The shadows are checked apart.
  task automatic check_pattern(input logic [15:0] pattern);
    int          kind;
    logic [15:0] reset_value;
    logic [15:0] mask;
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (kind == READ_WRITE) check_register(7'(address), pattern & mask);
      else if (address == 'h16 || address == 'h17) check_register(7'(address), pattern);
      else if (address == STATUS) check_register(STATUS, 16'h0000, 16'h000F);
      else if (address < PIXELS_ACTIVE || address > PIXELS_ACTIVE + 3) check_register(7'(address), reset_value);
    end
  endtask

  task automatic check_shadows(input logic [15:0] pixels, input logic [15:0] dwell, input logic [15:0] turnaround,
                               input logic [15:0] repeats);
    check_register(PIXELS_ACTIVE, limit_geometry(PIXELS, pixels));
    check_register(PIXELS_ACTIVE + 7'd1, limit_geometry(DWELL, dwell));
    check_register(PIXELS_ACTIVE + 7'd2, turnaround);
    check_register(PIXELS_ACTIVE + 7'd3, limit_geometry(REPEATS, repeats));
  endtask

  task automatic geometry(input logic [15:0] pixels, input logic [15:0] dwell, input logic [15:0] turnaround,
                          input logic [15:0] repeats);
    spi_write(PIXELS, pixels);
    spi_write(DWELL, dwell);
    spi_write(TURNAROUND, turnaround);
    spi_write(REPEATS, repeats);
  endtask

  task automatic test_spi();
    int          kind;
    logic [15:0] reset_value;
    logic [15:0] mask;
    logic [15:0] value;
    logic [63:0] sampled;
    int          first_record;
    int          early_start;
    int          overrun_start;
    int          offset;
    case_name = "spi";
    power_on_reset();
    quiet_word = {4{8'h10}};
    drive_quiet();
    monitor_restart(1'b0, 0);

    // reset values
    check_reset_values(1'b1);

    // read-only and unlisted addresses ignore writes
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (kind == READ_ONLY || kind == UNLISTED || kind == STICKY) spi_write(7'(address), 16'hFFFF);
    end
    check_reset_values(1'b1);

    // patterns
    write_every(16'hA5C3);
    check_pattern(16'hA5C3);
    write_every(16'h5A3C);
    check_pattern(16'h5A3C);
    check_shadows(16'h5A3C, 16'h5A3C, 16'h5A3C, 16'h5A3C);
    for (int address = PIXELS_ACTIVE; address <= PIXELS_ACTIVE + 3; address++) spi_write(7'(address), 16'hFFFF);
    check_shadows(16'h5A3C, 16'h5A3C, 16'h5A3C, 16'h5A3C);

    // back to reset values, shadows reloaded as the datapath leaves reset
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (kind == READ_WRITE && 7'(address) != CONTROL) spi_write(7'(address), reset_value);
    end
    spi_write(CONTROL, ACQ_RESET);
    spi_write(CONTROL, 16'h0000);
    check_reset_values(1'b0);

    // shadows at frame_sync, limited on the way in
    spi_write(CONTROL, RUN);
    geometry(16'd0, 16'd15, 16'd5, 16'd0);
    pulse_sync(1'b1);
    check_shadows(16'd0, 16'd15, 16'd5, 16'd0);
    geometry(16'd1025, 16'd16, 16'd0, 16'd17);
    pulse_sync(1'b1);
    check_shadows(16'd1025, 16'd16, 16'd0, 16'd17);
`ifdef STANWOOD_2K
    foreach (LONG_PIXELS[index]) begin
      spi_write(PIXELS, LONG_PIXELS[index]);
      check_register(PIXELS, LONG_PIXELS[index] & 16'h0FFF);
      pulse_sync(1'b1);
      check_register(PIXELS_ACTIVE, limit_geometry(PIXELS, LONG_PIXELS[index]));
    end
`endif
    geometry(16'd3, 16'd17, 16'd0, 16'd16);
    pulse_sync(1'b1);
    check_shadows(16'd3, 16'd17, 16'd0, 16'd16);
    spi_write(CONTROL, 16'h0000);
    spi_write(PIXELS, 16'd7);
    pulse_sync(1'b1);
    check_register(PIXELS_ACTIVE, 16'd3);

    // early line sync
    geometry(16'd4, 16'd16, 16'd2, 16'd1);
    spi_write(CONTROL, RUN);
    pulse_sync(1'b1);
    pulse_sync(1'b0);
    repeat (10) @(posedge adc_clk);
    pulse_sync(1'b0);
    early_start = line_rise_cycle + 2;
    repeat (300) @(posedge adc_clk);
    check_register(STATUS, 16'h0004, 16'h000E);
    check_irq(1'b1);
    if (records_seen != 1 || received_count != 60)
      fail($sformatf("early line sync: %0d records in %0d bytes, expected one of 60", records_seen, received_count));
    else check_empty_record(0, 4, 1'b0);

    // overrun while a record goes out
    first_record = received_count;
    geometry(16'd1, 16'd16, 16'd0, 16'd1);
    pulse_sync(1'b1);
    for (int line = 0; line < 3; line++) begin
      #(ADC_DRIVE_NS);
      line_sync = 1'b1;
      if (line == 0) overrun_start = int'(cycle);
      repeat (4) @(posedge adc_clk);
      #(ADC_DRIVE_NS);
      line_sync = 1'b0;
      repeat (14) @(posedge adc_clk);
    end
    repeat (200) @(posedge adc_clk);
    check_register(STATUS, 16'h0006, 16'h000E);
    if (records_seen < 2 || records_seen > 3)
      fail($sformatf("overrun: %0d records in all, expected 2 or 3", records_seen));
    else begin
      check_empty_record(first_record, 1, 1'b1);
      if (records_seen == 3) begin
        check_empty_record(first_record + 24, 1, 1'b0);
        if (received_byte[first_record + 24 + 3] != 8'd2)
          fail($sformatf("overrun: line number %0d after a dropped group, expected 2", received_byte[first_record + 27]));
      end

      // No crossing has come since RUN rose, so P holds and the offsets differ by the pixel starts alone.
      offset = (record_offset(0) - 64 * (overrun_start - early_start)) & 16'h3FFF;
      if (record_offset(first_record) != offset)
        fail($sformatf("first-pulse offset 0x%04h with P held, expected 0x%04h from the record %0d cycles before",
                       record_offset(first_record), offset, overrun_start - early_start));
    end

    // queue overflow, one detector at a time
    // Events come every 2 samples, and the detector under test holds each of them for 16 samples.
    // Detector 1 goes last, so that all three sticky bits are set for the interrupt tests. The
    // single crossing finds the history empty and is ignored, so even LOCK_COUNT 0 gives no lock.
    spi_write(PERIOD_INIT_HI, 16'h0200);
    spi_write(LOCK_COUNT, 16'h0000);
    for (int detector = 2; detector >= 0; detector--) begin
      spi_write(CONTROL, 16'h0000);
      spi_write(DELAY1 + 7'(detector), 16'h03FF);
      spi_write(CONTROL, RUN);
      lock_forbidden = 1'b1;
      repeat (4) @(posedge adc_clk);
      #(ADC_DRIVE_NS);
      adc_d0 = 8'd200;
      @(posedge adc_clk);
      #(ADC_DRIVE_NS);
      drive_quiet();
      repeat (100) @(posedge adc_clk);
      lock_forbidden = 1'b0;
      spi_write(CONTROL, 16'h0000);
      spi_write(DELAY1 + 7'(detector), 16'h0000);
      if (detector > 0) begin
        check_register(STATUS, 16'h000E, 16'h000E);
        spi_write(STATUS, 16'h0008);
        check_register(STATUS, 16'h0006, 16'h000E);
      end
    end
    spi_write(PERIOD_INIT_HI, 16'h0400);
    spi_write(LOCK_COUNT, 16'h0008);
    check_register(STATUS, 16'h000E, 16'h000E);

    // sticky bits, one enable at a time
    check_irq(1'b1);
    spi_write(IRQ_ENABLE, 16'h0000);
    check_irq(1'b0);
    spi_write(IRQ_ENABLE, 16'h0008);
    check_irq(1'b1);
    spi_write(STATUS, 16'h0008);
    check_irq(1'b0);
    check_register(STATUS, 16'h0006, 16'h000F);
    spi_write(IRQ_ENABLE, 16'h0002);
    check_irq(1'b1);
    spi_write(STATUS, 16'h0031);
    check_register(STATUS, 16'h0006, 16'h000F);
    spi_write(STATUS, 16'h0002);
    check_irq(1'b0);
    spi_write(IRQ_ENABLE, 16'h0004);
    check_irq(1'b1);
    spi_write(STATUS, 16'h0004);
    check_irq(1'b0);
    check_register(STATUS, 16'h0000, 16'h000F);
    spi_write(IRQ_ENABLE, 16'h000E);

    // frames cut short
    spi_write(KP, 16'h0055);
    spi_frame({40'h0, 1'b1, KP, 16'h00AA} >> 4, 20, 1'b0, 2.0 * SPI_HALF_NS, sampled);
    check_register(KP, 16'h0055);
    spi_frame({40'h0, 1'b1, KP, 16'h00AA} >> 1, 23, 1'b0, 2.0 * SPI_HALF_NS, sampled);
    check_register(KP, 16'h0055);
    spi_frame({32'h0, 1'b0, ID, 8'h00, 16'h0000} >> 20, 12, 1'b1, 2.0 * SPI_HALF_NS, sampled);
    check_register(ID, CHIP_ID);
    spi_frame({32'h0, 1'b0, ID, 8'h00, 16'h0000} >> 8, 24, 1'b1, 2.0 * SPI_HALF_NS, sampled);
    if (sampled[7:0] != 8'h53) fail($sformatf("read cut after 24 bits gave 0x%02h, expected 0x53", sampled[7:0]));
    spi_write(KP, 16'h0066);
    check_register(KP, 16'h0066);

    // chip select rising 5 ns after the last edge
    spi_frame({40'h0, 1'b1, KI, 16'h005A}, 24, 1'b0, SPI_EDGE_NS, sampled);
    check_register(KI, 16'h005A);
    spi_frame({40'h0, 1'b1, LOCK_WINDOW, 16'h00A5}, 24, 1'b0, SPI_HALF_NS + SPI_EDGE_NS, sampled);
    check_register(LOCK_WINDOW, 16'h00A5);
    spi_frame({40'h0, 1'b1, LOCK_COUNT, 16'h0033}, 24, 1'b0, SPI_EDGE_NS, sampled);
    spi_write(LOCK_COUNT + 7'd4, 16'h0155);
    check_register(LOCK_COUNT, 16'h0033);
    check_register(LOCK_COUNT + 7'd4, 16'h0155);

    // bits after the 24th are ignored, and spi_miso is low after the read data
    spi_frame({24'h0, 1'b1, KP, 16'h0011, 16'hFFFF}, 40, 1'b0, 2.0 * SPI_HALF_NS, sampled);
    check_register(KP, 16'h0011);
    spi_frame({24'h0, 1'b0, ID, 8'h00, 16'h0000, 8'hFF}, 40, 1'b1, 2.0 * SPI_HALF_NS, sampled);
    if (sampled[23:8] != CHIP_ID) fail($sformatf("ID read in a 40-bit frame gave 0x%04h", sampled[23:8]));

    // back-to-back frames at the minimum chip-select high time
    for (int index = 0; index < 4; index++) spi_write(7'h04 + 7'(index), 16'h0100 + 16'(index * 37));
    for (int index = 0; index < 4; index++) check_register(7'h04 + 7'(index), 16'h0100 + 16'(index * 37));
    spi_read(ID, value);
    spi_read(ID, value);
    if (value != CHIP_ID) fail($sformatf("ID read back to back gave 0x%04h", value));

    // read frames write nothing
    // DT_KNEE1 reads back with bit 15 set and the address of DT_KNEE2 in bits 14:8, so that a read
    // frame mistaken for a write would reach DT_KNEE2. MOSI carries ones and a pattern after the first byte.
    spi_write(DT_KNEE2, 16'h0F0F);
    spi_write(DT_KNEE1, {1'b1, DT_KNEE2, 8'h5A});
    spi_frame({32'h0, 1'b0, DT_KNEE1, 8'hFF, 16'h96C3}, 32, 1'b1, 2.0 * SPI_HALF_NS, sampled);
    if (sampled[15:0] != {1'b1, DT_KNEE2, 8'h5A})
      fail($sformatf("DT_KNEE1 read with MOSI driven gave 0x%04h, expected 0x%04h", sampled[15:0], {1'b1, DT_KNEE2, 8'h5A}));
    spi_read(DT_KNEE2, value);
    if (value != 16'h0F0F)
      fail($sformatf("a read frame of register 0x%02h changed register 0x%02h from 0x%04h to 0x%04h",
                     DT_KNEE1, DT_KNEE2, 16'h0F0F, value));
    check_register(DT_KNEE1, {1'b1, DT_KNEE2, 8'h5A});
    spi_write(DT_KNEE1, 16'hFFFF);
    spi_write(DT_KNEE2, 16'hFFFF);

    // write frames run on past the 24th bit
    // The first frame's data ends in {1, DT_KNEE1} and ones follow, so that its last 24 bits look like a
    // write of 0xFFFF to DT_KNEE1. The second frame goes on into a whole write frame of DT_KNEE3.
    spi_frame({24'h0, 1'b1, DT_KNEE1, 8'h5A, 1'b1, DT_KNEE1, 16'hFFFF}, 40, 1'b0, 2.0 * SPI_HALF_NS, sampled);
    check_register(DT_KNEE1, {8'h5A, 1'b1, DT_KNEE1});
    check_register(DT_KNEE2, 16'hFFFF);
    spi_frame({16'h0, 1'b1, DT_KNEE2, 16'h3C5A, 1'b1, DT_KNEE3, 16'h0F0F}, 48, 1'b0, 2.0 * SPI_HALF_NS, sampled);
    check_register(DT_KNEE2, 16'h3C5A);
    check_register(DT_KNEE3, 16'hFFFF);
    check_register(DT_KNEE1, {8'h5A, 1'b1, DT_KNEE1});
    spi_write(DT_KNEE1, 16'hFFFF);
    spi_write(DT_KNEE2, 16'hFFFF);

    // test mode: spi_miso is driven while spi_cs_n is low and released while it is high, as in
    // normal operation. rst_n holds every flop in reset, so that the scan chain outputs on
    // host_data[3:0] stay 0 on a netlist as well.
    assert_chip_reset();
    repeat (4) @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    test_mode = 1'b1;
    repeat (4) @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    check_miso_line(1'b0, "in test mode with spi_cs_n high");
    spi_cs_n = 1'b0;
    #(MISO_DRIVE_NS);
    check_miso_line(1'b1, "in test mode with spi_cs_n low");
    spi_cs_n = 1'b1;
    #(MISO_RELEASE_NS);
    check_miso_line(1'b0, "in test mode after spi_cs_n rose");
    test_mode = 1'b0;
    repeat (4) @(posedge adc_clk);
    #(ADC_DRIVE_NS);
    rst_n = 1'b1;
    #(100.0);
    check_register(ID, CHIP_ID);
  endtask

  // The pull is high and then low, each for MISO_PULL_NS: a driven line holds one known level, a
  // released one follows the pull. Only for a chip whose spi_miso holds still meanwhile.
  task automatic check_miso_line(input bit driven, input string where);
    logic at_high;
    logic at_low;
    miso_pull = 1'b1;
    #(MISO_PULL_NS);
    at_high = spi_miso;
    miso_pull = 1'b0;
    #(MISO_PULL_NS);
    at_low = spi_miso;
    miso_pull = 1'b1;
    if (driven) begin
      spi_miso_driven_in_test_mode: assert (at_high === at_low && !$isunknown(at_high))
        else fail($sformatf("spi_miso is %b with the bench's pull high and %b with it low %s: not driven", at_high, at_low, where));
    end else begin
      spi_miso_released_in_test_mode: assert (at_high === 1'b1 && at_low === 1'b0)
        else fail($sformatf("spi_miso is %b with the bench's pull high and %b with it low %s: not released", at_high, at_low, where));
    end
  endtask

  // First-pulse offset of the record that starts at host byte start.
  function automatic int record_offset(input int start);
    return int'({received_byte[start + 10], received_byte[start + 11]});
  endfunction

  // Record of a line without laser events: zero words, period word from PERIOD_INIT.
  task automatic check_empty_record(input int start, input int pixels, input bit line_known);
    logic [7:0] expected;
    for (int index = 0; index < 12 + 12 * pixels; index++) begin
      case (index)
        0: expected = 8'hA5;
        5: expected = 8'(pixels);
        6: expected = 8'h04;
        default: expected = 8'h00;
      endcase
      if ((index == 2 || index == 3) && !line_known) continue;
      if (index == 10 || index == 11) continue;
      if (received_byte[start + index] != expected)
        fail($sformatf("record byte %0d mismatch: expected 0x%02h, got 0x%02h", index, expected, received_byte[start + index]));
    end
  endtask

  // CHIP RESET
  task automatic test_reset_chip();
    int bytes_before;
`ifdef STANWOOD_2K
    logic [15:0] register_value;
`endif
    case_name = "reset_chip";
    power_on_reset();
    quiet_word = {4{8'd10}};
    drive_quiet();
    monitor_restart(1'b0, 0);

    // a sticky bit to be cleared by the reset
    geometry(16'd4, 16'd16, 16'd0, 16'd1);
    spi_write(CONTROL, RUN);
    pulse_sync(1'b1);
    pulse_sync(1'b0);
    repeat (10) @(posedge adc_clk);
    pulse_sync(1'b0);
    repeat (200) @(posedge adc_clk);
    check_register(STATUS, 16'h0004, 16'h000E);

    // records from the synthetic stream, each checked whole
    synthetic_on = 1'b1;
    fork
      synthetic_adc();
    join_none
    spi_write(KI, 16'h0020);
    spi_write(LOCK_COUNT, 16'h0004);
    spi_write(DELAY1, 16'h0040);
    spi_write(DELAY1 + 7'd1, 16'h0080);
    spi_write(DELAY1 + 7'd2, 16'h00C0);
    spi_write(IRQ_ENABLE, 16'h0004);
    setup_synthetic(8, 16, 4, 2);
    expect_synthetic(40, 8, 4, 2, 0);
    monitor_restart(1'b1, expected_count);
    frame_edge = int'(cycle) + 20;
    line_spacing = 160;
    line_total = 80;
    line_edge = next_line_edge(int'(cycle) + 100);

    // reset in the middle of a record and of a write frame
    wait (records_seen == 3);
    wait (record_position == 10);
    fork
      spi_write(KI, 16'h00AB);
      begin
        wait (spi_rise_count == 12);
        #10.0;
        assert_chip_reset();
        #1.0;
        bytes_before = received_count;
        compare_count = received_count;
        if (record_position == 0) fail("the chip reset did not fall inside a record");
      end
    join
    if (bytes_before < 3 * 108 + 12) fail($sformatf("only %0d bytes before the chip reset", bytes_before));
    #(100.0);
    rst_n = 1'b1;

    // first frame 100 ns after the release is a write
    #(100.0);
    spi_write(KP, 16'h00C3);
    check_register(KP, 16'h00C3);
    spi_write(KP, 16'h0040);
    check_reset_values(1'b0);
    check_irq(1'b0);

    // first frame 100 ns after the release is a read
    assert_chip_reset();
    #(200.0);
    rst_n = 1'b1;
    #(100.0);
    check_register(ID, CHIP_ID);
    check_register(CONTROL, 16'h0000);

    // release inside a read frame
    spi_write(KI, 16'h0055);
    reset_inside_frame(1'b1, {46{1'b1}});
    check_reset_values(1'b1);
    spi_write(KI, 16'h0055);
    reset_inside_frame(1'b0, 46'h0);
    check_register(KI, 16'h0010);
    check_register(CONTROL, 16'h0000);
    check_register(ID, CHIP_ID);
    check_register(7'h7F, 16'h0000);
    reset_inside_frame(1'b0, {24'h810003, 22'h0});
    check_register(CONTROL, 16'h0000);
    check_register(7'h7F, 16'h0000);
`ifdef STANWOOD_2K

    // frame opened before the core sees spi_cs_n
    // rst_n rises 3 ns after an edge and spi_cs_n falls 2 ns after the second edge, where the core
    // is released. The core never sees spi_cs_n high before the frame, so the write must be ignored.
    assert_chip_reset();
    #(100.0);
    @(posedge adc_clk);
    #3.0;
    rst_n = 1'b1;
    repeat (2) @(posedge adc_clk);
    #2.0;
    spi_write(KP, 16'h00C3);
    spi_read(KP, register_value);
    if (register_value !== 16'h0040)
      fail($sformatf("KP is 0x%04h after a write whose spi_cs_n fell before the core saw it high, expected the reset value 0x0040",
                     register_value));
    spi_write(KP, 16'h00C3);
    check_register(KP, 16'h00C3);
`endif

    synthetic_on = 1'b0;
    repeat (8) @(posedge adc_clk);
    if (received_count != bytes_before)
      fail($sformatf("%0d host bytes after the chip reset, with RUN cleared", received_count - bytes_before));
  endtask

  // A read of ID, reset from its 4th to its 10th rising edge; rest holds the MOSI bits from edge 11 on.
  task automatic reset_inside_frame(input logic fill, input logic [45:0] rest);
    logic [63:0] sampled;
    fork
      spi_frame({8'h00, 4'h0, {6{fill}}, rest}, 56, 1'b1, 2.0 * SPI_HALF_NS, sampled);
      begin
        wait (spi_rise_count == 4);
        #10.0;
        assert_chip_reset();
        wait (spi_rise_count == 10);
        #10.0;
        rst_n = 1'b1;
      end
    join
    #(100.0);
  endtask

  // DATAPATH RESET
  task automatic test_reset_datapath();
    logic [15:0] control_value;
    int          kind;
    logic [15:0] reset_value;
    logic [15:0] mask;
    int          middle;
`ifdef STANWOOD_2K
    int          last_sync;
    int          line_start;
    logic [15:0] pixels;
    logic [15:0] dwell;
    logic [15:0] turnaround;
    logic [64:0] coef_loaded [0:COEF_WORDS-1];
    bit          coef_same = 1'b1;
`endif
    case_name = "reset_datapath";
    power_on_reset();
`ifdef STANWOOD_2K
    load_case("full_line");
    quiet_word = stream_word[0][31:0];
    drive_quiet();
    load_coefficients();
    write_setup(1'b0);
    control_value = setup_value[CONTROL];
    monitor_restart(1'b1, expected_count);

    // The case ends inside a line of 2048 pixels, which runs on into the quiet input, and
    // ACQ_RESET comes in its pixel 1200. The sync driven after edge c acts in cycle c + 3.
    last_sync = stream_count - 1;
    while (last_sync > 0 && !(stream_word[last_sync][32] && !stream_word[last_sync - 1][32])) last_sync--;
    fork
      play_stream();
      stream_register_writes(stream_count, 1'b0);
      begin
        wait (stream_cycle == last_sync);
        line_start = int'(cycle) + 4;
      end
    join
    finish_case();
    for (int index = 0; index < write_count; index++) begin
      setup_value[write_word[index][22:16]] = write_word[index][15:0];
      setup_written[write_word[index][22:16]] = 1'b1;
    end
    spi_read(PIXELS_ACTIVE, pixels);
    spi_read(PIXELS_ACTIVE + 7'd1, dwell);
    spi_read(PIXELS_ACTIVE + 7'd2, turnaround);
    middle = line_start + int'(turnaround) + 1200 * int'(dwell);
    if (pixels <= 1200 || int'(cycle) + 200 > middle)
      abort_run($sformatf("bench: no pixel 1200 ahead in the last line of %s (%0d pixels, now cycle %0d, pixel 1200 at %0d)",
                          case_name, pixels, cycle, middle));
    wait (int'(cycle) >= middle - 200);
    enter_acq_reset(control_value);
    $display("ACQ_RESET set in pixel %0d of %0d after %0d host bytes", (int'(cycle) - line_start - int'(turnaround)) / int'(dwell),
             pixels, received_count);
    repeat (3000) @(posedge adc_clk);
`else
    load_case("workload");
    quiet_word = stream_word[0][31:0];
    drive_quiet();
    load_coefficients();
    write_setup(1'b0);
    control_value = setup_value[CONTROL];
    monitor_restart(1'b1, expected_count);

    // ACQ_RESET in mid-stream, the ADC streaming on into the held datapath
    middle = stream_count / 2;
    fork
      play_stream();
      begin
        stream_register_writes(middle, 1'b0);
        wait (stream_cycle >= middle);
        enter_acq_reset(control_value);
        $display("ACQ_RESET set at stream cycle %0d after %0d host bytes", stream_cycle, received_count);
        repeat (3000) @(posedge adc_clk);
        stream_abort = 1'b1;
      end
    join
    if (first_mismatch >= 0)
      fail($sformatf("workload before ACQ_RESET: first mismatch at host byte %0d: expected 0x%02h, got 0x%02h",
                     first_mismatch, expected_byte[first_mismatch][7:0], received_byte[first_mismatch]));
    if (received_count == 0) fail("no host bytes before ACQ_RESET");
`endif

    // registers keep their values
    check_register(CONTROL, control_value | ACQ_RESET);
    check_register(STATUS, 16'h0000, 16'h0001);
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (setup_written[address] && kind == READ_WRITE && 7'(address) != CONTROL)
        check_register(7'(address), setup_value[address] & mask);
    end
    spi_write(STATUS, 16'h000E);
    check_register(STATUS, 16'h0000, 16'h000F);

    // next case set up while held, its last write releasing the datapath
    for (int address = 0; address < 128; address++) begin
      register_info(7'(address), kind, reset_value, mask);
      if (setup_written[address] && kind == READ_WRITE && 7'(address) != CONTROL) spi_write(7'(address), reset_value);
    end
`ifdef STANWOOD_2K
    // The coefficient memories keep their words through ACQ_RESET, so equal words are not loaded again.
    foreach (coef_word[index]) coef_loaded[index] = coef_word[index];
    load_case("halves");
    quiet_word = stream_word[0][31:0];
    drive_quiet();
    foreach (coef_word[index]) if (coef_word[index] != coef_loaded[index]) coef_same = 1'b0;
    if (!coef_same) load_coefficients();
`else
    load_case("baseline_track");
    quiet_word = stream_word[0][31:0];
    drive_quiet();
    load_coefficients();
`endif
    monitor_restart(1'b1, expected_count);
    record_cut_allowed = 1'b0;
    write_setup(1'b1);
    fork
      play_stream();
      stream_register_writes(stream_count, 1'b0);
    join
    finish_case();
  endtask

  // MEMORY TEST
  localparam logic [6:0] PERIOD_INIT_LO  = 7'h10;
  localparam logic [6:0] MBIST_CONTROL   = 7'h50;
  localparam logic [6:0] MBIST_INJECT    = 7'h51;
  localparam logic [6:0] MBIST_STATUS    = 7'h52;
  localparam logic [6:0] MBIST_FAIL_ADDR = 7'h53;
  localparam logic [6:0] MBIST_FAIL_INFO = 7'h54;
  localparam logic [6:0] MBIST_REASON    = 7'h55;

  localparam logic [7:0]  MBIST_KEY    = 8'h4D;
  localparam logic [15:0] BIST_START   = 16'h4D01;
  localparam logic [15:0] BIST_ABORT   = 16'h4D04;
  localparam logic [15:0] BIST_BUSY    = 16'h0200;
  localparam logic [15:0] BIST_DONE    = 16'h0400;
  localparam logic [15:0] BIST_ABORTED = 16'h0800;
  localparam logic [15:0] BIST_REFUSED = 16'h1000;
  localparam logic [15:0] BIST_IGNORED = 16'h2000;
  localparam logic [15:0] BIST_INJECT  = 16'h4000;
  localparam logic [15:0] BIST_FLAGS   = 16'h7E00;    // MBIST_STATUS without FAIL, which is read once BUSY is 0

  localparam int  LINE_WORDS  = 1024;
  localparam int  COEF_PHASES = 64;
`ifdef STANWOOD_2K
  localparam int  TEST_CYCLES = 30725;
`else
  localparam int  TEST_CYCLES = 22533;
`endif
  localparam int  STOP_CYCLES = 6;       // failing compare to BUSY low
  localparam int  SYNC_MARGIN = 3;
  localparam real SCK_PHASE_NS = 3.0;    // timed SCK edges after an adc_clk edge

  localparam logic [63:0] CHECKER_EVEN = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] CHECKER_ODD  = 64'h5555_5555_5555_5555;

  realtime     start_time = 0.0;    // 24th rising SCK edge of the last timed start
  logic [15:0] kept_status;         // results of the last finished test
  logic [15:0] kept_address;
  logic [15:0] kept_info;

  // FRAME SERVER
  // Every frame of this run is made by this one process, so that the simulator builds the frame
  // logic once and not at each call.
  bit          frame_request = 1'b0;
  bit          frame_read = 1'b0;
  logic [6:0]  frame_address;
  logic [15:0] frame_data;

  initial forever begin
    wait (frame_request);
    if (frame_read) spi_read(frame_address, frame_data);
    else spi_write(frame_address, frame_data);
    frame_request = 1'b0;
  end

  task automatic bist_write(input logic [6:0] address, input logic [15:0] data);
    frame_address = address;
    frame_data = data;
    frame_read = 1'b0;
    frame_request = 1'b1;
    wait (!frame_request);
  endtask

  task automatic bist_read(input logic [6:0] address, output logic [15:0] data);
    frame_address = address;
    frame_read = 1'b1;
    frame_request = 1'b1;
    wait (!frame_request);
    data = frame_data;
  endtask

  task automatic coef_idle();
    logic [15:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      bist_read(COEF_CMD, value);
      if (value[14:0] != 0) fail($sformatf("COEF_CMD reads 0x%04h, only bit 15 may be set", value));
      if (!value[15]) return;
    end
    fail("COEF_CMD.BUSY still set after 50 polls");
  endtask

  task automatic coef_write(input int detector, input int phase, input logic [63:0] word);
    bist_write(COEF_ADDR, {6'b0, 2'(detector - 1), 2'b0, 6'(phase)});
    for (int part = 0; part < 4; part++) bist_write(COEF_DATA0 + 7'(part), word[16*part +: 16]);
    bist_write(COEF_CMD, 16'h0001);
  endtask

  task automatic synthetic_setup(input int pixels, input int dwell, input int turnaround, input int repeats);
    for (int index = 0; index < 9; index++) bist_write(THRESHOLD1_1 + 7'(index), 16'h8000);
    line_geometry(16'(pixels), 16'(dwell), 16'(turnaround), 16'(repeats));
    bist_write(CONTROL, RUN);
  endtask

  task automatic line_geometry(input logic [15:0] pixels, input logic [15:0] dwell, input logic [15:0] turnaround,
                               input logic [15:0] repeats);
    bist_write(PIXELS, pixels);
    bist_write(DWELL, dwell);
    bist_write(TURNAROUND, turnaround);
    bist_write(REPEATS, repeats);
  endtask

  // TIMED FRAMES
  // The start is taken at an edge a fixed number of adc_clk edges after the 24th rising SCK edge
  // of its write, and a register is read the same number of edges after the 8th edge of its read,
  // since both pass the same synchroniser. The bench puts these SCK edges at the same phase of
  // adc_clk, so a read "at edge k" sees the state of about edge k of the test. A read may still
  // be taken an edge or two earlier or later than the write's effect, which SYNC_MARGIN covers.
  function automatic real sck_rise_ns(input int number);
    return SPI_HALF_NS * real'(2 * number - 1);
  endfunction

  task automatic frame_at(input realtime rise_time, input int number, input string what);
    realtime delay;
    delay = rise_time - sck_rise_ns(number) - $realtime;
    if (delay < 0.0) fail($sformatf("bench: %s is %0.1f ns late", what, -delay));
    else #(delay);
  endtask

  task automatic timed_start(input logic [15:0] command);
    @(posedge adc_clk);
    start_time = $realtime + SCK_PHASE_NS + period_ns * real'(int'(sck_rise_ns(24) / period_ns) + 1);
    frame_at(start_time, 24, "start");
    bist_write(MBIST_CONTROL, command);
  endtask

  task automatic write_at_edge(input logic [6:0] address, input logic [15:0] data, input int edge_number);
    frame_at(start_time + edge_number * period_ns, 24, $sformatf("write at edge %0d", edge_number));
    bist_write(address, data);
  endtask

  task automatic check_at_edge(input logic [6:0] address, input int edge_number, input logic [15:0] expected,
                               input logic [15:0] mask, input string what);
    logic [15:0] value;
    frame_at(start_time + edge_number * period_ns, 8, $sformatf("read at edge %0d", edge_number));
    bist_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h at edge %0d of the test, expected 0x%04h (mask 0x%04h)",
                     what, address, value & mask, edge_number, expected & mask, mask));
  endtask

  // RESULTS
  task automatic check_bist(input logic [6:0] address, input logic [15:0] expected, input string what,
                            input logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    bist_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                     what, address, value & mask, expected & mask, mask));
  endtask

  task automatic wait_bist_idle(input int cycles, input string what);
    logic [15:0] value;
    int          limit;
    limit = int'(cycle) + cycles;
    do bist_read(MBIST_STATUS, value);
    while (value[9] !== 1'b0 && int'(cycle) < limit);
    if (value[9] !== 1'b0) fail($sformatf("%s: MBIST_STATUS.BUSY still %b after %0d cycles", what, value[9], cycles));
  endtask

  task automatic check_results(input logic [15:0] status, input logic [15:0] address, input logic [15:0] info,
                               input logic [15:0] reason, input string what);
    check_bist(MBIST_STATUS, status, what);
    check_bist(MBIST_FAIL_ADDR, address, what);
    check_bist(MBIST_FAIL_INFO, info, what);
    check_bist(MBIST_REASON, reason, what);
  endtask

  // A refused start leaves the last results and sets REFUSED.
  task automatic check_refused(input logic [15:0] reason, input string what);
    check_results(kept_status | BIST_REFUSED, kept_address, kept_info, reason, what);
  endtask

  // SCHEDULE
  // Edge at which the read of a word is compared.
`ifdef STANWOOD_2K
  // Element 6 takes 8 cycles a word on the line memories between their backgrounds, and an
  // injection names the read of its step 0.
  function automatic int compare_edge(input int macro, input int address, input int element, input int background);
    int words;
    int position;
    int read_edge;
    if (macro < 6 && element == 6) return 3 + 11 * LINE_WORDS + 8 * address + 1 + 3;
    words = (macro < 6) ? LINE_WORDS : COEF_PHASES;
    position = (element == 3 || element == 4) ? words - 1 - address : address;
    read_edge = 3 + ((macro < 6) ? 19 : 11) * words * background + (2 * element - 1) * words + 2 * position;
    return read_edge + ((macro < 6) ? 3 : 2);
  endfunction
`else
  function automatic int compare_edge(input int macro, input int address, input int element, input int background);
    int words;
    int position;
    int read_edge;
    words = (macro < 6) ? LINE_WORDS : COEF_PHASES;
    position = (element == 3 || element == 4) ? words - 1 - address : address;
    read_edge = 3 + 11 * words * background + (2 * element - 1) * words + 2 * position;
    return read_edge + ((macro < 6) ? 3 : 2);
  endfunction
`endif

  function automatic logic [15:0] bist_command(input int element, input int background, input bit inject);
    return {MBIST_KEY, 1'(background), 3'(element), 2'b00, inject, 1'b1};
  endfunction

  // The status is read once before the failing compare, to show the test still running, or once
  // after the stop, to show it ended within STOP_CYCLES.
  task automatic injected_test(input int macro, input int address, input int element, input int background,
                               input bit before_compare);
    int    compare;
    string what;
    what = $sformatf("fail injected in macro %0d at address %0d, element %0d, background %0d",
                     macro, address, element, background);
    compare = compare_edge(macro, address, element, background);
    bist_write(MBIST_INJECT, {2'b01, 4'(macro), 10'(address)});
    timed_start(bist_command(element, background, 1'b1));
    if (before_compare)
      check_at_edge(MBIST_STATUS, compare - SYNC_MARGIN, BIST_BUSY | BIST_INJECT, BIST_FLAGS, what);
    else
      check_at_edge(MBIST_STATUS, compare + STOP_CYCLES + SYNC_MARGIN, BIST_DONE | BIST_INJECT, BIST_FLAGS, what);
    wait_bist_idle(compare + 1000, what);
    kept_status = BIST_DONE | BIST_INJECT | 16'(1 << macro);
    kept_address = 16'(address);
`ifdef STANWOOD_2K
    // An injected read differs in both halves, and an injection in element 6 names step 0.
    kept_info = {4'h0, 2'b11, 2'b00, 1'(background), 3'(element), 4'(macro)};
`else
    kept_info = {8'h00, 1'(background), 3'(element), 4'(macro)};
`endif
    check_results(kept_status, kept_address, kept_info, 16'h0000, what);
    check_bist(MBIST_INJECT, {2'b00, 4'(macro), 10'(address)}, what);
  endtask

  // An injection that names no read must not stop the test, which is aborted after watch_edge.
  task automatic unread_injection(input int macro, input int address, input int element, input int background,
                                  input int watch_edge);
    string what;
    what = $sformatf("injection that names no read (macro %0d, address %0d, element %0d, background %0d)",
                     macro, address, element, background);
    bist_write(MBIST_INJECT, {2'b01, 4'(macro), 10'(address)});
    timed_start(bist_command(element, background, 1'b1));
    check_at_edge(MBIST_STATUS, watch_edge, BIST_BUSY | BIST_INJECT, BIST_FLAGS, what);
    bist_write(MBIST_CONTROL, BIST_ABORT);
    wait_bist_idle(100, what);
    check_results(BIST_ABORTED | BIST_INJECT, 16'h0000, 16'h0000, 16'h0000, what);
  endtask

  // COEFFICIENT WORDS
  task automatic check_coef_word(input int detector, input int phase, input logic [63:0] expected, input string what);
    logic [15:0] value;
    logic [63:0] word;
    bist_write(COEF_ADDR, {6'b0, 2'(detector - 1), 2'b0, 6'(phase)});
    bist_write(COEF_CMD, 16'h0002);
    coef_idle();
    for (int part = 0; part < 4; part++) begin
      bist_read(COEF_DATA0 + 7'(part), value);
      word[16*part +: 16] = value;
    end
    if (word !== expected)
      fail($sformatf("%s: coefficient word %0d of detector %0d is 0x%016h, expected 0x%016h",
                     what, phase, detector, word, expected));
  endtask

  // RUN
  task automatic test_mbist();
    logic [15:0] value;
    logic [15:0] coef_data_before [0:3];
    bit          pending;
    int          abort_edge;
    case_name = "mbist";
    power_on_reset();
    quiet_word = {4{8'd10}};
    drive_quiet();
    monitor_restart(1'b0, 0);

    // reset values
    for (int address = MBIST_CONTROL; address <= MBIST_REASON; address++)
      check_bist(7'(address), 16'h0000, "after reset");

    // commands without the key
    bist_write(MBIST_CONTROL, 16'h0001);
    bist_write(MBIST_CONTROL, 16'hFFFF);
    for (int index = 8; index < 16; index++) bist_write(MBIST_CONTROL, BIST_START ^ (16'h0001 << index));
    check_results(16'h0000, 16'h0000, 16'h0000, 16'h0000, "start without the key");

    // abort while idle, and a start with abort
    bist_write(MBIST_CONTROL, BIST_ABORT);
    bist_write(MBIST_CONTROL, BIST_START | BIST_ABORT);
    check_results(16'h0000, 16'h0000, 16'h0000, 16'h0000, "abort while idle");
    check_bist(MBIST_CONTROL, 16'h0000, "MBIST_CONTROL read back");

    // injection register key
    bist_write(MBIST_INJECT, 16'h7FFF);
    check_bist(MBIST_INJECT, 16'h3FFF, "MBIST_INJECT written with 01");
    bist_write(MBIST_INJECT, 16'h0000);
    bist_write(MBIST_INJECT, 16'hBC00);
    bist_write(MBIST_INJECT, 16'hC000);
    bist_write(MBIST_INJECT, 16'hFFFF);
    check_bist(MBIST_INJECT, 16'h3FFF, "MBIST_INJECT written without 01");
    bist_write(MBIST_INJECT, 16'h4000);
    check_bist(MBIST_INJECT, 16'h0000, "MBIST_INJECT written with 01");
    bist_write(MBIST_INJECT, 16'h6AAA);
    check_bist(MBIST_INJECT, 16'h2AAA, "MBIST_INJECT written with 01");

    // FULL TEST
    // An element in the command without INJECT, and MBIST_INJECT naming a read, inject nothing.
    for (int part = 0; part < 4; part++) begin
      coef_data_before[part] = 16'h1234 + 16'(part) * 16'h1111;
      bist_write(COEF_DATA0 + 7'(part), coef_data_before[part]);
    end
    bist_write(MBIST_INJECT, {2'b01, 4'd3, 10'h3A5});
    timed_start(bist_command(3, 1, 1'b0));
    // The power of a test is read over this window of the full test.
    $display("FIGURE mbist_full_start_ns %0d", int'(start_time + 10.0 * period_ns));
    $display("FIGURE mbist_full_end_ns %0d", int'(start_time + real'(TEST_CYCLES - 10) * period_ns));
    check_bist(MBIST_STATUS, BIST_BUSY, "full test, running", BIST_FLAGS);

    // writes ignored during the test
    bist_write(CONTROL, RUN);
    check_bist(CONTROL, 16'h0000, "CONTROL written during the test");
    check_bist(MBIST_REASON, 16'h0100, "CONTROL written during the test");
    check_bist(MBIST_STATUS, BIST_BUSY | BIST_IGNORED, "CONTROL written during the test", BIST_FLAGS);
    bist_write(CONTROL, ACQ_RESET);
    check_bist(CONTROL, 16'h0000, "CONTROL written during the test");
    bist_write(COEF_CMD, 16'h0002);
    check_bist(COEF_CMD, 16'h0000, "COEF_CMD written during the test");
    check_bist(MBIST_REASON, 16'h0300, "COEF_CMD written during the test");

    // start during the test
    bist_write(MBIST_CONTROL, bist_command(0, 0, 1'b1));
    check_bist(MBIST_REASON, 16'h0310, "start during the test");
    check_bist(MBIST_STATUS, BIST_BUSY | BIST_REFUSED | BIST_IGNORED, "start during the test", BIST_FLAGS);

    // aborts without the key
    bist_write(MBIST_CONTROL, 16'hFFFF);
    for (int index = 8; index < 16; index++) bist_write(MBIST_CONTROL, BIST_ABORT ^ (16'h0001 << index));

    // other registers as usual
    bist_write(KP, 16'h0055);
    check_bist(KP, 16'h0055, "KP written during the test");
    bist_write(KP, 16'h0040);
    bist_write(MBIST_INJECT, {2'b01, 4'd5, 10'h0AA});
    check_bist(MBIST_INJECT, 16'h14AA, "MBIST_INJECT written during the test");

    // end of the test
    check_at_edge(MBIST_STATUS, TEST_CYCLES - SYNC_MARGIN, BIST_BUSY | BIST_REFUSED | BIST_IGNORED, BIST_FLAGS,
                  "full test");
    kept_status = BIST_DONE | BIST_REFUSED | BIST_IGNORED;
    kept_address = 16'h0000;
    kept_info = 16'h0000;
    check_results(kept_status, kept_address, kept_info, 16'h0310, "full test");
    check_bist(CONTROL, 16'h0000, "after the full test");
    check_bist(COEF_CMD, 16'h0000, "after the full test");
    for (int part = 0; part < 4; part++)
      check_bist(COEF_DATA0 + 7'(part), coef_data_before[part], "COEF_DATA across the test");
    check_bist(MBIST_INJECT, 16'h14AA, "MBIST_INJECT across the test");
    check_bist(MBIST_CONTROL, 16'h0000, "MBIST_CONTROL read back");
    bist_write(MBIST_CONTROL, BIST_ABORT);
    check_results(kept_status, kept_address, kept_info, 16'h0310, "abort after the end");

    // COEFFICIENT MEMORIES
    // A full test leaves the checkerboard in every word.
    check_coef_word(1, 0, CHECKER_EVEN, "after the full test");
    check_coef_word(1, 63, CHECKER_ODD, "after the full test");
    check_coef_word(2, 22, CHECKER_EVEN, "after the full test");
    check_coef_word(2, 41, CHECKER_ODD, "after the full test");
    check_coef_word(3, 62, CHECKER_EVEN, "after the full test");
    check_coef_word(3, 1, CHECKER_ODD, "after the full test");
    coef_write(1, 5, 64'h0123_4567_89AB_CDEF);
    coef_write(2, 33, 64'hFEDC_BA98_7654_3210);
    coef_write(3, 63, 64'h8001_7FFE_00FF_FF00);
    coef_idle();
    check_coef_word(1, 5, 64'h0123_4567_89AB_CDEF, "written after the full test");
    check_coef_word(2, 33, 64'hFEDC_BA98_7654_3210, "written after the full test");
    check_coef_word(3, 63, 64'h8001_7FFE_00FF_FF00, "written after the full test");

    // INJECTED FAILS
    // Between them the macros, addresses, elements and backgrounds take every field bit both ways.
    injected_test(3, 'h3A5, 3, 0, 1'b0);
    injected_test(8, 63, 4, 1, 1'b0);
    injected_test(8, 63, 4, 1, 1'b1);
    injected_test(6, 42, 1, 0, 1'b1);
    injected_test(6, 42, 1, 0, 1'b0);
    injected_test(0, 'h05A, 2, 0, 1'b1);
    injected_test(7, 21, 5, 1, 1'b0);
    injected_test(7, 21, 5, 1, 1'b1);
    injected_test(1, 'h001, 1, 0, 1'b0);
    injected_test(2, 'h002, 1, 0, 1'b1);
    injected_test(4, 'h004, 1, 0, 1'b0);
    injected_test(5, 'h010, 1, 0, 1'b1);
`ifdef STANWOOD_2K
    injected_test(5, 'h155, 6, 0, 1'b1);
    injected_test(2, 'h2AA, 6, 0, 1'b0);
    injected_test(4, 'h2C7, 1, 1, 1'b1);
`endif

    // ACQUISITION
    // Every pulse is class 3 whatever the coefficients, and the second repeat adds to the word
    // that the first wrote in the line memory.
    synthetic_on = 1'b1;
    fork
      synthetic_adc();
    join_none
    synthetic_setup(8, 16, 4, 2);
    expect_synthetic(4, 8, 4, 2, 0);
    monitor_restart(1'b1, expected_count);
    frame_edge = int'(cycle) + 20;
    line_spacing = 160;
    line_total = 8;
    line_edge = next_line_edge(int'(cycle) + 100);
    wait (int'(cycle) > line_edge + line_total * line_spacing);
    repeat (400) @(posedge adc_clk);
    if (received_count != expected_count || first_mismatch >= 0)
      fail($sformatf("acquisition after the memory tests: %0d of %0d host bytes, first mismatch at %0d",
                     received_count, expected_count, first_mismatch));
`ifdef STANWOOD_2K
    lattice_acquisition(9, 18, 4, 3, 2);
`endif

    // REFUSED STARTS
    // readout busy after RUN fell
    line_geometry(16'd128, 16'd16, 16'd0, 16'd1);
    expect_synthetic(1, 128, 4, 1, 0);
    monitor_restart(1'b1, expected_count);
    frame_edge = int'(cycle) + 20;
    line_total = 1;
    line_edge = next_line_edge(int'(cycle) + 100);
    wait (host_valid === 1'b1);
    bist_write(CONTROL, 16'h0000);
    check_bist(STATUS, 16'h0010, "readout before the start", 16'h0010);
    bist_write(MBIST_CONTROL, BIST_START);
    check_bist(STATUS, 16'h0010, "readout after the start", 16'h0010);
    check_refused(16'h0002, "start while the readout is busy");
    wait (records_seen == 1);
    repeat (20) @(posedge adc_clk);
    if (received_count != expected_count || first_mismatch >= 0)
      fail($sformatf("record read out across a refused start: %0d of %0d host bytes, first mismatch at %0d",
                     received_count, expected_count, first_mismatch));
    check_bist(STATUS, 16'h0000, "readout", 16'h0010);

    // RUN, ACQ_RESET and both
    bist_write(CONTROL, RUN);
    bist_write(MBIST_CONTROL, bist_command(2, 1, 1'b1));
    check_refused(16'h0001, "start with RUN set");
    bist_write(CONTROL, ACQ_RESET);
    bist_write(MBIST_CONTROL, BIST_START);
    check_refused(16'h0008, "start with ACQ_RESET set");
    bist_write(CONTROL, RUN | ACQ_RESET);
    bist_write(MBIST_CONTROL, BIST_START);
    check_refused(16'h0009, "start with RUN and ACQ_RESET set");
    bist_write(CONTROL, 16'h0000);

    // pending coefficient access
    // A strobe in every cycle holds a coefficient access back, and the loop issues at most one
    // event a cycle. So PERIOD_INIT is set to 1 + 2^-10 samples, below the 2.0 that the register
    // table allows: once the prediction has caught up with the time base, events come in all but
    // one of 1,025 cycles. A start counts only if COEF_CMD.BUSY reads 1 before and after it.
    bist_write(PERIOD_INIT_LO, 16'h4000);
    bist_write(PERIOD_INIT_HI, 16'h0100);
    bist_write(KP, 16'h0000);
    bist_write(KI, 16'h0000);
    bist_write(COEF_ADDR, 16'h0009);
    bist_write(CONTROL, RUN);
    pending = 1'b0;
    for (int attempt = 0; attempt < 80 && !pending; attempt++) begin
      coef_idle();
      bist_write(COEF_CMD, 16'h0002);
      bist_read(COEF_CMD, value);
      if (value[15] === 1'b1) begin
        bist_write(MBIST_CONTROL, BIST_START);
        bist_read(COEF_CMD, value);
        pending = value[15] === 1'b1;
      end
    end
    if (!pending) fail("bench: no coefficient access was held pending across a start");
    check_refused(16'h0005, "start with a coefficient access pending");
    bist_write(CONTROL, 16'h0000);
    coef_idle();
    synthetic_on = 1'b0;
    bist_write(PERIOD_INIT_LO, 16'h0000);
    bist_write(PERIOD_INIT_HI, 16'h0400);
    bist_write(KP, 16'h0040);
    bist_write(KI, 16'h0010);

    // INJECTIONS THAT NAME NO READ
    // A coefficient address above 63 runs to the end, and the last check is timed.
    bist_write(MBIST_INJECT, {2'b01, 4'd7, 10'd85});
    timed_start(bist_command(5, 1, 1'b1));
    check_at_edge(MBIST_STATUS, TEST_CYCLES + SYNC_MARGIN, BIST_DONE | BIST_INJECT, 16'hFFFF,
                  "injection at coefficient address 85");
    check_results(BIST_DONE | BIST_INJECT, 16'h0000, 16'h0000, 16'h0000, "injection at coefficient address 85");
    unread_injection(0, 5, 0, 0, compare_edge(0, 5, 1, 0) + STOP_CYCLES + SYNC_MARGIN);
    unread_injection(9, 3, 1, 0, compare_edge(1, 3, 1, 0) + STOP_CYCLES + SYNC_MARGIN);
    unread_injection(6, 4, 6, 0, compare_edge(6, 4, 2, 0) + STOP_CYCLES + SYNC_MARGIN);
    unread_injection(6, 4, 7, 1, compare_edge(6, 4, 3, 1) + STOP_CYCLES + SYNC_MARGIN);
    unread_injection(8, 74, 1, 0, compare_edge(8, 10, 1, 0) + STOP_CYCLES + SYNC_MARGIN);
`ifdef STANWOOD_2K
    unread_injection(3, 9, 6, 1, compare_edge(3, 9, 6, 0) + STOP_CYCLES + SYNC_MARGIN);
    unread_injection(1, 9, 7, 0, compare_edge(1, 9, 6, 0) + STOP_CYCLES + SYNC_MARGIN);
`endif

    // ABORT
    // Element 2 of the coefficient memories rewrites word i at edge 3 + 3 * 64 + 2i + 1 with the
    // solid background, over the ones of element 1. An abort at edge 230 must leave word 14
    // (edge 224) at 0 and word 21 (edge 238) at all ones. The first read after the abort's frame
    // comes about 60 cycles later, so the words bound the stop more closely than the status.
    abort_edge = 230;
    timed_start(BIST_START);
    write_at_edge(MBIST_CONTROL, BIST_ABORT, abort_edge);
    check_at_edge(MBIST_STATUS, abort_edge + 80, BIST_ABORTED, 16'hFFFF, "abort");
    check_results(BIST_ABORTED, 16'h0000, 16'h0000, 16'h0000, "abort");
    check_coef_word(2, 14, 64'h0, "after the abort");
    check_coef_word(2, 21, {64{1'b1}}, "after the abort");

    // CHIP RESET DURING A TEST
    timed_start(BIST_START);
    repeat (200) @(posedge adc_clk);
    assert_chip_reset();
    #(200.0);
    rst_n = 1'b1;
    #(100.0);
    for (int address = MBIST_CONTROL; address <= MBIST_REASON; address++)
      check_bist(7'(address), 16'h0000, "after a chip reset during a test");
    coef_write(1, 17, 64'hC3C3_3C3C_A5A5_5A5A);
    coef_idle();
    check_coef_word(1, 17, 64'hC3C3_3C3C_A5A5_5A5A, "written after a chip reset during a test");
    injected_test(6, 17, 2, 0, 1'b0);
  endtask

  // PIXEL CLOSE
  // Single lines (REPEATS 1) on the lattice of the synthetic stimulus, each given by the cycle in
  // which its line_sync acts. Every event of a pixel is one class-3 pulse on every detector.
  localparam real SYNC_HIGH_NS       = 40.0;
  localparam int  DELAY_PHASES [0:2] = '{18, 56, 17};    // coefficient words read at delays 0, 294 and 1023
  localparam int  DELAY_LEADS [0:5]  = '{6, 3, 0, 12, 11, 10};    // last SCK edge of a DELAY1 write, cycles before the end of pixel 0

  // Events are issued a cycle before their crossings, in the cycles c with (c + 3) mod laser_spacing = 0.
  function automatic int lattice_pulses(input int first, input int last);
    int pulses = 0;
    for (int index = first; index <= last; index++)
      if ((index + 3) % laser_spacing == 0) pulses++;
    return pulses;
  endfunction

  task automatic expect_line(input int line, input int start, input int pixels, input int dwell, input int turnaround);
    int          first;
    int          offset;
    int          pulses;
    logic [31:0] word;
    first = start + 1 + turnaround;
    offset = 64 * (((-3 - first) % laser_spacing + laser_spacing) % laser_spacing) + 18;
    expected_byte[expected_count + 0] = 9'h0A5;
    expected_byte[expected_count + 1] = 9'h001;
    expected_byte[expected_count + 2] = {1'b0, 8'(line >> 8)};
    expected_byte[expected_count + 3] = {1'b0, 8'(line)};
    expected_byte[expected_count + 4] = {1'b0, 8'(pixels >> 8)};
    expected_byte[expected_count + 5] = {1'b0, 8'(pixels)};
    expected_byte[expected_count + 6] = {1'b0, 8'(laser_spacing)};
    expected_byte[expected_count + 7] = 9'h000;
    expected_byte[expected_count + 8] = 9'h000;
    expected_byte[expected_count + 9] = 9'h000;
    expected_byte[expected_count + 10] = {1'b0, 8'(offset >> 8)};
    expected_byte[expected_count + 11] = {1'b0, 8'(offset)};
    expected_count += 12;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      pulses = lattice_pulses(first + pixel * dwell, first + (pixel + 1) * dwell - 1);
      word = {12'(pulses), 20'(3 * pulses)};
      for (int detector = 0; detector < 3; detector++) begin
        for (int part = 0; part < 4; part++) expected_byte[expected_count + part] = {1'b0, word[31 - 8 * part -: 8]};
        expected_count += 4;
      end
    end
  endtask

  // The first received byte that differs from the expected records, or an empty string.
  function automatic string record_difference();
    int start = 0;
    int length = 12;
    int record = 0;
    int position;
    for (int index = 0; index < expected_count && index < received_count; index++) begin
      if (index == start + length) begin
        start = index;
        record++;
      end
      position = index - start;
      if (position == 5) length = 12 + 12 * int'({expected_byte[start + 4][7:0], expected_byte[start + 5][7:0]});
      if (received_byte[index] !== expected_byte[index][7:0]) begin
        if (position < 12)
          return $sformatf("record %0d, header byte %0d is 0x%02h, expected 0x%02h",
                           record, position, received_byte[index], expected_byte[index][7:0]);
        return $sformatf("record %0d, byte %0d (pixel %0d, detector %0d) is 0x%02h, expected 0x%02h", record, position,
                         (position - 12) / 12, (position - 12) % 12 / 4 + 1, received_byte[index], expected_byte[index][7:0]);
      end
    end
    if (received_count != expected_count)
      return $sformatf("%0d records in %0d host bytes, expected %0d bytes", records_seen, received_count, expected_count);
    return "";
  endfunction

  task automatic check_lines(input string what);
    string difference;
    difference = record_difference();
    if (difference != "") fail($sformatf("%s: %s", what, difference));
  endtask

  // The pin rises offset_ns after adc_clk edge edge_number (before it, if negative).
  task automatic sync_pulse(input bit frame, input int edge_number, input real offset_ns);
    wait (int'(cycle) == edge_number - 1);
    #(period_ns + offset_ns);
    if (frame) frame_sync = 1'b1;
    else line_sync = 1'b1;
    #(SYNC_HIGH_NS);
    if (frame) frame_sync = 1'b0;
    else line_sync = 1'b0;
  endtask

  // LINE CUT
  // A line_sync, or a frame_sync followed by a line_sync 4 cycles later, cuts the first line in
  // its pixel 2. Only the second line gives a record, and its pixel 0 holds every pulse of its own
  // cycles. With a delay of 4.6 samples the cut pixel's last results are still on their way as the
  // new line starts.
  task automatic line_cut();
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'd294);
    line_geometry(16'd3, 16'd16, 16'd0, 16'd1);

    // line_sync 33 to 37 cycles after the last
    for (int late = 0; late <= 4; late++) begin
      monitor_restart(1'b0, 0);
      frame_edge = int'(cycle) + 20;
      line_edge = next_line_edge(int'(cycle) + 60);
      line_spacing = 33 + late;
      line_total = 2;
      expected_count = 0;
      expect_line(0, line_edge + line_spacing + 2, 3, 16, 0);
      wait (int'(cycle) > line_edge + line_spacing + 200);
      check_lines($sformatf("line cut %0d cycles into pixel 2 by a line_sync", late));
    end
    check_register(STATUS, 16'h0004, 16'h0004);

    // frame_sync in pixel 2, line_sync 4 cycles later
    // The frame of the last pass is still in force for the first line. The lines are placed at two
    // phases of the laser lattice, one cycle apart.
    for (int shift = 0; shift <= 1; shift++) begin
      for (int late = 0; late <= 2; late++) begin
        monitor_restart(1'b0, 0);
        line_edge = next_line_edge(int'(cycle) + 60) - shift;
        frame_edge = line_edge + 33 + late;
        line_spacing = 37 + late;
        line_total = 2;
        expected_count = 0;
        expect_line(0, line_edge + line_spacing + 2, 3, 16, 0);
        wait (int'(cycle) > line_edge + line_spacing + 200);
        check_lines($sformatf("line cut %0d cycles into pixel 2 by a frame_sync, next line_sync 4 cycles later (lattice phase %0d)",
                              late, shift));
      end
    end
    spi_write(STATUS, 16'h000E);
  endtask

  // DELAY LOWERED
  // Detector 1's delay falls from 15.98 samples to 0 around the end of pixel 0, while that
  // pixel's last events are still queued with the old delay. Every pixel must still hold its
  // 8 events. The write is placed by its last SCK edge, ahead of the end of pixel 0 by lead cycles.
  task automatic delay_lowered(input int first, input int last);
    int origin;
    int start;
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'h03FF);
    line_geometry(16'd4, 16'd32, 16'd0, 16'd1);

    for (int index = first; index <= last; index++) begin
      spi_write(DELAY1, 16'h03FF);
      monitor_restart(1'b0, 0);
      @(posedge adc_clk);
      start_time = $realtime + SCK_PHASE_NS;
      origin = int'(cycle);
      frame_edge = origin + 20;
      line_edge = next_line_edge(origin + 200);
      line_spacing = 200;
      line_total = 1;
      start = line_edge + 2;
      expected_count = 0;
      expect_line(0, start, 4, 32, 0);
      write_at_edge(DELAY1, 16'h0000, start + 32 - DELAY_LEADS[index] - origin);
      wait (int'(cycle) > start + 300);
      check_lines($sformatf("DELAY1 lowered from 0x3FF to 0, last SCK edge %0d cycles before the end of pixel 0",
                            DELAY_LEADS[index]));
    end
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'h0000);
  endtask

  // FRAME WITH LINE
  // line_sync rises 0.1 ns before edge m and frame_sync 0.1 ns after it, so the line is first
  // sampled at m and the frame at m + 1. Both act together in cycle m + 3, the frame first. Two
  // more lines follow, a line and a record apart, at 2 mod 4 cycles so that each line has its own
  // first-pulse offset. The second frame has more pixels than the first, so that a line started
  // with the old shadows shows.
  task automatic frame_with_line(input int pixels, input string what);
    int edge_number;
    int spacing;
    monitor_restart(1'b0, 0);
    edge_number = int'(cycle) + 150;
    spacing = (16 * pixels + 12 + 12 * pixels + 40) / 4 * 4 + 2;
    expected_count = 0;
    for (int line = 0; line < 3; line++) expect_line(line, edge_number + 3 + line * spacing, pixels, 16, 0);
    fork
      sync_pulse(1'b0, edge_number, -0.1);
      sync_pulse(1'b1, edge_number, 0.1);
    join
    for (int line = 1; line < 3; line++) sync_pulse(1'b0, edge_number + 1 + line * spacing, -0.1);
    wait (int'(cycle) > edge_number + 3 * spacing + 100);
    check_lines($sformatf("frame_sync and line_sync together, %s", what));
    check_register(STATUS, 16'h0000, 16'h0004);
  endtask

  // EARLY LINE CHAIN
  // Every line_sync but the first acts 6 cycles into pixel 2 of the line before, so each line is
  // cut while the closes of its pixels 1 and 2 are still pending. Only the last line runs to its
  // end and gives a record.
  task automatic early_chain(input int lines);
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'd294);
    line_geometry(16'd3, 16'd16, 16'd0, 16'd1);
    spi_write(STATUS, 16'h000E);

    monitor_restart(1'b0, 0);
    frame_edge = int'(cycle) + 20;
    line_edge = next_line_edge(int'(cycle) + 60);
    line_spacing = 39;
    line_total = lines;
    expected_count = 0;
    expect_line(0, line_edge + (lines - 1) * line_spacing + 2, 3, 16, 0);
    wait (int'(cycle) > line_edge + (lines - 1) * line_spacing + 200);
    check_lines($sformatf("%0d line_syncs in a row, each 6 cycles into pixel 2 of the line before", lines - 1));
    check_register(STATUS, 16'h0004, 16'h000E);
    spi_write(STATUS, 16'h000E);
  endtask

  // FRAME CUT
  // frame_sync acts 0 to 2 cycles into pixel 2 and the next line_sync 6 cycles after it, at every
  // phase of the laser lattice. A frame ends the line without an error.
  task automatic frame_cut();
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'd294);
    line_geometry(16'd3, 16'd16, 16'd0, 16'd1);

    for (int shift = 0; shift <= 3; shift++) begin
      for (int late = 0; late <= 2; late++) begin
        monitor_restart(1'b0, 0);
        line_edge = next_line_edge(int'(cycle) + 60) - shift;
        frame_edge = line_edge + 33 + late;
        line_spacing = 39 + late;
        line_total = 2;
        expected_count = 0;
        expect_line(0, line_edge + line_spacing + 2, 3, 16, 0);
        wait (int'(cycle) > line_edge + line_spacing + 200);
        check_lines($sformatf("line cut %0d cycles into pixel 2 by a frame_sync, next line_sync 6 cycles later (lattice phase %0d)",
                              late, shift));
      end
    end
    check_register(STATUS, 16'h0000, 16'h000E);
  endtask

  // LINE AHEAD OF FRAME
  // A group's last pixel ends in cycle L, line_sync is first sampled at edge L - lead and
  // frame_sync an edge later. Both act together in L - lead + 3, the frame first: after the last
  // pixel for leads 1 and 2, so the group is complete and sent, and inside it for lead 3, so the
  // group is dropped. The frame's first line starts then and gives a record of its own.
  task automatic line_ahead_of_frame(input int pixels, input int turnaround, input int lead);
    int          origin;
    int          start;
    int          last;
    int          sync_edge;
    int          records;
    logic [15:0] status;
    string       what;
    monitor_restart(1'b0, 0);
    origin = int'(cycle) + 20;
    start = origin + 32;
    last = start + turnaround + pixels * 20;
    sync_edge = last - lead;
    records = (lead < 3) ? 2 : 1;
    expected_count = 0;
    if (lead < 3) expect_line(0, start, pixels, 20, turnaround);
    expect_line(0, sync_edge + 3, pixels, 20, turnaround);

    sync_pulse(1'b1, origin, 0.1);
    sync_pulse(1'b0, origin + 30, -0.1);
    fork
      sync_pulse(1'b0, sync_edge, -0.1);
      sync_pulse(1'b1, sync_edge, 0.1);
    join
    wait (int'(cycle) > sync_edge + 3 + turnaround + pixels * 20 + 250);

    what = $sformatf("line_sync sampled at edge L - %0d and frame_sync at L - %0d, L the last cycle of a group of %0d pixels with turnaround %0d",
                     lead, lead - 1, pixels, turnaround);
    if (records_seen != records) fail($sformatf("%s: %0d of %0d records", what, records_seen, records));
    else check_lines(what);
    spi_read(STATUS, status);
    if (status[3:1] != 3'b000) begin
      fail($sformatf("%s: STATUS reads 0x%04h, expected no error bit", what, status));
      spi_write(STATUS, 16'h000E);
    end
  endtask

  // CLOSE HELD BEHIND A CLOSE
  // With a laser period of 5 samples and every delay at 15.98 samples, detector 1's delay is
  // lowered to 0 around the start of pixel 1, so that pixel's events wait in the strobe queue
  // behind pixel 0's and its close waits behind pixel 0's close. A line_sync in the first cycle of
  // pixel 2 drops the line, and the new line's pixel 0 counts on pixel 1's set while that close
  // is still pending. Each write is placed by its last SCK edge. The lattice phase is the first
  // line_sync edge modulo 5, and at phase 1 the new pixel 0 starts with a pulse and holds four.
  task automatic close_held(input int first, input int last);
    int origin;
    int start;
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'h03FF);
    line_geometry(16'd4, 16'd16, 16'd0, 16'd1);

    for (int phase = 0; phase < laser_spacing; phase++) begin
      for (int shift = first; shift <= last; shift++) begin
        spi_write(DELAY1, 16'h03FF);
        monitor_restart(1'b0, 0);
        @(posedge adc_clk);
        start_time = $realtime + SCK_PHASE_NS;
        origin = int'(cycle);
        frame_edge = origin + 20;
        line_edge = origin + 200;
        line_edge += ((phase - line_edge) % laser_spacing + laser_spacing) % laser_spacing;
        line_spacing = 33;
        line_total = 2;
        start = line_edge + 2;
        expected_count = 0;
        expect_line(0, start + 33, 4, 16, 0);
        write_at_edge(DELAY1, 16'h0000, start + 17 + shift - origin);
        wait (int'(cycle) > start + 33 + 200);
        check_lines($sformatf("line_sync acting in s, DELAY1 lowered from 0x3FF to 0 by a write whose last SCK edge is at s + %0d, pixel 1 from s + 17, next line_sync acting in s + 33 (lattice phase %0d)",
                              17 + shift, phase));
      end
    end
    for (int detector = 0; detector < 3; detector++) spi_write(DELAY1 + 7'(detector), 16'h0000);
  endtask

  task automatic test_pixel_close();
    case_name = "pixel_close";
    power_on_reset();
    quiet_word = {4{8'd10}};
    drive_quiet();
    monitor_restart(1'b0, 0);

    // Events fall at phase 18, so the delays used here read the words of phases 18, 56 and 17
    // alone. Only those are loaded, to keep the run short.
    foreach (DELAY_PHASES[index])
      for (int detector = 1; detector <= 3; detector++) write_coef_word(detector, DELAY_PHASES[index], 64'h0);
    wait_coef_idle();

    laser_spacing = 4;
    synthetic_on = 1'b1;
    fork
      synthetic_adc();
    join_none
    setup_synthetic(3, 16, 0, 1);

    line_cut();
    delay_lowered(0, 2);

    // frame_sync and line_sync together
    line_edge = -1;
    frame_edge = -1;
    sync_direct = 1'b1;
    spi_write(CONTROL, 16'h0000);
    line_geometry(16'd2, 16'd16, 16'd0, 16'd1);
    spi_write(CONTROL, RUN);
    frame_with_line(2, "first frame after RUN rose");
    spi_write(PIXELS, 16'd5);
    frame_with_line(5, "frame after others with a new PIXELS");

    // line_sync an edge ahead of frame_sync at the end of a group
    spi_write(DWELL, 16'd20);
    spi_write(REPEATS, 16'd1);
    for (int pixels = 12; pixels <= 14; pixels++) begin
      spi_write(PIXELS, 16'(pixels));
      for (int turnaround = 0; turnaround <= 7; turnaround++) begin
        spi_write(TURNAROUND, 16'(turnaround));
        for (int lead = 1; lead <= 3; lead++) line_ahead_of_frame(pixels, turnaround, lead);
      end
    end
    sync_direct = 1'b0;

    // Cut lines and late delay changes
    // These run last because a design that loses a result here can stop the run on its own
    // assertion, which would hide the messages of the checks above.
    early_chain(8);
    frame_cut();
    delay_lowered(3, 5);

    // Close held behind another close, at a laser period of 5 samples
    line_edge = -1;
    frame_edge = -1;
    spi_write(CONTROL, 16'h0000);
    laser_spacing = 5;
    spi_write(PERIOD_INIT_HI, 16'h0500);
    spi_write(CONTROL, RUN);
    wait (status_lock === 1'b1);
    close_held(-10, 10);

    synthetic_on = 1'b0;
    repeat (4) @(posedge adc_clk);
  endtask

  // WATCHDOG
  // Limits are for a 10 ns adc_clk and scale with its period.
  initial begin
    string test;
    real   period = 10.0;
    real   limit_us;
    if (!$value$plusargs("test=%s", test)) test = "";
    void'($value$plusargs("period_ns=%f", period));
    case (test)
      "spi", "reset_chip": limit_us = 4000.0;
      "reset_datapath": limit_us = 12000.0;
      "saturation": limit_us = 14000.0;
`ifdef STANWOOD_2K
      "mbist": limit_us = 4000.0;
`else
      "mbist": limit_us = 3000.0;
`endif
      default: limit_us = 7000.0;
    endcase
    limit_us = limit_us * period / 10.0;
    #(limit_us * 1000.0);
    abort_run($sformatf("watchdog: run %s has not finished after %0.0f us", test, limit_us));
  end

  // RUNS
  // Assertions in the design wait for the power-on reset. rst_n is low from the start without an
  // edge, so the simulator clears the reset synchronizers only at the first adc_clk edge, and an
  // assertion sampled at that edge still sees the power-up state.
  initial $assertoff;

  initial begin
    string test;
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test)) abort_run("no +test= given");
    $display("run %s, adc_clk period %0.3f ns", test, period_ns);
    case (test)
      "workload": test_workload();
      "pll20", "repeats_change", "deadtime", "baseline_track", "run_restart": run_case(test, 1'b0);
      "early_sync": begin
        run_case("early_sync", 1'b0);
        test_pixel_close();
      end
      "spi": test_spi();
      "reset_chip": test_reset_chip();
      "reset_datapath": test_reset_datapath();
      "saturation": test_saturation();
      "mbist": test_mbist();
      default: abort_run($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule

// Pixel counters, dead-time correction and line-memory accumulation of one detector.
module pixel_accumulator
  import stanwood_pkg::*;
#(
  parameter bit READ_HOP = 1'b0  // read_word leaves through one more register
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   class_valid,
  input  logic [1:0]             class_value,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]       class_tag,      // bit 0 selects the counter set
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   close_valid,
  input  logic [PIXEL_W-1:0]     close_pixel,
  input  logic                   close_bank,
  input  logic                   close_first,
  input  logic                   close_discard,
  input  logic                   close_last,
  input  logic                   close_set,
  input  logic                   close_empty,    // the pixel had no events here: count 0, set untouched
  input  logic [1:0]             close_held,     // the set's close waits: its results count aside
  input  logic [2:0][15:0]       dt_knee,
  input  logic [3:0][7:0]        dt_slope,
  input  logic [2:0][15:0]       dt_offset,
  output logic                   bank_done,
  input  logic                   read_valid,
  input  logic                   read_bank,
  input  logic [PIXEL_W-1:0]     read_addr,
  output logic [LINE_WORD_W-1:0] read_word,
  // memory test: both banks take the same BIST access
  input  logic                   bist_hold,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [LINE_ADDR_W-1:0] bist_addr,
  input  logic                   bist_din_even,
  input  logic                   bist_din_odd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   bist_mask_lower, // half selects of a write, used in the 2K
  input  logic                   bist_mask_upper,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   bist_load,       // the word registers take A_DOUT at the next edge
  output logic [1:0][LINE_MACRO_W-1:0] bist_word
);

  localparam int PHOTON_W = 20;
  localparam int MULTI_W  = LINE_WORD_W - PHOTON_W;
  localparam int COUNT_W  = 16;

  // COUNTER SETS
  // Consecutive pixels count into alternate sets. A close clears its set, and a result of the
  // next pixel on that set in the same cycle starts the new count. While the set's close waits,
  // its results go to a held count, which the clear loads into the set. A close waits at most
  // 9 cycles, so the held count reaches at most 27 photons and 9 multi-photon pulses.
  // The multi-photon count only ever leaves as min(m, 4095), so it saturates at 4095 right away.
  localparam int HELD_W = 5;

  logic [1:0][COUNT_W-1:0] photons;
  logic [1:0][MULTI_W-1:0] multi;

  for (genvar set = 0; set < 2; set++) begin : gen_set
    logic               hit;
    logic               clear;
    logic               held;
    logic               set_clk;
    logic               held_clk;
    logic [1:0]         added;
    logic [HELD_W-1:0]  held_photons;
    logic [HELD_W-2:0]  held_multi;
    logic [COUNT_W-1:0] photons_base;
    logic [MULTI_W-1:0] multi_base;
    logic [COUNT_W:0]   photons_sum;
    logic [MULTI_W:0]   multi_sum;
    logic [COUNT_W-1:0] photons_count;
    logic [MULTI_W-1:0] multi_count;

    assign hit   = class_valid & (class_tag[0] == 1'(set));
    assign clear = close_valid & (close_set == 1'(set)) & ~close_empty;
    assign held  = close_held[set];

    assign added        = (hit & ~held) ? class_value : 2'd0;
    assign photons_base = clear ? COUNT_W'(held_photons) : photons_count;
    assign multi_base   = clear ? MULTI_W'(held_multi) : multi_count;
    assign photons_sum  = {1'b0, photons_base} + {{(COUNT_W-1){1'b0}}, added};
    assign multi_sum    = {1'b0, multi_base} + {{MULTI_W{1'b0}}, added[1]};

    clock_gate u_gate_set (
      .clk         (clk),
      .enable      ((hit & ~held) | clear),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        photons_count <= '0;
        multi_count <= '0;
      end else begin
        photons_count <= photons_sum[COUNT_W] ? {COUNT_W{1'b1}} : photons_sum[COUNT_W-1:0];
        multi_count <= multi_sum[MULTI_W] ? {MULTI_W{1'b1}} : multi_sum[MULTI_W-1:0];
      end
    end

    assign photons[set] = photons_count;
    assign multi[set]   = multi_count;

    // HELD COUNT
    clock_gate u_gate_held (
      .clk         (clk),
      .enable      ((hit & held) | clear),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_photons <= '0;
        held_multi <= '0;
      end else if (clear) begin
        held_photons <= '0;
        held_multi <= '0;
      end else begin
        held_photons <= held_photons + HELD_W'(class_value);
        held_multi <= held_multi + (HELD_W - 1)'(class_value[1]);
      end
    end

    held_count_fits: assert property (@(posedge clk) disable iff (!rst_n)
      !(hit && held && held_photons > HELD_W'(28)));
  end

  // The line timer never holds a set in the cycle of its clear.
  held_apart_from_clear: assert property (@(posedge clk) disable iff (!rst_n)
    !(close_valid && !close_empty && close_held[close_set]));

  // CLOSE LATCH
  logic                   close_keep;
  logic                   latch_clk;
  logic [MULTI_W-1:0]     close_multi;
  logic [1:0][COUNT_W-1:0] close_photons;
  logic [PIXEL_W-1:0]     word_pixel;
  logic                   word_bank;
  logic                   word_first;
  logic                   word_last;
  logic [MULTI_W-1:0]     word_multi;

  assign close_keep    = close_valid & ~close_discard;
  assign close_multi   = close_empty ? '0 : multi[close_set];
  assign close_photons = close_empty ? '0 : photons;

  clock_gate u_gate_latch (
    .clk         (clk),
    .enable      (close_keep),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pixel <= '0;
      word_bank <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_multi <= '0;
    end else begin
      word_pixel <= close_pixel;
      word_bank <= close_bank;
      word_first <= close_first;
      word_last <= close_last;
      word_multi <= close_multi;
    end
  end

  // The latch and the correction hold a pixel until its write, 4 cycles after the close, so the
  // line timer spaces a detector's closes that write.
  closes_spaced: assert property (@(posedge clk) disable iff (!rst_n)
    close_keep |-> !($past(close_keep, 1) || $past(close_keep, 2) || $past(close_keep, 3) || $past(close_keep, 4)));

  // DEAD-TIME CORRECTION
  logic        corrected_valid;
  logic [17:0] corrected;

  deadtime_correct u_deadtime (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .count_valid     (close_keep),
    .count           (close_photons),
    .count_set       (close_set),
    .knee            (dt_knee),
    .slope           (dt_slope),
    .offset          (dt_offset),
    .corrected_valid (corrected_valid),
    .corrected       (corrected)
  );

  // MERGE
  // Later repeats read the old word in the close cycle itself. The read takes two cycles, so the
  // word is registered when the corrected count leaves the last correction stage. The merged word
  // is registered before the write because the add and saturation would not fit in front of the
  // macro's input setup.
  logic                   merge_read;
  logic                   write_valid;
  logic                   write_clk;
  logic [LINE_WORD_W-1:0] old_word;
  logic [PHOTON_W:0]      photon_sum;
  logic [MULTI_W:0]       multi_sum;
  logic [LINE_WORD_W-1:0] merged_word;
  logic [LINE_WORD_W-1:0] write_word;

  assign merge_read = close_keep & ~close_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      write_valid <= corrected_valid;
      bank_done <= write_valid & word_last;
    end
  end

  assign photon_sum = {1'b0, old_word[PHOTON_W-1:0]} + (PHOTON_W + 1)'(corrected);
  assign multi_sum  = {1'b0, old_word[LINE_WORD_W-1:PHOTON_W]} + {1'b0, word_multi};

  always_comb begin
    if (word_first) begin
      merged_word = {word_multi, PHOTON_W'(corrected)};
    end else begin
      merged_word[PHOTON_W-1:0] = photon_sum[PHOTON_W] ? {PHOTON_W{1'b1}} : photon_sum[PHOTON_W-1:0];
      merged_word[LINE_WORD_W-1:PHOTON_W] = multi_sum[MULTI_W] ? {MULTI_W{1'b1}} : multi_sum[MULTI_W-1:0];
    end
  end

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (corrected_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= merged_word;
    end
  end

  // LINE MEMORIES
  // The macro's read access does not fit in one cycle, so the word register takes A_DOUT at the
  // second edge after the macro's read edge, and the bank stays idle in the cycle between to hold
  // A_DOUT. The accumulator wins a bank over the readout, also in the cycle after its own read.
  // The line timer keeps them on different banks.
  logic [1:0][LINE_MACRO_W-1:0] bank_word;
  logic [1:0]                   bank_enable;      // the bank is accessed in this cycle
  logic [1:0]                   bank_read;        // the bank is read in this cycle
  logic [1:0]                   bank_word_load;   // the bank's word register loads at the next edge
  logic [1:0]                   bank_host_read;   // the bank takes the readout's read in this cycle
  logic [READ_LATENCY-1:0]      read_bank_delay;  // read_bank of the last READ_LATENCY cycles
  logic                         bist_read;        // the memory test reads both banks in this cycle

  assign bist_read = bist_en & bist_men & bist_ren;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic                    own_read;
    logic                    own_write;
    logic                    own_access;
    logic                    host_read;
    logic                    memory_enable;
    logic                    read_now;       // a read is presented in this cycle
    logic                    read_sampled;   // the macro took a read at the last edge
    logic                    read_settled;   // that read's output has had two cycles
    logic                    word_load;      // the word register takes A_DOUT at the next edge
    logic [LINE_ADDR_W-1:0]  macro_addr;
    logic [LINE_MACRO_W-1:0] macro_rdata;
    logic                    mask_lower;
    logic                    mask_upper;
    logic                    word_clk;
    logic [LINE_MACRO_W-1:0] word;

    assign own_read      = merge_read & (close_bank == 1'(bank));
    assign own_write     = write_valid & (word_bank == 1'(bank));
    assign own_access    = own_read | own_write;
    assign host_read     = read_valid & (read_bank == 1'(bank)) & ~own_access & ~read_sampled;
    assign memory_enable = own_access | host_read;
    assign read_now      = memory_enable & ~own_write;

    always_comb begin
      if (own_write) begin
        macro_addr = word_pixel[PIXEL_W-1 -: LINE_ADDR_W];
      end else if (own_read) begin
        macro_addr = close_pixel[PIXEL_W-1 -: LINE_ADDR_W];
      end else begin
        macro_addr = read_addr[PIXEL_W-1 -: LINE_ADDR_W];
      end
    end

    // HALF SELECTS
    // The choice between function and memory test is made here, ahead of the macro, so that the
    // macro's functional and test mask pins of a half share one net and its hold cells.
    if (LINE_2K) begin : gen_mask
      assign mask_lower = bist_en ? bist_mask_lower : ~word_pixel[0];
      assign mask_upper = bist_en ? bist_mask_upper : word_pixel[0];
    end else begin : gen_mask
      assign mask_lower = 1'b1;
      assign mask_upper = 1'b1;
    end

    sram_line u_memory (
      .clk           (clk),
      .enable        (memory_enable),
      .write         (own_write),
      .addr          (macro_addr),
      .wdata         (write_word),
      .rdata         (macro_rdata),
      .mask_lower    (mask_lower),
      .mask_upper    (mask_upper),
      .hold          (bist_hold),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_din_even (bist_din_even),
      .bist_din_odd  (bist_din_odd)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_sampled <= 1'b0;
        read_settled <= 1'b0;
      end else begin
        read_sampled <= read_now;
        read_settled <= read_sampled;
      end
    end

    clock_gate u_gate_word (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= macro_rdata;
      end
    end

    assign bank_word[bank]      = word;
    assign bank_enable[bank]    = memory_enable;
    assign bank_read[bank]      = read_now;
    // A memory test's read is taken two edges after it, like a functional one.
    assign word_load            = read_settled | bist_load;
    assign bank_word_load[bank] = word_load;
    assign bank_host_read[bank] = host_read;
  end

  // The functional constraints give the path from A_DOUT to the word registers two cycles. That
  // holds while a bank is idle in the cycle after a read and its word loads two cycles after it.
  // A memory test's write may follow its read at once, because it drives REN low and leaves A_DOUT.
  // Both are written over the bank vectors outside the loop, because Verilator takes $past inside
  // a generate loop from the loop's first iteration.
  bank_idle_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bank_read) & bank_enable) == 2'b00);
  word_two_cycles_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    bank_word_load == $past(bank_read | {2{bist_read}}, 2));
  // The idle cycle never refuses the readout: the line timer keeps the readout off the
  // accumulator's bank, and the readout's reads are a pixel's bytes apart.
  readout_read_taken: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> bank_host_read[read_bank]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay <= '0;
    end else begin
      read_bank_delay <= {read_bank_delay[READ_LATENCY-2:0], read_bank};
    end
  end

  assign bist_word = bank_word;

  // WORD HALVES
  // In the 2K a word holds pixel 2k in its lower half and pixel 2k + 1 in its upper half. The
  // readout reads one word a pixel and takes its pixel's half.
  logic [LINE_WORD_W-1:0] host_word;

  if (LINE_2K) begin : gen_half
    logic read_half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_half <= 1'b0;
      end else if (read_valid) begin
        read_half <= read_addr[0];
      end
    end

    assign old_word  = bank_word[word_bank][LINE_WORD_W * word_pixel[0] +: LINE_WORD_W];
    assign host_word = bank_word[read_bank_delay[READ_LATENCY-1]][LINE_WORD_W * read_half +: LINE_WORD_W];
  end else begin : gen_half
    assign old_word  = bank_word[word_bank];
    assign host_word = bank_word[read_bank_delay[READ_LATENCY-1]];
  end

  // READ HOP
  // An accumulator far from the readout sends its word through one more register, which takes
  // it one edge after the word register. The readout captures every detector's word that late.
  if (READ_HOP) begin : gen_read_hop
    logic [READ_LATENCY-1:0] read_valid_delay;
    logic                    hop_clk;
    logic [LINE_WORD_W-1:0]  hop_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid_delay <= '0;
      end else begin
        read_valid_delay <= {read_valid_delay[READ_LATENCY-2:0], read_valid};
      end
    end

    clock_gate u_gate_hop (
      .clk         (clk),
      .enable      (read_valid_delay[READ_LATENCY-1]),
      .test_enable (scan_en),
      .gated_clk   (hop_clk)
    );

    always_ff @(posedge hop_clk or negedge rst_n) begin
      if (!rst_n) begin
        hop_word <= '0;
      end else begin
        hop_word <= host_word;
      end
    end

    assign read_word = hop_word;
  end else begin : gen_read_hop
    assign read_word = host_word;
  end

endmodule

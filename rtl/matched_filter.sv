// Matched filter of one detector: coefficient memory, sample window, multipliers and adder tree.
module matched_filter
  import stanwood_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  input  logic [SAMPLE_W-1:0]    sample,
  input  logic                   strobe_valid,
  input  logic [PHASE_W-1:0]     strobe_phase,
  input  logic [TAG_W-1:0]       strobe_tag,
  input  logic                   coef_req,
  input  logic                   coef_write,
  input  logic [PHASE_W-1:0]     coef_addr,
  input  logic [COEF_WORD_W-1:0] coef_wdata,
  output logic                   coef_ack,
  output logic [COEF_WORD_W-1:0] coef_rdata,
  output logic                   result_valid,
  output logic [FILTER_W-1:0]    result_value,
  output logic [TAG_W-1:0]       result_tag,
  // memory test
  input  logic                   bist_hold,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [PHASE_W-1:0]     bist_addr,
  input  logic                   bist_din_even,
  input  logic                   bist_din_odd,
  input  logic                   bist_load        // the coefficient register takes A_DOUT at the next edge
);

  localparam int PRODUCT_W = SAMPLE_W + COEF_W;

  // COEFFICIENT MEMORY
  logic                   coef_grant;
  logic                   coef_issued;      // SPI access made in the previous cycle
  logic                   macro_enable;
  logic                   macro_write;
  logic [PHASE_W-1:0]     macro_addr;
  logic [COEF_WORD_W-1:0] macro_rdata;
  logic                   coef_load;
  logic                   coef_clk;
  logic [COEF_WORD_W-1:0] coef_word;

  // A strobe always wins the macro. The SPI request waits for a free cycle and is not granted
  // again while its own access and acknowledge are still in flight.
  assign coef_grant   = coef_req & ~strobe_valid & ~coef_issued & ~coef_ack;
  assign macro_enable = strobe_valid | coef_grant;
  assign macro_write  = coef_grant & coef_write;
  assign macro_addr   = strobe_valid ? strobe_phase : coef_addr;

  sram_coef u_memory (
    .clk           (clk),
    .enable        (macro_enable),
    .write         (macro_write),
    .addr          (macro_addr),
    .wdata         (coef_wdata),
    .rdata         (macro_rdata),
    .hold          (bist_hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_even (bist_din_even),
    .bist_din_odd  (bist_din_odd)
  );

  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      coef_issued <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      coef_issued <= coef_grant;
      coef_ack <= coef_issued;
    end
  end

  // STROBE PIPELINE VALIDS
  logic fetch_valid;     // cycle f+1, word at the macro output
  logic multiply_valid;  // cycle f+2, word registered
  logic sum_valid;       // cycle f+3, products registered

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      fetch_valid <= strobe_valid;
      multiply_valid <= fetch_valid;
      sum_valid <= multiply_valid;
      result_valid <= sum_valid;
    end
  end

  // SAMPLE WINDOW
  // In cycle f+2 window[k] holds x[f-k], so tap i takes window[TAPS-i].
  logic signed [SAMPLE_W-1:0] window [TAPS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= TAPS; k++) begin
        window[k] <= '0;
      end
    end else begin
      window[0] <= sample;
      for (int k = 1; k <= TAPS; k++) begin
        window[k] <= window[k-1];
      end
    end
  end

  // FETCH STAGE
  logic             fetch_clk;
  logic [TAG_W-1:0] fetch_tag;

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (strobe_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tag <= '0;
    end else begin
      fetch_tag <= strobe_tag;
    end
  end

  // COEFFICIENT REGISTER
  // Loaded after every macro read, for a strobe, for SPI or for the memory test. It sits on the
  // register reset so that SPI reads keep working while the datapath is held in reset.
  logic [TAG_W-1:0] multiply_tag;

  assign coef_load = fetch_valid | (coef_issued & ~coef_write) | bist_load;

  clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      coef_word <= '0;
    end else begin
      coef_word <= macro_rdata;
    end
  end

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_tag <= '0;
    end else begin
      multiply_tag <= fetch_tag;
    end
  end

  assign coef_rdata = coef_word;

  // MULTIPLIERS
  logic signed [PRODUCT_W-1:0] product_next [TAPS];
  logic signed [PRODUCT_W-1:0] product [TAPS];
  logic [TAG_W-1:0]            sum_tag;
  logic                        product_clk;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      product_next[i] = $signed(coef_word[COEF_W*i +: COEF_W]) * window[TAPS-i];
    end
  end

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        product[i] <= '0;
      end
      sum_tag <= '0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        product[i] <= product_next[i];
      end
      sum_tag <= multiply_tag;
    end
  end

  // SUM
  // All products are added in one stage. As one carry-save tree this meets the period up to 8 taps.
  logic signed [FILTER_W-1:0] sum_next;
  logic                       result_clk;

  always_comb begin
    sum_next = '0;
    for (int i = 0; i < TAPS; i++) begin
      sum_next = sum_next + FILTER_W'(product[i]);
    end
  end

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_value <= '0;
      result_tag <= '0;
    end else begin
      result_value <= sum_next;
      result_tag <= sum_tag;
    end
  end

endmodule

// March C- sequence of one macro shape, with the masked-write check where the shape has one.
module mbist_sequencer #(
  parameter int ADDR_W     = 10,
  parameter bit MASK_CHECK = 1'b0  // element 6 runs between the backgrounds
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              go,           // the first access is made at the edge after next
  input  logic              halt,         // no access after the next edge
  output logic              active,
  output logic              men,
  output logic              wen,
  output logic              ren,
  output logic [ADDR_W-1:0] addr,
  output logic              din_even,     // write data of the even bits
  output logic              din_odd,      // write data of the odd bits
  output logic              mask_lower,   // write mask of the lower half of the word
  output logic              mask_upper,   // write mask of the upper half
  output logic [2:0]        element,      // element of the access
  output logic [1:0]        step,         // step of element 6
  output logic              background    // 0 solid, 1 checkerboard
);

  // The registers hold the access that the macros take at the next edge, so the BIST pins come
  // straight from flops.
  localparam logic [ADDR_W-1:0] LAST = {ADDR_W{1'b1}};

  logic              phase;        // 0: the element's first operation of a word, 1: its second
  logic              next_active;
  logic              next_phase;
  logic [2:0]        next_element;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        next_step;    // unused without element 6
  /* verilator lint_on UNUSEDSIGNAL */
  logic              next_background;
  logic [ADDR_W-1:0] next_addr;
  logic              next_write;
  logic              next_men;
  logic              next_value;
  logic              masked;       // element 6 is running
  logic              next_masked;
  logic              word_end;
  logic              element_end;

  // Element 0 writes one word a cycle, element 6 takes eight cycles a word and the others two.
  assign masked      = MASK_CHECK && (element == 3'd6);
  assign word_end    = (element == 3'd0) | (phase & (~masked | (step == 2'd3)));
  assign element_end = word_end & (((element == 3'd3) | (element == 3'd4)) ? (addr == '0) : (addr == LAST));

  always_comb begin
    next_active     = active;
    next_phase      = phase;
    next_element    = element;
    next_step       = step;
    next_background = background;
    next_addr       = addr;
    if (go) begin
      next_active     = 1'b1;
      next_phase      = 1'b0;
      next_element    = 3'd0;
      next_step       = 2'd0;
      next_background = 1'b0;
      next_addr       = '0;
    end else if (halt) begin
      next_active = 1'b0;
    end else if (active) begin
      if (!word_end) begin
        next_phase = ~phase;
        next_step  = step + 2'(phase);
      end else if (!element_end) begin
        next_phase = 1'b0;
        next_step  = 2'd0;
        next_addr  = ((element == 3'd3) | (element == 3'd4)) ? addr - 1'b1 : addr + 1'b1;
      end else if (element != 3'd5 && !masked) begin
        next_phase   = 1'b0;
        next_element = element + 3'd1;
        next_addr    = ((element == 3'd2) | (element == 3'd3)) ? LAST : '0;
      end else if (MASK_CHECK && !background && !masked) begin
        next_phase   = 1'b0;
        next_element = 3'd6;
        next_step    = 2'd0;
        next_addr    = '0;
      end else if (!background) begin
        next_phase      = 1'b0;
        next_element    = 3'd0;
        next_background = 1'b1;
        next_addr       = '0;
      end else begin
        next_active = 1'b0;
      end
    end
  end

  // Operations of the next access: element 0 writes 0; elements 1 to 4 read and then write the
  // complement of what they read; element 5 reads 0 and idles. Each step of element 6 writes one
  // half and reads the word: ones into the lower half, ones into the upper, zeros into the upper,
  // zeros into the lower.
  assign next_masked = MASK_CHECK && (next_element == 3'd6);
  assign next_write  = next_masked ? ~next_phase
                                   : (next_element == 3'd0) | (next_phase & (next_element != 3'd5));
  assign next_men    = next_active & ~(next_phase & (next_element == 3'd5));
  assign next_value  = next_masked ? (next_step[1] == 1'b0)
                     : next_write ? (next_element == 3'd1) | (next_element == 3'd3)
                                  : (next_element == 3'd2) | (next_element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      phase      <= 1'b0;
      element    <= '0;
      background <= 1'b0;
      addr       <= '0;
      men        <= 1'b0;
      wen        <= 1'b0;
      ren        <= 1'b0;
      din_even   <= 1'b0;
      din_odd    <= 1'b0;
    end else begin
      active     <= next_active;
      phase      <= next_phase;
      element    <= next_element;
      background <= next_background;
      addr       <= next_addr;
      men        <= next_men;
      wen        <= next_men & next_write;
      // A write drives REN low, so the write leaves A_DOUT as the last read left it.
      ren        <= next_men & ~next_write;
      // Checkerboard: bit i of the word at address a is (i + a) mod 2 for data 0.
      din_even   <= next_value ^ (next_background & next_addr[0]);
      din_odd    <= next_value ^ (next_background & ~next_addr[0]);
    end
  end

  // MASKED WRITES
  if (MASK_CHECK) begin : gen_mask
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step       <= '0;
        mask_lower <= 1'b1;
        mask_upper <= 1'b1;
      end else begin
        step       <= next_step;
        mask_lower <= ~next_masked | (next_step == 2'd0) | (next_step == 2'd3);
        mask_upper <= ~next_masked | (next_step == 2'd1) | (next_step == 2'd2);
      end
    end
  end else begin : gen_mask
    assign step        = '0;
    assign mask_lower  = 1'b1;
    assign mask_upper  = 1'b1;
  end

endmodule

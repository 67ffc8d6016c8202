// Memory BIST of the nine SRAM macros through their BIST ports, started and read over SPI.
module mbist
  import stanwood_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // register access
  input  logic                         reg_write,
  input  logic [6:0]                   reg_addr,
  input  logic [15:0]                  reg_wdata,
  output logic [15:0]                  reg_rdata,
  // conditions of a start
  input  logic                         run,
  input  logic                         acq_reset,
  input  logic                         readout_busy,
  input  logic                         coef_busy,
  output logic                         busy,
  // macro ports, shared by the macros of one shape
  output logic                         bist_en,
  output logic                         func_hold,
  output logic                         line_men,
  output logic                         line_wen,
  output logic                         line_ren,
  output logic [LINE_ADDR_W-1:0]       line_addr,
  output logic                         line_din_even,
  output logic                         line_din_odd,
  output logic                         line_mask_lower,
  output logic                         line_mask_upper,
  output logic                         line_load,
  output logic                         coef_men,
  output logic                         coef_wen,
  output logic                         coef_ren,
  output logic [PHASE_W-1:0]           coef_addr,
  output logic                         coef_din_even,
  output logic                         coef_din_odd,
  output logic                         coef_load,
  input  logic [5:0][LINE_MACRO_W-1:0] line_word,
  input  logic [2:0][COEF_WORD_W-1:0]  coef_word
);

  localparam int MACROS = 9;
  localparam int LINE_MACROS = 6;

  typedef enum logic [2:0] {
    S_IDLE   = 3'd0,
    S_ENABLE = 3'd1,  // the functional ports are held; the BIST select rises at the next edge
    S_GO     = 3'd2,  // both ports idle; the sequencers take their first access at the next edge
    S_RUN    = 3'd3,
    S_DRAIN  = 3'd4,  // the last compare is made; the BIST select falls at the next edge
    S_FINISH = 3'd5   // both ports idle; the functional ports are free after the next edge
  } state_t;

  // COMMANDS
  logic        control_cmd;
  logic        start_cmd;
  logic        abort_cmd;
  logic        inject_write;
  logic [4:0]  refusal;
  logic        start_taken;
  logic        start_refused;
  state_t      state;
  logic        abortable;

  assign control_cmd  = reg_write & (reg_addr == REG_MBIST_CONTROL) & (reg_wdata[15:8] == MBIST_KEY);
  assign start_cmd    = control_cmd & reg_wdata[0] & ~reg_wdata[2];
  assign abortable    = (state == S_ENABLE) | (state == S_GO) | (state == S_RUN);
  assign abort_cmd    = control_cmd & reg_wdata[2] & abortable;
  assign inject_write = reg_write & (reg_addr == REG_MBIST_INJECT) & (reg_wdata[15:14] == 2'b01);
  assign refusal      = {busy, acq_reset, coef_busy, readout_busy, run};
  assign start_taken  = start_cmd & (refusal == '0);
  assign start_refused = start_cmd & (refusal != '0);

  // INJECTION REGISTER
  logic                   inject_clk;
  logic [3:0]             inject_macro;
  logic [LINE_ADDR_W-1:0] inject_addr;

  clock_gate u_gate_inject (
    .clk         (clk),
    .enable      (inject_write),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_macro <= '0;
      inject_addr <= '0;
    end else begin
      inject_macro <= reg_wdata[13:10];
      inject_addr <= reg_wdata[9:0];
    end
  end

  // CONTROL
  logic       hold;
  logic       select;
  logic       done;
  logic       aborted;
  logic       abort_seen;
  logic       inject_on;
  logic [2:0] inject_element;
  logic       inject_background;
  logic [4:0] refused;       // MBIST_REASON 4:0, the conditions that refused the last refused start
  logic [1:0] ignored;       // MBIST_REASON 9:8: COEF_CMD, CONTROL written during a test
  logic       stopped;       // a fail with injection on has been recorded
  logic       go;
  logic       halt;
  logic       line_active;
  logic       coef_active;

  assign go   = (state == S_GO) & ~abort_seen & ~abort_cmd;
  assign halt = abort_cmd | stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      hold <= 1'b0;
      select <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      abort_seen <= 1'b0;
      inject_on <= 1'b0;
      inject_element <= '0;
      inject_background <= 1'b0;
      refused <= '0;
      ignored <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start_taken) begin
            state <= S_ENABLE;
            busy <= 1'b1;
            hold <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
            abort_seen <= 1'b0;
            inject_on <= reg_wdata[1];
            inject_element <= reg_wdata[6:4];
            inject_background <= reg_wdata[7];
          end
        end
        S_ENABLE: begin
          state <= S_GO;
          select <= 1'b1;
        end
        S_GO: begin
          state <= S_RUN;
        end
        S_RUN: begin
          if (!line_active && !coef_active && !go) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          state <= S_FINISH;
          select <= 1'b0;
        end
        default: begin  // S_FINISH
          state <= S_IDLE;
          busy <= 1'b0;
          hold <= 1'b0;
          done <= ~abort_seen;
          aborted <= abort_seen;
        end
      endcase
      if (abort_cmd) begin
        abort_seen <= 1'b1;
      end

      if (start_taken) begin
        refused <= '0;
        ignored <= '0;
      end else begin
        if (start_refused) begin
          refused <= refusal;
        end
        if (reg_write && busy && reg_addr == REG_CONTROL) begin
          ignored[0] <= 1'b1;
        end
        if (reg_write && busy && reg_addr == REG_COEF_CMD) begin
          ignored[1] <= 1'b1;
        end
      end
    end
  end

  // The BIST select and the functional hold are low in test mode, so scan reaches the memories
  // through their functional ports.
  assign bist_en   = select & ~test_mode;
  assign func_hold = hold & ~test_mode;

  // TEST DATAPATH
  // Sequencers, compare pipelines and results are clocked only while a test is in progress.
  logic test_clk;

  clock_gate u_gate_test (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  logic [2:0] line_element;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] line_step;     // of element 6, in the 2K
  /* verilator lint_on UNUSEDSIGNAL */
  logic       line_background;
  logic [2:0] coef_element;
  logic       coef_background;

  mbist_sequencer #(
    .ADDR_W     (LINE_ADDR_W),
    .MASK_CHECK (LINE_2K)
  ) u_line_sequencer (
    .clk        (test_clk),
    .rst_n      (rst_n),
    .go         (go),
    .halt       (halt),
    .active     (line_active),
    .men        (line_men),
    .wen        (line_wen),
    .ren        (line_ren),
    .addr       (line_addr),
    .din_even   (line_din_even),
    .din_odd    (line_din_odd),
    .mask_lower (line_mask_lower),
    .mask_upper (line_mask_upper),
    .element    (line_element),
    .step       (line_step),
    .background (line_background)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mbist_sequencer #(.ADDR_W(PHASE_W)) u_coef_sequencer (
    .clk        (test_clk),
    .rst_n      (rst_n),
    .go         (go),
    .halt       (halt),
    .active     (coef_active),
    .men        (coef_men),
    .wen        (coef_wen),
    .ren        (coef_ren),
    .addr       (coef_addr),
    .din_even   (coef_din_even),
    .din_odd    (coef_din_odd),
    .mask_lower (),
    .mask_upper (),
    .element    (coef_element),
    .step       (),
    .background (coef_background)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A read made at edge k is followed by its address, element and background: a line memory's
  // word register takes A_DOUT at edge k + 2 and is compared at k + 3, a coefficient memory's at
  // k + 1 and k + 2.
  typedef struct packed {
    logic                   valid;
    logic [LINE_ADDR_W-1:0] addr;
    logic [2:0]             element;
    logic                   background;
  } access_t;

  access_t line_pipe [3];
  access_t coef_pipe [2];

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pipe[0] <= '0;
      line_pipe[1] <= '0;
      line_pipe[2] <= '0;
      coef_pipe[0] <= '0;
      coef_pipe[1] <= '0;
    end else begin
      line_pipe[0] <= '{valid: line_men & line_ren, addr: line_addr, element: line_element,
                         background: line_background};
      line_pipe[1] <= line_pipe[0];
      line_pipe[2] <= line_pipe[1];
      coef_pipe[0] <= '{valid: coef_men & coef_ren, addr: LINE_ADDR_W'(coef_addr), element: coef_element,
                         background: coef_background};
      coef_pipe[1] <= coef_pipe[0];
    end
  end

  // The step of element 6 follows the line memories' reads in a pipeline of its own.
  logic [1:0] compare_step;

  if (LINE_2K) begin : gen_step_pipe
    logic [2:0][1:0] step_pipe;

    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_pipe <= '0;
      end else begin
        step_pipe <= {step_pipe[1:0], line_step};
      end
    end

    assign compare_step = step_pipe[2];
  end else begin : gen_step_pipe
    assign compare_step = '0;
  end

  assign line_load = line_pipe[1].valid;
  assign coef_load = coef_pipe[0].valid;

  // COMPARE
  // Read data is compared one register after the word registers that already take A_DOUT, so no
  // new path leaves a macro's output. Elements 2 and 4 read data 1, the others data 0. The
  // injected access is compared against the complement of the expected word.
  logic                    line_value;
  logic                    line_even;
  logic                    line_odd;
  logic [LINE_MACRO_W-1:0] line_expected;
  logic                    coef_value;
  logic                    coef_even;
  logic                    coef_odd;
  logic                    line_inject;
  logic                    coef_inject;
  logic [MACROS-1:0]       mismatch;
  logic [MACROS-1:0]       new_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACROS-1:0][1:0]  halves;       // upper and lower half of the word differ, in the 2K
  /* verilator lint_on UNUSEDSIGNAL */

  assign line_value = (line_pipe[2].element == 3'd2) | (line_pipe[2].element == 3'd4);
  assign line_even  = line_value ^ (line_pipe[2].background & line_pipe[2].addr[0]);
  assign line_odd   = line_value ^ (line_pipe[2].background & ~line_pipe[2].addr[0]);
  assign coef_value = (coef_pipe[1].element == 3'd2) | (coef_pipe[1].element == 3'd4);
  assign coef_even  = coef_value ^ (coef_pipe[1].background & coef_pipe[1].addr[0]);
  assign coef_odd   = coef_value ^ (coef_pipe[1].background & ~coef_pipe[1].addr[0]);

  // Element 6 expects the lower half set after steps 0 to 2 and the upper half after step 1.
  if (LINE_2K) begin : gen_line_expected
    assign line_expected = (line_pipe[2].element == 3'd6)
                         ? {{LINE_WORD_W{compare_step == 2'd1}}, {LINE_WORD_W{compare_step != 2'd3}}}
                         : {(LINE_MACRO_W / 2){line_odd, line_even}};
  end else begin : gen_line_expected
    assign line_expected = {(LINE_MACRO_W / 2){line_odd, line_even}};
  end

  // In element 6 only the read of step 0 takes an injection.
  assign line_inject = inject_on & (line_pipe[2].addr == inject_addr) & (line_pipe[2].element == inject_element)
                     & (line_pipe[2].background == inject_background) & (compare_step == 2'd0);
  assign coef_inject = inject_on & (coef_pipe[1].addr == inject_addr) & (coef_pipe[1].element == inject_element)
                     & (coef_pipe[1].background == inject_background);

  for (genvar macro = 0; macro < LINE_MACROS; macro++) begin : gen_line_compare
    logic [LINE_MACRO_W-1:0] expected;
    assign expected = line_expected ^ {LINE_MACRO_W{line_inject & (inject_macro == 4'(macro))}};
    assign mismatch[macro] = line_pipe[2].valid & (line_word[macro] != expected);
    if (LINE_2K) begin : gen_halves
      assign halves[macro] = {line_word[macro][LINE_MACRO_W-1:LINE_WORD_W] != expected[LINE_MACRO_W-1:LINE_WORD_W],
                              line_word[macro][LINE_WORD_W-1:0] != expected[LINE_WORD_W-1:0]};
    end else begin : gen_halves
      assign halves[macro] = '0;
    end
  end

  for (genvar macro = LINE_MACROS; macro < MACROS; macro++) begin : gen_coef_compare
    logic [COEF_WORD_W-1:0] expected;
    assign expected = {(COEF_WORD_W / 2){coef_odd, coef_even}}
                    ^ {COEF_WORD_W{coef_inject & (inject_macro == 4'(macro))}};
    assign mismatch[macro] = coef_pipe[1].valid & (coef_word[macro - LINE_MACROS] != expected);
    if (LINE_2K) begin : gen_halves
      assign halves[macro] = {coef_word[macro - LINE_MACROS][COEF_WORD_W-1:32] != expected[COEF_WORD_W-1:32],
                              coef_word[macro - LINE_MACROS][31:0] != expected[31:0]};
    end else begin : gen_halves
      assign halves[macro] = '0;
    end
  end

  assign new_fail = mismatch & {MACROS{~stopped}};

  // RESULTS
  // Cleared at the first edge of the test clock after a start, which comes before any compare.
  logic [MACROS-1:0]      fail;
  logic                   recorded;
  logic [3:0]             first_macro;
  logic [LINE_ADDR_W-1:0] first_addr;
  logic [2:0]             first_element;
  logic                   first_background;
  logic [3:0]             first_detail;   // MBIST_FAIL_INFO 11:8 in the 2K: halves and step
  logic [3:0]             lowest;

  always_comb begin
    lowest = '0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (new_fail[macro]) begin
        lowest = 4'(macro);
      end
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      recorded <= 1'b0;
      stopped <= 1'b0;
      first_macro <= '0;
      first_addr <= '0;
      first_element <= '0;
      first_background <= 1'b0;
    end else if (state == S_ENABLE) begin
      fail <= '0;
      recorded <= 1'b0;
      stopped <= 1'b0;
      first_macro <= '0;
      first_addr <= '0;
      first_element <= '0;
      first_background <= 1'b0;
    end else begin
      fail <= fail | new_fail;
      if (new_fail != '0) begin
        stopped <= stopped | inject_on;
        if (!recorded) begin
          recorded <= 1'b1;
          first_macro <= lowest;
          if (new_fail[LINE_MACROS-1:0] != '0) begin
            first_addr <= line_pipe[2].addr;
            first_element <= line_pipe[2].element;
            first_background <= line_pipe[2].background;
          end else begin
            first_addr <= coef_pipe[1].addr;
            first_element <= coef_pipe[1].element;
            first_background <= coef_pipe[1].background;
          end
        end
      end
    end
  end

  if (LINE_2K) begin : gen_detail
    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_detail <= '0;
      end else if (state == S_ENABLE) begin
        first_detail <= '0;
      end else if (new_fail != '0 && !recorded) begin
        first_detail <= {halves[lowest], (new_fail[LINE_MACROS-1:0] != '0) ? compare_step : 2'd0};
      end
    end
  end else begin : gen_detail
    assign first_detail = '0;
  end

  // A line memory's read data is taken two edges after its read, so a line memory is never read
  // at two edges in a row (the functional constraints give A_DOUT two cycles).
  line_read_apart: assert property (@(posedge clk) disable iff (!rst_n)
    line_pipe[0].valid |-> !(line_men & line_ren));
  // The BIST select changes only with both ports idle at the edges on each side.
  select_rise_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(select) |-> hold && !line_men && !coef_men);
  select_fall_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(select) |-> hold && !line_men && !coef_men && !line_pipe[0].valid);

  // READBACK
  always_comb begin
    case (reg_addr)
      REG_MBIST_INJECT:    reg_rdata = {2'b00, inject_macro, inject_addr};
      REG_MBIST_STATUS:    reg_rdata = {1'b0, inject_on, ignored != '0, refused != '0, aborted, done, busy, fail};
      REG_MBIST_FAIL_ADDR: reg_rdata = {6'd0, first_addr};
      REG_MBIST_FAIL_INFO: reg_rdata = {4'd0, first_detail, first_background, first_element, first_macro};
      REG_MBIST_REASON:    reg_rdata = {6'd0, ignored, 3'd0, refused};
      default:             reg_rdata = '0;
    endcase
  end

endmodule

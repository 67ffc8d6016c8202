// Per-detector queues that delay each laser event and fire the detector's strobes.
module pulse_timer
  import stanwood_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [7:0]                         sample_index,
  input  logic                               event_valid,
  input  logic [TIME_W-1:0]                  event_time,
  input  logic [TAG_W-1:0]                   tag_now,
  input  logic [DETECTORS-1:0][9:0]          det_delay,
  output logic [DETECTORS-1:0]               strobe_valid,
  output logic [DETECTORS-1:0][PHASE_W-1:0]  strobe_phase,
  output logic [DETECTORS-1:0][TAG_W-1:0]    strobe_tag,
  output logic [DETECTORS-1:0]               strobe_push,     // an event enters the queue in this cycle
  output logic                               queue_overflow
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam logic [POINTER_W:0] FULL = (POINTER_W + 1)'(QUEUE_DEPTH);

  logic [DETECTORS-1:0] dropped;

  for (genvar detector = 0; detector < DETECTORS; detector++) begin : gen_queue
    logic [QUEUE_DEPTH-1:0][TIME_W-1:0] entry_time;
    logic [QUEUE_DEPTH-1:0][TAG_W-1:0]  entry_tag;
    logic [POINTER_W-1:0]               read_pointer;
    logic [POINTER_W-1:0]               write_pointer;
    logic [POINTER_W:0]                 count;
    logic [TIME_W-1:0]                  strobe_time;  // S of this cycle's event
    logic                               push;
    logic [TIME_W-1:0]                  head_time;
    logic [TAG_W-1:0]                   head_tag;
    logic [7:0]                         head_lead;
    logic                               fire;

    // PUSH
    assign strobe_time = event_time + {4'b0000, det_delay[detector]};
    assign push = event_valid && (count != FULL);
    assign dropped[detector] = event_valid && (count == FULL);
    assign strobe_push[detector] = push;

    // HEAD
    // An event pushed into an empty queue is its head at once, so with no delay it fires in
    // the next cycle.
    assign head_time = (count == '0) ? strobe_time : entry_time[read_pointer];
    assign head_tag = (count == '0) ? tag_now : entry_tag[read_pointer];
    assign head_lead = head_time[TIME_W-1:PHASE_W] - sample_index;
    assign fire = ((count != '0) || push) && (head_lead[7] || (head_lead == 8'd0));

    // QUEUE
    // Each entry is clocked only when it is written.
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
      logic              entry_clk;
      logic [TIME_W-1:0] stored_time;
      logic [TAG_W-1:0]  stored_tag;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == POINTER_W'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_time <= '0;
          stored_tag <= '0;
        end else begin
          stored_time <= strobe_time;
          stored_tag <= tag_now;
        end
      end

      assign entry_time[entry] = stored_time;
      assign entry_tag[entry] = stored_tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (fire) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, fire};
      end
    end

    // STROBE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_valid[detector] <= 1'b0;
        strobe_phase[detector] <= '0;
        strobe_tag[detector] <= '0;
      end else begin
        strobe_valid[detector] <= fire;
        if (fire) begin
          strobe_phase[detector] <= head_time[PHASE_W-1:0];
          strobe_tag[detector] <= head_tag;
        end
      end
    end
  end

  // OVERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_overflow <= 1'b0;
    end else begin
      queue_overflow <= |dropped;
    end
  end

endmodule

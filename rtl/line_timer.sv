// Line and pixel timing, bank selection, group handover and delayed pixel close events.
module line_timer
  import stanwood_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              run,
  input  logic                              line_sync,
  input  logic                              frame_sync,
  input  logic [PIXELS_W-1:0]               pixels_cfg,
  input  logic [15:0]                       dwell_cfg,
  input  logic [15:0]                       turnaround_cfg,
  input  logic [4:0]                        repeats_cfg,
  output logic [PIXELS_W-1:0]               pixels_active,
  output logic [15:0]                       dwell_active,
  output logic [15:0]                       turnaround_active,
  output logic [4:0]                        repeats_active,
  input  logic [DETECTORS-1:0]              strobe_push,    // an event enters the detector's strobe queue
  input  logic [DETECTORS-1:0]              strobe_retire,  // a strobe's class reaches the counters next cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       prediction,     // fraction below Q8.6 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                       period_word,
  input  logic                              lock,
  input  logic [7:0]                        sample_index,
  output logic [TAG_W-1:0]                  tag_now,
  output logic [DETECTORS-1:0]              close_valid,
  output logic [DETECTORS-1:0][PIXEL_W-1:0] close_pixel,
  output logic [DETECTORS-1:0]              close_bank,
  output logic [DETECTORS-1:0]              close_first,
  output logic [DETECTORS-1:0]              close_discard,
  output logic [DETECTORS-1:0]              close_last,
  output logic [DETECTORS-1:0]              close_set,
  output logic [DETECTORS-1:0]              close_empty,
  output logic                              close_overflow,
  output logic [DETECTORS-1:0][1:0]         close_held,     // the set's close is due and waits
  output logic                              acq_bank,
  input  logic                              readout_busy,
  output logic                              reserve_valid,
  output logic                              reserve_bank,
  output logic [15:0]                       header_line,
  output logic [PIXELS_W-1:0]               header_pixels,
  output logic [31:0]                       header_period,
  output logic [13:0]                       header_offset,
  output logic                              header_lock,
  output logic [15:0]                       line_number,
  output logic                              overrun_pulse,
  output logic                              line_early_pulse
);

  // SYNCHRONIZERS
  // The flops start high, so a pin already high at reset release gives no edge.
  logic line_level;
  logic line_level_last;
  logic line_pulse;        // acts in cycle m + 2
  logic line_pulse_last;
  logic frame_level;
  logic frame_level_last;
  logic frame_pulse;

  sync_bit #(.RESET_VALUE(1'b1)) u_line_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_sync),
    .q     (line_level)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_sync),
    .q     (frame_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_level_last <= 1'b1;
      frame_level_last <= 1'b1;
      line_pulse <= 1'b0;
      line_pulse_last <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      line_level_last <= line_level;
      frame_level_last <= frame_level;
      line_pulse <= line_level & ~line_level_last;
      line_pulse_last <= line_pulse;
      frame_pulse <= frame_level & ~frame_level_last;
    end
  end

  // GEOMETRY LIMITS
  logic [PIXELS_W-1:0] pixels_limited;
  logic [15:0]         dwell_limited;
  logic [4:0]          repeats_limited;

  always_comb begin
    pixels_limited = pixels_cfg;
    if (pixels_cfg == '0 || (pixels_cfg[PIXEL_W] && pixels_cfg[PIXEL_W-1:0] != '0)) begin
      pixels_limited = PIXELS_W'(MAX_PIXELS);
    end
    dwell_limited = dwell_cfg;
    if (dwell_cfg[15:4] == 12'd0) begin
      dwell_limited = 16'd16;
    end
    repeats_limited = repeats_cfg;
    if (repeats_cfg == 5'd0) begin
      repeats_limited = 5'd1;
    end else if (repeats_cfg[4] && repeats_cfg[3:0] != 4'd0) begin
      repeats_limited = 5'd16;
    end
  end

  // LINE CONTROL
  logic        started;        // shadows loaded after reset
  logic        framed;         // a frame_sync has been seen while RUN was high
  logic        running;        // turnaround or pixels of a line
  logic        active;         // inside a pixel
  logic [15:0] count;          // cycles left in the turnaround or pixel
  logic [PIXEL_W-1:0] pixel;
  logic        pixel_set;      // counter set, alternating at every pixel start
  logic [3:0]  repeat_index;
  logic        capture;        // first cycle of pixel 0 of repeat 0

  logic        frame_edge;     // frame_pulse in the next cycle
  logic        frame_go;
  logic        line_late;
  logic        line_go;
  logic        quiet_drop;
  logic        early;
  logic        cut;
  logic        segment_end;
  logic        last_pixel;
  logic        last_repeat;
  logic        line_end;
  logic        group_end;
  logic        handover;
  logic [15:0] dwell_start;
  logic [15:0] turnaround_start;
  logic [3:0]  repeat_start;
  logic [PIXEL_W-1:0] pixel_last_index;
  logic [3:0]  repeat_last_index;

  // A line edge sampled one edge ahead of a frame edge came with it, so it waits a cycle and acts
  // behind the frame. Acting at once, it would cut a group in its last cycle.
  assign frame_edge = frame_level & ~frame_level_last;
  assign frame_go = frame_pulse & run;
  assign line_late = line_pulse_last & frame_pulse;
  assign line_go = ((line_pulse & ~frame_edge) | line_late) & run & (framed | frame_pulse);
  assign quiet_drop = frame_go | ~run;
  assign early = line_go & running & ~frame_go;
  assign cut = running & (quiet_drop | line_go);

  // A frame_sync in the same cycle loads the shadows first, so the line starts with the new values.
  assign dwell_start = frame_go ? dwell_limited : dwell_active;
  assign turnaround_start = frame_go ? turnaround_cfg : turnaround_active;
  assign repeat_start = (frame_go || running) ? 4'd0 : repeat_index;

  assign pixel_last_index = PIXEL_W'(pixels_active - 1'b1);
  assign repeat_last_index = 4'(repeats_active - 5'd1);

  assign segment_end = (count == 16'd1);
  assign last_pixel = (pixel == pixel_last_index);
  assign last_repeat = (repeat_index == repeat_last_index);
  assign line_end = active & segment_end & last_pixel & ~cut;
  assign group_end = line_end & last_repeat;
  assign handover = group_end & ~readout_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      framed <= 1'b0;
      running <= 1'b0;
      active <= 1'b0;
      count <= '0;
      pixel <= '0;
      repeat_index <= '0;
      capture <= 1'b0;
      pixel_set <= 1'b0;
    end else begin
      started <= 1'b1;

      if (!run) begin
        framed <= 1'b0;
      end else if (frame_pulse) begin
        framed <= 1'b1;
      end

      capture <= 1'b0;
      if (line_go) begin
        running <= 1'b1;
        if (turnaround_start == 16'd0) begin
          active <= 1'b1;
          pixel <= '0;
          pixel_set <= ~pixel_set;
          count <= dwell_start;
          capture <= (repeat_start == 4'd0);
        end else begin
          active <= 1'b0;
          count <= turnaround_start;
        end
      end else if (cut) begin
        running <= 1'b0;
        active <= 1'b0;
      end else if (running && segment_end) begin
        if (active && last_pixel) begin
          running <= 1'b0;
          active <= 1'b0;
        end else begin
          active <= 1'b1;
          pixel <= active ? pixel + PIXEL_W'(1) : '0;
          pixel_set <= ~pixel_set;
          count <= dwell_active;
          capture <= ~active & (repeat_index == 4'd0);
        end
      end else if (running) begin
        count <= count - 16'd1;
      end

      if (quiet_drop || early) begin
        repeat_index <= '0;
      end else if (line_end) begin
        repeat_index <= last_repeat ? 4'd0 : repeat_index + 4'd1;
      end
    end
  end

  // Consecutive pixels use alternate counter sets across line ends and cut pixels, so a new
  // line's first results never meet the last pixel's counts before their close.
  assign tag_now = {active, pixel_set};

  // SHADOW GEOMETRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_active <= PIXELS_W'(MAX_PIXELS);
      dwell_active <= 16'd16;
      turnaround_active <= 16'd0;
      repeats_active <= 5'd1;
    end else if (!started || frame_go) begin
      pixels_active <= pixels_limited;
      dwell_active <= dwell_limited;
      turnaround_active <= turnaround_cfg;
      repeats_active <= repeats_limited;
    end
  end

  // BANKS AND HANDOVER
  logic early_last;

  // The header fields hold through the reserve cycle: the line number advances one cycle
  // after the group end, and the next group captures its header no earlier than that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_bank <= 1'b0;
      reserve_valid <= 1'b0;
      overrun_pulse <= 1'b0;
      early_last <= 1'b0;
      line_early_pulse <= 1'b0;
      line_number <= '0;
      header_lock <= 1'b0;
      header_period <= '0;
      header_offset <= '0;
    end else begin
      if (handover) begin
        acq_bank <= ~acq_bank;
      end
      reserve_valid <= handover;
      overrun_pulse <= group_end & readout_busy;
      early_last <= early;
      line_early_pulse <= early_last;

      if (frame_go) begin
        line_number <= '0;
      end else if (reserve_valid || overrun_pulse) begin
        line_number <= line_number + 16'd1;
      end

      header_lock <= lock;
      if (capture) begin
        header_period <= period_word;
        header_offset <= {prediction[31:24] - sample_index, prediction[23:18]};
      end
    end
  end

  assign reserve_bank = ~acq_bank;
  assign header_line = line_number;
  assign header_pixels = pixels_active;

  // STROBE TALLIES
  // Events pushed into each detector's strobe queue, and strobes whose class has reached the
  // counters. At most 13 are in flight, so five bits and a signed difference suffice.
  localparam int TALLY_W = 5;

  logic [DETECTORS-1:0][TALLY_W-1:0] pushed;
  logic [DETECTORS-1:0][TALLY_W-1:0] retired;
  logic [DETECTORS-1:0]              counted;  // the pixel has pushed an event so far
  logic                              close_request;

  assign close_request = active & (segment_end | cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= '0;
      retired <= '0;
      counted <= '0;
    end else begin
      counted <= close_request ? '0 : counted | (strobe_push & {DETECTORS{active}});
      for (int detector = 0; detector < DETECTORS; detector++) begin
        pushed[detector] <= pushed[detector] + TALLY_W'(strobe_push[detector]);
        retired[detector] <= retired[detector] + TALLY_W'(strobe_retire[detector]);
      end
    end
  end

  // PIXEL CLOSE QUEUE
  // Each pixel end, or a pixel cut short, enters one shared record with each detector's push
  // tally of its last cycle. A detector closes the records in order, each once its strobes up to
  // that tally have been classified, so the close follows the pixel's own strobes whatever the
  // delays did meanwhile. The close of a pixel with no events on a detector leaves the counters
  // alone, because the next pixel on that set may already be counting. A close that writes the
  // line memory keeps 5 cycles from the one before on its detector, the length of the
  // accumulator's read, correction and write.
  //
  // A close can so wait up to 9 cycles after its strobes, while a short cut pixel lets the pixel
  // after next count into the same set. For that time close_held sends the set's results to the
  // accumulator's held count, which joins the set at its clear.
  localparam int SLOTS = 8;
  localparam int WRITE_SPACING = 5;

  logic [SLOTS-1:0][PIXEL_W-1:0]                slot_pixel;
  logic [SLOTS-1:0]                             slot_bank;
  logic [SLOTS-1:0]                             slot_first;
  logic [SLOTS-1:0]                             slot_discard;
  logic [SLOTS-1:0]                             slot_last;
  logic [SLOTS-1:0]                             slot_set;
  logic [SLOTS-1:0][DETECTORS-1:0][TALLY_W-1:0] slot_target;
  logic [SLOTS-1:0][DETECTORS-1:0]              slot_empty;
  logic [3:0]                                   write_pointer;
  logic [DETECTORS-1:0][3:0]                    read_pointer;

  logic [DETECTORS-1:0]                         queue_full;
  logic [DETECTORS-1:0]                         forced;
  logic [DETECTORS-1:0]                         fire;

  for (genvar detector = 0; detector < DETECTORS; detector++) begin : gen_close
    logic [2:0]         head;
    logic [2:0]         next;
    logic               waiting;
    logic               due;
    logic               keep;
    logic [2:0]         spacing;      // cycles until the next close may write
    logic [TALLY_W-1:0] outstanding;  // the head's strobes not yet classified, when positive
    logic [TALLY_W-1:0] next_room;    // strobes before the next record's, negative once one is counted
    logic [3:0]         depth;
    logic               next_due;
    logic               head_held;
    logic               next_held;

    assign head = read_pointer[detector][2:0];
    assign next = head + 3'd1;
    assign waiting = read_pointer[detector] != write_pointer;
    assign outstanding = slot_target[head][detector] - retired[detector];
    assign due = waiting & (outstanding[TALLY_W-1] | (outstanding == '0));
    assign next_room = slot_target[next][detector] - retired[detector];
    assign depth = write_pointer - read_pointer[detector];
    assign next_due = (depth > 4'd1) & (next_room[TALLY_W-1] | (next_room == '0));

    // A record that finds every slot taken on this detector closes the oldest at once.
    assign queue_full[detector] = (write_pointer[2:0] == head) & (write_pointer[3] != read_pointer[detector][3]);
    assign forced[detector] = queue_full[detector] & close_request;
    assign keep = ~slot_discard[head];
    assign fire[detector] = (due & ~(keep & (spacing != 3'd0))) | forced[detector];

    // Records alternate between the sets, so the head and the next never hold the same one.
    assign head_held = due & ~fire[detector] & ~slot_empty[head][detector];
    assign next_held = next_due & ~slot_empty[next][detector];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[detector] <= '0;
        spacing <= '0;
        close_held[detector] <= '0;
        close_valid[detector] <= 1'b0;
        close_pixel[detector] <= '0;
        close_bank[detector] <= 1'b0;
        close_first[detector] <= 1'b0;
        close_discard[detector] <= 1'b0;
        close_last[detector] <= 1'b0;
        close_set[detector] <= 1'b0;
        close_empty[detector] <= 1'b0;
      end else begin
        if (fire[detector]) begin
          read_pointer[detector] <= read_pointer[detector] + 4'd1;
        end
        if (fire[detector] && keep) begin
          spacing <= 3'(WRITE_SPACING - 1);
        end else if (spacing != 3'd0) begin
          spacing <= spacing - 3'd1;
        end
        for (int set = 0; set < 2; set++) begin
          close_held[detector][set] <= (head_held & (slot_set[head] == 1'(set)))
                                     | (next_held & (slot_set[next] == 1'(set)));
        end
        close_valid[detector] <= fire[detector];
        close_pixel[detector] <= slot_pixel[head];
        close_bank[detector] <= slot_bank[head];
        close_first[detector] <= slot_first[head];
        close_discard[detector] <= slot_discard[head];
        close_last[detector] <= slot_last[head];
        close_set[detector] <= slot_set[head];
        close_empty[detector] <= slot_empty[head][detector];
      end
    end

    // A held count takes the results of one pixel only. Beyond the head and the next record, no
    // record with events may still wait when a strobe of the pixel after next on its set is
    // classified, that is one past the following record's tally.
    logic               mixed;
    logic [TALLY_W-1:0] room;

    always_comb begin
      mixed = 1'b0;
      room = '0;
      for (int place = 2; place < SLOTS - 1; place++) begin
        room = slot_target[3'(head + 3'(place + 1))][detector] - retired[detector] - TALLY_W'(1);
        if (depth > 4'(place + 1) && !slot_empty[3'(head + 3'(place))][detector]
            && strobe_retire[detector] && room[TALLY_W-1]) begin
          mixed = 1'b1;
        end
      end
    end

    one_pixel_per_set: assert property (@(posedge clk) disable iff (!rst_n) !mixed);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_overflow <= 1'b0;
    end else begin
      close_overflow <= |forced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      slot_pixel <= '0;
      slot_bank <= '0;
      slot_first <= '0;
      slot_discard <= '0;
      slot_last <= '0;
      slot_set <= '0;
      slot_target <= '0;
      slot_empty <= '0;
    end else if (close_request) begin
      write_pointer <= write_pointer + 4'd1;
      slot_pixel[write_pointer[2:0]] <= pixel;
      slot_bank[write_pointer[2:0]] <= acq_bank;
      slot_first[write_pointer[2:0]] <= (repeat_index == 4'd0);
      slot_discard[write_pointer[2:0]] <= cut;
      slot_last[write_pointer[2:0]] <= handover;
      slot_set[write_pointer[2:0]] <= pixel_set;
      for (int detector = 0; detector < DETECTORS; detector++) begin
        slot_target[write_pointer[2:0]][detector] <= pushed[detector] + TALLY_W'(strobe_push[detector]);
        slot_empty[write_pointer[2:0]][detector] <= ~counted[detector] & ~strobe_push[detector];
      end
    end
  end

endmodule

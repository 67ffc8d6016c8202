// Digital PLL on the laser-sync crossings: time base, NCO, phase detector, loop filter and lock.
module dpll
  import stanwood_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              crossing_valid,
  input  logic [TIME_W-1:0] crossing_time,
  input  logic [31:0]       period_init,
  input  logic [7:0]        kp,
  input  logic [7:0]        ki,
  input  logic [7:0]        lock_window,
  input  logic [7:0]        lock_count,
  output logic [7:0]        sample_index,
  output logic              event_valid,
  output logic [TIME_W-1:0] event_time,
  output logic [31:0]       prediction,
  output logic [31:0]       period_word,
  output logic [9:0]        phase_error,
  output logic              lock
);

  localparam int HISTORY = 4;

  typedef enum logic [1:0] {
    WAIT,     // no crossing since RUN rose
    ACQUIRE,  // seeded, P not yet ahead of the time base
    TRACK
  } mode_t;

  // TIME BASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else begin
      sample_index <= sample_index + 8'd1;
    end
  end

  // RUN
  logic [4:0] run_delay;  // RUN of the five cycles before, newest first
  logic       loop_on;    // RUN set in this cycle and the one before

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[3:0], run};
    end
  end

  assign loop_on = run && run_delay[0];

  // EVENTS
  mode_t       mode;
  logic [31:0] period;  // W while the loop is on
  logic [7:0]  lead;
  logic        reached;
  logic        advance;

  assign lead = prediction[31:24] - sample_index;
  assign reached = lead[7] || (lead == 8'd0);
  assign event_valid = run && (mode == TRACK) && reached;
  assign event_time = prediction[31:18];
  assign advance = run && (mode != WAIT) && reached;

  // HISTORY
  // Each event keeps its fraction and its age in samples, counted to the sample part of a crossing
  // in this cycle, which the crossing detector stamps as sample_index - 6. An event issued now
  // enters with the stamp of the next cycle, and every age goes up by one a cycle. An entry is
  // read only once an event has written it, so the ages start from any value.
  logic [HISTORY-1:0][5:0] history_fraction;  // entry 0 is the newest
  logic [HISTORY-1:0][7:0] history_age;
  logic [HISTORY-1:0]      history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_fraction <= '0;
      history_age <= '0;
      history_valid <= '0;
    end else begin
      if (event_valid) begin
        history_fraction <= {history_fraction[HISTORY-2:0], event_time[5:0]};
      end
      for (int entry = 0; entry < HISTORY; entry++) begin
        if (!event_valid) begin
          history_age[entry] <= history_age[entry] + 8'd1;
        end else if (entry == 0) begin
          history_age[entry] <= sample_index - 8'd5 - event_time[13:6];
        end else begin
          history_age[entry] <= history_age[entry - 1] + 8'd1;
        end
      end
      if (!run) begin
        history_valid <= '0;
      end else if (event_valid) begin
        history_valid <= {history_valid[HISTORY-2:0], 1'b1};
      end
    end
  end

  // PHASE DETECTOR
  // This cycle is n + 5 for a crossing at sample n, so the history holds the events issued up to
  // cycle n + 4. The crossing counts if RUN was set in cycles n and n + 1. The nearest event is
  // found here, and its difference is selected in the wrap cycle.
  logic                               crossing_taken;
  logic [HISTORY-1:0][TIME_W-1:0]     difference;
  logic [HISTORY-1:0][TIME_W-1:0]     distance;
  logic [HISTORY-1:0][HISTORY-1:0]    closer;  // [newer][older]: strictly nearer
  logic [HISTORY-1:0]                 nearest;

  assign crossing_taken = crossing_valid && run_delay[4] && run_delay[3];

  // The ages hold for the stamp that the crossing detector gives in its last divider cycle, and
  // that stamp places a crossing at sample n in cycle n + 5.
  crossing_stamp: assert property (@(posedge clk) disable iff (!rst_n)
    crossing_valid |-> crossing_time[13:6] == sample_index - 8'd6);

  // The sample part of each difference is the event's age, less one where the fraction borrows.
  // For each way the fractions compare, the sign and the sample part of the distance follow from
  // the age alone, so the late borrow only chooses among them.
  for (genvar entry = 0; entry < HISTORY; entry++) begin : gen_distance
    logic [7:0] age;
    logic [7:0] age_less;
    logic [7:0] age_negated;
    logic [6:0] fraction_difference;  // with its borrow
    logic [6:0] fraction_reverse;
    logic       fraction_equal;
    logic       negative;
    logic [7:0] size_borrow;          // sample part of the distance, fraction borrows
    logic [7:0] size_equal;           // fractions equal
    logic [7:0] size_above;           // fraction of the crossing larger

    assign age = history_age[entry];
    assign age_less = age - 8'd1;
    assign age_negated = -age;
    assign fraction_difference = {1'b0, crossing_time[5:0]} - {1'b0, history_fraction[entry]};
    assign fraction_reverse = {1'b0, history_fraction[entry]} - {1'b0, crossing_time[5:0]};
    assign fraction_equal = crossing_time[5:0] == history_fraction[entry];

    assign size_borrow = age_less[7] ? age_negated : age_less;
    assign size_equal = age[7] ? age_negated : age;
    assign size_above = age[7] ? ~age : age;
    assign negative = fraction_difference[6] ? age_less[7] : age[7];

    assign difference[entry] = {fraction_difference[6] ? age_less : age, fraction_difference[5:0]};

    always_comb begin
      if (fraction_difference[6]) begin
        distance[entry][13:6] = size_borrow;
      end else if (fraction_equal) begin
        distance[entry][13:6] = size_equal;
      end else begin
        distance[entry][13:6] = size_above;
      end
      distance[entry][5:0] = negative ? fraction_reverse[5:0] : fraction_difference[5:0];
    end
  end

  // The distances are compared in the same two parts, side by side.
  function automatic logic shorter(input logic [TIME_W-1:0] first, input logic [TIME_W-1:0] second);
    return (first[13:6] < second[13:6])
        || ((first[13:6] == second[13:6]) && (first[5:0] < second[5:0]));
  endfunction

  always_comb begin
    closer = '0;
    for (int newer = 0; newer < HISTORY; newer++) begin
      for (int older = newer + 1; older < HISTORY; older++) begin
        closer[newer][older] = shorter(distance[newer], distance[older]);
      end
    end
  end

  // A tie goes to the older event.
  always_comb begin
    for (int entry = 0; entry < HISTORY; entry++) begin
      nearest[entry] = history_valid[entry];
      for (int other = 0; other < HISTORY; other++) begin
        if (other > entry) begin
          nearest[entry] &= !history_valid[other] || closer[entry][other];
        end else if (other < entry) begin
          nearest[entry] &= !history_valid[other] || !closer[other][entry];
        end
      end
    end
  end

  logic                           pair_taken;
  logic                           pair_found;
  logic [HISTORY-1:0]             pair_nearest;  // one-hot, or none without history
  logic [HISTORY-1:0][TIME_W-1:0] pair_difference;
  logic [TIME_W-1:0]              pair_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_taken <= 1'b0;
      pair_found <= 1'b0;
      pair_nearest <= '0;
      pair_difference <= '0;
      pair_time <= '0;
    end else begin
      pair_taken <= crossing_taken;
      pair_found <= |history_valid;
      pair_nearest <= nearest;
      pair_difference <= difference;
      pair_time <= crossing_time;
    end
  end

  // WRAP
  // This cycle is n + 6, and the period is this cycle's. The wrapped error fits in the window
  // exactly when the error itself lies within a whole and a half period, so the fit is found
  // beside the wrap and not behind it. Each wrapped candidate is limited before the choice.
  logic [TIME_W-1:0]  pair_error;
  logic signed [16:0] error_wide;
  logic signed [16:0] half;
  logic signed [16:0] whole;
  logic signed [16:0] reach;
  logic               above;
  logic               below;
  logic               fits;
  logic [9:0]         limited;

  function automatic logic [9:0] limit(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'h1FF;
    end else if (value < -17'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  always_comb begin
    pair_error = '0;
    for (int entry = 0; entry < HISTORY; entry++) begin
      pair_error |= pair_nearest[entry] ? pair_difference[entry] : '0;
    end
  end

  assign error_wide = 17'(signed'(pair_error));
  assign half = {4'b0000, period[31:19]};
  assign whole = {3'b000, period[31:18]};
  assign reach = half + whole;

  assign above = error_wide > half;
  assign below = error_wide < -half;
  assign fits = (error_wide <= reach) && (error_wide >= -reach);

  always_comb begin
    if (above) begin
      limited = limit(error_wide - whole);
    end else if (below) begin
      limited = limit(error_wide + whole);
    end else begin
      limited = limit(error_wide);
    end
  end

  logic              wrap_taken;
  logic              wrap_paired;
  logic [9:0]        wrap_error;
  logic [TIME_W-1:0] wrap_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_taken <= 1'b0;
      wrap_paired <= 1'b0;
      wrap_error <= '0;
      wrap_time <= '0;
    end else begin
      wrap_taken <= pair_taken;
      wrap_paired <= pair_taken && pair_found && fits;
      wrap_error <= limited;
      wrap_time <= pair_time;
    end
  end

  // LOOP FILTER
  // This cycle is n + 7, which takes the gains and the lock window. An unpaired crossing gets
  // zero gains, so that the NCO adds the products without a choice ahead of its adders.
  logic [9:0]        error_size;
  logic [7:0]        gain_p;
  logic [7:0]        gain_i;
  logic              loop_paired;
  logic              loop_in_window;
  logic [9:0]        loop_error;
  logic [TIME_W-1:0] loop_time;
  logic [17:0]       proportional;  // e * KP, or 0
  logic [17:0]       integral;      // e * KI, or 0

  assign error_size = wrap_error[9] ? 10'(-wrap_error) : wrap_error;
  assign gain_p = wrap_paired ? kp : 8'd0;
  assign gain_i = wrap_paired ? ki : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_paired <= 1'b0;
      loop_in_window <= 1'b0;
      loop_error <= '0;
      loop_time <= '0;
      proportional <= '0;
      integral <= '0;
    end else begin
      loop_paired <= wrap_paired;
      loop_in_window <= error_size <= {2'b00, lock_window};
      loop_error <= wrap_error;
      loop_time <= wrap_time;
      proportional <= 18'(signed'(wrap_error) * signed'({1'b0, gain_p}));
      integral <= 18'(signed'(wrap_error) * signed'({1'b0, gain_i}));
    end
  end

  // NCO
  // This cycle is n + 8 for a crossing at sample n. Both sums carry the correction so that the
  // late reached flag only selects between them, and without RUN the prediction holds. The step
  // sum is taken in three parts, the upper two summed for both carries from the part below.
  function automatic logic [31:0] split_sum(input logic [31:0] first, input logic [31:0] second,
                                            input logic [31:0] third);
    logic [31:0] partial;
    logic [31:0] carries;
    logic [11:0] low;
    logic [11:0] middle;
    logic [11:0] middle_carried;
    logic [9:0]  high;
    logic [9:0]  high_carried;
    logic [11:0] middle_taken;
    partial = first ^ second ^ third;
    carries = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0])
               | (second[30:0] & third[30:0]), 1'b0};
    low = {1'b0, partial[10:0]} + {1'b0, carries[10:0]};
    middle = {1'b0, partial[21:11]} + {1'b0, carries[21:11]};
    middle_carried = {1'b0, partial[21:11]} + {1'b0, carries[21:11]} + 12'd1;
    high = partial[31:22] + carries[31:22];
    high_carried = partial[31:22] + carries[31:22] + 10'd1;
    middle_taken = low[11] ? middle_carried : middle;
    return {middle_taken[11] ? high_carried : high, middle_taken[10:0], low[10:0]};
  endfunction

  logic        seeding;  // the seed of this cycle, but for RUN
  logic        seed;
  logic        apply;
  logic [31:0] base;
  logic [31:0] phase_correction;
  logic [31:0] period_correction;
  logic [31:0] hold_sum;
  logic [31:0] step_sum;

  assign seed = seeding && run;
  assign apply = loop_paired && run;
  assign base = seeding ? {loop_time, 18'b0} : prediction;
  assign phase_correction = {{4{proportional[17]}}, proportional, 10'b0};
  assign period_correction = {{12{integral[17]}}, integral, 2'b0};
  assign hold_sum = prediction + phase_correction;
  assign step_sum = split_sum(base, period, phase_correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prediction <= '0;
      period <= '0;
      mode <= WAIT;
      seeding <= 1'b0;
    end else begin
      if (seed || advance) begin
        prediction <= step_sum;
      end else if (run) begin
        prediction <= hold_sum;
      end
      period <= loop_on ? period + period_correction : period_init;
      if (!run) begin
        mode <= WAIT;
      end else if (seed) begin
        mode <= ACQUIRE;
      end else if (mode == ACQUIRE && !reached) begin
        mode <= TRACK;
      end
      // The mode is WAIT in the next cycle exactly when RUN is low or the loop waits and does not
      // seed now. The base is then chosen by a register.
      seeding <= wrap_taken && (!run || (mode == WAIT && !seed));
    end
  end

  // LOOP LATENCY
  // A crossing taken in cycle n + 5 reaches the NCO in cycle n + 8. The NCO seeds or corrects
  // only for such a crossing, and a seed puts its time into the prediction at the next edge.
  loop_latency: assert property (@(posedge clk) disable iff (!rst_n)
    (seeding || loop_paired) |-> $past(crossing_taken, 3));
  seed_takes_crossing: assert property (@(posedge clk) disable iff (!rst_n)
    $past(seed)
      |-> prediction == {$past(crossing_time, 4), 18'b0} + $past(period) + $past(phase_correction));

  // The register cannot take PERIOD_INIT in reset, so W reads as PERIOD_INIT until the loop is on.
  assign period_word = loop_on ? period : period_init;

  // LOCK
  logic [7:0] lock_target;
  logic       locked;
  logic [7:0] streak;       // in-window crossings in a row, saturating
  logic [8:0] idle_events;  // events after the last paired crossing's cycle, saturating
  logic [8:0] streak_next;
  logic [9:0] idle_next;

  // LOCK_COUNT of 0 sets the lock on one crossing. The timeout takes the count as written.
  assign lock_target = (lock_count == 8'd0) ? 8'd1 : lock_count;
  assign streak_next = {1'b0, streak} + 9'd1;
  assign idle_next = {1'b0, idle_events} + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      streak <= '0;
      idle_events <= '0;
      phase_error <= '0;
    end else if (!run) begin
      locked <= 1'b0;
      streak <= '0;
      idle_events <= '0;
    end else if (apply) begin
      phase_error <= loop_error;
      idle_events <= '0;
      if (loop_in_window) begin
        streak <= streak_next[8] ? streak : streak_next[7:0];
        if (streak_next >= {1'b0, lock_target}) begin
          locked <= 1'b1;
        end
      end else begin
        streak <= '0;
        locked <= 1'b0;
      end
    end else if (event_valid) begin
      idle_events <= idle_next[9] ? idle_events : idle_next[8:0];
      if (idle_next >= 10'(lock_count) + 10'd4) begin
        streak <= '0;
        locked <= 1'b0;
      end
    end
  end

  assign lock = locked && run;

endmodule

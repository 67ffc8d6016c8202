// Loop comparison bench: the grade's PLL against the PLL of release 1.3, cycle by cycle.
//
// The 125 MHz grade moves work between the PLL's pipeline stages without adding a cycle, and its
// arithmetic is to stay bit-exact. This bench drives both modules with the same random stimulus and
// compares every output in every cycle after reset. The reference module is release 1.3's
// rtl/dpll.sv, renamed to dpll_release_1_3 by the make target that runs this bench; nothing of it is
// kept in the repository.
//
// Stimulus, per run of CYCLES cycles:
// - a laser whose period is drawn near PERIOD_INIT (within +-3%), with a fraction-level jitter;
//   each crossing is stamped as the crossing detector does, with its sample part equal to
//   sample_index - 6 in the cycle that it is valid, and a random fraction where the jitter gives
//   one;
// - missed pulses at 3%, and stray crossings at 1.5% a sample, or at 25% in a third of the settings;
// - RUN held for long stretches, and dropped at random for a few cycles, often in the settings
//   with many stray crossings;
// - gains, lock window and lock count redrawn at random now and then, PERIOD_INIT with them.
// The bench counts seeds, paired crossings and lock cycles, and fails if a run reached no lock,
// so that a quiet stimulus is never a pass.

`timescale 1ns / 1ps

module dpll_compare_tb;
  import stanwood_pkg::*;

  localparam int CYCLES = 200000;
  localparam int RUNS   = 40;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              run;
  logic              crossing_valid;
  logic [TIME_W-1:0] crossing_time;
  logic [31:0]       period_init;
  logic [7:0]        kp;
  logic [7:0]        ki;
  logic [7:0]        lock_window;
  logic [7:0]        lock_count;

  logic [7:0]        sample_index  [2];
  logic              event_valid   [2];
  logic [TIME_W-1:0] event_time    [2];
  logic [31:0]       prediction    [2];
  logic [31:0]       period_word   [2];
  logic [9:0]        phase_error   [2];
  logic              lock          [2];

  dpll u_grade (
    .clk, .rst_n, .run, .crossing_valid, .crossing_time, .period_init, .kp, .ki, .lock_window,
    .lock_count,
    .sample_index (sample_index[0]), .event_valid (event_valid[0]), .event_time (event_time[0]),
    .prediction (prediction[0]), .period_word (period_word[0]), .phase_error (phase_error[0]),
    .lock (lock[0])
  );

  dpll_release_1_3 u_reference (
    .clk, .rst_n, .run, .crossing_valid, .crossing_time, .period_init, .kp, .ki, .lock_window,
    .lock_count,
    .sample_index (sample_index[1]), .event_valid (event_valid[1]), .event_time (event_time[1]),
    .prediction (prediction[1]), .period_word (period_word[1]), .phase_error (phase_error[1]),
    .lock (lock[1])
  );

  always #4 clk = ~clk;

  // Laser: the next crossing in 1/64 sample, counted from reset.
  longint unsigned next_crossing;
  longint unsigned laser_period;  // 1/64 sample
  longint unsigned cycle;
  int              mismatches;
  int              seeds;
  int              paired;
  int              lock_cycles;
  int              run_lock_cycles;
  int              runs_without_lock;
  int              stray_per_mille;  // stray crossings a sample, in 1/1000
  int              drop_per_10000;   // RUN dropped a cycle, in 1/10000

  task automatic draw_settings();
    int unsigned samples_x1000;
    samples_x1000 = $urandom_range(2600, 8000);  // 2.6 to 8.0 samples a pulse
    period_init = 32'((longint'(samples_x1000) << 24) / 1000);
    // The laser's own period within +-3% of PERIOD_INIT, in 1/64 sample.
    laser_period = (longint'(period_init) >> 18) * (1000 + $urandom_range(0, 60) - 30) / 1000;
    kp = 8'($urandom_range(0, 255));
    ki = 8'($urandom_range(0, 63));
    lock_window = 8'($urandom_range(0, 255));
    lock_count = 8'($urandom_range(0, 20));
    // Most settings are quiet; some have many stray crossings and frequent restarts, so that
    // crossings meet a history of one or two events at every distance, the wrap's edges included.
    if ($urandom_range(0, 2) == 0) begin
      stray_per_mille = 250;
      drop_per_10000 = 200;
    end else begin
      stray_per_mille = 15;
      drop_per_10000 = 5;
    end
  endtask

  // Drive the inputs for the cycle that starts now; sample index n is the cycle count since reset.
  task automatic drive();
    longint unsigned sample;
    crossing_valid = 1'b0;
    crossing_time = '0;
    if (cycle >= 6) begin
      sample = cycle - 6;
      if ((next_crossing >> 6) == sample) begin
        if ($urandom_range(0, 99) >= 3) begin
          crossing_valid = 1'b1;
          crossing_time = {8'(sample), 6'(next_crossing)};
        end
        next_crossing += laser_period + $urandom_range(0, 8) - 4;
      end else if ($urandom_range(0, 999) < stray_per_mille) begin
        crossing_valid = 1'b1;
        crossing_time = {8'(sample), 6'($urandom_range(0, 63))};
      end
      while ((next_crossing >> 6) < sample) begin
        next_crossing += laser_period;
      end
    end
    if ($urandom_range(0, 9999) < drop_per_10000) begin
      run = 1'b0;
    end else if (!run && $urandom_range(0, 99) < 20) begin
      run = 1'b1;
    end
    if ($urandom_range(0, 49999) == 0) begin
      draw_settings();
    end
  endtask

  initial begin
    rst_n = 1'b0;
    run = 1'b0;
    crossing_valid = 1'b0;
    crossing_time = '0;
    mismatches = 0;
    seeds = 0;
    paired = 0;
    lock_cycles = 0;
    runs_without_lock = 0;
    for (int index = 0; index < RUNS; index++) begin
      rst_n = 1'b0;
      run = 1'b0;
      draw_settings();
      cycle = 0;
      next_crossing = 64 * 8 + longint'($urandom_range(0, 255));
      run_lock_cycles = 0;
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      run = 1'b1;
      for (int step = 0; step < CYCLES; step++) begin
        #1 drive();
        @(posedge clk);
        cycle++;
        #1;
        if (sample_index[0] !== sample_index[1] || event_valid[0] !== event_valid[1]
            || event_time[0] !== event_time[1] || prediction[0] !== prediction[1]
            || period_word[0] !== period_word[1] || phase_error[0] !== phase_error[1]
            || lock[0] !== lock[1]) begin
          if (mismatches < 10) begin
            $display("MISMATCH run %0d cycle %0d: prediction %h/%h period %h/%h error %h/%h lock %b/%b event %b %h/%b %h",
                     index, cycle, prediction[0], prediction[1], period_word[0], period_word[1],
                     phase_error[0], phase_error[1], lock[0], lock[1], event_valid[0], event_time[0],
                     event_valid[1], event_time[1]);
          end
          mismatches++;
        end
        seeds += int'(u_reference.seed);
        paired += int'(u_reference.apply);
        lock_cycles += int'(lock[1]);
        run_lock_cycles += int'(lock[1]);
      end
      if (run_lock_cycles == 0) begin
        runs_without_lock++;
      end
      $display("run %0d: period_init %h kp %0d ki %0d window %0d count %0d, %0d cycles locked",
               index, period_init, kp, ki, lock_window, lock_count, run_lock_cycles);
    end
    $display("%0d runs of %0d cycles: %0d seeds, %0d paired crossings, %0d cycles locked, %0d mismatching cycles",
             RUNS, CYCLES, seeds, paired, lock_cycles, mismatches);
    if (mismatches != 0) begin
      $error("LOOP COMPARE FAIL: %0d mismatching cycles", mismatches);
    end else if (seeds == 0 || paired == 0 || runs_without_lock > RUNS / 2) begin
      $error("LOOP COMPARE FAIL: the stimulus did not exercise the loop (%0d runs without lock)",
             runs_without_lock);
    end else begin
      $display("LOOP COMPARE PASS");
    end
    $finish;
  end

endmodule

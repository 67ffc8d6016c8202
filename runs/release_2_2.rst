Release 2.2: memory BIST in the 125 MHz grade
=============================================

Release 2.2 adds the memory test to the 125 MHz grade: March C- with a solid and a checkerboard
background on all nine macros, through their BIST ports at the core clock, started and read over
SPI (Stanwood-PCD interface, section Memory test). Die, pad ring, pad order, package and the
grade's locked limits are release 2.0's. The chip is implemented anew from the RTL frozen at
``81ddff7``. Figures are from the layout of commit ``7ced6f1``, the last change to the RTL, the
constraints or the flow, and from the checks named with them. The 100 MHz grade stays at release
1.3.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - change
   * - ``mbist.sv``, ``mbist_sequencer.sv``
     - new: the controller and registers at 0x50 to 0x55, one sequencer a macro shape, the compare
       pipelines, nine comparators, the first-fail record and the targeted injection. The
       sequencers, pipelines and results run on a clock gate that is open only while ``BUSY`` is 1
   * - ``sram_line.sv``, ``sram_coef.sv``
     - the BIST ports driven: ``A_BIST_CLK`` on ``A_CLK``'s net, two background nets a macro,
       ``A_BIST_BM`` tied high; the functional ``A_MEN`` held low by the test's hold
   * - ``pixel_accumulator.sv``, ``matched_filter.sv``
     - the word registers also load two cycles (line) or one cycle (coefficients) after a test
       read; the line words go out to the comparators. The assertion that a word loads exactly two
       cycles after a read now counts the test's reads
   * - ``regfile.sv``
     - ``CONTROL`` and ``COEF_CMD`` writes ignored while a test runs; the test's read data joins the
       read mux
   * - ``stanwood_core.sv``, ``stanwood_pkg.sv``
     - ``u_mbist`` and its wiring; register addresses and the command key

Synthesis gives 27,921 cells and 4,287 flops, 1,308 cells and 177 flops more than release 2.0
(26,613 and 4,110). The counting build gives ``mbist`` 1,345 cells, 177 flops and 21,403 um2, 4.8%
of the standard-cell area, against the plan's estimate of about 1,500 cells.

Closure runs
------------

Every run is the full flow at 8 threads, from synthesis to GDS, in about 5 minutes. Each was judged
on its routed reports and the sign-off's logic, layout and timing groups.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - 1
     - the RTL as frozen, release 2.0's flow
     - routed, no router DRC, the flow's timing met. The clock tables showed the two clock pins of
       detector 2's coefficient macro 29.5 ps apart at slow: the tree builder had clustered
       ``A_CLK`` and ``A_BIST_CLK`` of some macros onto different leaves, undoing the RTL's shared
       net. Not taken further
   * - 2
     - each ``A_BIST_CLK`` leaves the clock net while the tree is built and joins its ``A_CLK``'s
       leaf net afterwards; the SRAM clock delay buffer, where one is needed, drives both pins
     - pin difference 0.2 ps at most at both corners. The sign-off failed ``electrical`` on
       ``A_DOUT[48]`` of detector 3's coefficient macro, 68.9 fF against 64 fF: its register stood
       in the band south of the macro, whose pins face north, and the wire ran round the macro's
       end (406 um for 146 um of distance). Setup +0.340 ns, hold +0.076 ns
   * - 3
     - registers that take a macro's output are moved to the macro's pin side before legalization
     - the script compared the orientation with the DEF's name (``FS``) where the database gives
       ``MX``, so it moved 214 registers, most of them to the wrong side. ``electrical`` failed on
       ``A_DOUT[53]`` of the same macro, 66.6 fF
   * - 4
     - the orientation compared as the database gives it
     - 10 registers moved. Every logic, layout and timing check of the sign-off passed, and so did
       the decks (DRC, LVS)

Run 4's routed chip is the release candidate (``release_2_2_layout.png``, written by ``make
picture``). Its floorplan is release 2.0's; the picture shows no placement of single units.

.. list-table:: Routed chip, run 4
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2
     - release 2.0
   * - standard cells after layout (placed)
     - 35,692
     - 34,362
   * - utilization, (cells + macros) / core
     - 57.41% (ceiling 60%)
     - 56.55%
   * - setup, slow corner, functional / scan
     - +0.514 ns / +0.303 ns
     - +0.462 ns / +0.651 ns
   * - hold, fast corner (both modes) / slow
     - +0.083 ns / +0.283 ns
     - +0.060 ns / +0.291 ns
   * - insertion delay, slow / fast
     - 1.975 ns / 0.821 ns
     - 1.950 ns / 0.845 ns
   * - skew over every ``core_clk`` sink with both macro pins, slow / fast
     - 0.297 ns / 0.139 ns
     - 0.270 ns / 0.147 ns
   * - largest difference between a macro's two clock pins, slow / fast
     - 0.2 ps / 0.2 ps
     - 
   * - hold buffers of standard-cell area
     - 2.02% (11,538 um2)
     - 2.09%
   * - static IR drop, workload, VDD / VSS
     - 0.106% worst rail
     - 0.131% / 0.099%
   * - power, workload at 125 MHz
     - 33.87 mW
     - 33.67 mW

Worst paths
-----------

From ``make worst-paths`` on the hand-off SPEF, one mode's constraints and one corner at a time, as
the sign-off times them.

::

    func setup, slow   +0.464  host_data[3] register -> host_data[3] pad (c2p->pad 4.528 ns)
    func hold, fast    +0.083  u_capture2.tracker[8] -> tracker[12]/SCD (shift path)
    scan setup, slow   +0.303  u_spi_slave.miso (falling edge) -> spi_miso pad (c2p->pad 4.685 ns)
    scan hold, fast    +0.083  as functional hold

The host port's outputs stay the worst functional setup paths, as in release 2.0. The scan-mode
setup path from the falling-edge ``miso`` flop to its pad lost 0.35 ns against release 2.0 (the
flop now stands farther from the pad); it is the half-cycle path of a 40 ns scan clock, which the
patterns do not use (run record Release 2.1, section Timing of the capture and the shift). Inside the
memory test, read with the layout tool's timer at slow on the hand-off SPEF:

::

    line_pipe[2][0] -> first_macro[2]        +1.000 ns   compare, priority and first-fail record
    line_pipe[2][0] -> first_addr[3]         +1.03 ns
    BIST pins of the macros, worst           +4.65 ns   A_BIST_WEN of detector 1's coefficient macro

No path leaves ``A_DOUT`` for the comparators: the word registers take it as before, and the
functional two-cycle constraint on the line memories' outputs holds, since a line memory is never
read at two edges in a row (assertion ``line_read_apart`` in ``mbist``, and
``word_two_cycles_after_read`` in the accumulator).

Clock groups
------------

``make clock-report`` on the hand-off SPEF, arrivals from the ``adc_clk`` pad. The macro groups
count both clock pins of every macro, so each macro is two sinks. The committed tables are
``runs/clock_groups_slow.txt`` and ``runs/clock_groups_fast.txt``.

::

    slow corner
    group           sinks    min ns    max ns   mean ns   skew ns   setup ns    hold ns   hold um2
    adc_port           32     1.765     1.945     1.859     0.180      1.899      0.362       1455
    host_port           9     1.783     1.858     1.823     0.075      1.506      0.548          0
    macro_64x64         6     1.677     1.724     1.708     0.047      2.847      0.457       2584
    macro_1024x32      12     1.725     1.808     1.761     0.083      2.388      0.439       7372
    core_flops       4190     1.750     1.975     1.832     0.225      0.662      0.283         33
    hold buffers on the macros' BIST inputs, within their groups: macro_64x64 93 um2, macro_1024x32 474 um2

    largest difference between a macro's clock pins: 0.2 ps (limit 20 ps), both corners

Hold repair of the BIST inputs went on the shared nets, as the plan intended: 93 um2 ahead of the
coefficient macros' BIST pins and 474 um2 ahead of the line macros', against 2,491 and 6,898 um2
on their functional inputs.

Power of a test
---------------

``make check-mbist-power`` runs the sign-off's power and drop checks with
``signoff/stanwood125_mbist.toml``, whose workload is the testbench's ``mbist`` run over the window
of its full test (64.0 to 244.1 us of the run, 180.1 us), and reads the current density from that
run's drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - memory test
     - workload
     - limit
   * - power, at 125 MHz
     - 64.14 mW
     - 33.87 mW
     - 
   * - of which the macros
     - 28.81 mW
     - 0.92 mW
     - 
   * - of which the pads
     - 19.82 mW
     - 20.11 mW
     - 
   * - static IR drop, VDD / VSS
     - 0.221% / 0.288%
     - 0.106% worst rail
     - 3% a rail
   * - DC current density, worst share of the LEF limit
     - 0.144 (Metal1, VSS)
     - 
     - 1

All nine macros are accessed in every cycle of a test. Without the pads the
core takes 44.3 mW, against the workload's 13.8 mW. Drop and current density stay far under their limits, so
the macros are not staggered.

Memory fault bench
------------------

``make check-memory-faults`` (RTL, in CI) and ``make check-memory-faults-final`` (the routed
netlist, in ``make signoff``) run a full test on the chip with the project's own models of both
macro shapes, each copy holding the fault that the case names, and compare the fail bits, the first
fail (macro, address, element, background) and the status with ``model/mbist_model.py``. Every
model also reports the accesses on its BIST port (select window, first and last access, reads,
writes and a checksum of every access), which must equal the model's sequence.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - fault
     - cases
     - spread
   * - none
     - 1
     - 
   * - stuck cell, 0 and 1
     - 4
     - line and coefficient macros, several addresses and bits
   * - transition, up and down
     - 4
     - both shapes
   * - address aliasing, as well and instead
     - 4
     - both shapes
   * - inversion coupling between words (one inside a word)
     - 5
     - both shapes, both aggressor directions
   * - idempotent coupling between words
     - 7
     - two found by the checkerboard alone, one that the algorithm misses by design
   * - stuck ``A_DOUT`` bit
     - 2
     - both shapes
   * - faults on two macros at one compare edge (tie rule)
     - 3
     - two line macros; a line and a coefficient macro, where the earlier compare wins
   * - injection, with and without a real fail before it
     - 4
     - 

All 34 cases match the model in RTL, in 34 s at 4 jobs. The check was seen to fail on predictions
one address off (3 of 34 matched, those without a fail address), and on an RTL copy whose
first-fail record is overwritten by every later fail (6 of 34 matched). On the routed netlist of
run 4 all 34 cases match as well, in 25 s at 4 jobs.

March C- with these two backgrounds finds, in every word of every macro: stuck cells at both
values, transitions both ways, address decoder faults, unlinked inversion, idempotent and state
coupling between different words, and stuck read-out bits. It does not find:

- coupling between bits of one word of the same parity, which always hold equal data (the bench's
  escape case); opposite parities are found by the checkerboard only;
- data retention faults, since no element pauses (a word is held for at most about 2N cycles,
  16 us on the line memories);
- neighbourhood pattern-sensitive faults, which need many neighbourhood patterns and the
  physical neighbours that logical addresses do not give (the macros mux two columns);
- deceptive read-destructive faults, since no cell is read twice in a row (plain read-destructive
  faults are found);
- stuck-open cells in general, linked coupling faults, and dynamic and write-disturb faults;
- the bit mask, the write-through path and the functional leg of the macro's port select, which the
  test never uses, and timing margin, since the test runs at one speed with ``A_DLY`` high.

Testbench
---------

The twelfth run, ``mbist``, is in ``tb/stanwood_tb.sv``; against release 2.1's commit the bench
only gains lines. In the sign-off's groups (``--only bench,coverage,mutants``) all twelve runs
passed in 52 s together. The eleven took 48 s in a run of their own on this machine, already over
the sign-off's guide of 40 s, and ``mbist`` adds about 2.5 s. Coverage: lines 1,028 of 1,028, branches 403
of 404 (the one left is the first-fail record's branch for a second fail, which no fault-free
macro gives). Mutants: 26 of 30 caught (bar 85%) and 15 of 20 in control logic (bar 70%). Two
survivors lie in ``mbist``:

- mutant 22 makes ``ABORTED`` take the abort flag two cycles after a start as well as at the end.
  It differs only if an abort is taken in the cycle after a start, and two SPI frames are always
  more than 50 cycles apart, so no test through the pins can see it;
- mutant 90 holds the first-fail record open, so every later fail overwrites it. Only a second
  real fail shows it, and the kit's macro model never fails. The memory fault bench catches it
  (6 of 34 cases matched on that copy); the sign-off does not count that bench.

``make check-bench-2-1`` runs release 2.1's testbench file and run list, taken from its commit,
on the new RTL: 11 of 11 runs passed.

Stuck-at patterns
-----------------

The ATPG ran on the routed netlist of run 4 (``make atpg``, seed 1, 4 jobs, 272 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2
     - release 2.1 (2.0's chip)
   * - faults (collapsed)
     - 244,582 (167,299)
     - 234,488 (160,839)
   * - test coverage (collapsed), fault coverage
     - 96.28% (97.16%), 93.71%
     - 96.32% (96.96%), 93.91%
   * - DS, DI, AU, AB
     - 187,654, 41,535, 8,547, 267
     - 179,401, 40,796, 8,259, 149
   * - patterns (reset), vectors
     - 1,768 (13), 1,904,077
     - 1,292 (13), 1,335,397
   * - test time at 25 MHz
     - 76.2 ms
     - 53.4 ms
   * - chains
     - 1,072, 1,072, 1,072, 1,071
     - 1,028, 1,028, 1,027, 1,027
   * - memories' shadow
     - 8,477 faults (3.47%)
     - 8,194 (3.49%)

The memory test's own logic, ``u_mbist``, has 10,636 faults: 8,963 DS, 1,630 DI, 10 AB, 8 TI and 25
RE, a test coverage of 99.91%. The patterns grew by a third, mostly for the comparators and the
first-fail record, whose inputs are the word registers. The memories' shadow, the faults that only
a write and read through a macro could show, is 3.47% of all faults, about as before: the memory
test exercises the macros through their BIST ports, not the functional inputs that the shadow's
logic drives, and the stuck-at patterns still treat the macros as black boxes. Every one of the
1,768 patterns passed in the gate-level simulation of the routed netlist (``make check-patterns``,
7,075,468 compares, 0 mismatches, 562 s).

``make inject-faults`` drew 100 detected and 20 redundant or blocked faults from the new fault list
(seed 1) and simulated the patterns on copies of the routed netlist, each with one pin tied to its
stuck value, after a reference run without a fault (552 s). It passed, 120 of 120, in about 90
minutes at 3 jobs beside other runs:

::

    DS/DI: 100 drawn, 55 cell types, 22 units
    RE/BL: 20 drawn, 20 cell types, 15 units
    class  drawn  ok  missed/wrong  not run
    DS        76  76             0        0
    DI        24  24             0        0
    RE        15  15             0        0
    BL         5   5             0        0
    FAULT INJECTION PASS: 120 faults, 0 wrong or not run

74 of the 76 DS faults first fail at exactly the ATPG's first detecting pattern; the other two, on
buffers of the scan path, fail already in the chain test. Five of the drawn DS faults and one RE
fault lie in ``u_mbist``.

Tester patterns of the test
---------------------------

``make bist-patterns`` writes the full test and the injected fail as functional vectors at the
grade's 8.0 ns (SPI at 64 ns), in the project's pattern file and as STIL; the Integration notes,
section Memory test, give the sequence and times. Both pass through the pins of the RTL and of the
routed netlist of run 4 with every ``spi_miso`` data bit compared (265,119 and 240,282 compares),
and their STIL reads back equal to the pattern files.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` on the working tree at commit ``263f5ba``, on run 4's chip,
gave SIGNOFF PASS with 30 checks passed (``frozen``, ``levels``, ``faults`` and ``record`` had
nothing to judge; the record took the new figures) and 20 of 20 own checks, in 62 minutes at 8
threads:

::

    SIGNOFF PASS stanwood125: 30 passed; not applicable: frozen, levels, faults, record
    own checks: 20 run, failed: none

CI (``.ci/run`` with an empty ``HOME`` at 4 threads) passed 16 of 16 steps on a clean clone of
``263f5ba`` in 28 minutes, the memory fault bench, the model's tests and the tester patterns on the
RTL among them.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of ``c8a12a0`` with an empty
``build/`` rebuilt the chip from synthesis and gave SIGNOFF PASS with the release bars, 31 checks
passed, the lock and the record among them, and 20 of 20 own checks, in 74 minutes
(``release_2_2_signoff.txt`` has an excerpt). Its routed DEF has MD5
``7763432681aa5f55afd102204c93f599``, the same as run 4's, and its stuck-at pattern file equals
run 4's byte for byte (MD5 ``6d180117cd53dfa178ce984ad65790d3``). On the same clone, ``make
release-1.3`` rebuilt release 1.3's DEF with MD5 ``cfaaef40a7c8f1a8188e2ef7ee6c00d6`` in 2 minutes,
and ``make release-2.1`` rebuilt release 2.0's and 2.1's DEF with MD5
``3dbeef3a159053edf2a1f30b77ea09d3`` in 6 minutes.

::

    SIGNOFF PASS stanwood125: 31 passed; not applicable: frozen, levels, faults
    own checks: 20 run, failed: none

Not checked
-----------

- The patterns' timing: the tester patterns and the stuck-at patterns are played without delays.
  The strobe times rest on the port budgets.
- ``spi_miso`` at high impedance is not compared by the tester patterns, whose format has no Z.
- The memory test's 5-cycle stop after an abort cannot be seen through SPI; the testbench shows it
  by the words written before and after the abort.
- The start refused for a pending coefficient access is shown with ``PERIOD_INIT`` below the 2.0
  samples that the register table allows, the only setting found that holds an access pending
  across an SPI frame.
- The functional input pins of the macros are seen by neither test.

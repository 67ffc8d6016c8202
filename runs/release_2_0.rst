Release 2.0: the 125 MHz grade
==============================

The 125 MHz grade is a new implementation of the chip at an 8.0 ns core period, in release 1.3's
die, pad ring and pad order. The function in core cycles is unchanged, and the testbench and its
cases are those of release 1.3, locked.

Survey of release 1.3 at 8.0 ns
-------------------------------

Release 1.3's routed database (DEF MD5 ``cfaaef40a7c8f1a8188e2ef7ee6c00d6``) was timed on its
hand-off SPEF at the slow corner with the grade's constraints: the core and host clocks at 8.0 ns,
the bounds on crossings, asynchronous inputs and status outputs at one core period, and the SPI
cycle counts derived from both periods. The netlist was synthesized for 10 ns, so the survey shows
where the design is short, not what a netlist built for 8 ns gives. The tool is
``make survey`` (``flow/survey.tcl``), which takes the worst path of every failing endpoint.

.. list-table:: Failing endpoints at 8.0 ns, functional mode, slow corner
   :header-rows: 1
   :widths: 26 22 10 12 10 40

   * - unit
     - class
     - endpoints
     - worst (ns)
     - levels
     - worst path
   * - ``u_dpll``
     - register to register
     - 36
     - -1.212
     - 47
     - ``u_crossing.crossing_time[1]`` to ``u_dpll.pair_error[3]``
   * - ``u_accumulator``
     - macro to register
     - 192
     - -0.658
     - 2
     - line memory ``A_DOUT[10]`` to ``word[10]``, detector 2, bank 1
   * - ``u_accumulator.u_deadtime``
     - register to register
     - 68
     - -0.577
     - 39
     - ``u_line_timer.close_set[0]`` to ``segment_slope[7]``
   * - ``u_pulse_timer``
     - register to register
     - 3
     - -0.533
     - 30
     - ``u_dpll.prediction[18]`` to ``gen_queue[1].count[3]``
   * - top (host port)
     - register to port
     - 4
     - -0.191
     - 4
     - ``u_readout.host_data[2]`` to ``host_data[2]``
   * - ``u_accumulator``
     - register to register
     - 5
     - -0.063
     - 45
     - ``word_bank`` to ``write_word[0]``, detector 1

In all, 308 endpoints fail in functional mode, worst -1.212 ns. Scan mode at 40 ns has no failing
endpoint, and neither mode has a hold miss at the fast corner, since the period does not enter the
hold checks.

- The PLL's pairing path holds four subtractions against the event history, their absolute
  values, six comparisons and the nearest-event select in one cycle.
- The line-memory read is the macro's access alone. The macro's clock pin arrives 0.12 ns after the
  word register's, the access is 7.69 ns at the register's load with the 5% derate, and two
  buffers on the wire add 0.39 ns. Wired directly and clocked with the register, it would still
  miss by about 0.15 ns.
- The host port misses by 0.19 ns as expected from the half period being 1.0 ns shorter.
- With the count of release 1.3 (``-setup 5``), the ``spi_cs_n`` path into ``u_cs_sync`` fails by
  -10.974 ns at 8.0 ns, because the tightest pairing puts a core edge 2 ns after an SCK edge. With
  the count derived from both periods (7 core edges at 8.0 ns) it passes.

RTL changes
-----------

Each change moves work between pipeline stages. The pins see the same thing in the same cycle: the
locked testbench passes all eleven runs at 8.0 ns, and the PLL is compared cycle by cycle with
release 1.3's (``make check-loop``, below).

PLL pairing (``rtl/dpll.sv``)
  *Cause.* In release 1.3 one cycle held four 14-bit subtractions of the event history from the
  crossing time, their absolute values, six comparisons of those distances and the select of the
  nearest difference; the wrap cycle then chose among three wrapped values and limited the one
  chosen. *Change.* Each history entry keeps its 6-bit fraction and its age in samples, which counts
  up every cycle, so the sample part of each difference is the age (or the age less one where the
  fraction borrows) and needs no subtraction; the sign and size of each distance follow from the
  age alone for each way the fractions compare, and the late borrow only selects among them. The
  comparisons take the sample and fraction parts side by side. The one-hot nearest entry and all
  four differences are registered, and the select moves into the wrap cycle. There the fit is
  found from the error itself (a wrapped error fits exactly when the error lies within one and a
  half periods), beside the wrap, and each wrapped candidate is limited before the choice. The
  loop filter gives an unpaired crossing zero gains, so the NCO adds the products without a select
  ahead of its adders; the NCO's seed select comes from a register, and its 32-bit step sum of
  three terms is a carry-save stage and a sum in three parts with both carries. *Cycles.* The loop
  keeps its 9 cycles from the channel-0 port register to the NCO update, and the NCO accumulates in
  one cycle. Three assertions hold it: ``crossing_stamp`` (the crossing detector's stamp is
  ``sample_index - 6``, on which the ages rest), ``loop_latency`` (a seed or a correction at the
  NCO comes from a crossing taken exactly three cycles before) and ``seed_takes_crossing`` (a
  seed puts that crossing's time, the period and the correction into the prediction at the next
  edge).

Line-bank read (``rtl/pixel_accumulator.sv``, ``rtl/stanwood_pkg.sv``)
  *Choice.* The survey gives the macro's access as 7.69 ns at the word register's load with the
  5% derate, against 8.0 ns less 0.3 ns of uncertainty and the flop's setup. Clocking the six
  line macros early would need them at least 0.15 ns ahead of the word registers with the wire
  unbuffered, and about 0.65 ns with the two buffers that the wire had in release 1.3: from a
  quarter to all of the 0.6 ns skew target, which counts macro clock pins. It would also shorten
  the macros' input paths (address, data, enable) by as much. A two-cycle read costs one cycle of readout latency, which the 12-cycle readout
  absorbs (``READ_LATENCY`` from 2 to 3), and spends no skew: it was chosen. *Change.* The
  accumulator reads the old word in the close cycle itself, a cycle earlier than before, so the
  word is registered when the corrected count leaves the last correction stage, as before. The
  bank takes no access in the cycle after a read, so ``A_DOUT`` holds for two cycles, and the word
  register's clock gate opens exactly two cycles after the read. The functional constraints give
  the path from ``A_DOUT`` to the word registers two cycles for setup and keep hold at the read
  edge (``constraints/func.sdc``, section Line memory reads). *Assertions.* ``bank_idle_after_read``
  (no access of a bank in the cycle after its read), ``word_two_cycles_after_read`` (the word
  register's clock-gate enable is the read of two cycles before, exactly) and
  ``readout_read_taken`` (the idle cycle never refuses a readout request). Each was seen to fail
  on a broken copy of the accumulator in the locked bench's ``deadtime`` run (below).

Dead-time correction (``rtl/deadtime_correct.sv``)
  *Cause.* The survey's 39-level path ran from the line timer's ``close_set`` through the select
  of the closing counter set into three 16-bit subtractions against the knees and the segment
  select. *Change.* Both counter sets are compared with the knees, and the closing set selects
  the results afterwards, so the set select no longer leads the subtractions (six subtractors in
  place of three).

PLL to pulse timer, host port
  No RTL change. The pulse timer's path from ``u_dpll.prediction`` (the survey's -0.533 ns) met
  once synthesis and placement worked to 8.0 ns. The host port is mended in the layout: a chain of
  delay cells between the forwarded clock's inverter and its pad, and the kit's 30 mA output pad
  for ``host_clk`` (section Host port).

Paths moved
~~~~~~~~~~~

The survey's classes on the grade's routed chip (``c5943a7``), by the same script with every
endpoint under +1.5 ns counted (``make survey SURVEY_SLACK=1.5``), functional mode, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - release 1.3 at 8.0 ns: endpoints, worst, levels
     - grade: endpoints under +1.5 ns, worst, levels
   * - PLL, ``u_dpll``
     - 36 failing, -1.212 ns, 47
     - 26, +1.032 ns, 33 (``crossing_time`` to ``pair_nearest``)
   * - line-memory read, macro to word register
     - 192 failing, -0.658 ns, 2
     - none under +1.5 ns (two cycles)
   * - dead-time correction
     - 68 failing, -0.577 ns, 39
     - 90, +0.759 ns, 41 (knee register to ``segment_slope``)
   * - pulse timer
     - 3 failing, -0.533 ns, 30
     - 29, +0.979 ns, 33
   * - host port
     - 4 failing, -0.191 ns, 4
     - 9, +0.417 ns, 4
   * - accumulator merge
     - 5 failing, -0.063 ns, 45
     - none under +1.5 ns

The dead-time path now starts at the knee registers of the register file instead of the line
timer's ``close_set``, and keeps its depth (41 levels) with +0.759 ns. In scan mode the path from ``adc_clk`` to the ``host_clk`` pin has +1.337 ns (14 levels,
the delay chain among them), and the worst scan-mode path is ``spi_miso`` at +0.651 ns.

Checks of the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-loop`` runs the grade's PLL beside release 1.3's PLL (taken from its commit and
renamed) on the same random stimulus and compares all seven outputs in every cycle: per seed, 40
settings of 200,000 cycles with a laser within 3% of ``PERIOD_INIT`` (2.6 to 8.0 samples a pulse),
missed pulses, stray crossings (at 25% a sample and with frequent restarts in a third of the
settings, so that crossings meet a history of one or two events at every distance) and random
gains, window and count. Seeds 1 to 4 gave 0 mismatching cycles, with 23,049 to 37,692 seeds,
about 1.9 million paired crossings and 3.9 to 4.9 million locked cycles each. On seed 1, each of
these broken copies of the new PLL failed it:

.. list-table:: Mutants of the new PLL against the loop comparison, seed 1
   :header-rows: 1
   :widths: 60 40

   * - change
     - result
   * - ``fits`` with ``<`` for ``<=`` at the upper reach
     - 148 mismatching cycles
   * - ``fits`` with ``>`` for ``>=`` at the lower reach
     - 4,133 mismatching cycles
   * - ``above`` with ``>=`` for ``>``
     - 775,448
   * - ``below`` with ``<=`` for ``<``
     - 752,940
   * - equal fractions' size with ``~age`` for ``-age``
     - 703,465
   * - sign without the fraction's borrow
     - 56,338
   * - tie of equal distances taken by the newer entry (``<=``)
     - 740,494
   * - top carry of the step sum dropped
     - 7,712,101
   * - seed select register without the RUN term
     - 548,540
   * - hold sum taken without RUN
     - 360,532
   * - age entered with ``- 4`` for ``- 5``
     - 7,986,143
   * - ``reached`` without the equal case, in the reference
     - 7,595,620

Two changes passed, and both are equivalent: ``~age_less`` equals ``-age`` (the borrowed size),
and limiting at ``>= 511`` gives ``0x1FF`` for 511 as ``> 511`` does. The boundary mutants of
``fits`` passed an earlier version of the comparison with 1.5% stray crossings; the stimulus with
many stray crossings and restarts was added for them.

The accumulator's assertions, in the locked bench's ``deadtime`` run at 8.0 ns in the simulator
(seed 1): the unchanged RTL passes, and each of these copies fails on its assertion.

.. list-table:: Broken copies of the accumulator in the ``deadtime`` run
   :header-rows: 1
   :widths: 60 40

   * - change
     - assertion that failed
   * - word register loads one cycle after the read (``word_load = read_sampled``)
     - ``word_two_cycles_after_read``
   * - bank enabled again in the cycle after a read
     - ``bank_idle_after_read``
   * - readout read taken on the other bank
     - ``readout_read_taken``

The first copy passes the bench's own comparisons, because the simulator's macro model gives
``A_DOUT`` within the cycle: only the assertion shows it. The loop assertions failed on a copy of
the PLL whose seed select was registered a cycle early (``loop_latency``, in the loop
comparison). The power-up runs (``make check-power-up``) pass at 8.0 ns: 29 runs, the two listed
four-state misses as before.

Margins that lose 2 ns of period
--------------------------------

From the port-margin tables of the Integration notes (slow corner, the grade against release 1.3)
and the clock tables: the ADC port's setup falls from +3.73 to +1.71 ns; the bounds on the
asynchronous inputs from +5.66 to +4.73 ns, and on the status outputs from +4.15 to +2.44 ns, now
at one core period of 8.0 ns; the SRAM inputs, which carry the hold delay cells on their write
paths, keep +3.957 ns (coefficient memories) and +2.183 ns (line memories) of setup in the clock
tables' macro groups, whose hold stays +0.465 and +0.421 ns at slow and +0.120 and +0.147 ns at
fast.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - count
     - 125 MHz grade (``c5943a7``)
     - 100 MHz grade (release 1.3)
   * - synthesized standard cells
     - 26,613 (4,110 flops); the sign-off's ``synth_cells`` 26,667
     - 25,965 (4,057 flops)
   * - synthesized at 8.0 ns from release 1.3's RTL
     - 26,280 (4,057 flops)
     - 
   * - standard cells after layout, antenna diodes included (without)
     - 34,362 (33,489)
     - 33,161 (32,288)
   * - standard-cell area after layout
     - 548,968 um2
     - 536,204 um2

The first synthesis of the grade's RTL is 26,613 cells, 333 more than release 1.3's RTL gives at
8.0 ns. By unit (``make synth``, ``build/synth/units.txt``): the matched filters 9,574 cells, the
accumulators 6,156, the register file 2,268, the PLL 3,470, the pulse timer 1,292, the line timer
1,720. The layout adds scan flops, the tree, the host clock's delay chain, repair buffers, tie cells,
the 270 spare cells and 873 antenna diodes.

Floorplan and layout
--------------------

.. image:: release_2_0_floorplan.png
   :width: 420
   :alt: floorplan: release 1.3's pad ring, six line memories in two rows in the north, three
         coefficient memories in the south, the power grid over the core

.. image:: release_2_0_layout.png
   :width: 420
   :alt: routed chip of the 125 MHz grade

The floorplan is release 1.3's: the same core (1,650 um square) in the same die (2,339.82 um
square), the same pad ring and order, the macros where release 1.3 placed them. ``make
check-pad-order`` finds the 148 ring cells where release 1.3 has them, with one changed cell:
``u_pad_host_clk`` is ``sg13g2_IOPadOut30mA`` in the same footprint. Utilization after routing is
56.55% of the core against the grade's ceiling of 60% (``make check-targets``).

Closure runs
------------

Each run below is the whole flow from synthesis to GDS on this machine at 8 threads (about 45 s to
the routed database, 6 minutes with the GDS and views), judged on its own extraction with 5% OCV
and 0.3 ns setup uncertainty, and then by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - run
     - what changed
     - class of path fixed
     - result
   * - trial, release 1.3's RTL
     - the grade's flow: fixed core and die, the host clock's delay chain and 30 mA pad, the SPI
       cycle counts from both periods
     - host port (-0.19 ns in the survey), ``spi_cs_n`` into ``u_cs_sync`` (-10.97 ns)
     - routed at 55.97%, no router DRC; only the 192 line-memory read endpoints fail (-0.44 ns);
       PLL pairing +0.045 ns with 44 levels; this set the 60% ceiling
   * - first pass, grade RTL
     - the PLL, the two-cycle line-memory read, the dead-time knees (section RTL changes)
     - line-memory reads, PLL pairing, dead-time select
     - setup +0.373 ns at slow, hold +0.073 ns at fast, scan +0.791 ns; placed host port -0.69 ns
       on the old pre-tree latency of 4.2 ns
   * - second pass (``c5943a7``)
     - pre-tree source latency of ``host_clk`` 5.2 ns, from the first pass's tree
     - none at sign-off; the placed estimate of the host port
     - placed +0.129 ns (host port), core clock +0.83 ns; routed setup +0.428 ns, hold +0.061 ns;
       the full sign-off below

No violation was left for an ECO on the routed database, so the grade has no ECO stage: the routed
database of the full flow is the signed-off one. At placement in scan mode the only miss is the
path from ``adc_clk`` to the ``host_clk`` pin, -2.30 ns, where the clock before its tree is one
unbuffered net of 4,120 pins; after the tree that path has +0.651 ns at slow.

Sign-off
--------

``make signoff`` on ``c5943a7``: every check passed but
``record``, which found no row for the grade in ``runs/signoff.csv`` (the 100 MHz grade's rows are
release 1.1's), in 33 minutes at 8 threads; ``frozen``, ``levels`` and ``faults`` had nothing to
judge. All 12 own checks passed. Its figures: setup +0.375 ns (the host port at the fast corner),
hold +0.060 ns (fast), 33.67 mW on the workload at 125 MHz, IR drop 0.131% (VDD) and 0.099% (VSS),
current density at most 0.115 of the technology LEF's limit (VSS, Metal1), no DRC or LVS fault, no
antenna fault. A run with ``--record`` then wrote the grade's rows (section Release run).

Mutants: 27 of 30 caught with 3 equivalent (90%, bar 85%), and 16 of 20 in control (80%, bar 70%).
The survivors:

- ``matched_filter`` ``multiply_tag``, ``pulse_timer`` ``strobe_valid``, ``adc_capture``
  ``tracking``, ``deadtime_correct`` ``scale_valid`` and the accumulator's ``read_sampled``
  without their reset: each is written from signals that are low while reset holds, before any
  use, the class of release 1.0's four survivors.
- the core reset synchronizer's first stage stuck at 1, as in release 1.0.
- ``rtl/dpll.sv`` line 142, bit 6 of ``age_negated`` stuck at 1 in entry 2's ``size_borrow``: it
  changes the nearest-event choice only where the third-newest event lies after the crossing with a
  fraction borrow, which the locked bench does not reach. ``make check-loop`` catches it (859,177
  mismatching cycles at seed 1, 1,333,597 at seed 2, on a copy with that bit forced in entry 2).

Clock groups
------------

From ``runs/clock_groups_slow.txt`` and ``runs/clock_groups_fast.txt`` (``make clock-report`` on
the hand-off SPEF; ``make check-clock-tables`` compares them with the routed chip):

.. list-table:: Clock groups, ns (slow / fast)
   :header-rows: 1
   :widths: 16 8 16 16 16 14 14

   * - group
     - sinks
     - mean arrival
     - skew
     - setup
     - hold
     - hold buffers (um2)
   * - ``adc_port``
     - 32
     - 1.863 / 0.776
     - 0.145 / 0.066
     - 1.708 / 2.579
     - 0.470 / 0.162
     - 1,511
   * - ``host_port``
     - 9
     - 1.851 / 0.763
     - 0.145 / 0.047
     - 0.825 / 5.366
     - 0.348 / 0.110
     - 0
   * - ``macro_64x64``
     - 3
     - 1.761 / 0.731
     - 0.053 / 0.036
     - 3.957 / 6.306
     - 0.465 / 0.120
     - 2,861
   * - ``macro_1024x32``
     - 6
     - 1.714 / 0.716
     - 0.070 / 0.041
     - 2.183 / 5.628
     - 0.421 / 0.147
     - 6,472
   * - ``core_flops``
     - 4,013
     - 1.842 / 0.780
     - 0.201 / 0.121
     - 0.759 / 2.731
     - 0.292 / 0.061
     - 33

Insertion delay from the pad to the latest sink 1.950 ns at slow and 0.845 ns at fast, skew over
every sink 0.270 and 0.147 ns, hold buffers 11,489 um2, 2.09% of the standard-cell area. The line
memories lead the flop mean by 0.128 ns at slow (0.064 at fast), the coefficient memories by 0.081
(0.049); the two-cycle read needs no lead.

Worst paths
-----------

The ten worst setup paths at the slow corner and hold paths at the fast corner in each mode are in
``runs/release_2_0_worst_paths.rst``, generated by ``make worst-paths`` from the routed database
on the hand-off SPEF. In functional mode the nine host-port pads lead setup (+0.417 to +0.630 ns),
then the dead-time segment select from the knee registers (+0.759 ns); no PLL path is among the
ten. Hold is led by the register file's scan shift paths (+0.061 ns).

The two grades
--------------

The 125 MHz grade's figures are from the sign-off run on ``c5943a7`` above and the own checks on
it; the 100 MHz grade's from release 1.3's release run on ``6c224c8`` (run record Release 1.3, the
README of that commit) and, for setup at the fast corner, from its port-margin table in the
Integration notes, which the same timer makes on the sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 125 MHz grade, 8.0 ns
     - 100 MHz grade, 10 ns
   * - setup, functional, slow / fast
     - +0.462 / +0.375 ns
     - +0.788 / +1.05 ns
   * - setup, scan, slow / fast
     - +0.651 / +5.967 ns
     - +1.833 / +6.36 ns
   * - hold, functional, slow / fast
     - +0.291 / +0.060 ns
     - +0.253 / +0.088 ns
   * - hold, scan, slow / fast
     - +0.291 / +0.060 ns
     - +0.253 / +0.088 ns
   * - insertion delay, slow / fast (limit 3.5 ns)
     - 1.950 / 0.845 ns
     - 1.996 / 0.834 ns
   * - skew over every core sink, slow / fast (limit 0.6 ns)
     - 0.270 / 0.147 ns
     - 0.260 / 0.107 ns
   * - hold buffers of standard-cell area (under 8%)
     - 2.09%
     - 2.09%
   * - utilization of the core
     - 56.55% (ceiling 60%)
     - 56.10% (target 56%)
   * - cells synthesized / after layout
     - 26,613 / 34,362
     - 25,965 / 33,161
   * - power, workload (typical corner)
     - 33.67 mW at 125 MHz
     - 23.3 mW at 100 MHz
   * - static IR drop, VDD / VSS (limit 3%)
     - 0.131% / 0.099%
     - 0.088% / 0.236%
   * - DC current density, worst share of the LEF limit
     - 0.115
     - 0.134
   * - DRC, LVS, antenna
     - clean, clean, clean
     - clean, clean, clean

Of the grade's 33.67 mW on the workload, the sign-off's power check gives 20.1 mW to the pads,
4.5 mW to the clock network, 7.6 mW to the registers and 0.9 mW to the macros; release 1.3's split
was not read for this record.

Release run
-----------

``signoff run signoff/stanwood125.toml --record`` on the same chip and commit wrote the grade's
figures to ``runs/signoff.csv`` (rows ``stanwood125``; release 1.1's rows ``stanwood`` stay) and gave
SIGNOFF PASS: 30 checks passed, with ``record`` not applicable in a run that writes it, in 45
minutes at 8 threads beside a CI run. CI (``.ci/run`` with an empty HOME, four threads) passed 11
of 11 steps on a clean clone of ``e7e4014`` in 27 minutes.

The release run, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of
``1d5c6a4`` with an empty ``build/``, gave SIGNOFF PASS with the release bars: 31 checks passed, the
lock and the record included; ``frozen``, ``levels`` and ``faults`` had nothing to judge. All 12 own
checks passed. It took 56 minutes from the clone to the last own check. The clone's routed DEF has
MD5 ``3dbeef3a159053edf2a1f30b77ea09d3``, and its synthesized netlist and DEF equal the working
build's byte for byte. ``runs/release_2_0_signoff.txt`` is an excerpt of its log. Its figures equal
those of the run on ``c5943a7`` above: setup +0.375 ns, hold +0.060 ns, 33.67 mW.

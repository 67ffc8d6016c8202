Release 3.0.1: repairs of the line timer and the hand-off constraints
======================================================================

Release 3.0.1 mends three faults of the line timer, which both configurations share, and one of
the hand-off constraints. Stanwood-PCD 2K was laid out again from synthesis, in a larger core,
and signed off. The standard configuration carries the same repairs, so it no longer equals
release 2.2's RTL, and the 125 MHz grade's chip stays as released. Every earlier release (1.0 to
1.3, 2.0 to 2.2 and 3.0) carries all four faults.

Faults and repairs
------------------

**Counter sets after a cut line.** The line timer toggled ``pixel_set`` at a new line's start as at
every pixel start. When a ``line_sync`` or a ``frame_sync`` cut a line just after a pixel end, the
new line's pixel 0 took the set of the dropped line's last complete pixel, which was closed
``CLASS_LATENCY_MAX + 3 + ceil(DELAYd)`` cycles after its end, after the new pixel's first results
had been added to it. The new pixel lost one or two pulses, and chains of early lines fired the
accumulator's assertion.

**Close timed from the current delay.** Each pixel's close was set from ``DELAYd`` as it stood in
the pixel's last cycle. Events queued earlier with a larger delay fired up to 16 cycles after the
close, so lowering a delay by 14 samples or more lost counts or moved them to the pixel after
next.

**frame_sync and line_sync split by one edge.** Each pin has its own synchronizer, and the line
timer acted on a line edge in the cycle it appeared. A ``line_sync`` sampled one edge before its
``frame_sync`` started a line with the old frame's shadows (or was ignored in the first frame after
``RUN``), and the frame dropped it a cycle later without an error, so the frame lost its first line.

**Hand-off SDC.** ``stanwood_func.sdc`` was a copy of ``constraints/func.sdc``, which applies the
pre-tree estimate of the forwarded clock's latency (5.2 ns) unless the flow's Tcl variable
``clock_tree_built`` is set. A timer reading the delivered views as they stand timed the host port
against the estimate.

The repairs:

- Each pixel record takes, for every detector, the count of events pushed into its strobe queue up
  to the pixel's last cycle. A detector closes the record once that many of its strobes have left
  the filter, a cycle before their classes reach the counters. The close no longer depends on the
  delay, and since strobes and results keep their order per detector, a pixel's close comes after
  its own results and before any result of the pixel after next, which counts into the same set.
- A close clears its set and keeps a result of the same cycle. A pixel without events on a detector
  closes with a count of 0 and leaves the set alone, because the pixel after next may already be
  counting into it.
- Closes that write the line memory keep 5 cycles apart on a detector, the time the close latch
  holds a pixel until its write. The assertion ``closes_spaced`` holds this in the accumulator, and
  ``close_before_reuse`` in the line timer holds that no strobe of the pixel after next has been
  classified when a close fires.
- The record queue grew from 4 to 8 pixels. A pixel end that finds 8 waiting on a detector closes
  the oldest at once and sets ``STATUS.QUEUE_OVERFLOW``.
- A line edge one cycle ahead of a frame edge starts the line again behind the frame, and
  ``STATUS.LINE_EARLY`` is set a cycle later, so that such a line is not flagged.
- ``flow/handoff_sdc.py`` writes the hand-off SDC without the estimate and with the clocks
  propagated, and stops if the estimate's block is not found exactly once.

The specification states the tolerance of the sync pins, the close and the record's start, and the
overflow of the record queue (Stanwood-PCD interface, sections Synchronization and Pixel
accumulation). The reference model takes a line edge sampled one edge before a frame edge in the
frame's cycle, which three new model tests hold.

Close and record latency
------------------------

A temporary copy of the bench, not committed, ran a full line at dwell 16 with every ``DELAYd`` at
15.98 samples and the laser lattice at four phases, and printed the cycle of the group's last pixel
and of the record's first and last bytes:

.. list-table::
   :header-rows: 1

   * - configuration
     - event in the last cycle
     - first byte after the last pixel
     - last byte after the last pixel
   * - 2K, 2,048 pixels
     - phase 3
     - 30 cycles (29, 28 and 27 at phases 0, 1 and 2)
     - 24,617 cycles
   * - standard, 1,024 pixels
     - phase 3
     - 30 cycles
     - 12,329 cycles

The same copy on release 3.0's RTL (2K, phase 3) gave 36 and 24,623 cycles. The record starts 7 cycles
after the last pixel's close, so that close came 23 cycles after the pixel's last cycle: the last
event's strobe fires 17 cycles after it and its class reaches the counters 5 cycles later. With
``RUN`` falling in the cycle after the last pixel, the readout runs for up to 12,328 cycles after it
(24,616 in the 2K).

Tests
-----

The new tests follow the ``early_sync`` case in its run, since the sign-off takes at most twelve
runs. Each builds its expected records from the event lattice and checks at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - test
     - release 3.0's RTL
     - repaired RTL
   * - second ``line_sync`` 33 to 37 cycles after the first, ``DELAYd`` 4.6 samples
     - pixel 0 short of one or two pulses, 5 of 5 cases
     - pass
   * - ``frame_sync`` 0 to 2 cycles into pixel 2, ``line_sync`` 4 cycles later, two lattice phases
     - 3 of 6 cases short
     - pass
   * - ``DELAY1`` from 15.98 samples to 0, last SCK edge 6, 3 and 0 cycles before pixel 0 ends
     - 6 pulses for 8 at leads 6 and 3
     - pass
   * - ``line_sync`` 0.1 ns before an edge, ``frame_sync`` 0.1 ns after, first frame and a later one
     - the first line's record missing, 2 of 2
     - pass
   * - seven early ``line_sync`` in a row 39 cycles apart; a frame cut with the line 6 cycles later
       at four phases; ``DELAY1`` lowered 12 to 10 cycles before pixel 0 ends
     - the accumulator's assertion stops the run
     - pass

On release 3.0's RTL the run printed the twelve messages of the first four rows in both
configurations and then stopped at the assertion; every other run passed. The spi run's overrun
test checked its third record as a record of line 0 and then required line 2 there. A pixel
without events now closes at once, the readout ends sooner and the third record comes, so that
check passes ``line_known`` 0 for it. Release 2.1's and 2.2's benches have the same check, and their
spi runs are listed misses of ``check-bench-2-1`` and ``check-bench-2-2``, which must fail with that
one error alone.

``make equiv-2-2`` on the repaired RTL ended INCONCLUSIVE on ``status_irq`` (exit 2). The standard
configuration no longer equals release 2.2's RTL, and the proof left the own checks and CI.

Hand-off constraints
--------------------

On the routed chip the port margins were read three ways at each corner: with the hand-off SDC as
delivered, with ``constraints/func.sdc`` and the flow's variable set, and with
``constraints/func.sdc`` read as it stands. The first two gave the same 12 rows at both corners.
The third, which is what release 3.0's hand-off gave a customer's timer, put the host port at
-2.051 ns of setup and +3.996 ns of hold at the slow corner, where the built tree gives +0.569 and
+0.810 ns (that layout in release 3.0's core). ``make port-margins`` and the timing models now read
the hand-off SDC as delivered.

Layout
------

The repaired RTL went through the whole flow from synthesis, at 8 threads, with no ECO. In release
3.0's core of 2,045.9 um it routed with no router violation and passed the whole sign-off, but its
standard cells had grown by 17,288 um2, mostly the close queue's 8 records, and the own check of
the targets failed:

::

    core utilization    56.0 +- 0.5 %    56.63 %    FAIL

The core was sized again from that chip, sqrt((634,104 + 1,735,144) um2 / 0.56) = 2,056.9 um, which
on the site grid and the rows is 2,056.80 x 2,056.32 um in a die of 2,744.28 um (7.531 mm2, under the
7.7 mm2 ceiling). The pad ring, macro rows and channels follow the core by the same rules, and the
floorplan check passed. The new core routed at 56.00%.

.. image:: release_3_0_1_layout.png
   :width: 420

.. list-table:: Routed chip, release 3.0 and 3.0.1 (sign-off figures, slow corner unless noted)
   :header-rows: 1

   * - figure
     - 3.0 (``12c34ef``)
     - 3.0.1 (``f8dd6ae``)
   * - synthesized cells
     - 29,314
     - 30,085
   * - standard-cell area, utilization
     - 616,816 um2, 56.22%
     - 633,309 um2, 56.00%
   * - die
     - 2,732.94 um, 7.469 mm2
     - 2,744.28 um, 7.531 mm2
   * - setup, functional, fast corner
     - +0.396 ns
     - +0.384 ns
   * - hold, fast corner
     - +0.076 ns
     - +0.061 ns
   * - clock insertion, skew
     - 2.154, 0.272 ns
     - 2.239, 0.358 ns
   * - hold cells, of cell area
     - 1.34%
     - 1.28%
   * - host port setup, slow and fast
     - +0.52, +0.38 ns
     - +0.46, +0.37 ns
   * - power, workload; memory test
     - 35.19 mW; 97.52 mW
     - 36.43 mW; 98.77 mW
   * - IR drop, worse rail; memory test
     - 0.119%; 0.506%
     - 0.121%; 0.536%
   * - stuck-at test coverage, patterns
     - 95.007%, 1,750
     - 95.253%, 1,751

The line timer takes 45,559 um2 in the unit count of synthesis (9.5% of the cells' area).

Verification
------------

- Bench: 12 of 12 runs in both configurations, 42 s (2K) and 39 s (standard) for the bench group on
  a loaded machine.
- Mutants: 27 of 30 over all modules (survivors 9, 17 and 24) and 15 of 20 in control logic
  (survivors 90, 95, 104, 108 and 111). Mutant 4, ``close_pixel`` without its reset, survived an
  early run on this RTL with release 3.0's bench; in the record run the sign-off set it aside as a
  change seen only at a memory's idle pins and drew another. The survivors are registers without
  reset that are written before use, the memory macro's hold pin and two of the memory test's, of
  the kinds that survive in release 3.0.
- Coverage: 100% of lines and 99.8% of branches, unchanged.
- Gate-level runs: 24 of 24 on the synthesized and routed netlists.
- Release 2.2's and 2.1's benches on the current RTL: 11 of 12 and 10 of 11 runs passed, the spi
  run a listed miss in each (section Tests).
- Stuck-at: 95.253% test coverage on the routed netlist, 1,751 patterns, all passing in simulation;
  the memory fault bench 45 of 45; the memory test's patterns passing on the routed netlist.

Not checked
-----------

- A close forced by a full record queue ignores the 5-cycle spacing, so it can spoil the words of
  its group; only ``STATUS.QUEUE_OVERFLOW`` flags it, and no test reaches it.
- That no close comes after the first result of the pixel after next is argued from the
  specification's limits and held by ``close_before_reuse`` in every run, not proved.
- 33 buffers drive only antenna diodes after the mask-pin join (counted on the routed DEF), and the
  kit's stricter antenna deck was not run.
- The package was not checked for the 2.75 mm die.

Record and release runs
-----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on ``f8dd6ae`` gave SIGNOFF PASS (30 groups;
record not applicable while recording), and all 21 own checks passed, among them the targets (11
met) and the release benches with their listed misses. Its figures are in ``signoff.csv``
(``c25b531``).

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean clone of ``c25b531`` with an
empty ``build/`` (excerpt in ``release_3_0_1_signoff.txt``) in 38 minutes. It built the routed DEF
with MD5 ``bef69459044dd1574d6475faa5efa9a2``, the same as the working build's, and ended::

    SIGNOFF PASS stanwood2k: 31 passed; not applicable: frozen, levels, faults

Every group passed, ``lock``, ``record`` (22 of 22 figures within their bands), ``drc``, ``lvs``,
``gatesim`` (24 of 24) and ``mutants`` (27 of 30 and 15 of 20) among them, and the bench group
gave no note on its time. The DRC group did not run the kit's extra rules, which it leaves out of a
release of over 10,000 cells. The 21 own checks that followed all passed. Stanwood-PCD 2K is signed
off at ``c25b531`` as release 3.0.1.

CI (``.ci/run`` with an empty ``HOME`` at four threads) passed 16 of 16 steps on a clean clone of
``c25b531`` in 14 minutes, the mutant group taking 10 of them.

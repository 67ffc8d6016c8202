Release 3.0.2: a held close and a line ahead of its frame
==========================================================

Release 3.0.2 mends two faults that release 3.0.1's repairs of the line timer left, in both
configurations. Stanwood-PCD 2K was laid out again from synthesis in release 3.0.1's core and
signed off. The standard configuration carries the same repairs, and the 125 MHz grade's chip stays
at release 2.2.

Faults and repairs
------------------

**A close held by the write spacing.** A detector's closes that write the line memory keep 5 cycles
apart, so a close whose strobes come right behind the close before it waits up to 4 cycles, and one
more behind it up to 9. A line cut leaves a short pixel between a pixel and the one after next on
its counter set, so the new line's pixel 0 counts into that set within a few cycles of its close.
With ``DELAY1`` lowered from 15.98 samples to 0 at the start of pixel 1 (laser period 5 samples,
every pulse class 3, a second ``line_sync`` in the first cycle of pixel 2), pixel 1's strobes queue
behind pixel 0's, its close waits behind pixel 0's, and the first pulse of the new pixel 0 was added
to the set before the clear. The line timer's ``close_before_reuse`` assertion fired, and without it
the new pixel 0 read 3 pulses of 4 on detector 1.

**A line_sync one edge ahead of its frame_sync at a group's end.** Release 3.0.1 took such a pair
together by starting the line again behind the frame, a cycle after it had acted on its own. When
the group's last pixel ended in that first cycle (``line_sync`` sampled at *L* - 2), the line set
``cut`` there, so the complete group was dropped, and the frame in the next cycle hid
``STATUS.LINE_EARLY``.

The repairs:

- From the cycle after a waiting close's strobes are all classified until its clear, the line timer
  marks its set held. The head record and the next one are watched, which never share a set. The
  accumulator sends a held set's results to a held count (5 bits of photons, 4 of multi-photon
  pulses), and the clear loads that count into the set. The close itself, its timing and its
  spacing are unchanged.
- ``one_pixel_per_set`` takes the place of ``close_before_reuse``. It fires if a record beyond the
  head and the next one, with events, still waits when a strobe of the pixel after next on its set
  is classified, which a held count could not keep apart. ``held_apart_from_clear`` and
  ``held_count_fits`` hold the accumulator's side.
- A ``line_sync`` edge is not taken in a cycle whose synchronizer shows a ``frame_sync`` edge, so
  the line acts only in the next cycle, with the frame and after it.

The plan's section Pipeline and latency gives the held counts and their bound, and the interface's
Pixel accumulation now states what a forced close leaves wrong.

Tests
-----

Both tests follow the early_sync case in its run (the sign-off takes at most twelve runs) and check
the records at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - test
     - release 3.0.1's RTL
     - repaired RTL
   * - ``line_sync`` sampled at *L* - 1, *L* - 2 and *L* - 3 and ``frame_sync`` an edge later, for
       ``PIXELS`` 12 to 14, ``DWELL`` 20 and ``TURNAROUND`` 0 to 7
     - 24 cases of 24 at *L* - 2 with one record of two and no error bit
     - pass
   * - ``DELAY1`` lowered to 0 by a write whose last SCK edge falls 10 cycles before to 10 cycles
       after pixel 1's start, a ``line_sync`` in pixel 2's first cycle, five lattice phases
     - ``close_before_reuse`` stops the run; with it taken out of a local copy, 15 of 105 cases
       short of one pulse
     - pass

With ``close_held`` tied to 0 in a scratch copy of the RTL, the second test fails in the same 15
cases (lattice phases 0, 1 and 4, five write positions each), for example with detector 1's pixel 0
at 2 pulses for 3, so it reaches the held counts.

A scratch copy of the bench that runs the two tests ahead of the others was also run on release
3.0's RTL (2K) and on release 2.2's (standard). Both fail the first test at all three leads, in 8
of 24 cases at each lead with a record missing and in 8 with ``STATUS`` at 0x0005 or 0x0025, and
stop the second at the accumulator's assertion that a result met a clear. Releases 1.0 to 2.1 have
release 2.2's line timer.

Layout
------

The repaired RTL went through the whole flow from synthesis at 8 threads, with no ECO, in release
3.0.1's floorplan. Synthesis gave 30,800 cells (from 30,031) and 486,055 um2 (from 476,083), the
accumulators 4,347 um2 more and the line timer 2,912 um2 more. The routed standard cells take
647,754 um2 and 56.34% of the core, inside 56 +- 0.5%, so the core stays at 2,056.9 um.

.. image:: release_3_0_2_layout.png
   :width: 420

.. list-table:: Routed chip, release 3.0.1 and 3.0.2 (sign-off figures, slow corner unless noted)
   :header-rows: 1

   * - figure
     - 3.0.1 (``f8dd6ae``)
     - 3.0.2 (``d236c34``)
   * - synthesized cells
     - 30,085
     - 30,854
   * - standard-cell area, utilization
     - 633,309 um2, 56.00%
     - 647,754 um2, 56.34%
   * - setup, functional, slow and fast corner
     - +0.425, +0.384 ns
     - +0.347, +0.417 ns
   * - hold, fast corner
     - +0.061 ns
     - +0.043 ns
   * - clock insertion, skew
     - 2.239, 0.358 ns
     - 2.089, 0.277 ns
   * - hold cells, of cell area
     - 1.28%
     - 1.25%
   * - host port setup, slow and fast
     - +0.46, +0.37 ns
     - +0.52, +0.40 ns
   * - power, workload; memory test
     - 36.43 mW; 98.77 mW
     - 36.78 mW; 99.19 mW
   * - IR drop, VDD and VSS; memory test
     - 0.106%, 0.121%; 0.536%
     - 0.115%, 0.188%; 0.579%
   * - stuck-at test coverage, patterns
     - 95.253%, 1,751
     - 95.346%, 1,794

After the tree all nine memories led the flops by more than 0.15 ns and took the clock delay cell
(seven in release 3.0.1). The insertion delay came out 0.150 ns shorter and the worst VSS drop 0.067
points higher, and neither change was traced to its cause. The port margins, clock tables, stuck-at record and the notes'
figures that follow them were generated or rewritten from this chip (``d236c34``, ``e7a7e42``).

Verification
------------

- Bench: 12 of 12 runs in both configurations. The bench group took 44 s (2K) and 41 s (standard)
  alone on this machine, the twelve runs 26 s of it, and the sign-off gave no note on its time.
- Mutants: 26 of 30 over all modules (survivors 4, 8, 17 and 24) and 15 of 20 in control logic
  (survivors 90, 95, 104, 108 and 111). Mutant 4 is ``close_pixel`` without its reset, which the
  sign-off set aside in release 3.0.1's runs as a change at a memory's idle pins and now keeps as a
  survivor. Mutant 8, the filter's ``multiply_tag`` without its reset, is release 3.0.1's survivor
  9 drawn again. Both registers are written before any use, so no test at the pins can tell them.
  The rest are release 3.0.1's survivors.
- Coverage: 99.73% of lines and 99.56% of branches. The new unreached branch is the assertion's own
  logic in the line timer (``one_pixel_per_set``), which no correct run takes.
- Gate-level runs: 24 of 24 on the synthesized and routed netlists. Equivalence of the RTL with the
  routed netlist passed.
- Release 2.2's and 2.1's benches on the current RTL: 11 of 12 and 10 of 11 runs passed, the spi
  run a listed miss in each.
- Stuck-at: 95.346% test coverage on the routed netlist, 1,794 patterns, all passing in
  simulation (7,832,829 compares); the memory fault bench 45 of 45; the memory test's patterns
  passing on the routed netlist.

Not checked
-----------

- That a held count serves one pixel rests on the specification's limits (dwell, ``line_sync``
  spacing) and on ``one_pixel_per_set`` in every bench run, not on a proof.
- The 23- and 30-cycle bounds on the close and the record's start stand on release 3.0.1's one
  measured worst case, and no committed test holds them. A close that waits behind another after a
  delay was lowered is not in that measurement.
- A forced close still ignores the write spacing (interface, section Pixel accumulation), and no
  test reaches it.

Record and release runs
-----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on ``d236c34`` gave SIGNOFF PASS (30 groups;
record not applicable while recording), and all 21 own checks passed, among them the targets (11
met) and the release benches with their listed misses. Its figures are in ``signoff.csv``
(``42568a5``, whose sources differ from ``d236c34`` in documents alone).

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean clone of ``42568a5`` with an
empty ``build/`` (excerpt in ``release_3_0_2_signoff.txt``) in 40 minutes. It built the routed DEF
with MD5 ``847ebbd3b4484f8ae5711ac9b37e7a1f``, the same as the working build's, and ended::

    SIGNOFF PASS stanwood2k: 31 passed; not applicable: frozen, levels, faults

Every group passed, ``lock``, ``record`` (22 of 22 figures within their bands), ``drc``, ``lvs``,
``gatesim`` (24 of 24) and ``mutants`` (26 of 30 and 15 of 20) among them, and the bench group
gave no note on its time. The DRC group did not run the kit's extra rules, which it leaves out of a
release of over 10,000 cells. The 21 own checks that followed all passed. Stanwood-PCD 2K is signed off
at ``42568a5`` as release 3.0.2.

CI (``.ci/run`` with an empty ``HOME`` at four threads) passed 16 of 16 steps on a clean clone of
``42568a5`` in 14.5 minutes.

``make release-2.2``, ``make release-2.1`` and ``make release-1.3`` on the working checkout at
``f396219`` rebuilt each chip from its commit with its routed DEF as released.

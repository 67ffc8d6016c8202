Runs
====

One row a run that decided something, with the title of its record in this folder. WNS and hold
are the worst over modes and corners on extracted parasitics unless the stage says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 9 8 9 9 12 18

   * - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - ``65df981``
     - synthesis, ``TAPS`` = 6
     - -1.6 (estimate)
     - 
     - 
     - 
     - 
     - 382,633
     - First synthesis and the filter length
   * - ``0b6feae``
     - synthesis, ``TAPS`` = 8
     - -1.6 (estimate)
     - 
     - 
     - 
     - 
     - 409,593
     - First synthesis and the filter length
   * - ``103f695``
     - routed, core 1,720 um
     - +0.16
     - 0
     - +0.07
     - 0
     - 0 (router)
     - about 0.55 mm2, 52%
     - Layout: first routed pass and the 56% core
   * - ``1e38c1c``
     - whole sign-off
     - not read
     - 
     - 
     - 
     - not read
     - 
     - First whole sign-off runs
   * - ``9b9dcdb``
     - routed, core 1,650 um
     - +0.891
     - 0
     - +0.103
     - 8 edges at global route, 0 after
     - 0 (router)
     - 535,306, 56.07%
     - Layout: first routed pass and the 56% core
   * - ``6f79b8e``
     - whole sign-off, FAIL
     - +0.931
     - 0
     - +0.101
     - 0
     - 0 router, 3 deck groups
     - 535,306, 56.07%
     - Second whole sign-off run
   * - ``804ba5a``
     - whole sign-off, FAIL (drc)
     - +0.931
     - 0
     - +0.101
     - 0
     - 0 router, 3 deck groups
     - 535,306, 56.07%
     - Third whole sign-off run
   * - ``a6cbdfc``
     - drc, LVS, timing and layout groups only
     - +0.784
     - 0
     - +0.067
     - 0
     - 0 (deck clean)
     - 535,306, 56.07%
     - DRC fix
   * - ``0499ca8``
     - whole sign-off, PASS
     - +0.784
     - 0
     - +0.067
     - 0
     - 0 router, 0 deck
     - 534,441, 56.03%
     - Fourth whole sign-off run
   * - ``2df498d``
     - whole sign-off, PASS (SPI fix)
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 531,926, 55.94%
     - Fifth whole sign-off run
   * - ``52c9efc``
     - first release run, whole sign-off with ``--release``, PASS
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 531,926, 55.94%
     - Release 1.0
   * - ``d552f4d``
     - release 1.0, whole sign-off with ``--release``, PASS
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 531,926, 55.94%
     - Release 1.0
   * - ``b416dbd``
     - release 1.1 (ECO on 1.0), whole sign-off with ``--record``, OPEN on one tool item
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 536,204, 56.10%
     - Release 1.1
   * - ``8c84706``
     - release 1.1, whole sign-off, OPEN on one tool item, record passed
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 536,204, 56.10%
     - Release 1.1
   * - ``b7ccb9b``
     - 1.1's chip with MISO at 9.5 pF, whole sign-off with ``--release``, PASS
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 536,204, 56.10%
     - Release 1.2
   * - ``a3f2060``
     - release 1.2, whole sign-off with ``--release``, PASS, own checks 9 of 9
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 536,204, 56.10%
     - Release 1.2
   * - ``6c224c8``
     - release 1.3, metal-only scan ECO, whole sign-off with ``--release``, PASS, own checks 9 of 9
     - +0.788
     - 0
     - +0.088
     - 0
     - 0 router, 0 deck
     - 536,204, 56.10%
     - Release 1.3
   * - ``3c90afa``
     - 125 MHz grade survey: release 1.3's routed chip timed at 8.0 ns
     - -1.212 (functional, slow)
     - 
     - 0 misses (fast)
     - 
     - 
     - 536,204, 56.10%
     - Release 2.0
   * - ``5324706``
     - 125 MHz grade trial: release 1.3's RTL through the grade's flow, routed, own timing
     - -0.44 (192 line-memory reads)
     - 
     - +0.078
     - at the line memories' channel mouths at global route, 0 after
     - 0 router
     - 55.97% (56.12% with spares)
     - Release 2.0
   * - ``c5943a7``
     - 125 MHz grade, RTL freeze: placed, then routed, own timing
     - placed +0.129; routed +0.428
     - 0
     - +0.061
     - 0
     - 0 router
     - 548,968, 56.55%
     - Release 2.0
   * - ``c5943a7``
     - 125 MHz grade, whole sign-off, FAIL on ``record`` alone (no row for the grade), own checks
       12 of 12
     - +0.375
     - 0
     - +0.060
     - 0
     - 0 router, 0 deck
     - 548,968, 56.55%
     - Release 2.0
   * - ``1d5c6a4``
     - release 2.0, the 125 MHz grade, whole sign-off with ``--release`` on a clean clone, PASS,
       own checks 12 of 12
     - +0.375
     - 0
     - +0.060
     - 0
     - 0 router, 0 deck
     - 548,968, 56.55%
     - Release 2.0
   * - ``0c5e1af``
     - release 2.0's routed chip, stuck-at ATPG: 96.32% test coverage, 1,292 patterns, every one
       passing in gate-level simulation
     - 
     - 
     - 
     - 
     - 
     - 548,968, 56.55%
     - Release 2.1
   * - ``0c5e1af``
     - release 1.3's routed chip, rebuilt from its commit, stuck-at ATPG: 96.51% test coverage,
       1,241 patterns, every one passing in gate-level simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 2.1
   * - ``ac8bbbc``
     - release 2.1, the 125 MHz grade with its stuck-at patterns, whole sign-off with ``--release``
       on a clean clone, PASS, own checks 15 of 15
     - +0.375
     - 0
     - +0.060
     - 0
     - 0 router, 0 deck
     - 548,968, 56.55%
     - Release 2.1
   * - ``81ddff7``
     - release 2.2's RTL with the memory test, release 2.0's flow: routed, the two clock pins of
       some macros on different leaves, 29.5 ps apart
     - 
     - 
     - 
     - 
     - 0 router
     - 
     - Release 2.2
   * - before ``7ced6f1``
     - macro clock pins joined after the tree (0.2 ps); sign-off logic, layout and timing groups:
       ``electrical`` fails on a coefficient macro's ``A_DOUT`` at 68.9 fF
     - +0.340
     - 0
     - +0.076
     - 0
     - 0 router
     - 573,396, 57.45%
     - Release 2.2
   * - before ``7ced6f1``
     - output registers moved to the pin side, orientation misread: 214 moved, ``A_DOUT`` at
       66.6 fF
     - +0.343
     - 0
     - +0.086
     - 0
     - 0 router
     - 578,247, 57.62%
     - Release 2.2
   * - ``7ced6f1``
     - output registers moved to the pin side (10); sign-off logic, layout, timing and decks pass
     - +0.303
     - 0
     - +0.083
     - 0
     - 0 router, 0 deck
     - 572,287, 57.41%
     - Release 2.2
   * - ``c8a12a0``
     - release 2.2, the 125 MHz grade with the memory test, whole sign-off with ``--release`` on a
       clean clone, PASS, own checks 20 of 20
     - +0.303
     - 0
     - +0.083
     - 0
     - 0 router, 0 deck
     - 572,287, 57.41%
     - Release 2.2
   * - ``c5868f7``
     - Stanwood-PCD 2K, first routed trial, core 2,050 um; the line read's multicycle missed its macro
     - -0.59 (router)
     - 
     - +0.08 (router)
     - 0
     - 0 router
     - 608,846, 55.81%
     - Release 3.0
   * - ``1303181``
     - core 2,045.9 um from the trial; the routed chip's ECO stage buffers slew; sign-off slack and
       electrical pass
     - +0.086
     - 0
     - +0.076
     - 0
     - 0 router
     - not read
     - Release 3.0
   * - ``0a4d144``
     - the memory test's element 6; the register file's read path misses at sign-off's slow corner
     - -0.235
     - -0.235
     - +0.076
     - 0
     - 0 router
     - 616,813, 56.22%
     - Release 3.0
   * - ``ebb43b6``
     - the ECO stage repairs setup on the spread extraction and joins each ``A_BIST_BM`` to its
       ``A_BM`` net; whole sign-off with ``--record``: 29 groups pass, mutants 25 of 30 (bar 26)
     - +0.396
     - 0
     - +0.076
     - 0
     - 0 router, 0 deck
     - 616,816, 56.22%
     - Release 3.0
   * - ``ce5099a``
     - testbench alone: the 2K's ``reset_chip`` tests the SPI's arming at the core's release; the
       sign-off's mutant group catches 26 of 30 (bar 26), gate-level runs 24 of 24 pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 3.0
   * - ``12c34ef``
     - release run on a clean clone: SIGNOFF PASS, 31 groups, own checks 22 of 22; DEF MD5
       ``c07a5147...``
     - +0.396
     - 0
     - +0.076
     - 0
     - 0 router, 0 deck
     - 616,816, 56.22%
     - Release 3.0
   * - ``c197b94``
     - the repaired line timer laid out anew in release 3.0's core; the whole sign-off with
       ``--record`` passed, and its figures were not kept, since the own check of the targets
       failed on utilization (56.63%, target 56 +- 0.5%)
     - +0.400
     - 0
     - +0.090
     - 0
     - 0 router, 0 deck
     - 634,104, 56.63%
     - Release 3.0.1
   * - ``f8dd6ae``
     - core 2,056.9 um (die 2,744.28 um); whole sign-off with ``--record``: SIGNOFF PASS, 30 groups,
       mutants 27 of 30, own checks 21 of 21
     - +0.384
     - 0
     - +0.061
     - 0
     - 0 router, 0 deck
     - 633,309, 56.00%
     - Release 3.0.1
   * - ``c25b531``
     - release run on a clean clone: SIGNOFF PASS, 31 groups, own checks 21 of 21; DEF MD5
       ``bef69459...``
     - +0.384
     - 0
     - +0.061
     - 0
     - 0 router, 0 deck
     - 633,309, 56.00%
     - Release 3.0.1
   * - ``d236c34``
     - the held counts and the masked line edge laid out anew from synthesis in release 3.0.1's
       core; whole sign-off with ``--record``: SIGNOFF PASS, 30 groups, mutants 26 of 30, own checks
       21 of 21
     - +0.347
     - 0
     - +0.043
     - 0
     - 0 router, 0 deck
     - 647,754, 56.34%
     - Release 3.0.2
   * - ``42568a5``
     - release run on a clean clone: SIGNOFF PASS, 31 groups, own checks 21 of 21; DEF MD5
       ``847ebbd3...``
     - +0.347
     - 0
     - +0.043
     - 0
     - 0 router, 0 deck
     - 647,754, 56.34%
     - Release 3.0.2
   * - ``7187370``
     - the core ring's wires 5 um apart, laid out anew from the floorplan; sign-off ``--only
       slack,electrical,clocks``: clocks FAIL, 201.92 ps of slew at five clock pins of one leaf net
       routed round a memory
     - +0.052
     - 0
     - +0.068
     - 0 short; 75 edges over the adjusted capacity
     - 0 router
     - 645,596
     - Release 3.0.3
   * - ``cca2ceb``
     - the routed chip's ECO resizes that leaf's driver; sign-off ``--only
       slack,electrical,clocks,routing,antenna``: 5 groups passed
     - +0.053
     - 0
     - +0.068
     - 0 short; 75 edges over the adjusted capacity
     - 0 router
     - 645,605, 56.29%
     - Release 3.0.3
   * - ``f29b89c``
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 groups, mutants 26 of 30, own checks 22 of
       22
     - +0.053
     - 0
     - +0.068
     - 0 short; 75 edges over the adjusted capacity
     - 0 router, 0 deck
     - 645,605, 56.29%
     - Release 3.0.3
   * - ``df27ed1``
     - release run on a clean clone: SIGNOFF PASS, 31 groups, own checks 22 of 22; DEF MD5
       ``e92ccb81...``
     - +0.053
     - 0
     - +0.068
     - 0 short; 75 edges over the adjusted capacity
     - 0 router, 0 deck
     - 645,605, 56.29%
     - Release 3.0.3

Other records: Release 3.0.3 (the core ring's TopMetal2 space, a leaf net round a memory, and the release run); Release 3.0.2 (a close held by the write spacing, a line ahead of its frame, and the release run); Release 3.0.1 (the line timer's repairs, the new core and the release run); Release 3.0, stuck-at test (the 2K's patterns, units and memories' shadow); Release history (every release newest first, with both grades' targets, views,
checks and open items at release 2.2); Scan check: a chain losing bits through the datapath reset;
Placed timing (worst placed paths and the placed picture); RTL freeze; SPI fix: a read frame that
also wrote; Hand-off views and their read-back; Clock figures traced.

The per-group clock tables of the routed chip, ``clock_groups_slow.txt`` and
``clock_groups_fast.txt``, are written by ``make clock-report`` on the hand-off SPEF, and ``make
signoff`` compares them with the tables it regenerates. ``signoff.csv`` holds the main figures of
the last runs made with ``--record``: release 1.1's (rows ``stanwood``, on ``b416dbd``) and the 125
MHz grade's (rows ``stanwood125``) and Stanwood-PCD 2K's (rows ``stanwood2k``), which the sign-off's
record check compares. ``atpg.csv`` holds the stuck-at figures of each chip, written by ``make
record-coverage-stanwood2k`` (and, at their commits, ``record-coverage-stanwood125`` and
``record-coverage-release-1.3``), which ``make check-coverage`` holds the chip's ATPG to.

RTL freeze
==========

The RTL was frozen at commit ``fec0281``. Later RTL changes need a reason from a report, a review
or a failing test, and coverage runs in CI from here on. One change has been made since, listed at
the end.

The last changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - commit
     - change
     - reason
   * - ``65df981``
     - alternate counter sets across line ends; tracker starts from the value written with ``TRACK``
     - a line starting right after an odd-length line mixed counts (RTL review); ``baseline_track``
       case mismatched in three header bytes
   * - ``bd58658``
     - ``TAPS`` = 8
     - first synthesis: 23,821 cells at six taps (run record First synthesis and the filter length)
   * - ``f1b126d``
     - reset bypass as a kept kit mux
     - synthesis merged the test-mode bypass into gates, so the raw reset reached the datapath flops
   * - ``fec0281``
     - reset synchronizers cleared from the pad in test mode
     - scan check: chain 2 lost bits through the datapath reset (run record Scan check: a chain losing bits through the datapath reset)

Area and outline at the freeze, from the routed chip of the second whole sign-off run (commit
``6f79b8e``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - standard cells (scan, clock tree and repair included, fill excluded)
     - 535,306 um2
   * - macros (3 x 64x64, 6 x 1024x32)
     - 992,564 um2
   * - core, for 56% utilization
     - 1,649.76 x 1,651.86 um (2.725 mm2), 56.07%
   * - die
     - 2,339.82 x 2,339.82 um (5.475 mm2)

The core side is derived in ``flow/layout.mk`` as sqrt((cells + macros) / 0.56). The die adds the
180 um pad cells, the bond pads outside them, the seal ring and the core ring on each side, which
is why it is larger than the plan's 2.2 to 2.25 mm.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - commit
     - change
     - reason
   * - ``09bf2f4``
     - SPI write decode gated by the read-frame flag
     - a read of a register with bit 15 set also wrote another register; the ``spi`` run fails on
       the frozen RTL (run record SPI fix: a read frame that also wrote)

The outline is unchanged by it: the core is sized from the frozen cell area, not from the netlist.

Release 2.2, the memory test
----------------------------

The 125 MHz grade's RTL with the memory test is frozen at commit ``81ddff7``, where ``mbist`` and
its connections went in. From here a change needs a reason from a report, a review or a failing
test. Before the freeze it passed:

- the twelve-run testbench in the sign-off's bench, coverage and mutant groups (lines 100%,
  branches 403 of 404, mutants 26 of 30 and 15 of 20 in control logic);
- release 2.1's testbench, taken from its commit, all eleven runs (``make check-bench-2-1``);
- the memory fault bench, 34 of 34 cases as the reference model predicts (``make
  check-memory-faults``);
- the memory test's two tester patterns through the pins of the RTL (``make
  check-bist-patterns-rtl``).

One design assertion was corrected before the commit: ``word_two_cycles_after_read`` in the
accumulator did not count the memory test's reads and failed at each of them in the fault bench's
first runs.

Release 3.0, Stanwood-PCD 2K
----------------------------

The RTL of both chips is frozen at commit ``5c3f58a``: the 2K's datapath (``94fe17e``), its memory
test with the masked-write check (``0a4d144``) and a change of whitespace alone. From here a change
needs a reason from a report, a review or a failing test. Before the freeze it passed:

- in the standard configuration, the equivalence with release 2.2's RTL in both directions (``make
  equiv-2-2``), and release 2.2's testbench, taken from its commit, all twelve runs (``make
  check-bench-2-2``);
- in the 2K configuration, the twelve runs of the testbench in the sign-off's bench and coverage
  groups; its mutant group caught 24 of 30 drawn over all modules against the bar of 26, which is
  open at the freeze (run record Release 3.0);
- the memory fault bench of both chips, 34 of 34 cases of the standard chip and 45 of 45 of the 2K
  as the reference model predicts (``make check-memory-faults``), and the 2K's two tester patterns
  through the pins of the RTL.

The layout's core is sized from the first routed trial's cell area (run record Release 3.0), which
the masked-write check did not move out of 56 +- 0.5%.

Fourth whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``0499ca8`` (the DRC fix of
``a6cbdfc`` and the locked limits with the die-area goal) rebuilt the chip from synthesis to GDS and
ran every check in 44 minutes. Verdict SIGNOFF PASS, the first whole run to pass::

    PASS  bench        15 of 15 items passed, 132 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  clocks       13 of 13 items passed, 425 s
    PASS  lvs          23 of 23 items passed, 1841 s
    PASS  drc          3 of 3 items passed, 2161 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stanwood: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks that ``make signoff`` ran then (current density and targets) passed, 9
targets of 9. The clock-table, pad-list, margin, scan and four-state comparisons were added to
``make signoff`` after this commit and did not run in it.

This chip is not the one released. While the exception reasons were checked against the RTL, the
SPI slave was found to write during some read frames (run record SPI fix: a read frame that also
wrote), and the RTL was changed after this run. The figures below describe the layout of
``0499ca8`` and stay here as the baseline of the fix.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - third run (``804ba5a``)
     - fourth run (``0499ca8``)
   * - verdict
     - FAIL (drc)
     - PASS
   * - DRC violations
     - 3 rule groups
     - 0
   * - worst setup, func, slow
     - +0.931 ns
     - +0.784 ns
   * - worst setup, scan, slow
     - +1.693 ns
     - +1.648 ns
   * - worst hold, fast (both modes)
     - +0.101 ns
     - +0.067 ns
   * - static IR drop, worst rail
     - 0.087%
     - 0.154%
   * - power, workload
     - 23.15 mW
     - 23.25 mW
   * - standard-cell area, utilization
     - 535,306 um2, 56.07%
     - 534,441 um2, 56.03%
   * - die area
     - 5,474,758 um2
     - 5,474,758 um2 (goal at most 5,475,000)
   * - mutants caught, all and control
     - 90%, 85%
     - 93.3%, 85%

Setup fell by 0.15 ns and hold by 0.03 ns with the reroute of the DRC fix, which took signal wires
off TopMetal2. The worst setup path runs from the datapath's reset synchronizer
(``u_reset_acq.second_stage``) to a matched-filter result register, and the worst hold paths are
scan shift paths between neighbouring flops and the register file's ``acq_reset`` into the reset
synchronizer. The run record Clock figures traced gives the ten worst hold paths of the released
layout. The rise of the IR figure (VSS, 0.083% to 0.154%) was not traced; it stays 20 times under
the 3% limit.

Not run in this run: the own comparisons named above, and the views' read-back.

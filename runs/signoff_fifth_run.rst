Fifth whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``2df498d`` rebuilt the chip with
the SPI fix from synthesis to GDS and views, ran every check of the command and then the project's
own checks, in 44 minutes. Verdict SIGNOFF PASS, and every own check passed::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed, 1647 s
    PASS  lvs          23 of 23 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 2058 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stanwood: 30 passed; not applicable: frozen, levels, faults, record
    targets: 9 met, 0 missed or not measured
    own checks: 7 run, failed: none

The own checks were current density, the targets, the clock tables against ``runs/``, the pad list
and port margins against the integration notes, the scan flush on the routed netlist and the
four-state check.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - fourth run (``0499ca8``)
     - fifth run (``2df498d``)
   * - worst setup, func, slow
     - +0.784 ns
     - +0.788 ns
   * - worst setup, scan, slow
     - +1.648 ns
     - +1.797 ns
   * - worst hold, fast (both modes)
     - +0.067 ns
     - +0.088 ns
   * - static IR drop, VDD and VSS
     - 0.090%, 0.154%
     - 0.088%, 0.236%
   * - DC current density, worst
     - 0.097 of the limit
     - 0.134 of the limit
   * - power, workload
     - 23.25 mW
     - 23.23 mW
   * - synthesized cells, placed cells
     - 25,994, 33,174
     - 25,987, 32,780
   * - standard-cell area, utilization
     - 534,441 um2, 56.03%
     - 531,926 um2, 55.94%
   * - insertion delay, skew (slow, project's report)
     - 1.977 ns, 0.227 ns (flow's extraction)
     - 1.996 ns, 0.260 ns (hand-off SPEF)
   * - the command's ``clock_skew_ns``
     - 0.620 ns
     - 0.599 ns
   * - mutants caught, all and control
     - 93.3%, 85%
     - 90%, 85%

The SPI fix is one gate, but the layout was placed and routed again from synthesis, so every figure
moved a little. The clock report now reads the hand-off SPEF, which equals sign-off's extraction,
where it read the flow's own before; part of the change in its figures comes from that.

The mutants group listed a new survivor with the fix: ``bit_count == 6'd23`` stuck at 1 in the SPI
write decode, which the bench missed because no write frame ran past its 24th bit. The ``spi`` run
gained a check for it after this run. The other five survivors are unchanged. One of them
(``u_reset_core.first_stage`` stuck at 1) shows at the pins only in the first-pulse offset of a
record made before the PLL has seen a crossing, which the specification leaves undefined. The
other four (registers that are never reset) are overwritten before use under every stimulus the
specification allows.

Not checked in this run: the views' read-back, which was run afterwards against this run's
folder (run record Hand-off views and their read-back).

Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``d552f4d``,
with ``build/`` empty, after the last change to the design, the flow and the testbench. It rebuilt
the chip from synthesis to GDS and views, ran every check of the sign-off command with its release
bars, and then the project's own checks, in 42 minutes at 8 threads.

A first release run, on commit ``52c9efc``, had passed in the same way with the same figures. The
views' read-back was then given the open timer and its rules moved out of the layout's settings
file, which is an input of every layout stage, so the run was made again on the new commit. Both
runs built the same routed DEF, byte for byte, as the fifth whole run.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 211 s
    PASS  slack        42 of 42 items passed, 248 s
    PASS  gatesim      22 of 22 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 1557 s
    PASS  lvs          23 of 23 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stanwood: 31 passed; not applicable: frozen, levels, faults
    targets: 9 met, 0 missed or not measured
    own checks: 7 run, failed: none

The report marks the run as a release run. Every check of the command passed. The three not
applicable are ``frozen`` (the configuration freezes nothing), ``levels`` (no macro is a hardened
block of the project) and ``faults`` (no project fault is listed). The record check compared the
main figures with those the fifth whole run wrote, and all 20 agreed.

Figures by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - figure
   * - lock, design, size, structure
     - pass; 25,987 synthesized cells of 64,000, 4,056 registers
   * - bench, coverage, mutants
     - 15 of 15 runs; lines 100%, branches 99.4%; mutants 93.3% of 30, 85% of 20 in control logic; workload 2,622 pulses, 0 missed, dwell 16 cycles at a 31.25 ns laser period
   * - gatesim, equiv, rtl
     - bench on the synthesized and final netlists; final netlist proved equal to the synthesized one; final netlist against the RTL, with scan_en and test_mode low, by proof except 440 of 13,963 compare points left to 20,000 random cycles
   * - crossings, exceptions, constrained, sdc
     - pass, every crossing and exception with its reason
   * - slack, func
     - setup +0.788 ns (slow), +1.067 ns (fast); hold +0.254 ns (slow), +0.088 ns (fast)
   * - slack, scan
     - setup +1.797 ns (slow); hold +0.088 ns (fast)
   * - clocks, electrical
     - pass; clock slew 70.4 ps at typical; port skew at most 0.524 ns against the bars
   * - placement, macros, grid, routing, antenna
     - pass; 0 router violations; 1,822,450 um of wire; utilization 55.94%
   * - power, ir
     - 23.2 mW on the workload; static drop 0.088% VDD, 0.236% VSS
   * - drc, lvs
     - clean; every pin and port on its net
   * - goals
     - die 5,474,758 um2 against at most 5,475,000; workload goals met
   * - rebuilt
     - the committed supply feed points equal the ones rebuilt

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - DC current density
     - pass, at most 0.134 of the LEF limit (VSS, Metal1)
   * - targets
     - 9 of 9 met: utilization 55.94%, insertion delay 1.996 / 0.834 ns, skew 0.260 / 0.107 ns (slow / fast), hold buffers 2.11%, IR drop, current density
   * - clock tables
     - both equal the committed tables, 13 lines, 0 differences
   * - pad list, port margins
     - both equal the tables in the integration notes
   * - scan flush, routed netlist
     - 4 chains of 1,014 flops, each shifting in as many clocks as it has flops
   * - four-state check
     - pass

Each comparison of a committed table was seen to fail once on a bad input: the slow clock table
with a maximum arrival moved by 0.002 ns (a move of 0.001 ns, within rounding, passed), the pad list
with pads 44 and 45 swapped in a copy of the notes and with the ``spi_mosi`` and ``spi_cs_n`` pads
exchanged in a copy of the DEF, and the margin table with one figure altered or one report missing.

Not run or not checked
----------------------

- The views' read-back is not part of ``make signoff``. It was run against the first release run's
  folder, on the same DEF, and passed: the open timer reproduces every signed-off worst slack, and
  the layout tool's timer reads functional setup 23 ps (typical) and 16 ps (fast) below sign-off on
  the forwarded-clock group (run record Hand-off views and their read-back).
- The timing models were read and counted, not compared path by path with flat timing.
- The handed-over GDS is the file that the sign-off's DRC and LVS decks checked
  (``build/layout/stanwood.gds``).
- The equivalence and RTL comparisons hold ``scan_en`` and ``test_mode`` low. Test mode is covered
  by the scan flush of the routed netlist and by the timing of scan mode.
- Scan was tested by shifting only. No test patterns were generated or delivered.
- The sign-off command's own ``clock_skew_ns`` is not a target's figure (run record Clock figures
  traced).

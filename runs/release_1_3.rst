Release 1.3
===========

Release 1.3 puts the ``status_lock`` register on scan chain 3. Release 1.1 had added it as a plain
``sg13g2_dfrbpq_1`` off the chains, so a tester could neither load nor observe it by scan, and its
next-state logic and the status pad's path went untested in production. The fix is a metal-only
ECO on release 1.2's routed chip, treated as taped out: a spare ``sg13g2_mux2_1`` that release 1.1
placed becomes the register's scan multiplexer, and six nets are routed again. No cell is added,
removed, resized or moved, and the RTL is unchanged.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``6c224c8``
with ``build/`` empty. It rebuilt release 1.0 from its commit (DEF as released) and release 1.2 by
its ECO (DEF MD5 as released), ran the scan ECO, and gave SIGNOFF PASS with the release bars in 52
minutes at 8 threads: 32 checks passed, the record among them, and
levels and faults were not applicable. All nine own checks passed. The routed DEF (MD5
``cfaaef40a7c8f1a8188e2ef7ee6c00d6``) is the same, byte for byte, as the one built in the working
folder.

::

    PASS  equiv        6 of 6 items passed, 169 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 234 s
    PASS  slack        42 of 42 items passed, 253 s
    PASS  frozen       6 of 6 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 1262 s
    PASS  lvs          24 of 24 items passed, 1917 s
    PASS  drc          3 of 3 items passed, 2233 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stanwood: 32 passed; not applicable: levels, faults
    own checks: 9 run, failed: none

CI (``make ci``) passed 9 of 9 steps on the same commit, in a clean clone with an empty HOME, in 19
minutes at four threads, while the release run was going.

The check first
---------------

The scan check's off-chain list now holds the 29 spare registers alone (commit ``5b295fe``). Run on
release 1.2's routed netlist, it fails, while the shift simulation there still passes:

::

    scan chains: 4086 flops, chain lengths 1014 1014 1014 1014
    scan chains: FAULT flop u_core.status_lock_pin$_DFF_PN0_ (sg13g2_dfrbpq_1) is on no chain
    SCAN PASS: 4 chains, 4086 flops
    scan check: chains FAIL, shift pass

On the ECO's routed netlist, in the release run, it passes, and the shift simulation flushes every
chain at its new length:

::

    scan chains: 4086 flops, chain lengths 1014 1014 1014 1015
    chain 3: 1015 flops, shifts in 1015 clocks
    SCAN PASS: 4 chains, 4086 flops
    scan check: chains pass, shift pass

The ECO
-------

``make scan-eco`` rebuilds release 1.2's database, as ``make signoff`` does, checks its DEF against
the released one by MD5 (``31157b9abbcce55163214461ecf4d238``) and only then runs
``flow/scan_eco.tcl``. The stage picks its points from the database:

- **Multiplexer.** The free spare ``mux2_1`` nearest the register is ``spare_28_1``, at
  (1848.0, 1442.1) um, 603.5 um from the register at (1796.4, 1994.0) um. The register sits beside
  its pad on the north edge, and the nearest cluster is the one below the line memories. The
  multiplexer's three inputs are released from the tie net ``spare_28_low_0``.
- **Chain.** The four chains had 1,014 flops each. The register goes into chain 3 at position 982,
  between ``u_core.gen_detector[0].u_accumulator.write_word[22]`` and ``word_multi[2]`` of the same
  accumulator, both rising-edge ``core_clk`` flops. The first new scan wire, from ``write_word[22]``
  to the multiplexer, is 11.2 um. The second, from the register to ``word_multi[2]``, is 568.5 um.
  Of all places in the chains, this pair is the shortest at 580 um together, about the distance
  between the multiplexer and the register, so one of the two wires spans it wherever the
  register goes. The order is otherwise unchanged, so no chain end moves.
- **Scan enable.** The select takes ``net4412``, a leaf of the ``scan_en`` tree of the enable's own
  polarity, driven by ``rebuffer4412`` (``sg13g2_inv_1``), whose nearest load is 9.2 um from the
  multiplexer. It now has 5 loads, within the limit of 8, and the placement estimate counts the
  same slew, capacitance and fanout violations over the chip with and without the new load (13,
  13 and 0). The routed chip passes the sign-off's electrical check.
- **Wiring.** Functional D goes to A0, ``write_word[22]`` to A1 and ``net4412`` to S, and the
  multiplexer's output, on the new net ``u_core.status_lock_pin$_DFF_PN0__scan_mux``, drives the
  register's D. The register's Q now also drives ``word_multi[2]``'s scan input.

The six touched nets lose their wires and are routed again. The stage took 6 s in the release run, the router's
search reported no violation, and its antenna check none (the global router hopped one net to a
higher layer for its antenna ratio). ``flow/route_diff.py`` compares the routed DEF with release
1.2's, net by net:

::

    route diff: 5 touched nets rerouted, 0 other nets moved, 0 special nets changed, 0 components changed
    nets: 1 added, 0 removed, 5 with changed connections

.. list-table:: Touched nets
   :header-rows: 1
   :widths: 46 18 18 18

   * - net
     - role
     - before, um
     - after, um
   * - ``eco_22158``
     - functional D, now to A0
     - 1,313.4
     - 830.4
   * - ``u_core.status_lock_pin$_DFF_PN0__scan_mux``
     - multiplexer to D (new)
     - 
     - 621.5
   * - ``u_core.status_lock_pin``
     - Q, to the pad and now the next scan input
     - 44.8
     - 630.8
   * - ``u_core.gen_detector[0].u_accumulator.write_word[22]``
     - Q of the flop before, now to A1
     - 157.3
     - 109.3
   * - ``net4412``
     - ``scan_en`` leaf, now to S
     - 63.5
     - 71.2
   * - ``spare_28_low_0``
     - tie net, three loads fewer
     - 19.0
     - 16.1

The router moved no other net, so nothing else needs listing. The wire added comes to 681 um. The
two long wires cross a line memory, each with a Metal5 and a TopMetal1 span (``runs/scan_eco.png``,
which draws the touched nets alone). The whole-chip picture hides signal wires and is the
same as release 1.2's.

.. image:: scan_eco.png
   :width: 520
   :alt: the six touched nets: two long vertical wires over a line memory between the status
         register at the top and the spare cluster below

The sign-off's ``frozen`` check, against release 1.2's DEF with ``base_layers``, ``placement``,
``clock_tree``, ``pins``, ``pin_order`` and ``outline`` kept and no exception, gives these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - figure
     - value
   * - cells added
     - 0
   * - cells removed
     - 0
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 6

Timing of the new paths
-----------------------

``make scan-paths`` reads each new or changed path's worst slack on the hand-off SPEF, which equals
the sign-off's extraction, one mode and corner a session, on release 1.2's database and on the
ECO's. It ran in the working folder, whose routed DEF is the release run's byte for byte. In test
mode ``scan_en`` is free, so shift and capture are both timed. A dash is a path that the mode does
not time (``scan_en`` and the chain at the multiplexer in functional mode).

.. list-table:: Slack in ns, setup / hold
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - endpoint, through
     - func slow
     - func fast
     - scan slow
     - scan fast
   * - register D, before (functional D)
     - 6.338 / 1.610
     - 8.559 / 0.506
     - 36.338 / 1.610
     - 38.559 / 0.506
   * - register D, through A0
     - 6.117 / 2.015
     - 8.481 / 0.654
     - 36.117 / 2.013
     - 38.481 / 0.653
   * - register D, through A1 (shift)
     - \- / -
     - \- / -
     - 38.455 / 0.782
     - 39.244 / 0.257
   * - register D, through S (``scan_en``)
     - \- / -
     - \- / -
     - 27.858 / 5.517
     - 29.101 / 5.053
   * - ``word_multi[2]`` SCD, before (from ``write_word[22]``)
     - 8.814 / 0.566
     - 9.351 / 0.190
     - 38.814 / 0.566
     - 39.351 / 0.190
   * - ``word_multi[2]`` SCD, after (from the register)
     - 8.092 / 1.127
     - 9.116 / 0.362
     - 38.092 / 1.127
     - 39.116 / 0.362
   * - ``status_lock`` pin, before
     - 4.846 / -
     - 7.816 / -
     - 22.268 / 6.267
     - 26.564 / 2.402
   * - ``status_lock`` pin, after
     - 4.149 / -
     - 7.609 / -
     - 21.570 / 6.586
     - 26.357 / 2.504

Setup in both modes and hold in shift at the fast corner are met on every new path, so no spare
gate was needed for delay. The smallest new margin is shift hold into the register at the fast
corner, +0.257 ns. The multiplexer and its wiring cost the functional D path 0.22 ns at the slow
corner. The
register's Q now drives 631 um of wire, which costs the status pin 0.70 ns of its 10 ns budget at
the slow corner, and the integration notes' margin table moves from +4.35 to +4.15 ns. The
functional status path is otherwise unchanged.

Sign-off
--------

The release run's figures against release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (``a3f2060``)
     - release 1.3 (``6c224c8``)
   * - verdict
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - setup slack, slow, functional and test mode
     - +0.788 ns, +1.830 ns
     - +0.788 ns, +1.833 ns
   * - hold slack, fast and slow
     - +0.088 ns, +0.253 ns
     - +0.088 ns, +0.253 ns
   * - ``equiv``, ``rtl`` (functional mode)
     - pass, 4,057 registers
     - pass, 4,057 registers
   * - DRC (router and deck), LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - wire length
     - 1,829,355 um
     - 1,830,036 um
   * - sign-off's ``clock_skew_ns``
     - 0.602 ns
     - 0.600 ns
   * - power, workload
     - 23.3 mW
     - 23.3 mW
   * - cells, utilization, die
     - 33,161 placed, 56.10%, 5,474,758 um2
     - the same
   * - bench, coverage, mutants
     - 15 of 15; 100% lines and branches; 93.3% and 85%
     - the same
   * - own checks
     - 9 of 9
     - 9 of 9, the scan check with only the spare registers off the chains

The deck ran 591 rules with no marker, LVS compared 122,992 instances, 32,771 nets and 58 ports
with no open or short, and no net breaks an antenna rule. The worst paths are those of release 1.2. The test-mode setup figure is the MISO output path, which
gained 3 ps. ``equiv`` and ``rtl`` compare the routed netlist with the synthesized one and with
the unchanged RTL in functional mode, where ``scan_en`` is held low and the multiplexer passes the
functional input (the configuration's ``[[inserted]]`` entry). Test mode is judged by the timing
checks and the project's scan check.

Clock groups
------------

No clock net was routed again and the tree keeps its cells and sinks, but the rerouted wires pass
clock nets at new places. The extracted load of three leaf nets moves by 2 to 5 fF
(``clknet_leaf_0__00589_`` -5.1 fF, ``clknet_leaf_20__00589_`` +2.5 fF, ``clknet_leaf_4__00595_``
+2.0 fF) and that of a few others by under 0.5 fF, and these figures of the clock tables moved, all
others being equal:

.. list-table:: Changes from release 1.2 (``make clock-report``)
   :header-rows: 1
   :widths: 14 18 34 34

   * - corner
     - group
     - release 1.2
     - release 1.3
   * - slow
     - host port
     - min 1.844, mean 1.865, skew 0.057, setup +2.939, hold +0.601 ns
     - min 1.846, mean 1.866, skew 0.056, setup +2.938, hold +0.600 ns
   * - slow
     - 1024x32 macros
     - max 1.851, mean 1.820, skew 0.115, setup +6.095 ns
     - max 1.853, mean 1.821, skew 0.116, setup +6.086 ns
   * - fast
     - 1024x32 macros
     - max 0.782, mean 0.764, skew 0.055, setup +8.184, hold +0.135 ns
     - max 0.783, mean 0.765, skew 0.056, setup +8.182, hold +0.134 ns

Insertion delay (1.996 and 0.834 ns), skew over every ``core_clk`` sink (0.260 and 0.107 ns), the
core flops' and the ADC port's rows and the hold buffers are unchanged. The committed tables in
``runs/`` are regenerated from the ECO's database and compared by ``make check-clock-tables``.

Spares left
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - cell
     - placed
     - free
   * - ``sg13g2_mux2_1``
     - 29
     - 28
   * - ``sg13g2_dfrbpq_1``
     - 29
     - 29
   * - ``sg13g2_nand2_1``
     - 58
     - 58
   * - ``sg13g2_nor2_1``
     - 58
     - 58
   * - ``sg13g2_inv_1``
     - 58
     - 58
   * - ``sg13g2_a21oi_1``
     - 29
     - 29
   * - ``sg13g2_buf_1``
     - 29
     - 29

Cluster 28 keeps its register, gates and three tie cells. Its tie net ``spare_28_low_0`` now holds
five inputs.

The new scripts on bad input
----------------------------

- ``flow/scan_eco.tcl`` run with a hold margin of 0.5 ns stopped before routing:
  ``u_core.status_lock_pin$_DFF_PN0_/D misses setup or the hold margin of 0.5 ns`` (its estimate was
  +0.279 ns).
- ``flow/route_diff.py`` on a DEF cut off at line 400,000 exits 2 with ``file ends inside the
  statement``, and on the same DEF given twice reports no change.
- ``flow/picture_nets.py`` given a net that the DEF lacks exits 1 with ``nets not found``.

Not checked
-----------

- The shift simulation shows that every bit passes the register, not that its capture works. No
  test patterns are delivered, so the register's next-state logic is covered only as far as a
  tester's own ATPG will take it.
- The stage picks the ``scan_en`` net on the placement estimate. The routed net is judged by the
  sign-off's electrical check.
- The route diff compares the DEF's wiring. That no cell moved or changed in the GDS rests on the
  sign-off's ``frozen`` check with ``base_layers`` kept.

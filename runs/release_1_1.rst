Release 1.1
===========

Release 1.1 is the last all-layer change on release 1.0's routed chip, made as an ECO that keeps
its placement, clock tree and closure. Three things changed:

- ``status_lock`` comes from a register on ``core_clk``, reset with the datapath, which takes the
  PLL's lock ANDed with ``RUN``. The pin changes only just after a core edge, one cycle after
  ``STATUS.LOCK``, so it can no longer pulse when ``RUN`` is cleared as the lock flop is set.
- ``spi_miso`` sits on the kit's ``sg13g2_IOPadTriOut16mA``, of the same drive and footprint as the
  old output pad, and is high impedance while ``spi_cs_n`` is high, in test mode too.
- 29 clusters of spare cells, 290 cells and 87 tie cells, lie over the logic of the core for later
  metal-only fixes (the plan, section Spare cells).

The release run is ``make signoff`` on a clean clone of commit ``8c84706`` with ``build/`` empty. It
gave SIGNOFF OPEN in 43 minutes: 31 checks passed, among them the record, whose 20 figures agreed
with those of the record run below, the electrical check is open on the tool item described below,
and levels and faults were not applicable. The nine own checks passed. It built the same routed DEF,
byte for byte, as the record run.

::

    PASS  drc          3 of 3 items passed, 2138 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN stanwood (not signed off): 31 passed; open: electrical; not applicable: levels, faults
    own checks: 9 run, failed: none

The record run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``b416dbd``
with ``build/`` empty. It rebuilt release 1.0, ran the ECO, built the GDS and views, ran every
check of the sign-off command and then the project's nine own checks, in 47 minutes at 8 threads,
and wrote the run's figures to ``runs/signoff.csv`` for later runs to compare with. The ECO's DEF
was the same, byte for byte, as in the working folder.

::

    PASS  bench        15 of 15 items passed, 156 s
    OPEN  electrical   13 of 19 items passed, 230 s
    PASS  slack        42 of 42 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  frozen       6 of 6 items passed, 413 s
    PASS  gatesim      22 of 22 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 1748 s
    PASS  lvs          24 of 24 items passed, 1919 s
    PASS  drc          3 of 3 items passed, 2197 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stanwood (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record
    own checks: 9 run, failed: none

Every check but one passed. The open one is the electrical check's capacitance item on the
``spi_miso`` pad, at every corner in both modes, which ``signoff/pending`` lists as a tool item:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

The check holds a pad pin that faces the board to the last load of its delay tables. The kit's
tri-state pads end those tables at 10 pF, which is the board's load itself, and the pad's own
0.25 pF comes on top, so no tri-state pad of the kit can pass at the specified load. ``make
check-pad-tables`` stands in and bounds the excess to 3% of the last table load at each corner; it
measured 2.7% at the slow corner. A first whole run on the same layout before the commit found the
same open item and a failed record check, for the two exceptions of the ``spi_miso`` enable, which
this run wrote into ``runs/signoff.csv``.

.. list-table:: Figures by check
   :header-rows: 1
   :widths: 35 65

   * - check
     - figure
   * - size, structure
     - 25,965 synthesized cells of 64,000, 4,057 registers; 33,161 placed
   * - bench, coverage, mutants
     - 15 of 15 runs; lines 100%, branches 100%; mutants 93.3% of 30 and 85% of 20 in control
       logic, the same five survivors as release 1.0; the runs took 41 s in all, over the 40 s
       that the command advises, on a machine shared with a CI run, and 36 s in the release run
   * - gatesim, equiv, rtl
     - bench on the synthesized and final netlists; the final netlist proved equal to the
       resynthesized one; against the RTL by proof but for 441 of 13,966 compare points left to
       random cycles
   * - frozen
     - placement, clock tree, pins, pin order and outline of release 1.0 kept; 381 cells added,
       none removed or moved, one resized (the pad), 149 nets rerouted
   * - slack, func
     - setup +0.788 ns (slow), +1.067 ns (fast); hold +0.253 ns (slow), +0.088 ns (fast)
   * - slack, scan
     - setup +1.741 ns (slow); hold +0.088 ns (fast)
   * - clocks, electrical
     - clock slew 132 ps at typical; port skew at most 0.524 ns; the ``spi_miso`` pad's load open
   * - placement, routing, antenna, drc, lvs
     - legal, 0 router violations, 1,829,355 um of wire, no antenna violation, DRC clean, every pin
       and port on its net
   * - power, ir
     - 23.3 mW on the workload; static drop 0.088% VDD, 0.236% VSS
   * - goals
     - die 5,474,758 um2 against at most 5,475,000; workload goals met

The ECO
-------

``make signoff`` first rebuilds release 1.0 from its own commit, ``d552f4d``, in
``build/release-1.0/``, with that commit's Makefile and flow at 8 threads, and compares the routed
DEF with the released one's MD5 sum. The rebuilt DEF was identical in every run of this release. A
shallow clone without the commit stops with a message, and a wrong sum stops the build (both were
seen once).

The new RTL is synthesized (25,965 cells), and ``flow/eco_cones.py`` takes the fan-in cones of the
three changed points from that netlist. ``make eco`` then runs one stage on the rebuilt database,
with ``flow/eco.tcl`` sourcing one file per block: the patch, the spares and the route. Excerpts of
its log:

::

    ECO: pad u_pad_spi_miso swapped to sg13g2_IOPadTriOut16mA
    ECO: u_core.status_lock_pin$_DFF_PN0_ (sg13g2_dfrbpq_1) at 1789.92 1992.06, 38.34 um from the middle of its pins
    ECO: eco_22948 (sg13g2_inv_1) at 759.84 963.90, 1.56 um from the middle of its pins
    ECO: eco_43898 (sg13g2_nor2b_1) at 1090.08 1375.92, 85.53 um from the middle of its pins
    ECO: eco_23081 (sg13g2_inv_1) at 1408.80 1992.06, 38.98 um from the middle of its pins
    ECO: u_core.status_lock_pin$_DFF_PN0_/CLK on clknet_leaf_166__00589_
    ECO: u_core.status_lock_pin$_DFF_PN0_/RESET_B on net3925
    ECO: eco_43898/B_N on u_core.u_dpll.locked
    ECO: eco_23081/A on input_pad3358
    ECO: u_pad_status_lock/c2p on u_core.status_lock_pin
    ECO: u_pad_spi_miso/c2p_en on eco_01339
    ECO patch: 4 cells added, 1 pads swapped, 0 cells swept, 8 fill cells taken out
    ECO spares: 29 clusters, 290 spare cells and 87 tie cells, 460 fill cells taken out by the whole ECO so far
    ECO hold: 0 delay cells
    ECO routing: 98 nets touched, 7 wires taken up
    antenna violations after the ECO route: 0

The cone of the status register is a ``nor2b`` of the lock flop and an inverter of ``RUN``, the
register's reset joins the datapath reset tree at a leaf, and its clock joins a leaf of the core
clock tree with room under the fanout limit. Its clock arrives 1.980 ns after the pad at the slow
corner and 0.830 ns at the fast one, inside the core flops' 1.795 to 1.996 ns and 0.762 to 0.834 ns,
and its paths keep +6.34 ns setup (slow), +0.51 ns hold and +1.68 ns removal (fast), so hold
needed no delay cell. The enable of ``spi_miso`` is an inverter beside the pad from the buffered
``spi_cs_n``. Nothing had to be swept: the inverter that drove ``status_lock`` still feeds the
register file. The router took the wires up from 7 nets whose pins changed, routed them and the 91
new nets, and ended with no violation in about two seconds. The 460 fill cells taken out were
replaced by 268 new ones in the gaps that the new cells left.

Sign-off's ``frozen`` check compared the final DEF with the rebuilt release 1.0 DEF and kept
placement, clock tree, pins, pin order and outline. It gives the ECO's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - what it is
   * - cells added
     - 381
     - 4 of the patch, 290 spare cells, 87 tie cells
   * - cells removed
     - 0
     - fill aside
   * - cells resized
     - 1
     - the ``spi_miso`` pad, swapped in place
   * - cells moved
     - 0
     -
   * - nets rerouted
     - 149
     - the touched nets and the neighbours that the router moved

The clock-tree item lists 30 changes, all allowed by ``[frozen] except`` with the reason given
there: the status register, which is a new sink, and the 29 spare registers, whose clocks are tied
low.

Checks of the change
--------------------

Each new check was seen to fail on release 1.0 and to pass on release 1.1.

The testbench's new checks, with release 1.0's RTL in a copy of the repository:

- ``spi_miso_released_while_deselected`` stopped every run at the first frame: ``spi_miso is 0
  with the bench's pull 1 25 ns after spi_cs_n rose: driven while spi_cs_n is high``. The test-mode
  checks failed the same way (``not released``).
- ``status_lock_not_before_edge`` failed at all nine timed lock edges, for example ``status_lock is
  1 1 ns before edge 1056278, expected 0 until that edge: STATUS.LOCK set in cycle 1056277 by the
  lone crossing at sample 1056268 (LOCK_COUNT 0)``.
- ``spi_miso_driven_while_selected`` and the test-mode drive check cannot fail on release 1.0,
  whose pad always drives. They were seen failing on copies of the new RTL broken on purpose: a pad
  that releases for a 1 and drives for a 0, and one not driven in test mode. A lock register on
  the falling edge, and one two cycles deep, failed ``status_lock_not_before_edge`` and
  ``status_lock_at_edge``.

On release 1.1 the bench passes, 15 of 15 runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.0
     - release 1.1
   * - ``make check-pad-drivers`` on the routed netlist
     - FAIL: ``u_pad_status_lock/c2p`` driven by ``_23138_/Y`` (``sg13g2_inv_1``), not a register
     - PASS: driven by register ``u_core.status_lock_pin$_DFF_PN0_``
   * - equivalence of the routed netlist with the new RTL (``make equiv-final``)
     - NOT-EQUIVALENT at ``spi_miso@$en`` and ``status_lock``
     - EQUIVALENT, 873 cells that only load a net let off (spares and ties)
   * - four-state check (``make check-xprop``)
     - FAIL: ``spi_miso`` 0 with ``spi_cs_n`` high
     - PASS

A pulse of the old ``status_lock`` needs the skew between two flops and cannot show in a zero-delay
simulation, so the bench checks the pin's new latency and the netlist check stands in for the
absence of a gate between the register and the pad.

Clock groups, release 1.0 to 1.1
--------------------------------

From ``make clock-report`` on the hand-off SPEF, mean arrival, skew and worst slack in ns, hold
delay cells in um2, with the change from release 1.0 in brackets. The core flops group counts the
new register, whose clock lies inside the group's range. The ECO added no delay cell.

.. list-table:: Slow corner
   :header-rows: 1
   :widths: 22 12 16 16 16 16 12

   * - group
     - sinks
     - mean arrival
     - skew
     - setup
     - hold
     - hold um2
   * - ADC port registers
     - 32
     - 1.883 (+0.000)
     - 0.139 (+0.000)
     - +3.728 (+0.000)
     - +0.360 (+0.000)
     - 1,524 (+0)
   * - host port registers
     - 9
     - 1.865 (+0.000)
     - 0.057 (-0.001)
     - +2.939 (-0.002)
     - +0.601 (-0.001)
     - 0 (+0)
   * - 64x64 macros
     - 3
     - 1.806 (+0.000)
     - 0.019 (+0.000)
     - +6.304 (-0.001)
     - +0.490 (+0.001)
     - 2,912 (+0)
   * - 1024x32 macros
     - 6
     - 1.820 (+0.000)
     - 0.115 (+0.000)
     - +6.095 (+0.000)
     - +0.448 (+0.000)
     - 6,122 (+0)
   * - core flops
     - 3,960 (+1)
     - 1.866 (+0.000)
     - 0.201 (+0.000)
     - +0.788 (+0.000)
     - +0.253 (-0.001)
     - 40 (+0)

.. list-table:: Fast corner
   :header-rows: 1
   :widths: 22 12 16 16 16 16 12

   * - group
     - sinks
     - mean arrival
     - skew
     - setup
     - hold
     - hold um2
   * - ADC port registers
     - 32
     - 0.792 (+0.001)
     - 0.062 (+0.000)
     - +4.606 (+0.000)
     - +0.126 (+0.000)
     - 1,524 (+0)
   * - host port registers
     - 9
     - 0.792 (+0.000)
     - 0.017 (+0.000)
     - +7.363 (-0.001)
     - +0.203 (+0.000)
     - 0 (+0)
   * - 64x64 macros
     - 3
     - 0.750 (+0.000)
     - 0.001 (+0.000)
     - +8.443 (-0.001)
     - +0.135 (+0.001)
     - 2,912 (+0)
   * - 1024x32 macros
     - 6
     - 0.764 (+0.000)
     - 0.055 (+0.000)
     - +8.184 (+0.000)
     - +0.135 (+0.000)
     - 6,122 (+0)
   * - core flops
     - 3,960 (+1)
     - 0.790 (+0.000)
     - 0.072 (+0.000)
     - +4.693 (+0.000)
     - +0.088 (+0.000)
     - 40 (+0)

Worst paths
-----------

``make worst-paths`` writes the ten worst setup paths of each mode at the slow corner and the ten
worst hold paths at the fast corner, on the hand-off SPEF. Depth counts the cell arcs after the
launch register's clock-to-output arc, and cell delay includes that arc. A report whose delays do
not add up to the timer's arrival within 1 ps stops. Functional setup and hold are unchanged from
release 1.0. Scan setup lost 55 ps on ``spi_miso``, whose tri-state pad takes 4.69 ns into the
board's load against 4.62 ns for the old pad.

.. list-table:: Worst setup paths, func mode, slow corner, ns (6_final.odb, stanwood_slow.spef)
   :header-rows: 1
   :widths: 8 30 30 6 7 7 22

   * - slack
     - start
     - end
     - depth
     - cell
     - wire
     - limiting cell arc
   * - +0.788
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[3]$_DFF_PN0_/D``
     - 39
     - 8.480
     - 0.045
     - ``_27861_`` sg13g2_xor2_1 B->X 0.470
   * - +0.807
     - ``u_core.u_readout.host_data[2]$_DFF_PN0_/Q``
     - ``host_data[2]``
     - 4
     - 5.130
     - 0.004
     - ``gen_host_pads[2].u_pad_host_data`` sg13g2_IOPadOut16mA c2p->pad 4.467
   * - +0.808
     - ``u_core.u_readout.host_data[0]$_DFF_PN0_/Q``
     - ``host_data[0]``
     - 4
     - 5.129
     - 0.004
     - ``gen_host_pads[0].u_pad_host_data`` sg13g2_IOPadOut16mA c2p->pad 4.467
   * - +0.809
     - ``u_core.u_readout.host_data[1]$_DFF_PN0_/Q``
     - ``host_data[1]``
     - 4
     - 5.128
     - 0.004
     - ``gen_host_pads[1].u_pad_host_data`` sg13g2_IOPadOut16mA c2p->pad 4.467
   * - +0.834
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[4]$_DFF_PN0_/D``
     - 39
     - 8.454
     - 0.045
     - ``_27861_`` sg13g2_xor2_1 B->X 0.470
   * - +0.850
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[0]$_DFF_PN0_/D``
     - 44
     - 8.434
     - 0.040
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.461
   * - +0.874
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[5]$_DFF_PN0_/D``
     - 41
     - 8.416
     - 0.042
     - ``_27861_`` sg13g2_xor2_1 B->X 0.470
   * - +0.876
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[10]$_DFF_PN0_/D``
     - 44
     - 8.465
     - 0.037
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.461
   * - +0.883
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[12]$_DFF_PN0_/D``
     - 44
     - 8.416
     - 0.036
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.461
   * - +0.889
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.pair_error[7]$_DFF_PN0_/D``
     - 43
     - 8.404
     - 0.035
     - ``u_core.u_crossing.crossing_time[1]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.461

.. list-table:: Worst hold paths, func mode, fast corner, ns (6_final.odb, stanwood_fast.spef)
   :header-rows: 1
   :widths: 8 30 30 6 7 7 22

   * - slack
     - start
     - end
     - depth
     - cell
     - wire
     - limiting cell arc
   * - +0.088
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/SCD``
     - 0
     - 0.132
     - 0.000
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.132
   * - +0.090
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/D``
     - 0
     - 0.132
     - 0.000
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.132
   * - +0.097
     - ``u_core.u_dpll.wrap_time[5]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[5]$_DFF_PN0_/D``
     - 0
     - 0.137
     - 0.000
     - ``u_core.u_dpll.wrap_time[5]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.137
   * - +0.098
     - ``u_core.u_regfile.gen_coef_data[2].stored[13]$_DFF_PN0_/Q``
     - ``u_core.gen_detector[1].u_filter.multiply_valid$_DFF_PN0_/SCD``
     - 0
     - 0.135
     - 0.001
     - ``u_core.u_regfile.gen_coef_data[2].stored[13]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.135
   * - +0.098
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.wrap_time[6]$_DFF_PN0_/SCD``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140
   * - +0.100
     - ``u_core.u_dpll.wrap_time[7]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[7]$_DFF_PN0_/D``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_dpll.wrap_time[7]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140
   * - +0.100
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[4]$_DFF_PN0_/D``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140
   * - +0.101
     - ``u_core.u_regfile.gen_coef_data[0].stored[2]$_DFF_PN0_/Q``
     - ``u_core.gen_detector[2].u_filter.coef_word[55]$_DFF_PN0_/SCD``
     - 0
     - 0.134
     - 0.000
     - ``u_core.u_regfile.gen_coef_data[0].stored[2]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.134
   * - +0.101
     - ``u_core.u_crossing.second_quotient[1]$_DFF_PN0_/Q``
     - ``u_core.u_crossing.first_remainder[5]$_DFF_PN0_/SCD``
     - 0
     - 0.144
     - 0.001
     - ``u_core.u_crossing.second_quotient[1]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.144
   * - +0.104
     - ``u_core.u_regfile.gen_config[36].stored[14]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.period[9]$_DFF_PN0_/SCD``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_regfile.gen_config[36].stored[14]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140

.. list-table:: Worst setup paths, scan mode, slow corner, ns (6_final.odb, stanwood_slow.spef)
   :header-rows: 1
   :widths: 8 30 30 6 7 7 22

   * - slack
     - start
     - end
     - depth
     - cell
     - wire
     - limiting cell arc
   * - +1.741
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/Q``
     - ``spi_miso``
     - 1
     - 5.239
     - 0.006
     - ``u_pad_spi_miso`` sg13g2_IOPadTriOut16mA c2p->pad 4.692
   * - +2.030
     - ``adc_clk``
     - ``host_clk``
     - 12
     - 7.256
     - 0.168
     - ``u_pad_host_clk`` sg13g2_IOPadOut16mA c2p->pad 4.603
   * - +6.689
     - ``scan_en``
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/SCE``
     - 12
     - 4.654
     - 0.085
     - ``max_length3373`` sg13g2_buf_1 A->X 0.840
   * - +7.777
     - ``rst_n``
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/RESET_B``
     - 28
     - 3.713
     - 0.100
     - ``rebuffer1462`` sg13g2_buf_4 A->X 0.239
   * - +10.322
     - ``adc_d3[0]``
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/SCD``
     - 2
     - 1.101
     - 0.034
     - ``gen_adc_pads[0].u_pad_adc_d3`` sg13g2_IOPadIn pad->p2c 0.810
   * - +17.798
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/Q``
     - ``u_core.u_spi_slave.xfer_toggle$_DFFE_PN0P_/SCD``
     - 1
     - 0.777
     - 0.070
     - ``u_core.u_spi_slave.miso$_DFF_NP0_`` sg13g2_sdfrbpq_2 CLK->Q 0.548
   * - +17.822
     - ``scan_lockup_0/Q``
     - ``u_core.u_line_timer.count[10]$_DFFE_PN0P_/SCD``
     - 0
     - 0.670
     - 0.014
     - ``scan_lockup_0`` sg13g2_dllrq_1 GATE_N->Q 0.670
   * - +18.367
     - ``u_core.u_spi_slave.bit_count[4]$_DFFE_PP0P_/Q``
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/D``
     - 1
     - 1.173
     - 0.083
     - ``_44177_`` sg13g2_and4_2 B->X 0.719
   * - +19.787
     - ``u_core.u_spi_slave.shift_register[8]$_DFF_PP0_/Q``
     - ``scan_lockup_0/D``
     - 0
     - 0.395
     - 0.001
     - ``u_core.u_spi_slave.shift_register[8]$_DFF_PP0_`` sg13g2_sdfrbpq_1 CLK->Q 0.395
   * - +20.243
     - ``u_core.u_capture1.port_data[0]$_DFF_PN0_/Q``
     - ``host_data[0]``
     - 6
     - 7.134
     - 0.118
     - ``gen_host_pads[0].u_pad_host_data`` sg13g2_IOPadOut16mA c2p->pad 4.468

.. list-table:: Worst hold paths, scan mode, fast corner, ns (6_final.odb, stanwood_fast.spef)
   :header-rows: 1
   :widths: 8 30 30 6 7 7 22

   * - slack
     - start
     - end
     - depth
     - cell
     - wire
     - limiting cell arc
   * - +0.088
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/SCD``
     - 0
     - 0.132
     - 0.000
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.132
   * - +0.090
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/D``
     - 0
     - 0.132
     - 0.000
     - ``u_core.u_dpll.wrap_time[8]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.132
   * - +0.097
     - ``u_core.u_dpll.wrap_time[5]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[5]$_DFF_PN0_/D``
     - 0
     - 0.137
     - 0.000
     - ``u_core.u_dpll.wrap_time[5]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.137
   * - +0.098
     - ``u_core.u_regfile.gen_coef_data[2].stored[13]$_DFF_PN0_/Q``
     - ``u_core.gen_detector[1].u_filter.multiply_valid$_DFF_PN0_/SCD``
     - 0
     - 0.135
     - 0.001
     - ``u_core.u_regfile.gen_coef_data[2].stored[13]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.135
   * - +0.098
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.wrap_time[6]$_DFF_PN0_/SCD``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140
   * - +0.100
     - ``u_core.u_dpll.wrap_time[7]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[7]$_DFF_PN0_/D``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_dpll.wrap_time[7]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140
   * - +0.100
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.loop_time[4]$_DFF_PN0_/D``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_dpll.wrap_time[4]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140
   * - +0.101
     - ``u_core.u_regfile.gen_coef_data[0].stored[2]$_DFF_PN0_/Q``
     - ``u_core.gen_detector[2].u_filter.coef_word[55]$_DFF_PN0_/SCD``
     - 0
     - 0.134
     - 0.000
     - ``u_core.u_regfile.gen_coef_data[0].stored[2]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.134
   * - +0.101
     - ``u_core.u_crossing.second_quotient[1]$_DFF_PN0_/Q``
     - ``u_core.u_crossing.first_remainder[5]$_DFF_PN0_/SCD``
     - 0
     - 0.144
     - 0.001
     - ``u_core.u_crossing.second_quotient[1]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.144
   * - +0.104
     - ``u_core.u_regfile.gen_config[36].stored[14]$_DFF_PN0_/Q``
     - ``u_core.u_dpll.period[9]$_DFF_PN0_/SCD``
     - 0
     - 0.140
     - 0.001
     - ``u_core.u_regfile.gen_config[36].stored[14]$_DFF_PN0_`` sg13g2_sdfrbpq_1 CLK->Q 0.140

What would be tried next on each, if margin were needed:

*Setup, func mode, slow corner.*

- ``u_core.u_dpll.pair_error[3]$_DFF_PN0_/D`` (+0.788): upsize ``_27861_`` (xor2_1, fanout 6,
  0.50 ns slew) and ``_27862_`` (inv_1, fanout 8) on the 39-level carry chain from
  ``crossing_time[1]``.
- ``host_data[2]`` (+0.807): none inside the chip. The pad's 4.47 ns into 10 pF is most of the path,
  so move the ``u_readout.host_data`` registers to an earlier clock leaf (launch 2.20 ns, against
  2.12 ns at ``crossing_time[1]``).
- ``host_data[0]`` (+0.808): same as ``host_data[2]``: the pad into 10 pF limits it, so launch earlier.
- ``host_data[1]`` (+0.809): same as ``host_data[2]``: the pad into 10 pF limits it, so launch earlier.
- ``u_core.u_dpll.pair_error[4]$_DFF_PN0_/D`` (+0.834): upsize ``_27861_`` (xor2_1) and ``_27862_``
  (inv_1), the same chain as ``pair_error[3]``.
- ``u_core.u_dpll.pair_error[0]$_DFF_PN0_/D`` (+0.850): 44 levels with no arc above 0.35 ns after the
  launch. Clock ``crossing_time[1]`` earlier, since it launches 0.24 ns after this register
  captures, or upsize it to ``sdfrbpq_2`` (CLK to Q 0.46 ns).
- ``u_core.u_dpll.pair_error[5]$_DFF_PN0_/D`` (+0.874): upsize ``_27861_`` (xor2_1) and ``_27862_``
  (inv_1), the same chain as ``pair_error[3]``.
- ``u_core.u_dpll.pair_error[10]$_DFF_PN0_/D`` (+0.876): clock ``crossing_time[1]`` earlier, since it
  launches 0.20 ns after this register captures. The 44 levels have no single cell to upsize.
- ``u_core.u_dpll.pair_error[12]$_DFF_PN0_/D`` (+0.883): clock ``crossing_time[1]`` earlier, since it
  launches 0.24 ns after this register captures. The 44 levels have no single cell to upsize.
- ``u_core.u_dpll.pair_error[7]$_DFF_PN0_/D`` (+0.889): clock ``crossing_time[1]`` earlier, or give
  the ``crossing_time`` to ``pair_error`` subtraction a faster adder (43 levels, largest arc after
  the launch 0.33 ns).

*Setup, scan mode, slow corner.*

- ``spi_miso`` (+1.741): none needed. The ECO's tri-state pad takes 4.69 ns into the board's load
  (4.62 ns for the release 1.0 pad). A ``sg13g2_IOPadTriOut30mA`` would be the next step if the
  margin must grow.
- ``host_clk`` (+2.030): none needed. This is the forwarded clock as data through the tree,
  ``_23136_`` (inv_1, 0.25 ns) and its pad. Upsize ``_23136_`` first.
- ``u_core.u_spi_slave.miso$_DFF_NP0_/SCE`` (+6.689): upsize the ``scan_en`` tree's buf_1 cells
  ``max_length3373`` and ``tree_inputpad3357_3_0`` (0.84 and 0.76 ns, 0.74 ns slews).
- ``u_core.u_spi_slave.miso$_DFF_NP0_/RESET_B`` (+7.777): none needed. This is a recovery check
  through 28 levels of the ``rst_n`` tree, and no buffer in it exceeds 0.24 ns.
- ``u_core.u_spi_slave.miso$_DFF_NP0_/SCD`` (+10.322): none needed. This is scan in from the
  ``adc_d3[0]`` pad (0.81 ns) through its buffer.
- ``u_core.u_spi_slave.xfer_toggle$_DFFE_PN0P_/SCD`` (+17.798): none needed. This is the half-cycle
  shift hop from the falling-edge ``miso`` flop.
- ``u_core.u_line_timer.count[10]$_DFFE_PN0P_/SCD`` (+17.822): none needed. This is the shift hop
  out of lockup latch ``scan_lockup_0``.
- ``u_core.u_spi_slave.miso$_DFF_NP0_/D`` (+18.367): buffer the 164 fF net, about 1.5 mm, from
  ``_44177_`` (and4_2, 0.72 ns) to the ``miso`` flop, which sits by its pad.
- ``scan_lockup_0/D`` (+19.787): none needed. This is a latch setup check, with no time borrowed.
- ``host_data[0]`` (+20.243): none needed. Scan out through the host pad. If it must grow, upsize
  ``rebuffer4709`` (inv_1 into 196 fF, 1.10 ns).

*Hold, func mode, fast corner.*

None of these paths has a hold delay cell. Each meets hold on the launch flop's clock to output
(0.13 to 0.14 ns) over a capture clock 0.14 to 0.15 ns later, in a branch that splits from the
launch at ``clkbuf_1_0__f__00589_``. Six of the ten end on a scan input (SCD), whose check stays in
functional mode although ``scan_en`` is 0.

- ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/SCD`` (+0.088): none needed. Met without delay cells. If
  the tree moves, a ``dlygate4sd1`` on this SCD hop is the fix.
- ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/D`` (+0.090): none needed. Met without delay cells, with
  capture leaf ``clkbuf_leaf_60`` 148 ps after launch leaf ``clkbuf_leaf_71``.
- ``u_core.u_dpll.loop_time[5]$_DFF_PN0_/D`` (+0.097): none needed. Met without delay cells, on the
  same leaf pair as ``loop_time[8]``.
- ``u_core.gen_detector[1].u_filter.multiply_valid$_DFF_PN0_/SCD`` (+0.098): none needed. This is a
  shift hop from the gated ``gen_coef_data[2]`` register, met without delay cells.
- ``u_core.u_dpll.wrap_time[6]$_DFF_PN0_/SCD`` (+0.098): none needed. This is a shift hop from
  ``wrap_time[4]``, met without delay cells.
- ``u_core.u_dpll.loop_time[7]$_DFF_PN0_/D`` (+0.100): none needed. Met without delay cells, on the
  same leaf pair as ``loop_time[8]``.
- ``u_core.u_dpll.loop_time[4]$_DFF_PN0_/D`` (+0.100): none needed. Met without delay cells, on the
  same leaf pair as ``loop_time[8]``.
- ``u_core.gen_detector[2].u_filter.coef_word[55]$_DFF_PN0_/SCD`` (+0.101): none needed. This is a
  shift hop between two gated clocks, met without delay cells.
- ``u_core.u_crossing.first_remainder[5]$_DFF_PN0_/SCD`` (+0.101): none needed. This is a shift hop
  from ``second_quotient[1]``, met without delay cells.
- ``u_core.u_dpll.period[9]$_DFF_PN0_/SCD`` (+0.104): none needed. This is a shift hop from the gated
  ``gen_config[36]`` register, met without delay cells.

*Hold, scan mode, fast corner.*

These are the same ten paths with the same slack as in func mode. Here the SCD hops are the scan
chain's shift and the D paths are scan capture.

- ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/SCD`` (+0.088): none needed. The shift hop is met without
  delay cells. If the tree moves, add a ``dlygate4sd1`` here.
- ``u_core.u_dpll.loop_time[8]$_DFF_PN0_/D`` (+0.090): none needed. Capture is met without delay
  cells.
- ``u_core.u_dpll.loop_time[5]$_DFF_PN0_/D`` (+0.097): none needed. Capture is met without delay
  cells.
- ``u_core.gen_detector[1].u_filter.multiply_valid$_DFF_PN0_/SCD`` (+0.098): none needed. The shift
  hop is met without delay cells.
- ``u_core.u_dpll.wrap_time[6]$_DFF_PN0_/SCD`` (+0.098): none needed. The shift hop is met without
  delay cells.
- ``u_core.u_dpll.loop_time[7]$_DFF_PN0_/D`` (+0.100): none needed. Capture is met without delay
  cells.
- ``u_core.u_dpll.loop_time[4]$_DFF_PN0_/D`` (+0.100): none needed. Capture is met without delay
  cells.
- ``u_core.gen_detector[2].u_filter.coef_word[55]$_DFF_PN0_/SCD`` (+0.101): none needed. The shift
  hop between gated clocks is met without delay cells.
- ``u_core.u_crossing.first_remainder[5]$_DFF_PN0_/SCD`` (+0.101): none needed. The shift hop is met
  without delay cells.
- ``u_core.u_dpll.period[9]$_DFF_PN0_/SCD`` (+0.104): none needed. The shift hop is met without
  delay cells.

Open and unchecked
------------------

- Sign-off's electrical check holds the ``spi_miso`` pad pin to the last load of its tables, 10 pF,
  with the pad's own 0.25 pF on top of the board's 10 pF. Every tri-state pad of the kit ends its
  tables there, so the item is open in ``signoff/pending`` as a tool item, and ``make
  check-pad-tables`` stands in: 10.272 pF at the slow corner, 2.7% past the tables, against 3%.
- The status register and the spare registers are not on the scan chains. ``make check-scan-final``
  lists them as off the chains and fails on any other flop that is.
- The views' read-back (``make views-readback``) passed on release 1.1 against a whole sign-off
  run of the same DEF (SHA-256 ``92f9bc1a...``): the open timer equals sign-off's worst slack in
  both modes at all three corners, and the layout tool's timer reads functional setup 23.4 ps
  (typical) and 16.3 ps (fast) low, as on release 1.0. Its check that sign-off judged this layout
  took the only DEF among the run's inputs, and failed here because the run also reads release
  1.0's DEF for ``[frozen]``. It now finds the layout by its path, and was seen failing on a report
  whose digest for that path was altered.
- In the simulator, the bench's ``reset_chip`` and ``saturation`` runs read bytes 1 and 3 of the
  first pixel words as 0, on release 1.0 too, while Verilator passes them. Not traced; the sign-off
  runs the bench and the gate-level runs in Verilator.

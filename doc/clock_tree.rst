Clock tree and hold closure
===========================

One pad, ``adc_clk``, clocks the whole chip. In functional mode it is ``core_clk`` (100 MHz) for
4,001 flops, the nine SRAM clock pins and the forwarded ``host_clk``. The 57 flops and the lockup
latch of the SPI domain run on ``spi_sck``. In test mode the same pad carries the 25 MHz scan clock
to every flop, the SPI domain included. This note describes the tree as built, where hold repair
put its delay cells, and the margin each group keeps. The figures are from the routed database of
the released chip, read by the timer on the hand-off SPEF, which equals the sign-off's extraction
(release 1.3). Release 1.1 is an ECO that kept release 1.0's tree as it was. It added one sink,
the ``status_lock`` register, on the leaf nearest to it that had room under the fanout limit, and
no delay cell. The 29 spare registers have their clocks tied low and are no sinks. Release 1.3
changed metal and vias alone and routed no clock net again, but its rerouted wires pass clock nets
at new places. Their extracted load moves by 5 fF at most, and group arrivals by 2 ps.

The 125 MHz grade and Stanwood-PCD 2K keep this structure, apart from the forwarded clock's pad
and delay cells (Integration notes, section Forwarded host clock). Release 2.2's joined macro clock
pins and the 2K's larger tree are described in sections of their own at the end.

Structure
---------

- **Pad.** ``adc_clk`` is pad 10, in the middle of the west side, an ``sg13g2_IOPadIn`` cell. Its
  rising delay is under 0.2 ns at the slow corner and its falling delay about 0.75 ns, so every
  sink clocked on the falling edge sees its edge about 0.55 ns later than the rising-edge sinks do.
- **Trunk.** Three ``sg13g2_buf_16`` carry the clock from the pad to the core's vertical centre
  line, just below the middle row of line memories, on Metal5 to TopMetal1. They are placed and
  locked before the tree is built, and their nets are kept from the tree builder.
- **Tree.** Below the trunk the tree builder makes balanced leaves of at most eight sinks, the
  library's fanout limit, from ``sg13g2_buf_2`` to ``sg13g2_buf_16``, with a skew goal of 0.3 ns.
  It holds 849 buffers (126 ``buf_16``, 116 ``buf_8``, 396 ``buf_4``, 211 ``buf_2``), and an ungated
  flop sits six buffers below the trunk.
- **Clock gates.** The RTL places 111 ``sg13g2_slgcp_1`` gates (matched-filter stages, pixel
  accumulator sets and banks, dead-time stages, register file groups). Their test enable is
  ``scan_en``, so every gate is open in shift. The builder balances the gated branches against the
  free ones.
- **SPI clock mux.** ``u_spi_clock_mux``, a kept ``sg13g2_mux2_1``, gives the SPI domain
  ``spi_sck`` in functional mode and ``adc_clk`` in test mode. The MISO flop and the lockup latch
  that joins the SPI flops to the core's chain are clocked on the falling edge.
- **SRAM clock pins.** The builder clocks the SRAMs ahead of the flops, for the macros' own clock
  delay. After the tree, each SRAM whose clock pin leads the flop mean by more than 0.15 ns gets one
  ``sg13g2_buf_2`` ahead of its pin. All nine needed it on this layout. The leads left are 0.060 ns
  (64x64) and 0.046 ns (1024x32) at the slow corner, against the plan's 0.2 ns.
- **Forwarded clock.** ``host_clk`` is ``core_clk`` inverted in the core and driven out through its
  own 16 mA pad on the east side. It is timed as a generated clock on its port, and the host port
  registers are balanced with the core flops (skew 0.056 ns in their group at the slow corner).

Arrivals and margins by group
-----------------------------

``make clock-report`` writes these tables, one corner a session, and ``make signoff`` regenerates
them and fails when they differ from the committed copies in ``runs/`` beyond rounding. Arrivals
count from the bond pin of the ``adc_clk`` pad, in functional mode, with the constraints' 5% late
derate. Setup and hold are the worst slack at the group's register or macro inputs.

Slow corner (1.08 V, 125 C):

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - arrival, ns
     - skew, ns
     - setup, ns
     - hold, ns
     - hold cells, um2
   * - ADC port registers
     - 32
     - 1.812 to 1.951
     - 0.139
     - +3.728
     - +0.360
     - 1,524
   * - host port registers
     - 9
     - 1.846 to 1.901
     - 0.056
     - +2.938
     - +0.600
     - 0
   * - 64x64 macros
     - 3
     - 1.800 to 1.819
     - 0.019
     - +6.304
     - +0.490
     - 2,912
   * - 1024x32 macros
     - 6
     - 1.736 to 1.853
     - 0.116
     - +6.086
     - +0.448
     - 6,122
   * - core flops
     - 3,960
     - 1.795 to 1.996
     - 0.201
     - +0.788
     - +0.253
     - 40

Fast corner (1.32 V, -40 C):

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - arrival, ns
     - skew, ns
     - setup, ns
     - hold, ns
     - hold cells, um2
   * - ADC port registers
     - 32
     - 0.762 to 0.824
     - 0.062
     - +4.606
     - +0.126
     - 1,524
   * - host port registers
     - 9
     - 0.785 to 0.801
     - 0.016
     - +7.363
     - +0.202
     - 0
   * - 64x64 macros
     - 3
     - 0.750 to 0.751
     - 0.001
     - +8.443
     - +0.135
     - 2,912
   * - 1024x32 macros
     - 6
     - 0.727 to 0.783
     - 0.056
     - +8.182
     - +0.134
     - 6,122
   * - core flops
     - 3,960
     - 0.762 to 0.834
     - 0.072
     - +4.693
     - +0.088
     - 40

Insertion delay and skew against the targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - slow
     - fast
   * - insertion delay, pad to the latest ``core_clk`` sink
     - at most 3.5 ns
     - 1.996 ns
     - 0.834 ns
   * - skew over every ``core_clk`` sink, macro pins included
     - at most 0.6 ns
     - 0.260 ns
     - 0.107 ns

Hold buffers
------------

Hold is repaired once, after the tree, on placement parasitics: first in functional mode at both
corners with a margin of 0.05 ns, and 0.1 ns on the SRAM inputs, whose hold times rise steeply with
slew, then again with scan mode added, so that shift paths with ``scan_en`` free are covered. The
delay cells come to 11,224 um2, 2.09% of the standard-cell area against the plan's 8% (2.11% in
release 1.0, before the ECO's spare cells added to that area).

- **SRAM inputs** take 9,034 um2, four fifths of the total, which is a little over one delay cell
  for each of the roughly 490 driven address, data and enable pins. The macros' hold times rise
  steeply with slew, and repair keeps 0.1 ns of extra margin on them.
- **ADC inputs** take 1,524 um2, three delay cells behind the input buffer on each of the 32
  inputs. The ADC's data may change 1.0 ns after the edge at the pins, while the clock reaches the
  port registers 1.8 to 1.95 ns after the pad at the slow corner. The cells sit in the edge bands
  at the core's west and south edges, within about 20 um of the port register in front of each
  pad.
- **Scan shift** needed almost nothing (40 um2 on core flops). Chains are stitched by location, so
  a shift path joins neighbours on one leaf, and their hold slack (+0.088 ns at the fast corner,
  the chip's worst) comes from the flop's own clock-to-output.
- 626 um2 end ahead of logic or ports rather than at a register input, and fall in no group.

The chip's worst hold slack at sign-off is at the fast corner on these shift paths between
neighbouring flops, which are timed in both modes. The repair margin of 0.05 ns on placement
parasitics came out at +0.07 to +0.1 ns after routing and extraction.

The sign-off command's own clock figures
----------------------------------------

The sign-off report gives ``clock_latency_ns`` and ``clock_skew_ns``, which are not the targets'
quantities. ``clock_latency_ns`` is the largest mean latency over the register clock pins of one
clock, and ``clock_skew_ns`` the largest spread of those latencies, each taken over every mode and
corner, counted from the clock port with the input driver model and with the macros left out. Its
largest spread comes from scan mode at the slow corner, where the scan clock reaches the SPI domain
through its clock mux, and it pairs the falling-edge lockup latch with an SPI shift flop. That
spread is the pad's rise and fall asymmetry above, not skew within the core domain. The run record
Clock figures traced gives the pins and the figures of the released chip.

Both clock pins of a macro (release 2.2)
----------------------------------------

In release 2.2 each macro's ``A_BIST_CLK`` shares ``A_CLK``'s net, because the macro selects
between the two pins internally and an arrival difference at the switch would give an extra edge.
The tree builder treats the two pins as separate sinks and, on the first routed trial, clustered
them onto different leaves for some macros, 29.5 ps apart at the slow corner. ``flow/cts.tcl`` now
disconnects every ``A_BIST_CLK`` before the tree is built and joins it to its ``A_CLK``'s leaf net
afterwards, and the SRAM clock delay buffer, where one is inserted, drives both pins. The pins lie
1.5 um apart on each macro's edge, and the clock tables give each macro's two arrivals and their
difference: 0.2 ps at most at both corners, against 20 ps. The macro groups of the tables count
both pins, so each macro is two sinks (run record Release 2.2).

Stanwood-PCD 2K (release 3.0)
-----------------------------

The 2K's core is 2,056.80 x 2,056.32 um against the grades' 1,650 um, with the six 1024x64 line
memories in three rows of two in the north-east, one detector a row, and the three coefficient
memories in the south. The same ``adc_clk`` pad clocks the whole chip, and the tree is built by the
same steps as release 2.2's, with the same cells and limits. The figures are from the routed chip of
release 3.0.3's layout, read by the timer on the hand-off SPEF as above (``make clock-report``).

- **Trunk.** The three ``sg13g2_buf_16`` run on Metal5 to TopMetal1 from the ``adc_clk`` pad
  (pad 10, at y = 1,308 um on the west side) to the core's vertical centre line (x = 1,365 um),
  12 um below the middle row of line memories, which is detector 1's (MX, pins facing north). The
  trunk crosses about 1,020 um of core against about 825 um in the grades.
- **Macro clock pins joined.** As in release 2.2, each ``A_BIST_CLK`` leaves the clock net while the
  tree is built and joins its ``A_CLK``'s leaf net afterwards. The two arrivals of a macro differ by
  0.2 ps at most at both corners, against 20 ps.
- **SRAM clock delay cell.** The 1024x64's own clock delay differs from the 1024x32's, so the cell
  was chosen again, and ``sg13g2_buf_2`` is kept. After the tree all nine macros led the flop mean
  by more than 0.15 ns on placement parasitics (0.157 to 0.224 ns), and each got one buffer ahead
  of both its clock pins. At the slow corner the 1024x64 group leads by 0.014 ns and the 64x64
  group follows the flop mean by 0.031 ns, inside the plan's 0.2 ns.
- **Forwarded clock.** The chain ahead of the ``host_clk`` pad has three delay cells in the 2K, one
  more than release 2.2, to follow the later host port registers (Integration notes, section
  Margins).
- **Leaf slew on the routed chip.** The builder clusters sinks by distance alone. In release
  3.0.3's layout one leaf net took two register-file flops south of detector 0's coefficient memory
  and three north of it, and its route ran round the memory's east end (about 1,050 um of wire), so
  its clock pins saw 202 ps of slew at the typical corner against sign-off's 150 ps. The routed
  chip's ECO stage resizes the driver of any clock net whose clock pins exceed 0.2 ns of slew at the
  slow corner (``ECO_CLOCK_SLEW``), and took this leaf's buffer from ``sg13g2_buf_4`` to
  ``sg13g2_buf_8``.

Arrivals count from the bond pin of the ``adc_clk`` pad as above. Setup is given at the slow corner
and hold at both.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - arrival, slow, ns
     - arrival, fast, ns
     - setup, slow, ns
     - hold, slow, ns
     - hold, fast, ns
     - hold cells, um2
   * - ADC port registers
     - 32
     - 1.927 to 2.067
     - 0.833 to 0.908
     - +1.782
     - +0.498
     - +0.172
     - 1,537
   * - host port registers
     - 9
     - 1.895 to 1.974
     - 0.827 to 0.835
     - +1.772
     - +0.464
     - +0.178
     - 7
   * - 64x64 macros
     - 6
     - 1.991 to 2.005
     - 0.855 to 0.862
     - +2.967
     - +0.280
     - +0.093
     - 1,996
   * - 1024x64 macros
     - 12
     - 1.823 to 2.005
     - 0.771 to 0.866
     - +1.338
     - +0.378
     - +0.122
     - 4,004
   * - core flops
     - 4,697
     - 1.860 to 2.100
     - 0.789 to 0.916
     - +0.053
     - +0.256
     - +0.068
     - 82

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 2K, slow
     - 2K, fast
     - release 2.2, slow
     - release 2.2, fast
   * - insertion delay, pad to the latest ``core_clk`` sink
     - at most 3.5 ns
     - 2.100 ns
     - 0.916 ns
     - 1.975 ns
     - 0.821 ns
   * - skew over every ``core_clk`` sink, macro pins included
     - at most 0.6 ns
     - 0.277 ns
     - 0.145 ns
     - 0.297 ns
     - 0.139 ns
   * - hold cells, of the standard-cell area
     - at most 8%
     - 1.26%
     -
     - 2.02%
     -

The insertion delay at slow is 0.13 ns longer than release 2.2's and stays under the 2.5 ns that
the plan expected. The hold cells come to 8,145 um2 of 645,605 um2 of standard cells. The ADC
inputs take 1,537 um2 against 1,455 um2 in release 2.2, because their port registers are clocked
later while the ADC's data may still change 1.0 ns after the pad's edge. The line memories' inputs
take 4,004 um2 against 7,372 um2 in release 2.2, and 519 um2 end ahead of logic or ports.

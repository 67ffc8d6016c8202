Clock figures traced
====================

The sign-off report gave ``clock_skew_ns`` 0.621 ns and ``clock_latency_ns`` 2.088 ns on the layout
of the third whole run, where the project's clock report gave a skew of 0.292 ns and an insertion
delay of 1.966 ns. The two pairs measure different things. This record names the pins behind the
command's figures and what they include, on the released layout, that of the fifth whole run
(commit ``2df498d``), which both release runs (``52c9efc``, ``d552f4d``) rebuilt with the same DEF and the same
figures. The fourth run's layout (``0499ca8``) gave the same pattern.

What the command measures
-------------------------

The sign-off report lists, for each mode, corner and clock, the latency of the active edge at every
register and latch clock pin, with the SRAMs left out. ``clock_latency_ns`` is the largest of the
means and ``clock_skew_ns`` the largest spread (latest less earliest), each over every mode and
corner. The latencies count from the clock port, with the constraints' driver model on it and the
5% late derate. Neither pessimism removal nor clock uncertainty enters, since these belong to path
checks. A falling-edge sink is counted at its falling edge.

The largest spread, read from the sign-off run's sink list:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - sinks
     - earliest
     - latest
     - spread, ns
   * - scan, slow, ``scan_clk``
     - 4,057
     - ``u_regfile.gen_coef_data[2].stored[0]``, 1.967 ns (rising)
     - ``scan_lockup_0/GATE_N``, 2.567 ns (falling)
     - 0.599
   * - func, slow, ``spi_clk``
     - 57
     - ``u_spi_slave.shift_register[14]``, 1.446 ns (rising)
     - ``scan_lockup_0/GATE_N``, 2.022 ns (falling)
     - 0.577
   * - func, slow, ``core_clk``
     - 4,000
     - ``u_regfile.gen_coef_data[2].stored[0]``, 1.967 ns
     - ``gen_detector[0].u_accumulator.u_deadtime.increment[15]``, 2.159 ns
     - 0.191

On the fourth run's layout the same latch gave 0.620 ns, and on the third run's the falling-edge
MISO flop gave 0.621 ns. The project's timer, with the constraints' driver on the port, reads the
latch at 2.727 ns and the earliest flop at 2.093 ns on the released layout.

Cause
-----

The latest sink is the lockup latch that joins the SPI domain's flops to a core chain. It is
transparent while its clock is low, so its active edge is the falling one. The timer's clock path
to it, against the rising edge that launches its data (scan mode, slow corner, sign-off's slow
SPEF, the timer's report of the path into the latch)::

    launch, late                                      capture, early
    0.30    0.30 ^ adc_clk (in)                       0.19   20.19 v adc_clk (in)
    0.18    0.47 ^ u_pad_adc_clk/p2c (sg13g2_IOPadIn) 0.77   20.96 v u_pad_adc_clk/p2c
    ...                                               ...
    0.19    2.10 ^ clkbuf_leaf_2__00609_/X            0.11   22.41 v clkbuf_leaf_1__00609_/X

The ``sg13g2_IOPadIn`` cell takes 0.18 ns to pass a rising edge and 0.77 ns to pass a falling one at
the slow corner. The rest of the path, through the trunk, the SPI clock mux and its branch, takes
1.63 ns late for the rising edge and 1.45 ns early for the falling one, which is the same within the
two derates. Every falling-edge sink is
therefore about 0.55 ns later than the rising-edge sinks of the same branch. Only two sinks use the
falling edge, the lockup latch and the MISO flop, both in the SPI domain.

The figure includes:

- the pad cell's rise and fall asymmetry, about 0.55 to 0.6 ns of the 0.60 ns,
- sinks outside the core domain: in scan mode the SPI domain behind its clock mux, with the
  falling-edge latch and flop,
- the 5% late derate and the input driver model on the clock port.

It includes neither pessimism removal nor uncertainty, nor the SRAM clock pins.

The targets' figures
--------------------

The targets bound the core clock domain in functional mode, macro pins included, from the pad
(the plan, section Clocking). ``make clock-report`` measures them from the bond pin of the
``adc_clk`` pad, so the driver model stays out, with the same derate and parasitics as sign-off,
and with the SRAM clock pins in. On the released layout:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - slow
     - fast
   * - skew over every ``core_clk`` sink, macro pins included
     - at most 0.6 ns
     - 0.260 ns
     - 0.107 ns
   * - insertion delay, pad to the latest sink
     - at most 3.5 ns
     - 1.996 ns
     - 0.834 ns
   * - the command's spread of ``core_clk`` register pins, func (no macros)
     - 
     - 0.191 ns
     - 0.068 ns

The core domain is well inside the target at both corners, with macro pins, so the tree was not
changed. The remaining difference between the command's latencies and the project's arrivals is
the clock port's driver model (0.30 ns at the slow corner to the bond pin) less a few tens of
picoseconds of slew effect at the pad's input, which was not traced further.

Hold margin
-----------

Hold at the fast corner fell from +0.101 ns (third run) to +0.067 ns with the reroute of the DRC fix
(fourth run), and is +0.088 ns on the released layout. The ten worst hold paths at the fast corner,
from the timer on sign-off's fast SPEF, are the same in both modes::

    u_dpll.wrap_time[8]/Q                  u_dpll.loop_time[8]/SCD              0.09
    u_dpll.wrap_time[8]/Q                  u_dpll.loop_time[8]/D                0.09
    u_dpll.wrap_time[5]/Q                  u_dpll.loop_time[5]/D                0.10
    u_regfile.gen_coef_data[2].stored[13]/Q  gen_detector[1].u_filter.multiply_valid/SCD  0.10
    u_dpll.wrap_time[4]/Q                  u_dpll.wrap_time[6]/SCD              0.10
    u_dpll.wrap_time[7]/Q                  u_dpll.loop_time[7]/D                0.10
    u_dpll.wrap_time[4]/Q                  u_dpll.loop_time[4]/D                0.10
    u_regfile.gen_coef_data[0].stored[2]/Q   gen_detector[2].u_filter.coef_word[55]/SCD   0.10
    u_crossing.second_quotient[1]/Q        u_crossing.first_remainder[5]/SCD    0.10
    u_regfile.gen_config[36].stored[14]/Q  u_dpll.period[9]/SCD                 0.10

All are flop-to-flop paths with no logic between: scan shift paths between chain neighbours, timed
in both modes because ``scan_en`` held low does not remove the scan input's hold check, and the
PLL's copy of the wrap time into the loop time. Hold is repaired once, after the tree, on placement
parasitics with a 0.05 ns margin. Such paths are left by repair at that margin, and after routing
they read +0.07 to +0.10 ns, depending on the skew between the two leaves that the router's clock
wires give. No path group lost margin to a systematic cause. Repairing on the routed database with
a larger margin is the way to more margin, and was not needed for sign-off.

Not traced: the few tens of picoseconds between the command's latencies and the timer's arrivals
after the driver model is taken out.

Placed timing
=============

Timing after global placement, scan stitching and legalization, at the slow corner with scan flops,
clock gates, 5% OCV and 0.3 ns setup uncertainty, before the clock tree (ideal clocks), from
``build/layout/reports/2_place_setup.rpt`` of the third whole sign-off run (commit ``804ba5a``).
The trial bar is a worst setup slack of -0.5 ns (5% of the period); the placed design reaches
-0.39 ns, on the host port alone.

Worst path, the host port against the forwarded clock, whose inverter and output pad are modelled
before the tree by a 3.5 ns source latency::

    0.00    0.00 ^ u_core.u_readout.host_data[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.30    0.30 ^ u_core.u_readout.host_data[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.20    0.50 ^ scan_out_mux_1/X (sg13g2_mux2_2)
    0.06    0.56 v rebuffer4849/Y (sg13g2_inv_4)
    0.06    0.62 ^ rebuffer4850/Y (sg13g2_inv_8)
    4.47    5.09 ^ gen_host_pads[1].u_pad_host_data/pad (sg13g2_IOPadOut16mA)
            5.09   data arrival time
            4.70   data required time (host_clk edge 5.0 + 3.5 - 0.3 - 3.5)
           -0.39   slack (VIOLATED)

The output pad's 4.47 ns into the board's 10 pF is the same on the forwarded clock's own pad, which
the model leaves out before the tree. After the tree the propagated clocks count, and the routed chip
meets this path with +0.93 ns (run record Second whole sign-off run).

Worst path inside ``core_clk``: the PLL's NCO accumulate, from ``u_core.u_dpll.mode[0]`` to
``u_core.u_dpll.prediction[31]``, +1.17 ns. The synthesis estimate had put the PLL's wrap stage
1.6 ns short with fan-out wires; placement with repair shows it meeting.

.. image:: placed.png
   :width: 400

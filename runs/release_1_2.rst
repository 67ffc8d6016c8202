Release 1.2
===========

Release 1.2 signs off release 1.1's routed chip at the MISO load that the specification now gives,
and traces the two power-up failures that release 1.1's record left open.

MISO load
---------

The specification's limits load ``spi_miso`` with 9.5 pF in both modes, in place of the 10 pF that
they had taken over from the host port while MISO was a push-pull pad. The kit's tri-state pads end
their delay tables at 10 pF on the pin, and the pad's own 0.25 pF and its bond-pad wire take the
rest. Release 1.1's one open item, the electrical check's capacitance item on
``u_pad_spi_miso/pad`` (10.25 pF against 10 pF), was therefore not a fault of the sign-off command,
as its pending row had said, but of the load in the limits. Its stand-in check, ``make
check-pad-tables``, and the pending row are gone.

- Both SDCs load ``spi_miso`` with 9.5 pF and every other output with 10 pF.
- The specification gives the load in its pin table and restates the shared-MISO delays at
  9.5 pF, from ``make miso-enable`` on the hand-off SPEF. The integration notes give the board the
  MISO load limit and the regenerated port margins.
- The layout did not change. The ECO stage reran on the new SDC and wrote the same DEF (MD5
  ``31157b9abbcce55163214461ecf4d238``), and synthesis gave the same netlist.

.. list-table:: Shared MISO line, hand-off SPEF
   :header-rows: 1
   :widths: 40 30 30

   * - delay
     - 10 pF (release 1.1)
     - 9.5 pF
   * - ``spi_cs_n`` falling to driven, slow
     - 5.2 to 6.3 ns
     - 5.15 to 6.10 ns
   * - ``spi_cs_n`` rising to released, slow
     - 2.6 to 3.7 ns
     - 2.66 to 3.62 ns
   * - ``spi_cs_n`` falling to driven, fast
     - 2.0 to 2.7 ns
     - 1.98 to 2.60 ns
   * - ``spi_cs_n`` rising to released, fast
     - 1.0 to 1.3 ns
     - 1.05 to 1.26 ns

Sign-off of the MISO change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``b7ccb9b`` with
``build/`` empty, 50 minutes at 8 threads. It rebuilt release 1.0 from its commit (DEF as
released), ran the ECO to the same DEF as release 1.1, and gave SIGNOFF PASS with the release
bars. Every own check passed.

::

    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        42 of 42 items passed, 304 s
    PASS  frozen       6 of 6 items passed, 473 s
    PASS  mutants      2 of 2 items passed, 1825 s
    PASS  lvs          24 of 24 items passed, 2070 s
    PASS  drc          3 of 3 items passed, 2380 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stanwood: 32 passed; not applicable: levels, faults
    own checks: 8 run, failed: none

Only the MISO figures moved. The electrical check's worst capacitance is now a host pad's,
10 pF against 15 pF. The worst setup slack in test mode, which was the MISO output's, rose from
+1.741 to +1.830 ns at the slow corner. Every other figure of the record is that of release 1.1.

.. list-table:: Figures that moved
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1 (``8c84706``)
     - ``b7ccb9b``
   * - electrical, capacitance items
     - 13 of 19 passed, ``u_pad_spi_miso/pad`` 10.25 pF over 10 pF
     - 19 of 19 passed
   * - setup slack, test mode, slow
     - +1.741 ns
     - +1.830 ns
   * - setup slack, test mode, fast
     - +6.32 ns
     - +6.360 ns
   * - ``spi_miso`` setup margin at ``spi_sck``, slow and fast
     - +7.32 ns, +11.57 ns
     - +7.40 ns, +11.61 ns
   * - own checks
     - 9 of 9, with ``check-pad-tables``
     - 8 of 8

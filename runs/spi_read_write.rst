SPI fix: a read frame that also wrote
=====================================

While the reasons of the timing exceptions were checked against the RTL, the SPI slave's frame
decode was found to take a write at the 24th rising SCK edge of any frame whose shift register bit
22 is 1 at that edge. In a write frame that bit is ``W``. In a read frame the read data was loaded
into bits 15:0 at the 16th edge and has shifted up seven places by the 24th, so bit 22 holds bit 15
of the register being read. A read of any register with bit 15 set therefore also wrote the
register addressed by its bits 14:8, with its low byte and the next MOSI bits as data.

The testbench's ``spi`` run did not see it, because every value with bit 15 set that it read pointed
at an address where the stray write changed nothing visible.

Test first
----------

The ``spi`` run now writes ``DT_KNEE2`` (0x41) = 0x0F0F and ``DT_KNEE1`` (0x40) = 0xC15A, whose bits
14:8 are 0x41, reads ``DT_KNEE1`` in a full 32-bit frame and reads both back. On the RTL as frozen
(commit ``df3d02b``), through the sign-off command's bench group::

    ERROR at 1416610.0 ns: a read frame of register 0x40 changed register 0x41 from 0x0f0f to 0x5a96
    FAIL  bench        14 of 15 items passed

0x5A96 is the low byte of the value read followed by MOSI bits 17 to 24, as the decode predicts.

Fix
---

``write_done`` in the SPI slave is gated by the read-frame flag (commit ``09bf2f4``). With a copy of
the RTL patched the same way, all eleven bench runs end in ``BENCH PASS``. The change adds one gate
to the SPI domain. The layout was rebuilt from synthesis on the fixed RTL, with the core and die
unchanged because the core size is fixed by the frozen cell area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen RTL (``0499ca8``)
     - fixed RTL (``09bf2f4``)
   * - ``spi`` run
     - not run with the new check, which fails on it
     - pass
   * - worst setup, flow's report on the finished chip (slow)
     - +0.816 ns
     - +0.822 ns
   * - worst hold, flow's report on the finished chip (fast)
     - +0.083 ns
     - +0.096 ns

The sign-off figures of the fixed chip are those of the next whole run.

Also found, not changed
-----------------------

``status_lock`` is the PLL's lock flop ANDed with ``CONTROL.RUN``. If ``RUN`` is cleared at the
edge at which a crossing sets the lock flop, the pin can pulse high for the skew between the two
flops. The pin is read as a level without a clock, so this is listed as a known limit rather than
changed after the freeze.

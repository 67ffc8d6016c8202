Release 1.2
===========

Release 1.2 signs off release 1.1's routed chip at the MISO load that the specification now gives,
and traces the two power-up failures that release 1.1's record left open.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``a3f2060``
with ``build/`` empty, 40 minutes at 8 threads. It rebuilt release 1.0 from its commit (DEF as
released), ran the ECO to release 1.1's DEF (MD5 ``31157b9abbcce55163214461ecf4d238``), and gave
SIGNOFF PASS with the release bars. All nine own checks passed, the power-up runs among them. The
RTL and layout are release 1.1's; the limits, constraints, testbench and own checks are new.

::

    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        42 of 42 items passed, 201 s
    PASS  frozen       6 of 6 items passed, 276 s
    PASS  bench        15 of 15 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  lvs          24 of 24 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 1753 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stanwood: 32 passed; not applicable: levels, faults
    29 of 29 runs reported, 2 failed, 2 of them listed misses (unknown start, X pessimism)
    own checks: 9 run, failed: none

.. list-table:: Figures of the release run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (``8c84706``)
     - release 1.2 (``a3f2060``)
   * - verdict
     - SIGNOFF OPEN, electrical
     - SIGNOFF PASS, release bars
   * - setup slack, slow, functional and test mode
     - +0.788 ns, +1.741 ns
     - +0.788 ns, +1.830 ns
   * - hold slack, fast and slow
     - +0.088 ns, +0.253 ns
     - +0.088 ns, +0.253 ns
   * - bench, coverage
     - 15 of 15 runs; lines and branches 100%
     - 15 of 15 runs; lines and branches 100%
   * - mutants, all and control
     - 93.3% and 85%, five survivors
     - 93.3% and 85%, the same five
   * - bench run time
     - 36 s
     - 32 s
   * - power, workload
     - 23.3 mW
     - 23.3 mW
   * - cells, utilization, die
     - 33,161 placed, 56.10%, 5,474,758 um2
     - the same
   * - own checks
     - 9 of 9
     - 9 of 9, ``check-power-up`` in place of ``check-pad-tables``

The MISO load's change, signed off first on its own on commit ``b7ccb9b`` (below), accounts for the
electrical items and the test-mode setup slack. The bench change moved the power figures in the
fifth digit and nothing else. Both runs built the same routed DEF.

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

Power-up state
--------------

Flops and memory words power up at random in silicon, so a failure from a random start is a design
fault until it is traced to the testbench. Release 1.1's record listed two such failures, neither
traced. Both were traced to a first divergence by signal and cycle. Neither is a fault of the RTL:
one is the testbench's, the other is the four-state simulator's pessimism. The RTL and the layout
are unchanged, so no ECO was made.

Random start: the SPI shift logic never saw its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Verilator, built as the sign-off builds the bench and run with ``+verilator+rand+reset+2``, failed
at seeds 3 and 8 of 1 to 8 in ``spi`` (ID register read as 0x0000 at 1943 ns) and ``saturation``
(19 errors from record byte 1 on), and stopped every run at 5 ns at seeds 4 and 6 on a design
assertion (``readout.sv:85``). Seeds 9 to 40 showed the same failures and two more forms of them:
``spi_miso high outside the read data phase`` at 275 ns (seeds 10, 16, 31, 35) and the assertion
at ``pixel_accumulator.sv:80`` (seed 15). The simulator's own random two-state start failed the same
way at every seed tried.

First divergence, ``spi``, seed 3 against seed 2: in seed 2, ``u_core.u_spi_slave.bit_count`` and
``shift_register`` are clear by 5 ns; in seed 3 they keep their start values (``bit_count`` 3,
``shift_register`` 0x4f2033) until the first frame begins at 268 ns.

- These flops, ``read_frame`` and the MISO flop are cleared by ``shift_rst_n``, which is low while
  ``rst_n`` is low, ``spi_cs_n`` is high or the SPI is not armed. The bench held ``spi_cs_n`` high
  from time 0, so ``shift_rst_n`` was low from the start and never fell, and the simulator clears
  an asynchronously reset flop only at an edge of its reset.
- With ``bit_count`` at 3, ``read_start`` fired on the 5th rising edge (493 ns) instead of the 8th,
  and the address was taken from three start bits and five frame bits (0x60, unlisted), so the read
  returned 0x0000. In ``saturation`` the first frame, the write of ``PERIOD_INIT_HI``, was lost the
  same way, the PLL never locked to the 2-sample laser, and every later error follows from that.
  Where the MISO flop started at 1, the pad drove it as soon as ``spi_cs_n`` fell.
- The assertion stops have the same root: ``rst_n`` is low from time 0 with no edge, so the reset
  synchronizers are cleared only at the first ``adc_clk`` edge, and an assertion sampled at that
  edge sees ``acq_rst_n`` and the datapath's start values.

The design is right: the specification's Resets section makes ``rst_n`` low clear everything
asynchronously and ``spi_cs_n`` high hold the SPI shift logic clear, and in silicon both are levels.
Release 1.0 has the same SPI slave, register file and reset sequence and fails the same way
(seed 8: the ID read; seed 3: MISO high from 145 ns on its push-pull pad).

The fix is in the bench's power-on reset: an empty frame opens 100 ns after ``rst_n`` rises (the
specification's first-frame rule) and is cut by the second fall of ``rst_n``, which gives
``shift_rst_n`` its falling edge, and the design's assertions stay off until that fall has acted.
Only pins are driven. The later timing of every run is unchanged.

Unknown start: X pessimism on the unwritten coefficient memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From an unknown start, ``reset_chip`` and ``saturation`` read 0 where the pixel words carry counts.
The log stops at 8 mismatches; in all, 172 of 392 host bytes of ``reset_chip`` and 12 of 24 of
``saturation`` are wrong, every pixel word of class-3 counts. From a zero start and from every
random start tried, the pixel words are right. First divergence, ``reset_chip``, unknown start against zero start, in detector 1:

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - time
     - signal
     - unknown
     - zero
   * - 10,875 ns
     - ``u_filter.coef_word``, phase 18, never written
     - X
     - 0
   * - 10,895 ns
     - ``u_filter.result_value``, ``u_classifier.scaled``
     - X
     - 0
   * - 22,085 ns
     - ``u_classifier.class_next``, thresholds now -32768
     - 0
     - 3
   * - 40,475 ns
     - ``u_readout.read_word``
     - 0
     - 0x00800018
   * - 40,510 ns
     - host byte 13
     - 0x00
     - 0x80

Neither run writes the coefficient memories, whose content the specification leaves undefined, and
both set every threshold to -32768, so ``scaled >= threshold[2]`` holds for every value of the
filter sum and the class is 3 whatever the memories hold. The simulator evaluates the classifier's
``if`` chain with an X condition as false and takes the last branch, class 0. This is the
simulator's pessimism on an X, not a fault of the RTL or the bench. The bench is left as it is, so
the two runs stay listed misses from an unknown start. They pass when only the memories' words
start at random and every flop starts unknown, and from random starts of the whole chip.

Runs in CI
~~~~~~~~~~

``make check-power-up``, a CI step and an own check of ``make signoff``, runs ``spi`` and
``reset_chip`` from random two-state starts with seeds 1 to 8, every bench run from an unknown
start, and the two listed misses with random memories. Each line gives the run, the start and the
seed.

.. list-table:: make check-power-up, four jobs
   :header-rows: 1
   :widths: 40 30 30

   * - runs
     - bench of ``f7404af``
     - bench of ``4a440a4``
   * - ``spi``, random start, seeds 1 to 8
     - 8 fail: MISO high at 275 ns (6), ID read as 0 (2)
     - 8 pass
   * - ``reset_chip``, random start, seeds 1 to 8
     - 6 fail: MISO high at 275 ns
     - 8 pass
   * - every run, unknown start
     - 9 pass, the 2 listed misses
     - 9 pass, the 2 listed misses
   * - ``reset_chip``, ``saturation``, random memories
     - 2 pass
     - 2 pass
   * - target
     - fails, 14 failures beyond the listed misses
     - passes, 4 minutes

Verilator from random starts is not in CI, since building the bench takes about five minutes. Built
as the sign-off builds the bench, from commit ``7c2381d``, it passed all 11 runs at seeds 0 (zero
start) to 16, 187 runs, outside the sign-off. The same bench logic, before its comments were
reworded, also passed seeds 17 to 40.

Not run or not checked
----------------------

- Verilator from random starts is outside CI and the sign-off; its 187 runs above were made by
  hand. The sign-off's own bench and gate-level runs start as the command chooses.
- The simulator marks its two-state start as a trial mode. Its random starts reproduced every form
  of the SPI failure on the old bench, but its draw is not compared with Verilator's.
- The two unknown-start runs remain listed misses; no run checks the classifier from an unknown
  filter sum with thresholds that leave the class undecided.
- Release 1.0's bench was run with the fix for ``spi`` only (seeds 0 to 8, all passing); its other
  runs were not repeated.
- The four mutants of registers that are never reset still survive the sign-off's mutant runs,
  which start from the command's own state. The power-up runs were not used against them.

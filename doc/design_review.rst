Design review
=============

The plan was reviewed twice before design work, each time by working concrete cases through it by
reading. Every finding below held for the plan as first written. The fix is now part of the
specification and the plan, and the last column names the testbench run or flow run that covers
it. Runs are the ``+test=`` names of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At 32 MHz a crossing's error is formed about 6 cycles after the pulse, when a single NCO
       prediction has moved on 2 or 3 periods, so the error is off by whole periods and strobes for
       detector delays over one period never fire
     - high
     - free-running NCO issuing events, error paired with the nearest issued event and wrapped into
       half a period, history of four events, per-detector strobe queues
     - ``workload`` (32 MHz, delay 9.3 samples), ``pll20`` (20 MHz), both byte by byte against the
       model
   * - DR-2
     - ``spi_cs_n`` rising 5 ns after the last SCK edge cleared the address, data and request toggle
       before the core's synchronizer took them, and the toggle's return looked like a second write
     - high
     - transfer register and request toggle loaded at the last bit and reset by ``rst_n`` only
     - ``spi`` (chip-select 5 ns after the last edge, back-to-back frames)
   * - DR-3
     - A reset synchronizer clocked by SCK releases only after two SCK edges, so the first frame after
       reset loses two bits
     - high
     - SCK-domain shift logic reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` high, released
       by chip-select falling and timed as recovery
     - ``reset_chip`` (a write and a read in the first frame), recovery check in sign-off
   * - DR-4
     - Pixels closed before their last pulses were classified (5 to 7 cycles of a 16-cycle pixel), and
       the last pixel's write could reach the bank already handed to the readout
     - high
     - pixel close delayed past the classification latency and the detector's delay, two counter sets,
       bank carried with each update, readout takes a bank only after its last write
     - ``workload`` (32 MHz, dwell 16, ``FIGURE missed_pulses``)
   * - DR-5
     - Coefficient macros 1 and 2 do not fit side by side (1,609 um against 1,330 um)
     - high
     - coefficient macros stacked on the east side of the front end, macro 3 at the south-west
     - placed floorplan picture, floorplan check in CI (macro 3 one channel above macro 2 since
       the core was sized for 56%)
   * - DR-6
     - With an early ``line_sync`` or a dwell below 16, repeat 0 and the readout drive one single-port
       macro together
     - medium
     - banks swap only when the readout is idle, otherwise overrun; dwell limited to 16 and above
     - ``early_sync`` (dwell 10 written, overrun)
   * - DR-7
     - Line geometry used live: repeats changed from 8 to 4 during a group sums 7 or 20 repeats
     - medium
     - geometry in shadow registers loaded at ``frame_sync``
     - ``repeats_change``
   * - DR-8
     - One laser pulse fell in different pixels on different detectors, because each detector took the
       pixel index at its own strobe
     - medium
     - pixel index and active flag taken at the laser event, common to all detectors; the line record
       carries the period word and first-pulse offset
     - ``workload`` (three different delays)
   * - DR-9
     - Standard-cell area was under-estimated (scan flops, no adder cells)
     - medium
     - 0.60 to 0.72 mm2, core 1.69 to 1.75 mm, die set at RTL freeze from measured area
     - first synthesis in ``runs/``, utilization in the floorplan check
   * - DR-10
     - North pads faced the north SRAM row, 400 um from any cell row
     - medium
     - 100 um band free of macros along the north edge
     - placed floorplan picture, floorplan check in CI
   * - DR-11
     - ``cells`` admits 96,000 synthesized cells, and no goal binds insertion delay or skew with macro
       pins
     - medium
     - none to the limit (a ceiling); the cell count is recorded at first synthesis, and the clock report
       script measures insertion delay and skew with macro pins against 3.5 and 0.6 ns
     - ``runs/`` synthesis record, per-group clock tables
   * - DR-12
     - SRAM input hold figures were wrong (``A_DIN`` 1.06 ns, ``A_ADDR`` up to 1.38 ns at slow)
     - low
     - one delay cell budgeted on every driven SRAM input, ``A_BM`` tied high
     - per-group hold slack and hold-buffer tables

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Pixel end was delayed only by the classification latency, so with a 25 MHz laser, dwell 16 and a
       detector delay of 12 cycles all three pulses of a pixel were classified after its close
     - high
     - each detector's close is delayed by the classification bound plus its own delay, and results are
       counted by the pixel tag taken at the laser event
     - ``workload`` (delay 9.3 samples, every pulse counted)
   * - SR-2
     - An early ``line_sync`` with the readout idle swapped banks, and pixels never written by repeat 0
       were sent with counts from two lines earlier
     - medium
     - a ``line_sync`` inside a running line drops the group, sets ``LINE_EARLY`` and restarts at
       repeat 0 without a swap
     - ``early_sync``
   * - SR-3
     - Releasing ``rst_n`` inside a read frame restarted the bit counter, so the rest of the frame looked
       like a write of the filler level to register 0x00 or 0x7F
     - medium
     - after a chip reset the SPI logic stays in reset until the core has seen ``spi_cs_n`` high
     - ``reset_chip`` (release inside a frame, MOSI held at 0 and at 1)
   * - SR-4
     - The proportional correction waited for the next NCO advance, 10 cycles after the crossing at
       20 MHz, over the 9-cycle loop limit
     - medium
     - the correction is added to the prediction at cycle *n + 9* whether or not an advance falls there,
       and an event issues once its time is reached or passed
     - ``pll20`` and ``workload``: the header's period and first-pulse offset are compared with the
       model, which applies the correction at exactly *n + 9*
   * - SR-5
     - A falling-edge flop at the end of a chain copies its predecessor on each shift, which is then
       never observed, and a shift simulation that only matches the pattern passes one flop short
     - medium
     - falling-edge flops first in a chain, next to its scan input; the shift simulation checks that the
       latency in clocks equals the flop count
     - ``make check-scan``: chain tracing and shift simulation of the placed netlist
   * - SR-6
     - With the laser-sync signal lost, no new errors are formed, so ``status_lock`` stayed high while
       the NCO drifted
     - medium
     - the lock falls when ``LOCK_COUNT + 4`` events pass without a paired crossing
     - ``pll20`` (signal lost and regained)

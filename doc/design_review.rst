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

125 MHz grade
-------------

The plan for the 125 MHz grade (release 2.0: release 1.3's die, pads and package, the function in
core cycles unchanged, the testbench and its cases locked) was reviewed once more, across ordinary
operation, limits, mode changes and the budgets, with release 1.3's reports. Findings DR-13 to
DR-19 are that review's; G-1 and G-2 are risks of the grade that the plan itself names. Figures are
from the grade's routed chip and its sign-off run, named in the run record Release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The host port cannot be balanced from the launch side: at 8.0 ns its setup is about -0.19 ns
       at slow. Clocking the nine port registers 0.9 ns early breaks the 0.6 ns skew target and the
       window on port registers; a falling-edge launch leaves hold about -2.3 ns
     - high
     - a chain of delay cells between the forwarded clock's inverter and its pad, built with the
       tree; setup tracked at both corners, and the scan-mode ``adc_clk`` to ``host_clk`` path
       surveyed
     - host-port rows of the margin table in the Integration notes, both corners; sign-off slack in
       both modes; the run record's worst paths
   * - DR-14
     - The ``spi_cs_n`` multicycle into ``u_cs_sync`` (``-setup 5``) assumes a core edge at every SCK
       edge, true only at 100 MHz; at 8.0 ns it fails by about 11 ns
     - high
     - every cycle count between the SPI and core clocks derived from both periods in the
       functional constraints (``cs_sync_edges``, 7 at 8.0 ns), with its reason rewritten
     - the survey (-10.974 ns with the old count); sign-off slack and exceptions in functional mode
   * - DR-15
     - The floorplan and target checks derived the core from a cell area and 56%, and held
       utilization to 56 ± 0.5%; a larger grade netlist fails them, and passing them would move the
       die
     - high
     - core and die fixed at release 1.3's sizes; utilization reported against a routable ceiling
       of 60%, set from the first routed trial (55.97%, no DRC, overflow only at the line memories'
       channel mouths)
     - ``make check-floorplan`` and ``make check-targets`` (utilization row); the die-area goal of
       the grade's limits
   * - DR-16
     - 16 mA output pads into 10 pF have edges of about 3.75 ns rising and 3.55 ns falling at slow,
       against the 4.0 ns half period of ``host_clk``
     - medium
     - ``host_clk`` on the kit's 30 mA pad in the same footprint (2.44 / 2.54 ns at slow); the data
       pads stay at 16 mA, since each changes at most once a period; the pad supplies' share
       estimated in the Integration notes
     - the transition table of the Integration notes, both corners; the pad-list check against
       release 1.3; sign-off electrical check
   * - DR-17
     - ``cells = 64000`` admits 96,000 synthesized cells, which the fixed die cannot hold
     - medium
     - none to the limit, as DR-11; the die's capacity is held by the fixed outline and the
       utilization ceiling
     - cell count at the grade's first synthesis (26,613); utilization check
   * - DR-18
     - ``host_clk`` comes from the falling edge of ``adc_clk``, so the ADC clock's duty-cycle error
       comes straight off the host port's margins
     - low
     - the Integration notes state the duty cycle that the margins assume and the range that keeps
       them positive
     - Integration notes, section Forwarded host clock
   * - DR-19
     - The line-bank read was quoted as 7.25 to 7.48 ns; the Liberty table runs 7.25 to 7.55 ns, so
       an early macro clock needs about 0.3 ns more lead than release 1.3's 0.05 ns
     - low
     - a two-cycle read, chosen over an early macro clock by the survey's figures; its multicycle
       path rests on the accumulator's assertions ``bank_idle_after_read``,
       ``word_two_cycles_after_read`` and ``readout_read_taken``
     - the locked testbench with those assertions (each seen failing on a broken copy); the clock
       tables per group at both corners
   * - G-1
     - Moving the PLL's work between stages could add a cycle to the 9-cycle loop or change its
       arithmetic
     - high
     - the stages keep their cycles; the loop is compared with release 1.3's bit for bit
     - assertions ``loop_latency``, ``seed_takes_crossing`` and ``crossing_stamp``; ``make
       check-loop``; the testbench's ``pll20`` and ``workload`` runs
   * - G-2
     - The rebuilt tree could move the ADC port's capture flops against the pad, and its hold
       margin with them
     - medium
     - the ADC port's capture registers are a group of their own in the clock tables, with their
       hold slack, read after every tree
     - ``adc_port`` row of the clock tables at both corners; ADC row of the margin table

Stuck-at test
-------------

The stuck-at patterns of release 2.1 rest on a model of the chip in one capture. Rows T-1 to T-6 are
the model's hazards, each worked through the routed netlist of both grades, with the evidence that
covers it. Figures are from the run record Release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T-1
     - A flop behind one of the 111 clock gates keeps its loaded value when the gate is closed in
       the capture. A model that clocks every flop expects the new value, and the pattern fails on
       good silicon
     - high
     - the clock pulse is a network of its own, which a clock gate passes while ``GATE`` or
       ``SCE`` is high, sampled with the clock low before the capture edge
     - ``clock_gate`` case of the ATPG tests (fails on a copy with the gates open); every pattern
       of both grades in gate-level simulation
   * - T-2
     - The falling-edge ``spi_miso`` flop samples 20 ns after the capture edge, after the
       rising-edge flops have changed, and the lockup latch is open while the clock is low. A
       single-frame model that treats them as rising-edge elements predicts the wrong bit
     - high
     - the falling-edge flop's captured bit is unknown and never compared; the latch passes its
       data before the edge; both take part in the shift as the chain trace gives it
     - ``falling_edge`` case; the chain test and the gate-level simulation of every pattern
   * - T-3
     - In test mode ``rst_n`` drives every reset directly. With ``rst_n`` held high in every
       capture, the stuck-at-1 fault of every flop's ``RESET_B`` pin (4,110 faults) and of the
       reset buffers is never detected
     - high
     - reset patterns: ``rst_n`` low for one capture cycle with the clock quiet, after a load
     - ``reset`` case; the reset patterns of both grades in gate-level simulation
   * - T-4
     - The nine memories' outputs, the spare registers, the falling-edge capture and a floating
       ``spi_miso`` pad are unknown on silicon. A pattern that compares such a bit fails at
       random, and a fault seen only there is not tested
     - high
     - unknown values in the model, compared nowhere; the faults behind them are AU with the
       reason, and the memories' shadow is given as a share of its own. The pad's enable is
       observed one way, since a pad left floating where a level is expected fails the compare
     - gate-level simulation of every pattern with the ATPG's unknowns as the only masks;
       ``tristate`` case; the injected fault that showed the floating pad (run record Release 2.1)
   * - T-5
     - A coverage figure can be raised by calling faults untestable without proof, by counting
       possibly detected faults, or by a class that depends on which equivalent fault is listed
       first
     - medium
     - untestable only by proof (tie, structural block, or an exhausted search with every input
       free), each proof simulated again against 8,192 random patterns with every input free;
       possibly detected faults counted as undetected; one class for each equivalence class
     - ``redundant`` and ``tie_order`` cases; the random check, which stopped release 1.3's first
       run on an unsound step of the search
   * - T-6
     - A capture path the scan constraints leave untimed could fail at 25 MHz on silicon
     - medium
     - none needed: the scan mode times every path at 40 ns with ``scan_en`` free and has no
       exception; no endpoint is unconstrained
     - ``make capture-timing`` at both corners (run record Release 2.1)

Memory BIST
-----------

The plan for the memory test of release 2.2 (the 125 MHz grade's nine macros tested through their
BIST ports at the core clock, started and read over SPI) was reviewed across ordinary operation,
limits and mode changes, and the budgets, with the grade's limits, its shipped RTL and documents,
the kit's SRAM model and Liberty and the sign-off command's notes on benches. Findings DR-20 to
DR-24 are that review's. Figures are from the run record Release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - ``RUN`` low does not leave the macros idle. The readout reads a bank for up to 12,300 cycles
       after ``RUN`` falls, and the coefficient port works at any time. A start 1.3 us after
       clearing ``RUN`` would send test data to the host with ``host_valid`` high, and a
       ``COEF_CMD`` write during a test would be lost on the functional port but reported done
     - high
     - a start is taken only with ``RUN`` low, the readout idle, no coefficient access pending and
       ``ACQ_RESET`` low, and is refused otherwise with a reason bit. ``CONTROL`` and ``COEF_CMD``
       writes are ignored and flagged during a test, and the functional ports are held idle from
       the start to the end
     - ``mbist`` run: a start refused during ``RUN``, a readout, a coefficient access and
       ``ACQ_RESET``; ``RUN``, ``ACQ_RESET`` and ``COEF_CMD`` writes during a test
   * - DR-21
     - Release 2.1's ``spi`` run writes 0xFFFF to every unlisted address, 0x50 to 0x55 among them,
       and then reads reset values. Command bits that act on any write would start a test there
     - high
     - ``MBIST_CONTROL`` acts only with the key 0x4D in its upper byte and its bits read back 0, an
       abort while idle does nothing, and ``MBIST_INJECT`` takes a write only with bits 15:14 at
       01
     - ``make check-bench-2-1``: release 2.1's testbench, taken from its commit, passes all eleven
       runs on the new RTL
   * - DR-22
     - The line comparators read the accumulators' word registers, which sit on the datapath reset
       and its enables. With ``ACQ_RESET`` set the words read 0, and element 2 would fail at
       address 0 on all six line memories of a good chip
     - medium
     - a start is refused while ``ACQ_RESET`` is 1 and ``ACQ_RESET`` writes are ignored during a
       test. During a test the word registers take every test read, whatever the datapath's
       enables say
     - ``mbist`` run: a start refused under ``ACQ_RESET``, and a ``CONTROL`` write during a test
   * - DR-23
     - ``A_BIST_EN`` has no timing group in either Liberty, and ``A_DOUT``'s only arc is from
       ``A_CLK``. With the two clock pins on different leaves 0.2 ns apart, the macro's internal
       select would make two edges in one cycle at the switch, and test reads would be timed off
       by the pins' difference
     - medium
     - ``A_BIST_CLK`` shares ``A_CLK``'s leaf net at each macro: the tree is built without it and
       it joins afterwards. ``A_BIST_EN`` changes only with both ports idle at the edges on each
       side (two assertions in ``mbist``)
     - clock tables of the routed chip at both corners, with both pins of each macro and their
       difference (0.2 ps at most, against 20 ps)
   * - DR-24
     - Fault finding is proved only where a release does not count it: an extra bench is not
       counted, and the kit's model has no faults. A self-check that fails every macro at address
       0 leaves mutants in the address capture, macro encoder, descending counter and element
       sequencing alive, and the bench's eleven runs already took 32 to 41 s against 40 s
     - medium
     - a targeted injection (macro, address, element and background) with a stop at the first
       fail. The ``mbist`` run reads back the macro, address, element and background for a line
       macro in a descending element and a coefficient macro at its last address
     - the mutant and coverage bars of the release run on this bench; the twelve runs' time; the
       memory fault bench (``make check-memory-faults``, on the routed netlist in ``make
       signoff``)

Stanwood-PCD 2K
---------------

The plan for the derivative of release 3.0 (2048-pixel lines on six 1024x64 line banks, half-word
writes through the bit mask, a masked-write check in the memory test, a die of its own at 56%) was
reviewed across ordinary operation, limits and mode changes, and the budgets, with release 2.2's
documents and RTL, the kit's SRAM views and the sign-off command's notes. Findings DR-25 to DR-29 are
that review's. Figures are from the run record Release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The masked-write check misses every lower-half mask bit stuck at write. The test's data is
       the same on both halves, so with the order lower to 1, upper to 1, lower to 0, upper to 0 the
       upper writes always find the lower half holding the data written, and ``A_BM[8]`` stuck at
       write shows nothing. In the field every write of pixel 2k+1 would then overwrite bit 8 of
       pixel 2k
     - medium
     - element 6 writes the lower half to 1, the upper half to 1, the upper half to 0 and the lower
       half to 0, each write followed by a read of the whole word, from the all-zero array that
       background 0 leaves, so each half is written once while the other holds the opposite data
     - the memory fault bench's cases with ``A_BM[8]`` and ``A_BM[40]`` stuck at write, each found
       at the macro, address, element and step that the model predicts, in RTL (``make
       check-memory-faults``, CI) and on the routed netlist (``make check-memory-faults-final``,
       ``make signoff``)
   * - DR-26
     - The test drives ``A_BIST_BM``, which the macro selects over ``A_BM`` while ``A_BIST_EN`` is
       high. The functional mask nets and their hold cells are seen by neither the test nor scan: a
       delay cell on ``A_BM[40]`` with its output stuck at 0 passes both, and in function bit 8 of
       every odd pixel's photon count keeps stale data
     - medium
     - each line macro's ``A_BM`` and ``A_BIST_BM`` hang on one pair of half-select nets, with the
       choice between function and test made in the accumulator ahead of the hold cells. The
       functional leg of that choice and the macro's own ``A_BM`` input stage stay in the memories'
       shadow, as ``A_DIN``'s do
     - the memory fault bench on the routed netlist with a half-select net stuck after its hold
       cells; the memories' shadow restated in the coverage record (run record Release 3.0)
   * - DR-27
     - With three rows of two, only the upper two rows face the accumulator channel. Row 3's pins
       face south, 713 um from the channel behind two rows that block Metal1 to Metal4, so an
       accumulator 3 in the channel means about 420 signals crossing two macro rows and a 0.7 mm
       stretch in the one-cycle read-add-write path at 8.0 ns
     - medium
     - accumulator 3 on row 3's pin side, in a band of its own above the front end. Detector 3's
       selected readout word reaches the readout through one registered hop
     - the floorplan check (``make check-floorplan``, CI, and on the routed chip in ``make
       signoff``): every cell on a line macro's data and mask pins, and the logic behind their
       buffers, on the macro's own pin side with no macro row between; the trial's worst paths
   * - DR-28
     - The standard-cell estimate of 0.60 mm2 leaves out the doubled line word registers (192 scan
       flops, about 0.012 mm2) and hold repair on 846 driven line-macro inputs instead of 270
       (about 0.018 mm2 more)
     - low
     - 0.61 to 0.62 mm2, a core of 2.05 mm and a die of 2.74 to 2.75 mm (7.5 to 7.56 mm2), under the
       7.7 mm2 ceiling. The core is set from the first routed trial's measured area
     - the first routed trial's area (608,846 um2, core 2,045.9 um, die 2,732.94 um), and release
       3.0.1's (633,309 um2 routed, core 2,056.9 um, die 2,744.28 um); the utilization check at
       56 +- 0.5% on the routed chip (``make check-targets``)
   * - DR-29
     - The memory test's power was put at 85 mW from access energies alone. Release 2.2 measured
       64.1 mW in a test, 28.8 mW of it in the macros, almost all line macros, and the 1.9 energy
       ratio of the 1024x64 gives about 90 mW
     - low
     - about 90 mW, estimated from release 2.2's measurement
     - the power, supply drop and current density of a memory test on the routed 2K chip (``make
       check-mbist-power``, ``make signoff``)

The review also traced through release 2.2's RTL and found sound the half-word accumulate (pixel
2k+1 closes at least 16 cycles after pixel 2k, whose update ends about 4 cycles after its close),
the readout of a pixel pair, a bank swap, odd ``PIXELS``, ``PIXELS`` at 0 and 2048, an early
``line_sync``, an overrun and ``ACQ_RESET``; the macro area of 1.735 mm2; the 1024x64's read, 26 ps
slower than the 1024x32's at slow, so that two-cycle reads stand; hold on ``A_DIN`` and ``A_BM`` of
1.05 to 1.22 ns at slow; a test time of 30,720 cycles; a 24,588-byte record read out within the
next line group; a 391 um west column and room for two coefficient macros side by side. It did not
check IR drop or current density by calculation, clock insertion beyond distance, stuck-at coverage,
the bench's time, counter widths in the line timer and readout at 2048 pixels, or the bond plan of
the larger die in the QFN-72.

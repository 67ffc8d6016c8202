Stanwood-PCD plan
=================

Stanwood-PCD is a flat IHP SG13G2 chip in a QFN-72. It sits between a quad 8-bit 100 MS/s ADC and
the acquisition FPGA of a multiphoton microscope. Channel 0 carries the laser-sync photodiode (20 to
32 MHz), channels 1 to 3 carry shaped photomultiplier pulses. The chip locks a digital PLL to the
laser, runs a phase-selected matched filter on each detector at every laser pulse, sorts each pulse
into zero, one, two or three-plus photons, and sums per-pixel counts over up to 16 line repeats in
ping-pong line memories. Finished lines leave through an 8-bit source-synchronous host port, and an
SPI register file configures the chip. The behaviour at the pins is given in the specification
(Stanwood-PCD interface).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - module
     - count
     - function
   * - ``adc_capture``
     - 4
     - port register at the pad, baseline subtraction (register value or tracker) to a signed 9-bit
       sample
   * - ``crossing_detector``
     - 1
     - threshold crossing on channel 0, 6-bit fraction in a restoring divider, 2 bits a cycle
   * - ``dpll``
     - 1
     - time base, free-running 32-bit NCO (Q8.24) with a one-cycle accumulate, event history, phase
       detector, PI loop filter, lock detector
   * - ``pulse_timer``
     - 1
     - per-detector delay and strobe queue, strobe phase
   * - ``matched_filter``
     - 3
     - coefficient read at each strobe (64 phases x ``TAPS`` bytes), ``TAPS`` 9x8 multipliers and an
       adder tree, fully pipelined
   * - ``classifier``
     - 3
     - three thresholds, class 0 to 3, turnaround gating by the pixel tag
   * - ``line_timer``
     - 1
     - synchronizers, shadow geometry, pixels, repeats, bank swap, early sync and overrun, pixel close
       events per detector
   * - ``pixel_accumulator``
     - 3
     - two counter sets, ``deadtime_correct``, read-add-write of the line word, owns two line banks
   * - ``readout``
     - 1
     - line record, 12 bytes a pixel from the three detectors
   * - ``spi_slave``, ``regfile``
     - 1
     - SPI mode 0 with an SCK-domain shift register and a transfer register, 7-bit register map
   * - wrappers
     - 
     - ``sram_coef``, ``sram_line``, ``clock_gate``, ``sync_bit``, ``reset_sync``, ``clock_mux``, pad
       cells in ``stanwood``

``TAPS`` in ``stanwood_pkg`` sets the matched-filter length, from 4 to 8. It was planned at 6 and is
set to 8, the largest value allowed, after the first synthesis came in under the cell estimate.
Throughput does not depend on it.

Pipeline and latency
--------------------

Every SRAM output goes straight into a register beside the macro's pins.

- PLL loop: a crossing at sample *n* changes the prediction and period at cycle *n + 9*. The
  crossing test, the three divider cycles, pairing, the gain products and the update fill those nine
  cycles. The 9-cycle limit from the channel-0 port register to the NCO update is met exactly.
- Strobe to class: a strobe in cycle *f* reads its coefficient word, which is registered at the
  macro, multiplied and summed, and its class reaches the pixel counters in cycle *f + 5*.
- Pixel close: the line timer records, at each pixel's last cycle, how many events each detector's
  strobe queue has taken. Detector *d* closes pixel *k* once that many of its strobes have been
  classified, so the close follows the pixel's own strobes whatever its delay did. Pulses are
  counted by the pixel tag taken at the laser event. A pixel without events on a detector leaves
  its counter set alone, since the pixel after next may already count into it.
- Pixel update: after the close, 3 cycles of dead-time correction and 4 of read, add and write, so
  7 cycles. The close latch holds the pixel until its write in the fifth cycle, so a detector's
  closes that write keep 5 cycles apart, and two updates never meet at the latch or the memory.
- Held counts: a close that waits for that spacing can still be pending when a pixel two later
  starts on its set, because a line cut leaves a short pixel between them. From the cycle after a
  waiting close's strobes are all classified until its clear, the line timer marks its set held,
  and the set's results go to a held count (5 bits of photons, 4 of multi-photon pulses) that the
  clear loads into the set. A close waits at most 9 cycles after its strobes, 4 for its own spacing
  and 5 behind the close before it, so the held count stays under 28 photons. A held count serves
  one pixel, so a close must be made before the second pixel after the next on its set counts.
  With a dwell of at least 16 cycles and line edges at least 32 cycles apart, short cut pixels
  come at least 31 cycles apart, that pixel starts at least 34 cycles after the waiting one ends,
  and the close comes within 23. The ``one_pixel_per_set`` assertion checks the rule in every
  bench run.
- Readout: 12 bytes a pixel, one a cycle, from the bank not being filled. A line of 1,024 pixels at
  dwell 16 takes 16,384 cycles to fill and 12,300 to send, so the readout keeps up at every dwell.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 32 8 20 22

   * - use
     - macro
     - count
     - size (um)
     - read access, slow
   * - coefficients
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 3
     - 784.48 x 64.36
     - 5.2 ns
   * - line banks
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 6
     - 416.64 x 336.46
     - 7.3 ns

The macros take 3 x 0.0505 + 6 x 0.1402 = 0.993 mm2. Their pins lie on one long edge in Metal2, and
each blocks Metal1 to Metal4. ``A_DLY`` is tied high and ``A_BM`` is tied high, since all writes are
whole words. Input hold at the slow corner is about 1.06 ns on ``A_DIN`` and up to 1.38 ns on
``A_ADDR``, so every driven SRAM input gets a delay cell.

Floorplan
---------

Size
~~~~

Standard cells are estimated at 0.60 to 0.72 mm2 with scan, clock tree and repair (scan flops of
63.5 um2, no adder cells in the library, 15 to 20% for the tree and repair). At 56% utilization,
counting cells and macros over the core area with fill excluded, the core takes
(0.60 + 0.993) / 0.56 = 2.84 mm2 to (0.72 + 0.993) / 0.56 = 3.06 mm2, so 1.69 to 1.75 mm square.
The pad ring adds 180 um of pad height and a gap on each side, for a die of about 2.2 to 2.25 mm.
Eighteen pads of 80 um and two 180 um corners need 1.80 mm of a side, so every side has room for
fillers. The die is set at RTL freeze from the measured cell area.

The first routed layout measured 0.532 mm2 of standard cells with scan, tree, hold buffers and
repair, below the estimate. The core side is derived from that figure in ``flow/layout.mk``:
sqrt((0.532 + 0.993) / 0.56) = 1.65 mm, for a die of 2.34 mm.

Pads
~~~~

Each side has 18 slots. The order is written once, in ``flow/pad_order.tsv``, and the floorplan reads
it.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - side
     - signals
     - supplies
   * - west
     - ``adc_d1[7:0]`` (south half), ``adc_clk`` in the middle, ``adc_d0[7:0]`` (north half)
     - VSS
   * - south
     - ``adc_d2[7:0]`` (west half), ``adc_d3[7:0]`` (east half)
     - VDD, VSS
   * - east
     - ``host_data[3:0]``, ``host_clk``, ``host_valid``, ``host_data[7:4]``, facing the accumulator
       channel
     - VDD, VSS, 3 IOVDD, 3 IOVSS
   * - north
     - ``rst_n``, ``test_mode``, ``scan_en``, ``line_sync``, ``frame_sync``, ``spi_sck``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``status_lock``, ``status_irq``
     - 2 VDD, VSS, 2 IOVDD, 2 IOVSS

Placement
~~~~~~~~~

Positions are relative to the core edges.

- The line banks fill the north-east in two rows of three, 40 um in from the east edge. A 100 um band
  along the north edge stays free for the logic of the north pads (SPI, synchronizers, reset and test
  mode), so the north row (R0, pins facing south) starts 100 um below the north edge. The middle row
  (MX, pins facing north) lies below a 200 um channel that holds the three accumulators and the
  readout, with the host pads opposite its east end. Each detector's two banks share a column.
- The west side stays free of macros beside the memory rows, 1,650 - (3 x 416.64 + 2 x 40 + 40) =
  280 um wide, and at least 100 um below them, so the ``adc_d0`` and ``adc_d1`` port registers sit at their pads. The line timer and
  the register file sit at its north end.
- The front end fills the south part. Two coefficient macros side by side would need
  2 x 784.48 + 40 = 1,609 um against about 1,330 um east of the west column, so they are stacked:
  macro 1 (R0, pins facing south) just below the middle row and macro 2 (MX, pins facing north)
  above the south band, both at the east side, with filters 1 and 2 between them facing their pins.
  Macro 3 (MX) sits at the west, at least 100 um in from the west edge, with filter 3 above it.
  It cannot stand beside macro 2 (100 + 784 + 40 + 784 = 1,708 um), so it lies one 40 um channel
  higher, and the two never share a row. The PLL sits between filter 3 and the middle row, next to the ``adc_d0`` pads.
- A south band of about 90 um holds the ``adc_d2`` and ``adc_d3`` port registers and their hold
  buffers. Samples travel to distant filters in registered hops of at most about 800 um.
- Port registers sit within 100 um of the core edge at their pads. Channels between macros are at
  least 40 um, and soft blockages keep logic out of the channels in front of SRAM pins. Few signals
  cross a macro row, and those that do use the gaps or Metal5 and above.

Clocking
--------

``adc_clk`` enters in the middle of the west side and feeds 4,057 flops, the nine macro clock
pins, the ADC and host port registers, and ``host_clk``, which is the core clock inverted so the FPGA
samples in the middle of each byte. In test mode the same pad carries the 25 MHz scan clock, and a
clock mux puts the SPI domain on it.

- Insertion delay from the pad to any clock pin is at most 3.5 ns, and the plan is 2.5 ns at the slow
  corner. Skew over every ``core_clk`` sink, macro pins included, is at most 0.6 ns at each corner.
- Both are measured on the routed chip in functional mode at the slow and the fast corner, on
  extracted parasitics with the constraints' 5% late derate. Insertion delay is the latest rising
  arrival at a ``core_clk`` sink (flop or macro clock pin) counted from the bond pin of the
  ``adc_clk`` pad, and skew is the latest less the earliest over the same sinks. The board's driver
  model is left out because the targets start at the pad. Uncertainty and pessimism removal are
  left out because they belong to the path checks, which sign-off makes with them.
- The sign-off command's own ``clock_latency_ns`` and ``clock_skew_ns`` are other quantities. They
  are the mean and the spread of the register clock pins' latencies of one clock in one mode,
  counted from the clock port with macros left out, worst over modes and corners. In scan mode that
  spread takes in the SPI domain behind its clock mux, with its falling-edge lockup latch and MISO
  flop, which lie outside the core domain (run record Clock figures traced).
- The tree runs from the pad on a trunk of upper metal to the core centre, then balanced leaves of
  fanout 8 at most (the IHP Liberty limit).
- SRAM clock pins are balanced with the flops. The 7.3 ns line-memory read leaves about 1.8 ns of
  setup slack at the slow corner, so an SRAM may lead the flop mean by up to 0.2 ns while the skew
  stays under 0.5 ns. The remaining 0.1 ns of the 0.6 ns target is margin for OCV and the fast
  corner.
- The flow reports arrival, skew, worst hold slack and hold-buffer area for each sink group (ADC port
  registers, host port registers, 64x64 macros, 1024x32 macros, core flops) at both corners from the
  routed database.

Port timing
-----------

All budgets are at the pads.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - port
     - budget
     - consequence
   * - ``adc_d*``
     - valid 1.0 to 4.5 ns after ``adc_clk``
     - the port registers' clock arrives about 2.5 ns after the pad edge, so hold needs about 2 ns of
       delay on each of the 32 inputs at the slow corner, placed in the edge bands next to the
       registers. Setup has 10 + 2.5 - 4.5 - 0.3 = 7.7 ns less the pad and wire
   * - ``host_data``, ``host_valid``
     - FPGA setup 3.5 ns and hold 1.0 ns at ``host_clk``, 10 pF
     - ``host_clk`` rises half a period after the launching edge, so data may trail ``host_clk`` at the
       pins by at most 5 - 3.5 = 1.5 ns and may lead it by up to 4 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - 5 ns setup and hold at SCK rising
     - 
   * - ``spi_miso``
     - valid 15 ns after SCK falls, 9.5 pF (tri-state pad)
     - launched on the falling edge, so the SCK pad, the clock mux, the flop and the output pad share
       15 ns, which leaves 10 ns before the next rising edge at 20 MHz
   * - ``line_sync``, ``frame_sync``, ``rst_n``
     - asynchronous
     - two-flop synchronizers, ``set_max_delay`` 10 ns
   * - ``status_lock``, ``status_irq``
     - asynchronous to the FPGA, 10 pF
     - from registers, ``set_max_delay`` 10 ns

Setup is checked at the slow corner (1.08 V, 125 C) with 0.3 ns uncertainty and 5% OCV, hold at slow
and fast with 50 ps.

Resets
------

``rst_n`` asserts asynchronously everywhere. The core is released by ``reset_sync`` on the core clock.
The SCK domain has no clocked release, because SCK runs only inside a frame: its shift logic is held
while ``rst_n`` is low or ``spi_cs_n`` is high, and after a chip reset until the core has seen
``spi_cs_n`` high, and is released by chip-select falling, timed as recovery against ``spi_clk``.
The transfer register and its request toggle are reset by ``rst_n`` alone. ``CONTROL.ACQ_RESET``
resets the acquisition datapath through a second ``reset_sync`` and leaves the register file and SPI
running. In test mode the ``rst_n`` pin drives every reset directly.

Scan and test
-------------

Every flop is a scan flop, in four chains balanced to within one flop, stitched by location after
global placement. Falling-edge flops (the MISO launch) go first in a chain, next to its scan input,
so that every flop is observed and the shift latency equals the flop count. A lockup latch separates
the SPI domain's flops from the core's within a chain. ``scan_en`` and ``test_mode`` get buffer trees.
No chain ends on a synchronizer's first stage. In test mode ``adc_d3[3:0]`` carry the scan inputs and
``host_data[3:0]`` the scan outputs.

Engineering changes
-------------------

Release 1.1 is an ECO on the routed database of release 1.0, which keeps its placement, clock tree
and closure. The database is rebuilt from release 1.0's own commit and must equal the released DEF.
The new RTL is synthesized, and ``flow/eco_cones.py`` takes the fan-in cones of the changed points
from that netlist: the new ``status_lock`` register and the two pad pins whose drivers changed. The
cones stop at registers, pads, macros and RTL-placed cells, which keep their names in the database,
and pass through buffers and inverter pairs. A signal that a cone takes from the database is joined
at its nearest buffered copy with room under the fanout limit of 8, and a clock pin at a leaf of the
tree. The ``spi_miso`` pad is replaced at the same place by the tri-state pad. New cells go into the
free sites nearest the middle of their pins, taking out the fill under them, with every existing
cell left where it is. Only nets whose pins changed lose their wires and are routed again.

Spare cells
~~~~~~~~~~~

The ECO also places spare cells for later metal-only fixes. A cluster goes on each point of a 200 um
grid over the core where at least 150 logic cells lie within the 120 um square around it, which puts
29 clusters over the logic and none in the macro rows or the empty channels. Each cluster holds the
cells below, placed in the free sites nearest its point, and three ``sg13g2_tielo`` cells that tie
every input low, eight inputs to a tie. The register's clock is tied low too, so it stays off the
clock tree, and its reset holds it at 0. Outputs are left open, and the cells are marked dont_touch so
that no repair resizes or removes them.

Scan on the status register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 left its ``status_lock`` register, a plain ``sg13g2_dfrbpq_1``, off the scan chains.
Release 1.3 puts it on a chain in metal and vias alone, on release 1.2's routed database, which is
rebuilt as above and must equal the released DEF. ``flow/scan_eco.tcl`` makes these choices from
the database:

- the free spare ``sg13g2_mux2_1`` nearest the register becomes its scan multiplexer, with the
  functional input on A0, the chain on A1 and ``scan_en`` on S, and its ties are released
- the register goes between two neighbouring rising-edge core flops of a chain that stays within
  one flop of the others, where the two new scan wires are shortest together. The rest of the order
  is kept, so no chain end moves
- the select comes from the nearest net of the ``scan_en`` buffer tree that has the enable's own
  polarity and room for one more load under the fanout limit, and that gains no slew, capacitance
  or fanout violation at the placement estimate

No cell is added, removed or moved. The touched nets lose their wires and are routed again, and
spare gates would supply any delay that hold needs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - cell
     - per cluster
     - chip
   * - ``sg13g2_dfrbpq_1`` (register with reset)
     - 1
     - 29
   * - ``sg13g2_mux2_1``
     - 1
     - 29
   * - ``sg13g2_nand2_1``
     - 2
     - 58
   * - ``sg13g2_nor2_1``
     - 2
     - 58
   * - ``sg13g2_a21oi_1``
     - 1
     - 29
   * - ``sg13g2_inv_1``
     - 2
     - 58
   * - ``sg13g2_buf_1``
     - 1
     - 29
   * - ``sg13g2_tielo``
     - 3
     - 87

The clusters sit at these grid points (die coordinates, um), each cell in the free site nearest its
point:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - y
     - x
     - where
   * - 444
     - 842, 1042, 1242, 1442
     - south band, above the ADC pads
   * - 644, 844
     - 442 to 1842 (8 points), 442 to 1642 (7 points)
     - between the coefficient memories, where the filters sit
   * - 1044, 1244
     - 442
     - west column, beside the memory rows
   * - 1444
     - 442 to 1842 (8 points)
     - the channel between the memory rows: accumulators and readout

The band between the north memory row and the north pads holds almost no logic (under 30 cells in
any 120 um square), so it gets no cluster. The ECO stage's log lists each cluster with its position.
A metal-only fix takes the nearest cluster's cells:
their inputs are cut from the tie net and joined to the nets of the fix, and their outputs to the
loads, by new wires on Metal1 and above. Base layers, cells and fill stay as they are, so such a
change is signed off with ``base_layers`` kept in ``[frozen]``.

Power
-----

A core ring on TopMetal1 and TopMetal2 inside the pad ring is fed by the eight core supply pads.
Its two wires are 10 um wide and 5 um apart, the space that the kit's rule TM2.bR asks beside a
TopMetal2 line wider than 5 um over a run of more than 50 um.
Stripes run on TopMetal1 and TopMetal2, with Metal1 followpins and Metal5 stripes crossing each SRAM's
Metal4 supply pins. Static IR drop is at most 3% per rail (36 mV at the typical 1.2 V) with the
supply pads as the only sources, and DC current density stays within the technology LEF's limits.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - budget
   * - cells
     - 25,965 synthesized at ``TAPS`` = 8 for release 1.1 (25,987 for release 1.0), about 31% of
       them in the three matched filters, and 33,161 placed with scan, clock tree, repair, ties and
       the ECO's 377 spare and tie cells (32,780 in release 1.0). The first estimate was 32,000 synthesized at
       ``TAPS`` = 6 with 40% in the filters. Synthesis gave 23,821 at ``TAPS`` = 6 with 26% in the
       filters, because the 9x8 products and their adder tree map to fewer cells than estimated and the
       design has 4,057 flops where 5,000 were assumed. The locked ``cells`` limit of 64,000 is a
       ceiling of twice the first estimate, because synthesis settings alone move the count by half
   * - standard-cell area
     - 0.60 to 0.72 mm2 with scan, tree and repair
   * - setup, slow corner
     - 10 ns less 0.3 ns uncertainty and 5% OCV
   * - trial placement
     - worst slack at least -0.5 ns with scan, gates, OCV and uncertainty in
   * - hold buffers
     - under 8% of standard-cell area: one delay cell on each of about 490 driven SRAM inputs
       (3 x 73 on the coefficient macros, 6 x 45 on the line banks), about three on each ADC input, and
       the scan shift paths
   * - IR drop
     - 3% per rail

125 MHz grade
-------------

Release 2.0 is a second speed grade: the core and host clocks at 8.0 ns, for 125 MS/s ADCs and
lasers of 25 to 40 MHz. At 125 MS/s a 40 MHz laser gives 3.125 samples a pulse, as a 32 MHz laser
does at 100 MS/s, so the function in core cycles, ``TAPS`` and the 9-cycle PLL loop stay as they
are, and so do the testbench and its cases. Release 1.3 stays the 100 MHz grade.

- **Outline.** Release 1.3's die (2,339.82 um square), core (1,650 um square), pad ring and pad
  order. The grade's flow fixes core and die at these sizes instead of deriving them from a cell
  area and 56%. Utilization is what the grade's netlist gives in that core, reported against a
  routable ceiling of 60%, which the first routed trial set (55.97%, no router DRC, global-route
  overflow only at the line memories' channel mouths). A pad cell may change its drive within its
  footprint, and a script compares the ring with release 1.3's.
- **Pipeline.** Work moves between stages without adding a cycle. The PLL's pairing stage loses
  its subtractions (each history entry keeps an age in samples), and the nearest-event select and
  the wrap's fit move into the next cycle; the loop stays bit-exact. The line memories' read takes
  two cycles, issued in the close cycle, with an idle cycle after each read, which adds one cycle
  of readout latency inside the 12-cycle readout. The dead-time correction compares both counter
  sets with the knees before the closing set is selected.
- **Host port.** A chain of delay cells between the forwarded clock's inverter and its pad moves
  ``host_clk`` about 0.9 ns later against the data, and ``host_clk`` takes the kit's 30 mA pad,
  whose edges into 10 pF (about 2.4 ns at slow) fit the 4.0 ns half period. Setup is tracked at
  both corners, since cell delay shrinks about 2.4 times from slow to fast.
- **Constraints.** The core period is set once in the functional constraints, and every bound and
  SPI cycle count is derived from it. The ``spi_cs_n`` multicycle into the chip-select
  synchronizer counts the core edges that can pass between two SCK edges, 7 at 8.0 ns and 50 ns.
- **Targets.** Those of the 100 MHz grade: insertion delay 3.5 ns, skew 0.6 ns with macro pins,
  hold buffers under 8%, IR drop 3% per rail, current density within the technology LEF, setup at
  slow with 5% OCV and 0.3 ns uncertainty, hold at both corners with 50 ps. Placed timing within
  5% of the period (-0.40 ns) before the RTL freeze.

Memory BIST
-----------

Release 2.2 of the 125 MHz grade tests the nine macros through their own BIST ports at the core
clock, started and read over SPI (Stanwood-PCD interface, section Memory test). Nothing else in the
function changes, and the die, pad ring, package and limits are release 2.0's. The 100 MHz grade
stays at release 1.3, without it.

- **Unit.** ``mbist`` (``u_mbist`` in ``stanwood_core``) on the core clock and the core reset: a
  controller with the SPI registers at 0x50 to 0x55, one March C- sequencer for each macro shape,
  a compare pipeline for each shape, nine comparators and the first-fail record. Its sequencers,
  pipelines and results run on a clock gate that is open only during a test. About 1,350 cells
  and 177 flops at synthesis.
- **Ports.** ``A_BIST_CLK`` shares ``A_CLK``'s net, so both clock pins take one leaf of the tree.
  ``A_BIST_EN``, ``MEN``, ``WEN``, ``REN``, ``ADDR`` and the two background nets of each shape come
  straight from flops. ``A_BIST_EN`` is low in test mode. A test write drives ``A_BIST_REN`` low,
  so ``A_DOUT`` holds the last read. ``A_BIST_BM`` is tied high, as ``A_BM`` is.
- **Compare.** Read data is compared one register after the word registers that already take
  ``A_DOUT``: two cycles after the read for the line memories, one for the coefficient memories. No
  new path leaves ``A_DOUT``, and the functional two-cycle constraint holds because a line memory is
  never read at two edges in a row (an assertion). During a test the word registers take every
  test read.
- **Select.** The functional ports are held idle from the start to the end of a test. The select
  rises one edge after the start and falls two edges after the last access, so both ports are idle
  at the edges on each side of a change.
- **Time.** 22 x 1,024 + 5 = 22,533 cycles, 180.3 us at 125 MHz.
- **Layout.** The tree is built without the ``A_BIST_CLK`` pins, which join their ``A_CLK`` nets
  afterwards. Registers that take a macro's output are kept on the macro's pin side. Hold repair
  of the test inputs goes on the few shared nets, and is reported per group in the clock tables.
- **Power.** All nine macros are accessed in every cycle of a test, about 53 mW typical from the
  Liberty's access energies against the workload's 33.7 mW. Power, drop and current density are
  shown at the test's own activity.
- **Stuck-at patterns.** Made again on the new chip at a bar of 95% test coverage. The test's
  flops are on the four chains, which the stitch balances.

Derivative: Stanwood-PCD 2K (release 3.0)
-----------------------------------------

Stanwood-PCD 2K takes lines of up to 2,048 pixels for large-field scanning. Everything else is
release 2.2's: the 125 MHz grade (8.0 ns), the function in core cycles, the memory test, the
package, the pad order, the board's budgets and the names of clocks, modes and ports. The line
memories change shape, so the die, the floorplan, the clock tree and hold closure are new. One RTL
serves both chips.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - name
   * - level
     - ``stanwood2k``, a flat chip with release 2.2's top and core
   * - configuration
     - the define ``STANWOOD_2K``, which ``design2k.json`` sets for the RTL and the testbench.
       ``stanwood_pkg`` alone tests it and turns it into the package parameter ``LINE_2K``, and
       the other units use that parameter with generate blocks. ``design125.json`` sets nothing
       and builds the standard chip
   * - sign-off
     - ``signoff/stanwood2k.toml`` with its locked limits in ``signoff/stanwood2k.limits.toml``
   * - testbench cases
     - ``tests/cases2k``, written by the model's case generator beside the unchanged
       ``tests/cases``

In the standard configuration the RTL must equal release 2.2's, which the equivalence checker
proves, and release 2.2's testbench, taken from its commit, must pass on it. Release 2.2's chip
stays buildable from its commit and is checked by its DEF's MD5.

Memories
~~~~~~~~

Nine macros of two shapes, both 784.48 um wide.

.. list-table::
   :header-rows: 1
   :widths: 18 32 8 20 22

   * - use
     - macro
     - count
     - size (um)
     - read access, slow
   * - coefficients, unchanged
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 3
     - 784.48 x 64.36
     - 5.2 ns
   * - line banks, 2,048 pixels x 32 bits
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 6
     - 784.48 x 336.46
     - 7.3 ns

The macros take 6 x 0.2639 + 3 x 0.0505 = 1.735 mm2, against 0.993 mm2 in release 2.2. The slow
Liberty puts the 1024x64's read within 30 ps of the 1024x32's, so line reads stay two-cycle.

Line word and half writes
~~~~~~~~~~~~~~~~~~~~~~~~~

- A line word holds two pixels: pixel 2k in bits 31:0 and pixel 2k + 1 in bits 63:32, each
  ``{multi[11:0], photons[19:0]}``. The pixel index is 11 bits, and the word address is the index
  without bit 0, which selects the half.
- Every line write uses ``A_BM`` to write its own half. Repeat 0 writes its pixel's half. A later
  repeat reads the word, adds to its half and writes that half alone. A pixel's update therefore
  never writes its neighbour's half from read data that the neighbour's own update may have made
  stale. Pixel 2k + 1 closes at least 16 cycles after pixel 2k, whose update ends about 4 cycles
  after its close, so one update is in flight per detector as before.
- The readout reads one word per pixel and takes its half, so it keeps its 12 cycles a pixel.
  Detector 3's readout word passes one more register, so that accumulator 3 can sit on its own
  macro row's pin side.
- ``A_BM`` is now a functional input that needs hold repair like ``A_DIN``. Each line macro's
  ``A_BM`` and ``A_BIST_BM`` are driven from one pair of half-select nets, and the choice between
  function and memory test is made in the core ahead of the hold cells. The memory test then uses
  the nets and delay cells that the function uses. The functional leg of that choice and the
  macro's own ``A_BM`` input stage lie in the memories' shadow, as ``A_DIN``'s do.
- The coefficient macros' ``A_BM`` and ``A_BIST_BM`` stay tied high, because coefficient writes
  are whole words.

Function at the pins
~~~~~~~~~~~~~~~~~~~~

- ``PIXELS`` holds bits 11:0. A value of 0 or over 2048 becomes 2048, and the reset value is 2048.
- A record is ``12 + 12 * PIXELS`` bytes, up to 24,588. A line of 2,048 pixels at dwell 16 fills in
  32,768 cycles and is sent in 24,588, so the readout keeps up at every dwell.
- ``ID`` reads 0x534B, so a host can tell the chips apart.
- The counters of the line timer and the readout grow by one bit for the 11-bit pixel index.

Memory test
~~~~~~~~~~~

March C- runs with both backgrounds over 64-bit words on both shapes, as in release 2.2. The line
shape adds a masked-write check (element 6), because the function now relies on ``A_BM``. A mask bit
that writes when it should not shows only when the masked half holds the opposite of the data
written, so the check runs between the backgrounds on the all-zero array, ascending, with four steps
a word: lower half to 1, upper half to 1, upper half to 0, lower half to 0, each write followed by a
read of the whole word. Each half is thus written once while the other holds the opposite value, and
a mask bit stuck at either value is found. The data bus carries all ones or all zeros on all 64 bits
and the mask alone picks the half.

- Time: 11 x 1,024 + 8 x 1,024 + 11 x 1,024 = 30,720 cycles of sequence, and with the start and
  the compare pipeline 30,725 cycles, 245.8 us at 125 MHz (release 2.2: 22,533 cycles, 180.3 us).
- The fail record gains the step of element 6 and the failing halves in ``MBIST_FAIL_INFO`` 11:8,
  and injection reaches element 6 at step 0. Registers, keys, start and refusal rules and the
  abort are as in release 2.2.
- The memory fault bench adds the 1024x64 shape, a mask bit stuck at write in each half
  (``A_BM[8]`` and ``A_BM[40]``) and, on the routed netlist, a stuck mask net ahead of the macro.

Size
~~~~

- Cells: about 28,500 synthesized, about 600 more than release 2.2's 27,921, from the 11-bit pixel
  index, the half selects and the wider line compare.
- Standard cells after layout: 0.61 to 0.62 mm2. From release 2.2's 0.571 mm2 we add the line word
  registers, which double to 64 bits (192 more scan flops of 63.5 um2, 0.012 mm2), hold repair on
  846 driven line-macro inputs instead of 270 (6 x (64 + 64 + 13) against 6 x (32 + 13), about
  0.018 mm2 more), and the new logic, about 0.01 mm2.
- Core: at 56% utilization, counting cells and macros over the core area with fill excluded, the
  core side is sqrt((0.62 + 1.735) / 0.56) = 2.05 mm.
- Die: with release 2.2's 345 um from core edge to die edge, the die is 2.74 to 2.75 mm square,
  7.5 to 7.56 mm2. The limits' outline ceiling of 7.7 mm2 would allow 0.70 mm2 of standard cells
  at 56%, and does not replace the utilization check.
- The core is set from the first routed trial's measured cell area and held at 56 +- 0.5% by the
  project's own check.

The die and the floorplan are derived from the first routed trial and are described in the run
record Release 3.0.

Clocking
~~~~~~~~

- One ``adc_clk`` pad on the west feeds a core of about 2.05 mm across. We plan 2.5 ns of
  insertion delay at slow (limit 3.5 ns) and at most 0.6 ns of skew, macro pins included, with each
  macro's ``A_CLK`` and ``A_BIST_CLK`` joined on one leaf as in release 2.2.
- The 1024x64's internal clock delay differs from the 1024x32's, so the SRAM clock delay cells are
  chosen again from the Liberty.
- A longer tree makes the ADC input hold repair larger, because data is valid 1.0 ns after the
  pad's edge. It also changes the forwarded ``host_clk`` delay chain, which is derived again at
  both corners.

Power
~~~~~

- On the workload the macros take about 1 mW, so the total stays near release 2.2's 34 mW.
- A memory test accesses all nine macros every cycle. The typical Liberty gives the 1024x64 1.88
  times the 1024x32's write energy and 1.90 times its read energy. Release 2.2 measured 64.1 mW in a
  test, 28.8 mW of it in the macros, almost all in the line macros. Scaling the macros' part by 1.9
  gives 35.3 + 54.7 = about 90 mW, an estimate.
- The grid is derived again for the larger core, and IR drop and current density are shown at both
  activities.

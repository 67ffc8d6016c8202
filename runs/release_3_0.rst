Release 3.0: Stanwood-PCD 2K
============================

Stanwood-PCD 2K takes lines of up to 2048 pixels on six 1024x64 line memories, two pixels a word,
and keeps everything else of release 2.2: the 125 MHz grade's clocks, function in core cycles,
memory test, package, pad order and board budgets (Stanwood-PCD interface, paragraphs on
Stanwood-PCD 2K). One RTL serves both chips. ``design2k.json`` sets ``STANWOOD_2K``, which the
package turns into ``LINE_2K``; ``design125.json`` builds the standard chip, which is proved equal
to release 2.2's RTL. The 2K has a die of its own, sized here from its first routed trial.

First trial and the size of the die
-----------------------------------

The first routed trial took the datapath RTL (``c5868f7``) through the whole flow in a core of
2,050 um, the plan's estimate (plan, section Derivative: Stanwood-PCD 2K). It routed with no
router violation. Its standard cells, tree, repair and scan included and fill left out, measured
608,846 um2, which with the macros' 1,735,144 um2 gave 55.81% in that core. The core for 56% is

::

    sqrt((608,846 + 1,735,144) um2 / 0.56) = 2,045.9 um

and we set ``CORE_SIZE`` to 2,045.9 um. On the site grid and the rows this is 2,045.76 x 2,044.98
um. With the 342 um from core edge to die edge of the pad ring (132 um offset, 180 um pads, 30 um
for the core ring), the die is 2,732.94 um square, 7.469 mm2, under the limits' ceiling of 7.7 mm2
and 0.36 mm2 below the plan's 7.5 to 7.56 mm2, because the trial's cells came out at the plan's
low estimate (0.61 mm2). The memory test's element 6 came later and added about 8,000 um2; the
core was not moved for it, and the routed chip sits at the figure given below, inside 56 +- 0.5%.

The trial also showed that the line memories' read multicycle no longer matched the macros, which
now sit one generate level deeper (``u_memory.gen_macro.u_macro``): ``A_DOUT`` to the word
registers was timed in one cycle and missed by 0.59 ns. The constraint names the macro through
``u_memory*``.

Floorplan
---------

The data flow sets the floorplan. Samples enter on the west and south sides, the filters and
classifiers turn them into one class a pulse per detector, and each accumulator reads, adds and
writes its two banks in one cycle at 8.0 ns, so an accumulator must sit on its banks' pin side.
The readout takes one word a pixel from the bank that is not being filled and sends it out on the
east side. The 784 um line macros fit two to a row in the core (1,609 um with the channel), so a
detector's two banks share a row and each row feeds one accumulator.

- The line memories fill the north-east in three rows of two, one detector a row, 40 um from the
  east edge and below a 100 um north band for the north pads' logic. Detector 1's row faces south
  and detector 2's north, across a 200 um channel that holds both accumulators and the readout,
  opposite the host pads (pads 44 to 53, about 1,180 to 2,300 um up the east side).
- Detector 3's row lies back to back with detector 2's, 40 um below it, and faces south onto a
  200 um band of its own, which holds accumulator 3 (DR-27). Its selected readout word reaches the
  readout through one registered hop.
- The front end lies below. Coefficient macros 2 and 3 sit side by side on the 90 um south band,
  pins up, at the east. Macro 1 lies above macro 2, pins down, with filters 1 and 2 between them;
  filter 3 stands above macro 3. The west column, 397 um wide beside the macros, takes the
  ``adc_d0`` and ``adc_d1`` port registers, the PLL, the line timer and the register file.
- Channels between macros carry soft blockages, and the 15 um in front of every macro's pins is
  held to half density, as in release 2.2.

.. image:: release_3_0_floorplan.png
   :width: 420

The floorplan check (``make check-floorplan``, in CI on the placed chip) holds the arrangement: the
rows by detector with bank 0 to the west, orientations, channels and bands, the coefficient
macros' rows, and every cell on a line memory's data and mask pins, with the logic behind their
buffers, on that macro's pin side with no macro row between (DR-27).

Closure runs
------------

Every run is the full flow at 8 threads, from the netlist to GDS in about 5 minutes, judged on the
routed reports and on the sign-off's timing and electrical groups (``--only slack,electrical``,
own ``--out``) before any whole run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 1
     - the datapath RTL, the 2K floorplan, core 2,050 um
     - routed, no router violation, 608,846 um2 of cells (55.81%). ``A_DOUT`` to the word registers
       timed in one cycle (-0.59 ns at the router), because the read multicycle named the macro by
       its old place in the hierarchy
   * - 2
     - core 2,045.9 um, the multicycle naming the macro through ``u_memory*``
     - sign-off's slack passed (42 of 42). ``electrical`` failed: six pins at 2.889 ns of slew
       (limit 2.507) on the net of a ``nand4_1`` that the router took round the west end of
       coefficient macro 1, and an ``inv_1`` at 319.7 fF (limit 300)
   * - 3
     - slew and load repaired again on the global routes, with a 20% margin
     - five pins at 2.567 ns, on the net of another ``nand4_1`` whose loads lay on the far side of
       coefficient macro 1: the detailed router detoured further than the global route
   * - 4
     - a last stage on the routed chip (``4_2_eco``) that extracts the routes and buffers each net
       over the load limit or 2.3 ns of slew, then routes the touched nets again
     - the router's extraction reached its timer only through a SPEF (written and read back), and
       at nominal capacitance the stage saw no net over the limits
   * - 5
     - the stage reads one SPEF a corner with the capacitance spread as sign-off spreads it (12%
       up at slow, 12% down at fast)
     - two nets buffered. ``slack`` and ``electrical`` passed; setup +0.086 ns on the reset's
       recovery path
   * - 6
     - the memory test's element 6 (RTL ``0a4d144``); a third delay cell in the forwarded clock
     - ``slack`` failed at -0.235 ns: the register file's read path from the SPI transfer
       register, a ``max_delay`` of 8 ns through a ``nand2_1`` on 220 fF, met the router's
       nominal estimate (+0.37 ns) and missed at sign-off's slow corner
   * - 7
     - the stage also repairs setup on the spread extraction, in functional mode as sign-off times
       it (test inputs low, no shift paths), by sizing and buffering without moving cells, then
       legalizes the changed cells and routes their nets
     - one driver sized up and two nets buffered; +0.16 ns at the router on the spread extraction
   * - 8
     - the stage joins each line macro's ``A_BIST_BM`` pin to its ``A_BM`` net, behind the pin's
       delay cells (hold repair had put 40 of the 384 on nets of their own, DR-26), and stops if a
       pair is left apart
     - the release candidate. Sign-off's logic, layout and timing groups passed: setup +0.396 ns,
       hold +0.076 ns, electrical, antenna, grid, ir and power

Run 8's routed chip is the release candidate (``release_3_0_layout.png``, written by ``make
picture``). The whole sign-off ran on it at commit ``ebb43b6`` (``make signoff
SIGNOFF_FLAGS=--record``, 8 threads) and wrote the 2K's rows of ``runs/signoff.csv``: 29 groups
passed, DRC and LVS among them, and ``mutants`` failed (below).

.. list-table:: Routed chip, run 8
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Stanwood-PCD 2K
     - release 2.2
   * - die, core
     - 2,732.94 um, 2,045.76 x 2,044.98 um
     - 2,339.82 um, 1,650 um
   * - standard cells synthesized / placed
     - 29,260 / 39,358
     - 27,921 / 35,692
   * - standard-cell area, utilization
     - 616,816 um2, 56.22% (target 56 +- 0.5%)
     - 572,287 um2, 57.41% (ceiling 60%)
   * - setup, functional, slow / fast; scan, slow
     - +0.516 / +0.396 ns; +0.988 ns
     - +0.514 ns; +0.303 ns
   * - hold, fast corner (both modes) / slow
     - +0.076 ns / +0.282 ns
     - +0.083 ns / +0.283 ns
   * - insertion delay, slow / fast
     - 2.154 ns / 0.945 ns
     - 1.975 ns / 0.821 ns
   * - skew over every ``core_clk`` sink with both macro pins, slow / fast
     - 0.272 ns / 0.145 ns
     - 0.297 ns / 0.139 ns
   * - largest difference between a macro's two clock pins
     - 0.2 ps / 0.2 ps
     - 0.2 ps / 0.2 ps
   * - hold buffers of standard-cell area
     - 1.34% (8,288 um2)
     - 2.02% (11,538 um2)
   * - static IR drop, workload, VDD / VSS
     - 0.113% / 0.119%
     - 0.106% worst rail
   * - DC current density, workload, of the LEF limit
     - 0.156 (VDD, Metal1)
     - 0.113
   * - power, workload at 125 MHz
     - 35.19 mW (macros 1.44 mW, pads 20.22 mW)
     - 33.87 mW

Worst paths
-----------

From ``make worst-paths`` on the hand-off SPEF, one mode's constraints and one corner at a time, as
the sign-off times them, and from the sign-off's own timing:

::

    func setup, slow   +0.515  u_line_timer.close_set[0] -> accumulator 1's dead-time excess[0] (38 levels)
                       +0.518  filter 2's window[5][0] -> product[3][15] (multiplier, 26 levels)
                       +0.523  u_readout.host_data[1] -> host_data[1] pad (c2p->pad 4.53 ns)
    func setup, fast   +0.396  the host port at the forwarded clock (sign-off, fast corner)
    func hold, fast    +0.076  u_regfile.irq_enable[3] -> u_line_timer.repeat_index[1]/SCD (shift path)
    scan setup, slow   +0.988  adc_clk -> host_clk (forwarded clock in test mode)
    scan hold, fast    +0.076  as functional hold

The dead-time correction of accumulator 1 and the multipliers are now as long as the host port's
outputs. The register file's read path from the SPI transfer register, a ``max_delay`` of one core
period, is the path that the ECO stage repaired (run 7). The reset's recovery paths, which span the
2.73 mm die through buffer chains, stand at +1.5 ns or more in run 8.

Clock groups
------------

The tree is built as in release 2.2 (Clock tree and hold closure): a trunk of three ``buf_16`` from
the ``adc_clk`` pad to the middle of the core, 12 um below the middle row of line memories, a
balanced tree below it with fanout 8, both clock pins of every macro on one leaf, and one
``sg13g2_buf_2`` ahead of every macro. The 1024x64's clock pin has the 1024x32's capacitance and its
read is 26 ps slower at slow, so the same delay cell was kept: the builder left all nine macros 0.17
to 0.26 ns ahead of the flop mean, over the 0.15 ns allowed, and with the cell they lead by 0.032 ns
(line) and 0.046 ns (coefficients) at slow. From the committed tables (``runs/clock_groups_*.txt``):

::

    slow     sinks   min     max    mean    skew   setup   hold   hold um2
    adc_port    32  1.942   2.154  2.017   0.212   1.725  0.426    1579
    host_port    9  1.991   2.063  2.033   0.072   0.673  0.564       0
    64x64        6  1.940   1.961  1.951   0.021   2.161  0.378    1774
    1024x64     12  1.882   2.044  1.965   0.161   1.308  0.450    4035
    core_flops 4449 1.916   2.154  1.997   0.238   0.515  0.282     192
    fast
    adc_port    32  0.837   0.917  0.862   0.080   2.607  0.156    1579
    host_port    9  0.842   0.864  0.860   0.022   5.214  0.198       0
    64x64        6  0.822   0.831  0.826   0.009   5.713  0.148    1774
    1024x64     12  0.800   0.904  0.835   0.105   5.405  0.141    4035
    core_flops 4449 0.824   0.945  0.862   0.121   2.696  0.076     192

The 1024x64 group's hold cells include those on the ``A_BM`` half-select nets and the BIST inputs,
each net repaired once for both pins it feeds. The ADC inputs' hold, with data valid 1.0 ns after
the pad's edge and a tree 0.18 ns longer than release 2.2's at slow, is met by delay cells in the
port bands (1,579 um2, +0.156 ns at fast). The forwarded ``host_clk`` now passes three delay cells
(``dlygate4sd3``, ``dlygate4sd1``, ``dlygate4sd1``) ahead of its pad, one more than release 2.2,
because the longer tree moved the data later: with two cells the host port's setup was +0.32 ns at
slow and +0.30 ns at fast, with three it is +0.52 and +0.38 ns, and its hold +0.77 and +1.75 ns
(Integration notes, section Port margins).

Verification
------------

- Equivalence: the routed netlist equals the 2K's RTL (``make equiv-final``), and the standard
  configuration's RTL equals release 2.2's in both directions (``make equiv-2-2``). Release 2.2's
  testbench, taken from its commit, passes all twelve runs on the current RTL in the standard
  configuration (``make check-bench-2-2``), as release 2.1's passes its eleven.
- Testbench of the 2K, twelve runs (interface, Stanwood-PCD 2K paragraphs): a full 2048-pixel record
  and one at ``PIXELS`` = 0x0FFF compared with the model byte for byte, ``PIXELS`` at 0, 2048, over
  2048 and odd, repeats that add to both halves of line words, an early ``line_sync`` with an
  overrun, ``ACQ_RESET`` in about pixel 1200 of a running line, the masked-write check with
  injections read back (macro, address, element 6, step, halves), and the workload's figures
  (``bench_missed_pulses`` 0, ``bench_dwell_cycles`` 16). The standard configuration's runs and
  checks are those of release 2.2: against ``c8a12a0`` only the ID literal and the 1024-pixel limit
  became package constants, with the standard chip's values.
- Coverage of the 2K's bench: lines 100% (1,080), branches 429 of 430. The branch left is the
  memory test's record of a second fail, which a good macro never gives (the memory fault bench
  takes it).
- Mutants of the 2K's bench, on the testbench of ``f701caf``: 15 of 20 in control logic (bar 14)
  and 25 of 30 over all modules, one short of the bar of 26. The survivors:

  - 8: ``multiply_tag`` of a filter without reset. It is loaded in the cycle of every coefficient
    fetch, before any result uses it.
  - 17: ``~hold`` stuck at 1 in a line bank's functional enable. While ``hold`` is high the macro
    takes its test port, and the start rules leave the functional port idle.
  - 19: the first stage of the core's reset synchronizer stuck at 1, so that the core leaves reset
    one edge early. No output follows the release within a cycle, and no run had tested the SPI's
    arming at the release.
  - 24: the state compare behind ``ABORTED``, which differs only for an abort in the cycle after a
    start. Commands come through SPI at least 24 clock edges apart (release 2.2's mutant 22).
  - 25: ``close_pixel`` of the line timer without reset. It reaches only the address of a bank
    that is not accessed until it has been loaded.

- Mutant 19 got a better test (``ce5099a``). The interface specification says that the SPI logic
  stays idle until ``spi_cs_n`` has been seen high after the core's release, two ``adc_clk`` edges
  after ``rst_n`` rises. The 2K's ``reset_chip`` run now releases ``rst_n`` 3 ns after an edge and
  opens a ``KP`` write 2 ns after the second edge, so ``spi_cs_n`` is low at every core edge after
  the release. The write must be ignored and a later one must take. A core released an edge early
  sees ``spi_cs_n`` high, arms the SPI and takes the frame, which the run reports as a failure. The
  case was added to the 2K's configuration alone, because the standard configuration's checks are
  held as in release 2.2. The sign-off's mutant group on ``ce5099a`` (``--only mutants``) caught 19
  in ``reset_chip`` and gave 26 of 30 over all modules (bar 26) and 15 of 20 in control logic. The
  other four survivors stand as above, and the gate-level group passed 24 of 24 on the same
  testbench.

- The twelve runs took 56 to 58 s in the bench group on a loaded machine, against the sign-off's
  guide of 40 s and 50 s for the standard chip's on the same machine. The release run on
  ``f701caf`` noted 44 s; the one on ``12c34ef`` gave no note, which the sign-off prints over 40 s,
  and the simulator's own wall times in its runs add to 22.6 s. In clock cycles the 2K's runs
  are 3.3% longer (2.82 against 2.73 million); each cycle of the 2K simulates about 30% slower.
- Memory fault bench: 45 of 45 cases of the 2K as the model predicts, in RTL (CI) and on the routed
  netlist (``make check-memory-faults-final``), among them ``A_BM[8]`` and ``A_BM[40]`` stuck at
  write (found in element 6, steps 2 and 0) and the four cases that hold a half-select net after its
  delay cells. The standard chip's 34 cases pass unchanged.
- Tester patterns of the memory test: the full test (32,563 vectors) and the injected fail
  (16,099) pass through the pins of the RTL and the routed netlist, and their STIL reads back.
- Stuck-at test on the routed netlist: 95.01% test coverage (96.32% collapsed), fault coverage
  91.73%, 1,750 patterns, 79.95 ms at 25 MHz; all 1,750 patterns pass on the routed netlist (1.998
  million vectors, 840 s). The run record Release 3.0, stuck-at test gives the units, the
  memories' shadow (now 4.60% of the faults, 1,232 of them on the line memories' mask pins) and
  the injected faults (120 of 120 as the ATPG predicts).

Power at both activities
------------------------

The sign-off's power and drop checks ran on the workload (the bench's workload run) and, in a
configuration of their own, on a full memory test (``signoff/stanwood2k_mbist.toml``, the
``mbist`` run's test, ``make check-mbist-power``), with the supply pads as the only sources:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - activity
     - power
     - static IR drop, worse rail
     - DC current density, of the LEF limit
   * - workload
     - 35.19 mW (macros 1.44, pads 20.22)
     - 0.119% (VSS)
     - 0.156 (VDD, Metal1)
   * - memory test
     - 97.52 mW (macros 59.43, pads 19.82)
     - 0.506%
     - 0.210 (VSS, Metal1)

The memory test takes 97.5 mW against the plan's estimate of about 90 mW (DR-29): the macros draw
59.4 mW, 2.06 times release 2.2's 28.8 mW where the plan scaled by 1.9. The grid is release 2.2's
pattern (TopMetal1 and TopMetal2 stripes of 6 um at 75.6 um, Metal5 across the macros' supply
pins) over the larger core, and it keeps the drop under a fifth of the 3% limit in a test. No
stagger of the macros' accesses is needed.

Not checked
-----------

- Four mutants over all modules survive (8, 17, 24 and 25), at the bar of 26 of 30 with no margin.
- The bench's twelve runs keep to the sign-off's 40 s guide only on an idle machine (above), as
  the standard chip's do not.
- The package was not checked: bond-wire lengths and angles, the die-attach pad and the cavity for
  the 2.73 mm die (Integration notes, section Die size and bond plan).
- The memories' functional input legs (the function side of each half-select choice, ``A_DIN`` and
  the macros' own input stages) stay in the memories' shadow, seen by neither the stuck-at patterns
  nor the memory test.
- No transition-fault patterns, no simultaneous-switching analysis of the pads, and all pattern
  simulations are without delays, as in release 2.2. The stuck-at coverage clears its bar by 17
  faults, after the memories' shadow grew from 8,477 to 12,078 faults (run record Release 3.0,
  stuck-at test).
- When the ECO stage joins an ``A_BIST_BM`` pin to its ``A_BM`` net, the antenna diode that stood
  beside the pin stays on the old net, and the buffer that drove it stays as well: 44 buffers now
  drive only such diodes. Each joined pin's net keeps the diode beside its ``A_BM`` pin, and the
  sign-off's antenna check passed, but the kit's stricter antenna deck, which sees the macros' pins,
  was not run on this chip.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean clone of ``12c34ef`` with an
empty ``build/`` (excerpt in ``release_3_0_signoff.txt``) in 48 minutes. It rebuilt the routed DEF
byte for byte (MD5 ``c07a5147be41211fbd976d1bbfbf5ee2``, as the working build's and the earlier
release run's) and ended::

    SIGNOFF PASS stanwood2k: 31 passed; not applicable: frozen, levels, faults

Every group passed, ``lock`` (3 of 3), ``record`` (22 of 22 figures within their bands), ``drc``,
``lvs``, ``gatesim`` (24 of 24), ``mutants`` (26 of 30 over all modules with survivors 8, 17, 24
and 25; 15 of 20 in control logic), ``equiv`` and ``goals`` among them. ``signoff/pending`` no
longer exists, so nothing was open. The DRC group did not run the kit's extra rules, which it
leaves out of a release of over 10,000 cells. The project's own checks that follow passed, 22 of
22: the targets (11 met), the equivalence with release 2.2's RTL, release 2.2's and 2.1's
testbenches (12 of 12 and 11 of 11), the stuck-at coverage bar (95.007%) and every pattern on the
routed netlist (1,750), the memory fault bench (45 of 45) and the memory test's patterns on the
routed netlist, the memory test's power (97.52 mW, 0.506% drop), the clock tables, pad list, pad
order and port margins among them. Stanwood-PCD 2K is signed off at ``12c34ef``.

After it, on a new checkout with an empty ``build/``, ``make release-2.2``, ``make release-2.1``
and ``make release-1.3`` rebuilt their routed DEFs with the released MD5s (``77634326...``,
``3dbeef3a...`` and ``cfaaef40...``). CI (``.ci/run`` with an empty ``HOME`` at four threads)
passed 17 of 17 steps on a clean clone of ``12c34ef`` in 15 minutes, the mutant group taking 10 of
them; its sign-off groups end SIGNOFF PARTIAL, as any run of some groups does, and the lock has
nothing to compare on a CI machine.

The earlier release run, on a clean clone of ``f701caf``, rebuilt the same DEF and ended
``SIGNOFF FAIL stanwood2k (not signed off): 30 passed; failed: mutants``, with 22 of 22 own checks
passing: the mutant bar over all modules was missed by one (25 of 30, bar 26), which the testbench
change of ``ce5099a`` above mended. CI then passed 17 of 17 steps on ``f701caf`` in 34 minutes.

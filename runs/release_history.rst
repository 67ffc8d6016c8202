Release history
===============

Stanwood-PCD was released in two speed grades of one flat chip, which share the die, the pad ring,
the pad order and the QFN-72 package. The 100 MHz grade samples a 100 MS/s ADC at a 10 ns core
period, and its last release is 1.3. The 125 MHz grade samples a 125 MS/s ADC at 8.0 ns, and its
last release is 2.2. Stanwood-PCD 2K, for lines of up to 2,048 pixels in a die of its own, was
released as 3.0, repaired in 3.0.1 and 3.0.2, and laid out again with its core ring's TopMetal2
space in 3.0.3.

Each release was judged by a release run of ``make signoff`` on a clean clone of its commit with an
empty ``build/``, and every one but release 1.1 gave SIGNOFF PASS with the release bars. Each has a
run record of its own with the figures and the runs that decided them.

.. list-table:: Releases
   :header-rows: 1
   :widths: 9 10 37 22 12 10

   * - release
     - commit
     - what changed
     - verdict
     - routed DEF MD5
     - run record
   * - 3.0.3
     - ``df27ed1``
     - the 2K with the core ring's two wires 5 um apart, for the kit's rule TM2.bR on TopMetal2, laid
       out anew from the floorplan, with a clock net's driver resized by the routed chip's ECO
     - SIGNOFF PASS with the release bars, own checks 22 of 22, test coverage 95.31%
     - ``e92ccb8165ac7e628bdc22d12d45711f``
     - Release 3.0.3
   * - 3.0.2
     - ``42568a5``
     - the 2K with two more repairs of the line timer (held counts for a close that waits for the
       write spacing, a ``line_sync`` one edge ahead of ``frame_sync`` taken only with the frame),
       laid out anew in release 3.0.1's core
     - SIGNOFF PASS with the release bars, own checks 21 of 21, test coverage 95.35%
     - ``847ebbd3b4484f8ae5711ac9b37e7a1f``
     - Release 3.0.2
   * - 3.0.1
     - ``c25b531``
     - the 2K with the line timer's repairs (pixel closes that follow the strobes, the counter sets
       after a cut line, a ``line_sync`` sampled one edge before ``frame_sync``) and the hand-off SDC
       without the pre-tree estimate, laid out anew in a core of 2,056.9 um
     - SIGNOFF PASS with the release bars, own checks 21 of 21, test coverage 95.25%
     - ``bef69459044dd1574d6475faa5efa9a2``
     - Release 3.0.1
   * - 3.0
     - ``12c34ef``
     - Stanwood-PCD 2K: lines of up to 2,048 pixels on six 1024x64 line memories, in a die of its own
     - SIGNOFF PASS with the release bars, own checks 22 of 22, test coverage 95.01%
     - ``c07a5147be41211fbd976d1bbfbf5ee2``
     - Release 3.0
   * - 2.2
     - ``c8a12a0``
     - the memory test in the 125 MHz grade: ``mbist`` through the nine macros' BIST ports,
       started and read over SPI. A new implementation at 8.0 ns in 2.0's die and pad ring from
       the RTL frozen at ``81ddff7``, with the stuck-at patterns made again
     - SIGNOFF PASS with the release bars, own checks 20 of 20, test coverage 96.28%
     - ``7763432681aa5f55afd102204c93f599``
     - Release 2.2
   * - 2.1
     - ``ac8bbbc``
     - stuck-at patterns for both grades from the project's own ATPG, as STIL and as the project's
       own pattern file. No design change, 2.0's and 1.3's routed DEFs kept
     - SIGNOFF PASS with the release bars, own checks 15 of 15, test coverage 96.32% (125 MHz)
       and 96.51% (1.3)
     - ``3dbeef3a159053edf2a1f30b77ea09d3``
     - Release 2.1
   * - 2.0
     - ``1d5c6a4``
     - the 125 MHz grade: a new implementation at 8.0 ns in 1.3's die and pad ring, from the RTL
       frozen at ``c5943a7``
     - SIGNOFF PASS with the release bars, own checks 12 of 12
     - ``3dbeef3a159053edf2a1f30b77ea09d3``
     - Release 2.0
   * - 1.3
     - ``6c224c8``
     - the ``status_lock`` register on scan chain 3 through a spare multiplexer, by a metal-only
       ECO on 1.2's routed database. The 100 MHz grade
     - SIGNOFF PASS with the release bars, own checks 9 of 9
     - ``cfaaef40a7c8f1a8188e2ef7ee6c00d6``
     - Release 1.3
   * - 1.2
     - ``a3f2060``
     - 1.1's routed chip with MISO specified at 9.5 pF, the bench's power-on reset mended and the
       power-up runs in CI
     - SIGNOFF PASS with the release bars, own checks 9 of 9
     - ``31157b9abbcce55163214461ecf4d238``
     - Release 1.2
   * - 1.1 at 9.5 pF
     - ``b7ccb9b``
     - 1.1's routed chip under the specified MISO load of 9.5 pF, with no layout change
     - SIGNOFF PASS with the release bars, own checks 8 of 8
     - ``31157b9abbcce55163214461ecf4d238``
     - Release 1.2
   * - 1.1
     - ``8c84706``
     - a registered ``status_lock``, a tri-state ``spi_miso`` and 290 spare cells, by ECO on 1.0's
       routed database
     - not signed off: SIGNOFF OPEN on the MISO pad's load at 10 pF, own checks 9 of 9
     - ``31157b9abbcce55163214461ecf4d238``
     - Release 1.1
   * - 1.0
     - ``d552f4d``
     - first release, from synthesis to GDS
     - SIGNOFF PASS with the release bars, own checks 7 of 7
     - 
     - Release 1.0

Release 2.2, the memory test
----------------------------

Release 2.2 adds a memory test to the 125 MHz grade. A built-in March C- with a solid and a
checkerboard background tests the grade's nine SRAMs through the macros' own BIST ports at the core
clock, and SPI starts it and reads its results (Stanwood-PCD interface, section Memory test). A full
test takes 22,533 cycles, 180.3 us. The RTL was frozen at ``81ddff7``, and the chip was implemented
anew in release 2.0's die and pad ring.

The routed chip's figures are from commit ``7ced6f1``, the last change to the RTL, the constraints
or the flow, and from the checks on that chip. Setup is +0.514 ns functional and +0.303 ns scan at
the slow corner, and hold is +0.083 ns at the fast corner. The two clock pins of every macro arrive
within 0.2 ps of each other. Utilization is 57.41%, and there is no DRC or LVS fault. A memory test
with every macro active takes 64.1 mW, and the worse rail drops by 0.29%.

The testbench has a twelfth run, ``mbist``. Release 2.1's testbench, taken from its commit, passes
all eleven of its runs on the new RTL. A memory fault bench with the project's own faulty macro
models matches the reference model in all 34 of its cases, in RTL and on the routed netlist. The
stuck-at patterns were made again (96.28% test coverage, 1,768 patterns), and every one passes on
the routed netlist. Both tester patterns of the memory test pass through the pins of the routed
netlist.

The release run on ``c8a12a0`` gave SIGNOFF PASS with the release bars. 31 checks passed, the lock
and the record included, and ``frozen``, ``levels`` and ``faults`` had nothing to judge. All 20 own
checks passed, in 74 minutes at 8 threads. The routed DEF has MD5
``7763432681aa5f55afd102204c93f599``, and the pattern file equals the working build's. On the same
clone, ``make release-1.3`` and ``make release-2.1`` rebuilt their routed DEFs with the released
MD5s, in 2 and 6 minutes. ``make release-2.1`` rebuilds the routed chip of releases 2.0 and 2.1
from ``ac8bbbc`` and checks it against ``3dbeef3a159053edf2a1f30b77ea09d3``. CI passed 16 of 16
steps on a clean clone of ``263f5ba``. The one commit between it and the release changes only the
sign-off record and a document. ``make release-2.2`` was added after the release and rebuilds this
chip from ``c8a12a0`` the same way.

::

    SIGNOFF PASS stanwood125: 31 passed; not applicable: frozen, levels, faults
    own checks: 20 run, failed: none

Release 2.1, stuck-at patterns for both grades
----------------------------------------------

Release 2.1 changes neither design. The project's own ATPG (``dft/``) writes the stuck-at patterns
of release 2.0's and release 1.3's routed chips as STIL and as the project's own pattern file. Test
coverage is 96.32% in the 125 MHz grade (1,292 patterns, 53.4 ms at 25 MHz) and 96.51% in release
1.3 (1,241 patterns, 50.7 ms), against a bar of 95%. Every pattern passes in gate-level simulation
of the routed netlist. In each grade, 100 drawn detected faults injected into that netlist make the
patterns fail, and 20 drawn redundant or blocked faults do not. The figures are from commit
``0c5e1af``, where the ATPG took its last change.

The release run on ``ac8bbbc`` gave SIGNOFF PASS with the release bars, with 31 checks passed, the
lock and the record included, and 15 of 15 own checks passed, in 67 minutes in all. The own checks
include the coverage bar, the simulation of every pattern and the STIL read-back. The routed DEF
keeps release 2.0's MD5.

::

    SIGNOFF PASS stanwood125: 31 passed; not applicable: frozen, levels, faults
    own checks: 15 run, failed: none

Release 2.0, the 125 MHz grade
------------------------------

The 125 MHz grade is a new implementation at 8.0 ns in release 1.3's die and pad ring. It keeps the
function in core cycles, the testbench and its cases (locked, unchanged) and release 1.3's outline.
Its RTL was frozen at ``c5943a7`` with three changes against release 1.3:

- The PLL's pairing work moved between its stages without adding a cycle. It compares bit for bit
  with release 1.3's PLL (``make check-loop``).
- The line memories read in two cycles, which three assertions hold.
- The dead-time correction compares its knees before the closing set is chosen.

The host port keeps its margins with a chain of delay cells ahead of the ``host_clk`` pad, which
is now the kit's 30 mA pad in the same footprint. The run record Release 2.0 has the survey of
release 1.3 at 8.0 ns, each change with the paths it moved, the closure runs, the worst paths, the
clock groups and the two grades side by side. Its figures are from commit ``c5943a7``.

The release run on ``1d5c6a4`` gave SIGNOFF PASS with the release bars. 31 checks passed, the lock
and the record included, and ``frozen``, ``levels`` and ``faults`` had nothing to judge. All twelve
own checks passed, in 56 minutes in all at 8 threads. The routed DEF has MD5
``3dbeef3a159053edf2a1f30b77ea09d3``, the same as the working build's. CI (``.ci/run``) passed 11
of 11 steps on a clean clone of ``e7e4014``, whose later commits change only documents, the tools'
README and the sign-off record. Nothing was left pending at the release.

::

    SIGNOFF PASS stanwood125: 31 passed; not applicable: frozen, levels, faults
    own checks: 12 run, failed: none

Release 1.3, the 100 MHz grade
------------------------------

Release 1.3 is release 1.2's routed chip with the ``status_lock`` register put on scan chain 3
through a spare multiplexer, by a metal-only ECO. No cell was added, removed, resized or moved, six
nets were routed again and no other wire moved. Its release run on ``6c224c8`` gave SIGNOFF PASS
with the release bars, with 32 checks passed, and all nine own checks passed, in 52 minutes. CI
passed 9 of 9 steps on the same commit. Later, ``make release-1.3`` rebuilt its routed DEF from that
commit with the released MD5 (``cfaaef40a7c8f1a8188e2ef7ee6c00d6``) on the 125 MHz grade's line,
in 2 minutes at 8 threads.

::

    SIGNOFF PASS stanwood: 32 passed; not applicable: levels, faults
    own checks: 9 run, failed: none

The grade's configuration (``signoff/stanwood_scan_eco.toml``) stands at ``6c224c8``, where ``make
signoff SIGNOFF_FLAGS=--release`` signs it off.

Releases 1.0 to 1.2
-------------------

Release 1.2 signed off release 1.1's chip at the MISO load that the specification gives (9.5 pF)
and mended the testbench's power-on reset. Release 1.1 drove the ``status_lock`` pin from a
register, put ``spi_miso`` on the kit's tri-state pad and spread 29 clusters of spare cells over
the core, by ECO on release 1.0's routed database, which is rebuilt from its own commit. Release
1.1 itself stayed SIGNOFF OPEN on the MISO pad's load at 10 pF.

Releases 1.0 and 1.2 are rebuilt at release 1.3's commit, ``6c224c8``. There ``make release-1.0``
rebuilds release 1.0 from ``d552f4d`` and ``make release-1.2`` rebuilds release 1.2's routed chip,
each checked against its released DEF. Their figures are in their run records.

RTL freezes
-----------

The 100 MHz grade's RTL was frozen at ``fec0281`` and changed twice, once for the SPI read frame
that also wrote (run record SPI fix: a read frame that also wrote) and once for release 1.1. The
125 MHz grade's RTL was frozen at ``c5943a7`` for release 2.0, and again at ``81ddff7`` with the
memory test for release 2.2 (run record RTL freeze).

Targets at release 2.2
----------------------

The 125 MHz grade's figures are release 2.2's, from the routed chip of commit ``7ced6f1``, the
sign-off's groups and the project's own checks on it. Release 1.3's are from its release run on
``6c224c8``. Sign-off times on its own extraction with 5% OCV and with 0.3 ns setup and 0.05 ns hold
uncertainty. The clock figures are from ``make clock-report`` on the hand-off SPEF, which equals
that extraction.

.. list-table::
   :header-rows: 1
   :widths: 32 20 24 24

   * - target
     - limit
     - 125 MHz grade
     - 100 MHz grade (1.3)
   * - core utilization, (cells + macros) / core
     - 56% for 1.3, the grade's routable ceiling 60%
     - 57.41%
     - 56.10%
   * - die area (outline goal)
     - at most 5,475,000 um2
     - 5,474,758 um2 (2,339.82 um square), as 1.3
     - 5,474,758 um2
   * - insertion delay, ``adc_clk`` pad to any ``core_clk`` sink
     - 3.5 ns
     - 1.975 ns slow, 0.821 ns fast
     - 1.996 ns slow, 0.834 ns fast
   * - skew over every ``core_clk`` sink, macro pins included
     - 0.6 ns
     - 0.297 ns slow, 0.139 ns fast
     - 0.260 ns slow, 0.107 ns fast
   * - hold buffers
     - under 8% of standard-cell area
     - 2.02% (11,538 um2)
     - 2.09% (11,224 um2)
   * - static IR drop per rail
     - 3%
     - 0.095% VDD, 0.106% VSS, in a memory test 0.221% and 0.288%
     - 0.088% VDD, 0.236% VSS
   * - DC current density
     - technology LEF limits
     - at most 0.113 of the limit, 0.144 in a memory test
     - at most 0.134 of the limit
   * - setup, slow corner
     - 0
     - +0.514 ns functional, +0.303 ns scan
     - +0.788 ns functional, +1.833 ns scan
   * - hold, slow and fast
     - 0
     - +0.083 ns (fast, both modes), +0.283 ns (slow)
     - +0.088 ns (fast, both modes), +0.253 ns (slow)
   * - missed pulses, dwell 16, 3.125 samples a pulse
     - 0
     - 0 (workload run, 2,622 pulses)
     - 0 (workload run, 2,622 pulses)
   * - cells
     - 64,000 at most (twice the first estimate of 32,000)
     - 27,921 synthesized, 35,692 after layout
     - 25,965 synthesized, 33,161 after layout
   * - mutants caught, coverage
     - 85% of 30, 70% of 20 in control, 90%
     - 86.7% and 75%, lines 100%, branches 99.8%
     - 93.3% and 85%, lines 100%, branches 100%
   * - arrival difference of a macro's two clock pins
     - 20 ps
     - 0.2 ps slow and fast
     - no memory test
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - power, workload
     - 
     - 33.87 mW at 125 MHz, 64.14 mW in a memory test
     - 23.3 mW at 100 MHz
   * - stuck-at test coverage
     - 95%
     - 96.28%, 1,768 patterns, 76.2 ms
     - 96.51%, 1,241 patterns, 50.7 ms

The cell counts after layout include the scan flops, the clock tree, the repair and tie cells, the
spare cells and the antenna diodes. The first estimate assumed 5,000 flops and larger filters. The
grade has 4,287 flops, and the filters take about a third of its synthesized cells (the plan,
section Budgets).

Hand-off views at release 2.2
-----------------------------

``make views`` builds every view of the 125 MHz grade from its routed database and committed
files, and none is committed. Release 1.3's views are built at its commit, under
``build/scan-eco/``. ``make views-readback`` has the router, the timer and KLayout read them back
(run record Hand-off views and their read-back). On release 2.0's views it passed, and the open
timer gave every worst slack of sign-off exactly (run record Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - view
     - make target
     - file, under ``build/layout/`` unless given
     - used for
   * - layout
     - ``gds``, ``views``
     - ``stanwood.gds``
     - mask data with the pad ring, bond pads, seal ring and fill
   * - abstract
     - ``views``
     - ``views/stanwood.lef``
     - the chip as a block: outline, bond-pad pins, obstructions
   * - netlist
     - ``views``
     - ``views/stanwood.v``, ``views/stanwood.pg.v``
     - gate-level simulation and timing, and with supply pins for LVS
   * - parasitics
     - ``views``
     - ``views/stanwood_slow.spef``, ``_typ``, ``_fast``
     - one nominal extraction, wire capacitance +12% at slow and -12% at fast, as sign-off takes it
   * - timing models
     - ``views``
     - ``views/stanwood_slow.lib``, ``_typ``, ``_fast``
     - the chip as one cell in functional mode, for timing it with the board
   * - constraints
     - ``views``
     - ``views/stanwood_func.sdc``, ``views/stanwood_scan.sdc``
     - each mode's committed constraints with their reasons
   * - pad list, port margins
     - ``pad-table``, ``margin-table``
     - the Integration notes
     - pads in package order, margins at each interface at both corners, pin transitions
   * - stuck-at patterns
     - ``atpg``
     - ``build/atpg/stanwood125/stanwood125.stil``
     - the tester's patterns in STIL (IEEE 1450) with signal groups, 40 ns timing and the four
       chains
   * - stuck-at patterns
     - ``atpg``
     - ``build/atpg/stanwood125/patterns.txt``
     - the same patterns in the project's own format, which the gate-level simulation reads, with
       the fault list (``faults.tsv``) and the figures (``summary.json``)
   * - memory test patterns
     - ``bist-patterns``
     - ``build/atpg/stanwood125/mbist/mbist_full.stil``, ``mbist_inject.stil``
     - the memory test on the tester in STIL, the full test and one injected fail, as SPI writes,
       a wait and SPI reads compared bit by bit, 8.0 ns vectors
   * - memory test patterns
     - ``bist-patterns``
     - ``build/atpg/stanwood125/mbist/mbist_full.txt``, ``mbist_inject.txt``
     - the same patterns as functional vectors in the project's own pattern file

Checks at release 2.2
---------------------

At release 2.2, ``make ci`` (the command that ``.ci/run`` calls) ran the following steps, 16 in all:

- the sign-off command's lock, design, bench, coverage and mutants groups
- the check that ``model/generate_cases.py`` writes ``tests/cases/`` byte for byte
- the loop comparison and the four-state check
- the power-up runs of the bench at the grade's period (``spi`` and ``reset_chip`` from random
  starts with seeds 1 to 8, and every run from an unknown start)
- synthesis and the layout through global placement and scan stitching, the equivalence check of
  that placed netlist against the RTL, the early sign-off of its constraints, the floorplan check
  and the scan shift check
- the ATPG's own tests (``dft/tests/run.py``), each of which also fails on a broken copy of the
  ATPG
- the reference model's tests, the memory fault bench on the RTL, and the memory test's tester
  patterns on the RTL with their STIL read-back

``make signoff`` built the 125 MHz grade from a clean checkout. It synthesized the RTL, ran the
layout from the floorplan to the GDS (``flow/layout.mk``), built the views, the power sources and
the clock tables, and checked the routed netlist's equivalence with the RTL. It then ran the whole
sign-off with ``signoff/stanwood125.toml`` and the project's own checks:

- DC current density, the targets, and the clock tables against ``runs/``
- the pad list and port margins against the integration notes, and the ring against release 1.3's
  pad list
- the scan flush on the routed netlist, the four-state check, the status pins' drivers, the
  power-up runs, the test cases and the loop comparison
- the stuck-at coverage bar (ATPG on the routed netlist, 95% and the figures of
  ``runs/atpg.csv``), the gate-level simulation of every pattern and the STIL view's read-back
- the memory fault bench and the memory test's tester patterns on the routed netlist with their
  STIL read-back, and release 2.1's testbench on the new RTL
- the power, drop and current density of a memory test (``signoff/stanwood125_mbist.toml``)

Each ran to its end, and the target failed if the sign-off or any own check failed. The other
targets were ``make synth``, ``release-1.3``, ``release-2.1``, ``survey``, ``gds``, ``views``,
``views-readback``, ``clock-report``, ``worst-paths``, ``miso-enable``, ``timing-trace``,
``check-scan``, ``check-xprop``, ``check-loop``, ``atpg``, ``atpg-release-1.3``,
``check-patterns-1.3``, ``inject-faults``, ``capture-timing``, ``bist-patterns``,
``check-memory-faults``, and ``floorplan`` to ``finish`` with ``check-floorplan``. ``build/`` may be
a link to a cache folder. Every result is rebuilt from committed files, and a stage is redone when
the content of its inputs changes.

.. list-table:: Folders at release 2.2
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module per file, with ``stanwood`` as the chip top with its pads
   * - ``tb/``
     - the self-checking top-level testbench (twelve runs), and the memory fault bench with the
       project's own faulty models of both macro shapes
   * - ``model/``
     - the reference model and the generator of ``tests/cases/``
   * - ``constraints/``
     - one SDC per mode, ``func`` and ``scan``
   * - ``flow/``
     - the layout flow, one Tcl script per stage driven by ``flow/layout.mk``, its Python scripts,
       and the pad order in ``flow/pad_order.tsv``
   * - ``dft/``
     - the stuck-at ATPG, the STIL writer, the pattern simulation and fault injection, and their
       tests (``dft/README.rst``)
   * - ``checks/``
     - the project's own checks, each described in the folder's README
   * - ``signoff/``
     - the 125 MHz grade's sign-off configuration, its shared part, the power sources, the
       configuration at a memory test's activity, and the specification's locked limits of both
       grades. The 100 MHz grade's configurations stand at release 1.3's commit
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools
   * - ``runs/``
     - the run table and records

The sign-off command was ``signoff`` 1.6d. OpenROAD made the layout pictures and the hand-off
extraction, since the router's own extraction was seen to differ from sign-off's. KLayout, with the
kit's seal-ring and bond-pad scripts, ran the GDS merge, the fill and the GDS read-back. Verilator
ran the testbench, and Python 3 with the ``klayout`` module ran the scripts. The PDK was IHP SG13G2
(``$PDK_ROOT/ihp-sg13g2``) with the OpenROAD flow's platform files in ``$FLOW_HOME``.

Open at release 2.2
-------------------

Memory test and its verification:

- The twelve bench runs take 52 s together against the sign-off's guide of 40 s. The eleven runs
  of release 2.1 already took 48 s on this machine, and ``mbist`` adds about 2.5 s.
- Two mutants survive in the memory test's logic. Mutant 22 changes ``ABORTED`` only for an abort
  in the cycle after a start, which no pair of SPI frames can make. Mutant 90 lets later fails
  overwrite the first-fail record, which only a second real fail shows. The memory fault bench
  catches it, but the sign-off counts only the testbench, whose macro model never fails.
- The testbench shows a start refused for a pending coefficient access only with ``PERIOD_INIT``
  below the 2.0 samples that the register table allows. It is the only setting found that keeps an
  access pending across an SPI frame. The memory test's 5-cycle stop after an abort is not visible
  through SPI.
- The memory test's tester patterns compare no high impedance on ``spi_miso``, and both kinds of
  patterns are simulated without delays.
- The memories are tested by the memory test in the 125 MHz grade only, and release 1.3 has none.
  The memories' functional input pins are seen by neither the stuck-at patterns nor the memory
  test. March C- with two backgrounds does not find data retention faults, neighbourhood
  pattern-sensitive faults, deceptive read-destructive faults or coupling between bits of one word
  of the same parity (run record Release 2.2).

Earlier items, still open:

- The 27 spare registers of the grade (29 in release 1.3) are off the scan chains by design. Their
  clocks are tied low and they serve no function.
- Stuck-at test coverage is 96.28% in the grade and 96.51% in release 1.3 (fault coverage 93.71%
  and 93.97%). The largest limit is the memories' shadow, 3.5% of the faults, which only a write
  and read through a memory's functional port could show. The patterns treat the memories as black
  boxes, and there is no bypass. 267 faults (210 in release 1.3) are aborted, mostly in the PLL. No
  transition (at-speed) patterns are made.
- Nine of the grade's 50 mutants survive the testbench at release 2.2, the two of the memory test
  above and release 2.0's seven (five in release 1.3). Five of those seven are registers without
  their reset that are written from signals held low in reset before any use, and one is the core
  reset synchronizer's first stage stuck at 1, as in release 1.0. The seventh, a bit of the PLL's
  new distance logic for the third-newest event, changes the result only where that event lies
  after the crossing, which the locked testbench does not reach. ``make check-loop`` catches it
  (run record Release 2.0).
- In the grade, the host port's setup margin is smallest at the fast corner (+0.38 ns), and the ADC
  clock's duty cycle must stay between 45.3% and 62.5% for both of its margins to stay positive
  (Integration notes, section Forwarded host clock). The pad supplies' share of the 30 mA
  ``host_clk`` pad is an estimate from the pad edges, and no simultaneous-switching analysis was
  made.
- In the views' read-back of release 2.0, against its release run's sign-off report, the open timer
  reproduces every worst slack exactly. The router's timer, which it stands in for, reads
  functional setup 44.7 ps (slow), 26.2 ps (typical) and 17.8 ps (fast) low on the forwarded-clock
  group, against 23.4 and 16.3 ps at typical and fast on release 1.1. The flow's own extraction
  after routing carries the platform's via resistance. The hand-off SPEF, the clock tables and the
  port margins come from the open extractor instead, which equals sign-off's.
- The sign-off command's own ``clock_skew_ns`` is the spread of register clock pins over every mode
  with the falling-edge lockup latch of the SPI domain in scan mode (0.679 ns in the grade, 0.600 ns
  in release 1.3), mostly from the input pad's rise and fall asymmetry. The target's figure, skew
  over the core domain with macro pins, is 0.297 ns in the grade. The run record Clock figures
  traced gives the pins, as traced on release 1.0.
- The die is 2.34 mm, above the plan's first 2.2 to 2.25 mm, because the kit's bond pads sit
  outside the pad cells. It meets the outline goal of the locked limits.
- From an unknown (four-state) start, the bench's ``reset_chip`` and ``saturation`` runs read 0
  where pixel words carry class-3 counts. They never write the coefficient memories, and the
  simulator takes the classifier's ``if`` chain on the X filter sum to class 0, where any memory
  content gives class 3. This is the simulator's pessimism, traced in the run record Release 1.2.
  Both stay listed misses of ``make check-power-up`` and pass with the memories started at random.
- The bench cannot pin the cycle in which an SPI write of ``RUN`` takes effect. The one-cycle
  latency of ``status_lock`` is therefore checked on rises and falls caused by crossings and by the
  event timeout, not on a write of ``RUN`` (run record Release 1.1).

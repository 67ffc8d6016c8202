Release 3.0.3: the core ring's TopMetal2 space
==============================================

Release 3.0.3 of Stanwood-PCD 2K moves the two wires of the core ring 5 um apart, so that the ring
keeps the kit's rule TM2.bR, and mends the clock slew that the new layout left at one leaf net. The
RTL, the synthesized netlist and the floorplan's core are release 3.0.2's.

The rule and the ring
---------------------

The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the
two run side by side for more than 50.0 um. The core ring's wires are 10 um wide. On the north and
south sides both run on TopMetal2, over about 2,080 um, and they were 3 um apart
(``CORE_RING_SPACING``): two places, one a side, centred at (1370.64, 329.48) and (1370.64, 2414.80)
um in release 3.0.2's GDS. The sign-off's DRC group passed release 3.0.2 without a marker, and the
kit's deck run by hand on that GDS with its TopMetal2 table (recommended rules on, in deep and in
flat mode) gave none either, so the miss was not seen on this machine.

- ``CORE_RING_SPACING`` is 5 um. The inner (VSS) wire keeps its 3 um from the core and the outer
  (VDD) wire moves 2 um outward; the stripes and the supply pads' straps follow the ring as before.
- ``make check-wide-space`` (``checks/wide_space.py``) measures the rule on the chip's GDS and is
  one of the own checks of ``make signoff``. On release 3.0.2's GDS it fails with the ring's two
  pairs, 3.000 um apart at the two places above; on drawn pairs it fails 3 and 4.9 um beside a 10 um
  line over 60 and 200 um and beside a 5.01 um line, and passes lines of 5.0 um or less, a 40 um run
  and a 5.0 um space. On release 3.0.3's GDS it finds no facing pair under 5.0 um over more than
  50.0 um.
- Releases 1.3, 2.1 (whose DEF release 2.0 shares), 2.2, 3.0 and 3.0.1 were laid out with the same
  ring settings (read from ``flow/layout.mk`` at their commits). The check was run on release
  3.0.2's GDS alone.

Layout
------

The ring's new place changed the layout from the floorplan on: global placement, the tree and the
routes all came out differently, with the same synthesized netlist (30,854 cells).

**A leaf net round a memory.** The first routed chip (``7187370``) failed sign-off's clocks group:
five register-file flops on one leaf net, ``clknet_leaf_0__00807_``, saw 201.92 ps of slew at the
typical corner against 150 ps. The tree builder had put two of them south of detector 0's
coefficient memory (y = 756 um) and three north of it (y = 858 to 866 um), beside their
``sg13g2_buf_4``; the memory, 64 um tall, runs from x = 790 to 1,574 um, and the global route took
the net round its east end (guides from x = 1,224 to 1,606 um, 1,050 um of wire). At the slow corner
on the hand-off SPEF the net's pins saw 0.305 ns, and the next worst clock pins 0.160 ns.

The routed chip's ECO stage now times every clock net's clock pins on its spread extraction and
resizes the driver of a net whose pins exceed ``ECO_CLOCK_SLEW`` (0.2 ns at the slow corner, since
the failing net's slew at the typical corner was about two thirds of the slow corner's, 202 against
305 ps) through the tree's buffer list, then legalizes it and routes its nets again. In this layout it took that buffer from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` (0.284 to 0.165 ns in the stage's timer), and the clocks group
passed (``cca2ceb``, ``--only slack,electrical,clocks,routing,antenna``: 5 groups passed). The
wire itself still runs round the memory.

**Setup.** The worst setup path at the slow corner is now the SPI transfer register to the register
file's ``read_data`` under its one-period bound (``xfer_addr[0]`` to ``read_data[4]``, +0.053 ns),
through an ``sg13g2_nor4_2`` whose arc takes 1.988 ns. The stage's setup repair keeps a margin of
0.05 ns on its own extraction, and the core's own paths keep +0.28 ns. Release 3.0.2 had +0.347 ns.

.. image:: release_3_0_3_layout.png
   :width: 420

.. list-table:: Routed chip, release 3.0.2 and 3.0.3 (sign-off figures, slow corner unless noted)
   :header-rows: 1

   * - figure
     - 3.0.2 (``d236c34``)
     - 3.0.3 (``f29b89c``)
   * - synthesized cells
     - 30,854
     - 30,854
   * - standard-cell area, utilization
     - 647,754 um2, 56.34%
     - 645,605 um2, 56.29%
   * - setup, functional, slow and fast corner
     - +0.347, +0.417 ns
     - +0.053, +0.406 ns
   * - hold, fast corner
     - +0.043 ns
     - +0.068 ns
   * - clock insertion, skew
     - 2.089, 0.277 ns
     - 2.100, 0.277 ns
   * - hold cells, of cell area
     - 1.25%
     - 1.26%
   * - host port setup, slow and fast
     - +0.52, +0.40 ns
     - +0.56, +0.39 ns
   * - power, workload; memory test
     - 36.78 mW; 99.19 mW
     - 36.56 mW; 98.94 mW
   * - IR drop, VDD and VSS; memory test
     - 0.115%, 0.188%; 0.579%
     - 0.127%, 0.209%; 0.614%
   * - stuck-at test coverage, patterns
     - 95.346%, 1,794
     - 95.314%, 1,781

The port margins, clock tables, stuck-at record and the notes' figures that follow them were
generated or rewritten from this chip (``f29b89c``).

The synthesized netlist is release 3.0.2's, 30,854 cells. After the layout the chip holds 40,916
standard cells (41,263 in release 3.0.2), the core stays at 2,056.9 um and the utilization at
56.29% lies inside 56 +- 0.5%. All nine memories again took the clock delay
cell. The fast corner's worst functional setup is the host port's (+0.406 ns), and DC current
density reaches 0.174 of the LEF's limit (0.118 in release 3.0.2) on a VDD Metal1 rail, 0.274 in
the memory test.

Verification
------------

The RTL and the bench are release 3.0.2's. The 2K's record and release runs gave its figures again:
bench 12 of 12 runs, mutants 26 of 30 over all modules (survivors 4, 8, 17 and 24) and 15 of 20
in control logic (survivors 90, 95, 104, 108 and 111), 99.73% of lines and 99.56% of branches.
The standard configuration's sign-off level was not run again. On the new routed netlist the record run gave: gate-level runs 24 of 24, equivalence of the RTL
with the routed netlist, stuck-at 95.314% test coverage with 1,781 patterns all passing in
simulation, the memory fault bench 45 of 45, the memory test's patterns passing, and release 2.2's
and 2.1's benches 11 of 12 and 10 of 11 with the spi run a listed miss in each.

Not checked
-----------

- The own check measures TopMetal2's rule TM2.bR alone, and no other rule was measured outside the
  sign-off. The sign-off's DRC group left the kit's extra rules out, as for any release of over
  10,000 cells.
- Releases 1.0 to 2.2 were not measured for TM2.bR; the flow settings of 1.3, 2.1 and 2.2 give the
  same ring.
- The leaf net round the memory keeps its route; the tree builder still clusters by distance alone.
- That a held count serves one pixel, the 23- and 30-cycle bounds and the forced close stand as in
  release 3.0.2 (run record Release 3.0.2, section Not checked).

Record and release runs
-----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on ``f29b89c`` gave SIGNOFF PASS (30 groups;
record not applicable while recording), and all 22 own checks passed, among them the targets (11
met), the TopMetal2 wide-line space and the release benches with their listed misses. Its figures
are in ``signoff.csv`` (``df27ed1``, whose sources differ from ``f29b89c`` in documents alone).

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean clone of ``df27ed1`` with an
empty ``build/`` (excerpt in ``release_3_0_3_signoff.txt``) in 55 minutes. It built the routed DEF
with MD5 ``e92ccb8165ac7e628bdc22d12d45711f``, the same as the working build's, and ended::

    SIGNOFF PASS stanwood2k: 31 passed; not applicable: frozen, levels, faults

Every group passed, ``lock``, ``record`` (22 of 22 figures within their bands), ``clocks``,
``drc``, ``lvs``, ``gatesim`` (24 of 24) and ``mutants`` (26 of 30 and 15 of 20) among them. The
DRC group did not run the kit's extra rules, which it leaves out of a release of over 10,000 cells.
The 22 own checks that followed all passed, the TopMetal2 wide-line space with no facing pair
under 5.0 um. Stanwood-PCD 2K is signed off at ``df27ed1`` as release 3.0.3.

CI (``.ci/run`` with an empty ``HOME`` at four threads) passed 16 of 16 steps on a clean clone of
``df27ed1`` in 18 minutes.

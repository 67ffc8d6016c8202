Release 3.0, stuck-at test
==========================

Stanwood-PCD 2K is tested by the same full scan as the 125 MHz grade, on four chains at 25 MHz,
with the project's own ATPG (``dft/``, described in its README). Its patterns are grade
``stanwood2k`` of the coverage record. They were generated at seed 1 on
``build/layout/5_final_logic.v``, the routed chip laid out from commit ``4373c86``'s flow and RTL
(39,439 instances), with the ATPG's sources of ``bfbf637``, which have not changed since. We did
not run the ATPG again for this record. Every one of its 262,298 faults names an instance of the
netlist as it stands, with the same cell, and every pattern passes on that netlist (below).

Figures
-------

The figures come from ``build/atpg/stanwood2k/summary.json``, and ``make
record-coverage-stanwood2k`` wrote them to ``runs/atpg.csv`` as row ``stanwood2k``. Release 2.2's
column is that record's row ``stanwood125``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Stanwood-PCD 2K
     - release 2.2
   * - faults (collapsed)
     - 262,298 (177,909)
     - 244,582 (167,299)
   * - **test coverage** (collapsed)
     - **95.01%** (96.32%)
     - 96.28% (97.16%)
   * - fault coverage
     - 91.73%
     - 93.71%
   * - DS, DI
     - 196,069, 44,535
     - 187,654, 41,535
   * - AU, AB, PD
     - 12,143, 470, 32
     - 8,547, 267, 32
   * - UU, TI, BL, RE
     - 7,454, 823, 39, 733
     - 4,590, 1,189, 88, 680
   * - memories' shadow
     - 12,078 (4.60%)
     - 8,477 (3.47%)
   * - patterns (reset), vectors
     - 1,750 (13), 1,998,672
     - 1,768 (13), 1,904,077
   * - chain test vectors
     - 2,534
     - 2,404
   * - chains
     - 1,137, 1,137, 1,136, 1,136
     - 1,072, 1,072, 1,072, 1,071
   * - test time at 25 MHz
     - 79.95 ms
     - 76.2 ms

::

    [02:18:52] classes: DS 196069, DI 44535, PD 32, AU 12143, AB 470, UD 0, UU 7454, TI 823, BL 39, RE 733
    [02:18:52] test coverage 95.01% (96.32% collapsed), fault coverage 91.73%, 1750 patterns, 79.95 ms at 25 MHz, 396.4 s

The test coverage clears the 95% bar by 17 faults. Of 253,249 testable faults, 240,604 are
detected and 240,587 are needed.

.. list-table:: Checks run on the 2K's patterns
   :header-rows: 1
   :widths: 34 50 16

   * - command
     - result
     - time
   * - ``make check-stil``
     - STIL CHECK PASS, 1,998,672 vectors equal to the pattern file's
     - 14 s
   * - ``make check-coverage``, before the row existed
     - FAIL, the record has no row for ``stanwood2k``
     - 
   * - ``make record-coverage-stanwood2k``, then ``make check-coverage``
     - row written, pass at 95.007% (96.324% collapsed), bar 95%
     - 
   * - ``make check-patterns``
     - PATTERNS PASS, 7,210,087 compares, 0 mismatches
     - 793 s
   * - ``make inject-faults INJECT_JOBS=4``
     - FAULT INJECTION PASS, 120 of 120
     - 111 min

::

    coverage check, stanwood2k: test coverage 95.007% (96.324% collapsed), fault coverage 91.729%, 1750 patterns, bar 95.0%
    pattern file /work/main/build/atpg/stanwood2k/patterns.txt: 4 chains, shift 1137, generated from build/layout/5_final_logic.v
    mismatches: 0
    PATTERNS PASS: 1750 patterns, 1998672 vectors, 7210087 compares

The pattern simulation ran at one thread beside other runs on the machine, which is why it took
longer than release 2.2's 562 s for about the same number of compares. Every pattern passed.

Coverage by unit
----------------

.. list-table:: Faults by unit (test coverage of release 2.2 in the last column)
   :header-rows: 1
   :widths: 30 11 11 9 6 11 11 11

   * - unit
     - faults
     - detected
     - AU
     - AB
     - untestable
     - test coverage
     - release 2.2
   * - three detector channels
     - 139,798
     - 126,645
     - 12,046
     - 60
     - 1,015
     - 91.25%
     - 93.37%
   * - ``u_dpll``
     - 25,218
     - 25,011
     - 0
     - 148
     - 59
     - 99.41%
     - 99.40%
   * - ``u_regfile``
     - 22,398
     - 22,067
     - 0
     - 0
     - 331
     - 100.00%
     - 100.00%
   * - ``u_line_timer``
     - 15,332
     - 15,325
     - 0
     - 4
     - 3
     - 99.97%
     - 100.00%
   * - ``u_mbist``
     - 13,330
     - 13,052
     - 0
     - 237
     - 41
     - 98.22%
     - 99.91%
   * - ``u_pulse_timer``
     - 12,690
     - 12,669
     - 0
     - 21
     - 0
     - 99.83%
     - 99.87%
   * - four ADC capture units
     - 9,056
     - 9,026
     - 22
     - 0
     - 8
     - 99.76%
     - 99.71%
   * - ``u_readout``
     - 6,826
     - 6,825
     - 0
     - 0
     - 1
     - 100.00%
     - 100.00%
   * - ``u_crossing``
     - 4,286
     - 4,280
     - 0
     - 0
     - 6
     - 100.00%
     - 100.00%
   * - clock tree
     - 3,916
     - 3,866
     - 44
     - 0
     - 6
     - 98.87%
     - 98.90%
   * - ``u_spi_slave``
     - 1,664
     - 1,580
     - 19
     - 0
     - 65
     - 98.81%
     - 98.59%
   * - spare cells, antenna diodes
     - 7,278
     - 0
     - 0
     - 0
     - 7,278
     - none testable
     - none testable
   * - pads' buffers, scan ports, resets, clock mux
     - 506
     - 258
     - 12
     - 0
     - 236
     - 95.56%
     - 95.50%

The 32 PD faults lie in the detector channels. As in release 2.1, the layout's buffers, hold cells
and ties count with the unit of the cells they drive.

The last group grew from 282 to 506 faults because 44 buffers of the routed chip (``fanout6833``
and 43 others on the line memories' mask trees) drive nothing but 242 antenna diodes at line memory
pins. Their 176 faults are UU. The antenna diodes alone went from 2,742 to 5,430 faults with the
wider line memories.

Why the coverage fell
---------------------

Against release 2.2 the undetected testable faults (AU, AB and PD) grew from 8,846 to 12,645, and
the test coverage fell by 1.28 points. The data puts nearly all of it in two places.

- The memories' shadow grew by 3,601 faults, from 8,477 to 12,078, which is 1.21 points. By unit
  this is the detector channels, whose AU went from 8,453 to 12,046 while their AB fell by 29.
- Aborted faults grew by 203, which is 0.07 points. ``u_mbist`` went from 10 to 237, and
  ``u_dpll``, the pulse timer and the line timer together moved by 5.

Every unit outside the detector channels and ``u_mbist`` is within 8 undetected faults of release
2.2, and the AU faults outside the shadow went from 70 to 65. Outside the shadow the test coverage
is 99.76%, against 99.84% in release 2.2.

The aborted faults of ``u_mbist`` lie between the word registers, the line compare pipeline and the
injection registers on one side and the first-fail record (``first_addr``, ``first_detail``,
``first_macro``, ``first_element``) on the other, mostly on XOR, XNOR and four-input gates. The
search gave up on them after 2,000 backtracks. A higher limit was not tried.

The memories' shadow
--------------------

The shadow is the AU faults whose reason names a memory input or output, that is, faults that only
a write into a macro or a read out of one could show. The ATPG's fault list gives each fault's
reason. We traced each shadow fault of both chips forward from its cell through combinational
cells to the macro pins it reaches, which gives the table below. Release 2.2 was traced on the
netlist of its routed chip as rebuilt from ``c8a12a0``, whose DEF keeps release 2.2's MD5
(``7763432681aa5f55afd102204c93f599``), with fill and pad ring cells left out. The totals match the
ATPG's counts exactly.

.. list-table:: Shadow faults by the macro pins they reach
   :header-rows: 1
   :widths: 52 16 16 16

   * - macro pins
     - 2K
     - release 2.2
     - change
   * - line memories' ``A_DIN``
     - 2,380
     - 1,804
     - +576
   * - line memories' ``A_ADDR`` (25 and 20 of them also reach the enables)
     - 2,013
     - 1,920
     - +93
   * - line memories' ``A_MEN``, ``A_WEN``, ``A_REN``
     - 104
     - 104
     - 0
   * - line memories' ``A_BM`` and ``A_BIST_BM``
     - 1,232
     - 384
     - +848
   * - line memories' other BIST pins and ``A_DLY``
     - 1,518
     - 612
     - +906
   * - coefficient memories' inputs
     - 2,201
     - 2,063
     - +138
   * - inputs of both shapes
     - 12
     - 6
     - +6
   * - memory outputs (the word registers and buffers on the read data)
     - 2,618
     - 1,584
     - +1,034
   * - total
     - 12,078
     - 8,477
     - +3,601

The shadow grew with the line memories. Their data and read words are twice as wide, and the 192
added word register bits alone carry 768 of the output side's faults (``D`` and ``SCE`` at both
values). The BIST data pins doubled to 64 a macro, and the trees of the BIST data and address nets
hold 848 and 492 faults, against 232 and 268. In release 2.2 the 384 mask faults were the tie cells
that held ``A_BM`` and ``A_BIST_BM`` high, and the 2K replaces them with the half-select logic.

Half selects
~~~~~~~~~~~~

Each detector drives the mask pins of both its line memories from one pair of half-select nets.
The choice between function and memory test is four gates (NAND2, NOR2, A21O and O21AI) that take
``word_pixel[0]`` on the functional leg and the line sequencer's mask registers on the test leg.
Behind them 292 buffers fan the six nets out to the 768 mask pins, and every ``A_BIST_BM`` bit sits
on the net of its ``A_BM`` bit.

Every fault whose only observation is a line memory's mask pin is AU, reason "needs macro input",
1,232 faults in all (0.47% of all faults, 10.2% of the shadow):

- 64 on the choice's twelve gates and one hold cell in detector 2. Of these, 12 are the gate inputs
  from ``word_pixel[0]``, the functional leg.
- 1,168 on the buffer trees behind the choice.

Twelve more faults, on the select's gate, inverters and buffers, reach both the mask pins and other
BIST pins. The select, ``bist_en``, is ``select`` gated by ``test_mode``, so the scan patterns
always apply the functional leg. The test leg's inverter and buffers and the gate inputs that the
held select makes redundant are 30 RE faults, and the select at its held value gives 6 TI. None of
them counts against the test coverage.

The memory test drives the gates' outputs and the buffer trees through the same nets, and a net
there held at either value fails element 6 (Checks README, section Memory faults). The functional
leg is seen by neither test. The macros' own ``A_BM`` input stage is inside the memory model, which
the ATPG treats as a black box, so no fault list holds it and the ATPG's outputs cannot count it.
The macro takes ``A_BIST_BM`` while ``A_BIST_EN`` is high, so the memory test does not reach that
stage either. The functional leg and the ``A_BM`` input stage are therefore in the shadow as
``A_DIN``'s path is, whose 2,380 faults on 595 buffers, inverters and hold cells neither test sees.
Unlike ``A_DIN``'s path, the mask trees behind the choice are exercised by the memory test.

Injected faults
---------------

``make inject-faults INJECT_JOBS=4`` drew 100 detected and 20 redundant or blocked faults from the
2K's fault list with seed 1 and simulated the patterns on copies of the routed netlist, each with one
pin tied to its stuck value, after a reference run without a fault (787 s). Every detected fault
made the patterns fail and every redundant or blocked one passed them all, in 111 minutes at 4 jobs
beside other runs.

::

    DS/DI: 100 drawn, 57 cell types, 22 units
    RE/BL: 20 drawn, 19 cell types, 15 units
    class  drawn  ok  missed/wrong  not run
    DS        80  80             0        0
    DI        20  20             0        0
    RE        15  15             0        0
    BL         5   5             0        0
    FAULT INJECTION PASS: 120 faults, 0 wrong or not run

78 of the 80 DS faults first fail at exactly the ATPG's first detecting pattern, and the other two
fail already in the chain test. Seven of the drawn faults lie in ``u_mbist`` (5 DS, 1 DI, 1 RE) and
20 in the detector channels (15 DS, 5 RE). The injection draws no AU fault, so it says nothing about
the shadow.

What was not checked
--------------------

- The ATPG was not run again, and its result was not repeated at another job count.
- The pattern simulation has no timing. The capture and shift timing of the scan mode
  (``make capture-timing``) was not run on the 2K's views.
- The shadow trace above was a one-off script over the netlists and fault lists, kept outside the
  repository, so no make target remakes that table. Its totals equal the ATPG's.
- Whether the 242 antenna diodes on the 44 unloaded buffers leave any line memory pin without its
  diode was not checked here.
- The memory test's tester patterns were written by ``make bist-patterns`` for their vector counts
  in the ATPG's README. They were not played for this record.
- The margin over the 95% bar is 17 faults, so a small change of the netlist can fail
  ``make check-coverage``.

Integration notes
=================

Stanwood-PCD is one flat IHP SG13G2 die in a QFN-72. It samples a quad 8-bit ADC on ``adc_clk``,
sends finished lines to the acquisition FPGA on an 8-bit source-synchronous host port with a
forwarded clock, and is configured over SPI. Pins, registers and their behaviour are defined in the
specification (Stanwood-PCD interface). These notes give what the board and the FPGA must provide,
and what the routed chip measures at its pins.

There are three chips with the same pins, pin functions, pad order and package:

- the 100 MHz grade (release 1.3), with ``adc_clk`` at 100 MHz,
- the 125 MHz grade (release 2.2), with ``adc_clk`` at 125 MHz,
- Stanwood-PCD 2K (release 3.0), which runs at the 125 MHz grade's clocks and budgets and takes
  lines of up to 2,048 pixels.

The two grades share one die. The 2K has a larger die of its own, so the board serves all three
while the bond plan and the package's die-attach pad differ (section Die size and bond plan). What
these notes say of the 125 MHz grade's clock (8.0 ns) holds for the 2K as well. The generated tables
are the 2K's, from the routed chip of release 3.0.3's layout. Release 2.2's generated tables stand in
the integration notes at its commit ``c8a12a0``, with its figures in the run record Release 2.2, and
the figures of release 2.2 and release 1.3 that the board needs are kept below beside the 2K's.

Package and pads
----------------

The die has 72 pads, 18 on each side. Pads are numbered as the package pins, in the usual QFN way:
counter-clockwise seen from the top, with pad 1 at the top of the west side. Pads 1 to 18 run down
the west side, 19 to 36 east along the south side, 37 to 54 up the east side and 55 to 72 west along
the north side. The die is mounted with its west side along pins 1 to 18, and each pad is bonded to
the pin of the same number.

There are 54 signal pads (41 inputs in ``sg13g2_IOPadIn`` cells, 12 outputs in
``sg13g2_IOPadOut16mA`` cells and ``spi_miso`` in a ``sg13g2_IOPadTriOut16mA`` cell, all 16 mA drive,
except that the 125 MHz grade drives ``host_clk`` from the kit's ``sg13g2_IOPadOut30mA``, a 30 mA
pad in the same 80 x 180 um footprint) and 18 supply pads: four ``VDD`` (core, 1.2 V), four ``VSS``, five ``IOVDD`` (pads, 3.3 V) and five
``IOVSS``. Signal pads switch at the ``IOVDD`` level, so the ADC, the FPGA and the SPI master must
drive and accept 3.3 V levels. Every output but ``spi_miso`` is push-pull. ``spi_miso`` is high
impedance while ``spi_cs_n`` is high, so the MISO line can be shared with other SPI devices.

The pad supply runs round the ring by abutment. The west and south sides, which carry only inputs,
have no ``IOVDD`` or ``IOVSS`` pads and draw the pad supply through the ring from the east and
north.

The host port's ten outputs (pads 44 to 53) sit between three ``IOVDD`` and two ``IOVSS`` pads
(37 to 43) and two ``IOVSS`` pads (54 and 55). Each 10 pF load takes 33 pC an edge at 3.3 V
whatever the pad's drive, so the 30 mA ``host_clk`` pad draws no more charge than a 16 mA one; it
draws it faster. As an estimate from C dV/dt over 80% of the pad supply (3.0 V at
slow, 3.6 V at fast) and the transitions in the table below, the nine data and valid pads, which
switch together on the rising edge of ``adc_clk``, draw up to about 60 mA at the slow corner and
150 mA at the fast one, while ``host_clk`` draws about 10 mA and 24 mA on the falling edge, half a
period away from them. The faster clock pad therefore adds no current at the port's
own switching instant. No simultaneous-switching analysis of the pad ring was made.

The list below is generated from the routed layout by ``flow/handoff_tables.py`` (``make
pad-table``), and ``make check-pads`` fails when the layout no longer matches it. It is the 2K's.
Order, side, cell, direction and the centres of the pad cell and of its bond pad come from the
layout and the pad cells' LEF. Centres are in um from the die's lower-left corner, seen from the
top. The function and test-mode columns come from the description table ``flow/pad_uses.tsv``,
keyed by port or supply net. On the grades' die every column but the centres is the same, except
that release 1.3 drives ``host_clk`` from a 16 mA pad.

.. PAD LIST: generated from the routed layout by flow/handoff_tables.py, do not edit

=== ============ ===== ====================== ====== ====================== =============== ==================== ======================================================= =============================
pad name         side  cell                   dir    type                   pad centre (um) bond pad centre (um) function                                                test mode
=== ============ ===== ====================== ====== ====================== =============== ==================== ======================================================= =============================
1   adc_d0[7]    west  sg13g2_IOPadIn         in     input                  222.0, 2373.0   97.0, 2373.0         ADC channel 0 (laser sync), bit 7
2   adc_d0[6]    west  sg13g2_IOPadIn         in     input                  222.0, 2256.0   97.0, 2256.0         ADC channel 0 (laser sync), bit 6
3   adc_d0[5]    west  sg13g2_IOPadIn         in     input                  222.0, 2138.0   97.0, 2138.0         ADC channel 0 (laser sync), bit 5
4   adc_d0[4]    west  sg13g2_IOPadIn         in     input                  222.0, 2020.0   97.0, 2020.0         ADC channel 0 (laser sync), bit 4
5   adc_d0[3]    west  sg13g2_IOPadIn         in     input                  222.0, 1902.0   97.0, 1902.0         ADC channel 0 (laser sync), bit 3
6   adc_d0[2]    west  sg13g2_IOPadIn         in     input                  222.0, 1784.0   97.0, 1784.0         ADC channel 0 (laser sync), bit 2
7   adc_d0[1]    west  sg13g2_IOPadIn         in     input                  222.0, 1667.0   97.0, 1667.0         ADC channel 0 (laser sync), bit 1
8   adc_d0[0]    west  sg13g2_IOPadIn         in     input                  222.0, 1549.0   97.0, 1549.0         ADC channel 0 (laser sync), bit 0
9   VSS          west  sg13g2_IOPadVss        ground core ground            222.0, 1431.0   97.0, 1431.0         core return
10  adc_clk      west  sg13g2_IOPadIn         in     input                  222.0, 1313.0   97.0, 1313.0         ADC sample clock, 125 MHz, core clock                   scan clock, 25 MHz
11  adc_d1[7]    west  sg13g2_IOPadIn         in     input                  222.0, 1195.0   97.0, 1195.0         ADC channel 1 (detector 1), bit 7
12  adc_d1[6]    west  sg13g2_IOPadIn         in     input                  222.0, 1078.0   97.0, 1078.0         ADC channel 1 (detector 1), bit 6
13  adc_d1[5]    west  sg13g2_IOPadIn         in     input                  222.0, 960.0    97.0, 960.0          ADC channel 1 (detector 1), bit 5
14  adc_d1[4]    west  sg13g2_IOPadIn         in     input                  222.0, 842.0    97.0, 842.0          ADC channel 1 (detector 1), bit 4
15  adc_d1[3]    west  sg13g2_IOPadIn         in     input                  222.0, 724.0    97.0, 724.0          ADC channel 1 (detector 1), bit 3
16  adc_d1[2]    west  sg13g2_IOPadIn         in     input                  222.0, 606.0    97.0, 606.0          ADC channel 1 (detector 1), bit 2
17  adc_d1[1]    west  sg13g2_IOPadIn         in     input                  222.0, 489.0    97.0, 489.0          ADC channel 1 (detector 1), bit 1
18  adc_d1[0]    west  sg13g2_IOPadIn         in     input                  222.0, 371.0    97.0, 371.0          ADC channel 1 (detector 1), bit 0
19  adc_d2[0]    south sg13g2_IOPadIn         in     input                  371.0, 222.0    371.0, 97.0          ADC channel 2 (detector 2), bit 0
20  adc_d2[1]    south sg13g2_IOPadIn         in     input                  489.0, 222.0    489.0, 97.0          ADC channel 2 (detector 2), bit 1
21  adc_d2[2]    south sg13g2_IOPadIn         in     input                  606.0, 222.0    606.0, 97.0          ADC channel 2 (detector 2), bit 2
22  adc_d2[3]    south sg13g2_IOPadIn         in     input                  724.0, 222.0    724.0, 97.0          ADC channel 2 (detector 2), bit 3
23  adc_d2[4]    south sg13g2_IOPadIn         in     input                  842.0, 222.0    842.0, 97.0          ADC channel 2 (detector 2), bit 4
24  adc_d2[5]    south sg13g2_IOPadIn         in     input                  960.0, 222.0    960.0, 97.0          ADC channel 2 (detector 2), bit 5
25  adc_d2[6]    south sg13g2_IOPadIn         in     input                  1078.0, 222.0   1078.0, 97.0         ADC channel 2 (detector 2), bit 6
26  adc_d2[7]    south sg13g2_IOPadIn         in     input                  1195.0, 222.0   1195.0, 97.0         ADC channel 2 (detector 2), bit 7
27  VDD          south sg13g2_IOPadVdd        power  core supply            1313.0, 222.0   1313.0, 97.0         1.2 V
28  VSS          south sg13g2_IOPadVss        ground core ground            1431.0, 222.0   1431.0, 97.0         core return
29  adc_d3[0]    south sg13g2_IOPadIn         in     input                  1549.0, 222.0   1549.0, 97.0         ADC channel 3 (detector 3), bit 0                       scan_in[0], chain 0
30  adc_d3[1]    south sg13g2_IOPadIn         in     input                  1667.0, 222.0   1667.0, 97.0         ADC channel 3 (detector 3), bit 1                       scan_in[1], chain 1
31  adc_d3[2]    south sg13g2_IOPadIn         in     input                  1784.0, 222.0   1784.0, 97.0         ADC channel 3 (detector 3), bit 2                       scan_in[2], chain 2
32  adc_d3[3]    south sg13g2_IOPadIn         in     input                  1902.0, 222.0   1902.0, 97.0         ADC channel 3 (detector 3), bit 3                       scan_in[3], chain 3
33  adc_d3[4]    south sg13g2_IOPadIn         in     input                  2020.0, 222.0   2020.0, 97.0         ADC channel 3 (detector 3), bit 4
34  adc_d3[5]    south sg13g2_IOPadIn         in     input                  2138.0, 222.0   2138.0, 97.0         ADC channel 3 (detector 3), bit 5
35  adc_d3[6]    south sg13g2_IOPadIn         in     input                  2256.0, 222.0   2256.0, 97.0         ADC channel 3 (detector 3), bit 6
36  adc_d3[7]    south sg13g2_IOPadIn         in     input                  2373.0, 222.0   2373.0, 97.0         ADC channel 3 (detector 3), bit 7
37  IOVSS        east  sg13g2_IOPadIOVss      ground pad ground             2522.0, 371.0   2647.0, 371.0        pad return
38  IOVDD        east  sg13g2_IOPadIOVdd      power  pad supply             2522.0, 489.0   2647.0, 489.0        3.3 V
39  VSS          east  sg13g2_IOPadVss        ground core ground            2522.0, 606.0   2647.0, 606.0        core return
40  VDD          east  sg13g2_IOPadVdd        power  core supply            2522.0, 724.0   2647.0, 724.0        1.2 V
41  IOVDD        east  sg13g2_IOPadIOVdd      power  pad supply             2522.0, 842.0   2647.0, 842.0        3.3 V
42  IOVSS        east  sg13g2_IOPadIOVss      ground pad ground             2522.0, 960.0   2647.0, 960.0        pad return
43  IOVDD        east  sg13g2_IOPadIOVdd      power  pad supply             2522.0, 1078.0  2647.0, 1078.0       3.3 V
44  host_data[0] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 1195.0  2647.0, 1195.0       host port byte, bit 0                                   scan_out[0], chain 0
45  host_data[1] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 1313.0  2647.0, 1313.0       host port byte, bit 1                                   scan_out[1], chain 1
46  host_data[2] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 1431.0  2647.0, 1431.0       host port byte, bit 2                                   scan_out[2], chain 2
47  host_data[3] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 1549.0  2647.0, 1549.0       host port byte, bit 3                                   scan_out[3], chain 3
48  host_clk     east  sg13g2_IOPadOut30mA    out    30 mA output           2522.0, 1667.0  2647.0, 1667.0       forwarded clock, adc_clk inverted                       scan clock inverted
49  host_valid   east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 1784.0  2647.0, 1784.0       host port byte valid
50  host_data[4] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 1902.0  2647.0, 1902.0       host port byte, bit 4
51  host_data[5] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 2020.0  2647.0, 2020.0       host port byte, bit 5
52  host_data[6] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 2138.0  2647.0, 2138.0       host port byte, bit 6
53  host_data[7] east  sg13g2_IOPadOut16mA    out    16 mA output           2522.0, 2256.0  2647.0, 2256.0       host port byte, bit 7
54  IOVSS        east  sg13g2_IOPadIOVss      ground pad ground             2522.0, 2373.0  2647.0, 2373.0       pad return
55  IOVSS        north sg13g2_IOPadIOVss      ground pad ground             2373.0, 2522.0  2373.0, 2647.0       pad return
56  status_irq   north sg13g2_IOPadOut16mA    out    16 mA output           2256.0, 2522.0  2256.0, 2647.0       interrupt request
57  status_lock  north sg13g2_IOPadOut16mA    out    16 mA output           2138.0, 2522.0  2138.0, 2647.0       PLL locked, from a register (STATUS.LOCK a cycle later)
58  VDD          north sg13g2_IOPadVdd        power  core supply            2020.0, 2522.0  2020.0, 2647.0       1.2 V
59  IOVDD        north sg13g2_IOPadIOVdd      power  pad supply             1902.0, 2522.0  1902.0, 2647.0       3.3 V
60  spi_miso     north sg13g2_IOPadTriOut16mA out    16 mA tri-state output 1784.0, 2522.0  1784.0, 2647.0       SPI data out, high impedance while spi_cs_n is high     driven while spi_cs_n is low
61  spi_mosi     north sg13g2_IOPadIn         in     input                  1667.0, 2522.0  1667.0, 2647.0       SPI data in
62  spi_cs_n     north sg13g2_IOPadIn         in     input                  1549.0, 2522.0  1549.0, 2647.0       SPI chip select, active low
63  spi_sck      north sg13g2_IOPadIn         in     input                  1431.0, 2522.0  1431.0, 2647.0       SPI clock, mode 0, up to 20 MHz                         not used
64  VSS          north sg13g2_IOPadVss        ground core ground            1313.0, 2522.0  1313.0, 2647.0       core return
65  IOVSS        north sg13g2_IOPadIOVss      ground pad ground             1195.0, 2522.0  1195.0, 2647.0       pad return
66  frame_sync   north sg13g2_IOPadIn         in     input                  1078.0, 2522.0  1078.0, 2647.0       frame start, rising edge, asynchronous
67  line_sync    north sg13g2_IOPadIn         in     input                  960.0, 2522.0   960.0, 2647.0        line start, rising edge, asynchronous
68  IOVDD        north sg13g2_IOPadIOVdd      power  pad supply             842.0, 2522.0   842.0, 2647.0        3.3 V
69  VDD          north sg13g2_IOPadVdd        power  core supply            724.0, 2522.0   724.0, 2647.0        1.2 V
70  scan_en      north sg13g2_IOPadIn         in     input                  606.0, 2522.0   606.0, 2647.0        low in operation                                        high to shift, low to capture
71  test_mode    north sg13g2_IOPadIn         in     input                  489.0, 2522.0   489.0, 2647.0        low in operation                                        high
72  rst_n        north sg13g2_IOPadIn         in     input                  371.0, 2522.0   371.0, 2647.0        chip reset, active low, asynchronous                    drives every reset
=== ============ ===== ====================== ====== ====================== =============== ==================== ======================================================= =============================

.. END OF PAD LIST

Die size and bond plan
~~~~~~~~~~~~~~~~~~~~~~

The 2K's six 1024x64 line memories take 1.735 mm2 against 0.993 mm2 in the grades, so its core is
sized again for 56% utilization, from the standard-cell area of the routed chip in release 3.0's
core (634,104 um2): sqrt((634,104 + 1,735,144) / 0.56) = 2,056.9 um, set on the row grid at
2,056.80 x 2,056.32 um.
The pad ring keeps the 125 MHz grade's pad cells and order, 18 slots a side, and about 345 um from
core edge to die edge as in the grades, so the die grows with the core. Each side keeps 132 um from
the die edge to the pad cells and a 180 um corner cell at each end, and the 18 slots share what is
left:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 100 and 125 MHz grades
     - Stanwood-PCD 2K
   * - die
     - 2,339.82 um square, 5.475 mm2
     - 2,744.28 um square, 7.531 mm2
   * - pad slot pitch, (die - 2 x (132 + 180)) / 18
     - 95.3 um
     - 117.8 um
   * - bond pad centres along a side, from the die's corner
     - 360 to 1,980 um
     - 371 to 2,373 um
   * - bond pad centre, from the die edge
     - 97 um
     - 97 um

The bond pads are 70 x 70 um and sit outside each pad cell, between 62 and 132 um from the die edge,
in both dies. The grades' positions come from release 2.2's routed chip, rebuilt by ``make
release-2.2``, through the same generator. The 2K's die stays under the limits' ceiling of 7.7 mm2.

The 2K goes into the same QFN-72 with the same pin numbering and functions, and each pad is still
bonded to the pin of the same number. The die is 404 um wider, so:

- The package's die-attach pad must take a 2.75 mm square die, against 2.34 mm.
- With the die centred, the die edge and every bond pad lie 202 um nearer the leads than on the
  grades' die. Along each side the pads spread with the longer pitch, so the end pads of a side sit
  about 191 um further out from the side's centre, towards leads that are spread wider still. Every
  bond wire therefore gets shorter, by about 0.2 mm in the middle of a side, and the wires at the
  ends of a side run at a smaller angle.
- The bond diagram must be drawn again from the 2K's bond pad centres in the pad list.

No bond-wire length or angle check, no die-to-lead clearance check and no check of the package's
cavity or die-attach pad was made for the 2.75 mm die, because the project holds no package
drawing. The assembly house's rules for the shortest wire and for the die size in this package
must confirm the bond plan before the 2K is assembled.

Board timing
------------

Budgets at the pins are those of the specification (sections Pins and SPI) and of the functional
constraints. Outputs are timed into 10 pF each, except ``spi_miso``, which is timed into 9.5 pF.
The board must keep the MISO line's load, with every other device on it, at 9.5 pF or less.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - interface
     - requirement at the pins
   * - ADC inputs
     - ``adc_d0`` to ``adc_d3`` valid from 1.0 ns to 4.5 ns after the rising edge of ``adc_clk``
   * - host port
     - ``host_data`` and ``host_valid`` meet the FPGA's 3.5 ns setup and 1.0 ns hold at the rising
       edge of ``host_clk``
   * - SPI inputs
     - mode 0, ``spi_sck`` up to 20 MHz, ``spi_mosi`` and ``spi_cs_n`` with 5 ns setup and hold at
       the rising edge of ``spi_sck``
   * - ``spi_miso``
     - launched on the falling edge of ``spi_sck`` and valid 15 ns later, which leaves the master
       10 ns before the next rising edge at 20 MHz. Driven at most 6.22 ns after ``spi_cs_n`` falls
       and released at most 3.75 ns after it rises in release 2.2 (6.10 and 3.62 ns in release
       1.3, slow corner, 9.5 pF), so the line is driven from the second rising edge of a frame on.
       The 2K's delays are not yet measured
   * - ``line_sync``, ``frame_sync``
     - asynchronous, active on the rising edge, high for at least 30 ns. Rising edges of
       ``line_sync`` at least 32 ``adc_clk`` periods apart
   * - ``rst_n``
     - asynchronous assertion, release while ``adc_clk`` runs
   * - ``status_lock``, ``status_irq``
     - levels from registers, read without a clock

Paths from the asynchronous inputs to their first flop, and from the status registers to their
pads, are bounded to one core period (10 ns in the 100 MHz grade, 8.0 ns in the 125 MHz grade and
the 2K) and have no hold check, because they enter two-flop synchronizers or are read as levels.

Margins
~~~~~~~

The generated figures are the 2K's, from the routed database of release 3.0.3's layout and its
hand-off SPEF, which equals the sign-off's extraction. The README names the commit of the release
run. The timer reads one corner a session and gives the worst slack (ns) of each interface against
the budgets above. The slow corner is 1.08 V and 125 C (pads at 3.0 V), the fast corner 1.32 V and
-40 C (pads at 3.6 V). Both take 5% on-chip variation, 0.3 ns setup and 0.05 ns hold uncertainty.
Inputs are driven by the kit's ``sg13g2_buf_4`` model. The plan requires setup at the slow corner
and hold at both, and the fast corner's setup is shown for completeness.

``make margin-table`` runs the timer (``flow/port_margins.tcl``, functional and test mode at each
corner) on the final routed database and rewrites the tables below, and ``make check-margins`` fails
when they differ from that database. The timer's reports, with the worst path of each row, are kept
in ``build/handoff``.

.. PORT MARGINS: generated from the timer's reports by flow/handoff_tables.py, do not edit

============================================= =========== =========== =========== ===========
interface                                     setup, slow hold, slow  setup, fast hold, fast
============================================= =========== =========== =========== ===========
ADC inputs at ``adc_clk``                     +1.78       +0.69       +2.67       +0.81
host port outputs at ``host_clk``             +0.56       +0.83       +0.39       +1.76
``spi_mosi``, ``spi_cs_n`` at ``spi_sck``     +2.65       +3.45       +3.81       +4.30
``spi_miso`` at ``spi_sck``                   +6.53       +7.65       +11.31      +6.01
``line_sync``, ``frame_sync``, ``rst_n``      +4.25       not checked +6.40       not checked
``status_lock``, ``status_irq``               +2.29       not checked +5.64       not checked
every path, functional mode                   +0.05       +0.26       +0.39       +0.07
test mode: ``scan_in`` on ``adc_d3[3:0]``     +10.46      +4.72       +10.07      +4.84
test mode: ``scan_en``                        +4.55       +7.26       +8.08       +5.54
test mode: ``rst_n``                          +8.37       +3.67       +9.19       +4.37
test mode: ``scan_out`` on ``host_data[3:0]`` +20.37      +7.32       +25.82      +2.79
every path, test mode                         +0.83       +0.26       +5.97       +0.07
============================================= =========== =========== =========== ===========

Edges at the pins, ns, early to late:

=================================================== ============ ============
edge                                                slow         fast
=================================================== ============ ============
``adc_clk`` falling to ``host_clk`` rising          7.53 to 8.40 3.26 to 3.63
``adc_clk`` rising to ``host_data``, ``host_valid`` 6.10 to 7.24 2.37 to 3.07
=================================================== ============ ============

Transitions at the bond pins into 10 pF, 10% to 90%, rise / fall, ns:

========================================== =========== ===========
pin                                        slow        fast
========================================== =========== ===========
``host_clk``                               2.44 / 2.54 1.18 / 1.22
``host_data``, ``host_valid``, slowest pad 3.75 / 3.54 1.73 / 1.61
========================================== =========== ===========

.. END OF PORT MARGINS

The 100 MHz grade's margins, from release 1.3's routed database (release 1.1's chip, with metal-only
changes) by the same timer, as its release left them; this table is not regenerated:

============================================= =========== =========== =========== ===========
interface, 100 MHz grade (release 1.3)        setup, slow hold, slow  setup, fast hold, fast
============================================= =========== =========== =========== ===========
ADC inputs at ``adc_clk``                     +3.73       +0.73       +4.61       +0.86
host port outputs at ``host_clk``             +0.81       +2.65       +1.05       +3.16
``spi_mosi``, ``spi_cs_n`` at ``spi_sck``     +3.39       +3.51       +4.16       +4.33
``spi_miso`` at ``spi_sck``                   +7.41       +7.61       +11.61      +6.00
``line_sync``, ``frame_sync``, ``rst_n``      +5.66       not checked +8.23       not checked
``status_lock``, ``status_irq``               +4.15       not checked +7.61       not checked
every path, functional mode                   +0.79       +0.25       +1.05       +0.09
test mode: ``scan_in`` on ``adc_d3[3:0]``     +10.32      +4.74       +10.01      +4.87
test mode: ``scan_en``                        +6.69       +4.74       +8.78       +4.76
test mode: ``rst_n``                          +7.78       +3.97       +8.95       +4.52
test mode: ``scan_out`` on ``host_data[3:0]`` +20.24      +6.62       +25.88      +2.54
every path, test mode                         +1.83       +0.25       +6.36       +0.09
============================================= =========== =========== =========== ===========

=================================================== ============ ============
edge, 100 MHz grade (release 1.3)                   slow         fast
=================================================== ============ ============
``adc_clk`` falling to ``host_clk`` rising          6.65 to 7.43 2.84 to 3.17
``adc_clk`` rising to ``host_data``, ``host_valid`` 5.96 to 7.04 2.31 to 2.99
=================================================== ============ ============

The 125 MHz grade's host port, from release 2.2's routed chip by the same timer, as its release left
it; this table is not regenerated:

=================================================== ============= =============
host port, 125 MHz grade (release 2.2)              slow          fast
=================================================== ============= =============
setup / hold at ``host_clk``                        +0.46 / +1.00 +0.38 / +1.83
``adc_clk`` falling to ``host_clk`` rising          7.24 to 8.08  3.13 to 3.50
``adc_clk`` rising to ``host_data``, ``host_valid`` 5.99 to 6.99  2.32 to 2.97
=================================================== ============= =============

In the 125 MHz grade the half period is 1.0 ns shorter than in the 100 MHz grade. Two delay cells
ahead of the ``host_clk`` pad (``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1``) and the
30 mA pad together move the forwarded clock's edge at the pin 0.59 to 0.65 ns later than in
release 1.3 at the slow corner and 0.29 to 0.33 ns later at the fast one, so the host port keeps
+0.46 ns of setup at slow and +0.38 ns at fast, where the 100 MHz grade had +0.81 and +1.05 ns.
Its hold falls from +2.65 to +1.00 ns at slow.

The 2K's clock tree is longer (Clock tree and hold closure, section Stanwood-PCD 2K), so its host
port registers are clocked later and the data reach the pins 0.11 to 0.25 ns later at slow than in
release 2.2. The chain ahead of the ``host_clk`` pad was derived again at both corners and has three
cells, ``sg13g2_dlygate4sd3_1`` and then two ``sg13g2_dlygate4sd1_1``, one more than release 2.2.
On the routed chip of release 3.0.3's layout the forwarded clock's edge at the pin comes 0.29 to
0.32 ns later than in release 2.2 at slow and 0.13 ns later at fast. The port keeps
+0.56 ns of setup at slow and +0.39 ns at fast, no less than release 2.2. A routed trial of the 2K
with release 2.2's two cells kept only +0.32 and +0.30 ns. The third cell is paid for with hold at
the slow corner, +0.83 ns against +1.00 ns in release 2.2. Hold at the fast corner is +1.76 ns.

The hold figure of ``spi_miso`` is that of the pad's enable, which follows ``spi_cs_n``. The data
itself changes on the falling edge of ``spi_sck``, half a period after the master has sampled.
``make miso-enable`` gives the enable and release delays of the specification's shared MISO table.

Forwarded host clock
--------------------

``host_clk`` is ``adc_clk`` inverted in the core and driven out through its own pad, between
``host_data[3]`` and ``host_valid`` on the east side. It is a 16 mA pad in the 100 MHz grade. The
125 MHz grade and the 2K use a 30 mA pad behind a chain of delay cells, two in release 2.2 and three
in the 2K. The port's bytes change on the rising edge of ``adc_clk`` and ``host_clk`` rises half a
period later, in the middle of each byte. Both go through pad cells of the same kind into the same
load, so their delays from ``adc_clk`` track over the corners (edge tables above), while the delay
of the port from ``adc_clk`` changes by several nanoseconds.

- The FPGA must capture the port on ``host_clk``, not on its own copy of ``adc_clk``.
- Route ``host_clk`` with the data at matched length and load. Skew between them on the board comes
  straight off the host port's setup or hold margin.
- ``host_clk`` runs whenever ``adc_clk`` runs, also in reset and in test mode, where it carries the
  scan clock inverted.
- ``host_clk`` rises on the falling edge of ``adc_clk``. The margins assume a 50% duty cycle of
  ``adc_clk`` at its pad. A high time shorter than half the period by *d* moves ``host_clk`` *d*
  earlier against the data: the FPGA's setup margin loses *d* and its hold gains *d*; a longer high
  time does the reverse. The high time must therefore lie between half the period less the port's
  smallest setup margin over the corners and half the period plus its smallest hold margin, the
  ADC clock's jitter included. The bounds are:

  .. list-table::
     :header-rows: 1
     :widths: 34 22 22 22

     * - chip
       - setup, hold margin
       - shortest high time
       - longest high time
     * - 100 MHz grade (release 1.3)
       - +0.81, +2.65 ns
       - 4.19 ns (41.9%)
       - 7.65 ns (76.5%)
     * - 125 MHz grade (release 2.2)
       - +0.38, +1.00 ns
       - 3.62 ns (45.3%)
       - 5.00 ns (62.5%)
     * - Stanwood-PCD 2K
       - +0.39, +0.83 ns
       - 3.61 ns (45.1%)
       - 4.83 ns (60.4%)

  The 2K's bounds are from the routed chip of release 3.0.3's layout and follow the generated table
  above when it changes.
- At 125 MHz the 16 mA pads' edges into 10 pF (3.75 ns rising at slow) are close to the 4.0 ns half
  period, so ``host_clk`` uses the 30 mA pad (2.44 ns rising, 2.54 ns falling), which reaches full
  swing within each half period. The data pads stay at 16 mA: each changes at most once a period.

Host records
------------

Each finished line group leaves as one record of ``12 + 12 * PIXELS`` bytes in consecutive cycles,
with ``host_valid`` high for every byte (Stanwood-PCD interface, section Host port). The port has no
flow control, so the FPGA must take a whole record at one byte a cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 100 MHz grade
     - 125 MHz grade
     - Stanwood-PCD 2K
   * - ``PIXELS`` range, reset value
     - 1 to 1,024, 1,024
     - 1 to 1,024, 1,024
     - 1 to 2,048, 2,048
   * - longest record
     - 12,300 bytes
     - 12,300 bytes
     - 24,588 bytes
   * - its length on the port
     - 123.0 us
     - 98.4 us
     - 196.7 us
   * - ``ID``
     - 0x5350
     - 0x5350
     - 0x534B

An FPGA that holds a record whole before passing it on needs a buffer of 24,588 bytes for the 2K,
twice the grades' 12,300. Note that the 2K's ``PIXELS`` resets to 2048, so a 2K left at its reset
geometry sends records of the full 24,588 bytes. Bytes 4 and 5 of each record give its pixel count,
and ``ID`` tells the chips apart, so one FPGA design can serve all three chips. A record starts up
to 30 cycles after its group's last pixel, so after ``RUN`` falls the readout may still be sending
one for up to 24,616 cycles in the 2K (12,328 in the grades), which ``STATUS.READOUT_BUSY`` shows.

Start-up and reset
------------------

1. Hold ``rst_n`` low while the supplies and ``adc_clk`` start. Keep ``test_mode`` and ``scan_en``
   low and ``spi_cs_n`` high.
2. Release ``rst_n`` with ``adc_clk`` running. The core leaves reset two ``adc_clk`` edges later, and
   the SPI logic waits until it has seen ``spi_cs_n`` high.
3. Start the first SPI frame at least 100 ns after ``rst_n`` rises.
4. Load the coefficient words (``COEF_ADDR``, ``COEF_DATA0`` to ``3``, ``COEF_CMD``), thresholds,
   detector delays, baselines, PLL settings and line geometry. ``PERIOD_INIT`` is taken only while
   ``CONTROL.RUN`` is 0.
5. Set ``CONTROL.RUN``. The PLL seeds on the first laser crossing, and ``status_lock`` rises after
   ``LOCK_COUNT`` crossings inside ``LOCK_WINDOW``. The reset gains (``KP`` = 0x40, ``KI`` = 0x10)
   suit the 9-cycle loop latency, two to three laser periods at 20 to 32 MHz.
6. Pulse ``frame_sync``, then ``line_sync`` at the start of each line. A record leaves on the host
   port after each group of ``REPEATS`` lines.

``CONTROL.ACQ_RESET`` holds the datapath alone in reset, with ``host_valid`` and ``status_lock``
low, while the register file and the SPI keep working. The datapath leaves reset two cycles after
the bit is cleared.

SPI access
----------

Frames are mode 0, most significant bit first, at up to 20 MHz. The first byte is
``{W, ADDR[6:0]}``.

- Write (``W`` = 1): 16 data bits follow. The register is written once the 24th bit has been
  sampled and takes effect in the core within 60 ns of the 24th rising edge. Further bits are
  ignored.
- Read (``W`` = 0): a dummy byte follows, with ``spi_miso`` low, and then the 16 register bits. The
  first of them is driven after the falling edge that follows the 16th rising edge.
- ``spi_cs_n`` falls while ``spi_sck`` is low, every change of ``spi_cs_n`` keeps 5 ns clear of the
  rising edges of ``spi_sck``, and ``spi_cs_n`` stays high for at least 50 ns between frames. The
  chip's timing of the first bit and of its chip-select synchronizer relies on these three rules.
- A frame that ends early has no effect beyond a read already made.
- ``spi_miso`` is driven only while ``spi_cs_n`` is low, and low outside read data. At the first
  rising edge of a frame the line may still be released, and from the second on it is driven.

Test mode and scan
------------------

With ``test_mode`` high, ``adc_clk`` is the scan clock of every flop, the SPI domain included, and
``rst_n`` drives every reset directly, so it must stay high while patterns shift and capture.
``scan_en`` high shifts the four chains, low captures. ``host_data[7:4]``, ``host_valid`` and
``host_clk`` keep their functional sources.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 12 44

   * - chain
     - scan input
     - scan output
     - flops
     - contents
   * - 0
     - ``adc_d3[0]``
     - ``host_data[0]``
     - 1,072 (1,014)
     - the falling-edge ``spi_miso`` flop first, then the SPI domain, one lockup latch and core flops
   * - 1
     - ``adc_d3[1]``
     - ``host_data[1]``
     - 1,072 (1,014)
     - core flops
   * - 2
     - ``adc_d3[2]``
     - ``host_data[2]``
     - 1,072 (1,014)
     - core flops, the ``status_lock`` register among them in the 125 MHz grade
   * - 3
     - ``adc_d3[3]``
     - ``host_data[3]``
     - 1,071 (1,015)
     - core flops, the ``status_lock`` register among them in release 1.3

The flop counts are the 125 MHz grade's, with release 1.3's in parentheses. The 2K's chains are
longer by its wider line word registers, and its patterns give their length. Every functional flop
is on a chain. In release 1.3 that includes the ``status_lock`` register that release 1.1 added,
which release 1.3 put on chain 3 through a spare multiplexer. The spare registers (27 in the grade,
29 in release 1.3), whose clocks are tied low, are not. A load takes one cycle without a clock and
then as many scan clocks as the longest chain has flops (1,072 in the grade, 1,015 in release 1.3).
The scan clock is 25 MHz (40 ns). The tester drives inputs 5 ns to 10 ns after the rising edge of
``adc_clk`` and needs outputs valid 10 ns before the next rising edge. The test-mode rows of the
margin table are measured against these figures.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The patterns are applied as the Stanwood-PCD interface, section Test mode, gives them: a chain
test, then for each pattern a load with the previous unload, a capture set-up cycle and one capture
cycle, at the times above. ``make atpg`` writes them for the 2K as STIL
(``build/atpg/stanwood2k/stanwood2k.stil``) from the routed database, and ``make
atpg-release-1.3`` for release 1.3. The STIL carries the signal groups, one 40 ns waveform table
(clock up at 0 ns and down at 20 ns, inputs at 5 ns, strobe at 30 ns), the four chains with their
cells, the set-up, load-unload and capture procedures, and the patterns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 125 MHz grade
     - release 1.3
   * - test coverage (fault coverage)
     - 96.28 % (93.71 %)
     - 96.51 % (93.97 %)
   * - patterns, of which reset patterns
     - 1,768, 13
     - 1,241, 13
   * - vectors, chain test included
     - 1,904,077
     - 1,266,644
   * - test time at 25 MHz
     - 76.2 ms
     - 50.7 ms

The 125 MHz grade's figures are from its release run at ``c8a12a0``. The 2K's will come from its
release run.

Capture runs at the 25 MHz scan clock only. No transition (at-speed) patterns are made, and there
is no scan compression. The memories are black boxes to the patterns, so the logic that only a
memory can show stays untested by them (the run records Release 2.1 and Release 2.2 give the
share). In the 125 MHz grade and the 2K the memories themselves are tested by the memory test
below. Release 1.3 has none.

Memory test
~~~~~~~~~~~

The memory test of the 125 MHz grade and the 2K (Stanwood-PCD interface, section Memory test) runs
in functional mode, with ``test_mode`` and ``scan_en`` low and ``adc_clk`` at 125 MHz, through the
SPI pins alone. Each pattern resets the chip and reads ``ID`` (0x5350 in the 125 MHz grade, 0x534B
in the 2K). It then writes ``MBIST_CONTROL`` with the key 0x4D and ``START``, waits, and reads the
results with every data bit compared on ``spi_miso``. The injection pattern first writes
``MBIST_INJECT`` and reads it back, and its start also carries ``INJECT``, the element and the
background.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - tester cycle
     - 8.0 ns, one ``adc_clk`` period, clock high from 0 to 4 ns
   * - input change, output strobe
     - 2 ns and 7 ns after the rising edge of ``adc_clk``
   * - ``spi_sck``
     - 64 ns (15.625 MHz), 32 ns low and 32 ns high
   * - ``spi_mosi``
     - changes with the falling edge of ``spi_sck``
   * - ``spi_cs_n``
     - falls 32 ns before the first rising edge, rises 64 ns after the last, and stays high for
       64 ns between frames
   * - ``spi_miso``
     - strobed 21 ns after each falling edge of ``spi_sck``, 11 ns before the next rising edge

The SPI runs at 64 ns because 50 ns is off the 8 ns grid and 56 ns would leave a high time under
25 ns. The wait after the start puts the read of ``MBIST_STATUS`` the test's length, 8 cycles for
the write to reach the core and 64 cycles of margin after the 24th rising edge of the write. The
2K's test is longer by the masked-write check on its line memories. Its full test also reads
``BUSY`` 64 cycles before the test's end, because a test that left out the masked-write check would
have ended by then and would still read ``DONE`` later. That read's frame runs on for 208 cycles
after it samples, so the 2K's margin before the ``DONE`` read grows from 64 to 320 cycles.
An injected fail stops the test within 6 cycles of its compare, and that pattern reads the status
72 cycles after the stop. A test's cycles count from the edge that takes the start, and the reads'
from the 24th rising edge of the start's write.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 125 MHz grade
     - Stanwood-PCD 2K
   * - test, from the start
     - 22,533 cycles, 180.3 us
     - 30,725 cycles, 245.8 us
   * - ``MBIST_STATUS`` read with ``BUSY``
     - none
     - 30,661 cycles after the write
   * - ``MBIST_STATUS`` read with ``DONE``
     - 22,605 cycles after the write
     - 31,053 cycles after the write
   * - injected fail
     - macro 3, address 0x15A, element 4, background 1
     - macro 3, address 0x15A, element 6 step 0, background 0
   * - injected test stopped, status read
     - by cycle 19,798, read 19,870 cycles after the write
     - by cycle 14,045, read 14,117 cycles after the write

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - pattern
     - vectors
     - test time
     - expected reads
   * - full test, 125 MHz grade
     - 24,115
     - 192.9 us
     - ``MBIST_STATUS`` 0x0400; ``MBIST_FAIL_ADDR``, ``MBIST_FAIL_INFO`` and ``MBIST_REASON`` 0
   * - injected fail, 125 MHz grade
     - 21,852
     - 174.8 us
     - ``MBIST_STATUS`` 0x4408, ``MBIST_FAIL_ADDR`` 0x015A, ``MBIST_FAIL_INFO`` 0x00C3,
       ``MBIST_REASON`` 0
   * - full test, 2K
     - 32,563
     - 260.5 us
     - ``MBIST_STATUS`` 0x0200, then 0x0400; ``MBIST_FAIL_ADDR``, ``MBIST_FAIL_INFO`` and
       ``MBIST_REASON`` 0
   * - injected fail, 2K
     - 16,099
     - 128.8 us
     - ``MBIST_STATUS`` 0x4408, ``MBIST_FAIL_ADDR`` 0x015A, ``MBIST_FAIL_INFO`` 0x0C63 (step 0,
       both halves), ``MBIST_REASON`` 0

Each pattern resets the chip twice, the second time with an empty frame open, so that the SPI logic
starts from a known state in a simulation from unknown values as it does on the tester. ``make
bist-patterns`` writes both patterns in the project's pattern file and as STIL, for the 2K in
``build/atpg/stanwood2k/mbist/`` and with ``DESIGN_JSON=design125.json`` for the 125 MHz grade in
``build/atpg/stanwood125/mbist/``. ``make check-bist-patterns`` plays them through the routed
netlist and ``make check-bist-stil`` reads the STIL back. A tester compares no high impedance on
``spi_miso`` in these patterns. A test destroys the memories' contents, so the coefficients are
loaded again afterwards.

Known limits
------------

- The host port's setup margin is the smallest at any pin: at the slow corner in the 100 MHz grade
  (+0.81 ns), at the fast corner in the 125 MHz grade (+0.38 ns) and the 2K (+0.39 ns). Board skew between
  ``host_clk`` and the data, the ADC clock's duty-cycle error and any load above 10 pF come off it
  directly. In the 2K the third delay cell also narrows the ADC clock's allowed high time (section
  Forwarded host clock).
- The 10 pF load lies above the output pad's capacitance limit in the kit's Liberty, though inside
  its delay tables. Heavier loads are not characterized.
- The margins take the kit's ``sg13g2_buf_4`` as the driver of every input. The ADC's and the
  SPI master's own output timing enters only through the budgets.
- The margins are read on the hand-off SPEF, which equals the sign-off's extraction. The
  sign-off's slack check is the judge of timing.
- The kit's tri-state pads are characterized up to 10 pF on their pin. The MISO line's 9.5 pF, the
  pad's own 0.25 pF and the bond-pad wire stay inside the tables. A heavier MISO line is not
  characterized.
- The stuck-at patterns reach the test coverage given in section Stuck-at patterns. Capture runs at
  the 25 MHz scan clock only, no transition patterns are made, and there is no scan compression.
- The memories are tested by the memory test in the 125 MHz grade and the 2K only. Release 1.3
  ties their test ports off: there the coefficient memories can be written and read back over SPI,
  and the line memories are seen only through the host records. In every chip the memories'
  functional input pins are seen by neither the stuck-at patterns nor the memory test. In the 2K
  this includes each line memory's ``A_BM`` input stage and the functional leg of the half-select
  choice ahead of it.
- The west and south sides have no pad supply pads of their own.
- The 2K's bond plan is not checked: no bond-wire length or angle, die-to-lead clearance, cavity or
  die-attach pad check was made for its 2.75 mm die in the QFN-72.
- The 2K's ``spi_miso`` enable and release delays and its stuck-at figures are not yet measured.

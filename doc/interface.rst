Stanwood-PCD interface
======================

Stanwood-PCD takes four 8-bit channels from a 100 MS/s or 125 MS/s ADC, locks a digital PLL to the laser-sync
pulses on channel 0, classifies every laser pulse on detector channels 1 to 3 into zero, one, two or
three-plus photons, and sums the results per pixel over up to 16 line repeats. Completed lines leave
through an 8-bit host port. An SPI register file configures the chip.

This note gives what is seen at the pins and in the registers, exactly enough to verify the chip from
it. The reference model in ``model/`` follows it.

The chip comes in two speed grades with the same pins, registers and behaviour in core cycles: the
100 MHz grade (release 1.3) and the 125 MHz grade (release 2.2), whose ``adc_clk`` and ``host_clk``
run at up to 125 MHz. Every time below that is given in cycles holds for both. At 125 MS/s a 40 MHz
laser gives 3.125 samples a pulse, as a 32 MHz laser does at 100 MS/s. Where a figure in
nanoseconds differs between the grades, both are given.

Stanwood-PCD 2K (releases 3.0 to 3.0.3) is a derivative of the 125 MHz grade for lines of up to
2,048 pixels. It has that grade's pins, clock rates, registers, memory test and behaviour in core
cycles, so what this note says of the 125 MHz grade holds for it too. Where it differs, a paragraph
that begins "In Stanwood-PCD 2K" or an entry that names it says so: the range of ``PIXELS``, the
``ID`` value, the record length, the line memories' word of two pixels, and the memory test's
masked-write check, time and fail record. The standard chip is the 125 MHz grade without these differences.

This note describes releases 3.0.2 and 3.0.3, which differ in their layout alone. Release 3.0.1
differs from them in two places: after a line cut, a close that waits for the line memory can take
the first pulses of the new line's pixel 0 into the dropped line, and a ``line_sync`` sampled one
edge before its ``frame_sync`` drops a group whose last pixel ends in the cycle the line would have
acted (sections Synchronization and Pixel accumulation). Releases 1.3, 2.2 and 3.0 differ from them
in three places: a line cut within a few cycles after a pixel end can lose pulses of the new line's
pixel 0, a delay lowered while events are queued can close a pixel before its strobes fire, and a
``line_sync`` sampled one edge before its ``frame_sync`` is not taken together with it (sections
Synchronization, Early line sync and Pixel accumulation).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - pin
     - dir
     - function
   * - ``adc_clk``
     - in
     - 100 MHz (125 MHz in the 125 MHz grade) sample clock from the ADC. Core clock in functional mode, scan clock (25 MHz) in test mode
   * - ``adc_d0[7:0]``
     - in
     - channel 0, laser-sync photodiode, unsigned code
   * - ``adc_d1[7:0]`` to ``adc_d3[7:0]``
     - in
     - channels 1 to 3, detectors 1 to 3. ``adc_d3[3:0]`` carry ``scan_in[3:0]`` in test mode
   * - ``host_data[7:0]``
     - out
     - host port byte. ``host_data[3:0]`` carry ``scan_out[3:0]`` in test mode
   * - ``host_valid``
     - out
     - high for each byte of a line record
   * - ``host_clk``
     - out
     - ``adc_clk`` inverted. The host samples on its rising edge, in the middle of each byte
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - SPI data out, changes on the falling edge of ``spi_sck``, low outside read data. High
       impedance while ``spi_cs_n`` is high. Board load 9.5 pF at most
   * - ``line_sync``, ``frame_sync``
     - in
     - asynchronous, active on the rising edge
   * - ``status_lock``
     - out
     - PLL locked: ``STATUS.LOCK`` of the cycle before, from a register on the core clock
   * - ``status_irq``
     - out
     - any sticky status bit set whose ``IRQ_ENABLE`` bit is set
   * - ``rst_n``
     - in
     - asynchronous chip reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - scan test; both low in normal operation

Every output is specified into a board load of 10 pF, except ``spi_miso``, whose load is 9.5 pF at
most. The kit's tri-state pads are characterized up to 10 pF on their pin, and the pad's own 0.25 pF
and its bond-pad wire take the rest.

Time and samples
----------------

Cycle *n* is the core clock period that begins with rising edge *n* of ``adc_clk``. The ADC word
captured at edge *n* is sample *n* of its channel, and it sits in the channel's port register during
cycle *n*. The time base is the index of that sample modulo 256. Times are kept in samples, as Q8.6
(14 bits, modulo 256 samples) or Q8.24 (32 bits), and two times are compared by their difference taken
as a signed number of the same width. "Time *t* is reached in cycle *n*" means that
``int(t) - n``, taken modulo 256 as a signed 8-bit number, is zero or negative.

Every unit's internal latency is free, except for the loop latency of the PLL, which is fixed below.

Input capture
-------------

Each channel subtracts a baseline from its unsigned code *r* and gives a signed 9-bit sample
``x = r - b``. The baseline *b* is ``BASELINEc.VALUE`` while ``BASELINEc.TRACK`` is 0. While it is 1,
a 16-bit tracker *a* (Q8.8) follows the quiet level: it is loaded with ``{VALUE, 8'h00}`` whenever
``TRACK`` is 0 or the datapath is in reset, so tracking starts from the ``VALUE`` written together with
``TRACK``, and for each sample with ``r < TRACK_LEVELc`` it becomes
``a + (({r, 8'h00} - a) >>> 6)``, computed in 18-bit signed arithmetic. The baseline is then
``a[15:8]``. A sample is subtracted with the baseline that was in force before it updated the tracker,
and sample *n* uses the register values of cycle *n*.

Laser timing
------------

Crossings
~~~~~~~~~

Channel 0 has a crossing at sample *n* when ``x[n-1] < T <= x[n]``, with ``T = CROSS_LEVEL`` (signed).
The fraction ``q = floor(64 * (T - x[n-1]) / (x[n] - x[n-1]))`` is limited to 63, so a crossing exactly
on sample *n* reads 63. The crossing time is ``C = 64 * (n - 1) + q`` in Q8.6. Crossings are taken only
while ``CONTROL.RUN`` is 1 and the datapath is out of reset.

PLL
~~~

The PLL holds a prediction *P* (Q8.24) of the next laser pulse and a period word *W* (Q8.24). While
``RUN`` is 0, or the datapath is in reset, *W* equals ``PERIOD_INIT``, no events are issued and the
event history is empty.

*Acquisition.* After ``RUN`` rises, the first crossing *C*, at sample *n*, sets
``P = {C, 18'b0} + W`` at the edge that starts cycle *n + 9*. Until *P*
lies ahead of the time base, *P* is advanced by *W* once a cycle without issuing an event. From then
on the PLL runs.

*Events.* In each cycle *n* in which *P* is reached, the PLL issues an event with predicted time
``E = P[31:18]`` (Q8.6) and advances ``P`` by ``W`` at the end of the cycle. The event takes the pixel
index and active flag of cycle *n* (line timing below). The last four events form the history.

*Phase detector.* A crossing *C* is paired with the event in the history whose time is nearest
(smallest ``|C - E|``, the older one on a tie). The error ``e = C - E`` (Q8.6, signed) is then wrapped
into half a period: with ``h = W[31:19]`` (half the period in Q8.6) and ``Wq = W[31:18]``, *e*
becomes ``e - Wq`` if ``e > h`` and ``e + Wq`` if ``e < -h``, once. A crossing is ignored if the
history is empty or the wrapped error still lies outside ``-h`` to ``h`` (during acquisition, a
crossing older than every event). Otherwise it is paired, and *e* is limited to a signed 10-bit
number (-512 to 511). The loop filter and ``PHASE_ERROR`` both use the limited *e*.

*Loop filter.* The error of each paired crossing changes both registers:

- ``P`` gains ``e * KP * 2^10`` (``KP`` in units of 1/256),
- ``W`` gains ``e * KI * 2^2`` (``KI`` in units of 1/65536).

*Timing of the phase detector.* For a crossing at sample *n*, the history is taken as it stands
after the events issued up to cycle *n + 4*, the wrap uses *W* of cycle *n + 6*, and ``KP``, ``KI``
and ``LOCK_WINDOW`` are those of cycle *n + 7*. The in-window count uses ``LOCK_COUNT`` of cycle
*n + 8*, and the count of events uses that of each event's own cycle. A crossing counts only if
samples *n - 1* and *n* were both taken out of reset, ``RUN`` is 1 in cycles *n* and *n + 1*, and it
uses ``CROSS_LEVEL`` of cycle *n + 1*.
``PHASE_ERROR`` shows the error from cycle *n + 9*.

*Loop latency.* For a crossing at sample *n* (the later of its two samples), both changes take effect
at the clock edge that starts cycle *n + 9*: *P* and *W* in cycle *n + 9* include them. When an event
advances *P* at that same edge, the advance uses the old *W* and the two changes add. The latency from
the channel-0 port register to the NCO update is therefore 9 cycles, within the limit.

*Lock.* ``STATUS.LOCK`` rises after ``LOCK_COUNT`` consecutive crossings with
``|e| <= LOCK_WINDOW`` (Q8.6). It falls on a crossing with ``|e| > LOCK_WINDOW``, and when
``LOCK_COUNT + 4`` events have been issued since the last crossing, so losing the reference clears
it, in cycle *n + 9* of the crossing or in the cycle after the event that completes the count.
That event count also clears the in-window count when the lock is already down. A ``LOCK_COUNT`` of
0 sets the lock after one crossing, and the event count stays ``LOCK_COUNT + 4``. A paired crossing
that takes effect in cycle *n + 9* restarts the count of events ahead of an event issued in cycle
*n + 8*, which is not counted. Ignored crossings count for nothing here. After a fall, ``LOCK_COUNT`` in-window crossings are
needed again. The lock is 0 while ``RUN`` is 0. The ``status_lock`` pin is a register that takes
``STATUS.LOCK`` at each rising edge of ``adc_clk``, so it shows the lock of cycle *n* from edge
*n + 1* on, and it changes only just after a rising edge. Clearing ``RUN`` empties the event history; strobes
already queued still fire, a record being sent is finished, and the baseline trackers keep running.

Strobes
~~~~~~~

Detector *d* adds its delay ``DELAYd`` (Q4.6, 0 to 15.98 samples) to each event:
``S = E + DELAYd`` (Q8.6). Each detector keeps the delayed events in order in a queue of 8. The head of
the queue fires a strobe in the first cycle *f* in which ``int(S) - (f - 1)``, taken as a signed 8-bit
number, is zero or negative, so an event with no delay fires in the cycle after it was issued, and at
most one strobe fires per cycle. The strobe's phase is ``S[5:0]``, and *S* is formed with the delay
of the event's own cycle. An event issued in cycle *n* is dropped on a detector, and sets
``STATUS.QUEUE_OVERFLOW``, when that detector's queue holds 8 events whose strobes come after cycle
*n*. With a period of at least 3.1 samples and delays under 16, the queue never fills.

Detector channels
-----------------

Matched filter
~~~~~~~~~~~~~~

A strobe fired in cycle *f* with phase *p* reads coefficient word *p* of its detector's memory and
forms

``y = sum over i = 0 .. TAPS-1 of c_i * x[f - TAPS + i]``

where ``c_i`` is the signed byte ``word[8i+7 : 8i]`` and *x* the detector's samples. So ``c_0``
weights the oldest sample and the window ends at sample ``f - 1``. *y* is a signed 20-bit number.
Bits of the word above ``8 * TAPS`` are stored but not used. Strobes may follow each other in
consecutive cycles.

Classifier
~~~~~~~~~~

With ``s = y >>> 4`` (signed 16-bit) and the detector's signed thresholds ``T1``, ``T2``, ``T3``, the
class is 3 if ``s >= T3``, else 2 if ``s >= T2``, else 1 if ``s >= T1``, else 0, with the thresholds
of cycle *f + 4* for a strobe fired in cycle *f*. A result whose event was outside a pixel (active
flag 0) is not counted.

Line timing
-----------

Geometry
~~~~~~~~

``PIXELS``, ``DWELL``, ``TURNAROUND`` and ``REPEATS`` are copied into shadow registers at each
``frame_sync``, and only the shadows are used. They are limited on the way in: ``PIXELS`` of 0 or over
1024 becomes 1024, ``DWELL`` below 16 becomes 16, ``REPEATS`` of 0 becomes 1 and over 16 becomes 16.
The shadows read back at 0x3C to 0x3F. They are loaded with the limited register values when the
datapath leaves reset.

In Stanwood-PCD 2K, ``PIXELS`` holds bits 11:0 and its reset value is 2048 (0x0800). A value of 0 or
over 2048 becomes 2048, so the shadow at 0x3C reads 1 to 2048 and reads 2048 after the datapath
leaves reset. The register itself reads back the 12 bits as written (a write of 0x0FFF reads
0x0FFF, and its shadow 0x0800 after the next ``frame_sync``). Bits 15:12 ignore writes and read 0.

Synchronization
~~~~~~~~~~~~~~~

``line_sync`` and ``frame_sync`` pass two synchronizer flops and an edge detector. If *m* is the first
edge at which the pin is sampled high after being sampled low, the line timer acts on it in cycle
*m + 2*. A pin already high when the datapath leaves reset gives no edge. Both are ignored while
``RUN`` is 0. Rising edges of ``line_sync`` must be at least 32 cycles apart.

A ``line_sync`` edge sampled at *m* and a ``frame_sync`` edge sampled at *m + 1* count as together:
both act in cycle *m + 3*, the frame first. A scanner may therefore raise ``line_sync`` up to one
``adc_clk`` period before ``frame_sync``, and pins that rise at the same instant keep their order
whichever synchronizer resolves first.

Lines and pixels
~~~~~~~~~~~~~~~~

A frame starts at ``frame_sync``: the shadows are loaded, the line number is cleared and any line group
in progress is dropped without an error. A line starts at each ``line_sync`` after that. Until the
first ``frame_sync`` after the datapath leaves reset, ``line_sync`` is ignored. Clearing ``RUN`` drops
any group in progress without an error, and lines then wait for a new ``frame_sync``. For a line
whose ``line_sync`` acts in cycle *s*, pixel *k* covers cycles ``s + 1 + A + k * D`` to
``s + A + (k + 1) * D``, with *A* the turnaround and *D* the dwell, for *k* from 0 to ``PIXELS - 1``.
The line ends after its last pixel. Cycles outside the pixels are inactive. An event issued in an
active cycle belongs to that pixel of that line.

``REPEATS`` consecutive lines form a line group, summed into one bank of the line memories.
Repeat 0 writes each pixel's word, and later repeats add to it. A ``line_sync`` that comes after a line
has ended but before the group is complete starts the next repeat. When ``frame_sync`` and
``line_sync`` act in the same cycle, the frame starts first.

Early line sync
~~~~~~~~~~~~~~~

A ``line_sync`` that acts while a line is still running (in its turnaround or its pixels) drops the
whole line group: nothing of the running line is counted from then on, the repeat count returns to 0,
the banks do not swap, ``STATUS.LINE_EARLY`` is set, and the new line starts as repeat 0 of the same
bank. Words already written by the dropped group are overwritten by the new repeat 0.

Bank swap and overrun
~~~~~~~~~~~~~~~~~~~~~

When the last line of a group ends and the readout is idle, the banks swap: the next group fills the
other bank, and the finished bank goes to the readout as soon as every detector has written its last
pixel. If the readout is still busy with the other bank, the finished group is dropped, its bank is
used again by the next group, ``STATUS.OVERRUN`` is set, and the line number still advances. The
accumulators and the readout therefore never use one macro at the same time. The first group after
the datapath leaves reset fills bank 0.

The readout is busy, and ``STATUS.READOUT_BUSY`` reads 1, from the second cycle after a group's last
pixel to the cycle of its record's last byte. A group whose last pixel ends while the readout is
busy overruns. ``ACQ_BANK`` changes in the cycle after the last pixel of a group that swaps.

Pixel accumulation
------------------

For each pixel and detector, the photon count *n* is the sum of the classes (0 to 3) of its counted
pulses, and the multi-photon count *m* is the number of its pulses of class 2 or 3. Both saturate at
65535. Each pixel's counts are closed only after every one of its pulses has been classified,
whatever the detector's delay and however it changed. A detector closes a pixel once the strobes
of all its events have been classified, and a pixel without events closes after the pixels before
it. With delays of up to 15.98 samples and a period within the laser's range, the close comes at
most 23 cycles after the pixel's last cycle, and the record of a group starts at most 30 cycles
after its last pixel.

A detector holds up to 8 pixels waiting for their strobes. A pixel that ends while 8 wait on a
detector makes it close the oldest at once, with the pulses counted so far, and sets
``STATUS.QUEUE_OVERFLOW``. The pixel's later pulses and the other words of that group may then be
wrong. Within the laser's range a pixel closes within 23 cycles, so this takes a period word far
outside it, whose strobes can be held long past their delay.

Dead-time correction
~~~~~~~~~~~~~~~~~~~~

The photon count is corrected by a piecewise-linear function before it is stored. With knees
``K1``, ``K2``, ``K3``, slopes ``S0`` to ``S3`` (units of 1/256) and offsets ``O1`` to ``O3`` from the
registers, the segment is *j* = 0 if ``n < K1``, 1 if ``n < K2``, 2 if ``n < K3``, else 3, with
``K0 = 0`` and ``O0 = 0``. Then

``f = n + O_j + (((n - K_j) * S_j) >> 8)``

where ``n - K_j`` is taken as 0 when it is negative. The register defaults (knees 0xFFFF, slopes and
offsets 0) give ``f = n``. The host writes offsets that make the function continuous.

A pixel's count is corrected with the knees and slopes of the cycle in which its detector closes it
and the offsets of the cycle after. A write made between a pixel's last cycle and its close may
therefore apply to it or not.

Line word
~~~~~~~~~

Each pixel's word is ``{multi[11:0], photons[19:0]}``. Repeat 0 writes ``photons = f`` and
``multi = min(m, 4095)``. Each later repeat adds ``f`` and ``m``, with the photon field saturating at
``2^20 - 1`` and the multi-photon field at 4095.

In Stanwood-PCD 2K a line memory word of 64 bits holds two pixels: word *k* holds pixel 2k in bits
31:0 and pixel 2k + 1 in bits 63:32. Every write of a pixel's word writes its own half alone through
the macro's bit mask, so a pixel's update never changes its neighbour's half. The pixel words, their
arithmetic and the record are as above.

Host port
---------

Each finished line group is sent as one record of ``12 + 12 * PIXELS`` bytes in consecutive cycles,
with ``host_valid`` high for each byte, and ``host_data`` 0 and ``host_valid`` low between records.
A record is at most 12,300 bytes long, and in Stanwood-PCD 2K at most 24,588 (2,048 pixels).
Bytes change at the rising edge of ``adc_clk`` and are sampled by the host at the rising edge of
``host_clk``. Multi-byte fields are sent most significant byte first.

.. list-table:: Line record
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - 0xA5
   * - 1
     - bit 0: ``STATUS.LOCK`` in the last cycle of the group's last pixel. Bits 7:1 are 0
   * - 2, 3
     - line number: line groups finished since ``frame_sync``, the first being 0. Groups dropped by an
       overrun count; groups cut by an early ``line_sync``, ``frame_sync`` or ``RUN`` do not
   * - 4, 5
     - pixel count of the line (the ``PIXELS`` shadow)
   * - 6 to 9
     - period word *W* in the first cycle of pixel 0 of repeat 0
   * - 10, 11
     - first-pulse offset: ``P[31:18] - 64 * c`` modulo 2^14 (Q8.6), where *c* is the first cycle of
       pixel 0 of repeat 0 and *P* the prediction in that cycle. Bits 15:14 are 0
   * - 12 + 12k to 23 + 12k
     - pixel *k*: the words of detectors 1, 2 and 3, four bytes each

SPI
---

Frames are MSB first, mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and
``spi_miso`` changes on the falling edge. The first byte is ``{W, ADDR[6:0]}``.

- Write (``W`` = 1): 16 data bits follow. The register is written once the 24th bit has been sampled.
  Bits after the 24th are ignored.
- Read (``W`` = 0): a dummy byte follows, during which ``spi_miso`` is 0, and then the 16 bits of the
  register, the first of them driven after the falling edge that follows the 16th rising edge. The
  register is read in one core cycle within 60 ns of the 8th rising edge.

``spi_miso`` is driven only while ``spi_cs_n`` is low, so other devices can share the line. The
delays below run from the ``spi_cs_n`` pin to the ``spi_miso`` pin with the 9.5 pF board load. Since
``spi_cs_n`` may fall only 5 ns before the first rising edge of ``spi_sck``, the host can find the
line still released at that edge, whose bit carries no data. From the second rising edge on, the line
is driven.

.. list-table:: Shared MISO line
   :header-rows: 1
   :widths: 46 27 27

   * - delay
     - slow corner
     - fast corner
   * - ``spi_cs_n`` falling to ``spi_miso`` driven, 100 MHz grade
     - 5.15 to 6.10 ns
     - 1.98 to 2.60 ns
   * - ``spi_cs_n`` rising to ``spi_miso`` released, 100 MHz grade
     - 2.66 to 3.62 ns
     - 1.05 to 1.26 ns
   * - ``spi_cs_n`` falling to ``spi_miso`` driven, 125 MHz grade
     - 5.26 to 6.22 ns
     - 2.02 to 2.65 ns
   * - ``spi_cs_n`` rising to ``spi_miso`` released, 125 MHz grade
     - 2.78 to 3.75 ns
     - 1.09 to 1.30 ns

The figures of the 125 MHz grade were measured on release 2.2's routed chip. Stanwood-PCD 2K has a
layout of its own, and its delays are not yet given here.

A frame that ends early has no effect beyond a read already made. ``spi_cs_n`` falls while
``spi_sck`` is low, every change of ``spi_cs_n`` keeps 5 ns clear of the rising edges of ``spi_sck``,
and ``spi_cs_n`` stays high for at least 50 ns between frames. The first frame may start 100 ns after
``rst_n`` rises. A write takes
effect in the core within 60 ns of the 24th rising edge.

.. list-table:: Registers (16 bits; unlisted addresses and unlisted bits read 0 and ignore writes)
   :header-rows: 1
   :widths: 9 19 9 63

   * - addr
     - name
     - reset
     - bits
   * - 0x00
     - ``ID``
     - 0x5350
     - read only. Stanwood-PCD 2K reads 0x534B
   * - 0x01
     - ``CONTROL``
     - 0x0000
     - 0 ``RUN``: acquisition on. 1 ``ACQ_RESET``: hold the datapath in reset
   * - 0x02
     - ``STATUS``
     - 0x0000
     - 0 ``LOCK``, 4 ``READOUT_BUSY``, 5 ``ACQ_BANK`` (bank being filled) are read only. 1 ``OVERRUN``,
       2 ``LINE_EARLY``, 3 ``QUEUE_OVERFLOW`` are sticky and cleared by writing 1
   * - 0x03
     - ``IRQ_ENABLE``
     - 0x000E
     - bits 3:1 enable ``status_irq`` for the sticky bits
   * - 0x04 to 0x07
     - ``BASELINE0`` to ``3``
     - 0x0000
     - 7:0 ``VALUE``, 8 ``TRACK``
   * - 0x08 to 0x0B
     - ``TRACK_LEVEL0`` to ``3``
     - 0x0000
     - 7:0, codes below this level update the tracker
   * - 0x0C
     - ``CROSS_LEVEL``
     - 0x0040
     - 8:0 signed crossing level *T*
   * - 0x10, 0x11
     - ``PERIOD_INIT_LO``, ``_HI``
     - 0x0000, 0x0400
     - initial period word, Q8.24 (reset: 4.0 samples), at least 2.0 samples
   * - 0x12
     - ``KP``
     - 0x0040
     - 7:0
   * - 0x13
     - ``KI``
     - 0x0010
     - 7:0
   * - 0x14
     - ``LOCK_WINDOW``
     - 0x0010
     - 7:0, Q2.6 samples
   * - 0x15
     - ``LOCK_COUNT``
     - 0x0008
     - 7:0
   * - 0x16, 0x17
     - ``PERIOD_LO``, ``_HI``
     - 
     - read only, the period word *W*
   * - 0x18
     - ``PHASE_ERROR``
     - 0x0000
     - read only, last error *e*, sign-extended to 16 bits
   * - 0x19 to 0x1B
     - ``DELAY1`` to ``3``
     - 0x0000
     - 9:0, detector delay, Q4.6 samples
   * - 0x20
     - ``COEF_ADDR``
     - 0x0000
     - 5:0 phase, 9:8 detector minus 1 (3 selects none, and a command is then ignored)
   * - 0x21 to 0x24
     - ``COEF_DATA0`` to ``3``
     - 0x0000
     - coefficient word bits 15:0, 31:16, 47:32, 63:48
   * - 0x25
     - ``COEF_CMD``
     - 0x0000
     - write 1 to bit 0 to write ``COEF_DATA`` to the word at ``COEF_ADDR``, 1 to bit 1 to read it into
       ``COEF_DATA``. With both bits 1, the word is written. Reads back bit 15 ``BUSY``
   * - 0x28 to 0x30
     - ``THRESHOLDd_k``
     - 0x7FFF
     - signed threshold ``Tk`` of detector *d* at ``0x28 + 3 * (d - 1) + (k - 1)``
   * - 0x38
     - ``PIXELS``
     - 0x0400
     - 10:0. In Stanwood-PCD 2K 11:0, reset 0x0800
   * - 0x39
     - ``DWELL``
     - 0x0010
     - 15:0, core cycles
   * - 0x3A
     - ``TURNAROUND``
     - 0x0000
     - 15:0, core cycles
   * - 0x3B
     - ``REPEATS``
     - 0x0001
     - 4:0
   * - 0x3C to 0x3F
     - shadows
     - 
     - read only, the limited values in use
   * - 0x40 to 0x42
     - ``DT_KNEE1`` to ``3``
     - 0xFFFF
     - 15:0
   * - 0x43 to 0x46
     - ``DT_SLOPE0`` to ``3``
     - 0x0000
     - 7:0, 1/256
   * - 0x47 to 0x49
     - ``DT_OFFSET1`` to ``3``
     - 0x0000
     - 15:0
   * - 0x4A
     - ``LINE_NUMBER``
     - 0x0000
     - read only, line groups finished since ``frame_sync``, modulo 65,536
   * - 0x50
     - ``MBIST_CONTROL``
     - 0x0000
     - memory test commands, 125 MHz grade (section Memory test); reads 0
   * - 0x51
     - ``MBIST_INJECT``
     - 0x0000
     - 9:0 address, 13:10 macro; written only with bits 15:14 = 01
   * - 0x52
     - ``MBIST_STATUS``
     - 0x0000
     - read only: 8:0 ``FAIL`` per macro, 9 ``BUSY``, 10 ``DONE``, 11 ``ABORTED``, 12 ``REFUSED``,
       13 ``IGNORED``, 14 ``INJECT``
   * - 0x53
     - ``MBIST_FAIL_ADDR``
     - 0x0000
     - read only: 9:0 address of the first fail
   * - 0x54
     - ``MBIST_FAIL_INFO``
     - 0x0000
     - read only: 3:0 macro, 6:4 element, 7 background of the first fail. In Stanwood-PCD 2K also
       9:8 step of element 6, 10 lower half and 11 upper half failed
   * - 0x55
     - ``MBIST_REASON``
     - 0x0000
     - read only: 4:0 why the last start was refused, 9:8 writes ignored during a test

Register writes take effect in the next cycle, with two exceptions: the line geometry waits for
``frame_sync``, and *W* takes ``PERIOD_INIT`` only while ``RUN`` is 0. A write of ``PERIOD_INIT``
while ``RUN`` is 1 is stored and reads back at once. A write to a read-only field is
ignored.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_n`` low
     - everything, asynchronously. The core is released two ``adc_clk`` edges after ``rst_n`` rises.
       The SPI logic stays idle until ``spi_cs_n`` has been seen high after the release, so the rest of
       a frame that was cut by the reset is ignored
   * - ``CONTROL.ACQ_RESET`` = 1
     - the datapath alone: capture, PLL, strobes, filters, classifiers, line timing, accumulators and
       readout. The register file, the SPI logic and the coefficient memories' SPI access keep working.
       ``host_valid`` is low and ``status_lock`` is low. ``LINE_NUMBER``, ``PHASE_ERROR`` and
       ``STATUS`` bits 0, 4 and 5 read 0, while the sticky bits and every written register keep their
       values. The datapath leaves reset two cycles after the bit is cleared: with the bit cleared in
       cycle *c*, the ADC samples and the sync pins are first sampled at edge *c + 3*, and a sync pin
       high at that edge gives no edge
   * - ``spi_cs_n`` high
     - the SPI shift logic alone. A register write whose 24th bit has been sampled is still carried out

No port takes a transfer while the logic behind it is in reset: the ADC inputs are ignored while the
datapath is in reset, and the SPI ignores ``spi_sck`` while its logic is in reset. In test mode the
``rst_n`` pin drives every reset directly.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - SPI access to a coefficient word while its filter reads the memory
     - the filter's read goes first; the SPI access waits for the next cycle without a strobe. A strobe
       after the write's cycle reads the new word. A word is never seen half written
   * - bank swap against readout
     - the banks swap only when the readout is idle; otherwise the group is dropped (overrun)
   * - ``line_sync`` inside a line
     - early line sync: the group is dropped and restarted
   * - register write during acquisition
     - takes effect in the next cycle; the line geometry only at ``frame_sync``. Changing a detector
       delay while events are queued leaves the order of that detector's strobes to the new value
   * - ``frame_sync`` and ``line_sync`` together
     - frame first, then the line, also for a ``line_sync`` edge sampled one edge ahead (section
       Synchronization)
   * - write and read of a sticky status bit together
     - the read returns the old value; a set and a clear in one cycle leave the bit set
   * - ``CONTROL`` or ``COEF_CMD`` written during a memory test
     - the write is ignored and flagged in ``MBIST_REASON`` (section Memory test)

Memory test
-----------

The 125 MHz grade tests its nine SRAM macros by a built-in self-test (BIST) through the macros' own
BIST ports, at the core clock, started and read over SPI. The 100 MHz grade (release 1.3) has no
memory test, and its addresses 0x50 to 0x55 are unlisted.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - macro
     - memory
     - words and bits
   * - 0 to 5
     - line memory of detector *d*, bank *b*, as macro ``2 * (d - 1) + b``
     - 1,024 words of 32 bits. In Stanwood-PCD 2K 1,024 words of 64 bits, each holding two pixels
   * - 6 to 8
     - coefficient memory of detector *d*, as macro ``5 + d``
     - 64 words of 64 bits

Algorithm
~~~~~~~~~

March C- runs twice on every macro, first with the solid background and then with the checkerboard.
The six elements are numbered 0 to 5:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - element
     - operations
     - address order
     - cycles a word
   * - 0
     - w0
     - ascending
     - 1
   * - 1
     - r0, w1
     - ascending
     - 2
   * - 2
     - r1, w0
     - ascending
     - 2
   * - 3
     - r0, w1
     - descending
     - 2
   * - 4
     - r1, w0
     - descending
     - 2
   * - 5
     - r0
     - ascending
     - 2 (the read and an idle cycle)

Data 0 is the background word and data 1 its complement. The solid background is all zeros. The
checkerboard has bit *i* of the word at address *a* equal to ``(i + a) mod 2``: 0xAAAA... at even
addresses and 0x5555... at odd ones. Every write of elements 0 to 5 is a whole word. A read expects
the data that the element names, and a word that differs from it in any bit is a fail of that macro
at that address, element and background.

All nine macros run side by side, the line memories over 1,024 addresses and the coefficient
memories over 64, each shape with its own sequence. Background 0 takes ``11 * N`` cycles for *N*
words and background 1 follows at once, so the line memories' sequence takes 22,528 cycles and the
coefficient memories' 1,408.

Timing, in core cycles counted from edge 0, the rising edge at which the start is taken:

- ``MBIST_STATUS.BUSY`` rises at edge 0. From edge 0 the functional memory ports are held idle;
  the macros' BIST select rises at edge 1, and the first access of both shapes is made at edge 3.
- For a shape of *N* words, background *g* begins at edge ``3 + 11 * N * g``. Within it, element 0
  begins at offset 0, and elements 1 to 5 at offsets ``N``, ``3N``, ``5N``, ``7N`` and ``9N``. In
  element 0 the *i*-th word is written at offset ``+i``. In elements 1 to 5 the *i*-th word of the
  element's address order is read at offset ``+2i`` and, in elements 1 to 4, written at ``+2i + 1``.
- A line memory's read made at edge *k* is compared at edge *k + 3*, a coefficient memory's at edge
  *k + 2*.
- The last read of the line memories is made at edge 22,529 and compared at edge 22,532. The BIST
  select falls at edge 22,532; at edge 22,533 ``BUSY`` falls, ``DONE`` rises and the functional
  ports are free again. A whole test so takes 22,533 cycles, 180.3 us at 125 MHz.

Masked-write check
~~~~~~~~~~~~~~~~~~

In Stanwood-PCD 2K every functional write of a line memory writes one half of a word through the
macro's bit mask, so the test checks the mask too. Element 6 runs on the six line memories between
the two backgrounds, starting from the all-zero array that background 0 leaves. It goes through the
addresses in ascending order and takes four steps on each word. Each step writes one half, with the
bit mask (``A_BIST_BM``) set on that half alone and the data bus all ones or all zeros on all 64
bits, and then reads the whole word:

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - step
     - half written
     - data
     - word expected by the read
   * - 0
     - lower, bits 31:0
     - all ones
     - 0x0000_0000_FFFF_FFFF
   * - 1
     - upper, bits 63:32
     - all ones
     - 0xFFFF_FFFF_FFFF_FFFF
   * - 2
     - upper, bits 63:32
     - all zeros
     - 0x0000_0000_FFFF_FFFF
   * - 3
     - lower, bits 31:0
     - all zeros
     - 0x0000_0000_0000_0000

Each half is written once while the other holds the opposite value. A mask bit that writes when it
should not fails step 0 if it is in the upper half and step 2 if it is in the lower half, and a mask
bit that never writes fails March C-. Element 6 belongs to background 0 in the fail record, and a
read that differs from its expected word in any bit is a fail as above. The coefficient memories
have no element 6, and their sequence and its timing are as above.

In Stanwood-PCD 2K the line memories' sequence takes ``30 * N`` = 30,720 cycles, with N = 1,024.
Timing, counted as above:

- Background 0 of the line memories begins at edge 3, element 6 at edge ``3 + 11 * N`` = 11,267,
  and background 1 at edge ``3 + 19 * N`` = 19,459. Within each background the offsets are as above.
- In element 6 the *i*-th word is written at offsets ``+8i``, ``+8i + 2``, ``+8i + 4`` and
  ``+8i + 6`` (steps 0 to 3), and read at ``+8i + 1``, ``+8i + 3``, ``+8i + 5`` and ``+8i + 7``, so
  step *s* of word *i* is read at edge ``11,268 + 8i + 2s`` and compared at ``11,271 + 8i + 2s``.
- The last read of the line memories is made at edge 30,721 and compared at edge 30,724. The BIST
  select falls at edge 30,724, and at edge 30,725 ``BUSY`` falls, ``DONE`` rises and the functional
  ports are free again. A whole test so takes 30,725 cycles, 245.8 us at 125 MHz.

Registers
~~~~~~~~~

``MBIST_CONTROL`` (0x50) takes a command only when bits 15:8 hold the key 0x4D. Its bits read back 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bit
     - command
   * - 0
     - ``START``: start a test, unless bit 2 is also set
   * - 1
     - ``INJECT``: with ``START``, inject one fail and stop at the first fail
   * - 2
     - ``ABORT``: end a test in progress. An abort while no test runs does nothing
   * - 6:4
     - the element of the injected fail
   * - 7
     - the background of the injected fail

A write without the key does nothing, so an all-ones write does nothing.

``MBIST_INJECT`` (0x51) names the macro (13:10) and the address (9:0) of the injected fail. A write
is taken only when bits 15:14 are 01, so an all-ones write leaves the register as it was. It reads
back ``{2'b00, macro, address}`` and keeps its value across tests.

``MBIST_STATUS`` (0x52) is read only:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bit
     - meaning
   * - 8:0
     - ``FAIL``: bit *m* is 1 once macro *m* has failed in this test
   * - 9
     - ``BUSY``: a test is in progress
   * - 10
     - ``DONE``: the last test ran to its end, or stopped at its first fail with injection on
   * - 11
     - ``ABORTED``: the last test was aborted
   * - 12
     - ``REFUSED``: a start has been refused since the last test was started (any of
       ``MBIST_REASON`` bits 4:0)
   * - 13
     - ``IGNORED``: a write was ignored during the test (any of ``MBIST_REASON`` bits 9:8)
   * - 14
     - ``INJECT``: the last test ran with injection on

``MBIST_FAIL_ADDR`` (0x53) and ``MBIST_FAIL_INFO`` (0x54) hold the first fail of the test: the
address (9:0), and the macro (3:0), element (6:4) and background (7). The first fail is the one
compared at the earliest edge; where several macros fail at that edge, the lowest macro number is
recorded. Both read 0 until a fail is recorded. ``FAIL`` and the first fail are read once ``BUSY``
is 0.

In Stanwood-PCD 2K ``MBIST_FAIL_INFO`` gives more of the first fail in bits 11:8, for every macro:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bit
     - meaning
   * - 9:8
     - step of element 6 (0 to 3), 0 in elements 1 to 5
   * - 10
     - the read differs from its expected word in bits 31:0 (lower half)
   * - 11
     - the read differs from its expected word in bits 63:32 (upper half)

Bits 15:12 read 0. In the standard chip bits 15:8 read 0.

``MBIST_REASON`` (0x55) is read only. Bits 4:0 give the conditions that refused the last refused
start: 0 ``RUN`` was 1, 1 the readout was busy (``STATUS.READOUT_BUSY``), 2 a coefficient access was
pending (``COEF_CMD.BUSY``), 3 ``ACQ_RESET`` was 1, 4 a test was in progress. Bit 8 is set by a write
of ``CONTROL`` during a test, and bit 9 by a write of ``COEF_CMD`` during a test.

All six registers are 0 after ``rst_n``.

Start, refusal and abort
~~~~~~~~~~~~~~~~~~~~~~~~

A start command is taken only when ``CONTROL.RUN`` is 0, the readout is idle, no coefficient access
is pending, ``CONTROL.ACQ_RESET`` is 0 and no test is in progress, each as it stands in the cycle in
which the command takes effect. ``RUN`` may fall in the cycle after a group's last pixel, and that
group's record starts up to 30 cycles after the pixel (section Pixel accumulation), so the readout
goes on reading a bank for up to 12,328 cycles after ``RUN`` falls (24,616 in Stanwood-PCD 2K). A
host therefore polls ``STATUS.READOUT_BUSY`` first. A taken
start clears ``FAIL``, ``DONE``, ``ABORTED``, the first fail and ``MBIST_REASON``, sets ``BUSY`` and
sets ``INJECT`` as the command gives it. A refused start changes nothing but ``MBIST_REASON`` bits
4:0, which take the refusing conditions; the results of the last test stay readable.

While ``BUSY`` is 1, a write of ``CONTROL`` is ignored (``RUN`` and ``ACQ_RESET`` keep their values)
and sets ``MBIST_REASON`` bit 8, and a write of ``COEF_CMD`` is ignored, starts no coefficient
access and sets bit 9. Every other register can be written and read as usual.

An abort ends the test within 5 cycles: accesses stop at once, the BIST select falls, ``BUSY``
falls, ``ABORTED`` rises and ``DONE`` stays 0. ``FAIL`` and the first fail keep what was found up
to the abort. ``rst_n`` ends a test at once, and clears the BIST select with every register.

Fail injection
~~~~~~~~~~~~~~

With ``INJECT`` in the start command, the read of macro ``MBIST_INJECT.MACRO`` at address
``MBIST_INJECT.ADDRESS`` in the element and background that the command gives is compared against
the complement of the expected word, at that one access alone. ``MBIST_INJECT`` is used as it stands
at each compare, so a write during a test moves the injection. The test then stops at its first
fail, injected or real: no fail compared at a later edge is recorded, accesses stop, and ``BUSY``
falls and ``DONE`` rises within 6 cycles of the failing compare. An injection that names no read
(element 0, 6 or 7, a macro above 8, or an address above 63 in a coefficient memory) changes
nothing, and the test runs to its end. Injection proves on the tester and in the bench that the
compare, the fail bits and the first-fail record work for any macro and address, in an ascending
or a descending element.

In Stanwood-PCD 2K, element 6 with background 0 names the read of step 0 at that address of a line
memory. Element 6 with background 1, element 6 in a coefficient memory and element 7 name no read.
An injected read differs from its expected word in both halves, so its record has bits 11:10 set and,
in element 6, step 0.

Memory contents
~~~~~~~~~~~~~~~

A test overwrites every word of every macro: after a full test each holds its checkerboard
background word (0xAAAA... at even addresses, 0x5555... at odd ones), and after an abort or a stop
whatever the test last wrote. In Stanwood-PCD 2K the line memories' words are 64 bits, so after a
full test both pixels of an even word hold 0xAAAAAAAA and both of an odd word 0x55555555. The
coefficients must be loaded again before an acquisition, and the line memories are overwritten by
the first repeat of the next line as usual. The coefficient words that ``COEF_DATA`` holds are not
changed by a test.

In test mode the BIST select is held low, so scan test reaches the memories through their
functional ports only.

Test mode
---------

With ``test_mode`` high, the SPI logic is clocked by ``adc_clk``, the resets come from ``rst_n``, and
the four scan chains shift from ``adc_d3[3:0]`` to ``host_data[3:0]`` while ``scan_en`` is high.
``spi_miso`` is driven while ``spi_cs_n`` is low and is high impedance while it is high, as in
normal operation, and ``status_lock`` is the register's output.

Scan test
~~~~~~~~~

The chip is tested for stuck-at faults by full scan at a 25 MHz scan clock on ``adc_clk``. Every
pattern is one load, one capture and one unload, and the unload of a pattern overlaps the load of
the next. ``test_mode`` stays high through the whole test.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - pins
   * - set-up
     - ``test_mode`` and ``scan_en`` high, ``rst_n`` low for three scan cycles with the clock quiet,
       then high
   * - chain test
     - a pseudo-random stream shifted through every chain with ``scan_en`` high, long enough to
       fill the chains, shift 256 clocks with known contents and flush them, every scan output
       compared once its contents are known
   * - load and unload
     - ``scan_en`` high. One cycle without a clock, then as many clocks as the longest chain has
       flops (1,072 in the 125 MHz grade, 1,015 in release 1.3, in Stanwood-PCD 2K the length that
       its patterns give). The scan inputs take a new bit and the scan outputs are compared in every
       cycle, the one without a clock included
   * - capture set-up
     - one cycle without a clock, ``scan_en`` low, the free inputs at the pattern's values, every
       output compared
   * - capture
     - one cycle with one clock pulse and ``scan_en`` low. A reset pattern instead drives ``rst_n``
       low for this cycle with the clock quiet
   * - end
     - a last unload after the last pattern

A scan cycle is 40 ns. The clock rises at its start and falls at 20 ns, the inputs change 5 ns
after the rising edge and the outputs are strobed 30 ns after it, 10 ns before the next rising
edge (Integration notes, section Test mode and scan). The falling-edge flop at the head of chain 0
takes its scan bit at the falling edge, 15 ns after it is applied, in the same cycle, so a bit
enters that chain one cycle sooner than the others.

In the capture cycles, ``test_mode`` is held at 1, ``rst_n`` at 1, ``spi_sck`` at 0 and the scan
inputs ``adc_d3[3:0]`` at 0. The free inputs are ``adc_d0``, ``adc_d1``, ``adc_d2``,
``adc_d3[7:4]``, ``spi_cs_n``, ``spi_mosi``, ``line_sync`` and ``frame_sync``. The scan outputs
are compared in the capture set-up like every other output, and the falling-edge flop's captured
bit is never compared, because it samples after the rising-edge flops have changed. The memories'
outputs and the spare registers are unknown and never compared.

The fault model is the single stuck-at-0 or stuck-at-1 fault on any input or output pin of a
standard cell. Each fault is put in one class.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - class
     - meaning
   * - DS
     - detected by a capture pattern: a compared output or scan bit differs from its fault-free value
   * - DI
     - detected by the chain test
   * - PD
     - possibly detected: the faulty value is unknown where the fault-free one is known
   * - AU
     - untestable as the test is applied, though a test exists once the memories, the spare
       registers, the falling-edge capture or the held inputs are free
   * - AB
     - aborted by the pattern generator
   * - UD
     - undetected
   * - UU
     - unused: the pin has no logic or no path to a flop, output or memory input
   * - TI
     - tied: held at the stuck value by a tie cell or by ``test_mode``
   * - BL
     - blocked: every path from the pin passes a gate closed by a tied value
   * - RE
     - redundant: no test exists in test mode, even with every other input, the memories and the
       spare registers free

UU, TI, BL and RE are untestable. Test coverage is the share of detected faults (DS and DI) among
all faults less the untestable ones. Fault coverage is the share of detected faults among all
faults. Possibly detected faults are not counted as detected.

The patterns are delivered as STIL (IEEE 1450), with the signal groups, the 40 ns timing and the
four scan chains, and in the project's own pattern format, which the gate-level simulation reads.
Both are built from the routed database.

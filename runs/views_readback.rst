Hand-off views and their read-back
==================================

``make views`` writes the chip's hand-off views from the routed database: the merged GDS, a LEF
abstract, the netlist with and without supply pins, a SPEF and a functional timing model at the
slow, typical and fast corners, and the two constraint files as committed. ``make
views-readback`` then has other readers take them and compares the timer's slack with a sign-off
run's.

Both were run on ``build/views-readback/dev-layout``, a copy of ``build/layout`` after its last
layout run. Its ``5_final.def`` (sha256 ``f83ff02e...``) is the DEF that a whole sign-off run of
commit ``0499ca8``, in a build folder of its own, judged and passed, and the read-back compares
against that run. The committed constraints had changed since that commit in their comments
alone. A later layout needs the target run again, against the sign-off run that judged it::

    make views-readback READBACK_SIGNOFF=build/signoff/stanwood

The views took 35 s with one thread a session, after a GDS merge of about six minutes, and the
read-back 16 s.

Parasitics
----------

The kit has one set of extraction rules, at nominal. The platform's two rules files are the same
file, and the kit's own set-up names only that one, leaving out min and max files made with open
tools. Sign-off extracts once with the nominal rules and scales wire capacitance by 1.12 at the
slow corner and 0.88 at the fast one, leaving resistance nominal. The views do the same through
the SPEF's capacitance unit, so each corner's SPEF is one extraction with a stated spread, not a
corner extraction.

The first extraction was the router's, as in the flow's finishing stage. Against sign-off's SPEF
of the same layout, two faults showed up:

- The database carries the via resistance that the platform's wire estimates set (2 ohm a cut),
  a tenth of the LEF's 20 ohm. An extraction after ``load_design`` gave a median net resistance
  of 0.16 times sign-off's. Read from the DEF with the LEF, the router matched it (0.996). The
  flow's own extraction in its finishing stage has the same fault and is left as it is here.
- The router's own extractor then still reads more wire capacitance, 305.3 pF in all at the slow
  corner against sign-off's 292.3 pF, with the median net 8% higher.

The views therefore take their parasitics from the open extractor on the DEF with the kit's LEF,
as sign-off does. Its three SPEF files equal sign-off's line for line, bar the date.

.. list-table:: Worst setup slack by path group, func mode, slow corner, ns (timer on the handed-over netlist)
   :header-rows: 1

   * - path group
     - router's extraction
     - open extractor (views)
   * - core_clk
     - +0.620
     - +0.783
   * - asynchronous
     - +2.861
     - +2.973
   * - path (status outputs)
     - +1.998
     - +2.095
   * - host_clk
     - +0.808
     - +0.806

Read-back
---------

The timer read the kit's Liberty of each corner (the files that the sign-off configuration
names), the handed-over netlist and a SPEF, with each mode's handed-over SDC, one corner a
session. Clocks were propagated, with on-chip variation for the derates and the asynchronous
checks on. It ran once with the views' SPEF and once with sign-off's, and both gave the same
slack.

.. list-table:: Worst slack, ns, sign-off against the read-back
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, read-back
     - hold, sign-off
     - hold, read-back
   * - func
     - slow
     - +0.7838
     - +0.7829 (-0.9 ps)
     - +0.2999
     - +0.2998 (-0.1 ps)
   * - func
     - typ
     - +1.0122
     - +0.9873 (-24.9 ps)
     - +0.1546
     - +0.1543 (-0.3 ps)
   * - func
     - fast
     - +1.0686
     - +1.0513 (-17.3 ps)
     - +0.0673
     - +0.0672 (-0.1 ps)
   * - scan
     - slow
     - +1.6485
     - +1.6478 (-0.7 ps)
     - +0.2999
     - +0.2998 (-0.1 ps)
   * - scan
     - typ
     - +4.7474
     - +4.7469 (-0.5 ps)
     - +0.1545
     - +0.1543 (-0.2 ps)
   * - scan
     - fast
     - +6.3336
     - +6.3331 (-0.5 ps)
     - +0.0673
     - +0.0672 (-0.1 ps)

By path group, everything agrees within 1 ps except two groups. Recovery checks in scan mode
read up to 4.3 ps better than at sign-off, inside the 5 ps tolerance. The forwarded clock,
``host_clk``, reads 17 to 45 ps worse in setup and 21 to 58 ps worse in hold at every corner. It
is the worst setup group at typical and fast, and far from the worst in hold.

On that path sign-off's timer credits more clock reconvergence pessimism than the router's
(0.090 against 0.056 ns at typical). It also carries the slower slew of the scan mux's
unselected input onto the path (63 against 39 ps at ``scan_out_mux_1/X``), which makes its
arrival 9 ps later. Together they cost the router's reading 25 ps. The gap is the same with
sign-off's own SPEF, so it lies between the two timers and not in the views. At the slow corner
``core_clk`` is the worst group, and there the worst setup agrees within 1 ps. The check
therefore reports FAILED, on func setup at typical and fast alone.

.. list-table:: The other readers
   :header-rows: 1

   * - reader
     - read
     - result
   * - layout tool
     - kit LEF and the netlist, linked
     - 122,853 instances, 32,782 nets, 54 ports
   * - layout tool
     - the abstract against the linked netlist
     - 2,339.82 um square, 58 pins (54 ports and 4 supplies), all with shapes, none missing or
       turned
   * - layout tool
     - a board netlist holding the chip by its abstract alone
     - linked, 54 of 58 pins joined (the supplies are left open)
   * - timer
     - the three timing models
     - each one cell, 54 pins, 115 arc sets and 223 arcs (42 setup, 37 hold, 24 clock to output,
       2 combinational)
   * - KLayout
     - the merged GDS
     - one top cell ``stanwood``, 64 layers with shapes, 340 cells, 2,339.82 um square

A pin taken out of a copy of the abstract was reported as missing, and the check failed.

Not checked
-----------

- The timing models were read and counted, not compared path by path with flat timing. The
  router warns that it leaves out path exceptions with ``-through`` or ``-to`` when it writes
  them, so a model may be tighter than the chip. Scan mode has no model.
- The SPEF corners are a capacitance spread on one nominal extraction.
- 54 nets have no parasitics in any SPEF, sign-off's included. Each joins a port, its bond pad and
  its pad cell without wires.
- In the netlist without supply pins, the 18 supply bond pads are tied to constants.
- The GDS was only opened and counted, not checked against the rules, and the abstract was linked
  into a board netlist but not placed.

Released layout
---------------

``make views`` and ``make views-readback READBACK_SIGNOFF=...`` were run again on the layout of the
fifth whole run (commit ``2df498d``, SIGNOFF PASS), against that run's sign-off folder. The views
and readers gave the same counts (122,803 instances, 54 ports, 58 abstract pins, 223 arcs a model,
one top cell with 64 layers), and the slack compares as before:

.. list-table:: Worst slack, ns, sign-off against the read-back, released layout
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, read-back
     - hold, sign-off
     - hold, read-back
   * - func
     - slow
     - +0.7884
     - +0.7881 (-0.3 ps)
     - +0.2541
     - +0.2535 (-0.6 ps)
   * - func
     - typ
     - +1.0116
     - +0.9883 (-23.3 ps)
     - +0.1616
     - +0.1613 (-0.3 ps)
   * - func
     - fast
     - +1.0668
     - +1.0504 (-16.4 ps)
     - +0.0882
     - +0.0880 (-0.2 ps)
   * - scan
     - slow
     - +1.7967
     - +1.7956 (-1.1 ps)
     - +0.2541
     - +0.2535 (-0.6 ps)
   * - scan
     - typ
     - +4.8049
     - +4.8047 (-0.2 ps)
     - +0.1615
     - +0.1613 (-0.2 ps)
   * - scan
     - fast
     - +6.3506
     - +6.3505 (-0.1 ps)
     - +0.0882
     - +0.0880 (-0.2 ps)

The read-back again reported FAILED on functional setup at the typical and fast corners, by 23 and
16 ps on the forwarded-clock group, for the reason given above.

The open timer
--------------

Since the gap lies between the two timers and not in the views, the open timer (OpenROAD's) was
given the same script, the views' netlist and SPEF and each mode's SDC, one corner a session. It
reproduces sign-off's worst setup and hold slack exactly, at every corner in both modes (against
the first release run's folder, commit ``52c9efc``, the same DEF):

.. list-table:: Worst slack, ns, sign-off against the open timer on the views
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, open timer
     - hold, sign-off
     - hold, open timer
   * - func
     - slow
     - +0.7884
     - +0.7884
     - +0.2541
     - +0.2541
   * - func
     - typ
     - +1.0116
     - +1.0116
     - +0.1616
     - +0.1616
   * - func
     - fast
     - +1.0668
     - +1.0668
     - +0.0882
     - +0.0882
   * - scan
     - slow
     - +1.7967
     - +1.7967
     - +0.2541
     - +0.2541
   * - scan
     - typ
     - +4.8049
     - +4.8049
     - +0.1615
     - +0.1615
   * - scan
     - fast
     - +6.3506
     - +6.3506
     - +0.0882
     - +0.0882

``make views-readback`` now runs both timers. The open timer stands in for the layout tool's, which
was seen to miss, and a reading of it outside the 5 ps tolerance fails the read-back. The layout
tool's readings are kept beside it, and those outside the tolerance are printed as notes (the
forwarded-clock group at typical and fast, 23 and 16 ps). With that, the read-back passes. The
read-back rules moved to a make include of their own, apart from the layout's settings.

DRC fix: bond pads as kit cells, denser fill, no signal wires on TopMetal2
===========================================================================

The third whole run failed drc alone (run record Third whole sign-off run). The fixes, and the checks run on
the rebuilt layout in ``build/layout-drc`` with ``signoff run ... -D layout=build/layout-drc --only``:

- Bond pads: the platform's ``bondpad_70x70`` cells are placed in the database again and streamed as
  cells, with their LEF and layout named in the configuration's ``[platform]``, so the deck treats them
  as the kit's (the run notes 840 Pad.fR markers where a bond pad meets its I/O cell, not counted).
  The flow disconnects them only for its own extraction, which otherwise charged each pad net with the
  bond pad's plates (about 1.6 pF); sign-off's extraction gives 23 fF as before.
- TM2.bR: all six markers were 2 um signal wires running beside the 6 um TopMetal2 stripes at 2.5 to
  4.7 um, which the router's spacing table does not know. Signal routing now stops at TopMetal1 (it
  carried only 4.7 mm on TopMetal2), and the floorplan check plans TopMetal1 as the top signal layer.
- Fill: a combined Activ and GatPoly tile, Metal1 fill between the rails of the cell rows, denser
  Metal2 tiles, sparser Metal3 to Metal5 tiles under the 60% maximum, a seal margin of 45 um, and
  tile sizes rounded to the grid (the old 1,399 nm tiles had given 34,462 off-grid markers).

.. list-table:: Global density, % (the kit's density deck)
   :header-rows: 1
   :widths: 25 20 20 35

   * - layer
     - before
     - after
     - smallest 800 um window after
   * - GatPoly
     - 14.67
     - 16.61
     - 
   * - Metal2
     - 23.65
     - 37.96
     - 28.5
   * - Metal3
     - 41.36
     - 49.27
     - 28.8
   * - Metal4
     - 42.41
     - 50.88
     - 31.9
   * - Metal5
     - 40.99
     - 51.89
     - 33.6

Results: drc ran every rule clean (30 minutes); its only failures were the pending rows under which
nothing failed any more, which were then removed. LVS (23 of 23), placement, macros, grid, routing,
structure, antenna, electrical, parasitics, slack and clocks pass on the same layout. Setup slack
moved from +0.931 to +0.784 ns and hold from +0.101 to +0.067 ns; scan setup at slow is +1.648 ns.
The floorplan check passes 289 rules and the supply feed points equal the committed copy.

Not run on this state: a whole ``make signoff`` (gate-level simulation, equivalence, power, IR drop
and mutants were last run on ``804ba5a``, whose netlist and placement are unchanged), so the chip is
still not signed off until such a run gives SIGNOFF PASS. Margins left: GatPoly global density 1.6
points over its minimum, Activ 2.1.

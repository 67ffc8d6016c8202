#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
drawn = [index for index in layout.layer_indexes() if any(not top.bbox(index).empty() for top in tops)]
print(f"gds top_cells {len(tops)} top {' '.join(top.name for top in tops)}")
print(f"gds layers {len(layout.layer_indexes())} drawn {len(drawn)} cells {layout.cells()}")
box = tops[0].dbbox()
print(f"gds die {box.width():.2f} x {box.height():.2f} um")

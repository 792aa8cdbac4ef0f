# a copy of the GDS with met2 drawn over the whole die, for the density check's failing input
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(69, 20)).insert(top.bbox())
layout.write(target)

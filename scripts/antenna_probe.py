# ====================================================================
# antenna_probe.py   a GDS that breaks the cumulative antenna rule
# ====================================================================
#
# Run with klayout -b -r scripts/antenna_probe.py -rd cells=STDCELL_GDS
# -rd output=GDS. It writes a top cell 'probe' with one sg13g2_inv_1 of
# the kit's library whose input pin (gate area 0.2418 um2 in the LEF)
# climbs by Via1 and Via2 to a Metal3 plate of 100 um2: about 414 times
# the gate area on Metal3, against the limit of 200, with no diode and no
# driver on the net. The antenna check of the final GDS (checks.mk,
# antenna-probe) must fail on it, and name the ratio.

import pya

library = pya.Layout()
library.read(globals()["cells"])
layout = pya.Layout()
layout.dbu = library.dbu
top = layout.create_cell("probe")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell(library.cell_by_name("sg13g2_inv_1")))
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))


def shape(layer, datatype, box):
    top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))


# pin A of sg13g2_inv_1: Metal1 0.31 1.52 0.625 1.85
x, y = 0.4675, 1.685
shape(19, 0, (x - 0.095, y - 0.095, x + 0.095, y + 0.095))   # Via1
shape(10, 0, (x - 0.2, y - 0.2, x + 0.2, y + 3.0))           # Metal2
shape(29, 0, (x - 0.095, y + 2.5, x + 0.095, y + 2.69))      # Via2
shape(30, 0, (x - 0.2, y + 2.4, x + 99.8, y + 3.4))          # Metal3, 100 um2
layout.write(globals()["output"])

# -----------------------------------------------------------------------------
# wide_metal.py : periphery layout with an unslit plate and a close line
# -----------------------------------------------------------------------------
# klayout -zz -rd output=GDS -r tests/cases/periphery_drc/wide_metal.py
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_metal")


def um(*values):
    return [int(round(value / layout.dbu)) for value in values]


# Die outline
top.shapes(layout.layer(189, 0)).insert(db.Box(*um(0, 0, 1200, 1200)))

# TopMetal1 plate of 40 x 40 um with no slit (Slt.c.TM1)
top.shapes(layout.layer(126, 0)).insert(db.Box(*um(100, 100, 140, 140)))

# A 3 um TopMetal2 line 3 um beside a 10 um line over 100 um (TM2.bR)
top.shapes(layout.layer(134, 0)).insert(db.Box(*um(200, 150, 210, 250)))
top.shapes(layout.layer(134, 0)).insert(db.Box(*um(213, 150, 216, 250)))

layout.write(output)

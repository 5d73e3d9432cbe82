import sys
import klayout.db as db

# a layout with a second top cell, seven banks, one withdrawn 512x64 macro and a TopMetal2 box
out = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("palila_rdm")
layout.create_cell("palila_rdm_copy")
bank = layout.create_cell("RM_IHPSG13_1P_512x32_c2_bm_bist")
bank.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 416640, 191340))
withdrawn = layout.create_cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
withdrawn.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 416640, 300000))
for index in range(7):
    top.insert(db.CellInstArray(bank.cell_index(), db.Trans(20160 + index * 450000, 22680)))
top.insert(db.CellInstArray(withdrawn.cell_index(), db.Trans(20160, 600000)))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(out)

import sys
import klayout.db as db

# a DEF and a GDS that place the withdrawn macro: inputs the name check must refuse
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
out = sys.argv[1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("palila_rdm")
macro = layout.create_cell(name)
macro.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 416640, 191340))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(20160, 22680)))
layout.write(out + ".gds")

with open(out + ".def", "w") as handle:
    handle.write(f"""VERSION 5.8 ;
DESIGN palila_rdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 300000 ) ;
COMPONENTS 1 ;
- u_port0.u_event_fifo.u_bank0.u_macro {name} + FIXED ( 20160 22680 ) N ;
END COMPONENTS
END DESIGN
""")

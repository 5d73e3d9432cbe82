# Release 3.0's slot for the block. It is kept apart from flow/outline.tcl, so that the cases give the
# same result before and after the floorplan moves into the slot.
set die_width 1880.0
set die_height 1175.0
set margin_x 20.16
set margin_y 22.68
set core_sites 3832
set core_rows 298

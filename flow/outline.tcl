# Release 3.0 outline: the next tracker chip's slot for the block, long side south.
# doc/plan.rst (Release 3.0, Size in the slot) derives the core: release 1.0's west and south margins
# and a whole number of sites and rows, which leaves 20.48 um east and 25.88 um north for the ring.
# Releases 1.0 to 2.0 had 2,123.04 x 1,326.78 um, sized from 53% starting utilization.
set die_width 1880.0
set die_height 1175.0
set margin_x 20.16
set margin_y 22.68
set core_sites 3832
set core_rows 298

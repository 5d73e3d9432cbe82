# Outline fixed at RTL freeze: the chip top reserves this die and the pin positions on its edges.
# doc/plan.rst (Outline at RTL freeze) derives it from the scan netlist and the macros at 53% utilization
# and a 1.6:1 aspect; from here on it is a fixed figure, and the floorplan stage prints the utilization
# that the netlist of the day gives inside it.
set die_width 2123.04
set die_height 1326.78
# the margins hold the supply ring and keep the core on the site grid: 42 sites and 6 rows
set margin_x 20.16
set margin_y 22.68

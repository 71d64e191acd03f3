# Layout settings of the 1.2 GHz grade, read after flow/settings.tcl
#
# The grade keeps release 1.1's floorplan: outline, pins, pin order, macro places and power grid
# come from flow/settings.tcl unchanged, and so do placement, clock tree, repair and routing
# settings. What differs is the synthesized netlist (the grade's clock of 833 ps, every threshold
# voltage offered) and the constraints.

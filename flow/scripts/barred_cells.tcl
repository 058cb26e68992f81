# the flow's floorplan and post-placement repair steps set no list of barred cells, and the cells that
# their repairs chose stayed to the routed netlist: 1,206 xp cells in the slice's floorplan of release
# 1.1, and 3,582 new ones in the top's post-placement repair
set_dont_use $::env(DONT_USE_CELLS)

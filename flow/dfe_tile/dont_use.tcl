# the floorplan's timing repair runs before any other step bars cells
set_dont_use $::env(DONT_USE_CELLS)

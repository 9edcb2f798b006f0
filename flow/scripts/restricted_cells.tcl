# The floorplan's sizing pass reads the whole kit unless told otherwise, and
# it then picked thousands of the barred smallest drives
set_dont_use $::env(DONT_USE_CELLS)

# The floorplan's and the post-placement repairs read no DONT_USE_CELLS of their own.
set_dont_use $::env(DONT_USE_CELLS)
